# xpic_cru revision 1.1 ECO on the routed 1.0 layout

source flow/settings.tcl
source flow/eco_settings.tcl
source flow/spares.tcl

# Read the routed 1.0 layout at the slow and fast corners
read_corners $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $wire_rc
set_routing_layers -signal [join $signal_layers -]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Names in the database escape the brackets of bus bits
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc make_inst {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master [db_name $name]]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

# Every net whose pins change is rerouted
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Keep the base cells where they are
remove_fillers
set base_status [dict create]
foreach inst [$block getInsts] {
  dict set base_status $inst [$inst getPlacementStatus]
}
set added {}
global_route -start_incremental

# Remove the gates of the old cones
set file [open $::env(PATCH_FILE)]
set patch [split [read $file] "\n"]
close $file
set removed 0
foreach line $patch {
  if {[lindex $line 0] ne "remove"} {
    continue
  }
  set inst [find_inst [lindex $line 1]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      touch $net
    }
  }
  dict unset base_status $inst
  odb::dbInst_destroy $inst
  incr removed
}
puts "eco: removed $removed cells of the old cones"

# Remove the nets that lost their drivers
set dropped 0
dict for {name net} $touched {
  set driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    }
  }
  if {!$driven && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    dict unset touched $name
    incr dropped
  }
}
puts "eco: removed $dropped nets without a driver"

# Add the new nets and the gates of the new cones
set made 0
foreach line $patch {
  switch -- [lindex $line 0] {
    net {
      odb::dbNet_create $block [db_name [lindex $line 1]]
    }
    cell {
      lassign $line - name master x y
      set inst [make_inst $master $name $x $y]
      foreach {pin net} [lrange $line 5 end] {
        join_pin $inst $pin [find_net $net]
      }
      incr made
    }
  }
}
puts "eco: added $made cells of the new cones"

# Join the changed registers to their new cones
foreach line $patch {
  if {[lindex $line 0] eq "connect"} {
    lassign $line - name pin net
    join_pin [find_inst $name] $pin [find_net $net]
  }
}

# Add the new registers as scan flip-flops
set new_registers [dict create]
foreach line $patch {
  if {[lindex $line 0] eq "register"} {
    lassign $line - name master pin net
    dict lappend new_registers $name $master $pin $net
  }
}
if {[dict size $new_registers] != 1} {
  error "eco: the patch adds [dict size $new_registers] registers; this script places one"
}
dict for {name connections} $new_registers {
  set plain [lindex $connections 0]
  if {![dict exists $scan_twins $plain]} {
    error "eco: $name is a $plain, which has no scan twin"
  }
}

# Find the leaf of the main clock nearest the register's place
# Only leaves that clock flip-flops alone are taken, so that the new register
# gets the insertion delay of the flip-flops around it.
set target {}
foreach line $patch {
  if {[lindex $line 0] eq "place"} {
    set target [lrange $line 2 3]
  }
}
if {$target eq {}} {
  error "eco: the patch gives no place for the new register"
}
set best_leaf ""
foreach net [$block getNets] {
  if {![regexp $eco_leaf_pattern [$net getName]]} {
    continue
  }
  set sinks 0
  set driver ""
  set flops_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr sinks
      if {[[$iterm getInst] findITerm SCD] eq "NULL"} {
        set flops_only 0
      }
    }
  }
  if {$sinks >= $clock_cluster_size || $driver eq "" || !$flops_only} {
    continue
  }
  set gap [distance [centre $driver] $target]
  if {$best_leaf eq "" || $gap < $best_gap} {
    set best_leaf $net
    set best_gap $gap
    set best_sinks $sinks
  }
}
if {$best_leaf eq ""} {
  error "eco: no leaf of $eco_clock has room for one more sink"
}
# Place the register part of the way from its cone toward the leaf's sinks
# The leaf with room may stand far off. Splitting the distance keeps the
# clock wire short enough that the leaf's insertion delay and slew hold, and
# the data wires short enough that the cone keeps its slack.
set sink_x {}
set sink_y {}
foreach iterm [$best_leaf getITerms] {
  if {![$iterm isOutputSignal]} {
    lassign [centre [$iterm getInst]] x y
    lappend sink_x $x
    lappend sink_y $y
  }
}
set leaf_x [expr {[::tcl::mathop::+ {*}$sink_x] / [llength $sink_x]}]
set leaf_y [expr {[::tcl::mathop::+ {*}$sink_y] / [llength $sink_y]}]
lassign $target cone_x cone_y
set place_x [expr {round($cone_x + $eco_leaf_share * ($leaf_x - $cone_x))}]
set place_y [expr {round($cone_y + $eco_leaf_share * ($leaf_y - $cone_y))}]
puts [format "eco: %s has %d sinks, %.0f um from the cone; the new register goes %.0f um from its sinks" \
  [$best_leaf getName] $best_sinks [expr {double([distance [list $leaf_x $leaf_y] $target]) / $dbu}] \
  [expr {double([distance [list $leaf_x $leaf_y] [list $place_x $place_y]]) / $dbu}]]

