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

# A late leaf's buffer one step faster: the next larger tree buffer, and after the largest its SLVT twin. A leaf
# that a clock gate drives stays as it is.
proc speed_up {driver} {
  set inst [$::block findInst $driver]
  set master [[$inst getMaster] getName]
  set steps [concat $::env(CTS_BUFFERS) [regsub {_L$} [lindex $::env(CTS_BUFFERS) end] _SL]]
  set index [lsearch -exact $steps $master]
  if {$index < 0 || $index == [llength $steps] - 1} {
    return 0
  }
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster [lindex $steps $index+1]]
  return 1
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

# Legal places for the new, resized and moved cells only, then their nets and the rewired scan nets routed again,
# fill, and extraction
proc place_and_route {round before {rewired {}}} {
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
  foreach name $rewired {
    set net [$::block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $name $net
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

# Passes: every leaf that lies before the target gets what it lacks of it, and each SRAM clock CTS_SRAM_CLOCK_LEAD
# ahead of its registers. The target is the median leaf, or CLOCK_ECO_SPREAD before the latest leaf where that is
# later, so that the early leaves come up to the median where the skew bound allows and the late ones stay as the
# tree left them. Each pass measures the delay cells anew from the last pass's gains; a leaf whose lack is too small
# for a cell has cells of its chain swapped to a slower Vt. The new nets and the nets that they split are timed on
# estimates until the changes are routed and extracted.
# The tree's nets were kept out of repair; here they are edited on purpose.
unset_dont_touch [get_nets *]
foreach pin [get_pins -of_objects [get_cells {spare_* *g_version*u_pair*}]] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    set_dont_touch $net
  }
}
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
  set values [lsort -real [dict values $means]]
  set median [lindex $values [expr {[llength $values] / 2}]]
  set target [expr {max($median, [lindex $values end] - $::env(CLOCK_ECO_SPREAD))}]
  puts $figures [format "pass_%d_leaf_means_ps %.1f to %.1f, median %.1f, target %.1f" $pass [lindex $values 0] \
    [lindex $values end] $median $target]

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

# Scan chains
source flow/scripts/scan_util.tcl

# First pin of the buffers and inverters that serve one scan input or scan output alone
proc scan_feed {pin} {
  while {1} {
    set net [$pin getNet]
    set driver [scan_driver $net]
    if {$driver eq "" || [scan_load_count $net] > 1} {
      return $pin
    }
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
      return $pin
    }
    set pin [$cell findITerm A]
  }
}

# Clock cells from the root down to a leaf, with the early and late arrival at each cell's output at the fast
# corner, kept until scan_clock is cleared
set scan_clock [dict create]
proc scan_clock_node {driver} {
  set cell [$driver getInst]
  set name [$cell getName]
  if {[dict exists $::scan_clock $name]} {
    return $name
  }
  set pin [get_pins $name/[[$driver getMTerm] getName]]
  with_output_to_variable text { report_arrival -scene fast -digits 3 $pin }
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock_eco: no rising clock arrival at $name in fast"
  }
  set path {}
  set input [$cell findITerm A]
  if {$input eq "NULL"} {
    set input [$cell findITerm CLK]
  }
  if {$input ne "NULL" && [set upstream [scan_driver [$input getNet]]] ne ""} {
    set parent [scan_clock_node $upstream]
    set path [dict get $::scan_clock $parent path]
  }
  dict set ::scan_clock $name [dict create early $early late $late path [concat $path [list $name]]]
  return $name
}

proc scan_leaf {flop} {
  set leaf [scan_clock_node [scan_driver [[$flop findITerm CLK] getNet]]]
  dict get $::scan_clock $leaf
}

proc scan_arrival {flop} {
  dict get [scan_leaf $flop] late
}

# Hold skew of a link: the late capture leaf less the early launch leaf, less the pessimism of their common path
proc scan_skew {from to} {
  set launch [scan_leaf $from]
  set capture [scan_leaf $to]
  set pessimism 0.0
  foreach upper [dict get $launch path] lower [dict get $capture path] {
    if {$upper ne $lower} break
    set common [dict get $::scan_clock $upper]
    set pessimism [expr {[dict get $common late] - [dict get $common early]}]
  }
  expr {[dict get $capture late] - [dict get $launch early] - $pessimism}
}

# Links that capture more than the tolerance later than they launch, and the worst hold skew of any link
proc scan_late_links {chains} {
  set late 0
  set latest 0.0
  set worst -1e30
  foreach flops $chains {
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
      set lag [expr {[scan_arrival $to] - [scan_arrival $from]}]
      if {$lag > $::env(SCAN_REORDER_TOLERANCE)} {
        incr late
        set latest [expr {max($latest, $lag)}]
      }
      set worst [expr {max($worst, [scan_skew $from $to])}]
    }
  }
  format "%d (latest capture %.1f ps after launch, worst hold skew %.1f ps)" $late $latest $worst
}

