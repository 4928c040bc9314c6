// ============================================================================
// oit_tile_tb.sv
// Self-checking testbench of one sort-and-blend tile
// ============================================================================

`timescale 1ns/1ps

module oit_tile_tb;

  import oit_pkg::SLOTS;
  import oit_pkg::SORT_DEPTH;
  import oit_pkg::TILE_SCAN_CHAINS;
  import oit_pkg::INDEX_BITS;
  import oit_pkg::DEPTH_BITS;
  import oit_pkg::COLOR_BITS;
  import oit_pkg::PIXEL_BITS;
  import oit_ref_pkg::entry_t;
  import oit_ref_pkg::insert_entry;
  import oit_ref_pkg::blend;
  import oit_stimulus_pkg::mixed_color;

  localparam int D = SORT_DEPTH;

  localparam int IDLE_HOLD   = 0;
  localparam int IDLE_RANDOM = 1;
  localparam int IDLE_ZERO   = 2;

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_SPARSE = 2;
  localparam int READY_SPANS  = 3;
  localparam int READY_TOGGLE = 4;

  localparam int DRAIN_CYCLES = 4000;
  localparam int MAX_CYCLES   = 3_000_000;

  // ==========================================================================
  // Tile
  // ==========================================================================

  logic                         clk       = 1'b0;
  logic                         rst_n     = 1'b0;
  logic                         in_valid  = 1'b0;
  logic [1:0]                   in_slot   = '0;
  logic                         in_first  = 1'b0;
  logic                         in_last   = 1'b0;
  logic                         in_empty  = 1'b0;
  logic [INDEX_BITS-1:0]        in_index  = '0;
  logic [DEPTH_BITS-1:0]        in_depth  = '0;
  logic [COLOR_BITS-1:0]        in_color  = '0;
  logic                         credit;
  logic                         merge;
  logic                         out_valid;
  logic [PIXEL_BITS-1:0]        out_data;
  logic                         out_ready = 1'b1;
  logic [TILE_SCAN_CHAINS-1:0]  scan_out;

  oit_tile dut (
    .clk_core  (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .scan_in   ('0),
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

  always #0.5 clk = ~clk;

  // ==========================================================================
  // State and figures
  // ==========================================================================

  int    seed          = 1;
  string phase_name    = "";
  int    errors        = 0;
  int    cycle         = 0;

  bit    quiet         = 1'b1;
  bit    fresh         = 1'b0;
  bit    draining      = 1'b0;
  int    ready_mode    = READY_HIGH;
  bit    ready_wander  = 1'b0;
  bit    walker_like   = 1'b0;

  int    credits       = SLOTS;
  int    next_slot     = 0;
  logic [PIXEL_BITS-1:0] expected [$];
  int    merges_wanted = 0;
  int    merges_seen   = 0;

  int    pixels_sent   = 0;
  int    pixels_lost   = 0;
  int    pixels_seen   = 0;
  int    tokens        = 0;
  int    pauses        = 0;
  int    entry7_pauses = 0;
  int    lit_empties   = 0;
  int    resets        = 0;
  int    ready_low     = 0;
  int    merges_total  = 0;

  int    phase_errors  = 0;
  int    phase_pixels  = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("TILE TEST ERROR %s: %s (cycle %0d)", phase_name, message, cycle);
    end
  endfunction

  // ==========================================================================
  // Monitor
  // ==========================================================================

  logic                  waiting_valid = 1'b0;
  logic [PIXEL_BITS-1:0] waiting_data  = '0;

  always @(posedge clk) begin
    cycle++;
    if (!out_ready) begin
      ready_low++;
    end
    if (!quiet) begin
      if (fresh && (out_valid || credit || merge)) begin
        fail($sformatf("outputs after reset: out_valid %b credit %b merge %b", out_valid, credit, merge));
      end
      fresh = 1'b0;

      // A pixel offered and not taken stays unchanged
      if (waiting_valid && (!out_valid || out_data !== waiting_data)) begin
        fail($sformatf("pixel %h withdrawn or changed to %b %h before it was taken", waiting_data, out_valid,
                       out_data));
      end
      waiting_valid = out_valid && !out_ready;
      waiting_data  = out_data;

      if (out_valid && out_ready) begin
        pixels_seen++;
        if (expected.size() == 0) begin
          fail($sformatf("pixel %h with none outstanding", out_data));
        end else begin
          logic [PIXEL_BITS-1:0] wanted;
          wanted = expected.pop_front();
          if (out_data !== wanted) begin
            fail($sformatf("pixel %h, expected %h", out_data, wanted));
          end
        end
      end

      if (credit) begin
        credits++;
        if (credits > SLOTS) begin
          fail($sformatf("credit %0d of %0d slots", credits, SLOTS));
        end
      end
      if (merge) begin
        merges_seen++;
      end
    end else begin
      waiting_valid = 1'b0;
    end
  end

  // ==========================================================================
  // Pixel port back-pressure
  // ==========================================================================

  int ready_span  = 0;
  bit ready_level = 1'b1;

  initial begin
    forever begin
      @(negedge clk);
      if (ready_wander && $urandom_range(999) == 0) begin
        ready_mode = $urandom_range(READY_TOGGLE);
      end
      if (draining) begin
        out_ready = 1'b1;
      end else begin
        case (ready_mode)
          READY_HIGH:   out_ready = 1'b1;
          READY_RANDOM: out_ready = 1'($urandom_range(1));
          READY_SPARSE: out_ready = ($urandom_range(9) == 0);
          READY_TOGGLE: out_ready = !out_ready;
          default: begin
            if (ready_span == 0) begin
              ready_level = !ready_level;
              ready_span  = ready_level ? $urandom_range(12, 1) : $urandom_range(400, 20);
            end
            ready_span--;
            out_ready = ready_level;
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Token driver
  // ==========================================================================

  task automatic drive_token(bit first, bit last, bit empty, logic [INDEX_BITS-1:0] index,
                             logic [DEPTH_BITS-1:0] depth, logic [COLOR_BITS-1:0] color);
    @(negedge clk);
    in_valid = 1'b1;
    in_slot  = 2'(next_slot);
    in_first = first;
    in_last  = last;
    in_empty = empty;
    in_index = index;
    in_depth = depth;
    in_color = color;
    tokens++;
  endtask

  // The fields mean nothing while in_valid is low. The walker holds them, and
  // the other styles give the tile zeros or noise.
  task automatic drive_idle(int style);
    @(negedge clk);
    in_valid = 1'b0;
    if (style == IDLE_RANDOM) begin
      in_slot  = 2'($urandom);
      in_first = 1'($urandom);
      in_last  = 1'($urandom);
      in_empty = 1'($urandom);
      in_index = INDEX_BITS'($urandom);
      in_depth = ($urandom_range(3) == 0) ? '0 : DEPTH_BITS'($urandom);
      in_color = $urandom;
    end else if (style == IDLE_ZERO) begin
      in_slot  = '0;
      in_first = 1'b0;
      in_last  = 1'b0;
      in_empty = 1'b0;
      in_index = '0;
      in_depth = '0;
      in_color = '0;
    end
  endtask

  task automatic pause(int length, int style);
    repeat (length) drive_idle(style);
  endtask

  function automatic int pick_style();
    return walker_like ? IDLE_HOLD : $urandom_range(IDLE_ZERO);
  endfunction

  // Mostly short, with some pauses longer than the insertion pipeline
  function automatic int pick_pause();
    case ($urandom_range(5))
      0, 1, 2: return 1;
      3:       return $urandom_range(3, 2);
      4:       return $urandom_range(9, 4);
      default: return $urandom_range(40, 10);
    endcase
  endfunction

  // ==========================================================================
  // Pixels
  // ==========================================================================

  // Depth styles: any value, a narrow range full of ties, back to front,
  // front to back and the two extremes
  function automatic logic [DEPTH_BITS-1:0] pick_depth(int style, int position, int count);
    case (style)
      0:       return DEPTH_BITS'($urandom);
      1:       return DEPTH_BITS'($urandom_range(3));
      2:       return DEPTH_BITS'(1000 + 10 * (count - position));
      3:       return DEPTH_BITS'(1000 + 10 * position);
      default: return $urandom_range(1) ? '1 : '0;
    endcase
  endfunction

  // Sends one pixel, starting it only with a credit in hand. A pause of
  // pause_cycles comes before token pause_before, and others at random with
  // pause_percent. With stop_after the pixel is cut after that many tokens
  // and left out of the expected pixels, ahead of a reset.
  task automatic send_pixel(input logic [INDEX_BITS-1:0] index, input int count, input int wild,
                            input int pause_before = -1, input int pause_cycles = 0,
                            input int pause_style = IDLE_HOLD, input int pause_percent = 0,
                            input int stop_after = -1);
    entry_t                array [$];
    entry_t                entry;
    int                    merges;
    int                    depth_style;
    logic [DEPTH_BITS-1:0] depth;
    logic [COLOR_BITS-1:0] color;

    while (credits == 0) begin
      drive_idle(pick_style());
    end
    credits--;

    // Empty pixel, whose depth and color are not used
    if (count == 0) begin
      depth = '0;
      color = '0;
      if (!walker_like && $urandom_range(1)) begin
        depth = DEPTH_BITS'($urandom);
        color = $urandom;
        lit_empties++;
      end
      drive_token(1'b1, 1'b1, 1'b1, index, depth, color);
      next_slot = (next_slot + 1) % SLOTS;
      if (stop_after == 1) begin
        return;
      end
      expected.push_back({index, COLOR_BITS'(0)});
      pixels_sent++;
      return;
    end

    merges      = 0;
    depth_style = $urandom_range(4);
    for (int position = 0; position < count; position++) begin
      if (position == pause_before) begin
        pause(pause_cycles, pause_style);
        pauses++;
        entry7_pauses += (position >= 8);
      end else if (position > 0 && $urandom_range(99) < pause_percent) begin
        pause(pick_pause(), pick_style());
        pauses++;
        entry7_pauses += (position >= 8);
      end
      depth = pick_depth(depth_style, position, count);
      color = mixed_color(wild);
      drive_token(position == 0, position == count - 1, 1'b0, index, depth, color);
      if (position + 1 == stop_after) begin
        next_slot = (next_slot + 1) % SLOTS;
        return;
      end
      entry.depth = depth;
      {entry.red, entry.green, entry.blue, entry.alpha} = color;
      insert_entry(array, entry, merges);
    end
    next_slot = (next_slot + 1) % SLOTS;

    expected.push_back({index, blend(array)});
    merges_wanted += merges;
    merges_total  += merges;
    pixels_sent++;
  endtask

  // Pixel lengths from empty to three arrays' worth, weighted to the
  // lengths that fill entry 7 or merge
  function automatic int pick_count();
    case ($urandom_range(7))
      0:       return 0;
      1:       return 1;
      2:       return $urandom_range(7, 2);
      3, 4:    return $urandom_range(D, 8);
      5, 6:    return $urandom_range(D + 4, D + 1);
      default: return $urandom_range(3 * D, D + 5);
    endcase
  endfunction

  // ==========================================================================
  // Reset and drain
  // ==========================================================================

  // rst_n is registered at the tile input, so the tile leaves reset one cycle
  // after rst_n rises. Tokens and noise are offered throughout, including in
  // that cycle, and none of them may be taken.
  task automatic reset_tile(int length);
    @(negedge clk);
    quiet = 1'b1;
    rst_n = 1'b0;
    in_valid = 1'($urandom);
    repeat (length - 1) begin
      drive_idle(IDLE_RANDOM);
      in_valid = 1'($urandom);
    end
    drive_idle(IDLE_RANDOM);
    rst_n    = 1'b1;
    in_valid = 1'b1;
    in_last  = 1'($urandom);
    drive_idle(pick_style());
    quiet         = 1'b0;
    fresh         = 1'b1;
    credits       = SLOTS;
    next_slot     = 0;
    pixels_lost  += expected.size();
    merges_wanted = 0;
    merges_seen   = 0;
    expected.delete();
    resets++;
  endtask

  // Ends a phase: every pixel out, every credit home, every merge counted
  task automatic drain();
    int waited;
    draining = 1'b1;
    waited   = 0;
    while ((expected.size() != 0 || credits != SLOTS || out_valid) && waited < DRAIN_CYCLES) begin
      drive_idle(pick_style());
      waited++;
    end
    repeat (8) drive_idle(pick_style());
    if (expected.size() != 0 || credits != SLOTS || out_valid) begin
      fail($sformatf("not drained after %0d cycles: %0d pixels outstanding, %0d credits, out_valid %b",
                     DRAIN_CYCLES, expected.size(), credits, out_valid));
    end
    if (merges_seen != merges_wanted) begin
      fail($sformatf("%0d merge pulses, expected %0d", merges_seen, merges_wanted));
    end
    merges_seen   = 0;
    merges_wanted = 0;
    draining      = 1'b0;
  endtask

  task automatic end_phase();
    $display("TILE TEST %s: %0d pixels checked, %0d errors", phase_name, pixels_seen - phase_pixels,
             errors - phase_errors);
    phase_pixels = pixels_seen;
    phase_errors = errors;
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // The top's walker sends the tokens of a pixel in consecutive cycles,
  // holds the fields while in_valid is low, sends an empty token at depth
  // and color 0, sends its own lane's indices in address order and is in
  // reset whenever its tile is. Every case after the first leaves some of
  // these behind, as the tile interface allows.

  // Tokens of each pixel back to back, fields held between pixels and empty
  // tokens at zero, with out_ready high, as in the top
  task automatic case_walker();
    phase_name  = "walker";
    ready_mode  = READY_HIGH;
    walker_like = 1'b1;
    for (int pixel = 0; pixel < 400; pixel++) begin
      send_pixel(8'(pixel), pick_count(), 10);
    end
    drain();
    end_phase();
    walker_like = 1'b0;
  endtask

  // A pause inside a pixel after 6 to 13 fragments, so entry 7 is about to
  // fill, has just filled or is valid behind merges. Every length and idle
  // style is tried at every point, with faint colors so that the far
  // entries show in the blend.
  task automatic case_entry7();
    int lengths [6] = '{1, 2, 3, 5, 9, 17};
    int index;
    phase_name = "entry7";
    index      = 0;
    for (int round = 0; round < 3; round++) begin
      ready_mode = (round == 0) ? READY_HIGH : READY_RANDOM;
      for (int count = 8; count <= D + 3; count++) begin
        for (int point = 6; point < count; point++) begin
          foreach (lengths[l]) begin
            for (int style = IDLE_HOLD; style <= IDLE_ZERO; style++) begin
              send_pixel(8'(index), count, -1, point, lengths[l], style);
              index++;
            end
          end
        end
      end
    end
    drain();
    end_phase();
  endtask

  // Pauses anywhere inside and between pixels, idle noise, colored empty
  // tokens, any pixel index in any order and out_ready low at any time,
  // from single cycles to spans that use up every credit
  task automatic case_random();
    phase_name   = "random";
    ready_wander = 1'b1;
    for (int pixel = 0; pixel < 6000; pixel++) begin
      if ($urandom_range(9) == 0) begin
        pause(pick_pause(), pick_style());
      end
      send_pixel(INDEX_BITS'($urandom), pick_count(), 15, .pause_percent(25));
    end
    ready_wander = 1'b0;
    ready_mode   = READY_HIGH;
    drain();
    end_phase();
  endtask

  // out_ready low for 20 to 400 cycles at a time, long enough to fill the
  // FIFO and all four slots, and high for 1 to 12
  task automatic case_stall();
    phase_name = "stall";
    ready_mode = READY_SPANS;
    ready_span = 0;
    ready_level = 1'b1;
    for (int pixel = 0; pixel < 600; pixel++) begin
      send_pixel(INDEX_BITS'($urandom), pick_count(), 15, .pause_percent(20));
    end
    ready_mode = READY_HIGH;
    drain();
    end_phase();
  endtask

  // rst_n low for 1 to 12 cycles while a pixel is being sent, so that tokens,
  // filled slots, blends and FIFO entries are lost. The stream then restarts
  // at slot 0 with four credits.
  task automatic case_resets();
    phase_name   = "resets";
    ready_wander = 1'b1;
    for (int round = 0; round < 60; round++) begin
      int pixels;
      int count;
      pixels = $urandom_range(12);
      for (int pixel = 0; pixel < pixels; pixel++) begin
        send_pixel(INDEX_BITS'($urandom), pick_count(), 15, .pause_percent(25));
      end
      count = pick_count();
      send_pixel(INDEX_BITS'($urandom), count, 15, .pause_percent(25),
                 .stop_after($urandom_range(count > 0 ? count : 1, 1)));
      reset_tile($urandom_range(12, 1));
      if ($urandom_range(2) == 0) begin
        drain();
      end
    end
    ready_wander = 1'b0;
    ready_mode   = READY_HIGH;
    drain();
    end_phase();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    phase_name = "reset";
    repeat (4) drive_idle(IDLE_ZERO);
    reset_tile(4);

    case_walker();
    case_entry7();
    case_random();
    case_stall();
    case_resets();

    $display("TILE TEST seed %0d: %0d pixels checked of %0d sent (%0d lost to %0d resets), %0d tokens",
             seed, pixels_seen, pixels_sent, pixels_lost, resets, tokens);
    $display("TILE TEST %0d pauses inside pixels, %0d of them after entry 7 filled; %0d merges; %0d colored empty tokens; out_ready low in %0d of %0d cycles",
             pauses, entry7_pauses, merges_total, lit_empties, ready_low, cycle);
    if (errors == 0 && pixels_seen > 0 && pixels_seen + pixels_lost == pixels_sent) begin
      $display("TILE TEST PASS");
    end else if (errors == 0) begin
      $display("TILE TEST FAIL %0d pixels checked, %0d sent, %0d lost", pixels_seen, pixels_sent, pixels_lost);
    end else begin
      $display("TILE TEST FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    wait (cycle >= MAX_CYCLES);
    $display("TILE TEST FAIL time-out after %0d cycles in %s", cycle, phase_name);
    $finish;
  end

endmodule
