// AXI4 write slave holding the frame-store image of the testbench

module suni_ibc_tb_axi
  import ibc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_reset_sure,
  input  logic         core_reset_near,
  input  logic         checking,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [39:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,

  input  logic         stall_address,
  input  logic         stall_data,
  input  int           stall_percent,
  input  int           address_stall_percent,
  input  logic         error_response,
  input  logic         partial_allowed,

  output int           bursts_done,
  output int           bursts_open,
  output int           beats_done,
  output int           error_responses,
  output int           partial_beats,
  output int           bursts_ahead,
  output int           bursts_ahead_moved
);

  typedef struct {
    longint address;
    int     length;
    int     beat;
  } burst_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strobe;
    logic         last;
  } beat_t;

  burst_t address_queue [$];
  beat_t  data_queue [$];
  int     response_delay [$];
  logic   response_error [$];
  int     response_wait;

  // Data running ahead of the addresses: bursts whose last beat was taken before their address (beats
  // with wlast waiting in data_queue), bursts counted in the order of their data and of their addresses,
  // the numbers of the bursts that ended three ahead, and the CTU column of the last address taken
  int     data_bursts_waiting;
  int     data_bursts_taken;
  int     addresses_taken;
  int     ahead_numbers [$];
  int     previous_column;
  bit     payload_reported;

  // With +zero_unreceived, lanes of a sent beat that hold no received block must carry zeros
  bit     zero_unreceived;

  // Burst address and length against the frame-store layout
  function automatic void check_address(longint address, int length);
    longint offset;
    int ctu_number;
    int ctu_offset;
    int row;
    int ctu;
    int group;
    int expected;
    bit right_in;

    // 4 KiB boundary
    assert ((address & 64'hFFF) + 32 * (length + 1) <= 4096)
      else $error("AXI burst at %h, %0d beats, crosses a 4 KiB boundary", address, length + 1);

    offset = address - frame_base;
    if (address < frame_base || offset >= longint'(ctu_rows) * ctu_columns * CTU_BYTES) begin
      fail($sformatf("AXI burst at %h is outside the frame store (base %h)", address, frame_base));
      return;
    end
    ctu_number = int'(offset / CTU_BYTES);
    ctu_offset = int'(offset % CTU_BYTES);
    row = ctu_number / ctu_columns;
    ctu = ctu_number % ctu_columns;
    if (ctu_offset < 4096) begin
      group = ctu_offset / 128;
      if (ctu_offset % 128 != 0) begin
        fail($sformatf("luma burst at %h is not group aligned", address));
        return;
      end
    end else begin
      group = (ctu_offset - 4096) / 64;
      if ((ctu_offset - 4096) % 64 != 0) begin
        fail($sformatf("chroma burst at %h is not group aligned", address));
        return;
      end
    end
    if (!block_in_picture(row, ctu, 8 * group)) begin
      fail($sformatf("AXI burst at %h covers a group outside the picture (row %0d ctu %0d group %0d)", address, row, ctu, group));
      return;
    end
    right_in = block_in_picture(row, ctu, 8 * group + 4);
    expected = (ctu_offset < 4096) ? (right_in ? 3 : 1) : (right_in ? 1 : 0);

    // A disable flush may end the burst after the last beat that holds a received block
    if (length != expected && !(partial_allowed && length < expected)) begin
      fail($sformatf("%s burst at %h has awlen %0d, expected %0d", (ctu_offset < 4096) ? "luma" : "chroma", address,
                     length, expected));
    end
  endfunction

  // CTU column of a burst address, -1 outside the frame store
  function automatic int ctu_column(longint address);
    longint offset;
    offset = address - frame_base;
    if (address < frame_base || offset >= longint'(ctu_rows) * ctu_columns * CTU_BYTES) begin
      return -1;
    end
    return int'(offset / CTU_BYTES) % ctu_columns;
  endfunction

  // One block of a beat: strobes whole or empty, data as written, copied once
  function automatic void check_block(int index, int row, int ctu, int z, bit chroma,
                                      logic [127:0] bytes, logic [15:0] strobe, int size, longint address);
    logic [191:0] expected;
    logic [127:0] expected_bytes;
    logic [15:0]  full;
    full = (size == 16) ? 16'hFFFF : 16'h00FF;
    strobe = strobe & full;
    if (strobe == 0) begin
      if (!partial_allowed) begin
        fail($sformatf("AXI beat at %h leaves block z %0d unstrobed outside a disable flush", address, z));
      end
      if (zero_unreceived && (bytes & {{64{size == 16}}, 64'hFFFF_FFFF_FFFF_FFFF}) !== 128'h0) begin
        fail($sformatf("AXI beat at %h: lane of block z %0d, not received, carries %h, expected zeros", address, z, bytes));
      end
      return;
    end
    if (strobe != full) begin
      fail($sformatf("AXI beat at %h strobes part of block z %0d (%h)", address, z, strobe));
      return;
    end
    if (accept_cycle[index] < 0) begin
      fail($sformatf("AXI copies block row %0d ctu %0d z %0d that no engine wrote", row, ctu, z));
      return;
    end
    expected = block_data(frame_id, row, ctu, z);
    expected_bytes = chroma ? {64'h0, expected[191:128]} : expected[127:0];
    if ((bytes & {{64{size == 16}}, 64'hFFFF_FFFF_FFFF_FFFF}) != expected_bytes) begin
      fail($sformatf("AXI data of block row %0d ctu %0d z %0d %s: expected %h, seen %h",
                     row, ctu, z, chroma ? "chroma" : "luma", expected_bytes, bytes));
    end
    if (chroma) begin
      if (chroma_seen[index]) begin
        fail($sformatf("chroma of block row %0d ctu %0d z %0d copied twice", row, ctu, z));
      end
      chroma_seen[index] = 1;
    end else begin
      if (luma_seen[index]) begin
        fail($sformatf("luma of block row %0d ctu %0d z %0d copied twice", row, ctu, z));
      end
      luma_seen[index] = 1;
    end
  endfunction

  function automatic void check_beat(burst_t burst, beat_t beat);
    longint offset;
    int ctu_number;
    int ctu_offset;
    int row;
    int ctu;
    int group;
    int z;
    offset = burst.address - frame_base;
    if (burst.address < frame_base || offset >= longint'(ctu_rows) * ctu_columns * CTU_BYTES) begin
      return;
    end
    ctu_number = int'(offset / CTU_BYTES);
    ctu_offset = int'(offset % CTU_BYTES);
    row = ctu_number / ctu_columns;
    ctu = ctu_number % ctu_columns;
    if (beat.last != (burst.beat == burst.length)) begin
      fail($sformatf("AXI wlast %0d on beat %0d of a %0d-beat burst at %h", beat.last, burst.beat, burst.length + 1, burst.address));
    end
    if (ctu_offset < 4096) begin
      group = ctu_offset / 128;
      for (int half = 0; half < 2; half++) begin
        z = 8 * group + 2 * burst.beat + half;
        check_block(block_index(row, ctu, z), row, ctu, z, 0, beat.data[128 * half +: 128],
                    beat.strobe[16 * half +: 16], 16, burst.address);
      end
    end else begin
      group = (ctu_offset - 4096) / 64;
      for (int quarter = 0; quarter < 4; quarter++) begin
        z = 8 * group + 4 * burst.beat + quarter;
        check_block(block_index(row, ctu, z), row, ctu, z, 1, {64'h0, beat.data[64 * quarter +: 64]},
                    {8'h0, beat.strobe[8 * quarter +: 8]}, 8, burst.address);
      end
    end
  endfunction

  always @(posedge clk) begin
    // Valid signals must rest while the core is in reset
    if (core_reset_sure && (axi_awvalid === 1'b1 || axi_wvalid === 1'b1)) begin
      fail("AXI valid while the core is in reset");
    end
    if (checking && ($isunknown(axi_awvalid) || $isunknown(axi_wvalid) || $isunknown(axi_bready))) begin
      fail("AXI control output unknown");
    end
    if (checking && !core_reset_near && axi_bready !== 1'b1) begin
      fail("AXI bready low outside reset");
    end
    if (checking && !core_reset_near && !payload_reported
        && ($isunknown(axi_awaddr) || $isunknown(axi_awlen) || $isunknown(axi_wdata) || $isunknown(axi_wstrb)
            || $isunknown(axi_wlast))) begin
      fail($sformatf("AXI payload unknown after reset: awaddr %h awlen %h wstrb %h wlast %b wdata %h", axi_awaddr, axi_awlen,
                     axi_wstrb, axi_wlast, axi_wdata));
      payload_reported = 1;
    end

    if (!rst_n) begin
      address_queue.delete();
      data_queue.delete();
      response_delay.delete();
      response_error.delete();
      response_wait = 0;
      data_bursts_waiting = 0;
      data_bursts_taken = 0;
      addresses_taken = 0;
      ahead_numbers.delete();
      previous_column = -1;
      axi_awready <= 0;
      axi_wready <= 0;
      axi_bvalid <= 0;
      axi_bresp <= 0;
      bursts_open <= 0;
    end else begin
      // Address channel
      if (axi_awvalid === 1'b1 && axi_awready) begin
        burst_t burst;
        burst.address = longint'(axi_awaddr);
        burst.length = int'(axi_awlen);
        burst.beat = 0;
        check_address(burst.address, burst.length);
        address_queue.push_back(burst);

        // A burst that ended three ahead, whose address came before one in another CTU column
        while (ahead_numbers.size() > 0 && ahead_numbers[0] < addresses_taken - 1) begin
          void'(ahead_numbers.pop_front());
        end
        if (ahead_numbers.size() > 0 && ahead_numbers[0] == addresses_taken - 1) begin
          if (ctu_column(burst.address) != previous_column) begin
            bursts_ahead_moved <= bursts_ahead_moved + 1;
          end
          void'(ahead_numbers.pop_front());
        end
        previous_column = ctu_column(burst.address);
        addresses_taken++;
      end

      // Data channel
      if (axi_wvalid === 1'b1 && axi_wready) begin
        beat_t beat;
        beat.data = axi_wdata;
        beat.strobe = axi_wstrb;
        beat.last = axi_wlast;
        data_queue.push_back(beat);
        if (axi_wlast) begin
          data_bursts_waiting++;
        end
        if (axi_wstrb != 32'hFFFF_FFFF) begin
          partial_beats <= partial_beats + 1;
        end
        beats_done <= beats_done + 1;
      end

      // Beats meet their bursts in address order
      while (data_queue.size() > 0 && address_queue.size() > 0) begin
        check_beat(address_queue[0], data_queue[0]);
        if (address_queue[0].beat == address_queue[0].length) begin
          void'(address_queue.pop_front());
          response_delay.push_back(draw_range(0, 3));
          response_error.push_back(error_response);
        end else begin
          address_queue[0].beat++;
        end
        if (data_queue[0].last) begin
          data_bursts_waiting--;
        end
        void'(data_queue.pop_front());
      end

      // A burst whose data ended while the addresses of two bursts before it and its own were all still
      // waiting: the master chose it and sent its data while the address side held three bursts
      if (axi_wvalid === 1'b1 && axi_wready && axi_wlast) begin
        if (data_bursts_waiting >= 3) begin
          bursts_ahead <= bursts_ahead + 1;
          ahead_numbers.push_back(data_bursts_taken);
        end
        data_bursts_taken++;
      end
      bursts_open <= address_queue.size() + response_delay.size() + (axi_bvalid ? 1 : 0);

      // Write responses
      if (axi_bvalid && axi_bready === 1'b1) begin
        axi_bvalid <= 0;
        bursts_done <= bursts_done + 1;
      end else if (!axi_bvalid && response_delay.size() > 0) begin
        if (response_wait >= response_delay[0]) begin
          axi_bvalid <= 1;
          axi_bresp <= response_error[0] ? 2'b10 : 2'b00;
          if (response_error[0]) begin
            error_responses <= error_responses + 1;
          end
          void'(response_delay.pop_front());
          void'(response_error.pop_front());
          response_wait = 0;
        end else begin
          response_wait++;
        end
      end

      // Ready pattern
      axi_awready <= !stall_address && !(stall_percent > 0 && chance(stall_percent))
                     && !(address_stall_percent > 0 && chance(address_stall_percent));
      axi_wready <= !stall_data && !(stall_percent > 0 && chance(stall_percent));
    end
  end

  initial begin
    bursts_done = 0;
    beats_done = 0;
    error_responses = 0;
    partial_beats = 0;
    bursts_ahead = 0;
    bursts_ahead_moved = 0;
    data_bursts_waiting = 0;
    data_bursts_taken = 0;
    addresses_taken = 0;
    previous_column = -1;
    bursts_open = 0;
    response_wait = 0;
    payload_reported = 0;
    zero_unreceived = $test$plusargs("zero_unreceived");
  end

endmodule
