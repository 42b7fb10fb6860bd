// ==========================================================================
// dpt_track_start.sv  Pipelined minimum over the final path metrics
// ==========================================================================

module dpt_track_start
  import dpt_pkg::*;
#(
  parameter int PATH_BITS = METRIC_BITS
)
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 line_done,
  input  logic [LAGS-1:0][PATH_BITS-1:0]       metric,

  output logic                                 start_valid,
  input  logic                                 start_take,
  output logic [LAG_BITS-1:0]                  start_lag,
  output logic                                 busy
);

  typedef struct packed {
    logic                   present;
    logic [LAG_BITS-1:0]    lag;
    logic [PATH_BITS-1:0]   metric;
  } candidate_t;

  // The higher lag wins only when strictly less, so ties keep the lowest.
  function automatic logic high_wins(
    logic                   low_present,
    logic [PATH_BITS-1:0]   low_metric,
    logic                   high_present,
    logic [PATH_BITS-1:0]   high_metric
  );
    logic [PATH_BITS-1:0] difference;
    difference = high_metric - low_metric;
    return high_present && (!low_present || difference[PATH_BITS-1]);
  endfunction

  function automatic candidate_t pick(candidate_t low, candidate_t high);
    return high_wins(low.present, low.metric, high.present, high.metric) ? high : low;
  endfunction

  candidate_t [3:0]          quarter;
  candidate_t [1:0]          level_three;
  logic [LAG_BITS-1:0]       winner_lag;
  logic                      quarter_valid;

  // ==========================================================================
  // First two levels
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter_valid <= 1'b0;
    end else begin
      quarter_valid <= line_done;
    end
  end

  // The quarter number gives the high lag bits and presence. The quarter
  // registers are read only in the cycle after line_done. A quarter with
  // one lag reads the array's metric without a register, because the
  // metrics hold still for at least 30 cycles after line_done.
  for (genvar index = 0; index < 4; index++) begin : g_quarter
    if (4 * index + 1 == LAGS) begin : g_single
      assign quarter[index] = '{present: 1'b1, lag: LAG_BITS'(4 * index), metric: metric[4 * index]};
    end else if (4 * index < LAGS) begin : g_held
      candidate_t [3:0]     member;
      candidate_t [1:0]     pair;
      candidate_t           best;
      logic [PATH_BITS-1:0] quarter_metric;
      logic [1:0]           quarter_lag;

      for (genvar slot = 0; slot < 4; slot++) begin : g_member
        if (4 * index + slot < LAGS) begin : g_used
          assign member[slot] = '{present: 1'b1, lag: LAG_BITS'(4 * index + slot), metric: metric[4 * index + slot]};
        end else begin : g_unused
          assign member[slot] = '{present: 1'b0, lag: LAG_BITS'(4 * index + slot), metric: '0};
        end
      end

      assign pair[0] = pick(member[0], member[1]);
      assign pair[1] = pick(member[2], member[3]);
      assign best    = pick(pair[0], pair[1]);

      always_ff @(posedge clk) begin
        quarter_metric <= best.metric;
        quarter_lag    <= best.lag[1:0];
      end

      assign quarter[index] = '{present: best.present, lag: {2'(index), quarter_lag}, metric: quarter_metric};
    end else begin : g_absent
      assign quarter[index] = '{present: 1'b0, lag: LAG_BITS'(4 * index), metric: '0};
    end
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
