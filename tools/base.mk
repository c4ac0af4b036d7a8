# Release 1.4: the tape-out base of the 900 MHz block
#
# A new layout in release 1.3's slot, with a grid fed at the outline and the
# mesh rows, decoupling cells and spare cells. The source is release 1.3's
# RTL and bench with the patches of eco/mend, in a copy under build/base/src.
# gatesyn synthesizes it at 1111 ps by the release's script, with the base's
# own constraints, and laypnr lays it out with the release's scripts and the
# settings in flow/config_base.mk.

BASE := base
BASE_DIR := build/$(BASE)
BASE_SRC := $(BASE_DIR)/src
BASE_PATCHES := $(ECO2_PATCHES) eco/mend/rtl.patch eco/mend/line_sync.patch eco/mend/id_base.patch eco/mend/bench.patch
BASE_FUNC_SDC := constraints/dalby_dfs_$(BASE)_func.sdc
BASE_LAYOUT_SDC := constraints/dalby_dfs_$(BASE)_layout.sdc
BASE_SHIFT_SDC := constraints/dalby_dfs_$(BASE)_shift.sdc
BASE_LAYOUT := $(BASE_DIR)/layout
BASE_NETLIST := $(BASE_DIR)/synth/$(DESIGN_TOP).v
BASE_CONFIG := signoff/dalby_dfs_$(BASE).toml
BASE_REFERENCE_DEF := $(ECO2_LAYOUT)/final.def
BASE_HANDOFF_DIR := build/handoff/$(DESIGN_TOP)-1.4
BASE_FLOW_FILES := flow/config_base.mk flow/pins_frozen.tcl flow/pdn_base.tcl flow/spares.tcl \
	flow/spares_lock.tcl flow/decap.tcl flow/scan_stitch_spares.tcl flow/place_saved_spares.tcl \
	flow/global_route_decap.tcl

# Feed points (specification, IR drop): the strap ends at the outline and the
# two rows of the redistribution mesh's vias
FEED_ROWS := 41.22,82.44

# Patched copy of release 1.3's RTL, bench and design file
.PHONY: base-src base-synth
base-src: $(BASE_SRC)/design.json

$(BASE_SRC)/design.json: $(BASE_PATCHES) $(RTL_FILES) tb/dalby_dfs_tb.sv design.json tools/base.mk
	rm -rf $(BASE_SRC)
	mkdir -p $(BASE_SRC)
	cp -r rtl tb design.json $(BASE_SRC)/
	for patch in $(BASE_PATCHES); do \
	  patch -d $(BASE_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = [sys.argv[2] + f for f in d["files"]]; \
	  d["bench"]["files"] = [sys.argv[2] + f for f in d["bench"]["files"]]; \
	  d["flow"]["sdc"] = [sys.argv[3]]; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $@ $(BASE_SRC)/ $(BASE_FUNC_SDC)

# Synthesis of the patched RTL, by the release's script and settings
base-synth: $(BASE_NETLIST)

$(BASE_NETLIST): $(BASE_SRC)/design.json $(BASE_LAYOUT_SDC) $(BASE_FUNC_SDC) tools/synth.tcl scripts/vt_mix.py $(TECH_LEF)
	rm -rf $@ $(@D)/stages
	mkdir -p $(@D)
	SYNTH_TOP=$(DESIGN_TOP) SYNTH_OUT=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(THREADS) \
	  SYNTH_FILES="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$<"))["files"]))')" \
	  WINDOW_DEPTH= SYNTH_SDC=$(BASE_LAYOUT_SDC) SYNTH_RESETS="$(RESET_PORTS)" \
	  gatesyn --run-record $(@D)/run.json tools/synth.tcl 2> $(@D)/synth.log || { tail -20 $(@D)/synth.log; exit 1; }
	$(PYTHON) scripts/vt_mix.py $@ > $(@D)/cell_count.txt || { cat $(@D)/cell_count.txt; rm -f $@; exit 1; }
	cat $(@D)/cell_count.txt

