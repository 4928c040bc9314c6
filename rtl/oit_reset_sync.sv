// ============================================================================
// oit_reset_sync.sv
// Asynchronous-assert reset synchronizer
// ============================================================================

module oit_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stage_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  // The port itself resets the domain in test mode, so the tester controls it
  assign rst_out_n = test_mode ? rst_in_n : stage_q[1];

endmodule
