# Release 1.1: the underrun ECO on release 1.0's routed database
#
# The patched RTL and bench live in a copy under build/eco1/src. gatesyn
# synthesizes that copy (the netlist that the ECO's equivalence check reads),
# and laypnr runs flow/eco_cones.tcl on release 1.0's 6_final.odb, then the
# flow's own final stage.

ECO := eco1
ECO_DIR := build/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/underrun/rtl.patch eco/underrun/bench.patch
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_CONFIG := signoff/dalby_dfs_$(ECO).toml

# Registers of the release whose next state the patch changes: the read data
# of bits 3 to 0 (ID version and UNDERRUN) and the error flag (0x014 mapped)
ECO_REGISTERS := 'u_regs.reg_rdata[[]0]*' 'u_regs.reg_rdata[[]1]*' 'u_regs.reg_rdata[[]2]*' \
	'u_regs.reg_rdata[[]3]*' 'u_regs.reg_error*'

.PHONY: eco-src eco-synth eco-cones eco-layout eco-gds eco

# Patched copy of the release's RTL, bench and design file
eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(ECO_PATCHES) $(RTL_FILES) tb/dalby_dfs_tb.sv design.json
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = [sys.argv[2] + f for f in d["files"]]; \
	  d["bench"]["files"] = [sys.argv[2] + f for f in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $@ $(ECO_SRC)/

# Synthesis of the patched RTL, by the release's script
eco-synth: $(ECO_DIR)/synth/$(DESIGN_TOP).v

$(ECO_DIR)/synth/$(DESIGN_TOP).v: $(ECO_SRC)/design.json $(LAYOUT_SDC) $(FUNC_SDC) tools/synth.tcl scripts/vt_mix.py $(TECH_LEF)
	rm -rf $@ $(@D)/stages
	mkdir -p $(@D)
	SYNTH_TOP=$(DESIGN_TOP) SYNTH_OUT=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(THREADS) \
	  SYNTH_FILES="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$<"))["files"]))')" \
	  WINDOW_DEPTH= SYNTH_SDC=$(LAYOUT_SDC) SYNTH_RESETS="$(RESET_PORTS)" \
	  gatesyn --run-record $(@D)/run.json tools/synth.tcl 2> $(@D)/synth.log || { tail -20 $(@D)/synth.log; exit 1; }
	$(PYTHON) scripts/vt_mix.py $@ > $(@D)/cell_count.txt || { cat $(@D)/cell_count.txt; rm -f $@; exit 1; }
	cat $(@D)/cell_count.txt

# Cones of the changed and new registers
eco-cones: $(ECO_DIR)/cones.tsv

$(ECO_DIR)/cones.tsv: $(ECO_DIR)/synth/$(DESIGN_TOP).v $(LAYOUT_DIR)/final.def scripts/eco_cones.py
	$(PYTHON) scripts/eco_cones.py --new $< --old $(LAYOUT_DIR)/5_route.v --registers $(ECO_REGISTERS) \
	  --out $@ --summary $(ECO_DIR)/cones.txt

# The ECO on the routed database, then the flow's final stage
eco_results := $(abspath $(ECO_LAYOUT))
eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	OPENROAD_EXE=$(PNR_EXE) \
	PLATFORM_DIR=$(abspath $(LAYOUT_PLATFORM)) \
	SYNTH_NETLIST_FILES=$(abspath $(ECO_DIR)/synth/$(DESIGN_TOP).v) \
	SDC_FILE=$(abspath $(LAYOUT_SDC)) \
	WORK_HOME=$(eco_results) \
	RESULTS_DIR=$(eco_results) \
	LOG_DIR=$(eco_results)/logs \
	REPORTS_DIR=$(eco_results)/reports \
	OBJECTS_DIR=$(eco_results)/objects

# The layout's own checks run in a second make on the ECO's folder, which
# must not see these rules again
ifneq ($(LAYOUT_DIR),$(ECO_LAYOUT))
eco-layout: $(ECO_LAYOUT)/final.def

