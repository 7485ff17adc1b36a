# Hand-off views against each other, the pin plan and the block's own timing; exits 1 on any miss

source scripts/port_slacks.tcl
set_thread_count $::env(NUM_CORES)
set views $::env(VIEWS_DIR)
set work $::env(CHECK_DIR)
set step $::env(CHECK_STEP)
set failures 0

proc verdict {ok item text} {
  puts [format "%-4s %-16s %s" [expr {$ok ? "ok" : "FAIL"}] $item $text]
  if {!$ok} {
    incr ::failures
  }
}

proc read_text {file_name} {
  set file [open $file_name]
  set text [read $file]
  close $file
  return $text
}

# {bit direction} of a netlist's top module, from its port declarations
proc netlist_ports {file_name} {
  set text [read_text $file_name]
  set end [string first "\n wire " $text]
  if {$end > 0} {
    set text [string range $text 0 $end]
  }
  set ports {}
  foreach {line direction msb lsb name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $text] {
    if {$msb eq ""} {
      dict set ports $name $direction
      continue
    }
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
  return $ports
}

# Differences between two port dictionaries, at most five named
proc compare_ports {item left right label} {
  set missing {}
  dict for {name direction} $left {
    if {![dict exists $right $name] || [dict get $right $name] ne $direction} {
      lappend missing "$name ($direction)"
    }
  }
  dict for {name direction} $right {
    if {![dict exists $left $name]} {
      lappend missing "$name (only in $label)"
    }
  }
  verdict [expr {![llength $missing]}] $item \
    "[dict size $right] ports in $label, [llength $missing] differ[expr {[llength $missing] ? ": [join [lrange $missing 0 4] {, }]" : ""}]"
}

# Slack files as {port,side slack}
proc read_slacks {file_name} {
  set slacks {}
  foreach {port side slack} [read_text $file_name] {
    dict set slacks $port,$side $slack
  }
  return $slacks
}

if {$step eq "static"} {
  # Ports of every view
  set netlist [netlist_ports $views/sardana_glm.v]
  compare_ports ports $netlist [netlist_ports $views/sardana_glm_routed.v] "the routed netlist"
  foreach corner {slow typical fast} {
    set text [read_text $views/sardana_glm_$corner.lib]
    set library {}
    foreach {group name direction} [regexp -all -inline {\mpin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)\s*;} $text] {
      dict set library $name $direction
    }
    compare_ports ports $netlist $library "the $corner model"
    set buses 0
    foreach {group name type} [regexp -all -inline {\mbus\("([^"]+)"\)\s*\{\s*bus_type\s*:\s*(\w+)\s*;} $text] {
      set pattern [string map [list TYPE $type] {type \("TYPE"\) \{[^\}]*bit_from : (\d+);\s*bit_to : (\d+);}]
      if {![regexp $pattern $text -> from to]} {
        verdict 0 buses "the $corner model gives $name no bus type"
        continue
      }
      set width [llength [lsearch -all -glob [dict keys $library] "$name\\\[*"]]
      if {$width != abs($from - $to) + 1 || ![dict exists $netlist "$name\[$from\]"] || ![dict exists $netlist "$name\[$to\]"]} {
        verdict 0 buses "$name is $from to $to in the $corner model with $width pins"
      }
      incr buses
    }
    verdict [expr {$buses > 0}] buses "$buses buses in the $corner model"
  }

  # Abstract: outline, pins by edge and layer, supply pins and obstructions
  read_lef $::env(TECH_LEF)
  read_lef $views/sardana_glm.lef
  set master [[ord::get_db] findMaster sardana_glm]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} [read [open $::env(FINAL_DEF)] 20000] -> x0 y0 x1 y1]} {
    verdict 0 outline "no DIEAREA in $::env(FINAL_DEF)"
  } else {
    verdict [expr {$width == $x1 - $x0 && $height == $y1 - $y0}] outline \
      [format "%.3f x %.3f um, the final layout's die %.3f x %.3f um" [expr {double($width) / $dbu}] \
        [expr {double($height) / $dbu}] [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
  }
  set abstract {}
  set plan {
    west {pix_valid pix_data* pix_line_start pix_swath_start pix_swath_end}
    east {coef_*}
    north {h* irq pix_clk pix_rst_n scan_*}
  }
  set layers [dict create west $::env(IO_PLACER_H) east $::env(IO_PLACER_H) north $::env(IO_PLACER_V)]
  set off_plan {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes [concat {*}[lmap pin [$mterm getMPins] { $pin getGeometry }]]
    if {[$mterm getSigType] in {POWER GROUND}} {
      set layer_names [lsort -unique [lmap box $shapes { [$box getTechLayer] getName }]]
      verdict [expr {$layer_names eq "M9" && [list $name [$mterm getSigType]] in {{VDD POWER} {VSS GROUND}}}] supply_pins \
        "$name [$mterm getSigType] on [join $layer_names {, }], [llength $shapes] straps"
      continue
    }
    dict set abstract $name [string tolower [$mterm getIoType]]
    set wanted ""
    dict for {edge patterns} $plan {
      foreach pattern $patterns {
        if {$wanted eq "" && [string match $pattern $name]} {
          set wanted $edge
        }
      }
    }
    foreach box $shapes {
      set edge [expr {[$box xMin] == 0 ? "west" : [$box xMax] == $width ? "east" :
                      [$box yMax] == $height ? "north" : [$box yMin] == 0 ? "south" : "inside"}]
      set layer [[$box getTechLayer] getName]
      if {$edge ne $wanted || $layer ne [dict get $layers $wanted]} {
        lappend off_plan "$name on $layer $edge"
      }
    }
  }
  verdict [expr {![llength $off_plan]}] pin_plan \
    "[llength $off_plan] pin shapes off their edge or layer[expr {[llength $off_plan] ? ": [join [lrange $off_plan 0 4] {, }]" : ""}]"
  compare_ports ports $netlist $abstract "the abstract"
  set covered {}
  set strapped {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
      lappend covered $layer
    } else {
      lappend strapped $layer
    }
  }
  set covered [lsort -unique $covered]
  set strapped [lsort -unique $strapped]
  verdict [expr {$covered eq {M1 M2 M3 M4 M5 M6 M7} && $strapped eq {M8 M9}}] obstructions \
    "whole die on [join $covered {, }]; straps on [join $strapped {, }]"

  # Standalone mode files: no source, sign-off procedure or absolute path
  foreach mode {func shift} {
    set bad {}
    foreach line [split [read_text $views/sardana_glm_$mode.sdc] "\n"] {
      if {[regexp {^\s*source\M|at_mean_arrival|mean_clock_arrival|(^|[\s\{\["])/[A-Za-z_]} $line]} {
        lappend bad $line
      }
    }
    verdict [expr {![llength $bad]}] standalone_sdc "sardana_glm_$mode.sdc: [llength $bad] lines source a file, call a sign-off procedure or name an absolute path"
  }

} elseif {$step eq "block"} {
  # The final layout with the standalone SDC at one corner
  set corner $::env(CHECK_CORNER)
  set mode $::env(CHECK_MODE)
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(INPUT_DB)
  read_spef $::env(SPEF_FILE)
  set sdc $views/sardana_glm_$mode.sdc
  read_sdc $sdc
  report_worst_slack -max
  report_worst_slack -min
  write_port_slacks $work/block_${mode}_$corner.slacks

  # Read back against the session that wrote the file, which took the budgets from the mode's own constraints
  set writer $work/writer_${mode}_$corner.slacks
  if {$corner eq "slow" && ![file exists $writer]} {
    verdict 0 read_back "$mode at $corner: no slacks of the session that wrote the file ($writer)"
  } elseif {[file exists $writer]} {
    set written [read_slacks $writer]
    set read_back [read_slacks $work/block_${mode}_$corner.slacks]
    set worst 0.0
    set differ {}
    dict for {key slack} $written {
      set other [expr {[dict exists $read_back $key] ? [dict get $read_back $key] : "missing"}]
      if {$slack eq "none" || $other in {none missing}} {
        if {$slack ne $other} {
          lappend differ "$key $slack $other"
        }
        continue
      }
      set worst [expr {max($worst, abs($other - $slack))}]
    }
    verdict [expr {![llength $differ] && $worst <= 0.01 && [dict size $written] == [dict size $read_back]}] read_back \
      [format "%s at %s: %d port slacks, largest change %.3f ps (at most 0.01)%s" $mode $corner [dict size $written] $worst \
        [expr {[llength $differ] ? ", [llength $differ] timed in one only: [join [lrange $differ 0 4] {, }]" : ""}]]
  }

  # The model's numbers: each reference pin replaced by its clock arrival at this corner, the late one where it
  # makes the check harder (input -max, output -min). A model has no inner pin, so it gets no common-path credit
  # between the reference register and a port register either; the block is timed once more without it.
  if {$mode eq "func"} {
    set sta_crpr_enabled 0
    write_port_slacks $work/block_func_${corner}_no_credit.slacks
    set wrapper_sdc [open $work/wrapper_$corner.sdc w]
    foreach line [split [read_text $sdc] "\n"] {
      set line [regsub {^current_design sardana_glm$} $line {current_design sardana_glm_wrapper}]
      if {[regexp {^(set_(input|output)_delay) (\S+) (-clock \[get_clocks \{\S+\}\] -(min|max).*) -reference_pin \[get_pins \{([^\}]*)\}\](.*)$} \
             $line -> command kind delay middle side pin rest]} {
        set late [expr {($kind eq "input") == ($side eq "max")}]
        set arrival [get_property [get_pins $pin] [expr {$late ? "arrival_max_rise" : "arrival_min_rise"}]]
        set delay [expr {$kind eq "input" ? $delay + $arrival : $delay - $arrival}]
        set line [format "%s %.4f %s%s" $command $delay $middle $rest]
      } elseif {[string match *-reference_pin* $line]} {
        verdict 0 wrapper_sdc "a reference pin in a form that the check does not read: $line"
      }
      puts $wrapper_sdc $line
    }
    close $wrapper_sdc
  }

} elseif {$step eq "model"} {
  # One instance of the model in a wrapper with the block's ports, timed with the same budgets
  set corner $::env(CHECK_CORNER)
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
  read_liberty $views/sardana_glm_$corner.lib
  set ports [netlist_ports $views/sardana_glm.v]
  set names [lsort -unique [lmap name [dict keys $ports] { regsub {\[\d+\]$} $name {} }]]
  set file [open $work/wrapper.v w]
  puts $file "module sardana_glm_wrapper ([join $names {, }]);"
  foreach name $names {
    set bits [lsearch -all -inline -glob [dict keys $ports] "$name\\\[*"]
    set indices [lmap bit $bits { regsub {.*\[(\d+)\]$} $bit {\1} }]
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    set direction [dict get $ports [expr {[llength $bits] ? [lindex $bits 0] : $name}]]
    puts $file "  $direction $range$name;"
  }
  puts $file "  sardana_glm u_block ([join [lmap name $names { string cat ".$name" "($name)" }] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $work/wrapper.v
  link_design sardana_glm_wrapper
  read_sdc $work/wrapper_$corner.sdc
  write_port_slacks $work/model_$corner.slacks

  # The bound is 5 ps either way, half the hold margin that the flow keeps beyond the uncertainty. pix_rst_n's
  # bound ignores clock latency, which a model whose arcs hold the block's clock tree can't express.
  set model [read_slacks $work/model_$corner.slacks]
  set block [read_slacks $work/block_func_${corner}_no_credit.slacks]
  set own [read_slacks $work/block_func_$corner.slacks]
  set compared 0
  set untimed 0
  set worst 0.0
  set worst_key ""
  set credit 0.0
  set credit_key ""
  set differ {}
  dict for {key slack} $block {
    if {$key eq "pix_rst_n,max"} continue
    set other [expr {[dict exists $model $key] ? [dict get $model $key] : "missing"}]
    if {$slack eq "none" || $other in {none missing}} {
      if {$slack ne $other} {
        lappend differ "$key block $slack model $other"
      } else {
        incr untimed
      }
      continue
    }
    incr compared
    if {abs($other - $slack) > abs($worst)} {
      set worst [expr {$other - $slack}]
      set worst_key $key
    }
    if {[dict get $own $key] - $other > $credit} {
      set credit [expr {[dict get $own $key] - $other}]
      set credit_key $key
    }
    if {abs($other - $slack) > 5.0} {
      lappend differ [format "%s block %.3f model %.3f" $key $slack $other]
    }
  }
  verdict [expr {![llength $differ] && $compared > 0}] model_timing \
    [format "%s: %d port slacks within 5 ps, largest model minus block %.3f ps (%s), %d untimed in both%s" $corner \
      $compared $worst $worst_key $untimed \
      [expr {[llength $differ] ? "; [llength $differ] off: [join [lrange $differ 0 4] {, }]" : ""}]]
  puts [format "     %-16s %s: the block's common-path credit, which the model lacks, is at most %.3f ps (%s)" \
    model_timing $corner $credit $credit_key]
} else {
  error "check_views: unknown step $step"
}

puts [expr {$failures ? "CHECK FAIL: $failures items" : "CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
