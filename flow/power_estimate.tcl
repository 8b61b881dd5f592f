# xpic_cru power estimate from window activity

source flow/settings.tcl
source flow/read_layout.tcl

# Read the stage with the typical libraries
# A stage given as DEF is read with the kit's abstracts.
if {[string match *.def $::env(INPUT_DB)]} {
  read_layout $::env(INPUT_DB)
} else {
  read_db $::env(INPUT_DB)
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach cell $memory_cells {
  read_liberty $kit/sg13g2_sram/lib/${cell}_typ_1p20V_25C.lib
}

# Propagate the clocks where the stage has a tree
# With CLOCKS at auto, a clk net that drives more loads than a leaf cluster
# holds is taken as a stage without a tree.
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "auto"}]
if {$clocks eq "auto"} {
  set clock_loads [llength [get_pins -of_objects [get_nets clk] -filter "direction == input"]]
  set clocks [expr {$clock_loads <= $clock_cluster_size ? "propagated" : "ideal"}]
  puts "estimate: clk drives $clock_loads loads, clocks $clocks"
}
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)

# Estimate the wires: from global routes where the stage has them, else from placement
# A DEF holds no routing guides, so they come from a file of their own.
if {[info exists ::env(GUIDE_FILE)] && [file exists $::env(GUIDE_FILE)]} {
  read_guides $::env(GUIDE_FILE)
}
source $wire_rc
set_routing_layers -signal [join $signal_layers -]
set block [ord::get_db_block]
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    set guided 1
    break
  }
}
set parasitics [expr {$guided ? "global_routing" : "placement"}]
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) ne "auto"} {
  set parasitics $::env(PARASITICS)
}
puts "estimate: parasitics from $parasitics"
estimate_parasitics -$parasitics

# Annotate the window activity on each pin whose instance holds the same cell
# The file gives toggles a second, and -density takes them per ns.
source $::env(ACTIVITY_FILE)
puts "estimate: activity of [dict get $window_span begin] to [dict get $window_span end] ns"
set pins 0
set annotated 0
set other_cells 0
set annotated_pins {}
foreach inst [get_cells *] {
  set name [string map {\\ {} / .} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  set cells($name) $cell
  set matches [expr {[dict exists $window_cells $name] && [dict get $window_cells $name] eq $cell}]
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ni {input output bidirect} || [llength [get_nets -quiet -of_objects $pin]] == 0} {
      continue
    }
    incr pins
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {!$matches} {
      incr other_cells
    } elseif {[info exists window_activity($key)]} {
      lassign $window_activity($key) density duty
      set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
      lappend annotated_pins $pin
    }
  }
}
foreach port [all_inputs] {
  set key [string map {\\ {} / .} [get_full_name $port]]
  if {[info exists window_activity($key)]} {
    lassign $window_activity($key) density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
}

# Count the pins that keep the annotated activity
# Register clock pins that the tool gives the clock's own rate are listed
# apart. In the 1.2 window each of them toggles at that rate, and the gated
# registers whose clock stops keep their counted activity.
set clocked 0
foreach pin $annotated_pins {
  set origin [lindex [get_property $pin activity] 2]
  if {$origin eq "user"} {
    incr annotated
  } elseif {$origin eq "clock"} {
    incr clocked
  }
}
set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
puts [format "estimate: %d of %d pins annotated (%.2f%%), %d register clock pins at the clock's rate, %d pins on instances of another cell or name" \
  $annotated $pins $share $clocked $other_cells]
if {$share < 95.0} {
  error [format "estimate: the activity covers %.2f%% of the pins, under 95%%" $share]
}

# Find the clock network: buffers, inverters and clock gates fed from the clock ports
array set clock_cells {}
set queue [get_nets {clk reg_clk}]
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set inst [get_cells -of_objects $pin]
    set name [string map {\\ {} / .} [get_full_name $inst]]
    if {[info exists clock_cells($name)] || ![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [get_property $inst ref_name]]} {
      continue
    }
    set clock_cells($name) 1
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      lappend queue {*}[get_nets -quiet -of_objects $output]
    }
  }
}
puts "estimate: [array size clock_cells] cells in the clock network"

puts "\n== Power by the tool's groups"
report_power -digits 4

# Write every instance's power and sum the groups
set output $::env(OUTPUT_DIR)
report_power -instances [get_cells *] -digits 6 -format json > $output/instances.json
set source [open $output/instances.json]
set table [open $output/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set rows 0
foreach group {clock sequential combinational macro total} {
  set sums($group) {0.0 0.0 0.0 0.0}
}
while {[gets $source line] >= 0} {
  if {[regexp {^\s*"name": "(.*)",\s*$} $line -> name]} {
    set name [string map {\\ {}} $name]
    set values {}
  } elseif {[regexp {^\s*"(internal|switching|leakage|total)": ([-+.\deE]+),?\s*$} $line -> kind value]} {
    lappend values $value
    if {$kind eq "total"} {
      set cell $cells($name)
      puts $table [join [list $name $cell {*}$values] \t]
      incr rows
      if {[info exists clock_cells($name)]} {
        set group clock
      } elseif {[regexp {^RM_} $cell]} {
        set group macro
      } elseif {[regexp {^sg13g2_(s?dfr|dfrbp|sdfbbp|dll|dlh)} $cell]} {
        set group sequential
      } else {
        set group combinational
      }
      foreach key [list $group total] {
        set sums($key) [lmap sum $sums($key) value $values {expr {$sum + $value}}]
      }
    }
  }
}
close $source
close $table
puts "estimate: $rows instances written to $output/instances.tsv"

# Write the group totals
set groups [open $output/groups.tsv w]
puts $groups "group\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
puts "\n== Power by group, mW"
foreach group {clock sequential combinational macro total} {
  set line [join [concat $group [lmap value $sums($group) {format %.4f [expr {$value * 1e3}]}]] \t]
  puts $groups $line
  puts $line
}
close $groups
