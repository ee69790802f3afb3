# SRAMs on the register tree, then constraints again

set block [ord::get_db_block]
set db [ord::get_db]

# SRAM clock buffers
# Each SRAM gets a buffer of its own beside its clock pin, fed from the leaf level of the tree
# nearest that pin, so that the SRAM is clocked with the registers around it. The 25 fF of an SRAM
# clock pin is too much for a leaf that already drives a cluster. Buffers behind a clock gate are
# never taken, or the SRAM would stop with the gate's registers.
set sram_buffer [$db findMaster BUFx12f_ASAP7_75t_L]

proc behind_gate {inst} {
  set net [[$inst findITerm A] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[$driver findITerm GCLK] ne "NULL"} {
      return 1
    }
    if {[$driver findITerm A] eq "NULL"} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# A partition's clock gate is fed early, by the insertion delay of the
# partition's own tree, so a leaf that drives one is never taken: the high SRAM
# at the east end of the north band was clocked 240 ps before its registers on
# such a leaf.
proc drives_block {gate} {
  set nets [list [[$gate findITerm GCLK] getNet]]
  for {set next 0} {$next < [llength $nets] && $next < 64} {incr next} {
    set net [lindex $nets $next]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        return 1
      }
      if {[$iterm isInputSignal] && [$inst findITerm Y] ne "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

# A leaf drives scan flops or clock gates. Where it drives gates, the SRAM buffer goes on the
# leaf's own net beside them, because a gate and the buffer below it take about as long as the
# SRAM buffer. Otherwise it goes on the net that feeds the leaf.
set leaves {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || ![string match clkbuf* [$inst getName]]} {
    continue
  }
  set flops 0
  set gates 0
  set partition_gate 0
  foreach iterm [[$output getNet] getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match SDFH* $master]} {
      incr flops
    } elseif {[[$iterm getInst] findITerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      incr gates
      if {[drives_block [$iterm getInst]]} {
        set partition_gate 1
      }
    }
  }
  if {$flops + $gates > 0 && !$partition_gate && ![behind_gate $inst]} {
    lappend leaves [list $inst [expr {$gates > 0}]]
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 742 "no leaf buffers of the clock tree found"
}

set index 0
foreach entry $::sram_clock_pins {
  lassign $entry sram_name clock_name
  set sram [$block findInst $sram_name]
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y

  set nearest ""
  set best 1e30
  foreach leaf $leaves {
    lassign $leaf inst drives_gates
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $inst
      set beside_gates $drives_gates
    }
  }
  set parent_net [[$nearest findITerm [expr {$beside_gates ? "Y" : "A"}]] getNet]

  set buffer [odb::dbInst_create $block $sram_buffer "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {int($pin_x) - [[$buffer getMaster] getWidth]}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 743 "$sram_name clocked by [$buffer getName] from [$parent_net getName], beside leaf [$nearest getName] ([format %.1f [ord::dbu_to_microns $best]] um)"
  incr index
}
global_connect
detailed_placement

# Scan chains in the order of the tree
# The chains were stitched by location before the tree was built, so neighbouring flops of a chain
# often hang on different leaves, and on different gated branches, whose skew then asked for hold
# buffers on the shift path. Each chain keeps its flops, its first and last flop and its ports,
# and its flops are ordered again so that those on one clock net follow each other: the nets go
# in the order of their flops' mean position in the chain, and the flops of a net keep their
# order by location within it. On trial C of run suni_ibc area recovery trials this cut the hops
# between clock nets from 4,357 to 1,008 and the SI hold buffers after the tree from 596 to 257.
proc scan_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^(BUF|HB)} $master] && [$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"}]
}

