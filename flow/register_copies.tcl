# Register copies from placed loads

source flow/settings.tcl
source flow/register_groups.tcl

read_db $::env(INPUT_DB)
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $wire_rc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# List the load units of a register's output: each input pin on the net, a
# repeater weighted by the loads behind it, and each port
proc load_units {net} {
  set units {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
      continue
    }
    set inst [$iterm getInst]
    set weight 1
    if {[regexp $::copy_repeaters [[$inst getMaster] getName]]} {
      set weight 0
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          incr weight [net_leaves [$out getNet]]
        }
      }
    }
    lappend units [list $weight {*}[centre $inst] $iterm]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend units [list 1 [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $bterm]
  }
  return $units
}

proc distance {x0 y0 x1 y1} {
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# Split load units into clusters of at most the limit each
# The centres start at the units farthest apart and follow the weighted
# centroids. Units are assigned largest regret first, each to the nearest
# centre with room, so the result is the same on every run.
proc cluster_units {units count limit} {
  set sum_x 0.0
  set sum_y 0.0
  set total 0
  foreach unit $units {
    lassign $unit weight x y
    set sum_x [expr {$sum_x + $weight * $x}]
    set sum_y [expr {$sum_y + $weight * $y}]
    incr total $weight
  }
  set centres [list [list [expr {$sum_x / $total}] [expr {$sum_y / $total}]]]
  while {[llength $centres] < $count} {
    set far -1
    set best {}
    foreach unit $units {
      lassign $unit weight x y
      set near Inf
      foreach centre $centres {
        set near [expr {min($near, [distance $x $y {*}$centre])}]
      }
      if {$near > $far} {
        set far $near
        set best [list $x $y]
      }
    }
    lappend centres $best
  }
  if {$count == 1} {
    set centres [list [lindex $centres 0]]
  } else {
    set centres [lrange $centres 1 end]
    while {[llength $centres] < $count} {
      lappend centres [lindex $centres end]
    }
  }

  for {set round 0} {$round < 12} {incr round} {
    set order {}
    set index 0
    foreach unit $units {
      lassign $unit weight x y
      set costs [lsort -real [lmap centre $centres {distance $x $y {*}$centre}]]
      set regret [expr {[llength $costs] > 1 ? [lindex $costs 1] - [lindex $costs 0] : 0}]
      lappend order [list $index $regret]
      incr index
    }
    set room [lrepeat $count $limit]
    set members [lrepeat $count {}]
    foreach entry [lsort -real -decreasing -index 1 $order] {
      set index [lindex $entry 0]
      lassign [lindex $units $index] weight x y
      set choice -1
      set cost Inf
      set fallback 0
      set fallback_cost Inf
      for {set cluster 0} {$cluster < $count} {incr cluster} {
        set here [distance $x $y {*}[lindex $centres $cluster]]
        if {[lindex $room $cluster] >= $weight && $here < $cost} {
          set choice $cluster
          set cost $here
        }
        if {[lindex $room $cluster] > [lindex $room $fallback]} {
          set fallback $cluster
        }
      }
      if {$choice < 0} {
        set choice $fallback
      }
      lset room $choice [expr {[lindex $room $choice] - $weight}]
      lset members $choice [concat [lindex $members $choice] $index]
    }
    set moved 0
    for {set cluster 0} {$cluster < $count} {incr cluster} {
      set sum_x 0.0
      set sum_y 0.0
      set weights 0
      foreach index [lindex $members $cluster] {
        lassign [lindex $units $index] weight x y
        set sum_x [expr {$sum_x + $weight * $x}]
        set sum_y [expr {$sum_y + $weight * $y}]
        incr weights $weight
      }
      if {$weights > 0} {
        set new [list [expr {$sum_x / $weights}] [expr {$sum_y / $weights}]]
        if {[distance {*}$new {*}[lindex $centres $cluster]] > 1} {
          set moved 1
        }
        lset centres $cluster $new
      }
    }
    if {!$moved} {
      break
    }
  }
  return [list $centres $members]
}

# Remove the buffers and inverters that fed only a removed register, back to
# the first that still drives a load
proc drop_unloaded_buffers {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq "NULL" ||
        ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr ::buffers_removed
    set net $input
  }
}
set buffers_removed 0

set groups [register_groups $block]

