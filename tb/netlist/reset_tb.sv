// Unknowns at the outputs of the top netlist after the two resets at their minimum lengths

`timescale 1ns/10ps

module reset_tb;

  import netsim_chains_pkg::*;

  `include "suni_ibc_signals.svh"
  `include "output_groups.svh"

  localparam int REPORT_LIMIT = 10;

  int  core_reset_cycles;
  int  ahb_reset_cycles;
  int  check_cycles;
  bit  checking;
  int  errors;
  int  checks;
  real reset_end;

  // clk at 1.0 GHz, hclk at 400 MHz with an offset so that their edges never meet
  initial begin
    clk = 0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    hclk = 0;
    #0.3;
    forever #1.25 hclk = ~hclk;
  end

  // Every input known and idle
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
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
  end

  task automatic check(string clock);
    string controls;
    string data_names;
    string idle;
    checks++;
    controls = unknown_controls();
    data_names = unknown_data();
    idle = idle_responses_not_zero();
    if (controls != "" || data_names != "" || idle != "") begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        $error("%0.1f ns (%s edge, %0.1f ns after the resets): unknown control%s, data%s%s", $realtime, clock,
               $realtime - reset_end, controls == "" ? " none" : controls, data_names == "" ? " none" : data_names,
               idle == "" ? "" : {", response not zero while rsp_valid is low at", idle});
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check("clk");
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      check("hclk");
    end
  end

  // Both resets from time 0, both clocks running
  initial begin
    core_reset_cycles = 16;
    ahb_reset_cycles = 8;
    check_cycles = 400;
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("ahb_reset_cycles=%d", ahb_reset_cycles));
    errors = 0;
    checks = 0;
    checking = 0;
    rst_n = 0;
    hresetn = 0;
    fork
      begin
        repeat (core_reset_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1;
      end
      begin
        repeat (ahb_reset_cycles) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1;
      end
    join
    reset_end = $realtime;
    $display("rst_n low for %0d clk cycles, hresetn low for %0d hclk cycles, both released by %0.1f ns",
             core_reset_cycles, ahb_reset_cycles, reset_end);
    checking = 1;
    repeat (check_cycles) @(posedge clk);
    @(negedge clk);
    checking = 0;

    $display("scan outputs %s (not checked)", $isunknown(scan_out) ? "partly unknown" : "known");
    if (errors == 0) begin
      $display("RESET PASS %0d checks over %0d clk cycles, %0d control outputs and the data outputs known",
               checks, check_cycles, CONTROL_OUTPUTS);
    end else begin
      $display("RESET FAIL %0d of %0d checks found an unknown", errors, checks);
    end
    $finish;
  end

endmodule
