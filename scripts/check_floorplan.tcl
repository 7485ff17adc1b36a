# Holds a placed or routed design and the flow's settings to the floorplan and scan targets; exits 1 on any miss

source flow/scripts/load.tcl
load_stage $::env(INPUT_DB)
source flow/scripts/scan_util.tcl
source scripts/spare_util.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc um {value} { expr {double($value) / $::dbu} }
proc verdict {ok item text} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $item $text]
  if {!$ok} {
    incr ::failures
  }
}

# Spare cells and the version byte's tie pairs are counted apart from the design's own cells.
proc is_spare {inst} { spare_apart [$inst getName] }
proc is_version {inst} {
  regexp {^u_ahb_regs\.g_version\\?\[\d+\\?\]\.u_pair\.u_tie_(high|low)$} [$inst getName]
}
proc area_of {inst} { expr {[um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]} }

# Outline: starting utilization, aspect ratio and long side
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set synth_property [odb::dbDoubleProperty_find $block synth_area_um2]
if {$synth_property eq "NULL"} {
  verdict 0 utilization "the database holds no synthesized area"
} else {
  set start [expr {100 * [$synth_property getValue] / $core_area}]
  verdict [expr {abs($start - $::env(CORE_UTILIZATION)) <= 1.0}] utilization \
    [format "starting %.2f%% against %s%% (within 1 point)" $start $::env(CORE_UTILIZATION)]
}
set used 0.0
set spare_cells 0
set spare_used 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} continue
  if {[is_spare $inst]} {
    incr spare_cells
    set spare_used [expr {$spare_used + [area_of $inst]}]
  } else {
    set used [expr {$used + [area_of $inst]}]
  }
}
puts [format "     placed utilization %.2f%% (cells, taps and macros over the core; fillers and decaps left out)" \
  [expr {100 * $used / $core_area}]]
puts [format "     spare cells apart: %d cells, %.2f um2, %.3f%% of the core (%.2f%% with them)" $spare_cells $spare_used \
  [expr {100 * $spare_used / $core_area}] [expr {100 * ($used + $spare_used) / $core_area}]]
set ratio [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($ratio / $::env(CORE_ASPECT_RATIO) - 1) <= 0.02}] outline \
  [format "core %.2f x %.2f um, %.3f:1 east-west against %s:1" [um [$core dx]] [um [$core dy]] $ratio $::env(CORE_ASPECT_RATIO)]

