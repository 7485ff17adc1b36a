# Pins where release 1.1 placed them (flow/pins.tsv): pixel input on the west edge, coefficient output on the east
# edge, and on the north edge the AHB port over slices 0 and 1, the clocks and resets at the middle and a scan pair
# above each chain

set table [open $::env(PIN_TABLE)]
set placed 0
while {[gets $table line] >= 0} {
  if {[string match #* $line]} continue
  lassign [split $line \t] name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr placed
}
close $table

set ports [llength [get_ports *]]
if {$placed != $ports} {
  error "pin_place: $placed pins in $::env(PIN_TABLE), $ports ports in the design"
}
