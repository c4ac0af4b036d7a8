# Hand-off folder for the top level, from the views of the routed block

HANDOFF_DIR ?= build/handoff/$(DESIGN_TOP)
HANDOFF_MODES = func shift
HANDOFF_CONFIG ?= signoff/dalby_dfs.toml
handoff_mode_sdc_func = $(FUNC_SDC)
handoff_mode_sdc_shift = $(SHIFT_SDC)

handoff_lefs = $(addprefix $(LAYOUT_PLATFORM)/lef/,asap7_tech_7m.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_64x28.lef)
handoff_corners = $(foreach corner,$(VIEWS_CORNERS),--corner $(corner) $(call views_libs,$(views_kit_$(corner))))
handoff_sdc_names = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEWS_CORNERS),$(DESIGN_TOP)_$(mode)_$(corner).sdc))
handoff_sdc = $(addprefix $(VIEWS_DIR)/,$(handoff_sdc_names))
handoff_names = $(DESIGN_TOP).gds $(DESIGN_TOP).lef $(DESIGN_TOP).v $(DESIGN_TOP)_pg.v \
	$(foreach corner,$(VIEWS_CORNERS),$(DESIGN_TOP)_$(corner).lib $(DESIGN_TOP)_$(corner).spef) \
	$(handoff_sdc_names) $(DESIGN_TOP)_scan_chains.tsv setup_platform.py README.rst

# $(1) folder of the SDC files, $(2) folder of the netlist and SPEF, $(3) modes, $(4) corner options, $(5) logs
handoff_check = $(LAYOUT_PYTHON) scripts/check_handoff_sdc.py --top $(DESIGN_TOP) --handoff $(1) --views $(2) \
	--signoff-config $(HANDOFF_CONFIG) --modes $(3) $(4) --lefs $(handoff_lefs) --logs $(5) --threads $(THREADS)

.PHONY: handoff handoff-sdc handoff-check-cases

# Stand-alone SDC, one file for each mode and corner
# The register nearest the mean clock arrival differs between corners, and so
# do the reference pins of the port budgets.
handoff-sdc: $(handoff_sdc)

views: $(handoff_sdc)

$(handoff_sdc) &: scripts/write_handoff_sdc.py $(foreach mode,$(HANDOFF_MODES),$(handoff_mode_sdc_$(mode))) \
		/opt/signoff/sdc.tcl $(VIEWS_DIR)/$(DESIGN_TOP).v \
		$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).spef)
	@mkdir -p $(LAYOUT_DIR)/logs
	$(LAYOUT_PYTHON) scripts/write_handoff_sdc.py --top $(DESIGN_TOP) \
	  $(foreach mode,$(HANDOFF_MODES),--mode $(mode) $(handoff_mode_sdc_$(mode))) \
	  $(handoff_corners) --lefs $(handoff_lefs) --netlist $(VIEWS_DIR)/$(DESIGN_TOP).v \
	  --spef-dir $(VIEWS_DIR) --layout $(LAYOUT_DIR)/final.def --out $(VIEWS_DIR) \
	  --logs $(LAYOUT_DIR)/logs --threads $(THREADS)

# The folder is put together beside the old one and replaces it only once the
# SDC check has passed and the manifest is written.
handoff: views handoff-check-cases
	rm -rf $(HANDOFF_DIR).new
	mkdir -p $(HANDOFF_DIR).new
	cp $(addprefix $(VIEWS_DIR)/,$(handoff_names)) $(HANDOFF_DIR).new/
	cp flow/setup_platform.txt $(HANDOFF_DIR).new/
	$(call handoff_check,$(HANDOFF_DIR).new,$(HANDOFF_DIR).new,$(HANDOFF_MODES),$(handoff_corners),$(LAYOUT_DIR)/logs/handoff) \
	  | tee $(LAYOUT_DIR)/handoff_check.log; test $${PIPESTATUS[0]} -eq 0
	$(LAYOUT_PYTHON) scripts/write_manifest.py $(HANDOFF_DIR).new --expect $(handoff_names) setup_platform.txt
	rm -rf $(HANDOFF_DIR)
	mv $(HANDOFF_DIR).new $(HANDOFF_DIR)
	ls -l $(HANDOFF_DIR)

# The check must fail on a hand-off file with one port budget 5 ps off and a
# stray source of the arrival procedures, each for its own fault.
handoff-check-cases: $(VIEWS_DIR)/$(DESIGN_TOP)_func_slow.sdc
	rm -rf $(LAYOUT_DIR)/handoff_bad
	mkdir -p $(LAYOUT_DIR)/handoff_bad
	sed -f tests/cases/handoff_sdc_bad.sed $< > $(LAYOUT_DIR)/handoff_bad/$(notdir $<)
	@test $$(diff $< $(LAYOUT_DIR)/handoff_bad/$(notdir $<) | grep -c '^>') -eq 2 || \
	  { echo "tests/cases/handoff_sdc_bad.sed did not make both faults"; exit 1; }
	$(call handoff_check,$(LAYOUT_DIR)/handoff_bad,$(VIEWS_DIR),func,--corner slow $(call views_libs,SS),$(LAYOUT_DIR)/logs/handoff_bad) \
	  > $(LAYOUT_DIR)/handoff_bad.log; test $$? -eq 1
	sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(LAYOUT_DIR)/handoff_bad.log | diff - tests/cases/handoff_sdc_bad.expected
	@grep '^FAIL' $(LAYOUT_DIR)/handoff_bad.log
	@echo "The hand-off SDC check fails the bad case as expected."
