# Clock tree: both corners, the big groups' clock gates at the root, the SRAM clock pins ahead of their registers,
# repair and detailed placement

source flow/scripts/load.tcl
source flow/scripts/corner_slacks.tcl

define_corners
load_stage $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Big groups' clock gates under the clock pin
# A gate counts as a group's when it stands on pix_clk itself and drives at least CTS_ROOT_GATE_MIN_SINKS pins.
set root [[$block findBTerm pix_clk] getBBox]
set root_x [expr {double([$root xCenter]) / $dbu}]
set core_top [expr {double([[$block getCoreArea] yMax]) / $dbu}]
source flow/scripts/root_gates.tcl
set gates [root_gates $block]
set columns $::env(CTS_ROOT_GATE_COLUMNS)
set grid $::env(FLOORPLAN_GRID)
set index 0
foreach gate $gates {
  lassign $gate name inst sinks
  set x [expr {$root_x + $grid * ($index % $columns - $columns / 2)}]
  set y [expr {$core_top - $grid / 2 - $grid / 4 * ($index / $columns)}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  puts [format "cts: gate %s (%d sinks) at %.2f %.2f" $name $sinks $x $y]
  incr index
}
detailed_placement
foreach gate $gates {
  [lindex $gate 1] setPlacementStatus FIRM
}

# Test enables of these gates on a branch of their own from the scan_en port buffer
# The gates now stand beside the scan_en pin, but the shared scan_en tree reaches them after about 300 ps, while
# their clock pins see the edge some 300 ps before the registers do.
if {[llength $gates]} {
set port_load [lindex [[[$block findBTerm scan_en] getNet] getITerms] 0]
set enable_source [[[$port_load getInst] findITerm Y] getNet]
set enable_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_GATE_ENABLE_BUFFER)] gate_test_enable_buffer]
set enable_net [odb::dbNet_create $block gate_test_enable]
[$enable_buffer findITerm A] connect $enable_source
[$enable_buffer findITerm Y] connect $enable_net
foreach gate $gates {
  set iterm [[lindex $gate 1] findITerm SE]
  $iterm disconnect
  $iterm connect $enable_net
}
$enable_buffer setLocation [expr {round($root_x * $dbu)}] [expr {round(($core_top - $grid) * $dbu)}]
$enable_buffer setPlacementStatus PLACED
detailed_placement
set_dont_touch [get_cells gate_test_enable_buffer]
}

# SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well before the registers. They are hung on
# the register tree once it stands, below the net that clocks them in the netlist (the bank's clock gate).
set srams {}
set sram_clock_nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    lappend srams $inst
    dict set sram_clock_nets [$inst getName] [[[$inst findITerm clk] getNet] getName]
    [$inst findITerm clk] disconnect
  }
}

# Trees
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
# The slew bound is also a hard limit at the sinks, so that the builder aims below it: routed leaf wires added 2 ps
# over the bound on the combiner's wide registers when it was only the aim.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -max_sink_slew $::env(CTS_MAX_SLEW)
report_cts
estimate_parasitics -placement

# Taps below a clock net: the net itself when a cell drives it, and every buffer output reached from it without
# another clock gate
proc tree_taps {root} {
  set taps {}
  set driver [$root getFirstOutput]
  if {$driver ne "NULL"} {
    set cell [$driver getInst]
    set box [$cell getBBox]
    lappend taps [list $root [rise_arrival [get_pins [$cell getName]/[[$driver getMTerm] getName]] slow] \
      [expr {double([$box xCenter]) / $::dbu}] [expr {double([$box yCenter]) / $::dbu}]]
  }
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^BUF} [[$cell getMaster] getName]]} continue
        set output [$cell findITerm Y]
        lappend next [$output getNet]
        set box [$cell getBBox]
        lappend taps [list [$output getNet] [rise_arrival [get_pins [$cell getName]/Y] slow] \
          [expr {double([$box xCenter]) / $::dbu}] [expr {double([$box yCenter]) / $::dbu}]]
      }
    }
    set nets $next
  }
  return $taps
}
set taps_below [dict create]
foreach net [lsort -unique [dict values $sram_clock_nets]] {
  dict set taps_below $net [tree_taps [$block findNet $net]]
  puts [format "cts: %d taps below %s" [llength [dict get $taps_below $net]] $net]
}

