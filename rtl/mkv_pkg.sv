// Memory key validation package

package mkv_pkg;

  // Sizes
  localparam int REQ_W = 192;
  localparam int RES_W = 192;
  localparam int CTX_W = 256;
  localparam int LANES = 4;
  localparam int BANKS = 4;
  localparam int REGIONS = 1024;
  localparam int REGION_W = 10;
  localparam int SLOT_W = 4;
  localparam int LANE_CREDITS = 4;

  // Scan chains: per lane four on clk and one on ring_clk, and in the top ten on clk and one on ring_clk
  localparam int LANE_SCAN = 5;
  localparam int TOP_SCAN = 11;
  localparam int SCAN_CHAINS = LANES * LANE_SCAN + TOP_SCAN;

  // Request fields
  localparam int REQ_KEY_LSB = 0;
  localparam int REQ_QPN_LSB = 32;
  localparam int REQ_PD_LSB = 56;
  localparam int REQ_VA_LSB = 80;
  localparam int REQ_LEN_LSB = 144;
  localparam int REQ_ACCESS_LSB = 176;
  localparam int REQ_TAG_LSB = 180;

  // Result fields
  localparam int RES_KEY_LSB = 0;
  localparam int RES_QPN_LSB = 32;
  localparam int RES_TAG_LSB = 56;
  localparam int RES_STATUS_LSB = 68;
  localparam int RES_OFFSET_LSB = 72;
  localparam int RES_TABLE_LSB = 136;

  // Context fields
  localparam int CTX_BASE_LSB = 0;
  localparam int CTX_LENGTH_LSB = 64;
  localparam int CTX_PD_LSB = 128;
  localparam int CTX_VARIANT_LSB = 152;
  localparam int CTX_RIGHTS_LSB = 160;
  localparam int CTX_STATE_LSB = 164;
  localparam int CTX_TABLE_LSB = 192;

  // Context states
  localparam logic [3:0] STATE_VALID = 4'h1;

  // Status codes, in the order in which they are checked
  localparam logic [3:0] STATUS_OK = 4'h0;
  localparam logic [3:0] STATUS_RANGE = 4'h1;
  localparam logic [3:0] STATUS_STATE = 4'h2;
  localparam logic [3:0] STATUS_PD = 4'h3;
  localparam logic [3:0] STATUS_VARIANT = 4'h4;
  localparam logic [3:0] STATUS_RIGHTS = 4'h5;
  localparam logic [3:0] STATUS_BOUNDS = 4'h6;

  // Ring segments
  localparam int TOP_RING_W = 16;
  localparam int LANE_CONFIG_W = 5;
  localparam int LANE_STATUS_W = 16;
  localparam int LANE_RING_W = LANE_CONFIG_W + LANE_STATUS_W;

endpackage
