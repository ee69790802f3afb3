# Timing repair on the global routes of suni_ibc

# The stock repair after global routing buffers every net that crosses a
# partition for coupling, which no limit asks for. At the first route that
# put 57,982 buffers into the bands and left 13% of the die over capacity,
# so the flow's repair is skipped and only timing is repaired here.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental

# Delay cells for hold
# The platform bars every cell of fractional drive (*xp*) to ease congestion, and with them the
# delay cells HB1xp67 to HB4xp67. Hold repair may take these in RVT, so that a path short of 40 ps
# gets one or two delay cells in place of three or four buffers.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]

# Setup only
# The global routes of the clock nets detour round the crowded bands, so their
# estimates put some registers up to 120 ps later at the fast corner than the
# routed tree does (a port register of engine 2: 487 ps here, 364 ps after
# placement and 364 ps extracted). Hold repair on them had added 8,131
# buffers, and 10,700 of the top's 15,012 hold buffers then sat on paths with
# 75 ps or more of hold slack once routed. Hold is repaired after the tree on
# the placement's estimates and again on the routed, extracted design.
# The repair is called directly, without the flow's hold margin, and with
# moves that size, swap and rebuild logic but add no buffers: called through
# the flow's helper it put 6,214 buffers on the global routes, five in six of
# them on paths that met, and ran four hold passes inside the setup call (run
# suni_ibc area recovery causes). It can still keep a buffering pass of its
# own, which run suni_ibc area recovery trials records.
repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence "unbuffer,size,swap,vt_swap,remap" -skip_last_gasp -verbose

# Port buffers
# The stitching hangs each chain end on its scan output, and timing repair
# takes out a buffer there that it does not need. Where the last flop of a
# chain also feeds logic, as the end of the hclk chain does, the port then
# meets logic directly. The repairs took out the buffers of two engine inputs
# in the same way (eng2_wr_blk[0] and eng3_wr_valid, with the outbound SRAMs
# at the ends of the north band). So every signal port gets a buffer of its
# own here, after the timing repair, if it has none; the scan output buffers
# and every added one are kept from later steps. The clock ports, and scan_en
# and test_mode with their kept trees, are left as they are.
set block [ord::get_db_block]
set kept {}
set added {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$bterm getSigType] != "SIGNAL" || [$net isDoNotTouch]
       || [$bterm getName] in {clk hclk} } {
    continue
  }
  set name [string map {[ _ ] ""} [$bterm getName]]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      lappend loads [$iterm getInst]
    }
  }
  if { [$bterm getIoType] == "INPUT" } {
    if { [llength $loads] == 1 && [string match "BUF*" [[[lindex $loads 0] getMaster] getName]] } {
      continue
    } elseif { [llength $loads] > 0 } {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
        -buffer_name ${name}_port -net_name ${name}_port
      lappend added ${name}_port
      utl::info FLW 38 "[$bterm getName] buffered apart from [llength $loads] loads"
    }
  } elseif { $driver != "" && ![string match "TIE*" [[$driver getMaster] getName]] } {
    if { [llength $loads] == 0 && [string match "BUF*" [[$driver getMaster] getName]] } {
      if { [string match "scan_out*" [$bterm getName]] } {
        lappend kept [$driver getName]
      }
    } else {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_ports [$bterm getName]] \
        -buffer_name ${name}_port -net_name ${name}_port
      lappend added ${name}_port
      utl::info FLW 38 "[$bterm getName] buffered apart from [llength $loads] loads of [$driver getName]"
    }
  }
}
foreach name $kept {
  set_dont_touch [get_cells $name]
}
foreach name $added {
  set_dont_touch [get_cells ${name}*]
}
utl::info FLW 39 "[llength $kept] scan output buffers kept, [llength $added] port buffers added"

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
