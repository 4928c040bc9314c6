// ============================================================================
// blend_stale.sv
// Blender output against slot contents it must ignore
// ============================================================================

module blend_stale
  import oit_pkg::SLOTS,
         oit_pkg::SORT_DEPTH,
         oit_pkg::INDEX_BITS,
         oit_pkg::COLOR_BITS,
         oit_pkg::PIXEL_BITS;
(
  input  logic                                              reset,
  input  logic                                              copy_valid,
  input  logic [1:0]                                        copy_slot,
  input  logic [SLOTS-1:0][SORT_DEPTH-1:0][COLOR_BITS-1:0]  slot_color,
  input  logic [SLOTS-1:0][SORT_DEPTH-1:0]                  slot_valid,
  input  logic [SLOTS-1:0][INDEX_BITS-1:0]                  slot_index,
  input  logic [SLOTS-1:0][SORT_DEPTH-1:0][COLOR_BITS-1:0]  other_color,
  input  logic [SLOTS-1:0][SORT_DEPTH-1:0]                  other_valid,
  input  logic [SLOTS-1:0][INDEX_BITS-1:0]                  other_index,
  input  logic                                              pixel_taken
);

  localparam int D = SORT_DEPTH;
  localparam logic [$clog2(D)-1:0] ENTRY_END = D;

  // The clock toggles at every step of the solver, so that the clock gates
  // are modelled with their latches
  (* gclk *) logic step;
  logic            clk = 1'b0;

  always @(posedge step) begin
    clk <= !clk;
  end

  over_values over_table ();

  logic [SLOTS-1:0][D-1:0][COLOR_BITS-1:0]  changed_color;
  logic [SLOTS-1:0][D-1:0]                  changed_valid;
  logic [SLOTS-1:0][INDEX_BITS-1:0]         changed_index;

  logic                                     push;
  logic [PIXEL_BITS-1:0]                    push_data;
  logic                                     credit;
  logic                                     changed_push;
  logic [PIXEL_BITS-1:0]                    changed_push_data;
  logic                                     changed_credit;

  // ==========================================================================
  // Slot contents of the second blender
  // ==========================================================================

  // A slot that is not filled may hold anything. A filled slot that holds
  // one transparent entry may have entry 0 marked valid or not, as a pixel
  // with no fragment leaves it. The control run lets entry 0 of any filled
  // slot change its valid bit, which must give a counterexample.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      changed_color[s] = slot_color[s];
      changed_valid[s] = slot_valid[s];
      changed_index[s] = slot_index[s];
      if (!u_blend.filled[s]) begin
        changed_color[s] = other_color[s];
        changed_valid[s] = other_valid[s];
        changed_index[s] = other_index[s];
`ifdef CONTROL
      end else begin
`else
      end else if (slot_valid[s][D-1:1] == '0 && slot_color[s][0] == '0) begin
`endif
        changed_valid[s][0] = other_valid[s][0];
      end
    end
  end

  oit_blend u_blend (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .copy_valid  (copy_valid),
    .copy_slot   (copy_slot),
    .slot_color  (slot_color),
    .slot_valid  (slot_valid),
    .slot_index  (slot_index),
    .pixel_taken (pixel_taken),
    .push        (push),
    .push_data   (push_data),
    .credit      (credit)
  );

  oit_blend u_changed (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .copy_valid  (copy_valid),
    .copy_slot   (copy_slot),
    .slot_color  (changed_color),
    .slot_valid  (changed_valid),
    .slot_index  (changed_index),
    .pixel_taken (pixel_taken),
    .push        (changed_push),
    .push_data   (changed_push_data),
    .credit      (changed_credit)
  );

  // ==========================================================================
  // Properties
  // ==========================================================================

  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (reset);
    end
  end

  // The output FIFO stores push_data only with push
  always @(*) begin
    if (started) begin
      assert (changed_push == push);
      assert (changed_credit == credit);
      assert (!push || changed_push_data == push_data);
    end
  end

  // Set while the stage after the entry registers, and the color sums, hold
  // values of fired entries only
  logic tick;
  logic stage_fired = 1'b0;
  logic sum_fired   = 1'b0;

  assign tick = u_blend.fire | u_blend.entry_go | reset;

  always @(posedge clk) begin
    if (tick) begin
      stage_fired <= u_blend.entry_go & ~reset;
      sum_fired   <= stage_fired & (u_blend.sum_first | sum_fired) & ~reset;
    end
  end

  // Invariants that carry the induction, left out of the control run so that
  // its counterexample shows at the outputs
`ifndef CONTROL
  always @(*) begin
    if (started) begin
      assert (!push || stage_fired);
      assert (!push || u_blend.sum_first || sum_fired);
      assert (!u_blend.entry_go || u_blend.entry_first || (stage_fired && (u_blend.sum_first || sum_fired)));
      if (stage_fired) begin
        assert (u_changed.sum_first == u_blend.sum_first);
        assert (u_changed.sum_color == u_blend.sum_color);
        assert (u_changed.sum_transmit == u_blend.sum_transmit);
        assert (u_changed.sum_triple == u_blend.sum_triple);
        assert (u_changed.pixel_index == u_blend.pixel_index);
        assert (u_changed.transmit == u_blend.transmit);
      end
      if (sum_fired) begin
        assert (u_changed.sum == u_blend.sum);
      end
      assert (u_changed.read_slot == u_blend.read_slot);
      assert (u_changed.read_entry == u_blend.read_entry);
      assert (u_changed.read_pick == u_blend.read_pick);
      assert (u_changed.filled == u_blend.filled);
      assert (u_changed.space == u_blend.space);
      assert (u_changed.entry_go == u_blend.entry_go);
      assert (u_changed.entry_first == u_blend.entry_first);
      assert (u_blend.read_entry < ENTRY_END);
      assert (u_blend.read_pick == (SLOTS * D)'(1) << (u_blend.read_slot * D + u_blend.read_entry));
      assert (u_blend.read_entry == '0 || u_blend.entry_go);
      assert (u_blend.read_entry == '0 || u_blend.filled[u_blend.read_slot]);
      if (u_changed.entry_color[7:0] == u_blend.entry_color[7:0]) begin
        assert (u_changed.entry_triple == u_blend.entry_triple);
      end
      if (u_changed.sum_transmit == u_blend.sum_transmit) begin
        assert (u_changed.sum_triple == u_blend.sum_triple);
      end
      if (u_blend.entry_go) begin
        assert (u_changed.entry_last == u_blend.entry_last);
        assert (u_changed.entry_color == u_blend.entry_color);
        assert (u_changed.entry_triple == u_blend.entry_triple);
        assert (u_changed.entry_index == u_blend.entry_index);
        assert (u_blend.entry_first || u_changed.transmit == u_blend.transmit);
      end
    end
  end
`endif

endmodule
