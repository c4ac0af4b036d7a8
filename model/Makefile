# Protocol models and the Python reference model

here := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(abspath $(here)../build/model)
THREADS ?= 4
LIMIT ?= 300

RUMUR ?= rumur
CC := gcc
CFLAGS := -std=c11 -O2 -mcx16
PYTHON ?= python3

options_dfs_messages := --deadlock-detection stuttering
options_dfs_pick_loop := --deadlock-detection off

models := dfs_messages dfs_pick_loop

# Variants that must pass
orders := pick_any_order
source_pick_any_order := dfs_pick_loop
edit_pick_any_order := s/HITS_FIRST: true/HITS_FIRST: false/

# Variants that must fail: name, model, constant edit, expected message
variants := messages_plan pick_plan pick_window pick_mask
source_messages_plan := dfs_messages
edit_messages_plan := s/REPORT_STALE: true/REPORT_STALE: false/
expect_messages_plan := tracker agrees with the controller
source_pick_plan := dfs_pick_loop
edit_pick_plan := s/REPORT_STALE: true/REPORT_STALE: false/
expect_pick_plan := tracker agrees with the controller
source_pick_window := dfs_pick_loop
edit_pick_window := s/FIXUP_WINDOW_ONLY: false/FIXUP_WINDOW_ONLY: true/
expect_pick_window := four or more cycles after the event
source_pick_mask := dfs_pick_loop
edit_pick_mask := s/MASK_WHOLE_BANK: true/MASK_WHOLE_BANK: false/
expect_pick_mask := second command in flight

.PHONY: model counterexamples test check-rumur clean FORCE

model: $(addprefix $(BUILD)/,$(addsuffix .pass,$(models) $(orders)))

counterexamples: $(addprefix $(BUILD)/,$(addsuffix .fail,$(variants)))

test:
	cd $(here) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider test_dfs_model.py

check-rumur:
	@command -v $(RUMUR) >/dev/null || { echo "rumur is not installed (apt-get install -y rumur)"; exit 1; }

$(BUILD):
	mkdir -p $@

# Generate, compile and run one verifier; any error or the time limit fails.
$(BUILD)/%.pass: $(here)murphi/%.m FORCE | check-rumur $(BUILD)
	$(RUMUR) --threads $(THREADS) $(options_$*) $< --output $(BUILD)/$*.c
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	( time timeout $(LIMIT) $(BUILD)/$* ) > $(BUILD)/$*.log 2>&1 || { tail -n 20 $(BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log
	grep -A 2 "State Space Explored" $(BUILD)/$*.log | tail -n 1 | tee $@

$(BUILD)/pick_any_order.pass: FORCE | check-rumur $(BUILD)
	sed '$(edit_pick_any_order)' $(here)murphi/$(source_pick_any_order).m > $(BUILD)/pick_any_order.m
	! cmp -s $(BUILD)/pick_any_order.m $(here)murphi/$(source_pick_any_order).m
	$(RUMUR) --threads $(THREADS) $(options_dfs_pick_loop) $(BUILD)/pick_any_order.m --output $(BUILD)/pick_any_order.c
	$(CC) $(CFLAGS) -o $(BUILD)/pick_any_order $(BUILD)/pick_any_order.c -lpthread
	( time timeout $(LIMIT) $(BUILD)/pick_any_order ) > $(BUILD)/pick_any_order.log 2>&1 || { tail -n 20 $(BUILD)/pick_any_order.log; exit 1; }
	grep -q "No error found" $(BUILD)/pick_any_order.log
	grep -A 2 "State Space Explored" $(BUILD)/pick_any_order.log | tail -n 1 | tee $@

# A variant passes when its verifier stops with the expected error.
$(BUILD)/%.fail: FORCE | check-rumur $(BUILD)
	sed '$(edit_$*)' $(here)murphi/$(source_$*).m > $(BUILD)/$*.m
	! cmp -s $(BUILD)/$*.m $(here)murphi/$(source_$*).m
	$(RUMUR) --threads 1 $(options_$(source_$*)) $(BUILD)/$*.m --output $(BUILD)/$*.c
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	! timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1
	grep -q "$(expect_$*)" $(BUILD)/$*.log
	grep -E "failed|Rule" $(BUILD)/$*.log > $@

clean:
	rm -rf $(BUILD)

FORCE:
