# Spare cell groups

# Place one spare group on every point of the grid that is clear of the
# memories, with its tie cells. The caller gives make_inst and join_pin, so
# that an ECO counts the new cells and nets as its own.
proc place_spare_groups {tag} {
  global spare_prefix spare_pitch spare_macro_clearance spare_group spare_ties
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set clearance [expr {round($spare_macro_clearance * $dbu)}]
      lappend macros [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
  }
  set pitch [expr {round($spare_pitch * $dbu)}]
  set groups 0
  set spares 0
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
      set clear 1
      foreach box $macros {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set clear 0
        }
      }
      if {!$clear} {
        continue
      }
      set column [expr {($x - [$core xMin]) / $pitch}]
      set row [expr {($y - [$core yMin]) / $pitch}]
      set group "${spare_prefix}${column}_${row}"
      set tie_nets [dict create]
      foreach {tie master pin} $spare_ties {
        set inst [make_inst $master "${group}_tie_$tie" $x $y]
        set net [odb::dbNet_create $block "${group}_$tie"]
        join_pin $inst $pin $net
        dict set tie_nets $tie $net
        incr spares
      }
      foreach {role master inputs} $spare_group {
        set inst [make_inst $master "${group}_$role" $x $y]
        foreach {pin tie} $inputs {
          join_pin $inst $pin [dict get $tie_nets $tie]
        }
        incr spares
      }
      puts [format "%s: spare group %s at %.1f %.1f um" $tag $group [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr groups
    }
  }
  puts "$tag: $groups spare groups, $spares cells with their ties"
}
