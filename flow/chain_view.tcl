# xpic_cru scan chain view

source flow/settings.tcl

# Read the final design
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set scan_cells [dict values $scan_twins]

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# Follow a net back to its source through buffers, delay cells and inverters
# Returns the kind of source (pin, port or open), the source itself and
# whether an odd number of inverters stands between.
proc source_of {net} {
  set inverted 0
  for {set step 0} {$step < 100} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [plain_name [$bterm getName]] $inverted]
        }
      }
      return [list open [plain_name [$net getName]] $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_inv_} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^sg13g2_(buf|dlygate)} $master]} {
      return [list pin $driver $inverted]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list open [plain_name [$inst getName]]/A $inverted]
    }
  }
  error "chains: [plain_name [$net getName]] is behind more than 100 buffers"
}

# Follow a clock pin back to a port through the tree and the clock gates
proc clock_of {inst} {
  set pin CLK
  for {set step 0} {$step < 100} {incr step} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [plain_name [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    set pin [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
  }
  return none
}

# Trace each chain from its scan output gate back to its scan input
set chain_count 0
foreach {clock count} $scan_chains {
  incr chain_count $count
}
set file [open $::env(OUTPUT_CHAINS) w]
puts $file "# xpic_cru scan chains, traced in $::env(INPUT_DB)"
puts $file "# chain INDEX in PORT out PORT clock CLOCK length N, then N lines of POSITION INSTANCE from the scan input"
for {set index 0} {$index < $chain_count} {incr index} {
  set in_port "$scan_in_port\[$index\]"
  set out_port "$scan_out_port\[$index\]"

  # Find the gate with test mode on the scan output
  set port [$block findBTerm $out_port]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "chains: no net on $out_port"
  }
  lassign [source_of [$port getNet]] kind gate inverted
  if {$kind ne "pin" || $inverted || [[[$gate getInst] getMaster] getName] ne $scan_out_gate} {
    error "chains: $out_port is not driven by a $scan_out_gate"
  }
  set gate [$gate getInst]
  set data {}
  set enables 0
  foreach input {A B} {
    set source [source_of [[$gate findITerm $input] getNet]]
    if {[lrange $source 0 2] eq [list port $test_mode_port 0]} {
      incr enables
    } else {
      set data $source
    }
  }
  if {$enables != 1} {
    error "chains: [plain_name [$gate getName]] on $out_port is not enabled by $test_mode_port"
  }

  # Walk from Q to scan data input until the scan input port
  set order {}
  set seen [dict create]
  lassign $data kind source inverted
  while {$kind eq "pin"} {
    set inst [$source getInst]
    set name [plain_name [$inst getName]]
    if {[[$inst getMaster] getName] ni $scan_cells || [[$source getMTerm] getName] ne "Q" || $inverted} {
      error "chains: $out_port traces back to $name/[[$source getMTerm] getName], not the Q of a scan flip-flop"
    }
    if {[dict exists $seen $name]} {
      error "chains: $out_port meets $name twice"
    }
    dict set seen $name 1
    set order [linsert $order 0 $inst]
    lassign [source_of [[$inst findITerm SCD] getNet]] kind source inverted
  }
  if {$kind ne "port" || $source ne $in_port || $inverted} {
    error "chains: the chain into $out_port starts at $kind $source, not at $in_port"
  }

  # Write the chain
  set clocks [lsort -unique [lmap inst $order {clock_of $inst}]]
  set clock [join $clocks ,]
  puts $file "chain $index in $in_port out $out_port clock $clock length [llength $order]"
  set position 0
  foreach inst $order {
    puts $file "$position [plain_name [$inst getName]]"
    incr position
  }
  puts "chains: chain $index from $in_port to $out_port on $clock, [llength $order] flip-flops"
}
close $file
