# Top's hand-off views and the read-back of its power intent, both run by laypnr

# tools.mk lists the levels that have their rules with +=, which leaves the list recursive when it
# starts empty, so it would follow LEVEL and drop the partition. Fixing its value first keeps both.
# LEVEL is put back afterwards for any file included later.
handoff_saved_level := $(LEVEL)
TOOLS_LEVELS := $(TOOLS_LEVELS)
LEVEL := suni_ibc
include $(CURDIR)/tools/tools.mk
LEVEL := $(handoff_saved_level)

# Hand-off views
# Each corner's Liberty is written in a session of its own, as for the partition. The top's flow
# runs only the slow and the fast corner, so the typical session is given its libraries here, for
# the flow's make to expand.
suni_ibc_VIEWS = $(suni_ibc_BUILD)/views
suni_ibc_PLACED_VIEWS = $(suni_ibc_BUILD)/views_placed
suni_ibc_VIEW_CORNERS = slow typical fast
suni_ibc_VIEWS_SCRIPT = $(CURDIR)/flow/scripts/top_views.tcl
suni_ibc_TYPICAL_LIBS = $$(TC_NLDM_LIB_FILES) $$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                        $$(PARTITION_VIEWS)/ibc_window_typical.lib

.PHONY: views-suni_ibc views-placed-suni_ibc
views-suni_ibc: $(suni_ibc_RESULTS)/6_final.odb
	rm -rf $(suni_ibc_VIEWS)
	for corner in $(suni_ibc_VIEW_CORNERS); do \
	  VIEWS_SOURCE=6_final VIEWS_CORNER=$$corner VIEWS_DIR=$(suni_ibc_VIEWS) \
	  $(suni_ibc_FLOW) run RUN_SCRIPT=$(suni_ibc_VIEWS_SCRIPT) RUN_LOG_NAME_STEM=views_$$corner \
	    TYPICAL_LIB_FILES='$(suni_ibc_TYPICAL_LIBS)'; \
	  test -s $(suni_ibc_VIEWS)/suni_ibc_$$corner.lib && test -s $(suni_ibc_VIEWS)/suni_ibc_$$corner.spef || exit 1; \
	done
	test -s $(suni_ibc_VIEWS)/suni_ibc.lef && test -s $(suni_ibc_VIEWS)/suni_ibc.v

views-placed-suni_ibc: $(suni_ibc_RESULTS)/3_place.odb
	rm -rf $(suni_ibc_PLACED_VIEWS)
	for corner in $(suni_ibc_VIEW_CORNERS); do \
	  VIEWS_SOURCE=3_place VIEWS_CORNER=$$corner VIEWS_DIR=$(suni_ibc_PLACED_VIEWS) \
	  $(suni_ibc_FLOW) run RUN_SCRIPT=$(suni_ibc_VIEWS_SCRIPT) RUN_LOG_NAME_STEM=views_placed_$$corner \
	    TYPICAL_LIB_FILES='$(suni_ibc_TYPICAL_LIBS)'; \
	  test -s $(suni_ibc_PLACED_VIEWS)/suni_ibc_$$corner.lib || exit 1; \
	done
	test -s $(suni_ibc_PLACED_VIEWS)/suni_ibc.lef && test -s $(suni_ibc_PLACED_VIEWS)/suni_ibc.v

# Power intent
# laypnr's read_upf stops at a command or option that it does not know, but keeps instance and
# net names as written. The script below therefore looks up every domain element in the top's
# database (the final one unless UPF_DESIGN names a placed .odb or a netlist) and in the RTL, and
# every isolation signal in the RTL, since the flat netlist keeps none of those nets. The RTL is an
# elaboration by gatesyn that keeps the hierarchy and the signal names.
UPF_FILE ?= $(CURDIR)/upf/suni_ibc.upf
UPF_DESIGN ?= $(suni_ibc_RESULTS)/6_final.odb
UPF_CHECK ?= $(suni_ibc_BUILD)/upf_check
UPF_SWITCHED_MASTER = ibc_window
suni_ibc_HIERARCHY = $(suni_ibc_BUILD)/upf_rtl/suni_ibc.sv

$(suni_ibc_HIERARCHY): $(suni_ibc_INPUTS) $(suni_ibc_CONFIG)
	mkdir -p $(@D)
	eval "$$($(suni_ibc_SETTINGS))" && \
	$(SYNTHESIS_EXE) elab --top $$DESIGN_NAME $$(for library in $$LIB_FILES; do echo --lib $$library; done) \
	  $$(for box in $$SYNTH_BLACKBOXES; do echo --blackbox $$box; done) --keep-hier --names --ignore-assertions \
	  --threads $(NUM_CORES) -o $@.part $$VERILOG_FILES > $(@D)/elab.log 2>&1 || { tail -20 $(@D)/elab.log; exit 1; }
	mv $@.part $@

define upf_check_tcl
# Power intent read back on the top

set design $::env(UPF_DESIGN)
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_verilog $design
  link_design $::env(DESIGN_NAME)
}
read_upf -file $::env(UPF_FILE)
set block [ord::get_db_block]
set misses {}

