# Dalby-DFS constraints for synthesis and layout of the 1 GHz grade, in ps and fF

# The functional constraints with scan_en and test_mode left free. Synthesis
# and layout then time the scan shift paths as well and repair their hold,
# which the functional mode alone would leave untimed.
rename set_case_analysis layout_set_case_analysis
proc set_case_analysis { args } {}
source [file join [file dirname [info script]] dalby_dfs_1ghz_func.sdc]
rename set_case_analysis {}
rename layout_set_case_analysis set_case_analysis

# Test inputs into the other domains
# With case analysis off, test_mode and scan_en reach pix_clk and ring_clk
# registers under the bound of one core_clk period, counted from their
# 500 ps input delay. They are constant in functional mode and move only
# with the shift clock in shift mode, so here they take the shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks {pix_clk ring_clk}]
