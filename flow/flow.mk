# Partition flow and its CI entry

LEVEL := ibc_window
include $(CURDIR)/tools/tools.mk

PYTHON ?= python3
SIGNOFF ?= signoff

ibc_window_PLACED_DEF = $(ibc_window_RESULTS)/3_place.def
ibc_window_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

# Placed design checks
# The first fails on a constraint that matches nothing, an unconstrained endpoint, an illegal
# macro or an open supply, and writes the placed DEF and netlist.
.PHONY: check-placed-ibc_window check-floorplan-ibc_window
check-placed-ibc_window:
	$(MAKE) -f $(CURDIR)/flow/flow.mk layout-script-ibc_window LAYOUT_SCRIPT=$(CURDIR)/flow/scripts/check_placed.tcl
	grep -q "FLW-0732" $(ibc_window_LOGS)/check_placed.log

check-floorplan-ibc_window:
	$(PYTHON) $(CURDIR)/scripts/check_floorplan.py $(ibc_window_PLACED_DEF) $(ibc_window_CONFIG) --lef $(ibc_window_LEFS)

# Final layout checks
# Utilization and the routing layers are read from the final DEF, fill left out, and the threshold
# share from the final netlist.
ibc_window_FINAL_DEF = $(ibc_window_RESULTS)/6_final.def
ibc_window_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
.PHONY: check-final-ibc_window check-utilization-ibc_window check-vt-ibc_window check-routing-ibc_window
check-final-ibc_window: check-utilization-ibc_window check-vt-ibc_window check-routing-ibc_window check-scan-ibc_window

check-utilization-ibc_window:
	$(PYTHON) $(CURDIR)/scripts/check_utilization.py $(ibc_window_FINAL_DEF) $(ibc_window_CONFIG) --lef $(ibc_window_LEFS)

check-vt-ibc_window:
	$(PYTHON) $(CURDIR)/scripts/check_vt_share.py $(ibc_window_RESULTS)/6_final.v

check-routing-ibc_window:
	$(PYTHON) $(CURDIR)/scripts/check_floorplan.py $(ibc_window_FINAL_DEF) $(ibc_window_CONFIG) --routed \
	  --lef $(ibc_window_TECH_LEF) $(ibc_window_LEFS)

# Hand-off views
# Each corner's Liberty is written in a session of its own, with only that corner loaded. The
# placed views let the top start and stay apart from the final ones.
ibc_window_VIEWS = $(ibc_window_BUILD)/views
ibc_window_PLACED_VIEWS = $(ibc_window_BUILD)/views_placed
ibc_window_VIEW_CORNERS = slow typical fast
ibc_window_VIEWS_SCRIPT = $(CURDIR)/flow/scripts/window_views.tcl

.PHONY: views-ibc_window views-placed-ibc_window
views-ibc_window: $(ibc_window_RESULTS)/6_final.odb
	rm -rf $(ibc_window_VIEWS)
	for corner in $(ibc_window_VIEW_CORNERS); do \
	  VIEWS_SOURCE=6_final VIEWS_CORNER=$$corner VIEWS_DIR=$(ibc_window_VIEWS) \
	  $(ibc_window_FLOW) run RUN_SCRIPT=$(ibc_window_VIEWS_SCRIPT) RUN_LOG_NAME_STEM=views_$$corner; \
	  test -s $(ibc_window_VIEWS)/ibc_window_$$corner.lib && test -s $(ibc_window_VIEWS)/ibc_window_$$corner.spef || exit 1; \
	done
	test -s $(ibc_window_VIEWS)/ibc_window.lef && test -s $(ibc_window_VIEWS)/ibc_window.v

views-placed-ibc_window: $(ibc_window_RESULTS)/3_place.odb
	rm -rf $(ibc_window_PLACED_VIEWS)
	for corner in $(ibc_window_VIEW_CORNERS); do \
	  VIEWS_SOURCE=3_place VIEWS_CORNER=$$corner VIEWS_DIR=$(ibc_window_PLACED_VIEWS) \
	  $(ibc_window_FLOW) run RUN_SCRIPT=$(ibc_window_VIEWS_SCRIPT) RUN_LOG_NAME_STEM=views_placed_$$corner; \
	  test -s $(ibc_window_PLACED_VIEWS)/ibc_window_$$corner.lib || exit 1; \
	done
	test -s $(ibc_window_PLACED_VIEWS)/ibc_window.lef && test -s $(ibc_window_PLACED_VIEWS)/ibc_window.v

