// ==========================================================================
// kiewa_dpt.sv  Four-lane displacement tracker top level
// ==========================================================================

module kiewa_dpt
  import dpt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  // RF input, west edge
  input  logic                   rf_valid,
  output logic                   rf_ready,
  input  logic                   rf_first,
  input  logic [127:0]           rf_data,

  // output, east edge
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic                   out_first,
  output logic [127:0]           out_data,

  // register ring, north edge
  input  logic                   ring_in_valid,
  input  logic [3:0]             ring_in_data,
  output logic                   ring_out_valid,
  output logic [3:0]             ring_out_data,

  // test
  input  logic                   scan_en,
  input  logic                   scan_mode,
  // Ports 39 to 32 feed chains that are stitched in the layout.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_rst_n;
  logic ring_domain_clk;
  logic ring_domain_rst_n;
  logic core_up_ring;
  logic ring_up_core;

  dpt_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (core_rst_n)
  );

  dpt_clock_mux u_ring_clock (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .scan_mode       (scan_mode),
    .ring_domain_clk (ring_domain_clk)
  );

  dpt_reset_sync u_ring_reset (
    .clk         (ring_domain_clk),
    .async_rst_n (ring_rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (ring_domain_rst_n)
  );

  // Each domain sees the other's synchronized reset through a synchronizer,
  // so that no reset of one domain reaches a register of the other between
  // its clock edges. A side of a handshake starts a transfer only once the
  // other side is out of reset.
  dpt_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_up_ring (
    .clk      (ring_domain_clk),
    .rst_n    (ring_domain_rst_n),
    .async_in (core_rst_n),
    .sync_out (core_up_ring)
  );

  dpt_sync #(
    .RESET_VALUE (1'b0)
  ) u_ring_up_core (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (ring_domain_rst_n),
    .sync_out (ring_up_core)
  );

  // ==========================================================================
  // Register ring and crossings
  // ==========================================================================

  logic        file_valid;
  logic        file_ready;
  logic [12:0] file_data;
  logic        config_load;
  logic [12:0] config_word;
  logic [11:0] config_file;
  logic        config_loaded;
  logic        error_clear;
  logic        status_valid;
  logic        status_ready;
  logic [17:0] status_word;
  logic        status_load;
  logic [17:0] status_data;

  dpt_ring_node u_ring_node (
    .ring_clk       (ring_domain_clk),
    .ring_rst_n     (ring_domain_rst_n),
    .core_up        (core_up_ring),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .file_valid     (file_valid),
    .file_ready     (file_ready),
    .file_data      (file_data),
    .status_load    (status_load),
    .status_data    (status_data)
  );

  dpt_handshake #(
    .WIDTH (13)
  ) u_config_crossing (
    .src_clk     (ring_domain_clk),
    .src_rst_n   (ring_domain_rst_n),
    .src_peer_up (core_up_ring),
    .src_valid   (file_valid),
    .src_ready   (file_ready),
    .src_data    (file_data),
    .dst_clk     (clk),
    .dst_rst_n   (core_rst_n),
    .dst_load    (config_load),
    .dst_data    (config_word)
  );

  // The clear flag acts once, in the cycle after its file is loaded
  assign config_file = config_word[11:0];
  assign error_clear = config_loaded && config_word[12];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      config_loaded <= 1'b0;
    end else begin
      config_loaded <= config_load;
    end
  end

  dpt_handshake #(
    .WIDTH (18)
  ) u_status_crossing (
    .src_clk     (clk),
    .src_rst_n   (core_rst_n),
    .src_peer_up (ring_up_core),
    .src_valid   (status_valid),
    .src_ready   (status_ready),
    .src_data    (status_word),
    .dst_clk     (ring_domain_clk),
    .dst_rst_n   (ring_domain_rst_n),
    .dst_load    (status_load),
    .dst_data    (status_data)
  );

  // ==========================================================================
  // Status to the ring
  // ==========================================================================

  logic        configured;
  logic        framing_error;
  logic [15:0] line_count;
  logic [17:0] status_sent;
  logic        status_resend;

  assign status_word  = {configured, framing_error, line_count};
  assign status_valid = status_resend || (status_word != status_sent);

  // A new file follows every ring reset, so the status is sent again then to
  // refill the ring node's cleared copy.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_sent   <= 18'd0;
      status_resend <= 1'b1;
    end else if (status_valid && status_ready) begin
      status_sent   <= status_word;
      status_resend <= config_load;
    end else if (config_load) begin
      status_resend <= 1'b1;
    end
  end

  // ==========================================================================
  // Input split
  // ==========================================================================

  logic [3:0]   lane_valid;
  logic [3:0]   feed_ready;
  logic         lane_first;
  logic [127:0] lane_data;
  logic [7:0]   cfg_penalty;
  logic [3:0]   cfg_cost_shift;
  logic [3:0]   lane_taken;
  logic [11:0]  previous_file;

  dpt_input_split u_input_split (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .config_load    (config_load),
    .config_file    (config_file),
    .error_clear    (error_clear),
    .configured     (configured),
    .rf_valid       (rf_valid),
    .rf_ready       (rf_ready),
    .rf_first       (rf_first),
    .rf_data        (rf_data),
    .lane_valid     (lane_valid),
    .lane_ready     (feed_ready),
    .lane_first     (lane_first),
    .lane_data      (lane_data),
    .cfg_penalty    (cfg_penalty),
    .cfg_cost_shift (cfg_cost_shift),
    .lane_taken     (lane_taken),
    .previous_file  (previous_file),
    .framing_error  (framing_error)
  );

  // ==========================================================================
  // Lane port banks
  // ==========================================================================

  // Each lane has its own feed and intake registers, placed beside its pins,
  // so no path to or from a lane pin crosses the column or meets another
  // lane within the cycle.
  typedef struct packed {
    logic                   first;
    logic [SAMPLE_BITS-1:0] pre;
    logic [SAMPLE_BITS-1:0] post;
  } feed_sample_t;

  typedef struct packed {
    feed_sample_t           sample;
    logic [7:0]             penalty;
    logic [3:0]             cost_shift;
  } feed_beat_t;

  typedef struct packed {
    logic [LAG_BITS-1:0]  lag;
    logic [COST_BITS-1:0] cost_prev;
    logic [COST_BITS-1:0] cost;
    logic [COST_BITS-1:0] cost_next;
  } track_sample_t;

  logic [3:0]    lane_in_valid;
  logic [3:0]    lane_in_ready;
  feed_beat_t    lane_in_beat  [4];
  logic [3:0]    trk_valid;
  logic [3:0]    trk_ready;
  track_sample_t trk_sample    [4];
  logic [3:0]    intake_valid;
  track_sample_t intake_sample [4];
  logic          track_room;
  logic          track_take;

  // The four intake heads leave in the same cycle, so the fits, the reorder
  // writes and the strain units stay in lockstep.
  assign track_take = track_room && (intake_valid == 4'hf);

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane

    // feed buffer
    feed_beat_t   feed_beat;
    feed_beat_t   feed_head;
    feed_sample_t feed_spare;
    logic [11:0]  spare_file;
    logic         feed_head_valid;
    logic         feed_spare_valid;
    logic         feed_room;
    logic         feed_push;
    logic         feed_pop;
    logic [1:0]   feed_fill_next;

    assign feed_beat.sample.first = lane_first;
    assign feed_beat.sample.pre   = lane_data[32*lane +: 16];
    assign feed_beat.sample.post  = lane_data[32*lane+16 +: 16];
    assign feed_beat.penalty      = cfg_penalty;
    assign feed_beat.cost_shift   = cfg_cost_shift;

    // The spare keeps no file of its own. It is always the newest beat of
    // the lane, which is the split head once the lane has taken it and the
    // beat before the head until then, so its file is picked from those two.
    assign spare_file = lane_taken[lane] ? {cfg_cost_shift, cfg_penalty} : previous_file;

    assign feed_push = lane_valid[lane] && feed_ready[lane];
    assign feed_pop  = feed_head_valid && lane_in_ready[lane];

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        feed_head_valid  <= 1'b0;
        feed_spare_valid <= 1'b0;
      end else if (feed_pop) begin
        feed_head_valid  <= feed_spare_valid || feed_push;
        feed_spare_valid <= feed_spare_valid && feed_push;
      end else if (feed_push) begin
        feed_head_valid  <= 1'b1;
        feed_spare_valid <= feed_head_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (feed_pop && feed_spare_valid) begin
        feed_head <= {feed_spare, spare_file[7:0], spare_file[11:8]};
      end else if (feed_push && (feed_pop || !feed_head_valid)) begin
        feed_head <= feed_beat;
      end
    end

    always_ff @(posedge clk) begin
      if (feed_push && feed_head_valid && (feed_spare_valid || !feed_pop)) begin
        feed_spare <= feed_beat.sample;
      end
    end

    assign feed_fill_next = 2'(feed_head_valid) + 2'(feed_spare_valid) + 2'(feed_push) - 2'(feed_pop);

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        feed_room <= 1'b0;
      end else begin
        feed_room <= (feed_fill_next < 2'd2);
      end
    end

    assign feed_ready[lane]    = feed_room;
    assign lane_in_valid[lane] = feed_head_valid;
    assign lane_in_beat[lane]  = feed_head;

    // track intake buffer
    track_sample_t intake_head;
    track_sample_t intake_spare;
    logic          intake_head_valid;
    logic          intake_spare_valid;
    logic          intake_room;
    logic          intake_push;
    logic          intake_pop;
    logic [1:0]    intake_fill_next;

    assign intake_push = trk_valid[lane] && trk_ready[lane];
    assign intake_pop  = track_take;

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        intake_head_valid  <= 1'b0;
        intake_spare_valid <= 1'b0;
      end else if (intake_pop) begin
        intake_head_valid  <= intake_spare_valid || intake_push;
        intake_spare_valid <= intake_spare_valid && intake_push;
      end else if (intake_push) begin
        intake_head_valid  <= 1'b1;
        intake_spare_valid <= intake_head_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (intake_pop && intake_spare_valid) begin
        intake_head <= intake_spare;
      end else if (intake_push && (intake_pop || !intake_head_valid)) begin
        intake_head <= trk_sample[lane];
      end
    end

    always_ff @(posedge clk) begin
      if (intake_push && intake_head_valid && (intake_spare_valid || !intake_pop)) begin
        intake_spare <= trk_sample[lane];
      end
    end

    // The lane takes trk_ready straight into its output buffer enables, so
    // it comes from a register here and never from the join.
    assign intake_fill_next = 2'(intake_head_valid) + 2'(intake_spare_valid) + 2'(intake_push) - 2'(intake_pop);

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        intake_room <= 1'b0;
      end else begin
        intake_room <= (intake_fill_next < 2'd2);
      end
    end

    assign trk_ready[lane]     = intake_room;
    assign intake_valid[lane]  = intake_head_valid;
    assign intake_sample[lane] = intake_head;

  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  dpt_lane u_lane0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .in_valid       (lane_in_valid[0]),
    .in_ready       (lane_in_ready[0]),
    .in_first       (lane_in_beat[0].sample.first),
    .in_pre         (lane_in_beat[0].sample.pre),
    .in_post        (lane_in_beat[0].sample.post),
    .cfg_penalty    (lane_in_beat[0].penalty),
    .cfg_cost_shift (lane_in_beat[0].cost_shift),
    .trk_valid      (trk_valid[0]),
    .trk_ready      (trk_ready[0]),
    .trk_lag        (trk_sample[0].lag),
    .trk_cost_prev  (trk_sample[0].cost_prev),
    .trk_cost       (trk_sample[0].cost),
    .trk_cost_next  (trk_sample[0].cost_next),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0])
  );

  dpt_lane u_lane1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .in_valid       (lane_in_valid[1]),
    .in_ready       (lane_in_ready[1]),
    .in_first       (lane_in_beat[1].sample.first),
    .in_pre         (lane_in_beat[1].sample.pre),
    .in_post        (lane_in_beat[1].sample.post),
    .cfg_penalty    (lane_in_beat[1].penalty),
    .cfg_cost_shift (lane_in_beat[1].cost_shift),
    .trk_valid      (trk_valid[1]),
    .trk_ready      (trk_ready[1]),
    .trk_lag        (trk_sample[1].lag),
    .trk_cost_prev  (trk_sample[1].cost_prev),
    .trk_cost       (trk_sample[1].cost),
    .trk_cost_next  (trk_sample[1].cost_next),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8])
  );

  dpt_lane u_lane2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .in_valid       (lane_in_valid[2]),
    .in_ready       (lane_in_ready[2]),
    .in_first       (lane_in_beat[2].sample.first),
    .in_pre         (lane_in_beat[2].sample.pre),
    .in_post        (lane_in_beat[2].sample.post),
    .cfg_penalty    (lane_in_beat[2].penalty),
    .cfg_cost_shift (lane_in_beat[2].cost_shift),
    .trk_valid      (trk_valid[2]),
    .trk_ready      (trk_ready[2]),
    .trk_lag        (trk_sample[2].lag),
    .trk_cost_prev  (trk_sample[2].cost_prev),
    .trk_cost       (trk_sample[2].cost),
    .trk_cost_next  (trk_sample[2].cost_next),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16])
  );

  dpt_lane u_lane3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .in_valid       (lane_in_valid[3]),
    .in_ready       (lane_in_ready[3]),
    .in_first       (lane_in_beat[3].sample.first),
    .in_pre         (lane_in_beat[3].sample.pre),
    .in_post        (lane_in_beat[3].sample.post),
    .cfg_penalty    (lane_in_beat[3].penalty),
    .cfg_cost_shift (lane_in_beat[3].cost_shift),
    .trk_valid      (trk_valid[3]),
    .trk_ready      (trk_ready[3]),
    .trk_lag        (trk_sample[3].lag),
    .trk_cost_prev  (trk_sample[3].cost_prev),
    .trk_cost       (trk_sample[3].cost),
    .trk_cost_next  (trk_sample[3].cost_next),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24])
  );

  // The top's own chains are stitched in the layout.
  assign scan_out[SCAN_CHAINS-1:4*LANE_CHAINS] = '0;

  // ==========================================================================
  // Subsample fit
  // ==========================================================================

  // Displacement lies in 0 to 256*(LAGS-1) and strain within +-8192 at 13
  // lags (+-10240 at 16), so both are carried at these widths and widened
  // only at the output port.
  localparam int DISPLACEMENT_BITS = LAG_BITS + 8;
  localparam int STRAIN_BITS       = 15;
  localparam int LANE_BITS         = DISPLACEMENT_BITS + STRAIN_BITS;

  logic [3:0]                     fit_valid;
  logic [4*DISPLACEMENT_BITS-1:0] fit_displacement;

  for (genvar lane = 0; lane < 4; lane++) begin : g_fit
    dpt_subsample_fit #(
      .DISPLACEMENT_BITS (DISPLACEMENT_BITS)
    ) u_fit (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .track_valid  (track_take),
      .track_lag    (intake_sample[lane].lag),
      .cost_prev    (intake_sample[lane].cost_prev),
      .cost         (intake_sample[lane].cost),
      .cost_next    (intake_sample[lane].cost_next),
      .fit_valid    (fit_valid[lane]),
      .displacement (fit_displacement[DISPLACEMENT_BITS*lane +: DISPLACEMENT_BITS])
    );
  end

  // ==========================================================================
  // Reorder and strain
  // ==========================================================================

  logic                           read_room;
  logic                           advance;
  logic                           window_shift;
  logic [4*DISPLACEMENT_BITS-1:0] read_data;
  logic                           delay_shift;
  logic                           strain_load;
  logic                           strain_take;
  logic                           strain_hold;
  logic                           stream_valid;
  logic                           stream_first;
  logic                           stream_last;
  logic [4*LANE_BITS-1:0]         stream_data;

  dpt_reorder #(
    .DISPLACEMENT_BITS (DISPLACEMENT_BITS)
  ) u_reorder (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .track_take     (track_take),
    .track_room     (track_room),
    .write_valid    (fit_valid == 4'hf),
    .write_data     (fit_displacement),
    .read_room      (read_room),
    .advance        (advance),
    .window_shift   (window_shift),
    .read_data      (read_data),
    .delay_shift    (delay_shift),
    .strain_load    (strain_load),
    .strain_take    (strain_take),
    .strain_hold    (strain_hold),
    .stream_valid   (stream_valid),
    .stream_first   (stream_first),
    .stream_last    (stream_last)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_strain
    dpt_strain #(
      .DISPLACEMENT_BITS (DISPLACEMENT_BITS),
      .STRAIN_BITS       (STRAIN_BITS)
    ) u_strain (
      .clk              (clk),
      .advance          (advance),
      .window_shift     (window_shift),
      .displacement_in  (read_data[DISPLACEMENT_BITS*lane +: DISPLACEMENT_BITS]),
      .delay_shift      (delay_shift),
      .strain_load      (strain_load),
      .strain_take      (strain_take),
      .strain_hold      (strain_hold),
      .displacement_out (stream_data[LANE_BITS*lane +: DISPLACEMENT_BITS]),
      .strain_out       (stream_data[LANE_BITS*lane+DISPLACEMENT_BITS +: STRAIN_BITS])
    );
  end

  // ==========================================================================
  // Output
  // ==========================================================================

  dpt_output #(
    .DISPLACEMENT_BITS (DISPLACEMENT_BITS),
    .STRAIN_BITS       (STRAIN_BITS)
  ) u_output (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .stream_valid   (stream_valid),
    .stream_first   (stream_first),
    .stream_last    (stream_last),
    .stream_data    (stream_data),
    .read_room      (read_room),
    .advance        (advance),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_first      (out_first),
    .out_data       (out_data),
    .line_count     (line_count)
  );

endmodule
