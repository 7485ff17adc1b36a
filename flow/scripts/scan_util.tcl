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
