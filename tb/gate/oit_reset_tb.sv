// ============================================================================
// oit_reset_tb.sv
// Four-state check of the top's outputs after reset
// ============================================================================

`timescale 1ns/1ps

module oit_reset_tb;

  localparam int  CHAINS       = oit_pkg::SCAN_CHAINS;
  localparam real CORE_HALF_NS = 0.4715;
  localparam real REG_HALF_NS  = 2.0;
  localparam real RESET_NS     = 20.7;
  localparam int  CYCLES       = 96;

  logic              clk_core   = 1'b0;
  logic              clk_reg    = 1'b0;
  logic              rst_core_n = 1'b0;
  logic              rst_reg_n  = 1'b0;

  logic              frag_ready;
  logic              pix_valid;
  logic [39:0]       pix_data;
  logic              reg_ack;
  logic [31:0]       reg_rdata;
  logic [CHAINS-1:0] scan_out;

  // Every input is driven from time zero, with data inputs on a fixed
  // nonzero pattern and every request idle.
  oit_top dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .frag_valid (1'b0),
    .frag_ready (frag_ready),
    .frag_data  ({32{8'hA5}}),
    .frag_mask  (4'hF),
    .frag_last  (1'b0),
    .pix_valid  (pix_valid),
    .pix_ready  (1'b1),
    .pix_data   (pix_data),
    .reg_req    (1'b0),
    .reg_ack    (reg_ack),
    .reg_write  (1'b0),
    .reg_addr   (8'h00),
    .reg_wdata  (32'h5A5A_5A5A),
    .reg_rdata  (reg_rdata),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ({CHAINS{1'b0}}),
    .scan_out   (scan_out)
  );

  always #(CORE_HALF_NS) clk_core = ~clk_core;
  always #(REG_HALF_NS)  clk_reg  = ~clk_reg;

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================

  bit  released   = 1'b0;
  real first_x [6];
  int  samples    = 0;

  function automatic bit unknown(input logic [63:0] value);
    return ^value === 1'bx;
  endfunction

  task automatic sample();
    logic [63:0] ports [6];
    ports[0] = 64'(frag_ready);
    ports[1] = 64'(pix_valid);
    ports[2] = 64'(reg_ack);
    ports[3] = 64'(pix_data);
    ports[4] = 64'(reg_rdata);
    ports[5] = 64'(scan_out);
    for (int port = 0; port < 6; port++) begin
      if (unknown(ports[port]) && first_x[port] < 0.0) begin
        first_x[port] = $realtime;
      end
    end
    samples++;
  endtask

  always @(negedge clk_core) begin
    if (released) begin
      sample();
    end
  end

  always @(negedge clk_reg) begin
    if (released) begin
      sample();
    end
  end

  // ==========================================================================
  // Reset and release
  // ==========================================================================

  // Both resets rise at 20.7 ns, clear of the rising edges of either clock.
  initial begin
    string names [6];
    string label;
    int    control_errors;
    int    other_errors;

    names = '{"frag_ready", "pix_valid", "reg_ack", "pix_data", "reg_rdata", "scan_out"};
    label = "netlist";
    void'($value$plusargs("label=%s", label));
    for (int port = 0; port < 6; port++) begin
      first_x[port] = -1.0;
    end

    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    released   = 1'b1;
    repeat (CYCLES) @(posedge clk_core);
    #0.5;

    control_errors = 0;
    other_errors   = 0;
    for (int port = 0; port < 6; port++) begin
      if (first_x[port] >= 0.0) begin
        $display("%-10s unknown at %0.3f ns", names[port], first_x[port]);
        if (port < 3) begin
          control_errors++;
        end
        else begin
          other_errors++;
        end
      end
    end

    $display("%s at the end: frag_ready %b, pix_valid %b, reg_ack %b", label, frag_ready, pix_valid, reg_ack);
    if (control_errors + other_errors == 0) begin
      $display("RESET X CHECK %s PASS: every output known at %0d samples in %0d clk_core cycles after release",
               label, samples, CYCLES);
    end
    else begin
      $display("RESET X CHECK %s FAIL: %0d control and %0d other outputs unknown after release",
               label, control_errors, other_errors);
    end
    $finish;
  end

endmodule