# Scan chains reordered on the balanced leaves
# The tree stage ordered each chain the latest leaf first, but the delay cells above have since made some leaves
# later than the ones that launch into them. A chain keeps its runs of flops on one leaf, whose links the delay
# cells do not change, and the runs are put in order again on the new arrivals. The next run is one within the
# tolerance of the latest one left, and among those, one whose hold skew from the last flop is within the
# tolerance of the least: the run that followed before if it is such a run, and otherwise the nearest. The hold
# skew counts the derate on the clock paths below the common cell, which is the larger part of it between leaves
# of different clock gates.
# A changed link joins the buffers that served its scan input alone (its feed) to the net that the launching flop
# fed its old successor from (its tap). Hold buffers thus stay with their scan input, the loads of a flop's output
# keep their shape, and the buffers from scan_in stay with the port.
set scan_tolerance $::env(SCAN_REORDER_TOLERANCE)
set async_ports {pix_rst_n}
set scan_before {}
set scan_after {}
set rewired_nets [dict create]
set rewired_links 0
set scan_buffers 0
set scan_buffer_master [[ord::get_db] findMaster $::env(SCAN_LINK_BUFFER)]
set scan_buffer_reach [expr {$::env(SCAN_LINK_BUFFER_REACH) * $dbu}]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set domain [expr {$chain < $::env(SCAN_CHAINS) - 1 ? "pix_clk" : "hclk"}]
  set flops [scan_chain $chain]
  lappend scan_before $flops
  set first [lindex $flops 0]
  set feeds [dict create [$first getName] [$first findITerm SI]]
  foreach flop [lrange $flops 1 end] {
    dict set feeds [$flop getName] [scan_feed [$flop findITerm SI]]
  }
  set tail [scan_feed [$block findBTerm "scan_out\[$chain\]"]]
  set previous [dict create]
  set taps [dict create]
  set last ""
  foreach flop $flops {
    set name [$flop getName]
    dict set previous $name $last
    dict set taps $last [[dict get $feeds $name] getNet]
    set last $name
  }
  dict set taps $last [$tail getNet]

  set runs {}
  set run {}
  foreach flop $flops {
    if {[llength $run] && [[$flop findITerm CLK] getNet] ne [[[lindex $run 0] findITerm CLK] getNet]} {
      lappend runs $run
      set run {}
    }
    lappend run $flop
  }
  lappend runs $run

  set left [dict create]
  for {set index 0} {$index < [llength $runs]} {incr index} {
    dict set left $index [scan_arrival [lindex $runs $index 0]]
  }
  # The runs at the chain's ends stay there, so that the links from scan_in and to scan_out keep their wires
  set order {}
  set next 0
  if {[llength $runs] > 1} {
    lappend order {*}[lindex $runs 0]
    dict unset left 0
    dict unset left [expr {[llength $runs] - 1}]
    set next 1
  }
  set here [scan_point [expr {[llength $order] ? [lindex $order end] : [lindex $flops 0]}]]
  while {[dict size $left]} {
    set latest [tcl::mathfunc::max {*}[dict values $left]]
    set skews [dict create]
    dict for {index arrival} $left {
      if {$arrival < $latest - $scan_tolerance} continue
      set candidate [lindex $runs $index 0]
      dict set skews $index [expr {[llength $order] ? [scan_skew [lindex $order end] $candidate] : 0.0}]
    }
    set least [tcl::mathfunc::min {*}[dict values $skews]]
    if {![dict exists $skews $next] || [dict get $skews $next] > $least + $scan_tolerance} {
      set best_distance 1e30
      dict for {index skew} $skews {
        if {$skew > $least + $scan_tolerance} continue
        set distance [scan_distance $here [scan_point [lindex $runs $index 0]]]
        if {$distance < $best_distance} {
          set next $index
          set best_distance $distance
        }
      }
    }
    dict unset left $next
    lappend order {*}[lindex $runs $next]
    set here [scan_point [lindex $order end]]
    incr next
  }
  if {[llength $runs] > 1} {
    lappend order {*}[lindex $runs end]
  }

  # Move a first stage off the end of the chain
  set position [expr {[llength $order] - 1}]
  while {$position > 0 && [scan_first_stage [lindex $order $position] $domain $async_ports]} {
    incr position -1
  }
  if {$position != [llength $order] - 1} {
    set order [concat [lrange $order 0 $position-1] [lrange $order $position+1 end] [list [lindex $order $position]]]
  }
  lappend scan_after $order

  # Rewiring of the links whose launching flop changed
  set last ""
  foreach flop [concat $order [list ""]] {
    if {$flop eq ""} {
      if {$last eq [[lindex $flops end] getName]} break
      set feed $tail
    } else {
      set name [$flop getName]
      if {[dict get $previous $name] eq $last} {
        set last $name
        continue
      }
      set feed [dict get $feeds $name]
    }
    set net [dict get $taps $last]
    dict set rewired_nets [[$feed getNet] getName] 1
    dict set rewired_nets [$net getName] 1
    $feed disconnect

    # A long new link gets a buffer beside its launching flop, so that its wire does not load the flop's
    # functional output: on the area-recovered netlist, unbuffered links slowed fused-unit paths by up to 110 ps.
    set launch [$block findInst $last]
    set reach 0
    if {$launch ne "NULL" && [string match *dbITerm* $feed]} {
      set reach [scan_distance [scan_point $launch] [scan_point [$feed getInst]]]
    }
    if {$reach > $scan_buffer_reach} {
      set buffer [odb::dbInst_create $block $scan_buffer_master scan_link_buffer_$scan_buffers]
      set link [odb::dbNet_create $block scan_link_$scan_buffers]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $link
      $buffer setLocation {*}[$launch getLocation]
      $buffer setPlacementStatus PLACED
      set net $link
      dict set rewired_nets [$link getName] 1
      incr scan_buffers
    }
    $feed connect $net
    incr rewired_links
    if {$flop ne ""} {
      set last $name
    }
  }

  set traced [lmap flop [scan_chain $chain] { $flop getName }]
  if {$traced ne [lmap flop $order { $flop getName }]} {
    error "clock_eco: scan chain $chain does not trace in its new order"
  }
}
puts $figures "scan_late_links_before [scan_late_links $scan_before]"
puts $figures "scan_late_links [scan_late_links $scan_after]"
puts $figures "scan_rewired_links $rewired_links"
puts $figures "scan_rewired_nets [dict size $rewired_nets]"
puts $figures "scan_link_buffers $scan_buffers"
remove_fill
place_and_route 1 $before [dict keys $rewired_nets]
set means [leaf_means]
puts $figures [format "routed_leaf_means_ps %.1f to %.1f" [tcl::mathfunc::min {*}[dict values $means]] \
  [tcl::mathfunc::max {*}[dict values $means]]]

