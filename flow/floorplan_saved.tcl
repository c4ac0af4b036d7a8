# Grid check and floorplan views

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_def $::env(RESULTS_DIR)/2_floorplan.def
