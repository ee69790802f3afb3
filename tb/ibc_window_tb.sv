`timescale 1ns/1ps

// Self-checking testbench of the ibc_window partition at its own ports

module ibc_window_tb;
  import ibc_tb_pkg::*;

  localparam int DEPTH = ibc_pkg::WRITE_BUFFER_DEPTH;
  localparam int CYCLES = 24000;

  logic         clk;
  logic         rst_n;
  logic         wr_valid;
  logic [9:0]   wr_addr;
  logic [191:0] wr_data;
  logic         wr_drain;
  logic         wr_done;
  logic         own_valid;
  logic [7:0]   own_x;
  logic [5:0]   own_y;
  logic         nbr_valid;
  logic [7:0]   nbr_x;
  logic [5:0]   nbr_y;
  logic         own_rsp_valid;
  logic [191:0] own_rsp_data;
  logic         nbr_rsp_valid;
  logic [191:0] nbr_rsp_data;
  logic [3:0]   scan_out;

  ibc_window dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .wr_valid      (wr_valid),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_drain      (wr_drain),
    .wr_done       (wr_done),
    .own_valid     (own_valid),
    .own_x         (own_x),
    .own_y         (own_y),
    .nbr_valid     (nbr_valid),
    .nbr_x         (nbr_x),
    .nbr_y         (nbr_y),
    .own_rsp_valid (own_rsp_valid),
    .own_rsp_data  (own_rsp_data),
    .nbr_rsp_valid (nbr_rsp_valid),
    .nbr_rsp_data  (nbr_rsp_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  // Window contents as the SRAMs hold them
  logic [7:0] luma [256][64];
  logic [7:0] cb [128][32];
  logic [7:0] cr [128][32];

  // Write buffer entries, oldest first, with the cycle of their wr_valid
  typedef struct {
    logic [9:0]   addr;
    logic [191:0] data;
    longint       cycle;
  } entry_t;

  entry_t buffer [$];
  int     credits;

  // Expected outputs by cycle
  bit           done_due [longint];
  bit           own_due [longint];
  logic [191:0] own_expected [longint];
  bit           nbr_due [longint];
  logic [191:0] nbr_expected [longint];

  // Test state
  real    clk_period;
  int     seed;
  longint now;
  longint restart_from;
  longint restart_to;
  bit     checking;
  bit     filling;
  int     fill_next;
  int     segment_write;
  int     segment_drain;
  int     segment_read;
  int     reads_checked;
  int     drains_done;
  int     restarts;

  function automatic logic [191:0] window_read(int x, int y);
    logic [191:0] data;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        data[8 * (4 * i + j) +: 8] = luma[(x + j) % 256][y + i];
      end
    end
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        data[128 + 8 * (2 * i + j) +: 8] = cb[((x >> 1) + j) % 128][(y >> 1) + i];
        data[160 + 8 * (2 * i + j) +: 8] = cr[((x >> 1) + j) % 128][(y >> 1) + i];
      end
    end
    return data;
  endfunction

  function automatic void window_write(logic [9:0] addr, logic [191:0] data);
    int row;
    int column;
    row = int'(addr[9:6]);
    column = int'(addr[5:0]);
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        luma[4 * column + j][4 * row + i] = data[8 * (4 * i + j) +: 8];
      end
    end
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        cb[2 * column + j][2 * row + i] = data[128 + 8 * (2 * i + j) +: 8];
        cr[2 * column + j][2 * row + i] = data[160 + 8 * (2 * i + j) +: 8];
      end
    end
  endfunction

  function automatic logic [191:0] random_block();
    return {draw(), draw(), draw(), draw(), draw(), draw()};
  endfunction

  // Outputs of the cycle that ends at this edge
  task automatic check_outputs();
    if (wr_done !== logic'(done_due.exists(now))) begin
      fail($sformatf("wr_done %b, expected %0d", wr_done, done_due.exists(now)));
    end
    if (own_rsp_valid !== logic'(own_due.exists(now))) begin
      fail($sformatf("own_rsp_valid %b, expected %0d", own_rsp_valid, own_due.exists(now)));
    end else if (own_due.exists(now)) begin
      if (own_rsp_data !== own_expected[now]) begin
        fail($sformatf("own response: expected %h, seen %h", own_expected[now], own_rsp_data));
      end
      reads_checked++;
    end
    if (nbr_rsp_valid !== logic'(nbr_due.exists(now))) begin
      fail($sformatf("nbr_rsp_valid %b, expected %0d", nbr_rsp_valid, nbr_due.exists(now)));
    end else if (nbr_due.exists(now)) begin
      if (nbr_rsp_data !== nbr_expected[now]) begin
        fail($sformatf("neighbor response: expected %h, seen %h", nbr_expected[now], nbr_rsp_data));
      end
      reads_checked++;
    end
    done_due.delete(now);
    own_due.delete(now);
    own_expected.delete(now);
    nbr_due.delete(now);
    nbr_expected.delete(now);
  endtask

  // Requests for the next cycle, at most one of a drain and the two reads
  task automatic drive_next();
    longint next;
    int choice;
    int x;
    int y;
    bit own;
    bit quiet;
    next = now + 1;
    wr_valid <= 0;
    wr_drain <= 0;
    own_valid <= 0;
    nbr_valid <= 0;
    own_x <= 8'(draw());
    own_y <= 6'(draw());
    nbr_x <= 8'(draw());
    nbr_y <= 6'(draw());
    wr_addr <= 10'(draw());
    wr_data <= random_block();

    // Restart: nothing written or drained from two cycles before it, and the model emptied when it starts
    quiet = next >= restart_from - 2 && next <= restart_to;
    rst_n <= !(next >= restart_from && next <= restart_to);
    if (next == restart_from) begin
      buffer.delete();
      credits = DEPTH;
    end

    // Writes take a credit each, and wr_done gives it back
    if (!quiet && credits > 0 && (filling ? fill_next < 1024 : chance(segment_write))) begin
      entry_t entry;
      entry.addr = filling ? 10'(fill_next) : 10'(draw());
      entry.data = random_block();
      entry.cycle = next;
      if (filling) begin
        fill_next++;
      end
      buffer.push_back(entry);
      credits--;
      wr_valid <= 1;
      wr_addr <= entry.addr;
      wr_data <= entry.data;
    end

    choice = draw_range(0, 99);
    if (!quiet && choice < segment_drain) begin
      wr_drain <= 1;
      if (buffer.size() > 0 && buffer[0].cycle < next) begin
        window_write(buffer[0].addr, buffer[0].data);
        void'(buffer.pop_front());
        done_due[next + 2] = 1;
        drains_done++;
      end
    end else if (!filling && choice < segment_drain + segment_read) begin
      x = draw_range(0, 255);
      y = draw_range(0, 60);
      own = draw() % 2 == 0;

      // A restart edge in the cycle of the request or in the three after it clears the read
      if (!(next + 3 >= restart_from && next <= restart_to)) begin
        if (own) begin
          own_due[next + 4] = 1;
          own_expected[next + 4] = window_read(x, y);
        end else begin
          nbr_due[next + 4] = 1;
          nbr_expected[next + 4] = window_read(x, y);
        end
      end
      if (own) begin
        own_valid <= 1;
        own_x <= 8'(x);
        own_y <= 6'(y);
      end else begin
        nbr_valid <= 1;
        nbr_x <= 8'(x);
        nbr_y <= 6'(y);
      end
    end
  endtask

  // Traffic mix, changed every few hundred cycles, and the next restart
  task automatic plan();
    // The SRAMs start unknown, so every block of the window is written before the first read
    if (filling && fill_next == 1024 && buffer.size() == 0) begin
      filling = 0;
    end
    if (now % 400 == 0 && !filling) begin
      segment_write = draw_range(0, 60);
      segment_drain = (draw() % 4 == 0) ? 0 : draw_range(10, 60);
      segment_read = draw_range(20, 100 - segment_drain);
    end
    if (!filling && now > restart_to + 4 && chance(1) && draw() % 8 == 0) begin
      restart_from = now + 4;
      restart_to = restart_from + draw_range(0, 9);
      restarts++;
    end
  endtask

  always @(posedge clk) begin
    now_cycle = now;
    if (checking) begin
      check_outputs();
    end
    if (now == 4) begin
      checking = 1;
      $asserton;
    end
    if (credits < DEPTH && wr_done === 1'b1) begin
      credits++;
    end
    plan();
    drive_next();
    if (now >= CYCLES) begin
      finish();
    end
    now++;
  end

  task automatic finish();
    if (reads_checked < 1000 || drains_done < 1024 || restarts < 3) begin
      fail($sformatf("too little traffic: %0d responses, %0d drains, %0d restarts", reads_checked, drains_done, restarts));
    end
    $display("INFO %0d responses, %0d drains, %0d restarts", reads_checked, drains_done, restarts);
    if (fail_count > 0) begin
      $display("BENCH FAIL %0d errors", fail_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    clk_period = 1.0;
    void'($value$plusargs("period_ns=%f", clk_period));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    fail_count = 0;
    now = 0;
    checking = 0;
    filling = 1;
    fill_next = 0;
    credits = DEPTH;
    segment_write = 30;
    segment_drain = 34;
    segment_read = 0;
    reads_checked = 0;
    drains_done = 0;
    restarts = 0;

    // The design's assertions and the checks wait until the first restart has acted
    $assertoff;
    restart_from = 0;
    restart_to = 3;
    rst_n = 0;
    wr_valid = 0;
    wr_addr = 0;
    wr_data = 0;
    wr_drain = 0;
    own_valid = 0;
    own_x = 0;
    own_y = 0;
    nbr_valid = 0;
    nbr_x = 0;
    nbr_y = 0;
    clk = 0;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
    join_none
  end

endmodule
