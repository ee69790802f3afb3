# Flat timing across the hierarchy, and the top's extraction that it reads

FLAT_TOOLS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# The top's stock flow runs the extraction, so this file takes the top's level rules. LEVEL is put
# back afterwards for any file included later.
flat_saved_level := $(LEVEL)
LEVEL := suni_ibc
include $(FLAT_TOOLS)/tools.mk
LEVEL := $(flat_saved_level)
ifeq ($(suni_ibc_FLOW),)
$(error flat_timing.mk needs the rules of suni_ibc from tools.mk; leave LEVEL off the command line or set it to suni_ibc)
endif

FLAT_BUILD ?= $(CURDIR)/build/flat
FLAT_THREADS ?= 4
FLAT_SCRIPT ?= $(CURDIR)/flow/scripts/flat_timing.tcl
FLAT_EXTRACT_SCRIPT ?= $(CURDIR)/flow/scripts/top_extract.tcl
FLAT_CORNERS ?= slow fast
FLAT_MODES ?= func func_off shift
FLAT_PARTITION_MODES ?= func shift
FLAT_PARTITIONS ?= u_window0 u_window1 u_window2 u_window3

# Libraries
# The cells are the platform's, as the flow lists them for the top's threshold voltages. The SRAMs
# have one typical view, which stands in both corners.
flat_flow_setting = $(shell $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(suni_ibc_CONFIG) WORK_HOME=$(suni_ibc_BUILD) print-$(1) | sed -n 's/^$(1): *//p')
FLAT_MACRO_LIBERTY ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
                      $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
FLAT_LIBERTY_slow ?= $(call flat_flow_setting,WC_NLDM_LIB_FILES) $(FLAT_MACRO_LIBERTY)
FLAT_LIBERTY_fast ?= $(call flat_flow_setting,BC_NLDM_LIB_FILES) $(FLAT_MACRO_LIBERTY)

# Inputs of the final layouts
FLAT_TOP_NETLIST ?= $(suni_ibc_RESULTS)/6_final.v
FLAT_TOP_ODB ?= $(suni_ibc_RESULTS)/6_final.odb
FLAT_TOP_SDC ?= $(CURDIR)/constraints/suni_ibc.sdc
FLAT_EXTRACTED_SPEF := $(FLAT_BUILD)/suni_ibc/parasitics/suni_ibc.spef
FLAT_TOP_SPEF ?= $(FLAT_EXTRACTED_SPEF)
FLAT_TOP_SPEF_slow ?= $(FLAT_TOP_SPEF)
FLAT_TOP_SPEF_fast ?= $(FLAT_TOP_SPEF)
FLAT_PARTITION_RESULTS ?= $(FLOW_BUILD)/ibc_window/results/asap7/ibc_window/base
FLAT_PARTITION_VIEWS ?= $(FLOW_BUILD)/ibc_window/views
FLAT_PARTITION_NETLIST ?= $(FLAT_PARTITION_RESULTS)/6_final.v
FLAT_PARTITION_SDC ?= $(CURDIR)/constraints/ibc_window.sdc
FLAT_PARTITION_SPEF_slow ?= $(FLAT_PARTITION_VIEWS)/ibc_window_slow.spef
FLAT_PARTITION_SPEF_fast ?= $(FLAT_PARTITION_VIEWS)/ibc_window_fast.spef

# One session
# Arguments: design, corner, mode, report folder, netlists, the design's own parasitics, partition
# instances, their parasitics, SDC, and further settings. A session that ends without a summary
# line gets one that names its failure.
define flat_session
  design=$(strip $(1)); corner=$(strip $(2)); mode=$(strip $(3)); folder=$(strip $(4)); \
  stem=$$folder/$${corner}_$$mode; \
  echo "flat timing: $$design $$corner $$mode"; \
  rm -f $$stem.summary; \
  FLAT_DESIGN=$$design FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_REPORT_DIR=$$folder \
  FLAT_LIBERTY="$(FLAT_LIBERTY_$(strip $(2)))" FLAT_NETLISTS="$(strip $(5))" FLAT_TOP_SPEF="$(strip $(6))" \
  FLAT_PARTITIONS="$(strip $(7))" FLAT_PARTITION_SPEF="$(strip $(8))" FLAT_SDC="$(strip $(9))" $(strip $(10)) \
  $(LAYOUT_EXE) -no_init -no_splash -threads $(FLAT_THREADS) -exit $(FLAT_SCRIPT) > $$stem.log 2>&1 || failed=1; \
  if [ ! -s $$stem.summary ]; then \
    failed=1; \
    reason=`grep -h "^FLAT-TIMING FAIL\|^Error" $$stem.log | tail -1`; \
    printf '%-10s %-5s %-9s %s\n' $$design $$corner $$mode "no figures: $${reason:-no result, see $$stem.log}" > $$stem.summary; \
  fi;
