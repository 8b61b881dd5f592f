# xpic_cru synthesis

# Take the settings and RTL files from make
set settings [dict create out build/synth sdc constraints/xpic_cru.sdc taps {} top xpic_cru keep {} \
  memories {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}]
set rtl_files {}
foreach word $argv {
  if {[regexp {^(out|sdc|taps|top|keep|suffix|memories)=(.*)$} $word -> key value]} {
    dict set settings $key $value
  } else {
    lappend rtl_files $word
  }
}
set out_dir [dict get $settings out]
file mkdir $out_dir
set_thread_count 4

# Read the slow corner, SRAM macros last
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory [dict get $settings memories] {
  read_liberty $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
}

# Read the technology, so that wires come from the layers
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Bar cells that belong to later steps
# Scan flops are swapped in after the floorplan and delay cells come with hold
# repair. The double-drive reset flop is barred for congestion, as in the
# kit's flow; the kit's own dont_use marks stay in force.
set_dont_use {sg13g2_sdfrbp* sg13g2_sdfbbp* sg13g2_dlygate4sd* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold}

# Read the RTL, at the default TAPS unless make names one
set parameters {}
if {[dict get $settings taps] ne ""} {
  set parameters [list -parameter TAPS=[dict get $settings taps]]
}
set top [dict get $settings top]
read_rtl -top $top {*}$parameters {*}$rtl_files

# Keep every register of the source
# Cloned table and error registers must survive with their names, and each
# register keeps the polarity of the RTL for the equivalence check.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n reg_rst_n}

# Keep the units apart, so that every cell is named by its unit
# A derivative's modules carry the suffix of its top by default (xpic_cru_t3
# names cru_regs_t3), so that one chip can hold both macros. A build whose
# modules keep 1.2's names gives the suffix itself (suffix= for none).
if {[dict exists $settings suffix]} {
  set suffix [dict get $settings suffix]
} else {
  set suffix [string range $top [string length xpic_cru] end]
}
set units {cru_regif cru_regs cru_align cru_canceller cru_carrier cru_phase_est cru_bist}
# A build may keep more modules, so that their cells carry their instance's name
set_keep_hierarchy [concat [lmap unit $units {string cat $unit $suffix}] [dict get $settings keep]]

# Read the flow constraints
read_sdc -read_dir /opt/signoff [dict get $settings sdc]

# Keep the instantiated clock gates
set clock_gates [get_cells -hierarchical *u_cell]
puts "keeping [llength $clock_gates] clock gates"
set_dont_touch $clock_gates

# Synthesize
puts "synthesizing $top into $out_dir"
synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist -flat -paths $out_dir/xpic_cru.v
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_cell_usage > $out_dir/cells.txt
write_register_record $out_dir/registers.tsv

# Count cells by unit from the netlist
# Every cell name begins with the path of its unit; the rest belongs to the top.
set units {top u_regif u_regs u_align u_canc u_carrier u_est u_bist}
foreach unit $units {
  dict set counts $unit {cells 0 registers 0 macros 0 area 0.0}
}
set cell_area [dict create]
set netlist [open $out_dir/xpic_cru.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*(\S+)\s+\\?([^\s(]+)\s*\($} $line -> type name]} {
    continue
  }
  set unit top
  if {[regexp {^([^.]+)\.} $name -> first] && $first in $units} {
    set unit $first
  }
  if {![dict exists $cell_area $type]} {
    dict set cell_area $type [get_property [get_lib_cells $type] area]
  }
  dict set counts $unit cells [expr {[dict get $counts $unit cells] + 1}]
  dict set counts $unit area [expr {[dict get $counts $unit area] + [dict get $cell_area $type]}]
  if {[string match sg13g2_*df* $type]} {
    dict set counts $unit registers [expr {[dict get $counts $unit registers] + 1}]
  }
  if {[string match RM_* $type]} {
    dict set counts $unit macros [expr {[dict get $counts $unit macros] + 1}]
  }
}
close $netlist

# Write the table
set report [open $out_dir/cells_by_unit.txt w]
puts $report [format "%-10s %8s %10s %7s %12s" unit cells registers macros area_um2]
set total {cells 0 registers 0 macros 0 area 0.0}
foreach unit $units {
  set row [dict get $counts $unit]
  puts $report [format "%-10s %8d %10d %7d %12.1f" $unit {*}[dict values $row]]
  foreach key [dict keys $row] {
    dict set total $key [expr {[dict get $total $key] + [dict get $row $key]}]
  }
}
puts $report [format "%-10s %8d %10d %7d %12.1f" total {*}[dict values $total]]
close $report
puts "cells by unit: $out_dir/cells_by_unit.txt ([dict get $total cells] cells, macros included)"
