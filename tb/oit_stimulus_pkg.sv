// ============================================================================
// oit_stimulus_pkg.sv
// Fragment tiles and beats for the testbench
// ============================================================================

package oit_stimulus_pkg;

  import oit_pkg::LANES;
  import oit_pkg::SORT_DEPTH;
  import oit_pkg::LANE_PIXELS;
  import oit_pkg::NODE_BITS;
  import oit_ref_pkg::fragment_t;
  import oit_ref_pkg::entry_t;
  import oit_ref_pkg::insert_entry;
  import oit_ref_pkg::mul255;
  import oit_ref_pkg::lane_of;
  import oit_ref_pkg::index_of;
  import oit_ref_pkg::BANK_LIMIT;

  // ==========================================================================
  // Beats and shapes
  // ==========================================================================

  typedef struct {
    logic [4*NODE_BITS-1:0] data;
    logic [3:0]             mask;
    bit                     last;
    int                     gap;
  } beat_t;

  localparam int PACK_FULL   = 0;
  localparam int PACK_RANDOM = 1;

  localparam int SHAPE_EMPTY = 0;
  localparam int SHAPE_ONE   = 1;
  localparam int SHAPE_MIXED = 2;
  localparam int SHAPE_HEAVY = 3;

  // ==========================================================================
  // Fragments
  // ==========================================================================

  function automatic logic [31:0] premultiplied_color();
    logic [7:0] alpha;
    alpha = 8'($urandom_range(255));
    return {8'($urandom_range(alpha)), 8'($urandom_range(alpha)), 8'($urandom_range(alpha)), alpha};
  endfunction

  // Nearly transparent, so entries deep in a sorted array still show
  function automatic logic [31:0] faint_color();
    logic [7:0] alpha;
    alpha = 8'($urandom_range(31));
    return {8'($urandom_range(alpha)), 8'($urandom_range(alpha)), 8'($urandom_range(alpha)), alpha};
  endfunction

  // Any word, premultiplied or not, to reach the saturating adds. A
  // negative share gives faint colors only.
  function automatic logic [31:0] mixed_color(int wild_percent);
    int draw;
    if (wild_percent < 0) begin
      return faint_color();
    end
    draw = $urandom_range(99);
    if (draw < wild_percent) begin
      return $urandom;
    end
    return (draw < wild_percent + 25) ? faint_color() : premultiplied_color();
  endfunction

  function automatic fragment_t make_fragment(logic [7:0] index, logic [23:0] depth, logic [31:0] color);
    fragment_t fragment;
    fragment.index = index;
    fragment.depth = depth;
    fragment.color = color;
    return fragment;
  endfunction

  function automatic logic [7:0] pixel_at(int x, int y);
    return {4'(y), 4'(x)};
  endfunction

  function automatic logic [4*NODE_BITS-1:0] noise();
    logic [4*NODE_BITS-1:0] data;
    for (int i = 0; i < 8; i++) begin
      data[32*i +: 32] = $urandom;
    end
    return data;
  endfunction

  // ==========================================================================
  // Beat queue
  // ==========================================================================

  // Methods of a class compile once, where functions called from the bench
  // would be expanded at every call.
  class oit_stimulus;

    beat_t beats [$];

    function void queue_beat(fragment_t fragments[$], logic [3:0] mask, bit last, int gap);
      beat_t beat;
      int    next;
      beat.data = noise();
      beat.mask = mask;
      beat.last = last;
      beat.gap  = gap;
      next      = 0;
      for (int i = 0; i < 4; i++) begin
        if (mask[i]) begin
          beat.data[NODE_BITS*i +: NODE_BITS] = fragments[next];
          next++;
        end
      end
      beats.push_back(beat);
    endfunction

    // Packs fragments into beats in order, the last one carrying frag_last.
    // The random packing leaves holes, empty beats and idle gaps.
    function void queue_fragments(fragment_t fragments[$], int packing, bit last);
      int next;
      next = 0;
      while (next < fragments.size()) begin
        fragment_t  group [$];
        logic [3:0] mask;
        int         gap;
        gap  = 0;
        mask = 4'hF;
        if (packing == PACK_RANDOM) begin
          mask = ($urandom_range(19) == 0) ? 4'h0 : 4'($urandom_range(15, 1));
          gap  = ($urandom_range(9) == 0) ? $urandom_range(4, 1) : 0;
        end
        for (int i = 0; i < 4; i++) begin
          if (mask[i] && next < fragments.size()) begin
            group.push_back(fragments[next]);
            next++;
          end
          else begin
            mask[i] = 1'b0;
          end
        end
        queue_beat(group, mask, last && next == fragments.size(), gap);
      end
      if (last && fragments.size() == 0) begin
        fragment_t none [$];
        queue_beat(none, 4'h0, 1'b1, 0);
      end
    endfunction

    function void queue_random_beat();
      fragment_t group [$];
      for (int i = 0; i < 4; i++) begin
        group.push_back(make_fragment(8'($urandom), 24'($urandom), premultiplied_color()));
      end
      queue_beat(group, 4'($urandom_range(15, 1)), 1'b0, 0);
    endfunction

    // Fills one lane to the bank size, four fragments a beat, either eight per
    // pixel or every one into a single pixel
    function void queue_lane_fill(int lane, int single_address = -1);
      for (int beat = 0; beat < BANK_LIMIT / 4; beat++) begin
        fragment_t group [$];
        for (int i = 0; i < 4; i++) begin
          int address;
          address = (single_address < 0) ? (4 * beat + i) % LANE_PIXELS : single_address;
          group.push_back(make_fragment(index_of(lane, address), 24'($urandom), premultiplied_color()));
        end
        queue_beat(group, 4'hF, 1'b0, 0);
      end
    endfunction

    function void queue_single(logic [7:0] index, logic [23:0] depth);
      fragment_t group [$];
      group.push_back(make_fragment(index, depth, premultiplied_color()));
      queue_beat(group, 4'h1 << $urandom_range(3), 1'b0, 0);
    endfunction

    // One fragment that arrives first, then SORT_DEPTH more at depths 10, 20
    // and so on, nearest first. The list returns the first one last, so it
    // meets a full array.
    function void queue_crafted(int lane, int address, logic [23:0] first_depth);
      queue_single(index_of(lane, address), first_depth);
      for (int k = 1; k <= SORT_DEPTH; k++) begin
        queue_single(index_of(lane, address), 24'(10 * k));
      end
    endfunction

    function void queue_tie_tile();
      fragment_t group [$];
      logic [7:0] pixel;

      // Equal depths, one per beat on consecutive cycles
      for (int k = 0; k < SORT_DEPTH + 4; k++) begin
        queue_single(index_of(1, 3), 24'h000100);
      end

      // Equal depths within beats, past the array
      pixel = index_of(4, 10);
      for (int beat = 0; beat <= SORT_DEPTH / 4; beat++) begin
        group.delete();
        for (int i = 0; i < 4; i++) begin
          group.push_back(make_fragment(pixel, 24'h7FFFFF, premultiplied_color()));
        end
        queue_beat(group, 4'hF, 1'b0, 0);
      end

      // The three merge cases, with and without a tie
      queue_crafted(0, 6, 24'(10 * SORT_DEPTH - 5));
      queue_crafted(2, 6, 24'(10 * SORT_DEPTH));
      queue_crafted(3, 6, 24'(10 * SORT_DEPTH - 10));
      queue_crafted(5, 6, 24'(10 * SORT_DEPTH + 10));
      queue_crafted(7, 6, 24'd5);

      // Back to front and front to back past the array
      for (int k = 0; k < SORT_DEPTH + 4; k++) begin
        queue_single(index_of(6, 20), 24'(1000 - 10 * k));
      end
      for (int k = 0; k < SORT_DEPTH + 4; k++) begin
        queue_single(index_of(6, 21), 24'(1000 + 10 * k));
      end

      // Same pixel one, two and three beats apart
      for (int k = 0; k < 6; k++) begin
        queue_single(index_of(2, 12), 24'($urandom_range(3)));
        queue_single(index_of(2, 13), 24'($urandom_range(3)));
        queue_single(index_of(2, 12), 24'($urandom_range(3)));
        queue_single(index_of(2, 14), 24'($urandom_range(3)));
        queue_single(index_of(2, 15), 24'($urandom_range(3)));
        queue_single(index_of(2, 14), 24'($urandom_range(3)));
      end

      // Extreme depths
      group.delete();
      group.push_back(make_fragment(index_of(5, 31), 24'hFFFFFF, premultiplied_color()));
      group.push_back(make_fragment(index_of(5, 31), 24'h000000, premultiplied_color()));
      group.push_back(make_fragment(index_of(5, 31), 24'hFFFFFF, premultiplied_color()));
      group.push_back(make_fragment(index_of(5, 31), 24'h000000, premultiplied_color()));
      queue_beat(group, 4'hF, 1'b1, 0);
    endfunction

    // A tile of fragments in arrival order. Pixels are drawn at random and
    // emitted in runs of one to three, so one pixel often appears twice in a
    // beat or in back-to-back beats. A lane never holds more than the bank.
    function void make_tile(output fragment_t fragments[$], input int shape,
                                      input int depth_span, input int wild_percent);
      int count      [256];
      int lane_total [LANES];
      int active     [$];
      fragments.delete();
      foreach (lane_total[lane]) begin
        lane_total[lane] = 0;
      end
      for (int pixel = 0; pixel < 256; pixel++) begin
        int lane;
        case (shape)
          SHAPE_EMPTY: count[pixel] = 0;
          SHAPE_ONE:   count[pixel] = 1;
          SHAPE_MIXED: count[pixel] = ($urandom_range(4) == 0) ? 0 : $urandom_range(12);
          SHAPE_HEAVY: count[pixel] = ($urandom_range(5) == 0) ? $urandom_range(SORT_DEPTH + 8, SORT_DEPTH + 1)
                                                               : $urandom_range(6);
          default:     count[pixel] = SORT_DEPTH;
        endcase
        lane = lane_of(8'(pixel));
        if (lane_total[lane] + count[pixel] > BANK_LIMIT) begin
          count[pixel] = BANK_LIMIT - lane_total[lane];
        end
        lane_total[lane] += count[pixel];
        if (count[pixel] != 0) begin
          active.push_back(pixel);
        end
      end
      while (active.size() != 0) begin
        int pick;
        int pixel;
        int run;
        pick  = $urandom_range(active.size() - 1);
        pixel = active[pick];
        run   = $urandom_range(3, 1);
        if (run > count[pixel]) begin
          run = count[pixel];
        end
        repeat (run) begin
          logic [23:0] depth;
          logic [31:0] color;
          depth = (depth_span == 0) ? 24'($urandom) : 24'($urandom_range(depth_span - 1));
          color = mixed_color(wild_percent);
          fragments.push_back(make_fragment(8'(pixel), depth, color));
        end
        count[pixel] -= run;
        if (count[pixel] == 0) begin
          active.delete(pick);
        end
      end
    endfunction

    // Aligned 2x2 quads, layer after layer, nearest layer first
    function void make_quad_layers(output fragment_t fragments[$], input int layers);
      fragments.delete();
      for (int layer = 0; layer < layers; layer++) begin
        for (int quad_y = 0; quad_y < 8; quad_y++) begin
          for (int quad_x = 0; quad_x < 8; quad_x++) begin
            for (int i = 0; i < 4; i++) begin
              logic [23:0] depth;
              depth = {3'(layer), 21'($urandom)};
              fragments.push_back(make_fragment(pixel_at(2 * quad_x + i % 2, 2 * quad_y + i / 2),
                                                depth, premultiplied_color()));
            end
          end
        end
      end
    endfunction

    // Every lane filled with pixels of SORT_DEPTH + 9 fragments. By pixel
    // address the arrival order makes each merge land beyond the array,
    // on its last entry or before it, and each pixel takes faint, arbitrary
    // or ordinary colors. Pixels interleave, each keeping its own order.
    function void make_merge_storm(output fragment_t fragments[$]);
      int        per_pixel;
      fragment_t pending [$][$];
      per_pixel = SORT_DEPTH + 9;
      fragments.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int address = 0; address < BANK_LIMIT / per_pixel; address++) begin
          fragment_t   order [$];
          logic [23:0] depth;
          logic [7:0]  index;
          int          wild;
          index = index_of(lane, address);
          wild  = ((address / 3) % 3 == 0) ? -25 : ((address / 3) % 3 == 1) ? 100 : 0;
          case (address % 3)
            0: begin
              depth = 24'($urandom_range(255));
              repeat (per_pixel) begin
                depth += 24'($urandom_range(4096, 1));
                order.push_back(make_fragment(index, depth, mixed_color(wild)));
              end
            end
            1: begin
              depth = 24'hFF_FFFF - 24'($urandom_range(255));
              repeat (per_pixel) begin
                depth -= 24'($urandom_range(4096, 1));
                order.push_back(make_fragment(index, depth, mixed_color(wild)));
              end
            end
            default: begin
              depth = 24'h80_0000;
              for (int k = 0; k < per_pixel - (SORT_DEPTH - 1); k++) begin
                depth += 24'($urandom_range(4096, 1));
                order.push_back(make_fragment(index, depth, mixed_color(wild)));
              end
              for (int k = SORT_DEPTH - 2; k >= 0; k--) begin
                order.push_back(make_fragment(index, 24'(16 * k + $urandom_range(15)), mixed_color(wild)));
              end
            end
          endcase
          pending.push_back(order);
        end
      end
      while (pending.size() != 0) begin
        int pick;
        pick = $urandom_range(pending.size() - 1);
        fragments.push_back(pending[pick].pop_front());
        if (pending[pick].size() == 0) begin
          pending.delete(pick);
        end
      end
    endfunction

    // A chain of the bank size for one pixel. Style 0 has random depths,
    // style 1 makes every merge land on the last entry of the array and
    // style 2 beyond it. Colors are wild, faint or mixed.
    function void make_chain(output fragment_t order[$], input logic [7:0] index,
                             input int style, input int wild);
      logic [23:0] depth;
      order.delete();
      case (style)
        1: begin
          depth = 24'h80_0000;
          for (int k = 0; k < BANK_LIMIT - (SORT_DEPTH - 1); k++) begin
            depth += 24'($urandom_range(4096, 1));
            order.push_back(make_fragment(index, depth, mixed_color(wild)));
          end
          for (int k = SORT_DEPTH - 2; k >= 0; k--) begin
            order.push_back(make_fragment(index, 24'(16 * k + $urandom_range(15)), mixed_color(wild)));
          end
        end
        2: begin
          depth = 24'hFF_FFFF;
          repeat (BANK_LIMIT) begin
            depth -= 24'($urandom_range(4096, 1));
            order.push_back(make_fragment(index, depth, mixed_color(wild)));
          end
        end
        default: begin
          repeat (BANK_LIMIT) begin
            order.push_back(make_fragment(index, 24'($urandom), mixed_color(wild)));
          end
        end
      endcase
    endfunction

    // One pixel per lane with a chain as long as the bank, in quads that
    // reach four lanes each
    function void queue_long_chains(int address, int style, int wild, bit last);
      fragment_t chains [LANES][$];
      for (int lane = 0; lane < LANES; lane++) begin
        make_chain(chains[lane], index_of(lane, address), style, wild);
      end
      for (int beat = 0; beat < BANK_LIMIT * LANES / 4; beat++) begin
        fragment_t group [$];
        for (int i = 0; i < 4; i++) begin
          group.push_back(chains[(4 * beat + i) % LANES].pop_front());
        end
        queue_beat(group, 4'hF, last && beat == BANK_LIMIT * LANES / 4 - 1, 0);
      end
    endfunction

    // ========================================================================
    // Merge soak
    // ========================================================================

    int inverse [256];

    // Inverses modulo 255, 0 where the value shares a factor with 255
    function new();
      foreach (inverse[value]) begin
        inverse[value] = 0;
        for (int candidate = 1; candidate < 255; candidate++) begin
          if ((value * candidate) % 255 == 1) begin
            inverse[value] = candidate;
          end
        end
      end
    endfunction

    // A partner whose product with value is 127 modulo 255, or a little
    // less, so that mul255 rounds a fraction just under one half. Returns -1
    // when value has no inverse.
    function int boundary_partner(logic [7:0] value);
      int draw;
      int residue;
      if (inverse[value] == 0) begin
        return -1;
      end
      draw    = $urandom_range(9);
      residue = (draw < 5) ? 127 : (draw < 8) ? 128 : $urandom_range(126, 112);
      return (residue * inverse[value]) % 255;
    endfunction

    function logic [31:0] dim_color();
      return {8'($urandom_range(7)), 8'($urandom_range(7)), 8'($urandom_range(7)), 8'($urandom_range(7))};
    endfunction

    // One pixel built in walk order against its own sorted array and returned
    // in arrival order. Entries ahead of the last one stay dim, so that an
    // error in the merged entry still reaches the blended pixel. The last
    // entry starts with an arbitrary color and is steered to new values, so
    // the boundary pairs cover the whole 8-bit range.
    function void make_boundary_pixel(output fragment_t order[$], input logic [7:0] index, input int count);
      entry_t array [$];
      int     merges;
      order.delete();
      merges = 0;
      for (int k = 0; k < count; k++) begin
        entry_t      entry;
        entry_t      last;
        entry_t      next_to_last;
        logic [31:0] color;
        int          kind;
        int          partner;
        int          start;
        logic [7:0]  target;

        color = dim_color();
        if (array.size() < SORT_DEPTH - 1) begin
          entry.depth = 24'h7F_F000 + 24'($urandom_range(8191));
        end
        else if (array.size() < SORT_DEPTH) begin
          entry.depth = 24'h80_1000 + 24'($urandom_range(4095));
          color       = $urandom;
        end
        else begin
          last         = array[SORT_DEPTH-1];
          next_to_last = array[SORT_DEPTH-2];
          kind         = $urandom_range(19);

          // Beyond the array, with the last entry as the near side
          if (kind < 7) begin
            entry.depth = last.depth + 24'($urandom_range(4096, 1));
            for (int c = 0; c < 4; c++) begin
              logic [7:0] near;
              logic [7:0] scale;
              near    = last[8*c +: 8];
              scale   = 8'hFF - last.alpha;
              partner = boundary_partner(scale);
              if (partner >= 0 && $urandom_range(3) != 0 && int'(near) + int'(mul255(scale, 8'(partner))) <= 255) begin
                color[8*c +: 8] = 8'(partner);
              end
              else begin
                color[8*c +: 8] = 8'($urandom_range(15));
              end
            end
          end

          // On the last entry, ties included. The new fragment is the near
          // side, and its alpha is matched to one channel of the last entry.
          else if (kind < 16 && next_to_last.depth < last.depth) begin
            if ($urandom_range(3) == 0) begin
              entry.depth = last.depth;
            end
            else begin
              entry.depth = next_to_last.depth + 24'($urandom_range(int'(last.depth - next_to_last.depth), 1));
            end
            color[7:0] = 8'($urandom);
            start      = $urandom_range(3);
            for (int i = 0; i < 4; i++) begin
              partner = boundary_partner(last[8*((start + i) % 4) +: 8]);
              if (partner >= 0) begin
                color[7:0] = 8'hFF - 8'(partner);
                break;
              end
            end

            // Color channels small, or picked to give the merged entry a
            // fresh value, the same in all three at times
            target = 8'($urandom);
            for (int c = 1; c < 4; c++) begin
              int rest;
              rest = int'(mul255(8'hFF - color[7:0], last[8*c +: 8]));
              if ($urandom_range(3) == 0) begin
                color[8*c +: 8] = ($urandom_range(2) == 0) ? 8'h00 : 8'($urandom_range(7));
              end
              else begin
                if ($urandom_range(1) == 0) begin
                  target = 8'($urandom);
                end
                color[8*c +: 8] = (int'(target) > rest) ? 8'(int'(target) - rest) : 8'h00;
              end
            end
          end

          // In front of the last entry, sometimes level with an entry
          else begin
            if ($urandom_range(3) == 0) begin
              entry.depth = array[$urandom_range(SORT_DEPTH - 2)].depth;
            end
            else begin
              entry.depth = array[0].depth - 24'd2048 + 24'($urandom_range(int'(next_to_last.depth - array[0].depth) + 2048));
            end
          end
        end

        {entry.red, entry.green, entry.blue, entry.alpha} = color;
        insert_entry(array, entry, merges);
        order.push_front(make_fragment(index, entry.depth, color));
      end
    endfunction

    // Uniform colors at random depths, often level
    function void make_uniform_pixel(output fragment_t order[$], input logic [7:0] index, input int count);
      int span;
      order.delete();
      span = $urandom_range(2);
      repeat (count) begin
        logic [23:0] depth;
        depth = (span == 0) ? 24'($urandom_range(15)) : (span == 1) ? 24'($urandom_range(4095)) : 24'($urandom);
        order.push_back(make_fragment(index, depth, $urandom));
      end
    endfunction

    // One pass with every bank full. A lane holds a single chain of the bank
    // size or pixels of SORT_DEPTH + 1 to 64 fragments, mostly short ones, a
    // quarter of them uniform and the rest on rounding boundaries. Beats take
    // one fragment from each of four lanes.
    function void queue_merge_pass();
      fragment_t lanes [LANES][$];
      for (int lane = 0; lane < LANES; lane++) begin
        fragment_t pending   [$][$];
        int        addresses [$];
        int        remaining;
        for (int address = 0; address < LANE_PIXELS; address++) begin
          addresses.push_back(address);
        end
        addresses.shuffle();
        remaining = BANK_LIMIT;
        if ($urandom_range(7) == 0) begin
          fragment_t order [$];
          make_boundary_pixel(order, index_of(lane, addresses.pop_front()), BANK_LIMIT);
          pending.push_back(order);
          remaining = 0;
        end
        while (remaining > 0) begin
          fragment_t order [$];
          logic [7:0] index;
          int         count;
          count = ($urandom_range(3) == 0) ? $urandom_range(64, SORT_DEPTH + 1) : $urandom_range(32, SORT_DEPTH + 1);
          if (remaining - count <= SORT_DEPTH) begin
            count = remaining;
          end
          index = index_of(lane, addresses.pop_front());
          if ($urandom_range(3) == 0) begin
            make_uniform_pixel(order, index, count);
          end
          else begin
            make_boundary_pixel(order, index, count);
          end
          pending.push_back(order);
          remaining -= count;
        end
        while (pending.size() != 0) begin
          int pick;
          pick = $urandom_range(pending.size() - 1);
          lanes[lane].push_back(pending[pick].pop_front());
          if (pending[pick].size() == 0) begin
            pending.delete(pick);
          end
        end
      end
      for (int beat = 0; beat < BANK_LIMIT * LANES / 4; beat++) begin
        fragment_t group [$];
        for (int i = 0; i < 4; i++) begin
          group.push_back(lanes[(4 * beat + i) % LANES].pop_front());
        end
        queue_beat(group, 4'hF, beat == BANK_LIMIT * LANES / 4 - 1, 0);
      end
    endfunction

  endclass

endpackage
