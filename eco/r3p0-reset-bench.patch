--- a/tb/kiewa_dpt_tb.sv
+++ b/tb/kiewa_dpt_tb.sv
@@ -240,7 +240,6 @@
   int      line_count      = 0;
   bit      framing_error   = 1'b0;
   bit      configured      = 1'b0;
-  realtime ring_reset_time = 0.0;
 
   // The framing error bit is unknown while a clear may or may not have
   // acted on it, and stays unknown after an error or a ring reset met the
@@ -263,9 +262,28 @@
   realtime old_read_worst  = -1.0;
   realtime ready_rise_time = 0.0;
   realtime ready_low_at    = -1.0e9;
-
+  realtime ready_bound     = 1.0e18;
+  bit      ready_late      = 1'b0;
+  int      ready_rises     = 0;
+  realtime ready_delay_min = 0.0;
+  realtime ready_delay_max = 0.0;
+
+  // reset edges that bound the status reads
+  realtime ring_release_time = 0.0;
+  realtime core_fall_time    = -1.0e9;
+
+  // One configuration transfer, from the ring edge that takes a file to the
+  // one that can take the next, with every synchronizer at three periods
+  // and the register behind it at one more. A file is taken at most two
+  // ring edges after its start time.
   function realtime transfer_time();
-    return 5.0 * RING_PERIOD + 8.0 * clk_period;
+    return 9.0 * RING_PERIOD + 8.0 * clk_period;
+  endfunction
+
+  // lines take a written file this long after its last nibble, or the
+  // reset values this long after ring_rst_n rises
+  function realtime config_window();
+    return 12.0 * RING_PERIOD + 12.0 * clk_period;
   endfunction
 
   function void queue_transfer(realtime start);
@@ -274,6 +292,9 @@
     transfer_free = transfer_free + transfer_time();
   endfunction
 
+  // A write that lands behind queued transfers still reaches the lines
+  // within the window, since the pending file always carries the newest
+  // values.
   function void new_file(realtime early, realtime start);
     file_t file;
     queue_transfer(start);
@@ -281,6 +302,8 @@
     file.shift   = ring_shift;
     file.early   = early;
     file.late    = transfer_free;
+    if (file.late > early + config_window())
+      file.late = early + config_window();
     files.push_back(file);
   endfunction
 
@@ -313,14 +336,19 @@
                      at - zero_read_at));
   endfunction
 
-  // A status read may return any value that the core held in the 12 ring
-  // and 12 core periods before it, which is the trail the interface allows.
+  // A status read may return any value that the core held in the status
+  // trail before it, or 0 while the ring node is blind after a reset. A
+  // value from before a ring reset never comes back, and neither does one
+  // from before a core reset once the ring node has seen the reset.
   function bit status_read_ok(int register, int value, realtime at);
     realtime window_start;
     realtime window_end;
-    bit      changed;
-    window_start = at - (12.0 * RING_PERIOD + 12.0 * clk_period);
+    window_start = at - status_trail();
     window_end   = at + 2.0 * clk_period;
+    if (window_start < ring_release_time)
+      window_start = ring_release_time;
+    if (at > ring_edge_from(core_fall_time + 0.001) + 4.0 * RING_PERIOD - 0.001 && window_start < core_fall_time)
+      window_start = core_fall_time;
     for (int i = 0; i < status_history.size(); i++) begin
       int held;
       int unknown;
@@ -331,14 +359,8 @@
           if (((held ^ value) & ~unknown) == 0)
             return 1'b1;
     end
-    if (value == 0) begin
-      changed = 1'b0;
-      foreach (status_history[i])
-        if (status_history[i].at > ring_reset_time && status_history[i].at <= window_start)
-          changed = 1'b1;
-      if (!changed)
-        return 1'b1;
-    end
+    if (value == 0 && at < reset_blind_end)
+      return 1'b1;
     return 1'b0;
   endfunction
 
@@ -380,6 +402,8 @@
   bit           ramp_checked     = 1'b0;
   logic [127:0] ramp_words       [SAMPLES];
   int           zero_line        = -1;
+  int           cut_line         = -1;
+  logic [127:0] cut_words        [SAMPLES];
   int           zero_lane        = 1;
   real          zero_error       = -1.0;
 
@@ -641,6 +665,8 @@
 
     if (line.id == ramp_line)
       ramp_words[beat] = data;
+    if (line.id == cut_line)
+      cut_words[beat] = data;
     if (line.id == zero_line) begin
       real error;
       error = real'($signed(data[32 * zero_lane +: 16])) / 256.0;
