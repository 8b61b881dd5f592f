# xpic_cru detailed placement

source flow/settings.tcl

# Read the stitched design, both corners and the flow constraints
# The fast views of the memories allow less load on their outputs than the
# slow ones, so repairs look at both.
read_corners $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $wire_rc
set_dont_use $dont_use
read_optimization_hook detail_place
set_routing_layers -signal [join $signal_layers -]

# Place the spare groups where a variant asks for them
# The chains are stitched already, so the spares stay off them. Their clock
# pins are tied, so they join no tree. The flip-flops stay free of
# dont_touch, which stops the tree builder.
if {$place_spares} {
  proc make_inst {master_name name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    lappend ::spare_cells $inst
    return $inst
  }
  proc join_pin {inst pin net} {
    [$inst findITerm $pin] connect $net
  }
  set ::spare_cells {}
  place_spare_groups spares
  foreach inst $::spare_cells {
    if {![[$inst getMaster] isSequential]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
}

# Buffer every port, then repair slew, capacitance and fanout
# The repair also builds the buffer tree of scan_en, which reaches every flop.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin $repair_margin -cap_margin $repair_margin

# Legalize and improve
detailed_placement
improve_placement

# Repair the nets that the improvement stretched, and legalize again
estimate_parasitics -placement
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
detailed_placement
check_placement -verbose

# Join the supply pins of new cells
global_connect

# Save the placed design
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
