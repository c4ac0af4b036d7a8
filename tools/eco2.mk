# Release 1.3: the restart race fixed, as an ECO on release 1.1's routed database
#
# The source is release 1.0's RTL and bench with release 1.1's patches and
# those of eco/restart, in a copy under build/eco2/src. gatesyn synthesizes it
# by the release's script, and laypnr runs flow/eco_cones.tcl on release 1.1's
# 6_final.odb, then the flow's own final stage.

ECO2 := eco2
ECO2_DIR := build/$(ECO2)
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(ECO_PATCHES) eco/restart/rtl.patch eco/restart/bench.patch
ECO2_LAYOUT := $(ECO2_DIR)/layout
ECO2_CONFIG := signoff/dalby_dfs_$(ECO2).toml
ECO2_HANDOFF_DIR := build/handoff/$(DESIGN_TOP)-1.3

# Registers of release 1.1 whose next state the patch changes: the offset
# multiplier, whose start and pick follow the planes' requests, its clock
# gate's enable, the stride that planes 1 to 3 take at the pick, and the read
# data bits of the ID's version that change. Plane 0's stride register keeps
# its next state, because its own restart wins over the pick.
ECO2_REGISTERS := 'u_fetch_addr_gen.multiply_*' 'u_fetch_addr_gen.u_multiply_gate.u_icg' \
	'u_fetch_addr_gen.g_plane[[][123][]].stride_seen*' 'u_regs.reg_rdata[[]1]*' 'u_regs.reg_rdata[[]2]*'

.PHONY: eco2-src eco2-synth eco2-cones eco2-layout eco2-gds

# Patched copy of release 1.0's RTL, bench and design file
eco2-src: $(ECO2_SRC)/design.json

$(ECO2_SRC)/design.json: $(ECO2_PATCHES) $(RTL_FILES) tb/dalby_dfs_tb.sv design.json
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb design.json $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	  patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = [sys.argv[2] + f for f in d["files"]]; \
	  d["bench"]["files"] = [sys.argv[2] + f for f in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $@ $(ECO2_SRC)/

# Synthesis of the patched RTL, by the release's script and settings
eco2-synth: $(ECO2_DIR)/synth/$(DESIGN_TOP).v

$(ECO2_DIR)/synth/$(DESIGN_TOP).v: $(ECO2_SRC)/design.json $(LAYOUT_SDC) $(FUNC_SDC) tools/synth.tcl scripts/vt_mix.py $(TECH_LEF)
	rm -rf $@ $(@D)/stages
	mkdir -p $(@D)
	SYNTH_TOP=$(DESIGN_TOP) SYNTH_OUT=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(THREADS) \
	  SYNTH_FILES="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$<"))["files"]))')" \
	  WINDOW_DEPTH= SYNTH_SDC=$(LAYOUT_SDC) SYNTH_RESETS="$(RESET_PORTS)" \
	  gatesyn --run-record $(@D)/run.json tools/synth.tcl 2> $(@D)/synth.log || { tail -20 $(@D)/synth.log; exit 1; }
	$(PYTHON) scripts/vt_mix.py $@ > $(@D)/cell_count.txt || { cat $(@D)/cell_count.txt; rm -f $@; exit 1; }
	cat $(@D)/cell_count.txt

# Cones of the changed registers, against release 1.1's routed netlist
eco2-cones: $(ECO2_DIR)/cones.tsv

$(ECO2_DIR)/cones.tsv: $(ECO2_DIR)/synth/$(DESIGN_TOP).v $(ECO_LAYOUT)/final.def scripts/eco_cones.py
	$(PYTHON) scripts/eco_cones.py --new $< --old $(ECO_LAYOUT)/6_final.v --registers $(ECO2_REGISTERS) \
	  --prefix eco2_ --through-buffers --out $@ --summary $(ECO2_DIR)/cones.txt

# The ECO on release 1.1's routed database, then the flow's final stage
eco2_results := $(abspath $(ECO2_LAYOUT))
eco2_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	OPENROAD_EXE=$(PNR_EXE) \
	PLATFORM_DIR=$(abspath $(LAYOUT_PLATFORM)) \
	SYNTH_NETLIST_FILES=$(abspath $(ECO2_DIR)/synth/$(DESIGN_TOP).v) \
	SDC_FILE=$(abspath $(LAYOUT_SDC)) \
	WORK_HOME=$(eco2_results) \
	RESULTS_DIR=$(eco2_results) \
	LOG_DIR=$(eco2_results)/logs \
	REPORTS_DIR=$(eco2_results)/reports \
	OBJECTS_DIR=$(eco2_results)/objects

