# xpic_cru detailed placement

source flow/settings.tcl

# Read the global placement, the slow corner and the flow constraints
read_db $::env(INPUT_DB)
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $wire_rc
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -]

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize and improve
detailed_placement
improve_placement
check_placement -verbose

# Join the supply pins of new cells
global_connect

# Save the placed design
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
