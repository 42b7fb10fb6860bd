// ==========================================================================
// sad_first.sv  Lane mutant 92 against the SAD unit and the array
// ==========================================================================

// Each side is a SAD unit followed by the array, as the lane wires them,
// the second side with mutant 92 in its SAD unit. Both take the same
// inputs, reset included, from the same start (every register at 0). Both
// units sit on the lane's forward clock, which is one gated branch, so a
// free-running clock with free inputs covers every edge that the gate
// lets through.

module sad_first
  import dpt_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              window_valid,
  input  logic                              window_first,
  input  logic                              window_enter,
  input  logic                              window_leave,
  input  logic                              window_sample,
  input  logic                              window_sample_first,
  input  logic [7:0]                        window_penalty,
  input  logic [3:0]                        window_cost_shift,
  input  logic [SAMPLE_BITS-1:0]            enter_pre,
  input  logic [SAMPLE_BITS-1:0]            leave_pre,
  input  logic [LAGS-1:0][SAMPLE_BITS-1:0]  enter_post,
  input  logic [LAGS-1:0][SAMPLE_BITS-1:0]  leave_post
);

  logic                              cost_valid    [2];
  logic                              cost_first    [2];
  logic [7:0]                        cost_penalty  [2];
  logic [LAGS-1:0][COST_BITS-1:0]    cost          [2];
  logic                              sad_busy      [2];

  logic                              write_enable  [2];
  logic [ADDR_BITS-1:0]              write_address [2];
  logic [MACROS*32-1:0]              write_data    [2];
  logic                              write_parity  [2];
  logic                              line_done     [2];
  logic [LAGS-1:0][METRIC_BITS-1:0]  metric        [2];
  logic                              acs_busy      [2];

  // ==========================================================================
  // Design side
  // ==========================================================================

  dpt_sad u_design_sad (
    .clk                 (clk),
    .rst_n               (rst_n),
    .window_valid        (window_valid),
    .window_first        (window_first),
    .window_enter        (window_enter),
    .window_leave        (window_leave),
    .window_sample       (window_sample),
    .window_sample_first (window_sample_first),
    .window_penalty      (window_penalty),
    .window_cost_shift   (window_cost_shift),
    .enter_pre           (enter_pre),
    .leave_pre           (leave_pre),
    .enter_post          (enter_post),
    .leave_post          (leave_post),
    .cost_valid          (cost_valid[0]),
    .cost_first          (cost_first[0]),
    .cost_penalty        (cost_penalty[0]),
    .cost                (cost[0]),
    .busy                (sad_busy[0])
  );

  dpt_acs u_design_acs (
    .clk           (clk),
    .rst_n         (rst_n),
    .cost_valid    (cost_valid[0]),
    .cost_first    (cost_first[0]),
    .cost_penalty  (cost_penalty[0]),
    .cost          (cost[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .write_parity  (write_parity[0]),
    .line_done     (line_done[0]),
    .metric        (metric[0]),
    .busy          (acs_busy[0])
  );

  // ==========================================================================
  // Mutant side
  // ==========================================================================

  dpt_sad_mutant u_mutant_sad (
    .clk                 (clk),
    .rst_n               (rst_n),
    .window_valid        (window_valid),
    .window_first        (window_first),
    .window_enter        (window_enter),
    .window_leave        (window_leave),
    .window_sample       (window_sample),
    .window_sample_first (window_sample_first),
    .window_penalty      (window_penalty),
    .window_cost_shift   (window_cost_shift),
    .enter_pre           (enter_pre),
    .leave_pre           (leave_pre),
    .enter_post          (enter_post),
    .leave_post          (leave_post),
    .cost_valid          (cost_valid[1]),
    .cost_first          (cost_first[1]),
    .cost_penalty        (cost_penalty[1]),
    .cost                (cost[1]),
    .busy                (sad_busy[1])
  );

  dpt_acs u_mutant_acs (
    .clk           (clk),
    .rst_n         (rst_n),
    .cost_valid    (cost_valid[1]),
    .cost_first    (cost_first[1]),
    .cost_penalty  (cost_penalty[1]),
    .cost          (cost[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .write_parity  (write_parity[1]),
    .line_done     (line_done[1]),
    .metric        (metric[1]),
    .busy          (acs_busy[1])
  );

  // ==========================================================================
  // Outputs that the lane uses
  // ==========================================================================

  // sad_busy and acs_busy enable the forward gate, metric feeds the track
  // start, and the write port goes to the memory wrapper, which drives the
  // macro's write enables from write_enable and never reads that port. The
  // costs between the units are compared only beside cost_valid, because
  // the array reads them only in its own data registers.
  always_comb begin
    assert (sad_busy[0] == sad_busy[1]);
    assert (cost_valid[0] == cost_valid[1]);
    if (cost_valid[0]) begin
      assert (cost_first[0] == cost_first[1]);
      assert (cost_penalty[0] == cost_penalty[1]);
      assert (cost[0] == cost[1]);
    end

    assert (write_enable[0] == write_enable[1]);
    assert (write_address[0] == write_address[1]);
    assert (write_parity[0] == write_parity[1]);
    assert (line_done[0] == line_done[1]);
    assert (metric[0] == metric[1]);
    assert (acs_busy[0] == acs_busy[1]);
`ifdef WEAKENED
    // claims the data pins equal while no write is enabled too
    assert (write_data[0] == write_data[1]);
`else
    if (write_enable[0]) begin
      assert (write_data[0] == write_data[1]);
    end
`endif
  end

endmodule
