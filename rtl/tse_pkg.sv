package tse_pkg;

  // segment
  localparam int SEG_W = 32;
  localparam int POS_W = 13;
  localparam int ANG_W = 11;
  localparam int QUAL_W = 3;
  localparam int SECTOR_W = 4;
  localparam int TAG_W = 3;

  localparam int SEG_VALID = 31;
  localparam int SEG_SECTOR_LSB = 27;
  localparam int SEG_QUAL_LSB = 24;
  localparam int SEG_POS_LSB = 11;
  localparam int SEG_ANG_LSB = 0;

  // frame
  localparam int FRAME_LEN = 28;
  localparam int SECTORS = 12;
  localparam int FRAME_W = 5;

  // alignment word
  localparam int ALIGN_W = 32;
  localparam int TILT_W = 10;
  localparam int ANG_OFF_W = 9;
  localparam int ALIGN_POS_OFF_LSB = 19;
  localparam int ALIGN_ANG_OFF_LSB = 10;
  localparam int ALIGN_TILT_LSB = 0;

  // extrapolation word, one half
  localparam int EXTRAP_W = 64;
  localparam int STEP_W = 14;
  localparam int WINDOW_W = 8;
  localparam int ASTEP_W = 10;
  localparam int HALF_STEP_LSB = 18;
  localparam int HALF_WINDOW_LSB = 10;
  localparam int HALF_ASTEP_LSB = 0;

  // predictions
  localparam int PRED_POS_W = 15;
  localparam int PRED_ANG_W = 12;
  localparam int PITCH_W = 13;
  localparam int THRESHOLD_W = 11;
  localparam int CANCEL_W = 15;

  // extrapolation between partitions
  localparam int EXT_W = 43;
  localparam int EXT_VALID = 42;
  localparam int EXT_TAG_LSB = 39;
  localparam int EXT_SECTOR_LSB = 35;
  localparam int EXT_POS_LSB = 20;
  localparam int EXT_WINDOW_LSB = 12;
  localparam int EXT_ANG_LSB = 0;

  // match record
  localparam int MAT_W = 52;
  localparam int MAT_VALID = 51;
  localparam int MAT_SECTOR_LSB = 47;
  localparam int MAT_TAG_LSB = 44;
  localparam int MAT_LANE = 43;
  localparam int MAT_OFFSET_LSB = 41;
  localparam int MAT_POS_LSB = 26;
  localparam int MAT_QUAL_LSB = 23;
  localparam int MAT_DIST_LSB = 15;
  localparam int MAT_INNER_LSB = 0;

  // seed record
  localparam int SEED_W = 50;
  localparam int SEED_VALID = 49;
  localparam int SEED_TAG_LSB = 46;
  localparam int SEED_SECTOR_LSB = 42;
  localparam int SEED_POS_LSB = 29;
  localparam int SEED_ANG_LSB = 18;
  localparam int SEED_QUAL_LSB = 15;
  localparam int SEED_INNER_LSB = 0;

  // track
  localparam int TRK_W = 48;
  localparam int TRK_SECTOR_LSB = 44;
  localparam int TRK_STATION_LSB = 42;
  localparam int TRK_LANE = 41;
  localparam int TRK_MASK_LSB = 37;
  localparam int TRK_MB2_LSB = 22;
  localparam int TRK_ANG_LSB = 11;
  localparam int TRK_QCODE_LSB = 3;
  localparam int TRK_TAG_LSB = 0;
  localparam int QCODE_W = 8;

  // exchange half word
  localparam int XCH_W = 64;
  localparam int XCH_HALF_W = 32;
  localparam int XCH_VALID = 31;
  localparam int XCH_SECTOR_LSB = 27;
  localparam int XCH_MB2_LSB = 12;
  localparam int XCH_QCODE_LSB = 4;
  localparam int XCH_MASK_LSB = 0;

  // configuration bus
  localparam int CFG_ADDR_W = 11;
  localparam int CFG_DATA_W = 64;
  localparam logic [1:0] CFG_TARGET_ALIGN = 2'd0;
  localparam logic [1:0] CFG_TARGET_EXTRAP = 2'd1;
  localparam logic [1:0] CFG_TARGET_REG = 2'd2;

  // partition registers
  localparam logic [7:0] REG_SECTOR_PITCH = 8'd0;
  localparam logic [7:0] REG_ANGLE_THRESHOLD = 8'd1;
  localparam logic [7:0] REG_SEGMENT_ERRORS = 8'd2;
  localparam logic [7:0] REG_FRAME_ERRORS = 8'd3;

  localparam logic [PITCH_W-1:0] PITCH_RESET = 13'd8000;
  localparam logic [THRESHOLD_W-1:0] THRESHOLD_RESET = 11'd256;
  localparam logic [CANCEL_W-1:0] CANCEL_RESET = 15'd64;
  localparam logic [31:0] ID_VALUE = 32'h5453_4501;

  // scan chains
  localparam int STATION_CHAINS = 2;
  localparam int SCAN_CHAINS = 10;

endpackage