# Say which registers read a memory output, through the buffers that
# timing-driven placement put on the read word
proc memory_read {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    if {[[$driver getMaster] isBlock]} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|dlygate)_} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Size each group to its loads, clone or merge, and assign loads by place
set table [open $::env(OUTPUT_TABLE) w]
puts $table "# Generated by flow/register_copies.tcl from the global placement. Do not edit."
puts $table [join {action register original loads x_um y_um} "\t"]
set cloned 0
set merged 0
set groups_changed 0
set read_groups 0
set heaviest {0 {}}
set net_index 0
foreach key [lsort [dict keys $groups]] {
  set insts [dict get $groups $key]

  # Where every copy is merged and the clones rebuilt, originals after the
  # first keep their own loads and stay out of the group
  if {$copy_assignment eq "clones"} {
    set first [lsearch -inline -not [lmap inst $insts {expr {[is_copy $inst] ? "" : $inst}}] {}]
    set insts [lmap inst $insts {expr {[is_copy $inst] || $first eq "" || $inst eq $first ? $inst : [continue]}}]
  }
  set units {}
  set total 0
  set single_max 0
  foreach inst $insts {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set mine [lmap unit [load_units $net] {concat $unit [list $inst]}]
    set loads 0
    foreach unit $mine {
      incr loads [lindex $unit 0]
    }
    set single_max [expr {max($single_max, $loads)}]
    set units [concat $units $mine]
    incr total $loads
  }
  set copies {}
  set originals {}
  foreach inst $insts {
    if {[is_copy $inst]} {
      lappend copies $inst
    } else {
      lappend originals $inst
    }
  }

  # Leave alone a group without copies whose registers stay within the limit
  if {![llength $copies] && $single_max <= $copy_load_limit} {
    continue
  }
  if {$total == 0} {
    continue
  }
  # Merge down to the count that the target asks, and clone up to it only
  # where the registers present cannot hold the limit
  set present [llength $insts]
  set least [expr {int(ceil(double($total) / $copy_load_limit))}]
  set count [expr {max(1, int(ceil(double($total) / $copy_load_target)))}]
  if {$present < $count && $present >= $least} {
    set count $present
  }
  set count [expr {max($count, [llength $originals])}]
  if {!$copy_merge_unreset && [lindex $key 3 0] eq "tie"} {
    set count [expr {max($count, $present)}]
  }
  if {$count == $present && $single_max <= $copy_load_limit && $present == 1} {
    continue
  }
  incr groups_changed
  # Add a cluster while a repeater's loads leave one over the limit
  while 1 {
    lassign [cluster_units $units $count $copy_load_limit] centres members
    set over 0
    foreach cluster $members {
      set weight 0
      foreach index $cluster {
        incr weight [lindex $units $index 0]
      }
      if {$weight > $copy_load_limit} {
        set over 1
      }
    }
    if {!$over || $count >= [llength $units]} {
      break
    }
    incr count
  }

  # Match registers to clusters, originals first, nearest pairs first
  set pairs {}
  foreach inst $insts {
    set kind [expr {[is_copy $inst] ? 1 : 0}]
    lassign [centre $inst] x y
    for {set cluster 0} {$cluster < $count} {incr cluster} {
      lappend pairs [list $kind [distance $x $y {*}[lindex $centres $cluster]] $inst $cluster]
    }
  }
  set owner [dict create]
  set taken [dict create]
  foreach pair [lsort -integer -index 0 [lsort -real -index 1 $pairs]] {
    lassign $pair kind cost inst cluster
    if {[dict exists $owner $cluster] || [dict exists $taken $inst]} {
      continue
    }
    if {$copy_assignment eq "clones" && $inst ne [lindex [concat $originals $copies] 0]} {
      continue
    }
    dict set owner $cluster $inst
    dict set taken $inst $cluster
  }

  # Clone the group's first original for a cluster that no register took
  set source [lindex [concat $originals $copies] 0]
  set reader [memory_read $source]
  if {$reader} {
    incr read_groups
  }
  set source_net [[$source findITerm Q] getNet]
  for {set cluster 0} {$cluster < $count} {incr cluster} {
    if {[dict exists $owner $cluster]} {
      continue
    }
    set number 1
    while {[$block findInst "[$source getName]_clone$number"] ne "NULL"} {
      incr number
    }
    set clone [odb::dbInst_create $block [$source getMaster] "[$source getName]_clone$number"]
    foreach iterm [$source getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $pin ne "SCD" && [$iterm getNet] ne "NULL"} {
        [$clone findITerm $pin] connect [$iterm getNet]
      }
    }
    foreach supply {VDD VSS} {
      [$clone findITerm $supply] connect [$block findNet $supply]
    }
    set net [odb::dbNet_create $block "[$source_net getName]_clone$number"]
    [$clone findITerm Q] connect $net
    # Put a read register's clone beside it, in the rows at the memory's
    # pins, and let detailed placement find it a site there
    $clone setOrient [$source getOrient]
    if {$reader} {
      $clone setLocation {*}[$source getLocation]
    } else {
      $clone setLocation {*}[lmap value [lindex $centres $cluster] {expr {int($value)}}]
    }
    $clone setPlacementStatus PLACED
    dict set owner $cluster $clone
    incr cloned
  }

  # Leave each staying register its own loads where the loads of merged
  # registers alone are to move, and give those to the nearest register with
  # room
  if {$copy_assignment eq "merged"} {
    # A clone keeps the loads of its cluster
    set clustered $members
    set members [lrepeat $count {}]
    set room [dict create]
    set placed [dict create]
    for {set cluster 0} {$cluster < $count} {incr cluster} {
      set register [dict get $owner $cluster]
      dict set room $register $copy_load_limit
      if {![dict exists $taken $register]} {
        foreach index [lindex $clustered $cluster] {
          dict set placed $index 1
          dict set room $register [expr {[dict get $room $register] - [lindex $units $index 0]}]
        }
        lset members $cluster [lindex $clustered $cluster]
      }
    }
    set moving {}
    set index 0
    foreach unit $units {
      set register [lindex $unit 4]
      if {[dict exists $taken $register] && ![dict exists $placed $index]} {
        set cluster [dict get $taken $register]
        dict set room $register [expr {[dict get $room $register] - [lindex $unit 0]}]
        lset members $cluster [concat [lindex $members $cluster] $index]
      } elseif {![dict exists $placed $index]} {
        lappend moving $index
      }
      incr index
    }
    foreach index $moving {
      lassign [lindex $units $index] weight x y
      set choice -1
      set cost Inf
      for {set cluster 0} {$cluster < $count} {incr cluster} {
        set register [dict get $owner $cluster]
        set here [distance $x $y {*}[centre $register]]
        if {[dict get $room $register] >= $weight && $here < $cost} {
          set choice $cluster
          set cost $here
        }
      }
      if {$choice < 0} {
        set choice 0
      }
      set register [dict get $owner $choice]
      dict set room $register [expr {[dict get $room $register] - $weight}]
      lset members $choice [concat [lindex $members $choice] $index]
    }
  }

  # Move each load to its cluster's register
  for {set cluster 0} {$cluster < $count} {incr cluster} {
    set inst [dict get $owner $cluster]
    set net [[$inst findITerm Q] getNet]
    foreach index [lindex $members $cluster] {
      set term [lindex $units $index 3]
      if {[string match *dbBTerm* $term]} {
        error "copies: port [$term getName] on a register of group [plain_name [$source getName]]"
      }
      # Take the scan data input along where scan swap tied it to the data
      set old [$term getNet]
      if {$old ne $net} {
        $term disconnect
        $term connect $net
        set scan_data [[$term getInst] findITerm SCD]
        if {$scan_data ne "NULL" && [$scan_data getNet] eq $old} {
          $scan_data disconnect
          $scan_data connect $net
        }
      }
    }
  }

  # Merge the registers left without a cluster into the group's first register
  set survivor [expr {$copy_assignment eq "clones" ? $source : [dict get $owner 0]}]
  foreach inst $insts {
    if {[dict exists $taken $inst]} {
      continue
    }
    set net [[$inst findITerm Q] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        error "copies: [plain_name [$inst getName]] still drives [plain_name [[$iterm getInst] getName]]"
      }
    }
    lassign [centre $inst] x y
    puts $table [join [list merge [plain_name [$inst getName]] [plain_name [$survivor getName]] 0 \
      [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]]] "\t"]
    set data [[$inst findITerm D] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    drop_unloaded_buffers $data
    incr merged
  }

  # Place each register at its loads, or at the memory's pins for a read register
  for {set cluster 0} {$cluster < $count} {incr cluster} {
    set inst [dict get $owner $cluster]
    if {!$reader && $copy_assignment eq "place"} {
      $inst setLocation {*}[lmap value [lindex $centres $cluster] {expr {int($value)}}]
      $inst setPlacementStatus PLACED
    }
    set loads [net_leaves [[$inst findITerm Q] getNet]]
    if {$loads > [lindex $heaviest 0]} {
      set heaviest [list $loads [plain_name [$inst getName]]]
    }
    lassign [centre $inst] x y
    if {$inst in $insts} {
      set row [list keep [plain_name [$inst getName]] [plain_name [$inst getName]]]
    } else {
      set row [list clone [plain_name [$inst getName]] [plain_name [$source getName]]]
    }
    puts $table [join [concat $row $loads [format %.2f [expr {double($x) / $dbu}]] \
      [format %.2f [expr {double($y) / $dbu}]]] "\t"]
  }
}
close $table


puts "copies: $groups_changed groups sized to their placed loads, $read_groups of them on memory reads"
puts "copies: $cloned registers cloned, $merged merged, $buffers_removed buffers left without loads removed"
puts "copies: most loaded register [lindex $heaviest 1] with [lindex $heaviest 0] loads"

write_db $::env(OUTPUT_DB)
write_verilog $::env(OUTPUT_NETLIST)
