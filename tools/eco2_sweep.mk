# Bench entries of release 1.3 over core_clk periods: double_restart and the
# restart-pick run, which aim at the restart race (design review, R46), and
# ring_reset_sweep. PIXEL is written for each period by the sweep's harness,
# as for the grade.

ECO2_SWEEP_DIR := $(ECO2_DIR)/sweep
ECO2_SWEEP_PATCH := tests/cases/period_sweep_pixel.patch
ECO2_SWEEP_TESTS ?= +test=pixel_reset:double_restart +test=$(ECO2_NEW_RUN) +test=ring_reset:ring_reset_sweep
ECO2_SWEEP_FIRST ?= 1.050
ECO2_SWEEP_LAST ?= 1.200
ECO2_SWEEP_STEP ?= 0.001
ECO2_SWEEP_FIX := tests/cases/restart_fix_reversed_bad.patch

# The race: a RD of the new epoch at the addresses of the old next line, 400
# lines on, as double_restart's scoreboard and restart_sweep's check name it
ECO2_SWEEP_SYMPTOM := RD of plane [0-3] line [0-9]+ (epoch [01] )?at burst address 0x[0-9a-f]+, (outside the line.s [0-9]+ bursts|which is in line [0-9]+, not in line)

eco2_sweep_label = $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- rtl tb eco $(ECO2_SWEEP_PATCH) || echo ' with changes')
eco2_sweep_name = $$(echo $(1) | sed 's/^+test=//; s/:/_/g')

# A copy of release 1.3's RTL and bench with the sweep's bench patch, and its
# Verilator build: directory, source folder
define eco2_sweep_build
rm -rf $(1) && mkdir -p $(1)/src
cp -r $(2)/rtl $(2)/tb $(1)/src/
patch -s -d $(1)/src -p1 --no-backup-if-mismatch < $(ECO2_SWEEP_PATCH)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs $(SIM_JOBS) \
    --top-module $(SIM_TOP) -Mdir $(1)/obj -o $(abspath $(1))/simv \
    $$($(call eco2_json," ".join(f.replace("$(ECO2_SRC)/", "$(1)/src/") for f in d["files"]))) $(SIM_MODELS) \
    $$($(call eco2_json," ".join(f.replace("$(ECO2_SRC)/", "$(1)/src/") for f in d["bench"]["files"]))) \
    > $(1)/build.log 2>&1 || { grep -E '^%Error' $(1)/build.log | head -20; exit 1; }
endef

eco2_sweep_run = $(PYTHON) scripts/period_sweep.py --bench $(1)/../simv --test "$(3)" \
    --first $(ECO2_SWEEP_FIRST) --last $(ECO2_SWEEP_LAST) --step $(ECO2_SWEEP_STEP) \
    --jobs $(SWEEP_JOBS) --timeout $(SIM_TIMEOUT) --rtl "$(2)" --out $(1)

$(ECO2_SWEEP_DIR)/rtl/simv: $(ECO2_SRC)/design.json $(ECO2_SWEEP_PATCH) $(SIM_MODELS)
	$(call eco2_sweep_build,$(@D),$(ECO2_SRC))

# The race copy is release 1.3's source rebuilt with the fix taken out of its
# RTL patch
$(ECO2_SWEEP_DIR)/race/simv: $(ECO2_SRC)/design.json $(ECO2_SWEEP_PATCH) $(ECO2_SWEEP_FIX) $(SIM_MODELS)
	rm -rf $(ECO2_SWEEP_DIR)/race_patches && mkdir -p $(ECO2_SWEEP_DIR)/race_patches/eco/restart
	cp eco/restart/rtl.patch $(ECO2_SWEEP_DIR)/race_patches/eco/restart/
	patch -s -d $(ECO2_SWEEP_DIR)/race_patches -p1 < $(ECO2_SWEEP_FIX)
	rm -rf $(ECO2_SWEEP_DIR)/race_src && cp -r $(ECO2_SRC) $(ECO2_SWEEP_DIR)/race_src
	patch -s -R -d $(ECO2_SWEEP_DIR)/race_src -p1 < eco/restart/rtl.patch
	patch -s -d $(ECO2_SWEEP_DIR)/race_src -p1 < $(ECO2_SWEEP_DIR)/race_patches/eco/restart/rtl.patch
	$(call eco2_sweep_build,$(@D),$(ECO2_SWEEP_DIR)/race_src)

# Release 1.3's RTL with the sweep's bench patch, each entry at every period
# from ECO2_SWEEP_FIRST to ECO2_SWEEP_LAST ns, SWEEP_JOBS at a time. A period
# that fails, crashes or times out fails the sweep. The cases target sweeps
# the copy without the fix and passes only if every entry that aims at the
# race fails at one or more periods with it.
.PHONY: eco2-period-sweep eco2-period-sweep-cases
eco2-period-sweep: $(ECO2_SWEEP_DIR)/rtl/simv
	@failed=0; \
	for test in $(ECO2_SWEEP_TESTS); do \
	  out=$(ECO2_SWEEP_DIR)/rtl/$(call eco2_sweep_name,$$test); mkdir -p $$out; \
	  $(call eco2_sweep_run,$$out,release 1.3 $(eco2_sweep_label),$$test) || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

eco2-period-sweep-cases: $(ECO2_SWEEP_DIR)/race/simv
	@failed=0; \
	for test in +test=pixel_reset:double_restart +test=$(ECO2_NEW_RUN); do \
	  out=$(ECO2_SWEEP_DIR)/race/$(call eco2_sweep_name,$$test); mkdir -p $$out; \
	  if $(call eco2_sweep_run,$$out,release 1.3 $(eco2_sweep_label) without the fix,$$test) > $$out.log; then \
	    echo "$$test passed at every period without the fix (see $$out)"; failed=$$((failed + 1)); continue; \
	  fi; \
	  periods=$$(grep -E '^  [0-9.]+ ns .*: .*($(ECO2_SWEEP_SYMPTOM))' $$out/result.txt | awk '{print $$1}' | tr '\n' ' '); \
	  if [ -z "$$periods" ]; then \
	    echo "$$test failed without the fix, but not with the race (see $$out/result.txt)"; failed=$$((failed + 1)); continue; \
	  fi; \
	  echo "$$test fails without the fix with the race at $$(echo $$periods | wc -w) periods: $${periods}ns"; \
	done; \
	[ $$failed -eq 0 ]
