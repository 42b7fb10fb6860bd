// ==========================================================================
// dpt_pkg.sv  Sizes shared by the lane and the top
// ==========================================================================

package dpt_pkg;

  // line and lag sizes
  localparam int LAGS        = 13;
  localparam int KERNEL      = 16;
  localparam int LINE_BEATS  = 544;
  localparam int SAMPLES     = 512;
  localparam int LAST_BEAT   = 541;
  localparam int MACROS      = (LAGS + 3) / 4;

  // widths
  localparam int SAMPLE_BITS = 16;
  localparam int SAD_BITS    = 20;
  localparam int COST_BITS   = 6;
  localparam int METRIC_BITS = 14;
  localparam int LAG_BITS    = 4;
  localparam int ADDR_BITS   = 9;

  // scan chains
  localparam int LANE_CHAINS = 8;
  localparam int TOP_CHAINS  = 8;
  localparam int SCAN_CHAINS = 4 * LANE_CHAINS + TOP_CHAINS;

endpackage
