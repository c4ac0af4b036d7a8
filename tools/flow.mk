# Technology setup, synthesis (gatesyn) and equivalence (eqcheck)

PYTHON ?= python3
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

design_field = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print($(1))')
DESIGN_TOP := $(call design_field,d["top"])
RTL_FILES := $(call design_field," ".join(d["files"]))
RESET_PORTS := $(call design_field," ".join([d["reset"]["port"]] + [r["port"] for r in d.get("more_resets", [])]))
CLOCK_PORTS := $(call design_field," ".join(c["port"] for c in d["clocks"]))

# Platform
PLATFORM_DIR := build/platform/asap7
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_7m.lef
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

.PHONY: platform
platform: $(TECH_LEF)

$(TECH_LEF): flow/setup_platform.py
	$(PYTHON) flow/setup_platform.py --out $(PLATFORM_DIR)

# Synthesis
# The full design goes to build/synth. A unit (SYNTH_TOP=name) or a window
# depth given on the command line goes to a trial folder of its own.
SYNTH_TOP ?= $(DESIGN_TOP)
FUNC_SDC := constraints/dalby_dfs_func.sdc
SHIFT_SDC := constraints/dalby_dfs_shift.sdc
LAYOUT_SDC ?= constraints/dalby_dfs_layout.sdc
ifeq ($(SYNTH_TOP)$(filter command line,$(origin WINDOW_DEPTH)),$(DESIGN_TOP))
SYNTH_DIR := build/synth
else
SYNTH_DIR := build/synth/trial/$(SYNTH_TOP)$(if $(WINDOW_DEPTH),-depth$(WINDOW_DEPTH))
endif
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_FILES := $(if $(filter $(DESIGN_TOP),$(SYNTH_TOP)),$(RTL_FILES),$(wildcard $(RTL_FILES)))
SYNTH_ENV = SYNTH_TOP=$(SYNTH_TOP) SYNTH_OUT=$(SYNTH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
            SYNTH_THREADS=$(THREADS) SYNTH_FILES="$(SYNTH_FILES)" WINDOW_DEPTH=$(WINDOW_DEPTH) \
            SYNTH_SDC=$(if $(filter $(DESIGN_TOP),$(SYNTH_TOP)),$(LAYOUT_SDC)) \
            SYNTH_RESETS="$(if $(filter $(DESIGN_TOP),$(SYNTH_TOP)),$(RESET_PORTS))"

.PHONY: synth synth-depths
synth: $(SYNTH_NETLIST)

# A netlist over the SLVT share is removed, so that nothing builds on it
$(SYNTH_NETLIST): $(SYNTH_FILES) $(LAYOUT_SDC) $(FUNC_SDC) tools/synth.tcl scripts/vt_mix.py $(TECH_LEF)
	rm -rf $@ $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_ENV) gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl 2> $(SYNTH_DIR)/synth.log || \
	    { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log || true
	$(PYTHON) scripts/vt_mix.py $@ > $(SYNTH_DIR)/cell_count.txt || { cat $(SYNTH_DIR)/cell_count.txt; rm -f $@; exit 1; }
	cat $(SYNTH_DIR)/cell_count.txt

# Trial synthesis over the window depths that the plan allows
DEPTHS := 24 32 40 48
synth-depths: $(TECH_LEF)
	for depth in $(DEPTHS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) synth WINDOW_DEPTH=$$depth || exit 1; done
	for depth in $(DEPTHS); do \
	    printf '%s %s\n' $$depth "$$(awk '/^instances/ {print $$2}' build/synth/trial/$(DESIGN_TOP)-depth$$depth/cell_count.txt)"; \
	done | tee build/synth/depths.txt

# Equivalence
# eqcheck refuses paths through the build link and inputs in its own folder,
# so each job runs in the real folder with its inputs in in/ below it.
EQ_LIBS := $(foreach vt,LVT RVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,SEQ_$(vt)_SS_nldm_220123.lib \
             INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
             AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz)) \
           $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_64x28.lib
EQ_PARAMETERS := $(if $(WINDOW_DEPTH),-G WINDOW_DEPTH=$(WINDOW_DEPTH))
PLACED_NETLIST ?= build/layout/3_place.v

# $(1) job name, $(2) netlist, $(3) stages folder, $(4) scan outputs to drop
define eqcheck_job
	rm -rf build/eqcheck/$(1)
	mkdir -p build/eqcheck/$(1)/in
	gatesyn ref --top $(DESIGN_TOP) $(foreach lib,$(EQ_LIBS),--lib $(lib)) $(EQ_PARAMETERS) \
	    $(foreach port,$(4),--remove-port $(port)) --findings build/eqcheck/$(1)/in/findings.txt \
	    -o build/eqcheck/$(1)/in/ref.v $(RTL_FILES) 2> build/eqcheck/$(1)/ref.log || \
	    { tail -20 build/eqcheck/$(1)/ref.log; exit 1; }
	cp -r $(3) build/eqcheck/$(1)/in/stages
	$(PYTHON) tools/eqcheck_job.py --netlist $(2) --folder build/eqcheck/$(1) --top $(DESIGN_TOP) \
	    --clocks $(CLOCK_PORTS) --constant scan_en=0 $(foreach port,$(4),--remove-port $(port)) \
	    --libs $(abspath $(EQ_LIBS))
	cd $$(readlink -f build/eqcheck/$(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; grep -h 'Verdict' eqcheck.log; exit $$status
endef

.PHONY: equiv equiv-synth equiv-place
equiv: equiv-place

equiv-synth: $(SYNTH_NETLIST)
	$(call eqcheck_job,synth,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages,)

equiv-place: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	$(call eqcheck_job,place,$(PLACED_NETLIST),$(SYNTH_DIR)/stages,scan_out)

# Vt share of the placed netlist, after scan and repair
.PHONY: vt-mix
vt-mix: $(PLACED_NETLIST)
	$(PYTHON) scripts/vt_mix.py $<
