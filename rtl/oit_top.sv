// ============================================================================
// oit_top.sv
// Order-independent transparency resolve unit
// ============================================================================

module oit_top
  import oit_pkg::*;
(
  input  logic                                  clk_core,
  input  logic                                  clk_reg,
  input  logic                                  rst_core_n,
  input  logic                                  rst_reg_n,

  input  logic                                  frag_valid,
  output logic                                  frag_ready,
  input  logic [BEAT_FRAGMENTS*NODE_BITS-1:0]   frag_data,
  input  logic [BEAT_FRAGMENTS-1:0]             frag_mask,
  input  logic                                  frag_last,

  output logic                                  pix_valid,
  input  logic                                  pix_ready,
  output logic [PIXEL_BITS-1:0]                 pix_data,

  input  logic                                  reg_req,
  output logic                                  reg_ack,
  input  logic                                  reg_write,
  input  logic [7:0]                            reg_addr,
  input  logic [31:0]                           reg_wdata,
  output logic [31:0]                           reg_rdata,

  input  logic                                  test_mode,
  input  logic                                  scan_en,
  // The top's own chains are read once the flow stitches them
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]                scan_out
);

  localparam int TOP_SCAN_BASE = LANES * TILE_SCAN_CHAINS;

  // Resets
  logic                                         core_rst_n;
  logic                                         reg_rst_n;
  logic                                         access_rst_n;
  logic [LANES-1:0]                             tile_rst_n_q;

  // Register crossing
  logic                                         port_request;
  logic                                         port_resumed;
  logic                                         port_write;
  logic [7:0]                                   port_address;
  logic [31:0]                                  port_write_data;
  logic                                         core_acknowledge;
  logic [31:0]                                  core_read_data;

  // Control
  logic                                         command;
  logic                                         command_resolve;
  logic                                         command_bist;
  logic                                         command_error;
  logic                                         config_reverse_depth;
  logic                                         append;
  logic                                         pass_running;
  logic                                         pass;
  logic                                         start;
  logic                                         pass_reverse_depth;
  logic                                         reset_pointers;
  logic                                         clear;
  logic [PIXEL_ADDRESS_BITS-1:0]                clear_address;
  logic                                         bist;
  logic                                         bist_start;
  logic                                         bist_end;
  logic                                         bist_running;

  // Port register
  logic [LANES-1:0]                             steer_valid;
  logic [LANES-1:0][PIXEL_ADDRESS_BITS-1:0]     steer_address;
  logic [LANES-1:0][DEPTH_BITS-1:0]             steer_depth;
  logic [LANES-1:0][COLOR_BITS-1:0]             steer_color;
  logic                                         last_done;
  logic                                         port_empty;
  logic                                         held;
  logic                                         hold_event;

  // Lanes
  logic                                         reserved_zero;
  logic [LANES-1:0]                             a1_busy;
  logic [LANES-1:0]                             append_busy;
  logic [LANES-1:0]                             walker_busy;
  logic [LANES-1:0]                             credits_home;
  logic [LANES-1:0]                             node_fail;
  logic [LANES-1:0]                             head_fail;
  logic                                         tiles_idle;

  // BIST
  logic                                         bist_node_enable;
  logic                                         bist_node_write;
  logic [NODE_ADDRESS_BITS-1:0]                 bist_node_address;
  logic                                         bist_node_data;
  logic                                         bist_node_compare;
  logic                                         bist_node_expect;
  logic                                         bist_head_read;
  logic                                         bist_head_write;
  logic [PIXEL_ADDRESS_BITS-1:0]                bist_head_address;
  logic                                         bist_head_data;
  logic                                         bist_head_compare;
  logic                                         bist_head_expect;

  // Tiles
  logic [LANES-1:0]                             tile_in_valid;
  logic [LANES-1:0][1:0]                        tile_in_slot;
  logic [LANES-1:0]                             tile_in_first;
  logic [LANES-1:0]                             tile_in_last;
  logic [LANES-1:0]                             tile_in_empty;
  logic [LANES-1:0][INDEX_BITS-1:0]             tile_in_index;
  logic [LANES-1:0][DEPTH_BITS-1:0]             tile_in_depth;
  logic [LANES-1:0][COLOR_BITS-1:0]             tile_in_color;
  logic [LANES-1:0]                             tile_credit;
  logic [LANES-1:0]                             tile_merge;
  logic [LANES-1:0]                             tile_out_valid;
  logic [LANES-1:0][PIXEL_BITS-1:0]             tile_out_data;
  logic [LANES-1:0]                             tile_out_ready;
  logic                                         arbiter_busy;

  // ==========================================================================
  // Resets
  // ==========================================================================

  oit_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  oit_reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  // The core reset in clk_reg clears the access that the register port holds
  // for the core, which a register port reset alone must leave alone.
  oit_reset_sync u_access_reset_sync (
    .clk       (clk_reg),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (access_rst_n)
  );

  always_ff @(posedge clk_core) begin
    tile_rst_n_q <= {LANES{core_rst_n}};
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  oit_register_port u_register_port (
    .clk           (clk_reg),
    .rst_n         (reg_rst_n),
    .rst_access_n  (access_rst_n),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .core_in_reset (~core_rst_n),
    .request       (port_request),
    .resumed       (port_resumed),
    .write         (port_write),
    .address       (port_address),
    .write_data    (port_write_data),
    .acknowledge   (core_acknowledge),
    .read_data     (core_read_data)
  );

  oit_registers u_registers (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .request         (port_request),
    .resumed         (port_resumed),
    .write           (port_write),
    .address         (port_address),
    .write_data      (port_write_data),
    .reg_in_reset    (~reg_rst_n),
    .acknowledge     (core_acknowledge),
    .read_data       (core_read_data),
    .command         (command),
    .command_resolve (command_resolve),
    .command_bist    (command_bist),
    .command_error   (command_error),
    .append          (append),
    .pass_running    (pass_running),
    .bist            (bist),
    .clear           (clear),
    .held            (held),
    .tiles_busy      (~tiles_idle),
    .bist_start      (bist_start),
    .bist_end        (bist_end),
    .node_fail       (node_fail),
    .head_fail       (head_fail),
    .hold_event      (hold_event),
    .merge           (tile_merge),
    .reverse_depth   (config_reverse_depth)
  );

  // ==========================================================================
  // Unit control
  // ==========================================================================

  assign tiles_idle = (&credits_home) & ~(|tile_out_valid) & ~arbiter_busy;

  oit_control u_control (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .last_done          (last_done),
    .port_empty         (port_empty),
    .held               (held),
    .a1_empty           (~(|a1_busy)),
    .pipeline_empty     (~(|append_busy)),
    .walkers_busy       (|walker_busy),
    .tiles_idle         (tiles_idle),
    .reserved_zero      (reserved_zero),
    .bist_running       (bist_running),
    .reverse_depth      (config_reverse_depth),
    .command            (command),
    .command_resolve    (command_resolve),
    .command_bist       (command_bist),
    .command_error      (command_error),
    .append             (append),
    .pass_running       (pass_running),
    .pass               (pass),
    .start              (start),
    .pass_reverse_depth (pass_reverse_depth),
    .reset_pointers     (reset_pointers),
    .clear              (clear),
    .clear_address      (clear_address),
    .bist               (bist),
    .bist_start         (bist_start),
    .bist_end           (bist_end)
  );

  oit_bist u_bist (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .start        (bist_start),
    .running      (bist_running),
    .node_enable  (bist_node_enable),
    .node_write   (bist_node_write),
    .node_address (bist_node_address),
    .node_data    (bist_node_data),
    .node_compare (bist_node_compare),
    .node_expect  (bist_node_expect),
    .head_read    (bist_head_read),
    .head_write   (bist_head_write),
    .head_address (bist_head_address),
    .head_data    (bist_head_data),
    .head_compare (bist_head_compare),
    .head_expect  (bist_head_expect)
  );

  // ==========================================================================
  // Fragment port
  // ==========================================================================

  oit_port_register u_port_register (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .frag_valid     (frag_valid),
    .frag_ready     (frag_ready),
    .frag_data      (frag_data),
    .frag_mask      (frag_mask),
    .frag_last      (frag_last),
    .append         (append),
    .command        (command),
    .reset_pointers (reset_pointers),
    .reserved_zero  (reserved_zero),
    .steer_valid    (steer_valid),
    .steer_address  (steer_address),
    .steer_depth    (steer_depth),
    .steer_color    (steer_color),
    .last_done      (last_done),
    .empty          (port_empty),
    .held           (held),
    .hold_event     (hold_event)
  );

  // ==========================================================================
  // Lanes and tiles
  // ==========================================================================

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    oit_lane #(
      .LANE (LANE_BITS'(i))
    ) u_lane (
      .clk               (clk_core),
      .rst_n             (core_rst_n),
      .scan_en           (scan_en),
      .pass              (pass),
      .clear             (clear),
      .clear_address     (clear_address),
      .reset_pointers    (reset_pointers),
      .start             (start),
      .reverse_depth     (pass_reverse_depth),
      .steer_valid       (steer_valid[i]),
      .steer_address     (steer_address[i]),
      .steer_depth       (steer_depth[i]),
      .steer_color       (steer_color[i]),
      .a1_busy           (a1_busy[i]),
      .append_busy       (append_busy[i]),
      .walker_busy       (walker_busy[i]),
      .credits_home      (credits_home[i]),
      .bist              (bist),
      .bist_clear        (bist_start),
      .bist_node_enable  (bist_node_enable),
      .bist_node_write   (bist_node_write),
      .bist_node_address (bist_node_address),
      .bist_node_data    (bist_node_data),
      .bist_node_compare (bist_node_compare),
      .bist_node_expect  (bist_node_expect),
      .bist_head_read    (bist_head_read),
      .bist_head_write   (bist_head_write),
      .bist_head_address (bist_head_address),
      .bist_head_data    (bist_head_data),
      .bist_head_compare (bist_head_compare),
      .bist_head_expect  (bist_head_expect),
      .node_fail         (node_fail[i]),
      .head_fail         (head_fail[i]),
      .tile_valid        (tile_in_valid[i]),
      .tile_slot         (tile_in_slot[i]),
      .tile_first        (tile_in_first[i]),
      .tile_last         (tile_in_last[i]),
      .tile_empty        (tile_in_empty[i]),
      .tile_index        (tile_in_index[i]),
      .tile_depth        (tile_in_depth[i]),
      .tile_color        (tile_in_color[i]),
      .tile_credit       (tile_credit[i])
    );

    oit_tile u_tile (
      .clk_core  (clk_core),
      .rst_n     (tile_rst_n_q[i]),
      .scan_en   (scan_en),
      .scan_in   (scan_in[i*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
      .scan_out  (scan_out[i*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
      .in_valid  (tile_in_valid[i]),
      .in_slot   (tile_in_slot[i]),
      .in_first  (tile_in_first[i]),
      .in_last   (tile_in_last[i]),
      .in_empty  (tile_in_empty[i]),
      .in_index  (tile_in_index[i]),
      .in_depth  (tile_in_depth[i]),
      .in_color  (tile_in_color[i]),
      .credit    (tile_credit[i]),
      .merge     (tile_merge[i]),
      .out_valid (tile_out_valid[i]),
      .out_data  (tile_out_data[i]),
      .out_ready (tile_out_ready[i])
    );
  end

  // ==========================================================================
  // Pixel port
  // ==========================================================================

  oit_pixel_arbiter u_pixel_arbiter (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .tile_valid (tile_out_valid),
    .tile_data  (tile_out_data),
    .tile_ready (tile_out_ready),
    .pix_valid  (pix_valid),
    .pix_ready  (pix_ready),
    .pix_data   (pix_data),
    .busy       (arbiter_busy)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The top's own chains are stitched by the flow
  assign scan_out[SCAN_CHAINS-1:TOP_SCAN_BASE] = '0;

endmodule
