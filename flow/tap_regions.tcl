# Tap regions of the canceller

# Hold each tap's update and the error copies that feed it in a band of its
# own for global placement, taps stacked from the south. The regions bar every
# other cell, the clock tree's buffers included, so they are dropped again
# before detailed placement (flow/tap_regions_clear.tcl), and the cells stay
# near where global placement set them. The products' logic is merged into
# the canceller by synthesis, and its registers alone in a band drew it to the
# band's edge and cost 0.3 ns, so the products follow their nets.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $tap_region_span west east south north
set band [expr {($north - $south) / double($tap_region_count)}]

# Kinds of cell that each band holds, where an arrangement names them: the
# tap's update and its four error copies by default. The products' cells keep
# their names only where synthesis keeps the multiplier whole, and their first
# registers (prod_*) always.
if {![info exists tap_region_members]} {
  set tap_region_members {update error_copies}
}
proc tap_member_pattern {kind tap} {
  switch -- $kind {
    update {
      return "^u_canc\\.g_tap\\\[$tap\\\]\\."
    }
    error_copies {
      set copies [join [lmap part {0 1 2 3} {expr {4 * $tap + $part}}] |]
      return "^u_carrier\\.ec_\[iq\]15_c\\\[($copies)\\\]"
    }
    products {
      return "^u_canc\\.g_prod\\\[$tap\\\]\\.u_cmul\\."
    }
    product_registers {
      return "^u_canc\\.g_prod\\\[$tap\\\]\\.u_cmul\\.prod_"
    }
    default {
      error "tap regions: unknown member kind $kind"
    }
  }
}

for {set tap 0} {$tap < $tap_region_count} {incr tap} {
  set y1 [expr {$south + $tap * $band}]
  set y2 [expr {$y1 + $band}]
  set region [odb::dbRegion_create $block "tap_$tap"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($west * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($east * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region "tap_$tap"]

  # Gather the tap's members
  set pattern [join [lmap kind $tap_region_members {tap_member_pattern $kind $tap}] |]
  set members 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      $group addInst $inst
      incr members
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  if {$members == 0} {
    error "tap regions: no cell of tap $tap matches $pattern"
  }
  puts [format "tap regions: tap %d, %d cells, %.0f um2 in x %.1f to %.1f, y %.1f to %.1f um (%.0f%%)" \
    $tap $members $area $west $east $y1 $y2 [expr {100.0 * $area / (($east - $west) * $band)}]]
}
