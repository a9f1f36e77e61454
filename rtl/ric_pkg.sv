// Canceller constants
package ric_pkg;

  /* verilator lint_off UNUSEDPARAM */

  // tracked paths per antenna, 3 to 5
  localparam int NUM_PATHS = 3;

  localparam int NUM_LANES = 8;
  localparam int NUM_CANDIDATES = 8;
  localparam int NUM_LAGS = 64;

  // sample and arithmetic widths
  localparam int SAMPLE_W = 16;
  localparam int REGRESSOR_W = 12;
  localparam int TAP_W = 18;
  localparam int GAIN_W = 16;
  localparam int COV_W = 24;

  // lane bus word kinds
  localparam logic [2:0] BC_IDLE = 3'd0;
  localparam logic [2:0] BC_REGRESSOR = 3'd1;
  localparam logic [2:0] BC_TAP_WRITE = 3'd2;
  localparam logic [2:0] BC_REG_WRITE = 3'd3;
  localparam logic [2:0] BC_REG_READ = 3'd4;
  localparam logic [2:0] BC_FRAME = 3'd5;

  // frame actions
  localparam logic [1:0] FRAME_SNAPSHOT = 2'd1;
  localparam logic [1:0] FRAME_LOAD = 2'd2;
  localparam logic [1:0] FRAME_CLEAR = 2'd3;

  // lane register addresses
  localparam logic [4:0] LANE_CTRL = 5'd0;
  localparam logic [4:0] LANE_MON_COUNT = 5'd1;
  localparam logic [4:0] LANE_MON_INPUT = 5'd2;
  localparam logic [4:0] LANE_MON_RESID = 5'd3;
  localparam logic [4:0] LANE_SHADOW_BASE = 5'd8;
  localparam logic [4:0] LANE_TAP_BASE = 5'd20;

  /* verilator lint_on UNUSEDPARAM */

endpackage
