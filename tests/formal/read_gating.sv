// ==========================================================================
// read_gating.sv  Backtrack steps use only macros read for them
// ==========================================================================

module read_gating
  import dpt_pkg::*;
(
  input  logic                  clk,
  input  logic                  test_enable,
  input  logic                  rst_n,
  input  logic                  start_valid,
  input  logic [LAG_BITS-1:0]   start_lag,
  input  logic                  line_done,
  input  logic                  write_parity,
  input  logic [MACROS*32-1:0]  read_data,
  input  logic                  trk_ready
);

  logic                  gated_clk;
  logic                  start_take;
  logic [ADDR_BITS:0]    read_count;
  logic                  read_enable;
  logic [MACROS-1:0]     read_select;
  logic [ADDR_BITS-1:0]  read_address;
  logic                  trk_valid;
  logic [LAG_BITS-1:0]   trk_lag;
  logic [COST_BITS-1:0]  trk_cost_prev;
  logic [COST_BITS-1:0]  trk_cost;
  logic [COST_BITS-1:0]  trk_cost_next;
  logic                  busy;

  // The gate is the latch model of the lane's gate, enabled from busy as
  // the lane wires it. test_enable is free, so the gate can also open in
  // any other cycle, as it does in scan mode.
  dpt_clock_gate u_backtrack_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  dpt_backtrack u_backtrack (
    .clk           (clk),
    .gated_clk     (gated_clk),
    .rst_n         (rst_n),
    .start_valid   (start_valid),
    .start_take    (start_take),
    .start_lag     (start_lag),
    .line_done     (line_done),
    .write_parity  (write_parity),
    .read_count    (read_count),
    .read_enable   (read_enable),
    .read_select   (read_select),
    .read_address  (read_address),
    .read_data     (read_data),
    .trk_valid     (trk_valid),
    .trk_ready     (trk_ready),
    .trk_lag       (trk_lag),
    .trk_cost_prev (trk_cost_prev),
    .trk_cost      (trk_cost),
    .trk_cost_next (trk_cost_next),
    .busy          (busy)
  );

  // ==========================================================================
  // Inputs as the lane drives them
  // ==========================================================================

  // The track start is a lag of the line. Every word that the array writes
  // holds a lag 0 pointer that never points down and a lag LAGS-1 pointer
  // that never points up, so the read data is held to that in every cycle.
  always_comb begin
    assume (!start_valid || start_lag < LAG_BITS'(LAGS));
    assume (read_data[7:6] != 2'd1);
    assume (read_data[8*(LAGS-1)+6 +: 2] != 2'd2);
  end

  // ==========================================================================
  // Reset seen
  // ==========================================================================

  logic reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  // ==========================================================================
  // Read history
  // ==========================================================================

  // Every stage is counted in edges of clk. The macro takes read_select
  // at the edge that ends the read_enable cycle, its output is captured
  // at the next edge, and the step uses that word in the cycle after.
  logic                  enable_one;
  logic                  enable_two;
  logic [MACROS-1:0]     select_one;
  logic [MACROS-1:0]     select_two;
  logic [MACROS*32-1:0]  captured;

  always_ff @(posedge clk) begin
    enable_one <= read_enable;
    enable_two <= enable_one;
    select_one <= read_select;
    select_two <= select_one;
    captured   <= read_data;
  end

  // ==========================================================================
  // Fields of the step
  // ==========================================================================

  logic [LAG_BITS:0]  lag;
  logic [LAG_BITS:0]  prev_index;
  logic [LAG_BITS:0]  next_index;
  logic [7:0]         lag_field;
  logic [7:0]         prev_field;
  logic [7:0]         next_field;

  assign lag        = (LAG_BITS+1)'(u_backtrack.lag_q);
  assign prev_index = lag == '0 ? (LAG_BITS+1)'(2) : lag - 1'b1;
  assign next_index = lag == (LAG_BITS+1)'(LAGS - 1) ? (LAG_BITS+1)'(LAGS - 3) : lag + 1'b1;

  function automatic logic [7:0] field_of(logic [MACROS*32-1:0] word, logic [LAG_BITS:0] index);
    logic [7:0] field;
    field = '0;
    for (int position = 0; position < MACROS * 4; position++) begin
      if (index == (LAG_BITS+1)'(position)) begin
        field = word[8*position +: 8];
      end
    end
    return field;
  endfunction

  // fields at LAGS and above are written as zero
  function automatic logic read_for_step(logic [MACROS-1:0] select, logic [LAG_BITS:0] index);
    logic found;
    found = index >= (LAG_BITS+1)'(LAGS);
    for (int macro = 0; macro < MACROS; macro++) begin
      if (index / 4 == (LAG_BITS+1)'(macro) && select[macro]) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  assign lag_field  = field_of(captured, lag);
  assign prev_field = field_of(captured, prev_index);
  assign next_field = field_of(captured, next_index);

  // ==========================================================================
  // Step against its own read
  // ==========================================================================

  always_comb begin
    if (reset_seen && u_backtrack.data_valid) begin
      assert (enable_one);
    end
    if (reset_seen && u_backtrack.word_valid) begin
      assert (enable_two);
      assert (lag < (LAG_BITS+1)'(LAGS));

      assert (u_backtrack.pointer == lag_field[7:6]);
      assert (u_backtrack.item.cost == lag_field[COST_BITS-1:0]);
      assert (u_backtrack.item.cost_prev == prev_field[COST_BITS-1:0]);
      assert (u_backtrack.item.cost_next == next_field[COST_BITS-1:0]);

      assert (read_for_step(select_two, lag));
      assert (read_for_step(select_two, prev_index));
      assert (read_for_step(select_two, next_index));
    end
  end

endmodule
