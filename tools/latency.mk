# Ring-head-to-command-port latency in Verilator and Poppy (after tools/sim.mk)

RING_LATENCY_DIR := $(SIM_DIR)/ring_latency
RING_LATENCY_TB := tb/ring_latency_tb.sv
RING_LATENCY_BAD_PATCH := tests/cases/ring_latency_bad.patch
RING_LATENCY_RTL := rtl/dfs_pkg.sv rtl/dfs_clock_gate.sv rtl/dfs_sram_256x64.sv rtl/dfs_sram_64x28.sv \
    rtl/dfs_request_ring.sv rtl/dfs_recent_rows.sv rtl/dfs_bank_tracker.sv rtl/dfs_cmd_port.sv \
    rtl/dfs_evt_port.sv rtl/dfs_sequencer.sv
RING_LATENCY_MODELS := $(sort $(wildcard tb/models/*.sv))

# One test of a set of sources in both simulators: directory, RTL sources.
# It leaves the number of failed runs in failed.
define ring_latency_run
mkdir -p $(1)/verilator $(1)/poppy; \
for sim in verilator poppy; do \
  log=$(1)/$$sim/run.log; start=$$(date +%s%N); \
  if [ $$sim = verilator ]; then \
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs $(SIM_JOBS) \
      --top-module ring_latency_tb -Mdir $(1)/verilator/obj -o $(abspath $(1))/verilator/ring_latency_tb \
      $(2) $(RING_LATENCY_MODELS) $(RING_LATENCY_TB) > $(1)/verilator/build.log 2>&1 \
    || { grep -E '^%Error' $(1)/verilator/build.log | head -20; exit 1; }; \
    start=$$(date +%s%N); \
    timeout $(SIM_TIMEOUT) $(1)/verilator/ring_latency_tb > $$log 2>&1; status=$$?; \
  else \
    printf '%s\n' $(2) $(RING_LATENCY_MODELS) $(RING_LATENCY_TB) > $(1)/poppy/files.f; \
    timeout $(SIM_TIMEOUT) poppy sim -f $(1)/poppy/files.f --top ring_latency_tb --seed 1 --threads $(SIM_JOBS) \
      --build-threads $(SIM_JOBS) --cache $(1)/poppy/cache > $$log 2>&1; status=$$?; \
  fi; \
  seconds=$$(sim_seconds $$start); \
  if [ $$status -eq 0 ] && ! grep -q -E '%Error|^ERROR|FATAL|RING-LATENCY FAIL' $$log \
     && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "RING-LATENCY PASS" ]; then \
    printf 'ring-latency %-10s %-28s pass  %6s s\n' $$sim $(1) $$seconds; \
  else \
    printf 'ring-latency %-10s %-28s FAIL  %6s s  %s\n' $$sim $(1) $$seconds \
      "$$(grep -m 1 -E 'RING-LATENCY FAIL|%Error|^ERROR|FATAL' $$log | sed 's/.*Assertion failed in [^:]*: //' | cut -c 1-200)"; \
    grep -E '^ERROR' $$log | head -10 | sed 's/^/    /'; \
    failed=$$((failed + 1)); \
  fi; \
  grep '^latency ' $$log | sed 's/^latency /    /'; \
done
endef

.PHONY: ring-latency ring-latency-cases
ring-latency: $(RING_LATENCY_RTL) $(RING_LATENCY_TB)
	@$(sim_clock); failed=0; \
	$(call ring_latency_run,$(RING_LATENCY_DIR)/rtl,$(RING_LATENCY_RTL)); \
	[ $$failed -eq 0 ]

# An extra stage on the insertion bus must fail in both, on the latency
ring-latency-cases: $(RING_LATENCY_RTL) $(RING_LATENCY_TB) $(RING_LATENCY_BAD_PATCH)
	rm -rf $(RING_LATENCY_DIR)/bad && mkdir -p $(RING_LATENCY_DIR)/bad/rtl
	cp $(RING_LATENCY_RTL) $(RING_LATENCY_DIR)/bad/rtl/
	patch -s -d $(RING_LATENCY_DIR)/bad -p1 < $(RING_LATENCY_BAD_PATCH)
	@$(sim_clock); failed=0; \
	$(call ring_latency_run,$(RING_LATENCY_DIR)/bad,$(addprefix $(RING_LATENCY_DIR)/bad/,$(RING_LATENCY_RTL))); \
	for sim in verilator poppy; do \
	  if ! grep -q -E '^ERROR: .*: mc_cmd_valid high ([5-9]|[1-9][0-9]+) cycles after the ring head pop' $(RING_LATENCY_DIR)/bad/$$sim/run.log; then \
	    echo "ring-latency in $$sim missed the extra stage (see $(RING_LATENCY_DIR)/bad/$$sim/run.log)"; exit 1; \
	  fi; \
	done; \
	if [ $$failed -ne 2 ]; then \
	  echo "ring-latency passed the RTL with an extra stage on the insertion bus (see $(RING_LATENCY_DIR)/bad)"; exit 1; \
	fi; \
	echo "ring-latency fails the RTL with an extra stage on the insertion bus as expected"
