# xpic_cru placed design report

source flow/settings.tcl

# Read the placed design and the slow corner
read_db $::env(INPUT_DB)
foreach lib $slow_libs {
  read_liberty $lib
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

# Time the placed design with estimated wires
source $wire_rc
set_routing_layers -signal [join $signal_layers -]
estimate_parasitics -placement
puts "\n== Setup, worst paths"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
puts "\n== Hold, worst paths"
report_checks -path_delay min -group_path_count 3 -digits 3
puts "\n== Slack"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Check the constraints
puts "\n== Constraint checks"
check_setup -verbose
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set endpoints [lmap line [lsearch -all -inline -regexp [split $text \n] {^\s+\S}] {string trim $line}]
if {[string trim $text] ne ""} {
  lappend faults "[llength $endpoints] unconstrained endpoints, such as [join [lrange $endpoints 0 4] {, }]"
}

# Measure utilization: cells and macros over the core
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
  if {[$master isBlock]} {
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

# Summarize
puts "\n== Summary"
puts [format "cells %d, cell area %.0f um2, macro area %.0f um2, core %.0f um2" \
  $cells $cell_area $macro_area $core_area]
puts [format "utilization %.1f%%" $utilization]
puts [format "setup wns %.3f ns, tns %.3f ns; hold wns %.3f ns" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
foreach fault $faults {
  puts "fault: $fault"
}
if {[llength $faults]} {
  error "report: [llength $faults] faults in the placed design"
}
puts "report: no faults"