# Scan chains of a saved stage (SCAN_SOURCE, the final one unless given)
SCAN_SOURCE ?= 6_final
.PHONY: check-scan-ibc_window
check-scan-ibc_window:
	SCAN_SOURCE=$(SCAN_SOURCE) $(MAKE) -f $(CURDIR)/flow/flow.mk layout-script-ibc_window \
	  LAYOUT_SCRIPT=$(CURDIR)/flow/scripts/scan_check.tcl
	grep -q "FLW-0753" $(ibc_window_LOGS)/scan_check.log

# Early sign-off on the placed DEF
ibc_window_SIGNOFF_CONFIG ?= $(firstword $(wildcard $(CURDIR)/signoff/ibc_window.toml) $(FLOW_BUILD)/ibc_window.toml)
.PHONY: early-ibc_window
early-ibc_window:
	cd $(CURDIR) && $(SIGNOFF) run $(ibc_window_SIGNOFF_CONFIG) -j $(NUM_CORES) --early $(ibc_window_PLACED_DEF) \
	  --out $(FLOW_BUILD)/signoff/ibc_window.early

# Sign-off of the final layout
.PHONY: signoff-ibc_window
signoff-ibc_window:
	cd $(CURDIR) && $(SIGNOFF) run $(ibc_window_SIGNOFF_CONFIG) -j $(NUM_CORES)

# Placement picture, drawn by OpenROAD from the placed DEF
.PHONY: picture-ibc_window
picture-ibc_window:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ibc_window_PLACED_DEF) PICTURE_FILE=$(FLOW_BUILD)/ibc_window_placed.png \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ibc_window_CONFIG) WORK_HOME=$(ibc_window_BUILD) \
	  OPENROAD_EXE=$(shell command -v openroad) run RUN_SCRIPT=$(CURDIR)/flow/scripts/placement_picture.tcl \
	  RUN_LOG_NAME_STEM=placement_picture

# CI
# A clean run in its own folder, from synthesis through placement on four threads, then the
# placed checks, the scan chains, the equivalence check of the placed netlist and the early sign-off,
# and for the top its synthesis, the power intent on its netlist and its early sign-off.
CI_FLOW_BUILD = $(CURDIR)/build/flow/ci
CI_SETTINGS = FLOW_BUILD=$(CI_FLOW_BUILD) NUM_CORES=4

.PHONY: ci-flow
ci-flow:
	rm -rf $(CI_FLOW_BUILD)
	$(MAKE) -f $(CURDIR)/flow/flow.mk $(CI_SETTINGS) place-ibc_window
	$(MAKE) -f $(CURDIR)/flow/flow.mk $(CI_SETTINGS) check-placed-ibc_window
	$(MAKE) -f $(CURDIR)/flow/flow.mk $(CI_SETTINGS) check-floorplan-ibc_window
	$(MAKE) -f $(CURDIR)/flow/flow.mk $(CI_SETTINGS) check-scan-ibc_window SCAN_SOURCE=3_place
	$(MAKE) -f $(CURDIR)/flow/flow.mk $(CI_SETTINGS) equivalence-ibc_window
	$(MAKE) -f $(CURDIR)/flow/flow.mk $(CI_SETTINGS) early-ibc_window
	$(MAKE) -f $(CURDIR)/flow/flow.mk $(CI_SETTINGS) views-placed-ibc_window
	$(MAKE) -f $(CURDIR)/tools/tools.mk LEVEL=suni_ibc $(CI_SETTINGS) PARTITION_VIEWS=$(CI_FLOW_BUILD)/ibc_window/views_placed synth-suni_ibc
	$(MAKE) -f $(CURDIR)/flow/handoff.mk $(CI_SETTINGS) PARTITION_VIEWS=$(CI_FLOW_BUILD)/ibc_window/views_placed \
	  UPF_DESIGN=$(CI_FLOW_BUILD)/suni_ibc/synth/suni_ibc.v check-upf handoff-cases
	cd $(CURDIR) && $(SIGNOFF) run signoff/suni_ibc.toml -j 4 -D partition_views=build/flow/ci/ibc_window/views_placed \
	  --early build/flow/ci/suni_ibc/synth/suni_ibc.v --out build/signoff/suni_ibc.early
