# Idle power against full load on the placed or routed design, at TT with the bench's gate-level activity; exits 1 on any miss

set passed 0
set failed 0
proc verdict {ok item text} {
  puts [format "%-4s %-12s %s" [expr {$ok ? "ok" : "FAIL"}] $item $text]
  if {$ok} {
    incr ::passed
  } else {
    incr ::failed
  }
}
proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed ? 1 : 0}]
}
proc add_to {variable amount args} {
  upvar $variable sums
  if {[dict exists $sums {*}$args]} {
    set amount [expr {[dict get $sums {*}$args] + $amount}]
  }
  dict set sums {*}$args $amount
}
proc mw {watts} { format "%.3f" [expr {1000.0 * $watts}] }

# Synthesized glue has no hierarchical name, so it falls under the top level. Spare cells and the version byte's
# tie pairs are kept in groups of their own. The power report's JSON doubles the backslash before a bracket.
proc group_of {name} {
  if {[spare_apart $name]} {
    return "spare cells"
  }
  if {[regexp {^u_ahb_regs\.g_version\\*\[\d+\\*\]\.u_pair\.u_tie_(high|low)$} $name]} {
    return "version cells"
  }
  if {[regexp {^(u_[^.]+)} $name -> prefix]} {
    return $prefix
  }
  return "top level"
}

# Each run's window, from the FIGURE lines that its log holds
set report_dir $::env(REPORT_DIR)
set runs {workload idle}
set windows {}
foreach run $runs {
  set log [file join $report_dir $run.log]
  set vcd [file join $report_dir $run.vcd]
  set missing {}
  foreach file [list $vcd $log] {
    if {![file exists $file]} {
      lappend missing $file
    }
  }
  if {$missing ne ""} {
    verdict 0 activity "$run: [join $missing { and }] missing"
    continue
  }
  set handle [open $log]
  set text [read $handle]
  close $handle
  if {![regexp -line "^FIGURE ${run}_start_ns (\\d+)" $text -> start_ns] ||
      ![regexp -line "^FIGURE ${run}_end_ns (\\d+)" $text -> end_ns]} {
    verdict 0 activity "$run: $log gives no ${run}_start_ns and ${run}_end_ns"
    continue
  }
  set bench_passed [regexp -line {^BENCH PASS} $text]
  verdict $bench_passed bench \
    "$run: the gate-level run [expr {$bench_passed ? "passed" : "did not pass"}], window $start_ns to $end_ns ns"
  dict set windows $run [list $vcd $start_ns $end_ns]
}
if {[dict size $windows] != [llength $runs]} {
  finish
}

# Typical views of the three Vt flavours and the SRAM
foreach lib $::env(TYPICAL_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
source scripts/spare_util.tcl
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed design brings its tree and extracted parasitics, a placed one is estimated
if {$::env(SPEF_FILE) ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}

# Standard cells, without the macros
set macro_filter {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_filter "ref_name != [$master getName]"
    }
  }
}
set standard_cells [get_cells -filter [join $macro_filter " && "] *]

# Registers by the clock net that reaches them, and that net's source: a gate, or a clock port when ungated
# Spare flops and clock gates have CLK on a tie net and are counted apart.
set register_clock_pins {}
set spare_flops 0
set spare_flops_tied 0
foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_clock"] {
  if {[spare_apart [get_full_name [$pin instance]]]} {
    incr spare_flops
    set clock_net [get_nets -quiet -of_objects $pin]
    if {$clock_net ne "" && [regexp {^spare_.*_(low|high)$} [get_full_name $clock_net]]} {
      incr spare_flops_tied
    }
  } else {
    lappend register_clock_pins $pin
  }
}
set gates {}
set spare_gates {}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  if {[spare_apart [get_full_name $gate]]} {
    lappend spare_gates $gate
  } else {
    lappend gates $gate
  }
}
set registers_on {}
set prefixes_on {}
foreach pin $register_clock_pins {
  set net [get_full_name [get_nets -of_objects $pin]]
  add_to registers_on 1 $net
  add_to prefixes_on 1 $net [group_of [get_full_name $pin]]
}
set source_of {}
foreach net [dict keys $registers_on] {
  set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
  if {$driver eq ""} {
    dict set source_of $net [list port [get_ports -of_objects [get_nets $net]]]
  } else {
    dict set source_of $net [list pin $driver]
  }
}

