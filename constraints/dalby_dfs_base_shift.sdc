# Dalby-DFS scan shift mode of release 1.4 and the 1 GHz grade, in ps and fF

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name pix_clk -period 10000 [get_ports pix_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test inputs
# Shift holds scan_en high, which opens every clock gate, selects the scan
# input of every flop and holds the SRAM chip enables low. test_mode is high,
# so each domain's flops take their reset straight from its port.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, which is used at every corner, so
# their own delays take 10% each way instead of 5%, and their setup and hold
# values are raised by 10%. The timer scales a hold value by the early factor.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

# Boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# core_clk: scan chains 0 to 13, half the period each way
set core [at_mean_arrival core_clk]
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13}
set scan_inputs [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set scan_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core -max 5000 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 5000 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# core_clk: functional ports at their functional budgets
set_input_delay {*}$core -max 445 [get_ports mc_cmd_ready]
set_input_delay {*}$core -min 0 [get_ports mc_cmd_ready]
set_output_delay {*}$core -max 445 [get_ports {mc_cmd_valid mc_cmd_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {mc_cmd_valid mc_cmd_data[*]}]
set_input_delay {*}$core -max 555 [get_ports mc_evt_*]
set_input_delay {*}$core -min 0 [get_ports mc_evt_*]

# pix_clk: scan chain 14
set pix [at_mean_arrival pix_clk]
set_input_delay {*}$pix -max 5000 [get_ports {scan_in[14]}]
set_input_delay {*}$pix -min 0 [get_ports {scan_in[14]}]
set_output_delay {*}$pix -max 5000 [get_ports {scan_out[14]}]
set_output_delay {*}$pix -min 0 [get_ports {scan_out[14]}]

# pix_clk: functional ports
set_input_delay {*}$pix -max 760 [get_ports dp_*]
set_input_delay {*}$pix -min 0 [get_ports dp_*]

# ring_clk: scan chain 15
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

# ring_clk: functional ports
set_input_delay {*}$ring -max 5000 [get_ports rr_in_*]
set_input_delay {*}$ring -min 0 [get_ports rr_in_*]
set_output_delay {*}$ring -max 5000 [get_ports rr_out_*]
set_output_delay {*}$ring -min 0 [get_ports rr_out_*]

# Resets
# With test_mode high the reset ports drive the flops of their domain
# directly. The tester changes them only while the clocks stand still, so each
# is bounded to one shift period and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n pix_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n pix_rst_n ring_rst_n}]

# Node number
# strap_node_id is tied at the top level and never changes while a clock runs.
# It is bounded to one period, and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports strap_node_id*]
set_false_path -hold -from [get_ports strap_node_id*]

# Crossings
# No chain crosses a clock domain, and the functional crossings carry nothing
# while scan_en is high. They stay bounded to one shift period, without a hold
# check, because the three clocks still have no fixed phase.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pix_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
