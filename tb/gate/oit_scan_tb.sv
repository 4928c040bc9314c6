// ============================================================================
// oit_scan_tb.sv
// Scan flush of a tile or top netlist
// ============================================================================

`timescale 1ns/1ps

module oit_scan_tb;

`ifdef SCAN_TOP
  localparam int    CHAINS = oit_pkg::SCAN_CHAINS;
  localparam string DESIGN = "oit_top";
`else
  localparam int    CHAINS = oit_pkg::TILE_SCAN_CHAINS;
  localparam string DESIGN = "oit_tile";
`endif
  localparam int MAX_CYCLES = 1024;
  localparam int MARGIN     = 256;

  logic              clk      = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;

  // ==========================================================================
  // Netlist in shift mode
  // ==========================================================================

`ifdef SCAN_TOP
  oit_top dut (
    .clk_core   (clk),
    .clk_reg    (clk),
    .rst_core_n (1'b1),
    .rst_reg_n  (1'b1),
    .frag_valid (1'b0),
    .frag_ready (),
    .frag_data  ('0),
    .frag_mask  ('0),
    .frag_last  (1'b0),
    .pix_valid  (),
    .pix_ready  (1'b0),
    .pix_data   (),
    .reg_req    (1'b0),
    .reg_ack    (),
    .reg_write  (1'b0),
    .reg_addr   ('0),
    .reg_wdata  ('0),
    .reg_rdata  (),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  oit_tile dut (
    .clk_core  (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .in_valid  (1'b0),
    .in_slot   ('0),
    .in_first  (1'b0),
    .in_last   (1'b0),
    .in_empty  (1'b0),
    .in_index  ('0),
    .in_depth  ('0),
    .in_color  ('0),
    .credit    (),
    .merge     (),
    .out_valid (),
    .out_data  (),
    .out_ready (1'b0)
  );
`endif

  // ==========================================================================
  // Chain table from the netlist trace
  // ==========================================================================

  int lengths  [CHAINS];
  bit parities [CHAINS];
  int longest  = 0;
  int flops    = 0;

  task automatic read_chains();
    string path;
    int    file;
    int    chain;
    int    length;
    int    parity;
    int    rows;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FLUSH %s FAIL: no +chains=FILE", DESIGN);
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FLUSH %s FAIL: can't read %s", DESIGN, path);
      $finish;
    end
    rows = 0;
    while ($fscanf(file, "%d %d %d\n", chain, length, parity) == 3) begin
      if (chain >= 0 && chain < CHAINS && length > 0) begin
        lengths[chain]  = length;
        parities[chain] = parity[0];
        longest         = (length > longest) ? length : longest;
        flops          += length;
        rows++;
      end
    end
    $fclose(file);
    if (rows != CHAINS || longest + MARGIN > MAX_CYCLES) begin
      $display("SCAN FLUSH %s FAIL: %0d chains in %s, longest %0d", DESIGN, rows, path, longest);
      $finish;
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  // The first cycles leave the power-up contents, then every chain must give
  // back its own pattern, delayed by its length and inverted by its parity.
  logic [CHAINS-1:0] shifted_in  [MAX_CYCLES];
  logic [CHAINS-1:0] shifted_out [MAX_CYCLES];

  function automatic int mismatches(int chain, int delay, bit parity, int cycles);
    int count;
    count = 0;
    for (int cycle = delay - 1; cycle < cycles; cycle++) begin
      if (shifted_out[cycle][chain] !== (shifted_in[cycle - delay + 1][chain] ^ parity)) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    int cycles;
    int errors;
    int seed;

    read_chains();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    cycles = longest + MARGIN;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
      end
      shifted_in[cycle] = scan_in;
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      shifted_out[cycle] = scan_out;
    end

    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      wrong = mismatches(chain, lengths[chain], parities[chain], cycles);
      if (wrong != 0) begin
        string seen;
        seen = "no delay fits";
        for (int delay = 1; delay < longest + MARGIN / 2; delay++) begin
          for (int parity = 0; parity < 2; parity++) begin
            if (mismatches(chain, delay, 1'(parity), cycles) == 0) begin
              seen = $sformatf("seen %0d, %s", delay, parity ? "inverted" : "true");
            end
          end
        end
        $display("chain %0d: %0d of %0d bits wrong, expected %0d %s (%s)", chain, wrong,
                 cycles - lengths[chain] + 1, lengths[chain], parities[chain] ? "inverted" : "true", seen);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("SCAN FLUSH %s PASS: %0d chains, %0d flops, %0d shift cycles", DESIGN, CHAINS, flops, cycles);
    end
    else begin
      $display("SCAN FLUSH %s FAIL: %0d of %0d chains", DESIGN, errors, CHAINS);
    end
    $finish;
  end

endmodule