# Each clock net's root: the clock gate above it, through the tree's buffers and inverters, or the clock port
proc clock_root {net} {
  while 1 {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      set port [get_ports -quiet -of_objects $net]
      return [expr {[llength $port] == 1 ? [list port [get_full_name $port]] : ""}]
    }
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      return [list gate [get_full_name $cell]]
    }
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [get_nets -of_objects $inputs]
  }
}
set root_of {}
set registers_below {}
set untraced {}
dict for {net count} $registers_on {
  set root [clock_root [get_nets $net]]
  if {$root eq ""} {
    lappend untraced $net
    continue
  }
  dict set root_of $net $root
  add_to registers_below $count $root
}
verdict [expr {![llength $untraced]}] clock_roots [format "%d of %d register clock nets traced to a gate or port%s" \
  [dict size $root_of] [dict size $registers_on] [expr {[llength $untraced] ? ", not [lindex $untraced 0]" : ""}]]

# Power of each run; the dump counts time in ps
foreach run $runs {
  lassign [dict get $windows $run] vcd start_ns end_ns
  read_vcd -scope $::env(BENCH_SCOPE) -nets -begin_time [expr {1000 * $start_ns}] -end_time [expr {1000 * $end_ns}] $vcd

  with_output_to_variable annotation { report_activity_annotation }
  set annotated 0
  set unannotated 0
  regexp -line {^vcd\s+(\d+)} $annotation -> annotated
  regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated
  set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
  verdict [expr {$share >= 95.0}] annotation [format "%s: %d of %d pins from the VCD (%.1f%%, at least 95%%)" \
    $run $annotated [expr {$annotated + $unannotated}] $share]

  report_power -digits 4 > [file join $report_dir $run.power.rpt]
  with_output_to_variable json { report_power -digits 6 -format json }
  set groups {}
  foreach {- group internal switching leakage total} [regexp -all -inline \
      {"(\w+)": \{\s*"internal": ([^,]+),\s*"switching": ([^,]+),\s*"leakage": ([^,]+),\s*"total": ([^\s\}]+)} $json] {
    dict set groups $group [dict create internal $internal switching $switching leakage $leakage total $total]
  }
  foreach kind {internal switching leakage total} {
    set sum 0.0
    foreach group {Sequential Combinational Clock} {
      set sum [expr {$sum + [dict get $groups $group $kind]}]
    }
    dict set power $run cells $kind $sum
  }
  dict set power $run clock [dict get $groups Clock total]
  dict set power $run sequential [dict get $groups Sequential total]
  dict set power $run macro [dict get $groups Macro total]

  # Standard-cell power by instance prefix
  set instance_report [file join $report_dir $run.instances.json]
  report_power -instances $standard_cells -digits 6 -format json > $instance_report
  set handle [open $instance_report]
  set by_group {}
  set members {}
  set leakage_of {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {"name": "(.*)",} $line -> instance]} {
      set name [group_of $instance]
      add_to members 1 $name
    } elseif {[regexp {"leakage": ([-+.0-9e]+)} $line -> leakage]} {
      add_to leakage_of $leakage $name
    } elseif {[regexp {"total": ([-+.0-9e]+)} $line -> total]} {
      add_to by_group $total $name
    }
  }
  close $handle
  dict set power $run by_group $by_group
  foreach name {"spare cells" "version cells"} {
    foreach {sums key} [list $members count $by_group total $leakage_of leakage] {
      dict set power $run apart $name $key [expr {[dict exists $sums $name] ? [dict get $sums $name] : 0}]
    }
  }

  # Clock edges at registers, from the rate at each clock net's source
  set clocked {}
  dict for {net source} $source_of {
    set rate [lindex [get_property [lindex $source 1] activity] 0]
    dict set power $run rate $net $rate
    if {$rate > 0} {
      dict for {name count} [dict get $prefixes_on $net] {
        add_to clocked $count $name
      }
    }
  }
  dict set power $run clocked $clocked

  # Edges that each clock gate passes, at its output; a gate that the VCD does not reach can't be judged
  foreach gate $gates {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    lassign [get_property $output activity] rate duty origin
    dict set power $run gate [get_full_name $gate] [list $rate $origin]
  }
  foreach port [get_ports {pix_clk hclk}] {
    dict set power $run port [get_full_name $port] [lindex [get_property $port activity] 0]
  }

  # The placed netlist has no clock tree, so each clock port drives its loads directly and the tool counts no
  # switching power for that net. We estimate it from the pin load alone, at the TT libraries' 0.7 V.
  set supply_volts 0.7
  set root_watts 0.0
  foreach clock_port [get_ports {pix_clk hclk}] {
    with_output_to_variable net_text { report_net [get_nets -of_objects $clock_port] }
    regexp -line {Total capacitance: [0-9.]+-([0-9.]+)} $net_text -> load_ff
    set density [lindex [get_property $clock_port activity] 0]
    set root_watts [expr {$root_watts + 0.5 * $load_ff * 1e-15 * $supply_volts * $supply_volts * $density}]
  }
  dict set power $run root $root_watts
}

