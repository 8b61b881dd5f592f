# xpic_cru data slew report

source flow/settings.tcl

# Read the final layout at the slow corner with the sign-off extraction
read_db $::env(INPUT_DB)
define_corners slow
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set mode $::env(MODE)
set out [open $::env(OUTPUT_REPORT) w]

# Gather the slew of every data pin
# Clock nets are left out: the tree has targets of its own. Pins on no net,
# such as the spare cells' outputs, have no slew.
proc data_slews {} {
  set clock_nets {}
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
  }
  set slews {}
  set untimed 0
  foreach inst [get_cells *] {
    foreach pin [get_pins -of_objects $inst] {
      if {[catch {
        set net [get_nets -quiet -of_objects $pin]
        set clocked [expr {$net ne "" && [dict exists $clock_nets [get_full_name $net]]}]
        set entry [list [get_property $pin slew_max] [get_full_name $pin] [get_property $pin direction]]
      }]} {
        incr untimed
        continue
      }
      if {!$clocked && [lindex $entry 0] ni {"" INF}} {
        lappend slews $entry
      }
    }
  }
  return [list [lsort -real -decreasing -index 0 $slews] $untimed]
}

# Count the data pins over each bound and list the worst
lassign [data_slews] slews untimed
puts $out "data slew, slow corner, mode $mode: [llength $slews] data pins, $untimed pins on no net left out"
foreach bound {0.3 0.5 0.6 0.75 1.0} {
  set count 0
  foreach entry $slews {
    if {[lindex $entry 0] > $bound} {
      incr count
    }
  }
  puts $out [format "pins over %.2f ns: %d" $bound $count]
}
puts $out "worst pins:"
foreach entry [lrange $slews 0 19] {
  lassign $entry slew name direction
  puts $out [format "  %.3f ns  %-6s %s" $slew $direction $name]
}
close $out
puts [format "slew report: mode %s, worst data slew %.3f ns at %s" $mode [lindex $slews 0 0] [lindex $slews 0 1]]
