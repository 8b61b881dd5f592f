# xpic_cru timing exception report

source flow/settings.tcl

# Read the routed design at the slow and fast corners
read_corners $::env(INPUT_DB)
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)
set ::clock_tree_built 1
set mode $::env(MODE)
puts "exceptions: mode $mode, constraints $::env(SDC_FILE)"

# Note where in the constraints a command was called
proc call_site {} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [file extension [dict get $frame file]] eq ".sdc"} {
      return [list [dict get $frame file] [dict get $frame line]]
    }
  }
  return {{} 0}
}

# Hold back the path exceptions while the constraints are read
# Delay bounds are applied at once, because they cut no path. False and
# multicycle paths wait, so that each one's paths can be found before any is cut.
# The file is sourced, not read with read_sdc, so that every command keeps its
# file and line.
set exceptions {}
proc record_exception {command apply args} {
  lappend ::exceptions [list $command [call_site] $args]
  if {$apply} {
    sdc_$command {*}$args
  }
}
set held {set_false_path 0 set_multicycle_path 0 set_max_delay 1 set_min_delay 1 set_case_analysis 1}
foreach {command apply} $held {
  rename $command sdc_$command
  interp alias {} $command {} record_exception $command $apply
}
source $::env(SDC_FILE)
foreach {command apply} $held {
  interp alias {} $command {}
  rename sdc_$command $command
}
puts "exceptions: [llength $exceptions] read"

# Read a constraint file once, by lines
proc file_lines {name} {
  if {![info exists ::sdc_lines($name)]} {
    set file [open $name]
    set ::sdc_lines($name) [split [read $file] \n]
    close $file
  }
  return $::sdc_lines($name)
}

# Take the comment right above a line as its written reason
proc written_reason {name line} {
  set lines [file_lines $name]
  set reason {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $lines $index]]
    if {![string match #* $text]} {
      break
    }
    set reason [linsert $reason 0 [string trim [string range $text 1 end]]]
  }
  return [join $reason " "]
}

# Name a group of endpoints by their instance, with bit indices folded
proc endpoint_group {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    set group "port [regsub -all {\[[0-9]+\]} $name {[*]}]"
  } else {
    set instance [get_full_name [get_cells -of_objects $pin]]
    set port [lindex [split $name /] end]
    regsub {\$_[A-Za-z0-9_]+$} $instance {} instance
    regsub -all {\[[0-9]+\]} $instance {[*]} instance
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      set group "$instance/[regsub -all {\[[0-9]+\]} $port {[*]}]"
    } else {
      set group $instance
    }
  }
  return $group
}

# Keep only the path filters of an exception
proc path_filters {arguments} {
  set filters {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
      lappend filters $word [lindex $arguments [incr index]]
    }
  }
  return $filters
}

# Find the endpoints and worst slacks of the paths that a filter matches
proc matched_paths {filters} {
  set ends {}
  set worst {max {} min {}}
  foreach {side scene} {max slow min fast} {
    set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 10000000 {*}$filters]
    foreach path $paths {
      set pin [get_property $path endpoint]
      dict set ends [get_full_name $pin] $pin
      set slack [get_property $path slack]
      if {[dict get $worst $side] eq "" || $slack < [dict get $worst $side]} {
        dict set worst $side $slack
      }
    }
  }
  return [list $ends $worst]
}

# Describe each exception: where it stands, its reason and its reach
set rows {}
foreach exception $exceptions {
  lassign $exception command site arguments
  lassign $site file line
  set text [string trim [lindex [file_lines $file] [expr {$line - 1}]]]
  set reason [written_reason $file $line]
  if {$command eq "set_case_analysis"} {
    set held_pins [lindex $arguments 1]
    set found [get_fanout -from $held_pins -endpoints_only -trace_arcs all]
    set ends {}
    foreach pin $found {
      dict set ends [get_full_name $pin] $pin
    }
    set worst {max {} min {}}
  } else {
    lassign [matched_paths [path_filters $arguments]] ends worst
  }
  set groups {}
  dict for {name pin} $ends {
    dict lappend members [endpoint_group $pin] $name
  }
  if {[info exists members]} {
    dict for {group names} $members {
      if {[llength $names] == 1} {
        set group [lindex $names 0]
      }
      dict set groups $group [llength $names]
    }
    unset members
  }
  lappend rows [list $command [file tail $file] $line $text $reason [dict size $ends] $worst $groups]
  puts "exceptions: [file tail $file]:$line $command reaches [dict size $ends] endpoints in [dict size $groups] groups"
}

# Apply the held exceptions and time the mode
foreach exception $exceptions {
  lassign $exception command site arguments
  if {$command in {set_false_path set_multicycle_path}} {
    $command {*}$arguments
  }
}
set setup_wns [worst_slack -max -scene slow]
set hold_wns [worst_slack -min -scene fast]

# Note the register that each port budget counts from
set references {}
foreach clock {clk reg_clk} {
  set words [at_mean_arrival $clock]
  set index [lsearch $words -reference_pin]
  set pin [expr {$index < 0 ? "none" : [get_full_name [lindex $words $index+1]]}]
  set means [lmap corner {slow fast} {format "%s %.3f ns" $corner [mean_clock_arrival $clock $corner]}]
  lappend references "$clock: reference pin $pin, mean arrival [join $means {, }]"
}

# Write the report
set report [open $::env(OUTPUT_REPORT) w]
set lines {}
lappend lines "xpic_cru timing exceptions, mode $mode"
lappend lines "layout $::env(INPUT_DB)"
lappend lines "parasitics [file tail $::env(SLOW_SPEF)] (slow), [file tail $::env(FAST_SPEF)] (fast)"
lappend lines "constraints $::env(SDC_FILE)"
lappend lines ""
lappend lines "Endpoints are the distinct pins at which a late or early path that the exception names ends."
lappend lines "Slacks are those of the same paths without the false and multicycle paths: setup at the slow"
lappend lines "corner, hold at the fast one. A case analysis reaches the endpoints in the fanout of its pins."
set path_total 0
set case_total 0
foreach row $rows {
  lassign $row command file line text reason count worst groups
  if {$command eq "set_case_analysis"} {
    incr case_total $count
  } else {
    incr path_total $count
  }
  lappend lines ""
  lappend lines "== $file:$line $command"
  lappend lines "   $text"
  lappend lines "reason: [expr {$reason eq {} ? {none} : $reason}]"
  set slacks {}
  foreach side {max min} {
    if {[dict get $worst $side] ne ""} {
      lappend slacks [format "%s %.3f ns" [dict get {max setup min hold} $side] [dict get $worst $side]]
    }
  }
  lappend lines "endpoints: $count[expr {[llength $slacks] ? ", worst [join $slacks {, }]" : {}}]"
  foreach {group size} [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $groups]] {
    lappend lines [format "  %6d  %s" $size $group]
  }
}
lappend lines ""
lappend lines "== Summary"
lappend lines "exceptions [llength $rows]"
lappend lines "endpoints of path exceptions $path_total"
lappend lines "endpoints behind case analysis $case_total"
lappend lines [format "setup WNS %.3f ns (slow), hold WNS %.3f ns (fast), with every exception" $setup_wns $hold_wns]
lappend lines {*}$references
foreach line $lines {
  puts $report $line
}
close $report
puts "exceptions: [llength $rows] exceptions, path exceptions reach $path_total endpoints, report $::env(OUTPUT_REPORT)"
