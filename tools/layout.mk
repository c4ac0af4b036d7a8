# Floorplan to GDS: the ORFS flow, run by laypnr, on flow/config.mk (or the
# settings file that LAYOUT_CONFIG names)
#
# Each stage keeps a digest of its inputs' contents and runs again only when
# that digest changes, so an edited script or a new netlist redoes its stage
# and everything after it, while a touched file does not.

LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/dalby_dfs.v
LAYOUT_SDC ?= constraints/dalby_dfs_layout.sdc
LAYOUT_PLATFORM ?= build/platform/asap7
LAYOUT_PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PNR_EXE ?= /usr/local/bin/laypnr
LAYOUT_CONFIG ?= flow/config.mk
# The settings files that the stages' digests read, and inputs of the
# floorplan beyond the release's own
LAYOUT_CONFIG_FILES ?= $(LAYOUT_CONFIG)
LAYOUT_EXTRA_INPUTS ?=

# laypnr's own settings
# Its tree builder spends skew on timing unless -max_skew bounds it, and the
# port registers then drift from their mean arrival. A 55 ps slew aim at the
# slow corner keeps register clock pins well under the 60 ps limit at the
# typical corner. After detailed routing its own repair works on extracted
# wires.
LAYOUT_CTS_ARGS ?= -max_skew 25 -max_slew 55 \
	-buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
LAYOUT_ROUTE_REPAIR ?= tools/route_repair.tcl

layout_results := $(abspath $(LAYOUT_DIR))
layout_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(LAYOUT_CONFIG)) \
	OPENROAD_EXE=$(PNR_EXE) \
	PLATFORM_DIR=$(abspath $(LAYOUT_PLATFORM)) \
	SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
	SDC_FILE=$(abspath $(LAYOUT_SDC)) \
	WORK_HOME=$(layout_results) \
	RESULTS_DIR=$(layout_results) \
	LOG_DIR=$(layout_results)/logs \
	REPORTS_DIR=$(layout_results)/reports \
	OBJECTS_DIR=$(layout_results)/objects \
	CTS_ARGS='$(LAYOUT_CTS_ARGS)' \
	POST_DETAIL_ROUTE_TCL=$(abspath $(LAYOUT_ROUTE_REPAIR))

floorplan_inputs = $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(FUNC_SDC) $(LAYOUT_PLATFORM)/lef/asap7_tech_7m.lef \
	flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl \
	flow/tapcell.tcl flow/pdn.tcl flow/floorplan_saved.tcl $(LAYOUT_PLATFORM)/config.mk $(LAYOUT_EXTRA_INPUTS)
place_inputs = $(LAYOUT_DIR)/floorplan.digest flow/scan_stitch.tcl flow/place_saved.tcl
cts_inputs = $(LAYOUT_DIR)/place.digest flow/clock_tree.tcl flow/cts_repair.tcl flow/stage_summary.tcl
grt_inputs = $(LAYOUT_DIR)/cts.digest flow/global_route_saved.tcl
route_inputs = $(LAYOUT_DIR)/grt.digest $(LAYOUT_ROUTE_REPAIR) flow/route_saved.tcl
final_inputs = $(LAYOUT_DIR)/route.digest flow/final_saved.tcl

# A digest file is rewritten only when the contents it covers change. The
# settings count up to the stage's own section of the settings files, so that a
# change to the routing settings leaves the placement standing.
define layout_digest
	@mkdir -p $(@D)
	@md5sum $(1) > $@.new
	@awk '/^# (Design|Libraries|Floorplan|Routing layers|Placement|Clock tree|Routing|Runs)$$/ \
	  { section = substr($$0, 3) } section !~ /^($(or $(2),-))$$/' $(LAYOUT_CONFIG_FILES) | md5sum >> $@.new
	@echo '$(3)' | md5sum >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: floorplan place cts groute route finish gds place-report layout-check layout-check-cases \
	layout-reference-cases gds-check-cases layout-check-final picture picture-final FORCE

floorplan: $(LAYOUT_DIR)/2_floorplan.def

place: $(LAYOUT_DIR)/3_place.def

cts: $(LAYOUT_DIR)/4_cts.def

groute: $(LAYOUT_DIR)/5_1_grt.def

