# Metal-only ECO on release 1.3's final database: CONFIG_DONE on spare cells and version byte 0x02
# Only connections change. Every cell keeps its master, place, orientation and status, fill included, and only the
# nets that the mapping touches are routed again.

source flow/scripts/load.tcl
source flow/scripts/corner_slacks.tcl
source flow/scripts/scan_util.tcl
define_corners
load_stage $::env(INPUT_DB)
time_built_tree
read_spef $::env(SPEF_FILE)
set block [ord::get_db_block]
set prefix eco_config_done
set figures [open $::env(STAGE_DIR)/figures_before.txt w]
write_corner_slacks $figures
close $figures

# Start state of every cell
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}
proc cell_states {} {
  set states [dict create]
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [cell_state $inst]
  }
  return $states
}
set start_cells [cell_states]

# Mapping
set mapping [open $::env(MAPPING_FILE)]
set design_nets [dict create]
set flops {}
set gates {}
set pins {}
while {[gets $mapping line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  set fields [split $line \t]
  switch [lindex $fields 0] {
    net {
      lassign $fields kind name pin master
      dict set design_nets $name [list $pin $master]
    }
    flop {
      lappend flops [lrange $fields 1 4]
    }
    gate {
      lappend gates [lrange $fields 1 end]
    }
    pin {
      lappend pins [lrange $fields 1 3]
    }
    default {
      error "eco: unread mapping line: $line"
    }
  }
}
close $mapping

# Nets to route again
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

# A design net by the output that drives it; the driver's master must be the one that the mapping was made on
proc design_net {name} {
  lassign [dict get $::design_nets $name] pin master
  regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "eco: $pin is not a $master output in this database"
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {$net eq "NULL"} {
    error "eco: $pin drives no net"
  }
  return $net
}

# A mapping net: a design net, the group's tie net, or a new net
set new_nets [dict create]
proc mapping_net {name group} {
  if {[dict exists $::design_nets $name]} {
    return [design_net $name]
  }
  if {$name in {low high}} {
    return [$::block findNet spare_${group}_$name]
  }
  if {![dict exists $::new_nets $name]} {
    dict set ::new_nets $name [odb::dbNet_create $::block ${::prefix}_$name]
  }
  return [dict get $::new_nets $name]
}

# A used spare: it must be a spare of its group, with every input still on the group's tie nets
set used {}
proc take_spare {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || ![regexp {^spare_(g[0-9]{3})_} $name -> group]} {
    error "eco: no spare $name"
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni [list spare_${group}_low spare_${group}_high]} {
      error "eco: $name/[[$iterm getMTerm] getName] is not tied, so the spare is taken already"
    }
  }
  return [list $inst $group]
}

# A pin moved to a net, with dont_touch lifted around the move on the cell and both nets
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set objects [list $inst]
  foreach object [list $net $old] {
    if {$object ne "NULL"} {
      lappend objects $object
    }
  }
  set held [lmap object $objects { $object isDoNotTouch }]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    touch $old
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    touch $net
  }
  foreach object $objects flag $held {
    $object setDoNotTouch $flag
  }
}

global_route -start_incremental

# Gates
foreach gate $gates {
  set connections [lassign $gate name output]
  lassign [take_spare $name] inst group
  move_pin $inst Y [mapping_net $output $group]
  set used_pins {}
  foreach connection $connections {
    lassign [split $connection =] pin net
    move_pin $inst $pin [mapping_net $net $group]
    lappend used_pins $pin
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $used_pins} {
      error "eco: $name/[[$iterm getMTerm] getName] has no net in the mapping"
    }
  }
  lappend used [list $name "[[$inst getMaster] getName] -> $output"]
}

# Flops: D and QN from the mapping, CLK on the nearest hclk leaf, and a place in chain 15 after the nearest flop
set hclk_chain [expr {$::env(SCAN_CHAINS) - 1}]
set dbu [$block getDbUnitsPerMicron]
set new_flops {}
foreach flop $flops {
  lassign $flop name register data output
  lassign [take_spare $name] inst group
  move_pin $inst D [mapping_net $data $group]
  move_pin $inst QN [mapping_net $output $group]

  set here [scan_point $inst]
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
  set clock_net [[$nearest findITerm CLK] getNet]
  if {[scan_clock_root $nearest] ne "hclk"} {
    error "eco: chain $hclk_chain holds [$nearest getName], which hclk does not clock"
  }
  move_pin $inst CLK $clock_net
  move_pin $inst SE [[$nearest findITerm SE] getNet]
  set next [lindex $chain [expr {[lsearch $chain $nearest] + 1}]]
  set link [[$next findITerm SI] getNet]
  move_pin $inst SI $link
  move_pin $next SI [[$inst findITerm QN] getNet]
  lappend new_flops $inst
  lappend used [list $name "$register, clocked from [$clock_net getName], after [$nearest getName] in chain $hclk_chain"]
  puts [format "eco: %s as %s after %s, clocked from %s, %.1f um away" $name $register [$nearest getName] \
    [$clock_net getName] [expr {$best / double($dbu)}]]
}
set chain_length [llength [scan_chain $hclk_chain]]

# Design pins moved to the new logic
foreach pin $pins {
  lassign $pin path master net_name
  regexp {^(.*)/([^/]+)$} $path -> inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "eco: $path is not a pin of a $master in this database"
  }
  move_pin $inst $pin_name [mapping_net $net_name ""]
  puts "eco: $path now on ${prefix}_$net_name"
}

