# Hand-off views of the routed block, written by laypnr from 6_final.odb

VIEWS_DIR ?= $(LAYOUT_DIR)/views
VIEWS_CORNERS = slow fast typical
VIEWS_SDC = constraints/dalby_dfs_views.sdc

# Libraries of each corner
# The SRAMs have a typical view only, which serves at every corner.
views_kit_slow = SS
views_kit_fast = FF
views_kit_typical = TT
views_lib_dir = $(abspath $(LAYOUT_PLATFORM))/lib/NLDM
views_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(views_lib_dir)/asap7sc7p5t_, \
	SEQ_$(vt)_$(1)_nldm_220123.lib INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz AO_$(vt)_$(1)_nldm_211120.lib.gz \
	OA_$(vt)_$(1)_nldm_211120.lib.gz)) \
	$(views_lib_dir)/fakeram_256x64.lib $(views_lib_dir)/fakeram7_64x28.lib

views_files = $(addprefix $(VIEWS_DIR)/$(DESIGN_TOP), .gds .lef .v _pg.v _func.sdc _shift.sdc \
	_scan_chains.tsv $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef)) \
	$(VIEWS_DIR)/README.rst $(VIEWS_DIR)/setup_platform.py

# $(1) corner, or nothing for the abstract and the netlists
define views_session
	@mkdir -p $(VIEWS_DIR) $(LAYOUT_DIR)/logs
	VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_PLATFORM=$(abspath $(LAYOUT_PLATFORM)) \
	  VIEWS_ODB=$(layout_results)/6_final.odb VIEWS_SDC=$(abspath $(VIEWS_SDC)) VIEWS_THREADS=$(THREADS) \
	  $(if $(1),VIEWS_CORNER=$(1) VIEWS_LIBS='$(call views_libs,$(views_kit_$(1)))') \
	  $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit $(CURDIR)/flow/views.tcl \
	  > $(LAYOUT_DIR)/logs/views_$(or $(1),abstract).log 2>&1 || \
	  { tail -20 $(LAYOUT_DIR)/logs/views_$(or $(1),abstract).log; exit 1; }
	@if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(LAYOUT_DIR)/logs/views_$(or $(1),abstract).log; then \
	  echo "The constraints name objects that the netlist lacks."; exit 1; fi
endef

.PHONY: views views-check-cases

views: views-check-cases $(views_files)
	$(LAYOUT_PYTHON) scripts/check_views.py --views $(VIEWS_DIR) --corners $(VIEWS_CORNERS)

# Timing model and parasitics, one corner a session
# With the slow and fast libraries in one session, the fast model took the
# slow corner's minimum period, and such a mix can hide hold misses at the top.
$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib $(VIEWS_DIR)/$(DESIGN_TOP)_%.spef: $(LAYOUT_DIR)/final.def flow/views.tcl \
		$(VIEWS_SDC) $(LAYOUT_SDC) $(FUNC_SDC)
	@test -n "$(views_kit_$*)" || { echo "No libraries for the corner $*"; exit 1; }
	$(call views_session,$*)
	grep -E '^worst slack' $(LAYOUT_DIR)/logs/views_$*.log
	test -s $(VIEWS_DIR)/$(DESIGN_TOP)_$*.lib && test -s $(VIEWS_DIR)/$(DESIGN_TOP)_$*.spef

$(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP).v $(VIEWS_DIR)/$(DESIGN_TOP)_pg.v &: \
		$(LAYOUT_DIR)/final.def flow/views.tcl
	$(call views_session,)

$(VIEWS_DIR)/$(DESIGN_TOP).gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_TOP)_func.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_TOP)_shift.sdc: $(SHIFT_SDC)
	@mkdir -p $(@D)
	cp $< $@

# The chains as stitched, traced from the final DEF by the layout check
$(VIEWS_DIR)/$(DESIGN_TOP)_scan_chains.tsv: $(LAYOUT_DIR)/final.def scripts/check_layout.py $(LAYOUT_CONFIG)
	@mkdir -p $(@D)
	$(LAYOUT_PYTHON) scripts/check_layout.py --config $(LAYOUT_CONFIG) \
	  --platform $(LAYOUT_PLATFORM) --floorplan $(LAYOUT_DIR)/2_floorplan.def \
	  --placed $< --chains $@ $(LAYOUT_CHECK_ARGS) > $(LAYOUT_DIR)/logs/views_chains.log || \
	  { grep '^FAIL' $(LAYOUT_DIR)/logs/views_chains.log; rm -f $@; exit 1; }

# The notes with their generated tables written in place of the includes
$(VIEWS_DIR)/README.rst: doc/integration.rst $(wildcard doc/integration_*.rst)
	@mkdir -p $(@D)
	awk '/^\.\. include:: / { file = "doc/" $$3; while ((status = (getline line < file)) > 0) print line; \
	  if (status < 0) { print "No file " file > "/dev/stderr"; exit 1 } close(file); next } { print }' $< > $@.new
	mv $@.new $@

$(VIEWS_DIR)/setup_platform.py: flow/setup_platform.py
	@mkdir -p $(@D)
	cp $< $@

# The check must fail on a known bad set of views, each check for its own
# fault, or it proves nothing about the real one.
views-check-cases:
	@mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_PYTHON) scripts/check_views.py --views tests/cases/views_bad \
	  --corners $(VIEWS_CORNERS) > $(LAYOUT_DIR)/views_bad.log; test $$? -eq 1
	sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(LAYOUT_DIR)/views_bad.log | diff - tests/cases/views_bad.expected
	@echo "The views check fails the bad case as expected."