# The SI pins that a net reaches, straight or through buffers
proc scan_si_behind {net} {
  set found {}
  set nets [list $net]
  for {set next 0} {$next < [llength $nets] && $next < 16} {incr next} {
    foreach iterm [[lindex $nets $next] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend found $iterm
      } elseif {[scan_repeater $inst] && [[$iterm getMTerm] getName] eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# The pin on a flop's QN net that leads to a scan output, and that output's name
proc scan_out_behind {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list $bterm [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![scan_repeater $inst] || [[$iterm getMTerm] getName] ne "A"} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    for {set depth 0} {$depth < 8 && $out ne "NULL"} {incr depth} {
      set ports [$out getBTerms]
      if {[llength $ports] == 1 && [string match scan_out* [[lindex $ports 0] getName]] && [llength [$out getITerms]] == 1} {
        return [list $iterm [[lindex $ports 0] getName]]
      }
      set next ""
      foreach load [$out getITerms] {
        if {[$load isInputSignal] && [scan_repeater [$load getInst]] && [llength [$out getITerms]] == 2} {
          set next [[[$load getInst] findITerm Y] getNet]
        }
      }
      if {$next eq ""} {
        break
      }
      set out $next
    }
  }
  return ""
}

# The partition keeps its chains as stitched: release 1.1 leaves its layout as released 1.0.1.
if {$::env(DESIGN_NAME) eq "suni_ibc"} {
  set reordered_chains 0
  set hops_before 0
  set hops_after 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set heads [scan_si_behind [$bterm getNet]]
    if {[llength $heads] != 1} {
      utl::warn FLW 745 "scan_in\[$index\] reaches [llength $heads] scan inputs; chain left as stitched"
      continue
    }
    set head_net [[lindex $heads 0] getNet]
    set chain {}
    set flop [[lindex $heads 0] getInst]
    set tail ""
    while {1} {
      lappend chain $flop
      set qn [[$flop findITerm QN] getNet]
      set next [scan_si_behind $qn]
      if {[llength $next] == 0} {
        set tail [scan_out_behind $qn]
        break
      }
      if {[llength $next] != 1 || [llength $chain] > 5000} {
        set tail ""
        break
      }
      set flop [[lindex $next 0] getInst]
    }
    if {$tail eq "" || [lindex $tail 1] ne "scan_out\[$index\]"} {
      utl::warn FLW 746 "chain $index could not be followed to its scan output; chain left as stitched"
      continue
    }
    set tail_pin [lindex $tail 0]

    # New order: the last flop stays last, since the stitching chose it
    set last [lindex $chain end]
    set body [lrange $chain 0 end-1]
    set position 0
    set sums [dict create]
    foreach inst $body {
      set clock [[[$inst findITerm CLK] getNet] getName]
      dict lappend sums $clock $position
      incr position
    }
    set keys {}
    set position 0
    foreach inst $body {
      set clock [[[$inst findITerm CLK] getNet] getName]
      set places [dict get $sums $clock]
      set mean [expr {double([tcl::mathop::+ {*}$places]) / [llength $places]}]
      lappend keys [list $mean $clock $position $inst]
      incr position
    }
    set ordered [lmap key [lsort -real -index 0 [lsort -integer -index 2 $keys]] {lindex $key 3}]
    lappend ordered $last

    foreach {list counter} [list $chain hops_before $ordered hops_after] {
      for {set k 1} {$k < [llength $list]} {incr k} {
        if {[[[lindex $list $k] findITerm CLK] getNet] ne [[[lindex $list [expr {$k - 1}]] findITerm CLK] getNet]} {
          incr $counter
        }
      }
    }

    # Rewiring: each SI on the QN net of the flop before it
    set previous $head_net
    foreach inst $ordered {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    incr reordered_chains
  }

  # Buffers left without loads on the old shift paths
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![scan_repeater $inst] || [$inst isDoNotTouch]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0)} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          $iterm disconnect
          if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
          }
        }
        odb::dbInst_destroy $inst
        incr removed
        set again 1
      }
    }
  }
  utl::info FLW 747 "$reordered_chains scan chains ordered by clock net: $hops_before hops between clock nets before, $hops_after after; $removed idle buffers removed"
}

# Test control trees
# Every mode holds scan_en and test_mode constant, so the timer gives their nets no slew, and
# timing repair is free to hang a dozen clock gates spread over 100 um on one INVx1 (360 ps at
# their SE, over the library's 320 ps). At the top, test_mode reached the four partitions and
# their clamps unbuffered (1.28 ns). The trees are repaired here with the case analysis lifted,
# with a margin for routing, and are then kept out of later repair.
set test_ports {}
foreach name {scan_en test_mode} {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]] > 0} {
    lappend test_ports $name
  }
}
unset_case_analysis [get_ports $test_ports]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10

foreach name $test_ports {
  set tree_nets [list [[$block findBTerm $name] getNet]]
  set tree_cells 0
  for {set next 0} {$next < [llength $tree_nets]} {incr next} {
    set net [lindex $tree_nets $next]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        $inst setDoNotTouch 1
        lappend tree_nets $output
        incr tree_cells
      }
    }
  }
  utl::info FLW 744 "$name tree of $tree_cells buffers and [llength $tree_nets] nets kept as repaired"
}
detailed_placement

# Constraints again
# Port delays now count from the tree's mean arrival, and timing repair follows that. The inputs
# keep a hold margin of their own (see the top's constraints).
set ::clock_tree_built 1
set ::port_hold_margin 15
read_sdc [file normalize [file dirname [info script]]/../../constraints/$::env(DESIGN_NAME).sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency
# Delay cells for hold
# The platform bars every cell of fractional drive (*xp*) to ease congestion, and with them the
# delay cells HB1xp67 to HB4xp67. Hold repair may take these in RVT, so that a path short of 40 ps
# gets one or two delay cells in place of three or four buffers.
# The partition's repair keeps release 1.0.1's cells.
if {$::env(DESIGN_NAME) eq "suni_ibc"} {
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
}
repair_timing_helper
detailed_placement
