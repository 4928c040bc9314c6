// ============================================================================
// oit_top_tb.sv
// Self-checking testbench of the resolve unit
// ============================================================================

`timescale 1ns/1ps

module oit_top_tb;

  import oit_pkg::LANES;
  import oit_pkg::SORT_DEPTH;
  import oit_pkg::LANE_PIXELS;
  import oit_pkg::BANK_WORDS;
  import oit_pkg::NODE_BITS;
  import oit_pkg::PIXEL_BITS;
  import oit_pkg::SCAN_CHAINS;
  import oit_ref_pkg::*;
  import oit_stimulus_pkg::*;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic                   clk_core   = 1'b0;
  logic                   clk_reg    = 1'b0;
  logic                   rst_core_n = 1'b1;
  logic                   rst_reg_n  = 1'b1;

  logic                   frag_valid = 1'b0;
  logic                   frag_ready;
  logic [4*NODE_BITS-1:0] frag_data  = '0;
  logic [3:0]             frag_mask  = '0;
  logic                   frag_last  = 1'b0;

  logic                   pix_valid;
  logic                   pix_ready  = 1'b1;
  logic [PIXEL_BITS-1:0]  pix_data;

  logic                   reg_req    = 1'b0;
  logic                   reg_ack;
  logic                   reg_write  = 1'b0;
  logic [7:0]             reg_addr   = '0;
  logic [31:0]            reg_wdata  = '0;
  logic [31:0]            reg_rdata;

  logic                   test_mode  = 1'b0;
  logic                   scan_en    = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in    = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  oit_top dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .frag_valid (frag_valid),
    .frag_ready (frag_ready),
    .frag_data  (frag_data),
    .frag_mask  (frag_mask),
    .frag_last  (frag_last),
    .pix_valid  (pix_valid),
    .pix_ready  (pix_ready),
    .pix_data   (pix_data),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Run options
  // ==========================================================================

  string test_name      = "virus";
  int    seed           = 1;
  real   period_ns      = 0.943;
  real   reg_start_ns   = 1.0;
  real   watchdog_ns    = 100000.0;
  bit    run_configured = 1'b0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Rising edges of clk_core fall at low_ps + k * period_ps
  int period_ps = 943;
  int low_ps    = 472;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    low_ps    = period_ps - period_ps / 2;
    forever begin
      #(real'(low_ps) / 1000.0);
      clk_core = 1'b1;
      #(real'(period_ps - low_ps) / 1000.0);
      clk_core = 1'b0;
    end
  end

  // A test moves the clk_reg phase against clk_core by stretching one low
  // phase. The origin keeps the time of some clk_reg rising edge.
  real reg_phase_shift_ns = 0.0;
  real reg_origin_ns      = 0.0;

  initial begin
    wait (run_configured);
    reg_origin_ns = reg_start_ns;
    #(reg_start_ns);
    forever begin
      clk_reg = 1'b1;
      #2.0;
      clk_reg = 1'b0;
      #2.0;
      if (reg_phase_shift_ns > 0.0) begin
        reg_origin_ns += reg_phase_shift_ns;
        #(reg_phase_shift_ns);
        reg_phase_shift_ns = 0.0;
      end
    end
  end

  function automatic bit near_clock_edge(real time_ns);
    longint core_offset;
    real    reg_offset;
    core_offset = longint'(time_ns * 1000.0) % longint'(period_ps);
    if (core_offset < 20 || core_offset > period_ps - 20 ||
        (core_offset > low_ps - 20 && core_offset < low_ps + 20)) begin
      return 1'b1;
    end
    reg_offset = time_ns - reg_origin_ns;
    reg_offset = reg_offset - 2.0 * $floor(reg_offset / 2.0);
    return reg_offset < 0.02 || reg_offset > 1.98;
  endfunction

  // ==========================================================================
  // Bench state
  // ==========================================================================

  oit_reference model;
  int           errors         = 0;
  string        phase_name     = "";
  bit           checks_armed   = 1'b0;
  bit           config_value   = 1'b0;
  int           config_other   = -1;

  longint       core_cycle     = 0;

  int           beats_accepted = 0;
  int           last_count     = 0;
  longint       last_cycle     = 0;
  real          last_time      = 0.0;
  int           pixels_seen    = 0;
  longint       pixel_cycle    = 0;
  real          pixel_time     = 0.0;

  bit           stall_window   = 1'b0;
  int           stall_cycles   = 0;

  real          core_reset_time     = 0.0;
  int           core_reset_edges    = 0;
  int           core_release_edges  = 0;
  int           reg_reset_edges     = 0;
  int           core_reset_reg_view = 0;
  bit           previous_ack        = 1'b0;
  bit           previous_req        = 1'b0;
  logic [31:0]  previous_rdata      = '0;

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    if (phase_name != "") begin
      message = {phase_name, ": ", message};
    end
    $display("BENCH FAIL %s (at %0.3f ns, clk_core cycle %0d)", message, $realtime, core_cycle);
    $error("%s", message);
  endfunction

  function automatic void expect_equal(logic [31:0] got, logic [31:0] wanted, string what);
    if (got !== wanted) begin
      fail($sformatf("%s: got %h, expected %h", what, got, wanted));
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // ==========================================================================
  // Fragment driver
  // ==========================================================================

  oit_stimulus stimulus;
  bit          beat_taken = 1'b0;
  int          gap_count  = 0;

  // Inputs change at the falling edge, so the design and its netlist both
  // sample them a half period later without a race.
  always @(negedge clk_core) begin
    if (beat_taken) begin
      beat_taken = 1'b0;
      void'(stimulus.beats.pop_front());
      frag_valid = 1'b0;
      gap_count  = 0;
    end

    if (!frag_valid) begin
      if (stimulus.beats.size() != 0 && gap_count >= stimulus.beats[0].gap) begin
        frag_valid = 1'b1;
        frag_data  = stimulus.beats[0].data;
        frag_mask  = stimulus.beats[0].mask;
        frag_last  = stimulus.beats[0].last;
      end
      else begin
        if (stimulus.beats.size() != 0) begin
          gap_count++;
        end
        for (int i = 0; i < 8; i++) begin
          frag_data[32*i +: 32] = $urandom;
        end
        frag_mask = 4'($urandom);
        frag_last = 1'($urandom);
      end
    end
  end

  // ==========================================================================
  // Pixel ready pattern
  // ==========================================================================

  localparam int PIX_HIGH   = 0;
  localparam int PIX_RANDOM = 1;
  localparam int PIX_SPARSE = 2;
  localparam int PIX_LOW    = 3;
  localparam int PIX_BURST  = 4;
  localparam int PIX_KEEP   = 5;

  int pix_mode  = PIX_HIGH;
  int pix_burst = 0;
  int pix_keep  = 0;

  // Bursts hold pix_ready low long enough to fill every output FIFO
  always @(negedge clk_core) begin
    case (pix_mode)
      PIX_RANDOM: pix_ready = ($urandom_range(3) != 0);
      PIX_SPARSE: pix_ready = ($urandom_range(3) == 0);
      PIX_LOW:    pix_ready = 1'b0;
      PIX_KEEP:   pix_ready = (model.outstanding() > pix_keep);
      PIX_BURST: begin
        if (pix_burst == 0) begin
          pix_ready = !pix_ready;
          pix_burst = pix_ready ? $urandom_range(30, 5) : $urandom_range(60, 20);
        end
        pix_burst--;
      end
      default:    pix_ready = 1'b1;
    endcase
  end

  // ==========================================================================
  // Core port monitor
  // ==========================================================================

  always @(negedge rst_core_n) begin
    core_reset_time = $realtime;
  end

  always @(posedge clk_core) begin
    string message;
    core_cycle++;
    core_reset_edges   = rst_core_n ? 0 : core_reset_edges + 1;
    core_release_edges = rst_core_n ? core_release_edges + 1 : 0;

    // Fragment port
    if (checks_armed && frag_valid && frag_ready) begin
      if (!rst_core_n) begin
        fail($sformatf("beat accepted while rst_core_n is low (low since %0.3f ns)", core_reset_time));
      end
      else begin
        beat_taken = 1'b1;
        beats_accepted++;
        model.accept_beat(frag_data, frag_mask, frag_last, config_value, config_other);
        if (frag_last) begin
          last_count++;
          last_cycle   = core_cycle;
          last_time    = $realtime;
          stall_window = 1'b0;
        end
      end
    end
    if (stall_window && frag_valid && !frag_ready) begin
      stall_cycles++;
    end

    // Ready stays low in reset and through the 32-cycle head clear after it
    if (checks_armed && frag_ready && !rst_core_n) begin
      fail($sformatf("frag_ready high while rst_core_n is low (low since %0.3f ns)", core_reset_time));
    end
    else if (checks_armed && frag_ready && core_release_edges <= 32) begin
      fail($sformatf("frag_ready high %0d cycles after rst_core_n rose", core_release_edges));
    end

    // Pixel port, with three edges for the reset to reach the output register
    if (checks_armed && pix_valid && core_reset_edges > 3) begin
      fail("pix_valid high during core reset");
    end
    if (checks_armed && pix_valid && pix_ready && rst_core_n) begin
      if (!model.check_pixel(pix_data, message)) begin
        fail(message);
      end
      pixels_seen++;
      pixel_cycle = core_cycle;
      pixel_time  = $realtime;
    end
  end

  // ==========================================================================
  // Register port monitor
  // ==========================================================================

  // Each domain learns of the other one's reset through a two-flop
  // synchronizer and a register, so reg_ack is only required low four clk_reg
  // edges into a core reset and two edges into a register reset.
  always @(posedge clk_reg) begin
    if (checks_armed) begin
      if (reg_ack && reg_reset_edges >= 2) begin
        fail("reg_ack high during register reset");
      end
      if (reg_ack && core_reset_reg_view >= 4) begin
        fail("reg_ack high during core reset");
      end
      if (reg_ack && !previous_ack && !previous_req) begin
        fail("reg_ack rose with no request");
      end
      if (reg_rdata !== previous_rdata && !(reg_ack && !previous_ack) &&
          !(reg_reset_edges >= 1 && reg_rdata == '0)) begin
        fail($sformatf("reg_rdata changed from %h to %h without reg_ack rising",
                       previous_rdata, reg_rdata));
      end
    end
    reg_reset_edges     = rst_reg_n ? 0 : reg_reset_edges + 1;
    core_reset_reg_view = rst_core_n ? 0 : core_reset_reg_view + 1;
    previous_ack        = reg_ack;
    previous_req        = reg_req;
    previous_rdata      = reg_rdata;
  end

  // ==========================================================================
  // Register host
  // ==========================================================================

  localparam int REG_LIMIT = 160;

  task automatic reg_raise(bit write, logic [7:0] address, logic [31:0] data);
    @(negedge clk_reg);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
  endtask

  task automatic reg_lower();
    @(negedge clk_reg);
    reg_req   = 1'b0;
    reg_write = 1'($urandom);
    reg_addr  = 8'($urandom);
    reg_wdata = $urandom;
  endtask

  task automatic reg_wait_ack(bit level, int limit, string what);
    int count;
    count = 0;
    while (reg_ack !== level) begin
      @(negedge clk_reg);
      count++;
      if (count > limit) begin
        fail($sformatf("reg_ack did not go %0d within %0d clk_reg cycles (%s)", level, limit, what));
        finish_run();
      end
    end
  endtask

  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
  } reg_request_t;

  reg_request_t reg_requests [$];
  logic [31:0]  reg_result = '0;
  int           reg_issued = 0;
  int           reg_served = 0;

  // One process makes every ordinary access, so the handshake is compiled
  // once instead of being expanded at each call.
  initial begin
    forever begin
      reg_request_t request;
      string        what;
      wait (reg_requests.size() != 0);
      request = reg_requests[0];
      what    = $sformatf("%s of address %h", request.write ? "write" : "read", request.address);
      reg_raise(request.write, request.address, request.data);
      reg_wait_ack(1'b1, REG_LIMIT, what);
      reg_result = reg_rdata;
      reg_lower();
      reg_wait_ack(1'b0, REG_LIMIT, what);
      void'(reg_requests.pop_front());
      reg_served++;
    end
  end

  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data);
    reg_request_t request;
    int           ticket;
    request.write   = write;
    request.address = address;
    request.data    = data;
    reg_requests.push_back(request);
    reg_issued++;
    ticket = reg_issued;
    wait (reg_served >= ticket);
    read_data = reg_result;
  endtask

  task automatic reg_store(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
    if (address == REG_CONFIG) begin
      config_value = data[0];
    end
  endtask

  task automatic reg_load(logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_check(logic [7:0] address, logic [31:0] wanted);
    logic [31:0] data;
    reg_load(address, data);
    expect_equal(data, wanted, $sformatf("register %h", address));
  endtask

  task automatic reg_check_bits(logic [7:0] address, logic [31:0] mask, logic [31:0] wanted, string what);
    logic [31:0] data;
    reg_load(address, data);
    if ((data & mask) !== wanted) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, wanted, mask));
    end
  endtask

  // A resolve command that is expected to be accepted closes the pass in the
  // model before the request is raised, ahead of any pixel it produces.
  task automatic reg_command(logic [31:0] command, bit accepted);
    if (accepted && command == COMMAND_RESOLVE) begin
      model.resolve_command(config_value);
    end
    reg_store(REG_COMMAND, command);
    reg_check_bits(REG_STATUS, 32'(1) << STATUS_ERROR, accepted ? '0 : 32'(1) << STATUS_ERROR,
                   $sformatf("command_error after command %h", command));
    if (!accepted) begin
      reg_store(REG_STATUS, 32'(1) << STATUS_ERROR);
      reg_check_bits(REG_STATUS, 32'(1) << STATUS_ERROR, '0, "command_error after clearing");
    end
  endtask

  // ==========================================================================
  // Waits
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_ready(int limit);
    int count;
    count = 0;
    do begin
      @(posedge clk_core);
      count++;
      if (count > limit) begin
        fail($sformatf("frag_ready did not rise within %0d cycles", limit));
        finish_run();
      end
    end while (frag_ready !== 1'b1);
  endtask

  task automatic wait_lasts(int count, int limit);
    int cycles;
    cycles = 0;
    while (last_count < count) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("frag_last %0d not accepted within %0d cycles", count, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_accepted(int count, int limit);
    int cycles;
    cycles = 0;
    while (beats_accepted < count) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("beat %0d not accepted within %0d cycles", count, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_pixels(int count, int limit);
    int cycles;
    cycles = 0;
    while (pixels_seen < count) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("pixel %0d not returned within %0d cycles", count, limit));
        finish_run();
      end
    end
  endtask

  // Every queued beat taken and every expected pixel returned, then quiet
  task automatic wait_drained(int limit);
    int cycles;
    cycles = 0;
    while (stimulus.beats.size() != 0 || model.outstanding() != 0) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("not drained within %0d cycles: %0d beats queued, %0d pixels outstanding",
                       limit, stimulus.beats.size(), model.outstanding()));
        finish_run();
      end
    end
    repeat (24) begin
      @(posedge clk_core);
      if (pix_valid) begin
        fail("pix_valid high after every pixel was returned");
      end
    end
    if (!model.holding() && frag_ready !== 1'b1) begin
      fail("frag_ready low while the unit is idle");
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  localparam real RESET_MIN_NS = 16.0;

  // Reset edges keep 20 ps clear of every clock edge, so no monitor meets a
  // reset edge and a clock edge in the same time step. The release of a
  // pulse of the given length is kept clear as well.
  task automatic assert_resets(bit core, bit registers, real length_ns = 0.0);
    do begin
      #0.013;
    end while (near_clock_edge($realtime) || (length_ns > 0.0 && near_clock_edge($realtime + length_ns)));
    if (core) begin
      rst_core_n   = 1'b0;
      model.clear();
      config_value = 1'b0;
    end
    if (registers) begin
      rst_reg_n = 1'b0;
    end
  endtask

  task automatic release_resets(bit core, bit registers);
    while (near_clock_edge($realtime)) begin
      #0.013;
    end
    if (core) begin
      rst_core_n = 1'b1;
    end
    if (registers) begin
      rst_reg_n = 1'b1;
    end
  endtask

  task automatic pulse_reset(bit core, bit registers, real length_ns, bit offer = 1'b0);
    assert_resets(core, registers, length_ns);
    if (offer) begin
      stimulus.queue_random_beat();
    end
    #(length_ns);
    release_resets(core, registers);
  endtask

  task automatic fill_memories();
    oit_memory_fault_pkg::fill_seed = $urandom;
    oit_memory_fault_pkg::fill_generation++;
  endtask

  // Both resets from the start, memories filled with noise
  task automatic start_unit(bit offer = 1'b0);
    #0.1;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    fill_memories();
    #(30.0 + real'($urandom_range(900)) / 100.0);
    if (offer) begin
      stimulus.queue_random_beat();
    end
    rst_core_n   = 1'b1;
    rst_reg_n    = 1'b1;
    checks_armed = 1'b1;
    wait_ready(400);
  endtask

  // ==========================================================================
  // Counters against the model
  // ==========================================================================

  task automatic check_counters();
    for (int lane = 0; lane < LANES; lane++) begin
      reg_check(REG_MERGE_COUNT + 8'(lane), 32'(model.merge_count[lane]));
    end
    reg_check(REG_HOLD_COUNT, 32'(model.hold_count));
  endtask

  // ==========================================================================
  // Test: power virus
  // ==========================================================================

  task automatic test_virus();
    fragment_t fragments [$];
    int        resolve_cycles;

    start_unit();

    stimulus.make_quad_layers(fragments, 8);
    stall_window = 1'b1;
    stimulus.queue_fragments(fragments, PACK_FULL, 1'b1);
    wait_lasts(1, 1200);
    wait_drained(1200);

    resolve_cycles = int'(pixel_cycle - last_cycle);
    $display("FIGURE resolve_cycles %0d", resolve_cycles);
    $display("FIGURE append_stall_cycles %0d", stall_cycles);
    $display("FIGURE resolve_start_ns %0d", $rtoi(last_time));
    $display("FIGURE resolve_end_ns %0d", $rtoi($ceil(pixel_time)));
    if (resolve_cycles > 300) begin
      fail($sformatf("resolve took %0d cycles, limit 300", resolve_cycles));
    end
    if (stall_cycles != 0) begin
      fail($sformatf("%0d append stall cycles at one quad per cycle", stall_cycles));
    end
    expect_equal(32'(pixels_seen), 32'd256, "pixels returned");
    check_counters();
  endtask

  // ==========================================================================
  // Test: random traffic
  // ==========================================================================

  task automatic test_random();
    fragment_t fragments [$];
    logic [31:0] data;

    start_unit();
    pix_mode = PIX_RANDOM;

    // Empty, single and mixed tiles back to back
    stimulus.make_tile(fragments, SHAPE_EMPTY, 0, 0);
    stimulus.queue_fragments(fragments, PACK_RANDOM, 1'b1);
    stimulus.make_tile(fragments, SHAPE_ONE, 0, 20);
    stimulus.queue_fragments(fragments, PACK_RANDOM, 1'b1);
    stimulus.make_tile(fragments, SHAPE_MIXED, 16, 20);
    stimulus.queue_fragments(fragments, PACK_RANDOM, 1'b1);

    // Reverse depth for one heavy tile, set while the previous pass runs
    wait_lasts(3, 4000);
    wait_cycles(16);
    reg_store(REG_CONFIG, 32'h1);
    stimulus.make_tile(fragments, SHAPE_HEAVY, 0, 20);
    stimulus.queue_fragments(fragments, PACK_RANDOM, 1'b1);
    wait_lasts(4, 4000);
    wait_cycles(16);
    reg_store(REG_CONFIG, 32'h0);

    // Long pix_ready low during a resolve, then a full tile right behind it
    stimulus.make_tile(fragments, SHAPE_MIXED, 0, 20);
    stimulus.queue_fragments(fragments, PACK_RANDOM, 1'b1);
    stimulus.make_quad_layers(fragments, 3);
    stimulus.queue_fragments(fragments, PACK_FULL, 1'b1);
    stimulus.make_tile(fragments, SHAPE_HEAVY, 4, 50);
    stimulus.queue_fragments(fragments, PACK_RANDOM, 1'b1);
    wait_lasts(5, 4000);
    pix_mode = PIX_LOW;
    wait_cycles(600);
    pix_mode = PIX_SPARSE;
    wait_cycles(200);
    pix_mode = PIX_RANDOM;
    wait_drained(8000);

    // Every merge case in every lane, with bursts of back pressure
    pix_mode = PIX_BURST;
    stimulus.make_merge_storm(fragments);
    stimulus.queue_fragments(fragments, PACK_RANDOM, 1'b1);
    wait_drained(8000);
    pix_mode = PIX_RANDOM;

    // Counters, then clear by writes
    expect_equal(32'(model.hold_count), 32'd0, "model hold count");
    check_counters();
    reg_store(REG_MERGE_COUNT + 8'd2, $urandom);
    model.clear_merge_count(2);
    reg_store(REG_MERGE_COUNT + 8'd7, 32'h0);
    model.clear_merge_count(7);
    check_counters();
    reg_load(REG_STATUS, data);
    expect_equal(data, 32'h1, "STATUS when idle");
  endtask

  // ==========================================================================
  // Test: full bank
  // ==========================================================================

  task automatic watch_hold(int cycles);
    int accepted;
    accepted = beats_accepted;
    repeat (cycles) begin
      @(posedge clk_core);
      if (frag_ready) begin
        fail("frag_ready high while a beat is held by a full bank");
      end
    end
    expect_equal(32'(beats_accepted), 32'(accepted), "beats accepted during a hold");
  endtask

  task automatic wait_hold(int limit);
    int cycles;
    cycles = 0;
    while (!model.holding()) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("no beat held by a full bank within %0d cycles", limit));
        finish_run();
      end
    end
    wait_cycles(4);
  endtask

  // An aligned quad at the given quad position, one fragment in each of its
  // four lanes
  function automatic void queue_quad(int quad_x, int quad_y, bit last);
    fragment_t group [$];
    for (int i = 0; i < 4; i++) begin
      group.push_back(make_fragment(pixel_at(2 * quad_x + i % 2, 2 * quad_y + i / 2),
                                    24'($urandom), premultiplied_color()));
    end
    stimulus.queue_beat(group, 4'hF, last, 0);
  endfunction

  task automatic test_full_bank();
    fragment_t fragments [$];
    fragment_t group     [$];

    start_unit();
    pix_mode = PIX_RANDOM;

    // Lane 0 full, then a beat held by its fragment 1 alone
    fragments.delete();
    while (fragments.size() < 40) begin
      logic [7:0] pixel;
      pixel = 8'($urandom);
      if (lane_of(pixel) != 0) begin
        fragments.push_back(make_fragment(pixel, 24'($urandom), premultiplied_color()));
      end
    end
    stimulus.queue_fragments(fragments, PACK_FULL, 1'b0);
    stimulus.queue_lane_fill(0);
    group.delete();
    group.push_back(make_fragment(index_of(2, 7),  24'($urandom), premultiplied_color()));
    group.push_back(make_fragment(index_of(0, 5),  24'($urandom), premultiplied_color()));
    group.push_back(make_fragment(index_of(6, 9),  24'($urandom), premultiplied_color()));
    group.push_back(make_fragment(index_of(5, 30), 24'($urandom), premultiplied_color()));
    stimulus.queue_beat(group, 4'hF, 1'b0, 0);
    queue_quad(1, 1, 1'b0);

    wait_hold(2000);
    watch_hold(60);
    reg_check_bits(REG_STATUS, 32'(1) << STATUS_HOLD | 32'(1) << STATUS_PASS,
                   32'(1) << STATUS_HOLD, "STATUS during a full-bank hold");
    reg_check(REG_HOLD_COUNT, 32'd1);
    watch_hold(10);

    // Resolve command releases the hold, the rest starts the next tile
    reg_command(COMMAND_RESOLVE, 1'b1);
    stimulus.make_tile(fragments, SHAPE_MIXED, 0, 0);
    fragments = fragments[0:199];
    stimulus.queue_fragments(fragments, PACK_RANDOM, 1'b1);
    wait_drained(3000);
    check_counters();
    reg_store(REG_HOLD_COUNT, 32'h0);
    model.clear_hold_count();

    // Lane 5 full, then a beat held by its fragment 2 alone
    stimulus.queue_lane_fill(5);
    group.delete();
    group.push_back(make_fragment(index_of(5, 11), 24'($urandom), premultiplied_color()));
    stimulus.queue_beat(group, 4'b0100, 1'b0, 0);
    wait_hold(2000);
    watch_hold(20);
    reg_command(COMMAND_RESOLVE, 1'b1);
    queue_quad(6, 6, 1'b1);
    wait_drained(3000);

    // Lane 7 full, then a beat held by its fragment 0 alone
    stimulus.queue_lane_fill(7);
    group.delete();
    group.push_back(make_fragment(index_of(7, 20), 24'($urandom), premultiplied_color()));
    group.push_back(make_fragment(index_of(1, 20), 24'($urandom), premultiplied_color()));
    stimulus.queue_beat(group, 4'b0011, 1'b0, 0);
    wait_hold(2000);
    watch_hold(20);
    reg_command(COMMAND_RESOLVE, 1'b1);
    queue_quad(7, 7, 1'b1);
    wait_drained(3000);

    // Every bank full, then a quad held in all four of its lanes
    stimulus.make_quad_layers(fragments, 8);
    stimulus.queue_fragments(fragments, PACK_FULL, 1'b0);
    queue_quad(2, 5, 1'b0);
    queue_quad(0, 0, 1'b0);
    wait_hold(2000);
    watch_hold(20);
    reg_check(REG_HOLD_COUNT, 32'(model.hold_count));
    reg_command(COMMAND_RESOLVE, 1'b1);
    queue_quad(3, 3, 1'b1);
    wait_drained(3000);

    // The same for the other four lanes, the held quad carrying frag_last
    stimulus.make_quad_layers(fragments, 8);
    stimulus.queue_fragments(fragments, PACK_FULL, 1'b0);
    queue_quad(5, 2, 1'b1);
    stimulus.make_tile(fragments, SHAPE_ONE, 0, 0);
    stimulus.queue_fragments(fragments, PACK_RANDOM, 1'b1);
    wait_hold(2000);
    watch_hold(20);
    reg_check_bits(REG_STATUS, 32'(1) << STATUS_HOLD, 32'(1) << STATUS_HOLD, "STATUS during a held frag_last");
    reg_check(REG_HOLD_COUNT, 32'(model.hold_count));
    reg_command(COMMAND_RESOLVE, 1'b1);
    wait_drained(4000);
    check_counters();

    // One pixel with a chain as long as the bank, then a beat held by its
    // fragment 3 alone, carrying frag_last
    stimulus.queue_lane_fill(3, 17);
    group.delete();
    group.push_back(make_fragment(index_of(3, 17), 24'($urandom), premultiplied_color()));
    stimulus.queue_beat(group, 4'b1000, 1'b1, 0);
    wait_hold(2000);
    watch_hold(20);
    reg_command(COMMAND_RESOLVE, 1'b1);
    wait_drained(3000);
    check_counters();

    // Chains of 256 in every lane in each merge order, enough passes to
    // carry the merge counts past 4096
    pix_mode = PIX_HIGH;
    for (int pass = 0; pass < 17; pass++) begin
      stimulus.queue_long_chains(pass % LANE_PIXELS, pass % 3, (pass % 2 == 0) ? 100 : -25, 1'b1);
    end
    wait_drained(20000);
    check_counters();

    // Eight per pixel, pixel after pixel in raster order
    fragments.delete();
    for (int pixel = 0; pixel < 256; pixel++) begin
      for (int layer = 0; layer < 8; layer++) begin
        fragments.push_back(make_fragment(8'(pixel), 24'($urandom), premultiplied_color()));
      end
    end
    stimulus.queue_fragments(fragments, PACK_FULL, 1'b1);
    wait_drained(6000);
    check_counters();
  endtask

  // ==========================================================================
  // Test: registers
  // ==========================================================================

  task automatic test_registers();
    fragment_t   fragments [$];
    logic [31:0] value;
    logic [7:0]  address;
    int          accepted;

    start_unit();

    // Every register at several clock phases
    for (int phase = 0; phase < 6; phase++) begin
      reg_phase_shift_ns = 0.05 + 0.15 * phase + real'($urandom_range(100)) / 1000.0;
      wait_cycles(8);
      reg_check(REG_ID, ID_VALUE);
      value = $urandom;
      reg_store(REG_CONFIG, value);
      reg_check(REG_CONFIG, {31'h0, value[0]});
      reg_store(REG_CONFIG, ~value);
      reg_check(REG_CONFIG, {31'h0, ~value[0]});
      reg_check(REG_STATUS, 32'h1);
      reg_check(REG_COMMAND, 32'h0);
      reg_check(REG_BIST_RESULT, 32'h0);
      reg_check(REG_HOLD_COUNT, 32'h0);
      reg_check(REG_MERGE_COUNT + 8'(phase), 32'h0);
      reg_check(REG_MERGE_COUNT + 8'(phase + 2), 32'h0);

      // Read-only registers ignore writes
      reg_store(REG_ID, $urandom);
      reg_check(REG_ID, ID_VALUE);
      reg_store(REG_BIST_RESULT, 32'hFFFF_FFFF);
      reg_check(REG_BIST_RESULT, 32'h0);

      // Unknown addresses, including aliases of real ones
      do begin
        address = 8'($urandom);
      end while (register_known(address));
      reg_store(address, 32'hFFFF_FFFF);
      reg_check(address, 32'h0);
      address = REG_CONFIG | (8'h80 >> (phase % 4));
      reg_store(address, 32'hFFFF_FFFF);
      reg_check(address, 32'h0);
      reg_check(8'h06, 32'h0);
      reg_check(8'h07, 32'h0);
      reg_check(8'h10 + 8'(phase), 32'h0);
      reg_check(REG_CONFIG, {31'h0, ~value[0]});
    end
    reg_store(REG_CONFIG, 32'h0);

    // An empty command does nothing
    reg_store(REG_COMMAND, 32'h0);
    reg_check(REG_STATUS, 32'h1);

    // Both command bits at once, then clearing command_error
    reg_store(REG_COMMAND, COMMAND_RESOLVE | COMMAND_BIST);
    reg_check(REG_STATUS, 32'h101);
    reg_store(REG_STATUS, 32'hFFFF_FEFF);
    reg_check(REG_STATUS, 32'h101);
    reg_store(REG_STATUS, 32'h100);
    reg_check(REG_STATUS, 32'h001);
    wait_cycles(40);
    expect_equal(32'(model.outstanding()), 32'd0, "pixels outstanding after a refused command");

    // Resolve refused while beats stream in
    stimulus.make_quad_layers(fragments, 3);
    fragments = fragments[0:479];
    accepted = beats_accepted;
    stimulus.queue_fragments(fragments, PACK_FULL, 1'b0);
    wait_accepted(accepted + 8, 200);
    reg_store(REG_COMMAND, COMMAND_RESOLVE);
    if (stimulus.beats.size() < 10) begin
      fail("beat stream ended before the refused resolve was acknowledged");
    end
    reg_check_bits(REG_STATUS, 32'(1) << STATUS_ERROR, 32'(1) << STATUS_ERROR, "resolve during append");
    reg_store(REG_STATUS, 32'(1) << STATUS_ERROR);
    wait_drained(1000);

    // BIST refused with stored fragments
    reg_command(COMMAND_BIST, 1'b0);

    // Resolve of the stored fragments, commands refused during the pass
    pix_mode = PIX_LOW;
    reg_command(COMMAND_RESOLVE, 1'b1);
    wait_cycles(40);
    reg_check_bits(REG_STATUS, 32'h3F, 32'(1) << STATUS_PASS | 32'(1) << STATUS_BUSY, "STATUS during a pass");
    reg_command(COMMAND_RESOLVE, 1'b0);
    reg_command(COMMAND_BIST, 1'b0);
    reg_command(COMMAND_RESOLVE | COMMAND_BIST, 1'b0);
    pix_mode = PIX_RANDOM;
    wait_drained(2000);
    reg_check(REG_STATUS, 32'h1);

    // Resolve of an empty unit returns every pixel empty
    reg_command(COMMAND_RESOLVE, 1'b1);
    wait_drained(2000);
    reg_check(REG_STATUS, 32'h1);
    check_counters();
  endtask

  // ==========================================================================
  // Test: BIST
  // ==========================================================================

  task automatic run_bist(logic [31:0] wanted);
    logic [31:0] data;
    int          polls;
    reg_command(COMMAND_BIST, 1'b1);
    reg_load(REG_BIST_RESULT, data);
    if (data[BIST_DONE]) begin
      fail("BIST_RESULT done still set after BIST start");
    end
    polls = 0;
    do begin
      wait_cycles(150);
      reg_load(REG_BIST_RESULT, data);
      polls++;
      if (polls > 40) begin
        fail("BIST did not finish");
        finish_run();
      end
    end while (!data[BIST_DONE]);
    expect_equal(data, wanted, "BIST_RESULT");
  endtask

  // March C- gives every node bank 10 accesses a word and every head table 5
  // reads and 5 writes a word, one access a cycle. The head clear adds one
  // write a head word.
  localparam int MARCH_NODE_ACCESSES = LANES * 10 * BANK_WORDS;
  localparam int MARCH_HEAD_READS    = LANES * 5 * LANE_PIXELS;
  localparam int MARCH_HEAD_WRITES   = LANES * 6 * LANE_PIXELS;

  task automatic check_march_accesses(int node_accesses, int head_reads, int head_writes, int head_both);
    expect_equal(32'(oit_memory_fault_pkg::node_accesses - node_accesses), 32'(MARCH_NODE_ACCESSES),
                 "node bank accesses of a BIST run");
    expect_equal(32'(oit_memory_fault_pkg::head_reads - head_reads), 32'(MARCH_HEAD_READS),
                 "head table reads of a BIST run and head clear");
    expect_equal(32'(oit_memory_fault_pkg::head_writes - head_writes), 32'(MARCH_HEAD_WRITES),
                 "head table writes of a BIST run and head clear");
    expect_equal(32'(oit_memory_fault_pkg::head_both - head_both), 32'd0,
                 "head table cycles with both ports enabled in a BIST run");
  endtask

  task automatic test_bist();
    fragment_t   fragments [$];
    logic [31:0] data;
    int          accepted;
    int          node_accesses;
    int          head_reads;
    int          head_writes;
    int          head_both;

    start_unit();

    // Beat offered while BIST runs waits for it and the head clear
    reg_command(COMMAND_BIST, 1'b1);
    stimulus.make_quad_layers(fragments, 2);
    stimulus.queue_fragments(fragments, PACK_FULL, 1'b1);
    accepted = beats_accepted;
    for (int poll = 0; poll < 4; poll++) begin
      reg_check_bits(REG_STATUS, 32'h0F, 32'(1) << STATUS_BIST, "STATUS while BIST runs");
      expect_equal(32'(beats_accepted), 32'(accepted), "beats accepted while BIST runs");
      wait_cycles(100);
    end
    do begin
      wait_cycles(150);
      reg_load(REG_BIST_RESULT, data);
    end while (!data[BIST_DONE] && core_cycle < 20000);
    expect_equal(data, 32'(1) << BIST_DONE, "BIST_RESULT");
    wait_drained(2000);

    // Second run starts from noise in every macro, ends clean and makes
    // exactly the accesses of the march and the head clear
    fill_memories();
    node_accesses = oit_memory_fault_pkg::node_accesses;
    head_reads    = oit_memory_fault_pkg::head_reads;
    head_writes   = oit_memory_fault_pkg::head_writes;
    head_both     = oit_memory_fault_pkg::head_both;
    run_bist(32'(1) << BIST_DONE);
    wait_ready(400);
    check_march_accesses(node_accesses, head_reads, head_writes, head_both);

    // Third run is cut by a core reset
    reg_command(COMMAND_BIST, 1'b1);
    wait_cycles(700);
    #(real'($urandom_range(900)) / 1000.0);
    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
    wait_ready(400);
    reg_check(REG_BIST_RESULT, 32'h0);
    reg_check(REG_STATUS, 32'h1);
    stimulus.make_tile(fragments, SHAPE_MIXED, 0, 0);
    stimulus.queue_fragments(fragments, PACK_RANDOM, 1'b1);
    wait_drained(3000);
    check_counters();
  endtask

  task automatic inject_fault(string macro, int lane, int word, int bit_index, bit value);
    oit_memory_fault_pkg::fault_enable = 1'b1;
    oit_memory_fault_pkg::fault_macro  = macro;
    oit_memory_fault_pkg::fault_lane   = lane;
    oit_memory_fault_pkg::fault_word   = word;
    oit_memory_fault_pkg::fault_bit    = bit_index;
    oit_memory_fault_pkg::fault_value  = value;
    oit_memory_fault_pkg::fault_generation++;
  endtask

  task automatic run_fault_cases();
    fragment_t fragments [$];

    // One macro each, faults on the last word of the march
    inject_fault("node_bank", 3, 255, 17, 1'b1);
    run_bist(32'(1) << BIST_DONE | 32'(1) << 3);
    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
    wait_ready(400);
    reg_check(REG_BIST_RESULT, 32'h0);
    inject_fault("head_table", 6, 31, 12, 1'b0);
    run_bist(32'(1) << BIST_DONE | 32'(1) << (8 + 6));

    // Every lane at once, faults on the first word, so each fail bit is seen
    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
    wait_ready(400);
    inject_fault("node_bank", -1, 0, 63, 1'b0);
    run_bist(32'(1) << BIST_DONE | 32'h0000_00FF);
    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
    wait_ready(400);
    inject_fault("head_table", -1, 0, 40, 1'b1);
    run_bist(32'(1) << BIST_DONE | 32'h0000_FF00);

    oit_memory_fault_pkg::fault_enable = 1'b0;
    oit_memory_fault_pkg::fault_generation++;
    stimulus.make_tile(fragments, SHAPE_ONE, 0, 0);
    stimulus.queue_fragments(fragments, PACK_FULL, 1'b1);
    wait_drained(2000);
  endtask

  task automatic test_bist_fault();
    start_unit();
    run_fault_cases();
  endtask

  // ==========================================================================
  // Test: BIST status
  // ==========================================================================

  function automatic void remove_fault();
    oit_memory_fault_pkg::fault_enable = 1'b0;
    oit_memory_fault_pkg::fault_generation++;
  endfunction

  // Reads of STATUS and BIST_RESULT alternate through one run. Fail bits are
  // only set during a run, so a STATUS read after a BIST_RESULT read with a
  // failure must show bist_fail, and one before a BIST_RESULT read with none
  // must not.
  task automatic watch_bist(logic [31:0] failures, output int low_reads, output int high_reads);
    logic [31:0] status;
    logic [31:0] result;
    bit          found;
    int          polls;

    reg_command(COMMAND_BIST, 1'b1);
    found      = 1'b0;
    low_reads  = 0;
    high_reads = 0;
    polls      = 0;
    do begin
      reg_load(REG_STATUS, status);
      reg_load(REG_BIST_RESULT, result);
      if (found && !status[STATUS_FAIL]) begin
        fail($sformatf("STATUS %h without bist_fail after BIST_RESULT showed a failure", status));
      end
      if (!bist_fail_of(result) && status[STATUS_FAIL]) begin
        fail($sformatf("STATUS %h with bist_fail before BIST_RESULT %h", status, result));
      end
      if ((result & BIST_FAILURES & ~failures) != '0) begin
        fail($sformatf("BIST_RESULT %h during a run, failures expected %h", result, failures));
      end
      low_reads  += int'(!status[STATUS_FAIL]);
      high_reads += int'(status[STATUS_FAIL] && !result[BIST_DONE]);
      found      |= bist_fail_of(result);
      polls++;
      if (polls > 100) begin
        fail("BIST did not finish");
        finish_run();
      end
    end while (!result[BIST_DONE]);
    expect_equal(result, 32'(1) << BIST_DONE | failures, "BIST_RESULT");
  endtask

  task automatic test_bist_status();
    logic [31:0] idle;
    logic [31:0] failed;
    int          low_reads;
    int          high_reads;

    idle   = 32'(1) << STATUS_APPEND;
    failed = idle | 32'(1) << STATUS_FAIL;

    start_unit();
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_STATUS, idle);

    // Node bank stuck bit on the last word, found a third into the march
    inject_fault("node_bank", 3, 255, 17, 1'b1);
    watch_bist(32'(1) << (BIST_NODE_FAIL + 3), low_reads, high_reads);
    if (low_reads == 0 || high_reads == 0) begin
      fail($sformatf("bist_fail not seen low and then high during the run (%0d low, %0d high reads)",
                     low_reads, high_reads));
    end
    wait_ready(400);
    reg_check(REG_STATUS, failed);

    // Writes to STATUS and a register reset leave it set
    reg_store(REG_STATUS, 32'(1) << STATUS_FAIL);
    reg_check(REG_STATUS, failed);
    reg_store(REG_STATUS, 32'hFFFF_FFFF);
    reg_check(REG_STATUS, failed);
    reg_store(REG_STATUS, 32'h0);
    reg_check(REG_STATUS, failed);
    pulse_reset(1'b0, 1'b1, RESET_MIN_NS);
    reg_check(REG_STATUS, failed);

    // Clean run clears it from its start
    remove_fault();
    watch_bist('0, low_reads, high_reads);
    expect_equal(32'(high_reads), 32'd0, "STATUS reads with bist_fail during a clean run");
    wait_ready(400);
    reg_check(REG_STATUS, idle);

    // Head table alone, then a core reset
    inject_fault("head_table", 5, 31, 7, 1'b0);
    watch_bist(32'(1) << (BIST_HEAD_FAIL + 5), low_reads, high_reads);
    wait_ready(400);
    reg_check(REG_STATUS, failed);
    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
    wait_ready(400);
    reg_check(REG_STATUS, idle);
    reg_check(REG_BIST_RESULT, 32'h0);
    remove_fault();

    // The bench list holds at most twelve runs, so this run also makes the
    // fault cases of the bist_fault run, which stays for the netlist runs.
    run_fault_cases();
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  localparam int KIND_CORE = 0;
  localparam int KIND_REG  = 1;
  localparam int KIND_BOTH = 2;

  localparam int PHASE_BEFORE_ACK   = 0;
  localparam int PHASE_ACK_HIGH     = 1;
  localparam int PHASE_AFTER_REQ    = 2;
  localparam int PHASE_DURING_RESET = 3;
  localparam int PHASE_AFTER_RESET  = 4;

  task automatic random_delay(real limit_ns);
    #(real'($urandom_range(1000)) * limit_ns / 1000.0);
  endtask

  // One register transfer with a reset of the given kind in the given phase.
  // CONFIG holds 1 before, so a read tells a core reset from none.
  task automatic reset_in_transfer(int kind, int phase, bit write);
    bit          core;
    bit          registers;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] wanted_data;
    bit          wanted_config;
    string       what;

    core      = (kind != KIND_REG);
    registers = (kind != KIND_CORE);
    what      = $sformatf("reset kind %0d phase %0d %s", kind, phase, write ? "write" : "read");
    reg_store(REG_CONFIG, 32'h1);
    value = $urandom;

    case (phase)
      PHASE_BEFORE_ACK: begin
        reg_raise(write, REG_CONFIG, value);
        repeat ($urandom_range(1)) @(negedge clk_reg);
        if (reg_ack) begin
          fail({what, ": reg_ack already high"});
        end
        random_delay(3.9);
        pulse_reset(core, registers, RESET_MIN_NS, core);
        reg_wait_ack(1'b1, REG_LIMIT, what);
        data = reg_rdata;
        reg_lower();
        reg_wait_ack(1'b0, REG_LIMIT, what);
        wanted_data   = {31'h0, !core};
        wanted_config = write ? value[0] : !core;
      end
      PHASE_ACK_HIGH: begin
        reg_raise(write, REG_CONFIG, value);
        reg_wait_ack(1'b1, REG_LIMIT, what);
        random_delay(3.9);
        pulse_reset(core, registers, RESET_MIN_NS, core);
        reg_wait_ack(1'b0, 4, {what, ": reg_ack low after the reset"});
        reg_wait_ack(1'b1, REG_LIMIT, what);
        data = reg_rdata;
        reg_lower();
        reg_wait_ack(1'b0, REG_LIMIT, what);
        wanted_data   = {31'h0, !core};
        wanted_config = write ? value[0] : !core;
      end
      PHASE_AFTER_REQ: begin
        reg_raise(write, REG_CONFIG, value);
        reg_wait_ack(1'b1, REG_LIMIT, what);
        data = reg_rdata;
        reg_lower();
        random_delay(1.0);
        pulse_reset(core, registers, RESET_MIN_NS, core);
        repeat (12) @(negedge clk_reg);
        if (reg_ack) begin
          fail({what, ": reg_ack high with no request after the reset"});
        end
        wanted_data   = 32'h1;
        wanted_config = core ? 1'b0 : (write ? value[0] : 1'b1);
      end
      PHASE_DURING_RESET: begin
        fork
          pulse_reset(core, registers, RESET_MIN_NS, core);
          begin
            #(4.0 + real'($urandom_range(800)) / 100.0);
            reg_raise(write, REG_CONFIG, value);
          end
        join
        reg_wait_ack(1'b1, REG_LIMIT, what);
        data = reg_rdata;
        reg_lower();
        reg_wait_ack(1'b0, REG_LIMIT, what);
        wanted_data   = {31'h0, !core};
        wanted_config = write ? value[0] : !core;
      end
      default: begin
        pulse_reset(core, registers, RESET_MIN_NS, core);
        reg_raise(write, REG_CONFIG, value);
        reg_wait_ack(1'b1, REG_LIMIT, what);
        data = reg_rdata;
        reg_lower();
        reg_wait_ack(1'b0, REG_LIMIT, what);
        wanted_data   = {31'h0, !core};
        wanted_config = write ? value[0] : !core;
      end
    endcase

    if (!write) begin
      expect_equal(data, wanted_data, {what, ": read data"});
    end
    reg_check(REG_CONFIG, {31'h0, wanted_config});
    config_value = wanted_config;
    if (core) begin
      wait_ready(400);
    end
  endtask

  task automatic test_resets();
    fragment_t fragments [$];
    int        accepted;
    int        seen;

    // Beat offered in the first cycle after the first reset
    start_unit(1'b1);

    // Core reset during append, memories refilled meanwhile
    stimulus.make_tile(fragments, SHAPE_MIXED, 0, 0);
    fragments = fragments[0:599];
    stimulus.queue_fragments(fragments, PACK_RANDOM, 1'b1);
    wait_accepted(beats_accepted + 60, 1000);
    random_delay(0.9);
    fill_memories();
    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
    wait_drained(4000);

    // Core reset during resolve
    pix_mode = PIX_RANDOM;
    stimulus.make_quad_layers(fragments, 4);
    stimulus.queue_fragments(fragments, PACK_FULL, 1'b1);
    seen = pixels_seen;
    wait_lasts(last_count + 1, 2000);
    wait_pixels(seen + 80, 2000);
    random_delay(0.9);
    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
    stimulus.make_tile(fragments, SHAPE_MIXED, 0, 0);
    fragments = fragments[0:299];
    stimulus.queue_fragments(fragments, PACK_RANDOM, 1'b1);
    wait_drained(4000);

    // Core reset while pix_ready holds every slot and FIFO full, so idle
    // clock gates must open for the reset
    pix_mode = PIX_LOW;
    stimulus.make_quad_layers(fragments, 6);
    stimulus.queue_fragments(fragments, PACK_FULL, 1'b1);
    wait_lasts(last_count + 1, 2000);
    wait_cycles(120);
    random_delay(0.9);
    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
    pix_mode = PIX_RANDOM;
    stimulus.make_tile(fragments, SHAPE_HEAVY, 0, 30);
    stimulus.queue_fragments(fragments, PACK_RANDOM, 1'b1);
    wait_drained(4000);

    // Register reset alone in mid traffic, CONFIG kept
    reg_store(REG_CONFIG, 32'h1);
    stimulus.make_tile(fragments, SHAPE_MIXED, 0, 0);
    fragments = fragments[0:499];
    stimulus.queue_fragments(fragments, PACK_RANDOM, 1'b1);
    wait_accepted(beats_accepted + 50, 1000);
    random_delay(3.9);
    pulse_reset(1'b0, 1'b1, RESET_MIN_NS);
    reg_check(REG_CONFIG, 32'h1);
    wait_drained(4000);
    check_counters();

    // Both resets during a resolve, beat and request right after
    stimulus.make_quad_layers(fragments, 3);
    stimulus.queue_fragments(fragments, PACK_FULL, 1'b1);
    seen = pixels_seen;
    wait_lasts(last_count + 1, 2000);
    wait_pixels(seen + 40, 2000);
    random_delay(3.9);
    pulse_reset(1'b1, 1'b1, RESET_MIN_NS, 1'b1);
    reg_check(REG_CONFIG, 32'h0);
    pix_mode = PIX_HIGH;

    // Each reset in each phase of a register transfer
    for (int kind = KIND_CORE; kind <= KIND_BOTH; kind++) begin
      for (int phase = PHASE_BEFORE_ACK; phase <= PHASE_AFTER_RESET; phase++) begin
        for (int write = 1; write >= 0; write--) begin
          reset_in_transfer(kind, phase, write[0]);
        end
      end
    end
    stimulus.queue_fragments(fragments[0:3], PACK_FULL, 1'b1);
    wait_drained(2000);

    // STATUS as the first access after a core reset shows the head clear or
    // append state and nothing else
    repeat (3) begin
      logic [31:0] status;
      random_delay(3.9);
      pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
      reg_load(REG_STATUS, status);
      if ((status & 32'h13F) != 32'(1) << STATUS_CLEAR && (status & 32'h13F) != 32'(1) << STATUS_APPEND) begin
        fail($sformatf("STATUS %h as the first read after a core reset", status));
      end
      wait_ready(400);
    end

    // Reset synchronizers bypassed in test mode
    assert_resets(1'b1, 1'b1);
    #(RESET_MIN_NS);
    test_mode = 1'b1;
    @(negedge clk_core);
    release_resets(1'b1, 1'b1);
    wait_ready(400);
    reg_check(REG_ID, ID_VALUE);
    stimulus.make_tile(fragments, SHAPE_ONE, 0, 0);
    stimulus.queue_fragments(fragments, PACK_FULL, 1'b1);
    wait_drained(2000);
    assert_resets(1'b1, 1'b1);
    #(RESET_MIN_NS);
    test_mode = 1'b0;
    pulse_reset(1'b1, 1'b1, RESET_MIN_NS);
    wait_ready(400);
    stimulus.make_tile(fragments, SHAPE_MIXED, 8, 0);
    fragments = fragments[0:199];
    stimulus.queue_fragments(fragments, PACK_RANDOM, 1'b1);
    wait_drained(2000);
  endtask

  // ==========================================================================
  // Test: ties and back-to-back appends
  // ==========================================================================

  task automatic test_ties();
    fragment_t fragments [$];

    start_unit();

    stimulus.queue_tie_tile();
    wait_drained(3000);
    reg_store(REG_CONFIG, 32'h1);
    stimulus.queue_tie_tile();
    wait_drained(3000);
    reg_store(REG_CONFIG, 32'h0);

    // Merges of every case under reverse depth
    reg_store(REG_CONFIG, 32'h1);
    stimulus.make_merge_storm(fragments);
    stimulus.queue_fragments(fragments, PACK_FULL, 1'b1);
    wait_drained(4000);
    reg_store(REG_CONFIG, 32'h0);

    // Ties with a full array in every pixel
    pix_mode = PIX_RANDOM;
    stimulus.make_tile(fragments, SHAPE_HEAVY, 2, 30);
    stimulus.queue_fragments(fragments, PACK_RANDOM, 1'b1);
    wait_drained(4000);

    // Eight per pixel in raster rows of four
    pix_mode = PIX_HIGH;
    fragments.delete();
    for (int layer = 0; layer < 8; layer++) begin
      for (int pixel = 0; pixel < 256; pixel++) begin
        fragments.push_back(make_fragment(8'(pixel), {3'(layer), 21'($urandom)}, premultiplied_color()));
      end
    end
    stimulus.queue_fragments(fragments, PACK_FULL, 1'b1);
    wait_drained(3000);
    check_counters();
  endtask

  // ==========================================================================
  // Test: merge soak
  // ==========================================================================

  localparam int MERGE_PASSES = 80;
  localparam int MERGE_GROUP  = 10;

  task automatic test_merges();
    start_unit();
    for (int group = 0; group < MERGE_PASSES / MERGE_GROUP; group++) begin
      pix_mode = (group % 2 == 0) ? PIX_HIGH : PIX_RANDOM;
      repeat (MERGE_GROUP) begin
        stimulus.queue_merge_pass();
      end
      wait_drained(1500 * MERGE_GROUP);
      check_counters();
    end
  endtask

  // ==========================================================================
  // Test: commands refused while busy
  // ==========================================================================

  localparam int HEAD_CLEAR_CYCLES = LANE_PIXELS;
  localparam int MARCH_CYCLES      = 10 * BANK_WORDS;

  logic [31:0] refusal_commands [3] = '{COMMAND_RESOLVE, COMMAND_BIST, COMMAND_RESOLVE | COMMAND_BIST};

  // This test keeps a cycle count of its own, so that its samples never race
  // the port monitor's count at the same edge.
  longint busy_cycle       = 0;
  longint request_cycle    = 0;
  longint ready_fall_cycle = 0;
  longint ready_rise_cycle = 0;
  bit     ready_level      = 1'b0;
  int     latency_low      = 0;
  int     latency_high     = 0;
  int     bist_cycles      = 0;

  always @(posedge clk_core) begin
    bit ready_now;
    busy_cycle++;
    ready_now = (frag_ready === 1'b1);
    if (ready_now && !ready_level) begin
      ready_rise_cycle = busy_cycle;
    end
    if (!ready_now && ready_level) begin
      ready_fall_cycle = busy_cycle;
    end
    ready_level = ready_now;
  end

  always @(posedge reg_req) begin
    request_cycle = busy_cycle;
  end

  // An empty COMMAND write lowers frag_ready in its evaluation cycle alone,
  // which gives the delay from reg_req to the evaluation
  task automatic measure_command_latency();
    int latency;
    latency_low  = 1000;
    latency_high = 0;
    repeat (8) begin
      wait_cycles($urandom_range(20));
      reg_store(REG_COMMAND, 32'h0);
      latency = int'(ready_fall_cycle - request_cycle);
      if (ready_fall_cycle <= request_cycle || ready_rise_cycle != ready_fall_cycle + 1) begin
        fail($sformatf("empty command: frag_ready low from cycle %0d to %0d, request at %0d",
                       ready_fall_cycle, ready_rise_cycle, request_cycle));
      end
      latency_low  = (latency < latency_low) ? latency : latency_low;
      latency_high = (latency > latency_high) ? latency : latency_high;
    end
    if (latency_high - latency_low > 1) begin
      fail($sformatf("command latency spread %0d to %0d cycles", latency_low, latency_high));
    end

    // The synchronizer's cycle of jitter may not have shown in the samples
    if (latency_high == latency_low) begin
      latency_low--;
      latency_high++;
    end
  endtask

  // Waits for this test's own monitor to see frag_ready rise after a cycle
  task automatic wait_rise(longint since, int limit);
    longint cycles;
    cycles = 0;
    while (ready_rise_cycle <= since || !ready_level) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("frag_ready did not rise within %0d cycles", limit));
        finish_run();
      end
    end
  endtask

  // Accepted BIST start, the cycle of its evaluation returned
  task automatic start_bist(output longint start);
    reg_store(REG_COMMAND, COMMAND_BIST);
    start = ready_fall_cycle;
    if (start < request_cycle + latency_low || start > request_cycle + latency_high) begin
      fail($sformatf("BIST start evaluated %0d cycles after the request", start - request_cycle));
    end
  endtask

  // frag_ready rises exactly one BIST run and head clear after the start
  task automatic finish_bist(longint start, string what);
    wait_rise(start, 2 * MARCH_CYCLES);
    expect_equal(32'(ready_rise_cycle - start), 32'(bist_cycles), {"cycles of BIST and head clear, ", what});
    reg_check(REG_BIST_RESULT, 32'(1) << BIST_DONE);
    reg_check(REG_STATUS, 32'h1);
  endtask

  task automatic access_through_reset(bit write, logic [7:0] address, logic [31:0] value,
                                      output logic [31:0] read_data);
    fork
      pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
      begin
        #(4.0 + real'($urandom_range(800)) / 100.0);
        reg_raise(write, address, value);
      end
    join
    reg_wait_ack(1'b1, REG_LIMIT, "access held through a core reset");
    read_data = reg_rdata;
    reg_lower();
    reg_wait_ack(1'b0, REG_LIMIT, "access held through a core reset");
  endtask

  task automatic refused_command(logic [31:0] command, logic [31:0] status, string what);
    reg_check_bits(REG_STATUS, 32'h13F, status | 32'(1) << STATUS_ERROR,
                   $sformatf("STATUS after command %h %s", command, what));
    reg_store(REG_STATUS, 32'(1) << STATUS_ERROR);
  endtask

  task automatic test_refusals();
    fragment_t   fragments [$];
    longint      start;
    longint      target;
    longint      accepted;
    longint      first;
    longint      last;
    int          reg_cycles;
    logic [31:0] data;

    // A request rises at the next falling clk_reg edge, up to one clk_reg
    // period after it is made
    reg_cycles = int'($ceil(4.0 / period_ns));
    start_unit();
    measure_command_latency();

    // Length of a BIST run and its head clear, undisturbed
    start_bist(start);
    wait_rise(start, 2 * MARCH_CYCLES);
    bist_cycles = int'(ready_rise_cycle - start);
    if (bist_cycles < MARCH_CYCLES + HEAD_CLEAR_CYCLES || bist_cycles > MARCH_CYCLES + HEAD_CLEAR_CYCLES + 8) begin
      fail($sformatf("BIST and head clear took %0d cycles", bist_cycles));
    end
    reg_check(REG_BIST_RESULT, 32'(1) << BIST_DONE);

    // Every command during BIST
    start_bist(start);
    reg_check(REG_BIST_RESULT, 32'h0);
    foreach (refusal_commands[i]) begin
      reg_store(REG_COMMAND, refusal_commands[i]);
      refused_command(refusal_commands[i], 32'(1) << STATUS_BIST, "during BIST");
    end
    reg_check(REG_BIST_RESULT, 32'h0);
    finish_bist(start, "commands during BIST");

    // One command in the middle of each head clear after BIST
    foreach (refusal_commands[i]) begin
      start_bist(start);
      target = start + bist_cycles - HEAD_CLEAR_CYCLES / 2;
      while (busy_cycle < target - (latency_low + latency_high + reg_cycles) / 2) begin
        @(posedge clk_core);
      end
      reg_store(REG_COMMAND, refusal_commands[i]);
      first = request_cycle + latency_low;
      last  = request_cycle + latency_high;
      wait_rise(start, 2 * MARCH_CYCLES);
      if (first < ready_rise_cycle - HEAD_CLEAR_CYCLES + 2 || last > ready_rise_cycle - 2) begin
        fail($sformatf("command %h evaluated in cycles %0d to %0d, head clear ends at %0d",
                       refusal_commands[i], first, last, ready_rise_cycle));
      end
      refused_command(refusal_commands[i], 32'(1) << STATUS_APPEND, "during the head clear after BIST");
      finish_bist(start, "command during the head clear");
    end

    // A request held through a core reset is made in the head clear that
    // follows, as a STATUS read shows, and so is each command
    access_through_reset(1'b0, REG_STATUS, 32'h0, data);
    if ((data & 32'h13F) != 32'(1) << STATUS_CLEAR) begin
      fail($sformatf("STATUS %h when read through a core reset", data));
    end
    wait_ready(400);
    foreach (refusal_commands[i]) begin
      start = busy_cycle;
      access_through_reset(1'b1, REG_COMMAND, refusal_commands[i], data);
      wait_rise(start, 400);
      refused_command(refusal_commands[i], 32'(1) << STATUS_APPEND, "during the head clear after a core reset");
      reg_check(REG_BIST_RESULT, 32'h0);
    end

    // Each command as a pass starts, while the walkers read and clear the
    // first head words
    pix_mode = PIX_RANDOM;
    foreach (refusal_commands[i]) begin
      stimulus.make_quad_layers(fragments, 3);
      stimulus.queue_fragments(fragments, PACK_FULL, 1'b1);
      wait_lasts(last_count + 1, 2000);
      accepted = busy_cycle;
      reg_store(REG_COMMAND, refusal_commands[i]);
      last = request_cycle + latency_high;
      if (last > accepted + reg_cycles + latency_high + 2) begin
        fail($sformatf("command %h evaluated %0d cycles after frag_last", refusal_commands[i], last - accepted));
      end
      reg_check_bits(REG_STATUS, 32'(1) << STATUS_BIST | 32'(1) << STATUS_ERROR, 32'(1) << STATUS_ERROR,
                     $sformatf("STATUS after command %h at the start of a pass", refusal_commands[i]));
      reg_store(REG_STATUS, 32'(1) << STATUS_ERROR);
      wait_drained(3000);
    end

    // Normal traffic and BIST afterwards
    stimulus.make_tile(fragments, SHAPE_MIXED, 0, 20);
    stimulus.queue_fragments(fragments, PACK_RANDOM, 1'b1);
    wait_drained(4000);
    check_counters();
    start_bist(start);
    finish_bist(start, "after the commands");
    reg_load(REG_STATUS, data);
    expect_equal(data, 32'h1, "STATUS at the end");
  endtask

  // ==========================================================================
  // Test: concurrent requests
  // ==========================================================================

  localparam int SENSITIVE_PIXELS = 200;

  // Pixels whose blend differs between the two reverse_depth values
  function automatic int order_sensitive(fragment_t fragments[$]);
    fragment_t lists [256][$];
    int        merges;
    int        count;
    foreach (fragments[i]) begin
      lists[fragments[i].index].push_back(fragments[i]);
    end
    count  = 0;
    merges = 0;
    foreach (lists[pixel]) begin
      if (resolve_pixel(lists[pixel], 1'b0, merges) != resolve_pixel(lists[pixel], 1'b1, merges)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Two layers of quads appended without frag_last
  task automatic append_layers();
    fragment_t fragments [$];
    int        accepted;
    stimulus.make_quad_layers(fragments, 2);
    if (order_sensitive(fragments) < SENSITIVE_PIXELS) begin
      fail($sformatf("only %0d pixels tell reverse_depth apart", order_sensitive(fragments)));
    end
    stimulus.queue_fragments(fragments, PACK_FULL, 1'b0);
    accepted = beats_accepted + stimulus.beats.size();
    wait_accepted(accepted, 1000);
    wait_cycles(4);
  endtask

  function automatic void queue_last();
    fragment_t none [$];
    stimulus.queue_fragments(none, PACK_FULL, 1'b1);
  endfunction

  task automatic wait_outstanding(int count, int limit);
    int cycles;
    cycles = 0;
    while (model.outstanding() > count) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("%0d pixels still outstanding after %0d cycles", model.outstanding(), limit));
        finish_run();
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Register reset while BIST runs
  // --------------------------------------------------------------------------

  task automatic register_reset_at(longint start, int offset, real length_ns);
    while (busy_cycle < start + offset) begin
      @(posedge clk_core);
    end
    pulse_reset(1'b0, 1'b1, length_ns);
    expect_equal(reg_rdata, 32'h0, "reg_rdata after the register reset");
  endtask

  task automatic phase_register_reset();
    longint      start;
    logic [31:0] lane_fail;

    phase_name = "register reset in BIST";
    lane_fail  = 32'(1) << 2;

    // Undisturbed length
    start_bist(start);
    wait_rise(start, 2 * MARCH_CYCLES);
    bist_cycles = int'(ready_rise_cycle - start);
    reg_check(REG_BIST_RESULT, 32'(1) << BIST_DONE);
    reg_store(REG_CONFIG, 32'h1);

    // A stuck bit that the first read element finds, then a reset in mid
    // march
    inject_fault("node_bank", 2, 0, 63, 1'b1);
    start_bist(start);
    register_reset_at(start, MARCH_CYCLES / 2, RESET_MIN_NS);
    reg_check_bits(REG_STATUS, 32'h13F, 32'(1) << STATUS_BIST, "STATUS after the register reset");
    reg_check(REG_BIST_RESULT, lane_fail);
    reg_check_bits(REG_STATUS, 32'(1) << STATUS_FAIL, 32'(1) << STATUS_FAIL, "bist_fail after the register reset");
    reg_check(REG_CONFIG, 32'h1);
    wait_rise(start, 2 * MARCH_CYCLES);
    expect_equal(32'(ready_rise_cycle - start), 32'(bist_cycles), "cycles of BIST and head clear, reset in mid march");
    reg_check(REG_BIST_RESULT, 32'(1) << BIST_DONE | lane_fail);

    // A reset from before the end of the march into the head clear
    start_bist(start);
    register_reset_at(start, bist_cycles - HEAD_CLEAR_CYCLES - 30, 48.0);
    reg_check(REG_BIST_RESULT, 32'(1) << BIST_DONE | lane_fail);
    wait_rise(start, 2 * MARCH_CYCLES);
    expect_equal(32'(ready_rise_cycle - start), 32'(bist_cycles), "cycles of BIST and head clear, reset at the march end");
    reg_check(REG_BIST_RESULT, 32'(1) << BIST_DONE | lane_fail);
    reg_check(REG_STATUS, 32'(1) << STATUS_APPEND | 32'(1) << STATUS_FAIL);

    oit_memory_fault_pkg::fault_enable = 1'b0;
    oit_memory_fault_pkg::fault_generation++;

    // A BIST start whose reg_ack is high when a register reset comes. The
    // access is acknowledged again after the reset and not made a second
    // time, so no refusal is reported while its run goes on.
    reg_raise(1'b1, REG_COMMAND, COMMAND_BIST);
    reg_wait_ack(1'b1, REG_LIMIT, "BIST start");
    start = ready_fall_cycle;
    if (start <= request_cycle) begin
      fail("BIST start acknowledged without frag_ready falling");
    end
    random_delay(3.9);
    pulse_reset(1'b0, 1'b1, RESET_MIN_NS);
    reg_wait_ack(1'b0, 4, "BIST start, reg_ack low after the register reset");
    reg_wait_ack(1'b1, REG_LIMIT, "BIST start acknowledged after the register reset");
    reg_lower();
    reg_wait_ack(1'b0, REG_LIMIT, "BIST start acknowledged after the register reset");
    reg_check_bits(REG_STATUS, 32'h33F, 32'(1) << STATUS_BIST,
                   "STATUS after the BIST start held through the register reset");
    reg_check(REG_BIST_RESULT, 32'h0);
    wait_rise(start, 2 * MARCH_CYCLES);
    expect_equal(32'(ready_rise_cycle - start), 32'(bist_cycles), "cycles of BIST and head clear, start held through the reset");
    reg_check(REG_BIST_RESULT, 32'(1) << BIST_DONE);
    reg_store(REG_CONFIG, 32'h0);
  endtask

  // --------------------------------------------------------------------------
  // Resolve held through a register reset
  // --------------------------------------------------------------------------

  // A resolve evaluated before a register reset is acknowledged after it
  // without a second evaluation, both when the reset ends during the pass
  // and when it outlasts the pass. The model expects one pass, so a second
  // one shows as unexpected pixels, and a refused repeat as command_error.
  task automatic phase_register_reset_resolve();
    fragment_t fragments [$];
    real       lengths [2];
    int        cycles;
    longint    raised;

    phase_name = "resolve held through a register reset";
    pix_mode   = PIX_HIGH;
    lengths    = '{RESET_MIN_NS, 3000.0};
    foreach (lengths[i]) begin
      reg_store(REG_STATUS, 32'(1) << STATUS_ERROR);
      stimulus.make_tile(fragments, SHAPE_MIXED, 0, 0);
      fragments = fragments[0:99];
      stimulus.queue_fragments(fragments, PACK_RANDOM, 1'b0);
      wait_drained(2000);
      model.resolve_command(config_value);
      reg_raise(1'b1, REG_COMMAND, COMMAND_RESOLVE);
      raised = busy_cycle;
      cycles = 0;
      while (ready_fall_cycle <= raised) begin
        @(posedge clk_core);
        cycles++;
        if (cycles > 100) begin
          fail("resolve not evaluated within 100 cycles of the request");
          finish_run();
        end
      end
      random_delay(3.9);
      pulse_reset(1'b0, 1'b1, lengths[i]);
      reg_wait_ack(1'b1, REG_LIMIT, "resolve held through the register reset");
      reg_lower();
      reg_wait_ack(1'b0, REG_LIMIT, "resolve held through the register reset");
      reg_check_bits(REG_STATUS, 32'(1) << STATUS_ERROR, '0,
                     "command_error after the resolve held through the register reset");
      wait_drained(4000);
      reg_check(REG_STATUS, 32'h1);
    end
  endtask

  // --------------------------------------------------------------------------
  // CONFIG writes against the start of a pass
  // --------------------------------------------------------------------------

  task automatic phase_config();
    bit value;

    phase_name = "CONFIG at pass start";
    pix_mode   = PIX_HIGH;

    // Acknowledged before frag_last is offered, so the pass takes it
    for (int round = 0; round < 2; round++) begin
      append_layers();
      value = !config_value;
      reg_raise(1'b1, REG_CONFIG, {31'h0, value});
      wait (reg_ack === 1'b1);
      config_value = value;
      if (round == 0) begin
        queue_last();
      end
      else begin
        queue_quad(3, 5, 1'b1);
      end
      reg_lower();
      reg_wait_ack(1'b0, REG_LIMIT, "CONFIG write");
      wait_drained(3000);
    end

    // Requested after frag_last was taken, so the next pass takes it
    for (int delay = 1; delay <= 4; delay++) begin
      append_layers();
      value = !config_value;
      queue_last();
      wait_lasts(last_count + 1, 400);
      wait_cycles(delay);
      reg_store(REG_CONFIG, {31'h0, value});
      wait_drained(3000);
    end

    // Written while the walkers wait for pix_ready
    append_layers();
    value = !config_value;
    pix_mode = PIX_LOW;
    queue_last();
    wait_lasts(last_count + 1, 400);
    wait_cycles(200);
    reg_check_bits(REG_STATUS, 32'(1) << STATUS_PASS, 32'(1) << STATUS_PASS, "STATUS before the CONFIG write");
    reg_store(REG_CONFIG, {31'h0, value});
    reg_check_bits(REG_STATUS, 32'(1) << STATUS_PASS, 32'(1) << STATUS_PASS, "STATUS after the CONFIG write");
    pix_mode = PIX_HIGH;
    wait_drained(3000);

    // CONFIG write, then a resolve command
    append_layers();
    value = !config_value;
    reg_store(REG_CONFIG, {31'h0, value});
    reg_command(COMMAND_RESOLVE, 1'b1);
    wait_drained(3000);

    // Resolve command, then a CONFIG write for the pass after it
    append_layers();
    value = !config_value;
    model.resolve_command(config_value);
    reg_store(REG_COMMAND, COMMAND_RESOLVE);
    reg_store(REG_CONFIG, {31'h0, value});
    reg_check_bits(REG_STATUS, 32'(1) << STATUS_ERROR, '0, "command_error after a resolve command");
    wait_drained(3000);
    append_layers();
    queue_last();
    wait_drained(3000);

    // Still in flight as frag_last is offered. The pass takes either value,
    // but one value for all of its pixels.
    for (int delay = 0; delay < 12; delay++) begin
      bit in_flight;
      append_layers();
      value = !config_value;
      reg_raise(1'b1, REG_CONFIG, {31'h0, value});
      wait_cycles(delay);
      queue_last();
      wait (frag_valid === 1'b1);
      in_flight = (reg_ack !== 1'b1);
      if (in_flight) begin
        config_other = value;
      end
      else begin
        config_value = value;
      end
      wait_lasts(last_count + 1, 400);
      config_other = -1;
      reg_wait_ack(1'b1, REG_LIMIT, "CONFIG write");
      reg_lower();
      reg_wait_ack(1'b0, REG_LIMIT, "CONFIG write");
      wait_drained(3000);
      if (in_flight) begin
        if (model.free_choice < 0) begin
          fail("no pixel of the pass told reverse_depth apart");
        end
        $display("CONFIG write in flight, frag_last offered %0d cycles after reg_req: the pass took the %s value",
                 delay, model.free_choice == 1 ? "new" : "old");
      end
      config_value = value;
    end
    reg_store(REG_CONFIG, 32'h0);
  endtask

  // --------------------------------------------------------------------------
  // Counter clears during a pass
  // --------------------------------------------------------------------------

  localparam int EARLY_PIXELS = 2;
  localparam int LATE_PIXELS  = 12;

  task automatic phase_counter_clear();
    fragment_t fragments [$];
    fragment_t group     [$];
    int        count [LANES][LANE_PIXELS];
    int        early [LANES];
    int        late  [LANES];
    int        cleared [3] = '{1, 4, 6};
    int        deepest;

    phase_name = "counter clear in a pass";
    for (int lane = 0; lane < LANES; lane++) begin
      reg_store(REG_MERGE_COUNT + 8'(lane), 32'h0);
      model.clear_merge_count(lane);
    end
    reg_store(REG_HOLD_COUNT, 32'h0);
    model.clear_hold_count();

    // Merges in the first pixels and the last ones of each lane only. With
    // pix_ready low a lane stops within its slots, FIFO and the output
    // buffer, far short of the last pixels.
    deepest = 0;
    foreach (count[lane, address]) begin
      if (address < EARLY_PIXELS) begin
        count[lane][address] = SORT_DEPTH + 1 + (lane + address) % 3;
      end
      else if (address >= LANE_PIXELS - LATE_PIXELS) begin
        count[lane][address] = SORT_DEPTH + 1 + (lane + address) % 2;
      end
      else begin
        count[lane][address] = $urandom_range(3);
      end
      deepest = (count[lane][address] > deepest) ? count[lane][address] : deepest;
    end
    foreach (early[lane]) begin
      early[lane] = 0;
      late[lane]  = 0;
      for (int address = 0; address < EARLY_PIXELS; address++) begin
        early[lane] += count[lane][address] - SORT_DEPTH;
      end
      for (int address = LANE_PIXELS - LATE_PIXELS; address < LANE_PIXELS; address++) begin
        late[lane] += count[lane][address] - SORT_DEPTH;
      end
    end
    fragments.delete();
    for (int layer = 0; layer < deepest; layer++) begin
      foreach (count[lane, address]) begin
        if (count[lane][address] > layer) begin
          fragments.push_back(make_fragment(index_of(lane, address), 24'($urandom), premultiplied_color()));
        end
      end
    end

    pix_mode = PIX_LOW;
    stimulus.queue_fragments(fragments, PACK_FULL, 1'b1);
    wait_lasts(last_count + 1, 3000);
    wait_cycles(300);
    reg_check_bits(REG_STATUS, 32'(1) << STATUS_PASS, 32'(1) << STATUS_PASS, "STATUS before the clears");
    for (int lane = 0; lane < LANES; lane++) begin
      reg_check(REG_MERGE_COUNT + 8'(lane), 32'(early[lane]));
    end
    foreach (cleared[i]) begin
      reg_store(REG_MERGE_COUNT + 8'(cleared[i]), $urandom);
      model.merge_count[cleared[i]] = late[cleared[i]];
    end
    foreach (cleared[i]) begin
      reg_check(REG_MERGE_COUNT + 8'(cleared[i]), 32'h0);
    end
    reg_check_bits(REG_STATUS, 32'(1) << STATUS_PASS, 32'(1) << STATUS_PASS, "STATUS after the clears");
    pix_mode = PIX_HIGH;
    wait_drained(4000);
    check_counters();

    // HOLD_COUNT cleared in the pass that releases a held beat
    stimulus.queue_lane_fill(3);
    group.delete();
    group.push_back(make_fragment(index_of(3, 9), 24'($urandom), premultiplied_color()));
    stimulus.queue_beat(group, 4'b0010, 1'b0, 0);
    wait_hold(2000);
    reg_check(REG_HOLD_COUNT, 32'(model.hold_count));
    pix_mode = PIX_LOW;
    reg_command(COMMAND_RESOLVE, 1'b1);
    wait_cycles(200);
    reg_store(REG_HOLD_COUNT, $urandom);
    model.clear_hold_count();
    reg_check(REG_HOLD_COUNT, 32'h0);
    reg_check_bits(REG_STATUS, 32'(1) << STATUS_PASS, 32'(1) << STATUS_PASS, "STATUS after the HOLD_COUNT clear");
    pix_mode = PIX_HIGH;
    queue_last();
    wait_drained(4000);
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // BIST start while pixels are held or in flight
  // --------------------------------------------------------------------------

  task automatic phase_bist_refused();
    fragment_t   fragments [$];
    int          keep_counts [2] = '{1, 16};
    longint      start;
    logic [31:0] result;
    logic [31:0] held_status;
    int          pending;
    bit          evaluated;

    phase_name  = "BIST start with pixels held";
    held_status = 32'(1) << STATUS_APPEND | 32'(1) << STATUS_BUSY;
    reg_load(REG_BIST_RESULT, result);

    // Pass ended, its last pixels held back by pix_ready low
    foreach (keep_counts[i]) begin
      pix_keep = keep_counts[i];
      pix_mode = PIX_KEEP;
      stimulus.make_tile(fragments, SHAPE_ONE, 0, 0);
      stimulus.queue_fragments(fragments, PACK_FULL, 1'b1);
      wait_lasts(last_count + 1, 2000);
      wait_ready(2000);
      wait_outstanding(pix_keep, 2000);
      wait_cycles(60);
      if (pix_valid !== 1'b1) begin
        fail("no pixel offered while pix_ready is held low");
      end
      reg_check_bits(REG_STATUS, 32'h13F, held_status, "STATUS with pixels held");
      reg_store(REG_COMMAND, COMMAND_BIST);
      refused_command(COMMAND_BIST, held_status, $sformatf("with %0d pixels held", pix_keep));
      reg_check(REG_BIST_RESULT, result);
      expect_equal(32'(model.outstanding()), 32'(pix_keep), "pixels outstanding after the refused BIST start");
      if (frag_ready !== 1'b1) begin
        fail("frag_ready low after a refused BIST start");
      end
      pix_mode = PIX_HIGH;
      wait_drained(2000);
      start_bist(start);
      finish_bist(start, "after the held pixels left");
      result = 32'(1) << BIST_DONE;
    end

    // Start evaluated just after the pass ends, with pix_ready high, while
    // the port still carries empty pixels, then while the tiles still blend
    for (int variant = 0; variant < 2; variant++) begin
      if (variant == 0) begin
        stimulus.make_tile(fragments, SHAPE_EMPTY, 0, 0);
      end
      else begin
        stimulus.make_quad_layers(fragments, 8);
      end
      stimulus.queue_fragments(fragments, PACK_FULL, 1'b1);
      wait_lasts(last_count + 1, 2000);
      wait_ready(2000);
      evaluated = 1'b0;
      fork
        begin
          @(negedge frag_ready);
          pending   = model.outstanding();
          evaluated = 1'b1;
        end
      join_none
      reg_store(REG_COMMAND, COMMAND_BIST);
      if (!evaluated) begin
        fail("frag_ready did not fall for the BIST start");
      end
      else if (pending == 0) begin
        fail("BIST start evaluated after the last pixel, so the case was not reached");
      end
      reg_check_bits(REG_STATUS, 32'(1) << STATUS_BIST | 32'(1) << STATUS_ERROR, 32'(1) << STATUS_ERROR,
                     $sformatf("STATUS after a BIST start with %0d pixels in flight", pending));
      reg_store(REG_STATUS, 32'(1) << STATUS_ERROR);
      reg_check(REG_BIST_RESULT, result);
      wait_drained(2000);
      start_bist(start);
      finish_bist(start, "after the pixels in flight left");
    end
  endtask

  task automatic test_races();
    start_unit();
    measure_command_latency();
    phase_register_reset();
    phase_register_reset_resolve();
    phase_config();
    phase_counter_clear();
    phase_bist_refused();
    phase_name = "";
    reg_check(REG_STATUS, 32'h1);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int name_sum;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model    = new();
    stimulus = new();

    name_sum = 0;
    for (int i = 0; i < test_name.len(); i++) begin
      name_sum += test_name[i];
    end
    reg_start_ns = 0.25 + 0.17 * real'((name_sum + seed) % 20);
    case (test_name)
      "virus":       watchdog_ns = 4000.0;
      "random":      watchdog_ns = 40000.0;
      "fullbank":    watchdog_ns = 60000.0;
      "registers":   watchdog_ns = 20000.0;
      "bist":        watchdog_ns = 20000.0;
      "bist_fault":  watchdog_ns = 20000.0;
      "bist_status": watchdog_ns = 40000.0;
      "resets":      watchdog_ns = 30000.0;
      "ties":        watchdog_ns = 12000.0;
      "merges":      watchdog_ns = 100000.0;
      "refusals":    watchdog_ns = 30000.0;
      "races":       watchdog_ns = 80000.0;
      default:       watchdog_ns = 1000.0;
    endcase
    run_configured = 1'b1;

    case (test_name)
      "virus":       test_virus();
      "random":      test_random();
      "fullbank":    test_full_bank();
      "registers":   test_registers();
      "bist":        test_bist();
      "bist_fault":  test_bist_fault();
      "bist_status": test_bist_status();
      "resets":      test_resets();
      "ties":        test_ties();
      "merges":      test_merges();
      "refusals":    test_refusals();
      "races":       test_races();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    $display("run %s seed %0d: %0d beats, %0d pixels, %0d passes, %0d clk_core cycles",
             test_name, seed, beats_accepted, pixels_seen, model.passes, core_cycle);
    finish_run();
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    wait (run_configured);
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
    finish_run();
  end

endmodule
