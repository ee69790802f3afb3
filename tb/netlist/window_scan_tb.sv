// Scan shift of the partition netlist

`timescale 1ns/10ps

module window_scan_tb;

  import netsim_chains_pkg::*;

  logic              clk;
  logic              rst_n;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Shift clock, 100 MHz
  initial begin
    clk = 0;
    forever #5 clk = ~clk;
  end

  ibc_window dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .wr_valid      (1'b0),
    .wr_addr       (10'd0),
    .wr_data       (192'd0),
    .wr_drain      (1'b0),
    .wr_done       (),
    .own_valid     (1'b0),
    .own_x         (8'd0),
    .own_y         (6'd0),
    .nbr_valid     (1'b0),
    .nbr_x         (8'd0),
    .nbr_y         (6'd0),
    .own_rsp_valid (),
    .own_rsp_data  (),
    .nbr_rsp_valid (),
    .nbr_rsp_data  (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_flush u_flush (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