base_make = $(MAKE) --no-print-directory LAYOUT_DIR=$(BASE_LAYOUT) \
	LAYOUT_NETLIST=$(BASE_NETLIST) LAYOUT_SDC=$(BASE_LAYOUT_SDC) FUNC_SDC=$(BASE_FUNC_SDC) \
	SHIFT_SDC=$(BASE_SHIFT_SDC) VIEWS_SDC=constraints/dalby_dfs_$(BASE)_views.sdc \
	LAYOUT_CONFIG=flow/config_$(BASE).mk LAYOUT_CONFIG_FILES="flow/config.mk flow/config_$(BASE).mk" \
	LAYOUT_EXTRA_INPUTS="$(BASE_FLOW_FILES) $(BASE_REFERENCE_DEF)" \
	PINS_REFERENCE_DEF=$(abspath $(BASE_REFERENCE_DEF)) \
	LAYOUT_CHECK_ARGS="--reference $(BASE_REFERENCE_DEF) --reference-parts macros --supply-pin-layers M6,M7 --straps-to-outline" \
	PLACED_NETLIST=$(BASE_LAYOUT)/3_place.v \
	DFT_DIR=$(BASE_DIR)/dft DFT_SYNTH_NETLIST=$(BASE_NETLIST) \
	DFT_RTL="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(BASE_SRC)/design.json"))["files"]))')" \
	HANDOFF_DIR=$(BASE_HANDOFF_DIR) HANDOFF_CONFIG=$(BASE_CONFIG)

.PHONY: base-place base-groute base-gds
base-place: $(BASE_NETLIST) $(BASE_REFERENCE_DEF)
	$(base_make) place place-report vt-mix

base-groute: $(BASE_NETLIST) $(BASE_REFERENCE_DEF)
	$(base_make) groute groute-gap

base-gds: $(BASE_NETLIST) $(BASE_REFERENCE_DEF)
	$(base_make) gds

# The placed netlist against the base's RTL, as for release 1.0
BASE_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(BASE_SRC)/design.json"))["files"]))')
.PHONY: base-equiv
base-equiv: RTL_FILES = $(BASE_RTL_FILES)
base-equiv: $(BASE_NETLIST) $(BASE_LAYOUT)/3_place.def
	$(call eqcheck_job,$(BASE)-place,$(BASE_LAYOUT)/3_place.v,$(BASE_DIR)/synth/stages,scan_out)

# Feed points of the routed grid, against the sign-off's sources
.PHONY: base-feed base-feed-cases
base-feed: base-gds base-feed-cases
	@mkdir -p $(BASE_DIR)/feed
	$(PYTHON) scripts/feed_points.py $(BASE_LAYOUT)/final.def --rows $(FEED_ROWS) \
	  --out $(BASE_DIR)/feed/sources.toml --table $(BASE_DIR)/feed/points.tsv
	diff -I '^#' $(BASE_DIR)/feed/sources.toml signoff/dalby_dfs_base.sources.toml
	$(PYTHON) scripts/feed_points.py $(BASE_LAYOUT)/final.def \
	  --out $(BASE_DIR)/feed/ends.toml
	diff -I '^#' $(BASE_DIR)/feed/ends.toml signoff/feed/base_ends.toml

# Release 1.3's grid stops 1.07 um short of the outline: with no end margin it
# gives no strap end, and the script must stop
base-feed-cases: eco2-gds
	@mkdir -p $(BASE_DIR)/feed
	@if $(PYTHON) scripts/feed_points.py $(ECO2_LAYOUT)/final.def --out $(BASE_DIR)/feed/short.toml \
	    > $(BASE_DIR)/feed/short.log 2>&1; then \
	  echo "The feed points were found on straps that stop short of the outline"; exit 1; fi
	grep -q 'has no stripe end at the outline' $(BASE_DIR)/feed/short.log
	@echo "The feed-point script stops on a grid short of the outline as expected."

# Spare-cell list, a hand-off view, and its bad cases
.PHONY: base-spares base-spares-cases
base-spares: base-gds base-spares-cases
	$(PYTHON) scripts/spare_list.py $(BASE_LAYOUT)/final.def --out $(BASE_DIR)/spare_cells.tsv
	$(PYTHON) scripts/vt_mix.py $(BASE_LAYOUT)/6_final.v

base-spares-cases:
	@mkdir -p $(BASE_DIR)
	@for case in spare_list_bad spare_list_unknown; do \
	  if $(PYTHON) scripts/spare_list.py tests/cases/$$case.def --out $(BASE_DIR)/$$case.tsv \
	      2> $(BASE_DIR)/$$case.log; then echo "The spare list passed tests/cases/$$case.def"; exit 1; fi; \
	done
	grep -q 'has no spare cells$$' $(BASE_DIR)/spare_list_bad.log
	grep -q 'has no known function' $(BASE_DIR)/spare_list_unknown.log
	@echo "The spare list fails its bad cases as expected."

