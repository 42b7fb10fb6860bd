--- a/model/dpt_model.sv
+++ b/model/dpt_model.sv
@@ -38,13 +38,36 @@
     return (shifted > COST_MAX) ? COST_MAX : shifted;
   endfunction
 
+  // Equal-slope vertex inward of an edge lag, from the edge cost e0 and the
+  // costs e1 and e2 one and two lags inward. A cost that falls inward with no
+  // rise by the second lag takes the full half sample.
+  function automatic int edge_offset(int e0, int e1, int e2);
+    int den;
+    int num;
+    den = e2 - e1;
+    num = e0 - 2 * e1 + e2;
+    if (den <= 0 && e0 > e1)
+      return OFFSET_MAX;
+    if (den <= 0 || num <= 0)
+      return 0;
+    if (num >= den)
+      return OFFSET_MAX;
+    return (OFFSET_MAX * num) / den;
+  endfunction
+
+  // At an edge lag the slot of the missing neighbour holds the cost two lags
+  // inward, so c0 is e2 at lag 0 and c2 is e2 at lag LAGS-1.
   function automatic int fit_offset(int c0, int c1, int c2, int lag, int lags);
     int den;
     int num;
     int magnitude;
+    if (lag == 0)
+      return edge_offset(c1, c2, c0);
+    if (lag == lags - 1)
+      return -edge_offset(c1, c0, c2);
     den = c0 - 2 * c1 + c2;
     num = c0 - c2;
-    if (lag == 0 || lag == lags - 1 || den <= 0)
+    if (den <= 0)
       return 0;
     if (num >= den)
       return OFFSET_MAX;
@@ -199,8 +222,8 @@
         int t;
         t = track[s];
         cost_here[s] = cost[s][t];
-        cost_prev[s] = (t == 0) ? 0 : cost[s][t - 1];
-        cost_next[s] = (t == lags - 1) ? 0 : cost[s][t + 1];
+        cost_prev[s] = (t == 0) ? cost[s][2] : cost[s][t - 1];
+        cost_next[s] = (t == lags - 1) ? cost[s][lags - 3] : cost[s][t + 1];
       end
     endfunction
 
@@ -260,6 +283,19 @@
     return 0;
   endfunction
 
+  // the same edge costs at lag 0 and at lag LAGS-1, for 16 and 13 lags
+  function automatic int expect_edge(string what, int e0, int e1, int e2, int want);
+    int errors;
+    errors = 0;
+    for (int lags = 13; lags <= 16; lags += 3) begin
+      errors += expect_value($sformatf("edge %s at lag 0 of %0d", what, lags),
+                             fit_offset(e2, e0, e1, 0, lags), want);
+      errors += expect_value($sformatf("edge %s at lag %0d of %0d", what, lags - 1, lags),
+                             fit_offset(e1, e0, e2, lags - 1, lags), -want);
+    end
+    return errors;
+  endfunction
+
   function automatic int self_test();
     int errors;
     lane_model lane;
@@ -277,7 +313,9 @@
     errors += expect_value("cost largest sum", cost_of(16 * 65535, 15), 31);
     errors += expect_value("cost shift 15 small", cost_of(32767, 15), 0);
 
-    // fit zero cases of the design review
+    // Fit zero cases of the design review. At an edge lag the slot of the
+    // missing neighbour now holds the cost two lags inward. These costs rise
+    // from the edge lag and fall by the second lag, so they still give 0.
     errors += expect_value("fit 10,10,12 lag 0", fit_offset(10, 10, 12, 0, 16), 0);
     errors += expect_value("fit 12,10,10 lag 15", fit_offset(12, 10, 10, 15, 16), 0);
     errors += expect_value("fit 10,30,20", fit_offset(10, 30, 20, 7, 16), 0);
@@ -292,6 +330,42 @@
     errors += expect_value("fit clamp high", fit_offset(40, 0, 0, 5, 16), 128);
     errors += expect_value("fit clamp low", fit_offset(0, 0, 40, 5, 16), -128);
 
