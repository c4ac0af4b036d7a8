# Layout settings that break the floorplan targets: the top layers are back
# and the core is sized for 70%.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
export MIN_CLK_ROUTING_LAYER = M4
export CORE_TARGET_UTILIZATION = 0.70
export CORE_TARGET_ASPECT = 1.6
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*