@@ -928,14 +954,37 @@
           fail("out_data or out_first changed while out_ready was low");
       end
 
+      // rf_ready is seen here one edge after the edge at which it rose. The
+      // file cannot be loaded before 3 ring plus 3 core periods after rst_n
+      // rises, since the core leaves reset at its second edge, the ring node
+      // sees that at its second edge after, takes the file at the next and
+      // requests at the one after, and the core needs two edges to see the
+      // request and one to load. No stall can hold rf_ready after a core
+      // reset, because the pipeline is empty.
       if (release_watch && rf_ready === 1'b1) begin
-        if ($realtime < core_release_time + RING_PERIOD + 2.0 * clk_period)
+        if ($realtime - clk_period < core_release_time + 3.0 * RING_PERIOD + 3.0 * clk_period)
           fail($sformatf("rf_ready rose %0.1f ns after the core reset ended, before the file could have arrived",
-                         $realtime - core_release_time));
+                         $realtime - clk_period - core_release_time));
+        if (ready_bound < 1.0e17) begin
+          realtime delay;
+          delay = $realtime - clk_period - (ready_bound - ready_time());
+          if (ready_rises == 0 || delay < ready_delay_min)
+            ready_delay_min = delay;
+          if (ready_rises == 0 || delay > ready_delay_max)
+            ready_delay_max = delay;
+          ready_rises++;
+        end
         release_watch   = 1'b0;
         configured      = 1'b1;
-        ready_rise_time = $realtime;
+        ready_rise_time = $realtime - clk_period;
+        if (ready_bound > $realtime)
+          ready_bound = $realtime;
+        set_blind_end();
         note_status();
