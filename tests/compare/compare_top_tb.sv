// ==========================================================================
// compare_top_tb.sv  Reference and candidate top levels in lockstep
// ==========================================================================

`timescale 1ns / 1ps

module compare_top_tb;

  localparam real CORE_PERIOD = 8.0;
  localparam real RING_PERIOD = 20.0;
  localparam real RESET_MIN   = 40.0;
  localparam real EDGE_MARGIN = 0.3;
  localparam int  LINE_BEATS  = 544;
  localparam int  OUT_BEATS   = 512;
  localparam int  CHAINS      = 40;
  localparam int  MAX_DELAY   = 12;

  // ==========================================================================
  // Random streams
  // ==========================================================================

  // Each process draws from a stream of its own to keep the sequences of
  // the other processes independent of it.
  typedef enum int {CORE_STREAM, OUTPUT_STREAM, RING_STREAM, RESET_STREAM, DATA_STREAM} stream_t;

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

  // ==========================================================================
  // Run settings
  // ==========================================================================

  int     seed;
  longint cycle_limit;
  real    ring_phase;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycle_limit))
      cycle_limit = 100000;
    for (int stream = 0; stream < 5; stream++)
      stream_state[stream] = 64'h9e3779b97f4a7c15 * longint'(seed * 8 + stream + 1) ^ 64'hd1b54a32d192ed03;
    for (int warm = 0; warm < 20; warm++)
      for (int stream = 0; stream < 5; stream++)
        void'(draw(stream_t'(stream)));

    // Ring edges are kept 0.4 ns or more from every core rising edge,
    // because a crossing register that samples on a coincident edge would
    // resolve by the simulator's event order, which differs between the
    // two designs.
    do
      ring_phase = real'(below(RESET_STREAM, 20000)) / 1000.0;
    while (edge_distance(ring_phase, 4.0) < 0.4);
  end

  // distance from t to the nearest multiple of period
  function automatic real edge_distance(real t, real period);
    real offset;
    offset = t - period * $floor(t / period);
    return offset < period - offset ? offset : period - offset;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  // core rising edges at 1 ns + 8k
  initial begin
    #1.0;
    forever begin
      clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      clk = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #1.001;
    #(ring_phase);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // Asynchronous reset edges are moved off every edge of both clocks.
  function automatic real clear_of_edges(real t);
    while (edge_distance(t - 1.0, CORE_PERIOD / 2.0) < EDGE_MARGIN ||
           edge_distance(t - 1.001 - ring_phase, RING_PERIOD / 2.0) < EDGE_MARGIN)
      t += 0.1;
    return t;
  endfunction

  // ==========================================================================
  // Designs
  // ==========================================================================

  logic               rst_n      = 1'b1;
  logic               ring_rst_n = 1'b1;
  logic               rf_valid   = 1'b0;
  logic               rf_first   = 1'b0;
  logic [127:0]       rf_data    = '0;
  logic               out_ready  = 1'b0;
  logic               ring_in_valid = 1'b0;
  logic [3:0]         ring_in_data  = '0;
  logic               scan_en    = 1'b0;
  logic               scan_mode  = 1'b0;
  logic [CHAINS-1:0]  scan_in    = '0;

  logic               ref_rf_ready,       new_rf_ready;
  logic               ref_out_valid,      new_out_valid;
  logic               ref_out_first,      new_out_first;
  logic [127:0]       ref_out_data,       new_out_data;
  logic               ref_ring_out_valid, new_ring_out_valid;
  logic [3:0]         ref_ring_out_data,  new_ring_out_data;
  logic [CHAINS-1:0]  ref_scan_out,       new_scan_out;

  ref_kiewa_dpt u_ref (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rf_valid       (rf_valid),
    .rf_ready       (ref_rf_ready),
    .rf_first       (rf_first),
    .rf_data        (rf_data),
    .out_valid      (ref_out_valid),
    .out_ready      (out_ready),
    .out_first      (ref_out_first),
    .out_data       (ref_out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ref_ring_out_valid),
    .ring_out_data  (ref_ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (ref_scan_out)
  );

  kiewa_dpt u_new (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rf_valid       (rf_valid),
    .rf_ready       (new_rf_ready),
    .rf_first       (rf_first),
    .rf_data        (rf_data),
    .out_valid      (new_out_valid),
    .out_ready      (out_ready),
    .out_first      (new_out_first),
    .out_data       (new_out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (new_ring_out_valid),
    .ring_out_data  (new_ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (new_scan_out)
  );

  // ==========================================================================
  // Results
  // ==========================================================================

  longint      core_cycle;
  longint      ring_cycle;
  longint      lines_compared;
  longint      beats_compared;
  longint      lines_sent;
  longint      frames_sent;
  longint      core_resets;
  longint      ring_resets;
  int          output_beat;
  logic [15:0] lags_seen [4] = '{default: '0};
  longint      reads_answered;
  longint      error_reads;
  longint      configured_reads;
  int          line_count_peak;
  bit          core_compare_on;
  bit          ring_compare_on;
  bit          finished;

  task automatic report(string verdict);
    $display("COMPARE kiewa_dpt seed %0d cycles %0d lines %0d beats %0d %s",
             seed, core_cycle, lines_compared, beats_compared, verdict);
    $display("input lines %0d, ring frames %0d, core resets %0d, ring resets %0d, ring phase %.3f ns",
             lines_sent, frames_sent, core_resets, ring_resets, ring_phase);
    $display("reads answered %0d, STATUS with bit 0 set %0d, with bit 1 set %0d, LINE_COUNT peak %0d",
             reads_answered, error_reads, configured_reads, line_count_peak);
    $display("lags tracked by lane 0 to 3: %h %h %h %h", lags_seen[0], lags_seen[1], lags_seen[2], lags_seen[3]);
  endtask

  task automatic mismatch(string domain, longint cycle, string signal, string reference, string candidate);
    if (finished)
      return;
    finished = 1'b1;
    report($sformatf("FAIL first difference at %s cycle %0d (%.3f ns) on %s: reference %s candidate %s",
                     domain, cycle, $realtime, signal, reference, candidate));
    $finish;
  endtask

  // ==========================================================================
  // Input lines
  // ==========================================================================

  typedef struct packed {
    logic         first;
    logic [127:0] data;
  } beat_t;

  beat_t       beat_queue [$];
  int          line_beat;
  longint      lines_started;
  logic [15:0] line_pre  [4][LINE_BEATS];
  logic [15:0] line_post [4][LINE_BEATS];

  function automatic logic [15:0] sample_of(int amplitude_bits, logic [15:0] centre);
    logic [15:0] value;
    value = 16'(draw(DATA_STREAM));
    if (amplitude_bits >= 16)
      return value;
    return centre + 16'($signed(value) >>> (16 - amplitude_bits));
  endfunction

  // Correlated lines delay post against pre by a lag that steps along the
  // line to move the track across lags.
  task automatic lane_samples(int lane);
    logic [15:0] source [LINE_BEATS + MAX_DELAY + 1];
    int kind;
    int amplitude;
    int noise;
    int delay;
    logic [15:0] centre;
    kind      = below(DATA_STREAM, 8);
    amplitude = 1 + below(DATA_STREAM, 16);
    noise     = below(DATA_STREAM, 4) == 0 ? 0 : below(DATA_STREAM, amplitude + 1);
    centre    = 16'(draw(DATA_STREAM));
    delay     = below(DATA_STREAM, MAX_DELAY + 1);

    // extremes of the range
    if (kind == 7) begin
      for (int n = 0; n < LINE_BEATS + MAX_DELAY + 1; n++)
        source[n] = below(DATA_STREAM, 2) ? 16'h7fff : 16'h8000;
    end else begin
      for (int n = 0; n < LINE_BEATS + MAX_DELAY + 1; n++)
        source[n] = sample_of(kind == 0 ? 16 : amplitude, centre);
    end

    for (int n = 0; n < LINE_BEATS; n++) begin
      if (below(DATA_STREAM, 60) == 0)
        delay = below(DATA_STREAM, 3) == 0 ? below(DATA_STREAM, MAX_DELAY + 1) :
                delay == 0 ? 1 : delay == MAX_DELAY ? MAX_DELAY - 1 : delay + (below(DATA_STREAM, 2) ? 1 : -1);
      line_pre[lane][n] = source[n + MAX_DELAY];
      if (kind <= 1)
        line_post[lane][n] = sample_of(kind == 0 ? 16 : amplitude, centre);
      else
        line_post[lane][n] = source[n + MAX_DELAY - delay] + (noise == 0 ? 16'd0 : sample_of(noise, 16'd0));
    end
  endtask

  // A line is queued whole, or cut short, or followed by flagless beats,
  // or sent without its flag.
  task automatic queue_line();
    int length;
    bit flagged;
    int extra;
    beat_t beat;
    length  = LINE_BEATS;
    flagged = 1'b1;
    extra   = 0;
    case (below(CORE_STREAM, 40))
      0:       length = 1 + below(CORE_STREAM, LINE_BEATS - 1);
      1:       length = LINE_BEATS - 2 + below(CORE_STREAM, 2);
      2:       extra = 1 + below(CORE_STREAM, 40);
      3:       flagged = 1'b0;
      default: ;
    endcase
    for (int lane = 0; lane < 4; lane++)
      lane_samples(lane);
    for (int n = 0; n < length; n++) begin
      beat.first = n == 0 && flagged;
      for (int lane = 0; lane < 4; lane++) begin
        beat.data[32 * lane +: 16]      = line_pre[lane][n];
        beat.data[32 * lane + 16 +: 16] = line_post[lane][n];
      end
      beat_queue.push_back(beat);
    end
    for (int n = 0; n < extra; n++) begin
      beat.first = 1'b0;
      beat.data  = {draw(DATA_STREAM), draw(DATA_STREAM)};
      beat_queue.push_back(beat);
    end
    lines_sent++;
  endtask

  // ==========================================================================
  // Core domain
  // ==========================================================================

  int           gap_per_million   = 0;
  int           ready_per_million = 1000000;
  int           idle_cycles       = 0;
  int           stall_cycles      = 0;
  longint       gap_decided       = -1;
  bit           offered_valid;
  bit           offered_ready;
  longint       offered_resets;
  bit           output_valid;
  bit           output_ready;
  bit           output_first;
  logic [127:0] output_data;

  task automatic compare_core();
    if (ref_rf_ready !== new_rf_ready)
      mismatch("core", core_cycle, "rf_ready", $sformatf("%h", ref_rf_ready), $sformatf("%h", new_rf_ready));
    if (ref_out_valid !== new_out_valid)
      mismatch("core", core_cycle, "out_valid", $sformatf("%h", ref_out_valid), $sformatf("%h", new_out_valid));
    if (ref_out_first !== new_out_first)
      mismatch("core", core_cycle, "out_first", $sformatf("%h", ref_out_first), $sformatf("%h", new_out_first));
    if (ref_out_valid && ref_out_data !== new_out_data)
      mismatch("core", core_cycle, "out_data", $sformatf("%h", ref_out_data), $sformatf("%h", new_out_data));
  endtask

  // The previous rising edge is accounted for only now, because a reset
  // asserted just before it means that no beat was taken.
  task automatic account_edge();
    bit untouched;
    untouched = offered_resets == core_resets && rst_n;
    if (offered_valid && offered_ready && untouched) begin
      if (beat_queue[0].first) begin
        line_beat = 0;
        lines_started++;
      end else
        line_beat++;
      void'(beat_queue.pop_front());
    end
    if (!untouched) begin
      output_beat = -1;
    end else if (output_valid && output_ready) begin
      beats_compared++;
      for (int lane = 0; lane < 4; lane++)
        lags_seen[lane][4'((output_data[32 * lane +: 16] + 16'd128) >> 8)] = 1'b1;
      if (output_first)
        output_beat = 0;
      else if (output_beat >= 0)
        output_beat++;
      if (output_beat == OUT_BEATS - 1) begin
        lines_compared++;
        output_beat = -1;
      end
    end
  endtask

  task automatic drive_core();
    if (beat_queue.size() < 2)
      queue_line();

    // input gaps
    if (beat_queue[0].first && gap_decided != lines_started) begin
      gap_decided = lines_started;
      if (chance(CORE_STREAM, 60000))
        idle_cycles = 100 + below(CORE_STREAM, 6000);
      gap_per_million = below(CORE_STREAM, 4) == 0 ? 0 : below(CORE_STREAM, 3) * 350000;
    end
    if (idle_cycles > 0)
      idle_cycles--;
    rf_valid = idle_cycles == 0 && !chance(CORE_STREAM, gap_per_million);
    rf_first = beat_queue[0].first;
    rf_data  = rf_valid ? beat_queue[0].data : {draw(DATA_STREAM), draw(DATA_STREAM)};

    // output stalls
    if (chance(OUTPUT_STREAM, 1000))
      ready_per_million = below(OUTPUT_STREAM, 3) == 0 ? 1000000 : below(OUTPUT_STREAM, 1000000);
    if (stall_cycles == 0 && chance(OUTPUT_STREAM, 300))
      stall_cycles = 50 + below(OUTPUT_STREAM, 5000);
    if (stall_cycles > 0)
      stall_cycles--;
    out_ready = stall_cycles == 0 && chance(OUTPUT_STREAM, ready_per_million);

    offered_valid         = rf_valid;
    offered_ready         = ref_rf_ready;
    output_valid          = ref_out_valid;
    output_data           = ref_out_data;
    output_ready          = out_ready;
    output_first          = ref_out_first;
    offered_resets        = core_resets;
  endtask

  initial begin
    line_beat   = LINE_BEATS - 1;
    output_beat = -1;
    forever begin
      @(negedge clk);
      core_cycle++;
      if (core_compare_on)
        compare_core();
      account_edge();
      if (core_cycle >= cycle_limit && !finished) begin
        finished = 1'b1;
        report(lines_compared > 0 ? "PASS" : "FAIL no full output line compared");
        $finish;
      end
      drive_core();
    end
  end

  // ==========================================================================
  // Ring domain
  // ==========================================================================

  typedef struct packed {
    logic       valid;
    logic [3:0] data;
  } nibble_t;

  nibble_t ring_queue [$];

  task automatic queue_frame(int address, int command, int value, int length);
    nibble_t nibble;
    for (int n = 0; n < length; n++) begin
      nibble.valid = 1'b1;
      case (n)
        0:       nibble.data = 4'(address);
        1:       nibble.data = 4'(command);
        2:       nibble.data = value[3:0];
        3:       nibble.data = value[7:4];
        4:       nibble.data = value[11:8];
        5:       nibble.data = value[15:12];
        default: nibble.data = 4'(draw(RING_STREAM));
      endcase
      ring_queue.push_back(nibble);
    end
    nibble.valid = 1'b0;
    nibble.data  = 4'(draw(RING_STREAM));
    ring_queue.push_back(nibble);
    frames_sent++;
  endtask

  // Cost shifts are mostly kept low enough that costs do not all saturate.
  function automatic int shift_value();
    int value;
    value = int'(draw(RING_STREAM) & 64'hfff0);
    return value | (below(RING_STREAM, 4) == 0 ? below(RING_STREAM, 16) : 4 + below(RING_STREAM, 8));
  endfunction

  task automatic queue_random_frame();
    int value;
    value = int'(draw(RING_STREAM) & 64'hffff);
    case (below(RING_STREAM, 20))
      0, 1, 2:    queue_frame(1, 8 + 0, below(RING_STREAM, 3) == 0 ? value : below(RING_STREAM, 64), 6);
      3, 4, 5:    queue_frame(1, 8 + 1, shift_value(), 6);
      6, 7, 8, 9: queue_frame(1, below(RING_STREAM, 8), value, 6);
      10:         queue_frame(1, 8 + 3, value | 1, 6);
      11:         queue_frame(1, 8 + 3, value & 16'hfffe, 6);
      12:         queue_frame(1, 8 + 2 + below(RING_STREAM, 6), value, 6);
      13:         queue_frame(1, below(RING_STREAM, 8), value, below(RING_STREAM, 2) ? 5 : 7);
      14:         queue_frame(1, 8 + below(RING_STREAM, 8), value, 1 + below(RING_STREAM, 5));
      15:         queue_frame(1, 8 + below(RING_STREAM, 8), value, 7 + below(RING_STREAM, 3));
      16, 17:     queue_frame(below(RING_STREAM, 2) ? 0 : 2 + below(RING_STREAM, 14), below(RING_STREAM, 16), value, 6);
      default:    queue_frame(1, 3, value, 6);
    endcase
  endtask

  int ring_gap = 0;

  task automatic compare_ring();
    if (ref_ring_out_valid !== new_ring_out_valid)
      mismatch("ring", ring_cycle, "ring_out_valid", $sformatf("%h", ref_ring_out_valid), $sformatf("%h", new_ring_out_valid));
    if (ref_ring_out_valid && ref_ring_out_data !== new_ring_out_data)
      mismatch("ring", ring_cycle, "ring_out_data", $sformatf("%h", ref_ring_out_data), $sformatf("%h", new_ring_out_data));
  endtask

  // Frames are sent at random or aimed at the next line boundary, to let a
  // write land on either side of beat 0.
  task automatic drive_ring();
    nibble_t nibble;
    if (ring_queue.size() == 0) begin
      if (ring_gap > 0) begin
        ring_gap--;
      end else if (below(RING_STREAM, 4) == 0) begin
        if (line_beat >= 500 + below(RING_STREAM, 44))
          queue_frame(1, 8 + below(RING_STREAM, 2), below(RING_STREAM, 2) ? shift_value() : below(RING_STREAM, 256), 6);
      end else begin
        queue_random_frame();
        ring_gap = below(RING_STREAM, 4) == 0 ? below(RING_STREAM, 400) : below(RING_STREAM, 12);
      end
    end
    if (ring_queue.size() > 0)
      nibble = ring_queue.pop_front();
    else begin
      nibble.valid = 1'b0;
      nibble.data  = 4'(draw(RING_STREAM));
    end
    ring_in_valid = nibble.valid;
    ring_in_data  = nibble.data;
  endtask

  // Answers seen on the reference's ring output, for the run summary
  int         answer_length;
  logic [3:0] answer [6];

  task automatic note_answer();
    int value;
    if (ref_ring_out_valid) begin
      if (answer_length < 6)
        answer[answer_length] = ref_ring_out_data;
      answer_length++;
      return;
    end
    if (answer_length == 6 && answer[0] == 4'd1 && !answer[1][3]) begin
      value = {answer[5], answer[4], answer[3], answer[2]};
      reads_answered++;
      if (answer[1][2:0] == 3'd3 && value[0])
        error_reads++;
      if (answer[1][2:0] == 3'd3 && value[1])
        configured_reads++;
      if (answer[1][2:0] == 3'd2 && value > line_count_peak)
        line_count_peak = value;
    end
    answer_length = 0;
  endtask

  initial begin
    forever begin
      @(negedge ring_clk);
      ring_cycle++;
      if (ring_compare_on) begin
        compare_ring();
        note_answer();
      end
      drive_ring();
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic wait_until(real t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  function automatic real reset_length();
    case (below(RESET_STREAM, 4))
      0:       return RESET_MIN;
      1:       return RESET_MIN + real'(below(RESET_STREAM, 400)) / 10.0;
      default: return RESET_MIN + real'(below(RESET_STREAM, 4000)) / 10.0;
    endcase
  endfunction

  task automatic pulse_core(real length);
    wait_until(clear_of_edges($realtime));
    rst_n = 1'b0;
    core_resets++;
    #(length);
    wait_until(clear_of_edges($realtime));
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring(real length);
    wait_until(clear_of_edges($realtime));
    ring_rst_n = 1'b0;
    ring_resets++;
    #(length);
    wait_until(clear_of_edges($realtime));
    ring_rst_n = 1'b1;
  endtask

  // Both resets fall before the first clock edge, because the lane's memory
  // checks arm on the first low level that they see, and a random start
  // state that is clocked before any reset would trip them. The start state
  // is random all the same.
  task automatic release_after(real length, bit core);
    #(length);
    wait_until(clear_of_edges($realtime));
    if (core)
      rst_n = 1'b1;
    else
      ring_rst_n = 1'b1;
  endtask

  initial begin
    real gap;
    #0.5;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    core_resets = 1;
    ring_resets = 1;
    fork
      release_after(reset_length() + real'(below(RESET_STREAM, 400)), 1'b1);
      release_after(reset_length() + real'(below(RESET_STREAM, 400)), 1'b0);
      begin
        #(CORE_PERIOD);
        core_compare_on = 1'b1;
        ring_compare_on = 1'b1;
      end
    join

    forever begin
      gap = real'(4000 + below(RESET_STREAM, 120000));
      #(gap);
      case (below(RESET_STREAM, 5))
        0, 1:    pulse_core(reset_length());
        2, 3:    pulse_ring(reset_length());
        default: begin
          real offset;
          offset = real'(below(RESET_STREAM, 600)) / 10.0;
          fork
            pulse_core(reset_length());
            begin
              #(offset);
              pulse_ring(reset_length());
            end
          join
        end
      endcase
    end
  end

endmodule