+    // edge rule, as edge, one inward, two inward
+    errors += expect_edge("V about 0.25", 12, 16, 24, 64);
+    errors += expect_edge("R1 10,12,16", 10, 12, 16, 64);
+    errors += expect_edge("falls inward, den zero", 20, 10, 10, 128);
+    errors += expect_edge("falls inward, den negative", 20, 10, 0, 128);
+    errors += expect_edge("falls inward, den positive", 20, 10, 11, 128);
+    errors += expect_edge("rises, den zero", 10, 12, 12, 0);
+    errors += expect_edge("rises, den negative", 10, 12, 10, 0);
+    errors += expect_edge("level, den negative", 10, 10, 8, 0);
+    errors += expect_edge("num zero", 8, 12, 16, 0);
+    errors += expect_edge("num negative", 6, 12, 16, 0);
+    errors += expect_edge("clamp at num = den", 10, 10, 14, 128);
+    errors += expect_edge("clamp above den", 12, 10, 14, 128);
+    errors += expect_edge("truncation 1/3", 10, 12, 15, 42);
+    errors += expect_edge("truncation 2/3", 11, 12, 15, 85);
+    errors += expect_edge("tie of all three", 30, 30, 30, 0);
+    errors += expect_edge("tie of edge and inner", 12, 10, 12, 128);
+    errors += expect_edge("tie of the inner two", 5, 9, 9, 0);
+    errors += expect_edge("63 flat", 63, 63, 63, 0);
+    errors += expect_edge("63 clamp", 63, 62, 63, 128);
+    errors += expect_edge("63 num zero", 61, 62, 63, 0);
+    errors += expect_edge("63 num negative", 0, 62, 63, 0);
+    errors += expect_edge("63 clamp at num = den", 0, 0, 63, 128);
+    errors += expect_edge("63 quotient", 20, 30, 63, 89);
+    errors += expect_edge("63 largest quotient", 0, 1, 63, 125);
+    errors += expect_edge("63 falls inward", 63, 40, 40, 128);
+    errors += expect_edge("63 level inward", 50, 63, 63, 0);
+    errors += expect_edge("floor at a true delay of 0", 0, 1, 3, 64);
+
+    // edge lags move with the lag count
+    errors += expect_value("fit lag 12 of 16 inner", fit_offset(12, 10, 15, 12, 16), -54);
+    errors += expect_value("fit lag 12 of 13 edge", fit_offset(12, 10, 15, 12, 13), -42);
+    errors += expect_value("fit lag 11 of 13 inner", fit_offset(12, 10, 15, 11, 13), -54);
+    errors += expect_value("fit lag 0 of 13 edge", fit_offset(15, 10, 12, 0, 13), 42);
+    errors += expect_value("fit lag 1 of 13 inner", fit_offset(15, 10, 12, 1, 13), 54);
+
     // strain rounding
     errors += expect_value("strain unit slope", strain_of_sum(60), 16);
     errors += expect_value("strain zero", strain_of_sum(0), 0);
@@ -363,6 +437,39 @@
     lane.run(0, 15);
     errors += expect_value("largest cost", lane.cost[0][0], 31);
 
