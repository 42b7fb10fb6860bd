// ==========================================================================
// dpt_track_start.sv  Pipelined minimum over the final path metrics
// ==========================================================================

module dpt_track_start
  import dpt_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 line_done,
  input  logic [LAGS-1:0][METRIC_BITS-1:0]     metric,

  output logic                                 start_valid,
  input  logic                                 start_take,
  output logic [LAG_BITS-1:0]                  start_lag,
  output logic                                 busy
);

  localparam int LEAVES = 1 << LAG_BITS;

  typedef struct packed {
    logic                   present;
    logic [LAG_BITS-1:0]    lag;
    logic [METRIC_BITS-1:0] metric;
  } candidate_t;

  // The higher lag wins only when strictly less, so ties keep the lowest.
  function automatic logic high_wins(
    logic                   low_present,
    logic [METRIC_BITS-1:0] low_metric,
    logic                   high_present,
    logic [METRIC_BITS-1:0] high_metric
  );
    logic [METRIC_BITS-1:0] difference;
    difference = high_metric - low_metric;
    return high_present && (!low_present || difference[METRIC_BITS-1]);
  endfunction

  function automatic candidate_t pick(candidate_t low, candidate_t high);
    return high_wins(low.present, low.metric, high.present, high.metric) ? high : low;
  endfunction

  candidate_t [LEAVES-1:0]   leaf;
  candidate_t [LEAVES/2-1:0] level_one;
  candidate_t [LEAVES/4-1:0] level_two;
  logic [3:0][METRIC_BITS-1:0] quarter_metric;
  logic [3:0][1:0]             quarter_lag;
  candidate_t [LEAVES/4-1:0] quarter;
  candidate_t [1:0]          level_three;
  logic [LAG_BITS-1:0]       winner_lag;
  logic                      quarter_valid;

  // ==========================================================================
  // First two levels
  // ==========================================================================

  for (genvar lag = 0; lag < LEAVES; lag++) begin : g_leaf
    if (lag < LAGS) begin : g_used
      assign leaf[lag] = '{present: 1'b1, lag: LAG_BITS'(lag), metric: metric[lag]};
    end else begin : g_unused
      assign leaf[lag] = '{present: 1'b0, lag: LAG_BITS'(lag), metric: '0};
    end
  end

  for (genvar pair = 0; pair < LEAVES / 2; pair++) begin : g_one
    assign level_one[pair] = pick(leaf[2*pair], leaf[2*pair+1]);
  end

  for (genvar pair = 0; pair < LEAVES / 4; pair++) begin : g_two
    assign level_two[pair] = pick(level_one[2*pair], level_one[2*pair+1]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter_valid <= 1'b0;
    end else begin
      quarter_valid <= line_done;
    end
  end

  // the quarter number gives the high lag bits and presence
  always_ff @(posedge clk) begin
    if (line_done) begin
      for (int index = 0; index < 4; index++) begin
        quarter_metric[index] <= level_two[index].metric;
        quarter_lag[index]    <= level_two[index].lag[1:0];
      end
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_quarter
    assign quarter[index] = '{present: 4 * index < LAGS, lag: {2'(index), quarter_lag[index]}, metric: quarter_metric[index]};
  end

  // ==========================================================================
  // Last two levels
  // ==========================================================================

  assign level_three[0] = pick(quarter[0], quarter[1]);
  assign level_three[1] = pick(quarter[2], quarter[3]);
  assign winner_lag     = high_wins(level_three[0].present, level_three[0].metric, level_three[1].present, level_three[1].metric)
                        ? level_three[1].lag
                        : level_three[0].lag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
    end else if (quarter_valid) begin
      start_valid <= 1'b1;
    end else if (start_take) begin
      start_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (quarter_valid) begin
      start_lag <= winner_lag;
    end
  end

`ifndef SYNTHESIS
  // The check below waits until the reset has been seen low, because a
  // random start state that is clocked before any reset holds flags that no
  // line wrote.
  bit reset_seen = 1'b0;

  initial begin
    wait (rst_n == 1'b0);
    reset_seen = 1'b1;
  end

  // a new line completes only after the backtrack took the last start
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && quarter_valid) begin
      assert (!start_valid);
    end
  end
`endif

  assign busy = quarter_valid | start_valid;

endmodule
