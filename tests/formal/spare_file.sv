// ==========================================================================
// spare_file.sv  Lanes take every split head together
// ==========================================================================

module spare_file
  import dpt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   rf_valid,
  input  logic                   rf_first,
  input  logic [127:0]           rf_data,
  input  logic                   out_ready,
  input  logic                   ring_in_valid,
  input  logic [3:0]             ring_in_data,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in
);

  logic                   rf_ready;
  logic                   out_valid;
  logic                   out_first;
  logic [127:0]           out_data;
  logic                   ring_out_valid;
  logic [3:0]             ring_out_data;
  logic [SCAN_CHAINS-1:0] scan_out;

  kiewa_dpt u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rf_valid       (rf_valid),
    .rf_ready       (rf_ready),
    .rf_first       (rf_first),
    .rf_data        (rf_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_first      (out_first),
    .out_data       (out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Reset seen
  // ==========================================================================

  // Registers start anywhere and every input is free in every step, so the
  // properties hold from the first core reset on. The flag is set while the
  // core reset is low in a low clock phase, because only then have the
  // lane clock gates also taken their reset enables.
  logic reset_seen = 1'b0;

  always_latch begin
    if (!clk && !u_dut.core_rst_n) begin
      reset_seen = 1'b1;
    end
  end

  // ==========================================================================
  // Spare configuration select
  // ==========================================================================

  // no lane has taken a split head that another lane has not
  always_comb begin
    if (reset_seen) begin
      assert (u_dut.lane_taken == 4'h0);
    end
  end

`ifndef WEAKENED
  // ==========================================================================
  // Induction lemmas
  // ==========================================================================

  // Lanes 1 to 3 hold the control state of lane 0, in their feed and intake
  // buffers and in every lane register that in_ready and trk_valid depend
  // on. A register without reset counts only beside its valid bit. Sample
  // data and configuration reach none of these, so the lemmas carry
  // themselves from one cycle to the next.
  typedef struct packed {
    logic head_valid;
    logic spare_valid;
    logic room;
    logic head_first;
    logic spare_first;
    logic intake_head_valid;
    logic intake_spare_valid;
    logic intake_room;
  } channel_t;

  typedef struct packed {
    logic       port_valid;
    logic       port_ready;
    logic       port_first;
    logic       ready;
    logic       line_open;
    logic [9:0] beat_count;
    logic       window_valid;
    logic       window_sample;
    logic       window_sample_first;
    logic       term_valid;
    logic       term_sample;
    logic       term_sample_first;
    logic       sum_valid;
    logic       sum_sample_first;
    logic       cost_valid;
    logic       cost_first;
    logic       prep_valid;
    logic       prep_last;
    logic [8:0] sample_count;
    logic       write_enable;
    logic       write_last;
    logic       quarter_valid;
    logic       start_valid;
    logic       armed;
    logic       read_enable;
    logic       data_valid;
    logic       word_valid;
    logic [9:0] read_count;
    logic [4:0] entry_valid;
    logic       forward_open;
    logic       backtrack_open;
  } lane_t;

  channel_t channel [4];
  lane_t    lane    [4];

  // feed and intake buffers
  for (genvar index = 0; index < 4; index++) begin : g_channel
    assign channel[index] = '{
      head_valid:         u_dut.g_lane[index].feed_head_valid,
      spare_valid:        u_dut.g_lane[index].feed_spare_valid,
      room:               u_dut.g_lane[index].feed_room,
      head_first:         u_dut.g_lane[index].feed_head_valid & u_dut.g_lane[index].feed_head.sample.first,
      spare_first:        u_dut.g_lane[index].feed_spare_valid & u_dut.g_lane[index].feed_spare.first,
      intake_head_valid:  u_dut.g_lane[index].intake_head_valid,
      intake_spare_valid: u_dut.g_lane[index].intake_spare_valid,
      intake_room:        u_dut.g_lane[index].intake_room
    };
  end

  // lane registers
`define LANE_CONTROL(name) '{ \
    port_valid:          u_dut.name.u_input.port_valid, \
    port_ready:          u_dut.name.u_input.port_ready, \
    port_first:          u_dut.name.u_input.port_valid & u_dut.name.u_input.port_first, \
    ready:               u_dut.name.u_input.ready_q, \
    line_open:           u_dut.name.u_input.line_open, \
    beat_count:          u_dut.name.u_input.beat_count, \
    window_valid:        u_dut.name.u_window.window_valid, \
    window_sample:       u_dut.name.u_window.window_valid & u_dut.name.u_window.window_sample, \
    window_sample_first: u_dut.name.u_window.window_valid & u_dut.name.u_window.window_sample_first, \
    term_valid:          u_dut.name.u_sad.term_valid, \
    term_sample:         u_dut.name.u_sad.term_valid & u_dut.name.u_sad.term_sample, \
    term_sample_first:   u_dut.name.u_sad.term_valid & u_dut.name.u_sad.term_sample_first, \
    sum_valid:           u_dut.name.u_sad.sum_valid, \
    sum_sample_first:    u_dut.name.u_sad.sum_valid & u_dut.name.u_sad.sum_sample_first, \
    cost_valid:          u_dut.name.u_sad.cost_valid, \
    cost_first:          u_dut.name.u_sad.cost_valid & u_dut.name.u_sad.cost_first, \
    prep_valid:          u_dut.name.u_acs.prep_valid, \
    prep_last:           u_dut.name.u_acs.prep_valid & u_dut.name.u_acs.prep_last, \
    sample_count:        u_dut.name.u_acs.sample_count, \
    write_enable:        u_dut.name.u_acs.write_enable, \
    write_last:          u_dut.name.u_acs.write_enable & u_dut.name.u_acs.write_last, \
    quarter_valid:       u_dut.name.u_track_start.quarter_valid, \
    start_valid:         u_dut.name.u_track_start.start_valid, \
    armed:               u_dut.name.u_backtrack.armed, \
    read_enable:         u_dut.name.u_backtrack.read_enable, \
    data_valid:          u_dut.name.u_backtrack.data_valid, \
    word_valid:          u_dut.name.u_backtrack.word_valid, \
    read_count:          u_dut.name.u_backtrack.read_count, \
    entry_valid:         u_dut.name.u_backtrack.entry_valid, \
    forward_open:        u_dut.name.u_forward_gate.open_latched, \
    backtrack_open:      u_dut.name.u_backtrack_gate.open_latched \
  }

  assign lane[0] = `LANE_CONTROL(u_lane0);
  assign lane[1] = `LANE_CONTROL(u_lane1);
  assign lane[2] = `LANE_CONTROL(u_lane2);
  assign lane[3] = `LANE_CONTROL(u_lane3);

`undef LANE_CONTROL

  always_comb begin
    if (reset_seen) begin
      for (int index = 1; index < 4; index++) begin
        assert (channel[index] == channel[0]);
        assert (lane[index] == lane[0]);
      end
    end
  end
`endif

endmodule
