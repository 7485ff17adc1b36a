# Sardana-GLM functional mode for the block's timing models

# We read the functional mode with its set_driving_cell lines skipped. The top adds its own drivers to the
# model's pins, and write_timing_model may count the clock port's driver into every arc.
rename set_driving_cell functional_set_driving_cell
proc set_driving_cell {args} {}
try {
  source [file join [file dirname [info script]] sardana_glm_func.sdc]
} finally {
  rename set_driving_cell {}
  rename functional_set_driving_cell set_driving_cell
}
