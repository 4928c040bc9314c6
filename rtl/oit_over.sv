// ============================================================================
// oit_over.sv
// Premultiplied over operator on RGBA8
// ============================================================================

module oit_over (
  input  logic [31:0] near_color,
  input  logic [31:0] far_color,
  output logic [31:0] color
);

  logic [7:0] transparency;
  assign transparency = 8'd255 - near_color[7:0];

  // The rounded division by 255 is folded into one sum, because
  // (t + (t >> 8)) >> 8 equals (t * 257) >> 16 and far * 257 is {far, far}.
  // The near color then adds in at bit 16 with no carry chain of its own.
  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic [8:0] total;

    assign total = 9'(({1'b0, near_color[8*c +: 8], 16'd0}
                     + transparency * {far_color[8*c +: 8], far_color[8*c +: 8]}
                     + 25'd32896) >> 16);

    // Saturate at 255
    assign color[8*c +: 8] = total[7:0] | {8{total[8]}};
  end

endmodule
