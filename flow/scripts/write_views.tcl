# Hand-off views from the final database: abstract, routed netlist, a mode's standalone SDC, or one corner's model

set_thread_count $::env(NUM_CORES)
set view $::env(VIEW)

proc read_corner {corner} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
}

if {$view eq "abstract"} {
  read_db $::env(INPUT_DB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set lef $::env(STAGE_DIR)/sardana_glm.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # The writer blocks M8 and M9 over the whole die and adds the implant layers. We keep the die blocked on M1 to
  # M7 only and block just the straps on M8 and M9, so that the chip's own grid can cross the block between them.
  set obstructions "  OBS\n"
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    append obstructions [format "    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;\n" $layer \
      [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
  }
  foreach layer {M8 M9} {
    append obstructions "    LAYER $layer ;\n"
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} continue
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
          append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" \
            [expr {double([$box xMin] - [$die xMin]) / $dbu}] [expr {double([$box yMin] - [$die yMin]) / $dbu}] \
            [expr {double([$box xMax] - [$die xMin]) / $dbu}] [expr {double([$box yMax] - [$die yMin]) / $dbu}]]
        }
      }
    }
  }
  append obstructions "  END\n"

  set file [open $lef]
  set text [read $file]
  close $file
  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\nEND sardana_glm" $text]
  if {$start < 0 || $end < 0} {
    error "write_views: no obstruction section in $lef"
  }
  set file [open $lef w]
  puts -nonewline $file "[string range $text 0 $start]$obstructions[string range $text [expr {$end + 7}] end]"
  close $file

} elseif {$view eq "netlist"} {
  # Taps, decaps and fillers stay in, for the chip's LVS and physical checks
  read_db $::env(INPUT_DB)
  write_verilog $::env(STAGE_DIR)/sardana_glm_routed.v

} elseif {$view in {func shift}} {
  # The mode's port budgets count from the registers' mean clock arrival. write_sdc puts that down as a
  # reference pin on the register nearest the mean at the slow corner, so the file calls none of the
  # sign-off procedures.
  source scripts/port_slacks.tcl
  read_corner slow
  read_db $::env(INPUT_DB)
  read_spef $::env(SPEF_FILE)
  set ::clock_tree_built 1
  read_sdc constraints/sardana_glm_$view.sdc
  report_worst_slack -max
  report_worst_slack -min
  set sdc $::env(STAGE_DIR)/sardana_glm_$view.sdc
  write_sdc $sdc.written
  set file [open $sdc.written]
  set text [read $file]
  close $file
  regsub -line -all {^# (generated-by|libraries):.*\n} $text {} text
  set file [open $sdc w]
  puts $file "# Sardana-GLM $view mode for the final layout, written by make views (flow/scripts/write_views.tcl)"
  puts -nonewline $file $text
  close $file
  file delete $sdc.written
  write_port_slacks $::env(SLACKS_FILE)

} else {
  # One corner a session, since with several loaded the fast model takes the slow clock-to-output.
  # The kit's extraction rules hold one RC corner, so the one SPEF serves every corner.
  source scripts/port_slacks.tcl
  read_corner $view
  read_db $::env(INPUT_DB)
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF_FILE)
  report_worst_slack -max
  report_worst_slack -min
  set lib $::env(STAGE_DIR)/sardana_glm_$view.lib
  write_timing_model -library_name sardana_glm_$view -cell_name sardana_glm $lib

  # Port arcs whose worst path meets an SRAM pin
  set on_sram {}
  foreach port [get_ports *] {
    foreach side {max min} {
      foreach path [find_timing_paths [port_flag $port] $port -path_delay $side] {
        foreach point [get_property $path points] {
          if {[get_property [get_property [get_property $point pin] instance] ref_name] eq $::env(SRAM_MASTER)} {
            lappend on_sram "[get_full_name $port] ($side)"
            break
          }
        }
      }
    }
  }
  set note "/*\n  The $::env(SRAM_MASTER) SRAM has a typical timing view only, which this model uses at every corner with\n"
  append note "  a 10% derate, so paths inside the block that start or end at an SRAM are estimates at SS and FF.\n"
  if {[llength $on_sram]} {
    append note "  The worst paths of these port arcs meet an SRAM pin: [join $on_sram {, }].\n*/\n"
  } else {
    append note "  No port arc's worst path meets an SRAM pin.\n*/\n"
  }
  puts "SRAM paths among the port arcs: [llength $on_sram]"

  set file [open $lib]
  set text [read $file]
  close $file
  regsub {\n(library \()} $text "\n$note\\1" text
  set file [open $lib w]
  puts -nonewline $file $text
  close $file
}
