// ============================================================================
// oit_pkg.sv
// Shared sizes and field widths
// ============================================================================

package oit_pkg;

  // Lanes and tile
  localparam int LANES       = 8;
  localparam int SORT_DEPTH  = 12;
  localparam int SLOTS       = 4;
  localparam int LANE_PIXELS = 32;
  localparam int BANK_WORDS  = 256;

  // Field widths
  localparam int INDEX_BITS  = 8;
  localparam int DEPTH_BITS  = 24;
  localparam int COLOR_BITS  = 32;
  localparam int ENTRY_BITS  = DEPTH_BITS + COLOR_BITS;
  localparam int NODE_BITS   = 64;
  localparam int HEAD_BITS   = 46;
  localparam int COUNT_BITS  = 9;
  localparam int PIXEL_BITS  = INDEX_BITS + COLOR_BITS;

  // Tile output FIFO
  localparam int PIXEL_FIFO_DEPTH = 4;

  // Lane steering and addressing
  localparam int BEAT_FRAGMENTS     = 4;
  localparam int LANE_BITS          = 3;
  localparam int PIXEL_ADDRESS_BITS = $clog2(LANE_PIXELS);
  localparam int NODE_ADDRESS_BITS  = $clog2(BANK_WORDS);
  localparam int HEAD_USED_BITS     = NODE_ADDRESS_BITS + COUNT_BITS;

  // Register map (word addresses)
  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_CONFIG      = 8'h01;
  localparam logic [7:0] REG_STATUS      = 8'h02;
  localparam logic [7:0] REG_COMMAND     = 8'h03;
  localparam logic [7:0] REG_BIST_RESULT = 8'h04;
  localparam logic [7:0] REG_HOLD_COUNT  = 8'h05;
  localparam logic [7:0] REG_MERGE_COUNT = 8'h08;

  // Scan chains
  localparam int TILE_SCAN_CHAINS     = 5;
  localparam int TOP_CORE_SCAN_CHAINS = 7;
  localparam int TOP_REG_SCAN_CHAINS  = 1;
  localparam int SCAN_CHAINS          = LANES * TILE_SCAN_CHAINS
                                      + TOP_CORE_SCAN_CHAINS
                                      + TOP_REG_SCAN_CHAINS;

endpackage
