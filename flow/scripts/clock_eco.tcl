# Clock ECO on the routed design: register clocks balanced on extracted parasitics, SRAM clock leads set, then
# incremental routing, fillers and extraction

source flow/scripts/load.tcl
source flow/scripts/corner_slacks.tcl
define_corners
load_stage $::env(INPUT_DB)
time_built_tree
read_spef $::env(SPEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set figures [open $::env(STAGE_DIR)/figures_before.txt w]
write_corner_slacks $figures
close $figures
set figures [open $::env(STAGE_DIR)/figures.txt w]

# Leaves of the pix_clk tree: each register clock pin under the cell that drives it
set leaves [dict create]
foreach pin [all_registers -clock pix_clk -rise_clock pix_clk -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] || $master eq $::env(SRAM_MASTER)} continue
  set driver [[[$inst findITerm [$pin port_name]] getNet] getFirstOutput]
  dict lappend leaves [[$driver getInst] getName] $pin
}

# Mean arrival of each leaf at the slow corner
proc leaf_means {} {
  set means [dict create]
  dict for {driver pins} $::leaves {
    dict set means $driver [mean_arrival $pins slow]
  }
  return $means
}

# Delay cells and their delays at the slow corner, a first guess that each pass then corrects
set delay_cells [dict create]
foreach {cell guess} $::env(CLOCK_ECO_DELAY_CELLS) {
  dict set delay_cells $cell $guess
}

# Cells for a delay: the mix of up to six of each whose guessed delays come nearest the need
proc chain_for {need} {
  set best {}
  set best_error $need
  set cells [dict keys $::delay_cells]
  lassign [lmap cell $cells { dict get $::delay_cells $cell }] first second third
  for {set i 0} {$i <= 6} {incr i} {
    for {set j 0} {$j <= 6} {incr j} {
      for {set k 0} {$k <= 6} {incr k} {
        set error [expr {abs($need - $i * $first - $j * $second - $k * $third)}]
        if {$error < $best_error} {
          set best_error $error
          set best [concat [lrepeat $i [lindex $cells 0]] [lrepeat $j [lindex $cells 1]] [lrepeat $k [lindex $cells 2]]]
        }
      }
    }
  }
  return $best
}

# A chain's cells one Vt slower or faster, one at a time, until the change comes nearest the need
proc retune_chain {driver need} {
  set order [dict keys $::delay_cells]
  set changed 0
  if {![dict exists $::chain_cells $driver]} {
    return 0
  }
  foreach name [dict get $::chain_cells $driver] {
    set inst [$::block findInst $name]
    set cell [[$inst getMaster] getName]
    set index [lsearch $order $cell]
    set other [expr {$need > 0 ? $index - 1 : $index + 1}]
    if {$other < 0 || $other >= [llength $order]} continue
    set step [expr {[dict get $::delay_cells [lindex $order $other]] - [dict get $::delay_cells $cell]}]
    if {abs($need - $step) >= abs($need)} continue
    $inst swapMaster [[ord::get_db] findMaster [lindex $order $other]]
    set need [expr {$need - $step}]
    incr changed
  }
  return $changed
}

# Delay cells ahead of a clock input, each new one between the input and the one before it, beside the input
# The cells are made in the database directly: the resizer's insert_buffer took a second a cell here.
set added {}
set serial 0
proc delay_clock {driver chain} {
  set inst [$::block findInst $driver]
  $inst setDoNotTouch 0
  set input [expr {[$inst findITerm A] ne "NULL" ? [$inst findITerm A] : [$inst findITerm CLK]}]
  set box [$inst getBBox]
  foreach cell $chain {
    set index [incr ::serial]
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] clock_eco_delay_$index]
    set net [odb::dbNet_create $::block clock_eco_net_$index]
    set upstream [$input getNet]
    $input disconnect
    $input connect $net
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend ::added [$buffer getName]
    dict lappend ::chains $driver $cell
    dict lappend ::chain_cells $driver [$buffer getName]
  }
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    lappend srams [list $inst [launch_clock_pins $inst]]
  }
}

# Fillers and decaps out, so that new cells find room; remove_fillers leaves the decaps, which are core cells
proc remove_fill {} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
      odb::dbInst_destroy $inst
    }
  }
}

# A cell's master and place, to find those that repair changed or moved
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation]
}