# Make the register and join its pins
dict for {name connections} $new_registers {
  set master [dict get $scan_twins [lindex $connections 0]]
  set flag [make_inst $master $name $place_x $place_y]
  foreach {plain pin net} $connections {
    join_pin $flag $pin [find_net $net]
  }
  join_pin $flag CLK $best_leaf
  puts "eco: added $name as $master on [$best_leaf getName]"
}

# Append the register to the nearest chain of the fewest flops on its clock
set file [open $::env(CHAINS_IN)]
gets $file header
set chains [dict create]
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] chain order inst clock
  dict lappend chains $chain [list $order $inst $clock]
}
close $file
set shortest ""
dict for {chain members} $chains {
  if {[lindex $members 0 2] ne $eco_clock} {
    continue
  }
  if {$shortest eq "" || [llength $members] < $shortest} {
    set shortest [llength $members]
  }
}
set best_chain ""
dict for {chain members} $chains {
  if {[lindex $members 0 2] ne $eco_clock || [llength $members] != $shortest} {
    continue
  }
  set last [find_inst [lindex $members end 1]]
  set gap [distance [centre $last] [list $place_x $place_y]]
  if {$best_chain eq "" || $gap < $chain_gap} {
    set best_chain $chain
    set chain_gap $gap
  }
}
# The chain's last flip-flop may reach the scan output gate through repair
# buffers, so the new register takes the gate's input net as it is.
set last [find_inst [lindex [dict get $chains $best_chain] end 1]]
set gate [find_inst "scan_out_gate_$best_chain"]
set chain_end [[$gate findITerm A] getNet]
set net $chain_end
set buffers 0
while 1 {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq $last} {
    break
  }
  if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
    error "eco: scan_out_gate_$best_chain is not fed by the last flip-flop of chain $best_chain"
  }
  set net [[$driver findITerm A] getNet]
  incr buffers
}
join_pin $flag SCD $chain_end
join_pin $gate A [[$flag findITerm Q] getNet]
puts "eco: rewired scan_out_gate_$best_chain/A from [$last getName] through $buffers buffers to [$flag getName];\
  chain $best_chain now holds [expr {$shortest + 1}] flip-flops"

# Take the scan enable of the nearest flip-flop on the chosen leaf
set enable ""
foreach iterm [$best_leaf getITerms] {
  set sink [$iterm getInst]
  if {$sink eq $flag || [$sink findITerm SCE] eq "NULL"} {
    continue
  }
  set gap [distance [centre $sink] [list $place_x $place_y]]
  if {$enable eq "" || $gap < $enable_gap} {
    set enable [[$sink findITerm SCE] getNet]
    set enable_gap $gap
  }
}
join_pin $flag SCE $enable

# Write the chain list with the appended register
set file [open $::env(CHAINS_OUT) w]
puts $file $header
dict for {chain members} $chains {
  foreach member $members {
    puts $file [join [list $chain {*}$member] "\t"]
  }
  if {$chain == $best_chain} {
    puts $file [join [list $chain [llength $members] [string map {\\ {}} [$flag getName]] $eco_clock] "\t"]
  }
}
close $file

# Place the spare groups on a grid over the core, clear of the memories
place_spare_groups eco

# Legalize the new cells with every base cell locked
# The base cells stay locked through antenna repair and fill, and get their
# own status back before the database is written.
dict for {inst status} $base_status {
  $inst setPlacementStatus LOCKED
}
detailed_placement
check_placement -verbose
global_connect
puts "eco: [llength $added] cells added and legalized"

# Route the touched nets again
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(CONGESTION_REPORT)
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose

# Fill the rows and route in detail
filler_placement $fill_cells
global_connect
lassign $signal_layers bottom_layer top_layer
detailed_route -output_drc $::env(DRC_REPORT) -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
check_antennas

# Save the routed design
dict for {inst status} $base_status {
  $inst setPlacementStatus $status
}
write_db $::env(OUTPUT_DB)