# SRAM clock pins on the tree, CTS_SRAM_CLOCK_LEAD ahead of the mean of their registers at the slow corner
# Each SRAM hangs below the clock net that drives it in the netlist (the bank's clock gate) on two buffers of its
# own: one beside the driver of its tap, which drives the long wire, and one beside the clock pin, which drives the
# pin's 25 fF (CTS_SRAM_CLOCK_BUFFER). With only the buffer beside the pin, the long wire stood on the tap and slowed
# its other loads by up to 45 ps. With only the buffer beside the tap, two of them stood on one short row beside an
# SRAM and drew the pins' current there: VSS dropped 3.28% in that spot (route 4), so tap buffers that share a
# driver are set four rows apart above it. Beside a gate in the top rows, legalization still puts two in one row.
# The bank's branch starts beside the clock pin, up to 200 um from an SRAM, and has only three taps ahead of the
# target. A CTS_SRAM_TAP_BUFFER beside the tap left the farthest SRAM 45 ps late, and repeaters along the wire only
# added their own delay, so the tap buffer may be any larger size of CTS_BUFFERS too. Each SRAM is first hung on the
# tap nearest its pin, which gives the delay from tap to pin, and the candidates are the CTS_SRAM_TAP_TRIALS taps
# whose arrival plus that delay comes nearest the target. Each SRAM in turn tries every candidate at every size while
# the others stay on their choices, and keeps the pair with the best score: the distance from the target, doubled
# when late (the clock ECO can delay an SRAM clock but not advance it), plus 3 ps for each size step. A second
# round repeats this.
set tap_sizes [lrange $::env(CTS_BUFFERS) [lsearch $::env(CTS_BUFFERS) $::env(CTS_SRAM_TAP_BUFFER)] end]

proc move_input {buffer net {rows 1}} {
  set pin [get_pins [$buffer getName]/A]
  disconnect_pin [get_nets [[[$buffer findITerm A] getNet] getName]] $pin
  connect_pin [get_nets [$net getName]] $pin
  set box [[[$net getFirstOutput] getInst] getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMin] + [$box dy] * $rows}]
}

set sram_registers [dict create]
set trials [dict create]
foreach sram $srams {
  set name [$sram getName]
  set registers [launch_clock_pins $sram]
  dict set sram_registers $name $registers
  set target [expr {[mean_arrival $registers slow] - $::env(CTS_SRAM_CLOCK_LEAD)}]
  set pin_box [[$sram findITerm clk] getBBox]
  set pin_x [expr {double([$pin_box xCenter]) / $dbu}]
  set pin_y [expr {double([$pin_box yCenter]) / $dbu}]
  set usable {}
  foreach tap [dict get $taps_below [dict get $sram_clock_nets $name]] {
    lassign $tap net arrival x y
    if {$arrival <= $target} {
      lappend usable [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net $arrival]
    }
  }
  if {![llength $usable]} {
    error "cts: no tap below [dict get $sram_clock_nets $name] before the clock target of $name"
  }
  set first [lindex [lsort -real -index 0 $usable] 0 1]
  set driver_box [[[$first getFirstOutput] getInst] getBBox]
  set sram_box [$sram getBBox]
  set side [expr {[$pin_box xCenter] - [$sram_box xMin] < [$sram_box xMax] - [$pin_box xCenter] ? -1 : 1}]
  connect_pin [get_nets [$first getName]] [get_pins $name/clk]
  set pin_buffer [insert_buffer -buffer_cell $::env(CTS_SRAM_CLOCK_BUFFER) -load_pins [get_pins $name/clk] \
    -location [list [expr {$pin_x + $side * 2 * $::env(MACRO_ROWS_HALO_X)}] $pin_y] \
    -buffer_name sram_clock -net_name sram_clock]
  set buffer [insert_buffer -buffer_cell $::env(CTS_SRAM_TAP_BUFFER) -load_pins [get_pins [get_name $pin_buffer]/A] \
    -location [list [expr {double([$driver_box xMin]) / $dbu}] [expr {double([$driver_box yMax]) / $dbu}]] \
    -buffer_name sram_tap -net_name sram_tap]
  dict set trials $name [list [$block findInst [get_name $buffer]] $target $usable $first 1e30]
  set_dont_touch [get_cells [get_name $pin_buffer]]
}
estimate_parasitics -placement
dict for {name entry} $trials {
  lassign $entry buffer target usable first
  set tap_delay [expr {[rise_arrival [get_pins $name/clk] slow] - [lindex [lsearch -inline -index 1 $usable $first] 2]}]
  set ranked [lmap tap $usable { list [expr {abs([lindex $tap 2] + $tap_delay - $target)}] [lindex $tap 1] }]
  set candidates [lmap item [lrange [lsort -real -index 0 $ranked] 0 $::env(CTS_SRAM_TAP_TRIALS)-1] { lindex $item 1 }]
  puts [format "cts: %s tap to pin %.1f ps, %d candidates of %d taps" $name $tap_delay [llength $candidates] \
    [llength $usable]]
  dict set trials $name [list $buffer $target $candidates "" ""]
}
for {set round 1} {$round <= 2} {incr round} {
  dict for {name entry} $trials {
    lassign $entry buffer target candidates best best_size
    set best_score 1e30
    foreach candidate $candidates {
      move_input $buffer $candidate
      foreach size $tap_sizes {
        $buffer swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
        set late [expr {[rise_arrival [get_pins $name/clk] slow] - $target}]
        set score [expr {($late > 0 ? 2 * $late : -$late) + 3.0 * [lsearch $tap_sizes $size]}]
        if {$score < $best_score} {
          set best $candidate
          set best_size $size
          set best_score $score
        }
      }
    }
    move_input $buffer $best
    $buffer swapMaster [[ord::get_db] findMaster $best_size]
    dict set trials $name [list $buffer $target $candidates $best $best_size]
  }
}
set sharing [dict create]
dict for {name entry} $trials {
  lassign $entry buffer target candidates best
  set shared [expr {[dict exists $sharing [$best getName]] ? [llength [dict get $sharing [$best getName]]] : 0}]
  move_input $buffer $best [expr {1 + 4 * $shared}]
  dict lappend sharing [$best getName] $name
}
estimate_parasitics -placement
dict for {name entry} $trials {
  lassign $entry buffer target candidates best best_size
  set_dont_touch [get_cells [$buffer getName]]
  puts [format "cts: %s clock from %s over %s, %.1f ps from its target of %.1f ps" $name [$best getName] $best_size \
    [expr {[rise_arrival [get_pins $name/clk] slow] - $target}] $target]
}

