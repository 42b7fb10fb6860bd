// ==========================================================================
// lane_start.sv  Track start never pending while the backtrack is armed
// ==========================================================================

module lane_start
  import dpt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic                  in_first,
  input  logic [15:0]           in_pre,
  input  logic [15:0]           in_post,
  input  logic [7:0]            cfg_penalty,
  input  logic [3:0]            cfg_cost_shift,
  input  logic                  trk_ready
);

  logic                    in_ready;
  logic                    trk_valid;
  logic [3:0]              trk_lag;
  logic [5:0]              trk_cost_prev;
  logic [5:0]              trk_cost;
  logic [5:0]              trk_cost_next;
  logic [LANE_CHAINS-1:0]  scan_out;

  // functional mode, scan held off
  dpt_lane u_lane (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_first       (in_first),
    .in_pre         (in_pre),
    .in_post        (in_post),
    .cfg_penalty    (cfg_penalty),
    .cfg_cost_shift (cfg_cost_shift),
    .trk_valid      (trk_valid),
    .trk_ready      (trk_ready),
    .trk_lag        (trk_lag),
    .trk_cost_prev  (trk_cost_prev),
    .trk_cost       (trk_cost),
    .trk_cost_next  (trk_cost_next),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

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
  // Track start while armed
  // ==========================================================================

  // the only state in which start_take depends on armed
  always_comb begin
    if (reset_seen) begin
      assert (!(u_lane.u_backtrack.start_valid && u_lane.u_backtrack.armed
                && !u_lane.u_backtrack.read_enable && !u_lane.u_backtrack.data_valid
                && !u_lane.u_backtrack.word_valid));
    end
  end

endmodule
