// ============================================================================
// entry_gate.sv
// Tile against a tile with entry 7 always loaded
// ============================================================================

module entry_gate
  import oit_pkg::SLOTS,
         oit_pkg::SORT_DEPTH,
         oit_pkg::TILE_SCAN_CHAINS,
         oit_pkg::INDEX_BITS,
         oit_pkg::DEPTH_BITS,
         oit_pkg::COLOR_BITS,
         oit_pkg::PIXEL_BITS;
(
  input  logic                         step,
  input  logic                         rst_n,
  input  logic [TILE_SCAN_CHAINS-1:0]  scan_in,
  input  logic                         in_valid,
  input  logic [1:0]                   in_slot,
  input  logic                         in_first,
  input  logic                         in_last,
  input  logic                         in_empty,
  input  logic [INDEX_BITS-1:0]        in_index,
  input  logic [DEPTH_BITS-1:0]        in_depth,
  input  logic [COLOR_BITS-1:0]        in_color,
  input  logic                         out_ready
);

  localparam int D = SORT_DEPTH;

  // The script makes this flop toggle at every step of the solver, so that
  // the clock gates are modelled with their latches
  logic clk = 1'b0;

  always @(posedge step) begin
    clk <= !clk;
  end

  over_values over_table ();

  logic [TILE_SCAN_CHAINS-1:0]  scan_out;
  logic                         credit;
  logic                         merge;
  logic                         out_valid;
  logic [PIXEL_BITS-1:0]        out_data;
  logic [TILE_SCAN_CHAINS-1:0]  changed_scan_out;
  logic                         changed_credit;
  logic                         changed_merge;
  logic                         changed_out_valid;
  logic [PIXEL_BITS-1:0]        changed_out_data;

  // ==========================================================================
  // Tiles
  // ==========================================================================

  // The script holds the enable of u_changed.u_insert.g_entry[7].u_gate at 1,
  // or that of entry 0 in the control run
  oit_tile u_tile (
    .clk_core  (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .in_valid  (in_valid),
    .in_slot   (in_slot),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_empty  (in_empty),
    .in_index  (in_index),
    .in_depth  (in_depth),
    .in_color  (in_color),
    .credit    (credit),
    .merge     (merge),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (out_ready)
  );

  oit_tile u_changed (
    .clk_core  (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .scan_in   (scan_in),
    .scan_out  (changed_scan_out),
    .in_valid  (in_valid),
    .in_slot   (in_slot),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_empty  (in_empty),
    .in_index  (in_index),
    .in_depth  (in_depth),
    .in_color  (in_color),
    .credit    (changed_credit),
    .merge     (changed_merge),
    .out_valid (changed_out_valid),
    .out_data  (changed_out_data),
    .out_ready (out_ready)
  );

  // ==========================================================================
  // Environment
  // ==========================================================================

  logic [1:0] age        = '0;
  logic       started;
  logic       in_valid_q = 1'b0;

  always @(posedge clk) begin
    if (!started) begin
      age <= age + 1'b1;
    end
    in_valid_q <= in_valid;
  end

  // The tile resets at the second edge, behind its own reset register
  assign started = age == 2'd2;

  // Reset at the start. The tokens of a pixel come in consecutive cycles, as
  // the walker sends them, so a token after a pause is a first token. The
  // control run lets a pixel pause, and must then give a counterexample.
  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end
`ifndef CONTROL
    if (in_valid && !in_first) begin
      assume (in_valid_q);
    end
`endif
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

  always @(*) begin
    if (started) begin
      assert (changed_scan_out == scan_out);
      assert (changed_credit == credit);
      assert (changed_merge == merge);
      assert (changed_out_valid == out_valid);
      assert (changed_out_data == out_data);
    end
  end

  // Set after an edge at which the working array took no token
  logic paused = 1'b1;

  always @(posedge clk) begin
    paused <= !u_tile.u_insert.insert_valid || u_tile.reset;
  end

  // Invariants that carry the induction, left out of the control run so that
  // its counterexample shows at the outputs
`ifndef CONTROL
  always @(*) begin
    if (age == 2'd1) begin
      assert (!u_tile.rst_n_q && !u_changed.rst_n_q);
    end
  end

  // Gate latches, apart from the one that the script holds open
  for (genvar i = 0; i < D; i++) begin : g_entry_latch
    if (i != 7) begin : g_compare
      always @(*) begin
        if (started) begin
          assert (u_changed.u_insert.g_entry[i].u_gate.u_icg.enabled == u_tile.u_insert.g_entry[i].u_gate.u_icg.enabled);
        end
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_latch
    always @(*) begin
      if (started) begin
        assert (u_changed.g_slot[s].u_slot.u_gate.u_icg.enabled == u_tile.g_slot[s].u_slot.u_gate.u_icg.enabled);
      end
    end
  end

  always @(*) begin
    if (started) begin
      assert (u_changed.u_insert.u_gate.u_icg.enabled == u_tile.u_insert.u_gate.u_icg.enabled);
      assert (u_changed.u_insert.u_merge_gate.u_icg.enabled == u_tile.u_insert.u_merge_gate.u_icg.enabled);
      assert (u_changed.u_blend.u_gate.u_icg.enabled == u_tile.u_blend.u_gate.u_icg.enabled);
    end
  end

  always @(*) begin
    if (started) begin
      assert (u_changed.rst_n_q == u_tile.rst_n_q);
      assert (u_changed.token_valid == u_tile.token_valid);
      assert (u_changed.token_slot == u_tile.token_slot);
      assert (u_changed.token_first == u_tile.token_first);
      assert (u_changed.token_last == u_tile.token_last);
      assert (u_changed.token_empty == u_tile.token_empty);
      assert (u_changed.token_index == u_tile.token_index);
      assert (u_changed.token_depth == u_tile.token_depth);
      assert (u_changed.token_color == u_tile.token_color);

      // Insertion unit
      assert (u_changed.u_insert.insert_valid == u_tile.u_insert.insert_valid);
      assert (u_changed.u_insert.insert_slot == u_tile.u_insert.insert_slot);
      assert (u_changed.u_insert.insert_last == u_tile.u_insert.insert_last);
      assert (u_changed.u_insert.insert_empty == u_tile.u_insert.insert_empty);
      assert (u_changed.u_insert.insert_index == u_tile.u_insert.insert_index);
      assert (u_changed.u_insert.insert_depth == u_tile.u_insert.insert_depth);
      assert (u_changed.u_insert.insert_color == u_tile.u_insert.insert_color);
      if (u_tile.u_insert.insert_valid) begin
        assert (u_changed.u_insert.live == u_tile.u_insert.live);
        assert (u_changed.u_insert.nearer == u_tile.u_insert.nearer);
      end
      assert (u_changed.u_insert.behind_near == u_tile.u_insert.behind_near);
      assert (u_changed.u_insert.behind_triple == u_tile.u_insert.behind_triple);
      assert (u_changed.u_insert.insert_triple == u_tile.u_insert.insert_triple);
      assert (u_changed.u_insert.work_valid == u_tile.u_insert.work_valid);
      assert (u_changed.u_insert.work_index == u_tile.u_insert.work_index);
      assert (u_changed.u_insert.copy_valid == u_tile.u_insert.copy_valid);
      assert (u_changed.u_insert.copy_slot == u_tile.u_insert.copy_slot);
      assert (u_changed.u_insert.merge == u_tile.u_insert.merge);

      // Valid bits fill the array from entry 0, and a compare sees only
      // valid entries
      for (int i = 1; i < D; i++) begin
        assert (!u_tile.u_insert.work_valid[i] || u_tile.u_insert.work_valid[i-1]);
        assert (!u_tile.u_insert.live[i] || u_tile.u_insert.live[i-1]);
      end
      assert ((u_tile.u_insert.live & ~u_tile.u_insert.work_valid) == '0);
      assert ((u_tile.u_insert.nearer & ~u_tile.u_insert.live) == '0);

      // A token after a pause sees an empty array
      if (paused && u_tile.u_insert.insert_valid) begin
        assert (u_tile.u_insert.live == '0);
      end
      if (!u_tile.u_insert.insert_valid && u_tile.token_valid && !u_tile.token_first) begin
        assert (u_tile.u_insert.work_valid == '0);
      end
      if (in_valid_q && !u_tile.token_valid) begin
        assert (u_tile.u_insert.work_valid == '0 && !u_tile.u_insert.insert_valid);
      end

      // Entries before entry 7 never differ, and a valid entry differs only
      // after a pause
      for (int i = 0; i < D; i++) begin
        if (i < 7 || (!paused && u_tile.u_insert.work_valid[i])) begin
          assert (u_changed.u_insert.work_depth[i] == u_tile.u_insert.work_depth[i]);
          assert (u_changed.u_insert.work_color[i] == u_tile.u_insert.work_color[i]);
        end
      end

      // Slots
      for (int s = 0; s < SLOTS; s++) begin
        assert (u_changed.slot_valid[s] == u_tile.slot_valid[s]);
        assert (u_changed.slot_index[s] == u_tile.slot_index[s]);
        for (int i = 0; i < D; i++) begin
          if (u_tile.slot_valid[s][i]) begin
            assert (u_changed.slot_color[s][i] == u_tile.slot_color[s][i]);
          end
        end
      end

      // Blender
      assert (u_changed.u_blend.filled == u_tile.u_blend.filled);
      assert (u_changed.u_blend.read_slot == u_tile.u_blend.read_slot);
      assert (u_changed.u_blend.read_entry == u_tile.u_blend.read_entry);
      assert (u_changed.u_blend.read_pick == u_tile.u_blend.read_pick);
      assert (u_changed.u_blend.space == u_tile.u_blend.space);
      assert (u_changed.u_blend.credit == u_tile.u_blend.credit);
      assert (u_changed.u_blend.entry_go == u_tile.u_blend.entry_go);
      assert (u_changed.u_blend.push == u_tile.u_blend.push);
      assert (u_changed.u_blend.entry_first == u_tile.u_blend.entry_first);
      assert (u_changed.u_blend.entry_last == u_tile.u_blend.entry_last);
      assert (u_changed.u_blend.entry_color == u_tile.u_blend.entry_color);
      assert (u_changed.u_blend.entry_triple == u_tile.u_blend.entry_triple);
      assert (u_changed.u_blend.entry_index == u_tile.u_blend.entry_index);
      assert (u_changed.u_blend.transmit == u_tile.u_blend.transmit);
      assert (u_changed.u_blend.sum_first == u_tile.u_blend.sum_first);
      assert (u_changed.u_blend.sum_color == u_tile.u_blend.sum_color);
      assert (u_changed.u_blend.sum_transmit == u_tile.u_blend.sum_transmit);
      assert (u_changed.u_blend.sum_triple == u_tile.u_blend.sum_triple);
      assert (u_changed.u_blend.pixel_index == u_tile.u_blend.pixel_index);
      assert (u_changed.u_blend.sum == u_tile.u_blend.sum);

      // Indices that stay in range, because an index past the end reads an
      // unknown value that the solver may pick differently in each copy
      assert (u_tile.u_blend.read_entry < D);
      assert (u_tile.u_fifo.read_point < 2'd3);
      assert (u_tile.u_fifo.write_point < 2'd3);

      // Over units see equal factor multiples wherever they see equal
      // factors, so the proof with any function holds for the arithmetic
      for (int c = 0; c < 4; c++) begin
        if (u_changed.u_insert.insert_color[8*c +: 8] == u_tile.u_insert.insert_color[8*c +: 8]) begin
          assert (u_changed.u_insert.insert_triple[c] == u_tile.u_insert.insert_triple[c]);
        end
      end
      if (u_changed.u_insert.behind_near[7:0] == u_tile.u_insert.behind_near[7:0]) begin
        assert (u_changed.u_insert.behind_triple == u_tile.u_insert.behind_triple);
      end
      if (u_changed.u_blend.entry_color[7:0] == u_tile.u_blend.entry_color[7:0]) begin
        assert (u_changed.u_blend.entry_triple == u_tile.u_blend.entry_triple);
      end
      if (u_changed.u_blend.sum_transmit == u_tile.u_blend.sum_transmit) begin
        assert (u_changed.u_blend.sum_triple == u_tile.u_blend.sum_triple);
      end

      // Output FIFO
      assert (u_changed.u_fifo.store == u_tile.u_fifo.store);
      assert (u_changed.u_fifo.write_point == u_tile.u_fifo.write_point);
      assert (u_changed.u_fifo.read_point == u_tile.u_fifo.read_point);
      assert (u_changed.u_fifo.stored == u_tile.u_fifo.stored);
    end
  end
`endif

endmodule
