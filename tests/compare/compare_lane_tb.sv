// ==========================================================================
// compare_lane_tb.sv  Reference and candidate lanes in lockstep
// ==========================================================================

`timescale 1ns / 1ps

module compare_lane_tb;

  localparam real CORE_PERIOD = 8.0;
  localparam int  LINE_BEATS  = 544;
  localparam int  TRACK_BEATS = 512;
  localparam int  CHAINS      = 8;
  localparam int  MAX_DELAY   = 12;
  localparam int  RESET_MIN   = 5;

  // ==========================================================================
  // Random streams
  // ==========================================================================

  typedef enum int {INPUT_STREAM, TRACK_STREAM, CONFIG_STREAM, RESET_STREAM, DATA_STREAM} stream_t;

  longint unsigned stream_state [5];

  function automatic longint unsigned draw(stream_t stream);
    longint unsigned x;
    x = stream_state[stream];
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    stream_state[stream] = x;
    return x;
  endfunction

  function automatic int below(stream_t stream, int limit);
    return int'(draw(stream) % longint'(limit));
  endfunction

  function automatic bit chance(stream_t stream, int per_million);
    return below(stream, 1000000) < per_million;
  endfunction

  int     seed;
  longint cycle_limit;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycle_limit))
      cycle_limit = 100000;
    for (int stream = 0; stream < 5; stream++)
      stream_state[stream] = 64'h9e3779b97f4a7c15 * longint'(seed * 8 + stream + 1) ^ 64'h94d049bb133111eb;
    for (int warm = 0; warm < 20; warm++)
      for (int stream = 0; stream < 5; stream++)
        void'(draw(stream_t'(stream)));
  end

  // ==========================================================================
  // Clock and designs
  // ==========================================================================

  logic clk = 1'b0;

  initial begin
    #1.0;
    forever begin
      clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      clk = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  logic              rst_n          = 1'b1;
  logic              in_valid       = 1'b0;
  logic              in_first       = 1'b0;
  logic [15:0]       in_pre         = '0;
  logic [15:0]       in_post        = '0;
  logic [7:0]        cfg_penalty    = 8'd8;
  logic [3:0]        cfg_cost_shift = 4'd8;
  logic              trk_ready      = 1'b0;
  logic              scan_en        = 1'b0;
  logic              scan_mode      = 1'b0;
  logic [CHAINS-1:0] scan_in        = '0;

  logic              ref_in_ready,      new_in_ready;
  logic              ref_trk_valid,     new_trk_valid;
  logic [3:0]        ref_trk_lag,       new_trk_lag;
  logic [5:0]        ref_trk_cost_prev, new_trk_cost_prev;
  logic [5:0]        ref_trk_cost,      new_trk_cost;
  logic [5:0]        ref_trk_cost_next, new_trk_cost_next;
  logic [CHAINS-1:0] ref_scan_out,      new_scan_out;

  ref_dpt_lane u_ref (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_ready       (ref_in_ready),
    .in_first       (in_first),
    .in_pre         (in_pre),
    .in_post        (in_post),
    .cfg_penalty    (cfg_penalty),
    .cfg_cost_shift (cfg_cost_shift),
    .trk_valid      (ref_trk_valid),
    .trk_ready      (trk_ready),
    .trk_lag        (ref_trk_lag),
    .trk_cost_prev  (ref_trk_cost_prev),
    .trk_cost       (ref_trk_cost),
    .trk_cost_next  (ref_trk_cost_next),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (ref_scan_out)
  );

  dpt_lane u_new (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_ready       (new_in_ready),
    .in_first       (in_first),
    .in_pre         (in_pre),
    .in_post        (in_post),
    .cfg_penalty    (cfg_penalty),
    .cfg_cost_shift (cfg_cost_shift),
    .trk_valid      (new_trk_valid),
    .trk_ready      (trk_ready),
    .trk_lag        (new_trk_lag),
    .trk_cost_prev  (new_trk_cost_prev),
    .trk_cost       (new_trk_cost),
    .trk_cost_next  (new_trk_cost_next),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (new_scan_out)
  );

  // ==========================================================================
  // Results
  // ==========================================================================

  longint      cycle;
  longint      lines_compared;
  longint      beats_compared;
  longint      lines_sent;
  longint      resets;
  int          track_beat;
  logic [15:0] lags_seen = '0;
  bit          compare_on;
  bit          finished;

  task automatic report(string verdict);
    $display("COMPARE dpt_lane seed %0d cycles %0d lines %0d beats %0d %s",
             seed, cycle, lines_compared, beats_compared, verdict);
    $display("input lines %0d, resets %0d, lags tracked %h", lines_sent, resets, lags_seen);
  endtask

  task automatic mismatch(string signal, string reference, string candidate);
    if (finished)
      return;
    finished = 1'b1;
    report($sformatf("FAIL first difference at cycle %0d (%.3f ns) on %s: reference %s candidate %s",
                     cycle, $realtime, signal, reference, candidate));
    $finish;
  endtask

  task automatic compare_outputs();
    if (ref_in_ready !== new_in_ready)
      mismatch("in_ready", $sformatf("%h", ref_in_ready), $sformatf("%h", new_in_ready));
    if (ref_trk_valid !== new_trk_valid)
      mismatch("trk_valid", $sformatf("%h", ref_trk_valid), $sformatf("%h", new_trk_valid));
    if (ref_trk_valid) begin
      if (ref_trk_lag !== new_trk_lag)
        mismatch("trk_lag", $sformatf("%h", ref_trk_lag), $sformatf("%h", new_trk_lag));
      if (ref_trk_cost_prev !== new_trk_cost_prev)
        mismatch("trk_cost_prev", $sformatf("%h", ref_trk_cost_prev), $sformatf("%h", new_trk_cost_prev));
      if (ref_trk_cost !== new_trk_cost)
        mismatch("trk_cost", $sformatf("%h", ref_trk_cost), $sformatf("%h", new_trk_cost));
      if (ref_trk_cost_next !== new_trk_cost_next)
        mismatch("trk_cost_next", $sformatf("%h", ref_trk_cost_next), $sformatf("%h", new_trk_cost_next));
    end
  endtask

  // ==========================================================================
  // Input lines
  // ==========================================================================

  typedef struct packed {
    logic        first;
    logic [15:0] pre;
    logic [15:0] post;
  } beat_t;

  beat_t beat_queue [$];

  function automatic logic [15:0] sample_of(int amplitude_bits, logic [15:0] centre);
    logic [15:0] value;
    value = 16'(draw(DATA_STREAM));
    if (amplitude_bits >= 16)
      return value;
    return centre + 16'($signed(value) >>> (16 - amplitude_bits));
  endfunction

  // Lines are whole or cut short by the next line's flag. Correlated lines
  // delay post against pre by a lag that steps along the line.
  task automatic queue_line();
    logic [15:0] source [LINE_BEATS + MAX_DELAY + 1];
    int kind;
    int amplitude;
    int noise;
    int delay;
    int length;
    logic [15:0] centre;
    beat_t beat;
    kind      = below(DATA_STREAM, 8);
    amplitude = 1 + below(DATA_STREAM, 16);
    noise     = below(DATA_STREAM, 4) == 0 ? 0 : below(DATA_STREAM, amplitude + 1);
    centre    = 16'(draw(DATA_STREAM));
    delay     = below(DATA_STREAM, MAX_DELAY + 1);
    length    = below(INPUT_STREAM, 25) == 0 ? 1 + below(INPUT_STREAM, LINE_BEATS - 1) : LINE_BEATS;

    for (int n = 0; n < LINE_BEATS + MAX_DELAY + 1; n++)
      source[n] = kind == 7 ? (below(DATA_STREAM, 2) ? 16'h7fff : 16'h8000) : sample_of(kind == 0 ? 16 : amplitude, centre);

    for (int n = 0; n < length; n++) begin
      if (below(DATA_STREAM, 60) == 0)
        delay = below(DATA_STREAM, 3) == 0 ? below(DATA_STREAM, MAX_DELAY + 1) :
                delay == 0 ? 1 : delay == MAX_DELAY ? MAX_DELAY - 1 : delay + (below(DATA_STREAM, 2) ? 1 : -1);
      beat.first = n == 0;
      beat.pre   = source[n + MAX_DELAY];
      if (kind <= 1)
        beat.post = sample_of(kind == 0 ? 16 : amplitude, centre);
      else
        beat.post = source[n + MAX_DELAY - delay] + (noise == 0 ? 16'd0 : sample_of(noise, 16'd0));
      beat_queue.push_back(beat);
    end
    lines_sent++;
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int         gap_per_million   = 0;
  int         ready_per_million = 1000000;
  int         idle_cycles       = 0;
  int         stall_cycles      = 0;
  int         reset_cycles      = 0;
  int         next_reset        = 0;
  bit         offered_valid;
  bit         offered_ready;
  bit         track_valid;
  bit         track_ready;
  logic [3:0] track_lag;

  task automatic account_edge();
    if (!rst_n) begin
      track_beat = 0;
      return;
    end
    if (offered_valid && offered_ready)
      void'(beat_queue.pop_front());
    if (track_valid && track_ready) begin
      beats_compared++;
      lags_seen[track_lag] = 1'b1;
      track_beat++;
      if (track_beat == TRACK_BEATS) begin
        lines_compared++;
        track_beat = 0;
      end
    end
  endtask

  // rst_n changes at the negative edge and lasts whole cycles, because the
  // lane takes it already synchronized. The rest of the line in progress is
  // dropped, as the top sends no beat before the next flag.
  task automatic drive_reset();
    if (reset_cycles > 0) begin
      reset_cycles--;
      rst_n = reset_cycles == 0;
      return;
    end
    if (next_reset > 0) begin
      next_reset--;
      return;
    end
    next_reset   = 500 + below(RESET_STREAM, 15000);
    reset_cycles = RESET_MIN + (below(RESET_STREAM, 2) ? 0 : below(RESET_STREAM, 60));
    rst_n        = 1'b0;
    resets++;
    while (beat_queue.size() > 0 && !beat_queue[0].first)
      void'(beat_queue.pop_front());
  endtask

  task automatic drive_inputs();
    if (beat_queue.size() < 2)
      queue_line();

    // input gaps
    if (beat_queue[0].first && idle_cycles == 0 && chance(INPUT_STREAM, 3000)) begin
      idle_cycles     = 100 + below(INPUT_STREAM, 6000);
      gap_per_million = below(INPUT_STREAM, 4) == 0 ? 0 : below(INPUT_STREAM, 3) * 350000;
    end
    if (idle_cycles > 0)
      idle_cycles--;
    in_valid = idle_cycles == 0 && !chance(INPUT_STREAM, gap_per_million);
    in_first = beat_queue[0].first;
    in_pre   = in_valid ? beat_queue[0].pre : 16'(draw(DATA_STREAM));
    in_post  = in_valid ? beat_queue[0].post : 16'(draw(DATA_STREAM));

    // configuration, also on beat 0
    if (chance(CONFIG_STREAM, in_first ? 300000 : 3000)) begin
      cfg_penalty    = below(CONFIG_STREAM, 3) == 0 ? 8'(draw(CONFIG_STREAM)) : 8'(below(CONFIG_STREAM, 64));
      cfg_cost_shift = below(CONFIG_STREAM, 4) == 0 ? 4'(draw(CONFIG_STREAM)) : 4'(4 + below(CONFIG_STREAM, 8));
    end

    // track stalls
    if (chance(TRACK_STREAM, 1000))
      ready_per_million = below(TRACK_STREAM, 3) == 0 ? 1000000 : below(TRACK_STREAM, 1000000);
    if (stall_cycles == 0 && chance(TRACK_STREAM, 300))
      stall_cycles = 50 + below(TRACK_STREAM, 5000);
    if (stall_cycles > 0)
      stall_cycles--;
    trk_ready = stall_cycles == 0 && chance(TRACK_STREAM, ready_per_million);

    offered_valid = in_valid;
    offered_ready = ref_in_ready && rst_n;
    track_valid   = ref_trk_valid;
    track_lag     = ref_trk_lag;
    track_ready   = trk_ready;
  endtask

  // Reset falls before the first clock edge, because the lane's memory
  // checks arm on the first low level that they see.
  initial begin
    #0.5;
    rst_n        = 1'b0;
    reset_cycles = RESET_MIN + 2;
    next_reset   = 2000;
    resets       = 1;
    forever begin
      @(negedge clk);
      cycle++;
      if (compare_on)
        compare_outputs();
      compare_on = 1'b1;
      account_edge();
      if (cycle >= cycle_limit && !finished) begin
        finished = 1'b1;
        report(lines_compared > 0 ? "PASS" : "FAIL no full track line compared");
        $finish;
      end
      drive_reset();
      drive_inputs();
    end
  end

endmodule
