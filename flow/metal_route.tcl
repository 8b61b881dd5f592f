# xpic_cru revision 1.2 metal-only routing

source flow/settings.tcl
source flow/read_layout.tcl

# Read the routed 1.1 layout from its DEF
read_layout $::env(INPUT_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Join the spares to their new nets
set file [open $::env(PATCH_FILE)]
set patch [split [read $file] "\n"]
close $file
set new_nets [dict create]
set lost [dict create]
set gained [dict create]
foreach line $patch {
  switch -- [lindex $line 0] {
    net {
      set net [odb::dbNet_create $block [db_name [lindex $line 1]]]
      dict set new_nets [$net getName] $net
    }
    connect {
      lassign $line - inst_name pin net_name
      set inst [$block findInst [db_name $inst_name]]
      set net [$block findNet [db_name $net_name]]
      if {$inst eq "NULL" || $net eq "NULL"} {
        error "metal: no instance $inst_name or net $net_name"
      }
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict lappend lost [$old getName] $iterm
        $iterm disconnect
      }
      $iterm connect $net
      dict lappend gained [$net getName] $iterm
    }
  }
}

# Sort the touched nets
# A net that loses a pin is routed again whole, and must lie below Metal5.
# A net that only gains pins keeps its wiring and gets a branch from a wire of
# its own below Metal5 that reaches its driver without Metal5, so that no new
# Via4 puts lower metal behind a Metal5 run.
set upper_layers {Metal5 TopMetal1 TopMetal2}

# List a wire's shapes as layer names and rectangles, vias with both metals
proc wire_shapes {wire} {
  set shapes {}
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  set shape [odb::dbShape]
  while {[$itr next $shape]} {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set origin [$via getBBox]
      set x [expr {[$shape xMin] - [$origin xMin]}]
      set y [expr {[$shape yMin] - [$origin yMin]}]
      lappend shapes [list via $via $x $y [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $box]
    } else {
      set layer [$shape getTechLayer]
      lappend shapes [list wire $layer 0 0 [$layer getName] [$layer getName] $box]
    }
  }
  return $shapes
}

