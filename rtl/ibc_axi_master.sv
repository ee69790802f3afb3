// AXI4 write master of the outbound buffer
//
// The master picks one burst a cycle from the packers' offers, those with their last beat in a
// register first, and reads the burst's length and position from its packer a cycle later. The
// address then goes through a CTU index stage to the AW register, and the beats go one a cycle
// through a landing stage into the W register, stored beats from the SRAM and the last one from the
// packer's register. There is no skid buffer: a beat that lands while W is stalled is dropped and
// read again.

module ibc_axi_master (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [9:0]         width8,
  input  logic [39:12]       frame_base,

  input  logic [3:0]         candidate_valid,
  input  logic [3:0]         candidate_fresh,
  input  logic [3:0]         candidate_chroma,
  input  logic [3:0][2:0]    candidate_slot,
  output logic [3:0]         candidate_select,

  output logic [2:0]         describe_slot,
  output logic               describe_chroma,
  input  logic [3:0][6:0]    describe_row,
  input  logic [3:0][6:0]    describe_ctu,
  input  logic [3:0][4:0]    describe_group,
  input  logic [3:0][2:0]    describe_beats,
  input  logic [3:0][3:0]    describe_strobe,

  input  logic [3:0][255:0]  last_luma_data,
  input  logic [3:0][255:0]  last_chroma_data,
  output logic [3:0]         last_luma_release,
  output logic [3:0]         last_chroma_release,

  output logic [3:0]         finish_valid,
  output logic [2:0]         finish_slot,
  output logic               finish_chroma,

  output logic               read_request,
  output logic [7:0]         read_address,
  input  logic               read_grant,
  input  logic [255:0]       read_data,

  output logic               axi_awvalid,
  input  logic               axi_awready,
  output logic [39:0]        axi_awaddr,
  output logic [7:0]         axi_awlen,
  output logic               axi_wvalid,
  input  logic               axi_wready,
  output logic [255:0]       axi_wdata,
  output logic [31:0]        axi_wstrb,
  output logic               axi_wlast,
  input  logic               axi_bvalid,
  output logic               axi_bready,
  input  logic [1:0]         axi_bresp,

  output logic               axi_error_set,
  output logic               idle
);

  // Handshake outputs
  // They fall with the synchronized reset, not a cycle later, so no transfer completes in reset.
  logic awvalid_q;
  logic wvalid_q;
  logic bready_q;

  assign axi_awvalid = awvalid_q && rst_n;
  assign axi_wvalid = wvalid_q && rst_n;
  assign axi_bready = bready_q && rst_n;

  localparam logic [9:0] OUTSTANDING_LIMIT = 10'd1000;

  // Chosen burst
  logic       choice_valid;
  logic [1:0] choice_engine;
  logic       choice_fresh;
  logic       choice_chroma;
  logic [2:0] choice_slot;

  // Chosen burst with its length and position, taken by the data side and the address side
  logic       pending_valid;
  logic       pending_data_taken;
  logic       pending_address_taken;
  logic [1:0] pending_engine;
  logic       pending_fresh;
  logic       pending_chroma;
  logic [2:0] pending_slot;
  logic [6:0] pending_row;
  logic [6:0] pending_ctu;
  logic [4:0] pending_group;
  logic [2:0] pending_beats;
  logic [3:0] pending_strobe;

  // Burst whose beats are being sent
  logic       burst_valid;
  logic [1:0] burst_engine;
  logic       burst_fresh;
  logic       burst_chroma;
  logic [2:0] burst_slot;
  logic [2:0] burst_beats;
  logic [3:0] burst_strobe;
  logic [2:0] burst_next;

  // Beat landing in the W register this cycle
  logic       land_valid;
  logic [2:0] land_index;
  logic       land_last;
  logic       land_register;

  // Address side
  logic        index_valid;
  logic [13:0] index_ctu;
  logic [12:0] index_offset;
  logic [2:0]  index_beats;
  logic [9:0]  outstanding;
  logic [1:0]  turn;

  // Burst choice: fresh first, round robin among engines
  logic       pick_valid;
  logic [1:0] pick_engine;

  always_comb begin
    pick_valid = 1'b0;
    pick_engine = '0;
    for (int k = 3; k >= 0; k--) begin
      logic [1:0] e;
      e = turn + 2'(k);
      if (candidate_valid[e]) begin
        pick_valid = 1'b1;
        pick_engine = e;
      end
    end
    for (int k = 3; k >= 0; k--) begin
      logic [1:0] e;
      e = turn + 2'(k);
      if (candidate_valid[e] && candidate_fresh[e]) begin
        pick_engine = e;
      end
    end
  end

  logic data_take;
  logic address_take;
  logic pending_free;
  logic choice_free;
  logic choose;

  assign pending_free = !pending_valid
    || ((pending_data_taken || data_take) && (pending_address_taken || address_take));
  assign choice_free = !choice_valid || pending_free;
  assign choose = pick_valid && choice_free && outstanding < OUTSTANDING_LIMIT;

  always_comb begin
    candidate_select = '0;
    if (choose) begin
      candidate_select[pick_engine] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
      turn <= '0;
    end else begin
      if (choose) begin
        choice_valid <= 1'b1;
        turn <= pick_engine + 2'd1;
      end else if (choice_free) begin
        choice_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (choose) begin
      choice_engine <= pick_engine;
      choice_fresh <= candidate_fresh[pick_engine];
      choice_chroma <= candidate_chroma[pick_engine];
      choice_slot <= candidate_slot[pick_engine];
    end
  end

  // The chosen burst's packer describes it in the next cycle
  assign describe_slot = choice_slot;
  assign describe_chroma = choice_chroma;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_data_taken <= 1'b0;
      pending_address_taken <= 1'b0;
    end else if (pending_free) begin
      pending_valid <= choice_valid;
      pending_data_taken <= 1'b0;
      pending_address_taken <= 1'b0;
    end else begin
      pending_data_taken <= pending_data_taken || data_take;
      pending_address_taken <= pending_address_taken || address_take;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_free && choice_valid) begin
      pending_engine <= choice_engine;
      pending_fresh <= choice_fresh;
      pending_chroma <= choice_chroma;
      pending_slot <= choice_slot;
      pending_row <= describe_row[choice_engine];
      pending_ctu <= describe_ctu[choice_engine];
      pending_group <= describe_group[choice_engine];
      pending_beats <= describe_beats[choice_engine];
      pending_strobe <= describe_strobe[choice_engine];
    end
  end

  // Beat issue
  // The next burst may start while the last beat of the current one lands; if that beat is dropped,
  // the first beat of the next one is dropped with it. So the issue never waits for wready, which
  // comes late in the cycle and would otherwise reach the SRAM pins.
  logic       room;
  logic       land_ok;
  logic       land_drop;
  logic       burst_done;
  logic       burst_more;
  logic       next_open;
  logic       next_start;
  logic       stalled;
  logic       want_issue;
  logic       issue;
  logic       issue_next;
  logic [1:0] issue_engine;
  logic       issue_chroma;
  logic [2:0] issue_slot;
  logic [2:0] issue_index;
  logic       issue_last;
  logic       issue_register;

  assign room = !wvalid_q || axi_wready;
  assign land_ok = land_valid && room;
  assign land_drop = land_valid && !room;
  assign burst_done = land_ok && land_last;
  assign burst_more = burst_valid && burst_next != burst_beats;
  assign next_open = pending_valid && !pending_data_taken && (!burst_valid || (land_valid && land_last && !burst_more));
  assign next_start = pending_valid && !pending_data_taken && (!burst_valid || burst_done);
  assign data_take = next_start;

  assign issue_next = !burst_more;
  assign issue_engine = issue_next ? pending_engine : burst_engine;
  assign issue_chroma = issue_next ? pending_chroma : burst_chroma;
  assign issue_slot = issue_next ? pending_slot : burst_slot;
  assign issue_index = issue_next ? 3'd0 : burst_next;
  assign issue_last = issue_index == (issue_next ? pending_beats : burst_beats) - 3'd1;
  assign issue_register = (issue_next ? pending_fresh : burst_fresh) && issue_last;

  // After a stalled cycle no SRAM read is started until W moves, so a long stall costs no reads.
  assign want_issue = (burst_more || next_open) && !(wvalid_q && stalled);
  assign read_request = want_issue && !issue_register;
  assign read_address = {issue_engine, issue_slot, issue_chroma, issue_index[1:0]};
  assign issue = want_issue && (issue_register || read_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_valid <= 1'b0;
      land_valid <= 1'b0;
      stalled <= 1'b0;
    end else begin
      if (next_start) begin
        burst_valid <= 1'b1;
      end else if (burst_done) begin
        burst_valid <= 1'b0;
      end
      land_valid <= issue && !land_drop;
      stalled <= wvalid_q && !axi_wready;
    end
  end

  always_ff @(posedge clk) begin
    if (next_start) begin
      burst_engine <= pending_engine;
      burst_fresh <= pending_fresh;
      burst_chroma <= pending_chroma;
      burst_slot <= pending_slot;
      burst_beats <= pending_beats;
      burst_strobe <= pending_strobe;
    end
    if (land_drop) begin
      burst_next <= land_index;
    end else if (next_start) begin
      burst_next <= issue ? 3'd1 : 3'd0;
    end else if (issue) begin
      burst_next <= burst_next + 3'd1;
    end
    land_index <= issue_index;
    land_last <= issue_last;
    land_register <= issue_register;
  end

  // Landing
  logic [255:0] land_data;

  assign land_data = !land_register ? read_data
    : burst_chroma ? last_chroma_data[burst_engine] : last_luma_data[burst_engine];

  always_comb begin
    last_luma_release = '0;
    last_chroma_release = '0;
    finish_valid = '0;
    if (land_ok && land_register) begin
      if (burst_chroma) begin
        last_chroma_release[burst_engine] = 1'b1;
      end else begin
        last_luma_release[burst_engine] = 1'b1;
      end
    end
    if (burst_done) begin
      finish_valid[burst_engine] = 1'b1;
    end
  end

  assign finish_slot = burst_slot;
  assign finish_chroma = burst_chroma;

  // W register
  logic [3:0] strobe_quarters;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wvalid_q <= 1'b0;
    end else if (land_ok) begin
      wvalid_q <= 1'b1;
    end else if (axi_wready) begin
      wvalid_q <= 1'b0;
    end
  end

  // The payload registers are reset so that no output is unknown after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_wdata <= '0;
      axi_wlast <= 1'b0;
      strobe_quarters <= '0;
    end else if (land_ok) begin
      axi_wdata <= land_data;
      axi_wlast <= land_last;
      strobe_quarters <= land_last ? burst_strobe : 4'b1111;
    end
  end

  assign axi_wstrb = {{8{strobe_quarters[3]}}, {8{strobe_quarters[2]}}, {8{strobe_quarters[1]}}, {8{strobe_quarters[0]}}};

  // Address side: chosen burst, then CTU index, then address
  logic       address_load;
  logic [6:0] ctu_columns;

  always_ff @(posedge clk) begin
    ctu_columns <= 7'((width8 + 10'd7) >> 3);
  end

  assign address_load = index_valid && (!awvalid_q || axi_awready);
  assign address_take = pending_valid && !pending_address_taken && (!index_valid || address_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_valid <= 1'b0;
      awvalid_q <= 1'b0;
    end else begin
      if (address_take) begin
        index_valid <= 1'b1;
      end else if (address_load) begin
        index_valid <= 1'b0;
      end
      if (address_load) begin
        awvalid_q <= 1'b1;
      end else if (axi_awready) begin
        awvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (address_take) begin
      index_ctu <= 14'(pending_row) * 14'(ctu_columns) + 14'(pending_ctu);
      index_beats <= pending_beats;
      if (pending_chroma) begin
        index_offset <= {1'b1, 1'b0, pending_group, 6'd0};
      end else begin
        index_offset <= {1'b0, pending_group, 7'd0};
      end
    end
  end

  // CTU at base + number * 6144, where 6144 = 3 * 2048
  logic [28:0] address_upper;
  assign address_upper = {frame_base, 1'b0} + 29'(index_ctu) + 29'({index_ctu, 1'b0}) + 29'(index_offset[12:11]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awaddr <= '0;
      axi_awlen <= '0;
    end else if (address_load) begin
      axi_awaddr <= {address_upper, index_offset[10:0]};
      axi_awlen <= 8'(index_beats - 3'd1);
    end
  end

  // Write responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bready_q <= 1'b0;
      axi_error_set <= 1'b0;
      outstanding <= '0;
    end else begin
      bready_q <= 1'b1;
      axi_error_set <= axi_bvalid && bready_q && axi_bresp != 2'b00;
      outstanding <= outstanding + 10'(awvalid_q && axi_awready) - 10'(axi_bvalid && bready_q);
    end
  end

  assign idle = !pending_valid && !burst_valid && !land_valid && !wvalid_q
    && !index_valid && !awvalid_q && outstanding == 10'd0;

  // No burst crosses a 4 KiB boundary
  always_ff @(posedge clk) begin
    if (rst_n && awvalid_q && axi_awready) begin
      assert (14'(axi_awaddr[11:0]) + (14'(axi_awlen) + 14'd1) * 14'd32 <= 14'd4096)
        else $error("AXI burst at %h, length %0d crosses a 4 KiB boundary", axi_awaddr, axi_awlen);
    end
  end

endmodule
