# Clamp bands of suni_ibc, ahead of global placement

# Each partition's outputs are cut into runs of at most 6 um along their edge, and the clamps of
# a run are held to a band just outside the partition's halo, 2.6 um deep. The placer then spreads
# the logic with every clamp already beside its pin. Moving the clamps there after placement
# displaced the logic round the partition pins, and the engine port paths lost their margin.
# The bands are inclusive, so other cells may use them too.
source [file join [file dirname [info script]] top_clamps.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
set run_length [expr {round(6.0 * $dbu)}]
set gap [expr {round(2.0 * $dbu)}]
set depth [expr {round(2.6 * $dbu)}]
set margin [expr {round(0.5 * $dbu)}]

# Runs of pins by partition and edge
set runs [dict create]
foreach pair [clamp_pairs] {
  lassign $pair iterm clamp
  set inst [$iterm getInst]
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    utl::error FLW 64 "[$inst getName]/[[$iterm getMTerm] getName] has no pin shape"
  }
  set distances [list \
    west [expr {abs($x - [$box xMin])}] east [expr {abs($x - [$box xMax])}] \
    south [expr {abs($y - [$box yMin])}] north [expr {abs($y - [$box yMax])}]]
  set side [lindex [lsort -stride 2 -index 1 -real $distances] 0]
  if {$side in {west east}} {
    set along $y
  } else {
    set along $x
  }
  dict lappend runs [list [$inst getName] $side] [list $along $clamp]
}

# One region and group for each run
set regions 0
dict for {key members} $runs {
  lassign $key name side
  set box [[$block findInst $name] getBBox]
  set members [lsort -integer -index 0 $members]
  set start 0
  while {$start < [llength $members]} {
    set first [lindex $members $start 0]
    set end $start
    while {$end + 1 < [llength $members] && [lindex $members [expr {$end + 1}] 0] - $first <= $run_length} {
      incr end
    }
    set low [expr {$first - $margin}]
    set high [expr {[lindex $members $end 0] + $margin}]
    switch $side {
      west {
        set area [list [expr {[$box xMin] - $gap - $depth}] $low [expr {[$box xMin] - $gap}] $high]
      }
      east {
        set area [list [expr {[$box xMax] + $gap}] $low [expr {[$box xMax] + $gap + $depth}] $high]
      }
      south {
        set area [list $low [expr {[$box yMin] - $gap - $depth}] $high [expr {[$box yMin] - $gap}]]
      }
      north {
        set area [list $low [expr {[$box yMax] + $gap}] $high [expr {[$box yMax] + $gap + $depth}]]
      }
    }
    set region_name "clamps_${name}_${side}_$regions"
    set region [odb::dbRegion_create $block $region_name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$area
    set group [odb::dbGroup_create $region $region_name]
    foreach member [lrange $members $start $end] {
      $group addInst [lindex $member 1]
    }
    incr regions
    set start [expr {$end + 1}]
  }
}
utl::info FLW 65 "$regions clamp bands"
