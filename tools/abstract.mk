# Timing model against flat timing of the routed netlist, at every corner

ABSTRACT_DIR ?= $(LAYOUT_DIR)/abstract
STA_EXE ?= sta

# The models are timed with the instance derate that the integration notes
# ask of the top level, since their clock-to-output arcs carry none.
ABSTRACT_OPTIONS ?= --block-derate

# $(1) corner, $(2) work folder, $(3) further options
abstract_check = $(LAYOUT_PYTHON) scripts/check_abstract.py --views $(VIEWS_DIR) --corner $(1) \
	--libs $(call views_libs,$(views_kit_$(1))) --work $(2) --sta $(STA_EXE) $(3)

.PHONY: abstract-check abstract-check-cases

abstract-check: abstract-check-cases
	@mkdir -p $(ABSTRACT_DIR)
	@status=0; $(foreach corner,$(VIEWS_CORNERS), \
	  $(call abstract_check,$(corner),$(ABSTRACT_DIR)/$(corner),$(ABSTRACT_OPTIONS)) | \
	  tee $(ABSTRACT_DIR)/$(corner).log | \
	  sed -n '/ corner, arcs in ps/,$$p'; test $${PIPESTATUS[0]} -eq 0 || status=1;) exit $$status

# The model of the typical corner with one setup arc of mc_evt_valid 20 ps
# larger and the hold arc of dp_hblank left out. The check must name exactly
# those two, and nothing else in the two port groups that it compares.
abstract-check-cases:
	@mkdir -p $(ABSTRACT_DIR)/bad
	awk -f tests/cases/abstract_bad.awk $(VIEWS_DIR)/$(DESIGN_TOP)_typical.lib \
	  > $(ABSTRACT_DIR)/bad/$(DESIGN_TOP)_typical.lib
	$(call abstract_check,typical,$(ABSTRACT_DIR)/bad,--model $(ABSTRACT_DIR)/bad/$(DESIGN_TOP)_typical.lib \
	  --groups 'mc_evt_*' 'dp_*') > $(ABSTRACT_DIR)/bad.log; test $$? -eq 1
	sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(ABSTRACT_DIR)/bad.log | diff - tests/cases/abstract_bad.expected
	@echo "The abstract check fails the bad case as expected."

# Pin, strap and latency tables of the integration notes, from the views
# The tables go into the integration notes unless INTEGRATION_DIR says otherwise
INTEGRATION_DIR ?= doc
.PHONY: integration-tables
integration-tables:
	$(LAYOUT_PYTHON) scripts/integration_tables.py --views $(VIEWS_DIR) --sta $(STA_EXE) \
	  $(foreach corner,$(VIEWS_CORNERS),--corner $(corner) $(call views_libs,$(views_kit_$(corner)))) \
	  --pins $(INTEGRATION_DIR)/integration_pins.rst --supply $(INTEGRATION_DIR)/integration_supply.rst \
	  --latency $(INTEGRATION_DIR)/integration_latency.rst --work $(ABSTRACT_DIR)/tables
