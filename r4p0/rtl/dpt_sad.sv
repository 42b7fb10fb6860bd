// ==========================================================================
// dpt_sad.sv  Sliding sums of absolute differences and costs
// ==========================================================================

module dpt_sad
  import dpt_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic                               window_valid,
  input  logic                               window_first,
  input  logic                               window_enter,
  input  logic                               window_leave,
  input  logic                               window_sample,
  input  logic                               window_sample_first,
  input  logic [7:0]                         window_penalty,
  input  logic [3:0]                         window_cost_shift,
  input  logic [SAMPLE_BITS-1:0]             enter_pre,
  input  logic [SAMPLE_BITS-1:0]             leave_pre,
  input  logic [LAGS-1:0][SAMPLE_BITS-1:0]   enter_post,
  input  logic [LAGS-1:0][SAMPLE_BITS-1:0]   leave_post,

  output logic                               cost_valid,
  output logic                               cost_first,
  output logic [7:0]                         cost_penalty,
  output logic [LAGS-1:0][COST_BITS-1:0]     cost,
  output logic                               busy
);

  logic                                   term_valid;
  logic                                   term_first;
  logic                                   term_sample;
  logic                                   term_sample_first;
  logic                                   enter_active;
  logic                                   leave_active;
  logic [LAGS-1:0][SAMPLE_BITS:0]         change;
  logic [LAGS-1:0]                        change_carry;

  logic                                   sum_valid;
  logic                                   sum_sample_first;
  logic [LAGS-1:0][SAD_BITS-1:0]          sum;

  // ==========================================================================
  // Absolute differences
  // ==========================================================================

  // Each lag keeps the entering term less the leaving one, a 17-bit signed
  // change of its sum. The magnitudes stay in ones' complement and their
  // signs are added back as carries, so the stage holds one adder. Away
  // from a beat both terms are zero and the change adds nothing.
  assign enter_active = window_valid & window_enter;
  assign leave_active = window_valid & window_leave;

  for (genvar lag = 0; lag < LAGS; lag++) begin : g_term
    logic [SAMPLE_BITS:0]   enter_difference;
    logic [SAMPLE_BITS:0]   leave_difference;
    logic [SAMPLE_BITS-1:0] enter_magnitude;
    logic [SAMPLE_BITS-1:0] leave_magnitude;
    logic                   enter_negative;
    logic                   leave_negative;

    assign enter_difference = {enter_pre[SAMPLE_BITS-1], enter_pre} - {enter_post[lag][SAMPLE_BITS-1], enter_post[lag]};
    assign leave_difference = {leave_pre[SAMPLE_BITS-1], leave_pre} - {leave_post[lag][SAMPLE_BITS-1], leave_post[lag]};

    assign enter_negative  = enter_active & enter_difference[SAMPLE_BITS];
    assign leave_negative  = leave_active & leave_difference[SAMPLE_BITS];
    assign enter_magnitude = enter_active ? enter_difference[SAMPLE_BITS-1:0] ^ {SAMPLE_BITS{enter_negative}} : '0;
    assign leave_magnitude = leave_active ? leave_difference[SAMPLE_BITS-1:0] ^ {SAMPLE_BITS{leave_negative}} : '0;

    always_ff @(posedge clk) begin
      change[lag]       <= {1'b0, enter_magnitude} + {1'b1, ~leave_magnitude} + (SAMPLE_BITS+1)'(enter_negative);
      change_carry[lag] <= !leave_negative;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= window_valid;
    end
  end

  always_ff @(posedge clk) begin
    term_first        <= window_first;
    term_sample       <= window_sample;
    term_sample_first <= window_sample_first;
  end

  // ==========================================================================
  // Sliding sums
  // ==========================================================================

  // cleared by the first beat of a line, and held by a zero change between beats
  for (genvar lag = 0; lag < LAGS; lag++) begin : g_sum
    logic [SAD_BITS-1:0] sum_base;

    assign sum_base = term_valid & term_first ? '0 : sum[lag];

    always_ff @(posedge clk) begin
      sum[lag] <= sum_base + {{(SAD_BITS-SAMPLE_BITS-1){change[lag][SAMPLE_BITS]}}, change[lag]} + SAD_BITS'(change_carry[lag]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= term_valid & term_sample;
    end
  end

  always_ff @(posedge clk) begin
    sum_sample_first <= term_sample_first;
  end

  // ==========================================================================
  // Cost compression
  // ==========================================================================

  // The window's copy of the configuration is read here and in the array
  // without copies of their own. It is loaded as sample 0 of a line enters
  // the window, and the 30 beats before it carry no sample, so the last
  // sample of the line before has already left the array.
  // shift by fours, then by ones
  localparam int COARSE_BITS = COST_BITS + 3;

  for (genvar lag = 0; lag < LAGS; lag++) begin : g_cost
    logic [SAD_BITS-1:0]    coarse_full;
    logic [COARSE_BITS-1:0] coarse;
    logic                   coarse_saturate;
    logic [COARSE_BITS-1:0] fine;

    assign coarse_full     = sum[lag] >> {window_cost_shift[3:2], 2'b00};
    assign coarse          = coarse_full[COARSE_BITS-1:0];
    assign coarse_saturate = |coarse_full[SAD_BITS-1:COARSE_BITS];
    assign fine            = coarse >> window_cost_shift[1:0];

    always_ff @(posedge clk) begin
      cost[lag] <= coarse_saturate || |fine[COARSE_BITS-1:COST_BITS] ? '1 : fine[COST_BITS-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    cost_first <= sum_sample_first;
  end

  assign cost_penalty = window_penalty;
  assign busy = term_valid | sum_valid | cost_valid;

endmodule
