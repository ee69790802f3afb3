# Pin order of suni_ibc
#
# Every group starts at an anchor and runs along its edge away from it. Pins
# sit on every fourth track of M4 (west and east edges) or M5 (north and south
# edges), so three tracks stay free between neighbours.
#
# Engine ports start next to the pin corner of their own partition, which is
# where the write data and own reads enter it, and run away from that corner
# along the die edge. Engines 0 and 3 run south from the top of partitions 0
# and 3, engines 1 and 2 north from the bottom of partitions 1 and 2, so the
# two engines of an edge never meet in its middle. The AXI bus is centred on
# the north edge above the outbound SRAM pair. Clock, core reset, scan enable,
# test mode and the top's own clk chains are just west of it, in the middle
# of the north band, so the clock root is as near as the north edge allows to
# the four partition clock pins. The AHB port and its clock and reset are just
# east of it, with the hclk chain between its write and read data. Each
# partition's scan chains enter and leave next to its clock pin, on the die
# edge that its LEF north edge faces.

source [file join [file dirname [info script]] top_floorplan.tcl]
global floorplan

set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]

# Track grid of the pin layers
set floorplan(pin_step) 0.192
set floorplan(pin_track_offset) 0.012
set floorplan(pin_track_pitch) 0.048
set floorplan(pin_length) 0.3

# Bits of every port, lowest index first
global port_bits
array unset port_bits
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [regexp {^(.*)\[(\d+)\]$} $name -> base index] } {
    lappend port_bits($base) [list $index $name]
  } else {
    lappend port_bits($name) [list 0 $name]
  }
}
foreach base [array names port_bits] {
  set port_bits($base) [lmap bit [lsort -integer -index 0 $port_bits($base)] { lindex $bit 1 }]
}

proc port_bits { name } {
  global port_bits
  if { [info exists port_bits($name)] } {
    return $port_bits($name)
  }
  if { [regexp {^(.*)\[(\d+)\]$} $name -> base index] && [info exists port_bits($base)] } {
    return [list $name]
  }
  utl::error FLW 20 "no port $name"
}

# Place ports along one edge
# Start is the position along the edge (um) of the first pin; direction is
# +1 or -1. Returns the position after the last pin.
proc place_group { ports edge start direction } {
  global floorplan
  set die_width $floorplan(die_width)
  set die_height $floorplan(die_height)
  set offset $floorplan(pin_track_offset)
  set pitch $floorplan(pin_track_pitch)
  set length $floorplan(pin_length)
  set position $start
  foreach port $ports {
    foreach bit [port_bits $port] {
      set on_track [expr { $offset + round(($position - $offset) / $pitch) * $pitch }]
      switch $edge {
        west { set location [list [expr { $length / 2 }] $on_track]; set layer M4 }
        east { set location [list [expr { $die_width - $length / 2 }] $on_track]; set layer M4 }
        north { set location [list $on_track [expr { $die_height - $length / 2 }]]; set layer M5 }
        south { set location [list $on_track [expr { $length / 2 }]]; set layer M5 }
      }
      if { $edge in {west east} } {
        set size [list $length 0.024]
      } else {
        set size [list 0.024 $length]
      }
      place_pin -pin_name $bit -layer $layer -location $location -pin_size $size -force_to_die_boundary
      set position [expr { $position + $direction * $floorplan(pin_step) }]
    }
  }
  return $position
}

proc group_span { ports } {
  global floorplan
  set count 0
  foreach port $ports {
    incr count [llength [port_bits $port]]
  }
  return [expr { $count * $floorplan(pin_step) }]
}

# Engine ports
# Engines 0 and 3 start at the top of partitions 0 and 3 and run south,
# engines 1 and 2 start at the bottom of partitions 1 and 2 and run north.
# The write controls feed the credits of the progress counters in the north
# band within the cycle, so they take the north end of every group.
proc engine_ports { engine } {
  set controls {wr_valid wr_ready wr_row wr_ctu wr_blk}
  set others {rd_valid rd_ready rd_row rd_ctu rd_bx rd_by rd_bvx rd_bvy
              rsp_valid rsp_err rsp_data wr_data}
  if { $engine in {0 3} } {
    set names [concat $controls $others]
  } else {
    set names [concat $others $controls]
  }
  return [lmap name $names { string cat eng${engine}_ $name }]
}

set north_top [expr { [lindex $floorplan(slot,0) 1] + $floorplan(partition_height) }]
set south_bottom [lindex $floorplan(slot,1) 1]
foreach {engine edge start direction} [list \
    0 west [expr { $north_top + 20.0 }] -1 \
    1 west [expr { $south_bottom - 20.0 }] 1 \
    2 east [expr { $south_bottom - 20.0 }] 1 \
    3 east [expr { $north_top + 20.0 }] -1] {
  set end [place_group [engine_ports $engine] $edge $start $direction]
  set middle [expr { $floorplan(die_height) / 2.0 }]
  if { ($direction < 0 && $end < $middle) || ($direction > 0 && $end > $middle) || $end < 1.0 } {
    utl::error FLW 23 "engine $engine ports leave their half of the $edge edge"
  }
}

# North edge, AXI centred
set axi_ports {axi_awvalid axi_awready axi_awaddr axi_awlen axi_wvalid axi_wready
               axi_wdata axi_wstrb axi_wlast axi_bvalid axi_bready axi_bresp}
set axi_start [expr { $floorplan(die_width) / 2.0 - [group_span $axi_ports] / 2.0 }]
set axi_end [place_group $axi_ports north $axi_start 1]

# North edge, clock, reset, test and the top's chains west of the AXI bus
set core_ports {clk rst_n scan_en test_mode}
for { set chain 16 } { $chain < 25 } { incr chain } {
  lappend core_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_group $core_ports north [expr { $axi_start - 4.0 }] -1

# North edge, AHB east of the AXI bus
# The hclk flops take the last chain, 25, whose ends sit beside the AHB read
# data registers.
set ahb_ports {hclk hresetn ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize
               ahb_hready ahb_hwdata scan_in[25] scan_out[25] ahb_hrdata ahb_hreadyout ahb_hresp}
place_group $ahb_ports north [expr { $axi_end + 4.0 }] 1

# Partition scan chains
# Chain 4p+c is chain c of partition p.
foreach {partition edge start direction} [list \
    0 north [expr { $floorplan(band_west) + 10.0 }] 1 \
    1 south [expr { $floorplan(band_west) + 10.0 }] 1 \
    2 south [expr { $floorplan(die_width) - $floorplan(band_east) - 10.0 }] -1 \
    3 north [expr { $floorplan(die_width) - $floorplan(band_east) - 10.0 }] -1] {
  set ports {}
  for { set chain 0 } { $chain < 4 } { incr chain } {
    set index [expr { 4 * $partition + $chain }]
    lappend ports "scan_in\[$index\]" "scan_out\[$index\]"
  }
  place_group $ports $edge $start $direction
}

# Every port must have a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER} } {
    lappend unplaced [$bterm getName]
  }
}
if { $unplaced != {} } {
  utl::error FLW 21 "ports without a place: [lrange $unplaced 0 9] ([llength $unplaced] in all)"
}

# Keep-out must stay clear of pins
lassign $floorplan(keepout_box) x1 y1 x2 y2
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    set bbox [$pin getBBox]
    if { [$bbox xMax] > $x1 * $dbu && [$bbox xMin] < $x2 * $dbu && [$bbox yMin] < $y2 * $dbu } {
      utl::error FLW 22 "port [$bterm getName] lies in the monitor keep-out"
    }
  }
}
