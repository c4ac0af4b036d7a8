# Dalby-DFS layout settings of the tape-out base (release 1.4)
#
# Release 1.0's settings (flow/config.mk), with the base's changes below.
# Release 1.4 takes release 1.3's slot: the same outline, signal pins and
# macros, with a grid fed at the outline and the mesh rows, decoupling cells
# and spare cells.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Floorplan
# Every signal pin goes where release 1.3's final layout has it, and the pin
# placer does not run.
export FOOTPRINT_TCL = $(FLOW_DIR)/pins_frozen.tcl

# The deadline mends added about 3,300 to 4,000 cells, so the cells take 58.6
# to 59% of the frozen core. At 60% they fill a little over half of the free
# rows beside the SRAMs, and the 7 to 9% that the tree and the repairs add
# keeps them within the placement density.
export CORE_UTILIZATION_LIMIT = 0.60
export PINS_REFERENCE_DEF ?= $(PROJECT_DIR)/build/eco2/layout/final.def

# Supply grid
# M7 bands over the ring SRAMs and over the two recent-row SRAMs, and the
# logic bands east of the ring SRAMs, which keep clear of the macros' halos.
# An M5 and M6 mesh over each recent-row SRAM joins its pins to every strap
# above. Every M7 strap is 0.288 um wide, so that the rail stacks get a
# single V6 bar cut.
export PDN_TCL = $(FLOW_DIR)/pdn_base.tcl
export PDN_RING_WIDTH = 0.288
export PDN_RING_PITCH = 2.816
export PDN_RECENT_WIDTH = 0.288
export PDN_RECENT_PITCH = 1.28
export PDN_RECENT_MARGIN = 0
export PDN_SPARSE_WIDTH = 0.288
export PDN_SPARSE_PITCH = 5.504
export PDN_RECENT_MESH = 1
export PDN_RECENT_M5_PITCH = 2.0
export PDN_RAIL_VIA_COLUMNS = 8

# Placement
# Spare cells join after the scan stitch and are locked once placed.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch_spares.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_saved_spares.tcl

# Routing
# Decoupling cells go into the rows after global routing and its repair,
# before detailed routing.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_decap.tcl
