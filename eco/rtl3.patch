Functional ECO 3, RTL change: a write of an error-injection register that the
core takes at the edge that applies the waiting injection is no longer lost.

The configuration sends a write strobe for each injection register. At an
edge that loads the register, the link memory and the free list send no done
pulse and clear their spent flag, so the new value waits for the next word
written to that memory and the configuration does not clear its enables.

diff -ru a/rtl/qm_config.sv b/rtl/qm_config.sv
--- a/rtl/qm_config.sv
+++ b/rtl/qm_config.sv
@@ -36,8 +36,10 @@
   output logic [7:0]  cfg_pool_size,
   output logic [31:0] cfg_window,
   output logic [14:0] link_inject,
+  output logic        link_inject_write,
   input  logic        link_inject_done,
   output logic [15:0] free_inject,
+  output logic        free_inject_write,
   input  logic        free_inject_done,
 
   // status and error events
@@ -224,6 +226,12 @@
     end
   end
 
+  // A write of an injection register loads it at this edge. The memory that applies the waiting
+  // injection at the same edge then neither sends the done pulse nor marks the new value spent, so
+  // the new value waits for the next word written to that memory.
+  assign link_inject_write = req_valid && req_write && !core_cancel && req_addr == ADDR_LINK_INJECT;
+  assign free_inject_write = req_valid && req_write && !core_cancel && req_addr == ADDR_FREE_INJECT;
+
   // global settings
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ru a/rtl/qm_free_list.sv b/rtl/qm_free_list.sv
--- a/rtl/qm_free_list.sv
+++ b/rtl/qm_free_list.sv
@@ -28,6 +28,7 @@
   output logic [1:0]  rel_error,
 
   input  logic [15:0] free_inject,
+  input  logic        free_inject_write,
   output logic        free_inject_done
 );
 
@@ -160,8 +161,11 @@
       inject_used <= 1'b0;
       free_inject_done <= 1'b0;
     end else begin
-      free_inject_done <= |bank_inject;
-      if (|bank_inject) begin
+      // a write of the register at this edge loads a new injection, which waits
+      free_inject_done <= |bank_inject && !free_inject_write;
+      if (free_inject_write) begin
+        inject_used <= 1'b0;
+      end else if (|bank_inject) begin
         inject_used <= 1'b1;
       end else if (!free_inject[7] && !free_inject[15]) begin
         inject_used <= 1'b0;
diff -ru a/rtl/qm_link.sv b/rtl/qm_link.sv
--- a/rtl/qm_link.sv
+++ b/rtl/qm_link.sv
@@ -29,6 +29,7 @@
 
   // error injection and logging
   input  logic [14:0] link_inject,
+  input  logic        link_inject_write,
   output logic        link_inject_done,
   output logic        link_err_single,
   output logic        link_err_double,
@@ -65,7 +66,9 @@
   end
 
   // The enables stay set until the configuration clears them after the done
-  // pulse, so a spent flag keeps a second write from taking the same flips.
+  // pulse, so a spent flag keeps a second write from taking the same flips. A
+  // write of the register at this edge loads a new injection: it clears the
+  // flag and holds back the pulse, so that the new value waits.
   assign inject_armed = (link_inject[6] | link_inject[14]) & ~inject_spent;
   assign inject_applied = link_wr_valid & inject_armed;
   assign write_word = {write_check, write_data} ^ (inject_armed ? inject_mask : 39'd0);
@@ -75,8 +78,8 @@
       inject_spent <= 1'b0;
       link_inject_done <= 1'b0;
     end else begin
-      inject_spent <= (inject_spent | inject_applied) & (link_inject[6] | link_inject[14]);
-      link_inject_done <= inject_applied;
+      inject_spent <= (inject_spent | inject_applied) & (link_inject[6] | link_inject[14]) & ~link_inject_write;
+      link_inject_done <= inject_applied & ~link_inject_write;
     end
   end
 
diff -ru a/rtl/tomura_qm.sv b/rtl/tomura_qm.sv
--- a/rtl/tomura_qm.sv
+++ b/rtl/tomura_qm.sv
@@ -141,8 +141,10 @@
   logic [30:0] cfg_queue_settings;
   logic [13:0] cfg_queue_length;
   logic [14:0] link_inject;
+  logic        link_inject_write;
   logic        link_inject_done;
   logic [15:0] free_inject;
+  logic        free_inject_write;
   logic        free_inject_done;
 
   // Error reports
@@ -288,8 +290,9 @@
     .free_err_bank    (free_err_bank),
     .free_err_row     (free_err_row),
     .rel_error        (rel_error),
-    .free_inject      (free_inject),
-    .free_inject_done (free_inject_done)
+    .free_inject       (free_inject),
+    .free_inject_write (free_inject_write),
+    .free_inject_done  (free_inject_done)
   );
 
   qm_queue_state #(
@@ -354,8 +357,9 @@
     .link_fix_word    (link_fix_word),
     .link_queue_busy  (link_queue_busy),
     .link_queue_full  (link_queue_full),
-    .link_inject      (link_inject),
-    .link_inject_done (link_inject_done),
+    .link_inject       (link_inject),
+    .link_inject_write (link_inject_write),
+    .link_inject_done  (link_inject_done),
     .link_err_single  (link_err_single),
     .link_err_double  (link_err_double),
     .link_err_bank    (link_err_bank),
@@ -436,8 +440,10 @@
     .cfg_pool_size      (cfg_pool_size),
     .cfg_window         (cfg_window),
     .link_inject        (link_inject),
+    .link_inject_write  (link_inject_write),
     .link_inject_done   (link_inject_done),
     .free_inject        (free_inject),
+    .free_inject_write  (free_inject_write),
     .free_inject_done   (free_inject_done),
     .init_done          (core_ready),
     .free_count         (free_count),
