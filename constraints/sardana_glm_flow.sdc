# Sardana-GLM constraints for placement, clock tree and repair
set pix_clk_period 1000
set hclk_period 2500
source [file join [file dirname [info script]] sardana_glm_clocks.sdc]

# No case analysis on scan_en here: with it free, the flow times the shift paths at the functional clocks and
# repairs their hold. The sign-off modes hold it at 0 or 1.

source [file join [file dirname [info script]] sardana_glm_ports.sdc]
