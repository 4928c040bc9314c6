// ============================================================================
// oit_clock_gate.sv
// Integrated clock gate wrapper
// ============================================================================

module oit_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic in_reset,
  input  logic scan_en,
  output logic gclk
);

  // Held open in reset so that gated flops see their synchronous reset
  ICGx1_ASAP7_75t_L u_icg (
    .GCLK (gclk),
    .ENA  (enable | in_reset),
    .SE   (scan_en),
    .CLK  (clk)
  );

endmodule
