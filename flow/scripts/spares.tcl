# Spare cell groups and the version pairs, placed after the first global placement, then locked for the rest of the
# flow. A group's cells stand in two rows: SPARE_ROW_BOTTOM in the lower row and SPARE_ROW_TOP in the upper one.
# Every input is tied to the group's own tie cells and no output is connected. Gates and tie cells are dont_touch;
# flops and the clock gate are only locked, since a dont_touch flop stops the tree builder.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Group layout
proc parse_row {text} {
  lmap item $text { split $item : }
}
set group_rows [list [parse_row $::env(SPARE_ROW_BOTTOM)] [parse_row $::env(SPARE_ROW_TOP)]]
set group_width 0
foreach cells $group_rows {
  set width 0
  foreach cell $cells {
    set master [$db findMaster [lindex $cell 1]]
    if {$master eq "NULL"} {
      error "spares: no master [lindex $cell 1]"
    }
    incr width [$master getWidth]
  }
  set group_width [expr {max($group_width, $width)}]
}

# Row segments by height, and what is fixed in them
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set occupied [dict create]
proc occupy {y x0 x1} {
  dict lappend ::occupied $y [list $x0 $x1]
}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    occupy $y [$box xMin] [$box xMax]
  }
}

# A span is free where a segment holds it and nothing fixed overlaps it
proc span_free {y x0 x1} {
  if {![dict exists $::segments $y]} {
    return 0
  }
  set inside 0
  foreach segment [dict get $::segments $y] {
    if {$x0 >= [lindex $segment 0] && $x1 <= [lindex $segment 1]} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $::occupied $y]} {
    foreach span [dict get $::occupied $y] {
      if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
        return 0
      }
    }
  }
  return 1
}

# Nearest free place for a footprint of the given rows and width, lower left corner, searched outward from a point
proc find_place {x y rows width} {
  set core [$::block getCoreArea]
  set reach [expr {round($::env(SPARE_SEARCH_REACH) * $::dbu)}]
  set row0 [expr {[$core yMin] + $::row_height * round(double($y - [$core yMin]) / $::row_height - $rows / 2.0)}]
  set x0 [expr {[$core xMin] + $::site_width * round(double($x - $width / 2 - [$core xMin]) / $::site_width)}]
  set best ""
  set best_cost 0
  for {set dy 0} {$dy <= $reach} {incr dy $::row_height} {
    foreach ry [lsort -unique [list [expr {$row0 - $dy}] [expr {$row0 + $dy}]]] {
      if {$best ne "" && $dy >= $best_cost} {
        return $best
      }
      for {set dx 0} {$dx <= $reach} {incr dx $::site_width} {
        if {$best ne "" && $dx + $dy >= $best_cost} break
        foreach rx [lsort -unique [list [expr {$x0 - $dx}] [expr {$x0 + $dx}]]] {
          set free 1
          for {set k 0} {$k < $rows} {incr k} {
            if {![span_free [expr {$ry + $k * $::row_height}] $rx [expr {$rx + $width}]]} {
              set free 0
              break
            }
          }
          if {$free} {
            set best [list $rx $ry]
            set best_cost [expr {$dx + $dy}]
            break
          }
        }
      }
    }
  }
  return $best
}

proc row_orient {y} {
  lindex [lindex [dict get $::segments $y] 0] 2
}

