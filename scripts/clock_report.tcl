# Skew, insertion delay and SRAM clock leads of the built trees at both corners; exits 1 on any bound missed

source flow/scripts/load.tcl
define_corners
load_stage $::env(INPUT_DB)
source scripts/spare_util.tcl
set_propagated_clock [all_clocks]

# Extracted parasitics of a routed design, the global route's estimate, or the tree's own estimate
if {$::env(SPEF_FILE) eq "global_route"} {
  estimate_parasitics -global_routing
} elseif {$::env(SPEF_FILE) ne ""} {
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

# Spare flops and clock gates have CLK on a tie net; both are counted apart from the sinks
set spare_flops 0
set spare_gates 0
set spare_faults {}
foreach inst [$block getInsts] {
  if {![spare_apart [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    incr spare_gates
    set want_tie 1
  } elseif {[string match *_dff* [$inst getName]]} {
    incr spare_flops
    set want_tie 1
  } else {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  set on_tie [expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
  if {$net eq "NULL" || $on_tie != $want_tie} {
    lappend spare_faults [$inst getName]
  }
}
set spare_sinks 0

# Register clock pins by clock; macros, clock gates and spare flops are no sinks of the figures below
set sinks [dict create]
foreach clock [all_clocks] {
  set pins {}
  foreach pin [all_registers -clock [get_name $clock] -rise_clock [get_name $clock] -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    set master [[$inst getMaster] getName]
    if {[spare_apart [$inst getName]]} {
      incr spare_sinks
      continue
    }
    if {[string match ICG* $master] || $master eq $::env(SRAM_MASTER)} continue
    lappend pins $pin
  }
  if {![llength $pins]} {
    verdict 0 "[get_name $clock] reaches no register"
    continue
  }
  dict set sinks [get_name $clock] $pins
}
verdict [expr {![llength $spare_faults] && $spare_sinks == 0}] [format \
  "spare cells apart: %d flops and %d clock gates with CLK on a tie net, %d reached by a clock%s" \
  $spare_flops $spare_gates $spare_sinks \
  [expr {[llength $spare_faults] ? ", off their tying: [lindex $spare_faults 0]" : ""}]]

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
  if {![string match ICG* [[$inst getMaster] getName]] || [spare_apart [$inst getName]]} continue
  set pin [get_pins [$inst getName]/CLK]
  set line [format "     gate %-55s" [$inst getName]]
  foreach scene $scenes {
    append line [format " %s %.1f ps" $scene [rise_arrival $pin $scene]]
  }
  puts $line
  puts $report $line
}

# Gated groups: each register under the nearest clock gate above it, or under none
# For each group, the gate's place and arrival, the distance from the gate to the group's centre, and the spread
# of its registers' arrivals at each corner.
proc clock_source {iterm} {
  set buffers 0
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return [list "" $buffers] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list "(none)" $buffers] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [list [$inst getName] $buffers] }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return [list "(none)" $buffers] }
    set iterm $input
    incr buffers
  }
}
set groups [dict create]
dict for {clock pins} $sinks {
  foreach pin $pins {
    set inst [$block findInst [get_full_name [$pin instance]]]
    set iterm [$inst findITerm [$pin port_name]]
    lassign [clock_source $iterm] gate depth
    set key [expr {$gate eq "(none)" ? "$clock ungated" : $gate}]
    set box [$inst getBBox]
    dict lappend groups $key [list $pin [$box xCenter] [$box yCenter] $depth]
  }
}
set dbu [$block getDbUnitsPerMicron]
set line [format "     %-50s %6s %15s %8s %6s %-27s %-27s" group sinks "gate x,y um" "dist um" levels   "slow least/mean/most ps" "fast least/mean/most ps"]
puts $line
puts $report $line
foreach key [lsort [dict keys $groups]] {
  set members [dict get $groups $key]
  set xs [lmap member $members { lindex $member 1 }]
  set ys [lmap member $members { lindex $member 2 }]
  set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
  set gate [$block findInst $key]
  if {$gate ne "NULL"} {
    set box [$gate getBBox]
    set gx [expr {double([$box xCenter]) / $dbu}]
    set gy [expr {double([$box yCenter]) / $dbu}]
  } else {
    set port [[$block findBTerm [lindex $key 0]] getBBox]
    set gx [expr {double([$port xCenter]) / $dbu}]
    set gy [expr {double([$port yCenter]) / $dbu}]
  }
  set depths [lmap member $members { lindex $member 3 }]
  set line [format "     %-50s %6d %7.1f,%-7.1f %8.1f %2d-%-3d" $key [llength $members] $gx $gy     [expr {abs($cx - $gx) + abs($cy - $gy)}] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
  foreach scene $scenes {
    set arrivals [lmap member $members { rise_arrival [lindex $member 0] $scene }]
    append line [format " %7.1f %7.1f %7.1f    " [tcl::mathfunc::min {*}$arrivals] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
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
  set registers [launch_clock_pins $sram]
  if {![llength $registers]} {
    verdict 0 "$name has no launching register"
    continue
  }
  foreach scene $scenes {
    set mean [mean_arrival $registers $scene]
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

  # Worst hold slack into the SRAM's inputs at the fast corner, for the record
  set inputs {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
      lappend inputs [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  set worst [lindex [find_timing_paths -path_delay min -scenes fast -to $inputs -group_path_count 1] 0]
  set line [format "     %-36s fast  worst hold into the inputs %.1f ps" $name [expr {[$worst slack] * 1e12}]]
  puts $line
  puts $report $line
}

close $report
if {$failures} {
  error "clock_report: $failures items miss their bounds"
}
