# Functional ECO on release 1.1's final database: the flat-window interrupt
# The patch lists the new netlist's cones of the changed endpoints (scripts/eco_cones.py). Every start cell keeps
# its place; new cells go on free sites, and only the new and rewired nets are routed again.

source flow/scripts/load.tcl
source flow/scripts/corner_slacks.tcl
source flow/scripts/scan_util.tcl
define_corners
load_stage $::env(INPUT_DB)
time_built_tree
read_spef $::env(SPEF_FILE)
set block [ord::get_db_block]
set db [ord::get_db]
set prefix eco_flat_irq
set figures [open $::env(STAGE_DIR)/figures_before.txt w]
write_corner_slacks $figures
close $figures
set figures [open $::env(STAGE_DIR)/figures.txt w]

# Start state of every cell
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [cell_state $inst]
}
set start_count [dict size $start_cells]
global_route -start_incremental

# Patch
set patch [open $::env(PATCH_FILE)]
set records {}
while {[gets $patch line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lappend records $line
}
close $patch

# Nets that the ECO touches, to be routed again
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# A patch reference as a net of the database: a new net, the net that a start cell's pin drives, or an input
# port's net after its input buffer
set new_nets [dict create]
proc patch_net {ref} {
  lassign $ref kind name pin
  switch $kind {
    net {
      if {![dict exists $::new_nets $name]} {
        dict set ::new_nets $name [odb::dbNet_create $::block $name]
      }
      return [dict get $::new_nets $name]
    }
    pin {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no cell $name in the start database"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: $name/$pin is not connected"
      }
      return $net
    }
    port {
      set net [[$::block findBTerm $name] getNet]
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
  }
  error "eco: unknown reference $ref"
}

# The pin that an endpoint takes its value from, past the buffers that serve it alone
proc endpoint_pin {iterm} {
  while {1} {
    set driver [scan_driver [$iterm getNet]]
    if {$driver eq "" || [scan_load_count [$iterm getNet]] > 1 || ![is_buffer [$driver getInst]]} {
      return $iterm
    }
    set iterm [[$driver getInst] findITerm A]
  }
}

# Old drivers left without loads
set old_nets {}
proc rewire {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  lappend ::old_nets $old
  touch $old
  touch $net
}

# New logic cells, named after the new netlist's cells
set new_cells {}
set anchors [dict create]
foreach record $records {
  if {[lindex $record 0] ne "cell"} continue
  lassign $record kind name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_[string trim $name _]]
  lappend new_cells $inst
  foreach {pin ref} $pins {
    set net [patch_net $ref]
    [$inst findITerm $pin] connect $net
    touch $net
    if {[lindex $ref 0] eq "pin"} {
      dict lappend anchors [$inst getName] [scan_point [$block findInst [lindex $ref 1]]]
    }
  }
}

# Changed endpoints: the register's D, or the output port's buffer, moves to the new cone
set endpoints {}
foreach record $records {
  lassign $record kind change name
  if {$kind eq "register" && $change eq "changed"} {
    set flop [$block findInst $name]
    set pin [endpoint_pin [$flop findITerm D]]
    rewire $pin [patch_net [lindex $record 5]]
    lappend endpoints $flop
  } elseif {$kind eq "output"} {
    set bterm [$block findBTerm $name]
    set driver [scan_driver [$bterm getNet]]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      error "eco: output $name has no output buffer"
    }
    set pin [endpoint_pin [[$driver getInst] findITerm A]]
    rewire $pin [patch_net [lindex $record 3]]
    lappend endpoints [$driver getInst]
  }
}

# New registers: scan flops of the same size and Vt, clocked from the nearest hclk leaf and stitched into the hclk
# chain after the nearest flop of it
set hclk_chain [expr {$::env(SCAN_CHAINS) - 1}]
set new_flops {}
foreach record $records {
  lassign $record kind change name master clock data outputs
  if {$kind ne "register" || $change ne "new"} continue
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> size vt]} {
    error "eco: no scan twin for $master"
  }
  if {[lindex $clock 0] ne "port" || [lindex $clock 1] ne "hclk"} {
    error "eco: $name is clocked from $clock, which this script does not handle"
  }
  # Named as the database names the start registers, with the brackets of a bit escaped
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] [string map {[ \\[ ] \\]} $name]]
  [$flop findITerm D] connect [patch_net $data]
  touch [patch_net $data]
  foreach {pin ref} $outputs {
    [$flop findITerm $pin] connect [patch_net $ref]
  }
  lappend new_flops $flop
}