# SRAM setup and hold values in both modes and at the slow and fast corners,
# against the views' values raised by 10%. Release 1.3's constraints, which
# leave them as the views give them, must fail.
sram_check_corners = --corner slow $(call views_libs,SS) --corner fast $(call views_libs,FF)
sram_check = $(PYTHON) scripts/sram_checks.py --netlist $(1) --top $(DESIGN_TOP) $(2) $(sram_check_corners) --out $(3)

.PHONY: base-sram-checks sram-checks-cases
base-sram-checks: base-gds sram-checks-cases
	$(call sram_check,$(BASE_LAYOUT)/6_final.v,--mode func $(BASE_FUNC_SDC) --mode shift $(BASE_SHIFT_SDC),$(BASE_DIR)/sram_checks) \
	  > $(BASE_DIR)/sram_checks.txt || { cat $(BASE_DIR)/sram_checks.txt; exit 1; }
	grep -E '^(FAIL|SRAM)|addr_in' $(BASE_DIR)/sram_checks.txt

sram-checks-cases: eco2-gds
	@mkdir -p $(ECO2_DIR)
	@if $(call sram_check,$(ECO2_LAYOUT)/6_final.v,--mode func $(FUNC_SDC) --mode shift $(SHIFT_SDC),$(ECO2_DIR)/sram_checks) \
	    > $(ECO2_DIR)/sram_checks.txt; then \
	  echo "The SRAM check passed release 1.3's constraints"; exit 1; fi
	grep -q '^FAIL func.slow fakeram_256x64/we_in hold: view 50.00 ps, constrained 50.00 ps' $(ECO2_DIR)/sram_checks.txt
	@echo "The SRAM check fails release 1.3's constraints as expected."

# The base's own checks and its sign-off, through the same targets as release
# 1.0's, given its folders
.PHONY: base-checks base-signoff base-handoff base-picture base-tables
base-checks: base-gds
	$(MAKE) --no-print-directory base-feed base-spares base-equiv base-sram-checks base-mend-bench
	$(base_make) layout-check-final vt-mix-routed
	$(base_make) scan-shift reset-x reset-x-routed
	$(base_make) views abstract-check

base-signoff: base-checks
	signoff run $(BASE_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)

# The current at each feed point comes from the sign-off's own IR run, so the
# hand-off is collected after make base-signoff.
base-handoff: base-gds base-spares base-feed base-feed-currents-cases
	@test -f build/signoff/$(DESIGN_TOP)_$(BASE)/ir/VSS.current.csv || \
	  { echo "No IR run of the sign-off in build/signoff/$(DESIGN_TOP)_$(BASE): run make base-signoff first"; exit 1; }
	$(base_make) handoff
	cp $(BASE_DIR)/spare_cells.tsv $(BASE_HANDOFF_DIR)/$(DESIGN_TOP)_spare_cells.tsv
	cp $(BASE_DIR)/feed/points.tsv $(BASE_HANDOFF_DIR)/$(DESIGN_TOP)_feed_points.tsv
	$(PYTHON) scripts/feed_currents.py build/signoff/$(DESIGN_TOP)_$(BASE)/ir \
	  --table $(BASE_HANDOFF_DIR)/$(DESIGN_TOP)_feed_currents.tsv
	$(PYTHON) scripts/write_manifest.py $(BASE_HANDOFF_DIR) --expect $(DESIGN_TOP)_spare_cells.tsv \
	  $(DESIGN_TOP)_feed_points.tsv $(DESIGN_TOP)_feed_currents.tsv

base-picture: base-gds
	$(base_make) picture-final PICTURE_FINAL=runs/base.png

base-tables: base-gds
	@mkdir -p $(BASE_DIR)/tables
	$(base_make) integration-tables INTEGRATION_DIR=$(BASE_DIR)/tables

# Static IR drop from the feed points
# Each layout's sign-off configuration with the feed points as its sources,
# the ir check alone, in a folder of its own. Releases 1.4 and 1.3 run at both
# loads, the other releases at the sign-off's. The requirement's load has each
# SRAM at its Liberty power with next to nothing added (the locked limits add
# the requirement's figure on top of it); its limits file is a copy made here
# for this measurement only.
FEED_OUT := $(BASE_DIR)/feed_ir
FEED_RUNS ?= base-rows base-ends eco2-rows eco2-ends
FEED_RELEASE_RUNS ?= release-rows eco1-rows 1ghz-rows
feed_config_base := $(BASE_CONFIG)
feed_config_eco2 := $(ECO2_CONFIG)
feed_config_eco1 := signoff/dalby_dfs_eco1.toml
feed_config_1ghz := $(GRADE_CONFIG)
feed_config_release := signoff/dalby_dfs.toml

