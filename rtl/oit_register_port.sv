// ============================================================================
// oit_register_port.sv
// Register port front end in the register clock
// ============================================================================

module oit_register_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_access_n,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  input  logic        core_in_reset,
  output logic        request,
  output logic        resumed,
  output logic        write,
  output logic [7:0]  address,
  output logic [31:0] write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    CHECK,
    DONE,
    RECOVER
  } state_t;

  // The core reset indication is two flops late, so read data captured at
  // edge T is trusted only after the indication for edge T+2 is clear.
  localparam logic [1:0] CHECK_CYCLES = 2'd2;

  logic        req_q;
  logic        held_q;
  logic        resumed_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [31:0] write_data_q;

  logic        core_reset_sync;
  logic        acknowledge_sync;

  state_t      state_q;
  logic        request_q;
  logic [1:0]  check_q;
  logic [31:0] capture_q;
  logic        reg_ack_q;
  logic [31:0] reg_rdata_q;
  logic        read_q;

  logic        start;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  // The core samples the access after the request's synchronizer, so the
  // access is loaded only when a request starts and a register port reset
  // leaves it alone. held_q stays set while reg_req is high from the start
  // of a request on, also through a register port reset, so the core can
  // tell the interrupted access from a new one.
  always_ff @(posedge clk) begin
    if (!rst_access_n) begin
      held_q       <= 1'b0;
      resumed_q    <= 1'b0;
      write_q      <= 1'b0;
      address_q    <= '0;
      write_data_q <= '0;
    end else begin
      held_q <= reg_req & (held_q | start);
      if (start) begin
        resumed_q    <= held_q;
        write_q      <= reg_write;
        address_q    <= reg_addr;
        write_data_q <= reg_wdata;
      end
    end
  end

  // ==========================================================================
  // Synchronizers from the core clock
  // ==========================================================================

  oit_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_in_reset),
    .q     (core_reset_sync)
  );

  oit_sync #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // ==========================================================================
  // Handshake
  // ==========================================================================

  assign start = rst_n & (state_q == IDLE) & req_q & ~core_reset_sync & ~acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q     <= IDLE;
      request_q   <= 1'b0;
      check_q     <= '0;
      capture_q   <= '0;
      reg_ack_q   <= 1'b0;
      reg_rdata_q <= '0;
      read_q      <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q   <= REQUEST;
            request_q <= 1'b1;
            read_q    <= ~reg_write;
          end
        end
        REQUEST: begin
          if (core_reset_sync) begin
            state_q   <= RECOVER;
            request_q <= 1'b0;
          end else if (acknowledge_sync) begin
            state_q   <= CHECK;
            request_q <= 1'b0;
            check_q   <= '0;
            capture_q <= read_data;
          end
        end
        CHECK: begin
          if (core_reset_sync) begin
            state_q <= RECOVER;
          end else if (check_q == CHECK_CYCLES) begin
            state_q   <= DONE;
            reg_ack_q <= 1'b1;
            if (read_q) begin
              reg_rdata_q <= capture_q;
            end
          end else begin
            check_q <= check_q + 1'b1;
          end
        end
        DONE: begin
          if (core_reset_sync) begin
            state_q   <= RECOVER;
            reg_ack_q <= 1'b0;
          end else if (!req_q) begin
            state_q   <= IDLE;
            reg_ack_q <= 1'b0;
          end
        end
        RECOVER: begin
          if (!core_reset_sync && !acknowledge_sync) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign reg_ack    = reg_ack_q;
  assign reg_rdata  = reg_rdata_q;
  assign request    = request_q;
  assign resumed    = resumed_q;
  assign write      = write_q;
  assign address    = address_q;
  assign write_data = write_data_q;

endmodule
