# xpic_cru stage report

source flow/settings.tcl

# Read the design at the slow and fast corners
read_corners $::env(INPUT_DB)
set stage $::env(STAGE)
set parasitics $::env(PARASITICS)
if {$::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
set faults {}

# Note each pattern of an SDC query that finds nothing
# Queries made with -quiet are probes of the tool's own and are left alone.
proc checked_query {getter args} {
  set options {}
  set patterns {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word in {-filter -of_objects -hsc}} {
      lappend options $word [lindex $args [incr index]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {"-quiet" in $options} {
    set patterns {}
  }
  foreach pattern $patterns {
    if {[llength [sdc_$getter -quiet {*}$options $pattern]] == 0} {
      lappend ::faults "constraint matches nothing: $getter $options $pattern"
    }
  }
  return [sdc_$getter {*}$args]
}
set getters {get_ports get_pins get_cells get_nets get_clocks}
foreach getter $getters {
  rename $getter sdc_$getter
  interp alias {} $getter {} checked_query $getter
}
read_sdc $::env(SDC_FILE)
foreach getter $getters {
  interp alias {} $getter {}
  rename sdc_$getter $getter
}

# Time the design: setup at the slow corner, hold at the fast one
source $wire_rc
set_routing_layers -signal [join $signal_layers -]
switch $parasitics {
  placement {estimate_parasitics -placement}
  global_routing {estimate_parasitics -global_routing}
  extracted {extract_parasitics -ext_model_file $extraction_rules -for_timing}
}
puts "\n== Setup at the slow corner, worst paths"
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3
puts "\n== Hold at the fast corner, worst paths"
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3
set setup_wns [worst_slack -max -scene slow]
set setup_tns [total_negative_slack -max -scene slow]
set hold_wns [worst_slack -min -scene fast]
set hold_tns [total_negative_slack -min -scene fast]

# Check slew, capacitance and fanout against Liberty and the constraints
puts "\n== Slew, capacitance and fanout"
report_check_types -max_slew -max_capacitance -max_fanout -violators
set limits_broken [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
  [sta::max_fanout_violation_count]}]
if {$limits_broken} {
  lappend faults "$limits_broken pins over their slew, capacitance or fanout limit"
}

# Measure the trees at each corner: latency at the register pins and skew
set tree_lines {}
if {$::env(CLOCKS) eq "propagated"} {
  foreach corner {slow fast} {
    puts "\n== Clock latency and skew at the $corner corner"
    foreach clock {clk reg_clk} {
      with_output_to_variable latency {report_clock_latency -scenes $corner -clocks $clock -digits 3}
      with_output_to_variable text {report_clock_skew -setup -scenes $corner -clocks $clock -digits 3}
      puts $latency
      puts $text
      regexp {rise -> rise.*?([-\d.]+)\s+([-\d.]+) latency\s+([-\d.]+) skew} $latency -> early late spread
      regexp {([-\d.]+) setup skew} $text -> skew
      lappend tree_lines [format "clock %s at %s: insertion %s to %s ns, spread %s ns; setup skew with clock gates %s ns" \
        $clock $corner $early $late $spread $skew]
    }
  }
}

# Check the constraints
puts "\n== Constraint checks"
check_setup -verbose
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set endpoints [lmap line [lsearch -all -inline -regexp [split $text \n] {^\s+\S}] {string trim $line}]
if {[string trim $text] ne ""} {
  lappend faults "[llength $endpoints] unconstrained endpoints, such as [join [lrange $endpoints 0 4] {, }]"
}

# Measure utilization: cells and macros over the core, fill cells aside
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] in $fill_cells} {
    continue
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Check that each macro is placed inside the core, on the grid, apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $macros {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros $name and $other overlap"
    }
  }
  lappend macros $name $box
}

# Check that every supply pin is connected
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 10} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if {$floating > 10} {
  lappend faults "[expr {$floating - 10}] more supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "power grid $net: $message"
  }
}

# Count antenna violations and router markers on a routed design
set routing_lines {}
if {$parasitics ne "placement"} {
  set antennas [check_antennas]
  lappend routing_lines "antenna violations $antennas"
  # The detailed router repairs antennas again with jumpers and diodes, so
  # only the routed design's count is a fault.
  if {$antennas && $parasitics eq "global_routing"} {
    lappend routing_lines "antenna violations left to the detailed router"
  } elseif {$antennas} {
    lappend faults "$antennas antenna violations"
  }
}
if {[info exists ::env(DRC_REPORT)]} {
  set file [open $::env(DRC_REPORT)]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  lappend routing_lines "router markers $markers"
  if {$markers} {
    lappend faults "$markers router markers in $::env(DRC_REPORT)"
  }
}

# Summarize
puts "\n== Summary of $stage"
puts [format "cells %d, cell area %.0f um2, macro area %.0f um2, core %.0f um2" \
  $cells $cell_area $macro_area $core_area]
puts [format "utilization %.1f%%" $utilization]
puts [format "setup at slow: wns %.3f ns, tns %.3f ns; hold at fast: wns %.3f ns, tns %.3f ns (%s wires)" \
  $setup_wns $setup_tns $hold_wns $hold_tns $parasitics]
foreach line [concat $tree_lines $routing_lines] {
  puts $line
}
foreach fault $faults {
  puts "fault: $fault"
}
if {[llength $faults]} {
  error "report: [llength $faults] faults in the $stage design"
}
puts "report: no faults"
