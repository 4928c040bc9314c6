// ============================================================================
// oit_tile.sv
// Sort-and-blend tile of one lane
// ============================================================================

module oit_tile
  import oit_pkg::SLOTS,
         oit_pkg::TILE_SCAN_CHAINS,
         oit_pkg::INDEX_BITS,
         oit_pkg::DEPTH_BITS,
         oit_pkg::COLOR_BITS,
         oit_pkg::PIXEL_BITS;
#(
  parameter int SORT_DEPTH = oit_pkg::SORT_DEPTH
) (
  input  logic                         clk_core,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0]  scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]  scan_out,

  input  logic                         in_valid,
  input  logic [1:0]                   in_slot,
  input  logic                         in_first,
  input  logic                         in_last,
  input  logic                         in_empty,
  input  logic [INDEX_BITS-1:0]        in_index,
  input  logic [DEPTH_BITS-1:0]        in_depth,
  input  logic [COLOR_BITS-1:0]        in_color,

  output logic                         credit,
  output logic                         merge,

  output logic                         out_valid,
  output logic [PIXEL_BITS-1:0]        out_data,
  input  logic                         out_ready
);

  localparam int D = SORT_DEPTH;

  logic                                            rst_n_q;
  logic                                            reset;

  logic                                            token_valid;
  logic [1:0]                                      token_slot;
  logic                                            token_first;
  logic                                            token_last;
  logic                                            token_empty;
  logic [INDEX_BITS-1:0]                           token_index;
  logic [DEPTH_BITS-1:0]                           token_depth;
  logic [COLOR_BITS-1:0]                           token_color;

  logic [D-1:0][COLOR_BITS-1:0]                    work_color;
  logic [D-1:0]                                    work_valid;
  logic [INDEX_BITS-1:0]                           work_index;
  logic                                            copy_valid;
  logic [1:0]                                      copy_slot;

  logic [SLOTS-1:0][D-1:0][COLOR_BITS-1:0]         slot_color;
  logic [SLOTS-1:0][D-1:0]                         slot_valid;
  logic [SLOTS-1:0][INDEX_BITS-1:0]                slot_index;

  logic                                            push;
  logic [PIXEL_BITS-1:0]                           push_data;
  logic                                            pop;

  // Chains are stitched by the flow
  assign scan_out = '0;

  // ==========================================================================
  // Reset and input registers
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    rst_n_q <= rst_n;
  end

  assign reset = ~rst_n_q;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      token_valid <= 1'b0;
      token_slot  <= '0;
      token_first <= 1'b0;
      token_last  <= 1'b0;
      token_empty <= 1'b0;
      token_index <= '0;
      token_depth <= '0;
      token_color <= '0;
    end else begin
      token_valid <= in_valid;
      token_slot  <= in_slot;
      token_first <= in_first;
      token_last  <= in_last;
      token_empty <= in_empty;
      token_index <= in_index;
      token_depth <= in_depth;
      token_color <= in_color;
    end
  end

  // ==========================================================================
  // Insertion
  // ==========================================================================

  oit_insert #(
    .SORT_DEPTH (D)
  ) u_insert (
    .clk         (clk_core),
    .reset       (reset),
    .scan_en     (scan_en),
    .token_valid (token_valid),
    .token_slot  (token_slot),
    .token_first (token_first),
    .token_last  (token_last),
    .token_empty (token_empty),
    .token_index (token_index),
    .token_depth (token_depth),
    .token_color (token_color),
    .work_color  (work_color),
    .work_valid  (work_valid),
    .work_index  (work_index),
    .copy_valid  (copy_valid),
    .copy_slot   (copy_slot),
    .merge       (merge)
  );

  // ==========================================================================
  // Slots
  // ==========================================================================

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    oit_slot #(
      .SORT_DEPTH (D)
    ) u_slot (
      .clk        (clk_core),
      .reset      (reset),
      .scan_en    (scan_en),
      .load       (copy_valid && copy_slot == s),
      .work_color (work_color),
      .work_valid (work_valid),
      .work_index (work_index),
      .color      (slot_color[s]),
      .valid      (slot_valid[s]),
      .index      (slot_index[s])
    );
  end

  // ==========================================================================
  // Blender and output FIFO
  // ==========================================================================

  oit_blend #(
    .SORT_DEPTH (D)
  ) u_blend (
    .clk         (clk_core),
    .reset       (reset),
    .scan_en     (scan_en),
    .copy_valid  (copy_valid),
    .copy_slot   (copy_slot),
    .slot_color  (slot_color),
    .slot_valid  (slot_valid),
    .slot_index  (slot_index),
    .pixel_taken (pop),
    .push        (push),
    .push_data   (push_data),
    .credit      (credit)
  );

  oit_pixel_fifo u_fifo (
    .clk       (clk_core),
    .reset     (reset),
    .push      (push),
    .push_data (push_data),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (out_ready),
    .pop       (pop)
  );

endmodule
