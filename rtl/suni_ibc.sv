// Top level of the intra-block-copy reference store.
// Four row partitions on the switchable supply hold the engines' reference windows. The always-on top
// checks every read against legality, progress and the slot tags, sends writes and reads to the
// partitions in a fixed three-phase rotation, and copies every write to the frame store over AXI4.
// Every partition output passes a clamp, and each partition has its own clock gate and restart flop.

module suni_ibc
  import ibc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Engine 0
  input  logic         eng0_wr_valid,
  output logic         eng0_wr_ready,
  input  logic [6:0]   eng0_wr_row,
  input  logic [6:0]   eng0_wr_ctu,
  input  logic [7:0]   eng0_wr_blk,
  input  logic [191:0] eng0_wr_data,
  input  logic         eng0_rd_valid,
  output logic         eng0_rd_ready,
  input  logic [6:0]   eng0_rd_row,
  input  logic [6:0]   eng0_rd_ctu,
  input  logic [3:0]   eng0_rd_bx,
  input  logic [3:0]   eng0_rd_by,
  input  logic [9:0]   eng0_rd_bvx,
  input  logic [7:0]   eng0_rd_bvy,
  output logic         eng0_rsp_valid,
  output logic         eng0_rsp_err,
  output logic [191:0] eng0_rsp_data,

  // Engine 1
  input  logic         eng1_wr_valid,
  output logic         eng1_wr_ready,
  input  logic [6:0]   eng1_wr_row,
  input  logic [6:0]   eng1_wr_ctu,
  input  logic [7:0]   eng1_wr_blk,
  input  logic [191:0] eng1_wr_data,
  input  logic         eng1_rd_valid,
  output logic         eng1_rd_ready,
  input  logic [6:0]   eng1_rd_row,
  input  logic [6:0]   eng1_rd_ctu,
  input  logic [3:0]   eng1_rd_bx,
  input  logic [3:0]   eng1_rd_by,
  input  logic [9:0]   eng1_rd_bvx,
  input  logic [7:0]   eng1_rd_bvy,
  output logic         eng1_rsp_valid,
  output logic         eng1_rsp_err,
  output logic [191:0] eng1_rsp_data,

  // Engine 2
  input  logic         eng2_wr_valid,
  output logic         eng2_wr_ready,
  input  logic [6:0]   eng2_wr_row,
  input  logic [6:0]   eng2_wr_ctu,
  input  logic [7:0]   eng2_wr_blk,
  input  logic [191:0] eng2_wr_data,
  input  logic         eng2_rd_valid,
  output logic         eng2_rd_ready,
  input  logic [6:0]   eng2_rd_row,
  input  logic [6:0]   eng2_rd_ctu,
  input  logic [3:0]   eng2_rd_bx,
  input  logic [3:0]   eng2_rd_by,
  input  logic [9:0]   eng2_rd_bvx,
  input  logic [7:0]   eng2_rd_bvy,
  output logic         eng2_rsp_valid,
  output logic         eng2_rsp_err,
  output logic [191:0] eng2_rsp_data,

  // Engine 3
  input  logic         eng3_wr_valid,
  output logic         eng3_wr_ready,
  input  logic [6:0]   eng3_wr_row,
  input  logic [6:0]   eng3_wr_ctu,
  input  logic [7:0]   eng3_wr_blk,
  input  logic [191:0] eng3_wr_data,
  input  logic         eng3_rd_valid,
  output logic         eng3_rd_ready,
  input  logic [6:0]   eng3_rd_row,
  input  logic [6:0]   eng3_rd_ctu,
  input  logic [3:0]   eng3_rd_bx,
  input  logic [3:0]   eng3_rd_by,
  input  logic [9:0]   eng3_rd_bvx,
  input  logic [7:0]   eng3_rd_bvy,
  output logic         eng3_rsp_valid,
  output logic         eng3_rsp_err,
  output logic [191:0] eng3_rsp_data,

  // AXI4 write master
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp,

  // AHB-Lite register port
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [25:0]  scan_in,
  output logic [25:0]  scan_out
);

  // Reset synchronizers
  logic core_rst_n;
  logic hclk_rst_n;

  ibc_reset_sync u_core_reset (
    .clk       (clk),
    .pin_rst_n (rst_n),
    .rst_n     (core_rst_n)
  );

  ibc_reset_sync u_hclk_reset (
    .clk       (hclk),
    .pin_rst_n (hresetn),
    .rst_n     (hclk_rst_n)
  );

  // Engine pins as arrays
  logic [3:0]           eng_wr_valid;
  logic [3:0]           eng_wr_ready;
  logic [3:0][6:0]      eng_wr_row;
  logic [3:0][6:0]      eng_wr_ctu;
  logic [3:0][7:0]      eng_wr_blk;
  logic [3:0][191:0]    eng_wr_data;
  logic [3:0]           eng_rd_valid;
  logic [3:0]           eng_rd_ready;
  logic [3:0][6:0]      eng_rd_row;
  logic [3:0][6:0]      eng_rd_ctu;
  logic [3:0][3:0]      eng_rd_bx;
  logic [3:0][3:0]      eng_rd_by;
  logic [3:0][9:0]      eng_rd_bvx;
  logic [3:0][7:0]      eng_rd_bvy;
  logic [3:0]           eng_rsp_valid;
  logic [3:0]           eng_rsp_err;
  logic [3:0][191:0]    eng_rsp_data;

  assign eng_wr_valid[0] = eng0_wr_valid;
  assign eng_wr_row[0] = eng0_wr_row;
  assign eng_wr_ctu[0] = eng0_wr_ctu;
  assign eng_wr_blk[0] = eng0_wr_blk;
  assign eng_wr_data[0] = eng0_wr_data;
  assign eng_rd_valid[0] = eng0_rd_valid;
  assign eng_rd_row[0] = eng0_rd_row;
  assign eng_rd_ctu[0] = eng0_rd_ctu;
  assign eng_rd_bx[0] = eng0_rd_bx;
  assign eng_rd_by[0] = eng0_rd_by;
  assign eng_rd_bvx[0] = eng0_rd_bvx;
  assign eng_rd_bvy[0] = eng0_rd_bvy;
  assign eng0_wr_ready = eng_wr_ready[0];
  assign eng0_rd_ready = eng_rd_ready[0];
  assign eng0_rsp_valid = eng_rsp_valid[0];
  assign eng0_rsp_err = eng_rsp_err[0];
  assign eng0_rsp_data = eng_rsp_data[0];

  assign eng_wr_valid[1] = eng1_wr_valid;
  assign eng_wr_row[1] = eng1_wr_row;
  assign eng_wr_ctu[1] = eng1_wr_ctu;
  assign eng_wr_blk[1] = eng1_wr_blk;
  assign eng_wr_data[1] = eng1_wr_data;
  assign eng_rd_valid[1] = eng1_rd_valid;
  assign eng_rd_row[1] = eng1_rd_row;
  assign eng_rd_ctu[1] = eng1_rd_ctu;
  assign eng_rd_bx[1] = eng1_rd_bx;
  assign eng_rd_by[1] = eng1_rd_by;
  assign eng_rd_bvx[1] = eng1_rd_bvx;
  assign eng_rd_bvy[1] = eng1_rd_bvy;
  assign eng1_wr_ready = eng_wr_ready[1];
  assign eng1_rd_ready = eng_rd_ready[1];
  assign eng1_rsp_valid = eng_rsp_valid[1];
  assign eng1_rsp_err = eng_rsp_err[1];
  assign eng1_rsp_data = eng_rsp_data[1];

  assign eng_wr_valid[2] = eng2_wr_valid;
  assign eng_wr_row[2] = eng2_wr_row;
  assign eng_wr_ctu[2] = eng2_wr_ctu;
  assign eng_wr_blk[2] = eng2_wr_blk;
  assign eng_wr_data[2] = eng2_wr_data;
  assign eng_rd_valid[2] = eng2_rd_valid;
  assign eng_rd_row[2] = eng2_rd_row;
  assign eng_rd_ctu[2] = eng2_rd_ctu;
  assign eng_rd_bx[2] = eng2_rd_bx;
  assign eng_rd_by[2] = eng2_rd_by;
  assign eng_rd_bvx[2] = eng2_rd_bvx;
  assign eng_rd_bvy[2] = eng2_rd_bvy;
  assign eng2_wr_ready = eng_wr_ready[2];
  assign eng2_rd_ready = eng_rd_ready[2];
  assign eng2_rsp_valid = eng_rsp_valid[2];
  assign eng2_rsp_err = eng_rsp_err[2];
  assign eng2_rsp_data = eng_rsp_data[2];

  assign eng_wr_valid[3] = eng3_wr_valid;
  assign eng_wr_row[3] = eng3_wr_row;
  assign eng_wr_ctu[3] = eng3_wr_ctu;
  assign eng_wr_blk[3] = eng3_wr_blk;
  assign eng_wr_data[3] = eng3_wr_data;
  assign eng_rd_valid[3] = eng3_rd_valid;
  assign eng_rd_row[3] = eng3_rd_row;
  assign eng_rd_ctu[3] = eng3_rd_ctu;
  assign eng_rd_bx[3] = eng3_rd_bx;
  assign eng_rd_by[3] = eng3_rd_by;
  assign eng_rd_bvx[3] = eng3_rd_bvx;
  assign eng_rd_bvy[3] = eng3_rd_bvy;
  assign eng3_wr_ready = eng_wr_ready[3];
  assign eng3_rd_ready = eng_rd_ready[3];
  assign eng3_rsp_valid = eng_rsp_valid[3];
  assign eng3_rsp_err = eng_rsp_err[3];
  assign eng3_rsp_data = eng_rsp_data[3];

  // Register file and bridge
  logic         reg_enable;
  logic         reg_frame_start;
  logic [9:0]   width8;
  logic [9:0]   height8;
  logic [39:12] frame_base;
  logic         power_clamp;
  logic         power_restart;
  logic         power_clock_enable;
  logic         bridge_request;
  logic         bridge_write;
  logic [11:2]  bridge_address;
  logic [31:0]  bridge_write_data;
  logic         bridge_acknowledge;
  logic [31:0]  bridge_read_data;
  logic         core_in_reset;
  logic         idle_core;
  logic [3:0]   write_error;
  logic [3:0]   progress_valid;
  logic [3:0][6:0] progress_row;
  logic [3:0][6:0] progress_ctu;
  logic [3:0][7:0] progress_z;
  logic         outbound_idle;
  logic         axi_error_set;

  ibc_ahb_slave u_ahb_slave (
    .hclk               (hclk),
    .hclk_rst_n         (hclk_rst_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hready         (ahb_hready),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .bridge_request     (bridge_request),
    .bridge_write       (bridge_write),
    .bridge_address     (bridge_address),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_read_data   (bridge_read_data),
    .core_in_reset      (core_in_reset)
  );

  ibc_regs u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .bridge_request     (bridge_request),
    .bridge_write       (bridge_write),
    .bridge_address     (bridge_address),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_read_data   (bridge_read_data),
    .core_in_reset      (core_in_reset),
    .enable             (reg_enable),
    .frame_start        (reg_frame_start),
    .width8             (width8),
    .height8            (height8),
    .frame_base         (frame_base),
    .power_clamp        (power_clamp),
    .power_restart      (power_restart),
    .power_clock_enable (power_clock_enable),
    .idle_core          (idle_core),
    .write_error_set    (write_error),
    .progress_valid     (progress_valid),
    .progress_row       (progress_row),
    .progress_ctu       (progress_ctu),
    .progress_z         (progress_z),
    .outbound_idle      (outbound_idle),
    .axi_error_set      (axi_error_set)
  );

  // Clamp enables
  // Each partition's clamps take a local copy of the clamp bit, so the one register does not fan out
  // to some 1,600 gates across the die in one cycle. The copies set three cycles after the bit and
  // clear one cycle after it. Drains stop with the bit, and the last drain's wr_done comes two cycles
  // later, so the clamps never hide a wr_done.
  logic [1:0] clamp_history;
  logic [3:0] clamp_copy;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      clamp_history <= 2'b11;
      clamp_copy <= '1;
    end else begin
      clamp_history <= {clamp_history[0], power_clamp};
      clamp_copy <= {4{power_clamp && (clamp_history == 2'b11)}};
    end
  end

  // Frame, geometry and partition power state
  logic        port_on;
  logic [3:0]  part_rst_n;
  logic [3:0]  health;
  logic        part_clock_enable;
  logic        part_clocked;
  logic        drain_enable;
  logic [12:0] width_px;
  logic [12:0] height_px;
  logic [6:0]  ctu_columns;
  logic [6:0]  ctu_rows;
  logic [6:0]  last_column;
  logic [6:0]  last_row;
  logic [5:0]  right_edge;
  logic [5:0]  bottom_edge;
  logic [3:0]  engine_busy;
  logic [3:0]  credits_home;
  logic        responses_busy;

  ibc_control u_control (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .enable             (reg_enable),
    .frame_start        (reg_frame_start),
    .width8             (width8),
    .height8            (height8),
    .power_clamp        (power_clamp),
    .power_restart      (power_restart),
    .power_clock_enable (power_clock_enable),
    .ports_busy         (engine_busy != 4'd0),
    .credits_home       (credits_home == 4'hf),
    .responses_busy     (responses_busy),
    .port_on            (port_on),
    .part_rst_n         (part_rst_n),
    .health             (health),
    .part_clock_enable  (part_clock_enable),
    .part_clocked       (part_clocked),
    .drain_enable       (drain_enable),
    .idle_core          (idle_core),
    .width_px           (width_px),
    .height_px          (height_px),
    .ctu_columns        (ctu_columns),
    .ctu_rows           (ctu_rows),
    .last_column        (last_column),
    .last_row           (last_row),
    .right_edge         (right_edge),
    .bottom_edge        (bottom_edge)
  );

  // Engine ports
  logic [3:0]                          input_valid;
  logic [3:0]                          port_valid;
  logic [3:0]                          port_opens;
  logic [3:0][1:0]                     port_slot;
  logic [3:0][WINDOW_ADDR_WIDTH-1:0]   port_addr;
  logic [3:0][6:0]                     port_row;
  logic [3:0][6:0]                     port_ctu;
  logic [3:0][7:0]                     port_z;
  logic [3:0][BLOCK_WIDTH-1:0]         port_data;
  logic [3:0][1:0]                     next_slot;
  logic [3:0]                          expected_done;
  logic [3:0][6:0]                     expected_row;
  logic [3:0][6:0]                     expected_ctu;
  logic [3:0][7:0]                     expected_z;
  logic [3:0]                          own_go;
  logic [3:0]                          nbr_go;
  logic [3:0]                          error_go;
  logic [3:0][WINDOW_X_WIDTH-1:0]      slot_x;
  logic [3:0][WINDOW_Y_WIDTH-1:0]      slot_y;
  logic [3:0]                          blk_space;
  logic                                next_own_phase;
  logic                                next_nbr_phase;

  // Partition bookkeeping
  logic [3:0][3:0]                     tag_valid;
  logic [3:0][3:0][6:0]                tag_row;
  logic [3:0][3:0][6:0]                tag_ctu;
  logic [3:0]                          credit_one;
  logic [3:0]                          tag_change;
  logic [3:0]                          drain_block;
  logic [3:0]                          evict_hold;
  logic [3:0]                          wr_done;

  ibc_engine_port #(
    .ENGINE (0)
  ) u_engine0 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .wr_valid             (eng_wr_valid[0]),
    .wr_ready             (eng_wr_ready[0]),
    .wr_row               (eng_wr_row[0]),
    .wr_ctu               (eng_wr_ctu[0]),
    .wr_blk               (eng_wr_blk[0]),
    .wr_data              (eng_wr_data[0]),
    .rd_valid             (eng_rd_valid[0]),
    .rd_ready             (eng_rd_ready[0]),
    .rd_row               (eng_rd_row[0]),
    .rd_ctu               (eng_rd_ctu[0]),
    .rd_bx                (eng_rd_bx[0]),
    .rd_by                (eng_rd_by[0]),
    .rd_bvx               (eng_rd_bvx[0]),
    .rd_bvy               (eng_rd_bvy[0]),
    .port_on              (port_on),
    .frame_start          (reg_frame_start),
    .width_px             (width_px),
    .height_px            (height_px),
    .ctu_columns          (ctu_columns),
    .ctu_rows             (ctu_rows),
    .last_column          (last_column),
    .last_row             (last_row),
    .right_edge           (right_edge),
    .bottom_edge          (bottom_edge),
    .credit_one           (credit_one[0]),
    .evict_hold           (evict_hold[0]),
    .blk_space            (blk_space[0]),
    .own_progress_valid   (progress_valid[0]),
    .own_progress_row     (progress_row[0]),
    .own_progress_ctu     (progress_ctu[0]),
    .own_progress_z       (progress_z[0]),
    .own_tag_valid        (tag_valid[0]),
    .own_tag_row          (tag_row[0]),
    .own_tag_ctu          (tag_ctu[0]),
    .above_progress_valid (progress_valid[3]),
    .above_progress_row   (progress_row[3]),
    .above_progress_ctu   (progress_ctu[3]),
    .above_progress_z     (progress_z[3]),
    .above_tag_valid      (tag_valid[3]),
    .above_tag_row        (tag_row[3]),
    .above_tag_ctu        (tag_ctu[3]),
    .next_own_phase       (next_own_phase),
    .next_nbr_phase       (next_nbr_phase),
    .input_valid          (input_valid[0]),
    .write_error          (write_error[0]),
    .port_valid           (port_valid[0]),
    .port_opens           (port_opens[0]),
    .port_slot            (port_slot[0]),
    .port_addr            (port_addr[0]),
    .port_row             (port_row[0]),
    .port_ctu             (port_ctu[0]),
    .port_z               (port_z[0]),
    .port_data            (port_data[0]),
    .next_slot            (next_slot[0]),
    .expected_done        (expected_done[0]),
    .expected_row         (expected_row[0]),
    .expected_ctu         (expected_ctu[0]),
    .expected_z           (expected_z[0]),
    .own_go               (own_go[0]),
    .nbr_go               (nbr_go[0]),
    .error_go             (error_go[0]),
    .slot_x               (slot_x[0]),
    .slot_y               (slot_y[0]),
    .busy                 (engine_busy[0])
  );

  ibc_engine_port #(
    .ENGINE (1)
  ) u_engine1 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .wr_valid             (eng_wr_valid[1]),
    .wr_ready             (eng_wr_ready[1]),
    .wr_row               (eng_wr_row[1]),
    .wr_ctu               (eng_wr_ctu[1]),
    .wr_blk               (eng_wr_blk[1]),
    .wr_data              (eng_wr_data[1]),
    .rd_valid             (eng_rd_valid[1]),
    .rd_ready             (eng_rd_ready[1]),
    .rd_row               (eng_rd_row[1]),
    .rd_ctu               (eng_rd_ctu[1]),
    .rd_bx                (eng_rd_bx[1]),
    .rd_by                (eng_rd_by[1]),
    .rd_bvx               (eng_rd_bvx[1]),
    .rd_bvy               (eng_rd_bvy[1]),
    .port_on              (port_on),
    .frame_start          (reg_frame_start),
    .width_px             (width_px),
    .height_px            (height_px),
    .ctu_columns          (ctu_columns),
    .ctu_rows             (ctu_rows),
    .last_column          (last_column),
    .last_row             (last_row),
    .right_edge           (right_edge),
    .bottom_edge          (bottom_edge),
    .credit_one           (credit_one[1]),
    .evict_hold           (evict_hold[1]),
    .blk_space            (blk_space[1]),
    .own_progress_valid   (progress_valid[1]),
    .own_progress_row     (progress_row[1]),
    .own_progress_ctu     (progress_ctu[1]),
    .own_progress_z       (progress_z[1]),
    .own_tag_valid        (tag_valid[1]),
    .own_tag_row          (tag_row[1]),
    .own_tag_ctu          (tag_ctu[1]),
    .above_progress_valid (progress_valid[0]),
    .above_progress_row   (progress_row[0]),
    .above_progress_ctu   (progress_ctu[0]),
    .above_progress_z     (progress_z[0]),
    .above_tag_valid      (tag_valid[0]),
    .above_tag_row        (tag_row[0]),
    .above_tag_ctu        (tag_ctu[0]),
    .next_own_phase       (next_own_phase),
    .next_nbr_phase       (next_nbr_phase),
    .input_valid          (input_valid[1]),
    .write_error          (write_error[1]),
    .port_valid           (port_valid[1]),
    .port_opens           (port_opens[1]),
    .port_slot            (port_slot[1]),
    .port_addr            (port_addr[1]),
    .port_row             (port_row[1]),
    .port_ctu             (port_ctu[1]),
    .port_z               (port_z[1]),
    .port_data            (port_data[1]),
    .next_slot            (next_slot[1]),
    .expected_done        (expected_done[1]),
    .expected_row         (expected_row[1]),
    .expected_ctu         (expected_ctu[1]),
    .expected_z           (expected_z[1]),
    .own_go               (own_go[1]),
    .nbr_go               (nbr_go[1]),
    .error_go             (error_go[1]),
    .slot_x               (slot_x[1]),
    .slot_y               (slot_y[1]),
    .busy                 (engine_busy[1])
  );

  ibc_engine_port #(
    .ENGINE (2)
  ) u_engine2 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .wr_valid             (eng_wr_valid[2]),
    .wr_ready             (eng_wr_ready[2]),
    .wr_row               (eng_wr_row[2]),
    .wr_ctu               (eng_wr_ctu[2]),
    .wr_blk               (eng_wr_blk[2]),
    .wr_data              (eng_wr_data[2]),
    .rd_valid             (eng_rd_valid[2]),
    .rd_ready             (eng_rd_ready[2]),
    .rd_row               (eng_rd_row[2]),
    .rd_ctu               (eng_rd_ctu[2]),
    .rd_bx                (eng_rd_bx[2]),
    .rd_by                (eng_rd_by[2]),
    .rd_bvx               (eng_rd_bvx[2]),
    .rd_bvy               (eng_rd_bvy[2]),
    .port_on              (port_on),
    .frame_start          (reg_frame_start),
    .width_px             (width_px),
    .height_px            (height_px),
    .ctu_columns          (ctu_columns),
    .ctu_rows             (ctu_rows),
    .last_column          (last_column),
    .last_row             (last_row),
    .right_edge           (right_edge),
    .bottom_edge          (bottom_edge),
    .credit_one           (credit_one[2]),
    .evict_hold           (evict_hold[2]),
    .blk_space            (blk_space[2]),
    .own_progress_valid   (progress_valid[2]),
    .own_progress_row     (progress_row[2]),
    .own_progress_ctu     (progress_ctu[2]),
    .own_progress_z       (progress_z[2]),
    .own_tag_valid        (tag_valid[2]),
    .own_tag_row          (tag_row[2]),
    .own_tag_ctu          (tag_ctu[2]),
    .above_progress_valid (progress_valid[1]),
    .above_progress_row   (progress_row[1]),
    .above_progress_ctu   (progress_ctu[1]),
    .above_progress_z     (progress_z[1]),
    .above_tag_valid      (tag_valid[1]),
    .above_tag_row        (tag_row[1]),
    .above_tag_ctu        (tag_ctu[1]),
    .next_own_phase       (next_own_phase),
    .next_nbr_phase       (next_nbr_phase),
    .input_valid          (input_valid[2]),
    .write_error          (write_error[2]),
    .port_valid           (port_valid[2]),
    .port_opens           (port_opens[2]),
    .port_slot            (port_slot[2]),
    .port_addr            (port_addr[2]),
    .port_row             (port_row[2]),
    .port_ctu             (port_ctu[2]),
    .port_z               (port_z[2]),
    .port_data            (port_data[2]),
    .next_slot            (next_slot[2]),
    .expected_done        (expected_done[2]),
    .expected_row         (expected_row[2]),
    .expected_ctu         (expected_ctu[2]),
    .expected_z           (expected_z[2]),
    .own_go               (own_go[2]),
    .nbr_go               (nbr_go[2]),
    .error_go             (error_go[2]),
    .slot_x               (slot_x[2]),
    .slot_y               (slot_y[2]),
    .busy                 (engine_busy[2])
  );

  ibc_engine_port #(
    .ENGINE (3)
  ) u_engine3 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .wr_valid             (eng_wr_valid[3]),
    .wr_ready             (eng_wr_ready[3]),
    .wr_row               (eng_wr_row[3]),
    .wr_ctu               (eng_wr_ctu[3]),
    .wr_blk               (eng_wr_blk[3]),
    .wr_data              (eng_wr_data[3]),
    .rd_valid             (eng_rd_valid[3]),
    .rd_ready             (eng_rd_ready[3]),
    .rd_row               (eng_rd_row[3]),
    .rd_ctu               (eng_rd_ctu[3]),
    .rd_bx                (eng_rd_bx[3]),
    .rd_by                (eng_rd_by[3]),
    .rd_bvx               (eng_rd_bvx[3]),
    .rd_bvy               (eng_rd_bvy[3]),
    .port_on              (port_on),
    .frame_start          (reg_frame_start),
    .width_px             (width_px),
    .height_px            (height_px),
    .ctu_columns          (ctu_columns),
    .ctu_rows             (ctu_rows),
    .last_column          (last_column),
    .last_row             (last_row),
    .right_edge           (right_edge),
    .bottom_edge          (bottom_edge),
    .credit_one           (credit_one[3]),
    .evict_hold           (evict_hold[3]),
    .blk_space            (blk_space[3]),
    .own_progress_valid   (progress_valid[3]),
    .own_progress_row     (progress_row[3]),
    .own_progress_ctu     (progress_ctu[3]),
    .own_progress_z       (progress_z[3]),
    .own_tag_valid        (tag_valid[3]),
    .own_tag_row          (tag_row[3]),
    .own_tag_ctu          (tag_ctu[3]),
    .above_progress_valid (progress_valid[2]),
    .above_progress_row   (progress_row[2]),
    .above_progress_ctu   (progress_ctu[2]),
    .above_progress_z     (progress_z[2]),
    .above_tag_valid      (tag_valid[2]),
    .above_tag_row        (tag_row[2]),
    .above_tag_ctu        (tag_ctu[2]),
    .next_own_phase       (next_own_phase),
    .next_nbr_phase       (next_nbr_phase),
    .input_valid          (input_valid[3]),
    .write_error          (write_error[3]),
    .port_valid           (port_valid[3]),
    .port_opens           (port_opens[3]),
    .port_slot            (port_slot[3]),
    .port_addr            (port_addr[3]),
    .port_row             (port_row[3]),
    .port_ctu             (port_ctu[3]),
    .port_z               (port_z[3]),
    .port_data            (port_data[3]),
    .next_slot            (next_slot[3]),
    .expected_done        (expected_done[3]),
    .expected_row         (expected_row[3]),
    .expected_ctu         (expected_ctu[3]),
    .expected_z           (expected_z[3]),
    .own_go               (own_go[3]),
    .nbr_go               (nbr_go[3]),
    .error_go             (error_go[3]),
    .slot_x               (slot_x[3]),
    .slot_y               (slot_y[3]),
    .busy                 (engine_busy[3])
  );

  // Write bookkeeping of each partition

  ibc_progress u_progress0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .part_rst_n     (part_rst_n[0] || !part_clock_enable),
    .frame_start    (reg_frame_start),
    .last_row       (last_row),
    .port_valid     (port_valid[0] && part_clock_enable),
    .port_opens     (port_opens[0]),
    .port_slot      (port_slot[0]),
    .port_row       (port_row[0]),
    .port_ctu       (port_ctu[0]),
    .port_z         (port_z[0]),
    .next_slot      (next_slot[0]),
    .wr_done        (wr_done[0] && part_clocked),
    .below_done     (expected_done[1]),
    .below_row      (expected_row[1]),
    .below_ctu      (expected_ctu[1]),
    .below_z        (expected_z[1]),
    .tag_valid      (tag_valid[0]),
    .tag_row        (tag_row[0]),
    .tag_ctu        (tag_ctu[0]),
    .progress_valid (progress_valid[0]),
    .progress_row   (progress_row[0]),
    .progress_ctu   (progress_ctu[0]),
    .progress_z     (progress_z[0]),
    .credit_one     (credit_one[0]),
    .credits_home   (credits_home[0]),
    .tag_change     (tag_change[0]),
    .drain_block    (drain_block[0]),
    .evict_hold     (evict_hold[0])
  );

  ibc_progress u_progress1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .part_rst_n     (part_rst_n[1] || !part_clock_enable),
    .frame_start    (reg_frame_start),
    .last_row       (last_row),
    .port_valid     (port_valid[1] && part_clock_enable),
    .port_opens     (port_opens[1]),
    .port_slot      (port_slot[1]),
    .port_row       (port_row[1]),
    .port_ctu       (port_ctu[1]),
    .port_z         (port_z[1]),
    .next_slot      (next_slot[1]),
    .wr_done        (wr_done[1] && part_clocked),
    .below_done     (expected_done[2]),
    .below_row      (expected_row[2]),
    .below_ctu      (expected_ctu[2]),
    .below_z        (expected_z[2]),
    .tag_valid      (tag_valid[1]),
    .tag_row        (tag_row[1]),
    .tag_ctu        (tag_ctu[1]),
    .progress_valid (progress_valid[1]),
    .progress_row   (progress_row[1]),
    .progress_ctu   (progress_ctu[1]),
    .progress_z     (progress_z[1]),
    .credit_one     (credit_one[1]),
    .credits_home   (credits_home[1]),
    .tag_change     (tag_change[1]),
    .drain_block    (drain_block[1]),
    .evict_hold     (evict_hold[1])
  );

  ibc_progress u_progress2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .part_rst_n     (part_rst_n[2] || !part_clock_enable),
    .frame_start    (reg_frame_start),
    .last_row       (last_row),
    .port_valid     (port_valid[2] && part_clock_enable),
    .port_opens     (port_opens[2]),
    .port_slot      (port_slot[2]),
    .port_row       (port_row[2]),
    .port_ctu       (port_ctu[2]),
    .port_z         (port_z[2]),
    .next_slot      (next_slot[2]),
    .wr_done        (wr_done[2] && part_clocked),
    .below_done     (expected_done[3]),
    .below_row      (expected_row[3]),
    .below_ctu      (expected_ctu[3]),
    .below_z        (expected_z[3]),
    .tag_valid      (tag_valid[2]),
    .tag_row        (tag_row[2]),
    .tag_ctu        (tag_ctu[2]),
    .progress_valid (progress_valid[2]),
    .progress_row   (progress_row[2]),
    .progress_ctu   (progress_ctu[2]),
    .progress_z     (progress_z[2]),
    .credit_one     (credit_one[2]),
    .credits_home   (credits_home[2]),
    .tag_change     (tag_change[2]),
    .drain_block    (drain_block[2]),
    .evict_hold     (evict_hold[2])
  );

  ibc_progress #(
    .EVICTION_HOLD (1'b0)
  ) u_progress3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .part_rst_n     (part_rst_n[3] || !part_clock_enable),
    .frame_start    (reg_frame_start),
    .last_row       (last_row),
    .port_valid     (port_valid[3] && part_clock_enable),
    .port_opens     (port_opens[3]),
    .port_slot      (port_slot[3]),
    .port_row       (port_row[3]),
    .port_ctu       (port_ctu[3]),
    .port_z         (port_z[3]),
    .next_slot      (next_slot[3]),
    .wr_done        (wr_done[3] && part_clocked),
    .below_done     (expected_done[0]),
    .below_row      (expected_row[0]),
    .below_ctu      (expected_ctu[0]),
    .below_z        (expected_z[0]),
    .tag_valid      (tag_valid[3]),
    .tag_row        (tag_row[3]),
    .tag_ctu        (tag_ctu[3]),
    .progress_valid (progress_valid[3]),
    .progress_row   (progress_row[3]),
    .progress_ctu   (progress_ctu[3]),
    .progress_z     (progress_z[3]),
    .credit_one     (credit_one[3]),
    .credits_home   (credits_home[3]),
    .tag_change     (tag_change[3]),
    .drain_block    (drain_block[3]),
    .evict_hold     (evict_hold[3])
  );

  // Crossbar
  logic [3:0]                     part_own_valid;
  logic [3:0][WINDOW_X_WIDTH-1:0] part_own_x;
  logic [3:0][WINDOW_Y_WIDTH-1:0] part_own_y;
  logic [3:0]                     part_nbr_valid;
  logic [3:0][WINDOW_X_WIDTH-1:0] part_nbr_x;
  logic [3:0][WINDOW_Y_WIDTH-1:0] part_nbr_y;
  logic [3:0]                     part_wr_drain;
  logic [3:0]                     own_rsp_valid;
  logic [3:0][BLOCK_WIDTH-1:0]    own_rsp_data;
  logic [3:0]                     nbr_rsp_valid;
  logic [3:0][BLOCK_WIDTH-1:0]    nbr_rsp_data;

  ibc_crossbar u_crossbar (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .own_go         (own_go),
    .nbr_go         (nbr_go),
    .error_go       (error_go),
    .slot_x         (slot_x),
    .slot_y         (slot_y),
    .drain_block    (drain_block),
    .drain_enable   (drain_enable),
    .next_own_phase (next_own_phase),
    .next_nbr_phase (next_nbr_phase),
    .part_own_valid (part_own_valid),
    .part_own_x     (part_own_x),
    .part_own_y     (part_own_y),
    .part_nbr_valid (part_nbr_valid),
    .part_nbr_x     (part_nbr_x),
    .part_nbr_y     (part_nbr_y),
    .part_wr_drain  (part_wr_drain),
    .clamp_on       (power_clamp && !test_mode),
    .health         (health),
    .own_rsp_valid  (own_rsp_valid),
    .own_rsp_data   (own_rsp_data),
    .nbr_rsp_valid  (nbr_rsp_valid),
    .nbr_rsp_data   (nbr_rsp_data),
    .rsp_valid      (eng_rsp_valid),
    .rsp_err        (eng_rsp_err),
    .rsp_data       (eng_rsp_data),
    .busy           (responses_busy)
  );

  // Partitions
  logic [3:0]                   part_clk;
  logic [3:0]                   window_own_rsp_valid;
  logic [3:0][BLOCK_WIDTH-1:0]  window_own_rsp_data;
  logic [3:0]                   window_nbr_rsp_valid;
  logic [3:0][BLOCK_WIDTH-1:0]  window_nbr_rsp_data;
  logic [3:0]                   window_wr_done;
  logic [3:0][SCAN_CHAINS-1:0]  window_scan_out;
  logic [3:0][SCAN_CHAINS-1:0]  clamped_scan_out;

  ibc_clock_gate u_clock_gate0 (
    .clk       (clk),
    .enable    (part_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (part_clk[0])
  );

  ibc_window u_window0 (
    .clk           (part_clk[0]),
    .rst_n         (part_rst_n[0]),
    .wr_valid      (port_valid[0]),
    .wr_addr       (port_addr[0]),
    .wr_data       (port_data[0]),
    .wr_drain      (part_wr_drain[0]),
    .wr_done       (window_wr_done[0]),
    .own_valid     (part_own_valid[0]),
    .own_x         (part_own_x[0]),
    .own_y         (part_own_y[0]),
    .nbr_valid     (part_nbr_valid[0]),
    .nbr_x         (part_nbr_x[0]),
    .nbr_y         (part_nbr_y[0]),
    .own_rsp_valid (window_own_rsp_valid[0]),
    .own_rsp_data  (window_own_rsp_data[0]),
    .nbr_rsp_valid (window_nbr_rsp_valid[0]),
    .nbr_rsp_data  (window_nbr_rsp_data[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (window_scan_out[0])
  );

  ibc_clamp u_clamp0 (
    .clamp            (clamp_copy[0]),
    .test_mode        (test_mode),
    .own_rsp_valid_in (window_own_rsp_valid[0]),
    .own_rsp_data_in  (window_own_rsp_data[0]),
    .nbr_rsp_valid_in (window_nbr_rsp_valid[0]),
    .nbr_rsp_data_in  (window_nbr_rsp_data[0]),
    .wr_done_in       (window_wr_done[0]),
    .scan_out_in      (window_scan_out[0]),
    .own_rsp_valid    (own_rsp_valid[0]),
    .own_rsp_data     (own_rsp_data[0]),
    .nbr_rsp_valid    (nbr_rsp_valid[0]),
    .nbr_rsp_data     (nbr_rsp_data[0]),
    .wr_done          (wr_done[0]),
    .scan_out         (clamped_scan_out[0])
  );

  ibc_clock_gate u_clock_gate1 (
    .clk       (clk),
    .enable    (part_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (part_clk[1])
  );

  ibc_window u_window1 (
    .clk           (part_clk[1]),
    .rst_n         (part_rst_n[1]),
    .wr_valid      (port_valid[1]),
    .wr_addr       (port_addr[1]),
    .wr_data       (port_data[1]),
    .wr_drain      (part_wr_drain[1]),
    .wr_done       (window_wr_done[1]),
    .own_valid     (part_own_valid[1]),
    .own_x         (part_own_x[1]),
    .own_y         (part_own_y[1]),
    .nbr_valid     (part_nbr_valid[1]),
    .nbr_x         (part_nbr_x[1]),
    .nbr_y         (part_nbr_y[1]),
    .own_rsp_valid (window_own_rsp_valid[1]),
    .own_rsp_data  (window_own_rsp_data[1]),
    .nbr_rsp_valid (window_nbr_rsp_valid[1]),
    .nbr_rsp_data  (window_nbr_rsp_data[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (window_scan_out[1])
  );

  ibc_clamp u_clamp1 (
    .clamp            (clamp_copy[1]),
    .test_mode        (test_mode),
    .own_rsp_valid_in (window_own_rsp_valid[1]),
    .own_rsp_data_in  (window_own_rsp_data[1]),
    .nbr_rsp_valid_in (window_nbr_rsp_valid[1]),
    .nbr_rsp_data_in  (window_nbr_rsp_data[1]),
    .wr_done_in       (window_wr_done[1]),
    .scan_out_in      (window_scan_out[1]),
    .own_rsp_valid    (own_rsp_valid[1]),
    .own_rsp_data     (own_rsp_data[1]),
    .nbr_rsp_valid    (nbr_rsp_valid[1]),
    .nbr_rsp_data     (nbr_rsp_data[1]),
    .wr_done          (wr_done[1]),
    .scan_out         (clamped_scan_out[1])
  );

  ibc_clock_gate u_clock_gate2 (
    .clk       (clk),
    .enable    (part_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (part_clk[2])
  );

  ibc_window u_window2 (
    .clk           (part_clk[2]),
    .rst_n         (part_rst_n[2]),
    .wr_valid      (port_valid[2]),
    .wr_addr       (port_addr[2]),
    .wr_data       (port_data[2]),
    .wr_drain      (part_wr_drain[2]),
    .wr_done       (window_wr_done[2]),
    .own_valid     (part_own_valid[2]),
    .own_x         (part_own_x[2]),
    .own_y         (part_own_y[2]),
    .nbr_valid     (part_nbr_valid[2]),
    .nbr_x         (part_nbr_x[2]),
    .nbr_y         (part_nbr_y[2]),
    .own_rsp_valid (window_own_rsp_valid[2]),
    .own_rsp_data  (window_own_rsp_data[2]),
    .nbr_rsp_valid (window_nbr_rsp_valid[2]),
    .nbr_rsp_data  (window_nbr_rsp_data[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (window_scan_out[2])
  );

  ibc_clamp u_clamp2 (
    .clamp            (clamp_copy[2]),
    .test_mode        (test_mode),
    .own_rsp_valid_in (window_own_rsp_valid[2]),
    .own_rsp_data_in  (window_own_rsp_data[2]),
    .nbr_rsp_valid_in (window_nbr_rsp_valid[2]),
    .nbr_rsp_data_in  (window_nbr_rsp_data[2]),
    .wr_done_in       (window_wr_done[2]),
    .scan_out_in      (window_scan_out[2]),
    .own_rsp_valid    (own_rsp_valid[2]),
    .own_rsp_data     (own_rsp_data[2]),
    .nbr_rsp_valid    (nbr_rsp_valid[2]),
    .nbr_rsp_data     (nbr_rsp_data[2]),
    .wr_done          (wr_done[2]),
    .scan_out         (clamped_scan_out[2])
  );

  ibc_clock_gate u_clock_gate3 (
    .clk       (clk),
    .enable    (part_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (part_clk[3])
  );

  ibc_window u_window3 (
    .clk           (part_clk[3]),
    .rst_n         (part_rst_n[3]),
    .wr_valid      (port_valid[3]),
    .wr_addr       (port_addr[3]),
    .wr_data       (port_data[3]),
    .wr_drain      (part_wr_drain[3]),
    .wr_done       (window_wr_done[3]),
    .own_valid     (part_own_valid[3]),
    .own_x         (part_own_x[3]),
    .own_y         (part_own_y[3]),
    .nbr_valid     (part_nbr_valid[3]),
    .nbr_x         (part_nbr_x[3]),
    .nbr_y         (part_nbr_y[3]),
    .own_rsp_valid (window_own_rsp_valid[3]),
    .own_rsp_data  (window_own_rsp_data[3]),
    .nbr_rsp_valid (window_nbr_rsp_valid[3]),
    .nbr_rsp_data  (window_nbr_rsp_data[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (window_scan_out[3])
  );

  ibc_clamp u_clamp3 (
    .clamp            (clamp_copy[3]),
    .test_mode        (test_mode),
    .own_rsp_valid_in (window_own_rsp_valid[3]),
    .own_rsp_data_in  (window_own_rsp_data[3]),
    .nbr_rsp_valid_in (window_nbr_rsp_valid[3]),
    .nbr_rsp_data_in  (window_nbr_rsp_data[3]),
    .wr_done_in       (window_wr_done[3]),
    .scan_out_in      (window_scan_out[3]),
    .own_rsp_valid    (own_rsp_valid[3]),
    .own_rsp_data     (own_rsp_data[3]),
    .nbr_rsp_valid    (nbr_rsp_valid[3]),
    .nbr_rsp_data     (nbr_rsp_data[3]),
    .wr_done          (wr_done[3]),
    .scan_out         (clamped_scan_out[3])
  );

  // Scan
  // The top's own chains are stitched after placement, so their outputs are tied here and their inputs
  // are read only by the stitched netlist.
  assign scan_out[15:0] = clamped_scan_out;
  assign scan_out[25:16] = 10'd0;

  // verilator lint_off UNUSEDSIGNAL
  logic [9:0] top_scan_in;
  // verilator lint_on UNUSEDSIGNAL

  assign top_scan_in = scan_in[25:16];

  // Outbound buffer and AXI4 master
  ibc_outbound u_outbound (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .enable        (reg_enable),
    .width8        (width8),
    .height8       (height8),
    .frame_base    (frame_base),
    .blk_accepted  (input_valid),
    .blk_valid     (port_valid),
    .blk_row       (port_row),
    .blk_ctu       (port_ctu),
    .blk_z         (port_z),
    .blk_data      (port_data),
    .blk_space     (blk_space),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .outbound_idle (outbound_idle),
    .axi_error_set (axi_error_set)
  );

  // Checks
  // The drain hold starts from the port register, so a drain may fall in the cycle of a tag write. It
  // only takes an older entry, because the write buffer has not yet stored the opening write. No drain
  // follows in the eight cycles after the tag write.
  // The second check is on the SRAM side of the write buffer. The opening write could reach the SRAMs
  // from the end of the second cycle after its tag write, and the last read checked against the old tag
  // reaches them at the end of the sixth, so no buffered block may be written in that span.
  for (genvar p = 0; p < 4; p++) begin : g_check
    drain_hold: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || part_rst_n[p] !== 1'b1)
                                 part_wr_drain[p] |-> !$past(tag_change[p], 1) && !$past(tag_change[p], 2) && !$past(tag_change[p], 3)
                                                      && !$past(tag_change[p], 4) && !$past(tag_change[p], 5) && !$past(tag_change[p], 6)
                                                      && !$past(tag_change[p], 7) && !$past(tag_change[p], 8));

    old_tag_reads_first: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || part_rst_n[p] !== 1'b1)
                                          wr_done[p] && part_clocked |-> !$past(tag_change[p], 3) && !$past(tag_change[p], 4)
                                                         && !$past(tag_change[p], 5) && !$past(tag_change[p], 6)
                                                         && !$past(tag_change[p], 7));
  end

endmodule