# Port budgets against the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/scripts/scan_reorder.tcl

# Leads of the SRAM clock pins over their registers
proc report_sram_leads {srams sram_registers} {
  foreach sram $srams {
    set registers [dict get $sram_registers [$sram getName]]
    set line [format "cts: %s lead" [$sram getName]]
    foreach scene {slow fast} {
      set clock_pin [get_pins [$sram getName]/clk]
      set lead [expr {[mean_arrival $registers $scene] - [rise_arrival $clock_pin $scene]}]
      append line [format " %s %.1f ps" $scene $lead]
    }
    puts $line
  }
}
estimate_parasitics -placement
report_sram_leads $srams $sram_registers

# Clock nets out of repair
# Repair that resizes or buffers a clock net moves the arrivals that the tree and the SRAM taps were set for.
set clock_nets [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set pins {CLK GCLK}
  } elseif {[regexp {^(clkbuf_|sram_clock|sram_tap)} [$inst getName]]} {
    set pins {A Y}
  } else {
    continue
  }
  foreach pin $pins {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict set clock_nets [$net getName] 1
    }
  }
}
set_dont_touch [get_nets [dict keys $clock_nets]]
puts "cts: [dict size $clock_nets] clock nets kept out of repair"

# Repair on the built tree: electrical limits, then setup on the failing paths alone to the flow's setup margin,
# then hold (doc/floorplan.rst, Repair plan)
source flow/scripts/repair_count.tcl
set repairs [open $::env(STAGE_DIR)/repairs.txt w]
set cells_before [llength [$block getInsts]]
set before [repair_snapshot]
repair_design
repair_report tree_design $before $repairs
set before [repair_snapshot]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::env(REPAIR_SETUP_ARGS)
repair_report tree_setup $before $repairs
set before [repair_snapshot]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_report tree_hold $before $repairs
close $repairs

detailed_placement
optimize_mirroring
check_placement
global_connect

# Constraint check on the built tree
# The AHB inputs that the design leaves unread drive nothing, and once their budgets name a reference pin the timer
# lists them as unconstrained endpoints. Those alone may stand in the report, beside the spare flops' clock pins,
# which are tied low.
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
puts -nonewline $text
foreach line [split [string trim $text] \n] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} continue
  if {[regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $line]} continue
  if {[regexp {^spare_g\d+_dff\d+/CLK$} $line]} continue
  set port [$block findBTerm $line]
  if {$port eq "NULL" || [$port getIoType] ne "INPUT" || [llength [[$port getNet] getITerms]]} {
    error "cts: the design is not fully constrained ($line)"
  }
}
estimate_parasitics -placement
report_sram_leads $srams $sram_registers
puts "cts: repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
write_db $::env(STAGE_DIR)/cts.odb
write_def $::env(STAGE_DIR)/cts.def

# Worst paths at each corner
write_path_reports

source flow/scripts/report_stage.tcl

# Setup and hold at each corner
set figures [open $::env(STAGE_DIR)/figures.txt a]
write_corner_slacks $figures
close $figures
puts [exec cat $::env(STAGE_DIR)/figures.txt]
