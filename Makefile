# suni-ibc: RTL to GDS for the partition ibc_window and the top suni_ibc

SHELL := /bin/bash
.DEFAULT_GOAL := help

ROOT := $(CURDIR)
BUILD := build
JOBS ?= 8

-include tools/tools.mk
-include flow/flow.mk
-include model/murphi/model.mk
-include tools/simulation.mk

.PHONY: help test bench-check model-test ci

help:
	@echo "make ci        what CI runs: lock, design, bench, coverage and mutants, the model tests,"
	@echo "               the own checks on bad inputs, the partition through global placement,"
	@echo "               equivalence and early checks"
	@echo "make test      same as ci"
	@echo "make model     the Murphi models of the ordering protocol (outside CI)"
	@echo "make bench-four-state   the bench runs in the four-state simulator (outside CI)"
	@echo "make signoff   every level from its floorplan to GDS, the whole sign-off of each,"
	@echo "               then the project's own checks (outside CI); SIGNOFF_ARGS=--record writes"
	@echo "               the sign-off figures to runs/signoff.csv"
	@echo "make pictures  the layout pictures in doc/images, from the final layouts (outside CI)"
	@echo "make handoff   the views, constraints and records of both levels in build/handoff, each read"
	@echo "               back, with a manifest (builds a missing final layout first; outside CI)"

# lock, design, bench, coverage and mutants on both levels
bench-check:
	signoff run signoff/ibc_window.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ibc_window.bench
	signoff run signoff/suni_ibc.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/suni_ibc.bench

# The project's own checks on their bad inputs (tests/cases)
own-check-tests:
	python3 tests/test_own_checks.py
	python3 scripts/bump_sources.py tests/cases/bump_sources_on_mesh.csv tests/cases/bump_sources_mesh.def --output $(BUILD)/bump_sources_on_mesh.toml
	! python3 scripts/bump_sources.py tests/cases/bump_sources_off_mesh.csv tests/cases/bump_sources_mesh.def --output $(BUILD)/bump_sources_off_mesh.toml
	$(MAKE) --no-print-directory -f tools/flat_timing.mk flat-timing-test
	$(MAKE) --no-print-directory -f flow/handoff.mk handoff-check-tests

# Hand-off
# flow/handoff.mk builds a level's final layout only where it is missing.
.PHONY: handoff
handoff:
	$(MAKE) --no-print-directory -f flow/handoff.mk handoff NUM_CORES=$(JOBS)

# Layout pictures of the final layouts for doc/images, drawn by OpenROAD's viewer
# (flow/scripts/layout_picture.tcl): the top small for the README and larger with its routes,
# its power grid, and the partition.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(CURDIR)/flow/scripts/layout_picture.tcl
PICTURE_PARTITION_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
PICTURE_TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(BUILD)/flow/ibc_window/views/ibc_window.lef
.PHONY: pictures
pictures:
	PICTURE_DEF=$(TOP_RESULTS)/6_final.def PICTURE_RESOLUTION=0.8 PICTURE_FILE=$(CURDIR)/doc/images/suni_ibc_small.png \
	  EXTRA_LEFS="$(PICTURE_TOP_LEFS)" $(PICTURE)
	PICTURE_DEF=$(TOP_RESULTS)/6_final.def PICTURE_RESOLUTION=0.48 PICTURE_FILE=$(CURDIR)/doc/images/suni_ibc_final.png SHOW_ROUTES=1 \
	  EXTRA_LEFS="$(PICTURE_TOP_LEFS)" $(PICTURE)
	PICTURE_DEF=$(TOP_RESULTS)/6_final.def PICTURE_RESOLUTION=0.32 PICTURE_FILE=$(BUILD)/suni_ibc_unused.png \
	  GRID_FILE=$(CURDIR)/doc/images/suni_ibc_grid.png EXTRA_LEFS="$(PICTURE_TOP_LEFS)" $(PICTURE)
	PICTURE_DEF=$(BUILD)/flow/ibc_window/results/asap7/ibc_window/base/6_final.def PICTURE_RESOLUTION=0.24 \
	  PICTURE_FILE=$(CURDIR)/doc/images/ibc_window_final.png EXTRA_LEFS="$(PICTURE_PARTITION_LEFS)" $(PICTURE)

# Python reference model
model-test:
	python3 -m unittest discover -s model -q

test: ci

ci: bench-check model-test own-check-tests ci-flow

# Whole sign-off
# Each level is built again from its floorplan (synthesis too where its inputs changed), the
# partition first, and gets the whole sign-off run. The project's own checks follow. Every step
# runs, and the target fails if any of them failed.
TOP_RESULTS = $(BUILD)/flow/suni_ibc/results/asap7/suni_ibc/base
TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
           $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
           $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
           $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
           $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
           $(BUILD)/flow/ibc_window/views/ibc_window.lef
# The clamp check takes the partition and the cells, and no SRAM, which it would count as a partition.
CLAMP_LEFS = $(BUILD)/flow/ibc_window/views/ibc_window.lef \
             $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
             $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SIGNOFF_STEPS = signoff-partition signoff-top own-checks

.PHONY: signoff signoff-partition signoff-top own-checks own-check-tests
signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-partition:
	$(MAKE) -f flow/flow.mk FROM=floorplan finish-ibc_window
	$(MAKE) -f flow/flow.mk views-ibc_window
	$(MAKE) -k -f flow/flow.mk check-final-ibc_window
	signoff run signoff/ibc_window.toml -j $(JOBS) $(SIGNOFF_ARGS)

signoff-top:
	$(MAKE) -f tools/tools.mk LEVEL=suni_ibc FROM=floorplan finish-suni_ibc
	python3 scripts/check_top_floorplan.py $(TOP_RESULTS)/6_final.def --routed --lef $(TOP_LEFS)
	python3 scripts/check_vt_share.py $(TOP_RESULTS)/6_final.v --macros fakeram_256x128 ibc_window
	python3 scripts/bump_sources.py flow/suni_ibc/bumps.csv $(TOP_RESULTS)/6_final.def --output $(BUILD)/suni_ibc.sources.toml
	cmp $(BUILD)/suni_ibc.sources.toml signoff/suni_ibc.sources.toml
	signoff run signoff/suni_ibc.toml -j $(JOBS) $(SIGNOFF_ARGS)

own-checks:
	@failed=""; \
	$(MAKE) --no-print-directory -f tools/flat_timing.mk flat-timing || failed="$$failed flat-timing"; \
	$(MAKE) --no-print-directory -f tools/netlist_sim.mk netsim netsim-faults || failed="$$failed netsim"; \
	python3 scripts/check_clamps.py $(TOP_RESULTS)/6_final.def --partitions 4 --lef $(CLAMP_LEFS) || failed="$$failed clamps"; \
	python3 scripts/check_port_registers.py $(TOP_RESULTS)/6_final.v --liberty $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(BUILD)/flow/ibc_window/views/ibc_window_slow.lib || failed="$$failed port-registers"; \
	python3 scripts/check_ir_margin.py $(BUILD)/signoff/ibc_window/report.json $(BUILD)/signoff/suni_ibc/report.json || failed="$$failed ir-margin"; \
	$(MAKE) --no-print-directory -f flow/handoff.mk views-suni_ibc handoff || failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi
