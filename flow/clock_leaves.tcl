# xpic_cru clock arrival at each leaf of the tree

source flow/settings.tcl

# Read the routed layout at the slow and fast corners with extracted wires
read_corners $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
extract_parasitics -ext_model_file $extraction_rules -for_timing

# Write the mean arrival at the sinks of every leaf, slow and fast
set file [open $::env(OUTPUT_TABLE) w]
puts $file "leaf\tsinks\tslow_ns\tfast_ns"
set block [ord::get_db_block]
set leaves 0
foreach net [$block getNets] {
  if {![regexp $::env(LEAF_PATTERN) [$net getName]]} {
    continue
  }
  set slow 0.0
  set fast 0.0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/CLK"]]
    set slow [expr {$slow + [get_property $pin arrival_max_rise]}]
    set fast [expr {$fast + [get_property $pin arrival_min_rise]}]
    incr sinks
  }
  if {$sinks > 0} {
    puts $file [format "%s\t%d\t%.4f\t%.4f" [$net getName] $sinks [expr {$slow / $sinks}] [expr {$fast / $sinks}]]
    incr leaves
  }
}
close $file
puts "clock leaves: $leaves leaves written to $::env(OUTPUT_TABLE)"
