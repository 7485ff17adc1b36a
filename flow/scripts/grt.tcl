# Global route: layers and their adjustments, overflow and congestion, timing at both corners on its parasitics

source flow/scripts/load.tcl
source flow/scripts/corner_slacks.tcl
define_corners
load_stage $::env(INPUT_DB)

time_built_tree
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(GRT_CLOCK_LAYERS)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route, keeping an overflowing result so that its congestion can be read
proc route_overflow {text} {
  set overflow ""
  foreach line [split $text \n] {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
      set overflow $total
    }
  }
  if {$overflow eq ""} {
    error "grt: the router printed no total overflow"
  }
  return $overflow
}
with_output_to_variable text {
  global_route -allow_congestion -verbose -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
    -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
}
puts $text
set overflow [route_overflow $text]
estimate_parasitics -global_routing
set figures [open $::env(STAGE_DIR)/figures.txt w]
puts $figures "overflow_before_repair $overflow"
write_corner_slacks [open $::env(STAGE_DIR)/figures_before_repair.txt w]

# Repair on global-route parasitics, then the changed nets routed again. A small overflow may clear here, since
# the repaired cells are legalized and their nets routed anew.
source flow/scripts/repair_count.tcl
if {$overflow < $::env(GRT_REPAIR_MAX_OVERFLOW)} {
  set repairs [open $::env(STAGE_DIR)/repairs.txt w]
  global_route -start_incremental
  set cells_before [llength [$block getInsts]]
  set before [repair_snapshot]
  repair_design
  repair_report grt_design $before $repairs
  set before [repair_snapshot]
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::env(REPAIR_SETUP_ARGS)
  repair_report grt_setup $before $repairs
  set before [repair_snapshot]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  repair_report grt_hold $before $repairs
  close $repairs
  detailed_placement
  check_placement
  global_connect
  with_output_to_variable text {
    global_route -end_incremental -allow_congestion -verbose \
      -congestion_report_file $::env(STAGE_DIR)/congestion_incremental.rpt
  }
  puts $text
  set overflow [route_overflow $text]

  # The incremental route reroutes only the changed nets and those beside its congestion. What it leaves over gets a
  # whole route of its own with the congestion passes.
  if {$overflow > 0} {
    with_output_to_variable text {
      global_route -allow_congestion -verbose -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
        -congestion_report_file $::env(STAGE_DIR)/congestion_rerouted.rpt
    }
    puts $text
    set overflow [route_overflow $text]
  }
  puts $figures "repair_cells [expr {[llength [$block getInsts]] - $cells_before}]"
  estimate_parasitics -global_routing
}
check_antennas
write_guides $::env(STAGE_DIR)/route.guide
write_db $::env(STAGE_DIR)/grt.odb
write_def $::env(STAGE_DIR)/grt.def
write_path_reports

puts $figures "overflow $overflow"
write_corner_slacks $figures

# Area
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set used_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
  }
}
puts $figures [format "utilization_pct %.2f" [expr {100 * $used_area / $core_area}]]
puts $figures "placed_cells $cells"
close $figures
puts [exec cat $::env(STAGE_DIR)/figures.txt]

# Detailed routing needs a route without overflow
if {$overflow > 0} {
  error "grt: global route overflows by $overflow"
}
