# Flat timing of one corner and mode across the hierarchy

proc give_up {message} {
  puts "FLAT-TIMING FAIL $::label: $message"
  exit 1
}

set label "flat timing"
foreach name {FLAT_DESIGN FLAT_CORNER FLAT_MODE FLAT_REPORT_DIR FLAT_LIBERTY FLAT_NETLISTS FLAT_SDC} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    give_up "$name is not set"
  }
}
set design $::env(FLAT_DESIGN)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set label "$design $corner $mode"
set partitions [expr {[info exists ::env(FLAT_PARTITIONS)] ? $::env(FLAT_PARTITIONS) : {}}]
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : {}}]
set partition_spef [expr {[info exists ::env(FLAT_PARTITION_SPEF)] ? $::env(FLAT_PARTITION_SPEF) : {}}]
set development [expr {[info exists ::env(FLAT_WITHOUT_TOP_SPEF)] && $::env(FLAT_WITHOUT_TOP_SPEF) eq "1"}]

set report_dir $::env(FLAT_REPORT_DIR)
file mkdir $report_dir
set summary_file $report_dir/${corner}_$mode.summary
file delete -force $summary_file

# Inputs
if {$corner ni {slow fast}} {
  give_up "corner $corner is neither slow nor fast"
}
if {$top_spef eq "" && !$development} {
  give_up "no parasitics of $design given (FLAT_TOP_SPEF)"
}
if {[llength $partitions] && $partition_spef eq ""} {
  give_up "no partition parasitics given (FLAT_PARTITION_SPEF) for $partitions"
}
foreach path [concat $::env(FLAT_LIBERTY) $::env(FLAT_NETLISTS) $::env(FLAT_SDC) $top_spef $partition_spef] {
  if {![file readable $path] || [file size $path] == 0} {
    give_up "missing input $path"
  }
}

# Libraries and netlists
foreach lib $::env(FLAT_LIBERTY) {
  if {[catch {read_liberty $lib} message]} {
    give_up "Liberty $lib: $message"
  }
}
foreach netlist $::env(FLAT_NETLISTS) {
  if {[catch {read_verilog $netlist} message]} {
    give_up "netlist $netlist: $message"
  }
}
if {![link_design -no_black_boxes $design]} {
  give_up "$design does not link: a cell has no Liberty or module"
}
foreach instance $partitions {
  if {[llength [get_cells -quiet $instance/*]] == 0} {
    give_up "$instance has no cells of its own, so the partition netlist was not linked into it"
  }
}

# Parasitics
# The partition's file is read once for every instance, under that instance's name.
if {$top_spef ne "" && [catch {read_spef $top_spef} message]} {
  give_up "parasitics $top_spef: $message"
}
foreach instance $partitions {
  if {[catch {read_spef -path $instance $partition_spef} message]} {
    give_up "parasitics of $instance: $message"
  }
}

# Annotation
# A driver whose net has no load, such as an unused adder output, has no wire to extract and
# nothing to time, so it is listed but does not count. Without the top's parasitics the counts mean
# little, because the partitions' boundary nets then lack their top part, so a development run
# only prints them.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $annotation
if {![regexp {Found\s+(\d+)\s+unannotated drivers\.?\s*\n(.*?)Found\s+(\d+)\s+partially unannotated drivers} \
      $annotation -> listed pin_names partial]} {
  give_up "report_parasitic_annotation gave no driver counts"
}
if {[llength $pin_names] != $listed} {
  give_up "report_parasitic_annotation counted $listed unannotated drivers but listed [llength $pin_names]"
}
if {!$development} {
  set unannotated 0
  set unloaded {}
  foreach name $pin_names {
    set driver [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
    set net [get_nets -of_objects $driver]
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
      incr unannotated
    } else {
      lappend unloaded $name
    }
  }
  puts "unannotated drivers with loads: $unannotated, without loads: [llength $unloaded] ([lrange $unloaded 0 9])"
  if {$unannotated > 0 || $partial > 0} {
    give_up "$unannotated unannotated drivers with loads and $partial partially annotated drivers"
  }
}

# Constraints
# The clock tree is built, so the port delays count from the registers' mean clock arrival.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1

# Every warning of the constraints counts, since one that names nothing leaves paths untimed. The
# first timing update runs here too, so the warnings about broken parasitic networks that it gives
# are caught with them.
utl::redirectStringBegin
set sdc_status [catch {
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
  worst_slack -max
} message]
set sdc_messages [utl::redirectStringEnd]
puts $sdc_messages
if {$sdc_status} {
  give_up "constraints $::env(FLAT_SDC): $message"
}
foreach line [split $sdc_messages \n] {
  if {[regexp {STA-3192|STA-3366} $line]} {
    if {!$development} {
      give_up "parasitics: $line"
    }
  } elseif {[regexp {WARNING|ERROR} $line]} {
    give_up "constraints $::env(FLAT_SDC): $line"
  }
}

# The top's constraints derate only the outbound SRAMs, because the top alone sees the partitions
# through their views. Flat, the window SRAMs are timed by their typical-only Liberty too, so they
# get the same 10% as in the partition's own constraints.
set window_srams [get_lib_cells -quiet */fakeram_256x64]
if {[llength $window_srams]} {
  set_timing_derate -early 0.90 -cell_delay $window_srams
  set_timing_derate -late 1.10 -cell_delay $window_srams
}
puts "window SRAM derate: [llength $window_srams] library cells, [llength [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x64"]] instances"

# Slack
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay min -group_path_count 20 -format end -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
foreach value [list $setup_wns $hold_wns] {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    give_up "no constrained path found (worst slack $value)"
  }
}

