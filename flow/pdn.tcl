# xpic_cru power grid

source flow/settings.tcl

# Read the scan netlist
read_db $::env(INPUT_DB)

# Join every supply pin to VDD or VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails and north-south TopMetal1 straps
# The TopMetal1 straps are the block's supply pins. Each reaches the rails
# through via stacks, which a Metal5 strap of the other net would block, so
# Metal5 carries supply only over the memories.
lassign $strap_top top_layer width pitch offset
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $top_layer -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers [list Metal1 $top_layer]

# Memory grid: Metal5 straps across each memory's Metal4 supply pins
lassign $memory_strap layer width pitch offset
define_pdn_grid -name memories -voltage_domains CORE -macro -grid_over_boundary \
  -cells $memory_cells -halo $memory_grid_halo
add_pdn_stripe -grid memories -layer $layer -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid memories -layers [list Metal4 $layer]
add_pdn_connect -grid memories -layers [list $layer $top_layer]

# Build and check the grid
pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Save the grid
write_db $::env(OUTPUT_DB)
