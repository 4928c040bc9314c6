// ============================================================================
// walker_tokens.sv
// Token stream rules that the tile relies on
// ============================================================================

module walker_tokens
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

  logic                    running;
  logic                    token_valid;
  logic                    token_first;
  logic                    token_last;
  logic                    token_empty;
  logic [DEPTH_BITS-1:0]   token_depth;
  logic [COLOR_BITS-1:0]   token_color;

  oit_walker #(
    .LANE (3'd3)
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
    .token_valid    (token_valid),
    .token_slot     (),
    .token_first    (token_first),
    .token_last     (token_last),
    .token_empty    (token_empty),
    .token_index    (),
    .token_depth    (token_depth),
    .token_color    (token_color),
    .busy           (),
    .running        (running),
    .credits_home   ()
  );

  // ==========================================================================
  // Environment
  // ==========================================================================

  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  localparam logic [2:0] CREDIT_FULL = 3'(SLOTS);

  // A pass starts only after the walker has finished the one before, and
  // the tile returns a credit only for a slot that it holds
  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end
    if (running) begin
      assume (!start);
    end
    if (u_walker.credit_q == CREDIT_FULL) begin
      assume (!credit);
    end
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

  // Last flag of the latest token, set by a reset
  logic last_seen     = 1'b0;
  logic token_valid_q = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      last_seen <= 1'b1;
    end else if (token_valid) begin
      last_seen <= token_last;
    end
    token_valid_q <= token_valid;
  end

  always @(*) begin
    if (started && rst_n) begin
      // An empty pixel is one token, transparent and at depth 0
      if (token_valid && token_empty) begin
        assert (token_first && token_last);
        assert (token_color == '0 && token_depth == '0);
      end

      // A pixel starts with a first token after the last one of the pixel
      // before, and has no other
`ifdef CONTROL
      if (token_valid) begin
        assert (token_first);
      end
`else
      if (token_valid) begin
        assert (token_first == last_seen);
      end
`endif

      // The tokens of a pixel come in consecutive cycles
      if (token_valid && !token_first) begin
        assert (token_valid_q);
      end

      // Between the pixels of a pass the walker waits only for a credit
      if (u_walker.active_q && !u_walker.follow_q && u_walker.pixel_q != '0 && u_walker.credit_q != '0) begin
        assert (u_walker.start_pixel);
      end
    end
  end

  // Invariants of the head prefetch and the token pipeline that carry the
  // induction
  logic latest_last;

  assign latest_last = u_walker.record_valid_q ? u_walker.record_last_q : token_valid ? token_last : last_seen;

`ifndef CONTROL
  always @(*) begin
    if (started && rst_n) begin
      if (u_walker.record_valid_q) begin
        assert (u_walker.record_first_q == (token_valid ? token_last : last_seen));
      end
      if (u_walker.follow_q) begin
        assert (u_walker.record_valid_q && !u_walker.record_last_q);
      end else begin
        assert (latest_last);
      end
      assert (u_walker.fill_q != 2'd3);
      assert (u_walker.fill_q != 2'd2 || !u_walker.head_pending_q);
      assert (!u_walker.head_address_q[5] || u_walker.head_address_q[4:0] == '0);
      if (u_walker.active_q) begin
        assert (u_walker.head_address_q[4:0] - 5'(u_walker.fill_q) - 5'(u_walker.head_pending_q) == u_walker.pixel_q);
        assert (u_walker.pixel_q == '0 || u_walker.fill_q != '0);
      end
    end
  end
`endif

endmodule
