# Power grid of suni_ibc
#
# M1/M2 rails and M5/M6 straps on VDD feed the top's cells, M5 also crosses
# the outbound SRAMs' M4 pins. M7 brings VDD down to the bands and VDD_IBC
# down to the partitions' M6 pins. The M8/M9 mesh lies under the bumps, with
# VDD_IBC over the partitions and VDD elsewhere, VSS throughout.

source [file join [file dirname [info script]] top_floorplan.tcl]
global floorplan
source [file join [file dirname [info script]] top_bumps.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [[ord::get_db] getDbuPerMicron]

# Supply nets
foreach {name type} {VDD POWER VDD_IBC POWER VSS GROUND} {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
}

# Partitions take VDD_IBC, everything else VDD
# The first rule that matches a pin wins, so the partitions come first.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $floorplan(partition_master) } {
    add_global_connection -net VDD_IBC -inst_pattern "^[$inst getName]\$" -pin_pattern {^VDD$} -power
  }
}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_IBC

# Standard cell grid and M7 in the bands
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0 -nets {VDD VSS}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# Partitions
# Over a partition the M7 straps stand four times as dense as over the bands (a VDD_IBC and a
# VSS strap every 2.7 um), because a partition's whole current enters through the vias where
# they cross its M6 pins. At a pitch of 10.8 um the top's VDD_IBC drop was 2.33% against its
# 2.1%; at the floorplan 5.4 um gave 1.85% and 2.7 um 1.65%, and the routed top at 2.7 um drops
# 1.55% (run suni_ibc partition straps). The top's signals use about 5% of the M7 tracks over
# the partitions (6.7 of 136 mm of M7 wire), and the straps take 40% of them.
define_pdn_grid -name partition -macro -cells $floorplan(partition_master) -grid_over_boundary \
  -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 2.0 \
  -nets {VDD_IBC VSS}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# Outbound SRAMs
define_pdn_grid -name sram -macro -cells $floorplan(sram_master) -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# M8/M9 mesh
# pdngen can't give one strap two nets, and it makes no vias from its own
# straps to shapes drawn here. So the mesh is drawn here, with an M7 patch
# on every M7 strap where an M8 strap of the same net crosses it, and a
# second pdngen run over the drawn shapes adds the M7-M8 and M8-M9 vias.
pdngen -reset

set mesh_width 2.4
set mesh_step 3.125
set segment_gap 2.0
set core [$block getCoreArea]
set core_x1 [expr { [$core xMin] / double($dbu) }]
set core_y1 [expr { [$core yMin] / double($dbu) }]
set core_x2 [expr { [$core xMax] / double($dbu) }]
set core_y2 [expr { [$core yMax] / double($dbu) }]

# Partition rows and columns
set columns {}
set rows {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $floorplan(partition_master) } {
    set bbox [$inst getBBox]
    lappend columns [list [expr { [$bbox xMin] / double($dbu) }] [expr { [$bbox xMax] / double($dbu) }]]
    lappend rows [list [expr { [$bbox yMin] / double($dbu) }] [expr { [$bbox yMax] / double($dbu) }]]
  }
}
set columns [lsort -unique -real -index 0 $columns]
set rows [lsort -unique -real -index 0 $rows]
set region_x1 [tcl::mathfunc::min {*}[lmap c $columns { lindex $c 0 }]]
set region_x2 [tcl::mathfunc::max {*}[lmap c $columns { lindex $c 1 }]]
set region_y1 [tcl::mathfunc::min {*}[lmap r $rows { lindex $r 0 }]]
set region_y2 [tcl::mathfunc::max {*}[lmap r $rows { lindex $r 1 }]]

proc within { position ranges half_width } {
  foreach range $ranges {
    if { $position - $half_width >= [lindex $range 0] && $position + $half_width <= [lindex $range 1] } {
      return 1
    }
  }
  return 0
}

# Strap segments as {net layer x1 y1 x2 y2}
# Straps alternate power and VSS every mesh_step, aligned so that every pad
# covers straps of both nets. A power strap over a row or column of
# partitions is VDD_IBC across the whole partition region, channels
# included, and VDD beyond it.
set segments {}
set half [expr { $mesh_width / 2.0 }]
lassign $floorplan(keepout_box) keepout_x1 keepout_y1 keepout_x2 keepout_y2
set anchor_x [expr { ($keepout_x1 + $keepout_x2) / 2.0 }]
set anchor_y [expr { ($keepout_y1 + $keepout_y2) / 2.0 }]

set first [expr { int(ceil(($core_x1 + $half - $anchor_x - $mesh_step / 2.0) / $mesh_step)) }]
set last [expr { int(floor(($core_x2 - $half - $anchor_x - $mesh_step / 2.0) / $mesh_step)) }]
for { set k $first } { $k <= $last } { incr k } {
  set x [expr { $anchor_x + $mesh_step / 2.0 + $k * $mesh_step }]
  if { $k % 2 } {
    lappend segments [list VSS M9 [expr { $x - $half }] $core_y1 [expr { $x + $half }] $core_y2]
  } elseif { [within $x $columns $half] } {
    # A VDD bump in a channel between partition rows gets a VDD island
    # across that channel, cut out of the VDD_IBC strap.
    set islands {}
    foreach bump $floorplan(bumps) {
      lassign $bump name bump_x bump_y net over
      if { $net != "VDD" || abs($bump_x - $x) >= $pad_size / 2.0 + $half } {
        continue
      }
      foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
        if { $bump_y > [lindex $lower 1] && $bump_y < [lindex $upper 0] } {
          lappend islands [list [lindex $lower 1] [lindex $upper 0]]
        }
      }
    }
    lappend segments [list VDD M9 [expr { $x - $half }] $core_y1 [expr { $x + $half }] [expr { $region_y1 - $segment_gap }]]
    set start $region_y1
    foreach island [lsort -unique -real -index 0 $islands] {
      lassign $island island_y1 island_y2
      lappend segments [list VDD_IBC M9 [expr { $x - $half }] $start [expr { $x + $half }] [expr { $island_y1 - $segment_gap }]]
      lappend segments [list VDD M9 [expr { $x - $half }] $island_y1 [expr { $x + $half }] $island_y2]
      set start [expr { $island_y2 + $segment_gap }]
    }
    lappend segments [list VDD_IBC M9 [expr { $x - $half }] $start [expr { $x + $half }] $region_y2]
    lappend segments [list VDD M9 [expr { $x - $half }] [expr { $region_y2 + $segment_gap }] [expr { $x + $half }] $core_y2]
  } else {
    lappend segments [list VDD M9 [expr { $x - $half }] $core_y1 [expr { $x + $half }] $core_y2]
  }
}