# A new cell starts at the middle of the start cells that it connects to, and a new flop at the middle of the new
# cells that use its output or feed its input
proc middle {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}
set fallback [middle [lmap inst $endpoints { scan_point $inst }]]
foreach inst $new_cells {
  set name [$inst getName]
  lassign [expr {[dict exists $anchors $name] ? [middle [dict get $anchors $name]] : $fallback}] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach flop $new_flops {
  set points {}
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $flop && [[$other getInst] getPlacementStatus] ne "NONE"} {
        lappend points [scan_point [$other getInst]]
      }
    }
  }
  lassign [middle [expr {[llength $points] ? $points : [list $fallback]}]] x y
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
}

foreach flop $new_flops {
  set here [scan_point $flop]
  set chain [scan_chain $hclk_chain]
  set nearest ""
  set best 1e30
  foreach other [lrange $chain 0 end-1] {
    set distance [scan_distance $here [scan_point $other]]
    if {$distance < $best} {
      set best $distance
      set nearest $other
    }
  }
  # The tree's nets are kept from repair, so the leaf is opened for the new sink alone
  set clock_net [[$nearest findITerm CLK] getNet]
  set kept [$clock_net isDoNotTouch]
  $clock_net setDoNotTouch 0
  [$flop findITerm CLK] connect $clock_net
  $clock_net setDoNotTouch $kept
  [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
  touch $clock_net
  set next [lindex $chain [expr {[lsearch $chain $nearest] + 1}]]
  set link [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$flop findITerm SI] connect $link
  [$next findITerm SI] connect [[$flop findITerm QN] getNet]
  touch $link
  touch [[$flop findITerm QN] getNet]
  puts [format "eco: %s after %s, clocked from %s, %.1f um away" [$flop getName] [$nearest getName] \
    [$clock_net getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
}
set chain_length [llength [scan_chain $hclk_chain]]

# Gates left without loads
set removed {}
while {[llength $old_nets]} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if {[scan_load_count $net] > 0} continue
  set driver [scan_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[llength [$inst getITerms]] && ![$master isSequential] && ![string match ICG* [$master getName]]
        && [$master getType] eq "CORE"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend old_nets [$iterm getNet]
          touch [$iterm getNet]
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
foreach name $removed {
  puts "eco: removed $name"
}

# Fillers out; legal places for the new cells alone; the fillers back wherever no new cell stands, and new ones
# in the gaps left
proc place_new {} {
  set statuses [dict create]
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    if {[dict exists $statuses [$inst getName]]} {
      $inst setPlacementStatus [dict get $statuses [$inst getName]]
    }
  }
}

proc overlaps {box x y width height} {
  expr {$x < [$box xMax] && $x + $width > [$box xMin] && $y < [$box yMax] && $y + $height > [$box yMin]}
}

set displaced {}
proc refill {} {
  set fillers {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
      lappend fillers [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient] \
                         [$inst getPlacementStatus]]
      odb::dbInst_destroy $inst
    }
  }
  place_new
  set boxes [dict create]
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_cells [$inst getName]]} {
      set box [$inst getBBox]
      dict lappend boxes [$box yMin] $box
    }
  }
  foreach filler $fillers {
    lassign $filler name cell x y orient status
    set clash 0
    if {[dict exists $boxes $y]} {
      foreach box [dict get $boxes $y] {
        if {[overlaps $box $x $y [$cell getWidth] [$cell getHeight]]} {
          set clash 1
          break
        }
      }
    }
    if {$clash} {
      if {[dict exists $::start_cells $name]} {
        lappend ::displaced $name
      }
      continue
    }
    set inst [odb::dbInst_create $::block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
  filler_placement -prefix ${::prefix}_fill_ $::env(FILL_CELLS)
  check_placement
}
refill

# Route the touched nets again: their wires out, the global route brought up to date, then the detailed router
proc route_touched {} {
  dict for {name flag} $::touched {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -verbose 1 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  global_connect
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(STAGE_DIR)/sardana_glm.spef
  read_spef $::env(STAGE_DIR)/sardana_glm.spef
}
route_touched

# Endpoints of the new logic: the new flops' inputs, the scan inputs after them and the changed endpoints
set checked {}
foreach flop $new_flops {
  lappend checked [get_pins [$flop getName]/D] [get_pins [$flop getName]/SI]
  set next [lindex [scan_chain $hclk_chain] [expr {[lsearch [scan_chain $hclk_chain] $flop] + 1}]]
  lappend checked [get_pins [$next getName]/SI]
}
foreach record $records {
  lassign $record kind change name
  if {$kind eq "register" && $change eq "changed"} {
    lappend checked [get_pins $name/D]
  } elseif {$kind eq "output"} {
    lappend checked [get_ports $name]
  }
}
proc endpoint_slacks {label} {
  foreach pin $::checked {
    foreach side {max min} scene {slow fast} {
      set path [find_timing_paths -path_delay $side -scenes $scene -to $pin]
      set slack [expr {[llength $path] ? [[lindex $path 0] slack] * 1e12 : "none"}]
      puts $::figures [format "%s_%s_%s %s %s" $label [expr {$side eq "max" ? "setup" : "hold"}] $scene \
        [get_full_name $pin] $slack]
    }
  }
}
endpoint_slacks routed

# Hold inside the flow's margin on a new path: a delay cell ahead of the endpoint, then placement and routing again
set hold_cells 0
set global_route_open 0
foreach pin $checked {
  set path [find_timing_paths -path_delay min -scenes fast -to $pin -slack_max $::env(HOLD_SLACK_MARGIN)]
  if {![llength $path] || [get_property $pin is_port]} continue
  if {!$global_route_open} {
    global_route -start_incremental
    set global_route_open 1
  }
  puts [format "eco: hold %.1f ps at %s, delay cell added" [expr {[[lindex $path 0] slack] * 1e12}] \
    [get_full_name $pin]]
  set before [llength [$block getInsts]]
  insert_buffer -buffer_cell $::env(CLOCK_ECO_HOLD_CELL) -load_pins $pin -buffer_name ${prefix}_hold \
    -net_name ${prefix}_hold_net
  incr hold_cells
}
if {$hold_cells} {
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_hold* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
    }
  }
  refill
  route_touched
  endpoint_slacks repaired
}