# Places a row of cells from its left end, each in its row's orientation, and locks them
proc place_cells {insts x y} {
  foreach inst $insts {
    $inst setOrient [row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    set width [[$inst getMaster] getWidth]
    occupy $y $x [expr {$x + $width}]
    incr x $width
  }
}

set record [open $::env(STAGE_DIR)/spares.tsv w]
puts $record "dbu\t$dbu"

# Version pairs, side by side where placement put the cell that carries the bit
for {set bit 0} {$bit < 8} {incr bit} {
  set high [$block findInst "u_ahb_regs.g_version\[$bit\].u_pair.u_tie_high"]
  set low [$block findInst "u_ahb_regs.g_version\[$bit\].u_pair.u_tie_low"]
  if {$high eq "NULL" || $low eq "NULL"} {
    error "spares: version pair $bit is missing"
  }
  set anchor [expr {[llength [[[$high findITerm H] getNet] getITerms]] > 1 ? $high : $low}]
  set box [$anchor getBBox]
  set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
  set place [find_place [$box xCenter] [$box yCenter] 1 $width]
  if {$place eq ""} {
    error "spares: no place for version pair $bit"
  }
  place_cells [list $high $low] {*}$place
  foreach inst [list $high $low] {
    puts $record [join [list version [$inst getName] [[$inst getMaster] getName] version$bit \
      {*}[$inst getLocation] [$inst getOrient]] \t]
  }
}

# Coverage samples along the rows, every SPARE_SAMPLE_STEP
set step [expr {round($::env(SPARE_SAMPLE_STEP) * $dbu)}]
set samples {}
set last_y ""
set row_ys [lsort -integer [dict keys $segments]]
foreach y $row_ys {
  if {$last_y ne "" && $y - $last_y < $step && $y != [lindex $row_ys end]} continue
  set last_y $y
  foreach segment [dict get $segments $y] {
    lassign $segment x0 x1
    for {set x $x0} {$x < $x1} {incr x $step} {
      lappend samples [list $x [expr {$y + $row_height / 2}]]
    }
    lappend samples [list $x1 [expr {$y + $row_height / 2}]]
  }
}

# Register positions after global placement
set registers {}
set hclk_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match SDFH* [$master getName]] && ![string match DFF* [$master getName]]} continue
  set box [$inst getBBox]
  lappend registers [list [$box xCenter] [$box yCenter]]
  if {[string match u_ahb_regs.* [$inst getName]]} {
    lappend hclk_registers [list [$box xCenter] [$box yCenter]]
  }
}

proc centroid {points} {
  set sx 0
  set sy 0
  foreach point $points {
    incr sx [lindex $point 0]
    incr sy [lindex $point 1]
  }
  list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]
}

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# Targets: groups of the hclk register block first, one in each half of its registers from west to east
set targets {}
set by_x [lsort -integer -index 0 $hclk_registers]
set half [expr {[llength $by_x] / 2}]
foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] {
  lappend targets [list registers {*}[centroid $part]]
}

# Then a triangular grid over the core, whose points in a macro or its halo are left out
set core [$block getCoreArea]
set pitch_x [expr {round($::env(SPARE_PITCH) * $dbu)}]
set pitch_y [expr {round($::env(SPARE_PITCH) * sqrt(3) / 2 * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch_x))}]
set lines [expr {int(ceil(double([$core dy]) / $pitch_y))}]
set start_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch_x) / 2}]
set start_y [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch_y) / 2}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc in_macro {x y} {
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$start_x + $column * $pitch_x + ($line % 2 ? $pitch_x / 4 : -$pitch_x / 4)}]
    set y [expr {$start_y + $line * $pitch_y}]
    if {$x < [$core xMin] || $x > [$core xMax] || [in_macro $x $y]} continue
    lappend targets [list grid $x $y]
  }
}

# Then groups where a sample is still too far from one
set radius [expr {$::env(SPARE_COVER_RADIUS) * $dbu}]
proc uncovered {samples targets radius} {
  set left {}
  foreach sample $samples {
    set covered 0
    foreach target $targets {
      if {[distance $sample [lrange $target 1 2]] <= $radius} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend left $sample
    }
  }
  return $left
}
set left [uncovered $samples $targets $radius]
while {[llength $left] > 0} {
  # The group goes where it covers most of what is left, among the samples near the first one left
  set first [lindex $left 0]
  set best ""
  set best_count -1
  foreach candidate $samples {
    if {[distance $candidate $first] > $radius} continue
    set count 0
    foreach sample $left {
      if {[distance $candidate $sample] <= $radius} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $candidate
      set best_count $count
    }
  }
  lappend targets [list grid {*}$best]
  set left [uncovered $left [list [list grid {*}$best]] $radius]
}

