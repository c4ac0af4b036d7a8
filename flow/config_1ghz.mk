# Dalby-DFS layout settings of the 1 GHz grade
#
# Release 1.0's settings (flow/config.mk), with the grade's changes below.
# The grade takes release 1.1's slot: the same outline, pins, macros and
# power grid, with core_clk at 1000 ps.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Floorplan
# Every signal pin goes where release 1.1's final layout has it, and the pin
# placer does not run.
export FOOTPRINT_TCL = $(FLOW_DIR)/pins_frozen.tcl

# The deadline mends added about 3,300 to 4,000 cells, so the cells take 58.6
# to 59% of the frozen core. At 60% they fill a little over half of the free
# rows beside the SRAMs, and the 7 to 9% that the tree and the repairs add
# keeps them within the placement density.
export CORE_UTILIZATION_LIMIT = 0.60
export PINS_REFERENCE_DEF ?= $(PROJECT_DIR)/build/eco1/layout/final.def

# Placement
# Synthesized at 1000 ps, the netlist drives its reset through one more level
# of buffers, so the scan stitch looks 10 gates back from a chain end's D input
# for the output stage of the reset synchroniser.
export SCAN_RESET_LEVELS = 10
