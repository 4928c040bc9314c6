// ============================================================================
// asap7_sequential_cells.sv
// Zero-delay models of the netlists' flops and clock gates
// ============================================================================

// The kit's sequential models update their outputs like gates, so in a
// zero-delay netlist a flop on a deeper clock branch samples its neighbour's
// new value and a chain shifts two stages at one edge. These models use
// nonblocking assignments, which keep every flop on the values from before
// the edge.

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Mux-D scan flops
// ----------------------------------------------------------------------------

module SDFHx1_ASAP7_75t_L (output logic QN, input logic D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_L (output logic QN, input logic D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_L (output logic QN, input logic D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_L (output logic QN, input logic D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

// The flow allows the SLVT twins, and its repair's Vt swap places some.
module SDFHx1_ASAP7_75t_SL (output logic QN, input logic D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_SL (output logic QN, input logic D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_SL (output logic QN, input logic D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_SL (output logic QN, input logic D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

// ----------------------------------------------------------------------------
// Reset synchronizer flop
// ----------------------------------------------------------------------------

// SETN wins over RESETN, as in the kit's table.
module DFFASRHQNx1_ASAP7_75t_L (output logic QN, input logic D, RESETN, SETN, CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (SETN === 1'b0) begin
      QN <= 1'b0;
    end
    else if (RESETN === 1'b0) begin
      QN <= 1'b1;
    end
    else if (SETN !== 1'b1 || RESETN !== 1'b1) begin
      QN <= 1'bx;
    end
    else begin
      QN <= ~D;
    end
  end
endmodule

// The repair's Vt swap can place the SLVT twin (run 35).
module DFFASRHQNx1_ASAP7_75t_SL (output logic QN, input logic D, RESETN, SETN, CLK);
  DFFASRHQNx1_ASAP7_75t_L u_flop (.QN, .D, .RESETN, .SETN, .CLK);
endmodule

// ----------------------------------------------------------------------------
// Integrated clock gate
// ----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, SE, CLK);
  logic enabled;

  always_latch begin
    if (!CLK) begin
      enabled <= ENA | SE;
    end
  end

  assign GCLK = CLK & enabled;
endmodule
