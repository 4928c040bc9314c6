// ============================================================================
// oit_march.sv
// March C- sequencer for one macro type
// ============================================================================

module oit_march #(
  parameter int ADDRESS_BITS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,

  output logic                    running,
  output logic                    read,
  output logic                    write,
  output logic [ADDRESS_BITS-1:0] address,
  output logic                    data,
  output logic                    compare,
  output logic                    expect_value
);

  // Elements: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic                    running_q;
  logic [2:0]              element_q;
  logic [ADDRESS_BITS-1:0] address_q;
  logic                    phase_q;
  logic                    compare_q;
  logic                    expect_q;

  logic                    read_write;
  logic                    descending;
  logic                    last_address;
  logic                    step;
  logic                    read_value;
  logic                    next_descending;

  // ==========================================================================
  // Element decode
  // ==========================================================================

  assign read_write      = (element_q != 3'd0) & (element_q != LAST_ELEMENT);
  assign descending      = (element_q == 3'd3) | (element_q == 3'd4);
  assign next_descending = (element_q == 3'd2) | (element_q == 3'd3);
  assign read_value      = (element_q == 3'd2) | (element_q == 3'd4);
  assign last_address    = descending ? (address_q == '0) : (address_q == '1);
  assign step            = ~read_write | phase_q;

  assign read    = running_q & (read_write ? ~phase_q : (element_q == LAST_ELEMENT));
  assign write   = running_q & (read_write ? phase_q : (element_q == 3'd0));
  assign address = address_q;
  assign data    = (element_q == 3'd1) | (element_q == 3'd3);

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      element_q <= '0;
      address_q <= '0;
      phase_q   <= 1'b0;
    end else if (start) begin
      running_q <= 1'b1;
      element_q <= '0;
      address_q <= '0;
      phase_q   <= 1'b0;
    end else if (running_q) begin
      phase_q <= read_write & ~phase_q;
      if (step) begin
        if (!last_address) begin
          address_q <= descending ? address_q - 1'b1 : address_q + 1'b1;
        end else if (element_q == LAST_ELEMENT) begin
          running_q <= 1'b0;
        end else begin
          element_q <= element_q + 1'b1;
          address_q <= {ADDRESS_BITS{next_descending}};
        end
      end
    end
  end

  // Read data is compared in the cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_q <= 1'b0;
      expect_q  <= 1'b0;
    end else begin
      compare_q <= read;
      expect_q  <= read_value;
    end
  end

  assign running      = running_q | compare_q;
  assign compare      = compare_q;
  assign expect_value = expect_q;

endmodule
