# Bench entries of the grade over core_clk periods: double_restart, where
# the restart race showed (design review, R46), and ring_reset_sweep, whose
# ring_clk and core_clk edges keep one phase at 1,000 ps. Entries that
# reset the core or rewrite every register mid-run return PIXEL to its
# 1 GHz reset value, so they can't be swept this way.

GRADE_SWEEP_DIR := $(GRADE_DIR)/sweep
GRADE_SWEEP_PATCH := tests/cases/period_sweep_pixel.patch
GRADE_SWEEP_TEST ?= +test=pixel_reset:double_restart
GRADE_SWEEP_TESTS ?= $(GRADE_SWEEP_TEST) +test=ring_reset:ring_reset_sweep
GRADE_SWEEP_FIRST ?= 1.000
GRADE_SWEEP_LAST ?= 1.200
GRADE_SWEEP_STEP ?= 0.001
GRADE_SWEEP_RACE := eco/$(GRADE)/restart_race.patch

# The race in double_restart: a descriptor of the new epoch with the
# addresses of the old next line, about 400 lines on
GRADE_SWEEP_SYMPTOM := RD of plane [0-3] line [0-9]+ at burst address 0x[0-9a-f]+, outside the line.s [0-9]+ bursts

grade_sweep_label = $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- rtl tb eco $(GRADE_SWEEP_PATCH) || echo ' with changes')

# A copy of the grade's RTL and bench with the sweep's bench patch, and its
# Verilator build: directory, further patch options (applied to the copy)
define grade_sweep_build
rm -rf $(1) && mkdir -p $(1)/src
cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(1)/src/
patch -s -d $(1)/src -p1 --no-backup-if-mismatch < $(GRADE_SWEEP_PATCH)
$(if $(2),patch -s -d $(1)/src -p1 --no-backup-if-mismatch $(2))
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs $(SIM_JOBS) \
    --top-module $(SIM_TOP) -Mdir $(1)/obj -o $(abspath $(1))/simv \
    $$($(call grade_json," ".join(f.replace("$(GRADE_SRC)/", "$(1)/src/") for f in d["files"]))) $(SIM_MODELS) \
    $$($(call grade_json," ".join(f.replace("$(GRADE_SRC)/", "$(1)/src/") for f in d["bench"]["files"]))) \
    > $(1)/build.log 2>&1 || { grep -E '^%Error' $(1)/build.log | head -20; exit 1; }
endef

grade_sweep_run = $(PYTHON) scripts/period_sweep.py --bench $(or $(4),$(1)/simv) --test "$(or $(3),$(GRADE_SWEEP_TEST))" \
    --first $(GRADE_SWEEP_FIRST) --last $(GRADE_SWEEP_LAST) --step $(GRADE_SWEEP_STEP) \
    --jobs $(SWEEP_JOBS) --timeout $(SIM_TIMEOUT) --rtl "$(2)" --out $(1)

$(GRADE_SWEEP_DIR)/rtl/simv: $(GRADE_SRC)/design.json $(GRADE_SWEEP_PATCH) $(SIM_MODELS)
	$(call grade_sweep_build,$(@D))

$(GRADE_SWEEP_DIR)/race/simv: $(GRADE_SRC)/design.json $(GRADE_SWEEP_PATCH) $(GRADE_SWEEP_RACE) $(SIM_MODELS)
	$(call grade_sweep_build,$(@D),-R < $(GRADE_SWEEP_RACE))

# The grade's RTL with the sweep's bench patch, run at every period from
# GRADE_SWEEP_FIRST to GRADE_SWEEP_LAST ns, SWEEP_JOBS at a time. A period
# that fails, crashes or times out fails the sweep. The cases target sweeps a
# copy with the restart race fix reversed and passes only if the race shows
# at one or more periods, which it names.
.PHONY: grade-period-sweep grade-period-sweep-cases
grade-period-sweep: $(GRADE_SWEEP_DIR)/rtl/simv
	@failed=0; \
	for test in $(GRADE_SWEEP_TESTS); do \
	  out=$(GRADE_SWEEP_DIR)/rtl/$$(echo $$test | sed 's/^+test=//; s/:/_/g'); mkdir -p $$out; \
	  $(call grade_sweep_run,$$out,grade $(grade_sweep_label),$$test,$<) || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

grade-period-sweep-cases: $(GRADE_SWEEP_DIR)/race/simv
	@if $(call grade_sweep_run,$(GRADE_SWEEP_DIR)/race,grade $(grade_sweep_label) without $(GRADE_SWEEP_RACE)); then \
	  echo "grade-period-sweep passed the grade's RTL without $(GRADE_SWEEP_RACE) (see $(GRADE_SWEEP_DIR)/race)"; exit 1; \
	fi; \
	periods=$$(grep -E '^  [0-9.]+ ns .*: .*($(GRADE_SWEEP_SYMPTOM))' $(GRADE_SWEEP_DIR)/race/result.txt | awk '{print $$1}' | tr '\n' ' '); \
	if [ -z "$$periods" ]; then \
	  echo "grade-period-sweep failed the grade's RTL without $(GRADE_SWEEP_RACE), but not with the race (see $(GRADE_SWEEP_DIR)/race/result.txt)"; exit 1; \
	fi; \
	others=$$(grep -E '^  [0-9.]+ ns ' $(GRADE_SWEEP_DIR)/race/result.txt | grep -v -E '$(GRADE_SWEEP_SYMPTOM)' | awk '{print $$1}' | tr '\n' ' '); \
	if [ -n "$$others" ]; then echo "other failures at $${others}ns"; fi; \
	echo "grade-period-sweep fails the grade's RTL without $(GRADE_SWEEP_RACE) with the race at $${periods}ns as expected"
