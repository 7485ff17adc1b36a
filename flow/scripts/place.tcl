# Placement: global placement, scan stitching, repair and detailed placement

source flow/scripts/load.tcl
load_stage $::env(INPUT_DB)

# The big groups' clock gates stand at the root of the tree, where the edge comes about PLACE_ROOT_GATE_AHEAD ps
# before it reaches the registers. The ideal clocks of placement are told so, so that their enables are placed and
# repaired for it before the tree.
source flow/scripts/root_gates.tcl
if {$::env(PLACE_ROOT_GATE_AHEAD) > 0 && $::env(CTS_ROOT_GATE_MIN_SINKS) > 0} {
  set ahead_gates [root_gates [ord::get_db_block]]
  foreach gate $ahead_gates {
    set_clock_latency -clock pix_clk [expr {-$::env(PLACE_ROOT_GATE_AHEAD)}] [get_pins [lindex $gate 0]/CLK]
  }
  puts "place: [llength $ahead_gates] root clock gates clocked $::env(PLACE_ROOT_GATE_AHEAD) ps ahead"
}
source flow/scripts/solver_regions.tcl

# First global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# Regions off once the units stand in their places
# Cells outside the groups are kept out of every box, by the detailed placer as well: the read multiplexers that
# serve all three contexts, and later the port and clock buffers. The incremental placement and the later stages
# move them beside their loads, and the units keep the places that the regions gave them.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

source flow/scripts/scan_stitch.tcl
source flow/scripts/spares.tcl
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# Port buffers, electrical repair and a first setup repair
# The setup repair runs on placement wires so that long wires out of the SRAM read data get sized before the tree.
# It works on the failing paths alone, to the flow's setup margin (doc/floorplan.rst, Repair plan).
source flow/scripts/repair_count.tcl
set repairs [open $::env(STAGE_DIR)/repairs.txt w]
buffer_ports
estimate_parasitics -placement
set before [repair_snapshot]
repair_design
repair_report place_design $before $repairs
set before [repair_snapshot]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::env(REPAIR_SETUP_ARGS)
repair_report place_setup $before $repairs
close $repairs

detailed_placement
optimize_mirroring
check_placement
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
check_constraints
write_db $::env(STAGE_DIR)/place.odb
write_def $::env(STAGE_DIR)/place.def
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(STAGE_DIR)/sardana_glm.v

source flow/scripts/report_stage.tcl
