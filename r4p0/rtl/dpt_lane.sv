// ==========================================================================
// dpt_lane.sv  Hardened tracking lane
// ==========================================================================

module dpt_lane
  import dpt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic                   in_first,
  input  logic [15:0]            in_pre,
  input  logic [15:0]            in_post,
  input  logic [7:0]             cfg_penalty,
  input  logic [3:0]             cfg_cost_shift,

  output logic                   trk_valid,
  input  logic                   trk_ready,
  output logic [3:0]             trk_lag,
  output logic [5:0]             trk_cost_prev,
  output logic [5:0]             trk_cost,
  output logic [5:0]             trk_cost_next,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out
);

  // Path metrics are held modulo 2^PATH_BITS, the least width whose half
  // exceeds the widest spread between lags plus one penalty, so that the
  // modulo order is the true order (4,071 at 13 lags, 13 bits).
  localparam int MAX_PENALTY = 255;
  localparam int MAX_COST    = (1 << COST_BITS) - 1;
  localparam int PATH_BITS   = $clog2((LAGS - 1) * (MAX_PENALTY + MAX_COST) + MAX_PENALTY + 1) + 1;

  logic                                 forward_clk;
  logic                                 backtrack_clk;
  logic                                 forward_enable;
  logic                                 backtrack_enable;

  logic                                 beat_valid;
  logic                                 beat_first;
  logic                                 beat_enter;
  logic                                 beat_leave;
  logic                                 beat_sample;
  logic                                 beat_sample_first;
  logic [SAMPLE_BITS-1:0]               beat_pre;
  logic [SAMPLE_BITS-1:0]               beat_post;
  logic [7:0]                           line_penalty;
  logic [3:0]                           line_cost_shift;

  logic                                 window_valid;
  logic                                 window_first;
  logic                                 window_enter;
  logic                                 window_leave;
  logic                                 window_sample;
  logic                                 window_sample_first;
  logic [7:0]                           window_penalty;
  logic [3:0]                           window_cost_shift;
  logic [SAMPLE_BITS-1:0]               enter_pre;
  logic [SAMPLE_BITS-1:0]               leave_pre;
  logic [LAGS-1:0][SAMPLE_BITS-1:0]     enter_post;
  logic [LAGS-1:0][SAMPLE_BITS-1:0]     leave_post;

  logic                                 cost_valid;
  logic                                 cost_first;
  logic [7:0]                           cost_penalty;
  logic [LAGS-1:0][COST_BITS-1:0]       cost;
  logic                                 sad_busy;

  logic                                 write_enable;
  logic [ADDR_BITS-1:0]                 write_address;
  logic [MACROS*32-1:0]                 write_data;
  logic                                 write_parity;
  logic                                 line_done;
  logic [LAGS-1:0][PATH_BITS-1:0]       metric;
  logic                                 acs_busy;

  logic                                 start_valid;
  logic                                 start_take;
  logic [LAG_BITS-1:0]                  start_lag;
  logic                                 track_busy;

  logic [ADDR_BITS:0]                   read_count;
  logic                                 read_enable;
  logic [MACROS-1:0]                    read_select;
  logic [ADDR_BITS-1:0]                 read_address;
  logic [MACROS*32-1:0]                 read_data;
  logic                                 backtrack_busy;

  logic                                 unused_scan;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // open while any stage or the output buffer holds data
  assign forward_enable   = beat_valid | window_valid | sad_busy | acs_busy | track_busy;
  assign backtrack_enable = backtrack_busy;

  dpt_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (forward_enable),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  dpt_clock_gate u_backtrack_gate (
    .clk         (clk),
    .enable      (backtrack_enable),
    .test_enable (scan_en),
    .gated_clk   (backtrack_clk)
  );

  // ==========================================================================
  // Forward pass
  // ==========================================================================

  dpt_lane_input u_input (
    .clk               (clk),
    .rst_n             (rst_n),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_first          (in_first),
    .in_pre            (in_pre),
    .in_post           (in_post),
    .cfg_penalty       (cfg_penalty),
    .cfg_cost_shift    (cfg_cost_shift),
    .read_count        (read_count),
    .beat_valid        (beat_valid),
    .beat_first        (beat_first),
    .beat_enter        (beat_enter),
    .beat_leave        (beat_leave),
    .beat_sample       (beat_sample),
    .beat_sample_first (beat_sample_first),
    .beat_pre          (beat_pre),
    .beat_post         (beat_post),
    .line_penalty      (line_penalty),
    .line_cost_shift   (line_cost_shift)
  );

  dpt_sad_window u_window (
    .clk                 (forward_clk),
    .rst_n               (rst_n),
    .beat_valid          (beat_valid),
    .beat_first          (beat_first),
    .beat_enter          (beat_enter),
    .beat_leave          (beat_leave),
    .beat_sample         (beat_sample),
    .beat_sample_first   (beat_sample_first),
    .beat_pre            (beat_pre),
    .beat_post           (beat_post),
    .line_penalty        (line_penalty),
    .line_cost_shift     (line_cost_shift),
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
    .leave_post          (leave_post)
  );

  dpt_sad u_sad (
    .clk                 (forward_clk),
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
    .cost_valid          (cost_valid),
    .cost_first          (cost_first),
    .cost_penalty        (cost_penalty),
    .cost                (cost),
    .busy                (sad_busy)
  );

  dpt_acs #(
    .PATH_BITS (PATH_BITS)
  ) u_acs (
    .clk           (forward_clk),
    .rst_n         (rst_n),
    .cost_valid    (cost_valid),
    .cost_first    (cost_first),
    .cost_penalty  (cost_penalty),
    .cost          (cost),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_parity  (write_parity),
    .line_done     (line_done),
    .metric        (metric),
    .busy          (acs_busy)
  );

  dpt_track_start #(
    .PATH_BITS (PATH_BITS)
  ) u_track_start (
    .clk         (forward_clk),
    .rst_n       (rst_n),
    .line_done   (line_done),
    .metric      (metric),
    .start_valid (start_valid),
    .start_take  (start_take),
    .start_lag   (start_lag),
    .busy        (track_busy)
  );

  // ==========================================================================
  // Memory
  // ==========================================================================

`ifndef SYNTHESIS
  // The check below waits until the reset has been seen low, because a
  // random start state that is clocked before any reset holds flags that no
  // line wrote.
  bit reset_seen = 1'b0;

  initial begin
    wait (rst_n == 1'b0);
    reset_seen = 1'b1;
  end

  // writes trail the backtrack reads of the line before
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && write_enable) begin
      assert (read_count > {1'b0, write_address ^ {ADDR_BITS{write_parity}}});
    end
  end

  // no write meets a read of the same word in any macro
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && write_enable && read_enable) begin
      assert (write_address != read_address);
    end
  end
`endif

  for (genvar index = 0; index < MACROS; index++) begin : g_memory
    dpt_sram_512x32 u_sram (
      .clk     (clk),
      .wr_en   (write_enable),
      .wr_addr (write_address),
      .wr_data (write_data[32*index +: 32]),
      .rd_en   (read_select[index]),
      .rd_addr (read_address),
      .rd_data (read_data[32*index +: 32])
    );
  end

  // ==========================================================================
  // Backtrack
  // ==========================================================================

  dpt_backtrack u_backtrack (
    .clk           (clk),
    .gated_clk     (backtrack_clk),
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
    .busy          (backtrack_busy)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched in the layout. The sink keeps the unread scan
  // inputs out of lint.
  assign scan_out    = '0;
  assign unused_scan = ^{scan_mode, scan_in};

endmodule
