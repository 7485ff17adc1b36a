# Scan chain helpers shared by the stitching and the floorplan check

# Clock port at the root of a register's clock pin, traced back through buffers, inverters and clock gates
proc scan_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# A synchronizer's first stage takes data from the other clock or from an asynchronous port
proc scan_first_stage {inst domain async_ports} {
  foreach start [get_fanin -to [get_pins [$inst getName]/D] -flat -startpoints_only] {
    if {[get_property $start is_port]} {
      if {[get_name $start] in $async_ports} {
        return 1
      }
      continue
    }
    set source [[ord::get_db_block] findInst [get_name [$start instance]]]
    if {$source ne "NULL" && [string match SDFH* [[$source getMaster] getName]]
        && [scan_clock_root $source] ne $domain} {
      return 1
    }
  }
  return 0
}

# Scan input pins and output ports that a net reaches through buffers and inverters alone
proc scan_reach {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend nets [[$cell findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc scan_point {inst} {
  set box [$inst getBBox]
  list [$box xCenter] [$box yCenter]
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Flops of a chain from its scan input to its scan output
proc scan_chain {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set scan_inputs {}
    set outputs {}
    foreach item [scan_reach $net] {
      if {[string match *dbBTerm* $item]} {
        if {[string match scan_out* [$item getName]]} {
          lappend outputs $item
        }
      } else {
        lappend scan_inputs $item
      }
    }
    if {[llength $scan_inputs] > 1 || [llength $scan_inputs] + [llength $outputs] != 1} {
      error "scan chain $chain branches or breaks after [llength $flops] flops"
    }
    if {[llength $outputs]} {
      return $flops
    }
    set flop [[lindex $scan_inputs 0] getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
}
