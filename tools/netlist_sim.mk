# Netlist simulations in Poppy, four-state from unknown: scan shift, reset and power sequence

NETSIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
NETSIM_POPPY ?= poppy
NETSIM_LAYOUT ?= laypnr
NETSIM_PYTHON ?= python3
NETSIM_BUILD ?= $(NETSIM_ROOT)/build/netsim
NETSIM_THREADS ?= 4
NETSIM_TIMEOUT ?= 300

WINDOW_NETLIST ?= $(NETSIM_ROOT)/build/flow/ibc_window/results/asap7/ibc_window/base/6_final.v
TOP_NETLIST ?= $(NETSIM_ROOT)/build/flow/suni_ibc/results/asap7/suni_ibc/base/6_final.v
WINDOW_CHAIN_CLOCKS ?= 0-3:clk
TOP_CHAIN_CLOCKS ?= 0-24:clk,25:hclk
POWER_OFF_MASKS ?= 1 2 4 8 F
POWER_ARGS ?=

# Cell models
# The kit's Verilog holds RVT cells only, so the L and SL cells of a netlist are written as
# wrappers of their RVT twins. Our own models come from tests/models.
NETSIM_KIT_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
NETSIM_OWN_MODELS = $(sort $(wildcard $(NETSIM_ROOT)/tests/models/*.v))
NETSIM_MODELS = $(NETSIM_KIT_MODELS) $(NETSIM_OWN_MODELS)
NETSIM_SIM = $(NETSIM_POPPY) sim -nospecify --threads $(NETSIM_THREADS) --seed 1
NETSIM_BENCH = $(NETSIM_ROOT)/tb/netlist
NETSIM_SCRIPTS = $(NETSIM_ROOT)/scripts

NETSIM_WINDOW = $(NETSIM_BUILD)/window
NETSIM_TOP = $(NETSIM_BUILD)/top
NETSIM_FAULTS = $(NETSIM_BUILD)/faults

# One simulation: LABEL, run folder, files, bench, plusargs, closing word.
# A run passes only if Poppy exits 0 and the last line of its log is the closing word and PASS.
define netsim_run
	@log=$(2)/$(1).log; start=$$(date +%s.%N); \
	timeout $(NETSIM_TIMEOUT) $(NETSIM_SIM) -f $(3) --top $(4) $(5) > $$log 2>&1; status=$$?; \
	seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	last=$$(grep -a . $$log | tail -1); \
	if [ $$status -eq 0 ] && [ "$${last#$(6) PASS}" != "$$last" ]; then \
	  printf '%-28s pass  %5.1f s  %s\n' $(1) $$seconds "$$last"; \
	else \
	  printf '%-28s FAIL  %5.1f s  exit %s, %s (see %s)\n' $(1) $$seconds $$status "$${last:-no closing line}" $$log; \
	  exit 1; \
	fi
endef

# One run that must fail: Poppy exits 1 and the log ends with the closing word and FAIL.
define netsim_must_fail
	@log=$(2)/$(1).log; \
	timeout $(NETSIM_TIMEOUT) $(NETSIM_SIM) -f $(3) --top $(4) $(5) > $$log 2>&1; status=$$?; \
	last=$$(grep -a . $$log | tail -1); \
	if [ $$status -eq 1 ] && [ "$${last#$(6) FAIL}" != "$$last" ]; then \
	  printf '%-28s failed as it must: %s\n' $(1) "$$last"; grep -a -m 3 '^ERROR' $$log | cut -c1-240 | sed 's/^/    /'; \
	else \
	  printf '%-28s NOT SEEN TO FAIL: exit %s, %s (see %s)\n' $(1) $$status "$${last:-no closing line}" $$log; \
	  exit 1; \
	fi
endef

.PHONY: netsim netsim-check-inputs netsim-window-inputs netsim-top-inputs netsim-scan-window netsim-scan-top \
        netsim-reset netsim-power netsim-power-partial netsim-faults netsim-odb-netlist

netsim: netsim-scan-window netsim-scan-top netsim-reset netsim-power netsim-power-partial

netsim-check-inputs:
	@test -n "$(NETSIM_KIT_MODELS)" || { echo "no cell models under FLOW_HOME=$(FLOW_HOME)"; exit 1; }
	@test -f $(WINDOW_NETLIST) || { echo "missing partition netlist $(WINDOW_NETLIST)"; exit 1; }
	@command -v $(NETSIM_POPPY) > /dev/null || { echo "missing simulator $(NETSIM_POPPY)"; exit 1; }

# Partition netlist, its chains and its threshold wrappers
netsim-window-inputs: netsim-check-inputs
	@mkdir -p $(NETSIM_WINDOW) && cd $(NETSIM_WINDOW) && rm -f *.v *.sv *.svh *.f chains.* netlist.sha256
	@cp $(WINDOW_NETLIST) $(NETSIM_WINDOW)/ibc_window.v
	@sha256sum $(WINDOW_NETLIST) | sed 's/ .*//' > $(NETSIM_WINDOW)/netlist.sha256
	@echo "partition netlist $(WINDOW_NETLIST) sha256 $$(cat $(NETSIM_WINDOW)/netlist.sha256)"
	@$(NETSIM_PYTHON) $(NETSIM_SCRIPTS)/scan_chains.py $(NETSIM_WINDOW)/ibc_window.v --top ibc_window \
	  --models $(NETSIM_MODELS) --clocks $(WINDOW_CHAIN_CLOCKS) --scope window_scan_tb.dut \
	  --package $(NETSIM_WINDOW)/netsim_chains_pkg.sv --probes $(NETSIM_WINDOW)/held_probes.svh \
	  --json $(NETSIM_WINDOW)/chains.json > $(NETSIM_WINDOW)/chains.txt
	@cat $(NETSIM_WINDOW)/chains.txt
	@$(NETSIM_PYTHON) $(NETSIM_SCRIPTS)/netlist_probes.py wrappers $(NETSIM_WINDOW)/ibc_window.v \
	  --models $(NETSIM_MODELS) --output $(NETSIM_WINDOW)/threshold_twins.v
	@printf '%s\n' +incdir+$(NETSIM_WINDOW) +incdir+$(NETSIM_BENCH) $(NETSIM_MODELS) $(NETSIM_WINDOW)/threshold_twins.v \
	  $(NETSIM_WINDOW)/ibc_window.v $(NETSIM_WINDOW)/netsim_chains_pkg.sv $(NETSIM_BENCH)/scan_flush.sv \
	  $(NETSIM_BENCH)/window_scan_tb.sv > $(NETSIM_WINDOW)/scan.f

netsim-scan-window: netsim-window-inputs
	$(call netsim_run,scan-window,$(NETSIM_WINDOW),$(NETSIM_WINDOW)/scan.f,window_scan_tb,,SCAN)

# Top netlist with the partition's body, its chains and probes
netsim-top-inputs: netsim-window-inputs
	@test -f $(TOP_NETLIST) || { echo "missing top netlist $(TOP_NETLIST)"; exit 1; }
	@mkdir -p $(NETSIM_TOP) && cd $(NETSIM_TOP) && rm -f *.v *.sv *.svh *.f chains.* netlist.sha256
	@cp $(TOP_NETLIST) $(NETSIM_TOP)/suni_ibc.v
	@sha256sum $(TOP_NETLIST) | sed 's/ .*//' > $(NETSIM_TOP)/netlist.sha256
	@echo "top netlist $(TOP_NETLIST) sha256 $$(cat $(NETSIM_TOP)/netlist.sha256)"
	@$(NETSIM_PYTHON) $(NETSIM_SCRIPTS)/scan_chains.py $(NETSIM_WINDOW)/ibc_window.v $(NETSIM_TOP)/suni_ibc.v \
	  --top suni_ibc --partition ibc_window --models $(NETSIM_MODELS) --clocks $(TOP_CHAIN_CLOCKS) \
	  --hold-one clamp --scope top_scan_tb.dut --package $(NETSIM_TOP)/netsim_chains_pkg.sv \
	  --probes $(NETSIM_TOP)/held_probes.svh --json $(NETSIM_TOP)/chains.json > $(NETSIM_TOP)/chains.txt
	@cat $(NETSIM_TOP)/chains.txt
	@$(NETSIM_PYTHON) $(NETSIM_SCRIPTS)/netlist_probes.py wrappers $(NETSIM_WINDOW)/ibc_window.v $(NETSIM_TOP)/suni_ibc.v \
	  --models $(NETSIM_MODELS) --output $(NETSIM_TOP)/threshold_twins.v
	@$(NETSIM_PYTHON) $(NETSIM_SCRIPTS)/netlist_probes.py flops $(NETSIM_WINDOW)/ibc_window.v $(NETSIM_TOP)/suni_ibc.v \
	  --models $(NETSIM_MODELS) --top suni_ibc --output $(NETSIM_TOP)/aon_flops.svh
	@$(NETSIM_PYTHON) $(NETSIM_SCRIPTS)/netlist_probes.py state-loss $(NETSIM_WINDOW)/ibc_window.v $(NETSIM_TOP)/suni_ibc.v \
	  --models $(NETSIM_MODELS) --top suni_ibc --partition ibc_window --output $(NETSIM_TOP)/window_state.svh
	@printf '%s\n' +incdir+$(NETSIM_TOP) +incdir+$(NETSIM_BENCH) $(NETSIM_MODELS) $(NETSIM_TOP)/threshold_twins.v \
	  $(NETSIM_WINDOW)/ibc_window.v $(NETSIM_TOP)/suni_ibc.v $(NETSIM_TOP)/netsim_chains_pkg.sv > $(NETSIM_TOP)/design.f
	@{ cat $(NETSIM_TOP)/design.f; echo $(NETSIM_BENCH)/scan_flush.sv; echo $(NETSIM_BENCH)/top_scan_tb.sv; } \
	  > $(NETSIM_TOP)/scan.f
	@{ cat $(NETSIM_TOP)/design.f; echo $(NETSIM_BENCH)/reset_tb.sv; } > $(NETSIM_TOP)/reset.f
	@{ cat $(NETSIM_TOP)/design.f; echo $(NETSIM_BENCH)/power_tb.sv; } > $(NETSIM_TOP)/power.f

netsim-scan-top: netsim-top-inputs
	$(call netsim_run,scan-top,$(NETSIM_TOP),$(NETSIM_TOP)/scan.f,top_scan_tb,,SCAN)
	$(call netsim_run,scan-top-clamp-held,$(NETSIM_TOP),$(NETSIM_TOP)/scan.f,top_scan_tb,+hold_clamp,SCAN)

netsim-reset: netsim-top-inputs
	$(call netsim_run,reset,$(NETSIM_TOP),$(NETSIM_TOP)/reset.f,reset_tb,,RESET)

define netsim_power_rule
.PHONY: netsim-power-$(1)
netsim-power-$(1): netsim-top-inputs
	$$(call netsim_run,power-off-$(1),$$(NETSIM_TOP),$$(NETSIM_TOP)/power.f,power_tb,+off_mask=$(1) $$(POWER_ARGS),POWER)
endef

$(foreach mask,$(POWER_OFF_MASKS),$(eval $(call netsim_power_rule,$(mask))))

netsim-power: $(addprefix netsim-power-,$(POWER_OFF_MASKS))

# Bad inputs, each of which must fail
# The scan faults are copies of the netlists with one pin tied to 0: the test_mode input of
# partition 3's clamp enable (seen with the clamp flops held at 1), the SE of a clock gate inside
# the partition, and one scan link (the trace must refuse it). The power fault holds partition 0's
# wr_done clamp open and the top's clock qualifier of that wr_done on, since the top ignores a
# stopped partition and a missing clamp alone no longer shows in the simulation.
netsim-faults: netsim-top-inputs
	@rm -rf $(NETSIM_FAULTS) && mkdir -p $(NETSIM_FAULTS)
	@$(NETSIM_PYTHON) $(NETSIM_SCRIPTS)/netlist_faults.py clamp-test-mode $(NETSIM_WINDOW)/ibc_window.v \
	  $(NETSIM_TOP)/suni_ibc.v --models $(NETSIM_MODELS) --top suni_ibc --partition ibc_window --chain 12 \
	  --output $(NETSIM_FAULTS)/suni_ibc_clamp.v
	@sed 's|^$(NETSIM_TOP)/suni_ibc.v$$|$(NETSIM_FAULTS)/suni_ibc_clamp.v|' $(NETSIM_TOP)/scan.f > $(NETSIM_FAULTS)/scan_clamp.f
	$(call netsim_must_fail,scan-top-clamp-fault,$(NETSIM_FAULTS),$(NETSIM_FAULTS)/scan_clamp.f,top_scan_tb,+hold_clamp,SCAN)
	@$(NETSIM_PYTHON) $(NETSIM_SCRIPTS)/netlist_faults.py clock-gate-enable $(NETSIM_WINDOW)/ibc_window.v \
	  --models $(NETSIM_MODELS) --top ibc_window --chain 1 --flop 100 --output $(NETSIM_FAULTS)/ibc_window_gate.v
	@sed 's|^$(NETSIM_WINDOW)/ibc_window.v$$|$(NETSIM_FAULTS)/ibc_window_gate.v|' $(NETSIM_WINDOW)/scan.f \
	  > $(NETSIM_FAULTS)/scan_gate.f
	$(call netsim_must_fail,scan-window-gate-fault,$(NETSIM_FAULTS),$(NETSIM_FAULTS)/scan_gate.f,window_scan_tb,,SCAN)
	@$(NETSIM_PYTHON) $(NETSIM_SCRIPTS)/netlist_faults.py scan-link $(NETSIM_WINDOW)/ibc_window.v \
	  --models $(NETSIM_MODELS) --top ibc_window --chain 2 --flop 400 --output $(NETSIM_FAULTS)/ibc_window_cut.v
	@if $(NETSIM_PYTHON) $(NETSIM_SCRIPTS)/scan_chains.py $(NETSIM_FAULTS)/ibc_window_cut.v --top ibc_window \
	  --models $(NETSIM_MODELS) --clocks $(WINDOW_CHAIN_CLOCKS) > $(NETSIM_FAULTS)/trace_cut.log 2>&1; then \
	  echo "trace-cut-link               NOT SEEN TO FAIL (see $(NETSIM_FAULTS)/trace_cut.log)"; exit 1; \
	else echo "trace-cut-link               failed as it must: $$(tail -1 $(NETSIM_FAULTS)/trace_cut.log)"; fi
	$(call netsim_must_fail,reset-short,$(NETSIM_FAULTS),$(NETSIM_TOP)/reset.f,reset_tb,+core_reset_cycles=4,RESET)
	@$(NETSIM_PYTHON) $(NETSIM_SCRIPTS)/netlist_faults.py open-wr-done-clamp $(NETSIM_WINDOW)/ibc_window.v \
	  $(NETSIM_TOP)/suni_ibc.v --models $(NETSIM_MODELS) --top suni_ibc --instance u_window0 \
	  --output $(NETSIM_FAULTS)/suni_ibc_open_clamp.v
	@sed 's|^$(NETSIM_TOP)/suni_ibc.v$$|$(NETSIM_FAULTS)/suni_ibc_open_clamp.v|' $(NETSIM_TOP)/power.f \
	  > $(NETSIM_FAULTS)/power_open_clamp.f
	$(call netsim_must_fail,power-open-wr-done-clamp,$(NETSIM_FAULTS),$(NETSIM_FAULTS)/power_open_clamp.f,power_tb,+off_mask=1,POWER)

# A disable that leaves partial groups, then the power cycle: the short bursts' bytes without strobe
# must be known (zero) too.
netsim-power-partial: netsim-top-inputs
	$(call netsim_run,power-partial-groups,$(NETSIM_TOP),$(NETSIM_TOP)/power.f,power_tb,+blocks=1,POWER)

# Netlist of a saved layout stage, for a top that has no final netlist yet (ODB=FILE)
netsim-odb-netlist:
	@test -f "$(ODB)" || { echo "give ODB=FILE.odb"; exit 1; }
	@mkdir -p $(NETSIM_BUILD)/odb
	cd $(NETSIM_BUILD)/odb && ODB=$(abspath $(ODB)) OUT=$(NETSIM_BUILD)/odb/$(basename $(notdir $(ODB))).v \
	  $(NETSIM_LAYOUT) -threads 2 -exit $(NETSIM_SCRIPTS)/write_odb_netlist.tcl > $(basename $(notdir $(ODB))).log 2>&1
	@echo "wrote $(NETSIM_BUILD)/odb/$(basename $(notdir $(ODB))).v (use TOP_NETLIST=that file)"
