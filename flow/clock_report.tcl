# xpic_cru clock tree report

source flow/settings.tcl

# Read the layout and one corner
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set libs [dict get [list \
  slow $slow_libs \
  fast [concat [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib] \
    [lmap cell $memory_cells {string cat $kit/sg13g2_sram/lib/ $cell _fast_1p32V_m55C.lib}]]] $corner]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def $::env(INPUT_DEF)

# Time the built tree with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
  set parasitics "extracted, [file tail $::env(SPEF_FILE)]"
} else {
  source $wire_rc
  set_routing_layers -signal [join $signal_layers -]
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# Summarize the arrivals at a set of clock pins
proc spread {pins} {
  set values [lmap pin $pins {get_property $pin arrival_max_rise}]
  if {[llength $values] == 0} {
    return {0 - - - -}
  }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $values]}]
  return [list [llength $values] [lindex $values 0] $mean [lindex $values end] \
    [expr {[lindex $values end] - [lindex $values 0]}]]
}

# Find the registers on port paths of one clock
proc port_clock_pins {clock_pins} {
  set port_cells {}
  set inputs [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  foreach path $inputs {
    dict set port_cells [get_full_name [get_cells -quiet -of_objects [get_property $path endpoint]]] 1
  }
  set outputs [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 100000]
  foreach path $outputs {
    dict set port_cells [get_full_name [get_cells -quiet -of_objects [get_property $path startpoint]]] 1
  }
  set pins {}
  foreach pin $clock_pins {
    if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Measure each clock
set lines {}
lappend lines "xpic_cru clock trees, corner $corner, mode func"
lappend lines "layout $::env(INPUT_DEF)"
lappend lines "parasitics $parasitics, clocks propagated"
lappend lines ""
lappend lines "Insertion delay is the clock's arrival at each sink's clock pin, in ns."
lappend lines "Port registers capture from an input or launch to an output; their spread is judged"
lappend lines "by sign-off against the larger of 2% of the period and 300 ps from their mean"
lappend lines "(3% and 500 ps with macros)."
lappend lines ""
lappend lines [format "%-8s %-16s %6s %8s %8s %8s %8s %9s" Clock Sinks Count Least Mean Most Skew "Off mean"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set register_pins {}
  foreach pin [get_pins -quiet [all_registers -clock $name -clock_pins -edge_triggered]] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $memory_cells} {
      lappend register_pins $pin
    }
  }
  set macro_pins {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "is_memory" *] -filter "is_clock"] {
    if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $name] >= 0} {
      lappend macro_pins $pin
    }
  }
  set port_pins [port_clock_pins $register_pins]
  foreach {group pins} [list registers $register_pins memories $macro_pins "port registers" $port_pins] {
    lassign [spread $pins] count least mean most skew
    if {$count == 0} {
      lappend lines [format "%-8s %-16s %6d %8s %8s %8s %8s %9s" $name $group 0 - - - - -]
      continue
    }
    set off [expr {max($most - $mean, $mean - $least)}]
    lappend lines [format "%-8s %-16s %6d %8.3f %8.3f %8.3f %8.3f %9.3f" \
      $name $group $count $least $mean $most $skew $off]
  }
  set port_limit [expr {max(0.02 * $period, 0.300)}]
  set macro_limit [expr {max(0.03 * $period, 0.500)}]
  lappend lines [format "%-8s period %.3f ns, port limit %.3f ns, with macros %.3f ns" \
    $name $period $port_limit $macro_limit]
}

# Add the tool's own skew figures
with_output_to_variable skew_text {
  report_clock_skew -setup
}
lappend lines ""
lappend lines "Skew as timed on the worst setup paths:"
foreach line [split [string trim $skew_text] \n] {
  lappend lines "  $line"
}

set report [open $::env(OUTPUT_REPORT) w]
foreach line $lines {
  puts $report $line
  puts $line
}
close $report