route: $(LAYOUT_DIR)/5_route.def

finish: $(LAYOUT_DIR)/final.def

gds: $(LAYOUT_DIR)/final.gds

$(LAYOUT_DIR)/floorplan.digest: FORCE $(LAYOUT_NETLIST) $(LAYOUT_PLATFORM)/lef/asap7_tech_7m.lef
	$(call layout_digest,$(floorplan_inputs),Clock tree|Routing)

$(LAYOUT_DIR)/place.digest: FORCE $(LAYOUT_DIR)/2_floorplan.def
	$(call layout_digest,$(place_inputs),Clock tree|Routing)

$(LAYOUT_DIR)/cts.digest: FORCE $(LAYOUT_DIR)/3_place.def
	$(call layout_digest,$(cts_inputs),Routing,$(LAYOUT_CTS_ARGS))

$(LAYOUT_DIR)/grt.digest: FORCE $(LAYOUT_DIR)/4_cts.def
	$(call layout_digest,$(grt_inputs),)

$(LAYOUT_DIR)/route.digest: FORCE $(LAYOUT_DIR)/5_1_grt.def
	$(call layout_digest,$(route_inputs),)

$(LAYOUT_DIR)/finish.digest: FORCE $(LAYOUT_DIR)/5_route.def
	$(call layout_digest,$(final_inputs),)

$(LAYOUT_DIR)/2_floorplan.def: $(LAYOUT_DIR)/floorplan.digest
	rm -f $(LAYOUT_DIR)/[1-6]_* $(LAYOUT_DIR)/logs/[1-6]_* $(LAYOUT_DIR)/final.*
	mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports $(LAYOUT_DIR)/objects
	cp $(LAYOUT_NETLIST) $(LAYOUT_DIR)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_DIR)/1_2_yosys.sdc
	cp $(FUNC_SDC) $(LAYOUT_DIR)/$(notdir $(FUNC_SDC))
	$(layout_orfs) do-1_synth
	@if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(LAYOUT_DIR)/logs/1_synth.log; then \
	  echo "The constraints name objects that the netlist lacks."; exit 1; fi
	$(layout_orfs) do-floorplan
	test -s $@

$(LAYOUT_DIR)/3_place.def: $(LAYOUT_DIR)/place.digest $(LAYOUT_DIR)/2_floorplan.def
	rm -f $(LAYOUT_DIR)/[3-6]_* $(LAYOUT_DIR)/logs/[3-6]_* $(LAYOUT_DIR)/final.*
	$(layout_orfs) do-place
	test -s $@

$(LAYOUT_DIR)/3_place.v: $(LAYOUT_DIR)/3_place.def
	test -s $@

$(LAYOUT_DIR)/4_cts.def: $(LAYOUT_DIR)/cts.digest $(LAYOUT_DIR)/3_place.def
	rm -f $(LAYOUT_DIR)/[4-6]_* $(LAYOUT_DIR)/logs/[4-6]_* $(LAYOUT_DIR)/final.*
	$(layout_orfs) do-cts
	test -s $@

$(LAYOUT_DIR)/5_1_grt.def: $(LAYOUT_DIR)/grt.digest $(LAYOUT_DIR)/4_cts.def
	rm -f $(LAYOUT_DIR)/5_* $(LAYOUT_DIR)/6_* $(LAYOUT_DIR)/logs/5_* $(LAYOUT_DIR)/logs/6_* \
	  $(LAYOUT_DIR)/final.* $(LAYOUT_DIR)/route.guide
	$(layout_orfs) do-5_1_grt
	test -s $@

