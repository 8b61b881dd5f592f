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
set fast_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach cell $memory_cells {
  lappend macro_lefs $kit/sg13g2_sram/lef/$cell.lef
  lappend slow_libs $kit/sg13g2_sram/lib/${cell}_slow_1p08V_125C.lib
  lappend fast_libs $kit/sg13g2_sram/lib/${cell}_fast_1p32V_m55C.lib
}
set wire_rc $platform/setRC.tcl
set extraction_rules $platform/rcx_patterns.rules

# Floorplan: core and die
# 3:2 core sized for 53% utilization from the first synthesis. The width is a
# whole number of sites and the height a whole number of rows. The rows start
# on a whole number of rows from the die's corner, so the margins differ.
set site CoreSite
set core_width 1559.04
set core_height 1039.50
set core_margin {10.08 11.34}
# The register copies added for fanout after the first synthesis (about
# 108,000 um2 once loads are counted through inverters) raised placed
# utilization from 58% to 66%. The outline is frozen, so the bound leaves the
# clock tree and repair room up to 70%.
set utilization_range {50.0 70.0}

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
# Two memories on one edge whose facing sides stand closer than this are
# closed off between them like a channel, none by default
set memory_gap_closed 0.0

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

# Scan stitching
# Each entry: clock and its number of chains, which take the scan ports in
# order. The wrappers cru_sync and cru_reset_sync name their first flop stage1,
# and every instance of them ends in _sync.
set scan_chains {clk 7 reg_clk 1}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_out_gate sg13g2_and2_1
set test_mode_port test_mode
set sync_first_stages {*_sync.stage1*}
set scan_band_rows 4

# Power grid
# Rails alternate VSS and VDD from the core's lower edge, one row apart. Every
# Metal5 strap lies over a rail of its own net, with a pair every six rows and
# the nets three rows apart, so the via stacks from the other net's rails pass
# between the straps. The straps stay under 1.4 um, the width from which the
# kit wants two cuts in every via, so that single stacked vias tie them down.
set rail_width 0.44
set strap_top {TopMetal1 4.0 100.0 25.0}
set strap_middle {Metal5 1.2 6 2}
set rail_via_pitch 15.36
set memory_grid_halo 2.0

# Placement
# Repairs keep a tenth of each slew and capacitance limit in hand for the
# routed wires, which come out longer than the estimates near the memories.
set place_density 0.55
set place_timing_driven 1
set place_routability_driven 0
set repair_margin 10
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

# Spare groups placed before detailed placement, off by default
set place_spares 0

# Memory read pins whose registers are held in front of them before global
# placement, none by default, and how far along the edge each may stand
set read_register_ports {}
set read_register_reach 40.0
# Write ports of one memory whose driving registers are held there too, none
# by default
set write_register_ports {}
set write_register_memory {}

# Clock tree
# The kit's cells allow a fanout of 8, clock nets included, so the leaf
# clusters hold 8 sinks at most. Hold into the memories needs margin.
set clock_cluster_size 8
set clock_max_skew 0.15
set hold_margin 0.1

# Cells of the clock trees and of their leaves where a variant names them,
# the tree builder's own choice by default
set clock_buffers {}
set clock_leaf_buffer {}
# Slew that the tree aims at on register clock pins, the libraries' pace by default
set clock_max_slew {}
# Skew that the tree may spend on data paths where it pays, none by default
set clock_useful_skew {}

# Scripts of a variant's own that a stage reads after its constraints, by
# stage (global_place, detail_place, cts, global_route), none by default
set optimization_hook {}
proc read_optimization_hook {stage} {
  if {[dict exists $::optimization_hook $stage]} {
    foreach script [dict get $::optimization_hook $stage] {
      uplevel #0 [list source $script]
    }
  }
}

# Power recovery after the timing repairs of the clock tree and the global
# route, where a variant asks for it (off by default): the share of the paths
# with slack that give it up, and the setup slack that each stage keeps
set power_recovery {}
set power_setup_floor {cts 0.0 global_route 0.0}
proc recover_power {stage} {
  if {$::power_recovery eq ""} {
    return
  }
  set floor [dict get $::power_setup_floor $stage]
  repair_timing -recover_power $::power_recovery -setup_margin $floor
  repair_timing -hold -hold_margin $::hold_margin
  puts "power recovery: $::power_recovery% of paths with slack, setup kept above $floor ns"
}

# Hold uncertainty at the memories' clock pins during repair, where a variant
# sets one above the constraints' 0.05 ns (none by default)
set memory_hold_uncertainty {}
# Keep the timing repairs off the port nets, so that each port keeps the
# buffer that placement gave it, where a variant asks for it (off by
# default). Antenna repair needs the nets free again.
set keep_port_nets 0
proc hold_port_nets {hold} {
  if {!$::keep_port_nets} {
    return
  }
  set nets {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name ni {clk reg_clk}} {
      lappend nets $name
    }
  }
  if {$hold} {
    set_dont_touch [get_nets $nets]
    puts "port nets held: [llength $nets]"
  } else {
    unset_dont_touch [get_nets $nets]
    puts "port nets released: [llength $nets]"
  }
}

proc raise_memory_hold {} {
  if {$::memory_hold_uncertainty eq ""} {
    return
  }
  set pins [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name =~ *_CLK"]
  set_clock_uncertainty -hold $::memory_hold_uncertainty $pins
  puts "hold uncertainty $::memory_hold_uncertainty ns at [llength $pins] memory clock pins"
}

# Global route
# Capacity is cut most on Metal2, which the cells' pins need, and least on the
# upper layers. Antenna repair keeps a margin below the kit's ratios.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# Detailed route and fill
# Plain fill cells only: the kit's decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Layout stream
# The memory layouts carry empty frames of their bit-cell kit.
set stream_tech $platform/sg13g2.lyt
set stream_map $platform/sg13g2.map
set stream_gds [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach cell $memory_cells {
  lappend stream_gds $kit/sg13g2_sram/gds/$cell.gds
}
set stream_empty {RM_IHPSG13_[12]P_BITKIT_16x2_[A-Za-z_]+}
# Prefix of the cells that the stream generates (the vias of the DEF), none
# by default. A macro that a chip carries beside another takes one of its own.
set stream_cell_prefix {}

# Pictures
set picture_hidden_layers {placement {Metal1 Metal5} final {Metal1 Metal3 Metal5}}
set picture_width {placement 900 final 600}

# Read a database with the slow and fast libraries as two corners
proc read_corners {database} {
  read_db $database
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

# Read a variant's own settings last, so that they replace the block's
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  foreach settings_file $::env(LAYOUT_SETTINGS) {
    source $settings_file
  }
}
