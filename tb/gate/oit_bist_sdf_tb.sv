// ============================================================================
// oit_bist_sdf_tb.sv
// Memory BIST on the netlists with extracted delays
// ============================================================================

`timescale 1ns/1ps

module oit_bist_sdf_tb;

  import oit_memory_fault_pkg::fault_enable;
  import oit_memory_fault_pkg::fault_macro;
  import oit_memory_fault_pkg::fault_lane;
  import oit_memory_fault_pkg::fault_word;
  import oit_memory_fault_pkg::fault_bit;
  import oit_memory_fault_pkg::fault_value;
  import oit_memory_fault_pkg::fault_generation;

  localparam int  CHAINS      = oit_pkg::SCAN_CHAINS;
  localparam real REG_HALF_NS = 2.0;
  localparam real RESET_NS    = 20.7;
  localparam int  READY_LIMIT = 400;
  localparam int  BIST_LIMIT  = 4000;
  localparam int  ACK_LIMIT   = 40;

  localparam logic [7:0]  REG_ID          = 8'h00;
  localparam logic [7:0]  REG_STATUS      = 8'h02;
  localparam logic [7:0]  REG_COMMAND     = 8'h03;
  localparam logic [7:0]  REG_BIST_RESULT = 8'h04;
  localparam logic [31:0] ID_VALUE        = {16'h4F49, 8'h02, 8'(oit_pkg::SORT_DEPTH)};
  localparam logic [31:0] DONE            = 32'h0001_0000;

  logic              clk_core   = 1'b0;
  logic              clk_reg    = 1'b0;
  logic              rst_core_n = 1'b0;
  logic              rst_reg_n  = 1'b0;

  logic              frag_ready;
  logic              pix_valid;
  logic [39:0]       pix_data;

  logic              reg_req    = 1'b0;
  logic              reg_ack;
  logic              reg_write  = 1'b0;
  logic [7:0]        reg_addr   = '0;
  logic [31:0]       reg_wdata  = '0;
  logic [31:0]       reg_rdata;
  logic [CHAINS-1:0] scan_out;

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
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ({CHAINS{1'b0}}),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks and delays
  // ==========================================================================

  real period_ns;
  real core_half_ns;
  string sdf_file;

  // The file is read before the first clock edge, so no event is scheduled
  // with the zero delays of the models.
  initial begin
    // The period comes from the make target, which reads the period file.
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $fatal(1, "GATE BIST SDF FAIL: no +period_ns");
    end
    core_half_ns = period_ns / 2.0;
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut);
    end
    forever begin
      #(core_half_ns);
      clk_core = ~clk_core;
    end
  end

  always #(REG_HALF_NS) clk_reg = ~clk_reg;

  // ==========================================================================
  // Core cycles
  // ==========================================================================

  int cycle = 0;

  always @(posedge clk_core) begin
    cycle++;
  end

  task automatic wait_core(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // ==========================================================================
  // Output delays
  // ==========================================================================

  // A netlist without delays changes its outputs at the clock edge itself.
  // With delays annotated they change a clock tree and a flop later, which
  // for frag_ready can fall past the next clk_core edge.
  real core_edge_ns  = 0.0;
  real reg_edge_ns   = 0.0;
  real ready_min_ns  = 1.0e9;
  real ready_max_ns  = 0.0;
  real ack_min_ns    = 1.0e9;
  real ack_max_ns    = 0.0;
  bit  measuring     = 1'b0;

  always @(posedge clk_core) core_edge_ns = $realtime;
  always @(posedge clk_reg)  reg_edge_ns  = $realtime;

  always @(frag_ready) begin
    if (measuring) begin
      ready_min_ns = ($realtime - core_edge_ns < ready_min_ns) ? $realtime - core_edge_ns : ready_min_ns;
      ready_max_ns = ($realtime - core_edge_ns > ready_max_ns) ? $realtime - core_edge_ns : ready_max_ns;
    end
  end

  always @(reg_ack) begin
    if (measuring) begin
      ack_min_ns = ($realtime - reg_edge_ns < ack_min_ns) ? $realtime - reg_edge_ns : ack_min_ns;
      ack_max_ns = ($realtime - reg_edge_ns > ack_max_ns) ? $realtime - reg_edge_ns : ack_max_ns;
    end
  end

  // ==========================================================================
  // Register host
  // ==========================================================================

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("GATE BIST SDF error: %s (at %0.3f ns, clk_core cycle %0d)", message, $realtime, cycle);
  endfunction

  // Inputs change at the falling edge of clk_reg, half a period from the
  // port registers.
  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data);
    int count;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    count     = 0;
    while (reg_ack !== 1'b1 && count < ACK_LIMIT) begin
      @(negedge clk_reg);
      count++;
    end
    read_data = reg_rdata;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for address %h", address));
    end
    reg_req = 1'b0;
    count   = 0;
    while (reg_ack !== 1'b0 && count < ACK_LIMIT) begin
      @(negedge clk_reg);
      count++;
    end
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack stays high for address %h", address));
    end
  endtask

  task automatic reg_store(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_load(logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic wait_ready(string what);
    int count;
    count = 0;
    while (frag_ready !== 1'b1 && count < READY_LIMIT) begin
      wait_core(1);
      count++;
    end
    if (frag_ready !== 1'b1) begin
      fail($sformatf("frag_ready not high within %0d cycles %s", READY_LIMIT, what));
    end
  endtask

  // ==========================================================================
  // Stuck bit
  // ==========================================================================

  // +fault=MACRO,LANE,WORD,BIT,VALUE makes one macro model fail, or that
  // macro in every lane for a negative lane, and the run then expects
  // exactly those fail bits.
  logic [31:0] expected = DONE;

  task automatic inject_fault();
    string text;
    string macro;
    int    lane;
    int    word;
    int    bit_index;
    int    value;
    if (!$value$plusargs("fault=%s", text)) begin
      return;
    end
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == ",") begin
        text[i] = " ";
      end
    end
    if ($sscanf(text, "%s %d %d %d %d", macro, lane, word, bit_index, value) != 5) begin
      fail($sformatf("malformed +fault=%s", text));
      return;
    end
    fault_enable = 1'b1;
    fault_macro  = macro;
    fault_lane   = lane;
    fault_word   = word;
    fault_bit    = bit_index;
    fault_value  = 1'(value);
    fault_generation++;
    expected = DONE | ((lane < 0 ? 32'hFF : 32'(1) << lane) << (macro == "head_table" ? 8 : 0));
    $display("stuck bit %0d at %0d in word %0d of the %s of lane %0d", bit_index, value, word, macro, lane);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    logic [31:0] data;
    int          start;
    int          polls;

    inject_fault();

    // Both resets rise clear of the rising edges of either clock
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    measuring  = 1'b1;
    wait_ready("after reset");

    reg_load(REG_ID, data);
    if (data !== ID_VALUE) begin
      fail($sformatf("ID reads %h", data));
    end

    // Start and watch the run
    reg_store(REG_STATUS, 32'h100);
    reg_store(REG_COMMAND, 32'h2);
    start = cycle;
    reg_load(REG_STATUS, data);
    if (data[8] !== 1'b0 || data[2] !== 1'b1) begin
      fail($sformatf("STATUS %h after the BIST start", data));
    end

    polls = 0;
    do begin
      wait_core(200);
      reg_load(REG_BIST_RESULT, data);
      polls++;
    end while (data[16] !== 1'b1 && cycle - start < BIST_LIMIT);
    $display("BIST_RESULT %h after %0d clk_core cycles and %0d polls at %0.3f ns", data, cycle - start, polls, period_ns);
    if (data !== expected) begin
      fail($sformatf("BIST_RESULT %h, expected %h", data, expected));
    end

    // Head clear and return to append
    wait_ready("after BIST");
    // Append state, with bist_fail (bit 9) set while a fail bit of
    // BIST_RESULT is
    reg_load(REG_STATUS, data);
    if (data !== (32'h1 | (32'(|expected[15:0]) << 9))) begin
      fail($sformatf("STATUS %h after BIST", data));
    end

    $display("frag_ready changed %0.3f to %0.3f ns after a rising edge of clk_core, reg_ack %0.3f to %0.3f ns after one of clk_reg",
             ready_min_ns, ready_max_ns, ack_min_ns, ack_max_ns);
    if (sdf_file.len() > 0 && (ready_min_ns < 0.001 || ack_min_ns < 0.001)) begin
      fail("outputs change at the clock edge, so the delays were not annotated");
    end

    if (errors == 0) begin
      $display("GATE BIST SDF PASS: BIST_RESULT %h at %0.3f ns", expected, period_ns);
    end
    else begin
      $display("GATE BIST SDF FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