# Version byte: each bit whose value changes moves to the other tie cell of its pair
set byte $::env(VERSION_BYTE)
proc tie_pin {bit side} {
  set inst [$::block findInst "u_ahb_regs.g_version\\\[$bit\\\].u_pair.u_tie_$side"]
  if {$inst eq "NULL"} {
    error "eco: version bit $bit has no tie-$side cell"
  }
  $inst findITerm [expr {$side eq "high" ? "H" : "L"}]
}
proc loads {iterm} {
  set net [$iterm getNet]
  expr {$net eq "NULL" ? 0 : [scan_load_count $net]}
}
set version_moves 0
for {set bit 0} {$bit < 8} {incr bit} {
  set high [tie_pin $bit high]
  set low [tie_pin $bit low]
  if {([loads $high] > 0) == ([loads $low] > 0)} {
    error "eco: version bit $bit has loads on both tie outputs or on neither"
  }
  set value [expr {[loads $high] > 0}]
  set wanted [expr {($byte >> $bit) & 1}]
  if {$value == $wanted} continue
  lassign [expr {$wanted ? [list $low $high] : [list $high $low]}] from to
  set net [$from getNet]
  set stub [$to getNet]
  move_pin [$from getInst] [[$from getMTerm] getName] $stub
  move_pin [$to getInst] [[$to getMTerm] getName] $net
  incr version_moves
  puts "eco: version bit $bit now $wanted, net [$net getName] on [[$to getInst] getName]"
}
set result 0
for {set bit 0} {$bit < 8} {incr bit} {
  if {[loads [tie_pin $bit high]] > 0} {
    set result [expr {$result | (1 << $bit)}]
  }
}
if {$result != $byte} {
  error [format "eco: the pairs give 0x%02X, not 0x%02X" $result $byte]
}

# Nothing but connections may have changed so far
proc changed_cells {} {
  set after [cell_states]
  set changed {}
  dict for {name state} $::start_cells {
    if {![dict exists $after $name]} {
      lappend changed "$name removed"
    } elseif {[dict get $after $name] ne $state} {
      lappend changed "$name from $state to [dict get $after $name]"
    }
  }
  dict for {name state} $after {
    if {![dict exists $::start_cells $name]} {
      lappend changed "$name added"
    }
  }
  return $changed
}
if {[llength [set changed [changed_cells]]]} {
  error "eco: cells changed:\n  [join [lrange $changed 0 19] "\n  "]"
}
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $::env(STAGE_DIR)/rewired.v
if {[info exists ::env(STOP_AFTER_REWIRE)]} {
  exit
}

# Routing of the touched nets; nothing is placed
set routed [dict keys $touched]
foreach name $routed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
set router_count [detailed_route_num_drvs]
if {[llength [set changed [changed_cells]]]} {
  error "eco: cells changed in routing:\n  [join [lrange $changed 0 19] "\n  "]"
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/sardana_glm.spef
read_spef $::env(STAGE_DIR)/sardana_glm.spef

# Records: the spares used, the nets routed again
set record [open $::env(STAGE_DIR)/spares_used.tsv w]
puts $record "# Spares used by the release 1.4 ECO (written by flow/scripts/eco_config_done.tcl)"
foreach item $used {
  puts $record "used\t[lindex $item 0]\t[lindex $item 1]"
}
close $record
set record [open $::env(STAGE_DIR)/renames.txt w]
foreach flop $flops {
  puts $record "[lindex $flop 0] [lindex $flop 1]"
}
close $record
set record [open $::env(STAGE_DIR)/touched_nets.txt w]
puts $record [join [lsort $routed] \n]
close $record

# Slack at the endpoints of the new logic: the new flops' D and SI, the scan inputs after them, irq and hrdata[5]
set checked {}
foreach inst $new_flops {
  lappend checked [get_pins [$inst getName]/D] [get_pins [$inst getName]/SI]
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend checked [get_pins [[$iterm getInst] getName]/SI]
    }
  }
}
lappend checked [get_pins {u_ahb_regs.irq$_SDFF_PP0_/D}] [get_ports {hrdata[5]}] [get_ports {hrdata[0]}] \
  [get_ports {hrdata[1]}]
set figures [open $::env(STAGE_DIR)/figures.txt w]
foreach pin $checked {
  foreach side {max min} scene {slow fast} {
    set path [find_timing_paths -path_delay $side -scenes $scene -to $pin]
    set slack [expr {[llength $path] ? [format %.1f [expr {[[lindex $path 0] slack] * 1e12}]] : "none"}]
    puts $figures [format "endpoint_%s_%s %s %s" [expr {$side eq "max" ? "setup" : "hold"}] $scene \
      [get_full_name $pin] $slack]
  }
}

# Figures of the change
set antennas [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
set violations [route_violations]
puts $figures "spares_used [llength $used]"
puts $figures "gates_used [llength $gates]"
puts $figures "flops_used [llength $flops]"
puts $figures "pins_moved [llength $pins]"
puts $figures "version_bits_moved $version_moves"
puts $figures [format "version_byte 0x%02X" $result]
puts $figures "new_nets [dict size $new_nets]"
puts $figures "nets_touched [llength $routed]"
puts $figures "cells_changed 0"
puts $figures "hclk_chain_flops $chain_length"
puts $figures "router_violations $router_count"
puts $figures "route_violations $violations"
puts $figures "antenna_violations $antennas"
write_corner_slacks $figures
close $figures
puts [exec cat $::env(STAGE_DIR)/figures.txt]

write_db $::env(STAGE_DIR)/eco.odb
write_def $::env(STAGE_DIR)/eco.def
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(STAGE_DIR)/sardana_glm.v
write_path_reports
if {$router_count > 0 || $violations > 0} {
  error "eco: $router_count violations by the router's count, $violations in its report"
}
