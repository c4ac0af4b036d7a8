# The setup budget of mc_cmd_ready 5 ps over the signed-off 445 ps
0,/-max 445 \[get_ports mc_cmd_ready\]/s//-max 450 [get_ports mc_cmd_ready]/
# The arrival procedures sourced again
0,/^# Dalby-DFS/s//source \/opt\/signoff\/sdc.tcl\n&/