# Macros: slice columns, orientation, grid and keep-outs
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    lappend srams $inst
  }
}
verdict [expr {[llength $srams] == 6}] macros "[llength $srams] SRAMs of $::env(SRAM_MASTER)"
set slice_orient {0 R0 1 MY 2 R0}
set columns {}
foreach inst $srams {
  set name [$inst getName]
  if {![regexp {bank([01])\D*sram([0-2])} $name -> bank index]} {
    verdict 0 macros "$name names no bank and SRAM index"
    continue
  }
  set box [$inst getBBox]
  dict set columns $index $bank $box
  set orient [$inst getOrient]
  verdict [expr {$orient eq [dict get $slice_orient $index]}] macro_orientation \
    "$name is $orient, slice $index wants [dict get $slice_orient $index]"
  set x_steps [expr {([$box xMin] - [$core xMin]) / double([[[lindex [$block getRows] 0] getSite] getWidth])}]
  set y_steps [expr {[um [expr {[$box yMin] - [$core yMin]}]] / $::env(FLOORPLAN_GRID)}]
  verdict [expr {abs($x_steps - round($x_steps)) < 1e-6 && abs($y_steps - round($y_steps)) < 1e-6
                 && [$inst isFixed] && [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
                 && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] macro_grid \
    [format "%s at %.3f %.3f, %s" $name [um [$box xMin]] [um [$box yMin]] [$inst getPlacementStatus]]
}
foreach index {0 1 2} {
  if {![dict exists $columns $index 0] || ![dict exists $columns $index 1]} continue
  set upper [dict get $columns $index 0]
  set lower [dict get $columns $index 1]
  verdict [expr {[$upper xMin] == [$lower xMin] && [$upper yMin] >= [$lower yMax]}] macro_slices \
    "slice $index holds bank 0 above bank 1 in one column"
}
if {[dict size $columns] == 3} {
  set west [lmap index {0 1 2} { [dict get $columns $index 0] xMin }]
  verdict [expr {[lindex $west 0] < [lindex $west 1] && [lindex $west 1] < [lindex $west 2]}] macro_slices \
    "slices 0, 1 and 2 stand from west to east"
}
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set intruders 0
set apart {}
set apart_intruders 0
set version_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set own [expr {![is_spare $inst] && ![is_version $inst]}]
  if {!$own} {
    lappend apart $inst
  }
  if {[is_version $inst]} {
    incr version_cells
  }
  set box [$inst getBBox]
  foreach sram $srams {
    set keepout [$sram getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo_x && [$box xMin] < [$keepout xMax] + $halo_x
        && [$box yMax] > [$keepout yMin] - $halo_y && [$box yMin] < [$keepout yMax] + $halo_y} {
      if {$own} {
        incr intruders
        set count $intruders
      } else {
        incr apart_intruders
        set count $apart_intruders
      }
      if {$count <= 5} {
        puts "     [$inst getName] stands in the keep-out of [$sram getName]"
      }
    }
  }
}
verdict [expr {$intruders == 0}] keepouts "$intruders cells within $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um of an SRAM"

# Spare and version cells: out of the keep-outs, and held in place
verdict [expr {$apart_intruders == 0}] spare_keepouts [format \
  "%d of %d spare and %d version cells within %s x %s um of an SRAM" $apart_intruders [expr {[llength $apart] - $version_cells}] \
  $version_cells $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
set loose {}
foreach inst $apart {
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
    lappend loose "[$inst getName] [$inst getPlacementStatus]"
  }
}
verdict [expr {![llength $loose]}] spare_placement [format "%d of %d spare and version cells not LOCKED or FIRM%s" \
  [llength $loose] [llength $apart] [expr {[llength $loose] ? " ([lindex $loose 0])" : ""}]]

# Density by region
# The regions follow the slice columns: west of slice 0, the strips above and below slices 0 and 1, the channel
# before slice 2, the strips above and below slice 2, and east of slice 2. Density is the standard-cell area with
# its centre in a region over the region's free area. Fillers and decaps are left out, so that a routed layout reads
# as its placement did.
if {[dict size $columns] == 3} {
  set slice01_x0 [[dict get $columns 0 0] xMin]
  set slice01_x1 [[dict get $columns 1 0] xMax]
  set slice2_x0 [[dict get $columns 2 0] xMin]
  set slice2_x1 [[dict get $columns 2 0] xMax]
  set regions [list \
    west [list [$core xMin] $slice01_x0] \
    slices_0_1 [list $slice01_x0 $slice01_x1] \
    channel [list $slice01_x1 $slice2_x0] \
    slice_2 [list $slice2_x0 $slice2_x1] \
    east [list $slice2_x0 [$core xMax]]]
  set regions [dict replace $regions east [list $slice2_x1 [$core xMax]]]
  set cell_area [dict create]
  set spare_area [dict create]
  foreach {region span} $regions {
    dict set cell_area $region 0.0
    dict set spare_area $region 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $::env(FILL_CELLS)} continue
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set sum [expr {[is_spare $inst] ? "spare_area" : "cell_area"}]
    foreach {region span} $regions {
      if {$centre >= [lindex $span 0] && $centre < [lindex $span 1]} {
        dict set $sum $region [expr {[dict get [set $sum] $region] + [area_of $inst]}]
      }
    }
  }
  foreach {region span} $regions {
    set free [expr {[um [expr {[lindex $span 1] - [lindex $span 0]}]] * [um [$core dy]]}]
    foreach sram $srams {
      set box [$sram getBBox]
      set overlap [expr {min([$box xMax], [lindex $span 1]) - max([$box xMin], [lindex $span 0])}]
      if {$overlap > 0} {
        set free [expr {$free - [um $overlap] * [um [$box dy]]}]
      }
    }
    set density [expr {100.0 * [dict get $cell_area $region] / $free}]
    verdict [expr {$density <= $::env(REGION_DENSITY_MAX_PCT)}] region_density \
      [format "%-10s %6.1f um wide, %5.1f%% of %8.1f um2 (at most %s%%), spare cells %.2f um2 apart (%.1f%% with them)" \
        $region [um [expr {[lindex $span 1] - [lindex $span 0]}]] $density $free $::env(REGION_DENSITY_MAX_PCT) \
        [dict get $spare_area $region] [expr {100.0 * ([dict get $cell_area $region] + [dict get $spare_area $region]) / $free}]]
  }
}

