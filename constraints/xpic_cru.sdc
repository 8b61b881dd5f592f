# xpic_cru timing constraints

# Read alone, this file is the flow's constraint set: functional clocks, with
# scan_en and test_mode left free so that placement also repairs the shift
# paths. func.sdc and shift.sdc set sdc_mode and hold them by case analysis.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# Clocks
# The functional period of clk is the speed grade's: 7.5 ns for the block
# and its revisions, or the period that the environment variable CLK_PERIOD
# gives (6.667 ns for the 150 MHz grade, set by its make targets and by its
# sign-off modes).
if {[info exists ::env(CLK_PERIOD)] && $::env(CLK_PERIOD) ne ""} {
  set clk_func_period $::env(CLK_PERIOD)
} else {
  set clk_func_period 7.5
}
set clk_period [dict get [list flow $clk_func_period func $clk_func_period shift 40.0] $sdc_mode]
set reg_clk_period [dict get {flow 20.0 func 20.0 shift 40.0} $sdc_mode]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Propagate the built trees
if {[info exists clock_tree_built] && $clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the test controls
if {$sdc_mode eq "func"} {
  # Scan shift is off in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # The reset synchronizers and scan outputs follow functional mode
  set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
  # Every flip-flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
  # The resets follow their pins and the scan outputs are open
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Budgets by mode and interface
set budget [dict get {
  flow  {main 3.0 cross 4.1 out 3.4 reg 10.0 bist_in 3.0 bist_out 3.4 test_in 3.0 test_out 3.4 reg_test 10.0 reset 0.0}
  func  {main 3.0 cross 4.1 out 3.4 reg 10.0 bist_in 3.0 bist_out 3.4 test_in 10.0 test_out 10.0 reg_test 10.0 reset 0.0}
  shift {main 10.0 cross 10.0 out 10.0 reg 10.0 bist_in 10.0 bist_out 10.0 test_in 10.0 test_out 10.0 reg_test 10.0 reset 10.0}
} $sdc_mode]

# Count budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set reg_clk_edge [at_mean_arrival reg_clk]

# Main stream
set_input_delay {*}$clk_edge -max [dict get $budget main] [get_ports main_*]
set_input_delay {*}$clk_edge -min 0.0 [get_ports main_*]

# Cross stream
set_input_delay {*}$clk_edge -max [dict get $budget cross] [get_ports cross_*]
set_input_delay {*}$clk_edge -min 0.0 [get_ports cross_*]

# Output stream
set_output_delay {*}$clk_edge -max [dict get $budget out] [get_ports out_*]
set_output_delay {*}$clk_edge -min 0.0 [get_ports out_*]

# Register port
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_clk_edge -max [dict get $budget reg] $reg_inputs
set_input_delay {*}$reg_clk_edge -min 0.0 $reg_inputs
set_output_delay {*}$reg_clk_edge -max [dict get $budget reg] $reg_outputs
set_output_delay {*}$reg_clk_edge -min 0.0 $reg_outputs

# SRAM BIST port
set bist_inputs [get_ports bist_* -filter "direction == input"]
set_input_delay {*}$clk_edge -max [dict get $budget bist_in] $bist_inputs
set_input_delay {*}$clk_edge -min 0.0 $bist_inputs
set_output_delay {*}$clk_edge -max [dict get $budget bist_out] [get_ports bist_dout*]
set_output_delay {*}$clk_edge -min 0.0 [get_ports bist_dout*]

# Scan chains
# Chains 0 to 6 hold the clk domain and chain 7 the reg_clk domain.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_edge -max [dict get $budget test_in] $clk_scan_in
set_input_delay {*}$clk_edge -min 0.0 $clk_scan_in
set_output_delay {*}$clk_edge -max [dict get $budget test_out] $clk_scan_out
set_output_delay {*}$clk_edge -min 0.0 $clk_scan_out
set_input_delay {*}$reg_clk_edge -max [dict get $budget reg_test] [get_ports {scan_in[7]}]
set_input_delay {*}$reg_clk_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_clk_edge -max [dict get $budget reg_test] [get_ports {scan_out[7]}]
set_output_delay {*}$reg_clk_edge -min 0.0 [get_ports {scan_out[7]}]

# Scan and test controls
# Both reach the two clock domains. The sign-off modes hold them constant and
# give them the test budget on each clock. At functional periods no single
# clock times them, so the flow gives them a clock by a zero delay and bounds
# them as static inputs at the end.
set test_controls [get_ports {scan_en test_mode}]
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$clk_edge 0.0 $test_controls
} else {
  set_input_delay {*}$clk_edge -max [dict get $budget test_in] $test_controls
  set_input_delay {*}$clk_edge -min 0.0 $test_controls
  set_input_delay {*}$reg_clk_edge -max [dict get $budget reg_test] -add_delay $test_controls
  set_input_delay {*}$reg_clk_edge -min 0.0 -add_delay $test_controls
}

# Give the functional scan inputs a second cycle
# The 10 ns scan budget exceeds the functional period. With scan_en held low no
# flip-flop selects its scan input, so the first flop of each clk chain may take
# two cycles. The paths exist only once the chains are stitched.
set scan_loads [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}] -filter "direction == input"]
if {$sdc_mode eq "func" && [llength $scan_loads]} {
  # Scan input to the first flop of a chain, never selected in functional mode.
  # make check-scan-inputs proves it on the netlist: scan_in[0] to scan_in[6]
  # reach only scan data pins of flops whose scan enable is the scan_en port.
  set_multicycle_path 2 -setup -from $clk_scan_in
  # Keep the hold check of the scan inputs at the launch edge
  set_multicycle_path 1 -hold -from $clk_scan_in
}

