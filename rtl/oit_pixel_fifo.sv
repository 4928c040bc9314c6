// ============================================================================
// oit_pixel_fifo.sv
// Tile output FIFO with registered head
// ============================================================================

module oit_pixel_fifo
  import oit_pkg::PIXEL_BITS,
         oit_pkg::PIXEL_FIFO_DEPTH;
(
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   push,
  input  logic [PIXEL_BITS-1:0]  push_data,

  output logic                   out_valid,
  output logic [PIXEL_BITS-1:0]  out_data,
  input  logic                   out_ready,
  output logic                   pop
);

  // The head register is one entry of the FIFO
  localparam int STORE       = PIXEL_FIFO_DEPTH - 1;
  localparam int POINT_WIDTH = $clog2(STORE);
  localparam int COUNT_WIDTH = $clog2(STORE + 1);

  logic [STORE-1:0][PIXEL_BITS-1:0]  store;
  logic [POINT_WIDTH-1:0]            write_point;
  logic [POINT_WIDTH-1:0]            read_point;
  logic [COUNT_WIDTH-1:0]            stored;
  logic                              stored_any;
  logic                              head_free;
  logic                              refill;
  logic                              bypass;
  logic                              write;

  assign pop        = out_valid & out_ready;
  assign head_free  = ~out_valid | out_ready;
  assign stored_any = (stored != '0);
  assign refill     = head_free & stored_any;
  assign bypass     = head_free & ~stored_any & push;
  assign write      = push & ~bypass;

  // ==========================================================================
  // Head register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else if (head_free) begin
      out_valid <= stored_any | push;
      out_data  <= stored_any ? store[read_point] : push_data;
    end
  end

  // ==========================================================================
  // Store
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      store       <= '0;
      write_point <= '0;
      read_point  <= '0;
      stored      <= '0;
    end else begin
      if (write) begin
        store[write_point] <= push_data;
        write_point        <= (write_point == POINT_WIDTH'(STORE - 1)) ? '0 : write_point + 1'b1;
      end
      if (refill) begin
        read_point <= (read_point == POINT_WIDTH'(STORE - 1)) ? '0 : read_point + 1'b1;
      end
      stored <= stored + COUNT_WIDTH'(write) - COUNT_WIDTH'(refill);
    end
  end

endmodule