# RTL hierarchy
# One line for each declaration and each instance, as the elaboration writes them.
set module ""
set stream [open $::env(UPF_HIERARCHY)]
while {[gets $stream line] >= 0} {
  if {[regexp {^module\s+([^\s(]+)} $line -> module]} {
    set rtl_nets($module) {}
  } elseif {[regexp {^endmodule} $line]} {
    set module ""
  } elseif {$module eq ""} {
    continue
  } elseif {[regexp {^\s*(?:input|output|inout|wire|reg)\s+(?:signed\s+)?(?:\[[^\]]*\]\s*)?(\S+)\s*;} $line -> net]} {
    lappend rtl_nets($module) $net
  } elseif {[regexp {^\s*(\S+)\s+(\S+)\s*\($} $line -> master instance]} {
    set rtl_children($module,$instance) $master
  }
}
close $stream

proc rtl_object {path} {
  global rtl_nets rtl_children
  set module $::env(DESIGN_NAME)
  set parts [split $path /]
  foreach part [lrange $parts 0 end-1] {
    if {![info exists rtl_children($module,$part)]} {
      return ""
    }
    set module $rtl_children($module,$part)
  }
  set leaf [lindex $parts end]
  if {[info exists rtl_children($module,$leaf)]} {
    return instance
  }
  if {[info exists rtl_nets($module)] && [lsearch -exact $rtl_nets($module) $leaf] >= 0} {
    return net
  }
  return ""
}

# Domains
# Every element is an instance of the layout and of the RTL, and the partitions form one domain
# that holds nothing else. The top's own domain takes the scope.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(UPF_SWITCHED_MASTER)} {
    lappend partitions [$inst getName]
  }
}
if {[llength $partitions] == 0} {
  lappend misses "the design holds no $::env(UPF_SWITCHED_MASTER)"
}
set scope_domains {}
foreach domain [$block getPowerDomains] {
  foreach element [$domain getElements] {
    if {$element eq "."} {
      lappend scope_domains [$domain getName]
      continue
    }
    if {[$block findInst $element] eq "NULL"} {
      lappend misses "[$domain getName] names $element, which is no instance of the layout"
    }
    if {[rtl_object $element] ne "instance"} {
      lappend misses "[$domain getName] names $element, which is no instance of the RTL"
    }
  }
}
if {[llength $scope_domains] != 1} {
  lappend misses "[llength $scope_domains] domains take the top's scope"
}
set switched {}
foreach partition $partitions {
  set holders {}
  foreach domain [$block getPowerDomains] {
    if {[lsearch -exact [$domain getElements] $partition] >= 0} {
      lappend holders [$domain getName]
    }
  }
  if {[llength $holders] != 1} {
    lappend misses "$partition is in [llength $holders] domains"
  }
  lappend switched {*}$holders
}
set switched [lsort -unique $switched]
if {[llength $switched] > 1} {
  lappend misses "the partitions are spread over the domains $switched"
}
foreach domain [$block getPowerDomains] {
  if {[$domain getName] ni $switched} {
    continue
  }
  foreach element [$domain getElements] {
    if {$element ni $partitions} {
      lappend misses "[$domain getName] holds $element, which is no $::env(UPF_SWITCHED_MASTER)"
    }
  }
}

# Isolation
# One strategy for each partition, all in the parent and clamping to 0 as the clamp module does,
# each with a signal of its own that is a net of the RTL.
set signals {}
foreach isolation [$block getIsolations] {
  set name [$isolation getName]
  set domain [[$isolation getPowerDomain] getName]
  if {$domain ni $switched} {
    lappend misses "$name belongs to $domain, not to the partitions' domain"
  }
  if {[$isolation getAppliesTo] ne "outputs"} {
    lappend misses "$name applies to [$isolation getAppliesTo], not to outputs"
  }
  if {[$isolation getLocation] ne "parent"} {
    lappend misses "$name is placed in [$isolation getLocation], not in the parent"
  }
  if {[$isolation getClampValue] ne "0"} {
    lappend misses "$name clamps to [$isolation getClampValue], where the clamp module gives 0"
  }
  set signal [$isolation getIsolationSignal]
  if {$signal eq ""} {
    lappend misses "$name has no isolation signal"
  } elseif {[rtl_object $signal] ne "net"} {
    lappend misses "$name takes $signal, which is no net of the RTL"
  }
  lappend signals $signal
}
if {[llength $signals] != [llength $partitions]} {
  lappend misses "[llength $signals] isolation strategies for [llength $partitions] partitions"
}
if {[llength [lsort -unique $signals]] != [llength $signals]} {
  lappend misses "isolation strategies share a signal: $signals"
}

foreach miss $misses {
  puts "UPF MISS: $miss"
}
if {[llength $misses] > 0} {
  utl::error FLW 760 "[llength $misses] names or settings of the power intent do not hold"
}
utl::info FLW 761 "power intent: [llength [$block getPowerDomains]] domains, [llength $signals] isolation strategies for [llength $partitions] partitions, every name found"
endef
upf_check_text := $(value upf_check_tcl)
export upf_check_text

# The run fails on the reader's own errors and warnings as well as on the script's misses.
.PHONY: check-upf
check-upf: $(suni_ibc_HIERARCHY)
	rm -rf $(UPF_CHECK)
	mkdir -p $(UPF_CHECK)
	printf '%s\n' "$$upf_check_text" > $(UPF_CHECK)/check.tcl
	UPF_FILE=$(abspath $(UPF_FILE)) UPF_DESIGN=$(abspath $(UPF_DESIGN)) UPF_HIERARCHY=$(suni_ibc_HIERARCHY) \
	UPF_SWITCHED_MASTER=$(UPF_SWITCHED_MASTER) \
	$(suni_ibc_FLOW) run RUN_SCRIPT=$(UPF_CHECK)/check.tcl RUN_LOG_NAME_STEM=upf_check > $(UPF_CHECK)/check.log 2>&1; \
	status=$$?; \
	grep -E 'UPF MISS|\[ERROR|\[WARNING (UPF|FLW)-|^Error' $(UPF_CHECK)/check.log; \
	grep -E 'FLW-0761' $(UPF_CHECK)/check.log; \
	test $$status -eq 0 && ! grep -qE '\[ERROR|\[WARNING UPF-|^Error' $(UPF_CHECK)/check.log && \
	  grep -q 'FLW-0761' $(UPF_CHECK)/check.log
