# Pins: pixel input on the west edge, coefficient output on the east edge, and on the north edge the AHB port
# over slices 0 and 1, the clocks and resets at the middle and one scan-in and scan-out pair above each chain

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set middle [expr {$die_width / 2}]

# Clocks at the middle of the north edge
place_pin -pin_name pix_clk -layer $::env(IO_PLACER_V) -location [list [expr {$middle - 1.0}] $die_top] -force_to_die_boundary
place_pin -pin_name hclk -layer $::env(IO_PLACER_V) -location [list [expr {$middle + 1.0}] $die_top] -force_to_die_boundary

# Scan pairs of chains 0 to 14, spread over the width in chain order
set pix_chains [expr {$::env(SCAN_CHAINS) - 1}]
for {set chain 0} {$chain < $pix_chains} {incr chain} {
  set x [expr {$core_x + $core_width * ($chain + 0.5) / $pix_chains}]
  place_pin -pin_name "scan_in\[$chain\]" -layer $::env(IO_PLACER_V) -location [list [expr {$x - 0.5}] $die_top] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $::env(IO_PLACER_V) -location [list [expr {$x + 0.5}] $die_top] -force_to_die_boundary
}

# AHB region from the west edge of slice 0 to the east edge of slice 1
set slice_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
  set box [$inst getBBox]
  dict set slice_edges [$box xMin] [$box xMax]
}
set slice_west [lsort -integer [dict keys $slice_edges]]
set ahb_from [expr {double([lindex $slice_west 0]) / $dbu}]
set ahb_to [expr {double([dict get $slice_edges [lindex $slice_west 1]]) / $dbu}]

# Regions of the other pins
set_io_pin_constraint -region left:* -pin_names [get_ports {pix_valid pix_data[*] pix_line_start pix_swath_*}]
set_io_pin_constraint -region right:* -pin_names [get_ports coef_*]
set_io_pin_constraint -region top:$ahb_from-$ahb_to \
  -pin_names [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready hrdata[*] hreadyout hresp irq scan_in[15] scan_out[15]}]
set_io_pin_constraint -region top:[expr {$middle - 6}]-[expr {$middle + 6}] -pin_names [get_ports {pix_rst_n hresetn scan_en}]

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)
