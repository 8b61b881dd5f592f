# Reset chain depth

# Fanout repair strings the 1,300 reset pins of a reset net into chains of
# buffers that each tap a few pins and drive the next. Where such a chain runs
# deeper than reset_depth_limit buffers from its port, the buffer at the limit
# is driven again from the last cell ahead of the chain that is not a buffer,
# through a new buffer placed beside that cell, until no pin lies deeper.
set block [ord::get_db_block]
set chain_master [[ord::get_db] findMaster $reset_chain_buffer]
if {$chain_master eq "NULL"} {
  error "reset chain: no cell $reset_chain_buffer"
}

# Walk the buffer tree of each reset port
# A net's parent is the net that drives the buffer, inverter or multiplexer
# in front of it. Every other load is a pin of the tree.
proc reset_tree {ports} {
  set block [ord::get_db_block]
  set depth [dict create]
  set parent [dict create]
  set deepest {}
  set queue {}
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    dict set depth $net 0
    lappend queue $net
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set output [$inst findITerm X]
      if {$output eq "NULL"} {
        set output [$inst findITerm Y]
      }
      set passes [expr {[regexp {^sg13g2_(buf|inv|mux2)_} $cell] && $pin ne "S"}]
      if {$passes && $output ne "NULL" && [$output getNet] ne "NULL"} {
        set next [$output getNet]
        if {![dict exists $depth $next]} {
          dict set depth $next [expr {[dict get $depth $net] + 1}]
          dict set parent $next [list $net $inst]
          lappend queue $next
        }
      } elseif {$deepest eq "" || [dict get $depth $net] > [lindex $deepest 0]} {
        set deepest [list [dict get $depth $net] $net]
      }
    }
  }
  return [list $parent $deepest]
}

# Cut the deepest chain until it meets the limit
set ports {rst_n reg_rst_n}
set cuts 0
while {1} {
  lassign [reset_tree $ports] parent deepest
  lassign $deepest depth net
  puts "reset chain: deepest pin [expr {$depth}] buffers from its port"
  if {$depth <= $reset_depth_limit || $cuts >= 40} {
    break
  }

  # List the path's nets and drivers from the port down
  set nets [list $net]
  set drivers {}
  while {[dict exists $parent $net]} {
    lassign [dict get $parent $net] net inst
    set nets [linsert $nets 0 $net]
    set drivers [linsert $drivers 0 $inst]
  }

  # Take the buffer at the limit and the last cell ahead of it that is not a buffer
  set target_index [expr {$reset_depth_limit - 1}]
  set source_index $target_index
  while {$source_index > 0 && [regexp {^sg13g2_buf_} [[[lindex $drivers [expr {$source_index - 1}]] getMaster] getName]]} {
    incr source_index -1
  }
  if {$source_index == 0 || $target_index - $source_index < 2} {
    puts "reset chain: no chain of buffers to cut ahead of depth $reset_depth_limit"
    break
  }
  set source_net [lindex $nets $source_index]
  set source_cell [lindex $drivers [expr {$source_index - 1}]]
  set target [lindex $drivers $target_index]

  # Drive the target buffer from beside the source cell
  set box [$source_cell getBBox]
  set buffer [odb::dbInst_create $block $chain_master "reset_chain_buffer_$cuts"]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
  set input [$target findITerm A]
  set branch [odb::dbNet_create $block "reset_chain_net_$cuts"]
  $input disconnect
  $input connect $branch
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm X] connect $branch
  puts "reset chain: [$target getName] at depth [expr {$target_index + 1}] now driven from [$source_cell getName] at depth $source_index"
  incr cuts
}
puts "reset chain: $cuts buffers added"
global_connect
estimate_parasitics -placement
