# Supply and constraint checks, and placed views

foreach net {VDD VSS} {
  check_power_grid -net $net
}

if { ![check_setup -unconstrained_endpoints -verbose] } {
  utl::error FLW 920 "The constraints leave endpoints untimed."
}

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