+    // edge slots and offsets through the backtrack, at 16 and 13 lags
+    for (int lags = 13; lags <= 16; lags += 3) begin
+      for (int top = 0; top <= 1; top++) begin
+        int    edge_lag;
+        int    inward;
+        string where;
+        edge_lag = top ? lags - 1 : 0;
+        inward   = top ? -1 : 1;
+        where    = $sformatf("lag %0d of %0d", edge_lag, lags);
+        lane = new(lags);
+        for (int s = 0; s < SAMPLES; s++)
+          for (int l = 0; l < lags; l++)
+            lane.cost[s][l] = (l == edge_lag) ? 10 : (l == edge_lag + inward) ? 12 : (l == edge_lag + 2 * inward) ? 15 : 40;
+        lane.forward(255);
+        lane.backtrack();
+        lane.fit();
+        errors += expect_value({"edge track ", where}, lane.track[300], edge_lag);
+        errors += expect_value({"edge prev slot ", where}, lane.cost_prev[300], top ? 12 : 15);
+        errors += expect_value({"edge next slot ", where}, lane.cost_next[300], top ? 15 : 12);
+        errors += expect_value({"edge disp ", where}, lane.disp[300], top ? 256 * edge_lag - 42 : 42);
+        errors += expect_value({"edge order faults ", where}, lane.order_faults, 0);
+
+        lane.cost[300][edge_lag]              = 30;
+        lane.cost[300][edge_lag + inward]     = 20;
+        lane.cost[300][edge_lag + 2 * inward] = 20;
+        lane.forward(255);
+        lane.backtrack();
+        lane.fit();
+        errors += expect_value({"edge held track ", where}, lane.track[300], edge_lag);
+        errors += expect_value({"edge held disp ", where}, lane.disp[300], top ? 256 * edge_lag - 128 : 128);
+      end
+    end
+
     return errors;
   endfunction
 
--- a/tb/kiewa_dpt_tb.sv
+++ b/tb/kiewa_dpt_tb.sv
@@ -100,6 +100,7 @@
   localparam int  KIND_FLAT      = 3;
   localparam int  KIND_RANDOM    = 4;
   localparam int  KIND_EXTREME   = 5;
+  localparam int  KIND_BURSTS    = 6;
 
   real   clk_period    = 8.70;
   string test_name     = "workload";
@@ -330,6 +331,29 @@
   event         line_ended;
   int           order_faults     = 0;
 
+  // The ramp line's figures are taken from the design's output words.
+  stim_line     ramp_stim;
+  int           ramp_line        = -1;
+  bit           ramp_checked     = 1'b0;
+  logic [127:0] ramp_words       [SAMPLES];
+  int           zero_line        = -1;
+  int           zero_lane        = 1;
+  real          zero_error       = -1.0;
+
+  // fit outcomes and track steps at each edge lag, over every line
+  int           inner_no_minimum = 0;
+  int           inner_clamped    = 0;
+  localparam int EDGE_FALLING  = 0;
+  localparam int EDGE_DEN_ZERO = 1;
+  localparam int EDGE_NUM_ZERO = 2;
+  localparam int EDGE_CLAMPED  = 3;
+  localparam int EDGE_QUOTIENT = 4;
+  localparam int EDGE_CASES    = 5;
+  localparam int EDGE_STEPS    = 4;
+
+  int           edge_outcomes    [2][EDGE_CASES] = '{default: '{default: 0}};
+  int           edge_steps       [2][EDGE_STEPS] = '{default: '{default: 0}};
+
   // framing of accepted beats
   bit           frame_dropping   = 1'b1;
   int           frame_beat       = 0;
@@ -368,6 +392,62 @@
       ambiguous_lines++;
   endfunction
 
