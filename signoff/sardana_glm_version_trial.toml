include = "signoff/sardana_glm.limits.toml"

# The final layout that the trial starts from, and the trial's own folder; make gives both
[vars]
final = "build/flow/final"
trial = "build/flow/version_trial"

[[macro]]
name = "fakeram7_64x256"

[files]
def = "$trial/sardana_glm.def"

# A change of metal alone: the same cells in the same places, fill included
[frozen]
start = "$final/sardana_glm.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
