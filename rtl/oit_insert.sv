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
  logic                                  merge_clk;
  logic [D-1:0]                          entry_clk;
  logic [D-1:0]                          entry_load;
  logic                                  merge_load;
  logic [D-1:0][DEPTH_BITS-1:0]          work_depth;

  logic [D-1:0][DEPTH_BITS-1:0]          ahead_depth;
  logic [D-1:0][COLOR_BITS-1:0]          ahead_color;
  logic [D-1:0]                          ahead_valid;
  logic [D-1:0]                          ahead_live;
  logic [D-1:0]                          ahead_nearer;
  logic [COLOR_BITS-1:0]                 ahead_near;
  logic [17:0]                           ahead_near_triple;
  logic [3:0][17:0]                      ahead_triple;

  logic                                  insert_valid;
  logic [1:0]                            insert_slot;
  logic                                  insert_last;
  logic                                  insert_empty;
  logic [INDEX_BITS-1:0]                 insert_index;
  logic [DEPTH_BITS-1:0]                 insert_depth;
  logic [COLOR_BITS-1:0]                 insert_color;
  logic [D-1:0]                          live;
  logic [D-1:0]                          nearer;
  logic [COLOR_BITS-1:0]                 behind_near;
  logic [17:0]                           behind_triple;
  logic [3:0][17:0]                      insert_triple;

  logic                                  full;
  logic [COLOR_BITS-1:0]                 merge_front;
  logic [COLOR_BITS-1:0]                 merge_behind;
  logic [D-1:0][DEPTH_BITS-1:0]          next_depth;
  logic [D-1:0][COLOR_BITS-1:0]          next_color;
  logic [D-1:0]                          next_valid;

  function automatic logic [17:0] triple(logic [7:0] value);
    return 18'(value * 10'd771);
  endfunction

  // ==========================================================================
  // Compare ahead
  // ==========================================================================

  // The token is compared one cycle before its insertion, against the array
  // as it will stand after the current token, so the insertion cycle sees
  // its shift and merge selects straight from flops.
  assign ahead_depth = insert_valid ? next_depth : work_depth;
  assign ahead_color = insert_valid ? next_color : work_color;
  assign ahead_valid = insert_valid ? next_valid : work_valid;

  // A first token sees an empty array
  assign ahead_live = token_first ? '0 : ahead_valid;

  // Strictly nearer only. The list walk returns the newest fragment first,
  // so a new fragment goes in front of entries at equal depth.
  for (genvar i = 0; i < D; i++) begin : g_compare
    assign ahead_nearer[i] = ahead_live[i] & (ahead_depth[i] < token_depth);
  end

  // Near side of the merge that keeps the last entry behind
  assign ahead_near = ahead_nearer[D-2] ? token_color : ahead_color[D-2];

  // Factor multiples for the merges, taken ahead of the compare result
  always_comb begin
    if (ahead_nearer[D-2]) begin
      ahead_near_triple = triple(~token_color[7:0]);
    end else begin
      ahead_near_triple = triple(~ahead_color[D-2][7:0]);
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_triple
    assign ahead_triple[c] = triple(token_color[8*c +: 8]);
  end

  // ==========================================================================
  // Insertion register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      insert_valid <= 1'b0;
      insert_slot  <= '0;
      insert_last  <= 1'b0;
      insert_empty <= 1'b0;
      insert_index <= '0;
      insert_depth <= '0;
      insert_color <= '0;
      live         <= '0;
      nearer       <= '0;
    end else begin
      insert_valid <= token_valid;
      insert_slot  <= token_slot;
      insert_last  <= token_last;
      insert_empty <= token_empty;
      insert_index <= token_index;
      insert_depth <= token_depth;
      insert_color <= token_color;
      live         <= ahead_live;
      nearer       <= ahead_nearer;
    end
  end

  // ==========================================================================
  // Merge operand register
  // ==========================================================================

  // The merge operands load only for a token that meets a full array, so
  // the merge datapaths mostly hold still while their result is not used.
  assign merge_load = token_valid & ahead_live[D-1];

  oit_clock_gate u_merge_gate (
    .clk      (clk),
    .enable   (merge_load),
    .in_reset (reset),
    .scan_en  (scan_en),
    .gclk     (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    if (reset) begin
      behind_near   <= '0;
      behind_triple <= '0;
      insert_triple <= '0;
    end else begin
      behind_near   <= ahead_near;
      behind_triple <= ahead_near_triple;
      insert_triple <= ahead_triple;
    end
  end

  assign full = live[D-1];

  // ==========================================================================
  // Valid and index clock gate
  // ==========================================================================

  oit_clock_gate u_gate (
    .clk      (clk),
    .enable   (insert_valid),
    .in_reset (reset),
    .scan_en  (scan_en),
    .gclk     (gclk)
  );

  // ==========================================================================
  // Merges beyond the array
  // ==========================================================================

  // The last entry is the loop operand of both merges, so it picks the rows
  // and the registered operand supplies the factor.
  for (genvar c = 0; c < 4; c++) begin : g_merge
    // The new fragment falls off behind the last entry
    oit_over u_over_front (
      .near          (work_color[D-1][8*c +: 8]),
      .scale         (~work_color[D-1][7:0]),
      .factor        (insert_color[8*c +: 8]),
      .factor_triple (insert_triple[c]),
      .color         (merge_front[8*c +: 8])
    );

    // The last entry falls off behind the new fragment or the entry before it
    oit_over u_over_behind (
      .near          (behind_near[8*c +: 8]),
      .scale         (work_color[D-1][8*c +: 8]),
      .factor        (~behind_near[7:0]),
      .factor_triple (behind_triple),
      .color         (merge_behind[8*c +: 8])
    );
  end

  // ==========================================================================
  // Select and shift
  // ==========================================================================

  for (genvar i = 0; i < D; i++) begin : g_shift
    logic                  front;
    logic [DEPTH_BITS-1:0] behind_depth;
    logic [COLOR_BITS-1:0] behind_color;
    logic [COLOR_BITS-1:0] shift_color;

    if (i == 0) begin : g_head
      assign front        = 1'b1;
      assign behind_depth = insert_depth;
      assign behind_color = insert_color;
    end else begin : g_body
      assign front        = nearer[i-1];
      assign behind_depth = work_depth[i-1];
      assign behind_color = work_color[i-1];
    end

    always_comb begin
      if (nearer[i]) begin
        next_depth[i] = work_depth[i];
        shift_color   = work_color[i];
      end else if (front) begin
        next_depth[i] = insert_depth;
        shift_color   = insert_color;
      end else begin
        next_depth[i] = behind_depth;
        shift_color   = behind_color;
      end
    end

    // The last entry takes the merge when the array is full
    if (i == D-1) begin : g_last
      always_comb begin
        if (!full) begin
          next_color[i] = shift_color;
        end else if (nearer[i]) begin
          next_color[i] = merge_front;
        end else begin
          next_color[i] = merge_behind;
        end
      end
    end else begin : g_other
      assign next_color[i] = shift_color;
    end
  end

  assign next_valid = insert_empty ? '0 : {live[D-2:0], 1'b1};

  // ==========================================================================
  // Working array
  // ==========================================================================

  always_ff @(posedge gclk) begin
    if (reset) begin
      work_valid <= '0;
      work_index <= '0;
    end else begin
      work_valid <= next_valid;
      work_index <= insert_index;
    end
  end

  // An entry loads only when it will hold a fragment and its contents
  // change. An entry that is not valid keeps stale contents, which the
  // compare, the merges and the blender all mask with the valid bits. The
  // last entry also loads when it takes a merge.
  for (genvar i = 0; i < D; i++) begin : g_entry
    if (i == D-1) begin : g_last
      assign entry_load[i] = insert_valid & next_valid[i];
    end else begin : g_other
      assign entry_load[i] = insert_valid & next_valid[i] & ~nearer[i];
    end

    oit_clock_gate u_gate (
      .clk      (clk),
      .enable   (entry_load[i]),
      .in_reset (reset),
      .scan_en  (scan_en),
      .gclk     (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      if (reset) begin
        work_depth[i] <= '0;
        work_color[i] <= '0;
      end else begin
        work_depth[i] <= next_depth[i];
        work_color[i] <= next_color[i];
      end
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
      copy_valid <= insert_valid & insert_last;
      copy_slot  <= insert_slot;
      merge      <= insert_valid & full;
    end
  end

endmodule
