--- a/rtl/dpt_handshake.sv
+++ b/rtl/dpt_handshake.sv
@@ -8,6 +8,7 @@
   // source side
   input  logic             src_clk,
   input  logic             src_rst_n,
+  input  logic             src_peer_up,
   input  logic             src_valid,
   output logic             src_ready,
   input  logic [WIDTH-1:0] src_data,
@@ -19,10 +20,12 @@
   output logic [WIDTH-1:0] dst_data
 );
 
+  logic             taken;
   logic             request;
   logic             request_synced;
   logic             acknowledge;
   logic             acknowledge_synced;
+  logic             armed;
   logic [WIDTH-1:0] held_data;
 
   // ==========================================================================
@@ -40,20 +43,29 @@
     .sync_out (acknowledge_synced)
   );
 
-  assign src_ready = !request && !acknowledge_synced;
+  assign src_ready = src_peer_up && !taken && !request && !acknowledge_synced;
 
+  // The request rises one edge after the held data is taken. A source reset
+  // that meets the taking edge can tear the held data, but it also clears
+  // taken, so that word is never requested. While the destination is in
+  // reset the request is withdrawn, and the source sends again afterwards.
   always_ff @(posedge src_clk or negedge src_rst_n) begin
     if (!src_rst_n) begin
+      taken   <= 1'b0;
       request <= 1'b0;
-    end else if (src_valid && src_ready) begin
-      request <= 1'b1;
-    end else if (request && acknowledge_synced) begin
+    end else if (!src_peer_up) begin
+      taken   <= 1'b0;
       request <= 1'b0;
+    end else begin
+      taken <= src_valid && src_ready;
+      if (taken) begin
+        request <= 1'b1;
+      end else if (acknowledge_synced) begin
+        request <= 1'b0;
+      end
     end
   end
 
-  // Held data has no reset and changes only while both sides are idle, so a
-  // reset on either side never tears a word.
   always_ff @(posedge src_clk) begin
     if (src_valid && src_ready) begin
       held_data <= src_data;
@@ -64,8 +76,11 @@
   // Destination
   // ==========================================================================
 
+  // The request synchronizer leaves reset at 1, and the destination is armed
+  // only once it has seen the request low. A request that was raised before
+  // a destination reset is therefore never loaded.
   dpt_sync #(
