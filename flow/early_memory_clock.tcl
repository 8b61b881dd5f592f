# Early clock leaf of a memory

# Find the memory and its clock pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set memory {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match $early_clock_memory [$inst getName]]} {
    lappend memory $inst
  }
}
if {[llength $memory] != 1} {
  error "early clock: '$early_clock_memory' matches [llength $memory] memories"
}
set memory_name [$memory getName]
set clock_iterms [lmap pin $early_clock_pins {$memory findITerm $pin}]
set old_nets [lsort -unique [lmap iterm $clock_iterms {[$iterm getNet] getName}]]
puts "early clock: $memory_name, [join $early_clock_pins {, }] on [join $old_nets {, }]"

# Average the clock arrival at the read registers
# These are the registers whose D pin a data output of the memory drives.
set register_pins {}
foreach iterm [$memory getITerms] {
  if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  foreach load [[$iterm getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "D"} {
      lappend register_pins [get_pins [string map {\\ {}} "[[$load getInst] getName]/CLK"]]
    }
  }
}
if {![llength $register_pins]} {
  error "early clock: no read register on $memory_name"
}
proc mean_arrival {pins property} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin $property]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set register_slow [mean_arrival $register_pins arrival_max_rise]
set register_fast [mean_arrival $register_pins arrival_min_rise]
set target [expr {$register_slow - $early_clock_offset}]
puts [format "early clock: %d read registers at %.3f ns slow, %.3f ns fast; the pins must stand at %.3f ns or earlier" \
  [llength $register_pins] $register_slow $register_fast $target]

# Put a buffer of its own just outside the keep-out, in front of the pins
set sum_x 0
set pin_y 0
foreach iterm $clock_iterms {
  set box [$iterm getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
  set pin_y [$box yMax]
}
set buffer_x [expr {$sum_x / [llength $clock_iterms]}]
set buffer_y [expr {$pin_y + round(($memory_keepout + 2.0) * $dbu)}]
set master [[ord::get_db] findMaster $early_clock_buffer]
set buffer [odb::dbInst_create $block $master early_clock_buffer]
$buffer setLocation $buffer_x $buffer_y
$buffer setPlacementStatus PLACED
set leaf [odb::dbNet_create $block early_clock_leaf]
$leaf setSigType CLOCK
foreach iterm $clock_iterms {
  $iterm disconnect
  $iterm connect $leaf
}
[$buffer findITerm X] connect $leaf

# Remove a leaf that the memory's pins leave without loads
foreach name $old_nets {
  set net [$block findNet $name]
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]
  if {![llength $loads]} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
    puts "early clock: $name and its buffer removed"
  }
}

# Candidate taps: the clock port's net and every net of the built tree
# Each is tried from the latest arrival back, and the first whose pins stand
# at the target or earlier is kept.
set taps {}
set port_net [[$block findBTerm clk] getNet]
lappend taps [list 0.0 $port_net]
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  # Skip the buffers of reg_clk and of the gated clocks, which share the prefix
  if {![regexp {^clknet_.*_clk$} [[$output getNet] getName]] || [string match *_reg_clk [[$output getNet] getName]]} {
    continue
  }
  set arrival [get_property [get_pins [string map {\\ {}} "[$inst getName]/X"]] arrival_max_rise]
  if {$arrival < $target} {
    lappend taps [list $arrival [$output getNet]]
  }
}
set input [$buffer findITerm A]
set memory_pins [lmap pin $early_clock_pins {get_pins "[string map {\\ {}} $memory_name]/$pin"}]
set chosen {}
foreach tap [lsort -real -decreasing -index 0 $taps] {
  lassign $tap tap_arrival tap_net
  $input connect $tap_net
  estimate_parasitics -placement
  set pin_slow [mean_arrival $memory_pins arrival_max_rise]
  if {$pin_slow <= $target} {
    set chosen $tap_net
    break
  }
  $input disconnect
}
if {$chosen eq ""} {
  error "early clock: no tap brings the pins to $target ns"
}

# Report the leaf
set pin_fast [mean_arrival $memory_pins arrival_min_rise]
puts [format "early clock: tapped %s at %.3f ns; pins at %.3f ns slow, %.3f ns fast" \
  [$chosen getName] $tap_arrival $pin_slow $pin_fast]
puts [format "early clock: offset to the read registers %.3f ns slow, %.3f ns fast" \
  [expr {$register_slow - $pin_slow}] [expr {$register_fast - $pin_fast}]]
foreach pin $memory_pins {
  puts [format "early clock: %s at %.4f ns slow, %.4f ns fast" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
