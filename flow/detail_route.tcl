# xpic_cru detailed route

source flow/settings.tcl

# Read the global route at the slow and fast corners
read_corners $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $wire_rc
set_routing_layers -signal [join $signal_layers -]

# Fill the rows before routing, so the router sees every cell
filler_placement $fill_cells
check_placement -verbose
global_connect

# Route on the tracks and check the result
lassign $signal_layers bottom_layer top_layer
detailed_route -output_drc $::env(DRC_REPORT) -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
check_antennas

# Save the routed design
write_db $::env(OUTPUT_DB)
