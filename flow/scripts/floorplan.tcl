# Floorplan: outline, macros, pins, taps, power grid and the scan flop swap

source flow/scripts/load.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Synthesized cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set synth_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Spare groups, at most SPARE_MAX_GROUPS, count into the starting utilization
set spare_area 0.0
foreach item [concat $::env(SPARE_ROW_BOTTOM) $::env(SPARE_ROW_TOP)] {
  set master [[ord::get_db] findMaster [lindex [split $item :] 1]]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set spare_area [expr {$spare_area * $::env(SPARE_MAX_GROUPS)}]

# Core at the starting utilization and aspect ratio, on the floorplan grid
set grid $::env(FLOORPLAN_GRID)
set core_area [expr {($synth_area + $spare_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set core_width [expr {$grid * round(sqrt($core_area * $::env(CORE_ASPECT_RATIO)) / $grid)}]
set core_height [expr {$grid * round($core_width / $::env(CORE_ASPECT_RATIO) / $grid)}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: synthesized area %.1f um2, spares up to %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, %.2f%% used at start" \
  $synth_area $spare_area $core_width $core_height $die_width $die_height \
  [expr {100 * ($synth_area + $spare_area) / ($core_width * $core_height)}]]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
odb::dbDoubleProperty_create $block synth_area_um2 $synth_area
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Version pairs keep their tie cells and nets, since metal alone must be able to move a bit between them
foreach inst [get_cells -hierarchical *g_version*u_pair*] {
  set_dont_touch $inst
  foreach pin [get_pins -of_objects $inst] {
    set_dont_touch [get_nets -of_objects $pin]
  }
}

# Tie cells, one for each load
repair_tie_fanout

source flow/scripts/macro_place.tcl
source flow/scripts/pin_place.tcl

# Taps, with rows cut around the macros
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

check_constraints
source flow/scripts/scan_swap.tcl
source flow/scripts/pdn.tcl
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

report_design_area
write_db $::env(STAGE_DIR)/floorplan.odb
