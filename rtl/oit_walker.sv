// ============================================================================
// oit_walker.sv
// Lane list walker with head prefetch and credits
// ============================================================================

module oit_walker
  import oit_pkg::*;
#(
  parameter logic [LANE_BITS-1:0] LANE = '0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          start,
  input  logic                          reverse_depth,

  output logic                          head_enable,
  output logic [PIXEL_ADDRESS_BITS-1:0] head_address,
  input  logic [HEAD_USED_BITS-1:0]     head_read_data,

  output logic                          node_read,
  output logic                          node_follow,
  output logic [NODE_ADDRESS_BITS-1:0]  node_address,
  input  logic [ENTRY_BITS-1:0]         node_entry,

  input  logic                          credit,

  output logic                          token_valid,
  output logic [1:0]                    token_slot,
  output logic                          token_first,
  output logic                          token_last,
  output logic                          token_empty,
  output logic [INDEX_BITS-1:0]         token_index,
  output logic [DEPTH_BITS-1:0]         token_depth,
  output logic [COLOR_BITS-1:0]         token_color,

  output logic                          busy,
  output logic                          running,
  output logic                          credits_home
);

  localparam int CREDIT_BITS = $clog2(SLOTS + 1);

  logic                            active_q;

  logic [PIXEL_ADDRESS_BITS:0]     head_address_q;
  logic                            head_pending_q;
  logic [1:0][HEAD_USED_BITS-1:0]  entry_q;
  logic                            write_pointer_q;
  logic                            read_pointer_q;
  logic [1:0]                      fill_q;

  logic                            follow_q;
  logic [COUNT_BITS-1:0]           remaining_q;
  logic [PIXEL_ADDRESS_BITS-1:0]   pixel_q;
  logic [PIXEL_ADDRESS_BITS-1:0]   pixel_address_q;
  logic [1:0]                      slot_q;
  logic [1:0]                      pixel_slot_q;
  logic [CREDIT_BITS-1:0]          credit_q;

  logic                            record_valid_q;
  logic                            record_first_q;
  logic                            record_last_q;
  logic                            record_empty_q;
  logic [1:0]                      record_slot_q;
  logic [PIXEL_ADDRESS_BITS-1:0]   record_address_q;

  logic                            token_valid_q;
  logic [1:0]                      token_slot_q;
  logic                            token_first_q;
  logic                            token_last_q;
  logic                            token_empty_q;
  logic [INDEX_BITS-1:0]           token_index_q;
  logic [DEPTH_BITS-1:0]           token_depth_q;
  logic [COLOR_BITS-1:0]           token_color_q;

  logic [HEAD_USED_BITS-1:0]       entry;
  logic [NODE_ADDRESS_BITS-1:0]    entry_head;
  logic [COUNT_BITS-1:0]           entry_count;
  logic                            entry_empty;
  logic                            prefetch_full;
  logic                            issue;
  logic                            start_pixel;
  logic                            finish;

  // ==========================================================================
  // Head prefetch and clear
  // ==========================================================================

  assign entry       = entry_q[read_pointer_q];
  assign entry_head  = entry[NODE_ADDRESS_BITS-1:0];
  assign entry_count = entry[HEAD_USED_BITS-1:NODE_ADDRESS_BITS];
  assign entry_empty = entry_count == '0;

  assign start_pixel   = active_q & ~follow_q & (fill_q != 2'd0) & (credit_q != '0);
  assign prefetch_full = (fill_q == 2'd2) | ((fill_q == 2'd1) & head_pending_q);
  assign issue         = active_q & ~head_address_q[PIXEL_ADDRESS_BITS] & (~prefetch_full | start_pixel);

  // Each head word is cleared at the edge that reads it, which returns the old word
  assign head_enable  = issue;
  assign head_address = head_address_q[PIXEL_ADDRESS_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_address_q  <= {1'b1, {PIXEL_ADDRESS_BITS{1'b0}}};
      head_pending_q  <= 1'b0;
      entry_q         <= '0;
      write_pointer_q <= 1'b0;
      read_pointer_q  <= 1'b0;
      fill_q          <= 2'd0;
    end else if (start) begin
      head_address_q  <= '0;
      head_pending_q  <= 1'b0;
      write_pointer_q <= 1'b0;
      read_pointer_q  <= 1'b0;
      fill_q          <= 2'd0;
    end else begin
      head_address_q <= head_address_q + (PIXEL_ADDRESS_BITS + 1)'(issue);
      head_pending_q <= issue;
      if (head_pending_q) begin
        entry_q[write_pointer_q] <= head_read_data;
        write_pointer_q          <= ~write_pointer_q;
      end
      if (start_pixel) begin
        read_pointer_q <= ~read_pointer_q;
      end
      fill_q <= fill_q + 2'(head_pending_q) - 2'(start_pixel);
    end
  end

  // ==========================================================================
  // Pixel start and chain walk
  // ==========================================================================

  assign finish = active_q & head_address_q[PIXEL_ADDRESS_BITS] & ~head_pending_q
                & (fill_q == 2'd0) & ~follow_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q        <= 1'b0;
      follow_q        <= 1'b0;
      remaining_q     <= '0;
      pixel_q         <= '0;
      pixel_address_q <= '0;
      pixel_slot_q    <= '0;
    end else if (start) begin
      active_q        <= 1'b1;
      follow_q        <= 1'b0;
      pixel_q         <= '0;
    end else begin
      active_q <= active_q & ~finish;
      if (follow_q) begin
        remaining_q <= remaining_q - 1'b1;
        follow_q    <= remaining_q != COUNT_BITS'(1);
      end else if (start_pixel) begin
        remaining_q     <= entry_count - 1'b1;
        follow_q        <= entry_count > COUNT_BITS'(1);
        pixel_q         <= pixel_q + 1'b1;
        pixel_address_q <= pixel_q;
        pixel_slot_q    <= slot_q;
      end
    end
  end

  // The first node address comes from the prefetched head, the following
  // ones straight from the node bank output.
  assign node_read    = follow_q | (start_pixel & ~entry_empty);
  assign node_follow  = follow_q;
  assign node_address = entry_head;

  // ==========================================================================
  // Slots and credits
  // ==========================================================================

  // Slot order and credits run across passes, because the tile may still
  // hold pixels of the previous pass.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q   <= '0;
      credit_q <= CREDIT_BITS'(SLOTS);
    end else begin
      if (start_pixel) begin
        slot_q <= slot_q + 1'b1;
      end
      case ({start_pixel, credit})
        2'b10:   credit_q <= credit_q - 1'b1;
        2'b01:   credit_q <= credit_q + 1'b1;
        default: credit_q <= credit_q;
      endcase
    end
  end

  assign credits_home = credit_q == CREDIT_BITS'(SLOTS);

  // ==========================================================================
  // Token record, aligned with node read data
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid_q   <= 1'b0;
      record_first_q   <= 1'b0;
      record_last_q    <= 1'b0;
      record_empty_q   <= 1'b0;
      record_slot_q    <= '0;
      record_address_q <= '0;
    end else begin
      record_valid_q <= follow_q | start_pixel;
      if (follow_q) begin
        record_first_q   <= 1'b0;
        record_last_q    <= remaining_q == COUNT_BITS'(1);
        record_empty_q   <= 1'b0;
        record_slot_q    <= pixel_slot_q;
        record_address_q <= pixel_address_q;
      end else if (start_pixel) begin
        record_first_q   <= 1'b1;
        record_last_q    <= entry_count <= COUNT_BITS'(1);
        record_empty_q   <= entry_empty;
        record_slot_q    <= slot_q;
        record_address_q <= pixel_q;
      end
    end
  end

  // ==========================================================================
  // Token register to the tile
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid_q <= 1'b0;
      token_slot_q  <= '0;
      token_first_q <= 1'b0;
      token_last_q  <= 1'b0;
      token_empty_q <= 1'b0;
      token_index_q <= '0;
      token_depth_q <= '0;
      token_color_q <= '0;
    end else begin
      token_valid_q <= record_valid_q;
      if (record_valid_q) begin
        token_slot_q  <= record_slot_q;
        token_first_q <= record_first_q;
        token_last_q  <= record_last_q;
        token_empty_q <= record_empty_q;
        token_index_q <= {record_address_q[4:2], LANE[1], record_address_q[1:0], LANE[2], LANE[0]};
        if (record_empty_q) begin
          token_depth_q <= '0;
          token_color_q <= '0;
        end else begin
          token_depth_q <= node_entry[COLOR_BITS +: DEPTH_BITS] ^ {DEPTH_BITS{reverse_depth}};
          token_color_q <= node_entry[COLOR_BITS-1:0];
        end
      end
    end
  end

  assign token_valid = token_valid_q;
  assign token_slot  = token_slot_q;
  assign token_first = token_first_q;
  assign token_last  = token_last_q;
  assign token_empty = token_empty_q;
  assign token_index = token_index_q;
  assign token_depth = token_depth_q;
  assign token_color = token_color_q;

  assign busy    = active_q | record_valid_q;
  assign running = busy | token_valid_q;

endmodule
