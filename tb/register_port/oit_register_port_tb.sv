// ============================================================================
// oit_register_port_tb.sv
// Register port test through resets
// ============================================================================

`timescale 1ns/1ps

// Each crossing bit has its own transport delay, drawn again for every trial,
// so that the bits of one word can reach the other clock in different cycles.
module oit_register_port_tb;

  import oit_pkg::*;

  localparam realtime CORE_PERIOD = 0.87;
  localparam realtime REG_PERIOD  = 4.0;
  localparam realtime TIME_OUT    = 2000.0;
  localparam realtime NEVER       = 1.0e12;
  localparam int      FWD_BITS    = 43;   // request, resumed, write, address, write data
  localparam int      BACK_BITS   = 33;   // acknowledge, read data
  localparam int      COUNTERS    = LANES + 1;

  // Fixed registers, with the tied status inputs
  localparam logic [31:0] ID_VALUE     = {16'h4F49, 8'h02, 8'(SORT_DEPTH)};
  localparam logic [31:0] STATUS_VALUE = 32'h0000_0221;
  localparam logic [31:0] BIST_VALUE   = 32'h0000_005A;

  // Kinds of trial
  localparam int PLAIN = 0, REG_HELD = 1, REG_NEW = 2, CORE = 3, BOTH = 4;

  typedef struct {logic write; logic [7:0] addr; logic [31:0] data;} access_t;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  logic                  clk_core = 1'b0, clk_reg = 1'b0;
  logic                  rst_core_n = 1'b0, rst_reg_n = 1'b0;
  logic                  core_rst_n, reg_rst_n, access_rst_n;

  logic                  reg_req = 1'b0, reg_write = 1'b0, reg_ack;
  logic [7:0]            reg_addr = '0;
  logic [31:0]           reg_wdata = '0, reg_rdata;

  // Crossing bits before and after their delays
  logic [FWD_BITS-1:0]   fwd;
  logic [FWD_BITS-1:0]   fwd_d  = '0;
  logic [BACK_BITS-1:0]  back;
  logic [BACK_BITS-1:0]  back_d = '0;
  realtime               fwd_delay [FWD_BITS];
  realtime               back_delay [BACK_BITS];
  wire                   port_request     = fwd[42];
  wire                   core_acknowledge = back[32];

  logic                  command, command_resolve, command_bist, reverse_depth;
  logic                  hold_event = 1'b0;
  logic [LANES-1:0]      merge      = '0;

  oit_reset_sync u_core_reset_sync   (.clk (clk_core), .rst_in_n (rst_core_n), .test_mode (1'b0), .rst_out_n (core_rst_n));
  oit_reset_sync u_reg_reset_sync    (.clk (clk_reg),  .rst_in_n (rst_reg_n),  .test_mode (1'b0), .rst_out_n (reg_rst_n));
  oit_reset_sync u_access_reset_sync (.clk (clk_reg),  .rst_in_n (rst_core_n), .test_mode (1'b0), .rst_out_n (access_rst_n));

  oit_register_port u_register_port (
    .clk (clk_reg), .rst_n (reg_rst_n), .rst_access_n (access_rst_n), .core_in_reset (~core_rst_n),
    .reg_req (reg_req), .reg_ack (reg_ack), .reg_write (reg_write), .reg_addr (reg_addr),
    .reg_wdata (reg_wdata), .reg_rdata (reg_rdata),
    .request (fwd[42]), .resumed (fwd[41]), .write (fwd[40]), .address (fwd[39:32]), .write_data (fwd[31:0]),
    .acknowledge (back_d[32]), .read_data (back_d[31:0])
  );

  oit_registers u_registers (
    .clk (clk_core), .rst_n (core_rst_n), .reg_in_reset (~reg_rst_n),
    .request (fwd_d[42]), .resumed (fwd_d[41]), .write (fwd_d[40]), .address (fwd_d[39:32]), .write_data (fwd_d[31:0]),
    .acknowledge (back[32]), .read_data (back[31:0]),
    .command (command), .command_resolve (command_resolve), .command_bist (command_bist), .command_error (1'b0),
    .append (1'b1), .pass_running (1'b0), .bist (1'b0), .clear (1'b0), .held (1'b0), .tiles_busy (1'b1),
    .bist_start (1'b0), .bist_end (1'b0), .node_fail (8'h5A), .head_fail (8'h00),
    .hold_event (hold_event), .merge (merge), .reverse_depth (reverse_depth)
  );

  // Transport delays. Each change forks an assignment of its own, because a
  // delayed nonblocking assignment drops changes in Verilator 5.046.
  for (genvar i = 0; i < FWD_BITS; i++) begin : g_fwd
    always @(fwd[i]) fork automatic logic v = fwd[i]; #(fwd_delay[i]) fwd_d[i] <= v; join_none
  end

  for (genvar i = 0; i < BACK_BITS; i++) begin : g_back
    always @(back[i]) fork automatic logic v = back[i]; #(back_delay[i]) back_d[i] <= v; join_none
  end

  // ==========================================================================
  // Model and monitors
  // ==========================================================================

  int          seed = 1;
  int          trial_n;
  string       step = "";
  realtime     deadline = NEVER;

  bit          rd_model;                      // reverse_depth
  logic [31:0] rdata_model;                   // reg_rdata while reg_ack is low
  int unsigned count_model [COUNTERS];        // HOLD_COUNT, then MERGE_COUNT0 to 7
  int unsigned held [COUNTERS];               // counts of this clk_core cycle
  int unsigned at_request [COUNTERS], at_acknowledge [COUNTERS];
  int unsigned events_sent [COUNTERS];
  int unsigned command_pulses;
  bit          events_on, core_in_reset;
  bit          request_seen, core_ack_seen;

  // CONFIG writes in flight (slots a and b) that reverse_depth may follow
  bit          allow_zero = 1'b1, allow_a, allow_b, value_a, value_b;

  task automatic fail(string reason);
    $display("REGISTER PORT TEST FAIL %s (seed %0d, trial %0d, %0t ps)", reason, seed, trial_n, $realtime);
    $fatal(1);
  endtask

  always @(posedge clk_reg) if ($realtime > deadline) fail({"time-out ", step});

  always @(posedge command) command_pulses++;
  always @(posedge core_acknowledge) core_ack_seen = 1'b1;

  // Fixed registers at every rise of reg_ack. CONFIG and the counters are
  // checked when the handshake ends, because a reset can change them.
  always @(posedge reg_ack) begin
    if (!reg_req) fail("reg_ack rose with reg_req low");
    #0.01;
    if (!reg_write && reg_addr != REG_CONFIG && counter_at(reg_addr) < 0 && reg_rdata !== read_model(reg_addr)) begin
      fail($sformatf("reg_ack rose on a read of 0x%02h with 0x%08h, 0x%08h expected", reg_addr, reg_rdata, read_model(reg_addr)));
    end
  end

  always @(reverse_depth) begin
    if (!(allow_zero && !reverse_depth) && !(allow_a && reverse_depth == value_a) &&
        !(allow_b && reverse_depth == value_b)) begin
      fail($sformatf("reverse_depth changed to %0d with no CONFIG write of that value in flight", reverse_depth));
    end
  end

  // Counter events, and read data held while the core acknowledges a read.
  // held keeps the counts of the current cycle from the falling edge on,
  // because count_model takes each event there, half a cycle before the
  // counters do.
  bit          acknowledged;
  logic [31:0] read_data_was;

  always @(negedge clk_core) begin
    logic [COUNTERS-1:0] e;
    if (core_acknowledge && acknowledged && !fwd_d[40] && back[31:0] !== read_data_was) begin
      fail($sformatf("read_data changed from 0x%08h to 0x%08h while acknowledge was high", read_data_was, back[31:0]));
    end
    if (core_acknowledge && !acknowledged) at_acknowledge = held;   // cycle of the read
    acknowledged  = core_acknowledge;
    read_data_was = back[31:0];
    held          = count_model;
    e = events_on ? COUNTERS'($urandom) : '0;
    {merge, hold_event} <= e;
    for (int c = 0; c < COUNTERS; c++) begin
      if (e[c]) begin
        events_sent[c]++;
        if (!core_in_reset && count_model[c] < 32'hFFFF) count_model[c]++;
      end
    end
  end

  task automatic events(int cycles);
    @(posedge clk_core) events_on = 1'b1;
    repeat (cycles) @(posedge clk_core);
    events_on = 1'b0;
    repeat (2) @(posedge clk_core);
  endtask

  // Crossing data held while clk_core can sample them. A request that falls
  // before the acknowledge can still be made up to the maximum delay and four
  // core cycles later, and the data may change at the rise itself.
  bit      sample_open;
  realtime sample_until, request_rise;

  always @(posedge port_request) begin
    request_seen = 1'b1;
    sample_open  = 1'b1;
    request_rise = $realtime;
    if (clk_core) at_request = count_model;
    else at_request = held;
  end
  always @(negedge port_request) begin
    if (sample_open) sample_until = $realtime + 5 * CORE_PERIOD;
    sample_open = 1'b0;
  end
  always @(posedge core_acknowledge or negedge core_rst_n) begin
    sample_open  = 1'b0;
    sample_until = 0.0;
  end
  always @(fwd[41:0]) begin
    if (core_rst_n && (sample_open || $realtime < sample_until) && $realtime != request_rise) begin
      fail("crossing data changed while clk_core can sample it");
    end
  end

  // ==========================================================================
  // Accesses
  // ==========================================================================

  function automatic logic [7:0] counter_address(int c);
    return c == 0 ? REG_HOLD_COUNT : REG_MERGE_COUNT + 8'(c - 1);
  endfunction

  function automatic int counter_at(logic [7:0] addr);
    if (addr == REG_HOLD_COUNT) return 0;
    return addr[7:3] == REG_MERGE_COUNT[7:3] ? 1 + int'(addr[2:0]) : -1;
  endfunction

  // The counter that a write clears, or -1
  function automatic int counter_of(access_t x);
    return x.write ? counter_at(x.addr) : -1;
  endfunction

  function automatic bit is_command(access_t x);
    return x.write && x.addr == REG_COMMAND;
  endfunction

  function automatic bit is_config(access_t x);
    return x.write && x.addr == REG_CONFIG;
  endfunction

  function automatic logic [7:0] unmapped_address();
    return $urandom_range(0, 1) ? 8'($urandom_range(6, 7)) : 8'($urandom_range(16, 255));
  endfunction

  function automatic logic [31:0] read_model(logic [7:0] addr);
    if (counter_at(addr) >= 0) return count_model[counter_at(addr)];
    case (addr)
      REG_ID:          return ID_VALUE;
      REG_CONFIG:      return 32'(rd_model);
      REG_STATUS:      return STATUS_VALUE;
      REG_BIST_RESULT: return BIST_VALUE;
      default:         return 32'd0;
    endcase
  endfunction

  // An interrupted access reads no counter, since events run during its reset
  function automatic access_t random_access(bit interrupted);
    access_t x = '{1'b1, REG_CONFIG, $urandom};
    case ($urandom_range(0, interrupted ? 7 : 10))
      0, 1: begin x.addr = REG_COMMAND; if ($urandom_range(0, 1)) x.data = 32'd1; end
      2, 3: x.addr = REG_CONFIG;
      4:    begin x.addr = REG_STATUS; x.data = $urandom | 32'h100; end
      5:    x.addr = counter_address($urandom_range(0, LANES));
      6:    x = '{1'b0, $urandom_range(0, 1) ? REG_ID : REG_CONFIG, $urandom};
      7:    begin
              logic [7:0] a [5] = '{REG_ID, REG_STATUS, REG_COMMAND, REG_BIST_RESULT, unmapped_address()};
              x = '{1'b0, a[$urandom_range(0, 4)], $urandom};
            end
      8:    x = '{1'b0, counter_address($urandom_range(0, LANES)), $urandom};
      9:    x.addr = $urandom_range(0, 1) ? unmapped_address() : $urandom_range(0, 1) ? REG_ID : REG_BIST_RESULT;
      default: x = '{1'b0, unmapped_address(), $urandom};
    endcase
    return x;
  endfunction

  // Effect of a made access
  function automatic void apply(access_t x);
    if (is_config(x)) rd_model = x.data[0];
    if (counter_of(x) >= 0) count_model[counter_of(x)] = 0;
  endfunction

  task automatic raise(access_t x);
    @(negedge clk_reg);
    {reg_write, reg_addr, reg_wdata} = {x.write, x.addr, x.data};
    {request_seen, core_ack_seen}    = 2'b00;
    reg_req                          = 1'b1;
  endtask

  // A counter read is checked against the counts held from the rise of
  // request to the core's acknowledge, because the counter moves while the
  // access is in flight.
  task automatic finish(access_t x, bit check, output logic [31:0] rdata);
    int          c = counter_at(x.addr);
    int unsigned low, high;
    step = "waiting for reg_ack";
    deadline = $realtime + TIME_OUT;
    wait (reg_ack);
    @(negedge clk_reg);
    rdata = reg_rdata;
    if (x.write && rdata !== rdata_model) fail($sformatf("reg_rdata 0x%08h after a write, 0x%08h expected", rdata, rdata_model));
    low  = c >= 0 ? at_request[c] : read_model(x.addr);
    high = c >= 0 ? at_acknowledge[c] : read_model(x.addr);
    if (!x.write && check && ($isunknown(rdata) || rdata < low || rdata > high)) begin
      fail($sformatf("read of 0x%02h gave 0x%08h, 0x%08h to 0x%08h expected", x.addr, rdata, low, high));
    end
    if (!x.write) rdata_model = rdata;
    reg_req = 1'b0;
    step = "waiting for reg_ack to fall";
    wait (!reg_ack);
    deadline = NEVER;
  endtask

  // Plain access, with events through a counter read
  task automatic plain_access(access_t x);
    int unsigned pulses = command_pulses;
    logic [31:0] rdata;
    allow_b   = is_config(x);
    value_b   = x.data[0];
    events_on = !x.write && counter_at(x.addr) >= 0;
    raise(x);
    finish(x, 1'b1, rdata);
    events_on = 1'b0;
    apply(x);
    allow_b = 1'b0;
    if (command_pulses != pulses + is_command(x)) begin
      fail($sformatf("%0d command pulses for one access to 0x%02h", command_pulses - pulses, x.addr));
    end
    if (reverse_depth !== rd_model) fail("reverse_depth is not the value written last");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic realtime reset_length();
    return ($urandom_range(0, 6) == 0 ? $urandom_range(100_000, 400_000) : $urandom_range(16_000, 100_000)) / 1000.0;
  endfunction

  // Resets pulled together, and the port outputs while they last
  task automatic pulse_resets(bit core, bit regp, realtime core_length, realtime reg_length);
    if (core) begin
      rst_core_n    = 1'b0;
      core_in_reset = 1'b1;
      allow_zero    = 1'b1;
      rd_model      = 1'b0;
      count_model   = '{default: 0};
    end
    if (regp) begin
      rst_reg_n   = 1'b0;
      rdata_model = '0;
    end
    fork
      if (core) begin
        #(core_length);
        rst_core_n    = 1'b1;
        core_in_reset = 1'b0;
        allow_zero    = 1'b0;
        if (reverse_depth !== 1'b0) fail("reverse_depth is not 0 at the end of a core reset");
      end
      if (regp) begin
        #(reg_length);
        rst_reg_n = 1'b1;
      end
      begin
        int  edges = 0;
        bit  reg_low, core_low;
        forever begin
          @(posedge clk_reg);
          reg_low  = regp && !rst_reg_n;
          core_low = core && !rst_core_n;
          if (!reg_low && !core_low) break;
          edges++;
          #0.01;
          if (((reg_low && edges >= 2) || (core_low && edges >= 4)) && reg_ack) begin
            fail($sformatf("reg_ack high at clk_reg edge %0d of a reset", edges));
          end
          if (reg_low && edges >= 2 && reg_rdata !== '0) fail("reg_rdata is not 0 in a register port reset");
        end
      end
    join
  endtask

  // Random point of one phase of the access in flight
  task automatic wait_phase(int phase);
    deadline = $realtime + TIME_OUT;
    case (phase)
      0: #($urandom_range(0, 5999) / 1000.0);
      1: begin step = "waiting for request"; wait (port_request); #($urandom_range(0, 5 * 870) / 1000.0); end
      2: begin step = "waiting for acknowledge"; wait (core_acknowledge); #($urandom_range(0, 12000) / 1000.0); end
      default: begin step = "waiting for reg_ack"; wait (reg_ack); #($urandom_range(0, 8000) / 1000.0); end
    endcase
    deadline = NEVER;
  endtask

  int trials_of [5][4];
  int made_of [3];

  function automatic string phases(int kind);
    return $sformatf("%0d/%0d/%0d/%0d", trials_of[kind][0], trials_of[kind][1], trials_of[kind][2], trials_of[kind][3]);
  endfunction

  // The reset interrupts access a. In a REG_NEW trial reg_req falls in the
  // reset, and access b, sometimes a copy of a, is raised in it or after it.
  task automatic reset_trial(int kind);
    access_t     a = random_access(1'b1);
    access_t     b = $urandom_range(0, 3) == 0 ? a : random_access(1'b1);
    bit          core = kind == CORE || kind == BOTH;
    bit          regp = kind != CORE;
    bit          b_early = kind == REG_NEW && $urandom_range(0, 3) == 0;
    int          phase = $urandom_range(0, 3);
    int          c = counter_of(a);
    int          made;          // a made before the reset: 0 no, 1 yes, 2 not known
    int          pulses_before, pulses_after, expected;
    int unsigned p0, p_fall, p_release, mid0, mid1, after0;
    logic [31:0] v;
    realtime     core_length = reset_length();
    realtime     reg_length  = reset_length();

    events(8);
    p0      = command_pulses;
    allow_a = is_config(a);
    value_a = a.data[0];
    raise(a);
    wait_phase(phase);
    trials_of[kind][phase]++;
    fork
      pulse_resets(core, regp, core_length, reg_length);
      begin
        #0.001;
        made   = core_ack_seen ? 1 : request_seen ? 2 : 0;
        p_fall = command_pulses;
      end
      // Events from when the core can no longer make a up to the first release
      begin
        #5.0;
        mid0 = c >= 0 ? events_sent[c] : 0;
        events_on = 1'b1;
        wait ((regp && rst_reg_n) || (core && rst_core_n));
        events_on = 1'b0;
        mid1 = c >= 0 ? events_sent[c] : 0;
      end
      if (kind == REG_NEW) begin
        @(negedge clk_reg) reg_req = 1'b0;
        if (b_early) begin allow_b = is_config(b); value_b = b.data[0]; raise(b); end
      end
    join
    made_of[made]++;
    p_release = command_pulses;

    // A request lowered in the reset is not made after it
    if (kind == REG_NEW) begin
      allow_a = 1'b0;
      if (is_config(a) && made != 0 && (made == 1 || reverse_depth == a.data[0])) rd_model = a.data[0];
      if (reverse_depth !== rd_model) fail("reverse_depth after an abandoned CONFIG write");
      if (!b_early) begin
        #($urandom_range(0, 12000) / 1000.0);
        allow_b = is_config(b);
        value_b = b.data[0];
        raise(b);
      end
    end
    finish(kind == REG_NEW ? b : a, 1'b1, v);
    apply(kind == REG_NEW ? b : a);
    allow_a = 1'b0;
    allow_b = 1'b0;
    after0 = c >= 0 ? events_sent[c] : 0;
    events($urandom_range(0, 20));

    // COMMAND pulses. A held write made before a register port reset is not
    // made again, and a core reset makes it again.
    pulses_before = core ? p_fall - p0 : p_release - p0;
    pulses_after  = command_pulses - (core ? p_fall : p_release);
    if (pulses_before > int'(is_command(a)) || (made == 0 && pulses_before != 0) || (made == 1 && pulses_before != int'(is_command(a)))) begin
      fail($sformatf("%0d command pulses before the reset for an access to 0x%02h (made %0d)", pulses_before, a.addr, made));
    end
    expected = kind == REG_HELD ? int'(is_command(a)) - pulses_before : kind == REG_NEW ? int'(is_command(b)) : int'(is_command(a));
    if (pulses_after != expected) begin
      fail($sformatf("%0d command pulses after the reset, %0d expected (access to 0x%02h, made %0d)", pulses_after, expected, a.addr, made));
    end
    if (reverse_depth !== rd_model) fail($sformatf("reverse_depth %0d at the end, %0d expected", reverse_depth, rd_model));

    // Counter clear. The events of the reset count too when a was made before
    // it, and all events count when a was abandoned without being made.
    if (c >= 0) begin : check_clear
      access_t     r = '{1'b0, a.addr, '0};
      int unsigned mid = mid1 - mid0;
      int unsigned aft = events_sent[c] - after0;
      bit          ok;
      raise(r);
      finish(r, 1'b0, v);
      case (kind)
        REG_HELD: ok = (made != 0 && v == mid + aft) || (made != 1 && v == aft);
        REG_NEW:  ok = counter_of(b) == c ? v == count_model[c]
                     : (made != 0 && v == mid + aft) || (made != 1 && v == count_model[c]);
        default:  ok = v == aft;
      endcase
      if (!ok) fail($sformatf("counter 0x%02h reads %0d after its clear (%0d events in the reset, %0d after, made %0d)",
                              a.addr, v, mid, aft, made));
      count_model[c] = v;
    end
  endtask

  function automatic void new_delays();
    foreach (fwd_delay[i]) fwd_delay[i] = $urandom_range(0, 869) / 1000.0;
    foreach (back_delay[i]) back_delay[i] = $urandom_range(0, 869) / 1000.0;
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int      trials = 500;
    int      kind;
    realtime reg_phase;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trials=%d", trials));
    void'($urandom(seed));
    new_delays();

    // clk_reg edges are placed off the 5 ps grid of the clk_core edges, so
    // that no two edges meet and the counts at a request rise are defined.
    reg_phase = (5 * $urandom_range(0, 799) + $urandom_range(1, 4)) / 1000.0;
    fork
      forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
      begin #(reg_phase); forever #(REG_PERIOD / 2) clk_reg = ~clk_reg; end
    join_none
    #20;
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    #20;
    allow_zero = 1'b0;

    for (trial_n = 0; trial_n < trials; trial_n++) begin
      repeat (2) @(posedge clk_reg);
      new_delays();
      repeat ($urandom_range(1, 3)) plain_access(random_access(1'b0));
      kind = $urandom_range(0, 19);
      kind = kind < 2 ? PLAIN : kind < 9 ? REG_HELD : kind < 13 ? REG_NEW : kind < 16 ? CORE : BOTH;
      if (kind == PLAIN) trials_of[PLAIN][0]++;
      else reset_trial(kind);
    end

    // Coverage of every phase of every reset
    if (trials >= 200) begin
      foreach (trials_of[k, p]) if (k != PLAIN && trials_of[k][p] == 0) fail($sformatf("no trial of kind %0d in phase %0d", k, p));
      if (0 inside {made_of[0], made_of[1], made_of[2]}) fail("interrupted accesses were always made, or never");
    end
    $display("REGISTER PORT TEST seed %0d: %0d trials, %0d without reset; per phase 0 to 3: register reset held %s, with a new access %s, core reset %s, both %s",
             seed, trials, trials_of[PLAIN][0], phases(REG_HELD), phases(REG_NEW), phases(CORE), phases(BOTH));
    $display("REGISTER PORT TEST interrupted accesses made before the reset %0d, not made %0d, not known %0d; %0d command pulses",
             made_of[1], made_of[0], made_of[2], command_pulses);
    $display("REGISTER PORT TEST PASS");
    $finish;
  end

endmodule
