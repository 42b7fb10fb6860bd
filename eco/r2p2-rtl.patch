Only in b: r2p2-rtl.patch
--- a/rtl/dpt_input_split.sv
+++ b/rtl/dpt_input_split.sv
@@ -11,6 +11,7 @@
   // configuration from the ring node
   input  logic         config_load,
   input  logic [11:0]  config_file,
+  input  logic         error_clear,
   output logic         configured,
 
   // RF input
@@ -125,6 +126,7 @@
   logic                 drop;
   logic [3:0]           taken;
   logic                 done;
+  logic                 error_found;
 
   assign line_ended = (beat_count == LINE_END);
   assign drop       = hunting ? !head_first : (line_ended && !head_first);
@@ -133,9 +135,8 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      hunting       <= 1'b1;
-      beat_count    <= '0;
-      framing_error <= 1'b0;
+      hunting    <= 1'b1;
+      beat_count <= '0;
     end else if (pop) begin
       hunting <= drop;
       if (head_first) begin
@@ -143,10 +144,20 @@
       end else if (!drop) begin
         beat_count <= beat_count + BEAT_BITS'(1);
       end
-      // a flag inside a line, or none after beat 543
-      if (!hunting && (head_first != line_ended)) begin
-        framing_error <= 1'b1;
-      end
+    end
+  end
+
+  // a flag inside a line, or none after beat 543
+  assign error_found = pop && !hunting && (head_first != line_ended);
+
+  // An error found in the cycle of a clear stays set, so no error is lost.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      framing_error <= 1'b0;
+    end else if (error_found) begin
+      framing_error <= 1'b1;
+    end else if (error_clear) begin
+      framing_error <= 1'b0;
     end
   end
 
--- a/rtl/dpt_ring_node.sv
+++ b/rtl/dpt_ring_node.sv
@@ -16,7 +16,7 @@
   // configuration file to the core
   output logic        file_valid,
   input  logic        file_ready,
-  output logic [11:0] file_data,
+  output logic [12:0] file_data,
 
   // status from the core
   input  logic        status_load,
@@ -35,6 +35,8 @@
   logic        status_valid;
   logic        file_reset_n;
   logic        file_pending;
+  logic        clear_write;
+  logic        clear_request;
   logic        write_strobe;
   logic [2:0]  register_address;
   logic [7:0]  write_word;
@@ -56,18 +58,33 @@
   // copy reads 0 until the core sends its new state.
   assign file_reset_n = ring_rst_n && core_rst_n;
 
+  // STATUS bit 0 is write-one-to-clear. The clear travels to the core as a
+  // flag with the next file, so a core or ring reset drops a clear that has
+  // not been sent.
+  assign clear_write = write_strobe && (register_address == 3'd3) && write_word[0];
+
   always_ff @(posedge ring_clk or negedge file_reset_n) begin
     if (!file_reset_n) begin
       file_pending <= 1'b1;
-    end else if (write_strobe && (register_address <= 3'd1)) begin
+    end else if (write_strobe && ((register_address <= 3'd1) || clear_write)) begin
       file_pending <= 1'b1;
     end else if (file_ready) begin
       file_pending <= 1'b0;
     end
   end
 
+  always_ff @(posedge ring_clk or negedge file_reset_n) begin
+    if (!file_reset_n) begin
+      clear_request <= 1'b0;
+    end else if (clear_write) begin
+      clear_request <= 1'b1;
+    end else if (file_ready) begin
+      clear_request <= 1'b0;
+    end
+  end
+
   assign file_valid = file_pending;
-  assign file_data  = {cost_shift, penalty};
+  assign file_data  = {clear_request, cost_shift, penalty};
 
   always_ff @(posedge ring_clk or negedge file_reset_n) begin
     if (!file_reset_n) begin
--- a/rtl/kiewa_dpt.sv
+++ b/rtl/kiewa_dpt.sv
@@ -82,9 +82,12 @@
 
   logic        file_valid;
   logic        file_ready;
-  logic [11:0] file_data;
+  logic [12:0] file_data;
   logic        config_load;
+  logic [12:0] config_word;
   logic [11:0] config_file;
+  logic        config_loaded;
+  logic        error_clear;
   logic        status_valid;
   logic        status_ready;
   logic [17:0] status_word;
@@ -107,7 +110,7 @@
   );
 
   dpt_handshake #(
-    .WIDTH (12)
+    .WIDTH (13)
   ) u_config_crossing (
     .src_clk   (ring_domain_clk),
     .src_rst_n (ring_domain_rst_n),
@@ -117,9 +120,21 @@
     .dst_clk   (clk),
     .dst_rst_n (core_rst_n),
     .dst_load  (config_load),
-    .dst_data  (config_file)
+    .dst_data  (config_word)
   );
 
+  // The clear flag acts once, in the cycle after its file is loaded
+  assign config_file = config_word[11:0];
+  assign error_clear = config_loaded && config_word[12];
+
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      config_loaded <= 1'b0;
+    end else begin
+      config_loaded <= config_load;
+    end
+  end
+
   dpt_handshake #(
     .WIDTH (18)
   ) u_status_crossing (
@@ -177,6 +192,7 @@
     .rst_n          (core_rst_n),
     .config_load    (config_load),
     .config_file    (config_file),
+    .error_clear    (error_clear),
     .configured     (configured),
     .rf_valid       (rf_valid),
     .rf_ready       (rf_ready),
