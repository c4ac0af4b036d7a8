# Dalby-DFS: display fetch scheduler, ASAP7 on M1 to M7
# The tools behind each step are listed in tools/README.rst.

SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/flow.mk
include tools/layout.mk
include tools/views.mk
include tools/abstract.mk
include tools/handoff.mk
include tools/sim.mk
include tools/latency.mk
include tools/dft.mk
include tools/eco.mk
include tools/eco2.mk
include tools/grade.mk
include tools/base.mk

SIGNOFF_CONFIG := signoff/dalby_dfs.toml

.PHONY: all model early early-synth signoff ci

all: platform synth bench model place layout-check vt-mix equiv early

model:
	$(MAKE) -C model model

# Constraints and taps on the placed design
early: $(LAYOUT_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< -j $(THREADS) --out build/signoff/early

# Constraints on the synthesized netlist, before any layout
early-synth: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $< -j $(THREADS) --out build/signoff/early-synth

# Everything from the checkout to GDS, the project's own checks and the
# hand-off views, then the whole sign-off (SIGNOFF_ARGS=--record renews
# runs/signoff.csv, SIGNOFF_ARGS=--release applies the release bars)
SIGNOFF_ARGS ?=

signoff: all gds
	$(MAKE) layout-check-final vt-mix-routed
	$(MAKE) scan-shift reset-x reset-x-routed
	$(MAKE) views abstract-check
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)

# Continuous integration: the sign-off command on the RTL and bench, the unit
# tests of the reset synchroniser and of the ring-head latency, the new runs of
# releases 1.1, 1.3 and 1.4 on their patched copies (1.4's also without its
# mends, where they must fail), the spare list's bad cases,
# then the flow through global placement, its own checks and the equivalence
# proof
ci:
	$(MAKE) -C model test
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci
	$(MAKE) reset-sync reset-sync-cases
	$(MAKE) ring-latency ring-latency-cases
	$(MAKE) eco-bench
	$(MAKE) eco2-bench
	$(MAKE) base-mend-bench
	$(MAKE) base-spares-cases
	$(MAKE) place
	$(MAKE) layout-check
	$(MAKE) vt-mix
	$(MAKE) equiv
	$(MAKE) early
