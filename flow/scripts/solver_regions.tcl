# Solver regions for the first global placement, sized from the units' cell areas and the core's outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid $::env(FLOORPLAN_GRID)
set gap $::env(SOLVER_REGION_GAP)
set density $::env(SOLVER_REGION_DENSITY)
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Units by instance name
# Synthesis names only registers, clock gates and macros. An unnamed cell joins a region when the registers,
# macros and ports that its outputs reach through other unnamed cells all belong to that region's unit.
proc unit_of_name {name} {
  if {[regexp {^u_solver\.g_context\\?\[(\d+)\\?\]\.} $name -> index]} {
    return context$index
  }
  if {[string match u_coef_out.* $name]} {
    return output
  }
  if {[string match u_solver.* $name]} {
    return queue
  }
  if {[regexp {^_\d+_(_\d+)?$} $name]} {
    return ""
  }
  return other
}

set region_units {context0 context1 context2 output}
set unit_names [concat $region_units queue other]
set unit_bits [dict create]
foreach unit $unit_names {
  dict set unit_bits $unit [expr {1 << [lsearch $unit_names $unit]}]
}
foreach inst [$block getInsts] {
  set named_unit($inst) [unit_of_name [$inst getName]]
}

# Units that a cell's outputs reach, as a bit mask
proc reach {inst} {
  if {[info exists ::reach_mask($inst)]} {
    return $::reach_mask($inst)
  }
  set mask 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[$load getMTerm] getName] in {SI SE}} continue
      set other [$load getInst]
      if {$::named_unit($other) ne ""} {
        set mask [expr {$mask | [dict get $::unit_bits $::named_unit($other)]}]
      } else {
        set mask [expr {$mask | [reach $other]}]
      }
    }
    if {[llength [$net getBTerms]]} {
      set mask [expr {$mask | [dict get $::unit_bits other]}]
    }
  }
  set ::reach_mask($inst) $mask
}
interp recursionlimit {} 200000

