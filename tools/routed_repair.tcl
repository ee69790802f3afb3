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
# which moves as the repairs change the tree. The inputs keep 15 ps of hold in
# hand (see the constraints), the outputs none, and every path 5 ps, the gaps
# measured between the flow's extraction and the sign-off's on the routed top.
set ::clock_tree_built 1
set ::port_hold_margin 15
set ::top_sdc [file normalize [file dirname [info script]]/../constraints/suni_ibc.sdc]
read_sdc $::top_sdc
set_propagated_clock [all_clocks]

# Every port keeps its buffer, which the sign-off asks for; the repairs would
# otherwise take out one that does not pay for itself.
set_opt_config -keep_port_buffers 1

routed_figures "routed"

# Slews as the sign-off reads them
# The sign-off extracts with OpenRCX, which leaves a straight wire as one
# resistor however long. On runs of 210 to 220 um
# along the vertical channel it read slews 1.1 to 1.8 times this tool's
# extraction (477 against 306 ps on one net, where 320 are allowed). The
# step ends by extracting the routed DEF with OpenRCX as well and warns of
# every net within 5% of the limit there, so that such a layout is known
# before the sign-off runs.
set ::rcx_slew_limit [expr {0.95 * 320.0}]
set ::rcx_script [file normalize [file dirname [info script]]/../flow/scripts/rcx_extract.tcl]
set ::rcx_cut_ohms {}
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    lappend ::rcx_cut_ohms $cut [expr {1000.0 * $kilohms}]
  }
}
close $rc_file
if {[llength $::rcx_cut_ohms] == 0} {
  utl::error FLW 81 "no via resistance found in $::env(PLATFORM_DIR)/setRC.tcl"
}

proc rcx_slow_nets {label} {
  set def $::env(RESULTS_DIR)/5_2_route_rcx.def
  set spef $::env(RESULTS_DIR)/5_2_route_rcx.spef
  set log $::env(LOG_DIR)/5_2_route_rcx.log
  file delete $spef
  write_def $def
  set ::env(RCX_DEF) $def
  set ::env(RCX_SPEF) $spef
  set ::env(RCX_CUT_OHMS) $::rcx_cut_ohms
  set ::env(RCX_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  if {[catch {exec openroad -no_splash -no_init -threads $::env(NUM_CORES) -exit $::rcx_script >& $log}] || ![file exists $spef]} {
    utl::error FLW 82 "the OpenRCX extraction failed, see $log"
  }
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  lift_test_controls
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [string map {[ \\[ ] \\]} [$net getName]]]] {
      if {[$pin is_load] && max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $::rcx_slew_limit} {
        lappend found $net
        break
      }
    }
  }
  restore_constraints
  utl::info FLW 80 [format "%s: %d nets with slews over %.0f ps in the OpenRCX extraction" \
    $label [llength $found] $::rcx_slew_limit]
  return $found
}

# Test controls
# Every mode holds scan_en and test_mode constant, so this step's timer gives
# their trees no slew, while the sign-off reads the slews of those nets too (a
# BUFx2 of the test_mode tree at 368 ps on one build). Their case analysis is
# lifted while the OpenRCX slews are read and repaired, and the constraints
# are read again after.
proc lift_test_controls {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}

proc restore_constraints {} {
  read_sdc $::top_sdc
  set_propagated_clock [all_clocks]
}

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

