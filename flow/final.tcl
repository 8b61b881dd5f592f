# xpic_cru final views

source flow/settings.tcl

# Read the routed design
read_db $::env(INPUT_DB)
foreach lib $slow_libs {
  read_liberty $lib
}

# Check the rows and the supply
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Write the database, the layout and the netlist without fill
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells $fill_cells $::env(OUTPUT_NETLIST)

# Write the abstract with every used layer obstructed over the whole die
# This covers the TopMetal1 straps too, so the chip could not reach them.
# scripts/abstract_lef.py then turns each strap into a port of its own and
# opens the obstruction over it.
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_WRITTEN_LEF)