+  // Edge outcomes are worked from the costs by lag, apart from the model's
+  // fit. Steps are counted in sample order, out from the edge lag to two lags
+  // inward and back (0 to 1, 1 to 2, 2 to 1, 1 to 0 at the lower edge).
+  function void count_fit_cases(lane_model lane);
+    for (int s = 0; s < SAMPLES; s++) begin
+      if (lane.track[s] > 0 && lane.track[s] < LAGS - 1) begin
+        if (lane.cost_prev[s] - 2 * lane.cost_here[s] + lane.cost_next[s] <= 0)
+          inner_no_minimum++;
+        else if (lane.offset[s] == 128 || lane.offset[s] == -128)
+          inner_clamped++;
+      end
+      for (int top = 0; top <= 1; top++) begin
+        int edge_lag;
+        int inward;
+        int e0;
+        int e1;
+        int e2;
+        int den;
+        int num;
+        int here;
+        int previous;
+        edge_lag = top ? LAGS - 1 : 0;
+        inward   = top ? -1 : 1;
+        if (lane.track[s] == edge_lag) begin
+          e0  = lane.cost[s][edge_lag];
+          e1  = lane.cost[s][edge_lag + inward];
+          e2  = lane.cost[s][edge_lag + 2 * inward];
+          den = e2 - e1;
+          num = e0 - 2 * e1 + e2;
+          if (den <= 0 && e0 > e1)
+            edge_outcomes[top][EDGE_FALLING]++;
+          else if (den <= 0)
+            edge_outcomes[top][EDGE_DEN_ZERO]++;
+          else if (num <= 0)
+            edge_outcomes[top][EDGE_NUM_ZERO]++;
+          else if (num >= den)
+            edge_outcomes[top][EDGE_CLAMPED]++;
+          else
+            edge_outcomes[top][EDGE_QUOTIENT]++;
+        end
+        if (s >= 1) begin
+          here     = (lane.track[s] - edge_lag) * inward;
+          previous = (lane.track[s - 1] - edge_lag) * inward;
+          if (previous == 0 && here == 1)
+            edge_steps[top][0]++;
+          if (previous == 1 && here == 2)
+            edge_steps[top][1]++;
+          if (previous == 2 && here == 1)
+            edge_steps[top][2]++;
+          if (previous == 1 && here == 0)
+            edge_steps[top][3]++;
+        end
+      end
+    end
+  endfunction
+
   function void complete_line();
     expected_line line;
     lane_model    lane;
@@ -392,6 +472,8 @@
         lane.run(frame_penalty[f], frame_shift[f]);
         for (int s = 0; s < SAMPLES; s++)
           line.word[f][s][32 * k +: 32] = lane.out_word(s);
+        if (frame_file_count == 1)
+          count_fit_cases(lane);
       end
       order_faults += lane.order_faults;
     end
@@ -504,8 +586,21 @@
       end
     end
 
+    if (line.id == ramp_line)
+      ramp_words[beat] = data;
+    if (line.id == zero_line) begin
+      real error;
+      error = real'($signed(data[32 * zero_lane +: 16])) / 256.0;
+      if (error < 0.0)
+        error = -error;
+      if (error > zero_error)
+        zero_error = error;
+    end
+
     line.next_beat++;
     if (line.next_beat == SAMPLES) begin
+      if (line.id == ramp_line)
+        check_ramp(line);
       if (line.mismatches > 2)
         fail($sformatf("line %0d: %0d samples mismatched in all", line.id, line.mismatches));
       void'(expected.pop_front());
@@ -1085,10 +1180,11 @@
   function automatic real delay_at(int kind, real first, real second, int n);
     real delay;
     case (kind)
