# Sardana-GLM constraints for placement, clock tree and repair
set pix_clk_period 1000
set hclk_period 2500
source [file join [file dirname [info script]] sardana_glm_clocks.sdc]

# No case analysis on scan_en here: with it free, the flow times the shift paths at the functional clocks and
# repairs their hold. The sign-off modes hold it at 0 or 1.

source [file join [file dirname [info script]] sardana_glm_ports.sdc]

# scan_en changes only between shift and capture, at the tester's pace (a 10 ns period in mode shift), and each
# sign-off mode holds it constant. Its tree is bounded by the shift budget here, so that repair spends nothing on
# paths that the functional clocks would time from it, to hclk registers in particular.
set scan_en_bound [expr {10000 - 4000}]
set_max_delay $scan_en_bound -from [get_ports scan_en]
