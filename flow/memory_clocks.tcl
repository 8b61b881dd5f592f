# Early memory clock and read path at one corner

source flow/settings.tcl

# Read the routed layout at one corner with its extracted wires
set corner $::env(CORNER)
set corner_libs [dict create \
  slow $slow_libs \
  fast $fast_libs \
  typ [concat [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib] \
    [lmap cell $memory_cells {string cat $kit/sg13g2_sram/lib/ $cell _typ_1p20V_25C.lib}]]]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_def $::env(INPUT_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# Find the memory and its read registers
set memory [get_cells -hierarchical $early_clock_memory -filter "ref_name =~ RM_*"]
if {[llength $memory] != 1} {
  error "memory clocks: '$early_clock_memory' matches [llength $memory] cells"
}
set memory_name [get_full_name $memory]
set clock_pins [lmap pin $early_clock_pins {get_pins $memory_name/$pin}]
set register_pins {}
foreach output [get_pins $memory_name/*_DOUT*] {
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    if {[get_property $load lib_pin_name] eq "D"} {
      lappend register_pins [get_pins [get_full_name [get_cells -of_objects $load]]/CLK]
    }
  }
}

# Put a delay cell ahead of one clock pin, for the check's bad case
if {[info exists ::env(DELAYED_PIN)] && $::env(DELAYED_PIN) ne ""} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $memory_name/$::env(DELAYED_PIN)] \
    -buffer_name memory_clock_delay -net_name memory_clock_delay
  puts "memory clocks: a delay cell ahead of $::env(DELAYED_PIN)"
}

# Write the arrivals, late and early
set table [open $::env(OUTPUT_TABLE) w]
puts $table "corner\tpin\tlate_ns\tearly_ns"
foreach pin $clock_pins {
  puts $table [format "%s\t%s\t%.4f\t%.4f" $corner [get_property $pin lib_pin_name] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
set late {}
set early {}
foreach pin $register_pins {
  lappend late [get_property $pin arrival_max_rise]
  lappend early [get_property $pin arrival_min_rise]
}
set count [llength $register_pins]
set late_mean [expr {[tcl::mathop::+ {*}$late] / $count}]
set early_mean [expr {[tcl::mathop::+ {*}$early] / $count}]
puts $table [format "%s\tread_registers_mean\t%.4f\t%.4f" $corner $late_mean $early_mean]
puts $table [format "%s\tread_registers_earliest\t%.4f\t%.4f" $corner \
  [tcl::mathfunc::min {*}$late] [tcl::mathfunc::min {*}$early]]
puts $table [format "%s\tread_registers_count\t%d\t%d" $corner $count $count]

# Write the worst slacks of the read and of the paths into the memory
proc worst_slack {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return nan
  }
  return [get_property [lindex $paths 0] slack]
}
foreach {name delay pins} [list \
  read_a_setup max [get_pins $memory_name/A_DOUT*] \
  read_b_setup max [get_pins $memory_name/B_DOUT*] \
  read_a_hold min [get_pins $memory_name/A_DOUT*] \
  read_b_hold min [get_pins $memory_name/B_DOUT*]] {
  set slack [worst_slack $delay -through $pins]
  puts $table [format "%s\t%s\t%s\t%s" $corner $name $slack $slack]
}
foreach {name pattern} {enables {*_MEN *_WEN *_REN *_BIST_EN} address {*_ADDR*} data {*_DIN*}} {
  set pins [get_pins [lmap item $pattern {string cat $memory_name / $item}]]
  puts $table [format "%s\t%s_setup\t%s\t%s" $corner $name [worst_slack max -to $pins] [worst_slack max -to $pins]]
  puts $table [format "%s\t%s_hold\t%s\t%s" $corner $name [worst_slack min -to $pins] [worst_slack min -to $pins]]
}
close $table

# Show the worst read of each port
foreach port {A B} {
  report_checks -path_delay max -through [get_pins $memory_name/${port}_DOUT*] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
}
report_checks -path_delay min -to [get_pins $memory_name/*] -format full_clock_expanded -digits 3
puts "memory clocks: $corner written to $::env(OUTPUT_TABLE)"
