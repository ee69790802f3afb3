// Frame state, picture geometry and partition power state of the core domain

module ibc_control (
  input  logic       clk,
  input  logic       rst_n,

  // Registers
  input  logic       enable,
  input  logic       frame_start,
  input  logic [9:0] width8,
  input  logic [9:0] height8,
  input  logic       power_clamp,
  input  logic       power_restart,
  input  logic       power_clock_enable,

  // Activity
  input  logic       ports_busy,
  input  logic       credits_home,
  input  logic       responses_busy,

  output logic       port_on,
  output logic [3:0] part_rst_n,
  output logic [3:0] health,
  output logic       part_clock_enable,
  output logic       part_clocked,
  output logic       drain_enable,
  output logic       idle_core,

  // Picture geometry
  output logic [12:0] width_px,
  output logic [12:0] height_px,
  output logic [6:0]  ctu_columns,
  output logic [6:0]  ctu_rows,
  output logic [6:0]  last_column,
  output logic [6:0]  last_row,
  output logic [5:0]  right_edge,
  output logic [5:0]  bottom_edge
);

  // Frame
  // Ports open only after a frame start given while enabled, and close on disable.
  logic started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= enable && (started || frame_start);
    end
  end

  assign port_on = enable && started && !power_clamp && !power_restart && power_clock_enable;

  // Partition restarts
  // One flop per partition, each placed at its partition's reset pin.
  always_ff @(posedge clk) begin
    part_rst_n <= {4{rst_n && !power_restart}};
  end

  // Partition clocks
  // The clock gates stop two cycles after the clock enable falls, and drains stop at once, so a drain
  // that a partition has taken always ends in a wr_done that the top sees before the clock stops. The
  // top counts a write only when the partition's clock takes it, and a wr_done only in the cycle after
  // a gated edge, because a stopped partition holds its last wr_done.
  logic [1:0] clock_enable_history;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clock_enable_history <= 2'b11;
    end else begin
      clock_enable_history <= {clock_enable_history[0], power_clock_enable};
    end
  end

  assign part_clock_enable = power_clock_enable || (clock_enable_history != 2'b00);

  always_ff @(posedge clk) begin
    part_clocked <= part_clock_enable;
  end

  // Drains stop while the clamp is set too, because the clamp would hide their wr_done.
  assign drain_enable = power_clock_enable && !power_clamp;

  assign health = part_rst_n & {4{drain_enable}};

  // Idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_core <= 1'b0;
    end else begin
      idle_core <= !ports_busy && credits_home && !responses_busy;
    end
  end

  // Geometry
  // These are left unregistered here. Every engine port and progress unit registers what it uses beside
  // its own checks, because this logic sits with the register file and the checks sit at the die's corners.
  logic [12:0] width_last;
  logic [12:0] height_last;

  assign width_last = {width8, 3'b000} - 13'd1;
  assign height_last = {height8, 3'b000} - 13'd1;

  assign width_px = {width8, 3'b000};
  assign height_px = {height8, 3'b000};
  assign ctu_columns = width8[9:3] + 7'(width8[2:0] != 3'd0);
  assign ctu_rows = height8[9:3] + 7'(height8[2:0] != 3'd0);
  assign last_column = width_last[12:6];
  assign last_row = height_last[12:6];
  assign right_edge = width_last[5:0];
  assign bottom_edge = height_last[5:0];

endmodule
