// Request and response crossbar between the engine ports and the four partitions.
// A three-phase rotation, common to all partitions, gives phase 0 to drains, phase 1 to own reads and
// phase 2 to the reads of the row below. Each engine has a delay line as long as the partition pipeline,
// which makes its response valid whatever the partition does, and selects the own or the upper partition
// into the engine output register. A partition that was reset, stopped or clamped on the way gives an
// error. Drains stop while a partition is clamped or its clock is stopped.

module ibc_crossbar
  import ibc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // Engine ports
  input  logic [3:0]                          own_go,
  input  logic [3:0]                          nbr_go,
  input  logic [3:0]                          error_go,
  input  logic [3:0][WINDOW_X_WIDTH-1:0]      slot_x,
  input  logic [3:0][WINDOW_Y_WIDTH-1:0]      slot_y,
  input  logic [3:0]                          drain_block,
  input  logic                                drain_enable,
  output logic                                next_own_phase,
  output logic                                next_nbr_phase,

  // Partition requests
  output logic [3:0]                          part_own_valid,
  output logic [3:0][WINDOW_X_WIDTH-1:0]      part_own_x,
  output logic [3:0][WINDOW_Y_WIDTH-1:0]      part_own_y,
  output logic [3:0]                          part_nbr_valid,
  output logic [3:0][WINDOW_X_WIDTH-1:0]      part_nbr_x,
  output logic [3:0][WINDOW_Y_WIDTH-1:0]      part_nbr_y,
  output logic [3:0]                          part_wr_drain,

  // Partition responses, after the clamps
  input  logic                                clamp_on,
  input  logic [3:0]                          health,
  input  logic [3:0]                          own_rsp_valid,
  input  logic [3:0][BLOCK_WIDTH-1:0]         own_rsp_data,
  input  logic [3:0]                          nbr_rsp_valid,
  input  logic [3:0][BLOCK_WIDTH-1:0]         nbr_rsp_data,

  // Engine responses
  output logic [3:0]                          rsp_valid,
  output logic [3:0]                          rsp_err,
  output logic [3:0][BLOCK_WIDTH-1:0]         rsp_data,
  output logic                                busy
);

  // Phase rotation, one-hot
  logic [2:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 3'b001;
    end else begin
      phase <= {phase[1:0], phase[2]};
    end
  end

  assign next_own_phase = phase[0];
  assign next_nbr_phase = phase[1];

  // Drains
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_wr_drain <= 4'd0;
    end else begin
      part_wr_drain <= {4{phase[2] && drain_enable}} & ~drain_block;
    end
  end

  // Read requests
  // Partition p serves engine p as its own reads and engine p + 1 as its neighbor reads.
  for (genvar p = 0; p < 4; p++) begin : g_request
    localparam int BELOW = (p + 1) % 4;

    assign part_own_valid[p] = own_go[p];
    assign part_own_x[p] = slot_x[p];
    assign part_own_y[p] = slot_y[p];
    assign part_nbr_valid[p] = nbr_go[BELOW];
    assign part_nbr_x[p] = slot_x[BELOW];
    assign part_nbr_y[p] = slot_y[BELOW];
  end

  // Responses
  logic [3:0] line_busy;

  for (genvar e = 0; e < 4; e++) begin : g_response
    localparam int ABOVE = (e + 3) % 4;

    logic [2:0] line_valid;
    logic [2:0] line_own;
    logic [2:0] line_nbr;
    logic       due;
    logic       select_own;
    logic       select_nbr;
    logic       source_valid;
    logic       response_valid;
    logic       response_error;

    // Delay line, one stage per partition register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line_valid <= 3'd0;
        line_own <= 3'd0;
        line_nbr <= 3'd0;
        due <= 1'b0;
        select_own <= 1'b0;
        select_nbr <= 1'b0;
      end else begin
        line_valid <= {line_valid[1:0], own_go[e] || nbr_go[e] || error_go[e]};
        line_own <= {line_own[1:0], own_go[e]} & {3{health[e]}};
        line_nbr <= {line_nbr[1:0], nbr_go[e]} & {3{health[ABOVE]}};
        due <= line_valid[2];
        select_own <= line_own[2] && health[e];
        select_nbr <= line_nbr[2] && health[ABOVE];
      end
    end

    // Engine output register
    // Nothing but the clamp and this AND-OR select lies between the partition output register and this
    // one, because the route from the upper partition crosses the die.
    assign source_valid = (select_own && own_rsp_valid[e]) || (select_nbr && nbr_rsp_valid[ABOVE]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        response_valid <= 1'b0;
        response_error <= 1'b0;
      end else begin
        response_valid <= due;
        response_error <= due && !source_valid;
      end
    end

    assign rsp_valid[e] = response_valid;
    assign rsp_err[e] = response_error;

    // The data register has no reset of its own. The selects are qualified with the reset, because they
    // clear only at the end of the first reset cycle and would load a dropped read's data.
    always_ff @(posedge clk) begin
      rsp_data[e] <= (own_rsp_data[e] & {BLOCK_WIDTH{select_own && rst_n}})
                   | (nbr_rsp_data[ABOVE] & {BLOCK_WIDTH{select_nbr && rst_n}});
    end

    assign line_busy[e] = (line_valid != 3'd0) || due || response_valid;

    // Checks
    one_request: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0({own_go[e], nbr_go[e], error_go[e]}));
    own_aligned: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) select_own && !clamp_on |-> own_rsp_valid[e]);
    nbr_aligned: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) select_nbr && !clamp_on |-> nbr_rsp_valid[ABOVE]);
  end

  assign busy = (line_busy != 4'd0);

  // At most one access per partition and cycle
  for (genvar p = 0; p < 4; p++) begin : g_access_check
    one_access: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0({part_own_valid[p], part_nbr_valid[p], part_wr_drain[p]}));
  end

endmodule
