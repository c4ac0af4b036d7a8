# Release 1.5: the 1 GHz grade
#
# A new implementation of release 1.1's function, with the grade's own
# patches and those of eco/mend, at a core_clk period of 1000 ps, on release
# 1.1's outline, pins, macros and power grid. The source is release 1.0's RTL
# and bench with those patches in a copy under build/1ghz/src. gatesyn
# synthesizes it at the grade's period, and laypnr lays it out with the
# release's scripts and the grade's settings in flow/config_1ghz.mk.

GRADE := 1ghz
GRADE_DIR := build/$(GRADE)
GRADE_SRC := $(GRADE_DIR)/src
GRADE_PERIOD_NS := 1.0
GRADE_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/$(GRADE)/*.patch)) \
	eco/mend/rtl.patch eco/mend/line_sync.patch eco/mend/id_grade.patch eco/mend/bench_1ghz.patch
GRADE_FUNC_SDC := constraints/dalby_dfs_$(GRADE)_func.sdc
GRADE_LAYOUT_SDC := constraints/dalby_dfs_$(GRADE)_layout.sdc
GRADE_CONFIG := signoff/dalby_dfs_$(GRADE).toml

.PHONY: grade-src grade-synth

# Patched copy, with core_clk at the grade's period in the design file and
# +period_ns on every bench entry
grade-src: $(GRADE_SRC)/design.json

$(GRADE_SRC)/design.json: $(GRADE_PATCHES) $(RTL_FILES) tb/dalby_dfs_tb.sv design.json tools/grade.mk
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl tb design.json $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do \
	  patch -d $(GRADE_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = [sys.argv[2] + f for f in d["files"]]; \
	  d["bench"]["files"] = [sys.argv[2] + f for f in d["bench"]["files"]]; \
	  clock = [c for c in d["clocks"] if c["port"] == "core_clk"][0]; \
	  clock["period_ns"] = clock["target_ns"] = float(sys.argv[3]); \
	  d["bench"]["plusargs"] = [e + " +period_ns=" + sys.argv[3] for e in d["bench"]["plusargs"]]; \
	  d["flow"]["sdc"] = [sys.argv[4]]; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $@ $(GRADE_SRC)/ $(GRADE_PERIOD_NS) $(GRADE_FUNC_SDC)

# Synthesis at the grade's period, by the release's script
grade-synth: $(GRADE_DIR)/synth/$(DESIGN_TOP).v

$(GRADE_DIR)/synth/$(DESIGN_TOP).v: $(GRADE_SRC)/design.json $(GRADE_LAYOUT_SDC) $(GRADE_FUNC_SDC) tools/synth.tcl scripts/vt_mix.py $(TECH_LEF)
	rm -rf $@ $(@D)/stages
	mkdir -p $(@D)
	SYNTH_TOP=$(DESIGN_TOP) SYNTH_OUT=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(THREADS) \
	  SYNTH_FILES="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$<"))["files"]))')" \
	  WINDOW_DEPTH= SYNTH_SDC=$(GRADE_LAYOUT_SDC) SYNTH_RESETS="$(RESET_PORTS)" SYNTH_KEEP_RESET_SYNC=1 \
	  gatesyn --run-record $(@D)/run.json tools/synth.tcl 2> $(@D)/synth.log || { tail -20 $(@D)/synth.log; exit 1; }
	$(PYTHON) scripts/vt_mix.py $@ > $(@D)/cell_count.txt || { cat $(@D)/cell_count.txt; rm -f $@; exit 1; }
	cat $(@D)/cell_count.txt

# Setup gap of a routed layout by path group, at the slow corner, with the
# parasitics that sign-off extracted (GAP_SPEF)
GAP_LAYOUT ?= $(GRADE_DIR)/layout
GAP_SPEF ?= build/signoff/$(GRADE)-slack/parasitics/SS.spef
GAP_OUT ?= $(GAP_LAYOUT)/gap.rpt
.PHONY: grade-gap
grade-gap: scripts/timing_gap.tcl
	GAP_NETLIST=$(GAP_LAYOUT)/6_final.v GAP_SPEF=$(GAP_SPEF) GAP_SDC=$(GRADE_FUNC_SDC) \
	  GAP_LIBS="$(EQ_LIBS)" GAP_TOP=$(DESIGN_TOP) GAP_OUT=$(GAP_OUT) GAP_PATHS=8 \
	  sta -no_splash -exit scripts/timing_gap.tcl > $(GAP_OUT).log 2>&1 || { tail -20 $(GAP_OUT).log; exit 1; }
	head -40 $(GAP_OUT)

# The grade's layout: the release's targets in a second make, on the grade's
# netlist, constraints, settings and folder
GRADE_LAYOUT := $(GRADE_DIR)/layout
GRADE_REFERENCE_DEF := $(ECO_LAYOUT)/final.def
grade_make = $(MAKE) --no-print-directory LAYOUT_DIR=$(GRADE_LAYOUT) \
	LAYOUT_NETLIST=$(GRADE_DIR)/synth/$(DESIGN_TOP).v LAYOUT_SDC=$(GRADE_LAYOUT_SDC) FUNC_SDC=$(GRADE_FUNC_SDC) \
	SHIFT_SDC=constraints/dalby_dfs_base_shift.sdc \
	LAYOUT_CONFIG=flow/config_$(GRADE).mk LAYOUT_CONFIG_FILES="flow/config.mk flow/config_$(GRADE).mk" \
	LAYOUT_EXTRA_INPUTS="flow/pins_frozen.tcl $(GRADE_REFERENCE_DEF)" \
	PINS_REFERENCE_DEF=$(abspath $(GRADE_REFERENCE_DEF)) LAYOUT_CHECK_ARGS="--reference $(GRADE_REFERENCE_DEF)" \
	VIEWS_SDC=constraints/dalby_dfs_$(GRADE)_views.sdc PLACED_NETLIST=$(GRADE_LAYOUT)/3_place.v \
	DFT_DIR=$(GRADE_DIR)/dft DFT_SYNTH_NETLIST=$(GRADE_DIR)/synth/$(DESIGN_TOP).v \
	DFT_RTL="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(GRADE_SRC)/design.json"))["files"]))')" \
	HANDOFF_DIR=build/handoff/$(DESIGN_TOP)-1.5 HANDOFF_CONFIG=$(GRADE_CONFIG)

.PHONY: grade-place grade-groute grade-gds
grade-place: $(GRADE_DIR)/synth/$(DESIGN_TOP).v $(GRADE_REFERENCE_DEF)
	$(grade_make) place place-report vt-mix

grade-groute: $(GRADE_DIR)/synth/$(DESIGN_TOP).v $(GRADE_REFERENCE_DEF)
	$(grade_make) groute groute-gap

grade-gds: $(GRADE_DIR)/synth/$(DESIGN_TOP).v $(GRADE_REFERENCE_DEF)
	$(grade_make) gds

# The placed netlist against the grade's RTL, as for release 1.0
GRADE_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(GRADE_SRC)/design.json"))["files"]))')
.PHONY: grade-equiv
grade-equiv: RTL_FILES = $(GRADE_RTL_FILES)
grade-equiv: $(GRADE_DIR)/synth/$(DESIGN_TOP).v $(GRADE_LAYOUT)/3_place.def
	$(call eqcheck_job,$(GRADE)-place,$(GRADE_LAYOUT)/3_place.v,$(GRADE_DIR)/synth/stages,scan_out)

# The grade's own checks and its sign-off, through the same targets as the
# releases', given its folders
.PHONY: grade-signoff grade-checks grade-handoff grade-picture grade-tables
grade-checks: grade-gds
	$(MAKE) --no-print-directory grade-sram-checks grade-mend-bench
	$(grade_make) layout-check-final vt-mix-routed
	$(grade_make) scan-shift reset-x reset-x-routed
	$(grade_make) views abstract-check
	$(MAKE) --no-print-directory grade-equiv grade-ring-latency

# SRAM setup and hold values, as for the base
.PHONY: grade-sram-checks
grade-sram-checks: grade-gds sram-checks-cases
	$(call sram_check,$(GRADE_LAYOUT)/6_final.v,--mode func $(GRADE_FUNC_SDC) --mode shift constraints/dalby_dfs_base_shift.sdc,$(GRADE_DIR)/sram_checks) \
	  > $(GRADE_DIR)/sram_checks.txt || { cat $(GRADE_DIR)/sram_checks.txt; exit 1; }
	grep -E '^(FAIL|SRAM)|addr_in' $(GRADE_DIR)/sram_checks.txt

grade-signoff: grade-checks
	signoff run $(GRADE_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)

grade-handoff: grade-gds
	$(grade_make) handoff

# The routed grade, for the README and the run records
grade-picture: grade-gds
	$(grade_make) picture-final PICTURE_FINAL=runs/grade-1ghz.png

# The ring-head unit test on the grade's RTL: a head reaches the command port
# within five cycles
.PHONY: grade-ring-latency
grade-ring-latency: $(GRADE_SRC)/design.json $(RING_LATENCY_TB)
	@$(sim_clock); failed=0; \
	$(call ring_latency_run,$(GRADE_DIR)/ring_latency,$(addprefix $(GRADE_SRC)/,$(RING_LATENCY_RTL))); \
	[ $$failed -eq 0 ]

# The grade's pin, strap and latency tables, beside its build. Pins and straps
# are release 1.1's, so only the latency table goes into the notes.
grade-tables: grade-gds
	@mkdir -p $(GRADE_DIR)/tables
	$(grade_make) integration-tables INTEGRATION_DIR=$(GRADE_DIR)/tables
	cmp $(GRADE_DIR)/tables/integration_pins.rst doc/integration_pins.rst
	cmp $(GRADE_DIR)/tables/integration_supply.rst doc/integration_supply.rst
	sed 's/(make integration-tables)/(make grade-tables)/' $(GRADE_DIR)/tables/integration_latency.rst \
	  > doc/integration_latency_1ghz.rst

# Runs of the grade's bench in Verilator at the grade's period, outside the
# sign-off: one word of GRADE_RUNS per run, its plusargs joined by commas.
# The sign-off's faults use it to run one case of an entry alone.
GRADE_SIM_DIR := $(GRADE_DIR)/tb
GRADE_BENCH_BIN := $(GRADE_SIM_DIR)/verilator/$(SIM_TOP)
GRADE_RUNS ?= +test=second_row_change
grade_json = $(PYTHON) -c 'import json; d = json.load(open("$(GRADE_SRC)/design.json")); print($(1))'

$(GRADE_BENCH_BIN): $(GRADE_SRC)/design.json $(SIM_MODELS)
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs $(SIM_JOBS) \
	    --top-module $(SIM_TOP) -Mdir $(@D)/obj -o $(abspath $@) \
	    $$($(call grade_json," ".join(d["files"]))) $(SIM_MODELS) $$($(call grade_json," ".join(d["bench"]["files"]))) \
	    > $(@D)/build.log 2>&1 || { grep -E '^%Error' $(@D)/build.log | head -20; exit 1; }

.PHONY: grade-bench-run
grade-bench-run: $(GRADE_BENCH_BIN)
	@$(sim_clock); failed=0; \
	for run in $(GRADE_RUNS); do \
	    name=$$(echo $$run | tr -d +); log=$(GRADE_SIM_DIR)/verilator/$$name.log; \
	    start=$$(date +%s%N); \
	    timeout $(SIM_TIMEOUT) $(GRADE_BENCH_BIN) $$(echo $$run | tr , ' ') +period_ns=$(GRADE_PERIOD_NS) > $$log 2>&1; status=$$?; \
	    seconds=$$(sim_seconds $$start); \
	    $(sim_judge); \
	done; \
	[ $$failed -eq 0 ]

include tools/grade_sweep.mk

# The mends' own runs at the grade's period, as for release 1.4
.PHONY: grade-mend-bench
grade-mend-bench: $(GRADE_PATCHES) $(SIM_MODELS)
	@$(call mend_bench,$(GRADE_DIR)/mend_after,$(GRADE_PATCHES),$(GRADE_PERIOD_NS),pass,$(MEND_RUNS) $(SYNC_RUNS))
	@$(call mend_bench,$(GRADE_DIR)/mend_before,$(filter-out eco/mend/rtl.patch eco/mend/line_sync.patch,$(GRADE_PATCHES)),$(GRADE_PERIOD_NS),fail,$(MEND_RUNS))
	@$(call mend_bench,$(GRADE_DIR)/sync_before,$(filter-out eco/mend/line_sync.patch,$(GRADE_PATCHES)),$(GRADE_PERIOD_NS),fail,$(SYNC_RUNS))
	@echo "The mends' runs pass on the grade's RTL and fail without the mends."
