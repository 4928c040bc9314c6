// ============================================================================
// oit_ref_pkg.sv
// Reference model of append, resolve and registers
// ============================================================================

package oit_ref_pkg;

  import oit_pkg::LANES;
  import oit_pkg::SORT_DEPTH;
  import oit_pkg::LANE_PIXELS;
  import oit_pkg::BANK_WORDS;
  import oit_pkg::INDEX_BITS;
  import oit_pkg::DEPTH_BITS;
  import oit_pkg::COLOR_BITS;
  import oit_pkg::NODE_BITS;
  import oit_pkg::PIXEL_BITS;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0]  REG_ID          = 8'h00;
  localparam logic [7:0]  REG_CONFIG      = 8'h01;
  localparam logic [7:0]  REG_STATUS      = 8'h02;
  localparam logic [7:0]  REG_COMMAND     = 8'h03;
  localparam logic [7:0]  REG_BIST_RESULT = 8'h04;
  localparam logic [7:0]  REG_HOLD_COUNT  = 8'h05;
  localparam logic [7:0]  REG_MERGE_COUNT = 8'h08;

  localparam logic [7:0]  ID_REVISION     = 8'h02;
  localparam logic [31:0] ID_VALUE        = {16'h4F49, ID_REVISION, 8'(SORT_DEPTH)};

  localparam int          STATUS_APPEND   = 0;
  localparam int          STATUS_PASS     = 1;
  localparam int          STATUS_BIST     = 2;
  localparam int          STATUS_CLEAR    = 3;
  localparam int          STATUS_HOLD     = 4;
  localparam int          STATUS_BUSY     = 5;
  localparam int          STATUS_ERROR    = 8;
  localparam int          STATUS_FAIL     = 9;

  localparam logic [31:0] COMMAND_RESOLVE = 32'h1;
  localparam logic [31:0] COMMAND_BIST    = 32'h2;

  localparam int          BIST_NODE_FAIL  = 0;
  localparam int          BIST_HEAD_FAIL  = 8;
  localparam logic [31:0] BIST_FAILURES   = 32'h0000_FFFF;
  localparam int          BIST_DONE       = 16;

  localparam int          BANK_LIMIT      = BANK_WORDS;
  localparam int          COUNT_LIMIT     = 'hFFFF;

  // Every register that reads back a defined value
  function automatic bit register_known(logic [7:0] address);
    return int'(address) <= int'(REG_HOLD_COUNT) ||
           (int'(address) >= int'(REG_MERGE_COUNT) && int'(address) < int'(REG_MERGE_COUNT) + LANES);
  endfunction

  // STATUS bist_fail from a BIST_RESULT value of the same cycle
  function automatic bit bist_fail_of(logic [31:0] result);
    return (result & BIST_FAILURES) != '0;
  endfunction

  // ==========================================================================
  // Data formats
  // ==========================================================================

  typedef struct packed {
    logic [INDEX_BITS-1:0] index;
    logic [DEPTH_BITS-1:0] depth;
    logic [COLOR_BITS-1:0] color;
  } fragment_t;

  typedef struct packed {
    logic [DEPTH_BITS-1:0] depth;
    logic [7:0]            red;
    logic [7:0]            green;
    logic [7:0]            blue;
    logic [7:0]            alpha;
  } entry_t;

  typedef logic [PIXEL_BITS-1:0] pixel_t;

  function automatic int lane_of(logic [7:0] index);
    return int'({index[1], index[4], index[0]});
  endfunction

  function automatic int address_of(logic [7:0] index);
    return int'({index[7:5], index[3:2]});
  endfunction

  function automatic logic [7:0] index_of(int lane, int address);
    logic [2:0] lane_bits;
    logic [4:0] address_bits;
    lane_bits    = 3'(lane);
    address_bits = 5'(address);
    return {address_bits[4:2], lane_bits[1], address_bits[1:0], lane_bits[2], lane_bits[0]};
  endfunction

  function automatic logic [DEPTH_BITS-1:0] transform_depth(logic [DEPTH_BITS-1:0] depth, bit reverse);
    return reverse ? ~depth : depth;
  endfunction

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  function automatic logic [7:0] mul255(logic [7:0] x, logic [7:0] y);
    logic [16:0] product;
    logic [16:0] sum;
    product = 17'(x) * 17'(y) + 17'd128;
    sum     = product + (product >> 8);
    return sum[15:8];
  endfunction

  function automatic logic [7:0] add_saturate(logic [7:0] near, logic [7:0] far);
    logic [8:0] sum;
    sum = 9'(near) + 9'(far);
    return sum[8] ? 8'hFF : sum[7:0];
  endfunction

  function automatic entry_t over(entry_t near, entry_t far);
    entry_t     result;
    logic [7:0] transmit;
    transmit     = 8'hFF - near.alpha;
    result.depth = near.depth;
    result.red   = add_saturate(near.red,   mul255(transmit, far.red));
    result.green = add_saturate(near.green, mul255(transmit, far.green));
    result.blue  = add_saturate(near.blue,  mul255(transmit, far.blue));
    result.alpha = add_saturate(near.alpha, mul255(transmit, far.alpha));
    return result;
  endfunction

  // ==========================================================================
  // Sorted array
  // ==========================================================================

  // A new entry goes in front of every entry of equal or greater depth.
  // With the array full the farthest of the SORT_DEPTH + 1 entries is merged
  // into the one before it, and the merge count goes up by one.
  function automatic void insert_entry(ref entry_t array[$], input entry_t entry, ref int merges);
    int position;
    position = 0;
    foreach (array[i]) begin
      if (array[i].depth < entry.depth) begin
        position++;
      end
    end
    array.insert(position, entry);
    if (array.size() > SORT_DEPTH) begin
      array[SORT_DEPTH - 1] = over(array[SORT_DEPTH - 1], array[SORT_DEPTH]);
      array.delete(SORT_DEPTH);
      merges++;
    end
  endfunction

  function automatic logic [COLOR_BITS-1:0] blend(entry_t array[$]);
    entry_t accumulator;
    accumulator = '0;
    foreach (array[i]) begin
      accumulator = over(accumulator, array[i]);
    end
    return {accumulator.red, accumulator.green, accumulator.blue, accumulator.alpha};
  endfunction

  // Fragments in arrival order, walked newest first as the list returns them
  function automatic logic [COLOR_BITS-1:0] resolve_pixel(fragment_t fragments[$], bit reverse,
                                                          ref int merges);
    entry_t array[$];
    entry_t entry;
    for (int i = fragments.size() - 1; i >= 0; i--) begin
      entry.depth = transform_depth(fragments[i].depth, reverse);
      {entry.red, entry.green, entry.blue, entry.alpha} = fragments[i].color;
      insert_entry(array, entry, merges);
    end
    return blend(array);
  endfunction

  // ==========================================================================
  // Unit model
  // ==========================================================================

  class oit_reference;

    fragment_t pixel_list [LANES][LANE_PIXELS][$];
    int        reserved   [LANES];
    fragment_t held [$];
    bit        held_last;
    pixel_t    expected   [LANES][$];
    pixel_t    alternate  [LANES][$];
    int        merge_count[LANES];
    int        hold_count;
    int        passes;

    // Value that a free pass took, 0 for the first and 1 for the other, -1
    // until one of its pixels shows it
    int        free_choice;

    function new();
      passes      = 0;
      free_choice = -1;
      clear();
    endfunction

    // Core reset
    function void clear();
      foreach (pixel_list[lane, address]) begin
        pixel_list[lane][address].delete();
      end
      foreach (expected[lane]) begin
        expected[lane].delete();
        alternate[lane].delete();
        reserved[lane]    = 0;
        merge_count[lane] = 0;
      end
      held.delete();
      held_last  = 1'b0;
      hold_count = 0;
    endfunction

    function void clear_merge_count(int lane);
      merge_count[lane] = 0;
    endfunction

    function void clear_hold_count();
      hold_count = 0;
    endfunction

    function bit holding();
      return held.size() != 0;
    endfunction

    // Returns 1 when the fragment found its lane full
    function bit store(fragment_t fragment);
      int lane;
      lane = lane_of(fragment.index);
      if (reserved[lane] >= BANK_LIMIT) begin
        held.push_back(fragment);
        return 1'b1;
      end
      pixel_list[lane][address_of(fragment.index)].push_back(fragment);
      reserved[lane]++;
      return 1'b0;
    endfunction

    // An accepted beat. A beat with a fragment for a full lane keeps that
    // fragment, and its frag_last, until a resolve command. A second
    // reverse_depth value of 0 or 1 lets the pass take either one.
    function void accept_beat(logic [4*NODE_BITS-1:0] data, logic [3:0] mask, bit last, bit reverse,
                              int other_reverse = -1);
      bit blocked;
      blocked = 1'b0;
      for (int i = 0; i < 4; i++) begin
        if (mask[i]) begin
          blocked |= store(fragment_t'(data[NODE_BITS*i +: NODE_BITS]));
        end
      end
      if (blocked) begin
        held_last = last;
        if (hold_count < COUNT_LIMIT) begin
          hold_count++;
        end
      end
      else if (last) begin
        start_pass(reverse, other_reverse);
      end
    endfunction

    // Accepted resolve command
    function void resolve_command(bit reverse);
      fragment_t waiting [$];
      bit        last;
      waiting   = held;
      last      = held_last;
      held.delete();
      held_last = 1'b0;
      start_pass(reverse);
      foreach (waiting[i]) begin
        void'(store(waiting[i]));
      end
      if (last) begin
        start_pass(reverse);
      end
    endfunction

    // A pass that may take either reverse_depth value must take one for all
    // of its pixels. Only one such pass is outstanding at a time.
    function void start_pass(bit reverse, int other_reverse = -1);
      bit free;
      free = (other_reverse == 0 || other_reverse == 1) && other_reverse != int'(reverse);
      if (free) begin
        free_choice = -1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        for (int address = 0; address < LANE_PIXELS; address++) begin
          int     merges;
          int     other_merges;
          pixel_t pixel;
          pixel_t other;
          merges       = 0;
          other_merges = 0;
          pixel        = {index_of(lane, address), resolve_pixel(pixel_list[lane][address], reverse, merges)};
          other        = pixel;
          if (free) begin
            other = {index_of(lane, address), resolve_pixel(pixel_list[lane][address], !reverse, other_merges)};
          end
          expected[lane].push_back(pixel);
          alternate[lane].push_back(other);
          merge_count[lane] = (merge_count[lane] + merges > COUNT_LIMIT) ? COUNT_LIMIT
                                                                          : merge_count[lane] + merges;
          pixel_list[lane][address].delete();
        end
        reserved[lane] = 0;
      end
      passes++;
    endfunction

    // Pixel port
    function bit check_pixel(pixel_t pixel, output string message);
      int     lane;
      pixel_t wanted;
      pixel_t other;
      lane = lane_of(pixel[PIXEL_BITS-1 -: INDEX_BITS]);
      if (expected[lane].size() == 0) begin
        message = $sformatf("unexpected pixel %h (lane %0d has none outstanding)", pixel, lane);
        return 1'b0;
      end
      wanted = expected[lane].pop_front();
      other  = alternate[lane].pop_front();
      message = "";
      if (other === wanted) begin
        if (pixel !== wanted) begin
          message = $sformatf("lane %0d pixel %h, expected %h", lane, pixel, wanted);
        end
      end
      else if (pixel === wanted && free_choice != 1) begin
        free_choice = 0;
      end
      else if (pixel === other && free_choice != 0) begin
        free_choice = 1;
      end
      else begin
        message = $sformatf("lane %0d pixel %h, expected %h or %h, one reverse_depth for the pass (so far %0d)",
                            lane, pixel, wanted, other, free_choice);
      end
      return message == "";
    endfunction

    function int outstanding();
      int total;
      total = 0;
      foreach (expected[lane]) begin
        total += expected[lane].size();
      end
      return total;
    endfunction

  endclass

endpackage
