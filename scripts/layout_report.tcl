# Placed design: area, slow-corner timing and congestion, for the run records

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Area
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] == "CORE_WELLTAP" || [$master isEndCap] } {
    set tap_area [expr { $tap_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
    incr cells
  }
}
puts [format "area: core %.1f um2, %d cells %.1f um2, taps %.1f um2, macros %.1f um2" \
  $core_area $cells $cell_area $tap_area $macro_area]
puts [format "utilisation: %.1f%% (cells and macros), %.1f%% (with taps), cells in the free area %.1f%%" \
  [expr { 100 * ($cell_area + $macro_area) / $core_area }] \
  [expr { 100 * ($cell_area + $tap_area + $macro_area) / $core_area }] \
  [expr { 100 * $cell_area / ($core_area - $macro_area) }]]

# Timing at the slow corner
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -path_group core_clk -fields {slew cap fanout} -digits 1

# Pick loop
# The tracker registers the banks' ready bits, the picker selects on them,
# and the pick goes back into the tracker's pending bits in the same cycle.
set tracker {}
foreach register [all_registers -cells] {
  if { [string match *u_tracker.* [get_full_name $register]] } {
    lappend tracker $register
  }
}
puts "pick loop: [llength $tracker] tracker registers"
report_checks -path_delay max -from $tracker -path_group core_clk -fields {slew cap fanout} -digits 1
report_checks -path_delay max -from [all_registers -clock_pins] -to $tracker -path_group core_clk \
  -fields {slew cap fanout} -digits 1

# Static IR drop estimate
# Every input toggles at 0.1 and the SRAMs draw their Liberty power, at the
# corner's supply. Sign-off judges the workload's activity at the typical corner.
set_power_activity -input -activity 0.1
report_power -corner slow
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr { $net == "VDD" ? $::env(VOLTAGE) : 0.0 }]
  analyze_power_grid -net $net -corner slow -source_type STRAPS
}

# Congestion after a trial global route, which is not kept
global_route -allow_congestion -verbose
