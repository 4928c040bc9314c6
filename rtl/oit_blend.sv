// ============================================================================
// oit_blend.sv
// Front-to-back premultiplied blender
// ============================================================================

module oit_blend
  import oit_pkg::SLOTS,
         oit_pkg::INDEX_BITS,
         oit_pkg::COLOR_BITS,
         oit_pkg::PIXEL_BITS,
         oit_pkg::PIXEL_FIFO_DEPTH;
#(
  parameter int SORT_DEPTH = oit_pkg::SORT_DEPTH
) (
  input  logic                                              clk,
  input  logic                                              reset,
  input  logic                                              scan_en,

  input  logic                                              copy_valid,
  input  logic [1:0]                                        copy_slot,
  input  logic [SLOTS-1:0][SORT_DEPTH-1:0][COLOR_BITS-1:0]  slot_color,
  input  logic [SLOTS-1:0][SORT_DEPTH-1:0]                  slot_valid,
  input  logic [SLOTS-1:0][INDEX_BITS-1:0]                  slot_index,

  input  logic                                              pixel_taken,
  output logic                                              push,
  output logic [PIXEL_BITS-1:0]                             push_data,
  output logic                                              credit
);

  localparam int D           = SORT_DEPTH;
  localparam int ENTRY_WIDTH = $clog2(D);
  localparam int SPACE_WIDTH = $clog2(PIXEL_FIFO_DEPTH + 1);

  logic [SLOTS-1:0]              filled;
  logic [1:0]                    read_slot;
  logic [ENTRY_WIDTH-1:0]        read_entry;
  logic [1:0]                    read_slot_next;
  logic [ENTRY_WIDTH-1:0]        read_entry_next;
  logic [SLOTS-1:0][D-1:0]       read_pick;
  logic [SPACE_WIDTH-1:0]        space;

  logic [D-1:0]                  read_more;
  logic [COLOR_BITS-1:0]         read_color;
  logic [7:0]                    read_transparency;
  logic [17:0]                   read_triple;
  logic                          start;
  logic                          fire;
  logic                          final_entry;

  logic                          gclk;
  logic                          entry_go;
  logic                          entry_first;
  logic                          entry_last;
  logic [COLOR_BITS-1:0]         entry_color;
  logic [17:0]                   entry_triple;
  logic [INDEX_BITS-1:0]         entry_index;

  logic [7:0]                    transmit;
  logic [7:0]                    transmit_base;
  logic [7:0]                    transmit_next;
  logic [7:0]                    transparency;

  logic                          sum_first;
  logic [2:0][7:0]               sum_color;
  logic [7:0]                    sum_transmit;
  logic [17:0]                   sum_triple;
  logic [2:0][7:0]               sum;
  logic [2:0][7:0]               sum_base;
  logic [2:0][7:0]               sum_next;
  logic [INDEX_BITS-1:0]         pixel_index;

  function automatic logic [17:0] triple(logic [7:0] value);
    return 18'(value * 10'd771);
  endfunction

  // ==========================================================================
  // Slot read
  // ==========================================================================

  assign read_more   = {1'b0, slot_valid[read_slot][D-1:1]};
  assign final_entry = ~read_more[read_entry];

  // The color is picked by a one-hot copy of the read position, because the
  // binary select fans out to every stored bit. An empty pixel is blended as
  // one transparent entry.
  always_comb begin
    read_color = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int e = 0; e < D; e++) begin
        if (read_pick[s][e] && slot_valid[s][e]) begin
          read_color = read_color | slot_color[s][e];
        end
      end
    end
  end

  assign read_transparency = ~read_color[7:0];
  assign read_triple       = triple(read_transparency);

  // A pixel starts only with room reserved for it in the FIFO
  assign start = (read_entry == '0);
  assign fire  = filled[read_slot] & (~start | (space != '0));

  always_comb begin
    read_slot_next  = read_slot;
    read_entry_next = read_entry;
    if (fire) begin
      if (final_entry) begin
        read_slot_next  = read_slot + 2'd1;
        read_entry_next = '0;
      end else begin
        read_entry_next = read_entry + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_slot  <= '0;
      read_entry <= '0;
      read_pick  <= (SLOTS*D)'(1);
      credit     <= 1'b0;
    end else begin
      read_slot  <= read_slot_next;
      read_entry <= read_entry_next;
      read_pick  <= '0;
      read_pick[read_slot_next][read_entry_next] <= 1'b1;
      credit     <= fire & final_entry;
    end
  end

  // ==========================================================================
  // Slot status
  // ==========================================================================

  for (genvar s = 0; s < SLOTS; s++) begin : g_filled
    always_ff @(posedge clk) begin
      if (reset) begin
        filled[s] <= 1'b0;
      end else if (copy_valid && copy_slot == s) begin
        filled[s] <= 1'b1;
      end else if (fire && final_entry && read_slot == s) begin
        filled[s] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // FIFO space
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      space <= SPACE_WIDTH'(PIXEL_FIFO_DEPTH);
    end else begin
      space <= space - SPACE_WIDTH'(fire & start) + SPACE_WIDTH'(pixel_taken);
    end
  end

  // ==========================================================================
  // Multiply-accumulate
  // ==========================================================================

  oit_clock_gate u_gate (
    .clk      (clk),
    .enable   (fire | entry_go),
    .in_reset (reset),
    .scan_en  (scan_en),
    .gclk     (gclk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_go <= 1'b0;
      push     <= 1'b0;
    end else begin
      entry_go <= fire;
      push     <= entry_go & entry_last;
    end
  end

  always_ff @(posedge gclk) begin
    if (reset) begin
      entry_first  <= 1'b0;
      entry_last   <= 1'b0;
      entry_color  <= '0;
      entry_triple <= '0;
      entry_index  <= '0;
    end else begin
      entry_first  <= start;
      entry_last   <= final_entry;
      entry_color  <= read_color;
      entry_triple <= read_triple;
      entry_index  <= slot_index[read_slot];
    end
  end

  // ==========================================================================
  // Transmittance loop
  // ==========================================================================

  // The loop keeps T = 255 - A instead of A. Then T' = mul255(T, 255 - a)
  // equals 255 - min(255, A + mul255(T, a)) exactly, so the loop has no
  // add of its own.
  assign transmit_base = entry_first ? 8'hFF : transmit;
  assign transparency  = ~entry_color[7:0];

  oit_over u_transmit (
    .near          (8'd0),
    .scale         (transmit_base),
    .factor        (transparency),
    .factor_triple (entry_triple),
    .color         (transmit_next)
  );

  always_ff @(posedge gclk) begin
    if (reset) begin
      transmit     <= '0;
      sum_first    <= 1'b0;
      sum_color    <= '0;
      sum_transmit <= '0;
      sum_triple   <= '0;
      pixel_index  <= '0;
    end else begin
      transmit     <= transmit_next;
      sum_first    <= entry_first;
      sum_color    <= entry_color[31:8];
      sum_transmit <= transmit_base;
      sum_triple   <= triple(transmit_base);
      pixel_index  <= entry_index;
    end
  end

  // ==========================================================================
  // Color sums
  // ==========================================================================

  // R, G and B run one cycle behind, scaled by the T that the entry saw
  for (genvar c = 0; c < 3; c++) begin : g_sum
    assign sum_base[c] = sum_first ? 8'd0 : sum[c];

    oit_over u_over (
      .near          (sum_base[c]),
      .scale         (sum_color[c]),
      .factor        (sum_transmit),
      .factor_triple (sum_triple),
      .color         (sum_next[c])
    );
  end

  always_ff @(posedge gclk) begin
    if (reset) begin
      sum <= '0;
    end else begin
      sum <= sum_next;
    end
  end

  assign push_data = {pixel_index, sum_next[2], sum_next[1], sum_next[0], ~transmit};

endmodule
