# xpic_cru sign-off modes of the block and its revisions, clk at 7.5 ns

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