.PHONY: feed-ir
feed-ir: $(foreach run,$(FEED_RUNS),$(FEED_OUT)/$(run)-signoff.done $(FEED_OUT)/$(run)-requirement.done) \
	$(foreach run,$(FEED_RELEASE_RUNS),$(FEED_OUT)/$(run)-signoff.done)
	@grep -H 'drop/' $(FEED_OUT)/*.log

$(FEED_OUT)/requirement.limits.toml: signoff/dalby_dfs.limits.toml
	@mkdir -p $(@D)
	sed -e 's/^\(macro_mw\.[A-Za-z0-9_]*\) = .*/\1 = 0.001/' $< > $@

$(FEED_OUT)/%.done: $(FEED_OUT)/requirement.limits.toml FORCE
	@name=$*; layout=$${name%%-*}; rest=$${name#*-}; feed=$${rest%%-*}; load=$${rest#*-}; \
	config=$(FEED_OUT)/$$name.toml; \
	case $$layout in base) source=$(feed_config_base);; eco2) source=$(feed_config_eco2);; \
	  eco1) source=$(feed_config_eco1);; 1ghz) source=$(feed_config_1ghz);; *) source=$(feed_config_release);; esac; \
	if [ $$layout = base ]; then sources=signoff/feed/base_$$feed.toml; [ $$feed = rows ] && sources=signoff/dalby_dfs_base.sources.toml; \
	else sources=signoff/feed/release_$$feed.toml; fi; \
	{ echo "name = \"feed-$$name\""; sed -e '/dalby_dfs_base.sources.toml/s#, "signoff/dalby_dfs_base.sources.toml"##' \
	    -e 's#"signoff/dalby_dfs.crossings.toml"#"signoff/dalby_dfs.crossings.toml", "'$$sources'"#' $$source; } > $$config; \
	[ $$load = requirement ] && sed -i 's#"signoff/dalby_dfs.limits.toml"#"$(FEED_OUT)/requirement.limits.toml"#' $$config; \
	signoff run $$config --only ir -j 2 -v --out $(FEED_OUT)/$$name > $(FEED_OUT)/$$name.log 2>&1; \
	grep -q 'drop/VSS' $(FEED_OUT)/$$name.log || { tail -5 $(FEED_OUT)/$$name.log; exit 1; }; \
	touch $@

# Trial metal-only change on the routed base (a scratch variant, not a
# release): laypnr runs flow/spare_trial.tcl on release 1.4's 6_final.odb, and
# the sign-off's frozen check compares it with release 1.4 under base_layers.
BASE_TRIAL := $(BASE_DIR)/metal_trial
BASE_TRIAL_SPARE ?= spare_c30_or2_1
base_trial_results := $(abspath $(BASE_TRIAL))
.PHONY: base-metal-trial
base-metal-trial: base-gds flow/spare_trial.tcl
	rm -rf $(BASE_TRIAL)
	mkdir -p $(BASE_TRIAL)/logs $(BASE_TRIAL)/reports $(BASE_TRIAL)/objects
	cp $(BASE_LAYOUT)/6_final.odb $(BASE_TRIAL)/trial_start.odb
	cp $(BASE_LAYOUT)/6_final.sdc $(BASE_TRIAL)/trial_start.sdc
	TRIAL_SPARE=$(BASE_TRIAL_SPARE) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath flow/config_$(BASE).mk) OPENROAD_EXE=$(PNR_EXE) \
	  PLATFORM_DIR=$(abspath $(LAYOUT_PLATFORM)) SYNTH_NETLIST_FILES=$(abspath $(BASE_NETLIST)) \
	  SDC_FILE=$(abspath $(BASE_LAYOUT_SDC)) WORK_HOME=$(base_trial_results) RESULTS_DIR=$(base_trial_results) \
	  LOG_DIR=$(base_trial_results)/logs REPORTS_DIR=$(base_trial_results)/reports \
	  OBJECTS_DIR=$(base_trial_results)/objects \
	  run RUN_SCRIPT=$(abspath flow/spare_trial.tcl) RUN_LOG_NAME_STEM=trial > /dev/null \
	  || { tail -30 $(BASE_TRIAL)/logs/trial.log; exit 1; }
	grep -E '^Trial' $(BASE_TRIAL)/logs/trial.log
	signoff run signoff/dalby_dfs_base_metal.toml --only frozen -j $(THREADS) --out build/signoff/base-metal-trial -v

