# SRAM slices: slice i holds SRAM i of bank 0 above SRAM i of bank 1. From west to east: the front-end region,
# slice 0 with its pins west, slice 1 mirrored with its pins east, the channel, and slice 2 with its pins west.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid $::env(FLOORPLAN_GRID)
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# SRAMs found by master; bank and index from the instance name
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
  if {![regexp {bank([01])\D*sram([0-2])} [$inst getName] -> bank index]} {
    error "macro_place: [$inst getName] names no bank and SRAM index"
  }
  dict set srams $index $bank $inst
}
if {[dict size $srams] != 3} {
  error "macro_place: expected three slices of SRAMs, found [dict keys $srams]"
}
set master [[dict get $srams 0 0] getMaster]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]

# Columns on the site grid
# Slices 0 and 1 stand back to back with MACRO_BACK_GAP between them, since the SRAM's obstructions on M1 to M4
# reach its edges and break the spacing rules where two macros abut.
proc snap_up {value step} {
  expr {$step * ceil($value / $step - 1e-9)}
}
set slice_x(0) [expr {$core_x + $::env(MACRO_WEST_REGION)}]
set slice_x(1) [expr {$core_x + [snap_up [expr {$slice_x(0) + $sram_width + $::env(MACRO_BACK_GAP) - $core_x}] $site_width]}]
set slice_x(2) [expr {$core_x + [snap_up [expr {$slice_x(1) + $sram_width + $::env(MACRO_CHANNEL) - $core_x}] $site_width]}]
set slice_orient(0) R0
set slice_orient(1) MY
set slice_orient(2) R0

# Rows of the pair on the floorplan grid, where the SRAM pins fall on M4 tracks; the pair is centred
set pair_step [snap_up $sram_height $grid]
set pair_height [expr {$pair_step + $sram_height}]
set bank1_y [expr {$core_y + $grid * round(($core_height - $pair_height) / 2 / $grid)}]
set bank0_y [expr {$bank1_y + $pair_step}]

foreach index {0 1 2} {
  foreach bank {0 1} y [list $bank0_y $bank1_y] {
    set inst [dict get $srams $index $bank]
    place_macro -macro_name [$inst getName] -location [list $slice_x($index) $y] \
      -orientation $slice_orient($index) -exact
    $inst setPlacementStatus FIRM
    puts [format "macro_place: %s slice %d bank %d at %.3f %.3f %s" \
      [$inst getName] $index $bank $slice_x($index) $y $slice_orient($index)]
  }
}