-    .RESET_VALUE (1'b0)
+    .RESET_VALUE (1'b1)
   ) u_request_sync (
     .clk      (dst_clk),
     .rst_n    (dst_rst_n),
@@ -75,14 +90,18 @@
 
   always_ff @(posedge dst_clk or negedge dst_rst_n) begin
     if (!dst_rst_n) begin
+      armed       <= 1'b0;
       acknowledge <= 1'b0;
     end else begin
-      acknowledge <= request_synced;
+      if (!request_synced) begin
+        armed <= 1'b1;
+      end
+      acknowledge <= request_synced && armed;
     end
   end
 
   // load on the rising edge of the synchronized request
-  assign dst_load = request_synced && !acknowledge;
+  assign dst_load = request_synced && armed && !acknowledge;
 
   always_ff @(posedge dst_clk) begin
     if (dst_load) begin
--- a/rtl/dpt_ring_node.sv
+++ b/rtl/dpt_ring_node.sv
@@ -5,7 +5,7 @@
 module dpt_ring_node (
   input  logic        ring_clk,
   input  logic        ring_rst_n,
-  input  logic        core_rst_n,
+  input  logic        core_up,
 
   // ring
   input  logic        ring_in_valid,
@@ -33,7 +33,6 @@
   logic [7:0]  penalty;
   logic [3:0]  cost_shift;
   logic        status_valid;
-  logic        file_reset_n;
   logic        file_pending;
   logic        clear_write;
   logic        clear_request;
@@ -54,17 +53,18 @@
     end
   end
 
-  // A reset of either domain leaves the file to be sent again, and the status
-  // copy reads 0 until the core sends its new state.
-  assign file_reset_n = ring_rst_n && core_rst_n;
-
   // STATUS bit 0 is write-one-to-clear. The clear travels to the core as a
   // flag with the next file, so a core or ring reset drops a clear that has
   // not been sent.
   assign clear_write = write_strobe && (register_address == 3'd3) && write_word[0];
 
-  always_ff @(posedge ring_clk or negedge file_reset_n) begin
-    if (!file_reset_n) begin
+  // While the core is in reset, as core_up shows it in this domain, the file
+  // is held pending to be sent again and the status copy reads 0 until the
+  // core sends its new state.
+  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
+    if (!ring_rst_n) begin
+      file_pending <= 1'b1;
+    end else if (!core_up) begin
       file_pending <= 1'b1;
     end else if (write_strobe && ((register_address <= 3'd1) || clear_write)) begin
       file_pending <= 1'b1;
@@ -73,8 +73,10 @@
     end
   end
 
-  always_ff @(posedge ring_clk or negedge file_reset_n) begin
-    if (!file_reset_n) begin
+  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
+    if (!ring_rst_n) begin
+      clear_request <= 1'b0;
+    end else if (!core_up) begin
       clear_request <= 1'b0;
     end else if (clear_write) begin
       clear_request <= 1'b1;
@@ -86,8 +88,10 @@
   assign file_valid = file_pending;
   assign file_data  = {clear_request, cost_shift, penalty};
 
-  always_ff @(posedge ring_clk or negedge file_reset_n) begin
-    if (!file_reset_n) begin
+  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
+    if (!ring_rst_n) begin
+      status_valid <= 1'b0;
+    end else if (!core_up) begin
       status_valid <= 1'b0;
     end else if (status_load) begin
       status_valid <= 1'b1;
--- a/rtl/kiewa_dpt.sv
+++ b/rtl/kiewa_dpt.sv
@@ -45,7 +45,8 @@
   logic core_rst_n;
   logic ring_domain_clk;
   logic ring_domain_rst_n;
-  logic core_rst_ring_n;
+  logic core_up_ring;
+  logic ring_up_core;
 
   dpt_reset_sync u_core_reset (
     .clk         (clk),
@@ -68,12 +69,26 @@
     .sync_rst_n  (ring_domain_rst_n)
   );
 
-  // The ring node sees the end of a core reset through its own copy.
-  dpt_reset_sync u_core_reset_ring (
-    .clk         (ring_domain_clk),
-    .async_rst_n (rst_n),
-    .scan_mode   (scan_mode),
-    .sync_rst_n  (core_rst_ring_n)
+  // Each domain sees the other's synchronized reset through a synchronizer,
+  // so that no reset of one domain reaches a register of the other between
+  // its clock edges. A side of a handshake starts a transfer only once the
+  // other side is out of reset.
+  dpt_sync #(
+    .RESET_VALUE (1'b0)
+  ) u_core_up_ring (
+    .clk      (ring_domain_clk),
+    .rst_n    (ring_domain_rst_n),
+    .async_in (core_rst_n),
+    .sync_out (core_up_ring)
+  );
+
+  dpt_sync #(
+    .RESET_VALUE (1'b0)
+  ) u_ring_up_core (
+    .clk      (clk),
+    .rst_n    (core_rst_n),
+    .async_in (ring_domain_rst_n),
+    .sync_out (ring_up_core)
   );
 
   // ==========================================================================
@@ -97,7 +112,7 @@
   dpt_ring_node u_ring_node (
     .ring_clk       (ring_domain_clk),
     .ring_rst_n     (ring_domain_rst_n),
-    .core_rst_n     (core_rst_ring_n),
+    .core_up        (core_up_ring),
     .ring_in_valid  (ring_in_valid),
     .ring_in_data   (ring_in_data),
     .ring_out_valid (ring_out_valid),
@@ -112,15 +127,16 @@
   dpt_handshake #(
     .WIDTH (13)
   ) u_config_crossing (
-    .src_clk   (ring_domain_clk),
-    .src_rst_n (ring_domain_rst_n),
-    .src_valid (file_valid && core_rst_ring_n),
-    .src_ready (file_ready),
-    .src_data  (file_data),
-    .dst_clk   (clk),
-    .dst_rst_n (core_rst_n),
-    .dst_load  (config_load),
-    .dst_data  (config_word)
+    .src_clk     (ring_domain_clk),
+    .src_rst_n   (ring_domain_rst_n),
+    .src_peer_up (core_up_ring),
+    .src_valid   (file_valid),
+    .src_ready   (file_ready),
+    .src_data    (file_data),
+    .dst_clk     (clk),
+    .dst_rst_n   (core_rst_n),
+    .dst_load    (config_load),
+    .dst_data    (config_word)
   );
 
   // The clear flag acts once, in the cycle after its file is loaded
@@ -138,15 +154,16 @@
   dpt_handshake #(
     .WIDTH (18)
   ) u_status_crossing (
-    .src_clk   (clk),
-    .src_rst_n (core_rst_n),
-    .src_valid (status_valid),
-    .src_ready (status_ready),
-    .src_data  (status_word),
-    .dst_clk   (ring_domain_clk),
-    .dst_rst_n (ring_domain_rst_n),
-    .dst_load  (status_load),
-    .dst_data  (status_data)
+    .src_clk     (clk),
+    .src_rst_n   (core_rst_n),
+    .src_peer_up (ring_up_core),
+    .src_valid   (status_valid),
+    .src_ready   (status_ready),
+    .src_data    (status_word),
+    .dst_clk     (ring_domain_clk),
+    .dst_rst_n   (ring_domain_rst_n),
+    .dst_load    (status_load),
+    .dst_data    (status_data)
   );
 
   // ==========================================================================
