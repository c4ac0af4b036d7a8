# Slack on extracted wires, each corner reading the parasitics for itself

source [file join [file dirname [info script]] stage_summary.tcl]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
stage_summary "final"
