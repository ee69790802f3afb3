# Synthesis, layout and equivalence rules of the level named by LEVEL (include once for each level)

LEVEL ?= ibc_window
FLOW_BUILD ?= $(CURDIR)/build/flow
NUM_CORES ?= 6
# The top's layout was judged on 4 threads (run suni_ibc area recovery trials), and runs repeat
# exactly only at a fixed count, so the top keeps 4 whatever NUM_CORES says.
suni_ibc_NUM_CORES ?= 4

SYNTHESIS_EXE ?= gatesyn
LAYOUT_EXE ?= $(shell command -v laypnr)
EQUIVALENCE_EXE ?= eqcheck
SYNTHESIS_SCRIPT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/synth.tcl)

# Cells
# The platform's list is repeated here because it overwrites any DONT_USE_CELLS set ahead of it.
# DFFHQx4, the low-active flops and the set/reset flop have no scan twin, latches have no place
# in this design, and the flops stay out of SLVT.
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* \
                  DFFHQN*_ASAP7_75t_SL

# Clock gating
# Synthesis turns the enables of held registers into clock gates, and CLOCK_GATING=0 gives back
# the multiplexers. The layout keeps ICG* in its own list, so that its repair and the tree builder
# never add or resize a gate, while synthesis may use the one named here.
CLOCK_GATING ?= 1
CLOCK_GATE_CELL ?= ICGx2_ASAP7_75t_L
CLOCK_GATE_MIN_BITS ?= 16
ifeq ($(CLOCK_GATING),1)
SYNTH_DONT_USE_CELLS = $(filter-out ICG*,$(DONT_USE_CELLS))
SYNTH_CLOCK_GATING = SYNTH_CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) SYNTH_CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS)
else ifeq ($(CLOCK_GATING),0)
SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS)
SYNTH_CLOCK_GATING =
else
$(error CLOCK_GATING=$(CLOCK_GATING) is neither 0 nor 1)
endif

# Stages from each restart point
stages_from_floorplan := floorplan place cts route finish
stages_from_place := place cts route finish
stages_from_cts := cts route finish
stages_from_route := route finish
stages_from_finish := finish
ifneq ($(FROM),)
ifeq ($(stages_from_$(FROM)),)
$(error FROM=$(FROM) is no stage of the flow)
endif
endif

# Router hooks of each level
# The top's routed design gets the router's own repair on extracted parasitics.
suni_ibc_HOOKS := POST_DETAIL_ROUTE_TCL=$(abspath $(dir $(lastword $(MAKEFILE_LIST))))/routed_repair.tcl

define level_rules
$(1)_CONFIG ?= $(CURDIR)/flow/$(1)/config.mk
$(1)_BUILD := $(FLOW_BUILD)/$(1)
$(1)_NETLIST := $(FLOW_BUILD)/$(1)/synth/$(1).v
$(1)_RESULTS := $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
$(1)_LOGS := $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/base
$(1)_REPORTS := $(FLOW_BUILD)/$(1)/reports/asap7/$(1)/base

# Stock flow of this level
$(1)_FLOW = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$($(1)_CONFIG) WORK_HOME=$$($(1)_BUILD) \
  OPENROAD_EXE=$$(LAYOUT_EXE) NUM_CORES=$$(or $$($(1)_NUM_CORES),$$(NUM_CORES)) DONT_USE_CELLS='$$(DONT_USE_CELLS)' $$($(1)_HOOKS) \
  -o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

# Flow settings that synthesis takes from the level's configuration
$(1)_SETTINGS = $$(MAKE) -s --no-print-directory -f $$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$($(1)_CONFIG) WORK_HOME=$$($(1)_BUILD) CORNER=WC \
  print-DESIGN_NAME print-VERILOG_FILES print-SDC_FILE print-LIB_FILES print-SYNTH_BLACKBOXES \
  print-VERILOG_TOP_PARAMS print-SYNTH_DONT_TOUCH_CELLS | sed -n "s/^\([A-Z_]*\): *\(.*\)$$$$/export \1='\2'/p"

# Synthesis
# SYNTH_PARAMETERS (NAME=VALUE ..) overrides parameters of the level's top for a trial build.
.PHONY: synth-$(1)
synth-$(1): $$($(1)_NETLIST)

$(1)_INPUTS := $$(shell $$($(1)_SETTINGS) | sed -n "s/^export \(VERILOG_FILES\|SDC_FILE\)='\(.*\)'$$$$/\2/p")
$(1)_SDC := $$(filter %.sdc,$$($(1)_INPUTS))

