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
  logic [7:0]                             term_penalty;
  logic [3:0]                             term_cost_shift;
  logic [LAGS-1:0][SAMPLE_BITS-1:0]       enter_term;
  logic [LAGS-1:0][SAMPLE_BITS-1:0]       leave_term;
  logic [LAGS-1:0]                        enter_sign;
  logic [LAGS-1:0]                        leave_sign;

  logic                                   sum_valid;
  logic                                   sum_sample_first;
  logic [7:0]                             sum_penalty;
  logic [3:0]                             sum_cost_shift;
  logic [LAGS-1:0][SAD_BITS-1:0]          sum;

  logic [3:0]                             cost_shift_q;
  logic [3:0]                             cost_shift;

  // ==========================================================================
  // Absolute differences
  // ==========================================================================

  // A term is kept as its ones' complement magnitude and its sign, and the
  // sum adds the sign back, to keep one carry chain a term.
  for (genvar lag = 0; lag < LAGS; lag++) begin : g_term
    logic [SAMPLE_BITS:0] enter_difference;
    logic [SAMPLE_BITS:0] leave_difference;

    assign enter_difference = {enter_pre[SAMPLE_BITS-1], enter_pre} - {enter_post[lag][SAMPLE_BITS-1], enter_post[lag]};
    assign leave_difference = {leave_pre[SAMPLE_BITS-1], leave_pre} - {leave_post[lag][SAMPLE_BITS-1], leave_post[lag]};

    always_ff @(posedge clk) begin
      enter_term[lag] <= window_enter ? enter_difference[SAMPLE_BITS-1:0] ^ {SAMPLE_BITS{enter_difference[SAMPLE_BITS]}} : '0;
      enter_sign[lag] <= window_enter & enter_difference[SAMPLE_BITS];
      leave_term[lag] <= window_leave ? leave_difference[SAMPLE_BITS-1:0] ^ {SAMPLE_BITS{leave_difference[SAMPLE_BITS]}} : '0;
      leave_sign[lag] <= window_leave & leave_difference[SAMPLE_BITS];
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
    if (window_valid) begin
      term_first        <= window_first;
      term_sample       <= window_sample;
      term_sample_first <= window_sample_first;
    end
  end

  always_ff @(posedge clk) begin
    if (window_valid & window_sample_first) begin
      term_penalty    <= window_penalty;
      term_cost_shift <= window_cost_shift;
    end
  end

  // ==========================================================================
  // Sliding sums
  // ==========================================================================

  // cleared by the first beat of a line, leaving term as complement plus one
  for (genvar lag = 0; lag < LAGS; lag++) begin : g_sum
    logic [SAD_BITS-1:0] sum_base;
    logic [SAD_BITS-1:0] leave_complement;

    assign sum_base         = term_first ? '0 : sum[lag];
    assign leave_complement = ~SAD_BITS'(leave_term[lag]);

    always_ff @(posedge clk) begin
      if (term_valid) begin
        sum[lag] <= sum_base
                  + SAD_BITS'(enter_term[lag])
                  + leave_complement
                  + SAD_BITS'(enter_sign[lag])
                  + SAD_BITS'(!leave_sign[lag]);
      end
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
    if (term_valid) begin
      sum_sample_first <= term_sample_first;
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid & term_sample_first) begin
      sum_penalty    <= term_penalty;
      sum_cost_shift <= term_cost_shift;
    end
  end

  // ==========================================================================
  // Cost compression
  // ==========================================================================

  // The shift of a line is loaded when its sample 0 gets here, so the
  // samples of the line before keep their own.
  assign cost_shift = sum_sample_first ? sum_cost_shift : cost_shift_q;

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      cost_shift_q <= cost_shift;
    end
  end

  // shift by fours, then by ones
  localparam int COARSE_BITS = COST_BITS + 3;

  for (genvar lag = 0; lag < LAGS; lag++) begin : g_cost
    logic [SAD_BITS-1:0]    coarse_full;
    logic [COARSE_BITS-1:0] coarse;
    logic                   coarse_saturate;
    logic [COARSE_BITS-1:0] fine;

    assign coarse_full     = sum[lag] >> {cost_shift[3:2], 2'b00};
    assign coarse          = coarse_full[COARSE_BITS-1:0];
    assign coarse_saturate = |coarse_full[SAD_BITS-1:COARSE_BITS];
    assign fine            = coarse >> cost_shift[1:0];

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
    if (sum_valid) begin
      cost_first <= sum_sample_first;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid & sum_sample_first) begin
      cost_penalty <= sum_penalty;
    end
  end

  assign busy = term_valid | sum_valid | cost_valid;

endmodule
