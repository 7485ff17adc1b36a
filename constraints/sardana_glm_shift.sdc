# Sardana-GLM scan shift mode
set pix_clk_period 10000
set hclk_period 10000
source [file join [file dirname [info script]] sardana_glm_clocks.sdc]

# Shift mode holds the scan enable high, so every register loads from its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] sardana_glm_ports.sdc]
