# laypnr: timing on extracted wires, repaired and routed again

# Estimates before routing were up to 15 ps kind to hold into the SRAM write
# data, which the fast corner then met by 0.4 ps. laypnr's own repair works on
# the extracted wires and keeps the routing clean.
repair_routed_timing -setup_margin 40 -hold_margin 10 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
