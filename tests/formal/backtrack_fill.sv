// ==========================================================================
// backtrack_fill.sv  Backtrack output buffer never overfilled
// ==========================================================================

module backtrack_fill
  import dpt_pkg::*;
(
  input  logic                  clk,
  input  logic                  gated_clk,
  input  logic                  rst_n,
  input  logic                  start_valid,
  input  logic [LAG_BITS-1:0]   start_lag,
  input  logic                  line_done,
  input  logic                  write_parity,
  input  logic [MACROS*32-1:0]  read_data,
  input  logic                  trk_ready
);

  logic                  start_take;
  logic [ADDR_BITS:0]    read_count;
  logic                  read_enable;
  logic [ADDR_BITS-1:0]  read_address;
  logic                  trk_valid;
  logic [LAG_BITS-1:0]   trk_lag;
  logic [COST_BITS-1:0]  trk_cost_prev;
  logic [COST_BITS-1:0]  trk_cost;
  logic [COST_BITS-1:0]  trk_cost_next;
  logic                  busy;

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
  // Reset seen
  // ==========================================================================

  // The registers start anywhere and every input is free, both clocks
  // included, so the property holds from the first reset on.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  // ==========================================================================
  // Fill of entry 4
  // ==========================================================================

  // Entry 4 is the last of the five. Its fill differs from one that
  // ignores kept_valid[4] only when a word arrives while entries 3 and 4
  // are both kept.
  always_comb begin
    if (reset_seen) begin
`ifdef WEAKENED
      assert (!u_backtrack.fill[4]);
`else
      assert (!(u_backtrack.word_valid && u_backtrack.kept_valid[3] && u_backtrack.kept_valid[4]));
`endif
    end
  end

endmodule
