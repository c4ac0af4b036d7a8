# Slack after repair on global routes, and the repaired placement

source [file join [file dirname [info script]] stage_summary.tcl]
stage_summary "global route"
write_def $::env(RESULTS_DIR)/5_1_grt.def
