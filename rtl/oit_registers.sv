// ============================================================================
// oit_registers.sv
// Register file and counters in the core clock
// ============================================================================

module oit_registers
  import oit_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  request,
  input  logic                  resumed,
  input  logic                  write,
  input  logic [7:0]            address,
  // Only the defined register bits are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  reg_in_reset,
  output logic                  acknowledge,
  output logic [31:0]           read_data,

  output logic                  command,
  output logic                  command_resolve,
  output logic                  command_bist,
  input  logic                  command_error,

  input  logic                  append,
  input  logic                  pass_running,
  input  logic                  bist,
  input  logic                  clear,
  input  logic                  held,
  input  logic                  tiles_busy,

  input  logic                  bist_start,
  input  logic                  bist_end,
  input  logic [LANES-1:0]      node_fail,
  input  logic [LANES-1:0]      head_fail,
  input  logic                  hold_event,
  input  logic [LANES-1:0]      merge,
  output logic                  reverse_depth
);

  localparam logic [31:0] ID_VALUE = {16'h4F49, 8'h02, 8'(SORT_DEPTH)};

  logic                         request_sync;
  logic                         reg_reset_sync;
  logic                         request_seen_q;
  logic                         write_made_q;
  logic                         access_q;
  logic                         made_q;
  logic                         command_q;
  logic                         acknowledge_q;
  logic [31:0]                  read_data_q;

  logic                         reverse_depth_q;
  logic                         command_error_q;
  logic                         bist_done_q;
  logic [15:0]                  hold_count_q;
  logic [LANES-1:0][15:0]       merge_count_q;

  logic                         request_rise;
  logic                         begin_access;
  logic                         repeated_write;
  logic                         make_access;
  logic                         write_access;
  logic                         bist_fail;
  logic [31:0]                  read_value;

  // ==========================================================================
  // Handshake from the register clock
  // ==========================================================================

  oit_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // Assumes the register clock domain is in reset until shown otherwise
  oit_sync #(
    .RESET_VALUE (1'b1)
  ) u_reg_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_in_reset),
    .q     (reg_reset_sync)
  );

  // The access is made one cycle after the request edge, so that frag_ready
  // can be forced low from a flop while a command is evaluated.
  assign request_rise = request_sync & ~request_seen_q;
  assign begin_access = request_rise & ~reg_reset_sync;

  // A write that a register port reset interrupted after it was made comes
  // back as a resumed request, and is acknowledged without being made again.
  assign repeated_write = resumed & write & write_made_q;
  assign make_access    = begin_access & ~repeated_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen_q <= 1'b0;
      write_made_q   <= 1'b0;
      access_q       <= 1'b0;
      made_q         <= 1'b0;
      command_q      <= 1'b0;
      acknowledge_q  <= 1'b0;
    end else begin
      request_seen_q <= request_sync;
      if (request_rise) begin
        write_made_q <= repeated_write | (begin_access & write);
      end
      access_q       <= begin_access;
      made_q         <= make_access;
      command_q      <= make_access & write & (address == REG_COMMAND);
      acknowledge_q  <= request_sync & ~reg_reset_sync & (acknowledge_q | access_q);
    end
  end

`ifndef SYNTHESIS
  // Crossing data held while sampled
  logic [41:0] crossing_q;

  always_ff @(posedge clk) begin
    crossing_q <= {resumed, write, address, write_data};
    if (rst_n && (request_sync || access_q) && {resumed, write, address, write_data} != crossing_q) begin
      $error("register port data changed while clk_core can sample it");
    end
  end
`endif

  assign write_access    = made_q & write;
  assign command         = command_q;
  assign command_resolve = write_data[0];
  assign command_bist    = write_data[1];
  assign acknowledge     = acknowledge_q;

  // ==========================================================================
  // Read data
  // ==========================================================================

  assign bist_fail = |{head_fail, node_fail};

  always_comb begin
    read_value = '0;
    case (address)
      REG_ID:          read_value = ID_VALUE;
      REG_CONFIG:      read_value[0] = reverse_depth_q;
      REG_STATUS:      read_value = {22'd0, bist_fail, command_error_q, 2'd0, tiles_busy, held, clear, bist, pass_running, append};
      REG_BIST_RESULT: read_value = {15'd0, bist_done_q, head_fail, node_fail};
      REG_HOLD_COUNT:  read_value[15:0] = hold_count_q;
      default: begin
        if (address[7:3] == REG_MERGE_COUNT[7:3]) begin
          read_value[15:0] = merge_count_q[address[2:0]];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data_q <= '0;
    end else if (made_q && !write) begin
      read_data_q <= read_value;
    end
  end

  assign read_data = read_data_q;

  // ==========================================================================
  // Configuration and status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reverse_depth_q <= 1'b0;
      command_error_q <= 1'b0;
      bist_done_q     <= 1'b0;
    end else begin
      if (write_access && address == REG_CONFIG) begin
        reverse_depth_q <= write_data[0];
      end
      if (command_error) begin
        command_error_q <= 1'b1;
      end else if (write_access && address == REG_STATUS && write_data[8]) begin
        command_error_q <= 1'b0;
      end
      if (bist_start) begin
        bist_done_q <= 1'b0;
      end else if (bist_end) begin
        bist_done_q <= 1'b1;
      end
    end
  end

  assign reverse_depth = reverse_depth_q;

  // ==========================================================================
  // Saturating counters
  // ==========================================================================

  // A write clears a counter, and an event in the same cycle counts after the clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count_q <= '0;
    end else if (write_access && address == REG_HOLD_COUNT) begin
      hold_count_q <= 16'(hold_event);
    end else if (hold_event && hold_count_q != '1) begin
      hold_count_q <= hold_count_q + 1'b1;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_merge
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        merge_count_q[l] <= '0;
      end else if (write_access && address == REG_MERGE_COUNT + 8'(l)) begin
        merge_count_q[l] <= 16'(merge[l]);
      end else if (merge[l] && merge_count_q[l] != '1) begin
        merge_count_q[l] <= merge_count_q[l] + 1'b1;
      end
    end
  end

endmodule
