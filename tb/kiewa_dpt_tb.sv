// ==========================================================================
// kiewa_dpt_tb.sv  Self-checking testbench of the tracker
// ==========================================================================

`timescale 1ns / 1ps

// ==========================================================================
// Lane clock gate probes
// ==========================================================================

package kiewa_dpt_gate_probe_pkg;

  localparam int GATE_FORWARD   = 0;
  localparam int GATE_BACKTRACK = 1;

  bit     gate_seen  [4][2] = '{'{0, 0}, '{0, 0}, '{0, 0}, '{0, 0}};
  longint gate_edges [4][2] = '{'{0, 0}, '{0, 0}, '{0, 0}, '{0, 0}};

endpackage

// Bound to the kit's clock gate cell from a file of its own, because the
// sign-off bench must not reach inside the design. The lane and the gate
// come from the instance path, which keeps u_laneN and the gate's name in
// RTL, in a flattened design and in the lane's routed netlist.
module kiewa_dpt_gate_probe (
  input wire gated_clock
);

  import kiewa_dpt_gate_probe_pkg::*;

  int lane = -1;
  int gate = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 4 < path.len(); i++) begin
      if (path.substr(i, i + 3) == "lane" && path[i + 4] >= "0" && path[i + 4] <= "3")
        lane = path[i + 4] - "0";
      if (path.substr(i, i + 11) == "forward_gate")
        gate = GATE_FORWARD;
      if (path.substr(i, i + 13) == "backtrack_gate")
        gate = GATE_BACKTRACK;
    end
    #0.5;
    if (lane >= 0 && gate >= 0)
      gate_seen[lane][gate] = 1'b1;
  end

  always @(posedge gated_clock)
    if (lane >= 0 && gate >= 0)
      gate_edges[lane][gate]++;

endmodule

module kiewa_dpt_tb;

  import dpt_model::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  LAGS          = dpt_pkg::LAGS;
  localparam int  LANES         = 4;
  localparam int  LAST_BEAT     = 541;
  localparam real RING_PERIOD   = 20.0;
  localparam real RING_PHASE    = 7.31;
  localparam real RESET_NS      = 40.0;
  localparam int  LATENCY_LIMIT = 600;
  localparam real RATE_LIMIT    = 3.7;
  localparam int  MAX_FILES     = 8;
  localparam int  NODE_ADDRESS  = 1;
  localparam int  RING_LATENCY  = 3;
  localparam int  RING_SLOTS    = 8;
  localparam int  FRAME_SLOTS   = 16;

  localparam int  REG_PENALTY    = 0;
  localparam int  REG_COST_SHIFT = 1;
  localparam int  REG_LINE_COUNT = 2;
  localparam int  REG_STATUS     = 3;
  localparam int  RESET_PENALTY  = 8;
  localparam int  RESET_SHIFT    = 8;

  localparam int  RESET_CORE     = 0;
  localparam int  RESET_RING     = 1;
  localparam int  RESET_BOTH     = 2;

  localparam int  MODE_DROP      = 0;
  localparam int  MODE_FORWARD   = 1;
  localparam int  MODE_EITHER    = 2;

  localparam int  RING_IN_RESET  = 0;
  localparam int  RING_WAIT_LOW  = 1;
  localparam int  RING_RUNNING   = 2;

  localparam int  KIND_RAMP      = 0;
  localparam int  KIND_SINE      = 1;
  localparam int  KIND_STEPS     = 2;
  localparam int  KIND_FLAT      = 3;
  localparam int  KIND_RANDOM    = 4;
  localparam int  KIND_EXTREME   = 5;

  real   clk_period    = 8.70;
  string test_name     = "workload";
  string transfer      = "config";
  int    seed          = 1;
  int    max_errors    = 12;
  int    clocked_start = 0;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         clk            = 1'b0;
  logic         rst_n          = 1'b1;
  logic         ring_clk       = 1'b0;
  logic         ring_rst_n     = 1'b1;
  logic         rf_valid       = 1'b0;
  logic         rf_ready;
  logic         rf_first       = 1'b0;
  logic [127:0] rf_data        = '0;
  logic         out_valid;
  logic         out_ready      = 1'b0;
  logic         out_first;
  logic [127:0] out_data;
  logic         ring_in_valid  = 1'b0;
  logic [3:0]   ring_in_data   = '0;
  logic         ring_out_valid;
  logic [3:0]   ring_out_data;
  logic         scan_en        = 1'b0;
  logic         scan_mode      = 1'b0;
  logic [39:0]  scan_in        = '0;
  logic [39:0]  scan_out;

  kiewa_dpt dut (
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
  // Results and random numbers
  // ==========================================================================

  int     error_count = 0;
  longint cycle       = 0;
  longint ring_edge   = 0;

  function void fail(string message);
    error_count++;
    $display("BENCH FAIL %s (cycle %0d, %0t ns)", message, cycle, $realtime);
    if (error_count >= max_errors) begin
      $display("BENCH FAIL %0d errors, run stopped", error_count);
      $finish;
    end
  endfunction

  function automatic int unsigned xorshift(int unsigned x);
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  int unsigned data_state;
  int unsigned input_state;
  int unsigned output_state;
  int unsigned ring_state_random;

  function int unsigned data_random();
    data_state = xorshift(data_state);
    return data_state;
  endfunction

  function int unsigned input_random();
    input_state = xorshift(input_state);
    return input_state;
  endfunction

  function int unsigned output_random();
    output_state = xorshift(output_state);
    return output_state;
  endfunction

  function int unsigned ring_random();
    ring_state_random = xorshift(ring_state_random);
    return ring_state_random;
  endfunction

  function real data_uniform(real low, real high);
    return low + (high - low) * real'(data_random() % 65536) / 65535.0;
  endfunction

  // ==========================================================================
  // Configuration files and status history
  // ==========================================================================

  // A file may be used from its early time on and must be used from its
  // late time on. Transfers are taken one after another through the
  // handshake, so a file queued behind another one arrives later.
  typedef struct {
    int      penalty;
    int      shift;
    realtime early;
    realtime late;
  } file_t;

  typedef struct {
    realtime at;
    int      count;
    int      status;
  } status_t;

  file_t   files[$];
  realtime transfer_free = 0.0;
  int      ring_penalty  = RESET_PENALTY;
  int      ring_shift    = RESET_SHIFT;

  status_t status_history[$];
  int      line_count      = 0;
  bit      framing_error   = 1'b0;
  bit      configured      = 1'b0;
  realtime ring_reset_time = 0.0;

  function realtime transfer_time();
    return 5.0 * RING_PERIOD + 8.0 * clk_period;
  endfunction

  function void queue_transfer(realtime start);
    if (start > transfer_free)
      transfer_free = start;
    transfer_free = transfer_free + transfer_time();
  endfunction

  function void new_file(realtime early, realtime start);
    file_t file;
    queue_transfer(start);
    file.penalty = ring_penalty;
    file.shift   = ring_shift;
    file.early   = early;
    file.late    = transfer_free;
    files.push_back(file);
  endfunction

  function void note_status();
    status_t entry;
    entry.at     = $realtime;
    entry.count  = line_count & 16'hffff;
    entry.status = {30'd0, configured, framing_error};
    if (status_history.size() != 0)
      if (status_history[$].count == entry.count && status_history[$].status == entry.status)
        return;
    status_history.push_back(entry);
  endfunction

  // A status read may return any value that the core held in the 12 ring
  // and 12 core periods before it, which is the trail the interface allows.
  function bit status_read_ok(int register, int value, realtime at);
    realtime window_start;
    realtime window_end;
    bit      changed;
    window_start = at - (12.0 * RING_PERIOD + 12.0 * clk_period);
    window_end   = at + 2.0 * clk_period;
    for (int i = 0; i < status_history.size(); i++) begin
      int held;
      held = (register == REG_LINE_COUNT) ? status_history[i].count : status_history[i].status;
      if (status_history[i].at <= window_end)
        if (i == status_history.size() - 1 || status_history[i + 1].at > window_start)
          if (held == value)
            return 1'b1;
    end
    if (value == 0) begin
      changed = 1'b0;
      foreach (status_history[i])
        if (status_history[i].at > ring_reset_time && status_history[i].at <= window_start)
          changed = 1'b1;
      if (!changed)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Expected lines
  // ==========================================================================

  class stim_line;
    logic [127:0] beat [LINE_BEATS];
  endclass

  class expected_line;
    int           id;
    int           file_count;
    int           penalty   [MAX_FILES];
    int           shift     [MAX_FILES];
    bit           alive     [MAX_FILES];
    logic [127:0] word      [MAX_FILES][SAMPLES];
    int           next_beat;
    int           mismatches;
    bit           last_beat_seen;
    longint       last_beat_cycle;
  endclass

  expected_line expected[$];
  longint       first_out_cycles[$];
  int           latency_max      = 0;
  int           lines_completed  = 0;
  int           lines_out        = 0;
  int           ambiguous_lines  = 0;
  bit           latency_check_on = 1'b0;
  realtime      line_end_time    = 0.0;
  event         line_ended;
  int           order_faults     = 0;

  // framing of accepted beats
  bit           frame_dropping   = 1'b1;
  int           frame_beat       = 0;
  logic [127:0] frame_data       [LINE_BEATS];
  int           frame_file_count = 0;
  int           frame_penalty    [MAX_FILES];
  int           frame_shift      [MAX_FILES];
  longint       in_accepted      = 0;
  longint       in_dropped       = 0;

  function void choose_files(realtime at);
    int first_index;
    int last_index;
    first_index = 0;
    last_index  = 0;
    foreach (files[i]) begin
      if (files[i].late <= at)
        first_index = i;
      if (files[i].early <= at)
        last_index = i;
    end
    frame_file_count = 0;
    for (int i = first_index; i <= last_index; i++) begin
      bit seen;
      seen = 1'b0;
      for (int f = 0; f < frame_file_count; f++)
        if (frame_penalty[f] == files[i].penalty && frame_shift[f] == files[i].shift)
          seen = 1'b1;
      if (!seen && frame_file_count < MAX_FILES) begin
        frame_penalty[frame_file_count] = files[i].penalty;
        frame_shift[frame_file_count]   = files[i].shift;
        frame_file_count++;
      end
    end
    if (frame_file_count > 1)
      ambiguous_lines++;
  endfunction

  function void complete_line();
    expected_line line;
    lane_model    lane;
    line = new();
    line.id         = lines_completed;
    line.file_count = frame_file_count;
    line.next_beat  = 0;
    line.mismatches = 0;
    for (int f = 0; f < frame_file_count; f++) begin
      line.penalty[f] = frame_penalty[f];
      line.shift[f]   = frame_shift[f];
      line.alive[f]   = 1'b1;
    end
    for (int k = 0; k < LANES; k++) begin
      lane = new(LAGS);
      for (int n = 0; n <= LAST_BEAT; n++) begin
        lane.pre[n]  = sample_value(frame_data[n][32 * k +: 16]);
        lane.post[n] = sample_value(frame_data[n][32 * k + 16 +: 16]);
      end
      lane.find_sad();
      for (int f = 0; f < frame_file_count; f++) begin
        lane.run(frame_penalty[f], frame_shift[f]);
        for (int s = 0; s < SAMPLES; s++)
          line.word[f][s][32 * k +: 32] = lane.out_word(s);
      end
      order_faults += lane.order_faults;
    end
    lines_completed++;
    expected.push_back(line);
    end_backtrack_watch();
  endfunction

  function void start_line(logic [127:0] data);
    frame_data[0]  = data;
    frame_beat     = 1;
    frame_dropping = 1'b0;
    choose_files($realtime);
  endfunction

  function void set_framing_error();
    framing_error = 1'b1;
    note_status();
  endfunction

  // framing rules of the input split, applied to every accepted beat
  function void accept_beat(logic [127:0] data, logic first);
    in_accepted++;
    if (frame_dropping) begin
      if (first)
        start_line(data);
      else
        in_dropped++;
    end else if (frame_beat >= LINE_BEATS) begin
      if (first)
        start_line(data);
      else begin
        set_framing_error();
        frame_dropping = 1'b1;
        in_dropped++;
      end
    end else if (first) begin
      set_framing_error();
      start_line(data);
    end else begin
      frame_data[frame_beat] = data;
      if (frame_beat == LAST_BEAT)
        complete_line();
      if (frame_beat == LINE_BEATS - 1 && expected.size() != 0) begin
        expected[$].last_beat_seen  = 1'b1;
        expected[$].last_beat_cycle = cycle;
      end
      frame_beat++;
    end
  endfunction

  function void check_output_beat(logic [127:0] data, logic first);
    expected_line line;
    int           beat;
    int           survivors;
    int           reference;
    if (expected.size() == 0) begin
      fail($sformatf("output beat with no line expected, out_first %b", first));
      return;
    end
    line = expected[0];
    beat = line.next_beat;
    if (first !== (beat == 0))
      fail($sformatf("line %0d beat %0d: out_first is %b", line.id, beat, first));

    if (beat == 0) begin
      first_out_cycles.push_back(cycle);
      watch_backtrack(line.id);
      if (line.last_beat_seen && latency_check_on) begin
        int latency;
        latency = int'(cycle - line.last_beat_cycle);
        if (latency > latency_max)
          latency_max = latency;
        if (latency > LATENCY_LIMIT)
          fail($sformatf("line %0d: latency %0d cycles over %0d", line.id, latency, LATENCY_LIMIT));
      end
    end

    reference = -1;
    for (int f = 0; f < line.file_count; f++)
      if (line.alive[f] && reference < 0)
        reference = f;
    survivors = 0;
    for (int f = 0; f < line.file_count; f++) begin
      if (line.alive[f]) begin
        if (line.word[f][beat] !== data)
          line.alive[f] = 1'b0;
        else
          survivors++;
      end
    end

    // Checking goes on against the first surviving file, so one bad beat
    // is reported once and not as a string of follow-on errors.
    if (survivors == 0) begin
      line.mismatches++;
      line.alive[reference] = 1'b1;
      if (line.mismatches <= 2) begin
        for (int k = 0; k < LANES; k++) begin
          logic [31:0] want;
          logic [31:0] got;
          want = line.word[reference][beat][32 * k +: 32];
          got  = data[32 * k +: 32];
          if (want !== got)
            fail($sformatf("line %0d sample %0d lane %0d: expected displacement %0d strain %0d, got %0d %0d (penalty %0d, cost_shift %0d, %0d files)",
                           line.id, beat, k, $signed(want[15:0]), $signed(want[31:16]),
                           $signed(got[15:0]), $signed(got[31:16]),
                           line.penalty[reference], line.shift[reference], line.file_count));
        end
      end
    end

    line.next_beat++;
    if (line.next_beat == SAMPLES) begin
      if (line.mismatches > 2)
        fail($sformatf("line %0d: %0d samples mismatched in all", line.id, line.mismatches));
      void'(expected.pop_front());
      lines_out++;
      line_count++;
      line_end_time = $realtime;
      -> line_ended;
      note_status();
    end
  endfunction

  // ==========================================================================
  // Lane clock gates
  // ==========================================================================

  // A beat taken at rf_* passes two registers to reach a lane, and the
  // input split and feed bank buffers hold at most four beats between them.
  localparam int FEED_CYCLES   = 6;
  localparam int FORWARD_DRAIN = 8;

  bit     gate_gaps_required   = 1'b0;
  int     gates_visible        = 0;
  longint gate_edges_before    [LANES][2] = '{'{0, 0}, '{0, 0}, '{0, 0}, '{0, 0}};
  longint forward_last_edge    [LANES]    = '{default: 0};
  longint backtrack_last_edge  [LANES]    = '{default: 0};
  bit     backtrack_failed     [LANES]    = '{default: 1'b0};
  longint first_out_of_line    [int];

  int     gate_first_line      = 0;
  longint gap_start            = -1;
  int     gap_line             = -1;
  int     gap_previous         = -1;
  int     forward_judged       = 0;
  int     forward_unjudged     = 0;
  longint forward_worst        = -1;
  int     backtrack_line       = -1;
  longint backtrack_from       = 0;
  int     backtrack_judged     = 0;
  longint backtrack_margin     = -1;

  function void count_gates();
    gates_visible = 0;
    for (int k = 0; k < LANES; k++)
      for (int g = 0; g < 2; g++)
        if (kiewa_dpt_gate_probe_pkg::gate_seen[k][g])
          gates_visible++;
  endfunction

  function bit gates_judged();
    return gates_visible == 2 * LANES;
  endfunction

  // Called once a cycle, after the rising edge has settled.
  function void record_gate_edges();
    longint edges;
    for (int k = 0; k < LANES; k++) begin
      edges = kiewa_dpt_gate_probe_pkg::gate_edges[k][kiewa_dpt_gate_probe_pkg::GATE_FORWARD];
      if (edges != gate_edges_before[k][0])
        forward_last_edge[k] = cycle;
      gate_edges_before[k][0] = edges;

      edges = kiewa_dpt_gate_probe_pkg::gate_edges[k][kiewa_dpt_gate_probe_pkg::GATE_BACKTRACK];
      if (edges != gate_edges_before[k][1]) begin
        backtrack_last_edge[k] = cycle;
        if (gates_judged() && backtrack_line >= 0 && cycle > backtrack_from && !backtrack_failed[k]) begin
          backtrack_failed[k] = 1'b1;
          fail($sformatf("lane %0d: backtrack clock gate passed an edge %0d cycles after beat 0 of line %0d left, with no later line complete",
                         k, cycle - backtrack_from, backtrack_line));
        end
      end
      gate_edges_before[k][1] = edges;
    end
  endfunction

  // An input gap runs from the last accepted beat to the next one. The
  // forward gate must be closed from 8 cycles after the lane took the last
  // beat, which the interlock may hold back until the backtrack of the
  // line before has read its samples, and from 1 cycle after the backtrack
  // took this line's track start. The backtrack reads all 512 samples of a
  // line before its beat 0 can leave, so that start lies at least 512 cycles
  // before beat 0.
  function void judge_forward_gap(longint end_cycle);
    longint settle;
    longint deadline;
    if (!gates_judged() || gap_start < 0 || end_cycle - gap_start <= FEED_CYCLES + FORWARD_DRAIN + 1)
      return;

    settle = gap_start;
    if (gap_previous >= gate_first_line) begin
      if (!first_out_of_line.exists(gap_previous)) begin
        forward_unjudged++;
        return;
      end
      if (first_out_of_line[gap_previous] > settle)
        settle = first_out_of_line[gap_previous];
    end
    deadline = settle + FEED_CYCLES + FORWARD_DRAIN;
    if (gap_line >= 0) begin
      if (!first_out_of_line.exists(gap_line)) begin
        forward_unjudged++;
        return;
      end
      if (first_out_of_line[gap_line] - SAMPLES + 3 > deadline)
        deadline = first_out_of_line[gap_line] - SAMPLES + 3;
    end
    if (end_cycle <= deadline + 1) begin
      forward_unjudged++;
      return;
    end

    forward_judged++;
    for (int k = 0; k < LANES; k++) begin
      if (forward_last_edge[k] - gap_start > forward_worst)
        forward_worst = forward_last_edge[k] - gap_start;
      if (forward_last_edge[k] > deadline)
        fail($sformatf("lane %0d: forward clock gate passed an edge %0d cycles after the last beat, %0d cycles past its bound",
                       k, forward_last_edge[k] - gap_start, forward_last_edge[k] - deadline));
    end
  endfunction

  function void note_last_beat();
    gap_start = cycle;
    if (!frame_dropping && frame_beat > LAST_BEAT) begin
      gap_line     = lines_completed - 1;
      gap_previous = lines_completed - 2;
    end else begin
      gap_line     = -1;
      gap_previous = lines_completed - 1;
    end
    for (int k = 0; k < LANES; k++)
      forward_last_edge[k] = cycle;
  endfunction

  // The backtrack gate is watched from beat 0 of a line until a later line
  // completes, since beat 0 leaves only after the lane's last track sample.
  function void watch_backtrack(int line_id);
    first_out_of_line[line_id] = cycle;
    if (line_id != lines_completed - 1)
      return;
    backtrack_line = line_id;
    backtrack_from = cycle;
    for (int k = 0; k < LANES; k++) begin
      backtrack_failed[k] = 1'b0;
      if (gates_judged() && (backtrack_margin < 0 || cycle - backtrack_last_edge[k] < backtrack_margin))
        backtrack_margin = cycle - backtrack_last_edge[k];
    end
  endfunction

  function void end_backtrack_watch();
    if (backtrack_line >= 0 && gates_judged() && cycle > backtrack_from + 1)
      backtrack_judged++;
    backtrack_line = -1;
  endfunction

  function void report_gates();
    if (gates_visible == 0) begin
      $display("gate check not run: no lane clock gate is visible to this bench");
      return;
    end
    if (gates_visible != 2 * LANES) begin
      fail($sformatf("gate check: %0d of %0d lane clock gates visible", gates_visible, 2 * LANES));
      return;
    end
    judge_forward_gap(cycle);
    end_backtrack_watch();
    $display("gate check: %0d input gaps judged, %0d not, forward gates last ticked %0d cycles after the last beat; %0d backtrack idle periods judged, gates closed %0d cycles before beat 0 left",
             forward_judged, forward_unjudged, forward_worst, backtrack_judged, backtrack_margin);
    if (gate_gaps_required && (forward_judged == 0 || backtrack_judged == 0))
      fail("gate check: no idle gap was judged");
  endfunction

  // ==========================================================================
  // Input stream
  // ==========================================================================

  typedef struct packed {
    logic         first;
    logic [127:0] data;
  } beat_t;

  beat_t in_queue[$];
  int    in_gap_percent      = 0;
  int    in_withdraw_percent = 0;

  // Counted on the falling edge, so every block at the rising edge reads the
  // same cycle number in any simulator.
  always @(negedge clk) begin
    record_gate_edges();
    cycle++;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && rf_valid && rf_ready === 1'b1) begin
      beat_t taken;
      judge_forward_gap(cycle);
      taken = in_queue.pop_front();
      accept_beat(taken.data, taken.first);
      note_last_beat();
    end

    if (in_queue.size() != 0 && (input_random() % 100) >= in_gap_percent) begin
      if (rf_valid && rf_ready !== 1'b1 && (input_random() % 100) < in_withdraw_percent) begin
        rf_valid <= 1'b0;
        rf_first <= 1'b0;
        rf_data  <= {4{input_random()}};
      end else begin
        rf_valid <= 1'b1;
        rf_first <= in_queue[0].first;
        rf_data  <= in_queue[0].data;
      end
    end else begin
      rf_valid <= 1'b0;
      rf_first <= input_random() % 2 == 0;
      rf_data  <= {input_random(), input_random(), input_random(), input_random()};
    end
  end

  // rf_valid is inverted for a moment in mid-cycle and put back before the
  // next rising edge, and rf_ready must not follow it.
  bit ready_probe = 1'b0;

  always @(negedge clk) begin
    if (ready_probe && rst_n === 1'b1) begin
      logic ready_before;
      logic valid_kept;
      ready_before = rf_ready;
      valid_kept   = rf_valid;
      #1;
      rf_valid = !valid_kept;
      #1;
      if (rf_ready !== ready_before)
        fail("rf_ready changed with rf_valid in mid-cycle");
      rf_valid = valid_kept;
    end
  end

  // ==========================================================================
  // Output stream and port assertions
  // ==========================================================================

  int           out_stall_percent = 0;
  bit           out_hold_low      = 1'b0;
  bit           out_stalled       = 1'b0;
  bit           core_checks_on    = 1'b0;
  bit           prev_held         = 1'b0;
  logic         prev_first;
  logic [127:0] prev_data;
  bit           release_watch     = 1'b0;
  realtime      core_release_time = 0.0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (core_checks_on && rf_ready !== 1'b0)
        fail($sformatf("rf_ready is %b while rst_n is low", rf_ready));
      if (core_checks_on && out_valid !== 1'b0)
        fail($sformatf("out_valid is %b while rst_n is low", out_valid));
      prev_held = 1'b0;
    end else if (core_checks_on) begin
      if ($isunknown(rf_ready))
        fail("rf_ready unknown after reset");
      if ($isunknown(out_valid))
        fail("out_valid unknown after reset");
      if (out_valid === 1'b1 && $isunknown(out_first))
        fail("out_first unknown while out_valid is high");

      if (prev_held) begin
        if (out_valid !== 1'b1)
          fail("out_valid fell before the beat was taken");
        else if (out_data !== prev_data || out_first !== prev_first)
          fail("out_data or out_first changed while out_ready was low");
      end

      if (release_watch && rf_ready === 1'b1) begin
        if ($realtime < core_release_time + RING_PERIOD + 2.0 * clk_period)
          fail($sformatf("rf_ready rose %0.1f ns after the core reset ended, before the file could have arrived",
                         $realtime - core_release_time));
        release_watch = 1'b0;
        configured    = 1'b1;
        note_status();
      end

      if (out_valid === 1'b1 && out_ready)
        check_output_beat(out_data, out_first);

      prev_held  = out_valid === 1'b1 && !out_ready;
      prev_first = out_first;
      prev_data  = out_data;
    end

    if (out_hold_low)
      out_ready <= 1'b0;
    else if (out_stall_percent == 0)
      out_ready <= 1'b1;
    else begin
      if (out_stalled)
        out_stalled = (output_random() % 100) < 70;
      else
        out_stalled = (output_random() % 100) < out_stall_percent;
      out_ready <= !out_stalled;
    end
  end

  // ==========================================================================
  // Ring driver, register model and monitor
  // ==========================================================================

  typedef struct packed {
    logic       valid;
    logic [3:0] data;
  } nibble_t;

  nibble_t ring_queue[$];

  always @(posedge ring_clk) begin
    if (ring_queue.size() != 0) begin
      nibble_t item;
      item = ring_queue.pop_front();
      ring_in_valid <= item.valid;
      ring_in_data  <= item.data;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data  <= 4'(ring_random());
    end
  end

  // slots of received nibbles, checked when they are due at ring_out
  logic       slot_valid    [RING_SLOTS];
  logic [3:0] slot_data     [RING_SLOTS];
  int         slot_mode     [RING_SLOTS];
  int         slot_frame    [RING_SLOTS];
  int         slot_position [RING_SLOTS];
  bit         slot_status   [RING_SLOTS];

  // frames and reads
  bit         frame_forwarded [FRAME_SLOTS];
  int         frame_register  [FRAME_SLOTS];
  int         frame_value     [FRAME_SLOTS];
  realtime    frame_read_time [FRAME_SLOTS];
  int         read_values[$];
  int         reads_done      = 0;
  int         writes_seen     = 0;
  realtime    write_time      = 0.0;

  int         ring_phase_state  = RING_IN_RESET;
  longint     release_edge      = 0;
  longint     last_reset_edge   = -8;
  bit         prev_in_valid     = 1'b0;
  bit         ring_checks_on    = 1'b0;
  int         run_length        = 0;
  int         run_mode          = MODE_FORWARD;
  int         run_frame         = 0;
  int         run_register      = -1;
  int         run_value         = 0;
  logic [3:0] run_nibble [8];

  function int register_value(int register);
    case (register)
      REG_PENALTY:    return ring_penalty;
      REG_COST_SHIFT: return ring_shift;
      default:        return 0;
    endcase
  endfunction

  function void write_register(int register, int value);
    writes_seen++;
    write_time = $realtime - RING_PERIOD;
    if (register == REG_PENALTY)
      ring_penalty = value & 16'h00ff;
    else if (register == REG_COST_SHIFT)
      ring_shift = value & 16'h000f;
    if (register == REG_PENALTY || register == REG_COST_SHIFT)
      new_file(write_time, write_time);
  endfunction

  always @(posedge ring_clk) begin
    int         slot;
    logic       valid_in;
    logic [3:0] data_in;

    valid_in = ring_in_valid;
    data_in  = ring_in_data;
    slot     = int'(ring_edge % RING_SLOTS);

    slot_valid[slot]    = valid_in;
    slot_data[slot]     = data_in;
    slot_mode[slot]     = MODE_FORWARD;
    slot_frame[slot]    = 0;
    slot_position[slot] = 0;
    slot_status[slot]   = 1'b0;

    // receive side
    if (ring_rst_n !== 1'b1) begin
      ring_phase_state = RING_IN_RESET;
      last_reset_edge  = ring_edge;
      slot_mode[slot]  = MODE_DROP;
      run_length       = 0;
      run_register     = -1;
    end else begin
      if (ring_phase_state == RING_IN_RESET) begin
        release_edge     = ring_edge;
        ring_phase_state = (valid_in && prev_in_valid) ? RING_WAIT_LOW : RING_RUNNING;
      end else if (ring_phase_state == RING_WAIT_LOW && !valid_in) begin
        ring_phase_state = RING_RUNNING;
      end

      if (ring_phase_state == RING_WAIT_LOW) begin
        slot_mode[slot] = MODE_DROP;
      end else if (valid_in) begin
        if (run_length == 0) begin
          run_frame++;
          run_mode     = (ring_edge - release_edge <= 3) ? MODE_EITHER : MODE_FORWARD;
          run_register = -1;
          frame_forwarded[run_frame % FRAME_SLOTS] = 1'b1;
          frame_register[run_frame % FRAME_SLOTS]  = -1;
        end
        if (run_length < 8)
          run_nibble[run_length] = data_in;
        slot_mode[slot]     = run_mode;
        slot_frame[slot]    = run_frame;
        slot_position[slot] = run_length;

        if (run_length == 1 && run_nibble[0] == NODE_ADDRESS && !data_in[3]) begin
          run_register = data_in[2:0];
          run_value    = register_value(run_register);
          frame_register[run_frame % FRAME_SLOTS]  = run_register;
          frame_read_time[run_frame % FRAME_SLOTS] = $realtime;
          frame_value[run_frame % FRAME_SLOTS]     = run_value;
        end
        if (run_register >= 0 && run_length >= 2 && run_length <= 5) begin
          if (run_register == REG_LINE_COUNT || run_register == REG_STATUS)
            slot_status[slot] = 1'b1;
          else
            slot_data[slot] = run_value[4 * (run_length - 2) +: 4];
        end
        run_length++;
      end else if (run_length != 0) begin
        if (run_length == 6 && run_nibble[0] == NODE_ADDRESS && run_nibble[1][3]) begin
          if (run_mode == MODE_EITHER)
            fail("bench: write frame sent in the window after a ring reset");
          else
            write_register(run_nibble[1][2:0], {run_nibble[5], run_nibble[4], run_nibble[3], run_nibble[2]});
        end
        run_length   = 0;
        run_register = -1;
      end
    end
    prev_in_valid = valid_in;

    // forward side
    if (ring_edge >= RING_LATENCY) begin
      longint due;
      int     due_slot;
      int     frame;
      bit     expect_valid;
      due          = ring_edge - RING_LATENCY;
      due_slot     = int'(due % RING_SLOTS);
      frame        = slot_frame[due_slot] % FRAME_SLOTS;
      expect_valid = slot_valid[due_slot] && slot_mode[due_slot] != MODE_DROP && last_reset_edge < due;
      if (expect_valid && slot_mode[due_slot] == MODE_EITHER) begin
        if (slot_position[due_slot] == 0)
          frame_forwarded[frame] = ring_out_valid === 1'b1;
        expect_valid = frame_forwarded[frame];
      end

      if (ring_checks_on) begin
        if (ring_rst_n === 1'b1 && $isunknown(ring_out_valid))
          fail("ring_out_valid unknown after reset");
        if (ring_rst_n !== 1'b1 && ring_out_valid !== 1'b0)
          fail($sformatf("ring_out_valid is %b while ring_rst_n is low", ring_out_valid));
        else if (expect_valid && ring_out_valid !== 1'b1)
          fail($sformatf("ring nibble %0d of frame %0d not forwarded", slot_position[due_slot], slot_frame[due_slot]));
        else if (!expect_valid && ring_out_valid !== 1'b0)
          fail($sformatf("ring_out_valid is %b with no nibble due", ring_out_valid));
        else if (expect_valid && slot_status[due_slot]) begin
          frame_value[frame][4 * (slot_position[due_slot] - 2) +: 4] = ring_out_data;
        end else if (expect_valid && ring_out_data !== slot_data[due_slot])
          fail($sformatf("ring nibble %0d of frame %0d: expected %h, got %h",
                         slot_position[due_slot], slot_frame[due_slot], slot_data[due_slot], ring_out_data));

        // read frames addressed to this node end here
        if (expect_valid && ring_out_valid === 1'b1 && slot_position[due_slot] == 5 &&
            frame_register[frame] >= 0 && frame_register[frame] <= 7) begin
          int value;
          value = frame_value[frame];
          if (slot_status[due_slot] && !status_read_ok(frame_register[frame], value, frame_read_time[frame]))
            fail($sformatf("register %0d read %h, which the core never held in the allowed window (line count %0d, status %0d)",
                           frame_register[frame], value, line_count, {configured, framing_error}));
          read_values.push_back(value);
          reads_done++;
          frame_register[frame] = -1;
        end
      end
    end
    ring_edge++;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_assert();
    rst_n          = 1'b0;
    expected.delete();
    frame_dropping = 1'b1;
    frame_beat     = 0;
    line_count     = 0;
    framing_error  = 1'b0;
    configured     = 1'b0;
    release_watch  = 1'b0;
    note_status();
    end_backtrack_watch();
    gap_start       = -1;
    gate_first_line = lines_completed;
  endtask

  // The ring node sends the file again once it has seen the core reset end.
  task automatic core_reset_release();
    rst_n             = 1'b1;
    release_watch     = 1'b1;
    core_release_time = $realtime;
    queue_transfer($realtime + 2.0 * RING_PERIOD);
  endtask

  task automatic ring_reset_assert();
    ring_rst_n      = 1'b0;
    ring_penalty    = RESET_PENALTY;
    ring_shift      = RESET_SHIFT;
    ring_reset_time = $realtime;
  endtask

  task automatic ring_reset_release();
    ring_rst_n = 1'b1;
    new_file($realtime, $realtime + 2.0 * RING_PERIOD);
  endtask

  task automatic pulse_core_reset();
    core_reset_assert();
    #(RESET_NS);
    core_reset_release();
  endtask

  task automatic pulse_ring_reset();
    ring_reset_assert();
    #(RESET_NS);
    ring_reset_release();
  endtask

  // A run may let the clocks run on the start state before the first reset,
  // as they do at power-up, so a random start state is clocked.
  task automatic start_up();
    repeat (clocked_start) @(posedge clk);
    #1.1;
    $display("start state: rf_ready %b out_valid %b ring_out_valid %b out_data %h",
             rf_ready, out_valid, ring_out_valid, out_data);
    core_reset_assert();
    ring_reset_assert();
    fork
      begin
        repeat (2) @(posedge ring_clk);
        ring_checks_on = 1'b1;
      end
    join_none
    repeat (2) @(posedge clk);
    core_checks_on = 1'b1;
    #100.3;
    ring_reset_release();
    #31.7;
    core_reset_release();
    repeat (4) @(posedge ring_clk);
    count_gates();
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic real delay_at(int kind, real first, real second, int n);
    real delay;
    case (kind)
      KIND_RAMP:  delay = first + (second - first) * real'(n) / 543.0;
      KIND_SINE:  delay = first + second * $sin(6.2831853 * real'(n) / 180.0);
      KIND_STEPS: delay = first + second * real'((n / 90) % 3);
      default:    delay = first;
    endcase
    if (delay < 0.0)
      delay = 0.0;
    if (delay > 15.0)
      delay = 15.0;
    return delay;
  endfunction

  function automatic int clamp_sample(int value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic int full_scale();
    return int'(data_random() % 65536) - 32768;
  endfunction

  // Post is the pre signal delayed along the profile, with linear
  // interpolation between samples and a little uniform noise.
  function automatic void fill_lane(stim_line line, int lane, int kind, real first, real second,
                                    real amplitude, int noise);
    real base [LINE_BEATS + 48];
    real previous;
    real older;
    previous = 0.0;
    older    = 0.0;
    for (int i = 0; i < LINE_BEATS + 48; i++) begin
      base[i] = 0.5 * previous - 0.64 * older + data_uniform(-amplitude, amplitude);
      older    = previous;
      previous = base[i];
    end

    for (int n = 0; n < LINE_BEATS; n++) begin
      int pre_value;
      int post_value;
      case (kind)
        KIND_FLAT: begin
          pre_value  = int'(first);
          post_value = int'(first);
        end
        KIND_RANDOM: begin
          pre_value  = full_scale();
          post_value = full_scale();
        end
        KIND_EXTREME: begin
          if (n % 3 == 0) begin
            pre_value  = -32768;
            post_value = 32767;
          end else if (n % 3 == 1) begin
            pre_value  = 32767;
            post_value = -32768;
          end else begin
            pre_value  = full_scale();
            post_value = full_scale();
          end
        end
        default: begin
          real position;
          real fraction;
          int  index;
          position   = real'(n + 32) - delay_at(kind, first, second, n);
          index      = int'($floor(position));
          fraction   = position - real'(index);
          pre_value  = int'(base[n + 32]);
          post_value = int'(base[index] * (1.0 - fraction) + base[index + 1] * fraction);
          if (noise > 0)
            post_value += int'(data_random() % (2 * noise + 1)) - noise;
        end
      endcase
      line.beat[n][32 * lane +: 16]      = 16'(clamp_sample(pre_value));
      line.beat[n][32 * lane + 16 +: 16] = 16'(clamp_sample(post_value));
    end
  endfunction

  // Every lane draws its own profile, so over a few lines each lane's track
  // visits every lag in both directions.
  function automatic stim_line speckle_line();
    stim_line line;
    line = new();
    for (int k = 0; k < LANES; k++) begin
      case (data_random() % 3)
        0:       fill_lane(line, k, KIND_RAMP, data_uniform(0.0, 15.0), data_uniform(0.0, 15.0), 1000.0, 30);
        1:       fill_lane(line, k, KIND_SINE, data_uniform(3.0, 12.0), data_uniform(1.0, 3.0), 1000.0, 30);
        default: fill_lane(line, k, KIND_STEPS, data_uniform(0.0, 9.0), data_uniform(0.5, 3.0), 1000.0, 30);
      endcase
    end
    return line;
  endfunction

  task automatic push_beats(stim_line line, int count, bit flagged);
    for (int n = 0; n < count; n++) begin
      beat_t item;
      item.first = flagged && n == 0;
      item.data  = line.beat[n % LINE_BEATS];
      in_queue.push_back(item);
    end
  endtask

  task automatic push_line(stim_line line);
    push_beats(line, LINE_BEATS, 1'b1);
  endtask

  task automatic push_garbage(int count);
    for (int n = 0; n < count; n++) begin
      beat_t item;
      item.first = 1'b0;
      item.data  = {data_random(), data_random(), data_random(), data_random()};
      in_queue.push_back(item);
    end
  endtask

  // ==========================================================================
  // Waits
  // ==========================================================================

  longint watchdog_limit = 20000;

  task automatic watchdog();
    while (cycle < watchdog_limit)
      @(posedge clk);
    fail($sformatf("watchdog after %0d cycles, %0d lines still expected, %0d beats not sent",
                   cycle, expected.size(), in_queue.size()));
    $display("BENCH FAIL watchdog");
    $finish;
  endtask

  task automatic wait_accepted(longint count);
    while (in_accepted < count)
      @(posedge clk);
  endtask

  task automatic wait_input_sent();
    while (in_queue.size() != 0)
      @(posedge clk);
  endtask

  task automatic wait_drain(int limit);
    int waited;
    wait_input_sent();
    waited = 0;
    while (expected.size() != 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (expected.size() != 0)
      fail($sformatf("line %0d did not come out, %0d of %0d beats seen, %0d lines left",
                     expected[0].id, expected[0].next_beat, SAMPLES, expected.size()));
  endtask

  task automatic wait_output_beat(int beat);
    while (expected.size() == 0 || expected[0].next_beat < beat)
      @(posedge clk);
  endtask

  task automatic settle_config();
    while (ring_queue.size() != 0)
      @(posedge ring_clk);
    repeat (2) @(posedge ring_clk);
    while ($realtime < transfer_free)
      @(posedge clk);
  endtask

  // ==========================================================================
  // Ring frames
  // ==========================================================================

  task automatic ring_frame(int address, int command, int value, int length);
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
        default: nibble.data = 4'(ring_random());
      endcase
      ring_queue.push_back(nibble);
    end
    nibble.valid = 1'b0;
    nibble.data  = 4'(ring_random());
    ring_queue.push_back(nibble);
  endtask

  task automatic ring_write(int register, int value);
    ring_frame(NODE_ADDRESS, 8 + register, value, 6);
  endtask

  task automatic ring_read(int register, output int value, output bit found);
    int reads_before;
    int waited;
    int limit;
    reads_before = reads_done;
    ring_frame(NODE_ADDRESS, register, int'(ring_random() % 65536), 6);
    waited = 0;
    limit  = 20 + ring_queue.size();
    while (reads_done == reads_before && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
    found = reads_done > reads_before;
    value = found ? read_values[reads_before] : -1;
  endtask

  task automatic expect_read(int register, int want, string what);
    int value;
    bit found;
    ring_read(register, value, found);
    if (!found)
      fail($sformatf("%s: read of register %0d got no answer", what, register));
    else if (value != want)
      fail($sformatf("%s: register %0d read %h, expected %h", what, register, value, want));
  endtask

  task automatic config_write(int penalty, int shift);
    ring_write(REG_PENALTY, penalty);
    ring_write(REG_COST_SHIFT, shift);
    settle_config();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic test_workload();
    real    rate;
    longint span;
    watchdog_limit   = 6000;
    latency_check_on = 1'b1;
    for (int i = 0; i < 6; i++)
      push_line(speckle_line());
    wait_drain(2000);

    rate = 0.0;
    if (first_out_cycles.size() == 6) begin
      span = first_out_cycles[5] - first_out_cycles[1];
      rate = real'(LANES * SAMPLES * 4) / real'(span);
    end else
      fail($sformatf("workload: %0d of 6 lines came out", first_out_cycles.size()));
    $display("FIGURE samples_per_cycle %0.3f", rate);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (rate < RATE_LIMIT)
      fail($sformatf("sustained rate %0.3f samples per cycle under %0.1f", rate, RATE_LIMIT));
  endtask

  task automatic test_stalls();
    watchdog_limit      = 14000;
    gate_gaps_required  = 1'b1;
    ready_probe         = 1'b1;
    in_gap_percent      = 15;
    in_withdraw_percent = 30;
    out_stall_percent   = 30;
    for (int i = 0; i < 4; i++)
      push_line(speckle_line());

    // configuration writes near each line boundary
    fork
      for (int i = 1; i < 4; i++) begin
        wait_accepted(LINE_BEATS * i - 60 + ring_random() % 120);
        ring_write(REG_PENALTY, ring_random() % 256);
        ring_write(REG_COST_SHIFT, 4 + ring_random() % 7);
      end
    join_none

    // a long output stall fills the pipeline and stops the input
    wait_output_beat(200);
    out_hold_low = 1'b1;
    repeat (400) @(posedge clk);
    out_hold_low = 1'b0;
    wait_drain(6000);
  endtask

  task automatic test_reset_core();
    watchdog_limit = 12000;
    config_write(21, 5);
    for (int i = 0; i < 5; i++)
      push_line(speckle_line());

    // mid-line, while the line before is in the backtrack
    wait_accepted(LINE_BEATS + 250);
    @(posedge clk);
    #1.7;
    pulse_core_reset();

    // while output beats are stalled on the port
    wait_output_beat(100);
    out_stall_percent = 40;
    repeat (37) @(posedge clk);
    #3.1;
    pulse_core_reset();
    out_stall_percent = 0;

    // a write and a read over the ring while the core is held in reset
    @(posedge clk);
    #2.3;
    core_reset_assert();
    ring_write(REG_COST_SHIFT, 7);
    ring_frame(NODE_ADDRESS, REG_PENALTY, 0, 6);
    while (ring_queue.size() != 0)
      @(posedge ring_clk);
    repeat (4) @(posedge ring_clk);
    core_reset_release();

    for (int i = 0; i < 2; i++)
      push_line(speckle_line());
    wait_drain(3000);
    repeat (20) @(posedge clk);
    expect_read(REG_PENALTY, 21, "after core resets");
    expect_read(REG_COST_SHIFT, 7, "after core resets");
    expect_read(REG_LINE_COUNT, line_count, "after core resets");
    expect_read(REG_STATUS, 2, "after core resets");
  endtask

  task automatic test_reset_ring();
    int  value;
    bit  found;
    watchdog_limit = 10000;
    config_write(8'h33, 3);
    for (int i = 0; i < 4; i++)
      push_line(speckle_line());
    wait_accepted(300);

    // release in nibble 1 to 5 of a passing write frame whose data looks like a header
    for (int nibble = 1; nibble <= 5; nibble++) begin
      @(posedge ring_clk);
      #2;
      ring_reset_assert();
      @(posedge ring_clk);
      #1;
      ring_write(REG_PENALTY, 16'h5081 + (nibble << 8));
      repeat (1 + nibble) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_reset_release();
      repeat (8) @(posedge ring_clk);
      expect_read(REG_PENALTY, RESET_PENALTY, $sformatf("release in nibble %0d", nibble));
      expect_read(REG_COST_SHIFT, RESET_SHIFT, $sformatf("release in nibble %0d", nibble));
    end

    // a read frame that starts in the first cycle after the release
    config_write(8'h44, 2);
    @(posedge ring_clk);
    #2;
    ring_reset_assert();
    repeat (2) @(posedge ring_clk);
    #1;
    ring_frame(NODE_ADDRESS, REG_PENALTY, 16'h1234, 6);
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_reset_release();
    repeat (12) @(posedge ring_clk);
    expect_read(REG_PENALTY, RESET_PENALTY, "after a read at the release");
    ring_read(REG_LINE_COUNT, value, found);
    ring_read(REG_STATUS, value, found);

    wait_drain(3000);
    expect_read(REG_PENALTY, RESET_PENALTY, "end of run");
    expect_read(REG_COST_SHIFT, RESET_SHIFT, "end of run");
  endtask

  task automatic test_config();
    realtime targets  [8] = '{0.0, -1500.0, -170.0, -90.0, -30.0, 0.0, 35.0, 1500.0};
    int      penalty  [8] = '{8, 0, 4, 15, 40, 255, 1, 90};
    int      shift    [8] = '{8, 2, 3, 4, 5, 6, 9, 7};
    watchdog_limit = 8000;
    for (int i = 0; i < 8; i++)
      push_line(speckle_line());
    for (int i = 1; i < 8; i++) begin
      longint at;
      at = longint'(LINE_BEATS * i) - longint'((280.0 - targets[i]) / clk_period);
      wait_accepted(at);
      ring_write(REG_PENALTY, penalty[i]);
      ring_write(REG_COST_SHIFT, shift[i]);
    end
    wait_drain(2000);
    $display("config: %0d of %0d lines started inside a configuration window", ambiguous_lines, lines_completed);
  endtask

  // A track at lag 0 has no fitted offset, so displacement steps by about
  // half a sample where the track leaves lag 0. Bounds are therefore held
  // tighter on samples whose strain window lies off the edge lag.
  task automatic check_ramp(stim_line line);
    lane_model lane;
    real       error_all;
    real       error_inner;
    int        strain_all;
    int        strain_inner;
    error_all    = 0.0;
    error_inner  = 0.0;
    strain_all   = 0;
    strain_inner = 0;
    for (int k = 0; k < LANES; k++) begin
      lane = new(LAGS);
      for (int n = 0; n < LINE_BEATS; n++) begin
        lane.pre[n]  = sample_value(line.beat[n][32 * k +: 16]);
        lane.post[n] = sample_value(line.beat[n][32 * k + 16 +: 16]);
      end
      lane.find_sad();
      lane.run(4, 9);
      for (int s = 0; s < SAMPLES; s++) begin
        real truth;
        real error;
        int  deviation;
        int  lowest;
        truth     = 2.0 * (real'(s) + 8.0) / 543.0;
        error     = real'(lane.disp[s]) / 256.0 - truth;
        deviation = lane.strain[s] - 15;
        lowest    = lane.track[(s < 4) ? 0 : (s > 507) ? 503 : s - 4];
        if (error < 0.0)
          error = -error;
        if (deviation < 0)
          deviation = -deviation;
        if (error > error_all)
          error_all = error;
        if (deviation > strain_all)
          strain_all = deviation;
        if (lane.track[s] >= 1 && error > error_inner)
          error_inner = error;
        if (lowest >= 1 && deviation > strain_inner)
          strain_inner = deviation;
      end
    end
    $display("edges: ramp displacement error %0.3f samples (%0.3f off lag 0), strain deviation %0d (%0d off lag 0) in 1/4096",
             error_all, error_inner, strain_all, strain_inner);
    if (error_inner > 0.35 || error_all > 0.55)
      fail($sformatf("ramp displacement error %0.3f and %0.3f samples over 0.35 and 0.55", error_inner, error_all));
    if (strain_inner > 150 || strain_all > 450)
      fail($sformatf("ramp strain deviation %0d and %0d over 150 and 450", strain_inner, strain_all));
  endtask

  // samples at an inner lag whose fit has no minimum, and clamped offsets
  task automatic count_fit_cases(stim_line line, int penalty, int shift);
    lane_model lane;
    int        no_minimum;
    int        clamped;
    no_minimum = 0;
    clamped    = 0;
    for (int k = 0; k < LANES; k++) begin
      lane = new(LAGS);
      for (int n = 0; n < LINE_BEATS; n++) begin
        lane.pre[n]  = sample_value(line.beat[n][32 * k +: 16]);
        lane.post[n] = sample_value(line.beat[n][32 * k + 16 +: 16]);
      end
      lane.find_sad();
      lane.run(penalty, shift);
      for (int s = 0; s < SAMPLES; s++) begin
        if (lane.track[s] > 0 && lane.track[s] < LAGS - 1) begin
          if (lane.cost_prev[s] - 2 * lane.cost_here[s] + lane.cost_next[s] <= 0)
            no_minimum++;
          else if (lane.offset[s] == 128 || lane.offset[s] == -128)
            clamped++;
        end
      end
    end
    $display("edges: %0d samples tracked where the fit has no minimum, %0d clamped", no_minimum, clamped);
    if (no_minimum == 0)
      fail("edges: no sample tracked where the fit has no minimum");
  endtask

  task automatic test_edges();
    stim_line line;
    int       model_errors;
    watchdog_limit = 9000;
    model_errors = self_test();
    if (model_errors != 0)
      fail($sformatf("model self-test: %0d errors", model_errors));

    // saturated costs at cost_shift 0
    config_write(8, 0);
    line = new();
    fill_lane(line, 0, KIND_RANDOM, 0.0, 0.0, 0.0, 0);
    fill_lane(line, 1, KIND_RAMP, 2.0, 2.0, 1000.0, 0);
    fill_lane(line, 2, KIND_EXTREME, 0.0, 0.0, 0.0, 0);
    fill_lane(line, 3, KIND_RAMP, 0.0, 0.0, 8000.0, 3);
    push_line(line);
    wait_accepted(in_accepted + 1);

    // the largest sums at cost_shift 15
    config_write(0, 15);
    line = new();
    fill_lane(line, 0, KIND_EXTREME, 0.0, 0.0, 0.0, 0);
    fill_lane(line, 1, KIND_RANDOM, 0.0, 0.0, 0.0, 0);
    fill_lane(line, 2, KIND_EXTREME, 0.0, 0.0, 0.0, 0);
    fill_lane(line, 3, KIND_RANDOM, 0.0, 0.0, 0.0, 0);
    push_line(line);
    wait_accepted(in_accepted + 1);

    // tracks at lag 0 and lag 15, and flat costs
    config_write(8, 8);
    line = new();
    fill_lane(line, 0, KIND_RAMP, 0.0, 0.0, 1000.0, 0);
    fill_lane(line, 1, KIND_RAMP, 15.0, 15.0, 1000.0, 0);
    fill_lane(line, 2, KIND_RAMP, 14.6, 14.6, 1000.0, 30);
    fill_lane(line, 3, KIND_FLAT, 1234.0, 0.0, 0.0, 0);
    push_line(line);
    wait_accepted(in_accepted + 1);

    // displacement ramp from 0 to 2 samples
    config_write(4, 9);
    line = new();
    for (int k = 0; k < LANES; k++)
      fill_lane(line, k, KIND_RAMP, 0.0, 2.0, 1000.0, 20);
    push_line(line);
    wait_accepted(in_accepted + 1);
    check_ramp(line);

    // tracks held off the cost minimum by a large penalty
    config_write(255, 3);
    line = new();
    fill_lane(line, 0, KIND_STEPS, 2.0, 3.0, 1000.0, 30);
    fill_lane(line, 1, KIND_SINE, 7.0, 6.0, 1000.0, 30);
    fill_lane(line, 2, KIND_RAMP, 15.0, 0.0, 1000.0, 30);
    fill_lane(line, 3, KIND_RAMP, 0.0, 15.0, 1000.0, 30);
    push_line(line);
    wait_accepted(in_accepted + 1);
    count_fit_cases(line, 255, 3);

    // free tracks with no penalty
    config_write(0, 5);
    line = new();
    fill_lane(line, 0, KIND_SINE, 7.5, 6.5, 1000.0, 30);
    fill_lane(line, 1, KIND_STEPS, 1.0, 5.0, 1000.0, 30);
    fill_lane(line, 2, KIND_RANDOM, 0.0, 0.0, 0.0, 0);
    fill_lane(line, 3, KIND_SINE, 3.0, 2.0, 300.0, 100);
    push_line(line);
    wait_drain(3000);
  endtask

  task automatic test_framing();
    watchdog_limit      = 9000;
    in_gap_percent      = 10;
    in_withdraw_percent = 20;
    push_garbage(37);
    push_line(speckle_line());
    push_beats(speckle_line(), 300, 1'b1);
    push_beats(speckle_line(), 541, 1'b1);
    push_beats(speckle_line(), 542, 1'b1);
    push_beats(speckle_line(), 543, 1'b1);
    push_line(speckle_line());
    push_garbage(20);
    push_line(speckle_line());
    push_beats(speckle_line(), 100, 1'b1);
    push_line(speckle_line());
    wait_drain(3000);
    if (lines_out != 6)
      fail($sformatf("framing: %0d lines came out, expected 6", lines_out));
    repeat (20) @(posedge clk);
    expect_read(REG_STATUS, 3, "after framing errors");
    expect_read(REG_LINE_COUNT, 6, "after framing errors");
  endtask

  task automatic test_tail();
    longint idle_start;
    watchdog_limit     = 13000;
    gate_gaps_required = 1'b1;
    latency_check_on   = 1'b1;
    push_line(speckle_line());
    wait_input_sent();
    idle_start = cycle;
    wait_drain(5000);
    while (cycle < idle_start + 5000)
      @(posedge clk);
    latency_check_on = 1'b0;

    // output stalls at the start and over the last beats of two lines
    push_line(speckle_line());
    push_line(speckle_line());
    while (out_valid !== 1'b1)
      @(posedge clk);
    out_hold_low = 1'b1;
    repeat (120) @(posedge clk);
    out_hold_low = 1'b0;
    wait_output_beat(SAMPLES - 3);
    out_hold_low = 1'b1;
    repeat (200) @(posedge clk);
    out_hold_low = 1'b0;
    while (lines_out < 2)
      @(posedge clk);
    wait_output_beat(SAMPLES - 2);
    out_hold_low = 1'b1;
    repeat (300) @(posedge clk);
    out_hold_low = 1'b0;
    wait_drain(3000);
  endtask

  task automatic test_ring();
    int value;
    bit found;
    int reads_start;
    watchdog_limit = 9000;
    settle_config();
    expect_read(REG_PENALTY, RESET_PENALTY, "reset value");
    expect_read(REG_COST_SHIFT, RESET_SHIFT, "reset value");
    expect_read(REG_LINE_COUNT, 0, "reset value");
    ring_read(REG_STATUS, value, found);
    for (int register = 4; register < 8; register++)
      expect_read(register, 0, "unused register");

    // unlisted bits and read-only registers
    ring_write(REG_PENALTY, 16'habcd);
    expect_read(REG_PENALTY, 16'h00cd, "penalty write");
    ring_write(REG_COST_SHIFT, 16'h1234);
    expect_read(REG_COST_SHIFT, 16'h0004, "cost_shift write");
    for (int register = 2; register < 8; register++)
      ring_write(register, 16'hffff);
    expect_read(REG_LINE_COUNT, 0, "after a read-only write");
    for (int register = 4; register < 8; register++)
      expect_read(register, 0, "after a read-only write");

    // other nodes, short and long frames
    ring_frame(0, 8 + REG_PENALTY, 16'h0077, 6);
    ring_frame(2, REG_PENALTY, 16'h1234, 6);
    ring_frame(15, 8 + REG_COST_SHIFT, 16'h000f, 6);
    ring_frame(NODE_ADDRESS, 8 + REG_PENALTY, 16'h0042, 5);
    ring_frame(NODE_ADDRESS, 8 + REG_COST_SHIFT, 16'h0006, 7);
    ring_frame(NODE_ADDRESS, 8 + REG_PENALTY, 16'h0042, 4);
    ring_frame(NODE_ADDRESS, 8 + REG_PENALTY, 16'h0042, 9);
    expect_read(REG_PENALTY, 16'h00cd, "after foreign, short and long frames");
    expect_read(REG_COST_SHIFT, 16'h0004, "after foreign, short and long frames");

    // back-to-back frames with one idle cycle between them
    reads_start = reads_done;
    ring_write(REG_PENALTY, 16'h0011);
    ring_frame(NODE_ADDRESS, REG_PENALTY, 0, 6);
    ring_write(REG_PENALTY, 16'h0022);
    ring_frame(NODE_ADDRESS, REG_PENALTY, 0, 6);
    ring_write(REG_COST_SHIFT, 16'h0003);
    ring_frame(NODE_ADDRESS, REG_COST_SHIFT, 0, 6);
    settle_config();
    repeat (8) @(posedge ring_clk);
    if (reads_done != reads_start + 3)
      fail($sformatf("back-to-back frames: %0d of 3 reads answered", reads_done - reads_start));
    else if (read_values[reads_start] != 16'h11 || read_values[reads_start + 1] != 16'h22 || read_values[reads_start + 2] != 3)
      fail($sformatf("back-to-back reads gave %h, %h and %h", read_values[reads_start],
                     read_values[reads_start + 1], read_values[reads_start + 2]));

    // status after lines and a framing error
    push_line(speckle_line());
    push_line(speckle_line());
    push_beats(speckle_line(), 50, 1'b1);
    push_line(speckle_line());
    wait_output_beat(10);
    ring_read(REG_LINE_COUNT, value, found);
    ring_read(REG_STATUS, value, found);
    wait_drain(3000);
    repeat (20) @(posedge clk);
    expect_read(REG_LINE_COUNT, 3, "after three lines");
    expect_read(REG_STATUS, 3, "after a framing error");
  endtask

  // ==========================================================================
  // Reset sweeps over the clock crossings
  // ==========================================================================

  // A write's configuration transfer requests 3 ring cycles after the
  // frame's last nibble and is idle on both sides 6 ring cycles later. A
  // status transfer requests 2 core cycles after output beat 511 and is idle
  // within 180 ns. Each window starts before the request and ends after the
  // return to idle.
  localparam real CONFIG_START      = 40.0;
  localparam int  CONFIG_CORE_STEPS = 19;
  localparam int  CONFIG_RING_STEPS = 8;
  localparam int  STATUS_CORE_STEPS = 21;
  localparam int  STATUS_RING_STEPS = 9;

  int pulses     [3] = '{0, 0, 0};
  int sweep_step     = 0;

  task automatic wait_until(realtime at);
    if (at < $realtime)
      fail($sformatf("bench: pulse due at %0.2f ns came too late", at));
    else
      #(at - $realtime);
  endtask

  // a third of a period after edge STEP of the grid, counted from the first
  // edge at or after FROM
  function automatic realtime grid_time(realtime from, bit ring_grid, int step);
    realtime period;
    realtime first;
    realtime edge_at;
    period  = ring_grid ? RING_PERIOD : clk_period;
    first   = ring_grid ? RING_PHASE : clk_period / 2.0;
    edge_at = first + period * $ceil((from - first) / period - 1.0e-6);
    return edge_at + period * step + period / 3.0;
  endfunction

  // The core keeps taking beats through a ring reset, and the ring keeps
  // forwarding through a core reset, so a core pulse carries a read frame.
  task automatic pulse_reset(int kind);
    longint accepted_before;
    pulses[kind]++;
    accepted_before = in_accepted;
    if (kind == RESET_CORE)
      ring_frame(NODE_ADDRESS, REG_PENALTY, int'(ring_random() % 65536), 6);
    if (kind != RESET_RING)
      core_reset_assert();
    if (kind != RESET_CORE)
      ring_reset_assert();
    #(RESET_NS);
    if (kind != RESET_CORE)
      ring_reset_release();
    if (kind != RESET_RING)
      core_reset_release();
    if (kind == RESET_RING && in_queue.size() != 0 && in_accepted - accepted_before < longint'(RESET_NS / clk_period) - 2)
      fail($sformatf("only %0d beats taken during a ring reset", in_accepted - accepted_before));
  endtask

  // Each transfer carries one changed register, penalty 0x0f and 0xf0 or
  // cost shift 5 and 10 in turn, so every bit of the file flips.
  task automatic write_for_sweep(output realtime last_nibble);
    int writes_before;
    writes_before = writes_seen;
    case (sweep_step % 4)
      0:       ring_write(REG_PENALTY, 8'h0f);
      1:       ring_write(REG_COST_SHIFT, 5);
      2:       ring_write(REG_PENALTY, 8'hf0);
      default: ring_write(REG_COST_SHIFT, 10);
    endcase
    sweep_step++;
    while (writes_seen == writes_before)
      @(posedge ring_clk);
    last_nibble = write_time;
  endtask

  // Ring resets meet lines in flight. Each write is timed so that the pulse
  // ends a few cycles before the next line starts, while the core may hold
  // the cut transfer and before the file sent after the reset arrives.
  task automatic sweep_config_ring(bit ring_grid, int steps);
    for (int step = 0; step < steps; step++) begin
      longint  boundary;
      realtime offset;
      realtime last_nibble;
      int      lead;
      boundary = in_accepted + in_queue.size();
      push_line(speckle_line());
      offset = CONFIG_START + (step + 1) * (ring_grid ? RING_PERIOD : clk_period);
      lead   = int'((8.0 * RING_PERIOD + offset + RESET_NS) / clk_period) + 2;
      wait_accepted(boundary - lead);
      write_for_sweep(last_nibble);
      wait_until(grid_time(last_nibble + CONFIG_START, ring_grid, step));
      pulse_reset(RESET_RING);
    end
  endtask

  task automatic sweep_config_core(int kind, bit ring_grid, int steps);
    for (int step = 0; step < steps; step++) begin
      realtime last_nibble;
      write_for_sweep(last_nibble);
      wait_until(grid_time(last_nibble + CONFIG_START, ring_grid, step));
      pulse_reset(kind);
      push_line(speckle_line());
      wait_drain(3000);
    end
  endtask

  task automatic read_status();
    int value;
    bit found;
    ring_read(REG_LINE_COUNT, value, found);
    if (!found)
      fail("LINE_COUNT read got no answer");
    ring_read(REG_STATUS, value, found);
    if (!found)
      fail("STATUS read got no answer");
  endtask

  // Lines run back to back, and each ring pulse follows beat 511 of a line.
  task automatic sweep_status_ring(bit ring_grid, int steps);
    push_line(speckle_line());
    for (int step = 0; step < steps; step++) begin
      push_line(speckle_line());
      @(line_ended);
      wait_until(grid_time(line_end_time, ring_grid, step));
      pulse_reset(RESET_RING);
      repeat (4) @(posedge ring_clk);
      read_status();
    end
    wait_drain(3000);
  endtask

  task automatic sweep_status_core(int kind, bit ring_grid, int steps);
    for (int step = 0; step < steps; step++) begin
      push_line(speckle_line());
      @(line_ended);
      wait_until(grid_time(line_end_time, ring_grid, step));
      pulse_reset(kind);
      settle_config();
      read_status();
    end
  endtask

  task automatic test_reset_sweep();
    int lines_before;
    watchdog_limit = 200000;
    config_write(8'hf0, 10);

    if (transfer == "config") begin
      lines_before = lines_completed;
      push_line(speckle_line());
      sweep_config_ring(1'b0, CONFIG_CORE_STEPS);
      sweep_config_ring(1'b1, CONFIG_RING_STEPS);
      wait_drain(3000);
      if (lines_out != lines_completed || lines_completed - lines_before != CONFIG_CORE_STEPS + CONFIG_RING_STEPS + 1)
        fail($sformatf("ring resets: %0d of %0d lines out", lines_out, lines_completed - lines_before));
      sweep_config_core(RESET_CORE, 1'b0, CONFIG_CORE_STEPS);
      sweep_config_core(RESET_CORE, 1'b1, CONFIG_RING_STEPS);
      sweep_config_core(RESET_BOTH, 1'b0, CONFIG_CORE_STEPS);
      sweep_config_core(RESET_BOTH, 1'b1, CONFIG_RING_STEPS);
    end else if (transfer == "status") begin
      sweep_status_ring(1'b0, STATUS_CORE_STEPS);
      sweep_status_ring(1'b1, STATUS_RING_STEPS);
      sweep_status_core(RESET_CORE, 1'b0, STATUS_CORE_STEPS);
      sweep_status_core(RESET_CORE, 1'b1, STATUS_RING_STEPS);
      sweep_status_core(RESET_BOTH, 1'b0, STATUS_CORE_STEPS);
      sweep_status_core(RESET_BOTH, 1'b1, STATUS_RING_STEPS);
      push_line(speckle_line());
      wait_drain(3000);
    end else
      fail($sformatf("unknown transfer %s", transfer));

    settle_config();
    repeat (20) @(posedge clk);
    expect_read(REG_PENALTY, ring_penalty, "end of sweep");
    expect_read(REG_COST_SHIFT, ring_shift, "end of sweep");
    expect_read(REG_LINE_COUNT, line_count, "end of sweep");
    expect_read(REG_STATUS, 2, "end of sweep");
    $display("reset_sweep %s: %0d core, %0d ring and %0d joint pulses of %0.0f ns, %0d lines out, %0d inside a configuration window",
             transfer, pulses[RESET_CORE], pulses[RESET_RING], pulses[RESET_BOTH], RESET_NS, lines_out, ambiguous_lines);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic finish_run();
    report_gates();
    if (order_faults != 0)
      fail($sformatf("model: modulo order disagreed with the exact order %0d times", order_faults));
    $display("%0d lines out, %0d input beats accepted, %0d dropped, %0d cycles", lines_out, in_accepted, in_dropped, cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  initial begin : main
    file_t reset_file;
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("transfer=%s", transfer));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("clocked_start=%d", clocked_start));
    data_state        = 32'h1234_5678 ^ (seed * 32'h9e37_79b9);
    input_state       = 32'h2545_f491 ^ (seed * 32'h85eb_ca6b);
    output_state      = 32'h6d2b_79f5 ^ (seed * 32'hc2b2_ae35);
    ring_state_random = 32'h7f4a_7c15 ^ (seed * 32'h27d4_eb2f);
    reset_file.penalty = RESET_PENALTY;
    reset_file.shift   = RESET_SHIFT;
    reset_file.early   = 0.0;
    reset_file.late    = 0.0;
    files.push_back(reset_file);
    note_status();
    for (int f = 0; f < FRAME_SLOTS; f++)
      frame_register[f] = -1;
    $display("run %s seed %0d, clk %0.2f ns, ring_clk %0.1f ns", test_name, seed, clk_period, RING_PERIOD);

    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(RING_PHASE);
        forever begin
          ring_clk = ~ring_clk;
          #(RING_PERIOD / 2.0);
        end
      end
      watchdog();
    join_none

    start_up();
    case (test_name)
      "workload":    test_workload();
      "stalls":      test_stalls();
      "reset_core":  test_reset_core();
      "reset_ring":  test_reset_ring();
      "reset_sweep": test_reset_sweep();
      "config":      test_config();
      "edges":       test_edges();
      "framing":     test_framing();
      "tail":        test_tail();
      "ring":        test_ring();
      default:       fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