endef

# Table of a level's sessions, and the verdict
define flat_table
  { printf '%-10s %-5s %-9s %12s %12s %12s %12s  %s\n' design corner mode setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps verdict; \
    for corner in $(FLAT_CORNERS); do for mode in $(2); do cat $(1)/$${corner}_$${mode}.summary; done; done; } > $(1)/summary.txt; \
  cat $(1)/summary.txt; \
  if [ "$$failed" = 0 ]; then echo "FLAT TIMING PASS ($(1)/summary.txt)"; else echo "FLAT TIMING FAIL ($(1)/summary.txt)"; exit 1; fi
endef

# Extraction of the routed top
# The stock flow's run entry gives the script the top's settings. Its log and folders go to the
# flat build, and the database is only read. The run entry passes on the exit code of its log
# copy, not the script's, so the result is tested here. A FLAT_TOP_SPEF given from elsewhere is
# read as it is and never rebuilt.
$(FLAT_EXTRACTED_SPEF): $(FLAT_TOP_ODB) $(FLAT_EXTRACT_SCRIPT)
	rm -f $@
	EXTRACT_ODB=$(FLAT_TOP_ODB) EXTRACT_SPEF=$@ \
	$(suni_ibc_FLOW) NUM_CORES=$(FLAT_THREADS) WORK_HOME=$(FLAT_BUILD)/suni_ibc/extract \
	  run RUN_SCRIPT=$(FLAT_EXTRACT_SCRIPT) RUN_LOG_NAME_STEM=top_extract
	test -s $@ && grep -q "^top_extract.tcl: wrote" $(FLAT_BUILD)/suni_ibc/extract/logs/asap7/suni_ibc/base/top_extract.log

.PHONY: flat-extract
flat-extract: $(FLAT_EXTRACTED_SPEF)

# Flat timing of the final top
# Every corner and mode is run, and the target fails if any of them did.
.PHONY: flat-timing
flat-timing: $(FLAT_TOP_SPEF)
	@mkdir -p $(FLAT_BUILD)/suni_ibc; failed=0; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(call flat_session,suni_ibc,$(corner),$(mode),\
	  $(FLAT_BUILD)/suni_ibc,$(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST),$(FLAT_TOP_SPEF_$(corner)),\
	  $(FLAT_PARTITIONS),$(FLAT_PARTITION_SPEF_$(corner)),$(FLAT_TOP_SDC)))) \
	$(call flat_table,$(FLAT_BUILD)/suni_ibc,$(FLAT_MODES))

# Partition alone
# The same script on the partition's own netlist, parasitics and constraints.
.PHONY: flat-timing-partition
flat-timing-partition:
	@mkdir -p $(FLAT_BUILD)/ibc_window; failed=0; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_PARTITION_MODES),$(call flat_session,ibc_window,$(corner),$(mode),\
	  $(FLAT_BUILD)/ibc_window,$(FLAT_PARTITION_NETLIST),$(FLAT_PARTITION_SPEF_$(corner)),,,$(FLAT_PARTITION_SDC)))) \
	$(call flat_table,$(FLAT_BUILD)/ibc_window,$(FLAT_PARTITION_MODES))

# Unrouted top, for development only
# A placed or clock-tree top has no parasitics, so its own nets are timed without wires and the
# annotation is not judged. FLAT_DEVELOPMENT_NETLIST must be a netlist of that stage without its
# physical-only cells. No result of this target stands for the check.
.PHONY: flat-timing-development
flat-timing-development:
	@test -s "$(FLAT_DEVELOPMENT_NETLIST)" || { echo "flat-timing-development: set FLAT_DEVELOPMENT_NETLIST"; exit 1; }
	@mkdir -p $(FLAT_BUILD)/development; failed=0; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(call flat_session,suni_ibc,$(corner),$(mode),\
	  $(FLAT_BUILD)/development,$(FLAT_DEVELOPMENT_NETLIST) $(FLAT_PARTITION_NETLIST),,\
	  $(FLAT_PARTITIONS),$(FLAT_PARTITION_SPEF_$(corner)),$(FLAT_TOP_SDC),FLAT_WITHOUT_TOP_SPEF=1))) \
	$(call flat_table,$(FLAT_BUILD)/development,$(FLAT_MODES))

