// Pegmatite-PSE shared constants
package pse_pkg;

  // Sizing
  localparam int STAGING_DEPTH = 16;
  localparam int DRAIN_CREDITS = 4;
  localparam int CHANNELS = 4;
  localparam int PARTITIONS = 4;

  // Field widths
  localparam int WORD_W = 64;
  localparam int SUM_W = 32;
  localparam int DEPTH_W = 9;
  localparam int INDEX_W = 9;
  localparam int ANGLE_W = 4;
  localparam int START_W = 21;
  localparam int SLOPE_W = 18;
  localparam int ENTRY_W = 39;
  localparam int APERTURE_W = 7;
  localparam int LAW_W = 46;
  localparam int PHASE_W = 10;
  localparam int ROTATED_W = 28;

  // Configuration opcodes
  localparam logic [2:0] OP_WRITE_PRESET = 3'd1;
  localparam logic [2:0] OP_WRITE_APERTURE = 3'd2;
  localparam logic [2:0] OP_SET_ANGLES = 3'd3;
  localparam logic [2:0] OP_SELECT_PRESET = 3'd4;
  localparam logic [2:0] OP_CLEAR_ERROR = 3'd5;

endpackage