# Then a second group beside each group whose share of registers is well above the mean
set shares [dict create]
foreach register $registers {
  set nearest 0
  set nearest_distance Inf
  set index 0
  foreach target $targets {
    set d [distance $register [lrange $target 1 2]]
    if {$d < $nearest_distance} {
      set nearest $index
      set nearest_distance $d
    }
    incr index
  }
  dict lappend shares $nearest $register
}
set mean [expr {double([llength $registers]) / [llength $targets]}]
set dense {}
dict for {index points} $shares {
  if {[llength $points] > $::env(SPARE_DENSE_RATIO) * $mean} {
    lappend dense [list [llength $points] {*}[centroid $points]]
  }
}
foreach item [lsort -integer -decreasing -index 0 $dense] {
  if {[llength $targets] >= $::env(SPARE_MAX_GROUPS)} break
  lappend targets [list dense {*}[lrange $item 1 2]]
}
if {[llength $targets] > $::env(SPARE_MAX_GROUPS)} {
  error "spares: [llength $targets] groups needed, more than SPARE_MAX_GROUPS $::env(SPARE_MAX_GROUPS)"
}

# Groups: cells, tie nets and places
proc tie_side {kind} {
  if {[regexp {^(inv|nand|aoi)} $kind]} {
    return high
  }
  return low
}
set index 0
set counts [dict create]
foreach target $targets {
  lassign $target kind x y
  set group [format g%03d $index]
  incr index
  dict incr counts $kind
  set place [find_place $x $y 2 $group_width]
  if {$place eq ""} {
    error "spares: no place for group $group near [expr {$x / $dbu}] [expr {$y / $dbu}]"
  }
  lassign $place px py
  set nets [dict create]
  foreach side {low high} {
    dict set nets $side [odb::dbNet_create $block spare_${group}_$side]
  }
  set row_y $py
  set group_insts {}
  foreach cells $group_rows {
    set insts {}
    foreach cell $cells {
      lassign $cell kind_name master_name
      set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${group}_$kind_name]
      lappend insts $inst
      lappend group_insts $inst
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set pin [$mterm getName]
        if {[$mterm getIoType] eq "INPUT"} {
          $iterm connect [dict get $nets [tie_side $kind_name]]
        } elseif {$kind_name eq "tielo"} {
          $iterm connect [dict get $nets low]
        } elseif {$kind_name eq "tiehi"} {
          $iterm connect [dict get $nets high]
        }
      }
      if {![regexp {^(dff|icg)} $kind_name]} {
        $inst setDoNotTouch 1
      }
    }
    place_cells $insts $px $row_y
    incr row_y $row_height
  }
  foreach side {low high} {
    [dict get $nets $side] setDoNotTouch 1
  }
  set box [[lindex $group_insts 0] getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach inst $group_insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  puts $record [join [list group $group $kind [format %.3f [expr {($x0 + $x1) / 2.0 / $dbu}]] \
    [format %.3f [expr {($y0 + $y1) / 2.0 / $dbu}]]] \t]
  foreach inst $group_insts {
    puts $record [join [list cell [$inst getName] [[$inst getMaster] getName] $group {*}[$inst getLocation] \
      [$inst getOrient]] \t]
  }
}
close $record

# Area against the cells placed so far
set spare_area 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
puts [format "spares: %d groups (%s), %.1f um2 of %.1f um2 of standard cells (%.2f%%), sample radius %.1f um" \
  [llength $targets] [join [lmap {kind count} $counts { list $kind $count }] ", "] $spare_area $cell_area \
  [expr {100 * $spare_area / $cell_area}] $::env(SPARE_COVER_RADIUS)]