$(ECO_LAYOUT)/5_route.odb: $(ECO_DIR)/cones.tsv flow/eco_cones.tcl $(LAYOUT_DIR)/final.def
	rm -rf $(ECO_LAYOUT)
	mkdir -p $(ECO_LAYOUT)/logs $(ECO_LAYOUT)/reports $(ECO_LAYOUT)/objects
	cp $(LAYOUT_DIR)/6_final.odb $(ECO_LAYOUT)/eco_start.odb
	cp $(LAYOUT_DIR)/6_final.sdc $(ECO_LAYOUT)/eco_start.sdc
	cp $(LAYOUT_DIR)/2_floorplan.def $(ECO_LAYOUT)/2_floorplan.def
	cp $(FUNC_SDC) $(ECO_LAYOUT)/$(notdir $(FUNC_SDC))
	ECO_CONES=$(abspath $(ECO_DIR)/cones.tsv) ECO_PREFIX=eco1_ $(eco_orfs) run RUN_SCRIPT=$(abspath flow/eco_cones.tcl) \
	  RUN_LOG_NAME_STEM=5_eco > /dev/null || { tail -30 $(ECO_LAYOUT)/logs/5_eco.log; exit 1; }
	grep -E '^ECO (sweep|cells|nets)' $(ECO_LAYOUT)/logs/5_eco.log
	test -s $@

$(ECO_LAYOUT)/final.def: $(ECO_LAYOUT)/5_route.odb
	$(eco_orfs) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	cp $(ECO_LAYOUT)/6_final.def $@

eco-gds: $(ECO_LAYOUT)/final.gds

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def flow/stream_gds.py scripts/check_gds_layers.py
	$(LAYOUT_PYTHON) flow/stream_gds.py --def $< --platform $(LAYOUT_PLATFORM) --out $@.new \
	  > $(ECO_LAYOUT)/logs/stream_gds.log
	$(LAYOUT_PYTHON) scripts/check_gds_layers.py --tech $(LAYOUT_PLATFORM)/KLayout/asap7.lyt $@.new
	mv $@.new $@
endif

# Release 1.1's own checks and its sign-off. The project's scripts run on the
# ECO's layout through the same targets as release 1.0's, given its folders.
ECO_HANDOFF_DIR := build/handoff/$(DESIGN_TOP)-1.1
eco_make = $(MAKE) --no-print-directory -o $(ECO_LAYOUT)/final.def -o $(ECO_LAYOUT)/final.gds \
	LAYOUT_DIR=$(ECO_LAYOUT) DFT_DIR=$(ECO_DIR)/dft DFT_SYNTH_NETLIST=$(ECO_DIR)/synth/$(DESIGN_TOP).v \
	DFT_RTL="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')" \
	HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_CONFIG=$(ECO_CONFIG)

.PHONY: eco-signoff eco-handoff eco-picture
eco-signoff: gds eco-gds
	$(MAKE) --no-print-directory eco-bench eco-bench-cases
	$(eco_make) layout-check-final vt-mix-routed
	$(eco_make) scan-shift reset-x reset-x-routed
	$(eco_make) views abstract-check
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)

eco-handoff: eco-gds
	$(eco_make) handoff

# The layout with the added cells marked
eco-picture: $(ECO_LAYOUT)/final.def scripts/eco_picture.tcl scripts/eco_mark.py
	cd $(ECO_LAYOUT) && QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(eco_results)/objects \
	  LAYOUT_PLATFORM=$(abspath $(LAYOUT_PLATFORM)) LAYOUT_DEF=$(eco_results)/final.def \
	  LAYOUT_IMAGE=$(eco_results)/cells.png \
	  openroad -no_splash -exit $(CURDIR)/scripts/eco_picture.tcl > $(eco_results)/logs/picture_eco.log 2>&1
	$(LAYOUT_PYTHON) scripts/eco_mark.py --def $(ECO_LAYOUT)/final.def --added $(ECO_LAYOUT)/eco_added.txt \
	  --image $(ECO_LAYOUT)/cells.png --out $(ECO_LAYOUT)/eco.png
	convert $(ECO_LAYOUT)/eco.png -resize 640x -colors 64 runs/eco.png

