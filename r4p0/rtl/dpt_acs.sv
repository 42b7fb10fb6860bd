// ==========================================================================
// dpt_acs.sv  Add-compare-select array of the lane
// ==========================================================================

module dpt_acs
  import dpt_pkg::*;
#(
  parameter int PATH_BITS = METRIC_BITS
)
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 cost_valid,
  input  logic                                 cost_first,
  input  logic [7:0]                           cost_penalty,
  input  logic [LAGS-1:0][COST_BITS-1:0]       cost,

  output logic                                 write_enable,
  output logic [ADDR_BITS-1:0]                 write_address,
  output logic [MACROS*32-1:0]                 write_data,
  output logic                                 write_parity,
  output logic                                 line_done,
  output logic [LAGS-1:0][PATH_BITS-1:0]       metric,
  output logic                                 busy
);

  localparam int PLUS_BITS = COST_BITS + 3;

  logic                                   prep_valid;
  logic                                   prep_first;
  logic                                   prep_last;
  logic [ADDR_BITS-1:0]                   prep_address;
  logic [LAGS-1:0][COST_BITS-1:0]         prep_cost;

  logic [ADDR_BITS-1:0]                   sample_count;
  logic [ADDR_BITS-1:0]                   sample;

  logic [LAGS-1:0][1:0]                   pointer;
  logic [LAGS-1:0][COST_BITS-1:0]         written_cost;
  logic                                   write_last;

  // ==========================================================================
  // Sample number
  // ==========================================================================

  assign sample = cost_first ? '0 : sample_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      write_parity <= 1'b0;
    end else begin
      if (cost_valid) begin
        sample_count <= sample + 1'b1;
      end
      if (line_done) begin
        write_parity <= !write_parity;
      end
    end
  end

  // ==========================================================================
  // Cost plus penalty
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_valid <= 1'b0;
    end else begin
      prep_valid <= cost_valid;
    end
  end

  // odd lines write in falling address order
  always_ff @(posedge clk) begin
    prep_first   <= cost_first;
    prep_last    <= &sample;
    prep_address <= sample ^ {ADDR_BITS{write_parity}};
  end

  // Data words load on every edge and are read only beside a valid bit.
  // The cost reads zero away from a sample, so a metric that stays holds.
  always_ff @(posedge clk) begin
    prep_cost <= cost_valid ? cost : '0;
  end

  // ==========================================================================
  // Add-compare-select
  // ==========================================================================

  // The candidate sums are formed beside the compares and selected last,
  // to keep one adder or one compare in the loop. The cost plus penalty
  // comes from registers ahead of the metric adders, off the loop. Sample
  // 0 starts from D(-1,l) = 0, and a cycle without a sample stays.
  for (genvar lag = 0; lag < LAGS; lag++) begin : g_cell
    logic [PATH_BITS-1:0]   stay;
    logic [PATH_BITS-1:0]   down;
    logic [PATH_BITS-1:0]   up;
    logic [PATH_BITS-1:0]   step;
    logic [PATH_BITS-1:0]   down_minus_stay;
    logic [PATH_BITS-1:0]   up_minus_stay;
    logic [PATH_BITS-1:0]   up_minus_down;
    logic                   down_wins;
    logic                   up_wins;
    logic                   up_beats_down;
    logic                   take_stay;
    logic                   take_down;
    logic [PATH_BITS-1:0]   stay_sum;
    logic [PATH_BITS-1:0]   down_sum;
    logic [PATH_BITS-1:0]   up_sum;
    logic [PLUS_BITS-1:0]   cost_plus;

    assign stay = metric[lag];
    assign step = PATH_BITS'(cost_penalty);

    if (lag > 0) begin : g_down
      assign down = metric[lag-1];
    end else begin : g_no_down
      assign down = stay;
    end

    if (lag < LAGS - 1) begin : g_up
      assign up = metric[lag+1];
    end else begin : g_no_up
      assign up = stay;
    end

    // modulo compares, a < b when a - b has its top bit set
    assign down_minus_stay = down + step - stay;
    assign up_minus_stay   = up + step - stay;
    assign up_minus_down   = up - down;
    assign down_wins       = lag > 0 && down_minus_stay[PATH_BITS-1];
    assign up_wins         = lag < LAGS - 1 && up_minus_stay[PATH_BITS-1];
    assign up_beats_down   = lag == 0 || (lag < LAGS - 1 && up_minus_down[PATH_BITS-1]);

    // candidate sums
    assign cost_plus = PLUS_BITS'(prep_cost[lag]) + PLUS_BITS'(cost_penalty);
    assign stay_sum  = stay + PATH_BITS'(prep_cost[lag]);
    assign down_sum  = down + PATH_BITS'(cost_plus);
    assign up_sum    = up + PATH_BITS'(cost_plus);

    // ties go to stay, then to down
    assign take_stay = !prep_valid || prep_first || !(down_wins || up_wins);
    assign take_down = !take_stay && !up_beats_down;

    always_ff @(posedge clk) begin
      if (prep_valid & prep_first) begin
        metric[lag] <= PATH_BITS'(prep_cost[lag]);
      end else if (take_stay) begin
        metric[lag] <= stay_sum;
      end else if (take_down) begin
        metric[lag] <= down_sum;
      end else begin
        metric[lag] <= up_sum;
      end
    end

    always_ff @(posedge clk) begin
      written_cost[lag] <= prep_cost[lag];
    end

    // the edge lags can only step inward, so they keep one pointer bit
    if (lag == 0) begin : g_pointer_up
      logic moved_up;

      always_ff @(posedge clk) begin
        moved_up <= !take_stay;
      end

      assign pointer[lag] = {moved_up, 1'b0};
    end else if (lag == LAGS - 1) begin : g_pointer_down
      logic moved_down;

      always_ff @(posedge clk) begin
        moved_down <= !take_stay;
      end

      assign pointer[lag] = {1'b0, moved_down};
    end else begin : g_pointer
      logic [1:0] choice;

      always_ff @(posedge clk) begin
        choice <= take_stay ? 2'd0 : take_down ? 2'd1 : 2'd2;
      end

      assign pointer[lag] = choice;
    end
  end

  // ==========================================================================
  // Memory write
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= prep_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (prep_valid) begin
      write_address <= prep_address;
      write_last    <= prep_last;
    end
  end

  // lag 4m+j of macro m sits in bits 8j+7:8j, absent lags read zero
  for (genvar field = 0; field < MACROS * 4; field++) begin : g_pack
    if (field < LAGS) begin : g_lag
      assign write_data[8*field +: 8] = {pointer[field], written_cost[field]};
    end else begin : g_empty
      assign write_data[8*field +: 8] = '0;
    end
  end

  assign line_done = write_enable & write_last;
  assign busy      = prep_valid | write_enable;

endmodule