# Pin sides
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
  }
  return none
}
set wanted_edge {
  west {pix_valid pix_data* pix_line_start pix_swath_start pix_swath_end}
  east {coef_*}
  north {h* irq pix_clk pix_rst_n scan_*}
}
set misplaced 0
set unplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set edge ""
  dict for {side patterns} $wanted_edge {
    foreach pattern $patterns {
      if {$edge eq "" && [string match $pattern $name]} {
        set edge $side
      }
    }
  }
  set found [pin_edge $bterm]
  if {$edge eq "" || $found ne $edge} {
    incr misplaced
    puts "     $name is on the $found edge, wanted [expr {$edge eq "" ? "none" : $edge}]"
  }
}
verdict [expr {$misplaced == 0}] pin_sides "$misplaced ports off their edge"
foreach clock {pix_clk hclk} {
  set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set offset [expr {abs([$box xCenter] - [$die xCenter]) / double([$die dx])}]
  verdict [expr {$offset < 0.05}] pin_sides [format "%s %.1f%% of the width from the middle of the north edge" $clock [expr {100 * $offset}]]
}

# Routing layers and supply pins
set tech [ord::get_db_tech]
set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict [expr {$min_layer eq $::env(MIN_ROUTING_LAYER) && $max_layer eq $::env(MAX_ROUTING_LAYER)
               && $::env(MAX_ROUTING_LAYER) eq "M7"}] routing_layers "signals on $min_layer to $max_layer"
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {$supply != ($layer eq "M9")} {
        incr high_pins
      }
    }
  }
}
verdict [expr {$high_pins == 0}] routing_layers "$high_pins pin shapes break the rule: supply pins on M9, signal pins below M8"

# Scan: every flop a scan flop, no latch, and the chains traced from the scan inputs
set plain 0
set latches 0
set flops {}
set spare_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *_dff* [$inst getName]] && [is_spare $inst]} {
    lappend spare_flops [$inst getName]
    continue
  }
  if {[regexp {^(DFF|SDFL)} $master]} { incr plain }
  if {[regexp {^(DHL|DLL)} $master]} { incr latches }
  if {[string match SDFH* $master]} { lappend flops $inst }
}
verdict [expr {$plain == 0}] scan_flops "[llength $flops] scan flops, $plain flops without scan, [llength $spare_flops] spare flops apart"
verdict [expr {$latches == 0}] scan_lockups "$latches latches (no lockup latches are planned)"

set pix_chains [expr {$::env(SCAN_CHAINS) - 1}]
set async_ports {pix_rst_n}
set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set domain [expr {$chain < $pix_chains ? "pix_clk" : "hclk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set foreign 0
  set closed 0
  while {1} {
    set next ""
    foreach reached [scan_reach $net] {
      if {[string match *dbITerm* $reached]} {
        set next [$reached getInst]
      } elseif {[$reached getName] eq "scan_out\[$chain\]"} {
        set closed 1
      }
    }
    if {$closed || $next eq "" || [dict exists $on_chain [$next getName]]} break
    dict set on_chain [$next getName] $chain
    incr length
    if {[scan_clock_root $next] ne $domain} { incr foreign }
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  verdict [expr {$length > 0 && $closed && $foreign == 0}] scan_chains \
    "chain $chain ($domain): $length flops, [expr {$closed ? "closed at scan_out" : "not closed at scan_out"}], $foreign of another clock"
  if {$last ne ""} {
    verdict [expr {![scan_first_stage $last $domain $async_ports]}] scan_chain_ends \
      "chain $chain ends on [$last getName]"
  }
  if {$chain < $pix_chains} {
    lappend lengths $length
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict [expr {$shortest > 0 && 100.0 * ($longest - $shortest) / $shortest <= $::env(SCAN_BALANCE_PCT)}] scan_balance \
  "chains 0 to [expr {$pix_chains - 1}] hold $shortest to $longest flops (within $::env(SCAN_BALANCE_PCT)%)"
set spares_on_chain [lmap name $spare_flops { expr {[dict exists $on_chain $name] ? $name : [continue]} }]
verdict [expr {[dict size $on_chain] - [llength $spares_on_chain] == [llength $flops]}] scan_chains \
  "[expr {[dict size $on_chain] - [llength $spares_on_chain]}] of [llength $flops] scan flops on a chain"
verdict [expr {![llength $spares_on_chain]}] spare_scan [format "%d of %d spare flops on a chain%s" \
  [llength $spares_on_chain] [llength $spare_flops] \
  [expr {[llength $spares_on_chain] ? " ([lindex $spares_on_chain 0])" : ""}]]

puts [expr {$failures ? "CHECK FAIL: $failures items" : "CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
