include = "signoff/sardana_glm.limits.toml"
design = "eco/flat_irq/design.json"
patience = 3

[files]
synth = "build/flow/flat_irq/synth/sardana_glm.v"
def = "build/flow/flat_irq/final/sardana_glm.def"
gds = "build/flow/flat_irq/final/sardana_glm.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/glm_sram_trace_pkg.sv", "tb/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sardana_glm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sardana_glm_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched after global placement and reordered on the clock tree"

# pix_clk reset
# Shift mode is left out, since its scan muxes take the synchronizer's first stage off pix_rst_n.
[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
to = ["u_reset_sync.first_stage"]
modes = ["func"]
reason = "pix_rst_n is asynchronous, and glm_reset_sync samples its level in two flip-flops before it becomes the synchronous rst of the pix_clk side"

# Reset link, hclk to pix_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_bus_link.hold", "u_ahb_regs.u_bus_link.u_seen_sync.q"]
to = ["u_ahb_regs.u_pix_link.u_seen_sync.first_stage", "u_ahb_regs.u_pix_link.u_echo_sync.first_stage"]
reason = "the hclk side's hold and its view of the pix_clk side's hold are levels, each taken by a glm_sync"

# Reset link, pix_clk to hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_pix_link.hold", "u_ahb_regs.u_pix_link.u_seen_sync.q"]
to = ["u_ahb_regs.u_bus_link.u_seen_sync.first_stage", "u_ahb_regs.u_bus_link.u_echo_sync.first_stage"]
reason = "the pix_clk side's hold and its view of the hclk side's hold are levels, each taken by a glm_sync"

# Configuration, hclk to pix_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_config_sender.request"]
to = ["u_ahb_regs.u_config_receiver.u_request_sync.first_stage"]
gated_by = ["u_ahb_regs.u_pix_link.link_reset"]
reason = "four-phase request, a level taken by a glm_sync that the pix_clk side's link reset clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_config_receiver.acknowledge"]
to = ["u_ahb_regs.u_config_sender.u_acknowledge_sync.first_stage"]
gated_by = ["u_ahb_regs.u_bus_link.link_reset"]
reason = "four-phase acknowledge, a level taken by a glm_sync that the hclk side's link reset clears"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_config_sender.transfer"]
to = ["u_ahb_regs.u_config_receiver.captured"]
reason = "the transfer register loads only while the handshake is idle, and captured loads in the first cycle of the synchronized request"

# Counters and busy, pix_clk to hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_counter_sender.request"]
to = ["u_ahb_regs.u_counter_receiver.u_request_sync.first_stage"]
gated_by = ["u_ahb_regs.u_bus_link.link_reset"]
reason = "four-phase request, a level taken by a glm_sync that the hclk side's link reset clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_counter_receiver.acknowledge"]
to = ["u_ahb_regs.u_counter_sender.u_acknowledge_sync.first_stage"]
gated_by = ["u_ahb_regs.u_pix_link.link_reset"]
reason = "four-phase acknowledge, a level taken by a glm_sync that the pix_clk side's link reset clears"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_counter_sender.transfer"]
to = ["u_ahb_regs.u_counter_receiver.captured", "u_ahb_regs.irq_status"]
reason = "the transfer register loads only while the handshake is idle, and captured and the interrupt status load from it only in the first cycle of the synchronized request"

# AHB-Lite inputs that the register map leaves unread
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hburst[*]", "hprot[*]", "htrans[0]"]
reason = "the interface ignores haddr[1:0], hburst and hprot, and answers BUSY as it answers IDLE, so htrans[0] is not needed"

# Scan ports, which the limits leave to the implementation: 40% of the chain clock's period
[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# The functional ports keep their functional budgets in the shift mode
[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "coef_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["h*", "irq"]
modes = ["shift"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Power and drop
# No feed points are listed. The chip feeds VDD and VSS over the block's M9 strap pins, so the drop is measured
# from those pins, and the chip's own drop above them is its share of the limit.
[power]
mode = "func"

# The ECO against release 1.1's final database
[frozen]
start = "build/flow/final/sardana_glm.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_108430_", "_126437_", "_126438_", "_126440_", "_127064_", "remap15086", "remap15087",
  "u_ahb_regs.irq_enable[4]$_SDFFE_PP0P_", "u_ahb_regs.irq_status[4]$_SDFF_PP0_",
]
reason = """The seven gates are the ones that the ECO removed once the old cones of irq and hrdata[4] had no load left \
(its changed_cells.txt lists them). The two flops are IRQ_ENABLE and IRQ_STATUS bit 4, which are new sinks of the \
hclk tree on an existing leaf. The check does not count fill cells, so the fillers that made room for the new cells \
are not listed."""

# Release 1.1's goal stays
[[goal]]
figure = "synth_cells"
max = 95000

# The ECO's own bounds on release 1.1's routed design
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 1200
