// Trancoso-TMU shared sizes and formats
package tmu_pkg;

  // phase search range in whole pixels, per axis (2 to 3)
  localparam int PHASE_RANGE = 2;

  // lanes and cell geometry
  localparam int LANES = 4;
  localparam int MAX_WIDTH = 32;
  localparam int MAX_HEIGHT = 64;
  localparam int MAX_WORDS = MAX_WIDTH / LANES;
  localparam int MAX_BEATS = MAX_WIDTH * MAX_HEIGHT / LANES;

  // fixed schedule, in clk cycles
  localparam int COMPARE_START = 112;
  localparam int WRITE_DELAY = 14;
  localparam int PIXEL_LATENCY = 12;
  localparam int RECORD_LATENCY = 224;

  // formats
  localparam int PIXEL_BITS = 8;
  localparam int MEAN_BITS = 12;
  localparam int VAR_BITS = 8;
  localparam int PHASE_BITS = 8;
  localparam int DIFF_BITS = 9;

endpackage
