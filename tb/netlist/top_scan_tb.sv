// Scan shift of the top netlist with its four partitions

`timescale 1ns/10ps

module top_scan_tb;

  import netsim_chains_pkg::*;

  `include "suni_ibc_signals.svh"

  // Both shift clocks at 100 MHz, in phase
  initial begin
    clk = 0;
    forever #5 clk = ~clk;
  end

  assign hclk = clk;
  assign hresetn = rst_n;

  // Functional pins idle
  initial begin
    eng_wr_valid = '0;
    eng_wr_row = '0;
    eng_wr_ctu = '0;
    eng_wr_blk = '0;
    eng_wr_data = '0;
    eng_rd_valid = '0;
    eng_rd_row = '0;
    eng_rd_ctu = '0;
    eng_rd_bx = '0;
    eng_rd_by = '0;
    eng_rd_bvx = '0;
    eng_rd_bvy = '0;
    axi_awready = 1;
    axi_wready = 1;
    axi_bvalid = 0;
    axi_bresp = 0;
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hready = 1;
    ahb_hwdata = 0;
  end

  scan_flush u_flush (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