# Detailed routing, its antenna check and the filler cells
$(LAYOUT_DIR)/5_route.def: $(LAYOUT_DIR)/route.digest $(LAYOUT_DIR)/5_1_grt.def
	rm -f $(LAYOUT_DIR)/5_[2-9]_* $(LAYOUT_DIR)/5_route.* $(LAYOUT_DIR)/6_* \
	  $(LAYOUT_DIR)/logs/5_[2-9]_* $(LAYOUT_DIR)/logs/6_* $(LAYOUT_DIR)/final.*
	$(layout_orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	test -s $@

# Extraction and the final views
$(LAYOUT_DIR)/final.def: $(LAYOUT_DIR)/finish.digest $(LAYOUT_DIR)/5_route.def
	rm -f $(LAYOUT_DIR)/6_* $(LAYOUT_DIR)/logs/6_* $(LAYOUT_DIR)/final.*
	$(layout_orfs) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	cp $(LAYOUT_DIR)/6_final.def $@

# The GDS is streamed beside the DEF, and must hold no shape above M7.
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def flow/stream_gds.py scripts/check_gds_layers.py
	$(LAYOUT_PYTHON) flow/stream_gds.py --def $< --platform $(LAYOUT_PLATFORM) --out $@.new \
	  > $(LAYOUT_DIR)/logs/stream_gds.log
	$(LAYOUT_PYTHON) scripts/check_gds_layers.py --tech $(LAYOUT_PLATFORM)/KLayout/asap7.lyt $@.new
	mv $@.new $@

# Area, slow-corner timing, the pick loop and a trial global route
place-report: $(LAYOUT_DIR)/logs/3_report.log

$(LAYOUT_DIR)/logs/3_report.log: $(LAYOUT_DIR)/3_place.def scripts/layout_report.tcl
	$(layout_orfs) run RUN_SCRIPT=$(abspath scripts/layout_report.tcl) RUN_LOG_NAME_STEM=3_report \
	  > /dev/null
	grep -E '^(area|utilisation|wns|tns|worst slack)' $@

layout-check: $(LAYOUT_DIR)/3_place.def layout-check-cases layout-reference-cases gds-check-cases
	$(LAYOUT_PYTHON) scripts/check_layout.py --config $(LAYOUT_CONFIG) \
	  --platform $(LAYOUT_PLATFORM) --floorplan $(LAYOUT_DIR)/2_floorplan.def \
	  --placed $(LAYOUT_DIR)/3_place.def $(LAYOUT_CHECK_ARGS)

# The check must fail on a known bad layout and config, each check for its
# own fault, or it proves nothing about the real one.
layout-check-cases:
	@mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_PYTHON) scripts/check_layout.py --config tests/cases/layout_bad.mk \
	  --platform $(LAYOUT_PLATFORM) --floorplan tests/cases/layout_bad.def \
	  --placed tests/cases/layout_bad.def > $(LAYOUT_DIR)/layout_bad.log; test $$? -eq 1
	sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(LAYOUT_DIR)/layout_bad.log | diff - tests/cases/layout_bad.expected
	@echo "The layout check fails the bad case as expected."

# The comparison with a reference layout, on a copy of a small one with one
# SRAM moved, another flipped and a VSS strap moved, and against references
# without a power grid or without a file. The small layout also fills far more
# than the floorplan limit of its reference's outline. A settings file whose
# include is missing must stop the check.
layout-reference-cases:
	@mkdir -p $(LAYOUT_DIR)
	rm -f $(LAYOUT_DIR)/reference_absent.def
	awk -f tests/cases/reference_bad.awk tests/cases/reference.def > $(LAYOUT_DIR)/reference_bad.def
	awk '/^SPECIALNETS/, /^END SPECIALNETS/ { next } { print }' tests/cases/reference.def \
	  > $(LAYOUT_DIR)/reference_cut.def
	for reference in tests/cases/reference.def $(LAYOUT_DIR)/reference_cut.def $(LAYOUT_DIR)/reference_absent.def; do \
	  $(LAYOUT_PYTHON) scripts/check_layout.py --config flow/config_1ghz.mk --platform $(LAYOUT_PLATFORM) \
	    --floorplan $(LAYOUT_DIR)/reference_bad.def --placed $(LAYOUT_DIR)/reference_bad.def \
	    --reference $$reference; test $$? -eq 1 || exit 1; \
	done > $(LAYOUT_DIR)/reference_bad.log
	sed -n 's/^FAIL \(reference\.[^:]*\):.*/\1/p' $(LAYOUT_DIR)/reference_bad.log | diff - tests/cases/reference_bad.expected
	grep -q '^FAIL outline.utilisation: .*, at most 60% in the reference.s outline$$' $(LAYOUT_DIR)/reference_bad.log
	$(LAYOUT_PYTHON) scripts/check_layout.py --config tests/cases/layout_include_bad.mk \
	  --platform $(LAYOUT_PLATFORM) --floorplan tests/cases/reference.def \
	  --placed tests/cases/reference.def > $(LAYOUT_DIR)/layout_include_bad.log; test $$? -eq 2
	grep -x 'FAIL inputs: tests/cases/layout_include_bad.mk includes layout_absent.mk, which cannot be found' \
	  $(LAYOUT_DIR)/layout_include_bad.log
	@echo "The reference comparison fails the bad cases as expected."