# Late port registers
# The port budgets hold where every register on a port path is clocked within
# 50 ps of the mean arrival at each corner. Branches that route slower than the
# tree's estimate leave a few of them later than that. The leaf buffers that
# clock such registers are sized up to the fastest clock buffer, where the net
# above them is itself driven by a tree buffer. The flow reads these offsets
# 0.71 to 0.79 times the sign-off's (34.9 against 49.3 ps and 44.8 against
# 56.5 ps on two registers), so any port register more than LIMIT late at the
# slow corner counts, 36 ps unless LATE_PORT_LIMIT gives another for a trial.
# Only leaves of a few registers count. Up to release 1.0.1 such leaves were
# taken out and their registers hung on the net above, one buffer stage
# earlier; on the trials of the area recovery that left registers on a trunk
# net with clock slews of 105 to 188 ps at the typical corner, where the
# sign-off allows 60 (run suni_ibc area recovery trials). The change is routed,
# and kept only if it routes clean, the port register furthest from the mean
# comes nearer and no register's clock slew grows.
set ::late_port_limit 36.0
if {[info exists ::env(LATE_PORT_LIMIT)]} {
  set ::late_port_limit $::env(LATE_PORT_LIMIT)
}
set ::late_leaf_registers 4
set ::fast_leaf_master BUFx16f_ASAP7_75t_SL

proc clock_arrivals {clock corner} {
  set head "([get_name $clock] ^) r "
  set found {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
      dict set found [get_full_name $cell] [expr {($early + $late) / 2}]
    }
  }
  return $found
}

proc port_register_names {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  set names {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set names [get_full_name [$pin instance]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    dict set names [get_full_name [$pin instance]] 1
  }
  return $names
}

# The leaf buffers above port registers later than the limit, which can go
proc late_port_leaves {clock corner} {
  set block [ord::get_db_block]
  set arrivals [clock_arrivals $clock $corner]
  if {[dict size $arrivals] == 0} {
    utl::error FLW 75 "no register arrivals of [get_name $clock] found at $corner"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set ports [port_register_names]
  set leaves {}
  set late 0
  set worst 0.0
  dict for {name time} $arrivals {
    set offset [expr {$time - $mean}]
    if {![dict exists $ports $name]} {
      continue
    }
    set worst [expr {max($worst, abs($offset))}]
    if {$offset <= $::late_port_limit} {
      continue
    }
    incr late
    set inst [$block findInst $name]
    set leaf [driver_inst [[$inst findITerm CLK] getNet]]
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
      continue
    }
    set parent [driver_inst [[$leaf findITerm A] getNet]]
    if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} {
      continue
    }
    if {[llength [[[$leaf findITerm Y] getNet] getITerms]] > $::late_leaf_registers + 1} {
      continue
    }
    dict set leaves [$leaf getName] $leaf
  }
  set text [format "%s at %s: mean arrival %.1f ps, port registers up to %.1f ps from it" \
    [get_name $clock] $corner $mean $worst]
  append text [format ", %d more than %.0f ps late, %d leaf buffers above them can go" \
    $late $::late_port_limit [dict size $leaves]]
  utl::info FLW 76 $text
  set ::late_port_worst $worst
  return [dict values $leaves]
}

