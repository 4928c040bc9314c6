// ============================================================================
// icg_model.sv
// Clock gate cell model for formal runs
// ============================================================================

module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enabled;

  always_latch begin
    if (!CLK) begin
      enabled = ENA | SE;
    end
  end

  assign GCLK = CLK & enabled;

endmodule
