// ============================================================================
// sram_probe.sv
// Bench wrapper: SRAM enables and windowed activity dump
// ============================================================================

`timescale 1ns/1ps

module sram_probe;

  import oit_pkg::LANES;

  oit_top_tb bench ();

  // --------------------------------------------------------------------------
  // Macro pins and port events per clk_core edge
  // --------------------------------------------------------------------------

  // Sampled in the active region of the edge, as the macro models sample
  // them, so a value is the one each macro acts on.
  logic [LANES-1:0] node_enable;
  logic [LANES-1:0] node_write;
  logic [LANES-1:0] head_read;
  logic [LANES-1:0] head_write;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign node_enable[lane] = bench.dut.g_lane[lane].u_lane.u_node_bank.u_ram.ce_in;
    assign node_write[lane]  = bench.dut.g_lane[lane].u_lane.u_node_bank.u_ram.we_in;
    assign head_read[lane]   = bench.dut.g_lane[lane].u_lane.u_head_table.u_ram.ren_in;
    assign head_write[lane]  = bench.dut.g_lane[lane].u_lane.u_head_table.u_ram.wen_in;
  end

  bit trace_edges = 1'b0;

  initial begin
    trace_edges = $test$plusargs("sram_trace");
  end

  // A product with $realtime comes out in whole units under Verilator, so the time is
  // taken into a variable first.
  always @(posedge bench.clk_core) begin
    real now_ns;
    now_ns = $realtime;
    if (trace_edges) begin
      $display("SRAM %0d %h %h %h %h", $rtoi(now_ns * 1000.0), node_enable, node_write, head_read, head_write);
      if (bench.frag_valid && bench.frag_ready && bench.rst_core_n) begin
        $display("BEAT %0d %0d %0d", $rtoi(now_ns * 1000.0), $countones(bench.frag_mask), bench.frag_last);
      end
      if (bench.pix_valid && bench.pix_ready && bench.rst_core_n) begin
        $display("PIXEL %0d", $rtoi(now_ns * 1000.0));
      end
    end
  end

  // The models' own sums, for a cross-check of the trace
  final begin
    if (trace_edges) begin
      $display("MODEL %0d %0d %0d %0d", oit_memory_fault_pkg::node_accesses, oit_memory_fault_pkg::head_reads,
               oit_memory_fault_pkg::head_writes, oit_memory_fault_pkg::head_both);
    end
  end

  // --------------------------------------------------------------------------
  // Activity dump
  // --------------------------------------------------------------------------

  // The whole run is written under Verilator whatever $dumpoff says, so the window
  // is cut when the dump is read.
  string dump_file = "";

  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
    end
  end

endmodule
