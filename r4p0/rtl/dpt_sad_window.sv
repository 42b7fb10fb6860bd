// ==========================================================================
// dpt_sad_window.sv  Pre and post sample windows of the lane
// ==========================================================================

module dpt_sad_window
  import dpt_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic                               beat_valid,
  input  logic                               beat_first,
  input  logic                               beat_enter,
  input  logic                               beat_leave,
  input  logic                               beat_sample,
  input  logic                               beat_sample_first,
  input  logic [SAMPLE_BITS-1:0]             beat_pre,
  input  logic [SAMPLE_BITS-1:0]             beat_post,
  input  logic [7:0]                         line_penalty,
  input  logic [3:0]                         line_cost_shift,

  output logic                               window_valid,
  output logic                               window_first,
  output logic                               window_enter,
  output logic                               window_leave,
  output logic                               window_sample,
  output logic                               window_sample_first,
  output logic [7:0]                         window_penalty,
  output logic [3:0]                         window_cost_shift,
  output logic [SAMPLE_BITS-1:0]             enter_pre,
  output logic [SAMPLE_BITS-1:0]             leave_pre,
  output logic [LAGS-1:0][SAMPLE_BITS-1:0]   enter_post,
  output logic [LAGS-1:0][SAMPLE_BITS-1:0]   leave_post
);

  // Tap k holds the sample of k beats ago. Terms enter at tap 15 and leave
  // at tap 31 for every LAGS.
  localparam int LAG_SPAN = 1 << LAG_BITS;
  localparam int TAPS     = LAG_SPAN + KERNEL;
  localparam int ENTER    = LAG_SPAN - 1;
  localparam int LEAVE    = LAG_SPAN + KERNEL - 1;

  logic [TAPS-1:0][SAMPLE_BITS-1:0] pre_taps;
  logic [TAPS-1:0][SAMPLE_BITS-1:0] post_taps;

  // shift registers
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      pre_taps  <= {pre_taps[TAPS-2:0], beat_pre};
      post_taps <= {post_taps[TAPS-2:0], beat_post};
    end
  end

  // beat flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= beat_valid;
    end
  end

  // the flags are read only beside window_valid
  always_ff @(posedge clk) begin
    window_first        <= beat_first;
    window_enter        <= beat_enter;
    window_leave        <= beat_leave;
    window_sample       <= beat_sample;
    window_sample_first <= beat_sample_first;
  end

  // configuration rides with sample 0
  always_ff @(posedge clk) begin
    if (beat_valid & beat_sample_first) begin
      window_penalty    <= line_penalty;
      window_cost_shift <= line_cost_shift;
    end
  end

  // taps per lag
  assign enter_pre = pre_taps[ENTER];
  assign leave_pre = pre_taps[LEAVE];

  for (genvar lag = 0; lag < LAGS; lag++) begin : g_lag
    assign enter_post[lag] = post_taps[ENTER-lag];
    assign leave_post[lag] = post_taps[LEAVE-lag];
  end

endmodule
