# xpic_cru_a512 sign-off modes, clk at 7.5 ns, with the build's own transition limit

[[mode]]
name = "func"
sdc = ["constraints/a512_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/a512_shift.sdc"]
