// ============================================================================
// walker_hold.sv
// Walker state held while its clock gate is shut
// ============================================================================

module walker_hold
  import oit_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          start,
  input  logic                          reverse_depth,
  input  logic [HEAD_USED_BITS-1:0]     head_read_data,
  input  logic [ENTRY_BITS-1:0]         node_entry,
  input  logic                          credit
);

  logic running;

  oit_walker #(
    .LANE (3'd5)
  ) u_walker (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .reverse_depth  (reverse_depth),
    .head_enable    (),
    .head_address   (),
    .head_read_data (head_read_data),
    .node_read      (),
    .node_follow    (),
    .node_address   (),
    .node_entry     (node_entry),
    .credit         (credit),
    .token_valid    (),
    .token_slot     (),
    .token_first    (),
    .token_last     (),
    .token_empty    (),
    .token_index    (),
    .token_depth    (),
    .token_color    (),
    .busy           (),
    .running        (running),
    .credits_home   ()
  );

  // ==========================================================================
  // Gate enable
  // ==========================================================================

  // The lane's walker_enable and in_reset terms. The control run drops the
  // credit term, which must give a counterexample.
`ifdef CONTROL
  wire gate_open = start | running | ~rst_n;
`else
  wire gate_open = start | running | credit | ~rst_n;
`endif

  // ==========================================================================
  // Walker flops
  // ==========================================================================

  wire [511:0] state = 512'({
    u_walker.active_q,
    u_walker.head_address_q,
    u_walker.head_pending_q,
    u_walker.entry_q,
    u_walker.write_pointer_q,
    u_walker.read_pointer_q,
    u_walker.fill_q,
    u_walker.follow_q,
    u_walker.remaining_q,
    u_walker.pixel_q,
    u_walker.pixel_address_q,
    u_walker.slot_q,
    u_walker.pixel_slot_q,
    u_walker.credit_q,
    u_walker.record_valid_q,
    u_walker.record_first_q,
    u_walker.record_last_q,
    u_walker.record_empty_q,
    u_walker.record_slot_q,
    u_walker.record_address_q,
    u_walker.token_valid_q,
    u_walker.token_slot_q,
    u_walker.token_first_q,
    u_walker.token_last_q,
    u_walker.token_empty_q,
    u_walker.token_index_q,
    u_walker.token_depth_q,
    u_walker.token_color_q
  });

  // ==========================================================================
  // Properties
  // ==========================================================================

  logic         started = 1'b0;
  logic         shut_q  = 1'b0;
  logic [511:0] state_q;

  always @(posedge clk) begin
    started <= 1'b1;
    shut_q  <= ~gate_open;
    state_q <= state;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Every flop keeps its value across an edge that the gate would block
  always @(*) begin
    if (started && shut_q) begin
      assert (state == state_q);
    end
  end

  // Invariants that carry the induction
  always @(*) begin
    if (started) begin
      assert (!u_walker.head_pending_q || u_walker.active_q);
      assert (!u_walker.follow_q || u_walker.active_q);
    end
  end

endmodule
