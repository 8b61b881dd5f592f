# Read registers at the memory pins

# Put each register that a memory read pin drives into the rows in front of
# the memory's pin edge, past the keep-out, as near its pin as the free sites
# allow, and hold it there. Global placement then brings the read word's
# loads towards it, and the wire from the pin stays short. Where a variant
# names write ports of one memory, the registers that drive them stand there
# too.
proc place_read_registers {} {
  global read_register_ports read_register_reach memory_keepout write_register_ports write_register_memory
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($read_register_reach * $dbu)}]
  set keepout [expr {round($memory_keepout * $dbu)}]

  # Row segments by their lower edge
  set segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_edges [lsort -integer [dict keys $segments]]
  set taken [dict create]
  set placed 0

  # Count the placement blockages as taken sites
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    dict for {y spans} $segments {
      set top [lindex $spans 0 2]
      if {[$box yMin] < $top && [$box yMax] > $y} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }

  foreach memory [$block getInsts] {
    if {![[$memory getMaster] isBlock]} {
      continue
    }
    set box [$memory getBBox]

    # Gather the registers on the read pins, ordered along the edge
    set registers {}
    set pin_y 0
    set ports $read_register_ports
    if {[llength $write_register_ports] && [string match $write_register_memory [$memory getName]]} {
      set ports [concat $read_register_ports $write_register_ports]
    }
    foreach iterm [$memory getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^([A-Z]+_[A-Z]+)\[} $pin -> port] || $port ni $ports} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set pin_box [$iterm getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      foreach sink [$net getITerms] {
        set inst [$sink getInst]
        if {$port in $read_register_ports && [[$inst getMaster] isSequential] && [[$sink getMTerm] getName] eq "D"} {
          lappend registers [list $pin_x $inst]
        } elseif {$port ni $read_register_ports && [[$inst getMaster] isSequential] && [$sink isOutputSignal]
                  && [lsearch -index 1 $registers $inst] < 0} {
          lappend registers [list $pin_x $inst]
        }
      }
    }
    if {![llength $registers]} {
      continue
    }

    # Rows in front of the pin edge, nearest first
    set facing_up [expr {abs($pin_y - [$box yMax]) < abs($pin_y - [$box yMin])}]
    set rows {}
    foreach y $row_edges {
      set top [lindex [dict get $segments $y] 0 2]
      if {$facing_up && $y >= [$box yMax] + $keepout} {
        lappend rows $y
      } elseif {!$facing_up && $top <= [$box yMin] - $keepout} {
        set rows [linsert $rows 0 $y]
      }
    }

    # Take the nearest free sites, row by row
    foreach entry [lsort -integer -index 0 $registers] {
      lassign $entry pin_x inst
      set width [[$inst getMaster] getWidth]
      set want [expr {$pin_x - $width / 2}]
      set done 0
      foreach y $rows {
        foreach segment [dict get $segments $y] {
          lassign $segment x0 x1
          set best ""
          for {set step 0} {$step <= $reach} {incr step $site_width} {
            foreach x [list [expr {$want - $step}] [expr {$want + $step}]] {
              set x [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
              if {$x < $x0 || $x + $width > $x1} {
                continue
              }
              set free 1
              set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
              foreach span $spans {
                lassign $span s0 s1
                if {$x < $s1 && $x + $width > $s0} {
                  set free 0
                  break
                }
              }
              if {$free} {
                set best $x
                break
              }
            }
            if {$best ne ""} {
              break
            }
          }
          if {$best ne ""} {
            dict lappend taken $y [list $best [expr {$best + $width}]]
            foreach row [$block getRows] {
              if {[[$row getBBox] yMin] == $y} {
                $inst setOrient [$row getOrient]
                break
              }
            }
            $inst setLocation $best $y
            $inst setPlacementStatus FIRM
            incr placed
            set done 1
            break
          }
        }
        if {$done} {
          break
        }
      }
      if {!$done} {
        puts "read registers: no free site near [$memory getName] for [$inst getName]"
      }
    }
    puts "read registers: [llength $registers] registers of [$memory getName] placed in front of its pins"
  }
  puts "read registers: $placed placed and held"
}