# Release 1.1's bench in Verilator: the entries of its design file that hold
# the new run, and the run on a copy of its RTL with a planted fault
ECO_SIM_DIR := $(ECO_DIR)/tb
ECO_BENCH_BIN := $(ECO_SIM_DIR)/verilator/$(SIM_TOP)
ECO_NEW_RUN := underrun
eco_json = $(PYTHON) -c 'import json, sys; d = json.load(open("$(ECO_SRC)/design.json")); print($(1))'

$(ECO_BENCH_BIN): $(ECO_SRC)/design.json $(SIM_MODELS)
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs $(SIM_JOBS) \
	    --top-module $(SIM_TOP) -Mdir $(@D)/obj -o $(abspath $@) \
	    $$($(call eco_json," ".join(d["files"]))) $(SIM_MODELS) $$($(call eco_json," ".join(d["bench"]["files"]))) \
	    > $(@D)/build.log 2>&1 || { grep -E '^%Error' $(@D)/build.log | head -20; exit 1; }

.PHONY: eco-bench eco-bench-cases
eco-bench: $(ECO_BENCH_BIN)
	@$(sim_clock); failed=0; \
	runs=$$($(call eco_json," ".join(",".join(e.split()) for e in d["bench"]["plusargs"] if "$(ECO_NEW_RUN)" in e))); \
	test -n "$$runs" || { echo "No entry of $(ECO_SRC)/design.json runs $(ECO_NEW_RUN)"; exit 1; }; \
	for run in $$runs; do \
	    name=$$(echo $$run | tr -d +); log=$(ECO_SIM_DIR)/verilator/$$name.log; \
	    start=$$(date +%s%N); \
	    timeout $(SIM_TIMEOUT) $(ECO_BENCH_BIN) $$(echo $$run | tr , ' ') +period_ns=$(SIM_PERIOD) > $$log 2>&1; status=$$?; \
	    seconds=$$(sim_seconds $$start); \
	    $(sim_judge); \
	done; \
	[ $$failed -eq 0 ]

# A write of 1 that wins over a new late line of the same plane must fail the
# run, at the write that meets the count
ECO_BAD := $(ECO_SIM_DIR)/underrun_bad
eco-bench-cases: $(ECO_SRC)/design.json tests/cases/underrun_bad.patch $(SIM_MODELS)
	rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)
	cp -r $(ECO_SRC)/rtl $(ECO_BAD)/
	patch -s -d $(ECO_BAD) -p1 < tests/cases/underrun_bad.patch
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs $(SIM_JOBS) \
	    --top-module $(SIM_TOP) -Mdir $(ECO_BAD)/obj -o $(abspath $(ECO_BAD))/$(SIM_TOP) \
	    $$($(call eco_json," ".join(f.replace("$(ECO_SRC)/", "$(ECO_BAD)/") for f in d["files"]))) $(SIM_MODELS) \
	    $$($(call eco_json," ".join(d["bench"]["files"]))) > $(ECO_BAD)/build.log 2>&1 || \
	    { grep -E '^%Error' $(ECO_BAD)/build.log | head -20; exit 1; }
	@log=$(ECO_BAD)/run.log; \
	timeout $(SIM_TIMEOUT) $(ECO_BAD)/$(SIM_TOP) +test=registers:$(ECO_NEW_RUN) +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E '%Error|^ERROR|BENCH FAIL' $$log; then \
	  echo "$(ECO_NEW_RUN) passed the RTL with tests/cases/underrun_bad.patch (see $$log)"; exit 1; \
	fi; \
	if ! grep -q -E 'underrun: read of 0x014 after a write of 1 served at the edge that counted a new late line' $$log; then \
	  echo "$(ECO_NEW_RUN) failed the RTL with tests/cases/underrun_bad.patch, but not as expected (see $$log)"; exit 1; \
	fi; \
	echo "$(ECO_NEW_RUN) fails the RTL whose clear wins over a new late line, as expected"
