# Instances, ports and signal connections of a database as a tab-separated table for the spare check

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set out [open $::env(SPARE_STATE).partial w]
puts $out "dbu\t[$block getDbUnitsPerMicron]"
puts $out "design\t[$block getName]"

# Ports
set port_count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
  puts $out [join [list port [$bterm getName] [$bterm getIoType] $net_name] \t]
  incr port_count
}

# Instances, with placement status and dont_touch as the database holds them
set inst_count 0
foreach inst [$block getInsts] {
  puts $out [join [list inst [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus] [$inst isDoNotTouch]] \t]
  incr inst_count
}

# Signal nets and their instance pins; the supply nets reach every cell and are left out
set net_count 0
set pin_count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  puts $out [join [list net [$net getName] [$net isDoNotTouch] [$net getSigType]] \t]
  incr net_count
  foreach iterm [$net getITerms] {
    puts $out [join [list pin [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]] \t]
    incr pin_count
  }
}

# The closing line lets the reader tell a whole table from a cut one.
puts $out [join [list end $port_count $inst_count $net_count $pin_count] \t]
close $out
file rename -force $::env(SPARE_STATE).partial $::env(SPARE_STATE)
puts "spare_state: $inst_count instances, $port_count ports, $net_count signal nets, $pin_count pins"