# The layout's own checks run in a second make on the ECO's folder, which
# must not see these rules again
ifneq ($(LAYOUT_DIR),$(ECO2_LAYOUT))
eco2-layout: $(ECO2_LAYOUT)/final.def

$(ECO2_LAYOUT)/5_route.odb: $(ECO2_DIR)/cones.tsv flow/eco_cones.tcl $(ECO_LAYOUT)/final.def
	rm -rf $(ECO2_LAYOUT)
	mkdir -p $(ECO2_LAYOUT)/logs $(ECO2_LAYOUT)/reports $(ECO2_LAYOUT)/objects
	cp $(ECO_LAYOUT)/6_final.odb $(ECO2_LAYOUT)/eco_start.odb
	cp $(ECO_LAYOUT)/6_final.sdc $(ECO2_LAYOUT)/eco_start.sdc
	cp $(ECO_LAYOUT)/2_floorplan.def $(ECO2_LAYOUT)/2_floorplan.def
	cp $(FUNC_SDC) $(ECO2_LAYOUT)/$(notdir $(FUNC_SDC))
	ECO_CONES=$(abspath $(ECO2_DIR)/cones.tsv) ECO_PREFIX=eco2_ ECO_HOLD_WIRES=1 $(eco2_orfs) run RUN_SCRIPT=$(abspath flow/eco_cones.tcl) \
	  RUN_LOG_NAME_STEM=5_eco > /dev/null || { tail -30 $(ECO2_LAYOUT)/logs/5_eco.log; exit 1; }
	grep -E '^ECO (sweep|cells|nets)' $(ECO2_LAYOUT)/logs/5_eco.log
	test -s $@

$(ECO2_LAYOUT)/final.def: $(ECO2_LAYOUT)/5_route.odb
	$(eco2_orfs) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	cp $(ECO2_LAYOUT)/6_final.def $@

eco2-gds: $(ECO2_LAYOUT)/final.gds

$(ECO2_LAYOUT)/final.gds: $(ECO2_LAYOUT)/final.def flow/stream_gds.py scripts/check_gds_layers.py
	$(LAYOUT_PYTHON) flow/stream_gds.py --def $< --platform $(LAYOUT_PLATFORM) --out $@.new \
	  > $(ECO2_LAYOUT)/logs/stream_gds.log
	$(LAYOUT_PYTHON) scripts/check_gds_layers.py --tech $(LAYOUT_PLATFORM)/KLayout/asap7.lyt $@.new
	mv $@.new $@
endif

# Release 1.3's own checks and its sign-off, through the same targets as
# release 1.0's, given its folders
eco2_make = $(MAKE) --no-print-directory -o $(ECO2_LAYOUT)/final.def -o $(ECO2_LAYOUT)/final.gds \
	LAYOUT_DIR=$(ECO2_LAYOUT) DFT_DIR=$(ECO2_DIR)/dft DFT_SYNTH_NETLIST=$(ECO2_DIR)/synth/$(DESIGN_TOP).v \
	DFT_RTL="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO2_SRC)/design.json"))["files"]))')" \
	HANDOFF_DIR=$(ECO2_HANDOFF_DIR) HANDOFF_CONFIG=$(ECO2_CONFIG)

# Wiring of release 1.1 kept: no net whose pins did not change is rewired.
# The cases target compares release 1.1 with release 1.0, whose ECO let the
# router rewire nets of release 1.0, and must fail.
.PHONY: eco2-wiring eco2-wiring-cases
eco2-wiring: eco2-wiring-cases
	$(PYTHON) scripts/compare_def_nets.py $(ECO_LAYOUT)/final.def $(ECO2_LAYOUT)/final.def

