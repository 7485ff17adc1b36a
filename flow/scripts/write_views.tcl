# Block abstract, or the timing model of one corner, from the final database

set_thread_count $::env(NUM_CORES)
set view $::env(VIEW)

if {$view eq "abstract"} {
  read_db $::env(INPUT_DB)
  write_abstract_lef $::env(STAGE_DIR)/sardana_glm.lef
} else {
  # One corner a session, since with several loaded the fast model takes the slow clock-to-output.
  # The extraction gives one RC set, which serves every corner.
  foreach lib $::env([string toupper $view]_LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(INPUT_DB)
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF_FILE)
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name sardana_glm_$view -cell_name sardana_glm $::env(STAGE_DIR)/sardana_glm_$view.lib
}
