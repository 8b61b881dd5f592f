# xpic_cru power grid

source flow/settings.tcl

# Read the scan netlist
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Join every supply pin to VDD or VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, east-west Metal5 straps, north-south TopMetal1 straps
# The TopMetal1 straps are the block's supply pins. The Metal5 straps are set
# out in rows from the core's lower edge, so that each one covers a rail of its
# own net. Under a strap the rail is tied up by single stacked vias at a pitch
# of whole Metal2 tracks, because a via array along the rail would close Metal2
# to Metal4 across it.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
lassign $strap_middle middle_layer middle_width middle_rows middle_first
lassign $strap_top top_layer top_width top_pitch top_offset
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $middle_layer -width $middle_width \
  -pitch [expr {$middle_rows * $row_height}] -offset [expr {$middle_first * $row_height}] \
  -starts_with GROUND
add_pdn_stripe -grid core -layer $top_layer -width $top_width -pitch $top_pitch -offset $top_offset
add_pdn_connect -grid core -layers [list Metal1 $middle_layer] -ongrid {Metal2 Metal3 Metal4} \
  -split_cuts [list Metal2 $rail_via_pitch Metal3 $rail_via_pitch Metal4 $rail_via_pitch]
add_pdn_connect -grid core -layers [list Metal1 $top_layer]
add_pdn_connect -grid core -layers [list $middle_layer $top_layer]

# Memory grid: the Metal5 straps cross each memory's Metal4 supply pins
define_pdn_grid -name memories -voltage_domains CORE -macro -grid_over_boundary \
  -cells $memory_cells -halo $memory_grid_halo
add_pdn_connect -grid memories -layers [list Metal4 $middle_layer]

# Build and check the grid
# Untrimmed, the Metal5 straps run the whole width of the core, past the last
# TopMetal1 strap of their net.
pdngen -skip_trim
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Check that every Metal5 strap covers a rail of its own net
foreach net {VDD VSS} {
  set rails {}
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getDX] < [$box getDY]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$layer eq "Metal1"} {
        dict set rails $centre 1
      } elseif {$layer eq $middle_layer} {
        dict set straps $centre 1
      }
    }
  }
  # A strap at a height where no row lies, over the memories alone, has no
  # rail to cover
  set astray [lmap centre [dict keys $straps] {
    if {[dict exists $rails $centre]} continue
    set in_rows 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {$centre >= [$row_box yMin] && $centre <= [$row_box yMax]} {
        set in_rows 1
        break
      }
    }
    if {!$in_rows} continue
    format %.2f [expr {$centre / double($dbu)}]
  }]
  if {[llength $astray]} {
    error "power grid: $net straps on $middle_layer at y = $astray um cover no $net rail"
  }
  puts "power grid: [dict size $straps] $net straps on $middle_layer, each over a $net rail"
}

# Save the grid
write_db $::env(OUTPUT_DB)
