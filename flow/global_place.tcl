# xpic_cru global placement

source flow/settings.tcl

# Read the grid, the slow corner and the flow constraints
read_db $::env(INPUT_DB)
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $wire_rc
set_dont_use $dont_use
read_optimization_hook global_place
set_routing_layers -signal [join $signal_layers -]

# Hold the read registers at their memories' pins where a variant asks for it
if {[llength $read_register_ports]} {
  place_read_registers
}

# Spread the cells, with timing weights unless a variant leaves them out,
# and with routing weights where a variant asks for them
set placement_options {}
if {$place_timing_driven} {
  lappend placement_options -timing_driven
}
if {$place_routability_driven} {
  lappend placement_options -routability_driven
}
global_placement {*}$placement_options -density $place_density

# Save the global placement
write_db $::env(OUTPUT_DB)