# Leaves that routing made late
# Where a cluster of leaf drivers left no room, legalization put a delay cell up to 14 um from its chain, and the
# routed wires to it and back made its leaf up to 20 ps later than the passes had measured on the stacked cells. In
# each leaf beyond the skew bound, the delay cell farthest from its neighbours is taken out and its nets joined,
# the changed nets are routed again, and then the cells of those chains are set one Vt faster or slower until each
# leaf comes nearest the median of the leaves.
proc span {inst} {
  set box [$inst getBBox]
  set span 0
  foreach pin {A Y} {
    set net [[$inst findITerm $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      set other [[$iterm getInst] getBBox]
      set span [expr {$span + abs([$other xCenter] - [$box xCenter]) + abs([$other yCenter] - [$box yCenter])}]
    }
  }
  return $span
}
set latest [expr {[tcl::mathfunc::min {*}[dict values $means]] + $::env(CTS_MAX_SKEW) - $tolerance}]
set late_leaves {}
set late_buffers {}
dict for {driver mean} $means {
  if {$mean <= $latest} continue
  if {[dict exists $chain_cells $driver] && [llength [dict get $chain_cells $driver]]} {
    lappend late_leaves $driver
  } else {
    lappend late_buffers $driver
  }
}
puts $figures "late_leaves [llength $late_leaves] with delay cells, [llength $late_buffers] without"
set taken_out 0
set sped_up 0
if {[llength $late_leaves] || ($::env(CLOCK_ECO_LATE_SPEEDUP) && [llength $late_buffers])} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
  }
  global_route -start_incremental
  set joined_nets {}
  if {$::env(CLOCK_ECO_LATE_SPEEDUP)} {
    foreach driver $late_buffers {
      incr sped_up [speed_up $driver]
    }
  }
  foreach driver $late_leaves {
    set farthest ""
    set farthest_span -1
    foreach name [dict get $chain_cells $driver] {
      set inst [$block findInst $name]
      if {[span $inst] > $farthest_span} {
        set farthest $inst
        set farthest_span [span $inst]
      }
    }
    set name [$farthest getName]
    set upstream [[$farthest findITerm A] getNet]
    set downstream [[$farthest findITerm Y] getNet]
    set loads {}
    foreach iterm [$downstream getITerms] {
      if {[$iterm getInst] ne $farthest} {
        lappend loads $iterm
      }
    }
    odb::dbInst_destroy $farthest
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $upstream
    }
    odb::dbNet_destroy $downstream
    dict set chain_cells $driver [lsearch -all -inline -not -exact [dict get $chain_cells $driver] $name]
    lappend joined_nets [$upstream getName]
    incr taken_out
  }
  remove_fill
  place_and_route 2 $before $joined_nets
  set means [leaf_means]
  set median [lindex [lsort -real [dict values $means]] [expr {[dict size $means] / 2}]]
  set retuned 0
  foreach driver $late_leaves {
    incr retuned [retune_chain $driver [expr {$median - [dict get $means $driver]}]]
  }
  set means [leaf_means]
  puts $figures [format "corrected_leaf_means_ps %.1f to %.1f, %d cells retuned, %d leaf buffers sped up" \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $retuned $sped_up]
}
set scan_clock [dict create]
set scan_routed {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  lappend scan_routed [scan_chain $chain]
}
puts $figures "routed_scan_late_links [scan_late_links $scan_routed]"

