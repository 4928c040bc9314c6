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
  logic [SPACE_WIDTH-1:0]        space;

  logic [D-1:0]                  read_valid;
  logic [D-1:0]                  read_more;
  logic [COLOR_BITS-1:0]         read_color;
  logic                          start;
  logic                          fire;
  logic                          final_entry;

  logic                          gclk;
  logic                          entry_go;
  logic                          entry_first;
  logic                          entry_last;
  logic [COLOR_BITS-1:0]         entry_color;
  logic [INDEX_BITS-1:0]         entry_index;
  logic [COLOR_BITS-1:0]         acc;
  logic [INDEX_BITS-1:0]         pixel_index;
  logic [COLOR_BITS-1:0]         acc_base;
  logic [COLOR_BITS-1:0]         acc_next;

  // ==========================================================================
  // Slot read
  // ==========================================================================

  assign read_valid  = slot_valid[read_slot];
  assign read_more   = {1'b0, read_valid[D-1:1]};
  assign final_entry = ~read_more[read_entry];

  // An empty pixel is blended as one transparent entry
  assign read_color = read_valid[read_entry] ? slot_color[read_slot][read_entry] : '0;

  // A pixel starts only with room reserved for it in the FIFO
  assign start = (read_entry == '0);
  assign fire  = filled[read_slot] & (~start | (space != '0));

  always_ff @(posedge clk) begin
    if (reset) begin
      read_slot  <= '0;
      read_entry <= '0;
      credit     <= 1'b0;
    end else begin
      credit <= fire & final_entry;
      if (fire) begin
        if (final_entry) begin
          read_slot  <= read_slot + 2'd1;
          read_entry <= '0;
        end else begin
          read_entry <= read_entry + 1'b1;
        end
      end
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
      entry_first <= 1'b0;
      entry_last  <= 1'b0;
      entry_color <= '0;
      entry_index <= '0;
      acc         <= '0;
      pixel_index <= '0;
    end else begin
      entry_first <= start;
      entry_last  <= final_entry;
      entry_color <= read_color;
      entry_index <= slot_index[read_slot];
      acc         <= acc_next;
      pixel_index <= entry_index;
    end
  end

  assign acc_base = entry_first ? '0 : acc;

  oit_over u_over (
    .near_color (acc_base),
    .far_color  (entry_color),
    .color      (acc_next)
  );

  assign push_data = {pixel_index, acc};

endmodule
