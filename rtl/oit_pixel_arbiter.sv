// ============================================================================
// oit_pixel_arbiter.sv
// Round-robin pixel arbiter with output buffer
// ============================================================================

module oit_pixel_arbiter
  import oit_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [LANES-1:0]                  tile_valid,
  input  logic [LANES-1:0][PIXEL_BITS-1:0]  tile_data,
  output logic [LANES-1:0]                  tile_ready,

  output logic                              pix_valid,
  input  logic                              pix_ready,
  output logic [PIXEL_BITS-1:0]             pix_data,

  output logic                              busy
);

  logic [LANE_BITS-1:0]  pointer_q;
  logic                  head_valid_q;
  logic [PIXEL_BITS-1:0] head_data_q;
  logic                  tail_valid_q;
  logic [PIXEL_BITS-1:0] tail_data_q;

  logic [LANES-1:0]      request;
  logic [LANES-1:0]      upper;
  logic [LANES-1:0]      masked;
  logic [LANES-1:0]      grant;
  logic [LANE_BITS-1:0]  grant_lane;
  logic                  push;
  logic [PIXEL_BITS-1:0] push_data;
  logic                  pop;

  // ==========================================================================
  // Round robin
  // ==========================================================================

  // Requests are taken only while the tail entry is free, so no path runs
  // from pix_ready to the tiles.
  assign request = tile_valid & {LANES{~tail_valid_q}};
  assign upper   = ~((LANES'(1) << pointer_q) - 1'b1);
  assign masked  = request & upper;
  assign grant   = (masked != '0) ? (masked & (~masked + 1'b1)) : (request & (~request + 1'b1));
  assign push    = request != '0;

  always_comb begin
    grant_lane = '0;
    push_data  = '0;
    for (int l = 0; l < LANES; l++) begin
      grant_lane = grant_lane | (LANE_BITS'(l) & {LANE_BITS{grant[l]}});
      push_data  = push_data  | (tile_data[l] & {PIXEL_BITS{grant[l]}});
    end
  end

  assign tile_ready = grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q <= '0;
    end else if (push) begin
      pointer_q <= grant_lane + 1'b1;
    end
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  assign pop = head_valid_q & pix_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_data_q  <= '0;
      tail_valid_q <= 1'b0;
      tail_data_q  <= '0;
    end else begin
      if (tail_valid_q) begin
        if (pop) begin
          head_data_q  <= tail_data_q;
          tail_valid_q <= 1'b0;
        end
      end else if (!head_valid_q || pop) begin
        head_valid_q <= push;
        if (push) begin
          head_data_q <= push_data;
        end
      end else if (push) begin
        tail_valid_q <= 1'b1;
        tail_data_q  <= push_data;
      end
    end
  end

  assign pix_valid = head_valid_q;
  assign pix_data  = head_data_q;
  assign busy      = head_valid_q;

endmodule
