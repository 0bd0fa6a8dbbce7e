// Clarence-VXE shared sizes and record fields
package vxe_pkg;

  // linear unit width, accepted range 1 to 4
  localparam int LINEAR_COLUMNS = 1;
  localparam int LINEAR_CYCLES = (16 + LINEAR_COLUMNS - 1) / LINEAR_COLUMNS;

  // lanes and tiles
  localparam int LANES = 8;
  localparam int TILE_POINTS = 512;
  localparam int FIFO_DEPTH = 8;
  localparam int RECORD_CREDITS = 1;

  // point record, 64 bits
  localparam int POINT_X_LSB = 0;
  localparam int POINT_Y_LSB = 16;
  localparam int POINT_Z_LSB = 32;
  localparam int POINT_INTENSITY_LSB = 48;
  localparam int POINT_FLAGS_LSB = 56;

  // record user field
  localparam int USER_LANE_LSB = 0;
  localparam int USER_KEY_LSB = 3;
  localparam int USER_COUNT_LSB = 15;
  localparam int USER_TILE_END_BIT = 25;
  localparam int USER_FRAME_END_BIT = 26;
  localparam int USER_FRAME_LSB = 27;

  // lane register word addresses
  localparam logic [9:0] LANE_WEIGHT_BASE = 10'h000;
  localparam logic [9:0] LANE_BIAS_BASE = 10'h020;
  localparam logic [9:0] LANE_GRID_ORIGIN_XY = 10'h028;
  localparam logic [9:0] LANE_GRID_ORIGIN_Z = 10'h029;
  localparam logic [9:0] LANE_GRID_SHIFT = 10'h02A;
  localparam logic [9:0] LANE_GRID_COMMIT = 10'h02B;
  localparam logic [9:0] LANE_ACTIVE_ORIGIN_XY = 10'h02C;
  localparam logic [9:0] LANE_ACTIVE_ORIGIN_Z = 10'h02D;
  localparam logic [9:0] LANE_ACTIVE_SHIFT = 10'h02E;
  localparam logic [9:0] LANE_FEATURE_SHIFT = 10'h030;
  localparam logic [9:0] LANE_OUTPUT_SHIFT = 10'h031;
  localparam logic [9:0] LANE_STATUS = 10'h032;
  localparam logic [9:0] LANE_DROP_COUNT = 10'h033;
  localparam logic [9:0] LANE_TILE_COUNT = 10'h034;

  // top register byte addresses
  localparam logic [15:0] TOP_ID = 16'h0000;
  localparam logic [15:0] TOP_PARAMS = 16'h0004;
  localparam logic [15:0] TOP_IRQ_STATUS = 16'h0008;
  localparam logic [15:0] TOP_IRQ_ENABLE = 16'h000C;
  localparam logic [15:0] TOP_FRAME_COUNT = 16'h0010;
  localparam logic [15:0] TOP_CORE_STATUS = 16'h0014;
  localparam logic [31:0] ID_VALUE = 32'h5658_4501;

  // scan chains at the top: four per lane, then the top's own
  localparam int LANE_SCAN_CHAINS = 4;
  localparam int TOP_CORE_CHAINS = 3;
  localparam int TOP_CFG_CHAINS = 1;
  localparam int SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + TOP_CORE_CHAINS + TOP_CFG_CHAINS;

endpackage
