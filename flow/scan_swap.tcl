# xpic_cru scan flip-flops

source flow/settings.tcl

# Read the floorplan and the slow corner
read_db $::env(INPUT_DB)
foreach lib $slow_libs {
  read_liberty $lib
}

# Check the twins in the kit
set db [ord::get_db]
set block [ord::get_db_block]
foreach {plain scan} $scan_twins {
  foreach name [list $plain $scan] {
    if {[$db findMaster $name] eq "NULL"} {
      error "scan: no cell $name in the kit"
    }
  }
  foreach pin {SCD SCE} {
    if {[[$db findMaster $scan] findMTerm $pin] eq "NULL"} {
      error "scan: $scan has no pin $pin"
    }
  }
}
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# Swap every flip-flop for its scan twin
# The twin has two more pins, so the instance is made again under its own name
# with the same connections. Each scan input shares its data input until the
# chains are stitched after placement, so the flop captures the same value in
# both modes.
set swapped [dict create]
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twins $plain]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  if {![dict exists $connections D]} {
    error "scan: $name has no data input to share"
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $plain]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  [$twin findITerm SCD] connect [dict get $connections D]
  dict incr swapped $plain
}
dict for {plain count} $swapped {
  puts "scan: $count $plain to [dict get $scan_twins $plain]"
}

# Stop if any flip-flop kept its plain cell
set plain_left 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    incr plain_left
  }
}
if {$plain_left} {
  error "scan: $plain_left flip-flops kept a plain cell"
}

# Save the scan netlist
write_db $::env(OUTPUT_DB)