set first [expr { int(ceil(($core_y1 + $half - $anchor_y - $mesh_step / 2.0) / $mesh_step)) }]
set last [expr { int(floor(($core_y2 - $half - $anchor_y - $mesh_step / 2.0) / $mesh_step)) }]
for { set k $first } { $k <= $last } { incr k } {
  set y [expr { $anchor_y + $mesh_step / 2.0 + $k * $mesh_step }]
  if { $k % 2 } {
    lappend segments [list VSS M8 $core_x1 [expr { $y - $half }] $core_x2 [expr { $y + $half }]]
  } elseif { [within $y $rows $half] } {
    lappend segments [list VDD M8 $core_x1 [expr { $y - $half }] [expr { $region_x1 - $segment_gap }] [expr { $y + $half }]]
    lappend segments [list VDD_IBC M8 $region_x1 [expr { $y - $half }] $region_x2 [expr { $y + $half }]]
    lappend segments [list VDD M8 [expr { $region_x2 + $segment_gap }] [expr { $y - $half }] $core_x2 [expr { $y + $half }]]
  } else {
    lappend segments [list VDD M8 $core_x1 [expr { $y - $half }] $core_x2 [expr { $y + $half }]]
  }
}

# Monitor keep-out
# The monitor's own bump reaches it through this hole, so the mesh stays out
# of the keep-out and 1 um around it.
set hole_x1 [expr { $keepout_x1 - 1.0 }]
set hole_x2 [expr { $keepout_x2 + 1.0 }]
set hole_y2 [expr { $keepout_y2 + 1.0 }]
set cut_segments {}
foreach segment $segments {
  lassign $segment net layer x1 y1 x2 y2
  if { $x2 <= $hole_x1 || $x1 >= $hole_x2 || $y1 >= $hole_y2 } {
    lappend cut_segments $segment
  } elseif { $layer == "M9" } {
    lappend cut_segments [list $net $layer $x1 $hole_y2 $x2 $y2]
  } else {
    lappend cut_segments [list $net $layer $x1 $y1 $hole_x1 $y2]
    lappend cut_segments [list $net $layer $hole_x2 $y1 $x2 $y2]
  }
}
set segments $cut_segments

# Draw the mesh
proc to_dbu { value } {
  return [expr { round($value * [[ord::get_db] getDbuPerMicron]) }]
}
array set mesh_wire {}
foreach name {VDD VDD_IBC VSS} {
  set mesh_wire($name) [odb::dbSWire_create [$block findNet $name] ROUTED]
}
foreach segment $segments {
  lassign $segment net layer x1 y1 x2 y2
  odb::dbSBox_create $mesh_wire($net) [$tech findLayer $layer] \
    [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2] STRIPE
}

# M7 patches under the M8 straps
set patches 0
foreach name {VDD VDD_IBC VSS} {
  set straps {}
  foreach wire [[$block findNet $name] getSWires] {
    if { $wire == $mesh_wire($name) } {
      continue
    }
    foreach box [$wire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == "M7" } {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach segment $segments {
    lassign $segment net layer x1 y1 x2 y2
    if { $net != $name || $layer != "M8" } {
      continue
    }
    set y1 [to_dbu $y1]
    set y2 [to_dbu $y2]
    set x1 [to_dbu $x1]
    set x2 [to_dbu $x2]
    foreach strap $straps {
      lassign $strap sx1 sy1 sx2 sy2
      if { $sx1 >= $x1 && $sx2 <= $x2 && $sy1 <= $y1 && $sy2 >= $y2 } {
        odb::dbSBox_create $mesh_wire($name) [$tech findLayer M7] $sx1 $y1 $sx2 $y2 STRIPE
        incr patches
      }
    }
  }
}
utl::info FLW 40 "mesh: [llength $segments] M8/M9 segments, $patches M7 patches"

# Every supply bump must sit over straps of its own net
foreach bump $floorplan(bumps) {
  lassign $bump name x y net over
  if { $net == "MONITOR" } {
    continue
  }
  set under 0
  foreach segment $segments {
    lassign $segment segment_net layer x1 y1 x2 y2
    if { $segment_net == $net && $layer == "M9" && $x1 < $x + $pad_size / 2.0 && $x2 > $x - $pad_size / 2.0
        && $y1 < $y && $y2 > $y } {
      incr under
    }
  }
  if { $under == 0 } {
    utl::error FLW 41 "bump $name ($net) has no $net strap under its pad"
  }
}

# Vias of the drawn mesh, made by the flow's pdngen call after this script
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_IBC
define_pdn_grid -name mesh -existing
add_pdn_connect -grid mesh -layers {M7 M8}
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114
