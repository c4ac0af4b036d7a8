# Slack, skew and area after a stage, for the run records

proc stage_summary { stage } {
  puts "Stage $stage: setup, both corners"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  puts "Stage $stage: hold, both corners"
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -min_delay -corner fast -digits 1
  report_clock_skew -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
  report_design_area
}
