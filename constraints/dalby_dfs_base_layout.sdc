# Dalby-DFS constraints for synthesis and layout of release 1.4, in ps and fF

# The functional constraints with scan_en and test_mode left free. Synthesis
# and layout then time the scan shift paths as well and repair their hold,
# which the functional mode alone would leave untimed.
rename set_case_analysis layout_set_case_analysis
proc set_case_analysis { args } {}
source [file join [file dirname [info script]] dalby_dfs_base_func.sdc]
rename set_case_analysis {}
rename layout_set_case_analysis set_case_analysis
