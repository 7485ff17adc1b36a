# Clock gate enables: for each clock gate but the spares, its place, its clock arrival at SS, and the worst setup
# path to its enable with the launching register's place and clock arrival. Run on a stage's database:
# INPUT_DB, STAGE_DIR, and SPEF_FILE where the design is routed.

source flow/scripts/load.tcl
source flow/scripts/corner_slacks.tcl
define_corners
load_stage $::env(INPUT_DB)
time_built_tree
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc centre {inst} {
  set box [$inst getBBox]
  format "%.1f %.1f" [expr {double([$box xCenter]) / $::dbu}] [expr {double([$box yCenter]) / $::dbu}]
}
set out [open $::env(STAGE_DIR)/gate_enables.txt w]
set rows {}
set worst 1e30
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} continue
  set name [$inst getName]
  if {[string match spare_* $name] || [[$inst findITerm GCLK] getNet] eq "NULL"} continue
    set clock [rise_arrival [get_pins $name/CLK] slow]
  set paths [find_timing_paths -path_delay max -scenes slow -to [get_pins $name/ENA]]
  if {![llength $paths]} {
    error "gate_enables: the enable of $name is not timed"
  }
  set path [lindex $paths 0]
  set slack [expr {[$path slack] * 1e12}]
  set start_pin [get_property $path startpoint]
  set launch [get_full_name $start_pin]
  set launch_inst NULL
  if {![get_property $start_pin is_port]} {
    set launch [get_full_name [get_property $start_pin instance]]
    set launch_inst [$block findInst $launch]
  }
  if {$launch_inst eq "NULL"} {
    set launch_xy "port"
    set launch_clock 0.0
    set distance 0.0
  } else {
    set launch_xy [centre $launch_inst]
    set launch_clock [rise_arrival [get_pins -quiet $launch/CLK] slow]
    lassign [centre $inst] gx gy
    lassign $launch_xy lx ly
    set distance [expr {abs($gx - $lx) + abs($gy - $ly)}]
  }
  set worst [expr {min($worst, $slack)}]
  lappend rows [list $name [centre $inst] $clock $slack $launch $launch_xy $launch_clock $distance]
}
puts $out "gate\tgate_xy\tclock_ps\tenable_slack_ps\tlaunch\tlaunch_xy\tlaunch_clock_ps\tdistance_um"
foreach row [lsort -real -index 3 $rows] {
  puts $out [format "%s\t%s\t%.1f\t%.1f\t%s\t%s\t%.1f\t%.1f" {*}$row]
}
close $out
puts [exec head -21 $::env(STAGE_DIR)/gate_enables.txt]
puts [format "gate_enables: worst enable slack %.1f ps" $worst]
