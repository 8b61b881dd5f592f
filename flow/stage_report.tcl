# xpic_cru loop stage report

source flow/settings.tcl

# Read the layout at the slow and fast corners
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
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
# SPEF_FILE holds one file for both corners, or pairs of corner and file.
set parasitics {}
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  set spef_files $::env(SPEF_FILE)
  if {[llength $spef_files] == 1} {
    set spef_files [concat {*}[lmap corner $corners {list $corner $spef_files}]]
  }
  foreach corner $corners {
    set file [dict get $spef_files $corner]
    read_spef -corner $corner $file
    dict set parasitics $corner "extracted, [file tail $file]"
  }
} else {
  source $wire_rc
  set_routing_layers -signal [join $signal_layers -]
  estimate_parasitics -placement
  foreach corner $corners {
    dict set parasitics $corner "estimated from the placement"
  }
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
    {u_carrier.rot_i10* u_carrier.rot_q10* u_carrier.table_cos_c* u_carrier.table_sin_c*}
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
    {u_canc.g_prod*.u_cmul.p_* u_canc.main_* u_canc.enable8*}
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

# Sections of the input-to-output path, by the edges that capture them
# Each entry: section, first and last capture edge, launching instances, capturing instances.
# A pattern that names no instance names ports. Patterns joined by | stand
# for one another, where a build merges a group of copies into its original. The symbol branch leaves the
# carrier at n+12, before the phasor branch at n+15, so two sections share
# edges there.
set sections {
  {input capture} n n
    {main_* cross_*}
    {m_vld_pin* m_i0* m_q0* x_vld_pin* x_frm0* x_i0* x_q0*}
  {alignment and main delay} n+1 n+6
    {m_vld_pin* m_i0* m_q0* x_vld_pin* x_frm0* x_i0* x_q0* in_blocked* u_align.* u_canc.main_*}
    {u_align.write_count* u_align.fill* u_align.target* u_align.pending* u_align.found* u_align.aligned*
     u_align.last_* u_align.live* u_align.align_b_rq*
     u_align.u_mem*u_macro/?_ADDR* u_align.u_mem*u_macro/?_DIN* u_align.u_mem*u_macro/?_MEN
     u_canc.main_i?1?* u_canc.main_i?2?* u_canc.main_i?3?* u_canc.main_i?4?* u_canc.main_i?5?* u_canc.main_i?6?*
     u_canc.main_q?1?* u_canc.main_q?2?* u_canc.main_q?3?* u_canc.main_q?4?* u_canc.main_q?5?* u_canc.main_q?6?*
     u_canc.main_vld?1?* u_canc.main_vld?2?* u_canc.main_vld?3?* u_canc.main_vld?4?* u_canc.main_vld?5?*
     u_canc.main_vld?6?*|u_canc.main_vld6* u_canc.mark_ok6*}
  {canceller} n+7 n+9
    {u_align.* u_canc.*}
    {u_canc.line_* u_canc.g_prod* u_canc.enable*
     u_canc.main_i?7?* u_canc.main_q?7?* u_canc.main_vld?7?* u_canc.main_i?8?* u_canc.main_q?8?* u_canc.main_vld?8?*
     u_canc.z_*}
  {carrier loop} n+10 n+15
    {u_canc.z_* u_carrier.*}
    {u_carrier.rot_* u_carrier.table_cos* u_carrier.table_sin* u_carrier.quadrant1* u_carrier.vld1* u_carrier.tok1*
     u_carrier.u_rotator.* u_carrier.r_* u_carrier.sym_* u_carrier.dec_* u_carrier.u_phase.* u_carrier.p_*}
  {symbol delay and window} n+13 n+149
    {u_carrier.u_rotator.* u_carrier.r_* u_carrier.u_phase.* u_carrier.p_* u_est.*}
    {u_est.sym_word* u_est.sym_a_addr* u_est.sym_b_addr* u_est.sym_b_rq* u_est.hist_lo* u_est.hist_hi*
     u_est.hist_a_addr* u_est.hist_a_men* u_est.hist_b_addr* u_est.hist_b_rq* u_est.access_on*
     u_est.enter_* u_est.leave_* u_est.sum_* u_est.count* u_est.held_*
     u_est.u_sym*u_macro/?_ADDR* u_est.u_sym*u_macro/?_DIN* u_est.u_sym*u_macro/?_MEN
     u_est.u_hist*u_macro/?_ADDR* u_est.u_hist*u_macro/?_DIN* u_est.u_hist*u_macro/?_MEN}
  {derotation} n+150 n+158
    {u_est.*}
    {u_est.start_* u_est.g_cordic* u_est.gain_* u_est.y_* u_est.stage_*}
  {second slicer} n+159 n+159
    {u_est.*}
    {u_est.soft_* u_est.metric*}
  {output} n+160 n+160
    {u_est.*}
    {u_est.out_* u_est.lock_avg* u_est.lock_state* out_*}
}

# Find the capture pins of one group
# A pattern with a pin name ends on those input pins, else on the flip-flops'
# D pins, or on output ports where it names no instance.
proc capture_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    set found {}
    foreach alternative [split $pattern |] {
      if {[string match */* $alternative]} {
        lappend found {*}[get_pins -quiet $alternative -filter "direction == input"]
      } else {
        set cells [get_cells -quiet $alternative]
        if {[llength $cells]} {
          lappend found {*}[get_pins -quiet -of_objects $cells -filter "name == D"]
        } else {
          lappend found {*}[get_ports -quiet $alternative -filter "direction == output"]
        }
      }
    }
    if {[llength $found] == 0} {
      return [list {} $pattern]
    }
    lappend pins {*}$found
  }
  return [list $pins {}]
}

# Find the launching instances of one group, or input ports where a pattern names no instance
proc launch_points {patterns} {
  set points {}
  foreach pattern $patterns {
    set found {}
    foreach alternative [split $pattern |] {
      set cells [get_cells -quiet $alternative]
      if {[llength $cells] == 0} {
        set cells [get_ports -quiet $alternative -filter "direction == input"]
      }
      lappend found {*}$cells
    }
    if {[llength $found] == 0} {
      return [list {} $pattern]
    }
    lappend points {*}$found
  }
  return [list $points {}]
}

# Measure one group at one corner: delay and share of the worst setup path, and both slacks
# The launch clock's arrival is read from the line above the startpoint, or
# above the input external delay at a port. An output's external delay is
# added to the delay, so that a port stage counts its budget.
proc measure {from to corner period} {
  set paths [find_timing_paths -from $from -to $to -path_delay max -scenes $corner -sort_by_slack \
    -group_path_count 1]
  if {[llength $paths] == 0} {
    return [list missing "no timed path at the $corner corner"]
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  with_output_to_variable text {
    report_checks -path_delay max -from $start -to $end -scenes $corner -format full_clock -digits 4
  }
  set lines [split $text \n]
  set index [lsearch -start [lsearch -glob $lines "*Description*"] -glob $lines \
    "*[string map {\\ \\\\ * \\* ? \\? \[ \\\[ \] \\\]} [get_full_name $start]] (*"]
  if {[string match "*input external delay*" [lindex $lines [expr {$index - 1}]]]} {
    incr index -1
  }
  if {$index < 1} {
    return [list missing "launch clock of [get_full_name $start] not found"]
  }
  set delay [expr {[get_property $path arrival] - [lindex [lindex $lines [expr {$index - 1}]] 1]}]
  set output_delay [lsearch -inline -glob $lines "*output external delay*"]
  if {$output_delay ne ""} {
    set delay [expr {$delay - [lindex $output_delay 0]}]
  }
  set holds [find_timing_paths -from $from -to $to -path_delay min -scenes $corner -sort_by_slack \
    -group_path_count 1]
  if {[llength $holds] == 0} {
    return [list missing "no timed hold path at the $corner corner"]
  }
  return [list measured $delay [expr {100.0 * $delay / $period}] [get_property $path slack] \
    [get_property [lindex $holds 0] slack] "[get_full_name $start] -> [get_full_name $end]"]
}

# Measure every group at both corners
proc measure_groups {launch capture period} {
  lassign [launch_points $launch] from missing_from
  lassign [capture_pins $capture] to missing_to
  if {$missing_from ne "" || $missing_to ne ""} {
    return [list missing "[string trim "$missing_from $missing_to"] matches nothing"]
  }
  set figures {}
  set worst {}
  foreach corner $::corners {
    set result [measure $from $to $corner $period]
    if {[lindex $result 0] eq "missing"} {
      return $result
    }
    lappend figures {*}[lrange $result 1 4]
    if {$worst eq ""} {
      set worst [lindex $result 5]
    }
  }
  return [list measured $figures $worst]
}

set period [get_property [get_clocks clk] period]
set stage_rows {}
foreach {loops edge name launch capture} $stages {
  lappend stage_rows [list $loops $edge $name {*}[measure_groups $launch $capture $period]]
}
set section_rows {}
foreach {name first last launch capture} $sections {
  lappend section_rows [list $name $first $last {*}[measure_groups $launch $capture $period]]
}

# Time the memory reads that a build names, none by default
set read_rows {}
if {[info exists stage_memory_reads]} {
  foreach {name launch capture} $stage_memory_reads {
    lappend read_rows [list $name {} {} {*}[measure_groups $launch $capture $period]]
  }
}

# Count each latency over the capture edges of its stages
# A loop runs from the register that launches its first stage, one edge
# before that stage's capture, to its last capture. The input capture is the
# reference edge of the input-to-output path.
proc edge_number {edge} {
  if {$edge eq "n"} {
    return 0
  }
  return [string range $edge 2 end]
}
proc loop_latency {stages loop} {
  set edges {}
  foreach {loops edge name launch capture} $stages {
    if {$loops eq $loop || $loops eq "both"} {
      lappend edges [edge_number $edge]
    }
  }
  set edges [lsort -integer -unique $edges]
  set first [expr {[lindex $edges 0] - 1}]
  set last [lindex $edges end]
  set gaps [expr {$last - $first - [llength $edges]}]
  return [list [expr {$last - $first}] n+$first n+$last $gaps]
}
set latency_lines {}
foreach {loop label} {phase {phase loop} tap {tap update}} {
  lassign [loop_latency $stages $loop] cycles from to gaps
  lappend latency_lines [format "  %-16s %3d cycles, from the register at %s to the capture at %s, %d edges without a stage" \
    $label $cycles $from $to $gaps]
}
set covered {}
foreach {name first last launch capture} $sections {
  for {set edge [edge_number $first]} {$edge <= [edge_number $last]} {incr edge} {
    lappend covered $edge
  }
}
set covered [lsort -integer -unique $covered]
set last [lindex $covered end]
lappend latency_lines [format "  %-16s %3d cycles, from the input capture at n to the output at n+%d, %d edges without a section" \
  {input to output} $last $last [expr {$last + 1 - [llength $covered]}]]

# Write the tables
set report [open $::env(OUTPUT_REPORT) w]
set lines {}
lappend lines "xpic_cru stage timing, mode func"
lappend lines "layout $::env(INPUT_DEF)"
lappend lines "corner slow (1.08 V, 125 C), parasitics [dict get $parasitics slow], clocks $clocks"
lappend lines "corner fast (1.32 V, -40 C, memories -55 C), parasitics [dict get $parasitics fast], clocks $clocks"
lappend lines [format "period %.3f ns" $period]
lappend lines ""
lappend lines "Delay is the worst setup path's data arrival at the capture pins less the launch clock's arrival,"
lappend lines "with the external delay added at a port. Share is that delay over the period. Setup and hold are"
lappend lines "the worst slacks from the launch group to the capture group. Times are in ns."
lappend lines ""
lappend lines "Latency, counted over the capture edges of the stages and sections below"
lappend lines {*}$latency_lines
lappend lines ""
set columns [format "%8s %6s %7s %7s %8s %6s %7s %7s" Delay Share Setup Hold Delay Share Setup Hold]
set corner_heads [format "%-29s %-s" "" "---------- slow ----------  ---------- fast ----------"]
proc figure_columns {row} {
  if {[lindex $row 3] ne "measured"} {
    return [format "%8s %6s %7s %7s %8s %6s %7s %7s  missing: %s" - - - - - - - - [lindex $row 4]]
  }
  lassign [lindex $row 4] slow_delay slow_share slow_setup slow_hold fast_delay fast_share fast_setup fast_hold
  return [format "%8.3f %5.1f%% %7.3f %7.3f %8.3f %5.1f%% %7.3f %7.3f  %s" $slow_delay $slow_share $slow_setup \
    $slow_hold $fast_delay $fast_share $fast_setup $fast_hold [lindex $row 5]]
}
lappend lines "Loop stages"
lappend lines "      $corner_heads"
lappend lines [format "%-5s %-5s %-26s %s  %s" Loop Edge Stage $columns "Worst setup path at slow"]
foreach row $stage_rows {
  lassign $row loops edge name
  lappend lines [format "%-5s %-5s %-26s %s" $loops $edge $name [figure_columns $row]]
}
lappend lines "stages [llength $stage_rows]"
lappend lines ""
lappend lines "Input-to-output sections"
lappend lines "      $corner_heads"
lappend lines [format "%-11s %-26s %s  %s" Edges Section $columns "Worst setup path at slow"]
foreach row $section_rows {
  lassign $row name first last
  set edges [expr {$first eq $last ? $first : "$first-$last"}]
  lappend lines [format "%-11s %-26s %s" $edges $name [figure_columns $row]]
}
lappend lines "sections [llength $section_rows]"
lappend lines ""
if {[llength $read_rows]} {
  lappend lines "Memory reads"
  lappend lines "      $corner_heads"
  lappend lines [format "%-38s %s  %s" Read $columns "Worst setup path at slow"]
  foreach row $read_rows {
    lappend lines [format "%-38s %s" [lindex $row 0] [figure_columns $row]]
  }
  lappend lines "reads [llength $read_rows]"
  lappend lines ""
}
lappend lines "Groups"
foreach {loops edge name launch capture} $stages {
  lappend lines "  $loops $edge $name"
  lappend lines "    launch  [join $launch]"
  lappend lines "    capture [join $capture]"
}
foreach {name first last launch capture} $sections {
  lappend lines "  $first $name"
  lappend lines "    launch  [join $launch]"
  lappend lines "    capture [join $capture]"
}
foreach line $lines {
  puts $report $line
  puts $line
}
close $report
