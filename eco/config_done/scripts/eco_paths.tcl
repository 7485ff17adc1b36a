# Worst paths through the ECO's logic at one corner, on the sign-off run's parasitics of the ECO's final DEF

source scripts/def_timing.tcl

# The new cells and flops, and every endpoint that they reach
set new_cells [get_cells $::env(ECO_CELLS)]
if {![llength $new_cells]} {
  error "eco_paths: no cell matches $::env(ECO_CELLS)"
}
set outputs [get_pins -of_objects $new_cells -filter "direction == output"]
set report $::env(REPORT_DIR)/eco_paths_$::env(CORNER).rpt
report_checks -path_delay $::env(PATH_DELAY) -through $outputs -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -fields {input_pin slew cap} -digits 4 > $report
with_output_to_variable worst {
  report_worst_slack -$::env(PATH_DELAY) -digits 4
}
puts "eco_paths: [llength $new_cells] cells, [llength $outputs] outputs, design $worst"
puts "eco_paths: wrote $report"
