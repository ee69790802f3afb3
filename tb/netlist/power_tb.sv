// Power-down and power-up of the partitions on the top netlist, in four states

`timescale 1ns/10ps

module power_tb;

  import netsim_chains_pkg::*;

  `include "suni_ibc_signals.svh"
  `include "output_groups.svh"
  `include "aon_flops.svh"
  `include "window_state.svh"

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_PIC_SIZE = 12'h004;
  localparam logic [11:0] REG_FRAME_BASE_LO = 12'h008;
  localparam logic [11:0] REG_FRAME_BASE_HI = 12'h00C;
  localparam logic [11:0] REG_POWER = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_PROGRESS0 = 12'h020;

  localparam int REPORT_LIMIT = 10;
  localparam real DRIVE = 0.1;

  logic [3:0] off_mask;
  string      fault;
  int         off_cycles;
  bit         checking;
  bit         rail_off;
  int         errors;
  int         checks;
  int         output_errors;
  int         flop_errors;
  int         bursts_answered;
  int         address_count;
  int         last_count;
  int         response_count;
  int         reads_checked;
  int         blocks;
  logic [FLOPS-1:0] settled;
  logic [FLOPS-1:0] settled_at_drop;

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

  task automatic fail(string message);
    errors++;
    $error("%s", message);
  endtask

  //--------------------------------------------------------------------------
  // Unknowns at the outputs and in the always-on flops
  //--------------------------------------------------------------------------
  // A flop counts from the first check at which it holds a known value. Data flops that no reset
  // reaches start unknown and settle once loaded; from then on none may turn unknown again.
  function automatic string turned_unknown(output int count);
    string names;
    names = "";
    count = 0;
    for (int number = 0; number < FLOPS; number++) begin
      if (flop_qn[number] === 1'bx || flop_qn[number] === 1'bz) begin
        if (settled[number]) begin
          count++;
          if (count <= 6) begin
            names = {names, " ", flop_name[number]};
          end
        end
      end else begin
        settled[number] = 1'b1;
      end
    end
    if (count > 6) begin
      names = {names, $sformatf(" and %0d more", count - 6)};
    end
    return names;
  endfunction

  function automatic string unit_of(string name);
    for (int position = 0; position < name.len(); position++) begin
      if (name[position] == "." || name[position] == "[") begin
        return name.substr(0, position - 1);
      end
    end
    return name;
  endfunction

  task automatic report_unsettled();
    int per_unit [string];
    string line;
    for (int number = 0; number < FLOPS; number++) begin
      if (!settled[number]) begin
        per_unit[unit_of(flop_name[number])]++;
      end
    end
    line = "";
    foreach (per_unit[unit]) begin
      line = {line, $sformatf(" %s %0d", unit, per_unit[unit])};
    end
    $display("%0d of %0d always-on flops held a known value at some check; never known:%s", $countones(settled),
             FLOPS, line == "" ? " none" : line);
    $display("%0d flops first known after the rail drop", $countones(settled & ~settled_at_drop));
  endtask

  task automatic check(string clock);
    string controls;
    string data_names;
    string idle;
    checks++;
    controls = unknown_controls();
    data_names = unknown_data();
    idle = idle_responses_not_zero();
    if (controls != "" || data_names != "" || idle != "") begin
      output_errors++;
      if (output_errors <= REPORT_LIMIT) begin
        fail($sformatf("%0.1f ns (%s edge%s): unknown output%s%s%s", $realtime, clock, rail_off ? ", rail off" : "",
                       controls, data_names, idle == "" ? "" : {", response not zero while rsp_valid is low at", idle}));
      end
    end
    if ($isunknown(flop_qn)) begin
      int count;
      string names;
      names = turned_unknown(count);
      if (count > 0) begin
        flop_errors++;
        if (flop_errors <= REPORT_LIMIT) begin
          fail($sformatf("%0.1f ns (%s edge%s): always-on flop turned unknown:%s", $realtime, clock,
                         rail_off ? ", rail off" : "", names));
        end
      end
    end else begin
      settled = '1;
    end
  endtask

  initial begin
    #100us;
    fail("watchdog: the sequence did not finish within 100 us");
    $finish;
  end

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

  //--------------------------------------------------------------------------
  // Rail of the partitions
  // Every state element of a partition turns unknown when its rail drops, and its outputs stay
  // unknown until the rail is back.
  //--------------------------------------------------------------------------
  `define WINDOW_OUTPUTS_UNKNOWN(window) \
    begin \
      force window.own_rsp_valid = 1'bx; \
      force window.own_rsp_data = {192{1'bx}}; \
      force window.nbr_rsp_valid = 1'bx; \
      force window.nbr_rsp_data = {192{1'bx}}; \
      force window.wr_done = 1'bx; \
      force window.scan_out = 4'bxxxx; \
    end

  `define WINDOW_OUTPUTS_RELEASE(window) \
    begin \
      release window.own_rsp_valid; \
      release window.own_rsp_data; \
      release window.nbr_rsp_valid; \
      release window.nbr_rsp_data; \
      release window.wr_done; \
      release window.scan_out; \
    end

  task automatic drop_rail();
    for (int partition = 0; partition < 4; partition++) begin
      if (off_mask[partition]) begin
        lose_window_state(partition);
      end
    end
    if (off_mask[0]) `WINDOW_OUTPUTS_UNKNOWN(dut.u_window0)
    if (off_mask[1]) `WINDOW_OUTPUTS_UNKNOWN(dut.u_window1)
    if (off_mask[2]) `WINDOW_OUTPUTS_UNKNOWN(dut.u_window2)
    if (off_mask[3]) `WINDOW_OUTPUTS_UNKNOWN(dut.u_window3)
    rail_off = 1;
    settled_at_drop = settled;
    $display("%0.1f ns: rail off for partitions %b, %0d always-on flops not yet known", $realtime, off_mask,
             FLOPS - $countones(settled));
  endtask

  task automatic raise_rail();
    if (off_mask[0]) `WINDOW_OUTPUTS_RELEASE(dut.u_window0)
    if (off_mask[1]) `WINDOW_OUTPUTS_RELEASE(dut.u_window1)
    if (off_mask[2]) `WINDOW_OUTPUTS_RELEASE(dut.u_window2)
    if (off_mask[3]) `WINDOW_OUTPUTS_RELEASE(dut.u_window3)
    rail_off = 0;
    check_state_lost();
    $display("%0.1f ns: rail back", $realtime);
  endtask

  // A partition back from off shows the unknowns of its lost state until the restart
  task automatic check_state_lost();
    logic [3:0] lost;
    #(DRIVE);
    lost = {$isunknown(dut.u_window3.own_rsp_data), $isunknown(dut.u_window2.own_rsp_data),
            $isunknown(dut.u_window1.own_rsp_data), $isunknown(dut.u_window0.own_rsp_data)};
    if ((lost & off_mask) !== off_mask) begin
      fail($sformatf("response data of the partitions %b known right after the rail is back", off_mask & ~lost));
    end
  endtask

  // The forced pins must reach the top's side of the partition ports
  task automatic check_forced();
    logic [3:0] seen;
    seen = {$isunknown(dut.u_window3.wr_done), $isunknown(dut.u_window2.wr_done),
            $isunknown(dut.u_window1.wr_done), $isunknown(dut.u_window0.wr_done)};
    if (seen !== off_mask) begin
      fail($sformatf("partition wr_done pins unknown in %b, expected %b", seen, off_mask));
    end
  endtask

  //--------------------------------------------------------------------------
  // AHB-Lite master, one transfer at a time
  //--------------------------------------------------------------------------
  // The block is the only slave on its bus
  assign ahb_hready = ahb_hreadyout;

  task automatic ahb_idle();
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_haddr = 0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 0;
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    int guard;
    @(posedge hclk);
    #(DRIVE);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    guard = 0;
    do begin
      @(posedge hclk);
      guard++;
    end while (ahb_hready !== 1'b1 && guard < 1000);
    #(DRIVE);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    guard = 0;
    do begin
      @(posedge hclk);
      guard++;
    end while (ahb_hreadyout !== 1'b1 && guard < 1000);
    if (guard >= 1000) begin
      fail($sformatf("AHB transfer at %h never completes", address));
    end
    error = ahb_hresp !== 1'b0;
    rdata = ahb_hrdata;
    #(DRIVE);
    ahb_hwdata = 0;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_transfer(1, address, data, unused, error);
    if (error) begin
      fail($sformatf("register write of %h to %h answered ERROR", data, address));
    end
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(0, address, 0, data, error);
    if (error || $isunknown(data)) begin
      fail($sformatf("register read of %h: error %0d, data %h", address, error, data));
    end
  endtask

  task automatic wait_bridge();
    logic [31:0] data;
    bit error;
    for (int attempt = 0; attempt < 50; attempt++) begin
      ahb_transfer(0, REG_CTRL, 0, data, error);
      if (!error) begin
        return;
      end
    end
    fail("the register port still answers ERROR long after reset");
  endtask

  task automatic wait_idle(string when);
    logic [31:0] status;
    for (int attempt = 0; attempt < 500; attempt++) begin
      reg_read(REG_STATUS, status);
      if (status[0] === 1'b1) begin
        return;
      end
    end
    fail($sformatf("STATUS.idle never rose (%s)", when));
  endtask

  task automatic expect_power(logic [31:0] expected, string when);
    logic [31:0] data;
    reg_read(REG_POWER, data);
    if (data[2:0] !== expected[2:0]) begin
      fail($sformatf("POWER reads %b %s, expected %b", data[2:0], when, expected[2:0]));
    end
  endtask

  //--------------------------------------------------------------------------
  // AXI4 write slave: always ready, OKAY for each burst once its address and last beat are in
  //--------------------------------------------------------------------------
  initial begin
    axi_awready = 1;
    axi_wready = 1;
    axi_bvalid = 0;
    axi_bresp = 2'b00;
    address_count = 0;
    last_count = 0;
    response_count = 0;
    forever begin
      @(posedge clk);
      if (rst_n !== 1'b1) begin
        address_count = 0;
        last_count = 0;
        response_count = 0;
      end else begin
        if (axi_awvalid === 1'b1) begin
          address_count++;
        end
        if (axi_wvalid === 1'b1 && axi_wlast === 1'b1) begin
          last_count++;
        end
        if (axi_bvalid && axi_bready === 1'b1) begin
          response_count++;
          bursts_answered++;
        end
      end
      #(DRIVE);
      axi_bvalid = address_count > response_count && last_count > response_count;
    end
  end

  //--------------------------------------------------------------------------
  // Engine traffic: each engine writes the first blocks of its first CTU and reads block 0 back.
  // Eight blocks fill the CTU's first group, so that the disable ahead of power-down leaves no
  // partial group to send.
  //--------------------------------------------------------------------------
  function automatic logic [191:0] block_data(int engine, int round);
    logic [191:0] data;
    for (int word = 0; word < 6; word++) begin
      data[32 * word +: 32] = {8'hB0 + 8'(round), 8'(engine), 8'(word), 8'h5A};
    end
    return data;
  endfunction

  task automatic engine_write(int engine, int round, int block);
    int guard;
    @(posedge clk);
    #(DRIVE);
    eng_wr_valid[engine] = 1;
    eng_wr_row[engine] = 7'(engine);
    eng_wr_ctu[engine] = 0;
    eng_wr_blk[engine] = 8'(block);
    eng_wr_data[engine] = block_data(engine, round) ^ 192'(block);
    guard = 0;
    do begin
      @(posedge clk);
      guard++;
    end while (eng_wr_ready[engine] !== 1'b1 && guard < 2000);
    if (guard >= 2000) begin
      fail($sformatf("engine %0d: write never accepted", engine));
    end
    #(DRIVE);
    eng_wr_valid[engine] = 0;
  endtask

  // Own-row read of block 0 from block (1, 0), which comes after it in z-scan order
  task automatic engine_read(int engine, int round);
    int guard;
    @(posedge clk);
    #(DRIVE);
    eng_rd_valid[engine] = 1;
    eng_rd_row[engine] = 7'(engine);
    eng_rd_ctu[engine] = 0;
    eng_rd_bx[engine] = 1;
    eng_rd_by[engine] = 0;
    eng_rd_bvx[engine] = -10'sd4;
    eng_rd_bvy[engine] = 0;
    guard = 0;
    do begin
      @(posedge clk);
      guard++;
    end while (eng_rd_ready[engine] !== 1'b1 && guard < 2000);
    if (guard >= 2000) begin
      fail($sformatf("engine %0d: read never accepted", engine));
      return;
    end
    #(DRIVE);
    eng_rd_valid[engine] = 0;
    guard = 0;
    do begin
      @(posedge clk);
      guard++;
    end while (eng_rsp_valid[engine] !== 1'b1 && guard < 20);
    if (guard >= 20) begin
      fail($sformatf("engine %0d: no response within 20 cycles of acceptance", engine));
    end else if (eng_rsp_err[engine] !== 1'b0 || eng_rsp_data[engine] !== block_data(engine, round)) begin
      fail($sformatf("engine %0d: response err %b data %h, expected %h", engine, eng_rsp_err[engine],
                     eng_rsp_data[engine], block_data(engine, round)));
    end else begin
      reads_checked++;
    end
  endtask

  task automatic engine_traffic(int engine, int round);
    for (int block = 0; block < blocks; block++) begin
      engine_write(engine, round, block);
    end
    engine_read(engine, round);
  endtask

  task automatic traffic(int round);
    $display("%0.1f ns: traffic round %0d, %0d blocks an engine", $realtime, round, blocks);
    fork
      engine_traffic(0, round);
      engine_traffic(1, round);
      engine_traffic(2, round);
      engine_traffic(3, round);
    join
  endtask

  // Requests presented while the partitions are off must find every port closed
  task automatic knock_while_off(int cycles);
    eng_wr_valid = '1;
    eng_rd_valid = '1;
    repeat (cycles) begin
      @(posedge clk);
      if (eng_wr_ready !== 4'b0000 || eng_rd_ready !== 4'b0000) begin
        fail($sformatf("engine port ready while the partitions are off: wr %b rd %b", eng_wr_ready, eng_rd_ready));
      end
    end
    #(DRIVE);
    eng_wr_valid = '0;
    eng_rd_valid = '0;
  endtask

  //--------------------------------------------------------------------------
  // Sequences of the interface's power section
  //--------------------------------------------------------------------------
  // Faults for the seen-to-fail runs: no_clamp leaves out power-down step 3, and
  // no_clamp_no_restart leaves out steps 3 and 4.
  task automatic power_down();
    $display("%0.1f ns: power-down%s", $realtime, fault == "none" ? "" : {" with the fault ", fault});
    reg_write(REG_CTRL, 32'h0);
    wait_idle("before power-down");
    if (fault == "no_clamp") begin
      reg_write(REG_POWER, 32'h6);
      reg_write(REG_POWER, 32'h2);
    end else if (fault == "no_clamp_no_restart") begin
      reg_write(REG_POWER, 32'h0);
    end else begin
      reg_write(REG_POWER, 32'h5);
      reg_write(REG_POWER, 32'h7);
      reg_write(REG_POWER, 32'h3);
    end
    repeat (4) @(posedge clk);
    drop_rail();
    check_forced();
  endtask

  task automatic power_up();
    $display("%0.1f ns: power-up", $realtime);
    raise_rail();
    reg_write(REG_POWER, 32'h7);
    repeat (12) @(posedge clk);
    reg_write(REG_POWER, 32'h5);
    reg_write(REG_POWER, 32'h4);
    reg_write(REG_CTRL, 32'h3);
  endtask

  task automatic while_off();
    logic [31:0] data;
    expect_power(fault == "no_clamp" ? 32'h2 : (fault == "no_clamp_no_restart" ? 32'h0 : 32'h3), "while off");
    knock_while_off(off_cycles / 2);
    reg_read(REG_STATUS, data);
    for (int engine = 0; engine < 4; engine++) begin
      reg_read(REG_PROGRESS0 + 12'(4 * engine), data);
    end
    repeat (off_cycles / 2) @(posedge clk);
  endtask

  initial begin
    off_mask = 4'hF;
    off_cycles = 400;
    blocks = 8;
    void'($value$plusargs("blocks=%d", blocks));
    void'($value$plusargs("off_mask=%h", off_mask));
    void'($value$plusargs("off_cycles=%d", off_cycles));
    fault = "none";
    void'($value$plusargs("fault=%s", fault));
    if (fault != "none" && fault != "no_clamp" && fault != "no_clamp_no_restart") begin
      $fatal(1, "unknown fault %s", fault);
    end
    errors = 0;
    checks = 0;
    output_errors = 0;
    flop_errors = 0;
    bursts_answered = 0;
    reads_checked = 0;
    checking = 0;
    rail_off = 0;
    settled = '0;
    settled_at_drop = '0;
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
    ahb_idle();
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;

    // Both resets at their minimum lengths, both clocks running
    rst_n = 0;
    hresetn = 0;
    fork
      begin
        repeat (16) @(posedge clk);
        @(negedge clk);
        rst_n = 1;
      end
      begin
        repeat (8) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1;
      end
    join
    checking = 1;
    $display("%0.1f ns: resets released, checking %0d control outputs, the data outputs and %0d always-on flops",
             $realtime, CONTROL_OUTPUTS, FLOPS);

    // Power-up from step 3, since POWER resets to 111, and one round of traffic
    wait_bridge();
    reg_write(REG_PIC_SIZE, {6'd0, 10'd32, 6'd0, 10'd8});
    reg_write(REG_FRAME_BASE_LO, 32'h0010_0000);
    reg_write(REG_FRAME_BASE_HI, 32'h0);
    expect_power(32'h7, "after reset");
    repeat (12) @(posedge clk);
    reg_write(REG_POWER, 32'h5);
    reg_write(REG_POWER, 32'h4);
    reg_write(REG_CTRL, 32'h3);
    traffic(0);

    power_down();
    while_off();
    power_up();
    expect_power(32'h4, "after power-up");
    traffic(1);
    reg_write(REG_CTRL, 32'h0);
    wait_idle("at the end");
    repeat (20) @(posedge clk);
    checking = 0;

    $display("%0d checks, %0d reads answered with their data, %0d AXI bursts answered", checks, reads_checked,
             bursts_answered);
    report_unsettled();
    if (reads_checked != 8) begin
      fail($sformatf("%0d of 8 reads answered with their data", reads_checked));
    end
    if (errors == 0) begin
      $display("POWER PASS partitions %b off for %0d cycles, no unknown output and no always-on flop turned unknown",
               off_mask, off_cycles);
    end else begin
      $display("POWER FAIL %0d errors (%0d checks with an unknown output, %0d with a flop turned unknown)",
               errors, output_errors, flop_errors);
    end
    $finish;
  end

endmodule
