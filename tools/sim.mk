# Bench runs in Verilator (as sign-off builds them) and in Poppy (four states)

SIM_PYTHON ?= python3
SIM_JOBS ?= 4
SIM_TIMEOUT ?= 600
SIM_DIR := build/tb

sim_field = $(shell $(SIM_PYTHON) -c 'import json; d = json.load(open("design.json")); print($(1))')

SIM_TOP := $(call sim_field,d["bench"]["top"])
SIM_RTL := $(call sim_field," ".join(d["files"]))
SIM_BENCH := $(call sim_field," ".join(d["bench"]["files"]))
SIM_PERIOD := $(call sim_field,d["clocks"][0]["period_ns"])
SIM_MODELS := $(sort $(wildcard tb/models/*.sv))
SIM_SOURCES := $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)

# One word per run: the plusargs of an entry joined by commas
SIM_RUNS ?= $(call sim_field," ".join(",".join(entry.split()) for entry in d["bench"]["plusargs"]))

# SIM_SEED=N runs every entry with +seed=N in place of its own seed
ifdef SIM_SEED
SIM_RUNS := $(call sim_field," ".join(",".join([word for word in entry.split() if not word.startswith("+seed=")] + ["+seed=$(SIM_SEED)"]) for entry in d["bench"]["plusargs"]))
endif

# A run passes when it exits 0, prints no error or BENCH FAIL, and its last
# line of its own (the simulators add lines starting with '- ') is BENCH PASS.
define sim_judge
if [ $$status -eq 0 ] && ! grep -q -E '%Error|^ERROR|BENCH FAIL' $$log \
   && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
  printf '%-28s pass  %6s s\n' $$name $$seconds; \
else \
  printf '%-28s FAIL  %6s s  %s\n' $$name $$seconds "$$(grep -m 1 -E '%Error|^ERROR|BENCH FAIL' $$log | sed 's/.*Assertion failed in [^:]*: //' | cut -c 1-200)"; \
  failed=$$((failed + 1)); \
fi
endef

# Seconds since a start in nanoseconds, to a tenth
define sim_clock
sim_seconds() { elapsed=$$(( ($$(date +%s%N) - $$1) / 100000000 )); echo $$((elapsed / 10)).$$((elapsed % 10)); }
endef

# Verilator
VERILATOR_BIN := $(SIM_DIR)/verilator/$(SIM_TOP)

$(VERILATOR_BIN): $(SIM_SOURCES) design.json
	mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs $(SIM_JOBS) \
	    --top-module $(SIM_TOP) -Mdir $(SIM_DIR)/verilator/obj -o $(abspath $@) \
	    $(SIM_SOURCES) > $(SIM_DIR)/verilator/build.log 2>&1 || \
	    { grep -E '^%Error' $(SIM_DIR)/verilator/build.log | head -20; exit 1; }

.PHONY: bench bench-poppy
bench: $(VERILATOR_BIN)
	@$(sim_clock); failed=0; total_start=$$(date +%s%N); \
	for run in $(SIM_RUNS); do \
	    name=$$(echo $$run | tr -d +); log=$(SIM_DIR)/verilator/$$name.log; \
	    start=$$(date +%s%N); \
	    timeout $(SIM_TIMEOUT) $(VERILATOR_BIN) $$(echo $$run | tr , ' ') +period_ns=$(SIM_PERIOD) > $$log 2>&1; status=$$?; \
	    seconds=$$(sim_seconds $$start); \
	    $(sim_judge); \
	done; \
	printf 'verilator: %d failed, %s s in all\n' $$failed $$(sim_seconds $$total_start); \
	[ $$failed -eq 0 ]

# Poppy, with the seed of each run
$(SIM_DIR)/poppy/files.f: $(SIM_SOURCES) design.json
	mkdir -p $(SIM_DIR)/poppy
	printf '%s\n' $(SIM_SOURCES) > $@

bench-poppy: $(SIM_DIR)/poppy/files.f
	@$(sim_clock); failed=0; total_start=$$(date +%s%N); \
	for run in $(SIM_RUNS); do \
	    name=$$(echo $$run | tr -d +); log=$(SIM_DIR)/poppy/$$name.log; \
	    seed=$$(echo $$run | tr , '\n' | sed -n 's/^+seed=//p'); \
	    start=$$(date +%s%N); \
	    timeout $(SIM_TIMEOUT) poppy sim -f $(SIM_DIR)/poppy/files.f --top $(SIM_TOP) --seed $${seed:-1} \
	        --threads $(SIM_JOBS) --build-threads $(SIM_JOBS) --cache $(SIM_DIR)/poppy/cache \
	        $$(echo $$run | tr , ' ') +period_ns=$(SIM_PERIOD) > $$log 2>&1; status=$$?; \
	    seconds=$$(sim_seconds $$start); \
	    $(sim_judge); \
	done; \
	printf 'poppy: %d failed, %s s in all\n' $$failed $$(sim_seconds $$total_start); \
	[ $$failed -eq 0 ]

# Unit test of the reset synchroniser against the specification's rules, in
# Verilator and in Poppy (four states). The cases target applies
# tests/cases/reset_sync_bad.patch (the asynchronous assertion restored) to a
# copy of the synchroniser, and the test must fail on it in both.
RESET_SYNC_DIR := $(SIM_DIR)/reset_sync
RESET_SYNC_RTL := rtl/dfs_reset_sync.sv
RESET_SYNC_TB := tb/reset_sync_tb.sv
RESET_SYNC_BAD_PATCH := tests/cases/reset_sync_bad.patch

# One test of a synchroniser source in both simulators: directory, source.
# It leaves the number of failed runs in failed.
define reset_sync_run
mkdir -p $(1)/verilator $(1)/poppy; \
for sim in verilator poppy; do \
  log=$(1)/$$sim/run.log; start=$$(date +%s%N); \
  if [ $$sim = verilator ]; then \
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs $(SIM_JOBS) \
      --top-module reset_sync_tb -Mdir $(1)/verilator/obj -o $(abspath $(1))/verilator/reset_sync_tb \
      $(2) $(RESET_SYNC_TB) > $(1)/verilator/build.log 2>&1 \
    || { grep -E '^%Error' $(1)/verilator/build.log | head -20; exit 1; }; \
    start=$$(date +%s%N); \
    timeout $(SIM_TIMEOUT) $(1)/verilator/reset_sync_tb > $$log 2>&1; status=$$?; \
  else \
    printf '%s\n' $(2) $(RESET_SYNC_TB) > $(1)/poppy/files.f; \
    timeout $(SIM_TIMEOUT) poppy sim -f $(1)/poppy/files.f --top reset_sync_tb --seed 1 --threads $(SIM_JOBS) \
      --build-threads $(SIM_JOBS) --cache $(1)/poppy/cache > $$log 2>&1; status=$$?; \
  fi; \
  seconds=$$(sim_seconds $$start); \
  if [ $$status -eq 0 ] && ! grep -q -E '%Error|^ERROR|RESET-SYNC FAIL' $$log \
     && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "RESET-SYNC PASS" ]; then \
    printf 'reset-sync %-10s %-28s pass  %6s s\n' $$sim $(2) $$seconds; \
  else \
    printf 'reset-sync %-10s %-28s FAIL  %6s s  %s\n' $$sim $(2) $$seconds \
      "$$(grep -m 1 -E '%Error|^ERROR|RESET-SYNC FAIL' $$log | cut -c 1-200)"; \
    grep -E '^rule broken [1-9]' $$log | sed 's/^/    /'; \
    failed=$$((failed + 1)); \
  fi; \
done
endef

.PHONY: reset-sync reset-sync-cases
reset-sync: $(RESET_SYNC_RTL) $(RESET_SYNC_TB)
	@$(sim_clock); failed=0; \
	$(call reset_sync_run,$(RESET_SYNC_DIR)/rtl,$(RESET_SYNC_RTL)); \
	[ $$failed -eq 0 ]

# The synchroniser with the asynchronous assertion restored must fail in both
reset-sync-cases: $(RESET_SYNC_RTL) $(RESET_SYNC_TB) $(RESET_SYNC_BAD_PATCH)
	rm -rf $(RESET_SYNC_DIR)/bad && mkdir -p $(RESET_SYNC_DIR)/bad/rtl
	cp $(RESET_SYNC_RTL) $(RESET_SYNC_DIR)/bad/rtl/
	patch -s -d $(RESET_SYNC_DIR)/bad -p1 < $(RESET_SYNC_BAD_PATCH)
	@$(sim_clock); failed=0; \
	$(call reset_sync_run,$(RESET_SYNC_DIR)/bad,$(RESET_SYNC_DIR)/bad/rtl/$(notdir $(RESET_SYNC_RTL))); \
	for sim in verilator poppy; do \
	  if ! grep -q '^rule broken [1-9][0-9]* times: changes only at a rising edge' $(RESET_SYNC_DIR)/bad/$$sim/run.log; then \
	    echo "reset-sync in $$sim missed the asynchronous assertion (see $(RESET_SYNC_DIR)/bad/$$sim/run.log)"; exit 1; \
	  fi; \
	done; \
	if [ $$failed -ne 2 ]; then \
	  echo "reset-sync passed the synchroniser with the asynchronous assertion (see $(RESET_SYNC_DIR)/bad)"; exit 1; \
	fi; \
	echo "reset-sync fails the synchroniser with the asynchronous assertion as expected"

# The bench on a copy of the RTL with one patch from tests/cases applied
CASES_DIR := $(SIM_DIR)/cases

$(CASES_DIR)/%/verilator/$(SIM_TOP): tests/cases/%.patch $(SIM_SOURCES) design.json
	rm -rf $(CASES_DIR)/$* && mkdir -p $(CASES_DIR)/$*/rtl $(CASES_DIR)/$*/verilator
	cp $(SIM_RTL) $(CASES_DIR)/$*/rtl/
	patch -s -d $(CASES_DIR)/$* -p1 < $<
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs $(SIM_JOBS) \
	    --top-module $(SIM_TOP) -Mdir $(CASES_DIR)/$*/verilator/obj -o $(abspath $@) \
	    $(addprefix $(CASES_DIR)/$*/,$(SIM_RTL)) $(SIM_MODELS) $(SIM_BENCH) > $(CASES_DIR)/$*/verilator/build.log 2>&1 || \
	    { grep -E '^%Error' $(CASES_DIR)/$*/verilator/build.log | head -20; exit 1; }

# One run of a patched copy that must fail with a given message: case,
# plusargs, pattern
define bench_case_fails
log=$(CASES_DIR)/$(1)/run.log; \
timeout $(SIM_TIMEOUT) $(CASES_DIR)/$(1)/verilator/$(SIM_TOP) $(2) +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E '%Error|^ERROR|BENCH FAIL' $$log; then \
  echo "$(2) passed the RTL with tests/cases/$(1).patch (see $$log)"; exit 1; \
fi; \
if ! grep -q -E '$(3)' $$log; then \
  echo "$(2) failed the RTL with tests/cases/$(1).patch, but not as expected (see $$log)"; exit 1; \
fi; \
grep -m 1 -E '$(3)' $$log | sed 's/.*Assertion failed in [^:]*: //' | cut -c 1-200
endef

# The workload run over seeds 1 to SWEEP_SEEDS, outside CI. Any seed that
# misses a deadline, fails, crashes or times out fails the sweep. The cases
# target sweeps seeds 1 to 60 of a copy of the RTL with
# tests/cases/deadline_fix_bad.patch applied (the generator's line order and
# the line table's count of earlier-begun lines taken out) and passes only if
# that sweep fails with seeds 42 and 46 among its misses, and if
# workload_seeds fails on that copy too.
SWEEP_SEEDS ?= 400
SWEEP_JOBS ?= 6
SWEEP_DIR := $(SIM_DIR)/sweep
SWEEP_BAD := deadline_fix_bad
SWEEP_BAD_SEEDS ?= 60

.PHONY: workload-sweep workload-sweep-cases tail-bank-cases refresh-reopen-cases rebalance-behind-cases \
        second-row-change-cases second-row-change-margins
workload-sweep: $(VERILATOR_BIN)
	$(SIM_PYTHON) scripts/workload_sweep.py --bench $(VERILATOR_BIN) --seeds $(SWEEP_SEEDS) --jobs $(SWEEP_JOBS) \
	    --period $(SIM_PERIOD) --rtl "$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- rtl || echo ' with changes')" \
	    --out $(SWEEP_DIR)/rtl

workload-sweep-cases: $(CASES_DIR)/$(SWEEP_BAD)/verilator/$(SIM_TOP)
	@if $(SIM_PYTHON) scripts/workload_sweep.py --bench $< --seeds $(SWEEP_BAD_SEEDS) --jobs $(SWEEP_JOBS) \
	    --period $(SIM_PERIOD) --rtl "$$(git rev-parse --short HEAD) with tests/cases/$(SWEEP_BAD).patch" \
	    --out $(SWEEP_DIR)/$(SWEEP_BAD); then \
	  echo "workload-sweep passed the RTL with tests/cases/$(SWEEP_BAD).patch (see $(SWEEP_DIR)/$(SWEEP_BAD))"; exit 1; \
	fi; \
	for seed in 42 46; do \
	  if ! grep -q "^  seed $$seed: missed deadline" $(SWEEP_DIR)/$(SWEEP_BAD)/result.txt; then \
	    echo "workload-sweep did not report seed $$seed as a miss on the RTL with tests/cases/$(SWEEP_BAD).patch"; exit 1; \
	  fi; \
	done; \
	$(call bench_case_fails,$(SWEEP_BAD),+test=workload_seeds,workload_seeds [0-9]+: plane [0-9] line [0-9]+: deadline passed); \
	echo "workload-sweep and workload_seeds fail the RTL with tests/cases/$(SWEEP_BAD).patch as expected"

# The tail_bank run on a copy of the RTL without the read hold of urgent
# lines (tests/cases/read_hold_bad.patch) must fail on the tail's spacing
tail-bank-cases: $(CASES_DIR)/read_hold_bad/verilator/$(SIM_TOP)
	@$(call bench_case_fails,read_hold_bad,+test=tail_bank,tail_bank: (the tail.s RDs in bank 13 came|plane 0 line 601: deadline passed)); \
	echo "tail_bank fails the RTL without the read hold as expected"

# The refresh_reopen run on a copy of the RTL whose tracker keeps its banks
# open through an all-bank refresh (tests/cases/refresh_lost_bad.patch) must
# fail on a RD to a closed bank that the controller model does not excuse
refresh-reopen-cases: $(CASES_DIR)/refresh_lost_bad/verilator/$(SIM_TOP)
	@$(call bench_case_fails,refresh_lost_bad,+test=refresh_reopen,RD to bank [0-9]+ row 0x[0-9a-f]+ while the bank is closed); \
	echo "refresh_reopen fails the RTL that loses the all-bank refresh as expected"

# The rebalance_behind run on two copies of the RTL. A rebalancer that takes
# the line from the donor and gives it to nobody
# (tests/cases/credit_gain_lost_bad.patch) must fail on a receiver that did
# not read the line its new credit reaches, and one that moves the line from
# the emptiest plane to the fullest (tests/cases/credit_move_swapped_bad.patch)
# on a plane that reads beyond its own credit.
rebalance-behind-cases: $(CASES_DIR)/credit_gain_lost_bad/verilator/$(SIM_TOP) \
                        $(CASES_DIR)/credit_move_swapped_bad/verilator/$(SIM_TOP)
	@$(call bench_case_fails,credit_gain_lost_bad,+test=rebalance_behind,gained a line of credit at the blanking of line [0-9]+ but had read); \
	$(call bench_case_fails,credit_move_swapped_bad,+test=rebalance_behind,lines ahead that the plane.s credit allowed); \
	echo "rebalance_behind fails both rebalancers as expected"

# The second_row_change run on a copy of the RTL whose banks wait tRC rather
# than tRCD for a RD (tests/cases/rd_ready_trc_bad.patch) must fail on the
# line's last RD after its deadline less GUARD
second-row-change-cases: $(CASES_DIR)/rd_ready_trc_bad/verilator/$(SIM_TOP)
	@$(call bench_case_fails,rd_ready_trc_bad,+test=second_row_change +verilator+error+limit+10,last RD [0-9]+ cycles after the line.s deadline less GUARD); \
	echo "second_row_change fails the RTL whose RDs wait tRC as expected"

# The second_row_change case with the reset urgency margin of 384 cycles and
# with the 459 that the 1.0 documents gave for a second change. The line may
# miss here, so each run goes on after its errors and the target prints the
# figures. It fails only when they are missing.
second-row-change-margins: $(VERILATOR_BIN)
	@mkdir -p $(SIM_DIR)/cases; \
	for margin in reset 459; do \
	  log=$(SIM_DIR)/cases/second_row_change_$$margin.log; \
	  timeout $(SIM_TIMEOUT) $(VERILATOR_BIN) +test=second_row_change +margin=$$margin +verilator+error+limit+100 \
	      +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  if ! grep -q '^INFO second_row_change: last RD' $$log; then \
	    echo "second_row_change with margin $$margin ended without its figures (see $$log)"; exit 1; \
	  fi; \
	  grep -E 'completed [0-9]+ cycles after its deadline|deadline passed|^INFO second_row_change: (urgency margin|first RD|last RD)' $$log \
	    | sed -e 's/.*Assertion failed in [^:]*: //' -e 's/^INFO //' | cut -c 1-240; \
	done

# The late_events run with a controller that reports only the commands it
# fixed up (tests/cases/stale_report_missing.args) must fail on the R15
# fault, a command of ours outside every fix-up window that reaches a bank
# in another state than the block's (tests/cases/stale_report_missing.expected)
STALE_REPORT_CASE := tests/cases/stale_report_missing

.PHONY: late-events-cases
late-events-cases: $(VERILATOR_BIN) $(STALE_REPORT_CASE).args $(STALE_REPORT_CASE).expected
	@mkdir -p $(SIM_DIR)/cases; log=$(SIM_DIR)/cases/stale_report_missing.log; \
	timeout $(SIM_TIMEOUT) $(VERILATOR_BIN) $$(cat $(STALE_REPORT_CASE).args) +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E '%Error|^ERROR|BENCH FAIL' $$log; then \
	  echo "late_events passed without the reports of possibly stale commands (see $$log)"; exit 1; \
	fi; \
	if ! grep -q -E -f $(STALE_REPORT_CASE).expected $$log; then \
	  echo "late_events failed without the reports, but not on the R15 fault (see $$log)"; exit 1; \
	fi; \
	grep -m 1 -o -E -f $(STALE_REPORT_CASE).expected $$log; \
	echo "late_events fails without the reports of possibly stale commands as expected"
