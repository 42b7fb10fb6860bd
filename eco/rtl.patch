--- a/rtl/dpt_backtrack.sv
+++ b/rtl/dpt_backtrack.sv
@@ -161,12 +161,12 @@
     end
   end
 
-  // neighbour costs, zero beyond the lag range
+  // neighbour costs, two lags inward at an edge lag
   always_comb begin
     item.lag       = lag_q;
     item.cost      = field[lag_q][COST_BITS-1:0];
-    item.cost_prev = '0;
-    item.cost_next = '0;
+    item.cost_prev = field[2][COST_BITS-1:0];
+    item.cost_next = field[LAGS - 3][COST_BITS-1:0];
     if (lag_q != '0) begin
       item.cost_prev = field[lag_q - 1'b1][COST_BITS-1:0];
     end
--- a/rtl/dpt_subsample_fit.sv
+++ b/rtl/dpt_subsample_fit.sv
@@ -69,8 +69,24 @@
   logic signed [8:0]   denominator;
   logic signed [7:0]   numerator;
   logic [6:0]          magnitude;
+  logic                inner_zero;
+  logic                inner_clamped;
+
+  logic                 first_lag;
+  logic                 last_lag;
+  logic                 edge_lag;
+  logic [COST_BITS-1:0] edge_near;
+  logic [COST_BITS-1:0] edge_far;
+  logic signed [7:0]    edge_denominator;
+  logic signed [8:0]    edge_numerator;
+  logic                 edge_zero;
+  logic                 edge_clamped;
+
   logic                offset_zero;
   logic                offset_clamped;
+  logic                offset_negative;
+  logic [6:0]          offset_remainder;
+  logic [6:0]          offset_divisor;
 
   logic                setup_valid;
   logic [LAG_BITS-1:0] setup_lag;
@@ -80,11 +96,33 @@
   logic [6:0]          setup_remainder;
   logic [6:0]          setup_divisor;
 
+  // inner lag, parabola through both neighbours
   assign denominator    = 9'(input_prev) - 9'({input_cost, 1'b0}) + 9'(input_next);
   assign numerator      = 8'(input_prev) - 8'(input_next);
   assign magnitude      = numerator[7] ? 7'(-numerator) : 7'(numerator);
-  assign offset_zero    = (input_lag == '0) || (input_lag == LAST_LAG) || (denominator <= 0);
-  assign offset_clamped = ({2'b00, magnitude} >= denominator);
+  assign inner_zero     = denominator <= 0;
+  assign inner_clamped  = ({2'b00, magnitude} >= denominator);
+
+  // edge lag, costs one and two lags inward
+  assign first_lag        = input_lag == '0;
+  assign last_lag         = input_lag == LAST_LAG;
+  assign edge_lag         = first_lag || last_lag;
+  assign edge_near        = first_lag ? input_next : input_prev;
+  assign edge_far         = first_lag ? input_prev : input_next;
+  assign edge_denominator = 8'(edge_far) - 8'(edge_near);
+  assign edge_numerator   = 9'(input_cost) - 9'({edge_near, 1'b0}) + 9'(edge_far);
+  assign edge_zero        = (edge_denominator <= 0) ? (input_cost <= edge_near) : (edge_numerator <= 0);
+
+  // Because num - den = e0 - e1, the clamp compares the edge cost with the
+  // near cost. That also clamps a cost that falls inward with no inner rise.
+  assign edge_clamped = input_cost >= edge_near;
+
+  // rule select
+  assign offset_zero      = edge_lag ? edge_zero : inner_zero;
+  assign offset_clamped   = edge_lag ? edge_clamped : inner_clamped;
+  assign offset_negative  = edge_lag ? last_lag : numerator[7];
+  assign offset_remainder = edge_lag ? edge_numerator[6:0] : magnitude;
+  assign offset_divisor   = edge_lag ? edge_denominator[6:0] : denominator[6:0];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -98,9 +136,9 @@
     setup_lag       <= input_lag;
     setup_zero      <= offset_zero;
     setup_clamped   <= offset_clamped;
-    setup_negative  <= numerator[7];
-    setup_remainder <= magnitude;
-    setup_divisor   <= denominator[6:0];
+    setup_negative  <= offset_negative;
+    setup_remainder <= offset_remainder;
+    setup_divisor   <= offset_divisor;
   end
 
   // ==========================================================================