# Legal places for the new, resized and moved cells only, then their nets routed again, fill, and extraction
proc place_and_route {round before} {
  set moved [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
      dict set moved $name 1
    }
  }
  set statuses [dict create]
  foreach inst [$::block getInsts] {
    if {![dict exists $moved [$inst getName]]} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    if {[dict exists $statuses [$inst getName]]} {
      $inst setPlacementStatus [dict get $statuses [$inst getName]]
    }
  }
  check_placement
  set touched [dict create]
  dict for {name flag} $moved {
    foreach iterm [[$::block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts $::figures [format "round_%d_moved_cells %d" $round [dict size $moved]]
  puts $::figures [format "round_%d_rerouted_nets %d" $round [dict size $touched]]
  global_route -end_incremental
  detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -verbose 1 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(STAGE_DIR)/sardana_glm.spef
  read_spef $::env(STAGE_DIR)/sardana_glm.spef
}

# Passes: every leaf later by what it lacks of the latest leaf, and each SRAM clock CTS_SRAM_CLOCK_LEAD ahead of its
# registers. Each pass measures the delay cells anew from the last pass's gains; a leaf whose lack is too small for
# a cell has cells of its chain swapped to a slower Vt. The new nets and the nets that they split are timed on
# estimates until the changes are routed and extracted.
# The tree's nets were kept out of repair; here they are edited on purpose.
unset_dont_touch [get_nets *]
set tolerance $::env(CLOCK_ECO_TOLERANCE)
set chains [dict create]
set chain_cells [dict create]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}
global_route -start_incremental
for {set pass 1} {$pass <= $::env(CLOCK_ECO_PASSES)} {incr pass} {
  set means [leaf_means]
  set values [dict values $means]
  set target [tcl::mathfunc::max {*}$values]
  puts $figures [format "pass_%d_leaf_means_ps %.1f to %.1f" $pass [tcl::mathfunc::min {*}$values] $target]

  # Measured delay of each cell: the last pass's gains, shared out by each chain's guessed delays
  if {$pass > 1 && [dict size $chains]} {
    set gained [dict create]
    set guessed [dict create]
    dict for {driver cells} $chains {
      if {![dict exists $means $driver]} continue
      set gain [expr {[dict get $means $driver] - [dict get $last_means $driver]}]
      set guess [tcl::mathop::+ 0.0 {*}[lmap cell $cells { dict get $delay_cells $cell }]]
      foreach cell $cells {
        set share [expr {$gain * [dict get $delay_cells $cell] / $guess}]
        dict set gained $cell [expr {([dict exists $gained $cell] ? [dict get $gained $cell] : 0.0) + $share}]
        dict incr guessed $cell
      }
    }
    dict for {cell total} $gained {
      dict set delay_cells $cell [expr {$total / [dict get $guessed $cell]}]
      puts $figures [format "pass_%d_delay_%s_ps %.2f" $pass $cell [dict get $delay_cells $cell]]
    }
  }
  if {$pass == $::env(CLOCK_ECO_PASSES)} break

  set chains [dict create]
  set retuned 0
  dict for {driver mean} $means {
    set need [expr {$target - $mean}]
    if {$need <= $tolerance} continue
    set chain [chain_for $need]
    if {[llength $chain]} {
      delay_clock $driver $chain
    } else {
      incr retuned [retune_chain $driver $need]
    }
  }
  foreach entry $srams {
    lassign $entry sram registers
    set aim [expr {[mean_arrival $registers slow] - $::env(CTS_SRAM_CLOCK_LEAD)}]
    set arrival [rise_arrival [get_pins [$sram getName]/clk] slow]
    puts [format "clock_eco: pass %d %s clock %.1f ps, aim %.1f ps" $pass [$sram getName] $arrival $aim]
    if {$aim - $arrival > $tolerance} {
      set driver [[[[$sram findITerm clk] getNet] getFirstOutput] getInst]
      set chain [chain_for [expr {$aim - $arrival}]]
      if {[llength $chain]} {
        delay_clock [$driver getName] $chain
      } else {
        incr retuned [retune_chain [$driver getName] [expr {$aim - $arrival}]]
      }
    }
  }
  puts $figures [format "pass_%d_delay_cells %d" $pass [tcl::mathop::+ 0 {*}[lmap {driver cells} $chains { llength $cells }]]]
  puts $figures [format "pass_%d_retuned_cells %d" $pass $retuned]
  set last_means $means
}
remove_fill
place_and_route 1 $before
set means [leaf_means]
puts $figures [format "routed_leaf_means_ps %.1f to %.1f" [tcl::mathfunc::min {*}[dict values $means]] \
  [tcl::mathfunc::max {*}[dict values $means]]]

# Hold repair on the extracted parasitics of the balanced tree, with the clock cells and nets kept out of it
set clock_nets [dict create]
set clock_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set pins {CLK GCLK}
  } elseif {[regexp {^(clkbuf_|sram_clock|sram_tap|clock_eco_delay)} [$inst getName]]} {
    set pins {A Y}
  } else {
    continue
  }
  lappend clock_cells [$inst getName]
  foreach pin $pins {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict set clock_nets [$net getName] 1
    }
  }
}
set_dont_touch [get_nets [dict keys $clock_nets]]
set_dont_touch [get_cells $clock_cells]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}
global_route -start_incremental
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Endpoints that repair leaves inside the margin (RSZ-0064) get a delay cell ahead of their pin
foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $::env(HOLD_SLACK_MARGIN)] {
  set pin [$path_end pin]
  puts [format "clock_eco: hold %.1f ps at %s, delay cell added" [expr {[$path_end slack] * 1e12}] [get_full_name $pin]]
  insert_buffer -buffer_cell $::env(CLOCK_ECO_HOLD_CELL) -load_pins $pin -buffer_name hold_eco -net_name hold_eco_net
}
puts $figures [format "hold_cells %d" [expr {[llength [$block getInsts]] - $cells_before}]]
remove_fill
place_and_route 2 $before
set means [leaf_means]
puts $figures [format "final_leaf_means_ps %.1f to %.1f" [tcl::mathfunc::min {*}[dict values $means]] \
  [tcl::mathfunc::max {*}[dict values $means]]]
puts $figures "delay_cells [llength $added]"
set antennas [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
check_placement
write_db $::env(STAGE_DIR)/eco.odb
write_def $::env(STAGE_DIR)/eco.def
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(STAGE_DIR)/sardana_glm.v

# Timing on the last extraction
write_path_reports
set violations [route_violations]
puts $figures "route_violations $violations"
puts $figures "antenna_violations $antennas"
write_corner_slacks $figures
close $figures
puts [exec cat $::env(STAGE_DIR)/figures.txt]
if {$violations > 0} {
  error "clock_eco: $violations violations left after detailed routing"
}
