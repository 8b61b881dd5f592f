# xpic_cru scan chains

source flow/settings.tcl

# Read the global placement, the slow corner and the flow constraints
read_db $::env(INPUT_DB)
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {$scan_band_rows * $row_height}]
set scan_cells [dict values $scan_twins]

# Sort the scan flip-flops by the clock that reaches them
set domain [dict create]
foreach {clock count} $scan_chains {
  set flops($clock) {}
  foreach register [all_registers -cells -clock [get_clocks $clock]] {
    set inst [$block findInst [get_full_name $register]]
    if {[[$inst getMaster] getName] ni $scan_cells} {
      continue
    }
    if {[dict exists $domain $inst]} {
      error "scan: [$inst getName] is clocked by [dict get $domain $inst] and $clock"
    }
    dict set domain $inst $clock
    set box [$inst getBBox]
    lappend flops($clock) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  puts "scan: [llength $flops($clock)] flip-flops on $clock"
}
set unclocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_cells && ![dict exists $domain $inst]} {
    lappend unclocked [$inst getName]
  }
}
if {[llength $unclocked]} {
  error "scan: [llength $unclocked] flip-flops on no chain clock, such as [lrange $unclocked 0 4]"
}

# Find the synchronizer first stages, which must not end a chain
set first_stages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_cells && [string match $sync_first_stages [$inst getName]]} {
    lappend first_stages $inst
  }
}
if {![llength $first_stages]} {
  error "scan: no synchronizer first stage matches '$sync_first_stages'"
}
puts "scan: [llength $first_stages] synchronizer first stages: [lmap inst $first_stages {$inst getName}]"

# Order flops in bands of rows, turning at the end of each band
proc band_order {flops band southward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    if {$southward} {
      set row [expr {-$row}]
    }
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Cut each clock's flops into strips of equal count from west to east
# Each chain runs south through the west half of its strip and back north
# through the east half, so that it starts and ends near the north edge.
set chains {}
foreach {clock count} $scan_chains {
  set sorted [lsort -integer -index 1 $flops($clock)]
  set total [llength $sorted]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set members [lrange $sorted $first $last]
    set middle [expr {[llength $members] / 2}]
    set order [concat [band_order [lrange $members 0 [expr {$middle - 1}]] $band 1] \
      [band_order [lrange $members $middle end] $band 0]]
    lappend chains [list $clock $order]
  }
}

# Move a synchronizer first stage off the end of its chain
set index 0
foreach chain $chains {
  lassign $chain clock order
  set end [expr {[llength $order] - 1}]
  set swap $end
  while {$swap >= 0 && [lindex $order $swap] in $first_stages} {
    incr swap -1
  }
  if {$swap < 0} {
    error "scan: chain $index holds only synchronizer first stages"
  }
  if {$swap != $end} {
    set last [lindex $order $end]
    lset order $end [lindex $order $swap]
    lset order $swap $last
    puts "scan: chain $index ended on [$last getName], moved to place $swap"
  }
  lset chains $index [list $clock $order]
  incr index
}

# Find a net on a pin, making one if the pin is open
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain from its scan input to its scan output
# The scan output is gated with test mode, so that it stays low in functional
# mode. Synthesis ties the outputs low, so the tie's buffer makes way for a gate.
set test_mode [[$block findBTerm $test_mode_port] getNet]
set gate_master [$db findMaster $scan_out_gate]
set core_top [[$block getCoreArea] yMax]
set index 0
foreach chain $chains {
  lassign $chain clock order
  set previous [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [pin_net $inst Q]
  }

  set port [$block findBTerm "$scan_out_port\[$index\]"]
  set output [$port getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      puts "scan: $scan_out_port\[$index\] was driven by [$driver getName] ([[$driver getMaster] getName])"
      foreach input [$driver getITerms] {
        set tie [$input getNet]
        if {[$input isInputSignal] && $tie ne "NULL"} {
          $input disconnect
          if {[llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
            set tie_inst [[lindex [$tie getITerms] 0] getInst]
            odb::dbInst_destroy $tie_inst
            odb::dbNet_destroy $tie
          }
        }
      }
      odb::dbInst_destroy $driver
      break
    }
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  [$gate findITerm X] connect $output
  set pin_box [$port getBBox]
  $gate setLocation [$pin_box xMin] [expr {$core_top - 2 * $row_height}]
  $gate setPlacementStatus PLACED

  set length 0
  set first [lindex $order 0]
  set last_box [$first getBBox]
  foreach inst [lrange $order 1 end] {
    set box [$inst getBBox]
    incr length [expr {abs([$box xMin] - [$last_box xMin]) + abs([$box yMin] - [$last_box yMin])}]
    set last_box $box
  }
  puts [format "scan: chain %d on %s, %d flip-flops, %.0f um between them, from %s to %s" \
    $index $clock [llength $order] [expr {$length / double($dbu)}] [$first getName] [[lindex $order end] getName]]
  incr index
}

# Write the chain list for the scan shift simulation, with netlist names
set file [open $::env(CHAINS_FILE) w]
puts $file "chain\torder\tinstance\tclock"
set index 0
foreach chain $chains {
  lassign $chain clock order
  set place 0
  foreach inst $order {
    puts $file "$index\t$place\t[string map {\\ {}} [$inst getName]]\t$clock"
    incr place
  }
  incr index
}
close $file

# Join the supply pins of the gates and save the stitched design
global_connect
write_db $::env(OUTPUT_DB)
