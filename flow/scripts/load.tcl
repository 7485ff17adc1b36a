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
