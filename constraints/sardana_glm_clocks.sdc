# Clocks shared by every mode; the mode file sets pix_clk_period and hclk_period in ps

# pix_clk
create_clock -name pix_clk -period $pix_clk_period [get_ports pix_clk]
set_clock_uncertainty -setup 30 [get_clocks pix_clk]
set_clock_uncertainty -hold 8 [get_clocks pix_clk]

# hclk
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]
