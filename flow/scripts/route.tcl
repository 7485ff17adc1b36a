# Detailed route, antenna check, fillers, and timing at both corners on extracted parasitics

source flow/scripts/load.tcl
source flow/scripts/corner_slacks.tcl
define_corners
load_stage $::env(INPUT_DB)
time_built_tree
set block [ord::get_db_block]

# Detailed route
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
set antennas [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]

# Fillers in every gap of the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(STAGE_DIR)/route.odb
write_def $::env(STAGE_DIR)/route.def
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(STAGE_DIR)/sardana_glm.v

# Timing on extracted parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/sardana_glm.spef
read_spef $::env(STAGE_DIR)/sardana_glm.spef
write_path_reports

# Figures
set violations [route_violations]
set figures [open $::env(STAGE_DIR)/figures.txt w]
puts $figures "route_violations $violations"
puts $figures "antenna_violations $antennas"
write_corner_slacks $figures
close $figures
puts [exec cat $::env(STAGE_DIR)/figures.txt]
if {$violations > 0} {
  error "route: $violations violations left after detailed routing"
}
