# No generated header
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name pix_clk -period 1683 [get_ports pix_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
