# Layout settings of the long-reach derivative, read after the compact build's

set design xpic_cru_a512

# Kit views
set cell RM_IHPSG13_2P_512x32_c2_bm_bist
lappend memory_cells $cell
lappend macro_lefs $kit/sg13g2_sram/lef/$cell.lef
lappend slow_libs $kit/sg13g2_sram/lib/${cell}_slow_1p08V_125C.lib
lappend fast_libs $kit/sg13g2_sram/lib/${cell}_fast_1p32V_m55C.lib
lappend stream_gds $kit/sg13g2_sram/gds/$cell.gds

# Floorplan: core and die
# 1.0's core, rows and margins, so that the macro takes 1.2's slot. The
# first synthesis with the memories takes 63.9% of it, against 60.4% for
# 1.2, and 1.2's routed cells with the larger buffer would take 72%.
set core_width 1559.04
set core_height 1039.50
set utilization_range {60.0 78.0}

# Floorplan: memories
# 1.0's arrangement and channel. The buffer is 17 um narrower than 1.2's,
# so the south gap stays wide open.
set memory_channel 40.0
set memory_gap_closed 0.0

# Floorplan: pins
# 1.2's pins at 1.0's pitch, and bist_addr[8] on the next Metal2 track
# east of bist_dout[0], short of the table's keep-out
set pin_pitch_north 1.92
set pins_north {
  reg_clk reg_rst_n reg_req reg_write reg_addr[7:0] reg_wdata[31:0]
  reg_ack reg_rdata[31:0]
  scan_en test_mode scan_in[7:0] scan_out[7:0]
  bist_en bist_sel[2:0] bist_men bist_wen bist_ren bist_addr[7:0]
  bist_din[31:0] bist_dout[31:0] bist_addr[8]
}

# Layout stream
set stream_cell_prefix xpic_cru_a512_

# Repairs
# The compact build's 0.75 ns target holds on data nets. At the memories'
# input pins their Liberty limit of 0.5952 ns binds under it, and the
# repairs keep their 10% margin there, so they aim at 0.536 ns.

# Placement
set place_density 0.65

# Placement: registers at the buffer
# The early clock takes its offset from the paths into the buffer, so the
# registers that drive its address and data pins stand in front of them, with
# the read registers. Its enables come through gates from the BIST collar
# and the cross stream, which serve other loads.
set write_register_ports {A_ADDR B_ADDR A_DIN}
set write_register_memory {*u_align*u_mem*}

# Clock tree
# The buffer's read costs 6.95 ns of the 7.5 ns period at the slow corner
# with the derate, so its four clock pins take a leaf of their own, tapped
# from the tree early enough to stand this far ahead of the read registers.
# The Liberty times both read ports from A_CLK and B_CLK alone, so the BIST
# clocks share the leaf.
set early_clock_memory {*u_align*u_mem*}
set early_clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set early_clock_offset 0.6
set early_clock_buffer sg13g2_buf_8
dict set optimization_hook cts [linsert [dict get $optimization_hook cts] 0 flow/early_memory_clock.tcl]

# Views
# The stage report times the buffer's read of each port as well
set stage_memory_reads {
  {alignment buffer read, port A} {u_align.u_mem*u_macro} {u_align.align_a_rq*}
  {alignment buffer read, port B} {u_align.u_mem*u_macro} {u_align.align_b_rq*}
}
