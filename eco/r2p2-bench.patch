--- a/tb/kiewa_dpt_tb.sv
+++ b/tb/kiewa_dpt_tb.sv
@@ -228,6 +228,7 @@
     realtime at;
     int      count;
     int      status;
+    int      unknown;
   } status_t;
 
   file_t   files[$];
@@ -241,6 +242,28 @@
   bit      configured      = 1'b0;
   realtime ring_reset_time = 0.0;
 
+  // The framing error bit is unknown while a clear may or may not have
+  // acted on it, and stays unknown after an error or a ring reset met the
+  // clear, until a run reads it back.
+  bit      framing_unknown = 1'b0;
+  bit      clear_open      = 1'b0;
+  bit      clear_doubt     = 1'b0;
+  bit      clear_had_error = 1'b0;
+  realtime clear_shown     = 0.0;
+  realtime clear_closed    = 0.0;
+  int      clears_sent     = 0;
+  int      clears_dropped  = 0;
+
+  // read order and clear latency
+  realtime last_error      = -1.0e9;
+  realtime last_reset      = -1.0e9;
+  realtime reset_blind_end = 0.0;
+  realtime zero_read_at    = -1.0e9;
+  realtime last_clear      = -1.0e9;
+  realtime old_read_worst  = -1.0;
+  realtime ready_rise_time = 0.0;
+  realtime ready_low_at    = -1.0e9;
+
   function realtime transfer_time();
     return 5.0 * RING_PERIOD + 8.0 * clk_period;
   endfunction
@@ -265,13 +288,31 @@
     status_t entry;
     entry.at     = $realtime;
     entry.count  = line_count & 16'hffff;
