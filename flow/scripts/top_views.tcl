# Hand-off views of the top at one corner

set corner $::env(VIEWS_CORNER)
set stem $::env(VIEWS_SOURCE)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
file mkdir $views

source $::env(SCRIPTS_DIR)/util.tcl

# One corner a session
# With several corners loaded the fast model takes the slow clock-to-output. The partitions and
# the outbound SRAMs come in with their own Liberty of the same corner.
source_env_var_if_exists PLATFORM_TCL
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/$stem.odb

# Constraints
# The SDC is read in the functional mode, with ::timing_views set so that the clock ports get no
# driver, which the timing model would otherwise count into every arc.
set built [expr {[string index $stem 0] >= 4}]
set ::timing_views 1
if {$built} {
  set ::clock_tree_built 1
}
read_sdc [file normalize [file dirname [info script]]/../../constraints/$design.sdc]
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Parasitics
if {$stem eq "6_final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/${design}_$corner.spef
  read_spef $views/${design}_$corner.spef
} else {
  estimate_parasitics -placement
}
if {$built} {
  set_propagated_clock [all_clocks]
}

# The chip adds its own source latency to the model's insertion delay.
set_clock_latency -source 0 [all_clocks]
report_checks -path_delay min_max -format end -group_path_count 3
report_worst_slack -max
report_worst_slack -min
report_clock_latency

write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib

# Abstract and netlist, once
if {$corner eq [lindex $::env(CORNERS) 0]} {
  write_abstract_lef -bloat_occupied_layers $views/$design.bloated.lef

  # Obstructions clipped to the outline
  # The bloated obstructions reach one spacing past the die edge, over the spot where the chip's
  # wires meet the edge pins, and would leave those pins without an access point.
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  set source [open $views/$design.bloated.lef r]
  set target [open $views/$design.lef w]
  set in_obs 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      set x1 [expr {max($x1, 0.0)}]
      set y1 [expr {max($y1, 0.0)}]
      set x2 [expr {min($x2, $width)}]
      set y2 [expr {min($y2, $height)}]
      set line [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $x1 $y1 $x2 $y2]
    }
    puts $target $line
  }
  close $source
  close $target
  file delete $views/$design.bloated.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
}
