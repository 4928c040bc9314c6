// ============================================================================
// oit_append.sv
// Lane append pipeline with head forwarding
// ============================================================================

module oit_append
  import oit_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          reset_pointers,

  input  logic                          steer_valid,
  input  logic [PIXEL_ADDRESS_BITS-1:0] steer_address,
  input  logic [DEPTH_BITS-1:0]         steer_depth,
  input  logic [COLOR_BITS-1:0]         steer_color,

  output logic                          head_read,
  output logic [PIXEL_ADDRESS_BITS-1:0] head_read_address,
  input  logic [HEAD_USED_BITS-1:0]     head_read_data,
  output logic                          head_write,
  output logic [PIXEL_ADDRESS_BITS-1:0] head_write_address,
  output logic [HEAD_USED_BITS-1:0]     head_write_data,

  output logic                          node_write,
  output logic [NODE_ADDRESS_BITS-1:0]  node_address,
  output logic [NODE_BITS-1:0]          node_write_data,

  output logic                          a1_busy,
  output logic                          busy,
  output logic                          active
);

  logic                          a1_valid_q;
  logic [PIXEL_ADDRESS_BITS-1:0] a1_address_q;
  logic [DEPTH_BITS-1:0]         a1_depth_q;
  logic [COLOR_BITS-1:0]         a1_color_q;

  logic                          a3_valid_q;
  logic [PIXEL_ADDRESS_BITS-1:0] a3_address_q;
  logic [DEPTH_BITS-1:0]         a3_depth_q;
  logic [COLOR_BITS-1:0]         a3_color_q;

  logic                          forward_valid_q;
  logic [PIXEL_ADDRESS_BITS-1:0] forward_address_q;
  logic [NODE_ADDRESS_BITS-1:0]  forward_head_q;
  logic [COUNT_BITS-1:0]         forward_count_q;

  logic [NODE_ADDRESS_BITS-1:0]  allocation_q;

  logic                          forward;
  logic [NODE_ADDRESS_BITS-1:0]  old_head;
  logic [COUNT_BITS-1:0]         old_count;
  logic [COUNT_BITS-1:0]         new_count;

  // ==========================================================================
  // A1 lane register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a1_valid_q   <= 1'b0;
      a1_address_q <= '0;
      a1_depth_q   <= '0;
      a1_color_q   <= '0;
    end else begin
      a1_valid_q <= steer_valid;
      if (steer_valid) begin
        a1_address_q <= steer_address;
        a1_depth_q   <= steer_depth;
        a1_color_q   <= steer_color;
      end
    end
  end

  // A2 is the head table's own read register
  assign head_read         = a1_valid_q;
  assign head_read_address = a1_address_q;

  // ==========================================================================
  // A3 head update and node write
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a3_valid_q   <= 1'b0;
      a3_address_q <= '0;
      a3_depth_q   <= '0;
      a3_color_q   <= '0;
    end else begin
      a3_valid_q <= a1_valid_q;
      if (a1_valid_q) begin
        a3_address_q <= a1_address_q;
        a3_depth_q   <= a1_depth_q;
        a3_color_q   <= a1_color_q;
      end
    end
  end

  // The table returns the old word when the read meets a write at the same
  // edge, so a fragment one cycle behind takes the word from the last write.
  assign forward   = forward_valid_q & (forward_address_q == a3_address_q);
  assign old_head  = forward ? forward_head_q  : head_read_data[NODE_ADDRESS_BITS-1:0];
  assign old_count = forward ? forward_count_q : head_read_data[HEAD_USED_BITS-1:NODE_ADDRESS_BITS];
  assign new_count = old_count + 1'b1;

  assign head_write         = a3_valid_q;
  assign head_write_address = a3_address_q;
  assign head_write_data    = {new_count, allocation_q};

  assign node_write      = a3_valid_q;
  assign node_address    = allocation_q;
  assign node_write_data = {old_head, a3_depth_q, a3_color_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_valid_q   <= 1'b0;
      forward_address_q <= '0;
      forward_head_q    <= '0;
      forward_count_q   <= '0;
    end else begin
      forward_valid_q <= a3_valid_q;
      if (a3_valid_q) begin
        forward_address_q <= a3_address_q;
        forward_head_q    <= allocation_q;
        forward_count_q   <= new_count;
      end
    end
  end

  // ==========================================================================
  // Allocation pointer
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocation_q <= '0;
    end else if (reset_pointers) begin
      allocation_q <= '0;
    end else begin
      allocation_q <= allocation_q + NODE_ADDRESS_BITS'(a3_valid_q);
    end
  end

  assign a1_busy       = a1_valid_q;
  assign busy          = a1_valid_q | a3_valid_q;
  assign active        = a1_valid_q | a3_valid_q | forward_valid_q;

endmodule
