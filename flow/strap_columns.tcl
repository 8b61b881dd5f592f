# Columns under the supply straps

# Hold placement density down in a column under each TopMetal1 strap for
# global placement. The strap's via stacks to the rails take Metal2 tracks
# there, and every global-route overflow of the build stood under a strap in
# the canceller.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set half [expr {round($strap_column_width * $dbu / 2)}]
set columns 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne [lindex $strap_top 0]} {
        continue
      }
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set column [odb::dbBlockage_create $block [expr {$centre - $half}] [$core yMin] \
        [expr {$centre + $half}] [$core yMax]]
      $column setMaxDensity $strap_column_density
      incr columns
    }
  }
}
puts "strap columns: $columns columns of $strap_column_width um at $strap_column_density% density"
