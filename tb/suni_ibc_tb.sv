`timescale 1ns/1ps

// Self-checking top-level testbench of suni_ibc

module suni_ibc_tb;
  import ibc_tb_pkg::*;

  // Register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_PIC_SIZE = 12'h004;
  localparam logic [11:0] REG_FRAME_BASE_LO = 12'h008;
  localparam logic [11:0] REG_FRAME_BASE_HI = 12'h00C;
  localparam logic [11:0] REG_POWER = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_PROGRESS = 12'h020;

  // Read outcomes
  localparam int EXPECT_ERROR = 0;
  localparam int EXPECT_DATA = 1;
  localparam int EXPECT_EITHER = 2;
  localparam int EXPECT_ANY = 3;

  // Check margins in clk cycles
  // A write accepted this long ago has reached the SRAMs, so a read of it must not wait.
  localparam int COMMIT_MARGIN = 64;
  localparam int READ_HANG = 400;
  // STATUS.idle must rise this soon after the recovery from a POWER change
  localparam int IDLE_LIMIT = 4000;
  localparam int WRITE_FLOW_LIMIT = 48;
  // Reads of a CTU accepted up to EVICT_OLD_DATA cycles after the opening write that evicts it return the
  // old CTU, and from EVICT_OLD_DATA + 1 on they get rsp_err (suni-ibc interface, section Where requests meet).
  localparam int EVICT_OLD_DATA = 4;
  // Copy latency in the full-rate workload: cycles from the acceptance of a group's last block to the
  // handshake of the last beat of its luma or chroma burst (suni-ibc specification, section Outbound buffer
  // and AXI bursts)
  localparam int COPY_LUMA_LIMIT = 32;
  localparam int COPY_CHROMA_LIMIT = 16;
  // Racing reads go on for this many cycles after the opening write
  localparam int RACE_AFTER = 6;
  // A timed race gives up its reserved read ports after this many cycles of a held opening write
  localparam int RACE_RESERVE = 16;

  // Kinds of an accepted write, for the spacing to the next one
  localparam int WRITE_GOOD = 0;
  localparam int WRITE_DISCARDED = 1;
  localparam int WRITE_LAST = 2;
  localparam int WRITE_AFTER_LAST = 3;

  // Kinds of a timed race read
  localparam int RACE_NONE = 0;
  localparam int RACE_OWN = 1;
  localparam int RACE_BELOW = 2;

  // Clocks and resets
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  real  clk_period;
  real  hclk_period;
  real  hclk_phase;
  real  drive_delay;

  // Scan inputs rest
  logic        scan_en;
  logic        test_mode;
  logic [25:0] scan_in;
  logic [25:0] scan_out;

  // Engine ports
  logic         eng_wr_valid [4];
  logic         eng_wr_ready [4];
  logic [6:0]   eng_wr_row [4];
  logic [6:0]   eng_wr_ctu [4];
  logic [7:0]   eng_wr_blk [4];
  logic [191:0] eng_wr_data [4];
  logic         eng_rd_valid [4];
  logic         eng_rd_ready [4];
  logic [6:0]   eng_rd_row [4];
  logic [6:0]   eng_rd_ctu [4];
  logic [3:0]   eng_rd_bx [4];
  logic [3:0]   eng_rd_by [4];
  logic [9:0]   eng_rd_bvx [4];
  logic [7:0]   eng_rd_bvy [4];
  logic         eng_rsp_valid [4];
  logic         eng_rsp_err [4];
  logic [191:0] eng_rsp_data [4];

  // AXI4 write master
  logic         axi_awvalid;
  logic         axi_awready;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;

  // AHB-Lite slave
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic         ahb_hready;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // Read data holds from a read's completion until the next read
  logic [31:0] held_read_data;
  bit          held_read_valid;

  always @(posedge hclk) begin
    if (held_read_valid && ahb_hrdata !== held_read_data) begin
      fail($sformatf("AHB read data changed from %h to %h before the next read", held_read_data, ahb_hrdata));
      held_read_valid = 0;
    end
  end

  suni_ibc dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .eng0_wr_valid   (eng_wr_valid[0]),
    .eng0_wr_ready   (eng_wr_ready[0]),
    .eng0_wr_row     (eng_wr_row[0]),
    .eng0_wr_ctu     (eng_wr_ctu[0]),
    .eng0_wr_blk     (eng_wr_blk[0]),
    .eng0_wr_data    (eng_wr_data[0]),
    .eng0_rd_valid   (eng_rd_valid[0]),
    .eng0_rd_ready   (eng_rd_ready[0]),
    .eng0_rd_row     (eng_rd_row[0]),
    .eng0_rd_ctu     (eng_rd_ctu[0]),
    .eng0_rd_bx      (eng_rd_bx[0]),
    .eng0_rd_by      (eng_rd_by[0]),
    .eng0_rd_bvx     (eng_rd_bvx[0]),
    .eng0_rd_bvy     (eng_rd_bvy[0]),
    .eng0_rsp_valid  (eng_rsp_valid[0]),
    .eng0_rsp_err    (eng_rsp_err[0]),
    .eng0_rsp_data   (eng_rsp_data[0]),
    .eng1_wr_valid   (eng_wr_valid[1]),
    .eng1_wr_ready   (eng_wr_ready[1]),
    .eng1_wr_row     (eng_wr_row[1]),
    .eng1_wr_ctu     (eng_wr_ctu[1]),
    .eng1_wr_blk     (eng_wr_blk[1]),
    .eng1_wr_data    (eng_wr_data[1]),
    .eng1_rd_valid   (eng_rd_valid[1]),
    .eng1_rd_ready   (eng_rd_ready[1]),
    .eng1_rd_row     (eng_rd_row[1]),
    .eng1_rd_ctu     (eng_rd_ctu[1]),
    .eng1_rd_bx      (eng_rd_bx[1]),
    .eng1_rd_by      (eng_rd_by[1]),
    .eng1_rd_bvx     (eng_rd_bvx[1]),
    .eng1_rd_bvy     (eng_rd_bvy[1]),
    .eng1_rsp_valid  (eng_rsp_valid[1]),
    .eng1_rsp_err    (eng_rsp_err[1]),
    .eng1_rsp_data   (eng_rsp_data[1]),
    .eng2_wr_valid   (eng_wr_valid[2]),
    .eng2_wr_ready   (eng_wr_ready[2]),
    .eng2_wr_row     (eng_wr_row[2]),
    .eng2_wr_ctu     (eng_wr_ctu[2]),
    .eng2_wr_blk     (eng_wr_blk[2]),
    .eng2_wr_data    (eng_wr_data[2]),
    .eng2_rd_valid   (eng_rd_valid[2]),
    .eng2_rd_ready   (eng_rd_ready[2]),
    .eng2_rd_row     (eng_rd_row[2]),
    .eng2_rd_ctu     (eng_rd_ctu[2]),
    .eng2_rd_bx      (eng_rd_bx[2]),
    .eng2_rd_by      (eng_rd_by[2]),
    .eng2_rd_bvx     (eng_rd_bvx[2]),
    .eng2_rd_bvy     (eng_rd_bvy[2]),
    .eng2_rsp_valid  (eng_rsp_valid[2]),
    .eng2_rsp_err    (eng_rsp_err[2]),
    .eng2_rsp_data   (eng_rsp_data[2]),
    .eng3_wr_valid   (eng_wr_valid[3]),
    .eng3_wr_ready   (eng_wr_ready[3]),
    .eng3_wr_row     (eng_wr_row[3]),
    .eng3_wr_ctu     (eng_wr_ctu[3]),
    .eng3_wr_blk     (eng_wr_blk[3]),
    .eng3_wr_data    (eng_wr_data[3]),
    .eng3_rd_valid   (eng_rd_valid[3]),
    .eng3_rd_ready   (eng_rd_ready[3]),
    .eng3_rd_row     (eng_rd_row[3]),
    .eng3_rd_ctu     (eng_rd_ctu[3]),
    .eng3_rd_bx      (eng_rd_bx[3]),
    .eng3_rd_by      (eng_rd_by[3]),
    .eng3_rd_bvx     (eng_rd_bvx[3]),
    .eng3_rd_bvy     (eng_rd_bvy[3]),
    .eng3_rsp_valid  (eng_rsp_valid[3]),
    .eng3_rsp_err    (eng_rsp_err[3]),
    .eng3_rsp_data   (eng_rsp_data[3]),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hready      (ahb_hready),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Test knobs
  string test_name;
  string names [$];
  int    seed;
  bit    verbose;
  int    write_gap_low [4];
  int    write_gap_high [4];
  int    race_percent;
  int    read_gap_low;
  int    read_gap_high;
  int    illegal_write_percent;
  int    mix_own_done;
  int    mix_above_done;
  int    mix_own_near;
  int    mix_above_near;
  int    mix_edge;
  int    lead_percent;
  int    lag_percent;
  bit    strict_write_flow;
  bit    reads_never_wait;
  bit    measure_intervals;
  bit    engines_run;
  bit    reads_run;
  bit    drop_requests;
  bit    responses_may_fail;
  bit    responses_undefined;
  bit    writes_run;
  logic [3:0] read_engines;
  bit    reads_illegal;
  bit    check_last_spacing;
  bit    race_steer;
  bit    wavefront_free;
  int    after_last_left [4];
  logic [3:0] write_engines;
  longint cut_off_from;
  int    reads_cut_off;

  // State of the ports as the test sets it
  bit     checking;
  bit     ports_open;
  longint open_since;
  bit     ports_closed;
  bit     core_reset_sure;
  bit     core_reset_near;
  int     reset_low_cycles;
  int     reset_high_cycles;
  int     frame_epoch;
  longint watchdog_limit;
  longint last_activity;

  // AXI slave controls
  logic stall_address;
  logic stall_data;
  int   stall_percent;
  int   address_stall_percent;
  logic error_response;
  logic partial_allowed;
  int   bursts_done;
  int   bursts_open;
  int   beats_done;
  int   error_responses;
  int   partial_beats;
  int   bursts_ahead;
  int   bursts_ahead_moved;

  suni_ibc_tb_axi u_axi (
    .clk             (clk),
    .rst_n           (rst_n),
    .core_reset_sure (core_reset_sure),
    .core_reset_near (core_reset_near),
    .checking        (checking),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .stall_address   (stall_address),
    .stall_data      (stall_data),
    .stall_percent   (stall_percent),
    .address_stall_percent (address_stall_percent),
    .error_response  (error_response),
    .partial_allowed (partial_allowed),
    .bursts_done     (bursts_done),
    .bursts_open     (bursts_open),
    .beats_done      (beats_done),
    .error_responses (error_responses),
    .partial_beats   (partial_beats),
    .bursts_ahead    (bursts_ahead),
    .bursts_ahead_moved (bursts_ahead_moved)
  );

  // Frame model shared by the engines
  int     row_ctus_done [MAX_CTU_ROWS];
  longint row_finish_cycle [MAX_CTU_ROWS];
  longint ctu_open_cycle [MAX_CTUS];
  longint ctu_evict_cycle [MAX_CTUS];
  int     window_ctus [4][4];
  int     window_count [4];

  // Last eviction of each partition, for the reads that race it
  int     evicted_ctu [4];
  longint evicted_at [4];

  // Write side of each engine
  int     write_row [4];
  int     write_ctu [4];
  int     write_z [4];
  bit     write_finished [4];
  bit     write_pending [4];
  int     write_epoch [4];
  longint write_offered [4];
  longint write_next [4];
  longint write_last_accept [4];
  bit     write_error_expected [4];
  bit     write_flow_reported [4];
  int     last_row [4];
  int     last_ctu [4];
  int     last_z [4];
  bit     has_written [4];
  longint first_write [4];
  int     legal_writes [4];
  int     frame_writes [4];
  int     illegal_writes [4];

  // Read side of each engine
  typedef struct {
    bit legal;
    int x;
    int y;
    int ref_row;
    int left_ctu;
    int right_ctu;
    int bottom_right;
    int left_index;
  } read_class_t;

  typedef struct {
    longint accepted;
    int     outcome;
    int     x;
    int     y;
    int     frame;
    bit     above;
    int     race;
    longint race_offset;
  } response_t;

  bit          read_pending [4];
  int          read_epoch [4];
  longint      read_offered [4];
  longint      read_next [4];
  longint      read_last_accept [4];
  bit          read_strict [4];
  bit          read_hang_reported [4];
  bit          read_unopened [4];
  read_class_t read_class [4];
  response_t   responses [4][$];

  // Timed race reads, one plan per reading engine: the cycle the read is presented (-1 for none) and the read
  longint      race_at [4];
  int          race_kind [4];
  int          race_row [4];
  int          race_ctu [4];
  int          race_z [4];
  int          race_x [4];
  int          race_y [4];
  int          read_race [4];
  longint      read_hold_until [4];
  bit          race_planned [4];

  // Wrong writes offered ahead of an evicting opening write to move its handshake to the phase wanted
  int          steer_target [4];
  int          steer_writes [4];
  bit          write_steering [4];

  // Partition phase as the responses show it: a cycle of phase 1, -1 until the first response after reset
  longint      phase_origin;

  // Write spacing and the pattern of wr_ready
  int          write_last_kind [4];
  int          write_last_epoch [4];
  longint      last_block_cycle [4];
  logic [1:0]  ready_history [4];
  bit          ready_reported [4];

  // Writes at a set cycle, and a cap on each engine's writes of the frame (-1 for none)
  int          write_budget;
  longint      timed_write_at [4];
  bit          timed_write_on [4];
  longint      timed_write_accepted [4];

  // Statistics
  bit     window_manual;
  bit     in_window;
  longint window_start;
  longint window_end;
  longint write_interval_sum [4];
  int     write_interval_count [4];
  longint read_interval_sum [4];
  int     read_interval_count [4];
  int     read_latency_max;
  int     reads_accepted;
  int     reads_waited;
  int     reads_data;
  int     reads_error;
  int     reads_evicted;
  int     reads_racing;
  int     own_races;
  int     above_races;
  int     race_last_old [3];
  int     race_worst_old [3];
  int     race_first_error [3];
  int     races_missed;
  int     discards_then_early;
  int     discard_gap_min;
  int     reads_unopened;
  int     last_row_reads;
  int     hold_cycles;
  int     writes_back_to_back;
  int     writes_spaced;
  int     write_spacing_min;
  int     rsp_zero_errors [4];
  bit     record_bursts;
  longint burst_accepts [4][$];
  // Copy latency: the last block and plane of each burst in address order, and the cycles of last beats
  // whose address has not been taken yet
  bit     measure_copies;
  int     copy_block [$];
  bit     copy_chroma [$];
  longint copy_end [$];
  int     copy_latency_max [2];
  int     copies_measured [2];
  int     copy_addresses;
  bit     copy_reported [2];
  longint now;

  // Clocks
  initial begin
    clk = 0;
    hclk = 0;
    rst_n = 0;
    hresetn = 0;
    clk_period = 1.0;
    void'($value$plusargs("period_ns=%f", clk_period));
    hclk_period = 2.5 * clk_period;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    hclk_phase = clk_period * (0.05 + 0.9 * real'(draw() % 1000) / 1000.0);
    drive_delay = clk_period * 0.1;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(hclk_phase);
        forever #(hclk_period / 2.0) hclk = ~hclk;
      end
    join_none
  end

  //--------------------------------------------------------------------------
  // Read legality as the specification defines it
  //--------------------------------------------------------------------------
  function automatic read_class_t classify(int engine, int row, int ctu, int bx, int by, int bvx, int bvy);
    read_class_t result;
    int bottom_x;
    int bottom_y;
    int z;
    result.legal = 0;
    result.x = 64 * ctu + 4 * bx + bvx;
    result.y = 64 * row + 4 * by + bvy;
    result.ref_row = result.y >>> 6;
    result.left_ctu = result.x >>> 6;
    result.right_ctu = (result.x + 3) >>> 6;
    result.bottom_right = -1;
    result.left_index = -1;
    if (row % 4 != engine || row >= ctu_rows || ctu >= ctu_columns) begin
      return result;
    end
    if (result.x < 0 || result.y < 0 || result.x + 3 >= width_px || result.y + 3 >= height_px) begin
      return result;
    end
    if ((result.y >> 6) != ((result.y + 3) >> 6)) begin
      return result;
    end
    bottom_x = ((result.x + 3) >> 2) % 16;
    bottom_y = ((result.y + 3) >> 2) % 16;
    z = z_of(bottom_x, bottom_y);
    if (result.ref_row == row) begin
      if (result.left_ctu < ctu - 3 || result.right_ctu > ctu) begin
        return result;
      end
      if (result.right_ctu == ctu && z >= z_of(bx, by)) begin
        return result;
      end
    end else if (result.ref_row == row - 1) begin
      if (result.left_ctu < ctu || result.right_ctu > ctu + 1) begin
        return result;
      end
    end else begin
      return result;
    end
    result.legal = 1;
    result.bottom_right = block_index(result.ref_row, result.right_ctu, z);
    result.left_index = result.ref_row * ctu_columns + result.left_ctu;
    return result;
  endfunction

  //--------------------------------------------------------------------------
  // Engine write order and the wavefront rule
  //--------------------------------------------------------------------------
  // Next block in an engine's write order, past blocks outside the picture
  function automatic void step_position(inout int row, inout int ctu, inout int z);
    do begin
      z++;
      if (z == 256) begin
        z = 0;
        ctu++;
        if (ctu == ctu_columns) begin
          ctu = 0;
          row += 4;
        end
      end
    end while (row < ctu_rows && !block_in_picture(row, ctu, z));
  endfunction

  task automatic advance_write(int engine);
    int row;
    int ctu;
    int z;
    row = write_row[engine];
    ctu = write_ctu[engine];
    z = write_z[engine];
    step_position(row, ctu, z);
    write_row[engine] = row;
    write_ctu[engine] = ctu;
    write_z[engine] = z;
    write_finished[engine] = row >= ctu_rows;
  endtask

  function automatic bit wavefront_allows(int row, int ctu);
    int needed;
    if (row == 0) begin
      return 1;
    end
    needed = (ctu + 2 < ctu_columns) ? ctu + 2 : ctu_columns;
    return row_ctus_done[row - 1] >= needed;
  endfunction

  // Cycle at which the row below started the CTU after the oldest one in the window, -1 if not yet
  function automatic longint hold_release(int engine, output bit held);
    int oldest;
    int row;
    int ctu;
    held = 0;
    if (window_count[engine] < 4) begin
      return 0;
    end
    oldest = window_ctus[engine][0];
    row = oldest / ctu_columns;
    ctu = oldest % ctu_columns;
    if (row % 4 == 3 || row == ctu_rows - 1) begin
      return 0;
    end
    held = 1;
    if (ctu + 1 < ctu_columns) begin
      return ctu_open_cycle[(row + 1) * ctu_columns + ctu + 1];
    end
    return row_finish_cycle[row + 1];
  endfunction

  task automatic new_frame_model();
    frame_id++;
    frame_epoch++;
    clear_frame();
    for (int i = 0; i < MAX_CTU_ROWS; i++) begin
      row_ctus_done[i] = 0;
      row_finish_cycle[i] = -1;
    end
    for (int i = 0; i < MAX_CTUS; i++) begin
      ctu_open_cycle[i] = -1;
      ctu_evict_cycle[i] = -1;
    end
    for (int n = 0; n < 4; n++) begin
      window_count[n] = 0;
      evicted_ctu[n] = -1;
      evicted_at[n] = -1;
      write_row[n] = n;
      write_ctu[n] = 0;
      write_z[n] = 0;
      write_finished[n] = n >= ctu_rows;
      has_written[n] = 0;
      first_write[n] = -1;
      write_flow_reported[n] = 0;
      frame_writes[n] = 0;
      last_block_cycle[n] = -1;
      ready_reported[n] = 0;
      steer_target[n] = -1;
      steer_writes[n] = 0;
      race_planned[n] = 0;
      race_at[n] = -1;
    end
  endtask

  //--------------------------------------------------------------------------
  // Accepted write
  //--------------------------------------------------------------------------
  task automatic accept_write(int engine, output bit legal);
    int row;
    int ctu;
    int z;
    int index;
    int oldest;
    longint release_cycle;
    bit held;
    row = int'(eng_wr_row[engine]);
    ctu = int'(eng_wr_ctu[engine]);
    z = int'(eng_wr_blk[engine]);
    legal = !write_finished[engine] && row == write_row[engine] && ctu == write_ctu[engine] && z == write_z[engine];
    if (legal && eng_wr_data[engine] != block_data(frame_id, row, ctu, z)) begin
      fail($sformatf("testbench: engine %0d write from an earlier frame meets the expected position", engine));
    end
    if (!legal) begin
      write_error_expected[engine] = 1;
      illegal_writes[engine]++;
      return;
    end

    // Opening write: eviction and its hold
    if (z == 0) begin
      release_cycle = hold_release(engine, held);
      if (held && (release_cycle < 0 || release_cycle >= now)) begin
        fail($sformatf("engine %0d opened row %0d ctu %0d while the row below still needs the CTU it evicts (released at %0d)",
                       engine, row, ctu, release_cycle));
      end
      if (window_count[engine] == 4) begin
        oldest = window_ctus[engine][0];
        ctu_evict_cycle[oldest] = now;
        evicted_ctu[engine] = oldest;
        evicted_at[engine] = now;
        if (race_planned[engine]) begin
          schedule_races(engine, oldest, row, ctu);
        end
        for (int i = 0; i < 3; i++) begin
          window_ctus[engine][i] = window_ctus[engine][i + 1];
        end
        window_count[engine] = 3;
      end
      window_ctus[engine][window_count[engine]] = row * ctu_columns + ctu;
      window_count[engine]++;
      ctu_open_cycle[row * ctu_columns + ctu] = now;
      race_planned[engine] = 0;
      steer_target[engine] = -1;
      steer_writes[engine] = 0;
    end

    index = block_index(row, ctu, z);
    accept_cycle[index] = int'(now);
    legal_writes[engine]++;
    frame_writes[engine]++;
    last_row[engine] = row;
    last_ctu[engine] = ctu;
    last_z[engine] = z;
    if (!has_written[engine]) begin
      first_write[engine] = now;
    end
    has_written[engine] = 1;
    advance_write(engine);
    if (write_finished[engine] || write_ctu[engine] != ctu || write_row[engine] != row) begin
      row_ctus_done[row] = ctu + 1;
      if (ctu + 1 == ctu_columns) begin
        row_finish_cycle[row] = now;
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Timed reads racing an eviction
  //--------------------------------------------------------------------------
  // Phase of a cycle in the partitions' rotation (0 drain, 1 own read, 2 neighbour read)
  function automatic int phase_of(longint cycle);
    longint offset;
    offset = (cycle - phase_origin) % 3;
    if (offset < 0) begin
      offset += 3;
    end
    return int'((offset + 1) % 3);
  endfunction

  task automatic plan_race(int reader, int kind, longint presented, int row, int ctu, int z, int victim_row, int victim_ctu);
    race_at[reader] = presented;
    race_kind[reader] = kind;
    race_row[reader] = row;
    race_ctu[reader] = ctu;
    race_z[reader] = z;
    race_x[reader] = 64 * victim_ctu + draw_range(0, 3);
    race_y[reader] = 64 * victim_row + draw_range(0, 3);
    if (read_hold_until[reader] < presented) begin
      read_hold_until[reader] = presented;
    end
  endtask

  // Reads of the CTU that the opening write accepted now (t) evicts, by the own engine from the last block
  // before the write and by the engine of the row below, accepted in t+4 (the last with the old data) or in
  // t+5 (the first with rsp_err). A read accepted in t+4 reaches its partition three cycles later when its
  // phase has just passed, which for an own-row read means t+5 in phase 2 and for the row below t+5 in
  // phase 0. Those reads get t+4, the other port t+5.
  task automatic schedule_races(int engine, int victim, int row, int ctu);
    int victim_row;
    int victim_ctu;
    int below;
    int phase;
    int own_offset;
    int below_offset;
    int z;
    victim_row = victim / ctu_columns;
    victim_ctu = victim % ctu_columns;
    below = (engine + 1) % 4;
    phase = (phase_origin >= 0) ? phase_of(now + 5) : -1;
    own_offset = (phase == 2) ? 4 : (phase == 0) ? 5 : draw_range(4, 5);
    below_offset = (phase == 0) ? 4 : (phase == 2) ? 5 : draw_range(4, 5);
    if (victim_row == row && victim_ctu == ctu - 4 && race_at[engine] < 0) begin
      z = 255;
      while (!block_in_picture(row, ctu - 1, z)) begin
        z--;
      end
      plan_race(engine, RACE_OWN, now + own_offset - 2, row, ctu - 1, z, victim_row, victim_ctu);
    end
    if (victim_row + 1 < ctu_rows && race_at[below] < 0) begin
      plan_race(below, RACE_BELOW, now + below_offset - 2, victim_row + 1, victim_ctu, 0, victim_row, victim_ctu);
    end
  endtask

  task automatic offer_race_read(int engine);
    int bx;
    int by;
    int bvx;
    int bvy;
    bx = z_x(race_z[engine]);
    by = z_y(race_z[engine]);
    bvx = race_x[engine] - 64 * race_ctu[engine] - 4 * bx;
    bvy = race_y[engine] - 64 * race_row[engine] - 4 * by;
    eng_rd_valid[engine] <= 1;
    eng_rd_row[engine] <= race_row[engine][6:0];
    eng_rd_ctu[engine] <= race_ctu[engine][6:0];
    eng_rd_bx[engine] <= bx[3:0];
    eng_rd_by[engine] <= by[3:0];
    eng_rd_bvx[engine] <= bvx[9:0];
    eng_rd_bvy[engine] <= bvy[7:0];
    read_class[engine] = classify(engine, race_row[engine], race_ctu[engine], bx, by, bvx, bvy);
    if (!read_class[engine].legal) begin
      fail($sformatf("testbench: timed read of engine %0d at (%0d, %0d) is not legal", engine, race_x[engine], race_y[engine]));
    end
    read_strict[engine] = 1;
    read_unopened[engine] = 0;
    read_race[engine] = race_kind[engine];
    read_pending[engine] = 1;
    read_hang_reported[engine] = 0;
    read_epoch[engine] = frame_epoch;
    read_offered[engine] = now + 1;
  endtask

  // Cycle in which the engine's next write is likely taken if offered now: the packer's room comes back
  // four cycles after a discarded write and six after a good one, then every third cycle
  function automatic longint predicted_accept(int engine);
    longint earliest;
    longint cycle;
    if (write_last_epoch[engine] != frame_epoch) begin
      return -1;
    end
    earliest = write_last_accept[engine] + ((write_last_kind[engine] == WRITE_DISCARDED) ? 4 : 6);
    cycle = (now + 1 > earliest) ? now + 1 : earliest;
    while ((cycle - earliest) % 3 != 0) begin
      cycle++;
    end
    return cycle;
  endfunction

  // Before an evicting opening write, a wrong write (the next z of the same CTU) is offered while the opening
  // write would land in another phase than the one its timed reads want. Each discard moves the engine's
  // writes by one cycle modulo 3, so two are enough.
  function automatic bit steer_now(int engine);
    longint predicted;
    if (!race_steer || !race_planned[engine] || phase_origin < 0 || steer_target[engine] < 0 || steer_writes[engine] >= 2) begin
      return 0;
    end
    predicted = predicted_accept(engine);
    return predicted >= 0 && phase_of(predicted) != steer_target[engine];
  endfunction

  task automatic offer_steering_write(int engine);
    int z;
    z = (write_z[engine] + 1) % 256;
    eng_wr_valid[engine] <= 1;
    eng_wr_row[engine] <= write_row[engine][6:0];
    eng_wr_ctu[engine] <= write_ctu[engine][6:0];
    eng_wr_blk[engine] <= z[7:0];
    eng_wr_data[engine] <= ~block_data(frame_id, write_row[engine], write_ctu[engine], z);
    write_pending[engine] = 1;
    write_steering[engine] = 1;
    write_epoch[engine] = frame_epoch;
    write_offered[engine] = now + 1;
    steer_writes[engine]++;
  endtask

  // An evicting opening write is next: draw whether it gets timed reads and which phase they want for it
  task automatic plan_opening(int engine);
    int victim;
    bit own;
    bit below;
    if (race_planned[engine] || write_finished[engine] || write_z[engine] != 0 || window_count[engine] != 4) begin
      return;
    end
    if (!chance(race_percent)) begin
      return;
    end
    victim = window_ctus[engine][0];
    own = victim / ctu_columns == write_row[engine] && victim % ctu_columns == write_ctu[engine] - 4;
    below = victim / ctu_columns + 1 < ctu_rows;
    race_planned[engine] = 1;
    steer_writes[engine] = 0;
    if (own && below) begin
      steer_target[engine] = draw_range(-1, 1);
    end else if (own) begin
      steer_target[engine] = chance(50) ? 0 : -1;
    end else if (below) begin
      steer_target[engine] = chance(50) ? 1 : -1;
    end else begin
      steer_target[engine] = -1;
    end
    for (int reader = engine; reader <= engine + 1; reader++) begin
      if (read_hold_until[reader % 4] < now + RACE_RESERVE) begin
        read_hold_until[reader % 4] = now + RACE_RESERVE;
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Read request choice
  //--------------------------------------------------------------------------
  // Engine position the read is made from: normally the block it writes next
  task automatic current_block(int engine, output int row, output int ctu, output int z);
    int shift;
    if (write_finished[engine] && has_written[engine]) begin
      row = last_row[engine];
      ctu = last_ctu[engine];
      z = last_z[engine];
    end else begin
      row = write_row[engine];
      ctu = write_ctu[engine];
      z = write_z[engine];
    end
    if (row >= ctu_rows) begin
      return;
    end
    if (chance(lead_percent)) begin
      ctu = ctu + draw_range(0, 2);
      z = draw_range(0, 255);
    end else if (chance(lag_percent)) begin
      shift = draw_range(1, 5);
      if (shift == 5 && row >= 4) begin
        row = row - 4;
        ctu = ctu_columns - 1;
      end else begin
        ctu = ctu - shift;
      end
      z = draw_range(0, 255);
    end
    if (ctu < 0) begin
      ctu = 0;
    end
    if (ctu >= ctu_columns) begin
      ctu = ctu_columns - 1;
    end
    if (!block_in_picture(row, ctu, z)) begin
      z = 0;
    end
  endtask

  // Bottom-right sample inside block (row, ctu, z), with the read kept inside CTU row and column limits
  function automatic bit place_read(int row, int ctu, int z, int left_limit, output int x, output int y);
    int block_x;
    int block_y;
    int low_x;
    int low_y;
    block_x = 64 * ctu + 4 * z_x(z);
    block_y = 64 * row + 4 * z_y(z);
    low_x = (block_x > left_limit + 3) ? block_x : left_limit + 3;
    low_y = (block_y > 64 * row + 3) ? block_y : 64 * row + 3;
    if (low_x > block_x + 3 || low_y > block_y + 3) begin
      return 0;
    end
    x = draw_range(low_x, block_x + 3) - 3;
    y = draw_range(low_y, block_y + 3) - 3;
    return x + 3 < width_px && y + 3 < height_px;
  endfunction

  // CTU that partition p is about to evict or has just evicted, -1 if none. The evicted CTU is the oldest of
  // the window until the opening write is accepted.
  function automatic int race_victim(int partition);
    if (evicted_at[partition] >= 0 && now <= evicted_at[partition] + RACE_AFTER) begin
      return evicted_ctu[partition];
    end
    if (!write_finished[partition] && write_z[partition] == 0 && window_count[partition] == 4
        && (write_pending[partition] || write_next[partition] <= now + 6)) begin
      return window_ctus[partition][0];
    end
    return -1;
  endfunction

  // A read of the first block of a CTU being evicted. The own engine reads from the last block of the CTU
  // before its opening write (the own-row range then reaches back to the victim, three CTUs earlier),
  // and the engine of the row below reads it as its above row from the victim's own column.
  function automatic bit race_read(int engine, output int row, output int ctu, output int bx, output int by,
                                   output int x, output int y);
    int victim;
    int victim_row;
    int victim_ctu;
    int opener_row;
    int opener_ctu;
    int z;
    bit own;
    victim = race_victim(engine);
    own = 0;
    if (victim >= 0) begin
      victim_row = victim / ctu_columns;
      victim_ctu = victim % ctu_columns;
      opener_row = (evicted_at[engine] >= 0 && now <= evicted_at[engine] + RACE_AFTER) ? last_row[engine] : write_row[engine];
      opener_ctu = (evicted_at[engine] >= 0 && now <= evicted_at[engine] + RACE_AFTER) ? last_ctu[engine] : write_ctu[engine];
      own = victim_row == opener_row && victim_ctu == opener_ctu - 4;
    end
    if (own && !(race_victim((engine + 3) % 4) >= 0 && chance(50))) begin
      row = opener_row;
      ctu = opener_ctu - 1;
      z = 255;
      while (!block_in_picture(row, ctu, z)) begin
        z--;
      end
    end else begin
      victim = race_victim((engine + 3) % 4);
      if (victim < 0) begin
        return 0;
      end
      victim_row = victim / ctu_columns;
      victim_ctu = victim % ctu_columns;
      row = victim_row + 1;
      ctu = victim_ctu;
      if (row >= ctu_rows) begin
        return 0;
      end
      z = 0;
    end
    bx = z_x(z);
    by = z_y(z);
    x = 64 * victim_ctu + draw_range(0, 3);
    y = 64 * victim_row + draw_range(0, 3);
    return 1;
  endfunction

  task automatic choose_read(int engine, output int row, output int ctu, output int bx, output int by,
                             output int bvx, output int bvy);
    int z;
    int kind;
    int ref_row;
    int ref_ctu;
    int ref_z;
    int x;
    int y;
    int index;
    bit found;
    int race_row;
    int race_ctu;
    int race_bx;
    int race_by;
    read_class_t result;
    current_block(engine, row, ctu, z);
    bx = z_x(z);
    by = z_y(z);
    found = 0;

    // Around an opening write, read the first block of the CTU it evicts, which the opening write overwrites
    if ((race_victim(engine) >= 0 || race_victim((engine + 3) % 4) >= 0) && chance(race_percent)
        && race_read(engine, race_row, race_ctu, race_bx, race_by, x, y)) begin
      row = race_row;
      ctu = race_ctu;
      bx = race_bx;
      by = race_by;
      found = 1;
    end
    kind = draw_range(0, 99);
    for (int attempt = 0; attempt < 4 && !found && row < ctu_rows; attempt++) begin
      if (kind < mix_own_done + mix_own_near) begin
        ref_row = row;
        ref_ctu = ctu - draw_range(0, 3);
      end else if (kind < mix_own_done + mix_own_near + mix_above_done + mix_above_near) begin
        ref_row = row - 1;
        ref_ctu = ctu + draw_range(0, 1);
      end else begin
        break;
      end
      if (ref_row < 0 || ref_ctu < 0 || ref_ctu >= ctu_columns) begin
        continue;
      end
      ref_z = draw_range(0, 255);
      if (ref_row == row && ref_ctu == ctu && ref_z >= z) begin
        ref_z = (z > 0) ? draw_range(0, z - 1) : 0;
      end
      if (!block_in_picture(ref_row, ref_ctu, ref_z)) begin
        continue;
      end
      index = block_index(ref_row, ref_ctu, ref_z);
      if ((kind < mix_own_done || (kind >= mix_own_done + mix_own_near && kind < mix_own_done + mix_own_near + mix_above_done))
          && !(accept_cycle[index] >= 0 && now - accept_cycle[index] >= COMMIT_MARGIN)) begin
        continue;
      end
      found = place_read(ref_row, ref_ctu, ref_z, 64 * ((ref_row == row) ? ((ctu - 3 > 0) ? ctu - 3 : 0) : ctu), x, y);
    end

    // Reads near the edges of the legal region, or any vector
    if (!found) begin
      case (draw_range(0, 9))
        0: begin
          x = 64 * (ctu - 4) + draw_range(0, 63);
          y = 64 * row + draw_range(0, 60);
        end
        1: begin
          x = 64 * ctu + 4 * bx + draw_range(-4, 4);
          y = 64 * row + 4 * by + draw_range(-4, 4);
        end
        2: begin
          x = 64 * (ctu + 1) + draw_range(-3, 8);
          y = 64 * row + draw_range(0, 60);
        end
        3: begin
          x = 64 * ctu + draw_range(-6, 3);
          y = 64 * (row - 1) + draw_range(0, 60);
        end
        4: begin
          x = 64 * (ctu + 2) + draw_range(-6, 3);
          y = 64 * (row - 1) + draw_range(0, 60);
        end
        5: begin
          x = 64 * ctu + draw_range(0, 60);
          y = 64 * row + draw_range(-3, 0);
        end
        6: begin
          x = width_px + draw_range(-5, 2);
          y = 64 * row + draw_range(0, 60);
        end
        7: begin
          x = 64 * ctu + draw_range(0, 60);
          y = height_px + draw_range(-5, 2);
        end
        8: begin
          x = 64 * ctu + 4 * bx + draw_range(-512, 511);
          y = 64 * row + 4 * by + draw_range(-128, 127);
        end
        default: begin
          x = 64 * (ctu - 1) + draw_range(0, 63);
          y = 64 * (row - 2) + draw_range(0, 127);
        end
      endcase
      if (draw_range(0, 19) == 0) begin
        row = row + draw_range(1, 3);
      end
    end
    bvx = x - 64 * ctu - 4 * bx;
    bvy = y - 64 * row - 4 * by;
    if (bvx < -512 || bvx > 511 || bvy < -128 || bvy > 127) begin
      bvx = draw_range(-512, 511);
      bvy = draw_range(-128, 127);
    end
    if (reads_illegal) begin
      row = write_row[engine] + 1;
    end
    if (row > 127) begin
      row = 127;
    end

    // At the full rate a legal read may not wait, so one that would is pushed out of the picture
    if (reads_never_wait && !found) begin
      result = classify(engine, row, ctu, bx, by, bvx, bvy);
      if (result.legal && !(accept_cycle[result.bottom_right] >= 0 && now - accept_cycle[result.bottom_right] >= COMMIT_MARGIN)) begin
        bvx = -512;
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Accepted read and its response
  //--------------------------------------------------------------------------
  task automatic accept_read(int engine);
    read_class_t result;
    response_t response;
    longint earliest;
    longint written;
    longint evicted;
    earliest = read_offered[engine] + 2;
    if (read_last_accept[engine] + 3 > earliest) begin
      earliest = read_last_accept[engine] + 3;
    end
    if (now < read_offered[engine] + 2) begin
      fail($sformatf("engine %0d read offered in cycle %0d accepted in cycle %0d, before the check cycle",
                     engine, read_offered[engine], now));
    end
    if (now < read_last_accept[engine] + 3) begin
      fail($sformatf("engine %0d reads accepted in cycles %0d and %0d, closer than 3", engine, read_last_accept[engine], now));
    end
    if (read_strict[engine] && read_epoch[engine] == frame_epoch && ports_open && open_since <= read_offered[engine]
        && now != earliest) begin
      fail($sformatf("engine %0d read offered in cycle %0d needs no wait: expected ready in cycle %0d, seen in %0d",
                     engine, read_offered[engine], earliest, now));
    end
    if (now > earliest) begin
      reads_waited++;
      if (verbose) begin
        $display("INFO cycle %0d: engine %0d read of (%0d, %0d) offered in %0d waited %0d cycles (legal %0d, strict %0d)",
                 now, engine, read_class[engine].x, read_class[engine].y, read_offered[engine], now - earliest,
                 read_class[engine].legal, read_strict[engine]);
      end
    end
    if (in_window && read_last_accept[engine] >= window_start && read_offered[engine] == read_last_accept[engine] + 1) begin
      read_interval_sum[engine] += now - read_last_accept[engine];
      read_interval_count[engine]++;
    end

    result = classify(engine, int'(eng_rd_row[engine]), int'(eng_rd_ctu[engine]), int'(eng_rd_bx[engine]),
                      int'(eng_rd_by[engine]), int'($signed(eng_rd_bvx[engine])), int'($signed(eng_rd_bvy[engine])));
    response.accepted = now;
    response.x = result.x;
    response.y = result.y;
    response.frame = frame_id;
    response.outcome = EXPECT_ERROR;
    response.above = result.ref_row == int'(eng_rd_row[engine]) - 1;
    response.race = read_race[engine];
    response.race_offset = -1;
    if (result.legal) begin
      written = accept_cycle[result.bottom_right];
      evicted = ctu_evict_cycle[result.left_index];
      if (read_race[engine] != RACE_NONE) begin
        response.race_offset = (evicted >= 0) ? now - evicted : -1;
      end
      if (written < 0 || now <= written + 2) begin
        fail($sformatf("engine %0d read of (%0d, %0d) accepted in cycle %0d before its block was written (write cycle %0d)",
                       engine, result.x, result.y, now, written));
      end
      if (evicted < 0 || now <= evicted + EVICT_OLD_DATA) begin
        response.outcome = EXPECT_DATA;

        // Reads after the opening write that share its words: a drain of that write before they pass the
        // SRAMs would answer them with the new CTU
        if (evicted >= 0 && now > evicted && result.x % 64 < 4 && result.y % 64 < 4) begin
          reads_racing++;
          if (result.ref_row == int'(eng_rd_row[engine])) begin
            own_races++;
          end else begin
            above_races++;
          end
        end
      end else begin
        response.outcome = EXPECT_ERROR;
        reads_evicted++;
      end
      if (result.ref_row == ctu_rows - 1 && result.ref_row == int'(eng_rd_row[engine]) && height_px % 64 != 0
          && result.bottom_right % 256 > z_of(0, ((height_px % 64) >> 2)) && response.outcome == EXPECT_DATA) begin
        last_row_reads++;
      end
      if (read_unopened[engine] && read_epoch[engine] == frame_epoch) begin
        reads_unopened++;
      end
    end
    responses[engine].push_back(response);
    reads_accepted++;
    read_last_accept[engine] = now;
    read_pending[engine] = 0;
    read_race[engine] = RACE_NONE;
    read_next[engine] = now + draw_range(read_gap_low, read_gap_high);
  endtask

  task automatic check_response(int engine);
    response_t head;
    logic [191:0] expected;
    int latency;
    int phase_wait;
    bit data_ok;
    bit error_ok;
    if (eng_rsp_valid[engine] === 1'b1) begin
      if (responses[engine].size() == 0) begin
        fail($sformatf("engine %0d response with no read outstanding", engine));
      end else begin
        head = responses[engine].pop_front();

        // Latency from the first valid cycle t, less the cycles the read waited past t + 2 for progress or for
        // the one-in-three spacing, is the response cycle minus the acceptance cycle plus 2.
        latency = int'(now - head.accepted) + 2;
        if (latency > read_latency_max) begin
          read_latency_max = latency;
        end
        if (latency < 8 || latency > 10) begin
          fail($sformatf("engine %0d read accepted in cycle %0d answered after %0d cycles from its first valid cycle, expected 8 to 10",
                         engine, head.accepted, latency));
        end

        // The read reaches its partition in the first cycle after acceptance with its phase (2 for the row
        // above, 1 for every other read) and is answered five cycles later. The first response after a
        // reset shows the phase.
        if (phase_origin < 0) begin
          phase_origin = head.above ? now - 6 : now - 5;
        end
        phase_wait = 1;
        while (phase_of(head.accepted + phase_wait) != (head.above ? 2 : 1)) begin
          phase_wait++;
        end
        if (now != head.accepted + phase_wait + 5) begin
          fail($sformatf("engine %0d %s read accepted in cycle %0d answered in cycle %0d, expected %0d from the phase (phase 1 in cycle %0d)",
                         engine, head.above ? "above-row" : "own-row or illegal", head.accepted, now,
                         head.accepted + phase_wait + 5, phase_origin));
        end
        expected = read_data(head.frame, head.x, head.y);
        data_ok = eng_rsp_err[engine] === 1'b0 && eng_rsp_data[engine] === expected;
        error_ok = eng_rsp_err[engine] === 1'b1 && eng_rsp_data[engine] === 192'h0;
        if (responses_may_fail && head.outcome == EXPECT_DATA) begin
          if (cut_off_from >= 0 && now >= cut_off_from) begin
            head.outcome = EXPECT_ERROR;
          end else begin
            head.outcome = EXPECT_EITHER;
          end
          if (eng_rsp_err[engine] === 1'b1) begin
            reads_cut_off++;
          end
        end
        if (responses_undefined && head.outcome == EXPECT_DATA) begin
          head.outcome = EXPECT_ANY;
        end
        if (head.race != RACE_NONE && head.race_offset == EVICT_OLD_DATA) begin
          race_last_old[head.race]++;
          if (now - head.accepted == 8) begin
            race_worst_old[head.race]++;
          end
        end
        if (head.race != RACE_NONE && head.race_offset == EVICT_OLD_DATA + 1) begin
          race_first_error[head.race]++;
        end
        case (head.outcome)
          EXPECT_DATA: begin
            if (!data_ok) begin
              fail($sformatf("engine %0d read of (%0d, %0d) accepted in cycle %0d: expected data %h, seen err %b data %h",
                             engine, head.x, head.y, head.accepted, expected, eng_rsp_err[engine], eng_rsp_data[engine]));
            end
            reads_data++;
          end
          EXPECT_ERROR: begin
            if (!error_ok) begin
              fail($sformatf("engine %0d read of (%0d, %0d) accepted in cycle %0d: expected rsp_err with zero data, seen err %b data %h",
                             engine, head.x, head.y, head.accepted, eng_rsp_err[engine], eng_rsp_data[engine]));
            end
            reads_error++;
          end
          EXPECT_ANY: begin
            if (!error_ok && !(eng_rsp_err[engine] === 1'b0 && !$isunknown(eng_rsp_data[engine]))) begin
              fail($sformatf("engine %0d read of (%0d, %0d) accepted in cycle %0d: expected any data or an error with zero data, seen err %b data %h",
                             engine, head.x, head.y, head.accepted, eng_rsp_err[engine], eng_rsp_data[engine]));
            end
          end
          default: begin
            if (!data_ok && !error_ok) begin
              fail($sformatf("engine %0d read of (%0d, %0d) accepted in cycle %0d: expected data %h or an error, seen err %b data %h",
                             engine, head.x, head.y, head.accepted, expected, eng_rsp_err[engine], eng_rsp_data[engine]));
            end
          end
        endcase
      end
    end
    if (responses[engine].size() > 0 && now > responses[engine][0].accepted + 8 && rst_n) begin
      fail($sformatf("engine %0d read accepted in cycle %0d got no response", engine, responses[engine][0].accepted));
      void'(responses[engine].pop_front());
    end
  endtask

  //--------------------------------------------------------------------------
  // Offering requests
  //--------------------------------------------------------------------------
  task automatic offer_write(int engine);
    int row;
    int ctu;
    int z;
    logic [191:0] data;
    row = write_row[engine];
    ctu = write_ctu[engine];
    z = write_z[engine];
    data = block_data(frame_id, row, ctu, z);
    if (chance(illegal_write_percent)) begin
      case (draw_range(0, 2))
        0: z = (z + 1) % 256;
        1: begin
          row = last_row[engine];
          ctu = last_ctu[engine];
          z = last_z[engine];
        end
        default: row = row + 1;
      endcase
      if (!write_finished[engine] && row == write_row[engine] && ctu == write_ctu[engine] && z == write_z[engine]) begin
        row = row + 1;
      end
      data = ~block_data(frame_id, row, ctu, z);
    end else if (write_finished[engine]) begin
      return;
    end
    eng_wr_valid[engine] <= 1;
    eng_wr_row[engine] <= row[6:0];
    eng_wr_ctu[engine] <= ctu[6:0];
    eng_wr_blk[engine] <= z[7:0];
    eng_wr_data[engine] <= data;
    write_pending[engine] = 1;
    write_epoch[engine] = frame_epoch;
    write_offered[engine] = now + 1;
  endtask

  task automatic offer_after_last(int engine, int ctu);
    eng_wr_valid[engine] <= 1;
    eng_wr_row[engine] <= write_row[engine][6:0];
    eng_wr_ctu[engine] <= ctu[6:0];
    eng_wr_blk[engine] <= 8'd0;
    eng_wr_data[engine] <= ~block_data(frame_id, last_row[engine], last_ctu[engine], last_z[engine]);
    write_pending[engine] = 1;
    write_epoch[engine] = frame_epoch;
    write_offered[engine] = now + 1;
  endtask

  task automatic offer_read(int engine);
    int row;
    int ctu;
    int bx;
    int by;
    int bvx;
    int bvy;
    choose_read(engine, row, ctu, bx, by, bvx, bvy);
    eng_rd_valid[engine] <= 1;
    eng_rd_row[engine] <= row[6:0];
    eng_rd_ctu[engine] <= ctu[6:0];
    eng_rd_bx[engine] <= bx[3:0];
    eng_rd_by[engine] <= by[3:0];
    eng_rd_bvx[engine] <= bvx[9:0];
    eng_rd_bvy[engine] <= bvy[7:0];
    read_class[engine] = classify(engine, row, ctu, bx, by, bvx, bvy);
    read_strict[engine] = !read_class[engine].legal
                          || (accept_cycle[read_class[engine].bottom_right] >= 0
                              && now + 1 - accept_cycle[read_class[engine].bottom_right] >= COMMIT_MARGIN);
    read_unopened[engine] = read_class[engine].legal && ctu_open_cycle[read_class[engine].left_index] < 0;
    read_pending[engine] = 1;
    read_hang_reported[engine] = 0;
    read_epoch[engine] = frame_epoch;
    read_offered[engine] = now + 1;
  endtask

  //--------------------------------------------------------------------------
  // Engines, one step per clk cycle
  //--------------------------------------------------------------------------
  task automatic engine_step(int engine);
    bit finished_before;
    bit legal;
    bit held;
    int least_gap;
    longint release_cycle;
    longint written;

    // Write ready against the interface. It is low in the cycle after every acceptance. Before the engine's
    // last block of the frame it is high in at most one of any three cycles. From the second cycle after the
    // last block it is high in every cycle that does not follow an acceptance.
    if (checking && !core_reset_near) begin
      if (write_last_accept[engine] == now - 1 && eng_wr_ready[engine] === 1'b1) begin
        fail($sformatf("engine %0d wr_ready high in the cycle after a write was accepted", engine));
      end
      if (ports_open && now > open_since && !ready_reported[engine]) begin
        if (last_block_cycle[engine] >= 0 && now >= last_block_cycle[engine] + 2
            && eng_wr_ready[engine] !== (write_last_accept[engine] != now - 1)) begin
          fail($sformatf("engine %0d wr_ready %b in cycle %0d, %0d cycles after the frame's last block, expected %b",
                         engine, eng_wr_ready[engine], now, now - last_block_cycle[engine], write_last_accept[engine] != now - 1));
          ready_reported[engine] = 1;
        end
        if (!write_finished[engine] && eng_wr_ready[engine] === 1'b1 && ready_history[engine] != 2'b00) begin
          fail($sformatf("engine %0d wr_ready high in cycle %0d and within the two cycles before, ahead of the frame's last block",
                         engine, now));
          ready_reported[engine] = 1;
        end
      end
    end
    ready_history[engine] = {ready_history[engine][0], eng_wr_ready[engine] === 1'b1};

    // Handshakes of the cycle that just ended
    if (eng_wr_valid[engine] === 1'b1 && eng_wr_ready[engine] === 1'b1 && checking) begin
      if (ports_closed || core_reset_sure) begin
        fail($sformatf("engine %0d write accepted while the port must be closed", engine));
      end

      // Spacing after the previous write of the frame: six cycles after a good write, four after a
      // discarded one and two from the frame's last block on
      if (write_last_epoch[engine] == frame_epoch) begin
        least_gap = (write_last_kind[engine] == WRITE_GOOD) ? 6 : (write_last_kind[engine] == WRITE_DISCARDED) ? 4 : 2;
        if (now - write_last_accept[engine] < least_gap) begin
          fail($sformatf("engine %0d write accepted in cycle %0d, %0d cycles after a %s write, expected at least %0d", engine, now,
                         now - write_last_accept[engine],
                         (write_last_kind[engine] == WRITE_GOOD) ? "good" : (write_last_kind[engine] == WRITE_DISCARDED) ? "discarded"
                         : (write_last_kind[engine] == WRITE_LAST) ? "last" : "late", least_gap));
        end
        if (write_last_kind[engine] == WRITE_DISCARDED && write_offered[engine] <= write_last_accept[engine] + 3) begin
          discards_then_early++;
          if (now - write_last_accept[engine] < discard_gap_min) begin
            discard_gap_min = int'(now - write_last_accept[engine]);
          end
        end
      end
      if (timed_write_on[engine]) begin
        timed_write_accepted[engine] = now;
        timed_write_on[engine] = 0;
      end
      if (in_window && write_last_accept[engine] >= window_start
          && write_offered[engine] == write_last_accept[engine] + write_gap_low[engine]) begin
        write_interval_sum[engine] += now - write_last_accept[engine];
        write_interval_count[engine]++;
      end
      if (write_offered[engine] == write_last_accept[engine] + 1) begin
        if (now == write_offered[engine]) begin
          writes_back_to_back++;
        end else begin
          writes_spaced++;
        end
        if (verbose) begin
          $display("INFO cycle %0d: engine %0d write spacing %0d", now, engine, now - write_last_accept[engine]);
        end
        if (now - write_last_accept[engine] < write_spacing_min) begin
          write_spacing_min = int'(now - write_last_accept[engine]);
        end
      end
      if (record_bursts && frame_writes[engine] < 4 && write_epoch[engine] == frame_epoch) begin
        burst_accepts[engine].push_back(now);
      end
      finished_before = write_finished[engine];
      accept_write(engine, legal);
      if (finished_before) begin
        write_last_kind[engine] = WRITE_AFTER_LAST;
      end else if (!legal) begin
        write_last_kind[engine] = WRITE_DISCARDED;
      end else if (write_finished[engine]) begin
        write_last_kind[engine] = WRITE_LAST;
        last_block_cycle[engine] = now;
      end else begin
        write_last_kind[engine] = WRITE_GOOD;
      end
      write_last_epoch[engine] = frame_epoch;

      // The engine's last block keeps the full rate, since nothing is stepped over in a full-height picture
      if (check_last_spacing && !finished_before && write_finished[engine] && frame_writes[engine] > 1
          && write_offered[engine] == write_last_accept[engine] + 1 && now != write_last_accept[engine] + 6) begin
        fail($sformatf("engine %0d last write of the frame, offered back to back, accepted %0d cycles after the one before, expected 6",
                       engine, now - write_last_accept[engine]));
      end
      write_pending[engine] = 0;
      write_last_accept[engine] = now;
      write_next[engine] = now + draw_range(write_gap_low[engine], write_gap_high[engine]);
      if (write_steering[engine]) begin
        write_next[engine] = now + 1;
        write_steering[engine] = 0;
      end
      eng_wr_valid[engine] <= 0;
      last_activity = now;
    end
    if (eng_rd_valid[engine] === 1'b1 && eng_rd_ready[engine] === 1'b1 && checking) begin
      if (ports_closed || core_reset_sure) begin
        fail($sformatf("engine %0d read accepted while the port must be closed", engine));
      end
      accept_read(engine);
      eng_rd_valid[engine] <= 0;
      last_activity = now;
    end
    if (checking && !core_reset_near
        && ($isunknown(eng_wr_ready[engine]) || $isunknown(eng_rd_ready[engine]) || $isunknown(eng_rsp_valid[engine]))) begin
      fail($sformatf("engine %0d control output unknown", engine));
    end
    if (core_reset_sure && eng_rsp_valid[engine] === 1'b1) begin
      fail($sformatf("engine %0d response during reset", engine));
    end
    if (checking && eng_rsp_valid[engine] === 1'b0
        && (eng_rsp_err[engine] !== 1'b0 || eng_rsp_data[engine] !== 192'h0)) begin
      rsp_zero_errors[engine]++;
      fail($sformatf("engine %0d rsp_err %b rsp_data %h with rsp_valid low%s%s, expected zero", engine, eng_rsp_err[engine],
                     eng_rsp_data[engine], rst_n ? "" : $sformatf(", rst_n low since cycle %0d", now - reset_low_cycles + 1),
                     (responses[engine].size() > 0
                      && eng_rsp_data[engine] === read_data(responses[engine][0].frame, responses[engine][0].x, responses[engine][0].y))
                     ? $sformatf(" (the data of the read accepted in cycle %0d)", responses[engine][0].accepted) : ""));
    end
    if (checking && !core_reset_sure) begin
      check_response(engine);
    end else begin
      responses[engine].delete();
    end

    // Requests dropped by the engines in reset
    if (drop_requests) begin
      write_pending[engine] = 0;
      write_steering[engine] = 0;
      read_pending[engine] = 0;
      read_race[engine] = RACE_NONE;
      race_at[engine] = -1;
      eng_wr_valid[engine] <= 0;
      eng_rd_valid[engine] <= 0;
      return;
    end

    // Waiting writes
    if (write_pending[engine] && eng_wr_valid[engine] === 1'b1 && eng_wr_ready[engine] !== 1'b1) begin
      if (write_row[engine] == int'(eng_wr_row[engine]) && write_ctu[engine] == int'(eng_wr_ctu[engine])
          && write_z[engine] == 0 && eng_wr_blk[engine] == 0 && !write_finished[engine]) begin
        release_cycle = hold_release(engine, held);
      end else begin
        held = 0;
        release_cycle = 0;
      end
      if (held && release_cycle < 0) begin
        hold_cycles++;
      end else if (strict_write_flow && ports_open && !write_flow_reported[engine]
                   && now > write_offered[engine] + WRITE_FLOW_LIMIT && now > release_cycle + WRITE_FLOW_LIMIT
                   && now > open_since + WRITE_FLOW_LIMIT) begin
        fail($sformatf("engine %0d write of row %0d ctu %0d z %0d offered in cycle %0d is held with no hold due",
                       engine, eng_wr_row[engine], eng_wr_ctu[engine], eng_wr_blk[engine], write_offered[engine]));
        write_flow_reported[engine] = 1;
      end
    end

    // Waiting reads
    if (read_pending[engine] && eng_rd_valid[engine] === 1'b1 && eng_rd_ready[engine] !== 1'b1
        && read_class[engine].legal && read_epoch[engine] == frame_epoch && ports_open && !read_hang_reported[engine]) begin
      written = accept_cycle[read_class[engine].bottom_right];
      if (written >= 0 && now > written + READ_HANG && now > read_offered[engine] + READ_HANG
          && now > open_since + READ_HANG) begin
        fail($sformatf("engine %0d read of (%0d, %0d) offered in cycle %0d still waits, its block was written in cycle %0d",
                       engine, read_class[engine].x, read_class[engine].y, read_offered[engine], written));
        read_hang_reported[engine] = 1;
      end
    end

    // New requests
    if (after_last_left[engine] > 0 && !write_pending[engine]) begin
      offer_after_last(engine, ctu_columns - after_last_left[engine]);
      after_last_left[engine]--;
    end
    if (timed_write_at[engine] >= 0 && now + 1 == timed_write_at[engine] && !write_pending[engine]) begin
      offer_write(engine);
      timed_write_on[engine] = write_pending[engine];
      timed_write_at[engine] = -1;
    end
    if (engines_run && writes_run && write_engines[engine] && !write_pending[engine] && now + 1 >= write_next[engine]
        && (write_budget < 0 || frame_writes[engine] < write_budget)
        && (write_finished[engine] || wavefront_free || wavefront_allows(write_row[engine], write_ctu[engine]))) begin
      plan_opening(engine);
      if (steer_now(engine)) begin
        offer_steering_write(engine);
      end else begin
        offer_write(engine);
      end
    end

    // A timed race read is presented in its cycle if the port is free then, and no other read is offered
    // while the port is kept for one
    if (race_at[engine] >= 0 && now + 1 >= race_at[engine]) begin
      if (now + 1 == race_at[engine] && !read_pending[engine] && engines_run && reads_run && read_engines[engine]) begin
        offer_race_read(engine);
      end else begin
        races_missed++;
      end
      race_at[engine] = -1;
    end
    if (engines_run && reads_run && read_engines[engine] && !read_pending[engine] && now + 1 >= read_next[engine]
        && now + 1 > read_hold_until[engine]) begin
      offer_read(engine);
    end
  endtask

  always @(posedge clk) begin
    now_cycle = now;

    // Reset as the core sees it, with room for the two-flop synchronizer
    if (!rst_n) begin
      reset_low_cycles++;
      reset_high_cycles = 0;
    end else begin
      reset_low_cycles = 0;
      reset_high_cycles++;
    end
    core_reset_sure = !rst_n && reset_low_cycles >= 4;
    core_reset_near = !rst_n || reset_high_cycles < 6;

    // The core reset sets the phase counter, so the phase is learnt again
    if (!rst_n) begin
      phase_origin = -1;
    end

    // Steady window: every engine writing, none finished
    if (measure_intervals && !window_manual) begin
      if (window_start < 0 && first_write[0] >= 0 && first_write[1] >= 0 && first_write[2] >= 0 && first_write[3] >= 0) begin
        window_start = now + 200;
      end
      if (window_start >= 0 && now >= window_start && window_end < 0
          && (write_finished[0] || write_finished[1] || write_finished[2] || write_finished[3])) begin
        window_end = now;
      end
    end
    in_window = measure_intervals && window_start >= 0 && now >= window_start && (window_end < 0 || now < window_end);

    for (int engine = 0; engine < 4; engine++) begin
      engine_step(engine);
    end
    if (measure_copies && rst_n === 1'b1) begin
      track_copies();
    end

    if (now > watchdog_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles (frame writes %0d %0d %0d %0d)", test_name, now,
                     frame_writes[0], frame_writes[1], frame_writes[2], frame_writes[3]));
      finish_test();
    end
    now++;
  end

  //--------------------------------------------------------------------------
  // AHB-Lite master
  //--------------------------------------------------------------------------
  task automatic ahb_idle();
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_haddr = 0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 0;
  endtask

  // One transfer, address phase then data phase; aborted by hresetn
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output bit error, output bit aborted);
    @(posedge hclk);
    #(drive_delay);
    ahb_transfer_now(write, address, wdata, size, rdata, error, aborted);
  endtask

  // The same, with the address phase driven at once, so that the next hclk edge samples it
  task automatic ahb_transfer_now(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                  input logic [2:0] size, output logic [31:0] rdata, output bit error, output bit aborted);
    int guard;
    bit first_error;
    aborted = 0;
    error = 0;
    rdata = 0;
    if (!write) begin
      held_read_valid = 0;
    end
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;

    // Address phase ends on an edge with hready high
    guard = 0;
    do begin
      @(posedge hclk);
      guard++;
      if (!hresetn) begin
        aborted = 1;
        #(drive_delay);
        ahb_idle();
        return;
      end
    end while (ahb_hready !== 1'b1 && guard < 5000);
    #(drive_delay);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;

    // Data phase
    guard = 0;
    first_error = 0;
    forever begin
      @(posedge hclk);
      guard++;
      if (!hresetn) begin
        aborted = 1;
        #(drive_delay);
        ahb_idle();
        return;
      end
      if (ahb_hreadyout === 1'b1) begin
        break;
      end
      if (ahb_hresp === 1'b1) begin
        first_error = 1;
      end else if (first_error) begin
        fail($sformatf("AHB ERROR response at %h dropped hresp before its second cycle", address));
      end
      if (guard > 5000) begin
        fail($sformatf("AHB transfer at %h never completes", address));
        aborted = 1;
        break;
      end
    end
    error = ahb_hresp === 1'b1;
    rdata = ahb_hrdata;
    if (!write && !error && hresetn && rst_n) begin
      held_read_data = rdata;
      held_read_valid = 1;
    end
    if (error && !first_error) begin
      fail($sformatf("AHB ERROR response at %h lasted one cycle, expected two", address));
    end
    if (!error && first_error) begin
      fail($sformatf("AHB ERROR response at %h ended with OKAY", address));
    end
    if ($isunknown(ahb_hresp) || (!write && !error && $isunknown(ahb_hrdata))) begin
      fail($sformatf("AHB response at %h unknown", address));
    end
    #(drive_delay);
    ahb_hwdata = 0;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    ahb_transfer(1, address, data, 3'd2, unused, error, aborted);
    if (error || aborted) begin
      fail($sformatf("AHB write of %h to %h: error %0d aborted %0d", data, address, error, aborted));
    end
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    ahb_transfer(0, address, 0, 3'd2, data, error, aborted);
    if (error || aborted) begin
      fail($sformatf("AHB read of %h: error %0d aborted %0d", address, error, aborted));
    end
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %h (%s): expected %h under mask %h, read %h", address, what, expected, mask, data));
    end
  endtask

  //--------------------------------------------------------------------------
  // Sequences
  //--------------------------------------------------------------------------
  task automatic stage(string what);
    $display("INFO cycle %0d: %s", now, what);
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic print_races();
    $display("INFO timed race reads: own %0d in t+4 (%0d waiting longest), %0d in t+5; below %0d in t+4 (%0d waiting longest), %0d in t+5; %0d missed",
             race_last_old[RACE_OWN], race_worst_old[RACE_OWN], race_first_error[RACE_OWN], race_last_old[RACE_BELOW],
             race_worst_old[RACE_BELOW], race_first_error[RACE_BELOW], races_missed);
    $display("INFO discarded writes followed within three cycles by the next: %0d, closest acceptance %0d cycles later",
             discards_then_early, discard_gap_min);
  endtask

  // Timed race reads on both sides of the eviction boundary, at both reading ports, in the phases that wait longest
  task automatic require_races(string when);
    if (race_worst_old[RACE_OWN] == 0 || race_worst_old[RACE_BELOW] == 0 || race_first_error[RACE_OWN] == 0
        || race_first_error[RACE_BELOW] == 0) begin
      fail($sformatf("%s: timed race reads own %0d in t+4 waiting longest, %0d in t+5, below %0d in t+4 waiting longest, %0d in t+5, expected some of each",
                     when, race_worst_old[RACE_OWN], race_first_error[RACE_OWN], race_worst_old[RACE_BELOW],
                     race_first_error[RACE_BELOW]));
    end
  endtask

  task automatic clear_races();
    for (int kind = 0; kind < 3; kind++) begin
      race_last_old[kind] = 0;
      race_worst_old[kind] = 0;
      race_first_error[kind] = 0;
    end
  endtask

  task automatic finish_test();
    if (reads_accepted == 0) begin
      fail("no read was answered, so read_latency has no value");
    end
    $display("FIGURE read_latency %0d", read_latency_max);
    $display("INFO reads %0d (data %0d, error %0d, evicted %0d, racing an eviction %0d (own %0d, above %0d), waited %0d, of unopened CTUs %0d, after the last row's end %0d)",
             reads_accepted, reads_data, reads_error, reads_evicted, reads_racing, own_races, above_races, reads_waited,
             reads_unopened, last_row_reads);
    $display("INFO writes offered right after the previous one: %0d taken at once, %0d later, closest %0d cycles apart",
             writes_back_to_back, writes_spaced, write_spacing_min);
    $display("INFO writes %0d legal %0d illegal, held by the eviction rule %0d cycles, AXI bursts %0d",
             legal_writes[0] + legal_writes[1] + legal_writes[2] + legal_writes[3],
             illegal_writes[0] + illegal_writes[1] + illegal_writes[2] + illegal_writes[3], hold_cycles, bursts_done);
    print_races();
    $display("INFO cycle %0d: end of test %s", now, test_name);
    if (fail_count > 0) begin
      $display("BENCH FAIL %0d errors in test %s", fail_count, test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Both resets at their minimum lengths
  task automatic reset_both();
    engines_run = 0;
    drop_requests = 1;
    ports_closed = 1;
    ports_open = 0;
    fork
      begin
        @(negedge clk);
        rst_n = 0;
        repeat (16) @(posedge clk);
        @(negedge clk);
        rst_n = 1;
      end
      begin
        @(negedge hclk);
        hresetn = 0;
        ahb_idle();
        repeat (8) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1;
      end
    join
    wait_clk(8);
    checking = 1;
  endtask

  // The ports count as closed once the synchronizer has passed the reset on
  task automatic core_reset(int cycles);
    ports_open = 0;
    held_read_valid = 0;
    @(negedge clk);
    rst_n = 0;
    repeat (cycles) begin
      @(posedge clk);
      if (core_reset_sure) begin
        ports_closed = 1;
      end
    end
    @(negedge clk);
    rst_n = 1;
  endtask

  // Core reset with rst_n falling inside the given cycle. The cycle count is read at falling edges, where the
  // clock process has already moved it on.
  task automatic core_reset_at(longint cycle, int cycles);
    @(negedge clk);
    if (now >= cycle) begin
      fail($sformatf("testbench: core reset wanted in cycle %0d, now is %0d", cycle, now));
    end
    while (now < cycle - 1) begin
      @(negedge clk);
    end
    core_reset(cycles);
  endtask

  task automatic fabric_reset(int cycles);
    held_read_valid = 0;
    @(negedge hclk);
    hresetn = 0;
    ahb_idle();
    repeat (cycles) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1;
  endtask

  // Fabric reset that ends so that the next address phase falls on the given hclk edge after hresetn rises
  task automatic fabric_reset_before(int edge_number);
    fabric_reset(8);
    if (edge_number > 1) begin
      repeat (edge_number - 1) @(posedge hclk);
      #(drive_delay);
    end
  endtask

  // Wait until the bridge answers without ERROR
  task automatic wait_bridge();
    logic [31:0] data;
    bit error;
    bit aborted;
    for (int attempt = 0; attempt < 50; attempt++) begin
      ahb_transfer(0, REG_CTRL, 0, 3'd2, data, error, aborted);
      if (!error && !aborted) begin
        return;
      end
    end
    fail("the register port answers ERROR long after reset");
  endtask

  task automatic configure(int width_units, int height_units, longint base);
    set_picture(width_units, height_units);
    frame_base = base & 40'hFF_FFFF_F000;
    reg_write(REG_PIC_SIZE, {6'd0, height_units[9:0], 6'd0, width_units[9:0]});
    reg_write(REG_FRAME_BASE_LO, base[31:0]);
    reg_write(REG_FRAME_BASE_HI, {24'd0, base[39:32]});
  endtask

  // Power-up as documented: clock on, restart held, restart off, clamps off
  task automatic power_up();
    reg_write(REG_POWER, 32'h7);
    wait_clk(12);
    reg_write(REG_POWER, 32'h5);
    reg_write(REG_POWER, 32'h4);
  endtask

  task automatic power_down();
    reg_write(REG_POWER, 32'h5);
    reg_write(REG_POWER, 32'h7);
    reg_write(REG_POWER, 32'h3);
  endtask

  task automatic start_frame();
    drop_requests = 1;
    wait_clk(2);
    start_frame_keep();
  endtask

  // Frame start with the engines' waiting requests left in place
  task automatic start_frame_keep();
    stage("frame start");
    new_frame_model();
    drop_requests = 0;
    ports_closed = 0;

    // The checks that need open ports wait until the frame start has reached them
    open_since = now + 1000000000;
    reg_write(REG_CTRL, 32'h3);
    @(posedge clk);
    open_since = now + 8;
    ports_open = 1;
    engines_run = 1;
    reads_run = 1;
  endtask

  task automatic wait_idle(string when);
    logic [31:0] status;
    for (int attempt = 0; attempt < 4000; attempt++) begin
      reg_read(REG_STATUS, status);
      if (status[0] === 1'b1) begin
        return;
      end
    end
    fail($sformatf("STATUS.idle never rose (%s)", when));
  endtask

  function automatic real mean_interval(int engine);
    if (frame_writes[engine] < 2) begin
      return 0.0;
    end
    return real'(write_last_accept[engine] - first_write[engine]) / real'(frame_writes[engine] - 1);
  endfunction

  task automatic finish_frame(string when, bit expect_complete);
    finish_frame_plain(when, expect_complete);
    check_write_errors(when);
  endtask

  // Frame end: every write taken, reads answered, idle, frame store and progress checked
  task automatic finish_frame_plain(string when, bit expect_complete = 1);
    logic [31:0] data;
    longint limit;
    stage({"frame end wait: ", when});
    limit = now + 2000000;
    while (!(write_finished[0] && write_finished[1] && write_finished[2] && write_finished[3]) && now < limit) begin
      wait_clk(64);
    end
    $display("INFO cycle %0d: writes done (%s), engine write intervals %0.2f %0.2f %0.2f %0.2f, eviction hold cycles %0d", now, when,
             mean_interval(0), mean_interval(1), mean_interval(2), mean_interval(3), hold_cycles);
    reads_run = 0;
    wait_clk(16);
    while ((read_pending[0] || read_pending[1] || read_pending[2] || read_pending[3]) && now < limit) begin
      wait_clk(16);
    end
    engines_run = 0;
    while ((write_pending[0] || write_pending[1] || write_pending[2] || write_pending[3]) && now < limit) begin
      wait_clk(16);
    end
    wait_clk(16);
    if (expect_complete && ports_open) begin
      write_after_last(when);
    end
    wait_idle(when);
    if (bursts_open != 0) begin
      fail($sformatf("STATUS.idle with %0d AXI bursts open (%s)", bursts_open, when));
    end
    void'(audit_frame(1));
    if (expect_complete && unwritten_blocks() != 0) begin
      fail($sformatf("%0d blocks of the picture never written (%s)", unwritten_blocks(), when));
    end
    for (int n = 0; n < 4; n++) begin
      reg_read(REG_PROGRESS + 4 * n, data);
      if (has_written[n]) begin
        if (data !== {1'b1, 8'd0, last_row[n][6:0], 1'b0, last_ctu[n][6:0], last_z[n][7:0]}) begin
          fail($sformatf("PROGRESS %0d reads %h, expected row %0d ctu %0d z %0d valid (%s)", n, data,
                         last_row[n], last_ctu[n], last_z[n], when));
        end
      end else if (data[31] !== 1'b0) begin
        fail($sformatf("PROGRESS %0d valid with no write (%s)", n, when));
      end
    end
  endtask

  // Writes at the CTU starts of the row four below an engine's last are taken and discarded with the error bit
  task automatic write_after_last(string when);
    for (int n = 0; n < 4 && n < ctu_rows; n++) begin
      after_last_left[n] = ctu_columns;
    end
    wait_clk(64 + 16 * ctu_columns);
    for (int n = 0; n < 4 && n < ctu_rows; n++) begin
      if (after_last_left[n] > 0 || write_pending[n]) begin
        fail($sformatf("engine %0d write at row %0d ctu %0d z 0 after its last block was not taken (%s)", n,
                       write_row[n], ctu_columns - after_last_left[n] - (write_pending[n] ? 1 : 0), when));
        after_last_left[n] = 0;
        write_pending[n] = 0;
        eng_wr_valid[n] <= 0;
      end
    end
  endtask

  task automatic check_write_errors(string when);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    for (int n = 0; n < 4; n++) begin
      if (status[4 + n] !== write_error_expected[n]) begin
        fail($sformatf("STATUS write error %0d is %b, expected %b (%s)", n, status[4 + n], write_error_expected[n], when));
      end
    end
    reg_write(REG_STATUS, 32'h0F0);
    reg_expect(REG_STATUS, 32'h0F0, 32'h0, "write errors cleared");
    for (int n = 0; n < 4; n++) begin
      write_error_expected[n] = 0;
    end
  endtask

  task automatic knobs_full_rate();
    for (int n = 0; n < 4; n++) begin
      write_gap_low[n] = 6;
      write_gap_high[n] = 6;
    end
    race_percent = 0;
    read_gap_low = 1;
    read_gap_high = 1;
    illegal_write_percent = 0;
    mix_own_done = 60;
    mix_above_done = 30;
    mix_own_near = 0;
    mix_above_near = 0;
    mix_edge = 10;
    lead_percent = 0;
    lag_percent = 0;
    reads_never_wait = 1;
  endtask

  task automatic knobs_random();
    for (int n = 0; n < 4; n++) begin
      write_gap_low[n] = draw_range(1, 3);
      write_gap_high[n] = write_gap_low[n] + draw_range(0, 12);
    end
    race_percent = 80;
    read_gap_low = 1;
    read_gap_high = draw_range(1, 8);
    illegal_write_percent = 2;
    mix_own_done = 15;
    mix_above_done = 10;
    mix_own_near = 30;
    mix_above_near = 20;
    mix_edge = 25;
    lead_percent = 20;
    lag_percent = 15;
    reads_never_wait = 0;
  endtask

  // The last block of the group that a burst address covers, inside the picture
  function automatic int copy_last_block(longint address, output bit chroma);
    longint offset;
    int ctu_number;
    int ctu_offset;
    int row;
    int ctu;
    int group;
    offset = address - frame_base;
    chroma = 0;
    if (address < frame_base || offset >= longint'(ctu_rows) * ctu_columns * CTU_BYTES) begin
      return -1;
    end
    ctu_number = int'(offset / CTU_BYTES);
    ctu_offset = int'(offset % CTU_BYTES);
    row = ctu_number / ctu_columns;
    ctu = ctu_number % ctu_columns;
    chroma = ctu_offset >= 4096;
    group = chroma ? (ctu_offset - 4096) / 64 : ctu_offset / 128;
    return block_index(row, ctu, 8 * group + (block_in_picture(row, ctu, 8 * group + 4) ? 7 : 3));
  endfunction

  // Bursts in address order meet their last beats in the same order, since the data follows the addresses.
  task automatic track_copies();
    int block;
    bit chroma;
    int latency;
    int limit;
    string plane;
    longint end_cycle;
    if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
      block = copy_last_block(longint'(axi_awaddr), chroma);
      copy_block.push_back(block);
      copy_chroma.push_back(chroma);
      copy_addresses++;
    end
    if (axi_wvalid === 1'b1 && axi_wready === 1'b1 && axi_wlast === 1'b1) begin
      copy_end.push_back(now);
    end
    while (copy_block.size() > 0 && copy_end.size() > 0) begin
      block = copy_block.pop_front();
      chroma = copy_chroma.pop_front();
      end_cycle = copy_end.pop_front();
      if (block < 0 || accept_cycle[block] < 0) begin
        fail("copy latency: a burst of a group whose last block was not written");
      end else begin
        latency = int'(end_cycle - accept_cycle[block]);
        copies_measured[chroma]++;
        if (latency > copy_latency_max[chroma]) begin
          copy_latency_max[chroma] = latency;
        end
        limit = chroma ? COPY_CHROMA_LIMIT : COPY_LUMA_LIMIT;
        plane = chroma ? "chroma" : "luma";
        if (latency > limit && !copy_reported[chroma]) begin
          fail($sformatf("%s burst of block %0d ends %0d cycles after the block was accepted, more than %0d",
                         plane, block, latency, limit));
          copy_reported[chroma] = 1;
        end
      end
    end
  endtask

  task automatic print_copies();
    if (copy_block.size() != 0 || copy_end.size() != 0) begin
      fail($sformatf("copy latency: %0d burst addresses and %0d last beats left unmatched", copy_block.size(), copy_end.size()));
    end
    if (copies_measured[0] + copies_measured[1] != copy_addresses) begin
      fail($sformatf("copy latency: %0d bursts measured of %0d", copies_measured[0] + copies_measured[1], copy_addresses));
    end
    if (copies_measured[0] == 0 || copies_measured[1] == 0) begin
      fail("copy latency: no luma or no chroma burst was measured");
    end
    $display("FIGURE copy_latency_luma %0d", copy_latency_max[0]);
    $display("FIGURE copy_latency_chroma %0d", copy_latency_max[1]);
  endtask

  task automatic print_intervals();
    real worst_read;
    real worst_write;
    real value;
    worst_read = 0.0;
    worst_write = 0.0;
    for (int n = 0; n < 4; n++) begin
      if (read_interval_count[n] == 0 || write_interval_count[n] == 0) begin
        fail($sformatf("engine %0d has no accepted requests in the steady window %0d to %0d", n, window_start, window_end));
        continue;
      end
      value = real'(read_interval_sum[n]) / real'(read_interval_count[n]);
      if (value > worst_read) begin
        worst_read = value;
      end
      value = real'(write_interval_sum[n]) / real'(write_interval_count[n]);
      if (value > worst_write) begin
        worst_write = value;
      end
    end
    $display("INFO steady window cycles %0d to %0d", window_start, window_end);
    $display("FIGURE read_interval %0.3f", worst_read);
    $display("FIGURE write_interval %0.3f", worst_write);
  endtask

  //--------------------------------------------------------------------------
  // Tests
  //--------------------------------------------------------------------------
  task automatic bring_up(int width_units, int height_units, longint base);
    wait_bridge();
    configure(width_units, height_units, base);
    power_up();
  endtask

  // Ports close a few cycles after the register write that closes them
  task automatic close_ports(logic [11:0] address, logic [31:0] data);
    ports_open = 0;
    reg_write(address, data);
    wait_clk(4);
    ports_closed = 1;
  endtask

  // Every engine with a row in the picture has written this many blocks of the frame
  task automatic wait_all_written(int blocks);
    bit done;
    do begin
      wait_clk(8);
      done = 1;
      for (int n = 0; n < 4; n++) begin
        if (frame_writes[n] < blocks && !write_finished[n]) begin
          done = 0;
        end
      end
    end while (!done);
  endtask

  // The model after a core reset: registers at reset values, nothing in flight
  task automatic after_core_reset();
    ports_closed = 1;
    ports_open = 0;
    for (int n = 0; n < 4; n++) begin
      write_error_expected[n] = 0;
    end
  endtask

  task automatic check_reset_values(string when);
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, {"CTRL reset value, ", when});
    reg_expect(REG_PIC_SIZE, 32'hFFFF_FFFF, 32'h0, {"PIC_SIZE reset value, ", when});
    reg_expect(REG_POWER, 32'hFFFF_FFFF, 32'h7, {"POWER reset value, ", when});
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h1, {"STATUS reset value, ", when});
    for (int n = 0; n < 4; n++) begin
      reg_expect(REG_PROGRESS + 4 * n, 32'h8000_0000, 32'h0, {"PROGRESS valid after reset, ", when});
    end
  endtask

  // Full-rate frame at 1920x1080, the throughput figures
  task automatic test_workload();
    watchdog_limit = now + 700000;
    knobs_full_rate();
    strict_write_flow = 1;
    measure_intervals = 1;
    measure_copies = 1;
    bring_up(240, 135, 40'h12_3456_7000);
    start_frame();
    finish_frame("1080p workload", 1);
    measure_copies = 0;
    print_intervals();
    print_copies();
    if (last_row_reads == 0) begin
      fail("no own-row read of the last CTU row was answered with data");
    end
  endtask

  // 1920x1080 to the frame end with reads waiting on progress, then with +uhd 3840x2160. Reads race every
  // opening write for the CTU it evicts, and wrong writes move opening writes into the phases where the timed
  // reads wait longest.
  task automatic test_frame1080();
    watchdog_limit = now + 700000;
    knobs_full_rate();
    mix_own_done = 20;
    mix_above_done = 10;
    mix_own_near = 35;
    mix_above_near = 20;
    lead_percent = 25;
    lag_percent = 10;
    reads_never_wait = 0;
    race_percent = 100;
    race_steer = 1;
    strict_write_flow = 1;
    bring_up(240, 135, 40'h80_0000_0000);
    start_frame();
    finish_frame("1080p with progress waits", 1);
    require_races("1080p");
    if (discards_then_early == 0) begin
      fail("no discarded write was followed by the next one within three cycles");
    end
    if (reads_unopened == 0) begin
      fail("no read of a CTU not yet opened was accepted");
    end
    if (last_row_reads == 0) begin
      fail("no own-row read of the last CTU row was answered with data");
    end
    if (reads_waited == 0) begin
      fail("no read waited on progress");
    end
    if (own_races == 0 || above_races == 0) begin
      fail($sformatf("reads of an evicted CTU's first block after its opening write: %0d own, %0d above, expected both",
                     own_races, above_races));
    end

    if ($test$plusargs("uhd")) begin
      stage("3840x2160");
      watchdog_limit = now + 1500000;
      reads_unopened = 0;
      last_row_reads = 0;
      reads_waited = 0;
      own_races = 0;
      above_races = 0;
      print_races();
      clear_races();
      configure(480, 270, 40'h90_0000_0000);
      start_frame();
      finish_frame("2160p with progress waits", 1);
      require_races("2160p");
      if (reads_unopened == 0 || last_row_reads == 0 || reads_waited == 0) begin
        fail($sformatf("2160p: %0d reads of unopened CTUs, %0d of the last row with data, %0d waited, expected some of each",
                       reads_unopened, last_row_reads, reads_waited));
      end
      if (own_races == 0 || above_races == 0) begin
        fail($sformatf("2160p: reads of an evicted CTU's first block after its opening write: %0d own, %0d above",
                       own_races, above_races));
      end
    end
  endtask

  // 11 CTUs wide, heights that are not multiples of 64, two frames
  task automatic test_narrow();
    watchdog_limit = now + 400000;
    knobs_full_rate();
    mix_own_done = 40;
    mix_above_done = 20;
    mix_own_near = 15;
    mix_above_near = 15;
    lead_percent = 10;
    lag_percent = 10;
    reads_never_wait = 0;
    strict_write_flow = 1;
    bring_up(85, 45, 40'h00_4000_0000);
    start_frame();
    finish_frame("680x360", 1);
    configure(88, 38, 40'h00_5000_1000);
    for (int n = 0; n < 4; n++) begin
      write_gap_low[n] = 3 + n;
      write_gap_high[n] = 3 + n;
    end
    race_percent = 80;
    start_frame();
    finish_frame("704x304", 1);

    // The last row on each engine, below a partial CTU row across 18 columns, then below a full one
    for (int n = 0; n < 4; n++) begin
      write_gap_low[n] = 6;
      write_gap_high[n] = 6;
    end
    race_percent = 0;
    for (int engine = 0; engine < 4; engine++) begin
      configure(140, 8 * (engine == 0 ? 4 : engine) + 4, 40'h00_6000_0000);
      start_frame();
      finish_frame($sformatf("1120 wide, last row on engine %0d below a partial CTU row", engine), 1);
    end
    for (int engine = 0; engine < 4; engine++) begin
      configure(24, 8 * (engine == 0 ? 4 : engine) + 8, 40'h00_6100_0000);
      start_frame();
      finish_frame($sformatf("192 wide, last row on engine %0d", engine), 1);
    end
    if (last_row_reads == 0) begin
      fail("no own-row read of the last CTU row was answered with data");
    end
  endtask

  // Random picture sizes, rates, reads and illegal writes
  task automatic test_random();
    watchdog_limit = now + 400000;
    race_steer = 1;
    bring_up(draw_range(40, 72), draw_range(16, 60), {8'h10, 20'(draw()), 12'h000});
    for (int frame = 0; frame < 2; frame++) begin
      knobs_random();

      // Upper rows faster in the first frame, so the eviction hold binds
      if (frame == 0) begin
        for (int n = 0; n < 4; n++) begin
          write_gap_low[n] = 1 + 2 * n;
          write_gap_high[n] = 4 + 2 * n;
        end
      end
      start_frame();
      finish_frame($sformatf("random frame %0d", frame), 1);
      configure(draw_range(24, 72), draw_range(16, 48), {8'h20, 20'(draw()), 12'h000});
    end
    if (reads_evicted == 0) begin
      fail("no read of an evicted CTU was answered");
    end
    if (reads_unopened == 0) begin
      fail("no read of a CTU not yet opened was accepted");
    end
    if (reads_waited == 0) begin
      fail("no read waited on progress");
    end
  endtask

  // AXI stalls, random back-pressure, an error response, then recovery at the full rate
  task automatic test_backpressure();
    longint release_cycle;
    int ahead_before;
    int moved_before;
    logic [31:0] status;
    watchdog_limit = now + 300000;
    knobs_full_rate();
    bring_up(160, 32, 40'h33_0000_0000);
    start_frame();
    wait_clk(3000);
    stall_address = 1;
    stall_data = 1;
    wait_clk(4000);
    stall_address = 0;
    stall_data = 0;
    wait_clk(1000);
    stall_address = 1;
    wait_clk(1500);
    stall_address = 0;
    wait_clk(1000);
    stall_data = 1;
    wait_clk(1500);
    stall_data = 0;

    // Addresses alone stalled at random while W runs: the data of a burst goes out while its address waits
    // behind two others, and the next burst, often of another engine and CTU column, is chosen meanwhile, so
    // every address must still be that of its own data (interface, AXI4 write master)
    wait_clk(500);
    ahead_before = bursts_ahead;
    moved_before = bursts_ahead_moved;
    address_stall_percent = 80;
    wait_clk(2000);
    address_stall_percent = 0;
    wait_clk(100);
    $display("INFO address stalls alone: %0d bursts ended three ahead of their addresses, %0d of them followed by a burst in another CTU column",
             bursts_ahead - ahead_before, bursts_ahead_moved - moved_before);
    if (bursts_ahead_moved - moved_before == 0) begin
      fail("address stalls alone: no burst ended three ahead of its address with the next burst in another CTU column");
    end
    stall_percent = 50;
    wait_clk(3000);
    error_response = 1;
    while (error_responses == 0) begin
      wait_clk(1);
    end
    error_response = 0;
    stall_percent = 0;
    release_cycle = now;

    // Recovery at the full rate
    window_manual = 1;
    window_start = release_cycle + 3000;
    window_end = release_cycle + 12000;
    measure_intervals = 1;
    wait_clk(12100);
    for (int n = 0; n < 4; n++) begin
      if (write_interval_count[n] == 0) begin
        fail($sformatf("engine %0d wrote nothing in the recovery window", n));
      end else if (real'(write_interval_sum[n]) / real'(write_interval_count[n]) > 6.0) begin
        fail($sformatf("engine %0d write interval %0.3f after AXI recovery, expected 6.0", n,
                       real'(write_interval_sum[n]) / real'(write_interval_count[n])));
      end
    end
    measure_intervals = 0;
    finish_frame("back-pressure", 1);
    reg_expect(REG_STATUS, 32'h100, 32'h100, "AXI write error set");
    reg_write(REG_STATUS, 32'h100);
    reg_expect(REG_STATUS, 32'h100, 32'h0, "AXI write error cleared");
  endtask

  task automatic expect_error_response(bit write, logic [11:0] address, logic [2:0] size, string what);
    logic [31:0] data;
    bit error;
    bit aborted;
    ahb_transfer(write, address, 32'hFFFF_FFFF, size, data, error, aborted);
    if (!error) begin
      fail($sformatf("AHB %s: expected ERROR", what));
    end
  endtask

  // Register map, reset values, masks, W1C and access errors
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    bit aborted;
    watchdog_limit = now + 200000;

    // Reset values
    check_reset_values("after power-on reset");

    // Writable fields
    reg_write(REG_PIC_SIZE, 32'hFFFF_FFFF);
    reg_expect(REG_PIC_SIZE, 32'hFFFF_FFFF, 32'h03FF_03FF, "PIC_SIZE fields");
    reg_write(REG_PIC_SIZE, 32'h0);
    reg_expect(REG_PIC_SIZE, 32'hFFFF_FFFF, 32'h0, "PIC_SIZE cleared");
    reg_write(REG_FRAME_BASE_LO, 32'hFFFF_FFFF);
    reg_expect(REG_FRAME_BASE_LO, 32'hFFFF_FFFF, 32'hFFFF_F000, "FRAME_BASE_LO low bits read zero");
    reg_write(REG_FRAME_BASE_LO, 32'h1234_5678);
    reg_expect(REG_FRAME_BASE_LO, 32'hFFFF_FFFF, 32'h1234_5000, "FRAME_BASE_LO");
    reg_write(REG_FRAME_BASE_HI, 32'hFFFF_FFFF);
    reg_expect(REG_FRAME_BASE_HI, 32'hFFFF_FFFF, 32'h0000_00FF, "FRAME_BASE_HI field");
    reg_write(REG_FRAME_BASE_HI, 32'h0000_005A);
    reg_expect(REG_FRAME_BASE_HI, 32'hFFFF_FFFF, 32'h0000_005A, "FRAME_BASE_HI");
    reg_write(REG_POWER, 32'hFFFF_FFF8);
    reg_expect(REG_POWER, 32'hFFFF_FFFF, 32'h0, "POWER fields");
    reg_write(REG_POWER, 32'h7);
    reg_expect(REG_POWER, 32'hFFFF_FFFF, 32'h7, "POWER");
    reg_write(REG_CTRL, 32'hFFFF_FFFC);
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL unused bits");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h1, "STATUS idle is read-only");
    reg_write(REG_PROGRESS, 32'hFFFF_FFFF);
    reg_expect(REG_PROGRESS, 32'h8000_0000, 32'h0, "PROGRESS is read-only");

    // Unused offsets read zero and take no write
    for (int i = 0; i < 6; i++) begin
      logic [11:0] address;
      address = (i == 0) ? 12'h018 : (i == 1) ? 12'h01C : (i == 2) ? 12'h030 : (i == 3) ? 12'h040 : (i == 4) ? 12'h100 : 12'hFFC;
      reg_write(address, 32'hFFFF_FFFF);
      reg_expect(address, 32'hFFFF_FFFF, 32'h0, "unused offset");
    end

    // Only word accesses
    reg_write(REG_PIC_SIZE, 32'h0010_0020);
    expect_error_response(1, REG_PIC_SIZE, 3'd0, "byte write");
    expect_error_response(1, REG_PIC_SIZE, 3'd1, "halfword write");
    expect_error_response(1, REG_PIC_SIZE + 12'd1, 3'd2, "misaligned write");
    expect_error_response(1, REG_PIC_SIZE + 12'd2, 3'd2, "misaligned write");
    expect_error_response(0, REG_PIC_SIZE, 3'd0, "byte read");
    expect_error_response(0, REG_PIC_SIZE + 12'd3, 3'd2, "misaligned read");
    reg_expect(REG_PIC_SIZE, 32'hFFFF_FFFF, 32'h0010_0020, "PIC_SIZE after refused writes");

    // Back-to-back transfers
    ahb_pair(REG_PIC_SIZE, 32'h0008_0009, REG_PIC_SIZE, data, error);
    if (error || data !== 32'h0008_0009) begin
      fail($sformatf("pipelined write then read of PIC_SIZE: error %0d data %h", error, data));
    end

    // A frame with wrong writes from every engine, then the error bits one at a time
    knobs_full_rate();
    for (int n = 0; n < 4; n++) begin
      write_gap_low[n] = 2;
      write_gap_high[n] = 8;
    end
    illegal_write_percent = 4;
    configure(32, 32, 40'h01_0000_0000);
    power_up();
    start_frame();
    wait_all_written(600);
    illegal_write_percent = 0;
    finish_frame_plain("registers frame");
    reg_read(REG_STATUS, status);
    for (int n = 0; n < 4; n++) begin
      if (status[4 + n] !== write_error_expected[n] || !write_error_expected[n]) begin
        fail($sformatf("STATUS write error %0d is %b after wrong writes (expected %b)", n, status[4 + n], write_error_expected[n]));
      end
    end
    reg_write(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS, 32'h0F0, 32'h0F0, "W1C with zeros keeps every bit");
    for (int n = 0; n < 4; n++) begin
      reg_write(REG_STATUS, 32'h10 << n);
      reg_expect(REG_STATUS, 32'h0F0, (32'h0F0 << (n + 1)) & 32'h0F0, $sformatf("W1C of write error %0d alone", n));
      write_error_expected[n] = 0;
    end

    // Progress registers clear at frame start
    start_frame();
    engines_run = 0;
    for (int n = 0; n < 4; n++) begin
      reg_expect(REG_PROGRESS + 4 * n, 32'h8000_0000, 32'h0, "PROGRESS valid cleared by frame start");
    end
    engines_run = 1;
    finish_frame("registers second frame", 1);

    // The largest width PIC_SIZE takes, 127 CTUs, with the frame store just below the top of the address space
    stage("widest picture");
    watchdog_limit = now + 400000;
    for (int n = 0; n < 4; n++) begin
      write_gap_low[n] = 6;
      write_gap_high[n] = 6;
    end
    configure(1016, 9, 40'hFF_FFE0_0000);
    reg_expect(REG_PIC_SIZE, 32'hFFFF_FFFF, 32'h0009_03F8, "PIC_SIZE at the largest width");
    start_frame();
    finish_frame("8128 x 72", 1);
  endtask

  // Pipelined write then read: the read's address phase overlaps the write's data phase
  task automatic ahb_pair(logic [11:0] write_address, logic [31:0] wdata, logic [11:0] read_address,
                          output logic [31:0] rdata, output bit error);
    int guard;
    error = 0;
    held_read_valid = 0;
    @(posedge hclk);
    #(drive_delay);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = write_address;
    ahb_hwrite = 1;
    ahb_hsize = 3'd2;
    guard = 0;
    do begin
      @(posedge hclk);
      guard++;
    end while (ahb_hready !== 1'b1 && guard < 5000);
    #(drive_delay);
    ahb_haddr = read_address;
    ahb_hwrite = 0;
    ahb_hwdata = wdata;
    guard = 0;
    do begin
      @(posedge hclk);
      guard++;
    end while (ahb_hready !== 1'b1 && guard < 5000);
    error = ahb_hresp === 1'b1;
    #(drive_delay);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    guard = 0;
    do begin
      @(posedge hclk);
      guard++;
    end while (ahb_hready !== 1'b1 && guard < 5000);
    error = error || ahb_hresp === 1'b1;
    rdata = ahb_hrdata;
    if (guard >= 5000) begin
      fail("pipelined AHB transfers never complete");
    end
  endtask

  // Power-down and power-up in mid-traffic, then clamps raised under traffic
  task automatic test_power();
    watchdog_limit = now + 300000;
    knobs_full_rate();
    mix_own_near = 10;
    mix_above_near = 10;
    reads_never_wait = 0;
    bring_up(96, 32, 40'h44_0000_0000);
    start_frame();
    wait_all_written(40);

    // Power-down: disable, idle, clamps, restart, clock off
    stage("power-down");
    partial_allowed = 1;
    close_ports(REG_CTRL, 32'h0);
    engines_run = 0;
    wait_idle("before power-down");
    void'(audit_frame(1));
    power_down();
    reg_expect(REG_POWER, 32'h7, 32'h3, "POWER while off");

    stage("Enable and frame start while the partitions are off open nothing");
    new_frame_model();
    reg_write(REG_CTRL, 32'h3);
    wait_clk(300);
    reg_write(REG_CTRL, 32'h0);
    wait_clk(20);

    stage("Power-up: clock, restart held, restart off, clamps off");
    power_up();
    partial_allowed = 0;
    start_frame_keep();
    finish_frame("after power-up", 1);

    stage("Clamps raised while reads are in flight: every read still answered");
    start_frame();
    wait_all_written(20);
    cut_off_during(32'h5, "clamp");
    bring_up(48, 32, 40'h44_0001_0000);
    start_frame();
    finish_frame("after clamped traffic and reset", 1);

    stage("Restart alone while reads are in flight");
    start_frame();
    wait_all_written(20);
    cut_off_during(32'h6, "restart");
    bring_up(48, 32, 40'h44_0002_0000);
    start_frame();
    finish_frame("after restarted traffic and reset", 1);
  endtask

  // POWER changed in mid-traffic: reads in flight then are answered with rsp_err, and a core reset recovers.
  // Responses once the register write has completed must all be errors, and some must have been cut off.
  task automatic cut_off_during(logic [31:0] power, string what);
    reads_cut_off = 0;
    responses_may_fail = 1;
    ports_open = 0;
    reg_write(REG_POWER, power);
    cut_off_from = now + 2;
    wait_clk(4);
    ports_closed = 1;
    wait_clk(300);
    if (reads_cut_off == 0) begin
      fail($sformatf("no read in flight at the %s was answered with rsp_err", what));
    end
    engines_run = 0;
    core_reset(16);
    wait_clk(20);
    after_core_reset();
    drop_requests = 1;
    responses_may_fail = 0;
    cut_off_from = -1;
  endtask

  // Every reset alone and together, in mid-traffic and across a bridge transfer
  task automatic test_resets();
    logic [31:0] data;
    bit error;
    bit aborted;
    int transfer_cycles;
    longint started;
    watchdog_limit = now + 400000;
    knobs_full_rate();
    mix_own_near = 10;
    mix_above_near = 10;
    reads_never_wait = 0;

    stage("Core reset alone in mid-traffic, engines still offering, AHB during and right after");
    bring_up(48, 24, 40'h55_0000_0000);
    start_frame();
    wait_all_written(30);
    ports_open = 0;
    fork
      core_reset(40);
      begin
        wait_clk(12);
        ahb_transfer(0, REG_CTRL, 0, 3'd2, data, error, aborted);
        if (!error) begin
          fail("AHB read while the core is in reset answered OKAY");
        end
      end
    join
    after_core_reset();
    @(posedge hclk);
    ahb_transfer(0, REG_POWER, 0, 3'd2, data, error, aborted);
    if (!error && data !== 32'h7) begin
      fail($sformatf("AHB read in the first cycle after core reset: OKAY with %h, POWER resets to 7", data));
    end
    wait_clk(100);
    engines_run = 0;
    drop_requests = 1;
    wait_bridge();
    check_reset_values("after core reset");
    bring_up(48, 24, 40'h55_0001_0000);
    start_frame();
    finish_frame("after core reset", 1);

    stage("Fabric reset alone in mid-traffic: the engines go on");
    start_frame();
    wait_all_written(30);
    fabric_reset(8);
    ahb_transfer(0, REG_PIC_SIZE, 0, 3'd2, data, error, aborted);
    if (!error && data !== {6'd0, 10'd24, 6'd0, 10'd48}) begin
      fail($sformatf("AHB read in the first cycle after fabric reset: OKAY with %h", data));
    end
    wait_bridge();
    reg_expect(REG_PIC_SIZE, 32'hFFFF_FFFF, {6'd0, 10'd24, 6'd0, 10'd48}, "PIC_SIZE kept by fabric reset");
    reg_expect(REG_CTRL, 32'h1, 32'h1, "CTRL.enable kept by fabric reset");
    finish_frame("across fabric reset", 1);

    stage("Both resets together at their minimum lengths in mid-traffic");
    start_frame();
    wait_all_written(30);
    ports_open = 0;
    fork
      core_reset(16);
      fabric_reset(8);
    join
    after_core_reset();
    wait_clk(20);
    engines_run = 0;
    drop_requests = 1;
    wait_bridge();
    check_reset_values("after both resets");

    stage("Length of one bridge transfer in clk cycles");
    started = now;
    reg_read(REG_PIC_SIZE, data);
    transfer_cycles = int'(now - started) + 2;

    stage("Core reset in each cycle of a write across the bridge");
    for (int k = 0; k <= transfer_cycles; k++) begin
      fork
        begin
          ahb_transfer(1, REG_PIC_SIZE, 32'h0011_0022, 3'd2, data, error, aborted);
          if (aborted) begin
            fail($sformatf("write across the bridge with core reset at cycle %0d never ended", k));
          end
        end
        begin
          @(posedge hclk);
          wait_clk(k);
          core_reset(16);
        end
      join
      wait_bridge();
      reg_expect(REG_PIC_SIZE, 32'hFFFF_FFFF, 32'h0, $sformatf("PIC_SIZE after core reset at cycle %0d of a write", k));
    end

    // A read cut by a core reset ends with ERROR, or with OKAY and the value from before the reset, never
    // with a value read while the core is in reset. The sweep runs past the transfer's own length, because
    // the read data is most exposed at its very end, after the acknowledge and before hclk has taken it.
    stage("Core reset in each cycle of a read across the bridge");
    for (int k = 0; k <= transfer_cycles + 8; k++) begin
      reg_write(REG_PIC_SIZE, 32'h0011_0022 + k);
      fork
        begin
          ahb_transfer(0, REG_PIC_SIZE, 0, 3'd2, data, error, aborted);
          if (aborted) begin
            fail($sformatf("read across the bridge with core reset at cycle %0d never ended", k));
          end else if (!error && data !== 32'h0011_0022 + k) begin
            fail($sformatf("read across the bridge with core reset at cycle %0d: OKAY with %h, expected ERROR or %h", k, data,
                           32'h0011_0022 + k));
          end
        end
        begin
          @(posedge hclk);
          wait_clk(k);
          core_reset(16);
        end
      join
      wait_bridge();
      reg_expect(REG_PIC_SIZE, 32'hFFFF_FFFF, 32'h0, $sformatf("PIC_SIZE after core reset at cycle %0d of a read", k));
    end

    stage("Fabric reset in each cycle of a write across the bridge");
    reg_write(REG_PIC_SIZE, 32'h0001_0001);
    for (int k = 0; k <= transfer_cycles; k++) begin
      fork
        ahb_transfer(1, REG_PIC_SIZE, 32'h0002_0002 + k, 3'd2, data, error, aborted);
        begin
          @(posedge hclk);
          wait_clk(k);
          fabric_reset(8);
        end
      join
      wait_bridge();
      reg_read(REG_PIC_SIZE, data);
      if (data !== 32'h0001_0001 && data !== 32'h0002_0002 + k) begin
        fail($sformatf("PIC_SIZE %h after fabric reset at cycle %0d of a write", data, k));
      end
      reg_write(REG_PIC_SIZE, 32'h0001_0001);
      reg_expect(REG_PIC_SIZE, 32'hFFFF_FFFF, 32'h0001_0001, "bridge after fabric reset");
    end

    stage("Both resets in each cycle of a read across the bridge");
    for (int k = 0; k <= transfer_cycles; k++) begin
      fork
        ahb_transfer(0, REG_PIC_SIZE, 0, 3'd2, data, error, aborted);
        begin
          @(posedge hclk);
          wait_clk(k);
          fork
            core_reset(16);
            fabric_reset(8);
          join
        end
      join
      wait_bridge();
      check_reset_values($sformatf("both resets at cycle %0d of a read", k));
    end

    stage("Core reset falling before a write's address phase");
    for (int k = 0; k < 10; k++) begin
      fork
        core_reset(16);
        begin
          wait_clk(k);
          ahb_transfer(1, REG_PIC_SIZE, 32'h0033_0044, 3'd2, data, error, aborted);
          if (!error || aborted) begin
            fail($sformatf("write started %0d cycles after rst_n fell: error %0d aborted %0d, expected ERROR", k, error, aborted));
          end
        end
      join
      wait_bridge();
      reg_expect(REG_PIC_SIZE, 32'hFFFF_FFFF, 32'h0, $sformatf("PIC_SIZE after a write started %0d cycles into core reset", k));
    end

    stage("Transfers whose address phase meets the end of a fabric reset");
    reg_write(REG_PIC_SIZE, 32'h0005_0006);
    for (int k = 0; k < 2; k++) begin
      fabric_reset_before(k + 1);
      ahb_transfer_now(1, REG_PIC_SIZE, 32'h0007_0008 + k, 3'd2, data, error, aborted);
      if (error || aborted) begin
        fail($sformatf("write with its address phase %0d hclk cycles after hresetn rose: error %0d aborted %0d", k + 1, error,
                       aborted));
      end
      reg_expect(REG_PIC_SIZE, 32'hFFFF_FFFF, 32'h0007_0008 + k, "write kept across the end of a fabric reset");

      fabric_reset_before(k + 1);
      ahb_transfer_now(0, REG_PIC_SIZE, 0, 3'd2, data, error, aborted);
      if (error || aborted || data !== 32'h0007_0008 + k) begin
        fail($sformatf("read with its address phase %0d hclk cycles after hresetn rose: error %0d aborted %0d data %h", k + 1,
                       error, aborted, data));
      end

      fabric_reset_before(k + 1);
      ahb_transfer_now(1, REG_PIC_SIZE, 32'h0009_000A, 3'd0, data, error, aborted);
      if (!error || aborted) begin
        fail($sformatf("byte write with its address phase %0d hclk cycles after hresetn rose: error %0d aborted %0d, expected ERROR",
                       k + 1, error, aborted));
      end
      reg_expect(REG_PIC_SIZE, 32'hFFFF_FFFF, 32'h0007_0008 + k, "byte write refused across the end of a fabric reset");
    end

    stage("Normal operation afterwards");
    after_core_reset();
    bring_up(48, 24, 40'h55_0002_0000);
    start_frame();
    finish_frame("after the reset sweeps", 1);
  endtask

  // Timed reads of committed blocks on every engine, presented in the given cycle: own row, or the row above
  // for engines 1 to 3 when above is set
  task automatic plan_block_reads(longint presented, bit above);
    for (int n = 0; n < 4; n++) begin
      plan_race(n, RACE_NONE, presented, n, 0, 4, (above && n > 0) ? n - 1 : n, 0);
    end
  endtask

  // Core resets swept across the responses of reads in flight. rst_n falls in each of the 13 cycles from the
  // one in which the reads are presented, so the reset begins before, at and after the cycle three ahead of
  // their responses, and rsp_err and rsp_data must be zero in every cycle in which rsp_valid is low. Each pass
  // brings the block up, lets every engine write the first four blocks of its row, learns the phase from a
  // first read, then presents one read per engine in a cycle of the chosen phase, all own-row or, for engines
  // 1 to 3, all of the row above.
  task automatic test_reset_response();
    longint presented;
    longint due [4];
    int phase_wait;
    int passes;
    int due_hits [4];
    watchdog_limit = now + 200000;
    knobs_full_rate();
    wavefront_free = 1;
    write_budget = 4;
    passes = 0;
    for (int n = 0; n < 4; n++) begin
      due_hits[n] = 0;
    end
    for (int above = 0; above < 2; above++) begin
      for (int phase = 0; phase < 3; phase++) begin
        for (int offset = 0; offset <= 12; offset++) begin
          bring_up(8, 32, 40'h88_0000_0000);

          // Only the timed reads below, no others
          for (int n = 0; n < 4; n++) begin
            read_hold_until[n] = now + 64'd1_000_000_000;
          end
          start_frame();
          wait_all_written(4);
          wait_clk(COMMIT_MARGIN);
          plan_block_reads(now + 2, 0);
          wait_clk(16);
          if (phase_origin < 0) begin
            fail("no response after the frame start showed the partition phase");
          end

          // Reads presented in t, accepted in t+2, due at the phase
          presented = now + 4;
          while (phase_of(presented) != phase) begin
            presented++;
          end
          for (int n = 0; n < 4; n++) begin
            phase_wait = 1;
            while (phase_of(presented + 2 + phase_wait) != ((above && n > 0) ? 2 : 1)) begin
              phase_wait++;
            end
            due[n] = presented + 2 + phase_wait + 5;
            if (due[n] == presented + offset + 3) begin
              due_hits[n]++;
            end
          end
          plan_block_reads(presented, above);
          core_reset_at(presented + offset, 16);
          after_core_reset();
          engines_run = 0;
          drop_requests = 1;
          passes++;

          // The ports close two cycles after rst_n falls, so a read presented in t is taken in t+2 unless
          // the reset fell in t or earlier
          for (int n = 0; n < 4; n++) begin
            if (offset >= 1 && read_last_accept[n] != presented + 2) begin
              fail($sformatf("engine %0d read presented in cycle %0d, rst_n falling in %0d: last accepted in %0d, expected %0d",
                             n, presented, presented + offset, read_last_accept[n], presented + 2));
            end
          end
          wait_clk(20);
          drop_requests = 1;
        end
      end
    end
    $display("INFO reset sweep: %0d passes, responses due in the fourth cycle of the reset on engines 0 to 3: %0d %0d %0d %0d, rule broken in %0d %0d %0d %0d cycles",
             passes, due_hits[0], due_hits[1], due_hits[2], due_hits[3], rsp_zero_errors[0], rsp_zero_errors[1],
             rsp_zero_errors[2], rsp_zero_errors[3]);
    for (int n = 0; n < 4; n++) begin
      if (due_hits[n] == 0) begin
        fail($sformatf("reset sweep: no pass had engine %0d's response due in the fourth cycle of the reset", n));
      end
    end

    stage("a whole frame after the sweep");
    write_budget = -1;
    wavefront_free = 0;
    for (int n = 0; n < 4; n++) begin
      read_hold_until[n] = 0;
    end
    bring_up(8, 32, 40'h88_1000_0000);
    start_frame();
    finish_frame("after the reset sweep", 1);
  endtask

  // PROGRESS N against the writes of the frame: valid only for a block that engine N has written, and at least
  // at every block written COMMIT_MARGIN cycles before the read began
  task automatic check_progress(string when);
    logic [31:0] data;
    longint sure;
    int row;
    int ctu;
    int z;
    int written;
    for (int n = 0; n < 4 && n < ctu_rows; n++) begin
      sure = now - COMMIT_MARGIN;
      reg_read(REG_PROGRESS + 4 * n, data);
      if (data[31] === 1'b1) begin
        row = int'(data[22:16]);
        ctu = int'(data[14:8]);
        z = int'(data[7:0]);
        if (row % 4 != n || row >= ctu_rows || ctu >= ctu_columns || accept_cycle[block_index(row, ctu, z)] < 0) begin
          fail($sformatf("PROGRESS %0d reads row %0d ctu %0d z %0d, which engine %0d has not written in this frame (%0d blocks written, %s)",
                         n, row, ctu, z, n, frame_writes[n], when));
          continue;
        end
        step_position(row, ctu, z);
      end else begin
        row = n;
        ctu = 0;
        z = 0;
      end
      if (row < ctu_rows) begin
        written = accept_cycle[block_index(row, ctu, z)];
        if (written >= 0 && written < sure) begin
          fail($sformatf("PROGRESS %0d reads %h, behind block row %0d ctu %0d z %0d written in cycle %0d (%s)", n, data, row, ctu,
                         z, written, when));
        end
      end
    end
  endtask

  task automatic watch_progress(string when);
    check_progress(when);
    while (!(write_finished[0] && write_finished[1] && write_finished[2] && write_finished[3])) begin
      wait_clk(1000);
      check_progress(when);
    end
  endtask

  // STATUS read until idle, for at most the given number of cycles
  task automatic wait_idle_within(int cycles, string when, output bit idle);
    logic [31:0] status;
    longint started;
    started = now;
    idle = 0;
    while (!idle && now < started + cycles) begin
      reg_read(REG_STATUS, status);
      idle = status[0] === 1'b1;
    end
    if (!idle) begin
      fail($sformatf("STATUS.idle still 0 after %0d cycles of STATUS reads (%s)", now - started, when));
    end
  endtask

  // POWER written with value while the block is enabled, then the recovery: CTRL = 0, the engines withdraw,
  // POWER = 0b100 and STATUS read until idle. Reads in flight at the change get rsp_err where it clamps or
  // restarts, and any data where it only stops the clocks. The ports stay closed, and the broken frame's copies
  // are checked as they come but need not be complete.
  task automatic power_change_recovery(logic [2:0] value, string when, output bit idle);
    bit cut;
    int missing;
    stage({"POWER changed in mid-frame: ", when});
    cut = value[0] || value[1];
    partial_allowed = 1;
    reads_cut_off = 0;
    responses_may_fail = cut;
    responses_undefined = !cut;
    ports_open = 0;

    // The design's assertions watch credits and progress, which are not defined from here to the next frame
    // start, so they are off until then
    $assertoff(0, dut);
    reg_write(REG_POWER, {29'd0, value});
    if (cut) begin
      cut_off_from = now + 2;
    end
    wait_clk(4);
    ports_closed = 1;
    reg_write(REG_CTRL, 32'h0);
    engines_run = 0;
    drop_requests = 1;
    reg_write(REG_POWER, 32'h4);
    wait_idle_within(IDLE_LIMIT, when, idle);
    responses_may_fail = 0;
    responses_undefined = 0;
    cut_off_from = -1;
    if (idle) begin
      missing = audit_frame(0);
      $display("INFO cycle %0d: idle after %s, %0d reads cut off, %0d blocks of the broken frame not copied", now, when,
               reads_cut_off, missing);
    end
  endtask

  // POWER written in mid-frame while the block is enabled, then the documented recovery and a new frame. Each
  // value of +power= (digits 0 to 7 but 4, all seven by default) is tried +tries= times (2), in turn, at a
  // seeded cycle of a 256 x 256 frame, try k of n in the k-th of n equal spans of cycles 200 to 12,999. The
  // new frame is checked in full, its PROGRESS registers also while it runs. No restart is added to the
  // recovery.
  task automatic test_power_change();
    string values;
    int tries;
    int value;
    int span;
    int offset;
    bit idle;
    string when;
    values = "0153267";
    tries = 2;
    void'($value$plusargs("power=%s", values));
    void'($value$plusargs("tries=%d", tries));
    span = 12800 / ((tries > 0) ? tries : 1);
    knobs_full_rate();
    mix_own_done = 20;
    mix_above_done = 10;
    mix_own_near = 35;
    mix_above_near = 20;
    lead_percent = 25;
    lag_percent = 10;
    reads_never_wait = 0;
    strict_write_flow = 1;
    bring_up(32, 32, 40'hAA_0000_0000);
    for (int k = 0; k < tries; k++) begin
      for (int i = 0; i < values.len(); i++) begin
        value = int'(values[i]) - int'("0");
        if (value < 0 || value > 7 || value == 4) begin
          fail($sformatf("testbench: +power=%s holds %s, expected digits 0 to 7 other than 4", values, values.substr(i, i)));
          continue;
        end
        watchdog_limit = now + 60000;
        offset = draw_range(200 + k * span, 199 + (k + 1) * span);
        when = $sformatf("POWER %03b, %0d cycles into the frame", value[2:0], offset);
        start_frame();
        wait_clk(offset);
        power_change_recovery(value[2:0], when, idle);
        partial_allowed = 0;

        // The run has failed already. A core reset clears the block so that the other tries still run.
        if (!idle) begin
          core_reset(16);
          after_core_reset();
          wait_clk(20);
          $asserton(0, dut);
          bring_up(32, 32, 40'hAA_0000_0000);
          continue;
        end
        start_frame();
        $asserton(0, dut);
        watch_progress({"frame after ", when});
        finish_frame({"frame after ", when}, 1);
      end
    end
  endtask

  // An engine paused after the first block of a group: the group before goes out meanwhile
  task automatic pause_after_group();
    int index;
    stage("each engine paused after the first block of a group");
    for (int n = 0; n < 4; n++) begin
      while (!(frame_writes[n] % 8 == 4 && last_z[n] >= 8)) begin
        wait_clk(1);
      end

      // The slave stalls while the group ends, so its bursts are still waiting when the engine pauses
      stall_address = 1;
      stall_data = 1;
      while (!(frame_writes[n] % 8 == 1 && last_z[n] >= 8) || write_pending[n]) begin
        wait_clk(1);
      end
      write_engines = 4'hF & ~(4'h1 << n);
      wait_clk(2);
      stall_address = 0;
      stall_data = 0;
      wait_clk(400);
      for (int k = 1; k <= 8; k++) begin
        index = block_index(last_row[n], last_ctu[n], last_z[n] - k);
        if (!luma_seen[index] || !chroma_seen[index]) begin
          fail($sformatf("engine %0d paused after block row %0d ctu %0d z %0d: block z %0d not sent after 400 cycles (luma %0d chroma %0d)",
                         n, last_row[n], last_ctu[n], last_z[n], last_z[n] - k, luma_seen[index], chroma_seen[index]));
          break;
        end
      end
      write_engines = 4'hF;
    end
  endtask

  // A group stored in the SRAM behind one whose last chroma beat waits, then the engine paused inside the
  // group after next: both groups before it go out meanwhile
  task automatic pause_inside_group();
    int index;
    stage("each engine paused inside a group, with the groups before it stored");
    for (int n = 0; n < 4; n++) begin
      while (!(frame_writes[n] % 8 == 0 && last_z[n] >= 16 && last_z[n] < 200)) begin
        wait_clk(1);
      end
      stall_address = 1;
      stall_data = 1;
      while (frame_writes[n] % 8 != 5) begin
        wait_clk(1);
      end
      stall_address = 0;
      stall_data = 0;
      while (frame_writes[n] % 8 != 0) begin
        wait_clk(1);
      end
      while (frame_writes[n] % 8 != 6 || write_pending[n]) begin
        wait_clk(1);
      end
      write_engines = 4'hF & ~(4'h1 << n);
      wait_clk(400);
      for (int k = 6; k <= 21; k++) begin
        index = block_index(last_row[n], last_ctu[n], last_z[n] - k);
        if (!luma_seen[index] || !chroma_seen[index]) begin
          fail($sformatf("engine %0d paused after block row %0d ctu %0d z %0d: block z %0d not sent after 400 cycles (luma %0d chroma %0d)",
                         n, last_row[n], last_ctu[n], last_z[n], last_z[n] - k, luma_seen[index], chroma_seen[index]));
          break;
        end
      end
      write_engines = 4'hF;
    end
  endtask

  // Disable inside an 8-block group: partial bursts, idle, and a frame start needed
  task automatic test_disable();
    int partial_before;
    int bursts_before;
    watchdog_limit = now + 300000;
    knobs_full_rate();
    bring_up(96, 32, 40'h66_0000_0000);
    start_frame();
    wait_all_written(20);
    pause_after_group();
    pause_inside_group();
    while (frame_writes[3] % 8 != 3) begin
      wait_clk(1);
    end
    partial_before = partial_beats;
    partial_allowed = 1;
    close_ports(REG_CTRL, 32'h0);
    wait_idle("after disable");
    if (bursts_open != 0) begin
      fail($sformatf("STATUS.idle with %0d AXI bursts open after disable", bursts_open));
    end
    void'(audit_frame(1));
    if (partial_beats == partial_before) begin
      fail("disable inside a group issued no partial burst");
    end

    stage("Enable alone opens nothing");
    bursts_before = bursts_done;
    reg_write(REG_CTRL, 32'h1);
    wait_clk(300);
    if (bursts_done != bursts_before) begin
      fail("AXI bursts after the disable flush");
    end
    partial_allowed = 0;
    start_frame_keep();
    finish_frame("after disable and frame start", 1);
    disable_sweep();
  endtask

  // Disables that land next to a write handshake. Every pass starts a frame, lets each engine write a few
  // blocks of its first group and offers the next block a set number of cycles after the register write
  // that clears CTRL.enable begins. That write always begins in a clk cycle of the same phase against hclk,
  // so it lands in the same cycle of every pass, and the offsets run from its start to past the closing of
  // the ports. Some handshake then falls in the cycle in which it lands and some in the cycle before.
  // Every block taken must be copied, in the flush's partial bursts or in a whole group's, and idle must rise.
  task automatic disable_sweep();
    logic [31:0] status;
    int transfer;
    int passes;
    int prior;
    int first_taken;
    int last_taken;
    int refusals;
    bit gap;
    longint base;
    longint started;
    bit waiting;
    bit taken [64];
    bit refused [64];
    stage("disables landing next to a write handshake");

    // Reads are off, so the rows below may start before the row above
    read_engines = 4'h0;
    wavefront_free = 1;
    configure(16, 32, 40'h66_1000_0000);
    started = now;
    reg_read(REG_STATUS, status);
    transfer = int'(now - started);
    for (int i = 0; i < 64; i++) begin
      taken[i] = 0;
      refused[i] = 0;
    end
    passes = 0;
    for (int phase = 0; phase < 3; phase++) begin
      for (int offset = 0; offset <= transfer + 8 && offset < 64; offset++) begin
        prior = passes % 8;
        passes++;
        write_budget = prior;
        start_frame();
        do begin
          wait_clk(1);
          waiting = 0;
          for (int n = 0; n < 4; n++) begin
            waiting |= frame_writes[n] < prior || write_pending[n];
          end
        end while (waiting);

        // The register bridge finishes its handshake before the aligned start
        wait_clk(24);
        while (now % 15 != 5 * phase) begin
          wait_clk(1);
        end
        base = now;
        for (int n = 0; n < 4; n++) begin
          timed_write_accepted[n] = -1;
          timed_write_at[n] = base + offset;
        end
        partial_allowed = 1;
        close_ports(REG_CTRL, 32'h0);
        wait_clk(4);
        for (int n = 0; n < 4; n++) begin
          timed_write_at[n] = -1;
          if (timed_write_accepted[n] >= 0 && timed_write_accepted[n] - base < 64) begin
            taken[timed_write_accepted[n] - base] = 1;
          end else begin
            refused[offset] = 1;
          end

          // The engine withdraws a write that the closed port never took
          if (write_pending[n]) begin
            write_pending[n] = 0;
            timed_write_on[n] = 0;
            eng_wr_valid[n] <= 0;
          end
        end
        wait_idle($sformatf("disable at offset %0d after %0d blocks", offset, prior));
        if (bursts_open != 0) begin
          fail($sformatf("STATUS.idle with %0d AXI bursts open after the disable at offset %0d", bursts_open, offset));
        end
        void'(audit_frame(1));
        partial_allowed = 0;
      end
    end
    write_budget = -1;
    read_engines = 4'hF;
    wavefront_free = 0;

    // Handshakes at every offset from the first taken to the last, and refusals after it
    first_taken = -1;
    last_taken = -1;
    refusals = 0;
    for (int i = 0; i < 64; i++) begin
      if (taken[i]) begin
        if (first_taken < 0) begin
          first_taken = i;
        end
        last_taken = i;
      end
    end
    gap = 0;
    for (int i = 0; i < 64; i++) begin
      if (i > last_taken && refused[i]) begin
        refusals++;
      end
      if (first_taken >= 0 && i >= first_taken && i <= last_taken && !taken[i]) begin
        gap = 1;
      end
    end
    $display("INFO disable sweep: %0d passes, register write of %0d cycles, writes taken at offsets %0d to %0d, %0d offsets refused after",
             passes, transfer, first_taken, last_taken, refusals);
    if (first_taken < 0 || first_taken > 2 || gap || refusals == 0) begin
      fail($sformatf("disable sweep: writes taken at offsets %0d to %0d with a gap %0d, %0d refused after, expected every offset from the start to the closing",
                     first_taken, last_taken, gap, refusals));
    end
  endtask

  // Back-to-back illegal reads keep one engine's reads in flight, so STATUS.idle must read 0
  task automatic idle_with_reads();
    logic [31:0] status;
    stage("STATUS.idle with one engine's reads in flight");
    writes_run = 0;
    reads_illegal = 1;
    read_engines = 4'h0;
    read_gap_low = 1;
    read_gap_high = 3;
    start_frame();
    for (int n = 0; n < 4; n++) begin
      read_engines = 4'h1 << n;
      wait_clk(40);
      for (int i = 0; i < 6; i++) begin
        reg_read(REG_STATUS, status);
        if (status[0] !== 1'b0) begin
          fail($sformatf("STATUS.idle is %b while engine %0d has reads in flight", status[0], n));
        end
      end
      read_engines = 4'h0;
      while (read_pending[n]) begin
        wait_clk(1);
      end
      wait_clk(30);
      reg_expect(REG_STATUS, 32'h1, 32'h1, $sformatf("idle once engine %0d's reads are answered", n));
    end
    read_engines = 4'hF;
    reads_illegal = 0;
    writes_run = 1;
    read_gap_low = 1;
    read_gap_high = 1;
  endtask

  // Valid held high on every read port: one read per three cycles, with and without progress waits
  task automatic test_saturate();
    watchdog_limit = now + 200000;
    knobs_full_rate();
    measure_intervals = 1;
    bring_up(64, 32, 40'h77_0000_0000);
    start_frame();
    finish_frame("saturated reads", 1);
    print_intervals();
    mix_own_done = 10;
    mix_above_done = 10;
    mix_own_near = 40;
    mix_above_near = 30;
    lead_percent = 30;
    reads_never_wait = 0;
    measure_intervals = 0;
    start_frame();
    finish_frame("saturated reads with progress waits", 1);
    idle_with_reads();
    finish_frame("reads of one engine at a time", 1);

    // Writes offered back to back into empty buffers are taken at least six cycles apart, and the third and
    // fourth exactly six apart, the engine's full rate (suni-ibc interface, section Engine write port). Only
    // the last pair is held to six, because the rate is fixed once writes flow, not where the first write of
    // a frame meets the packer's room signal.
    stage("back-to-back writes");
    for (int n = 0; n < 4; n++) begin
      write_gap_low[n] = 1;
      write_gap_high[n] = 1;
      burst_accepts[n].delete();
    end
    record_bursts = 1;
    check_last_spacing = 1;
    start_frame();
    wait_all_written(8);
    record_bursts = 0;
    for (int n = 0; n < 4; n++) begin
      if (burst_accepts[n].size() >= 4) begin
        for (int i = 1; i < 4; i++) begin
          if (burst_accepts[n][i] < burst_accepts[n][i - 1] + 6 || (i == 3 && burst_accepts[n][i] != burst_accepts[n][i - 1] + 6)) begin
            fail($sformatf("engine %0d writes %0d and %0d of the frame, offered back to back into empty buffers, accepted in cycles %0d and %0d, expected %s6 apart",
                           n, i, i + 1, burst_accepts[n][i - 1], burst_accepts[n][i], (i == 3) ? "" : "at least "));
          end
        end
      end else if (!write_finished[n]) begin
        fail($sformatf("engine %0d took fewer than 4 writes in the back-to-back phase", n));
      end
    end
    finish_frame("back-to-back writes", 1);
    check_last_spacing = 0;
  endtask

  task automatic run_test(string name);
    case (name)
      "workload":       test_workload();
      "frame1080":      test_frame1080();
      "narrow":         test_narrow();
      "random":         test_random();
      "backpressure":   test_backpressure();
      "registers":      test_registers();
      "power":          test_power();
      "resets":         test_resets();
      "disable":        test_disable();
      "saturate":       test_saturate();
      "reset_response": test_reset_response();
      "power_change":   test_power_change();
      default:          fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Between two tests of one run: the block disabled and idle, and the interval statistics started afresh
  task automatic next_test(string name);
    stage({"next test: ", name});
    engines_run = 0;
    drop_requests = 1;
    close_ports(REG_CTRL, 32'h0);
    wait_idle({"before ", name});
    measure_intervals = 0;
    window_manual = 0;
    window_start = -1;
    window_end = -1;
    for (int n = 0; n < 4; n++) begin
      write_interval_sum[n] = 0;
      write_interval_count[n] = 0;
      read_interval_sum[n] = 0;
      read_interval_count[n] = 0;
    end
  endtask

  initial begin
    // The design's own assertions see a random start state until both resets and the partition restart have acted.
    $assertoff;

    // Every bench variable starts from a known value, whatever the simulator filled in
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    ahb_idle();
    now = 0;
    fail_count = 0;
    blocks_used = MAX_BLOCKS;
    frame_id = 0;
    frame_epoch = 0;
    frame_base = 0;
    set_picture(8, 8);
    checking = 0;
    ports_open = 0;
    open_since = 0;
    ports_closed = 1;
    core_reset_sure = 0;
    core_reset_near = 1;
    reset_low_cycles = 0;
    reset_high_cycles = 0;
    engines_run = 0;
    reads_run = 0;
    drop_requests = 1;
    responses_may_fail = 0;
    responses_undefined = 0;
    held_read_valid = 0;
    held_read_data = 0;
    writes_run = 1;
    read_engines = 4'hF;
    reads_illegal = 0;
    check_last_spacing = 0;
    write_engines = 4'hF;
    cut_off_from = -1;
    reads_cut_off = 0;
    strict_write_flow = 0;
    measure_intervals = 0;
    stall_address = 0;
    stall_data = 0;
    stall_percent = 0;
    address_stall_percent = 0;
    error_response = 0;
    partial_allowed = 0;
    watchdog_limit = 3000000;
    last_activity = 0;
    window_manual = 0;
    in_window = 0;
    window_start = -1;
    window_end = -1;
    read_latency_max = 0;
    reads_accepted = 0;
    reads_waited = 0;
    reads_data = 0;
    reads_error = 0;
    reads_evicted = 0;
    reads_racing = 0;
    own_races = 0;
    above_races = 0;
    reads_unopened = 0;
    last_row_reads = 0;
    hold_cycles = 0;
    writes_back_to_back = 0;
    writes_spaced = 0;
    write_spacing_min = 1000000;
    record_bursts = 0;
    measure_copies = 0;
    copy_block.delete();
    copy_chroma.delete();
    copy_end.delete();
    copy_addresses = 0;
    for (int n = 0; n < 2; n++) begin
      copy_latency_max[n] = 0;
      copies_measured[n] = 0;
      copy_reported[n] = 0;
    end
    race_steer = 0;
    wavefront_free = 0;
    phase_origin = -1;
    races_missed = 0;
    discards_then_early = 0;
    discard_gap_min = 1000000;
    write_budget = -1;
    for (int kind = 0; kind < 3; kind++) begin
      race_last_old[kind] = 0;
      race_worst_old[kind] = 0;
      race_first_error[kind] = 0;
    end
    knobs_full_rate();
    for (int n = 0; n < 4; n++) begin
      race_at[n] = -1;
      race_kind[n] = RACE_NONE;
      read_race[n] = RACE_NONE;
      read_hold_until[n] = 0;
      race_planned[n] = 0;
      steer_target[n] = -1;
      steer_writes[n] = 0;
      write_steering[n] = 0;
      write_last_kind[n] = WRITE_GOOD;
      write_last_epoch[n] = -1;
      last_block_cycle[n] = -1;
      ready_history[n] = 2'b00;
      ready_reported[n] = 0;
      timed_write_at[n] = -1;
      timed_write_on[n] = 0;
      timed_write_accepted[n] = -1;
      eng_wr_valid[n] = 0;
      eng_wr_row[n] = 0;
      eng_wr_ctu[n] = 0;
      eng_wr_blk[n] = 0;
      eng_wr_data[n] = 0;
      eng_rd_valid[n] = 0;
      eng_rd_row[n] = 0;
      eng_rd_ctu[n] = 0;
      eng_rd_bx[n] = 0;
      eng_rd_by[n] = 0;
      eng_rd_bvx[n] = 0;
      eng_rd_bvy[n] = 0;
      write_pending[n] = 0;
      after_last_left[n] = 0;
      write_epoch[n] = 0;
      write_offered[n] = 0;
      write_next[n] = 0;
      write_last_accept[n] = -100;
      write_error_expected[n] = 0;
      write_flow_reported[n] = 0;
      write_finished[n] = 1;
      has_written[n] = 0;
      first_write[n] = -1;
      last_row[n] = 0;
      last_ctu[n] = 0;
      last_z[n] = 0;
      legal_writes[n] = 0;
      illegal_writes[n] = 0;
      read_pending[n] = 0;
      read_epoch[n] = 0;
      read_offered[n] = 0;
      read_next[n] = 0;
      read_last_accept[n] = -100;
      read_strict[n] = 0;
      read_hang_reported[n] = 0;
      read_unopened[n] = 0;
      write_interval_sum[n] = 0;
      write_interval_count[n] = 0;
      read_interval_sum[n] = 0;
      read_interval_count[n] = 0;
      window_count[n] = 0;
      responses[n].delete();
      rsp_zero_errors[n] = 0;
    end
    new_frame_model();
    frame_id = 0;

    reset_both();
    $asserton;
    wait_bridge();

    // +test= may name several tests, separated by commas, which then run one after the other
    names.delete();
    names.push_back("");
    foreach (test_name[i]) begin
      if (test_name[i] == ",") begin
        names.push_back("");
      end else begin
        names[names.size() - 1] = {names[names.size() - 1], test_name.substr(i, i)};
      end
    end
    foreach (names[i]) begin
      if (i > 0) begin
        next_test(names[i]);
      end
      run_test(names[i]);
    end
    finish_test();
  end

endmodule

