Functional ECO 2, RTL change: four faults mended on top of ECO 1.

The pool's unused places are max(0, P - M), so kept first cells beyond a
lowered pool size no longer add to the free shared cells or the exhaustion
room. The completion word of the ring crossing and its toggle change only
when the core answers or completes a request, and are cleared only while the
ring side is in reset. The free list flags each bank's corrected or
double-bit word and each lane's refused release in a cycle, and the
configuration block adds their number. A packet whose first cell is not
stored starts its peak at its first stored cell.

The build applies this patch to a copy of ECO 1's patched RTL under
build/eco2/rtl; rtl/ stays as released.

diff -ru a/rtl/qm_config.sv b/rtl/qm_config.sv
--- a/rtl/qm_config.sv
+++ b/rtl/qm_config.sv
@@ -48,11 +48,11 @@
   input  logic        link_err_double,
   input  logic [1:0]  link_err_bank,
   input  logic [10:0] link_err_row,
-  input  logic        free_err_single,
-  input  logic        free_err_double,
+  input  logic [3:0]  free_err_single,
+  input  logic [3:0]  free_err_double,
   input  logic [1:0]  free_err_bank,
   input  logic [7:0]  free_err_row,
-  input  logic        rel_error,
+  input  logic [1:0]  rel_error,
   input  logic        unreported_drop,
   input  logic        ptr_starved
 );
@@ -254,7 +254,35 @@
     end
   end
 
