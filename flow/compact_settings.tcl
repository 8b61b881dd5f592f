# Layout settings of the compact build, read after the grade's

set design xpic_cru_compact

# Floorplan: core and die
# The 3:2 core that holds revision 1.2's routed cells and the memories at
# 78%, on 1.0's site and row grid with 1.0's margins: 3,047 sites by 258 rows.
set core_width 1462.56
set core_height 975.24
# The first synthesis with the memories takes 68.8% of this core, so the
# build's start follows from its locked die; placement adds the clock tree's
# room and repair on top, and routing must still close below 80%.
set utilization_range {65.0 80.0}

# Floorplan: memories
# Three 2P memories (702.83 um) and the 1P table (416.64 um) no longer fit
# at 1.0's channel: the two 2P on the south edge leave 56.9 um between them,
# where clk enters, and the history, the channel and the table leave the
# north-west edge for the register, scan and BIST pins. Two memories side by
# side on one edge need only their two keep-outs between them, since the
# channel is closed to cells and routes alike, so the channel is the two
# keep-outs, 20 um.
set memory_channel 20.0
# The 56.9 um gap between the south memories keeps 36.9 um of rows between
# their keep-outs, which no VDD strap on TopMetal1 crosses at the block's
# pitch (the nearest stand at 685.08 and 785.08 um), so the grid could not
# reach their VDD rails: the gap is closed, and clk only routes through it.
set memory_gap_closed 60.0

# Floorplan: pins
# 174 north pins at three Metal2 tracks take 249.1 um from x = 20 um, against
# the 323 um that the table's keep-out leaves.
set pin_pitch_north 1.44

# Layout stream
# Generated cells carry the build's name, so that its stream never meets
# another macro's cells of the same name
set stream_cell_prefix xpic_cru_compact_

# Placement
# The cells take about 72% of the free rows, so the density target stands
# just above it. Timing weights alone left two global-route cells over
# capacity by one track in the middle of the core, so placement weighs the
# routes as well.
set place_density 0.75
set place_routability_driven 1

# Every overflow that global route left stood under a TopMetal1 strap, where
# the via stacks to the rails take Metal2 tracks, in the canceller. Global
# placement holds a column of 8 um under each strap, the strap and 2 um each
# side, to a quarter of the density, and the columns go again before
# detailed placement. Half the density still left one edge over.
set strap_column_width 8.0
set strap_column_density 25
dict lappend optimization_hook global_place flow/strap_columns.tcl
dict lappend optimization_hook detail_place flow/strap_columns_clear.tcl

# Repairs
# Repairs aim at a tenth of the period on data nets, where the cells allow
# 2.5 ns, below the 1.0 ns that the build's own constraints hold.
set data_max_slew 0.75
foreach stage {detail_place cts global_route} {
  dict lappend optimization_hook $stage flow/data_slew.tcl
}
dict lappend optimization_hook cts flow/tree_slew_repair.tcl

# Register copies
# After global placement every latency-fixed register whose group of equal
# registers drives more than 20 loads gets the copies that its placed loads
# need, and surplus copies of the RTL are merged. Clusters are sized for 16
# loads, so that uneven clusters still hold the limit of 20.
set copy_registers {m_vld_pin* m_i0* m_q0* x_vld_pin* x_frm0* x_i0* x_q0* u_align.* u_canc.* u_carrier.* u_est.*}
set copy_repeaters {^sg13g2_(buf|dlygate|inv)_}
set copy_load_limit 20
set copy_load_target 16
# Loads are assigned by place to every register of a group (place), only
# the loads of merged registers move (merged), or every copy is merged into
# the group's first register and the clones that the loads need are made
# from it (clones); registers without a reset may be merged (1) or not (0)
set copy_assignment clones
set copy_merge_unreset 1

# Global route
# At 0.65 on Metal2 two gcell edges in the canceller stayed one track over
# the adjusted capacity with free tracks beside them. A tenth less of the
# cut leaves the detailed router the same margin over most of the core.
set route_adjustments {Metal2 0.6 Metal3 0.5 Metal4 0.15 Metal5 0.15}
