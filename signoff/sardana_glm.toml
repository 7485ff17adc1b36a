include = "signoff/sardana_glm.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/sardana_glm.v"
def = "build/flow/final/sardana_glm.def"
gds = "build/flow/final/sardana_glm.gds"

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
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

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
