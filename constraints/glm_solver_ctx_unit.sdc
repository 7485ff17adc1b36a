# One solver context alone, for size reports: its clock at the block's 1 GHz with the flow's setup uncertainty.
# Its inputs come from registers of the solver and its outputs go to registers; a fifth of a period is taken at each side.
create_clock -name pix_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks pix_clk]
set_input_delay 200 -clock pix_clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 200 -clock pix_clk [all_outputs]
