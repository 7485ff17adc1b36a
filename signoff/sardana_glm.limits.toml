# The specification's limits for the block sardana_glm (Sardana-GLM).
kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # power straps on M8 and M9

[power]
macro_mw.fakeram7_64x256 = 3.0 # assumed SRAM power for the drop

# pix_clk
[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pix_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# hclk, asynchronous to pix_clk
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# clock ports
[[timing.port]]
name = ["pix_clk", "hclk"]
driver = "BUFx8_ASAP7_75t_L"

# pixel input, from the abutting front end
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"

# coefficient output, to the nearby comparator
[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# AHB-Lite and interrupt, on the fabric
[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# throughput
[[goal]]
figure = "bench_window_cycles"
max = 128

# outline, from the frozen netlist's 26,100 um2 of cells and macros at 54% starting utilization and 1.5:1
# (core 270.00 x 179.28 um, die 274.32 x 183.60 um)
[[goal]]
figure = "die_area_um2"
max = 50400