# Crossings and asynchronous inputs
# clk and reg_clk are asynchronous. Every crossing path between them, and every
# path from a reset pin to a synchronizer or an asynchronous reset, is bounded
# to one functional clk period without clock latency, in every mode, so the
# bound follows the grade's period. Hold between unrelated edges means
# nothing, so it is cut on the same paths.
set crossing_bound $clk_func_period

# Request level into the clk synchronizer
set request_sync [get_pins -hierarchical *u_req_sync.stage1*/D]
# Request level: bound the crossing into clk
set_max_delay -ignore_clock_latency $crossing_bound -to $request_sync
# Request level: no hold relation to clk
set_false_path -hold -to $request_sync

# Acknowledge level into the reg_clk synchronizer
set acknowledge_sync [get_pins -hierarchical *u_ack_sync.stage1*/D]
# Acknowledge level: bound the crossing into reg_clk
set_max_delay -ignore_clock_latency $crossing_bound -to $acknowledge_sync
# Acknowledge level: no hold relation to reg_clk
set_false_path -hold -to $acknowledge_sync

# Held request words, read in clk two edges after the synchronized request
# Every clk register that the words feed reads them only while the request is
# pending, so each one is a capture of the crossing and -to stays the clock.
set held_request [get_cells -hierarchical {*hold_write* *hold_addr* *hold_wdata*}]
# Held request words: bound the crossing into clk
set_max_delay -ignore_clock_latency $crossing_bound -from $held_request -to [get_clocks clk]
# Held request words: no hold relation to clk
set_false_path -hold -from $held_request -to [get_clocks clk]

# Held read data, taken into reg_rdata two edges after the synchronized acknowledge
set read_hold [get_cells -hierarchical *rd_hold*]
set read_capture [get_cells -hierarchical *reg_rdata*]
# Held read data: bound the crossing into reg_clk
set_max_delay -ignore_clock_latency $crossing_bound -from $read_hold -to $read_capture
# Held read data: no hold relation to reg_clk
set_false_path -hold -from $read_hold -to $read_capture

# Reset pins
# Both are asserted asynchronously and released through synchronizers. In
# test mode they also reach the flip-flops' reset pins directly, and the
# synchronous resets and clock gate enables behind them. Only the synchronizer
# inputs and the asynchronous reset pins are bounded, and the other paths keep
# setup and hold against the pin's own clock. Outside shift mode the zero input
# delay only gives the pin that clock. A bound from a port counts the port's
# input delay, so it is raised by the same budget, and the reset still has one
# functional period from the pin.
set reset_pins [get_pins -hierarchical */RESET_B]
set reset_bound [expr {$crossing_bound + [dict get $budget reset]}]

# Main reset pin
set main_reset_ends [concat $reset_pins [get_pins -hierarchical *u_srst_sync.stage1*/D]]
set_input_delay {*}$clk_edge -max [dict get $budget reset] [get_ports rst_n]
set_input_delay {*}$clk_edge -min 0.0 [get_ports rst_n]
# Main reset pin: bound it into its synchronizers and asynchronous resets
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_n] -to $main_reset_ends
# Main reset pin: no hold or removal relation to clk on the same paths
set_false_path -hold -from [get_ports rst_n] -to $main_reset_ends

# Register reset pin
set_input_delay {*}$reg_clk_edge -max [dict get $budget reset] [get_ports reg_rst_n]
set_input_delay {*}$reg_clk_edge -min 0.0 [get_ports reg_rst_n]
# Register reset pin: bound it into its synchronizer and asynchronous resets
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports reg_rst_n] -to $reset_pins
# Register reset pin: no hold or removal relation to reg_clk on the same paths
set_false_path -hold -from [get_ports reg_rst_n] -to $reset_pins
# Register reset pin into clk: in test mode it reaches the clk side of the
# register handshake past its synchronizer, the read hold's clock gate
# included. It is asynchronous to clk, so it is bounded like its reset pins and
# has no hold relation to clk.
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports reg_rst_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports reg_rst_n] -to [get_clocks clk]

if {$sdc_mode eq "flow"} {
  # The tester sets scan enable and test mode between shift and capture, never
  # at functional speed, so the flow bounds them like the reset pins
  set_max_delay -ignore_clock_latency $crossing_bound -from $test_controls
  # Scan enable and test mode: no hold relation to either clock
  set_false_path -hold -from $test_controls
  # Test mode gates the scan outputs, a path that shift mode times against its
  # own budget. Under the static bound it would need -2.5 ns and send repair
  # after it, so the flow leaves it to shift mode.
  set_false_path -from [get_ports test_mode] -to [get_ports {scan_out[*]}]
}