proc touching {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# Find the wires below Metal5 that reach the driver's pin through lower metal
proc driver_side {shapes pin_box} {
  set reached {}
  set layers {}
  for {set index 0} {$index < [llength $shapes]} {incr index} {
    lassign [lindex $shapes $index] kind - - - bottom top box
    if {$bottom in $::upper_layers || $top in $::upper_layers} {
      continue
    }
    if {$bottom eq "Metal1" && [touching $box $pin_box]} {
      lappend reached $index
    }
  }
  set grown 1
  while {$grown} {
    set grown 0
    for {set index 0} {$index < [llength $shapes]} {incr index} {
      if {$index in $reached} {
        continue
      }
      lassign [lindex $shapes $index] kind - - - bottom top box
      if {$bottom in $::upper_layers || $top in $::upper_layers} {
        continue
      }
      foreach other $reached {
        lassign [lindex $shapes $other] - - - - other_bottom other_top other_box
        set common [expr {$bottom in [list $other_bottom $other_top] || $top in [list $other_bottom $other_top]}]
        if {$common && [touching $box $other_box]} {
          lappend reached $index
          set grown 1
          break
        }
      }
    }
  }
  return $reached
}

set reroute [dict create]
set branch [dict create]
dict for {name net} $new_nets {
  dict set reroute $name $net
}
foreach name [dict keys $lost] {
  set net [$block findNet $name]
  if {[$net getSigType] in {POWER GROUND}} {
    error "metal: supply net $name loses a pin"
  }
  if {[$net getWire] ne "NULL"} {
    foreach shape [wire_shapes [$net getWire]] {
      if {[lindex $shape 4] in $upper_layers || [lindex $shape 5] in $upper_layers} {
        error "metal: $name loses a pin and has wiring above Metal4"
      }
    }
  }
  dict set reroute $name $net
}
foreach name [dict keys $gained] {
  if {![dict exists $reroute $name]} {
    dict set branch $name [$block findNet $name]
  }
}
puts "metal: [dict size $reroute] nets to route whole, [dict size $branch] to get a branch"

# Copy wiring into special wiring of a held net, leaving out one shape
proc hold_shapes {shapes held skip} {
  set swire [odb::dbSWire_create $held ROUTED]
  for {set index 0} {$index < [llength $shapes]} {incr index} {
    if {$index == $skip} {
      continue
    }
    lassign [lindex $shapes $index] kind object x y - - box
    if {$kind eq "via"} {
      odb::dbSBox_create $swire $object $x $y NONE
    } else {
      odb::dbSBox_create $swire $object {*}$box NONE
    }
  }
}

# Hold every other net as special wiring
set held 0
set shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $reroute $name] || [dict exists $branch $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set list [wire_shapes $wire]
    hold_shapes $list $net -1
    incr shapes [llength $list]
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "metal: $held nets held as special wiring, $shapes shapes"

# Route whole nets from scratch
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Start each branch from the nearest driver-side wire
# For this session the net keeps only its new pins and the chosen wire, made
# a pin of its own; its wiring, driver and old loads go to a held copy, which
# the router cannot change. The final layout keeps that wiring as it was.
set file [open $::env(TAPS_FILE) w]
dict for {name net} $branch {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [$net getWire] eq "NULL"} {
    error "metal: $name has no driver among its cell pins or no wiring"
  }
  set pin_box [$driver getBBox]
  set list [wire_shapes [$net getWire]]
  set side [driver_side $list [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]]
  set targets {}
  foreach iterm [dict get $gained $name] {
    lappend targets [[$iterm getInst] getLocation]
  }
  set best ""
  foreach index $side {
    lassign [lindex $list $index] kind layer - - bottom - box
    lassign $box x0 y0 x1 y1
    if {$kind ne "wire" || $bottom eq "Metal1" || max($x1 - $x0, $y1 - $y0) < 1000} {
      continue
    }
    set gap 0
    foreach target $targets {
      lassign $target tx ty
      set dx [expr {$tx < $x0 ? $x0 - $tx : ($tx > $x1 ? $tx - $x1 : 0)}]
      set dy [expr {$ty < $y0 ? $y0 - $ty : ($ty > $y1 ? $ty - $y1 : 0)}]
      incr gap [expr {$dx + $dy}]
    }
    if {$best eq "" || $gap < $best_gap} {
      set best $index
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "metal: $name has no wire below Metal5 that reaches its driver"
  }
  set copy [odb::dbNet_create $block "${name}_held"]
  hold_shapes $list $copy -1
  $copy setSpecial
  odb::dbWire_destroy [$net getWire]
  foreach iterm [$net getITerms] {
    if {$iterm ni [dict get $gained $name]} {
      $iterm disconnect
      $iterm connect $copy
    }
  }
  lassign [lindex $list $best] - layer - - layer_name - box
  set tap [odb::dbBTerm_create $net "${name}_tap"]
  $tap setIoType OUTPUT
  set tap_pin [odb::dbBPin_create $tap]
  odb::dbBox_create $tap_pin $layer {*}$box
  $tap_pin setPlacementStatus FIRM
  puts $file "$name\t$layer_name\t[join $box " "]"
  puts [format "metal: %s branches from %s (%s) %.1f um from its new pins" $name $layer_name $box \
    [expr {$best_gap / 1000.0}]]
}
close $file

# Route the new connections below Metal5
# Antenna faults are mended afterwards by layer jumpers, since no diode may be added.
set_routing_layers -signal Metal2-Metal4
global_route -verbose
detailed_route -output_drc $::env(DRC_REPORT) -bottom_routing_layer Metal2 -top_routing_layer Metal4 \
  -skip_antennas -verbose 1

# Write the new routing alone
# The held wiring stays in the 1.1 layout, which the new routing is spliced into.
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    $net destroySWires
  }
}
write_def $::env(OUTPUT_DEF)
