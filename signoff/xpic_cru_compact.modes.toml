# xpic_cru_compact sign-off modes, clk at 7.5 ns, with the build's own transition limit

[[mode]]
name = "func"
sdc = ["constraints/compact_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/compact_shift.sdc"]
