# Groups of equal registers

# Name without the escapes of the database
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the cell that drives a net
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return "NULL"
}

# Name the net that drives a pin, ahead of the buffers and inverters that
# placement added, with the number of inversions on the way
proc root_net {iterm} {
  if {$iterm eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list [$net getName] $inverted]
    }
    set master [[$driver getMaster] getName]

    # Tie cells of one level are alike
    if {[regexp {^sg13g2_tie(hi|lo)$} $master -> level]} {
      return [list tie $level $inverted]
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
      return [list [$net getName] $inverted]
    }
    if {$kind eq "inv"} {
      set inverted [expr {1 - $inverted}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Count the logic loads behind a net
# Buffers, delay cells and inverters are followed, as the fanout check
# counts, and scan data inputs and the router's antenna diodes are left out.
proc net_leaves {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || [string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      continue
    }
    if {[regexp $::copy_repeaters [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          incr count [net_leaves [$out getNet]]
        }
      }
    } else {
      incr count
    }
  }
  incr count [llength [$net getBTerms]]
  return $count
}

proc is_copy {inst} {
  set base [regsub -all {\[[0-9]+\]} [lindex [split [plain_name [$inst getName]] $] 0] {}]
  return [regexp {(_c[0-9]*|_copy)$} $base]
}

# Gather the latency-fixed registers into groups of equal registers
# Registers are equal where the cell's function and the nets that drive
# data, clock and reset ahead of placement's buffers are the same.
# Only a group that holds a copy of the RTL (a name ending in _c, _cN or
# _copy, before its indices) may lose registers, and its other registers
# always stay.
proc register_groups {block} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni [dict values $::scan_twins]} {
      continue
    }
    set name [plain_name [$inst getName]]
    set wanted 0
    foreach pattern $::copy_registers {
      if {[string match $pattern $name]} {
        set wanted 1
        break
      }
    }
    if {!$wanted} {
      continue
    }
    set key [list [regsub {_[0-9]+$} [$master getName] {}]]
    foreach pin {D CLK RESET_B} {
      lappend key [root_net [$inst findITerm $pin]]
    }
    dict lappend groups $key $inst
  }
  return $groups
}
