# Power recovery by threshold voltage: cells on paths that meet move one Vt step slower (SLVT to LVT, LVT to RVT)
# where their slack stays above the flow's setup margin. Each round takes the cells whose worst setup slack at the
# slow corner is above its threshold, times them anew, and takes back the swaps of every cell that then lies on a
# path under the margin, or whose net then breaks a slew or load limit. A design that starts under the margin must
# end no worse. Clock cells, dont_touch cells,
# macros, spares, version cells, and taps, fill and decaps (which drive nothing and keep their neighbours' implant)
# are left as they are.

proc recovery_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack ne "" && $slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc recovery_slower {master} {
  set steps {SL L L R}
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base vt]} {
    return ""
  }
  set next [dict get $steps $vt]
  set cell [[ord::get_db] findMaster $base$next]
  if {$cell eq "NULL"} {
    return ""
  }
  return $cell
}

# Swaps of a round whose nets now break a slew or capacitance limit, taken back until none does
proc recovery_limits {swapped} {
  set block [ord::get_db_block]
  set old_masters [dict create]
  foreach entry $swapped {
    lassign $entry inst old
    if {[$inst getMaster] ne $old} {
      dict set old_masters [$inst getName] $old
    }
  }
  set taken_back 0
  while {1} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    set drivers [dict create]
    foreach line [split $text \n] {
      if {![regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set driver [[$block findNet [get_full_name $net]] getFirstOutput]
      if {$driver ne "NULL"} {
        dict set drivers [[$driver getInst] getName] 1
      }
    }
    set reverted 0
    foreach name [dict keys $drivers] {
      if {[dict exists $old_masters $name]} {
        [$block findInst $name] swapMaster [dict get $old_masters $name]
        dict unset old_masters $name
        incr reverted
      }
    }
    incr taken_back $reverted
    if {!$reverted} break
  }
  return $taken_back
}

proc recover_power_by_vt {thresholds margin} {
  set block [ord::get_db_block]
  # A design that starts under the margin is held to its own worst slack as a whole
  set floor [expr {min($margin, [sta::worst_slack_cmd max] * 1e12)}]
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    set driven 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set driven 1
      }
    }
    if {!$driven} continue
    if {[regexp {^(clkbuf_|sram_clock|sram_tap|clock_eco_delay|spare_|gate_test_enable)} $name]} continue
    if {[string match *g_version* $name] || [string match ICG* [[$inst getMaster] getName]]} continue
    if {[recovery_slower [[$inst getMaster] getName]] eq ""} continue
    lappend candidates $inst
  }
  set total 0
  foreach threshold $thresholds {
    set swapped {}
    foreach inst $candidates {
      set slower [recovery_slower [[$inst getMaster] getName]]
      if {$slower eq ""} continue
      if {[recovery_slack $inst] * 1.0 > $threshold} {
        lappend swapped [list $inst [$inst getMaster]]
        $inst swapMaster $slower
      }
    }
    # Swaps on paths under the margin go back first, then those whose input load slowed a driver that now lies
    # under it; a round that still leaves the design under the margin is taken back whole.
    set taken_back 0
    set left {}
    foreach entry $swapped {
      lassign $entry inst old
      if {[recovery_slack $inst] < $margin} {
        $inst swapMaster $old
        incr taken_back
      } else {
        lappend left $entry
      }
    }
    while {[sta::worst_slack_cmd max] * 1e12 < $floor && [llength $left]} {
      set still {}
      foreach entry $left {
        lassign $entry inst old
        set slowed 0
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
          set driver [[$iterm getNet] getFirstOutput]
          if {$driver ne "NULL" && [recovery_slack [$driver getInst]] < $floor} {
            set slowed 1
            break
          }
        }
        if {$slowed} {
          $inst swapMaster $old
          incr taken_back
        } else {
          lappend still $entry
        }
      }
      if {[llength $still] == [llength $left]} break
      set left $still
    }
    if {[sta::worst_slack_cmd max] * 1e12 < $floor} {
      foreach entry $left {
        lassign $entry inst old
        $inst swapMaster $old
        incr taken_back
      }
    }
    # A slower driver can also break a slew or load limit on its net: those swaps go back too
    incr taken_back [recovery_limits $swapped]
    set kept [expr {[llength $swapped] - $taken_back}]
    incr total $kept
    puts [format "power_recovery: above %s ps %d swapped, %d taken back, worst slack %.1f ps" $threshold \
      [llength $swapped] $taken_back [expr {[sta::worst_slack_cmd max] * 1e12}]]
  }
  return $total
}

# Standard-cell leakage and total power at each corner, on the tool's default activity, into an open file
proc report_leakage {label figures} {
  foreach scene {slow fast} {
    with_output_to_variable text { report_power -scene $scene }
    set number {([-0-9.eE+]+)}
    if {![regexp -line "^Total\\s+$number\\s+$number\\s+$number\\s+$number" $text -> internal switching leakage total]
        || ![regexp -line "^Macro\\s+$number\\s+$number\\s+$number" $text -> - - macro_leakage]} {
      error "report_leakage: report_power printed no total or no macro line"
    }
    puts $figures [format "power_%s_%s_cell_leakage_mw %.4f" $label $scene [expr {($leakage - $macro_leakage) * 1e3}]]
    puts $figures [format "power_%s_%s_total_mw %.3f" $label $scene [expr {$total * 1e3}]]
  }
}
