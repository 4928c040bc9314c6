// ============================================================================
// tile_stream_tb.sv
// Tile under walker token streams, checked for two mutants
// ============================================================================

`timescale 1ns/1ps

module tile_stream_tb;

  import oit_pkg::*;

  localparam int D = SORT_DEPTH;

  // The lane of the pixel FIFO that the check watches, and its index bit 4
  localparam logic [2:0] LANE         = 3'd3;
  localparam int         INDEX_BIT    = COLOR_BITS + 4;
  localparam int         ROUNDS       = 4000;
  localparam int         FIRST_PIXELS = 6;

  logic                         clk      = 1'b0;
  logic                         rst_n    = 1'b0;
  logic                         in_valid = 1'b0;
  logic [1:0]                   in_slot  = '0;
  logic                         in_first = 1'b0;
  logic                         in_last  = 1'b0;
  logic                         in_empty = 1'b0;
  logic [INDEX_BITS-1:0]        in_index = '0;
  logic [DEPTH_BITS-1:0]        in_depth = '0;
  logic [COLOR_BITS-1:0]        in_color = '0;
  logic                         credit;
  logic                         out_valid;
  logic [PIXEL_BITS-1:0]        out_data;
  logic                         out_ready = 1'b0;

  oit_tile u_tile (
    .clk_core  (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  (),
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

  // The twin never sees in_empty, which gives it the mutant's insert_empty
  // flop stuck at 0, because that flop is the only load of token_empty
  logic                         twin_credit;
  logic                         twin_merge;
  logic                         twin_out_valid;
  logic [PIXEL_BITS-1:0]        twin_out_data;
  logic                         merge;

  oit_tile u_twin (
    .clk_core  (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  (),
    .in_valid  (in_valid),
    .in_slot   (in_slot),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_empty  (1'b0),
    .in_index  (in_index),
    .in_depth  (in_depth),
    .in_color  (in_color),
    .credit    (twin_credit),
    .merge     (twin_merge),
    .out_valid (twin_out_valid),
    .out_data  (twin_out_data),
    .out_ready (out_ready)
  );

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Options
  // ==========================================================================

  // +gaps=1 lets the token stream pause between pixels while credits remain,
  // and +lit_empty=1 gives empty tokens a color. The walker does neither,
  // and each switch must bring mismatches into its check.
  bit gaps      = 1'b0;
  bit lit_empty = 1'b0;

  // ==========================================================================
  // Credits
  // ==========================================================================

  int credits = SLOTS;

  always @(posedge clk) begin
    if (!rst_n) begin
      credits = SLOTS;
    end else if (credit) begin
      credits++;
    end
  end

  // ==========================================================================
  // Index bit check
  // ==========================================================================

  // The mutant's store bit takes push_data at every edge but a write to
  // entry 1, so such a write keeps the bit of the cycle before.
  int   writes     = 0;
  int   mismatches = 0;
  logic bit_before = 1'b0;

  always @(posedge clk) begin
    if (u_tile.reset) begin
      bit_before = 1'b0;
    end else begin
      if (u_tile.u_fifo.write && u_tile.u_fifo.write_point == 1) begin
        writes++;
        if (u_tile.push_data[INDEX_BIT] !== bit_before) begin
          mismatches++;
        end
      end
      bit_before = u_tile.push_data[INDEX_BIT];
    end
  end

  // ==========================================================================
  // Twin check
  // ==========================================================================

  int pixels       = 0;
  int twin_differs = 0;

  always @(posedge clk) begin
    if (out_valid && out_ready) begin
      pixels++;
    end
    if (twin_out_valid !== out_valid || twin_credit !== credit || twin_merge !== merge ||
        (out_valid && twin_out_data !== out_data)) begin
      twin_differs++;
    end
  end

  // ==========================================================================
  // Token stream
  // ==========================================================================

  int next_slot = 0;

  function automatic logic [INDEX_BITS-1:0] pixel_index(int address);
    logic [4:0] a;
    a = 5'(address);
    return {a[4:2], LANE[1], a[1:0], LANE[2], LANE[0]};
  endfunction

  task automatic send_token(int address, bit first, bit last, bit empty);
    @(negedge clk);
    in_valid = 1'b1;
    in_slot  = 2'(next_slot);
    in_first = first;
    in_last  = last;
    in_empty = empty;
    in_index = pixel_index(address);
    in_depth = empty ? '0 : DEPTH_BITS'($urandom);
    in_color = (empty && !lit_empty) ? '0 : $urandom;
  endtask

  task automatic idle();
    @(negedge clk);
    in_valid = 1'b0;
    in_first = 1'($urandom);
    in_last  = 1'($urandom);
    in_empty = 1'($urandom);
    in_index = INDEX_BITS'($urandom);
  endtask

  // Mostly short pixels, so that single-entry pixels follow longer ones
  function automatic int pick_count();
    case ($urandom_range(3))
      0:       return 0;
      1:       return 1;
      default: return $urandom_range(D + 2, 2);
    endcase
  endfunction

  task automatic send_pixel(int address);
    int count;
    while (credits == 0) begin
      idle();
    end
    if (gaps) begin
      repeat ($urandom_range(3)) idle();
    end
    credits--;
    count = pick_count();
    if (count == 0) begin
      send_token(address, 1'b1, 1'b1, 1'b1);
    end else begin
      for (int i = 0; i < count; i++) begin
        send_token(address, i == 0, i == count - 1, 1'b0);
      end
    end
    next_slot = (next_slot + 1) % SLOTS;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  // Every round starts from a reset, holds pix_ready low for a while so
  // that pixels queue in the FIFO, and sends the first pixels of a pass
  // back to back as the walker does.
  initial begin
    void'($value$plusargs("gaps=%d", gaps));
    void'($value$plusargs("lit_empty=%d", lit_empty));
    for (int round = 0; round < ROUNDS; round++) begin
      idle();
      rst_n = 1'b0;
      repeat (3) idle();
      rst_n     = 1'b1;
      next_slot = 0;
      repeat (2) idle();
      fork
        begin
          for (int address = 0; address < FIRST_PIXELS; address++) begin
            send_pixel(address);
          end
          idle();
        end
        begin
          out_ready = 1'b0;
          repeat ($urandom_range(60, 10)) @(negedge clk);
          out_ready = 1'b1;
        end
      join
      repeat (80) idle();
    end
    $display("TILE STREAM %0d writes to FIFO entry 1, %0d with another index bit in the cycle before",
             writes, mismatches);
    $display("TILE STREAM %0d pixels, %0d cycles in which the twin differs", pixels, twin_differs);
    if (writes != 0 && pixels != 0 && (mismatches != 0) == gaps && (twin_differs != 0) == lit_empty) begin
      $display("TILE STREAM PASS");
      $finish;
    end else begin
      $fatal(1, "TILE STREAM FAIL");
    end
  end

endmodule
