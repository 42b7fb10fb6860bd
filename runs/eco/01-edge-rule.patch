--- a/model/dpt_model.sv
+++ b/model/dpt_model.sv
@@ -38,12 +38,56 @@
     return (shifted > COST_MAX) ? COST_MAX : shifted;
   endfunction
 
+  // Edge rule candidates: 0 gives offset 0 (release 1.0), 1 a one-sided
+  // parabola, 2 equal-slope lines, 3 a V through the two lags nearest
+  // the edge with a zero floor
+  int fit_rule = 0;
+
+  function automatic int edge_offset(int at_edge, int inner, int outer);
+    int num;
+    int den;
+    case (fit_rule)
+      1: begin
+        den = at_edge - 2 * inner + outer;
+        num = 3 * at_edge - 4 * inner + outer;
+        if (den <= 0 || num <= 0)
+          return 0;
+        if (num >= den)
+          return OFFSET_MAX;
+        return (OFFSET_MAX * num) / den;
+      end
+      2: begin
+        den = outer - inner;
+        num = at_edge - 2 * inner + outer;
+        if (den <= 0 && at_edge > inner)
+          return OFFSET_MAX;
+        if (den <= 0 || num <= 0)
+          return 0;
+        if (num >= den)
+          return OFFSET_MAX;
+        return (OFFSET_MAX * num) / den;
+      end
+      3: begin
+        den = at_edge + inner;
+        num = at_edge;
+        if (den <= 0 || num <= 0)
+          return 0;
+        if (2 * num >= den)
+          return OFFSET_MAX;
+        return (2 * OFFSET_MAX * num) / den;
+      end
+      default: return 0;
+    endcase
+  endfunction
+
   function automatic int fit_offset(int c0, int c1, int c2, int lag, int lags);
     int den;
     int num;
     int magnitude;
     den = c0 - 2 * c1 + c2;
     num = c0 - c2;
+    if (fit_rule != 0 && lag == 0) return edge_offset(c1, c2, c0);
+    if (fit_rule != 0 && lag == lags - 1) return -edge_offset(c1, c0, c2);
     if (lag == 0 || lag == lags - 1 || den <= 0)
       return 0;
     if (num >= den)
@@ -199,8 +243,8 @@
         int t;
         t = track[s];
         cost_here[s] = cost[s][t];
-        cost_prev[s] = (t == 0) ? 0 : cost[s][t - 1];
-        cost_next[s] = (t == lags - 1) ? 0 : cost[s][t + 1];
+        cost_prev[s] = (t == 0) ? cost[s][2] : cost[s][t - 1];
+        cost_next[s] = (t == lags - 1) ? cost[s][lags - 3] : cost[s][t + 1];
       end
     endfunction
 
--- a/tb/kiewa_dpt_tb.sv
+++ b/tb/kiewa_dpt_tb.sv
@@ -1947,6 +1947,7 @@
     void'($value$plusargs("transfer=%s", transfer));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("max_errors=%d", max_errors));
+    void'($value$plusargs("fit_rule=%d", dpt_model::fit_rule));
     void'($value$plusargs("clocked_start=%d", clocked_start));
     data_state        = 32'h1234_5678 ^ (seed * 32'h9e37_79b9);
     input_state       = 32'h2545_f491 ^ (seed * 32'h85eb_ca6b);
