# Top level, all modes (ps, fF)

# Mode
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func func_off shift}} {
  error "suni_ibc.sdc: unknown mode $mode"
}

source /opt/signoff/sdc.tcl

# Clocks
if {$mode eq "shift"} {
  set core_period 10000
  set fabric_period 10000
} else {
  set core_period 1000
  set fabric_period 2500
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# Test controls
# Shift holds the scan multiplexers on their scan inputs and the clamps open, and the functional
# modes hold the multiplexers on data.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Partitions off
# POWER.clamp is held set, as software leaves it before the rail drops, and so are the four
# clamp_copy registers that the clamps read, since a case analysis does not pass a register. The
# partition outputs then reach the top only as zeros and their paths end at the clamps. The flops
# keep the bit's polarity, so an inverting output (QN) is held at 0.
if {$mode eq "func_off"} {
  set clamp_copies [get_cells -quiet clamp_copy*]
  if {[llength $clamp_copies] != 4} {
    error "suni_ibc.sdc: func_off needs the 4 clamp_copy registers, found [llength $clamp_copies]"
  }
  foreach pin [get_pins -of_objects [concat [get_cells u_regs?power_clamp*] $clamp_copies] -filter "direction == output"] {
    switch [get_property $pin lib_pin_name] {
      QN {set_case_analysis 0 $pin}
      Q {set_case_analysis 1 $pin}
      default {error "suni_ibc.sdc: func_off cannot hold [get_full_name $pin], neither Q nor QN"}
    }
  }
}

# Port drivers and loads
# The clock ports get no driver while the timing views are written (::timing_views set), because
# the timing model would count that driver into every arc.
set clock_ports [get_ports {clk hclk}]
set data_inputs [get_ports -filter "direction == input" {rst_n hresetn eng* axi_* ahb_* scan_en test_mode scan_in*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $clock_ports
}
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The outbound SRAMs have only a typical view, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port budgets
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]
if {$mode eq "shift"} {
  set engine_budget [expr {0.4 * $core_period}]
  set axi_budget [expr {0.4 * $core_period}]
  set ahb_budget [expr {0.4 * $fabric_period}]
} else {
  set engine_budget 400
  set axi_budget 500
  set ahb_budget 1100
}

# Hold at the ports
# The layout steps read the inputs' hold up to 15 ps better than the sign-off, which times each port
# from the mean clock arrival at each corner alone (run suni_ibc routed repair; 11 ps at the slow
# corner on an engine input in run suni_ibc area recovery trials), and the outputs' hold about 38 ps
# worse (run suni_ibc area recovery causes). They set ::port_hold_margin before reading this file,
# and the inputs' minimum delays move by it; the outputs get none, since a margin there only adds
# hold buffers that the sign-off does not need. The sign-off never sets it.
set port_min [expr {[info exists ::port_hold_margin] ? -$::port_hold_margin : 0}]
set port_min_out 0

# Engines
set engine_inputs [get_ports {eng*_wr_valid eng*_wr_row* eng*_wr_ctu* eng*_wr_blk* eng*_wr_data* eng*_rd_valid eng*_rd_row* eng*_rd_ctu* eng*_rd_bx* eng*_rd_by* eng*_rd_bvx* eng*_rd_bvy*}]
set engine_outputs [get_ports {eng*_wr_ready eng*_rd_ready eng*_rsp_*}]
set_input_delay {*}$core_outside -max $engine_budget $engine_inputs
set_input_delay {*}$core_outside -min $port_min $engine_inputs
set_output_delay {*}$core_outside -max $engine_budget $engine_outputs
set_output_delay {*}$core_outside -min $port_min_out $engine_outputs

# AXI4 write master
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp*}]
set axi_outputs [get_ports {axi_awvalid axi_awaddr* axi_awlen* axi_wvalid axi_wdata* axi_wstrb* axi_wlast axi_bready}]
set_input_delay {*}$core_outside -max $axi_budget $axi_inputs
set_input_delay {*}$core_outside -min $port_min $axi_inputs
set_output_delay {*}$core_outside -max $axi_budget $axi_outputs
set_output_delay {*}$core_outside -min $port_min_out $axi_outputs

# AHB-Lite register port
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata*}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -max $ahb_budget $ahb_inputs
set_input_delay {*}$fabric_outside -min $port_min $ahb_inputs
set_output_delay {*}$fabric_outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric_outside -min $port_min_out $ahb_outputs

# Scan chains
# The chain ends are timed in the functional modes too, because the first scan input pins and the
# scan outputs would otherwise be unconstrained endpoints once the chains are stitched. Chain 25
# holds the hclk flops, so its ends are timed against hclk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24]}]
set core_scan_budget [expr {$mode eq "shift" ? 0.4 * $core_period : $engine_budget}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_outside -min $port_min $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min $port_min_out $core_scan_out

set fabric_scan_budget [expr {$mode eq "shift" ? 0.4 * $fabric_period : $ahb_budget}]
set_input_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_in[25]}]
set_input_delay {*}$fabric_outside -min $port_min [get_ports {scan_in[25]}]
set_output_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_out[25]}]
set_output_delay {*}$fabric_outside -min $port_min_out [get_ports {scan_out[25]}]

# Resets
# rst_n and hresetn are asynchronous at the pins and sampled by their two-flop synchronizers.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$fabric_outside 0 [get_ports hresetn]
# The core reset pin gets a bound of one core period to its first stage.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_core_reset?meta*/D]
# The core reset pin is asynchronous, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]
# The fabric reset pin gets the same bound to its own first stage.
set_max_delay 1000 -ignore_clock_latency -from [get_ports hresetn] -to [get_pins u_hclk_reset?meta*/D]
# The fabric reset pin is asynchronous, so it has no hold check.
set_false_path -hold -from [get_ports hresetn]

# Register bridge crossings
# The request and acknowledge levels and the core reset flag cross through two-flop synchronizers,
# and the address, write data and read data are held stable until the synchronized handshake
# qualifies them. Every crossing keeps a bound of one core period, so a held field settles before
# its qualifier can arrive, and has no hold check, since the clocks are asynchronous.
set request_sync [get_pins u_regs?u_bridge?u_request_sync?meta*/D]
# Request into the clk domain, at its synchronizer's first stage
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to $request_sync
# The request crosses between asynchronous clocks, so it has no hold check.
set_false_path -hold -from [get_clocks hclk] -to $request_sync

set held_request [get_cells {u_ahb_slave?bridge_address* u_ahb_slave?bridge_write*}]
# Held address, write flag and write data, from the hclk registers that hold them
set_max_delay 1000 -ignore_clock_latency -from $held_request -to [get_clocks clk]
# The held request fields cross between asynchronous clocks, so they have no hold check.
set_false_path -hold -from $held_request -to [get_clocks clk]

set acknowledge_sync [get_pins {u_ahb_slave?u_acknowledge_sync?meta*/D u_ahb_slave?u_core_reset_sync?meta*/D}]
# Acknowledge and core reset flag into the hclk domain, at their synchronizers' first stages
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync
# The acknowledge and reset flag cross between asynchronous clocks, so they have no hold check.
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

set held_response [get_cells u_regs?u_bridge?bridge_read_data*]
# Held read data, from the clk registers that hold it
set_max_delay 1000 -ignore_clock_latency -from $held_response -to [get_clocks hclk]
# The held read data crosses between asynchronous clocks, so it has no hold check.
set_false_path -hold -from $held_response -to [get_clocks hclk]