# The gating settings stand in a file of their own, so that a change of them builds the netlist again.
$(1)_GATING := $$($(1)_BUILD)/synth/clock_gating.txt
$$(shell mkdir -p $$(dir $$($(1)_GATING)) && { echo '$$(SYNTH_CLOCK_GATING)' | cmp -s - $$($(1)_GATING) || \
  echo '$$(SYNTH_CLOCK_GATING)' > $$($(1)_GATING); })

$$($(1)_NETLIST): $$($(1)_CONFIG) $$($(1)_INPUTS) $$(SYNTHESIS_SCRIPT) $$($(1)_GATING)
	mkdir -p $$(@D) $$($(1)_BUILD)/synth/reports
	eval "$$$$($$($(1)_SETTINGS))" && \
	SYNTH_TOP=$$$$DESIGN_NAME SYNTH_SOURCES="$$$$VERILOG_FILES" SYNTH_SDC=$$$$SDC_FILE \
	SYNTH_LIBERTY="$$$$LIB_FILES" SYNTH_BLACKBOXES="$$$$SYNTH_BLACKBOXES" \
	SYNTH_PARAMETERS="$$(SYNTH_PARAMETERS) $$$$VERILOG_TOP_PARAMS" \
	SYNTH_DONT_USE="$$(SYNTH_DONT_USE_CELLS)" $$(SYNTH_CLOCK_GATING) SYNTH_OUTPUT=$$@ SYNTH_STAGES=$$($(1)_BUILD)/synth/stages \
	SYNTH_REPORTS=$$($(1)_BUILD)/synth/reports NUM_CORES=$$(NUM_CORES) \
	$$(SYNTHESIS_EXE) $$(SYNTHESIS_SCRIPT) > $$($(1)_BUILD)/synth/synth.log 2>&1 || \
	{ tail -30 $$($(1)_BUILD)/synth/synth.log; exit 1; }

# Hand-over to the stock flow
# A changed netlist or SDC removes the synthesized database, so that every later stage is built
# again. An unchanged one leaves the saved stages as they are.
$$($(1)_RESULTS)/1_2_yosys.v: $$($(1)_NETLIST)
	mkdir -p $$(@D)
	if cmp -s $$< $$@ && cmp -s $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc; then touch $$@; else \
	  cp $$< $$@ && cp $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc && rm -f $$($(1)_RESULTS)/1_synth.odb; fi

# Stages
# Each stage keeps its database, and make starts again from the first stage whose inputs are newer.
# The flow does not follow its settings and scripts, so after a change FROM=STAGE (floorplan,
# place, cts, route or finish) removes the databases of that stage and the later ones first.
.PHONY: floorplan-$(1) place-$(1) cts-$(1) route-$(1) finish-$(1) restart-$(1)
restart-$(1):
	$$(if $$(FROM),$$($(1)_FLOW) $$(addprefix clean_,$$(stages_from_$$(FROM))))

floorplan-$(1): $$($(1)_RESULTS)/1_2_yosys.v restart-$(1)
	$$($(1)_FLOW) floorplan

place-$(1): $$($(1)_RESULTS)/1_2_yosys.v restart-$(1)
	$$($(1)_FLOW) place

cts-$(1): $$($(1)_RESULTS)/1_2_yosys.v restart-$(1)
	$$($(1)_FLOW) cts

route-$(1): $$($(1)_RESULTS)/1_2_yosys.v restart-$(1)
	$$($(1)_FLOW) route

finish-$(1): $$($(1)_RESULTS)/1_2_yosys.v restart-$(1)
	$$($(1)_FLOW) finish

# DEF of a saved stage, for the sign-off and the open tools
$$($(1)_RESULTS)/%.odb.def: $$($(1)_RESULTS)/%.odb
	$$($(1)_FLOW) $$*.odb.def

# Script of the project's own on a saved stage, with the level's flow settings in its environment
.PHONY: layout-script-$(1)
layout-script-$(1):
	$$($(1)_FLOW) run RUN_SCRIPT=$$(LAYOUT_SCRIPT) RUN_LOG_NAME_STEM=$$(basename $$(notdir $$(LAYOUT_SCRIPT)))
endef

ifeq ($(TOOLS_LEVELS),)
include $(dir $(lastword $(MAKEFILE_LIST)))eqcheck.mk
endif

# Each level's rules are made once, however often this file is included for it.
ifeq ($(filter $(LEVEL),$(TOOLS_LEVELS)),)
TOOLS_LEVELS := $(TOOLS_LEVELS) $(LEVEL)
$(eval $(call level_rules,$(LEVEL)))
$(eval $(call equivalence_rules,$(LEVEL)))
endif
