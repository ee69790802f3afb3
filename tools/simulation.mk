# Bench runs in the four-state simulator (Poppy), outside CI

POPPY ?= poppy
SIM_BUILD ?= $(CURDIR)/build/sim
SIM_TESTS ?= workload frame1080 narrow random:1 random:2 random:3 backpressure registers power resets disable saturate reset_response power_change:1
SIM_SOURCES = $(CURDIR)/rtl/ibc_pkg.sv $(filter-out $(CURDIR)/rtl/ibc_pkg.sv,$(sort $(wildcard $(CURDIR)/rtl/*.sv))) \
              $(sort $(wildcard $(CURDIR)/tests/models/*.v)) $(sort $(wildcard $(CURDIR)/tb/*.sv))

# Every run must end with BENCH PASS and exit 0; the simulator exits 1 on an error or a failed
# assertion, which fails the target.
.PHONY: bench-four-state
bench-four-state:
	mkdir -p $(SIM_BUILD)
	printf '%s\n' $(SIM_SOURCES) > $(SIM_BUILD)/files.f
	@failed=0; \
	for entry in $(SIM_TESTS); do \
	  test=$${entry%%:*}; seed=$${entry#*:}; [ "$$seed" = "$$entry" ] && seed=1; \
	  log=$(SIM_BUILD)/$$test.$$seed.log; \
	  $(POPPY) sim -f $(SIM_BUILD)/files.f --top suni_ibc_tb --seed $$seed +test=$$test +seed=$$seed +period_ns=1 > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | grep . | tail -1)" = "BENCH PASS" ]; then \
	    echo "$$test seed $$seed: pass"; \
	  else \
	    echo "$$test seed $$seed: FAIL (exit $$status, see $$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
