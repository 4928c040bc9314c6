// ============================================================================
// oit_control.sv
// Unit state and command acceptance
// ============================================================================

module oit_control
  import oit_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          last_done,
  input  logic                          port_empty,
  input  logic                          held,
  input  logic                          a1_empty,
  input  logic                          pipeline_empty,
  input  logic                          walkers_busy,
  input  logic                          tiles_idle,
  input  logic                          reserved_zero,
  input  logic                          bist_running,
  input  logic                          reverse_depth,

  input  logic                          command,
  input  logic                          command_resolve,
  input  logic                          command_bist,
  output logic                          command_error,

  output logic                          append,
  output logic                          pass_running,
  output logic                          pass,
  output logic                          start,
  output logic                          pass_reverse_depth,
  output logic                          reset_pointers,
  output logic                          clear,
  output logic [PIXEL_ADDRESS_BITS-1:0] clear_address,
  output logic                          bist,
  output logic                          bist_start,
  output logic                          bist_end
);

  logic                          clear_q;
  logic                          append_q;
  logic                          drain_q;
  logic                          pass_q;
  logic                          bist_q;
  logic [PIXEL_ADDRESS_BITS-1:0] clear_address_q;
  logic                          reverse_q;
  logic                          a1_empty_q;
  logic                          walkers_idle_q;
  logic                          start_q;
  logic                          started_q;

  logic                          resolve_allowed;
  logic                          bist_allowed;
  logic                          accept_resolve;
  logic                          accept_bist;
  logic                          clear_end;
  logic                          pass_end;
  logic                          drain_begin;
  logic                          drain_end;

  // ==========================================================================
  // Command acceptance
  // ==========================================================================

  assign resolve_allowed = append_q & ((port_empty & pipeline_empty) | held);
  assign bist_allowed    = append_q & port_empty & pipeline_empty & ~walkers_busy
                         & tiles_idle & reserved_zero;

  assign accept_resolve = command & command_resolve & ~command_bist & resolve_allowed;
  assign accept_bist    = command & command_bist & ~command_resolve & bist_allowed;
  assign command_error  = command & (command_resolve | command_bist) & ~accept_resolve & ~accept_bist;

  // ==========================================================================
  // State
  // ==========================================================================

  // The lanes' busy flags are registered here and the start pulse is
  // registered on its way out, so no path crosses the die twice in one
  // cycle. A1 is sampled only while draining, because the last beat's
  // fragments enter A1 at the edge that starts the drain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a1_empty_q     <= 1'b0;
      walkers_idle_q <= 1'b1;
      start_q        <= 1'b0;
      started_q      <= 1'b0;
    end else begin
      a1_empty_q     <= a1_empty & drain_q;
      walkers_idle_q <= ~walkers_busy;
      start_q        <= drain_end;
      started_q      <= start_q;
    end
  end

  // walkers_idle_q still shows the walkers idle for two cycles after the
  // start pulse, so the pass cannot end in those cycles.
  assign drain_begin = append_q & (last_done | accept_resolve);
  assign drain_end   = drain_q & a1_empty_q;
  assign start       = start_q;
  assign pass_end    = pass_q & walkers_idle_q & ~start_q & ~started_q;
  assign clear_end   = clear_q & (clear_address_q == '1);
  assign bist_end    = bist_q & ~bist_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q  <= 1'b1;
      append_q <= 1'b0;
      drain_q  <= 1'b0;
      pass_q   <= 1'b0;
      bist_q   <= 1'b0;
    end else begin
      clear_q  <= (clear_q & ~clear_end) | bist_end;
      append_q <= (append_q & ~drain_begin & ~accept_bist) | clear_end | pass_end;
      drain_q  <= (drain_q & ~drain_end) | drain_begin;
      pass_q   <= (pass_q & ~pass_end) | drain_end;
      bist_q   <= (bist_q & ~bist_end) | accept_bist;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_address_q <= '0;
    end else if (clear_q) begin
      clear_address_q <= clear_address_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reverse_q <= 1'b0;
    end else if (start) begin
      reverse_q <= reverse_depth;
    end
  end

  assign append             = append_q;
  assign pass_running       = drain_q | pass_q;
  assign pass               = pass_q;
  assign pass_reverse_depth = reverse_q;
  assign reset_pointers     = clear_q | pass_end;
  assign clear              = clear_q;
  assign clear_address      = clear_address_q;
  assign bist               = bist_q;
  assign bist_start         = accept_bist;

endmodule
