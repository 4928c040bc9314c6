// ============================================================================
// over_exhaustive_tb.sv
// Over unit against one of its mutants, every operand
// ============================================================================

`timescale 1ns/1ps

module over_exhaustive_tb;

  logic [7:0]  near;
  logic [7:0]  scale;
  logic [7:0]  factor;
  logic [17:0] factor_triple;
  logic [7:0]  color;
  logic [7:0]  mutant_color;
  int          differ = 0;

  oit_over u_over (
    .near          (near),
    .scale         (scale),
    .factor        (factor),
    .factor_triple (factor_triple),
    .color         (color)
  );

  oit_over_mutant u_mutant (
    .near          (near),
    .scale         (scale),
    .factor        (factor),
    .factor_triple (factor_triple),
    .color         (mutant_color),
    .mutant_on     (1'b1)
  );

  // Every instance in the design loads factor_triple as factor * 771 from
  // the same register stage as factor, so no other pairing is driven.
  initial begin
    for (int n = 0; n < 256; n++) begin
      for (int s = 0; s < 256; s++) begin
        for (int f = 0; f < 256; f++) begin
          near          = 8'(n);
          scale         = 8'(s);
          factor        = 8'(f);
          factor_triple = 18'(f * 771);
          #1;
          if (color !== mutant_color) begin
            if (differ < 4) begin
              $display("near %0d scale %0d factor %0d: %0d, mutant %0d", n, s, f, color, mutant_color);
            end
            differ++;
          end
        end
      end
    end
    $display("OVER EXHAUSTIVE %0d of 16777216 operand triples differ", differ);
    $finish;
  end

endmodule
