# V2 blockages along the partition edges

# The partition's power rails lie on its north and south edges, and the via
# stacks where its straps meet them stand half outside the outline. Its
# abstract's obstructions end at the outline, so the router at the top put a V2
# of its own 50 nm from one of those vias, under the deck's corner spacing rule
# (V2.S.2). A strip of V2 blockage just outside each partition edge keeps the
# top's V2 vias clear of them. The partition pins are on M4 and M5, so no pin
# needs a V2 there.
set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
set v2 [[ord::get_db_tech] findLayer V2]
set strip [expr {round(0.1 * $dbu)}]

set edges 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "ibc_window"} {
    continue
  }
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  odb::dbObstruction_create $block $v2 [expr {$x1 - $strip}] $y2 [expr {$x2 + $strip}] [expr {$y2 + $strip}]
  odb::dbObstruction_create $block $v2 [expr {$x1 - $strip}] [expr {$y1 - $strip}] [expr {$x2 + $strip}] $y1
  odb::dbObstruction_create $block $v2 [expr {$x1 - $strip}] $y1 $x1 $y2
  odb::dbObstruction_create $block $v2 $x2 $y1 [expr {$x2 + $strip}] $y2
  incr edges 4
}
if {$edges != 16} {
  utl::error FLW 60 "expected four partitions, found [expr {$edges / 4}]"
}
utl::info FLW 61 "V2 blockages on $edges partition edges"
