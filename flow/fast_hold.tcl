# xpic_cru hold repair at the fast corner alone

source flow/settings.tcl

# Read the routed guides with the fast libraries only
# With the slow corner loaded beside it, the fast view took slow delays for
# some cells and hid hold misses of up to 0.24 ns into the memories.
read_db $::env(INPUT_DB)
foreach lib $fast_libs {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $wire_rc
raise_memory_hold
hold_port_nets 1
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -]

# Route again on the gcell grid, as the global route stage did
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete -force $::env(CONGESTION_REPORT)
global_route -congestion_report_file $::env(CONGESTION_REPORT) -allow_congestion
estimate_parasitics -global_routing
set before [worst_slack -min]

# Repair hold, then route the changes
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(CONGESTION_REPORT)
estimate_parasitics -global_routing
puts [format "fast hold: worst hold %.3f ns before, %.3f ns after, at the fast corner alone" $before [worst_slack -min]]
hold_port_nets 0
check_placement -verbose
global_connect

# Save the repaired guides
write_db $::env(OUTPUT_DB)