# Figures of the change
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    if {[[$inst getMaster] getName] ni $::env(FILL_CELLS)} {
      incr added
    }
  } elseif {[dict get $start_cells $name] ne [cell_state $inst]} {
    incr moved
  }
}
puts $figures "cells_added [expr {$added}]"
puts $figures "new_logic_cells [llength $new_cells]"
puts $figures "new_flops [llength $new_flops]"
puts $figures "hold_cells $hold_cells"
puts $figures "cells_removed [llength $removed]"
puts $figures "cells_moved $moved"
puts $figures "fillers_displaced [llength $displaced]"
puts $figures "nets_touched [dict size $touched]"
puts $figures "hclk_chain_flops $chain_length"
set names [open $::env(STAGE_DIR)/changed_cells.txt w]
puts $names "removed [lsort $removed]"
puts $names "fillers_displaced [lsort $displaced]"
puts $names "new_flops [lmap flop $new_flops { $flop getName }]"
close $names

# Database, netlist and timing on the last extraction
set antennas [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
check_placement
write_db $::env(STAGE_DIR)/eco.odb
write_def $::env(STAGE_DIR)/eco.def
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(STAGE_DIR)/sardana_glm.v
write_path_reports
set violations [route_violations]
puts $figures "route_violations $violations"
puts $figures "antenna_violations $antennas"
write_corner_slacks $figures
close $figures
puts [exec cat $::env(STAGE_DIR)/figures.txt]
if {$violations > 0} {
  error "eco: $violations violations left after detailed routing"
}
