# Libraries, cells and register policy shared by every synthesis of the project
set_thread_count $env(NUM_CORES)

# Slow-corner libraries of the flow, LVT first; the SRAM comes last since the first file sets the units
foreach lib $env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_lef $env(TECH_LEF)
flow_source $env(PLATFORM_DIR)/setRC.tcl

# Cells
# DFFHQx4 has no scan twin, and scan flops come in by the later swap. Flops stay LVT.
set_dont_use [concat $env(DONT_USE_CELLS) {SDF* DFFHQx4_* DFFHQN*_R DFFHQN*_SL}]
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# Registers pair by name with the RTL for the equivalence and sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