-  // error counters, saturating
+  // error counters, saturating; the free list flags up to four words and two releases a cycle
+  function automatic logic [2:0] events(input logic [3:0] flags);
+    return 3'(flags[0]) + 3'(flags[1]) + 3'(flags[2]) + 3'(flags[3]);
+  endfunction
+
+  function automatic logic [31:0] add_saturating(input logic [31:0] count, input logic [2:0] added);
+    logic [32:0] sum;
+    sum = {1'b0, count} + 33'(added);
+    return sum[32] ? '1 : sum[31:0];
+  endfunction
+
+  // Count the flags a cycle after they arrive, next to the counters, so that the wire from the
+  // free list and the sum do not share one cycle
+  logic [2:0] free_single_events;
+  logic [2:0] free_double_events;
+  logic [1:0] release_events;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      free_single_events <= '0;
+      free_double_events <= '0;
+      release_events <= '0;
+    end else begin
+      free_single_events <= events(free_err_single);
+      free_double_events <= events(free_err_double);
+      release_events <= 2'(rel_error[0]) + 2'(rel_error[1]);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       link_corrected <= '0;
@@ -270,14 +298,14 @@
       if (link_err_double && link_double != '1) begin
         link_double <= link_double + 32'd1;
       end
-      if (free_err_single && free_corrected != '1) begin
-        free_corrected <= free_corrected + 32'd1;
+      if (free_single_events != '0) begin
+        free_corrected <= add_saturating(free_corrected, free_single_events);
       end
-      if (free_err_double && free_double != '1) begin
-        free_double <= free_double + 32'd1;
+      if (free_double_events != '0) begin
+        free_double <= add_saturating(free_double, free_double_events);
       end
-      if (rel_error && release_errors != '1) begin
-        release_errors <= release_errors + 32'd1;
+      if (release_events != '0) begin
+        release_errors <= add_saturating(release_errors, 3'(release_events));
       end
       if (unreported_drop && unreported_drops != '1) begin
         unreported_drops <= unreported_drops + 32'd1;
@@ -300,7 +328,7 @@
       last_double <= '0;
     end else if (link_err_double) begin
       last_double <= {1'b1, 1'b0, 17'd0, link_err_bank, link_err_row};
-    end else if (free_err_double) begin
+    end else if (free_err_double != '0) begin
       last_double <= {1'b1, 1'b1, 17'd0, free_err_bank, 3'd0, free_err_row};
     end
   end
diff -ru a/rtl/qm_enqueue.sv b/rtl/qm_enqueue.sv
--- a/rtl/qm_enqueue.sv
+++ b/rtl/qm_enqueue.sv
@@ -63,8 +63,8 @@
   output logic        ptr_starved
 );
 
-  // Four cells of the previous packet can still be in the pipeline, and four dequeues can be
-  // missing from the lagging unfilled-reserve sum, so admission keeps eight shared cells in hand.
+  // Up to four allocations can be missing from the lagging free count and three dequeues below a
+  // reserve from the lagging unfilled-reserve sum, so admission keeps eight shared cells in hand.
   localparam logic signed [15:0] SHARED_MARGIN = 16'sd8;
 
   // descriptor register at the port
@@ -129,6 +129,11 @@
   logic [13:0]        shared_free;
   logic [13:0]        exhaust_room;
   logic [7:0]         pool_count;
+  logic signed [9:0]  pool_unused;
+
+  // The pool's unused places, max(0, P - M), as a negative offset: kept first cells beyond the
+  // pool size hold real pointers and are counted in the free count already.
+  assign pool_unused = (pool_count > cfg_pool_size) ? 10'sd0 : 10'(pool_count) - 10'(cfg_pool_size);
 
   assign shared_difference = 22'(free_count) + 22'(pool_offset) - 22'(unfilled_reserves);
   assign room_difference = 22'(free_count) + 22'(pool_offset_short) - 22'(unfilled_reserves);
@@ -140,8 +145,8 @@
       shared_free <= '0;
       exhaust_room <= '0;
     end else begin
-      pool_offset <= 10'(pool_count) - 10'(cfg_pool_size);
-      pool_offset_short <= 10'(pool_count) - 10'(cfg_pool_size) - 10'(SHARED_MARGIN);
+      pool_offset <= pool_unused;
+      pool_offset_short <= pool_unused - 10'(SHARED_MARGIN);
       shared_free <= (shared_difference < 0) ? 14'd0 : shared_difference[13:0];
       exhaust_room <= (room_difference < 0) ? 14'd0 : room_difference[13:0];
     end
@@ -442,10 +447,24 @@
   end
 
   // track the packet's peak depth
+  // The first stored cell of a packet starts its peak. A first cell that is taken but not stored
+  // sets a mark, so that the packet's next stored cell starts the peak instead. The e4_ fields
+  // also load in idle cycles, so only a taken cell (e4_valid) sets the mark.
   logic [13:0] packet_peak;
   logic [13:0] peak_now;
+  logic        peak_restart;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      peak_restart <= 1'b0;
+    end else if (e4_appended) begin
+      peak_restart <= 1'b0;
+    end else if (e4_valid && e4_first) begin
+      peak_restart <= 1'b1;
+    end
+  end
 
-  assign peak_now = (e4_first || app_new_length > packet_peak) ? app_new_length : packet_peak;
+  assign peak_now = (e4_first || peak_restart || app_new_length > packet_peak) ? app_new_length : packet_peak;
 
   always_ff @(posedge clk) begin
     if (e4_appended) begin
diff -ru a/rtl/qm_free_list.sv b/rtl/qm_free_list.sv
--- a/rtl/qm_free_list.sv
+++ b/rtl/qm_free_list.sv
@@ -21,11 +21,11 @@
 
   output logic [13:0] free_count,
   output logic        free_init_done,
-  output logic        free_err_single,
-  output logic        free_err_double,
+  output logic [3:0]  free_err_single,
+  output logic [3:0]  free_err_double,
   output logic [1:0]  free_err_bank,
   output logic [7:0]  free_err_row,
-  output logic        rel_error,
+  output logic [1:0]  rel_error,
 
   input  logic [15:0] free_inject,
   output logic        free_inject_done
@@ -174,7 +174,7 @@
   logic [3:0][10:0]  bank_row;
   logic [3:0][1:0]   bank_accepted;
   logic [3:0][3:0]   bank_lost;
-  logic [3:0]        bank_release_error;
+  logic [3:0][1:0]   bank_release_error;
   logic [3:0]        bank_single;
   logic [3:0]        bank_double;
   logic [3:0][7:0]   bank_error_row;
@@ -351,7 +351,7 @@
     assign egress_accept = egress_here && held < BANK_POINTERS;
     assign mirror_accept = mirror_here && (held + 12'(egress_accept)) < BANK_POINTERS;
     assign bank_accepted[b] = 2'(egress_accept) + 2'(mirror_accept);
-    assign bank_release_error[b] = (egress_here && !egress_accept) || (mirror_here && !mirror_accept);
+    assign bank_release_error[b] = {mirror_here && !mirror_accept, egress_here && !egress_accept};
 
     // merge the accepted releases into the push word, without and with a pop from it
     // Both merges are formed ahead because the pop is known late.
@@ -587,18 +587,20 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       free_init_done <= 1'b0;
-      free_err_single <= 1'b0;
-      free_err_double <= 1'b0;
+      free_err_single <= '0;
+      free_err_double <= '0;
       free_err_bank <= '0;
       free_err_row <= '0;
-      rel_error <= 1'b0;
+      rel_error <= '0;
     end else begin
       if (!init_active && &bank_loaded) begin
         free_init_done <= 1'b1;
       end
-      free_err_single <= |bank_single;
-      free_err_double <= |bank_double;
-      rel_error <= |bank_release_error;
+      // report each bank's word and each lane's release, so that every event counts
+      free_err_single <= bank_single;
+      free_err_double <= bank_double;
+      rel_error <= {|{bank_release_error[3][1], bank_release_error[2][1], bank_release_error[1][1], bank_release_error[0][1]},
+                    |{bank_release_error[3][0], bank_release_error[2][0], bank_release_error[1][0], bank_release_error[0][0]}};
       for (int b = BANKS - 1; b >= 0; b--) begin
         if (bank_double[b]) begin
           free_err_bank <= 2'(b);
diff -ru a/rtl/qm_ring_cdc.sv b/rtl/qm_ring_cdc.sv
--- a/rtl/qm_ring_cdc.sv
+++ b/rtl/qm_ring_cdc.sv
@@ -90,8 +90,8 @@
     .q   (ring_alive_sync)
   );
 
-  // Tags run from 1 to 7. The core side resets its tag to 0, so an
-  // acknowledge toggled by a core reset never matches a request.
+  // Tags run from 1 to 7. The completion tag is cleared to 0 while the ring
+  // side is in reset, so a cleared completion never matches a request.
   assign next_tag = (request_tag == 3'd7) ? 3'd1 : request_tag + 3'd1;
 
   assign ack_event = ack_sync != ack_seen;
@@ -186,8 +186,6 @@
       core_req_valid <= 1'b0;
       core_pending <= 1'b0;
       core_tag <= 3'd0;
-      ack_toggle <= 1'b0;
-      ack_tag <= 3'd0;
     end else begin
       core_req_valid <= 1'b0;
 
@@ -198,13 +196,27 @@
         if (core_ready) begin
           core_req_valid <= 1'b1;
           core_pending <= 1'b1;
-        end else begin
-          ack_toggle <= !ack_toggle;
-          ack_tag <= request_tag;
-          ack_status <= STATUS_NOT_READY;
         end
       end else if (core_pending && core_rsp_valid) begin
         core_pending <= 1'b0;
+      end
+    end
+  end
+
+  // The completion word and its toggle change only when the core answers a request or completes
+  // one. A core reset leaves them as they are, since the ring side may be taking them; only the
+  // ring side's reset clears them, while it reads neither. The ring side then answers not ready
+  // from the synchronized core_ready.
+  always_ff @(posedge clk) begin
+    if (!ring_alive_sync) begin
+      ack_toggle <= 1'b0;
+      ack_tag <= 3'd0;
+    end else if (rst_n && ring_active) begin
+      if (request_event && !core_ready) begin
+        ack_toggle <= !ack_toggle;
+        ack_tag <= request_tag;
+        ack_status <= STATUS_NOT_READY;
+      end else if (!request_event && core_pending && core_rsp_valid) begin
         ack_toggle <= !ack_toggle;
         ack_tag <= core_tag;
         ack_status <= core_rsp_status;
diff -ru a/rtl/tomura_qm.sv b/rtl/tomura_qm.sv
--- a/rtl/tomura_qm.sv
+++ b/rtl/tomura_qm.sv
@@ -150,11 +150,11 @@
   logic        link_err_double;
   logic [1:0]  link_err_bank;
   logic [10:0] link_err_row;
-  logic        free_err_single;
-  logic        free_err_double;
+  logic [3:0]  free_err_single;
+  logic [3:0]  free_err_double;
   logic [1:0]  free_err_bank;
   logic [7:0]  free_err_row;
-  logic        rel_error;
+  logic [1:0]  rel_error;
   logic        unreported_drop;
   logic        ptr_starved;
 
