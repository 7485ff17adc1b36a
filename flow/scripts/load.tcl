# Timing views and the steps that every stage repeats

set_thread_count $::env(NUM_CORES)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}

# A constraint that names nothing stops the flow.
proc read_constraints {} {
  with_output_to_variable text { read_sdc $::env(SDC_FILE) }
  puts -nonewline $text
  if {[regexp -nocase {warning} $text]} {
    error "read_constraints: $::env(SDC_FILE) names objects that the design lacks"
  }
}

# So does an untimed endpoint, an unclocked register or a loop.
proc check_constraints {} {
  with_output_to_variable text { check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks }
  puts -nonewline $text
  if {$text ne ""} {
    error "check_constraints: the design is not fully constrained"
  }
}

proc load_stage {db_file} {
  read_db $db_file
  read_constraints
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# Both corners: the fast libraries beside the slow ones, then a scene for each
proc define_corners {} {
  foreach lib $::env(FAST_LIB_FILES) {
    if {$lib ni $::env(SLOW_LIB_FILES)} {
      read_liberty $lib
    }
  }
  define_scene slow -liberty $::env(SLOW_LIB_FILES)
  define_scene fast -liberty $::env(FAST_LIB_FILES)
}

# Port budgets against the built tree
# A first timing update goes ahead, so that the fast library's notes on arcs that the slow cells lack (STA-1122)
# come out here and not inside the constraint check.
proc time_built_tree {} {
  report_worst_slack -max
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}
