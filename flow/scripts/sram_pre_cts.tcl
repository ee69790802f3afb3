# SRAM clock pins off the tree builder

# The tree builder would give the SRAMs a macro tree of their own, balanced apart from the
# registers, and every SRAM input would then need hold buffers for the difference. The clock pins
# are taken off here and hung on the register tree once it is built (post_cts.tcl). A partition
# at the top stays on the tree, which balances it by the insertion delay of its timing view.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 740 "SRAM [$inst getName] has no clock net"
  }
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 741 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock net"
