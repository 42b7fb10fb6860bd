--- a/model/dpt_model.sv
+++ b/model/dpt_model.sv
@@ -283,11 +283,11 @@
     return 0;
   endfunction
 
-  // the same edge costs at lag 0 and at lag LAGS-1, for 16 and 13 lags
+  // the same edge costs at lag 0 and at lag LAGS-1, for every accepted lag count
   function automatic int expect_edge(string what, int e0, int e1, int e2, int want);
     int errors;
     errors = 0;
-    for (int lags = 13; lags <= 16; lags += 3) begin
+    for (int lags = 12; lags <= 16; lags++) begin
       errors += expect_value($sformatf("edge %s at lag 0 of %0d", what, lags),
                              fit_offset(e2, e0, e1, 0, lags), want);
       errors += expect_value($sformatf("edge %s at lag %0d of %0d", what, lags - 1, lags),
@@ -365,6 +365,9 @@
     errors += expect_value("fit lag 11 of 13 inner", fit_offset(12, 10, 15, 11, 13), -54);
     errors += expect_value("fit lag 0 of 13 edge", fit_offset(15, 10, 12, 0, 13), 42);
     errors += expect_value("fit lag 1 of 13 inner", fit_offset(15, 10, 12, 1, 13), 54);
+    errors += expect_value("fit lag 11 of 12 edge", fit_offset(12, 10, 15, 11, 12), -42);
+    errors += expect_value("fit lag 10 of 12 inner", fit_offset(12, 10, 15, 10, 12), -54);
+    errors += expect_value("fit lag 0 of 12 edge", fit_offset(15, 10, 12, 0, 12), 42);
 
     // strain rounding
     errors += expect_value("strain unit slope", strain_of_sum(60), 16);
@@ -437,8 +440,8 @@
     lane.run(0, 15);
     errors += expect_value("largest cost", lane.cost[0][0], 31);
 
-    // edge slots and offsets through the backtrack, at 16 and 13 lags
-    for (int lags = 13; lags <= 16; lags += 3) begin
+    // edge slots and offsets through the backtrack, at every accepted lag count
+    for (int lags = 12; lags <= 16; lags++) begin
       for (int top = 0; top <= 1; top++) begin
         int    edge_lag;
         int    inward;
--- a/tb/kiewa_dpt_tb.sv
+++ b/tb/kiewa_dpt_tb.sv
@@ -1873,18 +1873,20 @@
     // of 12 samples two lags inward are too short for the track to follow,
     // so the cost there falls inward of the edge lag. Lane 1 holds a true
     // delay of 0 under heavy noise, where the edge rule reads the cost floor
-    // as an offset. Its worst displacement is reported, not bounded.
+    // as an offset. Its worst displacement is reported, not bounded. Lane 2
+    // ramps from the upper edge lag to 0, so it stays inside the lag range
+    // at every lag count.
     line = new();
     fill_lane(line, 0, KIND_BURSTS, 0.0, 2.0, 1000.0, 30);
     fill_lane(line, zero_lane, KIND_RAMP, 0.0, 0.0, 1000.0, 400);
-    fill_lane(line, 2, KIND_RAMP, 15.0, 0.0, 1000.0, 30);
+    fill_lane(line, 2, KIND_RAMP, real'(LAGS - 1), 0.0, 1000.0, 30);
     fill_lane(line, 3, KIND_BURSTS, real'(LAGS - 1), -2.0, 1000.0, 30);
     push_configured(line, 255, 9);
     zero_line = pushed_line;
 
-    // free tracks with no penalty
+    // free tracks with no penalty, the sine from lag 1 to LAGS-2
     line = new();
-    fill_lane(line, 0, KIND_SINE, 7.5, 6.5, 1000.0, 30);
+    fill_lane(line, 0, KIND_SINE, real'(LAGS - 1) / 2.0, real'(LAGS - 3) / 2.0, 1000.0, 30);
     fill_lane(line, 1, KIND_STEPS, 1.0, 5.0, 1000.0, 30);
     fill_lane(line, 2, KIND_RANDOM, 0.0, 0.0, 0.0, 0);
     fill_lane(line, 3, KIND_SINE, 3.0, 2.0, 300.0, 100);
@@ -2391,13 +2393,143 @@
       return;
     end
     $display("clear: %0d timed reads as a clear lands, bit 0 read 1 up to %0.1f ns after the last nibble",
-             latency_reads, old_read_worst);
+             latency_reads + train_reads, old_read_worst);
     $display("FIGURE clear_latency_ns %0.1f", figure);
     if (figure > clear_read_time())
       fail($sformatf("clear latency %0.1f ns over the bound of %0.1f ns", figure, clear_read_time()));
   endtask
 
   // --------------------------------------------------------------------------
+  // Clear behind a train of writes
+  // --------------------------------------------------------------------------
+
+  // The clear's bound counts a configuration transfer that takes the
+  // previous file at the ring edge where the STATUS write takes effect, so
+  // the clear's file waits for a whole round trip. Write frames come at most
+  // one every 7 ring edges, so a transfer starts that late only once the
+  // transfers have fallen behind a train of writes sent back to back. The
+  // train rewrites the values held, so no line changes its configuration.
+  localparam int TRAIN_WRITES = 9;
+  localparam int TRAIN_PHASES = 8;
+
+  int train_reads = 0;
+
+  // ring edges until the core clock meets the ring clock at the same phase
+  function automatic int phase_period();
+    for (int n = 1; n <= 1000; n++) begin
+      real cycles;
+      cycles = n * RING_PERIOD / clk_period;
+      if (cycles - $floor(cycles + 0.5) < 1.0e-6 && $floor(cycles + 0.5) - cycles < 1.0e-6)
+        return n;
+    end
+    return 0;
+  endfunction
+
+  // WRITES frames straight before the clear, whose last nibble is taken at a
+  // ring edge of PHASE, and a STATUS read with nibble 1 LAG ring periods
+  // after that nibble
+  task automatic train_trial(int phase, int period, int writes, int lag, output bit kept);
+    int      value;
+    bit      found;
+    longint  nibble_edge;
+    realtime last_nibble;
+    realtime delay;
+    push_error();
+    wait_input_sent();
+    #(status_trail() + 2.0 * RING_PERIOD);
+    expect_read(REG_STATUS, 3, "error before a clear behind writes");
+    wait_ring_idle();
+
+    nibble_edge = longint'($ceil(($realtime - RING_PHASE) / RING_PERIOD)) + 7 * writes + 8;
+    nibble_edge = nibble_edge + ((phase - nibble_edge) % period + period) % period;
+    last_nibble = RING_PHASE + RING_PERIOD * nibble_edge;
+    if (writes == 0)
+      status_write_at(last_nibble, 16'h0001);
+    else begin
+      frame_at(last_nibble - (7 * writes + 5) * RING_PERIOD, NODE_ADDRESS, 8 + REG_PENALTY, ring_penalty);
+      for (int k = 1; k < writes; k++)
+        if (k % 2 == 1)
+          ring_write(REG_COST_SHIFT, ring_shift);
+        else
+          ring_write(REG_PENALTY, ring_penalty);
+      ring_write(REG_STATUS, 16'h0001);
+    end
+
+    delay = lag * RING_PERIOD;
+    read_at(REG_STATUS, last_nibble + delay, value, found);
+    if (write_time != last_nibble)
+      fail($sformatf("bench: clear behind %0d writes decoded at %0.2f ns, due at %0.2f ns", writes, write_time, last_nibble));
+    kept = found && value[0];
+    if (found) begin
+      train_reads++;
+      if (value[0] && delay >= clear_read_time())
+        fail($sformatf("STATUS read %0.1f ns after a clear behind %0d writes returned bit 0 as 1, bound %0.1f ns",
+                       delay, writes, clear_read_time()));
+    end
+    ring_read(REG_LINE_COUNT, value, found);
+    wait_ring_idle();
+    if ($realtime < ring_edge_from(last_nibble + clear_read_time()) - 2.5 * RING_PERIOD)
+      read_at(REG_STATUS, ring_edge_from(last_nibble + clear_read_time()), value, found);
+    else
+      ring_read(REG_STATUS, value, found);
+    if (found && value != 2)
+      fail($sformatf("STATUS read %h at the bound of a clear behind %0d writes, expected 2", value, writes));
+  endtask
+
+  // Every train length at each sampled phase. A trial reads one ring period
+  // past the latest read of 1 so far, and a read of 1 repeats the trial one
+  // period later, so each case is read up to the edge where bit 0 clears.
+  task automatic train_search();
+    int period;
+    int phases;
+    int lag;
+    int trials;
+    int worst_writes;
+    int worst_phase;
+    period = phase_period();
+    if (period == 0) begin
+      fail("bench: the core and ring clocks meet at no repeating phase");
+      return;
+    end
+    phases         = (period < TRAIN_PHASES) ? period : TRAIN_PHASES;
+    watchdog_limit = watchdog_limit + (phases * (TRAIN_WRITES + 1) + 40) * 500;
+    lag            = 3;
+    trials         = 0;
+    worst_writes   = -1;
+    worst_phase    = 0;
+    for (int p = 0; p < phases; p++) begin
+      for (int writes = 0; writes <= TRAIN_WRITES; writes++) begin
+        bit kept;
+        kept = 1'b1;
+        while (kept && lag * RING_PERIOD <= clear_read_time()) begin
+          train_trial(p * period / phases, period, writes, lag, kept);
+          trials++;
+          if (kept) begin
+            lag++;
+            worst_writes = writes;
+            worst_phase  = p * period / phases;
+          end
+        end
+      end
+    end
+    if (worst_writes < 0)
+      fail("clear behind writes: no read returned bit 0 as 1");
+    else
+      $display("clear: %0d trials behind 0 to %0d writes at %0d of %0d phases, bit 0 read 1 up to %0.1f ns after the last nibble, behind %0d writes at phase %0d",
+               trials, TRAIN_WRITES, phases, period, (lag - 1) * RING_PERIOD, worst_writes, worst_phase);
+  endtask
+
+  task automatic test_clear_latency();
+    watchdog_limit = cycle + 20000;
+    fill_pool();
+    train_search();
+    report_latency();
+    push_line(pool_line());
+    wait_drain(3000);
+    expect_unchanged("end of the clears behind writes");
+  endtask
+
+  // --------------------------------------------------------------------------
   // Clear of errors while lines flow
   // --------------------------------------------------------------------------
 
@@ -2556,6 +2688,9 @@
         wait_drain(3000);
       end
     end
+
+    // the bound's own case, behind a train of writes
+    train_search();
     report_latency();
 
     push_line(pool_line());
@@ -2582,13 +2717,11 @@
   // ring edges from one trial to the next at the same phase, the fewest
   // that span 1.5 us (87 at 8.70 ns, 76 at 8.00 ns)
   function automatic int phase_edges();
-    for (int n = 1; n <= 1000; n++) begin
-      real cycles;
-      cycles = n * RING_PERIOD / clk_period;
-      if (cycles - $floor(cycles + 0.5) < 1.0e-6 && $floor(cycles + 0.5) - cycles < 1.0e-6)
-        return n * int'($ceil(1500.0 / (n * RING_PERIOD)));
-    end
-    return 0;
+    int n;
+    n = phase_period();
+    if (n == 0)
+      return 0;
+    return n * int'($ceil(1500.0 / (n * RING_PERIOD)));
   endfunction
 
   task automatic race_trial(realtime last_nibble, int offset, output bit kept, output realtime lead);
@@ -3013,11 +3146,12 @@
   // Each of these runs has a process of its own, started from the main
   // one. The simulator's build copies every task into the process that
   // calls it, and one process holding all runs compiles far more slowly.
-  localparam int CLEAR_RUN_STATUS = 1;
-  localparam int CLEAR_RUN_RACE   = 2;
-  localparam int CLEAR_RUN_CORE   = 3;
-  localparam int CLEAR_RUN_RING   = 4;
-  localparam int CLEAR_RUN_SWEEP  = 5;
+  localparam int CLEAR_RUN_STATUS  = 1;
+  localparam int CLEAR_RUN_RACE    = 2;
+  localparam int CLEAR_RUN_CORE    = 3;
+  localparam int CLEAR_RUN_RING    = 4;
+  localparam int CLEAR_RUN_SWEEP   = 5;
+  localparam int CLEAR_RUN_LATENCY = 6;
 
   int clear_run = 0;
   int clear_run_done = 0;
@@ -3052,6 +3186,12 @@
     clear_run_done = CLEAR_RUN_SWEEP;
   end
 
+  initial begin
+    wait (clear_run == CLEAR_RUN_LATENCY);
+    test_clear_latency();
+    clear_run_done = CLEAR_RUN_LATENCY;
+  end
+
   task automatic start_clear_run(int run);
     clear_run = run;
     wait (clear_run_done == run);
@@ -3122,7 +3262,7 @@
       "framing":     test_framing();
       "tail":        test_tail();
       "ring":        test_ring();
-      "status_clear", "clear_race", "clear_reset": ;
+      "status_clear", "clear_race", "clear_reset", "clear_latency": ;
       default:       fail($sformatf("unknown run %s", test_name));
     endcase
 
@@ -3134,16 +3274,17 @@
         start_clear_run(CLEAR_RUN_STATUS);
         start_clear_run(CLEAR_RUN_RACE);
       end
-      "status_clear": start_clear_run(CLEAR_RUN_STATUS);
-      "clear_race":   start_clear_run(CLEAR_RUN_RACE);
-      "reset_core":   start_clear_run(CLEAR_RUN_CORE);
-      "reset_ring":   start_clear_run(CLEAR_RUN_RING);
+      "status_clear":  start_clear_run(CLEAR_RUN_STATUS);
+      "clear_race":    start_clear_run(CLEAR_RUN_RACE);
+      "clear_latency": start_clear_run(CLEAR_RUN_LATENCY);
+      "reset_core":    start_clear_run(CLEAR_RUN_CORE);
+      "reset_ring":    start_clear_run(CLEAR_RUN_RING);
       "clear_reset": begin
         start_clear_run(CLEAR_RUN_CORE);
         start_clear_run(CLEAR_RUN_RING);
       end
-      "reset_sweep":  if (transfer != "status") start_clear_run(CLEAR_RUN_SWEEP);
-      default:        ;
+      "reset_sweep":   if (transfer != "status") start_clear_run(CLEAR_RUN_SWEEP);
+      default:         ;
     endcase
     finish_run();
   end
