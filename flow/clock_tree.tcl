# xpic_cru clock tree

source flow/settings.tcl

# Read the placed design at the slow and fast corners
read_corners $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $wire_rc
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -]

# Build the trees of clk and reg_clk from their ports
set tree_options [list -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew]
if {$clock_buffers ne ""} {
  lappend tree_options -buf_list $clock_buffers
}
if {$clock_leaf_buffer ne ""} {
  lappend tree_options -sink_clustering_buffer $clock_leaf_buffer
}
if {$clock_max_slew ne ""} {
  lappend tree_options -max_slew $clock_max_slew
}
if {$clock_useful_skew ne ""} {
  lappend tree_options -useful_skew $clock_useful_skew
}
clock_tree_synthesis {*}$tree_options
report_cts

# Time the built trees
# The constraints count port budgets from the mean clock arrival, so they are
# read again once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
read_optimization_hook cts
raise_memory_hold
hold_port_nets 1

# Repair setup and hold at both corners, then legalize
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
recover_power cts

# Repair the limits that the timing repair broke
# Setup repair takes buffers out of long reset nets, and in the three-tap
# derivative's layout it left one with nine loads, over the fanout limit of 8.
estimate_parasitics -placement
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
detailed_placement
check_placement -verbose
global_connect

# Save the clocked design
write_db $::env(OUTPUT_DB)
