// ============================================================================
// oit_lane.sv
// One lane: append, walker, macros and BIST compare
// ============================================================================

module oit_lane
  import oit_pkg::*;
#(
  parameter logic [LANE_BITS-1:0] LANE = '0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          pass,
  input  logic                          clear,
  input  logic [PIXEL_ADDRESS_BITS-1:0] clear_address,
  input  logic                          reset_pointers,
  input  logic                          start,
  input  logic                          reverse_depth,

  input  logic                          steer_valid,
  input  logic [PIXEL_ADDRESS_BITS-1:0] steer_address,
  input  logic [DEPTH_BITS-1:0]         steer_depth,
  input  logic [COLOR_BITS-1:0]         steer_color,
  output logic                          a1_busy,
  output logic                          append_busy,
  output logic                          walker_busy,
  output logic                          credits_home,

  input  logic                          bist,
  input  logic                          bist_clear,
  input  logic                          bist_node_enable,
  input  logic                          bist_node_write,
  input  logic [NODE_ADDRESS_BITS-1:0]  bist_node_address,
  input  logic                          bist_node_data,
  input  logic                          bist_node_compare,
  input  logic                          bist_node_expect,
  input  logic                          bist_head_read,
  input  logic                          bist_head_write,
  input  logic [PIXEL_ADDRESS_BITS-1:0] bist_head_address,
  input  logic                          bist_head_data,
  input  logic                          bist_head_compare,
  input  logic                          bist_head_expect,
  output logic                          node_fail,
  output logic                          head_fail,

  output logic                          tile_valid,
  output logic [1:0]                    tile_slot,
  output logic                          tile_first,
  output logic                          tile_last,
  output logic                          tile_empty,
  output logic [INDEX_BITS-1:0]         tile_index,
  output logic [DEPTH_BITS-1:0]         tile_depth,
  output logic [COLOR_BITS-1:0]         tile_color,
  input  logic                          tile_credit
);

  logic                          in_reset;
  logic                          append_clk;
  logic                          append_enable;
  logic                          append_active;
  logic                          walker_clk;
  logic                          walker_enable;
  logic                          walker_running;

  logic                          append_head_read;
  logic [PIXEL_ADDRESS_BITS-1:0] append_head_read_address;
  logic                          append_head_write;
  logic [PIXEL_ADDRESS_BITS-1:0] append_head_write_address;
  logic [HEAD_USED_BITS-1:0]     append_head_write_data;
  logic                          append_node_write;
  logic [NODE_ADDRESS_BITS-1:0]  append_node_address;
  logic [NODE_BITS-1:0]          append_node_write_data;

  logic                          walker_head_enable;
  logic [PIXEL_ADDRESS_BITS-1:0] walker_head_address;
  logic                          walker_node_read;
  logic                          walker_node_follow;
  logic [NODE_ADDRESS_BITS-1:0]  walker_node_address;

  logic                          head_read;
  logic [PIXEL_ADDRESS_BITS-1:0] head_read_address;
  logic [HEAD_BITS-1:0]          head_read_data;
  logic                          head_write;
  logic [PIXEL_ADDRESS_BITS-1:0] head_write_address;
  logic [HEAD_BITS-1:0]          head_write_data;

  logic                          node_enable;
  logic                          node_write;
  logic [NODE_ADDRESS_BITS-1:0]  node_address_early;
  logic [NODE_ADDRESS_BITS-1:0]  node_address;
  logic [NODE_BITS-1:0]          node_write_data;
  logic [NODE_BITS-1:0]          node_read_data;

  logic                          node_fail_q;
  logic                          head_fail_q;

  assign in_reset = ~rst_n;

  // ==========================================================================
  // Append controller
  // ==========================================================================

  assign append_enable = steer_valid | reset_pointers | append_active;

  oit_clock_gate u_append_gate (
    .clk      (clk),
    .enable   (append_enable),
    .in_reset (in_reset),
    .scan_en  (scan_en),
    .gclk     (append_clk)
  );

  oit_append u_append (
    .clk                (append_clk),
    .rst_n              (rst_n),
    .reset_pointers     (reset_pointers),
    .steer_valid        (steer_valid),
    .steer_address      (steer_address),
    .steer_depth        (steer_depth),
    .steer_color        (steer_color),
    .head_read          (append_head_read),
    .head_read_address  (append_head_read_address),
    .head_read_data     (head_read_data[HEAD_USED_BITS-1:0]),
    .head_write         (append_head_write),
    .head_write_address (append_head_write_address),
    .head_write_data    (append_head_write_data),
    .node_write         (append_node_write),
    .node_address       (append_node_address),
    .node_write_data    (append_node_write_data),
    .a1_busy            (a1_busy),
    .busy               (append_busy),
    .active             (append_active)
  );

  // ==========================================================================
  // List walker
  // ==========================================================================

  assign walker_enable = start | walker_running | tile_credit;

  oit_clock_gate u_walker_gate (
    .clk      (clk),
    .enable   (walker_enable),
    .in_reset (in_reset),
    .scan_en  (scan_en),
    .gclk     (walker_clk)
  );

  oit_walker #(
    .LANE (LANE)
  ) u_walker (
    .clk            (walker_clk),
    .rst_n          (rst_n),
    .start          (start),
    .reverse_depth  (reverse_depth),
    .head_enable    (walker_head_enable),
    .head_address   (walker_head_address),
    .head_read_data (head_read_data[HEAD_USED_BITS-1:0]),
    .node_read      (walker_node_read),
    .node_follow    (walker_node_follow),
    .node_address   (walker_node_address),
    .node_entry     (node_read_data[ENTRY_BITS-1:0]),
    .credit         (tile_credit),
    .token_valid    (tile_valid),
    .token_slot     (tile_slot),
    .token_first    (tile_first),
    .token_last     (tile_last),
    .token_empty    (tile_empty),
    .token_index    (tile_index),
    .token_depth    (tile_depth),
    .token_color    (tile_color),
    .busy           (walker_busy),
    .running        (walker_running),
    .credits_home   (credits_home)
  );

  // ==========================================================================
  // Head table
  // ==========================================================================

  always_comb begin
    if (bist) begin
      head_read          = bist_head_read;
      head_read_address  = bist_head_address;
      head_write         = bist_head_write;
      head_write_address = bist_head_address;
      head_write_data    = {HEAD_BITS{bist_head_data}};
    end else if (clear) begin
      head_read          = 1'b0;
      head_read_address  = clear_address;
      head_write         = 1'b1;
      head_write_address = clear_address;
      head_write_data    = '0;
    end else if (pass) begin
      head_read          = walker_head_enable;
      head_read_address  = walker_head_address;
      head_write         = walker_head_enable;
      head_write_address = walker_head_address;
      head_write_data    = '0;
    end else begin
      head_read          = append_head_read;
      head_read_address  = append_head_read_address;
      head_write         = append_head_write;
      head_write_address = append_head_write_address;
      head_write_data    = HEAD_BITS'(append_head_write_data);
    end
  end

  oit_head_table u_head_table (
    .clk           (clk),
    .read          (head_read),
    .read_address  (head_read_address),
    .read_data     (head_read_data),
    .write         (head_write),
    .write_address (head_write_address),
    .write_data    (head_write_data)
  );

  // ==========================================================================
  // Node bank
  // ==========================================================================

  always_comb begin
    if (bist) begin
      node_enable        = bist_node_enable;
      node_write         = bist_node_write;
      node_address_early = bist_node_address;
      node_write_data    = {NODE_BITS{bist_node_data}};
    end else if (pass) begin
      node_enable        = walker_node_read;
      node_write         = 1'b0;
      node_address_early = walker_node_address;
      node_write_data    = append_node_write_data;
    end else begin
      node_enable        = append_node_write;
      node_write         = append_node_write;
      node_address_early = append_node_address;
      node_write_data    = append_node_write_data;
    end
  end

  // The next pointer goes from the bank output back to its address pins in
  // one cycle, so this multiplexer sits last, at the macro.
  assign node_address = walker_node_follow ? node_read_data[NODE_BITS-1 -: NODE_ADDRESS_BITS]
                                           : node_address_early;

  oit_node_bank u_node_bank (
    .clk        (clk),
    .enable     (node_enable),
    .write      (node_write),
    .address    (node_address),
    .write_data (node_write_data),
    .read_data  (node_read_data)
  );

  // ==========================================================================
  // BIST compare
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      node_fail_q <= 1'b0;
      head_fail_q <= 1'b0;
    end else begin
      if (bist_node_compare && (node_read_data != {NODE_BITS{bist_node_expect}})) begin
        node_fail_q <= 1'b1;
      end
      if (bist_head_compare && (head_read_data != {HEAD_BITS{bist_head_expect}})) begin
        head_fail_q <= 1'b1;
      end
    end
  end

  assign node_fail = node_fail_q;
  assign head_fail = head_fail_q;

endmodule
