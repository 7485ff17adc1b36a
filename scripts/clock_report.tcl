# Skew, insertion delay and SRAM clock leads of the built trees at both corners; exits 1 on any bound missed

source flow/scripts/load.tcl
define_corners
load_stage $::env(INPUT_DB)
set_propagated_clock [all_clocks]

# Extracted parasitics of a routed design, or the tree's own estimate
if {$::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set scenes {slow fast}
set failures 0
set report [open $::env(STAGE_DIR)/clock_report.txt w]

proc verdict {ok text} {
  set line [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
  puts $line
  puts $::report $line
  if {!$ok} {
    incr ::failures
  }
}

# Late rising-edge arrival at a pin in one scene, in ps
proc rise_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "clock_report: no rising clock arrival at [get_full_name $pin] in $scene"
  }
  return $late
}

# Register clock pins by clock; macros and clock gates are no sinks
set sinks [dict create]
foreach clock [all_clocks] {
  set pins {}
  foreach pin [all_registers -clock [get_name $clock] -rise_clock [get_name $clock] -edge_triggered -clock_pins] {
    set master [[[$block findInst [get_full_name [$pin instance]]] getMaster] getName]
    if {[string match ICG* $master] || $master eq $::env(SRAM_MASTER)} continue
    lappend pins $pin
  }
  if {![llength $pins]} {
    verdict 0 "[get_name $clock] reaches no register"
    continue
  }
  dict set sinks [get_name $clock] $pins
}

# Insertion delay and skew of each clock at each corner
dict for {clock pins} $sinks {
  foreach scene $scenes {
    set arrivals [lsort -real [lmap pin $pins { rise_arrival $pin $scene }]]
    set first [lindex $arrivals 0]
    set last [lindex $arrivals end]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set skew [expr {$last - $first}]
    verdict [expr {$skew <= $::env(CTS_MAX_SKEW)}] [format \
      "%-8s %-5s %6d sinks  insertion %.1f / %.1f / %.1f ps (least, mean, most)  skew %.1f ps (bound %s)" \
      $clock $scene [llength $pins] $first $mean $last $skew $::env(CTS_MAX_SKEW)]
  }
}

# Clock slew at the register pins, the worst corner
dict for {clock pins} $sinks {
  set slew 0.0
  foreach pin $pins {
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  verdict [expr {$slew <= $::env(CTS_MAX_SLEW)}] [format "%-8s clock slew at registers %.1f ps (bound %s)" \
    $clock $slew $::env(CTS_MAX_SLEW)]
}

# Clock gates under the root: arrival at their clock pins
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [get_pins [$inst getName]/CLK]
  set line [format "     gate %-55s" [$inst getName]]
  foreach scene $scenes {
    append line [format " %s %.1f ps" $scene [rise_arrival $pin $scene]]
  }
  puts $line
  puts $report $line
}

# SRAM clock pins against the registers that launch into their inputs
# Each lead must lie within CTS_SRAM_LEAD_TOLERANCE of CTS_SRAM_CLOCK_LEAD at the slow corner and stay positive
# at the fast one.
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $::env(SRAM_MASTER)} continue
  set name [$sram getName]
  set registers [dict create]
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach start [get_fanin -to [get_pins $name/[[$iterm getMTerm] getName]] -flat -startpoints_only] {
      if {[get_property $start is_port]} continue
      set clock_pin [get_pins -quiet [get_full_name [$start instance]]/CLK]
      if {$clock_pin ne ""} {
        dict set registers [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  set registers [dict values $registers]
  if {![llength $registers]} {
    verdict 0 "$name has no launching register"
    continue
  }
  foreach scene $scenes {
    set mean [expr {[tcl::mathop::+ {*}[lmap pin $registers { rise_arrival $pin $scene }]] / [llength $registers]}]
    set clock_arrival [rise_arrival [get_pins $name/clk] $scene]
    set lead [expr {$mean - $clock_arrival}]
    if {$scene eq "slow"} {
      set ok [expr {abs($lead - $::env(CTS_SRAM_CLOCK_LEAD)) <= $::env(CTS_SRAM_LEAD_TOLERANCE)}]
      set bound [format "%s +- %s" $::env(CTS_SRAM_CLOCK_LEAD) $::env(CTS_SRAM_LEAD_TOLERANCE)]
    } else {
      set ok [expr {$lead > 0}]
      set bound "over 0"
    }
    verdict $ok [format "%-36s %-5s clock %.1f ps, %d registers at %.1f ps mean, lead %.1f ps (bound %s)" \
      $name $scene $clock_arrival [llength $registers] $mean $lead $bound]
  }
}

close $report
if {$failures} {
  error "clock_report: $failures items miss their bounds"
}