+      end else if (release_watch && !ready_late && $realtime - clk_period > ready_bound) begin
+        ready_late = 1'b1;
+        fail($sformatf("rf_ready still low %0.1f ns after the later release of rst_n and ring_rst_n, bound %0.1f ns",
+                       $realtime - clk_period - (ready_bound - ready_time()), ready_time()));
       end
 
       if (out_valid === 1'b1 && out_ready)
@@ -1036,21 +1085,30 @@
 
   // clear windows from the last nibble
   function realtime clear_acts_time();
-    return 9.0 * RING_PERIOD + 12.0 * clk_period;
+    return 11.0 * RING_PERIOD + 12.0 * clk_period;
   endfunction
 
   function realtime clear_read_time();
-    return 21.0 * RING_PERIOD + 21.0 * clk_period;
+    return 23.0 * RING_PERIOD + 23.0 * clk_period;
   endfunction
 
   function realtime clear_miss_time();
-    return 2.0 * RING_PERIOD + 2.0 * clk_period;
+    return 3.0 * RING_PERIOD + 2.0 * clk_period;
   endfunction
 
   function realtime status_trail();
     return 12.0 * RING_PERIOD + 12.0 * clk_period;
   endfunction
 
+  // bounds after a reset ends
+  function realtime ready_time();
+    return 8.0 * RING_PERIOD + 8.0 * clk_period;
+  endfunction
+
+  function realtime ring_blind_time();
+    return 12.0 * RING_PERIOD + 6.0 * clk_period;
+  endfunction
+
   // A clear whose last nibble is taken at the first ring edge after rst_n
   // rises, or earlier, is dropped. A stall since the last error may hold
   // that error's beat in the skid buffer past the clear. Reads may show the
@@ -1245,6 +1303,19 @@
   // Resets
   // ==========================================================================
 
+  // A status read of 0 is allowed until the core's state has reached the
+  // ring node after every reset. After a core reset that is the status
+  // trail past the rise of rf_ready, or past its bound until it rises.
+  function void set_blind_end();
+    if (rst_n !== 1'b1 || ring_rst_n !== 1'b1)
+      reset_blind_end = 1.0e18;
+    else begin
+      reset_blind_end = ring_release_time + ring_blind_time();
+      if (ready_bound + status_trail() > reset_blind_end)
+        reset_blind_end = ready_bound + status_trail();
+    end
+  endfunction
+
   task automatic core_reset_assert();
     rst_n           = 1'b0;
     expected.delete();
@@ -1259,30 +1330,41 @@
     configured      = 1'b0;
     release_watch   = 1'b0;
     last_reset      = $realtime;
-    reset_blind_end = 1.0e18;
+    core_fall_time  = $realtime;
+    ready_bound     = 1.0e18;
+    set_blind_end();
     note_status();
     end_backtrack_watch();
     gap_start       = -1;
     gate_first_line = lines_completed;
   endtask
 
-  // The ring node sends the file again once it has seen the core reset end.
+  // The ring node takes the file at the latest at the sixth ring edge after
+  // rst_n rises, and rf_ready has a bound from the later release.
   task automatic core_reset_release();
     rst_n             = 1'b1;
     release_watch     = 1'b1;
+    ready_late        = 1'b0;
     core_release_time = $realtime;
-    queue_transfer($realtime + 2.0 * RING_PERIOD);
-    reset_blind_end   = transfer_free + status_trail() + 2.0 * clk_period;
+    queue_transfer($realtime + 4.0 * RING_PERIOD);
+    ready_bound       = (ring_rst_n === 1'b1) ? $realtime + ready_time() : 1.0e18;
+    set_blind_end();
   endtask
 
-  // A clear that the handshake had not taken is lost with the reset.
+  // A clear that the handshake had not taken is lost with the reset. A
+  // transfer that the reset cuts may leave the core with the file before
+  // it, so no file in flight is required until the reset values are.
   task automatic ring_reset_assert();
     ring_rst_n      = 1'b0;
     ring_penalty    = RESET_PENALTY;
     ring_shift      = RESET_SHIFT;
-    ring_reset_time = $realtime;
     last_reset      = $realtime;
-    reset_blind_end = 1.0e18;
+    foreach (files[i])
+      if (files[i].late > $realtime)
+        files[i].late = 1.0e18;
+    if (release_watch)
+      ready_bound = 1.0e18;
+    set_blind_end();
     if (clear_open && clear_had_error) begin
       clear_doubt     = 1'b1;
       framing_error   = 1'b1;
@@ -1291,10 +1373,15 @@
     end
   endtask
 
+  // The ring node takes the reset file at the latest at the seventh ring
+  // edge after the release.
   task automatic ring_reset_release();
-    ring_rst_n      = 1'b1;
-    new_file($realtime, $realtime + 2.0 * RING_PERIOD);
-    reset_blind_end = transfer_free + status_trail() + 2.0 * clk_period;
+    ring_rst_n        = 1'b1;
+    ring_release_time = $realtime;
+    new_file($realtime, $realtime + 5.0 * RING_PERIOD);
+    if (release_watch)
+      ready_bound = $realtime + ready_time();
+    set_blind_end();
   endtask
 
   task automatic pulse_core_reset();
@@ -2032,16 +2119,17 @@
   // Reset sweeps over the clock crossings
   // ==========================================================================
 
-  // A write's configuration transfer requests 3 ring cycles after the
-  // frame's last nibble and is idle on both sides 6 ring cycles later. A
-  // status transfer requests 2 core cycles after output beat 511 and is idle
-  // within 180 ns. Each window starts before the request and ends after the
-  // return to idle.
+  // A write's configuration transfer takes its file 2 ring cycles after the
+  // frame's last nibble, requests a cycle later and is idle on both sides
+  // 10 ring cycles after the last nibble at the latest. A status transfer
+  // takes its word 1 core cycle after output beat 511, requests a cycle
+  // later and is idle within 6 ring plus 7 core cycles of beat 511. Each
+  // window starts before the request and ends after the return to idle.
   localparam real CONFIG_START      = 40.0;
-  localparam int  CONFIG_CORE_STEPS = 19;
-  localparam int  CONFIG_RING_STEPS = 8;
-  localparam int  STATUS_CORE_STEPS = 21;
-  localparam int  STATUS_RING_STEPS = 9;
+  localparam int  CONFIG_CORE_STEPS = 22;
+  localparam int  CONFIG_RING_STEPS = 9;
+  localparam int  STATUS_CORE_STEPS = 23;
+  localparam int  STATUS_RING_STEPS = 10;
 
   int pulses     [3] = '{0, 0, 0};
   int sweep_step     = 0;
@@ -2590,6 +2678,7 @@
   task automatic test_status_clear();
     int      value;
     bit      found;
+    int      gaps;
     realtime last_nibble;
     watchdog_limit      = cycle + 130000;
     in_gap_percent      = 0;
@@ -2678,11 +2767,12 @@
     end
 
     // reads as the clear lands, over every ring period up to the bound
-    for (int trial = 0; trial < 102; trial++) begin
-      if (trial < 90)
-        latency_trial(trial % 30, (trial < 30) ? 0 : (trial < 60) ? 1 : 3);
+    gaps = int'($ceil(clear_read_time() / RING_PERIOD)) - 3;
+    for (int trial = 0; trial < 3 * gaps + 12; trial++) begin
+      if (trial < 3 * gaps)
+        latency_trial(trial % gaps, (trial < gaps) ? 0 : (trial < 2 * gaps) ? 1 : 3);
       else
-        latency_trial(2 * (trial - 90) + 1, 2);
+        latency_trial(2 * (trial - 3 * gaps) + 1, 2);
       if (trial % 12 == 11) begin
         push_line(pool_line());
         wait_drain(3000);
@@ -2821,7 +2911,8 @@
   endtask
 
   task automatic test_clear_race();
-    int      far_offsets [8] = '{18, 22, 26, 30, 32, 33, 34, 36};
+    int      acts_offset;
+    int      far_offsets [8];
     int      offsets[$];
     int      anchors;
     int      phase_step;
@@ -2834,6 +2925,9 @@
       fail("bench: the core and ring clocks meet at no repeating phase");
       return;
     end
+    // far offsets around the time after which every error is kept
+    acts_offset = int'($ceil(clear_acts_time() / clk_period));
+    far_offsets = '{18, 24, 30, acts_offset - 3, acts_offset - 1, acts_offset, acts_offset + 1, acts_offset + 3};
     for (int k = -3; k <= 14; k++)
       offsets.push_back(k);
     foreach (far_offsets[i])
@@ -2985,9 +3079,10 @@
 
     // A clear whose last nibble is taken at edge 1 to 6 after rst_n rises,
     // with errors from the first beats that the core takes. The clear is
-    // dropped up to edge 1 and handled from edge 3, and a handled clear
-    // rides a later file than the one that raises rf_ready, so it removes
-    // those errors.
+    // dropped up to edge 1, handled from edge 5 and either at edges 2 to 4.
+    // A handled clear rides a later file than the one that raises rf_ready
+    // and acts more than 5 ring plus 4 core periods after that rise, so it
+    // removes errors whose beats leave before then.
     for (int step = 1; step <= 6; step++) begin
       push_error();
       expect_status(3, $sformatf("error before a clear at edge %0d after rst_n", step));
@@ -3008,11 +3103,11 @@
       resolve_status(value, $sformatf("clear at edge %0d after rst_n", step));
       $display("clear: at edge %0d after rst_n rises, errors %0.1f ns after rf_ready rose, leaves STATUS %0h",
                step, last_error - ready_rise_time, value);
-      if (last_error + clk_period - ready_rise_time >= 4.0 * RING_PERIOD + 4.0 * clk_period)
+      if (last_error + clk_period - ready_rise_time >= 5.0 * RING_PERIOD + 4.0 * clk_period)
         fail($sformatf("bench: errors after rf_ready rose came %0.1f ns late", last_error - ready_rise_time));
       else if (step == 1 && value != 3)
         fail($sformatf("clear at edge 1 after rst_n: STATUS %h, a dropped clear must leave 3", value));
-      else if (step >= 3 && value != 2)
+      else if (step >= 5 && value != 2)
         fail($sformatf("clear at edge %0d after rst_n: STATUS %h, a handled clear must remove the errors", step, value));
       expect_unchanged($sformatf("clear at edge %0d after rst_n", step));
       push_line(pool_line());
@@ -3099,11 +3194,6 @@
   // Reset sweep over a clear
   // --------------------------------------------------------------------------
 
-  // The steps span the read bound (602.7 ns at 8.70 ns), which holds the
-  // clear's file, the status resend and the transfer with the cleared bit.
-  localparam int CLEAR_CORE_STEPS = 70;
-  localparam int CLEAR_RING_STEPS = 31;
-
   task automatic sweep_clear(int kind, bit ring_grid, int steps);
     for (int step = 0; step < steps; step++) begin
       realtime last_nibble;
@@ -3126,12 +3216,18 @@
     end
   endtask
 
+  // The steps span the read bound, which holds the clear's file, the status
+  // resend and the transfer with the cleared bit.
   task automatic sweep_clears();
     int kinds [3] = '{RESET_RING, RESET_CORE, RESET_BOTH};
-    watchdog_limit = cycle + 150000;
+    int core_steps;
+    int ring_steps;
+    core_steps     = int'($ceil(clear_read_time() / clk_period)) + 1;
+    ring_steps     = int'($ceil(clear_read_time() / RING_PERIOD)) + 1;
+    watchdog_limit = cycle + 3 * (core_steps + ring_steps) * 500;
     fill_pool();
     for (int pass = 0; pass < 6; pass++)
-      sweep_clear(kinds[pass / 2], pass % 2, (pass % 2) ? CLEAR_RING_STEPS : CLEAR_CORE_STEPS);
+      sweep_clear(kinds[pass / 2], pass % 2, (pass % 2) ? ring_steps : core_steps);
     push_error();
     expect_status(3, "after the clear sweep");
     ring_write(REG_STATUS, 16'h0001);
@@ -3198,11 +3294,313 @@
   endtask
 
   // ==========================================================================
+  // Resets that cut a transfer
+  // ==========================================================================
+
+  localparam int  CUT_PENALTY_NEW = 160;
+  localparam int  CUT_PENALTY_CUT = 64;
+  localparam int  CUT_PENALTY_OLD = 1;
+  localparam int  CUT_SHIFT       = 10;
+  localparam int  CUT_APART_MIN   = 128;
+  localparam real CUT_SKEW        = 0.005;
+
+  stim_line     cut_stim;
+  logic [127:0] cut_model [3][SAMPLES];
+  int           cut_penalties [3] = '{CUT_PENALTY_NEW, CUT_PENALTY_CUT, CUT_PENALTY_OLD};
+  int           cut_positions = 0;
+  int           cut_passed    = 0;
+  int           cut_groups    = 2;
+
+  // model words of the cut line at the new, cut and old penalty
+  function void model_cut_line();
+    for (int k = 0; k < LANES; k++) begin
+      lane_model lane;
+      lane = new(LAGS);
+      for (int n = 0; n <= LAST_BEAT; n++) begin
+        lane.pre[n]  = sample_value(cut_stim.beat[n][32 * k +: 16]);
+        lane.post[n] = sample_value(cut_stim.beat[n][32 * k + 16 +: 16]);
+      end
+      lane.find_sad();
+      for (int c = 0; c < 3; c++) begin
+        lane.run(cut_penalties[c], CUT_SHIFT);
+        for (int s = 0; s < SAMPLES; s++)
+          cut_model[c][s][32 * k +: 32] = lane.out_word(s);
+      end
+    end
+  endfunction
+
+  function int model_beats_apart(int first, int second);
+    int count;
+    count = 0;
+    for (int s = 0; s < SAMPLES; s++)
+      if (cut_model[first][s] !== cut_model[second][s])
+        count++;
+    return count;
+  endfunction
+
+  function int cut_beats_matching(int c);
+    int count;
+    count = 0;
+    for (int s = 0; s < SAMPLES; s++)
+      if (cut_words[s] === cut_model[c][s])
+        count++;
+    return count;
+  endfunction
+
+  // True if the core's line count was VALUE at some time from FROM to TO,
+  // as counted from beat 511 of each line at out_*
+  function bit count_held(int value, realtime from, realtime to);
+    for (int i = 0; i < status_history.size(); i++)
+      if (status_history[i].at <= to && status_history[i].count == value)
+        if (i == status_history.size() - 1 || status_history[i + 1].at > from)
+          return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // Core reset in a configuration transfer
+  // --------------------------------------------------------------------------
+
+  // The first ring edge from FROM that the next core edge follows by LEAD,
+  // so that the positions of one group meet the core clock alike
+  function automatic realtime ring_edge_with_lead(realtime from, realtime lead);
+    realtime edge_at;
+    realtime found_lead;
+    edge_at = ring_edge_from(from);
+    for (int n = 0; n < 400; n++) begin
+      found_lead = core_edge_from(edge_at) - edge_at;
+      if (found_lead > lead - 0.0005 && found_lead < lead + 0.0005)
+        return edge_at;
+      edge_at += RING_PERIOD;
+    end
+    return -1.0;
+  endfunction
+
+  // The write of the cut penalty takes its last nibble at ring edge T, and
+  // rst_n falls CUT_SKEW after core edge STEP from T, or after ring edge
+  // T + STEP. A second write lands while the core is held in reset.
+  task automatic cut_config_once(realtime lead, bit ring_grid, int step);
+    realtime      last_nibble;
+    realtime      second_nibble;
+    realtime      fall;
+    int           writes_before;
+    int           matching [3];
+    expected_line line;
+    longint       accepted_before;
+    cut_positions++;
+
+    // old settings, settled, with no line in flight
+    wait_drain(3000);
+    config_write(CUT_PENALTY_OLD, CUT_SHIFT);
+    writes_before = writes_seen;
+
+    // write of the cut penalty
+    last_nibble = ring_edge_with_lead($realtime + 10.0 * RING_PERIOD, lead);
+    if (last_nibble < 0.0) begin
+      fail($sformatf("bench: no ring edge is followed by a core edge %0.3f ns later", lead));
+      return;
+    end
+    frame_at(last_nibble - 5.0 * RING_PERIOD, NODE_ADDRESS, 8 + REG_PENALTY, CUT_PENALTY_CUT);
+    if (ring_grid)
+      fall = last_nibble + step * RING_PERIOD + CUT_SKEW;
+    else
+      fall = core_edge_from(last_nibble) + step * clk_period + CUT_SKEW;
+    wait_until(fall);
+    core_reset_assert();
+
+    // write of the new penalty while rst_n is low
+    second_nibble = ring_edge_from(fall + 1000.0);
+    frame_at(second_nibble - 5.0 * RING_PERIOD, NODE_ADDRESS, 8 + REG_PENALTY, CUT_PENALTY_NEW);
+    wait_until(fall + 3000.0);
+    if (writes_seen != writes_before + 2 || write_time < second_nibble - 0.01 || write_time > second_nibble + 0.01)
+      fail($sformatf("bench: %0d writes decoded, the last at %0.2f ns, due at %0.2f ns",
+                     writes_seen - writes_before, write_time, second_nibble));
+
+    // the line offered from the release on
+    for (int s = 0; s < SAMPLES; s++)
+      cut_words[s] = 'x;
+    cut_line = lines_completed;
+    accepted_before = in_accepted;
+    core_reset_release();
+    push_line(cut_stim);
+    wait_accepted(accepted_before + LAST_BEAT + 1);
+    if (expected.size() == 0) begin
+      fail("bench: the cut line was not completed");
+      return;
+    end
+    line = expected[$];
+    if (line.id != cut_line || line.file_count != 1 || line.penalty[0] != CUT_PENALTY_NEW || line.shift[0] != CUT_SHIFT)
+      fail($sformatf("bench: line %0d expected with %0d files, penalty %0d and cost_shift %0d",
+                     line.id, line.file_count, line.penalty[0], line.shift[0]));
+    wait_drain(3000);
+
+    for (int c = 0; c < 3; c++)
+      matching[c] = cut_beats_matching(c);
+    $display("reset_config_cut: rst_n fell %0.3f ns after the last nibble, rf_ready rose %0.1f ns after rst_n rose, the line matches penalty %0d in %0d beats, %0d in %0d and %0d in %0d",
+             fall - last_nibble, ready_rise_time - core_release_time,
+             CUT_PENALTY_NEW, matching[0], CUT_PENALTY_CUT, matching[1], CUT_PENALTY_OLD, matching[2]);
+    if (matching[0] == SAMPLES)
+      cut_passed++;
+    else
+      fail($sformatf("reset_config_cut: rst_n fell %0.3f ns after the last nibble, line tracked with penalty %0d in only %0d of %0d beats (penalty %0d in %0d)",
+                     fall - last_nibble, CUT_PENALTY_NEW, matching[0], SAMPLES, CUT_PENALTY_CUT, matching[1]));
+    expect_read(REG_PENALTY, CUT_PENALTY_NEW, $sformatf("rst_n %0.3f ns after the last nibble", fall - last_nibble));
+  endtask
+
+  task automatic test_reset_config_cut();
+    int      apart;
+    int      core_steps;
+    realtime first_edge;
+    realtime leads [2];
+    core_steps     = int'($floor(4.0 * RING_PERIOD / clk_period));
+    watchdog_limit = cycle + cut_groups * (core_steps + 4) * 2800;
+
+    // Every position runs to its end, so a failing run shows each of them.
+    if (!$test$plusargs("max_errors="))
+      max_errors = cut_groups * (core_steps + 4) * 12;
+
+    // A delay swinging by 3 samples under heavy noise keeps the track
+    // stepping, and the step penalty sets where it follows.
+    cut_stim = new();
+    for (int k = 0; k < LANES; k++)
+      fill_lane(cut_stim, k, KIND_SINE, 6.0, 3.0, 1000.0, 300);
+    model_cut_line();
+    apart = model_beats_apart(0, 1);
+    $display("reset_config_cut: the model's words for penalty %0d and %0d differ in %0d of %0d beats, for %0d and %0d in %0d",
+             CUT_PENALTY_NEW, CUT_PENALTY_CUT, apart, SAMPLES, CUT_PENALTY_NEW, CUT_PENALTY_OLD, model_beats_apart(0, 2));
+    if (apart < CUT_APART_MIN) begin
+      fail($sformatf("reset_config_cut: the stimulus separates penalty %0d from %0d in only %0d beats, %0d needed",
+                     CUT_PENALTY_NEW, CUT_PENALTY_CUT, apart, CUT_APART_MIN));
+      return;
+    end
+
+    // Up to two groups, at the core clock phases of two neighbouring ring
+    // edges, which are the only two at 8.00 ns.
+    first_edge = ring_edge_from($realtime);
+    for (int group = 0; group < 2; group++)
+      leads[group] = core_edge_from(first_edge + group * RING_PERIOD) - (first_edge + group * RING_PERIOD);
+    for (int group = 0; group < cut_groups; group++) begin
+      $display("reset_config_cut: group %0d, core edges %0.3f ns after ring edges", group, leads[group]);
+      for (int step = 0; step < core_steps; step++)
+        cut_config_once(leads[group], 1'b0, step);
+      for (int step = 1; step <= 4; step++)
+        cut_config_once(leads[group], 1'b1, step);
+    end
+    $display("reset_config_cut: %0d of %0d positions gave the line at penalty %0d", cut_passed, cut_positions, CUT_PENALTY_NEW);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Ring reset in a status transfer
+  // --------------------------------------------------------------------------
+
+  // Two lines run back to back. ring_rst_n falls CUT_SKEW after core edge
+  // STEP from beat 511 of the first, and stays low past beat 511 of the
+  // second. A read then has its nibble 0 taken at the fifth ring edge after
+  // the release, and may show 0 or a count within the status trail. The
+  // next read, at the bound of the first status after a ring reset or
+  // later, must show the count.
+  task automatic cut_status_once(int step);
+    realtime line_end;
+    realtime fall;
+    realtime rise;
+    realtime nibble_one;
+    realtime bound_read;
+    int      lines_before;
+    int      value;
+    bit      found;
+    cut_positions++;
+
+    wait_drain(3000);
+    wait_ring_idle();
+    lines_before = lines_out;
+    push_line(pool_line());
+    push_line(pool_line());
+    @(line_ended);
+    line_end = line_end_time;
+
+    fall = line_end + step * clk_period + CUT_SKEW;
+    wait_until(fall);
+    ring_reset_assert();
+    rise = fall + 6500.0;
+    wait_until(rise);
+    if (lines_out != lines_before + 2)
+      fail($sformatf("bench: %0d lines ended before ring_rst_n rose, 2 expected", lines_out - lines_before));
+    ring_reset_release();
+
+    nibble_one = ring_edge_from(rise) + 5.0 * RING_PERIOD;
+    read_at(REG_LINE_COUNT, nibble_one, value, found);
+    if (found) begin
+      $display("reset_status_cut: ring_rst_n fell after core edge %0d from beat 511, LINE_COUNT read %0d, the core has held %0d for %0.1f ns",
+               step, value, line_count, nibble_one - line_end_time);
+      if (value == 0 || count_held(value, nibble_one - status_trail(), nibble_one))
+        cut_passed++;
+      else
+        fail($sformatf("reset_status_cut: ring_rst_n fell after core edge %0d from beat 511, LINE_COUNT read %0d at the fifth ring edge after the release, but the core has held %0d for %0.1f ns, so only 0 or %0d may be read",
+                       step, value, line_count, nibble_one - line_end_time, line_count));
+    end
+
+    // first status after the release
+    bound_read = ring_edge_from(rise + ring_blind_time());
+    if (bound_read < $realtime + 3.0 * RING_PERIOD)
+      bound_read = ring_edge_from($realtime + 3.0 * RING_PERIOD);
+    read_at(REG_LINE_COUNT, bound_read, value, found);
+    if (found && value != (line_count & 16'hffff))
+      fail($sformatf("reset_status_cut: LINE_COUNT read %0d %0.1f ns after ring_rst_n rose, bound %0.1f ns, expected %0d",
+                     value, bound_read - rise, ring_blind_time(), line_count & 16'hffff));
+
+    // settled count
+    #(3000.0);
+    ring_read(REG_LINE_COUNT, value, found);
+    $display("reset_status_cut: LINE_COUNT read %0d 3 us later", value);
+    if (!found)
+      fail("reset_status_cut: LINE_COUNT read 3 us after the release got no answer");
+    else if (value != (line_count & 16'hffff))
+      fail($sformatf("reset_status_cut: LINE_COUNT read %0d 3 us after the release, expected %0d", value, line_count & 16'hffff));
+  endtask
+
+  task automatic test_reset_status_cut();
+    watchdog_limit = cycle + 6 * 3600;
+    if (!$test$plusargs("max_errors="))
+      max_errors = 6 * 12;
+    fill_pool();
+    for (int step = 1; step <= 6; step++)
+      cut_status_once(step);
+    $display("reset_status_cut: %0d of %0d positions read 0 or a count in the trail", cut_passed, cut_positions);
+  endtask
+
+  // These runs have processes of their own, as the clear runs do.
+  localparam int CUT_RUN_CONFIG = 1;
+  localparam int CUT_RUN_STATUS = 2;
+
+  int cut_run      = 0;
+  int cut_run_done = 0;
+
+  initial begin
+    wait (cut_run == CUT_RUN_CONFIG);
+    test_reset_config_cut();
+    cut_run_done = CUT_RUN_CONFIG;
+  end
+
+  initial begin
+    wait (cut_run == CUT_RUN_STATUS);
+    test_reset_status_cut();
+    cut_run_done = CUT_RUN_STATUS;
+  end
+
+  task automatic start_cut_run(int run);
+    cut_run = run;
+    wait (cut_run_done == run);
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
   task automatic finish_run();
     report_gates();
+    if (ready_rises != 0)
+      $display("rf_ready rose %0.1f to %0.1f ns after the later release of the resets (%0d rises), bound %0.1f ns",
+               ready_delay_min, ready_delay_max, ready_rises, ready_time());
     if (order_faults != 0)
       fail($sformatf("model: modulo order disagreed with the exact order %0d times", order_faults));
     $display("%0d lines out, %0d input beats accepted, %0d dropped, %0d cycles", lines_out, in_accepted, in_dropped, cycle);
@@ -3263,28 +3661,40 @@
       "tail":        test_tail();
       "ring":        test_ring();
       "status_clear", "clear_race", "clear_reset", "clear_latency": ;
+      "reset_config_cut", "reset_status_cut": ;
       default:       fail($sformatf("unknown run %s", test_name));
     endcase
 
-    // Release 2.2's clear goes on from the runs of its topic, because
-    // sign-off takes twelve runs at most. Its parts also run alone under
-    // their own names.
+    // Release 2.2's clear and the resets that cut a transfer go on from the
+    // runs of their topic, because sign-off takes twelve runs at most. Each
+    // part also runs alone under its own name. The reset_core run cuts the
+    // configuration transfer at the phase of one ring edge only, to stay
+    // short.
     case (test_name)
       "framing": begin
         start_clear_run(CLEAR_RUN_STATUS);
         start_clear_run(CLEAR_RUN_RACE);
       end
-      "status_clear":  start_clear_run(CLEAR_RUN_STATUS);
-      "clear_race":    start_clear_run(CLEAR_RUN_RACE);
-      "clear_latency": start_clear_run(CLEAR_RUN_LATENCY);
-      "reset_core":    start_clear_run(CLEAR_RUN_CORE);
-      "reset_ring":    start_clear_run(CLEAR_RUN_RING);
+      "status_clear":     start_clear_run(CLEAR_RUN_STATUS);
+      "clear_race":       start_clear_run(CLEAR_RUN_RACE);
+      "clear_latency":    start_clear_run(CLEAR_RUN_LATENCY);
+      "reset_core": begin
+        start_clear_run(CLEAR_RUN_CORE);
+        cut_groups = 1;
+        start_cut_run(CUT_RUN_CONFIG);
+      end
+      "reset_ring": begin
+        start_clear_run(CLEAR_RUN_RING);
+        start_cut_run(CUT_RUN_STATUS);
+      end
       "clear_reset": begin
         start_clear_run(CLEAR_RUN_CORE);
         start_clear_run(CLEAR_RUN_RING);
       end
-      "reset_sweep":   if (transfer != "status") start_clear_run(CLEAR_RUN_SWEEP);
-      default:         ;
+      "reset_sweep":      if (transfer != "status") start_clear_run(CLEAR_RUN_SWEEP);
+      "reset_config_cut": start_cut_run(CUT_RUN_CONFIG);
+      "reset_status_cut": start_cut_run(CUT_RUN_STATUS);
+      default:            ;
     endcase
     finish_run();
   end
