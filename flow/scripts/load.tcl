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

# So does an untimed endpoint, an unclocked register or a loop. The spare flops have their clock pins tied low and
# are the only registers that may stand without a clock.
proc check_constraints {} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
  set spares 0
  set other {}
  foreach line [split $text \n] {
    if {[regexp {^\s*spare_g\d+_dff\d+/CLK\s*$} $line]} {
      incr spares
    } elseif {![regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $line] && [string trim $line] ne ""} {
      lappend other $line
    }
  }
  if {[llength $other]} {
    puts [join $other \n]
  }
  if {$spares > 0} {
    puts "check_constraints: $spares spare flop clock pins tied low"
  }
  if {[llength $other] > 0} {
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

# Late rising-edge arrival at a pin in one scene, in ps
proc rise_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  return $late
}

proc mean_arrival {pins scene} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [rise_arrival $pin $scene]}]
  }
  expr {$total / [llength $pins]}
}

# Clock pins of the registers that launch into an SRAM's inputs
proc launch_clock_pins {sram} {
  set name [$sram getName]
  set found [dict create]
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach start [get_fanin -to [get_pins $name/[[$iterm getMTerm] getName]] -flat -startpoints_only] {
      if {[get_property $start is_port]} continue
      set clock_pin [get_pins -quiet [get_full_name [$start instance]]/CLK]
      if {$clock_pin ne ""} {
        dict set found [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return [dict values $found]
}

# Worst paths at each corner, and the detailed router's violations in its report
proc write_path_reports {} {
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    > $::env(STAGE_DIR)/setup_paths.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    > $::env(STAGE_DIR)/hold_paths.rpt
}

proc route_violations {} {
  set violations 0
  if {[file exists $::env(STAGE_DIR)/route_drc.rpt]} {
    set report [open $::env(STAGE_DIR)/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
  }
  return $violations
}
