# Timing repair on the global routes of suni_ibc

# The stock repair after global routing buffers every net that crosses a
# partition for coupling, which no limit asks for. At the first route that
# put 57,982 buffers into the bands and left 13% of the die over capacity,
# so the flow's repair is skipped and only timing is repaired here.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental

# Scan output buffers
# The stitching hangs each chain end on its scan output, and timing repair
# takes out a buffer there that it does not need. Where the last flop of a
# chain also feeds logic, as the end of the hclk chain does, the port then
# meets logic directly. So every scan output keeps a buffer of its own that
# no later step may remove.
set block [ord::get_db_block]
set kept {}
foreach bterm [$block getBTerms] {
  if { ![string match "scan_out*" [$bterm getName]] || [$bterm getNet] == "NULL" } {
    continue
  }
  set net [$bterm getNet]
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $driver == "" } {
    continue
  }
  if { $loads == 0 && [string match "BUF*" [[$driver getMaster] getName]] } {
    lappend kept [$driver getName]
  } else {
    set name [string map {[ _ ] ""} [$bterm getName]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_ports [$bterm getName]] \
      -buffer_name ${name}_port -net_name ${name}_port
    utl::info FLW 38 "[$bterm getName] buffered apart from $loads loads of [$driver getName]"
  }
}
foreach name $kept {
  set_dont_touch [get_cells $name]
}
set port_buffers [get_cells -quiet scan_out*_port*]
if { [llength $port_buffers] > 0 } {
  set_dont_touch $port_buffers
}
utl::info FLW 39 "[expr {[llength $kept] + [llength $port_buffers]}] scan output buffers kept"

# Setup only
# The global routes of the clock nets detour round the crowded bands, so their
# estimates put some registers up to 120 ps later at the fast corner than the
# routed tree does (a port register of engine 2: 487 ps here, 364 ps after
# placement and 364 ps extracted). Hold repair on them had added 8,131
# buffers, and 10,700 of the top's 15,012 hold buffers then sat on paths with
# 75 ps or more of hold slack once routed. Hold is repaired after the tree on
# the placement's estimates and again on the routed, extracted design.
repair_timing_helper -setup

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