# Test of the flat timing script
# A small top with two copies of a one-register partition passes, and each bad input must fail
# with its own message: a setup miss, a hold miss, a missing file, a net without parasitics, a
# cell without a library, a constraint on no clock and a top without parasitics. A second top puts
# an AND clamp behind each partition output, read from a copy of the clamp register. Its func_off
# passes with the copies held and fails with only the register ahead of them held, and its func
# fails with the copies held, since no path then leaves the partitions.
FLAT_CASES ?= $(CURDIR)/tests/cases
FLAT_TEST_BUILD ?= $(FLAT_BUILD)/test
FLAT_TEST_LIBERTY ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                     $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                     $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
flat_test_settings = FLAT_DESIGN=flat_top FLAT_CORNER=slow FLAT_MODE=func FLAT_LIBERTY="$(FLAT_TEST_LIBERTY)" \
  FLAT_NETLISTS="$(FLAT_CASES)/flat_top.v $(FLAT_CASES)/flat_part.v" FLAT_TOP_SPEF=$(FLAT_CASES)/flat_top.spef \
  FLAT_PARTITIONS="u_part0 u_part1" FLAT_PARTITION_SPEF=$(FLAT_CASES)/flat_part.spef FLAT_SDC=$(FLAT_CASES)/flat.sdc
flat_clamp_settings = FLAT_DESIGN=flat_clamp_top FLAT_NETLISTS="$(FLAT_CASES)/flat_clamp_top.v $(FLAT_CASES)/flat_part.v" \
  FLAT_TOP_SPEF=$(FLAT_CASES)/flat_clamp_top.spef

# Arguments: case name, the message that its failure must print (empty for the good case), and the
# settings that differ from the good case.
define flat_test_case
  $(flat_test_settings) FLAT_REPORT_DIR=$(FLAT_TEST_BUILD)/$(strip $(1)) $(3) \
  $(LAYOUT_EXE) -no_init -no_splash -threads 1 -exit $(FLAT_SCRIPT) > $(FLAT_TEST_BUILD)/$(strip $(1)).log 2>&1; \
  status=$$?; result=`grep -h "^FLAT-TIMING" $(FLAT_TEST_BUILD)/$(strip $(1)).log | tail -1`; \
  if [ -z "$(strip $(2))" ] && [ $$status = 0 ] && echo "$$result" | grep -q "PASS$$"; then \
    echo "flat case $(strip $(1)): passes as it should"; \
  elif [ -n "$(strip $(2))" ] && [ $$status != 0 ] && echo "$$result" | grep -q "FAIL.*$(strip $(2))"; then \
    echo "flat case $(strip $(1)): fails as it should ($$result)"; \
  else \
    echo "flat case $(strip $(1)): WRONG, exit $$status ($$result)"; wrong=1; \
  fi;
endef

.PHONY: flat-timing-test
flat-timing-test:
	@rm -rf $(FLAT_TEST_BUILD); mkdir -p $(FLAT_TEST_BUILD); wrong=0; \
	$(call flat_test_case,good,,) \
	$(call flat_test_case,setup_miss,negative slack,FLAT_SDC=$(FLAT_CASES)/flat_setup_miss.sdc) \
	$(call flat_test_case,hold_miss,negative slack,FLAT_SDC=$(FLAT_CASES)/flat_hold_miss.sdc) \
	$(call flat_test_case,missing_file,missing input,FLAT_PARTITION_SPEF=$(FLAT_CASES)/flat_no_such_file.spef) \
	$(call flat_test_case,unannotated,unannotated,FLAT_PARTITION_SPEF=$(FLAT_CASES)/flat_part_short.spef) \
	$(call flat_test_case,unknown_cell,does not link,\
	  FLAT_NETLISTS="$(FLAT_CASES)/flat_top.v $(FLAT_CASES)/flat_part_unknown_cell.v") \
	$(call flat_test_case,unknown_clock,constraints,FLAT_SDC=$(FLAT_CASES)/flat_unknown_clock.sdc) \
	$(call flat_test_case,no_top_parasitics,no parasitics,FLAT_TOP_SPEF=) \
	$(call flat_test_case,clamp_on,,$(flat_clamp_settings) FLAT_SDC=$(FLAT_CASES)/flat_clamp.sdc) \
	$(call flat_test_case,clamp_held,,$(flat_clamp_settings) FLAT_MODE=func_off FLAT_SDC=$(FLAT_CASES)/flat_clamp_off.sdc) \
	$(call flat_test_case,clamp_upstream,leave the partitions into the top,\
	  $(flat_clamp_settings) FLAT_MODE=func_off FLAT_SDC=$(FLAT_CASES)/flat_clamp_off_upstream.sdc) \
	$(call flat_test_case,clamp_on_held,no timed path leaves the partitions,\
	  $(flat_clamp_settings) FLAT_SDC=$(FLAT_CASES)/flat_clamp_off.sdc) \
	if [ $$wrong = 0 ]; then echo "FLAT TIMING TEST PASS"; else echo "FLAT TIMING TEST FAIL"; exit 1; fi
