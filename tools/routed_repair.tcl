# Repair of the routed top on extracted parasitics (laypnr, after detailed routing)

# The router's own result is kept, so that this step can be run again alone.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb

set rules $::env(RCX_RULES)
define_process_corner -ext_model_index 0 X

proc routed_figures {label} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slew [sta::max_slew_violation_count]
  set markers [finish_route]
  utl::info FLW 70 [format "%s: setup %.1f ps, hold %.1f ps, %d slew misses, %d route markers" \
    $label [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $slew $markers]
  return $markers
}

proc slew_miss_nets {} {
  with_output_to_variable text {report_check_types -max_slew -violators -digits 4}
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} [string trim $line] -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      utl::error FLW 71 "slew miss at $name, which is no pin"
    }
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL"} {
      utl::error FLW 74 "no net found at $name"
    }
    dict set nets $net 1
  }
  return [dict keys $nets]
}

# Constraints again
# The port delays count from the register nearest the tree's mean arrival,
# which moves as the repairs change the tree.
set ::clock_tree_built 1
read_sdc [file normalize [file dirname [info script]]/../constraints/suni_ibc.sdc]
set_propagated_clock [all_clocks]

# Every port keeps its buffer, which the sign-off asks for; the repairs would
# otherwise take out one that does not pay for itself.
set_opt_config -keep_port_buffers 1

routed_figures "routed"

# Slew
# Only the nets that break the slew limit are buffered. Left to itself, the
# repair also buffers every net that crosses a partition for the coupling there
# (6,060 buffers in a trial), which no limit asks for, and the top then no
# longer routes. Every other net is held while it runs.
proc repair_slew_misses {label} {
  set misses [slew_miss_nets]
  if {[llength $misses] > 0} {
    begin_trial
    set block [ord::get_db_block]
    set held {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net isDoNotTouch] || $net in $misses} {
        continue
      }
      $net setDoNotTouch 1
      lappend held $net
    }
    global_route -start_incremental
    repair_design -slew_margin 15 -cap_margin 15
    foreach net $held {
      $net setDoNotTouch 0
    }
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$::all_args
    if {[routed_figures "$label on [llength $misses] nets"] > 0} {
      utl::warn FLW 72 "the slew repair left route markers and is taken back"
      end_trial -undo
    } else {
      end_trial -keep
    }
  }
}

repair_slew_misses "slew repair"

# Clock tree
# The tree is built on estimated wires, and the routed branches to engines 1
# and 2 came out 35 ps slower than estimated, which put their port registers
# 72 to 81 ps behind the mean arrival, where the port budgets allow 50. The
# routed tree is evened out first, and the timing repair below then leaves the
# tree as it stands.
repair_clock_tree -max_skew 40 -judge_by skew -route_args $::all_args -extract_args [list -ext_model_file $rules]
routed_figures "clock tree evened"

# Setup and hold
# Each round repairs, routes the changes and extracts again, and a round that
# loses is taken back. The slew repair above stands in for the router's own.
# The 20 ps kept in hand cover the gap to the sign-off's port timing, which
# takes the register nearest the mean arrival at each corner alone, where the
# flow takes the one nearest at both corners together (14 ps of setup and
# 15 ps of hold apart on the same layout).
repair_routed_timing -rounds 4 -setup_margin 20 -hold_margin 20 -skip_design \
  -repair_args {-skip_last_gasp} \
  -extract_args [list -ext_model_file $rules]
routed_figures "timing repair"

# Timing repair can leave a net just over the slew limit, so the slew repair
# runs once more.
repair_slew_misses "second slew repair"
if {[routed_figures "routed repair"] > 0} {
  utl::error FLW 73 "the routed repair left route markers"
}
