# xpic_cru floorplan

source flow/settings.tcl

# Read the kit and the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design

# Make the die, the core and the rows
lassign $core_margin core_x1 core_y1
set core_x2 [expr {$core_x1 + $core_width}]
set core_y2 [expr {$core_y1 + $core_height}]
set die_x2 [expr {$core_x2 + $core_x1}]
set die_y2 [expr {$core_y2 + $core_y1}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_x2 $die_y2] \
  -core_area [list $core_x1 $core_y1 $core_x2 $core_y2]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_x2 $die_y2 $core_width $core_height]

# Lay tracks on the cells' own grid
lassign $track_pitch track_x track_y
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal [join $signal_layers -]

# Find each memory by its instance name and cell
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {memory pattern orient across along} $memories {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: $memory memory '$pattern' matches [llength $found] macros"
  }
  set instance($memory) [lindex $found 0]
}

# Place the memories against the core edges and each other
foreach {memory pattern orient across along} $memories {
  set inst $instance($memory)
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  switch $across {
    west {set x $core_x1}
    east {set x [expr {$core_x2 - $width}]}
    default {set x [expr {[lindex $box($across) 0] - $memory_channel - $width}]}
  }
  switch $along {
    south {set y $core_y1}
    north {set y [expr {$core_y2 - $height}]}
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  set box($memory) [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  puts [format "floorplan: %-9s %-24s %s at (%.2f, %.2f) to (%.2f, %.2f)" \
    $memory [$inst getName] $orient {*}$box($memory)]
}

# Cut the rows around the memories, leaving a keep-out on every side
cut_rows -halo_width_x $memory_keepout -halo_width_y $memory_keepout

# Close the channel between two memories on one edge
# The channel is a dead end at the die edge, and cells placed there would only
# crowd the routes into its mouth. Its rows go too, because no supply strap
# crosses them.
foreach {memory pattern orient across along} $memories {
  if {$across in {west east}} {
    continue
  }
  lassign $box($memory) x1 y1 x2 y2
  lassign $box($across) nx1 ny1 nx2 ny2
  if {$along eq "north"} {
    set channel [list $x2 [expr {min($y1, $ny1)}] $nx1 $core_y2]
  } else {
    set channel [list $x2 $core_y1 $nx1 [expr {max($y2, $ny2)}]]
  }
  create_blockage -region $channel
  lassign [lmap value $channel {expr {round($value * $dbu)}}] cx1 cy1 cx2 cy2
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] >= $cx1 && [$row_box xMax] <= $cx2 &&
        [$row_box yMin] >= $cy1 && [$row_box yMax] <= $cy2} {
      odb::dbRow_destroy $row
    }
  }
}

# Close a narrow gap between two memories on one edge, where a variant asks
# for it: no supply strap need cross it, so its rows would be cut off from
# the grid
if {$memory_gap_closed > 0} {
  foreach {memory pattern orient across along} $memories {
    foreach {other other_pattern other_orient other_across other_along} $memories {
      if {$other_along ne $along} {
        continue
      }
      lassign $box($memory) x1 y1 x2 y2
      lassign $box($other) nx1 ny1 nx2 ny2
      set gap [expr {$nx1 - $x2}]
      if {$gap <= 0 || $gap >= $memory_gap_closed} {
        continue
      }
      if {$along eq "north"} {
        set region [list $x2 [expr {min($y1, $ny1) - $memory_keepout}] $nx1 $core_y2]
      } else {
        set region [list $x2 $core_y1 $nx1 [expr {max($y2, $ny2) + $memory_keepout}]]
      }
      create_blockage -region $region
      lassign [lmap value $region {expr {round($value * $dbu)}}] cx1 cy1 cx2 cy2
      set removed 0
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] >= $cx1 && [$row_box xMax] <= $cx2 &&
            [$row_box yMax] > $cy1 && [$row_box yMin] < $cy2} {
          odb::dbRow_destroy $row
          incr removed
        }
      }
      puts [format "floorplan: gap of %.2f um between %s and %s closed, %d rows removed" $gap $memory $other $removed]
    }
  }
}

# Expand a pin list into single bits, most significant first
proc pin_bits {names} {
  set bits {}
  foreach name $names {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base high low]} {
      for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend bits "$base\[$bit\]"
      }
    } else {
      lappend bits $name
    }
  }
  return $bits
}

# Place the stream pins on the west and east edges, centred, north first
# Pitches are whole numbers of tracks, so the first pin sets the grid.
set middle_y [expr {round($die_y2 / 2.0 / $track_y) * $track_y}]
foreach {edge x} [list west 0 east $die_x2] {
  set bits [pin_bits [set pins_$edge]]
  set pitch [set pin_pitch_$edge]
  set y [expr {$middle_y + $pitch * ([llength $bits] / 2)}]
  foreach bit $bits {
    place_pin -pin_name $bit -layer $pin_layer_horizontal -location [list $x $y] -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
}

# Place the register, scan and BIST pins along the north-west edge, west first
set x [expr {round($pin_start_north / $track_x) * $track_x}]
foreach bit [pin_bits $pins_north] {
  place_pin -pin_name $bit -layer $pin_layer_vertical -location [list $x $die_y2] -force_to_die_boundary
  set x [expr {$x + $pin_pitch_north}]
}
set north_free $die_x2
foreach {memory pattern orient across along} $memories {
  if {$along eq "north"} {
    set north_free [expr {min($north_free, [lindex $box($memory) 0] - $memory_keepout)}]
  }
}
if {$x - $pin_pitch_north > $north_free} {
  error "floorplan: north pins reach x = $x um, past the memories' keep-out at $north_free um"
}

# Place clock and reset at the centre of the south edge
set bits [pin_bits $pins_south]
set x [expr {round($die_x2 / 2.0 / $track_x) * $track_x - $pin_pitch_south * ([llength $bits] - 1)}]
foreach bit $bits {
  place_pin -pin_name $bit -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $pin_pitch_south}]
}

# Stop on a port left without a place
set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: ports without a place: $unplaced"
}

# Save the floorplan
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
