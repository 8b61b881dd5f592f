# xpic_cru layout settings

set design xpic_cru

# Kit views
# The technology and cell LEFs are the flow platform's, as sign-off reads them:
# its via rules differ in name from the kit's, and a DEF names its rules.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set memory_cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set macro_lefs {}
set slow_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach cell $memory_cells {
  lappend macro_lefs $kit/sg13g2_sram/lef/$cell.lef
  lappend slow_libs $kit/sg13g2_sram/lib/${cell}_slow_1p08V_125C.lib
}
set wire_rc $platform/setRC.tcl

# Floorplan: core and die
# 3:2 core sized for 53% utilization from the first synthesis. The width is a
# whole number of sites and the height a whole number of rows. The rows start
# on a whole number of rows from the die's corner, so the margins differ.
set site CoreSite
set core_width 1559.04
set core_height 1039.50
set core_margin {10.08 11.34}
set utilization_range {50.0 62.0}

# Floorplan: routing
set signal_layers {Metal2 Metal5}
set track_pitch {0.48 0.42}
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Floorplan: memories
# Each entry: instance pattern, orientation, west-east anchor, south-north anchor.
# An anchor that names another memory puts this one west of it, a channel apart.
set memories {
  alignment {*u_align*u_mem*}    MX west     south
  symbols   {*u_est*u_sym*}      MX east     south
  history   {*u_est*u_hist*}     R0 east     north
  table     {*u_carrier*u_mem*}  R0 history  north
}
set memory_channel 40.0
set memory_keepout 10.0

# Floorplan: pins
# Pins on each edge, in order from north to south or from west to east.
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pins_west {
  main_valid main_i[11:0] main_q[11:0]
  cross_valid cross_frame cross_i[11:0] cross_q[11:0]
}
set pins_east {out_valid out_lock out_i[11:0] out_q[11:0]}
set pins_north {
  reg_clk reg_rst_n reg_req reg_write reg_addr[7:0] reg_wdata[31:0]
  reg_ack reg_rdata[31:0]
  scan_en test_mode scan_in[7:0] scan_out[7:0]
  bist_en bist_sel[2:0] bist_men bist_wen bist_ren bist_addr[7:0]
  bist_din[31:0] bist_dout[31:0]
}
set pins_south {rst_n clk}
set pin_pitch_west 4.2
set pin_pitch_east 4.2
set pin_pitch_north 1.92
set pin_pitch_south 9.6
set pin_start_north 20.0

# Scan swap
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_enable_port scan_en

# Power grid
set rail_width 0.44
set strap_top {TopMetal1 4.0 100.0 25.0}
set memory_strap {Metal5 2.0 20.0 5.0}
set memory_grid_halo 2.0

# Placement
set place_density 0.55
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}
