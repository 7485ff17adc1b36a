# Version byte set by metal on a copy of the final database: each changed bit's net moves to the other tie cell of
# its pair, the moved nets are routed again, and the layout is extracted

source flow/scripts/load.tcl
load_stage $::env(INPUT_DB)
set block [ord::get_db_block]

# Target byte
set byte $::env(VERSION_BYTE)
if {![string is integer -strict $byte] || $byte < 0 || $byte > 255} {
  error "version_trial: VERSION_BYTE '$byte' is not a byte"
}

# Tie pairs of the version byte
set pairs [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_ahb_regs\.g_version\\?\[([0-9]+)\\?\]\.u_pair\.u_tie_(high|low)$} [$inst getName] -> bit side]} {
    dict set pairs $bit $side $inst
  }
}

# Loads of an output: the other pins and the ports on its net
proc output_loads {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}
}

# Each bit's present value and the move that the target needs. The script stops before any edit if a pair is
# missing, has another master, or does not carry its bit on exactly one output, because the change would then need
# a cell and not metal alone.
set problems {}
set moves {}
set present 0
for {set bit 0} {$bit < 8} {incr bit} {
  if {![dict exists $pairs $bit high] || ![dict exists $pairs $bit low]} {
    lappend problems "bit $bit has no complete tie pair"
    continue
  }
  set high [dict get $pairs $bit high]
  set low [dict get $pairs $bit low]
  foreach {inst master pin} [list $high TIEHIx1_ASAP7_75t_R H $low TIELOx1_ASAP7_75t_R L] {
    if {[[$inst getMaster] getName] ne $master} {
      lappend problems "[$inst getName] is [[$inst getMaster] getName], not $master"
    }
  }
  set high_pin [$high findITerm H]
  set low_pin [$low findITerm L]
  set high_loads [output_loads $high_pin]
  set low_loads [output_loads $low_pin]
  if {($high_loads > 0) == ($low_loads > 0)} {
    lappend problems "bit $bit has loads on both or neither output ($high_loads on H, $low_loads on L)"
    continue
  }
  set value [expr {$high_loads > 0}]
  set present [expr {$present | ($value << $bit)}]
  set wanted [expr {($byte >> $bit) & 1}]
  if {$wanted != $value} {
    if {$wanted} {
      lappend moves [list $bit $low $low_pin $high $high_pin]
    } else {
      lappend moves [list $bit $high $high_pin $low $low_pin]
    }
  }
}
if {[dict size $pairs] != 8} {
  lappend problems "[dict size $pairs] version bits found, not 8"
}
if {[llength $problems]} {
  error "version_trial: refused, a cell would have to change:\n  [join $problems "\n  "]"
}
puts [format "version_trial: byte 0x%02X now, 0x%02X wanted, %d bits to move" $present $byte [llength $moves]]

# Every cell as it stands, to prove afterwards that none changed
proc cell_states {} {
  set states [dict create]
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $states
}
set before [cell_states]

# Rewiring: the bit's net and the unloaded output's net change places
# The tie cells and their nets carry dont_touch, which refuses any change of connection, so it is lifted around
# each move and set again.
global_route -start_incremental
set rerouted {}
foreach move $moves {
  lassign $move bit from_inst from_pin to_inst to_pin
  set net [$from_pin getNet]
  set stub [$to_pin getNet]
  set objects [list $from_inst $to_inst $net]
  if {$stub ne "NULL"} {
    lappend objects $stub
  }
  set held [lmap object $objects { $object isDoNotTouch }]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  $from_pin disconnect
  if {$stub ne "NULL"} {
    $to_pin disconnect
  }
  $to_pin connect $net
  if {$stub ne "NULL"} {
    $from_pin connect $stub
  }
  foreach object $objects flag $held {
    $object setDoNotTouch $flag
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
  puts "version_trial: bit $bit, net [$net getName] from [$from_inst getName] to [$to_inst getName]"
}

# The byte as the new connections give it
set result 0
dict for {bit cells} $pairs {
  if {[output_loads [[dict get $cells high] findITerm H]] > 0} {
    set result [expr {$result | (1 << $bit)}]
  }
}
if {$result != $byte} {
  error [format "version_trial: the pairs give 0x%02X after rewiring, not 0x%02X" $result $byte]
}

# Routing of the moved nets; fill stays where it is
global_route -end_incremental
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
set router_count [detailed_route_num_drvs]
set violations [route_violations]
set antennas [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]

# No cell may differ from the start
set after [cell_states]
set changed {}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    lappend changed "$name removed"
  } elseif {[dict get $after $name] ne $state} {
    lappend changed "$name changed from $state to [dict get $after $name]"
  }
}
dict for {name state} $after {
  if {![dict exists $before $name]} {
    lappend changed "$name added"
  }
}
if {[llength $changed]} {
  error "version_trial: cells changed:\n  [join [lrange $changed 0 19] "\n  "]"
}

write_db $::env(STAGE_DIR)/sardana_glm.odb
write_def $::env(STAGE_DIR)/sardana_glm.def
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $::env(STAGE_DIR)/sardana_glm.v

# Extraction
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/sardana_glm.spef

# Figures
set figures [open $::env(STAGE_DIR)/figures.txt w]
puts $figures [format "version_byte_before 0x%02X" $present]
puts $figures [format "version_byte_after 0x%02X" $result]
puts $figures "rerouted_nets [llength $rerouted] [join $rerouted { }]"
puts $figures "router_violations $router_count"
puts $figures "route_violations $violations"
puts $figures "antenna_violations $antennas"
puts $figures "cells_changed 0"
close $figures
puts [exec cat $::env(STAGE_DIR)/figures.txt]
if {$router_count > 0 || $violations > 0} {
  error "version_trial: $router_count violations by the router's count, $violations in its report"
}
