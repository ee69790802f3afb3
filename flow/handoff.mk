# Hand-off of both levels to chip integration

ifndef ibc_window_VIEWS
include $(CURDIR)/flow/flow.mk
endif
include $(CURDIR)/tools/handoff_views.mk

PYTHON ?= python3
HANDOFF ?= $(CURDIR)/build/handoff
HANDOFF_CASES ?= $(CURDIR)/build/handoff_cases
HANDOFF_CORNERS = slow typical fast
PIN_ORDER = $(PYTHON) $(CURDIR)/scripts/pin_order.py

# Pin orders
# PIN_ORDERS and the DEF variables let the generator run on an earlier layout of either level.
PIN_ORDERS ?= $(HANDOFF)
ibc_window_PIN_DEF ?= $(ibc_window_RESULTS)/6_final.def
suni_ibc_PIN_DEF ?= $(suni_ibc_RESULTS)/6_final.def

.PHONY: pin-orders
pin-orders:
	mkdir -p $(PIN_ORDERS)/ibc_window $(PIN_ORDERS)/suni_ibc
	$(PIN_ORDER) $(ibc_window_PIN_DEF) -o $(PIN_ORDERS)/ibc_window/ibc_window_pins.csv
	$(PIN_ORDER) $(suni_ibc_PIN_DEF) -o $(PIN_ORDERS)/suni_ibc/suni_ibc_pins.csv

# Bump assignment
# Every bump needs a name, a place and a net. A bump over a partition carries VDD_IBC or VSS, any
# other bump VDD or VSS, except the single bump over the monitor, which is left to it. Each
# partition needs both of its nets. The committed list must also equal the copy that the top's
# run wrote, which is the one its grid was built on.
BUMP_LIST ?= $(CURDIR)/flow/suni_ibc/bumps.csv
BUMP_RUN_LIST ?= $(suni_ibc_RESULTS)/suni_ibc_bumps.csv
BUMP_PARTITIONS = u_window0 u_window1 u_window2 u_window3

define bump_check_awk
BEGIN {
  split(partitions, names, " ")
  for (i in names) {
    partition[names[i]] = 1
  }
}
/^#/ {
  next
}
!header {
  header = 1
  if ($0 != "bump,x_um,y_um,net,over") {
    printf "bumps: the header is %s\n", $0
    faults++
  }
  next
}
{
  bumps++
  if (NF != 5 || $1 == "") {
    printf "bumps: line %d has %d fields\n", NR, NF
    faults++
    next
  }
  if ($2 !~ /^[0-9]+(\.[0-9]+)?$/ || $3 !~ /^[0-9]+(\.[0-9]+)?$/) {
    printf "bumps: %s has no place (%s, %s)\n", $1, $2, $3
    faults++
  }
  if (name[$1]++) {
    printf "bumps: %s is listed twice\n", $1
    faults++
  }
  if (place[$2 "," $3]++) {
    printf "bumps: %s shares its place with another bump\n", $1
    faults++
  }
  if ($5 in partition) {
    if ($4 != "VDD_IBC" && $4 != "VSS") {
      printf "bumps: %s over %s carries %s\n", $1, $5, $4
      faults++
    }
    over[$5 "," $4]++
  } else if ($5 == "band") {
    if ($4 == "MONITOR") {
      monitor++
    } else if ($4 != "VDD" && $4 != "VSS") {
      printf "bumps: %s outside the partitions carries %s\n", $1, ($4 == "" ? "no net" : $4)
      faults++
    }
  } else {
    printf "bumps: %s is over %s, which is neither a partition nor the band\n", $1, $5
    faults++
  }
  nets[$4]++
}
END {
  if (monitor != 1) {
    printf "bumps: %d bumps are left to the monitor\n", monitor
    faults++
  }
  for (p in partition) {
    if (!over[p ",VDD_IBC"] || !over[p ",VSS"]) {
      printf "bumps: %s has %d VDD_IBC and %d VSS bumps\n", p, over[p ",VDD_IBC"], over[p ",VSS"]
      faults++
    }
  }
  printf "bumps: %d, VDD %d, VSS %d, VDD_IBC %d, monitor %d\n", bumps, nets["VDD"], nets["VSS"], nets["VDD_IBC"], nets["MONITOR"]
  exit faults > 0
}
endef
bump_check_text := $(value bump_check_awk)
export bump_check_text

.PHONY: check-bumps
check-bumps:
	cmp $(BUMP_LIST) $(BUMP_RUN_LIST)
	awk -F, -v partitions='$(BUMP_PARTITIONS)' "$$bump_check_text" $(BUMP_LIST)

# Hand-off
# Everything is taken from the final layouts and their views, and a view older than its level's
# final database fails the hand-off. The power-down simulation log is taken when there is one.
# The files are gathered in a folder of their own and move up into the hand-off only when all are
# there, so that a failed run leaves no hand-off that looks whole.
NETSIM_LOGS ?= $(wildcard $(CURDIR)/build/netsim/top/power-off-*.log)
HANDOFF_PART = $(HANDOFF)/incomplete