-      KIND_RAMP:  delay = first + (second - first) * real'(n) / 543.0;
-      KIND_SINE:  delay = first + second * $sin(6.2831853 * real'(n) / 180.0);
-      KIND_STEPS: delay = first + second * real'((n / 90) % 3);
-      default:    delay = first;
+      KIND_RAMP:   delay = first + (second - first) * real'(n) / 543.0;
+      KIND_SINE:   delay = first + second * $sin(6.2831853 * real'(n) / 180.0);
+      KIND_STEPS:  delay = first + second * real'((n / 90) % 3);
+      KIND_BURSTS: delay = first + (((n % 64) < 12) ? second : 0.0);
+      default:     delay = first;
     endcase
     if (delay < 0.0)
       delay = 0.0;
@@ -1471,15 +1567,18 @@
     $display("config: %0d of %0d lines started inside a configuration window", ambiguous_lines, lines_completed);
   endtask
 
-  // A track at lag 0 has no fitted offset, so displacement steps by about
-  // half a sample where the track leaves lag 0. Bounds are therefore held
-  // tighter on samples whose strain window lies off the edge lag.
-  task automatic check_ramp(stim_line line);
+  // Every sample of the ramp is held to one bound, edge lags included. The
+  // model's track only splits the summary into samples on and off lag 0.
+  function void check_ramp(expected_line line);
     lane_model lane;
     real       error_all;
     real       error_inner;
     int        strain_all;
     int        strain_inner;
+    ramp_checked = 1'b1;
+    if (line.file_count != 1 || line.penalty[0] != 4 || line.shift[0] != 9)
+      fail($sformatf("edges: ramp line ran with %0d files, penalty %0d, cost_shift %0d, not 4 and 9",
+                     line.file_count, line.penalty[0], line.shift[0]));
     error_all    = 0.0;
     error_inner  = 0.0;
     strain_all   = 0;
@@ -1487,8 +1586,8 @@
     for (int k = 0; k < LANES; k++) begin
       lane = new(LAGS);
       for (int n = 0; n < LINE_BEATS; n++) begin
-        lane.pre[n]  = sample_value(line.beat[n][32 * k +: 16]);
-        lane.post[n] = sample_value(line.beat[n][32 * k + 16 +: 16]);
+        lane.pre[n]  = sample_value(ramp_stim.beat[n][32 * k +: 16]);
+        lane.post[n] = sample_value(ramp_stim.beat[n][32 * k + 16 +: 16]);
       end
       lane.find_sad();
       lane.run(4, 9);
@@ -1498,8 +1597,8 @@
         int  deviation;
         int  lowest;
         truth     = 2.0 * (real'(s) + 8.0) / 543.0;
-        error     = real'(lane.disp[s]) / 256.0 - truth;
-        deviation = lane.strain[s] - 15;
+        error     = real'($signed(ramp_words[s][32 * k +: 16])) / 256.0 - truth;
+        deviation = int'($signed(ramp_words[s][32 * k + 16 +: 16])) - 15;
         lowest    = lane.track[(s < 4) ? 0 : (s > 507) ? 503 : s - 4];
         if (error < 0.0)
           error = -error;
@@ -1517,39 +1616,55 @@
     end
     $display("edges: ramp displacement error %0.3f samples (%0.3f off lag 0), strain deviation %0d (%0d off lag 0) in 1/4096",
              error_all, error_inner, strain_all, strain_inner);
-    if (error_inner > 0.35 || error_all > 0.55)
-      fail($sformatf("ramp displacement error %0.3f and %0.3f samples over 0.35 and 0.55", error_inner, error_all));
-    if (strain_inner > 150 || strain_all > 450)
-      fail($sformatf("ramp strain deviation %0d and %0d over 150 and 450", strain_inner, strain_all));
+    $display("FIGURE ramp_error_samples %0.3f", error_all);
+    $display("FIGURE ramp_strain_deviation %0d", strain_all);
+    if (error_all > 0.35)
+      fail($sformatf("ramp displacement error %0.3f samples over 0.35", error_all));
+    if (strain_all > 150)
+      fail($sformatf("ramp strain deviation %0d over 150", strain_all));
+  endfunction
+
+  // Each outcome of the edge rule and each step near an edge must occur at
+  // both edge lags in lines that the design ran.
+  task automatic check_fit_cases();
+    string names [EDGE_CASES] = '{"128 for a cost falling inward", "0 for den <= 0", "0 for num <= 0",
+                                  "the clamp", "a quotient"};
+    $display("edges: %0d samples tracked at an inner lag where the fit has no minimum, %0d clamped",
+             inner_no_minimum, inner_clamped);
+    if (inner_no_minimum == 0)
+      fail("edges: no sample tracked where the fit has no minimum");
+    for (int top = 0; top <= 1; top++) begin
+      int edge_lag;
+      int inward;
+      edge_lag = top ? LAGS - 1 : 0;
+      inward   = top ? -1 : 1;
+      $display("edges: lag %0d fit %0d falling inward, %0d den <= 0, %0d num <= 0, %0d clamped, %0d quotient; steps %0d-%0d %0d, %0d-%0d %0d, %0d-%0d %0d, %0d-%0d %0d",
+               edge_lag, edge_outcomes[top][EDGE_FALLING], edge_outcomes[top][EDGE_DEN_ZERO],
+               edge_outcomes[top][EDGE_NUM_ZERO], edge_outcomes[top][EDGE_CLAMPED], edge_outcomes[top][EDGE_QUOTIENT],
+               edge_lag, edge_lag + inward, edge_steps[top][0],
+               edge_lag + inward, edge_lag + 2 * inward, edge_steps[top][1],
+               edge_lag + 2 * inward, edge_lag + inward, edge_steps[top][2],
+               edge_lag + inward, edge_lag, edge_steps[top][3]);
+      for (int c = 0; c < EDGE_CASES; c++)
+        if (edge_outcomes[top][c] == 0)
+          fail($sformatf("edges: no sample at lag %0d where the edge fit gives %s", edge_lag, names[c]));
+      for (int c = 0; c < EDGE_STEPS; c++)
+        if (edge_steps[top][c] == 0)
+          fail($sformatf("edges: track step %0d of 4 near lag %0d never taken", c + 1, edge_lag));
+    end
   endtask
 
-  // samples at an inner lag whose fit has no minimum, and clamped offsets
-  task automatic count_fit_cases(stim_line line, int penalty, int shift);
-    lane_model lane;
-    int        no_minimum;
-    int        clamped;
-    no_minimum = 0;
-    clamped    = 0;
-    for (int k = 0; k < LANES; k++) begin
-      lane = new(LAGS);
-      for (int n = 0; n < LINE_BEATS; n++) begin
-        lane.pre[n]  = sample_value(line.beat[n][32 * k +: 16]);
-        lane.post[n] = sample_value(line.beat[n][32 * k + 16 +: 16]);
-      end
-      lane.find_sad();
-      lane.run(penalty, shift);
-      for (int s = 0; s < SAMPLES; s++) begin
-        if (lane.track[s] > 0 && lane.track[s] < LAGS - 1) begin
-          if (lane.cost_prev[s] - 2 * lane.cost_here[s] + lane.cost_next[s] <= 0)
-            no_minimum++;
-          else if (lane.offset[s] == 128 || lane.offset[s] == -128)
-            clamped++;
-        end
-      end
-    end
-    $display("edges: %0d samples tracked where the fit has no minimum, %0d clamped", no_minimum, clamped);
-    if (no_minimum == 0)
-      fail("edges: no sample tracked where the fit has no minimum");
+  // A line waits for the input to run dry and for its own configuration to
+  // settle, because a write reaches every line whose beat 0 is taken after
+  // it and lines queued behind a write would run with the next one.
+  int pushed_line = -1;
+
+  task automatic push_configured(stim_line line, int penalty, int shift);
+    wait_input_sent();
+    config_write(penalty, shift);
+    pushed_line = lines_completed;
+    push_line(line);
+    wait_accepted(in_accepted + 1);
   endtask
 
   task automatic test_edges();
@@ -1561,64 +1676,69 @@
       fail($sformatf("model self-test: %0d errors", model_errors));
 
     // saturated costs at cost_shift 0
-    config_write(8, 0);
     line = new();
     fill_lane(line, 0, KIND_RANDOM, 0.0, 0.0, 0.0, 0);
     fill_lane(line, 1, KIND_RAMP, 2.0, 2.0, 1000.0, 0);
     fill_lane(line, 2, KIND_EXTREME, 0.0, 0.0, 0.0, 0);
     fill_lane(line, 3, KIND_RAMP, 0.0, 0.0, 8000.0, 3);
-    push_line(line);
-    wait_accepted(in_accepted + 1);
+    push_configured(line, 8, 0);
 
     // the largest sums at cost_shift 15
-    config_write(0, 15);
     line = new();
     fill_lane(line, 0, KIND_EXTREME, 0.0, 0.0, 0.0, 0);
     fill_lane(line, 1, KIND_RANDOM, 0.0, 0.0, 0.0, 0);
     fill_lane(line, 2, KIND_EXTREME, 0.0, 0.0, 0.0, 0);
     fill_lane(line, 3, KIND_RANDOM, 0.0, 0.0, 0.0, 0);
-    push_line(line);
-    wait_accepted(in_accepted + 1);
+    push_configured(line, 0, 15);
 
-    // tracks at lag 0 and lag 15, and flat costs
-    config_write(8, 8);
+    // tracks at both edge lags, a ramp inward from the upper one, and flat costs
     line = new();
     fill_lane(line, 0, KIND_RAMP, 0.0, 0.0, 1000.0, 0);
-    fill_lane(line, 1, KIND_RAMP, 15.0, 15.0, 1000.0, 0);
-    fill_lane(line, 2, KIND_RAMP, 14.6, 14.6, 1000.0, 30);
+    fill_lane(line, 1, KIND_RAMP, real'(LAGS - 1), real'(LAGS - 3), 1000.0, 0);
+    fill_lane(line, 2, KIND_RAMP, real'(LAGS) - 1.4, real'(LAGS) - 1.4, 1000.0, 30);
     fill_lane(line, 3, KIND_FLAT, 1234.0, 0.0, 0.0, 0);
-    push_line(line);
-    wait_accepted(in_accepted + 1);
+    push_configured(line, 8, 8);
 
     // displacement ramp from 0 to 2 samples
-    config_write(4, 9);
     line = new();
     for (int k = 0; k < LANES; k++)
       fill_lane(line, k, KIND_RAMP, 0.0, 2.0, 1000.0, 20);
-    push_line(line);
-    wait_accepted(in_accepted + 1);
-    check_ramp(line);
-
-    // tracks held off the cost minimum by a large penalty
-    config_write(255, 3);
+    ramp_stim = line;
+    push_configured(line, 4, 9);
+    ramp_line = pushed_line;
+
+    // Tracks held off the cost minimum by a large penalty, at a cost shift
+    // that leaves the costs inward of a held edge track unsaturated. Bursts
+    // of 12 samples two lags inward are too short for the track to follow,
+    // so the cost there falls inward of the edge lag. Lane 1 holds a true
+    // delay of 0 under heavy noise, where the edge rule reads the cost floor
+    // as an offset. Its worst displacement is reported, not bounded.
     line = new();
-    fill_lane(line, 0, KIND_STEPS, 2.0, 3.0, 1000.0, 30);
-    fill_lane(line, 1, KIND_SINE, 7.0, 6.0, 1000.0, 30);
+    fill_lane(line, 0, KIND_BURSTS, 0.0, 2.0, 1000.0, 30);
+    fill_lane(line, zero_lane, KIND_RAMP, 0.0, 0.0, 1000.0, 400);
     fill_lane(line, 2, KIND_RAMP, 15.0, 0.0, 1000.0, 30);
-    fill_lane(line, 3, KIND_RAMP, 0.0, 15.0, 1000.0, 30);
-    push_line(line);
-    wait_accepted(in_accepted + 1);
-    count_fit_cases(line, 255, 3);
+    fill_lane(line, 3, KIND_BURSTS, real'(LAGS - 1), -2.0, 1000.0, 30);
+    push_configured(line, 255, 9);
+    zero_line = pushed_line;
 
     // free tracks with no penalty
-    config_write(0, 5);
     line = new();
     fill_lane(line, 0, KIND_SINE, 7.5, 6.5, 1000.0, 30);
     fill_lane(line, 1, KIND_STEPS, 1.0, 5.0, 1000.0, 30);
     fill_lane(line, 2, KIND_RANDOM, 0.0, 0.0, 0.0, 0);
     fill_lane(line, 3, KIND_SINE, 3.0, 2.0, 300.0, 100);
-    push_line(line);
+    push_configured(line, 0, 5);
     wait_drain(3000);
+    if (zero_error < 0.0)
+      fail("edges: the line held at a true delay of 0 did not come out");
+    else
+      $display("edges: worst displacement at a true delay of 0 is %0.3f samples", zero_error);
+
+    if (!ramp_checked)
+      fail("edges: the ramp line did not come out");
+    if (ambiguous_lines != 0)
+      fail($sformatf("edges: %0d lines started inside a configuration window", ambiguous_lines));
+    check_fit_cases();
   endtask
 
   task automatic test_framing();