# The GDS check on a text GDS with shapes on every removed layer and on one
# that the layer map lacks
gds-check-cases:
	@mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_PYTHON) scripts/check_gds_layers.py --tech $(LAYOUT_PLATFORM)/KLayout/asap7.lyt \
	  tests/cases/layout_gds_bad.txt > $(LAYOUT_DIR)/layout_gds_bad.log; test $$? -eq 1
	sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(LAYOUT_DIR)/layout_gds_bad.log | diff - tests/cases/layout_gds_bad.expected
	@echo "The GDS check fails the bad case as expected."

# The routed layout against the same targets, and the chains that the shift
# simulation runs through, traced from the final DEF
layout-check-final: $(LAYOUT_DIR)/final.gds layout-check-cases layout-reference-cases
	$(LAYOUT_PYTHON) scripts/check_layout.py --config $(LAYOUT_CONFIG) \
	  --platform $(LAYOUT_PLATFORM) --floorplan $(LAYOUT_DIR)/2_floorplan.def \
	  --placed $(LAYOUT_DIR)/final.def --chains $(LAYOUT_DIR)/scan_chains.tsv $(LAYOUT_CHECK_ARGS)

# Two small pictures for the run records: the placement, and the routing
# congestion estimated from it
picture: $(LAYOUT_DIR)/3_place.def
	cd $(LAYOUT_DIR) && QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(layout_results)/objects \
	  LAYOUT_PLATFORM=$(abspath $(LAYOUT_PLATFORM)) LAYOUT_DEF=$(layout_results)/3_place.def \
	  LAYOUT_IMAGE=$(layout_results)/place.png LAYOUT_CONGESTION_IMAGE=$(layout_results)/congestion.png \
	  openroad -no_splash -exit $(CURDIR)/scripts/layout_picture.tcl > $(layout_results)/logs/picture.log 2>&1
	convert $(LAYOUT_DIR)/place.png -resize 640x -colors 64 runs/place.png
	convert $(LAYOUT_DIR)/congestion.png -resize 640x -colors 64 runs/place_congestion.png

# The routed design, for the README and the run records
PICTURE_FINAL ?= runs/final.png
picture-final: $(LAYOUT_DIR)/final.def
	cd $(LAYOUT_DIR) && QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(layout_results)/objects \
	  LAYOUT_PLATFORM=$(abspath $(LAYOUT_PLATFORM)) LAYOUT_DEF=$(layout_results)/final.def \
	  LAYOUT_IMAGE=$(layout_results)/final.png LAYOUT_ROUTED=1 \
	  openroad -no_splash -exit $(CURDIR)/scripts/layout_picture.tcl > $(layout_results)/logs/picture_final.log 2>&1
	convert $(LAYOUT_DIR)/final.png -resize 640x -colors 64 $(PICTURE_FINAL)

# Vt share of the routed netlist, after the tree and the repairs on routed wires
.PHONY: vt-mix-routed
vt-mix-routed: $(LAYOUT_DIR)/final.def
	$(PYTHON) scripts/vt_mix.py $(LAYOUT_DIR)/6_final.v

# Setup gap by path group after global routing, for the run records
.PHONY: groute-gap
groute-gap: $(LAYOUT_DIR)/5_1_grt.def scripts/timing_gap.tcl
	GAP_STAGE=5_1_grt GAP_OUT=$(layout_results)/reports/gap_grt.rpt GAP_PATHS=8 \
	  $(layout_orfs) run RUN_SCRIPT=$(abspath scripts/timing_gap.tcl) RUN_LOG_NAME_STEM=5_gap > /dev/null
	head -30 $(LAYOUT_DIR)/reports/gap_grt.rpt