# Results
puts ""
puts [format "%-36s %10s %10s" "standard-cell power (mW)" workload idle]
foreach kind {internal switching leakage total} {
  puts [format "%-36s %10s %10s" "  $kind" [mw [dict get $power workload cells $kind]] [mw [dict get $power idle cells $kind]]]
}
puts [format "%-36s %10s %10s" "  of which clock group" [mw [dict get $power workload clock]] [mw [dict get $power idle clock]]]
puts [format "%-36s %10s %10s" "  of which sequential group" [mw [dict get $power workload sequential]] \
  [mw [dict get $power idle sequential]]]
puts [format "%-36s %10s %10s" "clock port nets, estimate" [mw [dict get $power workload root]] [mw [dict get $power idle root]]]
puts [format "%-36s %10s %10s" "SRAM macros, not in the ratio" [mw [dict get $power workload macro]] [mw [dict get $power idle macro]]]

# Spare and version cells hold no state that toggles, so their share is leakage and is given in nW.
puts ""
puts [format "%-36s %6s %10s %10s %10s" "cells apart, in the totals (nW)" cells workload idle leakage]
foreach name {"spare cells" "version cells"} {
  puts [format "  %-34s %6d %10.3f %10.3f %10.3f" $name [dict get $power idle apart $name count] \
    [expr {1e9 * [dict get $power workload apart $name total]}] [expr {1e9 * [dict get $power idle apart $name total]}] \
    [expr {1e9 * [dict get $power idle apart $name leakage]}]]
}

puts ""
puts [format "%-36s %10s %10s %8s" "by instance prefix (mW)" workload idle "of idle"]
set idle_groups [dict get $power idle by_group]
set idle_cells [dict get $power idle cells total]
foreach {name watts} [lsort -real -decreasing -stride 2 -index 1 $idle_groups] {
  set workload_watts 0.0
  if {[dict exists $power workload by_group $name]} {
    set workload_watts [dict get $power workload by_group $name]
  }
  puts [format "  %-34s %10s %10s %7.1f%%" $name [mw $workload_watts] [mw $watts] [expr {100.0 * $watts / $idle_cells}]]
}

