// ============================================================================
// registers_ack.sv
// Core acknowledge without its register-reset term
// ============================================================================

module registers_ack
  import oit_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             request,
  input  logic             resumed,
  input  logic             write,
  input  logic [7:0]       address,
  input  logic [31:0]      write_data,
  input  logic             reg_in_reset,
  input  logic             command_error,
  input  logic             append,
  input  logic             pass_running,
  input  logic             bist,
  input  logic             clear,
  input  logic             held,
  input  logic             tiles_busy,
  input  logic             bist_start,
  input  logic             bist_end,
  input  logic [LANES-1:0] node_fail,
  input  logic [LANES-1:0] head_fail,
  input  logic             hold_event,
  input  logic [LANES-1:0] merge
);

  logic acknowledge;

  oit_registers u_registers (
    .clk             (clk),
    .rst_n           (rst_n),
    .request         (request),
    .resumed         (resumed),
    .write           (write),
    .address         (address),
    .write_data      (write_data),
    .reg_in_reset    (reg_in_reset),
    .acknowledge     (acknowledge),
    .read_data       (),
    .command         (),
    .command_resolve (),
    .command_bist    (),
    .command_error   (command_error),
    .append          (append),
    .pass_running    (pass_running),
    .bist            (bist),
    .clear           (clear),
    .held            (held),
    .tiles_busy      (tiles_busy),
    .bist_start      (bist_start),
    .bist_end        (bist_end),
    .node_fail       (node_fail),
    .head_fail       (head_fail),
    .hold_event      (hold_event),
    .merge           (merge),
    .reverse_depth   ()
  );

  // ==========================================================================
  // Register reset in clk_core cycles
  // ==========================================================================

  // A register reset lasts at least 16 ns, more than 16 clk_core cycles. The
  // register port clears its request at the first clk_reg edge of the reset,
  // at most 4 ns in, so the request is seen low from the sixth clk_core edge.
  // The control run allows resets of 6 cycles, which must fail.
`ifdef CONTROL
  localparam int RESET_CYCLES = 6;
`else
  localparam int RESET_CYCLES = 16;
`endif
  localparam int REQUEST_CYCLES = 6;

  logic [4:0] reset_count = '0;

  always @(posedge clk) begin
    if (!reg_in_reset) begin
      reset_count <= '0;
    end else if (reset_count != '1) begin
      reset_count <= reset_count + 1'b1;
    end
  end

  // ==========================================================================
  // Mutant acknowledge
  // ==========================================================================

  // The acknowledge flop's next value without the term ~reg_reset_sync
  logic mutant_acknowledge_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      mutant_acknowledge_q <= 1'b0;
    end else begin
      mutant_acknowledge_q <= u_registers.request_sync & (mutant_acknowledge_q | u_registers.access_q);
    end
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end
    if (reg_in_reset && reset_count >= 5'(REQUEST_CYCLES - 1)) begin
      assume (!request);
    end
    if (!reg_in_reset && reset_count != '0) begin
      assume (reset_count >= 5'(RESET_CYCLES));
    end
  end

  // The clk_reg side samples the acknowledge only out of its own reset
  always @(*) begin
    if (started && !reg_in_reset) begin
      assert (acknowledge == mutant_acknowledge_q);
    end
  end

endmodule
