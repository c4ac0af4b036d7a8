# Dalby-DFS layout settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR := $(PROJECT_DIR)/flow

# Design
export DESIGN_NAME = dalby_dfs
export DESIGN_NICKNAME = dalby_dfs
export PLATFORM = asap7
export PLATFORM_DIR ?= $(PROJECT_DIR)/build/platform/asap7
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/dalby_dfs.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/dalby_dfs_layout.sdc

# Libraries
# Setup is repaired at the slow corner and hold at both. The SRAMs have a
# typical view only, which stands in at both corners.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# The platform overwrites this list after reading the design's settings.
# DFFHQx4 has no scan twin, and new clock gates come only from the RTL.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*

# Floorplan
# The outline was frozen at the RTL freeze. It was sized then for 56% of the
# core at an aspect of 1.6, with a margin of four rows on every side, and the
# layout check still holds the design to those two targets.
export DIE_AREA = 0 0 198.18 123.66
export CORE_AREA = 1.08 1.08 197.10 122.58
export CORE_TARGET_UTILIZATION = 0.56
export CORE_TARGET_ASPECT = 1.6

# At 58% of the core the cells fill half of the free rows beside the SRAMs, so
# even 24% more from the tree and the repairs (7 to 9% so far) keeps them
# within the placement density.
export CORE_UTILIZATION_LIMIT = 0.58

export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/floorplan_saved.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_saved.tcl

# Clock tree
# Timing repair waits until the hook after the tree has read the constraints
# again. The flow drops SDC_FILE after synthesis, so they go under a name of
# their own.
export TIMING_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl

# Setup is repaired to 40 ps. At 5 ps the slack left at sign-off followed where
# the tree put the urgency adder's two ends (+27 ps on one layout), and 40 ps
# gave +68 ps on the same netlist for no more area. Hold is padded to 15 ps
# before routing, because estimated wires were kind to the SRAM inputs. The
# repair on routed wires keeps 40 ps of setup and 10 ps of hold.
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN = 15

# Routing
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_saved.tcl
export POST_FILLCELL_TCL = $(FLOW_DIR)/route_saved.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_saved.tcl

# Decap cells placed after routing can come too close to the wires, so the
# rows are filled with plain fillers, in the Vt of the cells beside each gap.
override export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R \
                             FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# Runs
export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1