# Scan inputs that sign-off reads worse than the flow, with the hold margin that each must have
# Sign-off's extraction read such links up to 6.2 ps worse than the flow's at 25 ps of hold skew, and links on
# one leaf under 1 ps worse (record scan-hold-1), so a link with more than 15 ps of hold skew must have a quarter
# of its skew on top of the margin.
# The port budgets count from the mean register arrival, which sign-off's extraction put 3.3 ps (sign-off 4) and
# 3.5 ps (record scan-hold-1) from the flow's, so the first flop of each chain takes 4 ps on top of the margin.
set skewed_inputs [dict create]
foreach flops $scan_routed {
  dict set skewed_inputs [[lindex $flops 0] getName]/SI [expr {$::env(HOLD_SLACK_MARGIN) + 4}]
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    set skew [scan_skew $from $to]
    if {$skew > 15} {
      dict set skewed_inputs [$to getName]/SI [expr {$::env(HOLD_SLACK_MARGIN) + $skew / 4}]
    }
  }
}
puts $figures "scan_skewed_links [dict size $skewed_inputs]"

# Power recovery on the routed design with its clock final, on extracted parasitics: a Vt swap keeps the cell's
# footprint and pins, so nothing moves or routes again, and hold is repaired after it (doc/floorplan.rst, Repair
# plan)
source flow/scripts/repair_count.tcl
source flow/scripts/power_recovery.tcl
report_leakage before_recovery $figures
set recovery_before [repair_snapshot]
recover_power_by_vt $::env(POWER_RECOVERY_THRESHOLDS) $::env(SETUP_MARGIN)
repair_report eco_recovery $recovery_before $figures
report_leakage after_recovery $figures

# Hold repair on the extracted parasitics of the balanced tree, with the clock cells and nets kept out of it. The
# spare clock gates keep the attributes of the spares' own stage.
set clock_nets [dict create]
set clock_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    continue
  } elseif {[string match ICG* $master]} {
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

# Endpoints that repair leaves inside the margin (RSZ-0064), and skewed scan inputs inside their own, get a delay
# cell ahead of their pin, and another in each of up to three rounds while they stay inside it. Repair finds no room in the filled rows (RSZ-9913), and
# the cells are legalized with the other new cells once the fillers are out.
for {set round 1} {$round <= 3} {incr round} {
  set path_ends [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 \
                   -slack_max $::env(HOLD_SLACK_MARGIN)]
  dict for {name margin} $skewed_inputs {
    lappend path_ends {*}[find_timing_paths -path_delay min -scenes fast -to [get_pins $name] -slack_max $margin]
  }
  set done [dict create]
  foreach path_end $path_ends {
    set pin [$path_end pin]
    if {[dict exists $done [get_full_name $pin]]} continue
    dict set done [get_full_name $pin] 1
    puts [format "clock_eco: hold %.1f ps at %s, delay cell added" [expr {[$path_end slack] * 1e12}] [get_full_name $pin]]
    insert_buffer -buffer_cell $::env(CLOCK_ECO_HOLD_CELL) -load_pins $pin -buffer_name hold_eco -net_name hold_eco_net
  }
}
puts $figures [format "hold_cells %d" [expr {[llength [$block getInsts]] - $cells_before}]]
remove_fill
place_and_route 3 $before
set means [leaf_means]
puts $figures [format "final_leaf_means_ps %.1f to %.1f" [tcl::mathfunc::min {*}[dict values $means]] \
  [tcl::mathfunc::max {*}[dict values $means]]]
puts $figures "delay_cells [expr {[llength $added] - $taken_out}]"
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
