// ============================================================================
// oit_slot.sv
// One pixel slot awaiting the blender
// ============================================================================

module oit_slot
  import oit_pkg::INDEX_BITS,
         oit_pkg::COLOR_BITS;
#(
  parameter int SORT_DEPTH = oit_pkg::SORT_DEPTH
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,

  input  logic                                   load,
  input  logic [SORT_DEPTH-1:0][COLOR_BITS-1:0]  work_color,
  input  logic [SORT_DEPTH-1:0]                  work_valid,
  input  logic [INDEX_BITS-1:0]                  work_index,

  output logic [SORT_DEPTH-1:0][COLOR_BITS-1:0]  color,
  output logic [SORT_DEPTH-1:0]                  valid,
  output logic [INDEX_BITS-1:0]                  index
);

  logic gclk;

  oit_clock_gate u_gate (
    .clk      (clk),
    .enable   (load),
    .in_reset (reset),
    .scan_en  (scan_en),
    .gclk     (gclk)
  );

  // Depths are not kept because the blender reads colors only
  always_ff @(posedge gclk) begin
    if (reset) begin
      color <= '0;
      valid <= '0;
      index <= '0;
    end else begin
      color <= work_color;
      valid <= work_valid;
      index <= work_index;
    end
  end

endmodule
