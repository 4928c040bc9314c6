// ============================================================================
// over_any.sv
// Over unit as an arbitrary function for formal runs
// ============================================================================

// Every over unit reads its result from one table of the harness, which no
// process writes, so the solver takes it as any function of near, scale and
// factor. The harness also proves that equal factors come with equal
// factor_triple operands, so its proof holds for the real arithmetic.
module oit_over (
  input  logic [7:0]  near,
  input  logic [7:0]  scale,
  input  logic [7:0]  factor,
  input  logic [17:0] factor_triple,
  output logic [7:0]  color
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] unused_triple;
  /* verilator lint_on UNUSEDSIGNAL */

  assign color         = over_table.value[{near, scale, factor}];
  assign unused_triple = factor_triple;

endmodule

module over_values;

  logic [7:0] value [1 << 24];

endmodule