.PHONY: handoff
handoff: check-upf check-bumps
	rm -rf $(HANDOFF)
	$(MAKE) --no-print-directory -f $(CURDIR)/flow/handoff.mk pin-orders PIN_ORDERS=$(HANDOFF_PART)
	@missing=0; \
	take() { \
	  if [ ! -s "$$1" ]; then echo "handoff: missing $$1"; missing=1; \
	  elif [ -n "$$3" ] && [ ! "$$1" -nt "$$3" ]; then echo "handoff: $$1 is older than $$3"; missing=1; \
	  else cp "$$1" "$$2"; fi; \
	}; \
	for level in ibc_window suni_ibc; do \
	  case $$level in \
	    ibc_window) results=$(ibc_window_RESULTS); views=$(ibc_window_VIEWS) ;; \
	    suni_ibc) results=$(suni_ibc_RESULTS); views=$(suni_ibc_VIEWS) ;; \
	  esac; \
	  target=$(HANDOFF_PART)/$$level; \
	  take $$results/6_final.gds $$target/$$level.gds; \
	  take $$views/$$level.lef $$target/$$level.lef $$results/6_final.odb; \
	  take $$views/$$level.v $$target/$$level.v $$results/6_final.odb; \
	  for corner in $(HANDOFF_CORNERS); do \
	    take $$views/$${level}_$$corner.lib $$target/$${level}_$$corner.lib $$results/6_final.odb; \
	    take $$views/$${level}_$$corner.spef $$target/$${level}_$$corner.spef $$results/6_final.odb; \
	  done; \
	  take $(CURDIR)/constraints/$$level.sdc $$target/$$level.sdc; \
	done; \
	take $(UPF_FILE) $(HANDOFF_PART)/suni_ibc/suni_ibc.upf; \
	take $(BUMP_LIST) $(HANDOFF_PART)/suni_ibc/suni_ibc_bumps.csv; \
	if [ -n "$(NETSIM_LOGS)" ]; then \
	  mkdir -p $(HANDOFF_PART)/suni_ibc/power_simulation; \
	  for log in $(NETSIM_LOGS); do take $$log $(HANDOFF_PART)/suni_ibc/power_simulation/$$(basename $$log); done; \
	else \
	  echo "handoff: no power-down simulation log under build/netsim, none taken" | tee $(HANDOFF_PART)/suni_ibc/NOT_INCLUDED.txt; \
	fi; \
	test $$missing -eq 0
	cd $(HANDOFF_PART) && find . -type f ! -name SHA256SUMS | LC_ALL=C sort | xargs sha256sum > SHA256SUMS
	mv $(HANDOFF_PART)/* $(HANDOFF)
	rmdir $(HANDOFF_PART)
	@echo "handoff: $$(wc -l < $(HANDOFF)/SHA256SUMS) files in $(HANDOFF)"

# Bad copies
# Each case must fail, and for the reason named after its colon. The small DEF must give the
# committed pin order exactly.
UPF_CASES = upf_wrong_instance:u_window7 upf_wrong_signal:u_clamp2/enable upf_bad_option:isolation_sence \
            upf_clamp_one:'clamps to 1' upf_missing_strategy:'3 isolation strategies'
PIN_ORDER_CASES = pin_order_unplaced:'done: not placed' pin_order_off_edge:'data\[1\]: off every edge'

.PHONY: handoff-cases
handoff-cases:
	rm -rf $(HANDOFF_CASES)
	mkdir -p $(HANDOFF_CASES)
	@failed=0; \
	for entry in $(UPF_CASES); do \
	  name=$${entry%%:*}; reason=$${entry#*:}; \
	  $(MAKE) --no-print-directory -f $(CURDIR)/flow/handoff.mk check-upf UPF_FILE=$(CURDIR)/tests/cases/$$name.upf \
	    UPF_CHECK=$(HANDOFF_CASES)/$$name > $(HANDOFF_CASES)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q -- "$$reason" $(HANDOFF_CASES)/$$name.log; then echo "$$name: fails as it must"; \
	  else echo "$$name: MISSED (exit $$status, see $(HANDOFF_CASES)/$$name.log)"; failed=1; fi; \
	done; \
	for entry in $(PIN_ORDER_CASES); do \
	  name=$${entry%%:*}; reason=$${entry#*:}; \
	  $(PIN_ORDER) $(CURDIR)/tests/cases/$$name.def -o $(HANDOFF_CASES)/$$name.csv > $(HANDOFF_CASES)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q -- "$$reason" $(HANDOFF_CASES)/$$name.log && [ ! -e $(HANDOFF_CASES)/$$name.csv ]; then \
	    echo "$$name: fails as it must"; \
	  else echo "$$name: MISSED (exit $$status, see $(HANDOFF_CASES)/$$name.log)"; failed=1; fi; \
	done; \
	if $(PIN_ORDER) $(CURDIR)/tests/cases/pin_order_small.def -o $(HANDOFF_CASES)/pin_order_small.csv > $(HANDOFF_CASES)/pin_order_small.log 2>&1 && \
	  diff $(CURDIR)/tests/cases/pin_order_small.csv $(HANDOFF_CASES)/pin_order_small.csv > $(HANDOFF_CASES)/pin_order_small.diff; then \
	  echo "pin_order_small: gives the committed order"; \
	else echo "pin_order_small: MISSED (see $(HANDOFF_CASES)/pin_order_small.diff)"; failed=1; fi; \
	exit $$failed
