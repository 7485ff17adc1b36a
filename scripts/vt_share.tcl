# Share of each Vt among the standard cells of a database, taps and fill left out; exits 1 above SLVT_MAX_PCT

read_db $::env(INPUT_DB)
source scripts/spare_util.tcl
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set counts [dict create L 0 R 0 SL 0]
set cells 0

# Spare cells are counted apart, so that the design's own share reads as before they were added.
set spare_counts [dict create L 0 R 0 SL 0]
set spares 0
set spare_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt] || ![dict exists $counts $vt]} {
    puts "FAIL vt_share  $master has no Vt that the check knows"
    exit 1
  }
  if {[spare_apart [$inst getName]]} {
    dict incr spare_counts $vt
    incr spares
    set spare_area [expr {$spare_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    continue
  }
  dict incr counts $vt
  incr cells
}
if {!$cells} {
  puts "FAIL vt_share  no standard cell in $::env(INPUT_DB)"
  exit 1
}
dict for {vt count} $counts {
  puts [format "     vt_share  %-2s %6d cells, %.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
puts [format "     vt_share  spare cells apart: %d cells, %.2f um2 (L %d, R %d, SL %d)" $spares $spare_area \
  {*}[dict values $spare_counts]]
set with_spares [expr {100.0 * ([dict get $counts SL] + [dict get $spare_counts SL]) / ($cells + $spares)}]
puts [format "     vt_share  SLVT %.1f%% of %d cells with the spare cells" $with_spares [expr {$cells + $spares}]]
set share [expr {100.0 * [dict get $counts SL] / $cells}]
set ok [expr {$share <= $::env(SLVT_MAX_PCT)}]
puts [format "%-4s vt_share  SLVT %.1f%% of %d design cells (at most %s%%)" [expr {$ok ? "ok" : "FAIL"}] $share $cells \
  $::env(SLVT_MAX_PCT)]
exit [expr {$ok ? 0 : 1}]
