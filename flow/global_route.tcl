# xpic_cru global route

source flow/settings.tcl

# Read the clocked design at the slow and fast corners
read_corners $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $wire_rc
raise_memory_hold
hold_port_nets 1
set_dont_use $dont_use
read_optimization_hook global_route
set_routing_layers -signal [join $signal_layers -]

# Route on the gcell grid
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Drop an older report first, because the router writes one only where
# congestion remains
file delete -force $::env(CONGESTION_REPORT)
global_route -congestion_report_file $::env(CONGESTION_REPORT) -allow_congestion -verbose

# Repair limits and timing on the routed wires, then route the changes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
recover_power global_route
detailed_placement
global_route -end_incremental -congestion_report_file $::env(CONGESTION_REPORT)

# Repair antennas with diodes and jumpers
hold_port_nets 0
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
global_connect

# Save the routed guides
write_db $::env(OUTPUT_DB)
