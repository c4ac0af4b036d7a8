# Scan shift through every chain and the four-state reset check, in Poppy

DFT_DIR := build/dft
DFT_PYTHON ?= python3
DFT_JOBS ?= 4
DFT_TIMEOUT ?= 300
FLOW_HOME ?= /opt/orfs/flow
DFT_LAYOUT_DIR ?= $(or $(LAYOUT_DIR),build/layout)

# The routed netlist when there is one, else the placed one. The chain table
# must be traced from the same layout.
DFT_NETLIST ?= $(if $(wildcard $(DFT_LAYOUT_DIR)/6_final.v),$(DFT_LAYOUT_DIR)/6_final.v,$(DFT_LAYOUT_DIR)/3_place.v)
DFT_CHAINS ?= $(DFT_LAYOUT_DIR)/scan_chains.tsv
DFT_SYNTH_NETLIST ?= build/synth/dalby_dfs.v

DFT_RTL := $(shell $(DFT_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
DFT_MODELS := $(sort $(wildcard tb/models/*.sv))

# Cell models
# The kit's Verilog covers RVT (_R) only. The netlist mixes _L, _R and _SL
# cells of the same functions, so each file is copied once for every Vt with
# the suffix changed. Cells that tb/models describes are left out of the
# copies. The placed netlist also holds tap cells, which empty.v covers.
DFT_CELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
DFT_KIT_CELLS := $(wildcard $(DFT_CELL_DIR)/asap7sc7p5t_*.v $(DFT_CELL_DIR)/empty.v)
DFT_CELLS := $(foreach vt,R L SL,$(patsubst $(DFT_CELL_DIR)/%.v,$(DFT_DIR)/cells/%_$(vt).v,$(DFT_KIT_CELLS)))

$(DFT_DIR)/cells/stamp: $(DFT_KIT_CELLS) $(DFT_MODELS) tools/dft.mk
	@test -n "$(DFT_KIT_CELLS)" || { echo "No cell models in $(DFT_CELL_DIR)"; exit 1; }
	rm -rf $(@D) && mkdir -p $(@D)
	@own=$$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(DFT_MODELS) | tr '\n' ' '); \
	for vt in R L SL; do \
	  for cell_file in $(DFT_KIT_CELLS); do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$cell_file \
	    | awk -v own=" $$own" '$$1 == "module" { name = $$2; sub(/\(.*/, "", name); \
	        skip = index(own, " " name " ") > 0 } !skip { print } $$1 == "endmodule" { skip = 0 }' \
	      > $(@D)/$$(basename $$cell_file .v)_$$vt.v; \
	  done; \
	done
	touch $@

# Seconds since a start in nanoseconds, to a tenth
define dft_clock
dft_seconds() { elapsed=$$(( ($$(date +%s%N) - $$1) / 100000000 )); echo $$((elapsed / 10)).$$((elapsed % 10)); }
endef

# One run: file list, top, options, log. It leaves the exit code in status
# and the time in seconds.
define dft_sim
start=$$(date +%s%N); \
timeout $(DFT_TIMEOUT) poppy sim -f $(1) --top $(2) --seed 1 --threads $(DFT_JOBS) \
  --build-threads $(DFT_JOBS) --cache $(DFT_DIR)/cache $(3) > $(4) 2>&1; status=$$?; \
seconds=$$(dft_seconds $$start)
endef

# A run passes on exit 0 with no error and the bench's own pass line
dft_passed = [ $$status -eq 0 ] && ! grep -q -E '^(ERROR|FATAL)|FAIL' $(1) && grep -q '^$(2)' $(1)

.PHONY: scan-shift scan-shift-cases reset-x reset-x-routed reset-x-cases

# Shift

scan-shift: $(DFT_DIR)/cells/stamp scan-shift-cases
	@test -s $(DFT_NETLIST) || { echo "No netlist $(DFT_NETLIST)"; exit 1; }
	@test -s $(DFT_CHAINS) || { echo "No chain table $(DFT_CHAINS): make layout-check-final"; exit 1; }
	@test $(DFT_CHAINS) -nt $(DFT_NETLIST) || { echo "$(DFT_CHAINS) is older than $(DFT_NETLIST): make layout-check-final"; exit 1; }
	@printf '%s\n' $(DFT_CELLS) $(DFT_NETLIST) $(DFT_MODELS) tb/scan_shift_tb.sv > $(DFT_DIR)/scan_shift.f
	@$(dft_clock); \
	$(call dft_sim,$(DFT_DIR)/scan_shift.f,scan_shift_tb,-nospecify +chains=$(DFT_CHAINS),$(DFT_DIR)/scan_shift.log); \
	grep -E '^(chain|SRAM)' $(DFT_DIR)/scan_shift.log; \
	if $(call dft_passed,$(DFT_DIR)/scan_shift.log,SCAN PASS); then \
	  echo "scan shift on $(DFT_NETLIST): pass, $$seconds s"; \
	else \
	  echo "scan shift on $(DFT_NETLIST): FAIL, $$seconds s, exit $$status (see $(DFT_DIR)/scan_shift.log)"; exit 1; \
	fi

# The shift must fail on a chain table with one length and one polarity wrong,
# naming those chains, and on the netlist with one SRAM enabled in shift.
scan-shift-cases: $(DFT_DIR)/cells/stamp
	@test -s $(DFT_NETLIST) || { echo "No netlist $(DFT_NETLIST)"; exit 1; }
	@printf '%s\n' $(DFT_CELLS) $(DFT_NETLIST) $(DFT_MODELS) tb/scan_shift_tb.sv > $(DFT_DIR)/scan_bad_chains.f
	@$(dft_clock); \
	$(call dft_sim,$(DFT_DIR)/scan_bad_chains.f,scan_shift_tb,-nospecify +chains=tests/cases/scan_bad_chains.tsv,$(DFT_DIR)/scan_bad_chains.log); \
	if $(call dft_passed,$(DFT_DIR)/scan_bad_chains.log,SCAN PASS); then \
	  echo "scan shift passed the bad chain table"; exit 1; \
	fi; \
	sed -n 's/^chain *\([0-9]*\): wrong.*/\1/p' $(DFT_DIR)/scan_bad_chains.log > $(DFT_DIR)/scan_bad_chains.failed; \
	if ! grep -q 'SCAN FAIL' $(DFT_DIR)/scan_bad_chains.log || grep -v -x -f $(DFT_DIR)/scan_bad_chains.failed tests/cases/scan_bad_chains.expected; then \
	  echo "scan shift missed a chain of the bad table (see $(DFT_DIR)/scan_bad_chains.log)"; exit 1; \
	fi; \
	echo "scan shift fails the bad chain table as expected (chains $$(paste -sd ' ' $(DFT_DIR)/scan_bad_chains.failed)), $$seconds s"
	@test -s $(DFT_CHAINS) || { echo "No chain table $(DFT_CHAINS): make layout-check-final"; exit 1; }
	@mkdir -p $(DFT_DIR)/scan_bad_ce
	sed -f tests/cases/scan_bad_ce.sed $(DFT_NETLIST) > $(DFT_DIR)/scan_bad_ce/netlist.v
	@! cmp -s $(DFT_NETLIST) $(DFT_DIR)/scan_bad_ce/netlist.v || { echo "tests/cases/scan_bad_ce.sed changed nothing"; exit 1; }
	@printf '%s\n' $(DFT_CELLS) $(DFT_DIR)/scan_bad_ce/netlist.v $(DFT_MODELS) tb/scan_shift_tb.sv > $(DFT_DIR)/scan_bad_ce.f
	@$(dft_clock); \
	$(call dft_sim,$(DFT_DIR)/scan_bad_ce.f,scan_shift_tb,-nospecify +chains=$(DFT_CHAINS),$(DFT_DIR)/scan_bad_ce.log); \
	if $(call dft_passed,$(DFT_DIR)/scan_bad_ce.log,SCAN PASS) || ! grep -q '^SRAM enabled in shift' $(DFT_DIR)/scan_bad_ce.log; then \
	  echo "scan shift missed the SRAM enabled in shift (see $(DFT_DIR)/scan_bad_ce.log)"; exit 1; \
	fi; \
	echo "scan shift fails the netlist with an SRAM enabled as expected, $$seconds s"

# Reset

reset-x: $(DFT_DIR)/cells/stamp reset-x-cases
	@test -s $(DFT_SYNTH_NETLIST) || { echo "No netlist $(DFT_SYNTH_NETLIST)"; exit 1; }
	@printf '%s\n' $(DFT_RTL) $(DFT_MODELS) tb/reset_x_tb.sv > $(DFT_DIR)/reset_x_rtl.f
	@printf '%s\n' $(DFT_CELLS) $(DFT_SYNTH_NETLIST) $(DFT_MODELS) tb/reset_x_tb.sv > $(DFT_DIR)/reset_x_synth.f
	@$(dft_clock); failed=0; \
	for run in rtl:$(DFT_DIR)/reset_x_rtl.f: synth:$(DFT_DIR)/reset_x_synth.f:-nospecify; do \
	  name=$${run%%:*}; rest=$${run#*:}; list=$${rest%%:*}; options=$${rest#*:}; \
	  log=$(DFT_DIR)/reset_x_$$name.log; \
	  $(call dft_sim,$$list,reset_x_tb,$$options,$$log); \
	  if $(call dft_passed,$$log,RESET-X PASS); then \
	    echo "reset-x $$name: pass, $$seconds s, $$(grep -m 1 '^core cycles' $$log)"; \
	  else \
	    echo "reset-x $$name: FAIL, $$seconds s, exit $$status: $$(grep -m 1 -E '^(ERROR|FATAL)|FAIL' $$log | cut -c 1-200)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# The routed netlist, where scan_out shows the last flop of each chain
DFT_ROUTED_NETLIST ?= $(DFT_LAYOUT_DIR)/6_final.v

reset-x-routed: $(DFT_DIR)/cells/stamp reset-x-cases
	@test -s $(DFT_ROUTED_NETLIST) || { echo "No routed netlist $(DFT_ROUTED_NETLIST): make finish"; exit 1; }
	@printf '%s\n' $(DFT_CELLS) $(DFT_ROUTED_NETLIST) $(DFT_MODELS) tb/reset_x_tb.sv > $(DFT_DIR)/reset_x_routed.f
	@$(dft_clock); log=$(DFT_DIR)/reset_x_routed.log; \
	$(call dft_sim,$(DFT_DIR)/reset_x_routed.f,reset_x_tb,-nospecify,$$log); \
	if $(call dft_passed,$$log,RESET-X PASS); then \
	  echo "reset-x routed: pass, $$seconds s, $$(grep -m 1 '^core cycles' $$log)"; \
	else \
	  echo "reset-x routed: FAIL, $$seconds s, exit $$status: $$(grep -m 1 -E '^(ERROR|FATAL)|FAIL' $$log | cut -c 1-200)"; \
	  exit 1; \
	fi

# The RTL with the reset taken off the command port's valid flops must fail
reset-x-cases:
	@mkdir -p $(DFT_DIR)/reset_x_bad
	rm -rf $(DFT_DIR)/reset_x_bad/rtl && mkdir -p $(DFT_DIR)/reset_x_bad/rtl
	cp $(DFT_RTL) $(DFT_DIR)/reset_x_bad/rtl/
	patch -s -d $(DFT_DIR)/reset_x_bad -p1 < tests/cases/reset_x_bad.patch
	@printf '%s\n' $(addprefix $(DFT_DIR)/reset_x_bad/rtl/,$(notdir $(DFT_RTL))) $(DFT_MODELS) tb/reset_x_tb.sv > $(DFT_DIR)/reset_x_bad.f
	@$(dft_clock); \
	$(call dft_sim,$(DFT_DIR)/reset_x_bad.f,reset_x_tb,,$(DFT_DIR)/reset_x_bad.log); \
	if $(call dft_passed,$(DFT_DIR)/reset_x_bad.log,RESET-X PASS) \
	   || ! grep -q 'RESET-X FAIL: first unknown .*mc_cmd_valid' $(DFT_DIR)/reset_x_bad.log; then \
	  echo "reset-x missed the unknown mc_cmd_valid (see $(DFT_DIR)/reset_x_bad.log)"; exit 1; \
	fi; \
	echo "reset-x fails the RTL without the command port reset as expected, $$seconds s"
