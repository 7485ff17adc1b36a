# Stages of the worst paths of one mode and corner on extracted parasitics, for scripts/timing_tables.py

source scripts/def_timing.tcl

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