puts ""
puts [format "%-36s %10s %10s" "registers clocked (of [llength $register_clock_pins])" workload idle]
puts [format "  %s: %d, %d with CLK on a tie net" "spare flops apart" $spare_flops $spare_flops_tied]
set idle_clocked [dict get $power idle clocked]
foreach {name count} [lsort -integer -decreasing -stride 2 -index 1 $idle_clocked] {
  set workload_count 0
  if {[dict exists $power workload clocked $name]} {
    set workload_count [dict get $power workload clocked $name]
  }
  puts [format "  %-34s %10d %10d" $name $workload_count $count]
}

# Clock gates and ungated ports, each with the registers below it and the share of pix_clk edges that it passes
puts ""
puts [format "%-64s %9s %9s %9s" "clock gates and ports" registers workload idle]
set pix_rate [lindex [get_property [get_ports pix_clk] activity] 0]
set open_gates {}
set unannotated_gates {}
foreach gate $gates {
  set name [get_full_name $gate]
  set count [expr {[dict exists $registers_below [list gate $name]] ? [dict get $registers_below [list gate $name]] : 0}]
  set rates {}
  foreach run $runs {
    lassign [dict get $power $run gate $name] rate origin
    if {$origin ne "vcd"} {
      lappend unannotated_gates "$name ($run)"
    }
    lappend rates [expr {100.0 * $rate / $pix_rate}]
  }
  if {[lindex [dict get $power idle gate $name] 0] > 0} {
    lappend open_gates $name
  }
  puts [format "  %-62s %9d %8.1f%% %8.1f%%" "$name ([get_property $gate ref_name])" $count {*}$rates]
}
foreach port [get_ports {pix_clk hclk}] {
  set name [get_full_name $port]
  set count [expr {[dict exists $registers_below [list port $name]] ? [dict get $registers_below [list port $name]] : 0}]
  puts [format "  %-62s %9d %8.1f%% %8.1f%%" "$name (port, ungated)" $count \
    [expr {100.0 * [dict get $power workload port $name] / $pix_rate}] \
    [expr {100.0 * [dict get $power idle port $name] / $pix_rate}]]
}
verdict [expr {![llength $unannotated_gates]}] gate_activity [format "%d of %d clock gate outputs from the VCD%s" \
  [expr {[llength $gates] - [llength [lsort -unique [lmap item $unannotated_gates { lindex $item 0 }]]]}] [llength $gates] \
  [expr {[llength $unannotated_gates] ? ", not [lindex $unannotated_gates 0]" : ""}]]
set tied_low 0
foreach gate $spare_gates {
  set enable [get_nets -quiet -of_objects [get_pins [get_full_name $gate]/ENA]]
  if {$enable ne "" && [string match spare_*_low [get_full_name $enable]]} {
    incr tied_low
  }
}
puts [format "  %-62s %9d" "spare clock gates apart, $tied_low with the enable on a tie-low net" [llength $spare_gates]]
verdict [expr {![llength $open_gates] && [llength $gates]}] open_gates [format "%d of %d clock gates pass edges while idle%s" \
  [llength $open_gates] [llength $gates] [expr {[llength $open_gates] ? " ([join $open_gates {, }])" : ""}]]
puts ""

# Idle against full load
set bound_pct $::env(IDLE_POWER_MAX_PCT)
set workload_cells [dict get $power workload cells total]
set ratio [expr {100.0 * $idle_cells / $workload_cells}]
verdict [expr {$ratio <= $bound_pct}] idle_power [format "idle %s mW against workload %s mW, %.2f%% (at most %s%%)" \
  [mw $idle_cells] [mw $workload_cells] $ratio $bound_pct]
set idle_with_ports [expr {$idle_cells + [dict get $power idle root]}]
set workload_with_ports [expr {$workload_cells + [dict get $power workload root]}]
puts [format "     with the clock port nets' estimate: %s against %s mW, %.2f%%" \
  [mw $idle_with_ports] [mw $workload_with_ports] [expr {100.0 * $idle_with_ports / $workload_with_ports}]]
finish
