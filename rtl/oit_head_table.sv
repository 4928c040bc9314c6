// ============================================================================
// oit_head_table.sv
// Head table macro wrapper
// ============================================================================

module oit_head_table
  import oit_pkg::*;
(
  input  logic                          clk,
  input  logic                          read,
  input  logic [PIXEL_ADDRESS_BITS-1:0] read_address,
  output logic [HEAD_BITS-1:0]          read_data,
  input  logic                          write,
  input  logic [PIXEL_ADDRESS_BITS-1:0] write_address,
  input  logic [HEAD_BITS-1:0]          write_data
);

  fakeregfile_32x46 u_ram (
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({HEAD_BITS{1'b1}})
  );

endmodule