# Grid trials on release 1.3's routed layout
# scripts/grid_trial.tcl takes release 1.3's grid off its routed layout and
# builds one of the trial grids below with flow/pdn_base.tcl over the same
# placement; the sign-off's ir check then runs on it with the feed points of
# that grid. The signal wires stay, so the loads are release 1.3's. Each
# trial gives the ring band's width and pitch, the recent band's width, pitch
# and margin, the mesh (1 or 0), the logic bands' width and pitch and the cap
# on the rail stacks' cut columns. The trials g1 to g5 of the run record ran
# with the grid script of commit 2f15a50 (make grid-trials there).
GRID_TRIAL_DIR := $(BASE_DIR)/grid_trials
GRID_TRIALS := b1 b2
grid_trial_b1 := 0.288 2.816 0.544 2.176 0 1 0.288 5.504 8
grid_trial_b2 := 0.288 3.072 0.544 1.408 0 1 0.288 5.504 8
grid_trial_lefs = $(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(LAYOUT_PLATFORM)/lef/fakeram_256x64.lef $(LAYOUT_PLATFORM)/lef/fakeram7_64x28.lef

.PHONY: grid-trials
grid-trials: $(foreach trial,$(GRID_TRIALS),$(GRID_TRIAL_DIR)/$(trial).done)
	@grep -H 'drop/' $(GRID_TRIAL_DIR)/*/ir.log
	@grep -H 'share' $(GRID_TRIAL_DIR)/*/shares.log

$(GRID_TRIAL_DIR)/%.done: $(ECO2_LAYOUT)/final.def scripts/grid_trial.tcl flow/pdn_base.tcl
	@rm -rf $(GRID_TRIAL_DIR)/$* && mkdir -p $(GRID_TRIAL_DIR)/$*
	set -- $(grid_trial_$*); dir=$(GRID_TRIAL_DIR)/$*; \
	GRID_TECH_LEF=$(LAYOUT_PLATFORM)/lef/asap7_tech_7m.lef GRID_LEFS="$(grid_trial_lefs)" \
	GRID_DEF=$(ECO2_LAYOUT)/final.def GRID_SCRIPT=flow/pdn_base.tcl GRID_OUT=$$dir/final.def \
	PDN_RING_WIDTH=$$1 PDN_RING_PITCH=$$2 PDN_RECENT_WIDTH=$$3 PDN_RECENT_PITCH=$$4 \
	PDN_RECENT_MARGIN=$$5 PDN_RECENT_MESH=$$6 PDN_SPARSE_WIDTH=$$7 PDN_SPARSE_PITCH=$$8 \
	PDN_RAIL_VIA_COLUMNS=$$9 PDN_RECENT_M5_PITCH=2.0 MACRO_ROWS_HALO_X=2 \
	$(PNR_EXE) -exit -no_init scripts/grid_trial.tcl > $$dir/grid.log 2>&1 || { tail $$dir/grid.log; exit 1; }
	$(PYTHON) scripts/feed_points.py $(GRID_TRIAL_DIR)/$*/final.def --rows $(FEED_ROWS) \
	  --out $(GRID_TRIAL_DIR)/$*/sources.toml > $(GRID_TRIAL_DIR)/$*/feed.log
	$(PYTHON) scripts/check_layout.py --config flow/config_$(BASE).mk --platform $(LAYOUT_PLATFORM) \
	  --floorplan $(GRID_TRIAL_DIR)/$*/final.def --placed $(GRID_TRIAL_DIR)/$*/final.def \
	  > $(GRID_TRIAL_DIR)/$*/shares.log 2>&1 || true
	grep -q 'grid.M7_share' $(GRID_TRIAL_DIR)/$*/shares.log
	{ echo 'name = "grid-trial-$*"'; sed -e 's#"signoff/dalby_dfs.crossings.toml"#"signoff/dalby_dfs.crossings.toml", "$(GRID_TRIAL_DIR)/$*/sources.toml"#' \
	    $(ECO2_CONFIG); } > $(GRID_TRIAL_DIR)/$*/trial.toml
	signoff run $(GRID_TRIAL_DIR)/$*/trial.toml -D layout=$(GRID_TRIAL_DIR)/$* --only ir -j 2 -v \
	  --out $(GRID_TRIAL_DIR)/$*/out > $(GRID_TRIAL_DIR)/$*/ir.log 2>&1 || true
	grep -q 'drop/VSS' $(GRID_TRIAL_DIR)/$*/ir.log || { tail -5 $(GRID_TRIAL_DIR)/$*/ir.log; exit 1; }
	touch $@

# Current at each feed point, from the IR run of release 1.4 fed at the points
.PHONY: base-feed-currents base-feed-currents-cases
base-feed-currents: $(FEED_OUT)/base-rows-signoff.done base-feed-currents-cases
	@mkdir -p $(BASE_DIR)/feed
	$(PYTHON) scripts/feed_currents.py $(FEED_OUT)/base-rows-signoff/ir --table $(BASE_DIR)/feed/currents.tsv

# A source box that holds no node of the grid must stop the script
base-feed-currents-cases:
	@mkdir -p $(BASE_DIR)/feed
	@if $(PYTHON) scripts/feed_currents.py tests/cases/feed_currents_bad --nets VDD \
	    > $(BASE_DIR)/feed/currents_bad.log 2>&1; then \
	  echo "The feed currents were read from a source off the grid"; exit 1; fi
	grep -q 'holds no grid node' $(BASE_DIR)/feed/currents_bad.log
	@echo "The feed-current script stops on a source off the grid as expected."

# The mends' own runs, one at a time in Verilator: on the release's patched
# source they pass. Each run of MEND_RUNS must fail on the same source without
# eco/mend/rtl.patch and line_sync.patch, and each of SYNC_RUNS without
# line_sync.patch alone. $(1) folder, $(2) patches, $(3) period in ns, $(4)
# pass or fail, $(5) runs
MEND_RUNS := line_period_change short_tras far_ahead long_stall held_first
SYNC_RUNS := far_behind mode_jump period_tick
define mend_bench
rm -rf $(1)/src && mkdir -p $(1)/src $(1)/verilator && cp -r rtl tb design.json $(1)/src/ && \
for patch in $(2); do patch -d $(1)/src -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done && \
files=$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)/src/design.json"))["files"]))') && \
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs $(SIM_JOBS) \
    --top-module $(SIM_TOP) -Mdir $(1)/verilator/obj -o $(abspath $(1))/verilator/$(SIM_TOP) \
    $$(for f in $$files; do echo $(1)/src/$$f; done) $(SIM_MODELS) $(1)/src/tb/dalby_dfs_tb.sv \
    > $(1)/verilator/build.log 2>&1 || { grep -E '^%Error' $(1)/verilator/build.log | head -20; exit 1; }; \
$(sim_clock); failed=0; wrong=0; \
for name in $(5); do \
    log=$(1)/verilator/$$name.log; start=$$(date +%s%N); \
    timeout $(SIM_TIMEOUT) $(1)/verilator/$(SIM_TOP) +test=$$name +period_ns=$(3) > $$log 2>&1; status=$$?; \
    seconds=$$(sim_seconds $$start); before=$$failed; \
    $(sim_judge); \
    if [ $(4) = fail ] && [ $$failed -eq $$before ]; then wrong=$$((wrong + 1)); fi; \
    if [ $(4) = pass ] && [ $$failed -ne $$before ]; then wrong=$$((wrong + 1)); fi; \
done; \
[ $$wrong -eq 0 ] || { echo "$$wrong of the mends' runs did not $(4) in $(1)"; exit 1; }
endef

BASE_BEFORE_PATCHES := $(filter-out eco/mend/rtl.patch eco/mend/line_sync.patch,$(BASE_PATCHES))

.PHONY: base-mend-bench
base-mend-bench: $(BASE_PATCHES) $(SIM_MODELS)
	@$(call mend_bench,$(BASE_DIR)/mend_after,$(BASE_PATCHES),$(SIM_PERIOD),pass,$(MEND_RUNS) $(SYNC_RUNS))
	@$(call mend_bench,$(BASE_DIR)/mend_before,$(BASE_BEFORE_PATCHES),$(SIM_PERIOD),fail,$(MEND_RUNS))
	@$(call mend_bench,$(BASE_DIR)/sync_before,$(filter-out eco/mend/line_sync.patch,$(BASE_PATCHES)),$(SIM_PERIOD),fail,$(SYNC_RUNS))
	@echo "The mends' runs pass on release 1.4's RTL and fail without the mends."
