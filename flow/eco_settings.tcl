# xpic_cru revision 1.1 settings

# New flag flip-flop
# It hangs on a leaf of the main clock's tree that has room for one more sink,
# and is appended to the shortest chain of that clock.
set eco_clock clk
set eco_leaf_pattern {^clknet_leaf_[0-9]+_clk$}

# Share of the way from the cone to the leaf's sinks at which the register
# is placed. At 0 the 510 um clock wire to the flag raised the clock skew
# from 0.114 to 0.161 ns in sign-off; at 1 the data wires cost 0.11 ns of
# setup slack in the flow's report; at 0.5 neither moved in that report.
set eco_leaf_share 0.5

# Spare cells
# One group on every point of the grid that is clear of the memories. Inputs
# are tied with at most eight loads on a tie cell, the kit's fanout limit.
set spare_prefix spare_
set spare_pitch 150.0
set spare_macro_clearance 20.0
set spare_group {
  inv0  sg13g2_inv_2     {A low0}
  inv1  sg13g2_inv_2     {A low0}
  nand2 sg13g2_nand2_1   {A high B high}
  nor2  sg13g2_nor2_1    {A low0 B low0}
  and2  sg13g2_and2_1    {A high B high}
  or2   sg13g2_or2_1     {A low0 B low0}
  mux2  sg13g2_mux2_1    {A0 low1 A1 low1 S low1}
  flop  sg13g2_sdfrbpq_1 {D low1 SCD low1 SCE low1 CLK low1 RESET_B high}
}
set spare_ties {
  low0 sg13g2_tielo L_LO
  low1 sg13g2_tielo L_LO
  high sg13g2_tiehi L_HI
}
