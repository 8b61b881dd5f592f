# Layout settings of the three-tap derivative, read after the grade's

set design xpic_cru_t3

# Floorplan: core and die
# 3:2 core sized for 53% utilization from the derivative's first synthesis,
# on 1.0's site and row grid with 1.0's margins
set core_width 1788.00
set core_height 1190.70
set utilization_range {50.0 70.0}

# Repairs
# Repairs aim at a tenth of the period on data nets, where the cells allow
# 2.5 ns. The clock tree stays far below it.
set data_max_slew 0.75
foreach stage {detail_place cts global_route} {
  dict lappend optimization_hook $stage flow/data_slew.tcl
}

# Layout stream
# Generated cells carry the derivative's name, so that its stream merges
# with the two-tap macro's
set stream_cell_prefix xpic_cru_t3_
