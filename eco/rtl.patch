Functional ECO 1, RTL change: register 0x021A counts the cells of admitted packets that are
discarded for want of a free pointer (ptr_discard = 1 without a drop report).

qm_enqueue registers the event, a cell of an admitted packet at the allocation stage with no
spare and no free pointer; qm_config counts it in a 32-bit saturating register that the core
reset clears and answers a read of 0x021A with it. The count moves at the clk edge after the
event register's, one edge before the ptr_ response of the cell appears.

The build applies this patch to a copy of rtl/ under build/eco1/rtl; rtl/ stays as released.

diff -ru a/rtl/qm_config.sv b/rtl/qm_config.sv
--- a/rtl/qm_config.sv
+++ b/rtl/qm_config.sv
@@ -53,7 +53,8 @@
   input  logic [1:0]  free_err_bank,
   input  logic [7:0]  free_err_row,
   input  logic        rel_error,
-  input  logic        unreported_drop
+  input  logic        unreported_drop,
+  input  logic        ptr_starved
 );
 
   localparam int QUEUES = 8 * CLASSES;
@@ -76,6 +77,7 @@
   localparam logic [15:0] ADDR_FREE_COUNT = 16'h0217;
   localparam logic [15:0] ADDR_STATUS = 16'h0218;
   localparam logic [15:0] ADDR_UNFILLED = 16'h0219;
+  localparam logic [15:0] ADDR_STARVED = 16'h021A;
 
   logic        req_valid;
   logic        req_write;
@@ -101,6 +103,7 @@
   logic [31:0] free_double;
   logic [31:0] release_errors;
   logic [31:0] unreported_drops;
+  logic [31:0] starved_cells;
   logic [31:0] last_double;
 
   // register the request next to the registers it writes
@@ -147,6 +150,7 @@
       ADDR_FREE_COUNT:     global_data[13:0] = free_count;
       ADDR_STATUS:         global_data[0] = init_done;
       ADDR_UNFILLED:       global_data[19:0] = unfilled_reserves;
+      ADDR_STARVED:        global_data[31:0] = starved_cells;
       default:             global_readable = 1'b0;
     endcase
   end
@@ -281,6 +285,15 @@
     end
   end
 
+  // cells of admitted packets discarded for want of a free pointer, saturating
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      starved_cells <= '0;
+    end else if (ptr_starved && starved_cells != '1) begin
+      starved_cells <= starved_cells + 32'd1;
+    end
+  end
+
   // log the last double-bit error, the link memory first when both come at once
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ru a/rtl/qm_enqueue.sv b/rtl/qm_enqueue.sv
--- a/rtl/qm_enqueue.sv
+++ b/rtl/qm_enqueue.sv
@@ -59,7 +59,8 @@
   input  logic [7:0]  cfg_pool_size,
   input  logic [31:0] cfg_window,
   output logic        cache_init_done,
-  output logic        unreported_drop
+  output logic        unreported_drop,
+  output logic        ptr_starved
 );
 
   // Four cells of the previous packet can still be in the pipeline, and four dequeues can be
@@ -360,6 +361,17 @@
     end
   end
 
+  // A cell of an admitted packet that finds no pointer is not stored: ptr_discard = 1 and no
+  // report, three edges later. The event is registered here, and the count in the configuration
+  // block moves at the next edge, one edge before the ptr_ response appears.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      ptr_starved <= 1'b0;
+    end else begin
+      ptr_starved <= e2_admit && !pointer_ready;
+    end
+  end
+
   // append stage registers, read by the queue update
   logic        e3_valid;
   logic        e3_kept;
diff -ru a/rtl/tomura_qm.sv b/rtl/tomura_qm.sv
--- a/rtl/tomura_qm.sv
+++ b/rtl/tomura_qm.sv
@@ -156,6 +156,7 @@
   logic [7:0]  free_err_row;
   logic        rel_error;
   logic        unreported_drop;
+  logic        ptr_starved;
 
   // Dequeue and link
   logic        deq_req_valid;
@@ -261,7 +262,8 @@
     .cfg_pool_size     (cfg_pool_size),
     .cfg_window        (cfg_window),
     .cache_init_done   (cache_init_done),
-    .unreported_drop   (unreported_drop)
+    .unreported_drop   (unreported_drop),
+    .ptr_starved       (ptr_starved)
   );
 
   qm_free_list u_free_list (
@@ -449,7 +451,8 @@
     .free_err_bank      (free_err_bank),
     .free_err_row       (free_err_row),
     .rel_error          (rel_error),
-    .unreported_drop    (unreported_drop)
+    .unreported_drop    (unreported_drop),
+    .ptr_starved        (ptr_starved)
   );
 
   qm_ring_cdc u_ring_cdc (