eco2-wiring-cases:
	@mkdir -p $(ECO2_DIR)
	@if $(PYTHON) scripts/compare_def_nets.py $(LAYOUT_DIR)/final.def $(ECO_LAYOUT)/final.def > $(ECO2_DIR)/wiring_cases.log; then \
	  echo "The wiring check passed release 1.1 against release 1.0 (see $(ECO2_DIR)/wiring_cases.log)"; exit 1; fi
	@head -1 $(ECO2_DIR)/wiring_cases.log
	@echo "The wiring check fails release 1.1 against release 1.0 as expected."

.PHONY: eco2-checks eco2-signoff eco2-handoff eco2-picture
eco2-checks: gds eco-gds eco2-gds
	$(MAKE) --no-print-directory eco2-bench eco2-wiring
	$(eco2_make) layout-check-final vt-mix-routed
	$(eco2_make) scan-shift reset-x reset-x-routed
	$(eco2_make) views abstract-check

eco2-signoff: eco2-checks
	signoff run $(ECO2_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)

eco2-handoff: eco2-gds
	$(eco2_make) handoff

# The layout with the added cells marked
eco2-picture: $(ECO2_LAYOUT)/final.def scripts/eco_picture.tcl scripts/eco_mark.py
	cd $(ECO2_LAYOUT) && QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(eco2_results)/objects \
	  LAYOUT_PLATFORM=$(abspath $(LAYOUT_PLATFORM)) LAYOUT_DEF=$(eco2_results)/final.def \
	  LAYOUT_IMAGE=$(eco2_results)/cells.png \
	  openroad -no_splash -exit $(CURDIR)/scripts/eco_picture.tcl > $(eco2_results)/logs/picture_eco.log 2>&1
	$(LAYOUT_PYTHON) scripts/eco_mark.py --def $(ECO2_LAYOUT)/final.def --added $(ECO2_LAYOUT)/eco_added.txt \
	  --image $(ECO2_LAYOUT)/cells.png --out $(ECO2_LAYOUT)/eco.png
	convert $(ECO2_LAYOUT)/eco.png -resize 640x -colors 64 runs/eco2.png

# Runs of release 1.3's bench in Verilator, outside the sign-off: by default
# the entries that hold the new run, else one word of ECO2_RUNS per run, its
# plusargs joined by commas
ECO2_SIM_DIR := $(ECO2_DIR)/tb
ECO2_BENCH_BIN := $(ECO2_SIM_DIR)/verilator/$(SIM_TOP)
ECO2_NEW_RUN := restart_sweep
ECO2_PERIOD ?= $(SIM_PERIOD)
eco2_json = $(PYTHON) -c 'import json, sys; d = json.load(open("$(ECO2_SRC)/design.json")); print($(1))'

$(ECO2_BENCH_BIN): $(ECO2_SRC)/design.json $(SIM_MODELS)
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs $(SIM_JOBS) \
	    --top-module $(SIM_TOP) -Mdir $(@D)/obj -o $(abspath $@) \
	    $$($(call eco2_json," ".join(d["files"]))) $(SIM_MODELS) $$($(call eco2_json," ".join(d["bench"]["files"]))) \
	    > $(@D)/build.log 2>&1 || { grep -E '^%Error' $(@D)/build.log | head -20; exit 1; }

.PHONY: eco2-bench
eco2-bench: $(ECO2_BENCH_BIN)
	@$(sim_clock); failed=0; \
	runs="$(ECO2_RUNS)"; \
	if [ -z "$$runs" ]; then \
	  runs=$$($(call eco2_json," ".join(",".join(e.split()) for e in d["bench"]["plusargs"] if "$(ECO2_NEW_RUN)" in e))); \
	fi; \
	test -n "$$runs" || { echo "No entry of $(ECO2_SRC)/design.json runs $(ECO2_NEW_RUN)"; exit 1; }; \
	for run in $$runs; do \
	    name=$$(echo $$run | tr -d +); log=$(ECO2_SIM_DIR)/verilator/$$name.log; \
	    start=$$(date +%s%N); \
	    timeout $(SIM_TIMEOUT) $(ECO2_BENCH_BIN) $$(echo $$run | tr , ' ') +period_ns=$(ECO2_PERIOD) > $$log 2>&1; status=$$?; \
	    seconds=$$(sim_seconds $$start); \
	    $(sim_judge); \
	done; \
	[ $$failed -eq 0 ]

include tools/eco2_sweep.mk