set members [dict create]
set area [dict create]
foreach unit $unit_names {
  dict set members $unit {}
  dict set area $unit 0.0
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set unit $named_unit($inst)
  if {$unit eq ""} {
    set mask [reach $inst]
    foreach candidate $unit_names {
      if {$mask == [dict get $unit_bits $candidate]} {
        set unit $candidate
      }
    }
  }
  if {$unit eq ""} continue
  set master [$inst getMaster]
  dict lappend members $unit $inst
  dict set area $unit [expr {[dict get $area $unit] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Slice 2, the easternmost SRAM column, and its keep-out
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
  set box [$inst getBBox]
  lappend sram_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
}
set slice_x0 [tcl::mathfunc::max {*}[lmap box $sram_boxes { lindex $box 0 }]]
set slice_boxes [lsearch -all -inline -real -index 0 $sram_boxes $slice_x0]
set slice_x1 [tcl::mathfunc::max {*}[lmap box $slice_boxes { lindex $box 2 }]]
set slice_y0 [tcl::mathfunc::min {*}[lmap box $slice_boxes { lindex $box 1 }]]
set slice_y1 [tcl::mathfunc::max {*}[lmap box $slice_boxes { lindex $box 3 }]]

# Columns from east to west: a free edge for the port buffers, the output, a channel for the solver's own logic
# (the window queue and the result register), the contexts, and a free channel beside slice 2 for the buffers
# on the window values. Widths are whole grid steps.
proc grid_length {length} {
  expr {$::grid * ceil($length / $::grid - 1e-9)}
}
set height [expr {$core_y1 - $core_y0 - 2 * $gap}]
set output_x1 [expr {$core_x1 - $gap}]
set output_x0 [expr {$output_x1 - [grid_length [expr {[dict get $area output] / ($density * $height)}]]}]
set context_x1 [expr {$output_x0 - [grid_length [expr {[dict get $area queue] / ($density * $height)}]]}]
set middle_x0 [expr {$core_x0 + [grid_length [expr {$slice_x1 + $::env(MACRO_ROWS_HALO_X) - $core_x0}]] + $gap}]
set strip_x0 $slice_x0

# Zones of the context bands from north to south: the strip over slice 2, slice 2's height, the strip under it
set top [expr {$core_y1 - $gap}]
set bottom [expr {$core_y0 + $gap}]
set over_y0 [expr {$slice_y1 + $::env(MACRO_ROWS_HALO_Y)}]
set under_y1 [expr {$slice_y0 - $::env(MACRO_ROWS_HALO_Y)}]
set zones [list [list $over_y0 $top $strip_x0] [list $under_y1 $over_y0 $middle_x0] [list $bottom $under_y1 $strip_x0]]
set free_area 0.0
foreach zone $zones {
  lassign $zone y0 y1 x0
  set free_area [expr {$free_area + ($y1 - $y0) * ($context_x1 - $x0)}]
}

# Height below the top edge at which the bands above hold the given area
proc band_edge {need} {
  foreach zone $::zones {
    lassign $zone y0 y1 x0
    set zone_area [expr {($y1 - $y0) * ($::context_x1 - $x0)}]
    if {$need <= $zone_area} {
      return [expr {$y1 - $need / ($::context_x1 - $x0)}]
    }
    set need [expr {$need - $zone_area}]
  }
  return $::bottom
}

# Each context takes its share of the free area by its cell area, with band edges on rows
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set context_area [expr {[dict get $area context0] + [dict get $area context1] + [dict get $area context2]}]
set context_density [expr {$context_area / $free_area}]
if {$context_density > $density} {
  error [format "solver_regions: the contexts' %.0f um2 need %.0f um2 at %.2f, and the east region holds %.0f um2" \
    $context_area [expr {$context_area / $density}] $density $free_area]
}
set boxes [dict create]
set band_y1 $top
set taken 0.0
foreach unit {context0 context1 context2} {
  set taken [expr {$taken + [dict get $area $unit] / $context_density}]
  set band_y0 [expr {$unit eq "context2" ? $bottom : $core_y0 + $row_height * round(([band_edge $taken] - $core_y0) / $row_height)}]
  foreach zone $zones {
    lassign $zone y0 y1 x0
    set box_y0 [expr {max($y0, $band_y0)}]
    set box_y1 [expr {min($y1, $band_y1)}]
    if {$box_y1 > $box_y0} {
      dict lappend boxes $unit [list $x0 $box_y0 $context_x1 $box_y1]
    }
  }
  set band_y1 $band_y0
}
dict set boxes output [list [list $output_x0 $bottom $output_x1 $top]]

# Regions, each with a group of its cells; the boxes also go to solver_regions.txt, one line each (name and
# corners in um), for the placement picture
set boxes_file [open $::env(STAGE_DIR)/solver_regions.txt w]
dict for {unit unit_boxes} $boxes {
  set region [odb::dbRegion_create $block $unit]
  set box_area 0.0
  foreach box $unit_boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set box_area [expr {$box_area + ($x1 - $x0) * ($y1 - $y0)}]
    puts $boxes_file [format "%s %.3f %.3f %.3f %.3f" $unit $x0 $y0 $x1 $y1]
  }
  set group [odb::dbGroup_create $region $unit]
  foreach inst [dict get $members $unit] {
    $group addInst $inst
  }
  puts [format "solver_regions: %-8s %6d cells, %7.1f um2 in %7.1f um2, density %.3f" $unit \
    [llength [dict get $members $unit]] [dict get $area $unit] $box_area [expr {[dict get $area $unit] / $box_area}]]
}
close $boxes_file
foreach unit {queue other} {
  puts [format "solver_regions: %-8s %6d cells, %7.1f um2 in no region" $unit [llength [dict get $members $unit]] \
    [dict get $area $unit]]
}
