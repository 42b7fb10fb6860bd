// ==========================================================================
// write_order.sv  Lane memory writes never pass backtrack reads
// ==========================================================================

module write_order
  import dpt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic                   in_first,
  input  logic [15:0]            in_pre,
  input  logic [15:0]            in_post,
  input  logic [7:0]             cfg_penalty,
  input  logic [3:0]             cfg_cost_shift,
  input  logic                   trk_ready,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [LANE_CHAINS-1:0] scan_in
);

  logic                   lane_rst_n;
  logic                   lane_in_valid;
  logic                   lane_in_first;
  logic                   lane_scan_en;
  logic                   in_ready;
  logic                   trk_valid;
  logic [3:0]             trk_lag;
  logic [5:0]             trk_cost_prev;
  logic [5:0]             trk_cost;
  logic [5:0]             trk_cost_next;
  logic [LANE_CHAINS-1:0] scan_out;

  dpt_lane u_lane (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .in_valid       (lane_in_valid),
    .in_ready       (in_ready),
    .in_first       (lane_in_first),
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
    .scan_en        (lane_scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Lane inputs
  // ==========================================================================

`ifdef WEAKENED
  // The weakened job searches by random simulation, which needs more than
  // a full line. It therefore drives back-to-back lines after one reset,
  // with scan off, and leaves trk_ready, the read data and the path
  // metrics free in every cycle.
  logic [1:0] warm = '0;
  logic [9:0] beat;

  always_ff @(posedge clk) begin
    if (warm != 2'd3) begin
      warm <= warm + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      beat <= '0;
    end else if (in_ready) begin
      beat <= beat == 10'(LINE_BEATS - 1) ? '0 : beat + 1'b1;
    end
  end

  assign lane_rst_n    = warm[1];
  assign lane_in_valid = 1'b1;
  assign lane_in_first = beat == '0;
  assign lane_scan_en  = 1'b0;
`else
  assign lane_rst_n    = rst_n;
  assign lane_in_valid = in_valid;
  assign lane_in_first = in_first;
  assign lane_scan_en  = scan_en;
`endif

  // ==========================================================================
  // Macro pins
  // ==========================================================================

  logic [MACROS-1:0]                  port_a_write;
  logic [MACROS-1:0][ADDR_BITS-1:0]   port_a_address;
  logic [MACROS-1:0]                  port_b_read;
  logic [MACROS-1:0][ADDR_BITS-1:0]   port_b_address;
  logic [MACROS-1:0][31:0]            port_b_data;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_pins
    assign port_a_write[macro]   = u_lane.g_memory[macro].u_sram.u_macro.A_MEN
                                 & u_lane.g_memory[macro].u_sram.u_macro.A_WEN;
    assign port_a_address[macro] = u_lane.g_memory[macro].u_sram.u_macro.A_ADDR;
    assign port_b_read[macro]    = u_lane.g_memory[macro].u_sram.u_macro.B_MEN
                                 & u_lane.g_memory[macro].u_sram.u_macro.B_REN
                                 & !u_lane.g_memory[macro].u_sram.u_macro.B_WEN;
    assign port_b_address[macro] = u_lane.g_memory[macro].u_sram.u_macro.B_ADDR;
    assign port_b_data[macro]    = u_lane.g_memory[macro].u_sram.u_macro.B_DOUT;
  end

  // ==========================================================================
  // Read data as the array writes it
  // ==========================================================================

  // Every word that the array writes holds a lag 0 pointer that never
  // points down and a lag LAGS-1 pointer that never points up. Every other
  // bit of every macro output is free in every cycle.
  localparam int EDGE_MACRO = (LAGS - 1) / 4;
  localparam int EDGE_FIELD = (LAGS - 1) % 4;

  always_comb begin
    assume (port_b_data[0][7:6] != 2'd1);
    assume (port_b_data[EDGE_MACRO][8*EDGE_FIELD+6 +: 2] != 2'd2);
  end

  // ==========================================================================
  // Reset seen
  // ==========================================================================

  // Registers start anywhere and, in the proof, every input is free in
  // every step, the reset included, so the properties hold from the first
  // reset on.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  // ==========================================================================
  // Complete lines at port A
  // ==========================================================================

  // A line is complete when port A has written 512 addresses in a row,
  // 0 up to 511 or 511 down to 0, with no other write among them. The run
  // count holds the writes of the run so far and is 512 once it completes.
  logic                 write;
  logic [ADDR_BITS-1:0] write_address;
  logic                 at_bottom;
  logic                 at_top;
  logic [ADDR_BITS:0]   run;
  logic                 run_down;
  logic [ADDR_BITS-1:0] run_next;
  logic                 continues;
  logic                 complete;

  assign write         = port_a_write[0];
  assign write_address = port_a_address[0];
  assign at_bottom     = write_address == '0;
  assign at_top        = write_address == '1;
  assign run_next      = run[ADDR_BITS-1:0] ^ {ADDR_BITS{run_down}};
  assign continues     = run != '0 && run != (ADDR_BITS+1)'(SAMPLES) && write_address == run_next;
  assign complete      = write && continues && run == (ADDR_BITS+1)'(SAMPLES - 1);

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      run      <= '0;
      run_down <= 1'b0;
    end else if (write) begin
      if (continues) begin
        run <= run + 1'b1;
      end else if (at_bottom || at_top) begin
        run      <= (ADDR_BITS+1)'(1);
        run_down <= at_top;
      end else begin
        run <= '0;
      end
    end
  end

  // ==========================================================================
  // Watched word
  // ==========================================================================

  // One word address, free at the start and then held. Its word is stored
  // from the write that completes a line until a port B read of that
  // address. A reset drops it, because the backtrack that would have read
  // it is reset too.
  logic [ADDR_BITS-1:0] watched;
  logic                 read_watched;
  logic                 stored;

  always_ff @(posedge clk) begin
    watched <= watched;
  end

  always_comb begin
    read_watched = 1'b0;
    for (int macro = 0; macro < MACROS; macro++) begin
      if (port_b_read[macro] && port_b_address[macro] == watched) begin
        read_watched = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      stored <= 1'b0;
    end else if (complete) begin
      stored <= 1'b1;
    end else if (read_watched) begin
      stored <= 1'b0;
    end
  end

  // ==========================================================================
  // Order at the watched word
  // ==========================================================================

  always_comb begin
    if (reset_seen) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        // every macro writes together
        assert (port_a_write[macro] == write);
        assert (!write || port_a_address[macro] == write_address);

        // no write before the read of the stored word
        assert (!(port_a_write[macro] && port_a_address[macro] == watched && stored));

        // no write and read of one word in one cycle
        assert (!(port_a_write[macro] && port_b_read[macro] && port_a_address[macro] == port_b_address[macro]));
      end

      // a read finds the word of a complete line, once
      assert (!read_watched || stored);
    end
  end

`ifndef WEAKENED
  // ==========================================================================
  // Induction lemmas
  // ==========================================================================

  // The lemmas tie the lane registers to the run and the watched word, so
  // that the induction needs only a few cycles. Samples in flight are
  // numbered from the oldest (the write) to the youngest (the window),
  // and a first sample restarts the count. A count of 512 (AFTER_LINE)
  // means that only a first sample may follow.
  localparam logic [ADDR_BITS:0] AFTER_LINE = (ADDR_BITS+1)'(SAMPLES);
  localparam logic [9:0]         FIRST_BEAT = 10'((1 << LAG_BITS) + KERNEL - 2);
  localparam logic [9:0]         DRAIN_BEAT = 10'd7;

  logic [ADDR_BITS-1:0] parity_mask;
  logic [ADDR_BITS:0]   reads_done;
  logic [ADDR_BITS:0]   run_base;
  logic [ADDR_BITS:0]   write_index;
  logic [ADDR_BITS:0]   prep_index;
  logic [ADDR_BITS:0]   cost_index;
  logic [ADDR_BITS:0]   sum_index;
  logic [ADDR_BITS:0]   term_index;
  logic [ADDR_BITS:0]   window_index;
  logic [ADDR_BITS:0]   after_write;
  logic [ADDR_BITS:0]   after_prep;
  logic [ADDR_BITS:0]   after_cost;
  logic [ADDR_BITS:0]   after_sum;
  logic [ADDR_BITS:0]   after_term;
  logic [ADDR_BITS:0]   after_window;
  logic                 prep_held;
  logic                 cost_held;
  logic                 sum_held;
  logic                 term_held;
  logic                 window_held;
  logic [ADDR_BITS:0]   beat_sample;

  assign parity_mask = {ADDR_BITS{u_lane.write_parity}};
  assign reads_done  = u_lane.read_count - (ADDR_BITS+1)'(u_lane.read_enable);
  assign run_base    = run == '0 ? AFTER_LINE : run;

  // stages that hold a sample
  assign prep_held   = u_lane.u_acs.prep_valid;
  assign cost_held   = u_lane.cost_valid;
  assign sum_held    = u_lane.u_sad.sum_valid;
  assign term_held   = u_lane.u_sad.term_valid & u_lane.u_sad.term_sample;
  assign window_held = u_lane.window_valid & u_lane.window_sample;

  // sample numbers, oldest first
  assign write_index  = {1'b0, u_lane.write_address ^ parity_mask};
  assign after_write  = u_lane.write_enable ? write_index + 1'b1 : run_base;
  assign prep_index   = {1'b0, u_lane.u_acs.prep_address ^ parity_mask};
  assign after_prep   = prep_held ? prep_index + 1'b1 : after_write;
  assign cost_index   = u_lane.cost_first ? '0 : {1'b0, u_lane.u_acs.sample_count};
  assign after_cost   = cost_held ? cost_index + 1'b1 : after_prep;
  assign sum_index    = u_lane.u_sad.sum_sample_first ? '0 : after_cost;
  assign after_sum    = sum_held ? sum_index + 1'b1 : after_cost;
  assign term_index   = u_lane.u_sad.term_sample_first ? '0 : after_sum;
  assign after_term   = term_held ? term_index + 1'b1 : after_sum;
  assign window_index = u_lane.window_sample_first ? '0 : after_term;
  assign after_window = window_held ? window_index + 1'b1 : after_term;
  assign beat_sample  = (ADDR_BITS+1)'(u_lane.u_input.beat_count - FIRST_BEAT);

  always_comb begin
    if (reset_seen) begin
      // sample numbers follow the run and restart only at a first sample
      assert (!u_lane.write_enable || write_index == '0 || write_index == run_base);
      assert (!prep_held || prep_index == '0 || prep_index == after_write);
      assert (u_lane.u_acs.sample_count == after_prep[ADDR_BITS-1:0]);
      assert (!cost_held || u_lane.cost_first || after_prep != AFTER_LINE);
      assert (!sum_held || u_lane.u_sad.sum_sample_first || after_cost != AFTER_LINE);
      assert (!term_held || u_lane.u_sad.term_sample_first || after_sum != AFTER_LINE);
      assert (!window_held || u_lane.window_sample_first || after_term != AFTER_LINE);
      assert (!(run != '0 && run != AFTER_LINE) || run_down == u_lane.write_parity);

      // a first sample is at least 30 beats behind the line before
      assert (!(prep_held && prep_index == '0) || !u_lane.write_enable);
      assert (!(cost_held && u_lane.cost_first) || !(u_lane.write_enable || prep_held));
      assert (!(sum_held && u_lane.u_sad.sum_sample_first) || !(u_lane.write_enable || prep_held || cost_held));
      assert (!(term_held && u_lane.u_sad.term_sample_first) || !(u_lane.write_enable || prep_held || cost_held || sum_held));
      assert (!(window_held && u_lane.window_sample_first)
              || !(u_lane.write_enable || prep_held || cost_held || sum_held || term_held));

      // last sample flags
      assert (!u_lane.write_enable || u_lane.u_acs.write_last == (write_index == (ADDR_BITS+1)'(SAMPLES - 1)));
      assert (!prep_held || u_lane.u_acs.prep_last == (prep_index == (ADDR_BITS+1)'(SAMPLES - 1)));

      // the input stage against the samples in flight, the write being six
      // stages behind the port registers
      if (u_lane.u_input.line_open && u_lane.u_input.beat_count >= DRAIN_BEAT && u_lane.u_input.beat_count <= FIRST_BEAT) begin
        assert (!(u_lane.write_enable || prep_held || cost_held || sum_held || term_held || window_held));
      end
      assert (u_lane.u_input.beat_count <= 10'(LINE_BEATS));
      assert (!u_lane.u_input.line_open || u_lane.u_input.beat_count < 10'(LINE_BEATS));
      if (u_lane.u_input.line_open && u_lane.u_input.beat_count > FIRST_BEAT && u_lane.u_input.beat_count <= 10'(LAST_BEAT + 1)) begin
        assert (after_window == beat_sample);
      end

      // every sample in flight was released by a finished read
      assert (!u_lane.write_enable || write_index < reads_done);
      assert (!prep_held || prep_index < reads_done);
      assert (!cost_held || cost_index < reads_done);
      assert (!sum_held || sum_index < reads_done);
      assert (!term_held || term_index < reads_done);
      assert (!window_held || window_index < reads_done);
      if (u_lane.u_input.line_open && u_lane.u_input.beat_count > FIRST_BEAT && u_lane.u_input.beat_count <= 10'(LAST_BEAT)) begin
        assert (beat_sample <= reads_done);
      end

      // read count, address and parity
      assert (u_lane.read_count <= (ADDR_BITS+1)'(SAMPLES));
      assert (!u_lane.read_enable || u_lane.read_count != '0);
      assert (!u_lane.read_enable || u_lane.read_address == (reads_done[ADDR_BITS-1:0] ^ parity_mask));
      assert (!(u_lane.u_backtrack.armed || u_lane.read_enable) || u_lane.u_backtrack.line_parity != u_lane.write_parity);
      assert (!u_lane.u_backtrack.armed || u_lane.read_count < (ADDR_BITS+1)'(SAMPLES));
      assert (!(u_lane.u_track_start.quarter_valid || u_lane.start_valid)
              || (u_lane.read_count == '0 && !u_lane.u_backtrack.armed && !u_lane.read_enable));
      assert ((u_lane.u_backtrack.armed || u_lane.u_track_start.quarter_valid || u_lane.start_valid)
              || u_lane.read_count == (ADDR_BITS+1)'(SAMPLES));

      // lags stay in range, so every step reads at least one macro
      assert (!u_lane.start_valid || u_lane.start_lag < LAG_BITS'(LAGS));
      assert (!(u_lane.u_backtrack.armed || u_lane.read_enable || u_lane.u_backtrack.data_valid || u_lane.u_backtrack.word_valid)
              || u_lane.u_backtrack.lag_q < LAG_BITS'(LAGS));
      assert (!u_lane.u_backtrack.word_valid || u_lane.u_backtrack.word[7:6] != 2'd1);
      assert (!u_lane.u_backtrack.word_valid || u_lane.u_backtrack.word[8*(LAGS-1)+6 +: 2] != 2'd2);
      assert (read_watched == (u_lane.read_enable && u_lane.read_address == watched));

      // the watched word against the reads of the line before
      assert (stored == ({1'b0, watched ^ parity_mask} >= u_lane.read_count
                         || (u_lane.read_enable && u_lane.read_address == watched)));
    end
  end
`endif

endmodule
