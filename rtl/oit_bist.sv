// ============================================================================
// oit_bist.sv
// Memory BIST controller for all macros
// ============================================================================

module oit_bist
  import oit_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          start,
  output logic                          running,

  output logic                          node_enable,
  output logic                          node_write,
  output logic [NODE_ADDRESS_BITS-1:0]  node_address,
  output logic                          node_data,
  output logic                          node_compare,
  output logic                          node_expect,

  output logic                          head_read,
  output logic                          head_write,
  output logic [PIXEL_ADDRESS_BITS-1:0] head_address,
  output logic                          head_data,
  output logic                          head_compare,
  output logic                          head_expect
);

  logic node_running;
  logic node_read;
  logic head_running;

  // One operation per cycle on the single node bank port
  oit_march #(
    .ADDRESS_BITS (NODE_ADDRESS_BITS)
  ) u_node_march (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .running      (node_running),
    .read         (node_read),
    .write        (node_write),
    .address      (node_address),
    .data         (node_data),
    .compare      (node_compare),
    .expect_value (node_expect)
  );

  assign node_enable = node_read | node_write;

  // Head table reads use its read port and writes its write port
  oit_march #(
    .ADDRESS_BITS (PIXEL_ADDRESS_BITS)
  ) u_head_march (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .running      (head_running),
    .read         (head_read),
    .write        (head_write),
    .address      (head_address),
    .data         (head_data),
    .compare      (head_compare),
    .expect_value (head_expect)
  );

  assign running = node_running | head_running;

endmodule
