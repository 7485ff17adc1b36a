# Stages of the worst paths of one mode and corner on extracted parasitics, for scripts/timing_tables.py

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

# Worst paths of every group, one per endpoint, with the input pins so that wire and cell delays stand apart
set report $::env(REPORT_DIR)/$::env(PATH_DELAY)_$::env(CORNER).rpt
report_checks -path_delay $::env(PATH_DELAY) -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 \
  -sort_by_slack -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 4 > $report

# Clocks at the clock pins of the SRAMs and clock gates, which the sign-off report does not map to a clock
set out [open $::env(REPORT_DIR)/clocks_$::env(CORNER).tsv w]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master ne $::env(SRAM_MASTER) && ![string match ICG* $master]} continue
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "input"} continue
    foreach clock [get_property $pin clocks] {
      puts $out "[get_full_name $pin]\t[get_name $clock]"
    }
  }
}
close $out
puts "worst_paths: wrote $report"