# Paths out of the partitions
# In func_off the partitions are unpowered and every clamp must be held set, so a path out of a
# partition may only end at the clamp on its pin. Any path that goes on into the top fails the
# session, unconstrained ones too, since an open clamp can lead to a pin without a constraint. In
# func the same count must be above zero, or the search missed the pins and a zero in func_off
# would prove nothing. OpenSTA ends a held clamp's path at the clamp input as an unconstrained
# endpoint, so unconstrained paths that end on a partition output's own net are counted apart.
set partition_problem ""
if {[llength $partitions]} {
  set partition_outputs [get_pins -of_objects [get_cells $partitions] -filter "direction == output"]
  if {[llength $partition_outputs] == 0} {
    give_up "$partitions have no output pins"
  }
  set clamp_inputs {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $partition_outputs] -filter "direction == input"] {
    dict set clamp_inputs [get_full_name $pin] 1
  }

  set onward {}
  set examples {}
  foreach delay {max min} {
    set slacks {}
    set stopped 0
    foreach end [find_timing_paths -through $partition_outputs -path_delay $delay -unconstrained \
                   -group_path_count 1000000 -endpoint_path_count 1] {
      set endpoint [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {abs($slack) > 1e20 && [dict exists $clamp_inputs $endpoint]} {
        incr stopped
        continue
      }
      lappend slacks $slack
      lappend examples [list $slack "$delay [get_full_name [get_property $end startpoint]] -> $endpoint"]
    }
    dict set onward $delay [llength $slacks]
    set worst [lindex [lsort -real $slacks] 0]
    if {$worst eq ""} {
      set worst none
    } elseif {abs($worst) > 1e20} {
      set worst unconstrained
    } else {
      set worst [format "%.1f ps" $worst]
    }
    puts "partition outputs, $delay paths: [llength $slacks] go on into the top (worst slack $worst),\
      $stopped end at the clamp inputs ([llength $partition_outputs] pins)"
  }
  foreach example [lrange [lsort -real -index 0 $examples] 0 9] {
    lassign $example slack path
    puts "  into the top: $path ([expr {abs($slack) > 1e20 ? "unconstrained" : [format "%.1f ps" $slack]}])"
  }

  set setup_onward [dict get $onward max]
  set hold_onward [dict get $onward min]
  if {$mode eq "func_off" && $setup_onward + $hold_onward > 0} {
    set partition_problem "[expr {$setup_onward + $hold_onward}] timed paths leave the partitions into the top\
      (setup $setup_onward, hold $hold_onward), so a clamp is not held"
  } elseif {$mode eq "func" && ($setup_onward == 0 || $hold_onward == 0)} {
    set partition_problem "no timed path leaves the partitions into the top in func (setup $setup_onward,\
      hold $hold_onward), so a zero in func_off would prove nothing"
  } elseif {$mode eq "func"} {
    puts "partition outputs: paths reach the top in func, as they must with the partitions on"
  }
}

set problems {}
if {$setup_wns < 0 || $hold_wns < 0} {
  lappend problems [format "negative slack (setup %.1f ps, hold %.1f ps)" $setup_wns $hold_wns]
}
if {$partition_problem ne ""} {
  lappend problems $partition_problem
}
set verdict [expr {[llength $problems] ? "FAIL" : $development ? "DEVELOPMENT" : "PASS"}]
set line [format "%-10s %-5s %-9s %12.1f %12.1f %12.1f %12.1f  %s" $design $corner $mode \
  $setup_wns $setup_tns $hold_wns $hold_tns $verdict]
set summary [open $summary_file w]
puts $summary $line
close $summary
puts "FLAT-TIMING $line"
if {[llength $problems]} {
  give_up [join $problems "; "]
}
