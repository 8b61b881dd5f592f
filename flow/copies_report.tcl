# Register copies report

source flow/settings.tcl
source flow/register_groups.tcl

read_db $::env(INPUT_DB)
define_corners slow
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $wire_rc
extract_parasitics -ext_model_file $extraction_rules -for_timing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the groups that hold a copy of the RTL
set registers 0
set groups 0
set area 0.0
set wire 0
set heaviest {0 {}}
set table_readers {}
dict for {key insts} [register_groups $block] {
  set copies 0
  foreach inst $insts {
    incr copies [is_copy $inst]
  }
  if {!$copies} {
    continue
  }
  incr groups
  foreach inst $insts {
    incr registers
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set net [[$inst findITerm Q] getNet]
    set routed [$net getWire]
    if {$routed ne "NULL"} {
      incr wire [$routed getLength]
    }
    set loads [net_leaves $net]
    if {$loads > [lindex $heaviest 0]} {
      set heaviest [list $loads [plain_name [$inst getName]]]
    }
    if {[string match {u_carrier.table_*} [plain_name [$inst getName]]]} {
      lappend table_readers [plain_name [$inst getName]]
    }
  }
}
set summary [format "copies: %d groups, %d registers, %.1f um2, %.0f um of routed wire on their outputs" \
  $groups $registers $area [expr {double($wire) / $dbu}]]
puts $summary
puts "copies: most loaded register [lindex $heaviest 1] with [lindex $heaviest 0] loads"
puts "copies: [llength $table_readers] table read registers"

# Time the table read and the stage behind its registers
set table [get_cells -hierarchical u_carrier.u_mem.u_macro]
puts "\n== Table read, worst paths through the memory's outputs"
report_checks -path_delay max -through [get_pins -of_objects $table -filter "direction == output"] \
  -group_path_count 3 -fields {slew cap fanout} -digits 3
puts "\n== Table read registers to their loads, worst paths"
report_checks -path_delay max -from [get_cells $table_readers] -group_path_count 3 -fields {slew cap fanout} -digits 3
