# xpic_cru loop stage report

source flow/settings.tcl

# Read the layout and the slow corner
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $::env(INPUT_DEF)

# Propagate the clocks of a built tree, as the constraints do when asked
set clocks ideal
if {[info exists ::env(CLOCKS)] && $::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
  set clocks propagated
}
read_sdc $::env(SDC_FILE)

# Take extracted parasitics when given, else estimate from the placement
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
  set parasitics "extracted, [file tail $::env(SPEF_FILE)]"
} else {
  source $wire_rc
  set_routing_layers -signal [join $signal_layers -]
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# Stages of the two loops, by the edge that captures them
# Each entry: loops, capture edge, stage, launching instances, capturing instances.
# A capture pattern with a pin name ends on those pins, else on the flip-flops' D pins.
set stages {
  both  n+10 {quadrant swap}
    {u_canc.z_i9* u_canc.z_q9* u_carrier.quadrant9*}
    {u_carrier.rot_i10* u_carrier.rot_q10*}
  both  n+10 {table read}
    {u_carrier.u_mem.u_macro}
    {u_carrier.table_cos_c* u_carrier.table_sin_c*}
  both  n+11 {rotator, products}
    {u_carrier.rot_i10* u_carrier.rot_q10* u_carrier.table_cos_c0* u_carrier.table_sin_c0*
     u_carrier.table_cos_c1* u_carrier.table_sin_c1*}
    {u_carrier.u_rotator.prod_*}
  both  n+12 {rotator, rounding}
    {u_carrier.u_rotator.prod_*}
    {u_carrier.u_rotator.p_*}
  both  n+13 {slicer and error}
    {u_carrier.u_rotator.p_* u_carrier.quadrant12* u_carrier.qam_active*}
    {u_carrier.sym_* u_carrier.dec_* u_carrier.err_*}
  phase n+14 {phase product, products}
    {u_carrier.sym_* u_carrier.dec_*}
    {u_carrier.u_phase.prod_*}
  phase n+15 {phase product, error}
    {u_carrier.u_phase.prod_*}
    {u_carrier.u_phase.p_im*}
  phase n+16 {loop filter}
    {u_carrier.u_phase.p_im* u_carrier.loop_freq* u_carrier.kp_active* u_carrier.ki_active*}
    {u_carrier.loop_prop* u_carrier.loop_freq* u_carrier.loop_vld*}
  phase n+17 {NCO and table address}
    {u_carrier.loop_prop* u_carrier.loop_freq* u_carrier.loop_vld* u_carrier.nco_phase*}
    {u_carrier.nco_phase* u_carrier.quadrant9* u_carrier.u_mem.u_macro/A_ADDR*}
  tap   n+7  {tap products, products}
    {u_align.align_b_rq* u_align.aligned* u_canc.line_* u_canc.g_tap*.u_tap.coef_*}
    {u_canc.g_prod*.u_cmul.prod_*}
  tap   n+8  {tap products, rounding}
    {u_canc.g_prod*.u_cmul.prod_*}
    {u_canc.g_prod*.u_cmul.p_*}
  tap   n+9  {canceller sum}
    {u_canc.g_prod*.u_cmul.p_* u_canc.main_i?8?* u_canc.main_q?8?* u_canc.main_vld?8?* u_canc.enable8*}
    {u_canc.z_i9* u_canc.z_q9*}
  tap   n+14 {back-rotation, products}
    {u_carrier.err_* u_carrier.back_cos13* u_carrier.back_sin13*}
    {u_carrier.u_back.prod_*}
  tap   n+15 {back-rotation, rounding}
    {u_carrier.u_back.prod_*}
    {u_carrier.ec_i15_c* u_carrier.ec_q15_c*}
  tap   n+16 {LMS product, products}
    {u_carrier.ec_i15_c* u_carrier.ec_q15_c* u_canc.carry_i15_c* u_canc.carry_q15_c* u_canc.past_*}
    {u_canc.g_tap*.u_tap.u_step.prod_*}
  tap   n+17 {LMS product, step}
    {u_canc.g_tap*.u_tap.u_step.prod_* u_canc.g_tap*.u_tap.mu*}
    {u_canc.g_tap*.u_tap.u_step.p_*}
  tap   n+18 {tap accumulators}
    {u_canc.g_tap*.u_tap.u_step.p_* u_canc.g_tap*.u_tap.acc_*}
    {u_canc.g_tap*.u_tap.acc_* u_canc.g_tap*.u_tap.coef_*}
}

# Find the capture pins of one stage
proc capture_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    if {[string match */* $pattern]} {
      set found [get_pins -quiet $pattern]
    } else {
      set found [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "name == D"]
    }
    if {[llength $found] == 0} {
      return [list {} $pattern]
    }
    lappend pins {*}$found
  }
  return [list $pins {}]
}

# Find the launching instances of one stage
proc launch_cells {patterns} {
  set cells {}
  foreach pattern $patterns {
    set found [get_cells -quiet $pattern]
    if {[llength $found] == 0} {
      return [list {} $pattern]
    }
    lappend cells {*}$found
  }
  return [list $cells {}]
}

# Measure each stage's worst arrival against the period
set period [get_property [get_clocks clk] period]
set rows {}
foreach {loops edge name launch capture} $stages {
  lassign [launch_cells $launch] from missing_from
  lassign [capture_pins $capture] to missing_to
  if {$missing_from ne "" || $missing_to ne ""} {
    lappend rows [list $loops $edge $name missing "[string trim "$missing_from $missing_to"] matches nothing"]
    continue
  }
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    lappend rows [list $loops $edge $name missing "no timed path"]
    continue
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set arrival [get_property $path arrival]

  # Take the launch clock's arrival from the line above the startpoint
  with_output_to_variable text {
    report_checks -path_delay max -from $start -to $end -format full_clock -digits 4
  }
  set lines [split $text \n]
  set index [lsearch -glob $lines "*[string map {\\ \\\\ * \\* ? \\? \[ \\\[ \] \\\]} [get_full_name $start]] (*"]
  if {$index < 1} {
    lappend rows [list $loops $edge $name missing "launch clock of [get_full_name $start] not found"]
    continue
  }
  set launch_latency [lindex [lindex $lines [expr {$index - 1}]] 1]
  set delay [expr {$arrival - $launch_latency}]
  lappend rows [list $loops $edge $name measured $arrival $launch_latency $delay \
    [expr {100.0 * $delay / $period}] [get_property $path slack] \
    [get_full_name $start] [get_full_name $end]]
}

# Write the table
set report [open $::env(OUTPUT_REPORT) w]
set lines {}
lappend lines "xpic_cru loop stages, slow corner (1.08 V, 125 C), mode func"
lappend lines "layout $::env(INPUT_DEF)"
lappend lines "parasitics $parasitics, clocks $clocks"
lappend lines [format "period %.3f ns" $period]
lappend lines ""
lappend lines "Delay is the worst data arrival at the capture pins less the launch clock's arrival."
lappend lines "Share is that delay over the period."
lappend lines ""
lappend lines [format "%-5s %-5s %-26s %8s %8s %8s %6s %8s  %s" \
  Loop Edge Stage Arrival Latency Delay Share Slack "Worst path"]
foreach row $rows {
  lassign $row loops edge name kind
  if {$kind eq "missing"} {
    lappend lines [format "%-5s %-5s %-26s %8s %8s %8s %6s %8s  %s" \
      $loops $edge $name - - - - - "missing: [lindex $row 4]"]
  } else {
    lassign [lrange $row 4 end] arrival latency delay share slack start end
    lappend lines [format "%-5s %-5s %-26s %8.3f %8.3f %8.3f %5.1f%% %8.3f  %s -> %s" \
      $loops $edge $name $arrival $latency $delay $share $slack $start $end]
  }
}
lappend lines ""
lappend lines "stages [llength $rows]"
foreach line $lines {
  puts $report $line
  puts $line
}
close $report
