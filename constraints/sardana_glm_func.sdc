# Sardana-GLM functional mode
set pix_clk_period 1000
set hclk_period 2500
source [file join [file dirname [info script]] sardana_glm_clocks.sdc]

# Functional mode holds the scan enable low, so shift paths are not timed here.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] sardana_glm_ports.sdc]
