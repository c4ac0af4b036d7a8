# Dalby-DFS functional mode, in ps and fF

# Clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name pix_clk -period 1683 [get_ports pix_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test inputs
# Functional use holds scan_en and test_mode low. The layout constraints read
# this file with set_case_analysis turned off, so that synthesis and layout
# still time the scan shift paths and repair their hold.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, which is used at every corner, so
# their own delays take 10% each way instead of 5%. Their setup and hold
# values are those of the view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

# Boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# core_clk: command port
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 445 [get_ports mc_cmd_ready]
set_input_delay {*}$core -min 0 [get_ports mc_cmd_ready]
set_output_delay {*}$core -max 445 [get_ports {mc_cmd_valid mc_cmd_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {mc_cmd_valid mc_cmd_data[*]}]

# core_clk: bank events
set_input_delay {*}$core -max 555 [get_ports mc_evt_*]
set_input_delay {*}$core -min 0 [get_ports mc_evt_*]

# core_clk: scan and test, half the period each way
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13}
set scan_inputs [get_ports [concat scan_en test_mode [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set scan_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core -max 555 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 555 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# pix_clk: scanout position and fill levels
set pix [at_mean_arrival pix_clk]
set_input_delay {*}$pix -max 760 [get_ports dp_*]
set_input_delay {*}$pix -min 0 [get_ports dp_*]

# pix_clk: scan chain 14
set_input_delay {*}$pix -max 841 [get_ports {scan_in[14]}]
set_input_delay {*}$pix -min 0 [get_ports {scan_in[14]}]
set_output_delay {*}$pix -max 841 [get_ports {scan_out[14]}]
set_output_delay {*}$pix -min 0 [get_ports {scan_out[14]}]

# ring_clk: register ring
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 5000 [get_ports rr_in_*]
set_input_delay {*}$ring -min 0 [get_ports rr_in_*]
set_output_delay {*}$ring -max 5000 [get_ports rr_out_*]
set_output_delay {*}$ring -min 0 [get_ports rr_out_*]

# ring_clk: scan chain 15
set_input_delay {*}$ring -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

# Resets
# Each reset port clears the first two flops of its domain's synchronizer
# asynchronously and reaches nothing else, so it has no clock. The bound of one
# period of its domain keeps that path short, and the hold check goes because
# the synchronizer retimes both edges.
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 1683 -ignore_clock_latency -from [get_ports pix_rst_n]
set_false_path -hold -from [get_ports pix_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Node number
# strap_node_id is tied at the top level and never changes while a clock runs.
# It is bounded to one ring_clk period, and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports strap_node_id*]
set_false_path -hold -from [get_ports strap_node_id*]

# Crossings
# The snapshot goes from pix_clk to core_clk by a four-phase handshake whose
# request passes a synchronizer while the data stand still. The request and
# the data are bounded to one core_clk period, and have no hold check because
# the two clocks have no fixed phase.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks core_clk]

# The snapshot acknowledge returns through a synchronizer in pix_clk. The test
# inputs, timed to core_clk, also reach the pix_clk registers. All are bounded
# to one core_clk period, the shorter of the two, without a hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pix_clk]

# A register request goes from ring_clk to core_clk by a four-phase handshake,
# with the request word held still. Bounded to one core_clk period, without a
# hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The acknowledge, the response word held with it, the core reset copy and the
# test inputs go from core_clk to ring_clk. Bounded to one core_clk period,
# without a hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
