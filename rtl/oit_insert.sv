// ============================================================================
// oit_insert.sv
// Depth-sorted insertion with merge beyond the array
// ============================================================================

module oit_insert
  import oit_pkg::INDEX_BITS,
         oit_pkg::DEPTH_BITS,
         oit_pkg::COLOR_BITS;
#(
  parameter int SORT_DEPTH = oit_pkg::SORT_DEPTH
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,

  input  logic                                   token_valid,
  input  logic [1:0]                             token_slot,
  input  logic                                   token_first,
  input  logic                                   token_last,
  input  logic                                   token_empty,
  input  logic [INDEX_BITS-1:0]                  token_index,
  input  logic [DEPTH_BITS-1:0]                  token_depth,
  input  logic [COLOR_BITS-1:0]                  token_color,

  output logic [SORT_DEPTH-1:0][COLOR_BITS-1:0]  work_color,
  output logic [SORT_DEPTH-1:0]                  work_valid,
  output logic [INDEX_BITS-1:0]                  work_index,
  output logic                                   copy_valid,
  output logic [1:0]                             copy_slot,
  output logic                                   merge
);

  localparam int D = SORT_DEPTH;

  logic                                  gclk;
  logic [D-1:0][DEPTH_BITS-1:0]          work_depth;
  logic [D-1:0]                          live;
  logic [D-1:0]                          nearer;
  logic                                  full;
  logic [COLOR_BITS-1:0]                 merge_beyond;
  logic [COLOR_BITS-1:0]                 merge_new_last;
  logic [COLOR_BITS-1:0]                 merge_old_last;
  logic [COLOR_BITS-1:0]                 merge_color;
  logic [D-1:0][DEPTH_BITS-1:0]          next_depth;
  logic [D-1:0][COLOR_BITS-1:0]          next_color;
  logic [D-1:0]                          next_valid;

  // ==========================================================================
  // Working array clock gate
  // ==========================================================================

  oit_clock_gate u_gate (
    .clk      (clk),
    .enable   (token_valid),
    .in_reset (reset),
    .scan_en  (scan_en),
    .gclk     (gclk)
  );

  // ==========================================================================
  // Compare
  // ==========================================================================

  // A first token sees an empty array
  assign live = token_first ? '0 : work_valid;
  assign full = live[D-1];

  // Strictly nearer only. The list walk returns the newest fragment first,
  // so a new fragment goes in front of entries at equal depth.
  for (genvar i = 0; i < D; i++) begin : g_compare
    assign nearer[i] = live[i] & (work_depth[i] < token_depth);
  end

  // ==========================================================================
  // Merges beyond the array
  // ==========================================================================

  oit_over u_over_beyond (
    .near_color (work_color[D-1]),
    .far_color  (token_color),
    .color      (merge_beyond)
  );

  oit_over u_over_new_last (
    .near_color (token_color),
    .far_color  (work_color[D-1]),
    .color      (merge_new_last)
  );

  oit_over u_over_old_last (
    .near_color (work_color[D-2]),
    .far_color  (work_color[D-1]),
    .color      (merge_old_last)
  );

  always_comb begin
    if (nearer[D-1]) begin
      merge_color = merge_beyond;
    end else if (nearer[D-2]) begin
      merge_color = merge_new_last;
    end else begin
      merge_color = merge_old_last;
    end
  end

  // ==========================================================================
  // Select and shift
  // ==========================================================================

  for (genvar i = 0; i < D; i++) begin : g_shift
    logic                  front;
    logic [DEPTH_BITS-1:0] behind_depth;
    logic [COLOR_BITS-1:0] behind_color;
    logic [COLOR_BITS-1:0] insert_color;

    if (i == 0) begin : g_head
      assign front        = 1'b1;
      assign behind_depth = token_depth;
      assign behind_color = token_color;
    end else begin : g_body
      assign front        = nearer[i-1];
      assign behind_depth = work_depth[i-1];
      assign behind_color = work_color[i-1];
    end

    always_comb begin
      if (nearer[i]) begin
        next_depth[i] = work_depth[i];
        insert_color  = work_color[i];
      end else if (front) begin
        next_depth[i] = token_depth;
        insert_color  = token_color;
      end else begin
        next_depth[i] = behind_depth;
        insert_color  = behind_color;
      end
    end

    // The last entry takes the merge when the array is full
    if (i == D-1) begin : g_last
      assign next_color[i] = full ? merge_color : insert_color;
    end else begin : g_other
      assign next_color[i] = insert_color;
    end
  end

  assign next_valid = token_empty ? '0 : {live[D-2:0], 1'b1};

  // ==========================================================================
  // Working array
  // ==========================================================================

  always_ff @(posedge gclk) begin
    if (reset) begin
      work_depth <= '0;
      work_color <= '0;
      work_valid <= '0;
      work_index <= '0;
    end else begin
      work_depth <= next_depth;
      work_color <= next_color;
      work_valid <= next_valid;
      work_index <= token_index;
    end
  end

  // ==========================================================================
  // Hand-off and merge pulse
  // ==========================================================================

  // The slot loads the finished array one cycle after the last token, while
  // a first token may already be refilling the working array.
  always_ff @(posedge clk) begin
    if (reset) begin
      copy_valid <= 1'b0;
      copy_slot  <= '0;
      merge      <= 1'b0;
    end else begin
      copy_valid <= token_valid & token_last;
      copy_slot  <= token_slot;
      merge      <= token_valid & full;
    end
  end

endmodule
