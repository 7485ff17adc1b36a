# Drivers, loads, derates, port budgets and crossings shared by every mode; times in ps, loads in fF

# Drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {pix_clk hclk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [get_ports {coef_valid coef_data[*] coef_last coef_channel[*] coef_window[*] coef_flat}]
set_load 10 [get_ports {hrdata[*] hreadyout hresp irq}]

# The specification gives the scan outputs no load, so they take the larger one.
set_load 10 [get_ports {scan_out[*]}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its own arcs take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set pix_edge [at_mean_arrival pix_clk]
set hclk_edge [at_mean_arrival hclk]

# Pixel input and its reset
set pixel_inputs [get_ports {pix_rst_n pix_valid pix_data[*] pix_line_start pix_swath_start pix_swath_end}]
set_input_delay {*}$pix_edge -max 400 $pixel_inputs
set_input_delay {*}$pix_edge -min 0 $pixel_inputs

# Coefficient output
set_input_delay {*}$pix_edge -max 450 [get_ports coef_ready]
set_input_delay {*}$pix_edge -min 0 [get_ports coef_ready]
set coefficient_outputs [get_ports {coef_valid coef_data[*] coef_last coef_channel[*] coef_window[*] coef_flat}]
set_output_delay {*}$pix_edge -max 450 $coefficient_outputs
set_output_delay {*}$pix_edge -min 0 $coefficient_outputs

# AHB-Lite and interrupt
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set_input_delay {*}$hclk_edge -max 1200 $bus_inputs
set_input_delay {*}$hclk_edge -min 0 $bus_inputs
set bus_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_output_delay {*}$hclk_edge -max 1200 $bus_outputs
set_output_delay {*}$hclk_edge -min 0 $bus_outputs

# Scan ports take 40% of the period of their chain's clock; chain 15 is the hclk chain.
set pix_scan_budget [expr {0.4 * $pix_clk_period}]
set hclk_scan_budget [expr {0.4 * $hclk_period}]
set pix_scan_inputs {}
set pix_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend pix_scan_inputs "scan_in\[$chain\]"
  lappend pix_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$pix_edge -max $pix_scan_budget [get_ports $pix_scan_inputs]
set_input_delay {*}$pix_edge -min 0 [get_ports $pix_scan_inputs]
set_output_delay {*}$pix_edge -max $pix_scan_budget [get_ports $pix_scan_outputs]
set_output_delay {*}$pix_edge -min 0 [get_ports $pix_scan_outputs]
set_input_delay {*}$hclk_edge -max $hclk_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$hclk_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$hclk_edge -max $hclk_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$hclk_edge -min 0 [get_ports {scan_out[15]}]

# Scan enable, on pix_clk; the crossing bound below covers its paths into the hclk registers
set_input_delay {*}$pix_edge -max $pix_scan_budget [get_ports scan_en]
set_input_delay {*}$pix_edge -min 0 [get_ports scan_en]

# pix_rst_n is asynchronous to pix_clk and feeds only the reset synchronizer. We bound its path to one pix_clk
# period from the port's budget and drop the hold check, which has no meaning for an asynchronous edge.
set_max_delay -ignore_clock_latency -from [get_ports pix_rst_n] $pix_clk_period
set_false_path -hold -from [get_ports pix_rst_n]

# pix_clk and hclk are asynchronous, and every crossing is a synchronizer or data that a synchronizer qualifies.
# We bound each crossing to one pix_clk period, so that a bus arrives within one capture cycle of its qualifier,
# and drop the hold checks between the clocks, whose phase is unknown.
set_max_delay -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks hclk] $pix_clk_period
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks pix_clk] $pix_clk_period
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks pix_clk]