proc driver_inst {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc speed_up_leaves {leaves} {
  set fast [[ord::get_db] findMaster $::fast_leaf_master]
  global_route -start_incremental
  set changed 0
  foreach leaf $leaves {
    if {[[$leaf getMaster] getName] eq $::fast_leaf_master} {
      continue
    }
    set old [[$leaf getMaster] getName]
    $leaf swapMaster $fast
    incr changed
    utl::info FLW 77 "[$leaf getName] sized from $old to $::fast_leaf_master"
    foreach iterm [$leaf getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$::all_args
  return $changed
}

set leaves [late_port_leaves [get_clocks clk] slow]
# Worst clock-pin slew of the registers, at either corner
proc register_clock_slew {} {
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}
set before $::late_port_worst
if {[llength $leaves] > 0} {
  set slew_before [register_clock_slew]
  begin_trial
  speed_up_leaves $leaves
  set ::clock_tree_built 1
  read_sdc [file normalize [file dirname [info script]]/../constraints/suni_ibc.sdc]
  set_propagated_clock [all_clocks]
  set markers [routed_figures "late leaves sized up"]
  late_port_leaves [get_clocks clk] slow
  set slew_after [register_clock_slew]
  if {$markers > 0 || $::late_port_worst >= $before || $slew_after > $slew_before} {
    utl::warn FLW 78 [format "sizing up the late leaves left %d route markers, port registers up to %.1f ps late and clock pins up to %.1f ps of slew (%.1f before), and is taken back" \
      $markers $::late_port_worst $slew_after $slew_before]
    end_trial -undo
  } else {
    end_trial -keep
  }
}

# Setup and hold
# Each round repairs, routes the changes and extracts again, and a round that
# loses is taken back. The slew repair above stands in for the router's own.
# The 30 ps of setup kept in hand cover the gap to the sign-off's port
# timing, which takes the register nearest the mean arrival at each corner
# alone, where the flow takes the one nearest at both corners together (14 ps
# of setup and 15 ps of hold apart on the same layout), and the gap to flat
# timing across both levels, whose own extraction and reference register read
# the top's input paths lower still: on release 1.1's first layout this step
# ended at +22.4 ps, and the sign-off read +24.1 ps and flat timing +17.6 ps,
# both on axi_bvalid into the outstanding-write count (run suni_ibc flat
# setup).
# The hold gap is kept at the ports alone, by the constraints.
# Delay cells for hold
# The platform bars every cell of fractional drive (*xp*) to ease congestion, and with them the
# delay cells HB1xp67 to HB4xp67. Hold repair may take these in RVT, so that a path short of 40 ps
# gets one or two delay cells in place of three or four buffers.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
repair_routed_timing -rounds 4 -setup_margin 30 -hold_margin 5 -skip_design \
  -repair_args {-skip_last_gasp} \
  -extract_args [list -ext_model_file $rules]
routed_figures "timing repair"

# Timing repair can leave a net just over the slew limit, so the slew repair
# runs once more.
repair_slew_misses "second slew repair"

# Slew as the sign-off reads it
# OpenRCX leaves a straight wire as one resistor, so on long runs it reads
# slews up to 1.8 times this step's extraction, and on one build of the clamp
# rows the sign-off failed four pins at up to 368 ps (run suni_ibc clamp rows).
# The nets that come within 5% of the limit in the OpenRCX extraction are
# repaired with 30 ps of the limit in hand and every other net held, routed,
# and kept only if the router leaves no markers and fewer such nets remain.
# The slew repair on this step's own extraction follows each round.
for {set round 1} {$round <= 3} {incr round} {
  set slow [rcx_slow_nets "OpenRCX check $round"]
  if {[llength $slow] == 0} {
    break
  }
  begin_trial
  set block [ord::get_db_block]
  set held {}
  set freed {}
  foreach net $slow {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend freed $net
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || $net in $slow} {
      continue
    }
    $net setDoNotTouch 1
    lappend held $net
  }
  lift_test_controls
  global_route -start_incremental
  repair_design -slew_margin 30 -cap_margin 15
  foreach net $held {
    $net setDoNotTouch 0
  }
  foreach net $freed {
    $net setDoNotTouch 1
  }
  restore_constraints
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$::all_args
  set markers [routed_figures "OpenRCX slew repair $round on [llength $slow] nets"]
  set after [llength [rcx_slow_nets "after OpenRCX slew repair $round"]]
  if {$markers > 0 || $after >= [llength $slow]} {
    utl::warn FLW 84 "the OpenRCX slew repair left $markers route markers and $after nets near the limit, and is taken back"
    end_trial -undo
    break
  }
  end_trial -keep
  repair_slew_misses "slew repair after OpenRCX round $round"
}
set left [llength [rcx_slow_nets "routed repair"]]
if {$left > 0} {
  utl::warn FLW 83 "$left nets come within 5% of the slew limit in the OpenRCX extraction"
}
if {[routed_figures "routed repair"] > 0} {
  utl::error FLW 73 "the routed repair left route markers"
}

# The saved constraints are the sign-off's, without the port margin.
unset ::port_hold_margin
read_sdc [file normalize [file dirname [info script]]/../constraints/suni_ibc.sdc]
set_propagated_clock [all_clocks]
