# Figures of a stage: setup slack by path group at the slow corner, utilization, cell count and Vt mix

estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set figures [open $::env(STAGE_DIR)/figures.txt w]

# Worst and total negative slack by path group (clock, or 'path delay' for the bounded crossings)
set worst [dict create pix_clk 1e30 hclk 1e30 {path delay} 1e30]
set total [dict create pix_clk 0.0 hclk 0.0 {path delay} 0.0]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6] {
  set group [$path_end path_group_name]
  set slack [expr {[$path_end slack] * 1e12}]
  if {![dict exists $worst $group]} {
    error "report_stage: unexpected path group '$group'"
  }
  if {$slack < [dict get $worst $group]} {
    dict set worst $group $slack
  }
  if {$slack < 0} {
    dict set total $group [expr {[dict get $total $group] + $slack}]
  }
}
dict for {group slack} $worst {
  set name [string map {{ } _} $group]
  if {$slack > 1e29} {
    error "report_stage: no path in group '$group'"
  }
  puts $figures [format "wns_%s_ps %.1f" $name [expr {min(0.0, $slack)}]]
  puts $figures [format "worst_slack_%s_ps %.1f" $name $slack]
  puts $figures [format "tns_%s_ps %.1f" $name [dict get $total $group]]
}

# Area, utilization and Vt mix
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set used_area 0.0
set cells 0
set vt_count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
    dict incr vt_count $vt
  }
}
set synth_area [[odb::dbDoubleProperty_find $block synth_area_um2] getValue]
puts $figures [format "core_area_um2 %.1f" $core_area]
puts $figures [format "start_utilization_pct %.2f" [expr {100 * $synth_area / $core_area}]]
puts $figures [format "utilization_pct %.2f" [expr {100 * $used_area / $core_area}]]
puts $figures "placed_cells $cells"
dict for {vt count} $vt_count {
  puts $figures [format "vt_%s_pct %.1f" $vt [expr {100.0 * $count / $cells}]]
}
close $figures
puts [exec cat $::env(STAGE_DIR)/figures.txt]

# The SLVT share is held to its bound
set slvt_pct [expr {100.0 * [dict get $vt_count SL] / $cells}]
if {$slvt_pct > $::env(SLVT_MAX_PCT)} {
  error [format "report_stage: SLVT share %.1f%% is over %s%%" $slvt_pct $::env(SLVT_MAX_PCT)]
}
