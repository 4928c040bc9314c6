// ============================================================================
// oit_over.sv
// Premultiplied over operator on one channel
// ============================================================================

module oit_over (
  input  logic [7:0]  near,
  input  logic [7:0]  scale,
  input  logic [7:0]  factor,
  input  logic [17:0] factor_triple,
  output logic [7:0]  color
);

  logic [4:0][24:0]   row;
  logic [24:0]        sum_1;
  logic [24:0]        carry_1;
  logic [24:0]        sum_2;
  logic [24:0]        carry_2;
  logic [24:0]        sum_3;
  logic [24:0]        carry_3;
  logic [4:0][15:0]   generate_low;
  logic [3:0][15:0]   propagate_low;
  logic               carry_low;
  logic [8:0]         high_0;
  logic [8:0]         high_1;
  logic [8:0]         total;

  // ==========================================================================
  // Radix-4 rows
  // ==========================================================================

  // The sum is near * 65536 + scale * factor * 257 + 32896, and its bits
  // 24:16 are near + mul255(scale, factor) before the clamp. Each row adds
  // 0, 1, 2 or 3 times factor * 257 by two bits of scale. factor_triple is
  // factor * 771 and should come from a register, so that its adder stays
  // out of the loop.
  for (genvar j = 0; j < 4; j++) begin : g_row
    logic [17:0] pick;

    always_comb begin
      case (scale[2*j +: 2])
        2'd0:    pick = '0;
        2'd1:    pick = {2'b00, factor, factor};
        2'd2:    pick = {1'b0, factor, factor, 1'b0};
        default: pick = factor_triple;
      endcase
    end

    assign row[j] = 25'(pick) << (2 * j);
  end

  assign row[4] = {1'b0, near, 16'h8080};

  // ==========================================================================
  // Carry-save tree
  // ==========================================================================

  // The near row goes in last, because in a merge it can be the loop operand
  assign sum_1   = row[0] ^ row[1] ^ row[2];
  assign carry_1 = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;

  assign sum_2   = sum_1 ^ carry_1 ^ row[3];
  assign carry_2 = ((sum_1 & carry_1) | (sum_1 & row[3]) | (carry_1 & row[3])) << 1;

  assign sum_3   = sum_2 ^ carry_2 ^ row[4];
  assign carry_3 = ((sum_2 & carry_2) | (sum_2 & row[4]) | (carry_2 & row[4])) << 1;

  // ==========================================================================
  // Final adder
  // ==========================================================================

  // Only the carry out of the low 16 bits is needed. It selects between the
  // two upper sums, which keeps synthesis from rippling the whole width.
  assign generate_low[0]  = sum_3[15:0] & carry_3[15:0];
  assign propagate_low[0] = sum_3[15:0] ^ carry_3[15:0];

  for (genvar k = 0; k < 4; k++) begin : g_prefix
    localparam int SPAN = 1 << k;

    assign generate_low[k+1] = generate_low[k]
                             | (propagate_low[k] & (generate_low[k] << SPAN));

    if (k < 3) begin : g_propagate
      assign propagate_low[k+1] = propagate_low[k]
                                & ((propagate_low[k] << SPAN) | 16'((1 << SPAN) - 1));
    end
  end

  assign carry_low = generate_low[4][15];

  assign high_0 = sum_3[24:16] + carry_3[24:16];
  assign high_1 = sum_3[24:16] + carry_3[24:16] + 9'd1;
  assign total  = carry_low ? high_1 : high_0;

  // Clamp at 255
  assign color = total[7:0] | {8{total[8]}};

endmodule
