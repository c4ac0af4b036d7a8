# Filled rows, and the routed views

check_placement -verbose
write_def $::env(RESULTS_DIR)/5_route.def
write_verilog $::env(RESULTS_DIR)/5_route.v -remove_cells [find_physical_only_masters]
