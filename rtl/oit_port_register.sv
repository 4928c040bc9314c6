// ============================================================================
// oit_port_register.sv
// Fragment port register and lane steering
// ============================================================================

module oit_port_register
  import oit_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,

  input  logic                                         frag_valid,
  output logic                                         frag_ready,
  input  logic [BEAT_FRAGMENTS*NODE_BITS-1:0]          frag_data,
  input  logic [BEAT_FRAGMENTS-1:0]                    frag_mask,
  input  logic                                         frag_last,

  input  logic                                         append,
  input  logic                                         command,
  input  logic                                         reset_pointers,
  output logic                                         reserved_zero,

  output logic [LANES-1:0]                             steer_valid,
  output logic [LANES-1:0][PIXEL_ADDRESS_BITS-1:0]     steer_address,
  output logic [LANES-1:0][DEPTH_BITS-1:0]             steer_depth,
  output logic [LANES-1:0][COLOR_BITS-1:0]             steer_color,

  output logic                                         last_done,
  output logic                                         empty,
  output logic                                         held,
  output logic                                         hold_event
);

  logic [BEAT_FRAGMENTS*NODE_BITS-1:0]                 data_q;
  logic [BEAT_FRAGMENTS-1:0]                           remaining_q;
  logic                                                last_q;
  logic                                                hold_counted_q;
  logic [LANES-1:0][COUNT_BITS-1:0]                    reserved_q;
  logic [LANES-1:0]                                    lane_room;

  logic [BEAT_FRAGMENTS-1:0][INDEX_BITS-1:0]           index;
  logic [BEAT_FRAGMENTS-1:0][LANE_BITS-1:0]            lane;
  logic [BEAT_FRAGMENTS-1:0][PIXEL_ADDRESS_BITS-1:0]   address;
  logic [BEAT_FRAGMENTS-1:0][DEPTH_BITS-1:0]           depth;
  logic [BEAT_FRAGMENTS-1:0][COLOR_BITS-1:0]           color;
  logic [BEAT_FRAGMENTS-1:0]                           room;
  logic [BEAT_FRAGMENTS-1:0]                           blocked;
  logic [BEAT_FRAGMENTS-1:0]                           leaves;
  logic [BEAT_FRAGMENTS-1:0]                           go;
  logic                                                drained;
  logic                                                accept;

  // ==========================================================================
  // Fragment fields
  // ==========================================================================

  // index = {y[3:0], x[3:0]}, lane = {x[1], y[0], x[0]}, address = {y[3:1], x[3:2]}
  for (genvar i = 0; i < BEAT_FRAGMENTS; i++) begin : g_fragment
    logic [BEAT_FRAGMENTS-1:0] earlier;

    assign index[i]   = data_q[NODE_BITS*i+56 +: INDEX_BITS];
    assign depth[i]   = data_q[NODE_BITS*i+32 +: DEPTH_BITS];
    assign color[i]   = data_q[NODE_BITS*i    +: COLOR_BITS];
    assign lane[i]    = {index[i][1], index[i][4], index[i][0]};
    assign address[i] = {index[i][7:5], index[i][3:2]};
    assign room[i]    = lane_room[lane[i]];

    // Same-lane fragment of lower index still waiting
    for (genvar j = 0; j < BEAT_FRAGMENTS; j++) begin : g_earlier
      if (j < i) begin : g_lower
        assign earlier[j] = remaining_q[j] & (lane[j] == lane[i]);
      end else begin : g_higher
        assign earlier[j] = 1'b0;
      end
    end

    assign blocked[i] = |earlier;
  end

  // ==========================================================================
  // Steering
  // ==========================================================================

  assign leaves  = remaining_q & room & ~blocked;
  assign go      = leaves & {BEAT_FRAGMENTS{append}};
  assign drained = (remaining_q & ~leaves) == '0;

  for (genvar l = 0; l < LANES; l++) begin : g_steer
    logic [BEAT_FRAGMENTS-1:0] pick;

    for (genvar i = 0; i < BEAT_FRAGMENTS; i++) begin : g_pick
      assign pick[i] = go[i] & (lane[i] == LANE_BITS'(l));
    end

    assign steer_valid[l] = |pick;

    always_comb begin
      steer_address[l] = '0;
      steer_depth[l]   = '0;
      steer_color[l]   = '0;
      for (int i = 0; i < BEAT_FRAGMENTS; i++) begin
        steer_address[l] = steer_address[l] | (address[i] & {PIXEL_ADDRESS_BITS{pick[i]}});
        steer_depth[l]   = steer_depth[l]   | (depth[i]   & {DEPTH_BITS{pick[i]}});
        steer_color[l]   = steer_color[l]   | (color[i]   & {COLOR_BITS{pick[i]}});
      end
    end
  end

  // ==========================================================================
  // Reserved counts
  // ==========================================================================

  // Each lane's count of fragments steered since its pointers were reset is
  // kept here beside the steering, because frag_ready depends on it.
  for (genvar l = 0; l < LANES; l++) begin : g_reserved
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reserved_q[l] <= '0;
      end else if (reset_pointers) begin
        reserved_q[l] <= '0;
      end else begin
        reserved_q[l] <= reserved_q[l] + COUNT_BITS'(steer_valid[l]);
      end
    end

    // The count never passes 256, so its top bit marks a full bank
    assign lane_room[l] = ~reserved_q[l][COUNT_BITS-1];
  end

  assign reserved_zero = reserved_q == '0;

  // ==========================================================================
  // Handshake and hold
  // ==========================================================================

  // A beat carrying frag_last keeps frag_ready low, because its pass starts
  // as soon as its fragments have left. The synchronized reset asserts
  // asynchronously, so frag_ready falls as soon as a core reset starts.
  assign frag_ready = rst_n & append & ~command & ~last_q & drained;
  assign accept     = frag_valid & frag_ready;
  assign last_done  = append & last_q & drained;
  assign empty      = (remaining_q == '0) & ~last_q;
  assign held       = append & |(remaining_q & ~room);
  assign hold_event = held & ~hold_counted_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_q         <= '0;
      remaining_q    <= '0;
      last_q         <= 1'b0;
      hold_counted_q <= 1'b0;
    end else if (accept) begin
      data_q         <= frag_data;
      remaining_q    <= frag_mask;
      last_q         <= frag_last;
      hold_counted_q <= 1'b0;
    end else begin
      remaining_q    <= remaining_q & ~go;
      last_q         <= last_q & ~last_done;
      hold_counted_q <= hold_counted_q | hold_event;
    end
  end

endmodule
