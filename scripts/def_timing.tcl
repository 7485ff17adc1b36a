# Timing session on the final DEF and its extracted parasitics, in one mode and at one corner

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
# OpenROAD cannot read the layout tool's database schema, so the session reads the final DEF.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(INPUT_DEF)
read_spef $::env(SPEF_FILE)

# The port budgets in the mode SDC count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ns -capacitance fF