-    entry.status = {30'd0, configured, framing_error};
+    entry.status  = {30'd0, configured, framing_error};
+    entry.unknown = {31'd0, framing_unknown};
     if (status_history.size() != 0)
-      if (status_history[$].count == entry.count && status_history[$].status == entry.status)
+      if (status_history[$].count == entry.count && status_history[$].status == entry.status &&
+          status_history[$].unknown == entry.unknown)
         return;
     status_history.push_back(entry);
   endfunction
 
+  // A read of 0 counts once earlier errors, the last reset and the last
+  // clear's bound are past, and a later read of 1 then needs an error or a
+  // reset between. The latest read of 1 after a clear, with neither since,
+  // gives the clear's latency.
+  function void check_status_order(int value, realtime at);
+    if (value[0] && at > last_clear && last_error < last_clear && last_reset < last_clear &&
+        at - last_clear > old_read_worst)
+      old_read_worst = at - last_clear;
+    if (!value[0]) begin
+      if (at >= last_error + status_trail() && at >= reset_blind_end && at >= last_clear + clear_read_time())
+        zero_read_at = at;
+    end else if (zero_read_at > last_error + status_trail() && zero_read_at > last_reset && zero_read_at < at)
+      fail($sformatf("STATUS bit 0 read 1 after a read %0.1f ns earlier had returned 0, with no error or reset between",
+                     at - zero_read_at));
+  endfunction
+
   // A status read may return any value that the core held in the 12 ring
   // and 12 core periods before it, which is the trail the interface allows.
   function bit status_read_ok(int register, int value, realtime at);
@@ -282,10 +323,12 @@
     window_end   = at + 2.0 * clk_period;
     for (int i = 0; i < status_history.size(); i++) begin
       int held;
-      held = (register == REG_LINE_COUNT) ? status_history[i].count : status_history[i].status;
+      int unknown;
+      held    = (register == REG_LINE_COUNT) ? status_history[i].count : status_history[i].status;
+      unknown = (register == REG_LINE_COUNT) ? 0 : status_history[i].unknown;
       if (status_history[i].at <= window_end)
         if (i == status_history.size() - 1 || status_history[i + 1].at > window_start)
-          if (held == value)
+          if (((held ^ value) & ~unknown) == 0)
             return 1'b1;
     end
     if (value == 0) begin
@@ -363,6 +406,7 @@
   int           frame_shift      [MAX_FILES];
   longint       in_accepted      = 0;
   longint       in_dropped       = 0;
+  realtime      line_start_time  = 0.0;
 
   function void choose_files(realtime at);
     int first_index;
@@ -483,13 +527,22 @@
   endfunction
 
   function void start_line(logic [127:0] data);
-    frame_data[0]  = data;
-    frame_beat     = 1;
-    frame_dropping = 1'b0;
+    line_start_time = $realtime;
+    frame_data[0]   = data;
+    frame_beat      = 1;
+    frame_dropping  = 1'b0;
     choose_files($realtime);
   endfunction
 
+  // An error found while a clear is open may come before or after the
+  // clear's cycle.
   function void set_framing_error();
+    last_error = $realtime;
+    if (clear_open) begin
+      clear_doubt     = 1'b1;
+      framing_unknown = 1'b1;
+    end else
+      framing_unknown = 1'b0;
     framing_error = 1'b1;
     note_status();
   endfunction
@@ -859,6 +912,8 @@
         fail($sformatf("out_valid is %b while rst_n is low", out_valid));
       prev_held = 1'b0;
     end else if (core_checks_on) begin
+      if (rf_ready !== 1'b1)
+        ready_low_at = $realtime;
       if ($isunknown(rf_ready))
         fail("rf_ready unknown after reset");
       if ($isunknown(out_valid))
@@ -877,8 +932,9 @@
         if ($realtime < core_release_time + RING_PERIOD + 2.0 * clk_period)
           fail($sformatf("rf_ready rose %0.1f ns after the core reset ended, before the file could have arrived",
                          $realtime - core_release_time));
-        release_watch = 1'b0;
-        configured    = 1'b1;
+        release_watch   = 1'b0;
+        configured      = 1'b1;
+        ready_rise_time = $realtime;
         note_status();
       end
 
@@ -940,6 +996,7 @@
   int         frame_value     [FRAME_SLOTS];
   realtime    frame_read_time [FRAME_SLOTS];
   int         read_values[$];
+  realtime    read_times[$];
   int         reads_done      = 0;
   int         writes_seen     = 0;
   realtime    write_time      = 0.0;
@@ -973,8 +1030,85 @@
       ring_shift = value & 16'h000f;
     if (register == REG_PENALTY || register == REG_COST_SHIFT)
       new_file(write_time, write_time);
+    else if (register == REG_STATUS && value[0])
+      send_clear();
+  endfunction
+
+  // clear windows from the last nibble
+  function realtime clear_acts_time();
+    return 9.0 * RING_PERIOD + 12.0 * clk_period;
+  endfunction
+
+  function realtime clear_read_time();
+    return 21.0 * RING_PERIOD + 21.0 * clk_period;
+  endfunction
+
+  function realtime clear_miss_time();
+    return 2.0 * RING_PERIOD + 2.0 * clk_period;
+  endfunction
+
+  function realtime status_trail();
+    return 12.0 * RING_PERIOD + 12.0 * clk_period;
   endfunction
 
+  // A clear whose last nibble is taken at the first ring edge after rst_n
+  // rises, or earlier, is dropped. A stall since the last error may hold
+  // that error's beat in the skid buffer past the clear. Reads may show the
+  // old bit up to the read bound, so the clear is shown that bound less the
+  // status trail after its last nibble.
+  function void send_clear();
+    new_file(write_time, write_time);
+    if (rst_n !== 1'b1 || write_time < ring_edge_from(core_release_time + 0.001) + 0.001) begin
+      clears_dropped++;
+      return;
+    end
+    clears_sent++;
+    last_clear      = write_time;
+    clear_doubt     = ready_low_at > last_error && last_error > last_reset;
+    clear_had_error = clear_had_error || framing_error || framing_unknown;
+    framing_unknown = framing_error || framing_unknown;
+    framing_error   = 1'b0;
+    if (!clear_open || write_time + clear_read_time() - status_trail() > clear_shown)
+      clear_shown = write_time + clear_read_time() - status_trail();
+    if (!clear_open || write_time + clear_acts_time() > clear_closed)
+      clear_closed = write_time + clear_acts_time();
+    clear_open = 1'b1;
+    note_status();
+  endfunction
+
+  function void close_clear();
+    if (!clear_doubt)
+      framing_unknown = 1'b0;
+    clear_open      = 1'b0;
+    clear_doubt     = 1'b0;
+    clear_had_error = 1'b0;
+    note_status();
+  endfunction
+
+  // A run that has let every clear settle takes an unknown bit as read.
+  function void resolve_framing(int status);
+    if (clear_open)
+      fail("bench: framing error resolved while a clear is open");
+    framing_error   = status[0];
+    framing_unknown = 1'b0;
+    note_status();
+  endfunction
+
+  initial
+    forever begin
+      wait (clear_open);
+      if ($realtime < clear_shown - 0.0005)
+        #(clear_shown - $realtime + 0.001);
+      else if ($realtime < clear_closed - 0.0005) begin
+        if (!clear_doubt && framing_unknown) begin
+          framing_unknown = 1'b0;
+          note_status();
+        end
+        #(clear_closed - $realtime + 0.001);
+      end else
+        close_clear();
+    end
+
   always @(posedge ring_clk) begin
     int         slot;
     logic       valid_in;
@@ -1011,7 +1145,15 @@
       end else if (valid_in) begin
         if (run_length == 0) begin
           run_frame++;
-          run_mode     = (ring_edge - release_edge <= 3) ? MODE_EITHER : MODE_FORWARD;
+          // The decoder leaves reset at the second or third edge after the
+          // release, so a frame from the first three edges is dropped and
+          // one from the fourth can go either way.
+          if (ring_edge - release_edge <= 2)
+            run_mode = MODE_DROP;
+          else if (ring_edge - release_edge == 3)
+            run_mode = MODE_EITHER;
+          else
+            run_mode = MODE_FORWARD;
           run_register = -1;
           frame_forwarded[run_frame % FRAME_SLOTS] = 1'b1;
           frame_register[run_frame % FRAME_SLOTS]  = -1;
@@ -1037,12 +1179,11 @@
         end
         run_length++;
       end else if (run_length != 0) begin
-        if (run_length == 6 && run_nibble[0] == NODE_ADDRESS && run_nibble[1][3]) begin
-          if (run_mode == MODE_EITHER)
-            fail("bench: write frame sent in the window after a ring reset");
-          else
+        // A frame from the fourth edge after a ring reset is acted on
+        // exactly when the node forwards it, which is known from nibble 0.
+        if (run_length == 6 && run_nibble[0] == NODE_ADDRESS && run_nibble[1][3])
+          if (run_mode == MODE_FORWARD || (run_mode == MODE_EITHER && frame_forwarded[run_frame % FRAME_SLOTS]))
             write_register(run_nibble[1][2:0], {run_nibble[5], run_nibble[4], run_nibble[3], run_nibble[2]});
-        end
         run_length   = 0;
         run_register = -1;
       end
@@ -1088,7 +1229,10 @@
           if (slot_status[due_slot] && !status_read_ok(frame_register[frame], value, frame_read_time[frame]))
             fail($sformatf("register %0d read %h, which the core never held in the allowed window (line count %0d, status %0d)",
                            frame_register[frame], value, line_count, {configured, framing_error}));
+          if (frame_register[frame] == REG_STATUS)
+            check_status_order(value, frame_read_time[frame]);
           read_values.push_back(value);
+          read_times.push_back(frame_read_time[frame]);
           reads_done++;
           frame_register[frame] = -1;
         end
@@ -1102,14 +1246,20 @@
   // ==========================================================================
 
   task automatic core_reset_assert();
-    rst_n          = 1'b0;
+    rst_n           = 1'b0;
     expected.delete();
-    frame_dropping = 1'b1;
-    frame_beat     = 0;
-    line_count     = 0;
-    framing_error  = 1'b0;
-    configured     = 1'b0;
-    release_watch  = 1'b0;
+    frame_dropping  = 1'b1;
+    frame_beat      = 0;
+    line_count      = 0;
+    framing_error   = 1'b0;
+    framing_unknown = 1'b0;
+    clear_open      = 1'b0;
+    clear_doubt     = 1'b0;
+    clear_had_error = 1'b0;
+    configured      = 1'b0;
+    release_watch   = 1'b0;
+    last_reset      = $realtime;
+    reset_blind_end = 1.0e18;
     note_status();
     end_backtrack_watch();
     gap_start       = -1;
@@ -1122,18 +1272,29 @@
     release_watch     = 1'b1;
     core_release_time = $realtime;
     queue_transfer($realtime + 2.0 * RING_PERIOD);
+    reset_blind_end   = transfer_free + status_trail() + 2.0 * clk_period;
   endtask
 
+  // A clear that the handshake had not taken is lost with the reset.
   task automatic ring_reset_assert();
     ring_rst_n      = 1'b0;
     ring_penalty    = RESET_PENALTY;
     ring_shift      = RESET_SHIFT;
     ring_reset_time = $realtime;
+    last_reset      = $realtime;
+    reset_blind_end = 1.0e18;
+    if (clear_open && clear_had_error) begin
+      clear_doubt     = 1'b1;
+      framing_error   = 1'b1;
+      framing_unknown = 1'b1;
+      note_status();
+    end
   endtask
 
   task automatic ring_reset_release();
-    ring_rst_n = 1'b1;
+    ring_rst_n      = 1'b1;
     new_file($realtime, $realtime + 2.0 * RING_PERIOD);
+    reset_blind_end = transfer_free + status_trail() + 2.0 * clk_period;
   endtask
 
   task automatic pulse_core_reset();
@@ -1816,9 +1977,11 @@
     expect_read(REG_PENALTY, 16'h00cd, "penalty write");
     ring_write(REG_COST_SHIFT, 16'h1234);
     expect_read(REG_COST_SHIFT, 16'h0004, "cost_shift write");
+    // STATUS takes the write as a clear with nothing to clear (interface specification, section 3.2)
     for (int register = 2; register < 8; register++)
       ring_write(register, 16'hffff);
     expect_read(REG_LINE_COUNT, 0, "after a read-only write");
+    expect_read(REG_STATUS, 2, "after a clear with no error");
     for (int register = 4; register < 8; register++)
       expect_read(register, 0, "after a read-only write");
 
@@ -2045,6 +2208,856 @@
   endtask
 
   // ==========================================================================
+  // Framing error clear
+  // ==========================================================================
+
+  function automatic realtime ring_edge_from(realtime at);
+    return RING_PHASE + RING_PERIOD * $ceil((at - RING_PHASE) / RING_PERIOD - 1.0e-6);
+  endfunction
+
+  function automatic realtime core_edge_from(realtime at);
+    return clk_period / 2.0 + clk_period * $ceil((at - clk_period / 2.0) / clk_period - 1.0e-6);
+  endfunction
+
+  // Queues a frame on an idle ring so that its nibble 0 is taken at DUE.
+  task automatic frame_at(realtime due, int address, int command, int value);
+    wait_until(due - 1.5 * RING_PERIOD);
+    if (ring_queue.size() != 0)
+      fail("bench: ring busy when a timed frame was due");
+    ring_frame(address, command, value, 6);
+  endtask
+
+  // A read whose nibble 1 is taken at DUE
+  task automatic read_at(int register, realtime due, output int value, output bit found);
+    int reads_before;
+    reads_before = reads_done;
+    frame_at(due - RING_PERIOD, NODE_ADDRESS, register, int'(ring_random() % 65536));
+    while (reads_done == reads_before && $realtime < due + 8.0 * RING_PERIOD)
+      @(posedge ring_clk);
+    found = reads_done > reads_before;
+    value = found ? read_values[reads_before] : -1;
+    if (!found)
+      fail($sformatf("read of register %0d with nibble 1 at %0.2f ns got no answer", register, due));
+  endtask
+
+  // A STATUS write whose last nibble is taken at DUE
+  task automatic status_write_at(realtime due, int value);
+    frame_at(due - 5.0 * RING_PERIOD, NODE_ADDRESS, 8 + REG_STATUS, value);
+  endtask
+
+  task automatic wait_ring_idle();
+    while (ring_queue.size() != 0)
+      @(posedge ring_clk);
+    repeat (2) @(posedge ring_clk);
+  endtask
+
+  // These runs draw their lines from a pool of four, filled once, because
+  // the simulator's build copies the line generator into every place that
+  // calls it.
+  stim_line flag_stim;
+  stim_line line_pool [4];
+  int       pool_next = 0;
+
+  task automatic fill_pool();
+    for (int i = 0; i < 4; i++)
+      line_pool[i] = speckle_line();
+    flag_stim = line_pool[0];
+  endtask
+
+  function automatic stim_line pool_line();
+    pool_next++;
+    return line_pool[pool_next % 4];
+  endfunction
+
+  // One beat with rf_first taken at the core edge DUE, or later if
+  // rf_ready is low. The beat starts a line, and abandons the one in
+  // progress.
+  task automatic flag_at(realtime due, output realtime taken);
+    longint accepted_before;
+    wait_input_sent();
+    wait_until(due - 1.5 * clk_period);
+    accepted_before = in_accepted;
+    push_beats(flag_stim, 1, 1'b1);
+    while (in_accepted == accepted_before)
+      @(posedge clk);
+    taken = line_start_time;
+  endtask
+
+  // Two short line starts, so the second is an early rf_first
+  task automatic push_error();
+    push_beats(flag_stim, 3, 1'b1);
+    push_beats(flag_stim, 3, 1'b1);
+  endtask
+
+  // Waits until the last error and clear can show in a read
+  task automatic settle_status();
+    settle_config();
+    while (clear_open)
+      @(posedge clk);
+    wait_input_sent();
+    #(status_trail() + 2.0 * RING_PERIOD);
+  endtask
+
+  task automatic expect_status(int want, string what);
+    settle_status();
+    if (framing_unknown)
+      fail($sformatf("bench: %s expected while bit 0 is unknown", what));
+    expect_read(REG_STATUS, want, what);
+  endtask
+
+  // Reads STATUS once every clear has settled, and takes bit 0 as read
+  // where the rules leave it open.
+  task automatic resolve_status(output int value, input string what);
+    bit found;
+    settle_status();
+    ring_read(REG_STATUS, value, found);
+    if (!found)
+      fail($sformatf("%s: STATUS read got no answer", what));
+    else if (framing_unknown)
+      resolve_framing(value);
+    else if (value != {configured, framing_error})
+      fail($sformatf("%s: STATUS read %h, expected %h", what, value, {configured, framing_error}));
+  endtask
+
+  task automatic expect_unchanged(string what);
+    settle_status();
+    expect_read(REG_PENALTY, ring_penalty, what);
+    expect_read(REG_COST_SHIFT, ring_shift, what);
+    expect_read(REG_LINE_COUNT, line_count & 16'hffff, what);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Clear latency
+  // --------------------------------------------------------------------------
+
+  // A read whose nibble 1 is taken GAP plus 3 ring periods after the
+  // clear's last nibble, with the clear alone (setup 0), behind one or two
+  // configuration writes (1 and 3) or near the status transfer of a line
+  // end (2)
+  int latency_reads = 0;
+
+  task automatic latency_trial(int gap, int setup);
+    int      value;
+    bit      found;
+    realtime last_nibble;
+    realtime delay;
+    push_error();
+    if (setup == 2)
+      push_line(pool_line());
+    wait_input_sent();
+    #(status_trail() + 2.0 * RING_PERIOD);
+    expect_read(REG_STATUS, 3, "error before a clear");
+    wait_ring_idle();
+
+    if (setup == 2) begin
+      wait_output_beat(SAMPLES - 40);
+      last_nibble = ring_edge_from($realtime + 40.0 * clk_period + (gap % 12 - 6) * RING_PERIOD);
+    end else
+      last_nibble = ring_edge_from($realtime + 22.0 * RING_PERIOD);
+    if (setup == 1)
+      frame_at(last_nibble - (12 + gap % 4) * RING_PERIOD, NODE_ADDRESS, 8 + REG_PENALTY, ring_penalty ^ 8'h5a);
+    if (setup == 3) begin
+      frame_at(last_nibble - 19.0 * RING_PERIOD, NODE_ADDRESS, 8 + REG_PENALTY, ring_penalty ^ 8'h5a);
+      ring_write(REG_COST_SHIFT, ring_shift ^ 4'h3);
+    end
+    status_write_at(last_nibble, 16'h0001);
+    delay = (3 + gap) * RING_PERIOD;
+    read_at(REG_STATUS, last_nibble + delay, value, found);
+    if (write_time != last_nibble)
+      fail($sformatf("bench: clear decoded at %0.2f ns, due at %0.2f ns", write_time, last_nibble));
+    if (found) begin
+      latency_reads++;
+      if (value[0] && delay >= clear_read_time())
+        fail($sformatf("STATUS read %0.1f ns after the clear's last nibble returned bit 0 as 1, bound %0.1f ns",
+                       delay, clear_read_time()));
+    end
+    ring_read(REG_LINE_COUNT, value, found);
+    wait_ring_idle();
+    if ($realtime < ring_edge_from(last_nibble + clear_read_time()) - 2.5 * RING_PERIOD)
+      read_at(REG_STATUS, ring_edge_from(last_nibble + clear_read_time()), value, found);
+    else
+      ring_read(REG_STATUS, value, found);
+    if (found && value != 2)
+      fail($sformatf("STATUS read %h at the clear's bound, expected 2", value));
+  endtask
+
+  // Every STATUS read after a clear, with no error or reset since, counts.
+  // The last read of 1, one ring period on, is the figure.
+  task automatic report_latency();
+    realtime figure;
+    figure = old_read_worst + RING_PERIOD;
+    if (old_read_worst < 0.0) begin
+      fail("clear latency: no read returned bit 0 as 1 after a clear");
+      return;
+    end
+    $display("clear: %0d timed reads as a clear lands, bit 0 read 1 up to %0.1f ns after the last nibble",
+             latency_reads, old_read_worst);
+    $display("FIGURE clear_latency_ns %0.1f", figure);
+    if (figure > clear_read_time())
+      fail($sformatf("clear latency %0.1f ns over the bound of %0.1f ns", figure, clear_read_time()));
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Clear of errors while lines flow
+  // --------------------------------------------------------------------------
+
+  // An early flag, a flag at beat 542 or 543, or a missing flag, cleared
+  // while the next line runs in or, after the missing flag, while beats are
+  // still dropped. Reads every 10 ring periods follow the bit.
+  task automatic clear_with_lines(int kind);
+    int      value;
+    bit      found;
+    int      beats;
+    int      count;
+    longint  error_beat;
+    realtime last_nibble;
+    realtime first_zero;
+    case (kind)
+      0:       beats = 1 + ring_random() % 541;
+      1:       beats = 542;
+      2:       beats = 543;
+      default: beats = 544;
+    endcase
+    error_beat = in_accepted + in_queue.size() + beats;
+    push_beats(pool_line(), (kind == 3) ? beats + 600 : beats, 1'b1);
+    push_line(pool_line());
+    push_line(pool_line());
+    wait_accepted(error_beat + 1);
+    if (!framing_error)
+      fail($sformatf("bench: framing case %0d set no error", kind));
+    #(status_trail() + 2.0 * RING_PERIOD);
+    expect_read(REG_STATUS, 3, $sformatf("framing case %0d", kind));
+
+    wait_ring_idle();
+    last_nibble = ring_edge_from($realtime + 7.0 * RING_PERIOD);
+    status_write_at(last_nibble, 16'h0001);
+    first_zero = -1.0;
+    count      = 0;
+    while ($realtime < last_nibble + clear_read_time() + 1200.0) begin
+      ring_read(REG_STATUS, value, found);
+      count++;
+      if (found && !value[0] && first_zero < 0.0)
+        first_zero = read_times[reads_done - 1] - last_nibble;
+      if (found && read_times[reads_done - 1] - last_nibble >= clear_read_time() && value != 2)
+        fail($sformatf("framing case %0d: STATUS read %h after the clear's bound", kind, value));
+    end
+    if (kind == 3 && !frame_dropping)
+      fail("bench: the input split stopped dropping before the reads ended");
+    if (first_zero < 0.0)
+      fail($sformatf("framing case %0d: bit 0 never read 0 after the clear", kind));
+    else
+      $display("clear: framing case %0d cleared, first read of 0 at %0.1f ns, %0d reads", kind, first_zero, count);
+    wait_drain(3000);
+    expect_unchanged($sformatf("after clearing framing case %0d", kind));
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Status clear run
+  // --------------------------------------------------------------------------
+
+  task automatic test_status_clear();
+    int      value;
+    bit      found;
+    realtime last_nibble;
+    watchdog_limit      = cycle + 130000;
+    in_gap_percent      = 0;
+    in_withdraw_percent = 0;
+    fill_pool();
+
+    // the errors of the framing run, then a clear with nothing to clear
+    ring_write(REG_STATUS, 16'h0001);
+    expect_status(2, "earlier errors cleared");
+    ring_write(REG_STATUS, 16'h0001);
+    expect_status(2, "clear with no error");
+    expect_unchanged("clear with no error");
+
+    // each framing case, cleared with lines running
+    for (int kind = 0; kind < 4; kind++)
+      clear_with_lines(kind);
+
+    // bit 0 at 0 clears nothing, other bits are ignored
+    push_error();
+    expect_status(3, "error set");
+    ring_write(REG_STATUS, 16'hfffe);
+    ring_write(REG_STATUS, 16'h0000);
+    ring_write(REG_STATUS, 16'h0002);
+    wait_ring_idle();
+    #(clear_read_time());
+    expect_status(3, "writes with bit 0 at 0");
+    ring_write(REG_STATUS, 16'h8001);
+    expect_status(2, "write of 0x8001");
+    push_error();
+    expect_status(3, "error set");
+    ring_write(REG_STATUS, 16'hffff);
+    expect_status(2, "write of 0xffff");
+    expect_unchanged("writes to STATUS");
+    for (int register = 4; register < 8; register++)
+      expect_read(register, 0, "after writes to STATUS");
+
+    // two clears back to back, and two with an error between
+    push_error();
+    expect_status(3, "error set");
+    ring_write(REG_STATUS, 16'h0001);
+    ring_write(REG_STATUS, 16'h0001);
+    expect_status(2, "two clears back to back");
+    push_error();
+    expect_status(3, "error after two clears");
+    ring_write(REG_STATUS, 16'h0001);
+    #(clear_read_time());
+    push_error();
+    expect_status(3, "error between two clears");
+    ring_write(REG_STATUS, 16'h0001);
+    expect_status(2, "second of two clears");
+
+    // a clear next to a configuration write, each order, with lines
+    // crossing the write's window
+    for (int order = 0; order < 4; order++) begin
+      push_error();
+      push_line(pool_line());
+      push_line(pool_line());
+      push_line(pool_line());
+      wait_accepted(in_accepted + in_queue.size() - 2 * LINE_BEATS - 20 - 12 * order);
+      case (order)
+        0: begin
+          ring_write(REG_PENALTY, 8'h20 + ring_random() % 64);
+          ring_write(REG_STATUS, 16'h0001);
+        end
+        1: begin
+          ring_write(REG_STATUS, 16'h0001);
+          ring_write(REG_COST_SHIFT, 3 + ring_random() % 8);
+        end
+        2: begin
+          ring_write(REG_PENALTY, ring_random() % 64);
+          ring_write(REG_STATUS, 16'h0001);
+          ring_write(REG_COST_SHIFT, 3 + ring_random() % 8);
+        end
+        default: begin
+          ring_write(REG_STATUS, 16'h0001);
+          ring_frame(NODE_ADDRESS, REG_STATUS, 0, 6);
+          ring_write(REG_PENALTY, 8'h40 + ring_random() % 64);
+          ring_frame(NODE_ADDRESS, REG_PENALTY, 0, 6);
+        end
+      endcase
+      wait_drain(4000);
+      resolve_status(value, $sformatf("clear next to a configuration write, order %0d", order));
+      if (value != 2)
+        fail($sformatf("clear next to a configuration write, order %0d: STATUS %h, expected 2", order, value));
+      expect_unchanged($sformatf("clear next to a configuration write, order %0d", order));
+    end
+
+    // reads as the clear lands, over every ring period up to the bound
+    for (int trial = 0; trial < 102; trial++) begin
+      if (trial < 90)
+        latency_trial(trial % 30, (trial < 30) ? 0 : (trial < 60) ? 1 : 3);
+      else
+        latency_trial(2 * (trial - 90) + 1, 2);
+      if (trial % 12 == 11) begin
+        push_line(pool_line());
+        wait_drain(3000);
+      end
+    end
+    report_latency();
+
+    push_line(pool_line());
+    wait_drain(3000);
+    ring_write(REG_STATUS, 16'h0001);
+    expect_status(2, "end of run");
+    expect_unchanged("end of run");
+    $display("clear: %0d clears sent, %0d lines out", clears_sent, lines_out);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Error and clear in one core cycle
+  // --------------------------------------------------------------------------
+
+  // The cycle of the clear is not visible at the ports, so a flag is swept
+  // past it in steps of one core cycle, and one of the flags is taken in
+  // that cycle. The clears of one group are taken a whole number of core
+  // cycles apart, so each meets the core clock at the same phase and acts
+  // the same number of cycles after its last nibble. Within a group the
+  // outcome must then be one step from cleared to kept. The six groups
+  // start one ring edge apart, which moves the phase by 2.6 ns at 8.70 ns.
+  localparam int RACE_GROUPS = 6;
+
+  // ring edges from one trial to the next at the same phase, the fewest
+  // that span 1.5 us (87 at 8.70 ns, 76 at 8.00 ns)
+  function automatic int phase_edges();
+    for (int n = 1; n <= 1000; n++) begin
+      real cycles;
+      cycles = n * RING_PERIOD / clk_period;
+      if (cycles - $floor(cycles + 0.5) < 1.0e-6 && $floor(cycles + 0.5) - cycles < 1.0e-6)
+        return n * int'($ceil(1500.0 / (n * RING_PERIOD)));
+    end
+    return 0;
+  endfunction
+
+  task automatic race_trial(realtime last_nibble, int offset, output bit kept, output realtime lead);
+    int      value;
+    bit      found;
+    int      reads_before;
+    realtime taken;
+
+    // an error that STATUS shows before the clearing frame
+    flag_at(core_edge_from(last_nibble - 640.0), taken);
+    wait_until(last_nibble - 13.5 * RING_PERIOD);
+    if (ring_queue.size() != 0)
+      fail("bench: ring busy before a race trial");
+    reads_before = reads_done;
+    ring_frame(NODE_ADDRESS, REG_STATUS, int'(ring_random() % 65536), 6);
+    ring_write(REG_STATUS, 16'h0001);
+
+    // the swept error
+    flag_at(core_edge_from(last_nibble) + offset * clk_period, taken);
+    lead = taken - last_nibble;
+    while (reads_done == reads_before)
+      @(posedge ring_clk);
+    if (read_values[reads_before] != 3)
+      fail($sformatf("race: STATUS read %h before the clear, expected 3", read_values[reads_before]));
+
+    read_at(REG_STATUS, ring_edge_from(last_nibble + clear_read_time()), value, found);
+    if (write_time != last_nibble)
+      fail($sformatf("bench: race clear decoded at %0.2f ns, due at %0.2f ns", write_time, last_nibble));
+    kept = value[0];
+    if (!found)
+      return;
+    if (lead >= clear_acts_time() && !kept)
+      fail($sformatf("race: error taken %0.1f ns after the clear's last nibble was lost", lead));
+    if (lead <= clear_miss_time() && kept)
+      fail($sformatf("race: error taken %0.1f ns after the clear's last nibble survived it", lead));
+    if (framing_unknown)
+      resolve_framing(value);
+  endtask
+
+  // A configuration write loads through the same handshake as a clear, so
+  // at one phase both load at the same core edge. A line takes the loaded
+  // file when its beat 0 is accepted after that edge. The clear acts in the
+  // next cycle and keeps every error whose beat leaves the skid buffer at
+  // the end of that cycle or later, which starts with the beat accepted at
+  // the load edge. The first kept error must therefore be accepted exactly
+  // one core cycle before the first line that takes the new file. A kept
+  // error one cycle later is the error of the clear's own cycle lost.
+  localparam int ANCHOR_TRIALS = 6;
+
+  task automatic anchor_group(longint start_edge, int step_edges, int first_kept,
+                              output bit anchored, output bit new_seen, output int first_new);
+    expected_line lines     [ANCHOR_TRIALS];
+    int           penalties [ANCHOR_TRIALS];
+    bit           timed     [ANCHOR_TRIALS];
+    int           line_edges;
+    line_edges = step_edges * int'($ceil((LINE_BEATS * clk_period + 400.0) / (step_edges * RING_PERIOD)));
+    anchored   = 1'b0;
+    new_seen   = 1'b0;
+    first_new  = 0;
+    for (int i = 0; i < ANCHOR_TRIALS; i++) begin
+      realtime last_nibble;
+      realtime due;
+      longint  beats_before;
+      last_nibble  = RING_PHASE + RING_PERIOD * (start_edge + i * line_edges);
+      due          = core_edge_from(last_nibble) + (first_kept - 3 + i) * clk_period;
+      penalties[i] = (ring_penalty == 2) ? 200 : 2;
+      frame_at(last_nibble - 5.0 * RING_PERIOD, NODE_ADDRESS, 8 + REG_PENALTY, penalties[i]);
+      wait_input_sent();
+      wait_until(due - 1.5 * clk_period);
+      beats_before = in_accepted;
+      push_line(pool_line());
+      wait_accepted(beats_before + 1);
+      timed[i] = line_start_time > due - 0.01 && line_start_time < due + 0.01;
+      wait_accepted(beats_before + LAST_BEAT + 1);
+      lines[i] = expected[$];
+    end
+    wait_drain(3000);
+
+    // A line that both files explain, or one taken late, leaves the group
+    // without an anchor.
+    for (int i = 0; i < ANCHOR_TRIALS; i++) begin
+      int used;
+      used = -1;
+      for (int f = 0; f < lines[i].file_count; f++)
+        if (lines[i].alive[f])
+          used = (used < 0) ? lines[i].penalty[f] : -2;
+      if (!timed[i] || used < 0)
+        return;
+      if (used == penalties[i] && !new_seen) begin
+        new_seen  = 1'b1;
+        first_new = first_kept - 3 + i;
+      end else if (used != penalties[i] && new_seen)
+        fail($sformatf("race anchor: line at offset %0d took the old file after one at offset %0d took the new",
+                       first_kept - 3 + i, first_new));
+    end
+    anchored = 1'b1;
+  endtask
+
+  task automatic test_clear_race();
+    int      far_offsets [8] = '{18, 22, 26, 30, 32, 33, 34, 36};
+    int      offsets[$];
+    int      anchors;
+    int      phase_step;
+    longint  base_edge;
+    watchdog_limit = cycle + 120000;
+    fill_pool();
+    anchors    = 0;
+    phase_step = phase_edges();
+    if (phase_step == 0) begin
+      fail("bench: the core and ring clocks meet at no repeating phase");
+      return;
+    end
+    for (int k = -3; k <= 14; k++)
+      offsets.push_back(k);
+    foreach (far_offsets[i])
+      offsets.push_back(far_offsets[i]);
+    settle_config();
+    push_beats(flag_stim, 1, 1'b1);
+    wait_input_sent();
+    base_edge = longint'(($realtime - RING_PHASE) / RING_PERIOD) + 60;
+
+    for (int group = 0; group < RACE_GROUPS; group++) begin
+      longint  start_edge;
+      realtime start_time;
+      bit      kept_seen;
+      int      first_kept;
+      int      first_new;
+      bit      anchored;
+      bit      new_seen;
+      realtime first_lead;
+      realtime last_cleared;
+      int      cleared_count;
+      start_edge = longint'(($realtime - RING_PHASE) / RING_PERIOD) + 60;
+      start_edge = start_edge + ((base_edge + group - start_edge) % phase_step + phase_step) % phase_step;
+      kept_seen     = 1'b0;
+      first_kept    = 0;
+      first_lead    = 0.0;
+      last_cleared  = -1.0e9;
+      cleared_count = 0;
+      foreach (offsets[i]) begin
+        bit      kept;
+        realtime lead;
+        race_trial(RING_PHASE + RING_PERIOD * (start_edge + i * phase_step), offsets[i], kept, lead);
+        if (kept && !kept_seen) begin
+          kept_seen  = 1'b1;
+          first_kept = offsets[i];
+          first_lead = lead;
+        end else if (!kept && kept_seen)
+          fail($sformatf("race group %0d: error %0.1f ns after the last nibble cleared, one %0.1f ns after it kept",
+                         group, lead, first_lead));
+        if (!kept) begin
+          cleared_count++;
+          last_cleared = lead;
+        end
+      end
+      start_time = RING_PHASE + RING_PERIOD * start_edge;
+      if (!kept_seen || cleared_count == 0)
+        fail($sformatf("race group %0d: the sweep did not reach both sides of the clear's cycle", group));
+      else
+        $display("clear: race group %0d, core edge %0.2f ns after the last nibble, errors up to %0.1f ns cleared, from %0.1f ns (offset %0d) kept",
+                 group, core_edge_from(start_time) - start_time, last_cleared, first_lead, first_kept);
+
+      // the same phase with a configuration write in place of the clear
+      config_write(ring_penalty, 5);
+      start_edge = longint'(($realtime - RING_PHASE) / RING_PERIOD) + 60;
+      start_edge = start_edge + ((base_edge + group - start_edge) % phase_step + phase_step) % phase_step;
+      anchor_group(start_edge, phase_step, first_kept, anchored, new_seen, first_new);
+      if (!anchored)
+        $display("clear: race group %0d, no anchor, a line was taken late or both files explain it", group);
+      else if (!new_seen)
+        fail($sformatf("race group %0d: no line took the new file in the anchor window", group));
+      else begin
+        anchors++;
+        $display("clear: race group %0d, first line with the new file at offset %0d, first kept error at offset %0d",
+                 group, first_new, first_kept);
+        if (first_kept == first_new)
+          fail($sformatf("race group %0d: the error found in the clear's own cycle was lost (kept from offset %0d, file from %0d)",
+                         group, first_kept, first_new));
+        else if (first_kept != first_new - 1)
+          fail($sformatf("race group %0d: the clear acted %0d core cycles after the file that carried it loaded, not 1",
+                         group, first_new - first_kept));
+      end
+
+      // the line started by the last flag is abandoned by a full line
+      push_line(pool_line());
+      wait_drain(3000);
+      settle_status();
+      expect_read(REG_LINE_COUNT, line_count & 16'hffff, $sformatf("after race group %0d", group));
+    end
+    if (anchors < RACE_GROUPS / 2)
+      fail($sformatf("race: only %0d of %0d groups had an anchor", anchors, RACE_GROUPS));
+    expect_unchanged("end of race");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Clears and resets
+  // --------------------------------------------------------------------------
+
+  // Waits for the decode of the next write and gives its last nibble.
+  task automatic wait_write(int writes_before, output realtime last_nibble);
+    while (writes_seen == writes_before)
+      @(posedge ring_clk);
+    last_nibble = write_time;
+  endtask
+
+  // A clear on its way, then a reset at its minimum length and an error
+  // that must stay
+  task automatic clear_then_pulse(int kind, int step);
+    int      value;
+    realtime last_nibble;
+    push_error();
+    expect_status(3, "error before a reset with a clear");
+    push_line(pool_line());
+    wait_accepted(in_accepted + 100);
+    last_nibble = ring_edge_from($realtime + 8.0 * RING_PERIOD);
+    status_write_at(last_nibble, 16'h0001);
+    wait_until(grid_time(last_nibble, 1'b1, 2 * step));
+    pulse_reset(kind);
+    wait_drain(3000);
+    resolve_status(value, "reset with a clear on its way");
+    if (kind != RESET_RING && value != 2)
+      fail($sformatf("core reset with a clear on its way: STATUS %h, expected 2", value));
+    push_error();
+    expect_status(3, "error after a reset with a clear");
+  endtask
+
+  task automatic clear_core_resets();
+    int      value;
+    realtime last_nibble;
+    realtime release_at;
+    watchdog_limit = cycle + 60000;
+    fill_pool();
+
+    // A clear written while rst_n is low, or on its way when it falls, is
+    // dropped. Beats sent as the core leaves reset set the bit again at
+    // once, and no clear may remove them.
+    for (int step = 0; step < 7; step++) begin
+      int writes_before;
+      push_error();
+      expect_status(3, $sformatf("error before core reset step %0d", step));
+      writes_before = writes_seen;
+      if (step == 0) begin
+        core_reset_assert();
+        ring_write(REG_STATUS, 16'h0001);
+        wait_write(writes_before, last_nibble);
+        #(RESET_NS);
+      end else begin
+        last_nibble = ring_edge_from($realtime + 8.0 * RING_PERIOD);
+        status_write_at(last_nibble, 16'h0001);
+        wait_until(grid_time(last_nibble, 1'b1, step - 1));
+        core_reset_assert();
+        #(RESET_NS);
+      end
+      push_error();
+      core_reset_release();
+      push_line(pool_line());
+      wait_drain(3000);
+      expect_status(3, $sformatf("error as the core leaves reset, step %0d", step));
+      expect_unchanged($sformatf("core reset step %0d", step));
+    end
+
+    // A clear whose last nibble is taken at edge 1 to 6 after rst_n rises,
+    // with errors from the first beats that the core takes. The clear is
+    // dropped up to edge 1 and handled from edge 3, and a handled clear
+    // rides a later file than the one that raises rf_ready, so it removes
+    // those errors.
+    for (int step = 1; step <= 6; step++) begin
+      push_error();
+      expect_status(3, $sformatf("error before a clear at edge %0d after rst_n", step));
+      release_at = ring_edge_from($realtime + 14.0 * RING_PERIOD) - RING_PERIOD / 3.0;
+      fork
+        begin
+          wait_until(release_at - 7.0 * RING_PERIOD);
+          core_reset_assert();
+          push_error();
+          wait_until(release_at);
+          core_reset_release();
+        end
+      join_none
+      status_write_at(release_at + RING_PERIOD / 3.0 + (step - 1) * RING_PERIOD, 16'h0001);
+      while ($realtime < release_at + RING_PERIOD)
+        @(posedge ring_clk);
+      wait_input_sent();
+      resolve_status(value, $sformatf("clear at edge %0d after rst_n", step));
+      $display("clear: at edge %0d after rst_n rises, errors %0.1f ns after rf_ready rose, leaves STATUS %0h",
+               step, last_error - ready_rise_time, value);
+      if (last_error + clk_period - ready_rise_time >= 4.0 * RING_PERIOD + 4.0 * clk_period)
+        fail($sformatf("bench: errors after rf_ready rose came %0.1f ns late", last_error - ready_rise_time));
+      else if (step == 1 && value != 3)
+        fail($sformatf("clear at edge 1 after rst_n: STATUS %h, a dropped clear must leave 3", value));
+      else if (step >= 3 && value != 2)
+        fail($sformatf("clear at edge %0d after rst_n: STATUS %h, a handled clear must remove the errors", step, value));
+      expect_unchanged($sformatf("clear at edge %0d after rst_n", step));
+      push_line(pool_line());
+      wait_drain(3000);
+    end
+
+    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind += 2)
+      for (int step = 0; step < 3; step++)
+        clear_then_pulse(kind, step);
+    expect_unchanged("end of core resets with a clear");
+    $display("clear: %0d clears acted on, %0d dropped at a core reset", clears_sent, clears_dropped);
+  endtask
+
+  task automatic clear_ring_resets();
+    int      value;
+    realtime last_nibble;
+    realtime release_at;
+    watchdog_limit = cycle + 50000;
+    fill_pool();
+
+    // A clear frame during a ring reset, and one whose write has not taken
+    // effect when the reset comes, are dropped. One written an edge or two
+    // earlier may have been taken.
+    for (int step = 0; step < 4; step++) begin
+      push_error();
+      expect_status(3, $sformatf("error before ring reset step %0d", step));
+      if (step == 0) begin
+        wait_ring_idle();
+        ring_reset_assert();
+        ring_write(REG_STATUS, 16'h0001);
+        wait_ring_idle();
+        ring_reset_release();
+      end else begin
+        last_nibble = ring_edge_from($realtime + 8.0 * RING_PERIOD);
+        status_write_at(last_nibble, 16'h0001);
+        wait_until(last_nibble + (step - 1) * RING_PERIOD + RING_PERIOD / 3.0);
+        ring_reset_assert();
+        #(RESET_NS);
+        ring_reset_release();
+      end
+      resolve_status(value, $sformatf("ring reset step %0d", step));
+      if (step <= 1 && value != 3)
+        fail($sformatf("ring reset step %0d: STATUS %h, a dropped clear must leave 3", step, value));
+      config_write(8'h2c, 6);
+      push_line(pool_line());
+      wait_drain(3000);
+    end
+
+    // A clear frame from edge 1 to 7 after ring_rst_n rises is dropped up to
+    // edge 3 and handled from edge 5, which the ring monitor models.
+    for (int step = 1; step <= 7; step++) begin
+      push_error();
+      expect_status(3, $sformatf("error before a clear frame at edge %0d after ring_rst_n", step));
+      release_at = ring_edge_from($realtime + 14.0 * RING_PERIOD) - RING_PERIOD / 3.0;
+      wait_ring_idle();
+      fork
+        begin
+          wait_until(release_at - 3.0 * RING_PERIOD);
+          ring_reset_assert();
+          wait_until(release_at);
+          ring_reset_release();
+        end
+      join_none
+      frame_at(release_at + RING_PERIOD / 3.0 + (step - 1) * RING_PERIOD, NODE_ADDRESS, 8 + REG_STATUS, 16'h0001);
+      while ($realtime < release_at + RING_PERIOD)
+        @(posedge ring_clk);
+      resolve_status(value, $sformatf("clear frame at edge %0d after ring_rst_n", step));
+      $display("clear: frame at edge %0d after ring_rst_n rises leaves STATUS %0h", step, value);
+      if (step <= 3 && value != 3)
+        fail($sformatf("clear frame at edge %0d after ring_rst_n: STATUS %h, expected 3", step, value));
+      if (step >= 5 && value != 2)
+        fail($sformatf("clear frame at edge %0d after ring_rst_n: STATUS %h, expected 2", step, value));
+      config_write(8'h2c, 6);
+    end
+
+    for (int step = 0; step < 3; step++)
+      clear_then_pulse(RESET_RING, step);
+    push_line(pool_line());
+    wait_drain(3000);
+    expect_unchanged("end of ring resets with a clear");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Reset sweep over a clear
+  // --------------------------------------------------------------------------
+
+  // The steps span the read bound (602.7 ns at 8.70 ns), which holds the
+  // clear's file, the status resend and the transfer with the cleared bit.
+  localparam int CLEAR_CORE_STEPS = 70;
+  localparam int CLEAR_RING_STEPS = 31;
+
+  task automatic sweep_clear(int kind, bit ring_grid, int steps);
+    for (int step = 0; step < steps; step++) begin
+      realtime last_nibble;
+      int      value;
+      write_for_sweep(last_nibble);
+      push_error();
+      expect_status(3, "error before a clear in the sweep");
+      if (step % 4 == 0) begin
+        push_line(pool_line());
+        wait_accepted(in_accepted + 200);
+      end
+      wait_ring_idle();
+      last_nibble = ring_edge_from($realtime + 8.0 * RING_PERIOD);
+      status_write_at(last_nibble, 16'h0001);
+      wait_until(grid_time(last_nibble, ring_grid, step));
+      pulse_reset(kind);
+      resolve_status(value, "clear sweep");
+      if (kind != RESET_RING && value != 2)
+        fail($sformatf("core reset %0d steps into a clear: STATUS %h, expected 2", step, value));
+    end
+  endtask
+
+  task automatic sweep_clears();
+    int kinds [3] = '{RESET_RING, RESET_CORE, RESET_BOTH};
+    watchdog_limit = cycle + 150000;
+    fill_pool();
+    for (int pass = 0; pass < 6; pass++)
+      sweep_clear(kinds[pass / 2], pass % 2, (pass % 2) ? CLEAR_RING_STEPS : CLEAR_CORE_STEPS);
+    push_error();
+    expect_status(3, "after the clear sweep");
+    ring_write(REG_STATUS, 16'h0001);
+    push_line(pool_line());
+    wait_drain(3000);
+    expect_status(2, "end of the clear sweep");
+    expect_unchanged("end of the clear sweep");
+    $display("clear: reset sweep, %0d core, %0d ring and %0d joint pulses in all, %0d lines out",
+             pulses[RESET_CORE], pulses[RESET_RING], pulses[RESET_BOTH], lines_out);
+  endtask
+
+  // Each of these runs has a process of its own, started from the main
+  // one. The simulator's build copies every task into the process that
+  // calls it, and one process holding all runs compiles far more slowly.
+  localparam int CLEAR_RUN_STATUS = 1;
+  localparam int CLEAR_RUN_RACE   = 2;
+  localparam int CLEAR_RUN_CORE   = 3;
+  localparam int CLEAR_RUN_RING   = 4;
+  localparam int CLEAR_RUN_SWEEP  = 5;
+
+  int clear_run = 0;
+  int clear_run_done = 0;
+
+  initial begin
+    wait (clear_run == CLEAR_RUN_STATUS);
+    test_status_clear();
+    clear_run_done = CLEAR_RUN_STATUS;
+  end
+
+  initial begin
+    wait (clear_run == CLEAR_RUN_RACE);
+    test_clear_race();
+    clear_run_done = CLEAR_RUN_RACE;
+  end
+
+  initial begin
+    wait (clear_run == CLEAR_RUN_CORE);
+    clear_core_resets();
+    clear_run_done = CLEAR_RUN_CORE;
+  end
+
+  initial begin
+    wait (clear_run == CLEAR_RUN_RING);
+    clear_ring_resets();
+    clear_run_done = CLEAR_RUN_RING;
+  end
+
+  initial begin
+    wait (clear_run == CLEAR_RUN_SWEEP);
+    sweep_clears();
+    clear_run_done = CLEAR_RUN_SWEEP;
+  end
+
+  task automatic start_clear_run(int run);
+    clear_run = run;
+    wait (clear_run_done == run);
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -2103,14 +3116,35 @@
       "stalls":      test_stalls();
       "reset_core":  test_reset_core();
       "reset_ring":  test_reset_ring();
-      "reset_sweep": test_reset_sweep();
+      "reset_sweep": if (transfer != "clear") test_reset_sweep();
       "config":      test_config();
       "edges":       test_edges();
       "framing":     test_framing();
       "tail":        test_tail();
       "ring":        test_ring();
+      "status_clear", "clear_race", "clear_reset": ;
       default:       fail($sformatf("unknown run %s", test_name));
     endcase
+
+    // Release 2.2's clear goes on from the runs of its topic, because
+    // sign-off takes twelve runs at most. Its parts also run alone under
+    // their own names.
+    case (test_name)
+      "framing": begin
+        start_clear_run(CLEAR_RUN_STATUS);
+        start_clear_run(CLEAR_RUN_RACE);
+      end
+      "status_clear": start_clear_run(CLEAR_RUN_STATUS);
+      "clear_race":   start_clear_run(CLEAR_RUN_RACE);
+      "reset_core":   start_clear_run(CLEAR_RUN_CORE);
+      "reset_ring":   start_clear_run(CLEAR_RUN_RING);
+      "clear_reset": begin
+        start_clear_run(CLEAR_RUN_CORE);
+        start_clear_run(CLEAR_RUN_RING);
+      end
+      "reset_sweep":  if (transfer != "status") start_clear_run(CLEAR_RUN_SWEEP);
+      default:        ;
+    endcase
     finish_run();
   end
 
