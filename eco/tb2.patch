Testbench change for revision tomura_qm_900_eco2

The scoreboard takes the mirror pool's unused places as max(0, P - M), so a
pool size written below the kept first cells holds back no free pointer and
adds none to U. A packet's peak starts on its first stored cell, also when
the cells before it found no pointer. A release of a pointer that the bench
does not hold out goes to a bank that holds all of its pointers, and each
such release counts one release error, on either lane.

The drop_report run ends with a case in which the pool size is written to 0
while the mirror side holds 16 kept first cells and queue 2 keeps a reserve
of 40 unfilled. Single-cell packets to queues with no reserve must then be
dropped with F staying at 48, and queue 2 must store all 40 cells of its
reserve. The counters run adds two watermark cases. A two-cell packet whose
first cell's fields stay on the port for 30 idle cycles, while 25 cells
leave, must leave the watermark at its first cell's depth of 31. A
three-cell packet whose first cell finds no pointer, and whose other cells
are stored after cells of another queue leave, must give a watermark of 2.
The ecc run starts with 16 releases into full banks, two in each of eight
cycles, after which 0x0215 must read 16 and F 8,192. The core_reset run ends
with 24 reads of the report window, each cut by a core reset at a later point
between its header and its response. Every read must get its data or not
ready, and the ring must answer normally after initialization.

Every run but ecc, which injects errors, must read the link and free-list
error counters at 0x0210 to 0x0213 as 0 whenever it checks the status
registers.

The new file tb/qm_ring_cdc_check.sv binds a check into qm_ring_cdc. The
completion word and its toggle may change only together, once for each
request that the ring side launches, when the core answers or completes it,
and only the ring side's reset may clear them. The check reads signals inside
the design, which sign-off does not allow in the bench and which the flat
netlists do not have, so it stays out of the bench's file list and is
compiled into RTL runs alone.

--- /dev/null
+++ b/tb/qm_ring_cdc_check.sv
@@ -0,0 +1,79 @@
+// Ring completion word check
+
+// The ring side reads ack_tag, ack_status and ack_data without a synchronizer, qualified by
+// ack_toggle, so the four may change only together, when the core answers or completes the
+// request that the ring side launched last. Only the ring side's own reset may clear the toggle
+// and the tag, while that side reads neither. A core reset must leave them as they are.
+module qm_ring_cdc_check (
+  input logic        clk,
+  input logic        rst_n,
+  input logic        ring_alive_sync,
+  input logic        request_toggle,
+  input logic [2:0]  request_tag,
+  input logic        ack_toggle,
+  input logic [2:0]  ack_tag,
+  input logic [1:0]  ack_status,
+  input logic [63:0] ack_data
+);
+
+  bit          armed = 0;
+  bit          answered = 0;
+  int          answers = 0;
+  logic        last_core_rst_n;
+  logic        last_ring_alive;
+  logic        last_request_toggle;
+  logic [2:0]  last_request_tag;
+  logic        last_toggle;
+  logic [2:0]  last_tag;
+  logic [1:0]  last_status;
+  logic [63:0] last_data;
+
+  function automatic void complain(string why);
+    $display("BENCH FAIL ring completion check: %s at %0t", why, $time);
+    $error("ring completion check: %s", why);
+  endfunction
+
+  // compare the values after each edge with those before it
+  always @(posedge clk) begin
+    if (armed) begin
+      bit toggled;
+      bit word_changed;
+      toggled = ack_toggle !== last_toggle;
+      word_changed = ack_tag !== last_tag || ack_status !== last_status || ack_data !== last_data;
+      if (!last_ring_alive) begin
+        if ((toggled || word_changed) && !(ack_toggle === 1'b0 && ack_tag === 3'd0 && ack_status === last_status && ack_data === last_data))
+          complain($sformatf("completion word changed to toggle %0b tag %0d during the ring reset", ack_toggle, ack_tag));
+      end else if (toggled) begin
+        if (!last_core_rst_n)
+          complain($sformatf("completion toggle changed at a core reset (tag %0d to %0d)", last_tag, ack_tag));
+        else if (ack_tag !== last_request_tag)
+          complain($sformatf("completion with tag %0d while the ring side waits for tag %0d", ack_tag, last_request_tag));
+        else if (answered)
+          complain($sformatf("second completion of the request with tag %0d", ack_tag));
+        answered = 1;
+        answers++;
+      end else if (word_changed) begin
+        complain($sformatf("completion word changed without its toggle (tag %0d to %0d, status %0d to %0d)%s", last_tag, ack_tag,
+                           last_status, ack_status, last_core_rst_n ? "" : " at a core reset"));
+      end
+    end
+
+    // a new request on the ring side may be answered once
+    if (request_toggle !== last_request_toggle) answered = 0;
+
+    last_core_rst_n = rst_n;
+    last_ring_alive = ring_alive_sync;
+    last_request_toggle = request_toggle;
+    last_request_tag = request_tag;
+    last_toggle = ack_toggle;
+    last_tag = ack_tag;
+    last_status = ack_status;
+    last_data = ack_data;
+    if (!$isunknown({ack_toggle, ack_tag, ring_alive_sync, rst_n})) armed = 1;
+  end
+
+  final $display("ring completion check: %0d completions seen", answers);
+
+endmodule
+
+bind qm_ring_cdc qm_ring_cdc_check u_completion_check (.*);
--- a/tb/qm_tb_pkg.sv
+++ b/tb/qm_tb_pkg.sv
@@ -94,9 +94,13 @@
     return shared >> (3 - code);
   endfunction
 
+  // Kept first cells beyond the pool size hold pointers that F already counts,
+  // so the pool holds back max(0, P - M) and never adds to U.
   function automatic int shared_cells(int free, int unfilled, int pool, int mirrored);
     int shared;
-    shared = free - unfilled - (pool - mirrored);
+    int unused;
+    unused = (pool > mirrored) ? pool - mirrored : 0;
+    shared = free - unfilled - unused;
     return (shared < 0) ? 0 : shared;
   endfunction
 
--- a/tb/tomura_qm_tb.sv
+++ b/tb/tomura_qm_tb.sv
@@ -261,6 +261,7 @@
   desc_t desc_log [$];
   bit    pkt_active = 0;
   bit    pkt_admit = 0;
+  bit    pkt_stored = 0;
   int    pkt_queue = 0;
   int    pkt_id = 0;
   int    pkt_ce_mask = 0;
@@ -306,7 +307,7 @@
   logic [31:0] marked_count [64];
   int          watermark [64];
   history_t    counter_hist [2][64][$];
-  typedef struct { int queue; int when; int adm; bit first; bit last; int packet; bit stored; } peak_t;
+  typedef struct { int queue; int when; int adm; bit starts; bit last; int packet; bit stored; } peak_t;
   peak_t       peaks [$];
   int          packet_peak = 0;
   typedef struct { int address; logic [63:0] value; int t_send; int t_resp; } counter_read_t;
@@ -330,6 +331,7 @@
   desc_t enq_fifo [$];
   int    deq_fifo [$];
   bit    enq_have = 0;
+  bit    enq_hold_fields = 0;
   desc_t enq_cur;
   bit    deq_have = 0;
   int    deq_cur = 0;
@@ -399,6 +401,34 @@
     return total;
   endfunction
 
+  // pool places held back from the shared cells, max(0, P - M)
+  function automatic int pool_unused();
+    int kept;
+    kept = report_total - mirror_rel_total;
+    return (pool > kept) ? pool - kept : 0;
+  endfunction
+
+  function automatic int bank_outstanding(int bank);
+    int count = 0;
+    for (int p = bank * 2048; p < (bank + 1) * 2048; p++) if (outstanding[p]) count++;
+    return count;
+  endfunction
+
+  // A pointer that is not out can only go back to a bank that holds all of its
+  // pointers, which drops it and counts a release error.
+  function automatic void take_release(int ptr, bit mirror);
+    if (!outstanding[ptr]) begin
+      if (lost_max > 0 || bank_outstanding(ptr / 2048) > 0)
+        fail($sformatf("pointer 0x%0h released while not out, into a bank that has room for it", ptr));
+      else release_errors++;
+      return;
+    end
+    outstanding[ptr] = 0;
+    outstanding_count--;
+    rel_total++;
+    if (mirror) mirror_rel_total++;
+  endfunction
+
   function automatic void length_event(int counted_from, int queue, int delta);
     length_event_t entry;
     entry.counted_from = counted_from;
@@ -592,16 +622,17 @@
         starved_firsts++;
       end
       pkt_active = 1;
+      pkt_stored = 0;
       pkt_queue = d.queue;
       pkt_id++;
       pkt_admit = !dropped;
       pkt_ce_mask = ce_mask;
       if (!dropped && (mask & OUT_ADMIT) == 0)
-        fail($sformatf("queue %0d packet at edge %0d admitted, rule gives drop (L %0d, n %0d, F %0d..%0d, V %0d..%0d, M %0d..%0d, settings 0x%08h)",
-                       d.queue, d.when, length[d.queue], n, fmin, fmax, vmin, vmax, mmin, mmax, sv[0]));
+        fail($sformatf("queue %0d packet at edge %0d admitted, rule gives drop (L %0d, n %0d, F %0d..%0d, V %0d..%0d, P %0d, M %0d..%0d, settings 0x%08h)",
+                       d.queue, d.when, length[d.queue], n, fmin, fmax, vmin, vmax, pool, mmin, mmax, sv[0]));
       if (dropped && (mask & (OUT_EXHAUSTION | OUT_THRESHOLD)) == 0)
-        fail($sformatf("queue %0d packet at edge %0d dropped, rule gives admit (L %0d, n %0d, F %0d..%0d, V %0d..%0d, M %0d..%0d, settings 0x%08h)",
-                       d.queue, d.when, length[d.queue], n, fmin, fmax, vmin, vmax, mmin, mmax, sv[0]));
+        fail($sformatf("queue %0d packet at edge %0d dropped, rule gives admit (L %0d, n %0d, F %0d..%0d, V %0d..%0d, P %0d, M %0d..%0d, settings 0x%08h)",
+                       d.queue, d.when, length[d.queue], n, fmin, fmax, vmin, vmax, pool, mmin, mmax, sv[0]));
       if (dropped) begin
         bit can_report;
         bit must_report;
@@ -672,7 +703,7 @@
         p.queue = pkt_queue;
         p.when = d.when;
         p.adm = adm_cum[pkt_queue];
-        p.first = d.first;
+        p.starts = 0;
         p.last = 1;
         p.packet = pkt_id;
         p.stored = 0;
@@ -700,11 +731,12 @@
         p.queue = pkt_queue;
         p.when = d.when;
         p.adm = adm_cum[pkt_queue];
-        p.first = d.first;
+        p.starts = !pkt_stored;
         p.last = d.last;
         p.packet = pkt_id;
         p.stored = 1;
         peaks.push_back(p);
+        pkt_stored = 1;
       end
     end
     if (d.last) pkt_active = 0;
@@ -752,9 +784,8 @@
       p = peaks.pop_front();
       if (!p.stored) continue;
       value = p.adm - take_cum[p.queue];
-      // The slice starts a packet's peak on its first cell. A packet whose first cell found no
-      // pointer starts from the peak that the slice kept from the packets before it.
-      if (p.first || value > packet_peak) packet_peak = value;
+      // The first stored cell of a packet starts its peak, also when the cells before it found no pointer
+      if (p.starts || value > packet_peak) packet_peak = value;
       if (p.last) begin
         int ce;
         ce = pkt_fixed_ce.exists(p.packet) ? pkt_fixed_ce[p.packet] : -1;
@@ -1032,16 +1063,11 @@
         deq_transfers++;
       end
       if (egress_have && seen_rel_ready) begin
-        outstanding[egress_cur] = 0;
-        outstanding_count--;
-        rel_total++;
+        take_release(egress_cur, 0);
         egress_have = 0;
       end
       if (mirror_have && seen_rel_ready) begin
-        outstanding[mirror_cur] = 0;
-        outstanding_count--;
-        rel_total++;
-        mirror_rel_total++;
+        take_release(mirror_cur, 1);
         mirror_have = 0;
       end
     end
@@ -1118,13 +1144,15 @@
       mirror_have = 1;
     end
     enq_valid <= enq_have;
-    enq_queue <= enq_have ? 6'(enq_cur.queue) : 6'd0;
-    enq_first <= enq_have && enq_cur.first;
-    enq_last <= enq_have && enq_cur.last;
-    enq_cell_bytes <= enq_have ? 9'(enq_cur.cell_bytes) : 9'd0;
-    enq_pkt_bytes <= enq_have ? 14'(enq_cur.pkt_bytes) : 14'd0;
-    enq_ecn <= enq_have && enq_cur.ecn;
-    enq_flow <= enq_have ? enq_cur.flow : 32'd0;
+    if (enq_have || !enq_hold_fields) begin
+      enq_queue <= enq_have ? 6'(enq_cur.queue) : 6'd0;
+      enq_first <= enq_have && enq_cur.first;
+      enq_last <= enq_have && enq_cur.last;
+      enq_cell_bytes <= enq_have ? 9'(enq_cur.cell_bytes) : 9'd0;
+      enq_pkt_bytes <= enq_have ? 14'(enq_cur.pkt_bytes) : 14'd0;
+      enq_ecn <= enq_have && enq_cur.ecn;
+      enq_flow <= enq_have ? enq_cur.flow : 32'd0;
+    end
     deq_valid <= deq_have;
     deq_queue <= 6'(deq_cur);
     rel_egress_valid <= egress_have;
@@ -1436,6 +1464,33 @@
     cycles(16);
   endtask
 
+  // wait until every queued descriptor has been taken
+  task automatic wait_sent();
+    while (enq_have || enq_fifo.size() > 0) @(posedge clk);
+  endtask
+
+  // fill a queue with packets of up to 64 cells
+  task automatic fill_queue(int q, int cells);
+    while (cells > 0) begin
+      int n;
+      n = (cells > 64) ? 64 : cells;
+      push_packet(q, n * 256 - 1, 0, new_flow());
+      cells -= n;
+    end
+  endtask
+
+  // core reset between the cases of a run
+  task automatic restart_core();
+    @(posedge clk);
+    #(period_ns * 0.25);
+    rst_n = 0;
+    cycles(4);
+    #(period_ns * 0.1);
+    rst_n = 1;
+    while (core_down) @(posedge clk);
+    cycles(2);
+  endtask
+
   task automatic drain_all();
     int old_policy;
     old_policy = deq_policy;
@@ -1516,6 +1571,10 @@
     ring_expect('h219, unfilled_now(), {what, ": unfilled reserves"});
     ring_expect('h216, unreported, {what, ": unreported drops"});
     ring_expect('h215, release_errors, {what, ": release errors"});
+    // only run ecc injects errors, so every other run must read clean link and free-list words
+    if (test_name != "ecc") begin
+      for (int a = 'h210; a <= 'h213; a++) ring_expect(a, 0, $sformatf("%s: error counter 0x%04h", what, a));
+    end
     check_free_count(what);
   endtask
 
@@ -1546,7 +1605,7 @@
     int others;
     int reserve;
     others = unfilled_now() - int'(set_cur[63][13:0]);
-    reserve = POINTERS - outstanding_count - lost_min - (pool - (report_total - mirror_rel_total)) - target - others;
+    reserve = POINTERS - outstanding_count - lost_min - pool_unused() - target - others;
     if (reserve < 0) reserve = 0;
     set_queue(63, reserve, 256, 3);
   endtask
@@ -2064,8 +2123,8 @@
     // raise the reserves of queues 8 to 14 and the pool size over the ring
     for (int q = 8; q <= 14; q++) set_queue(q, 16, 16383, 3);
     ring_write('h200, 32);
-    $display("[%0d] exhaustion: reserves of queues 8 to 14 raised to 16 and the pool to 32 with %0d pointers free, V %0d, P - M %0d",
-             cyc, POINTERS - outstanding_count - lost_min, unfilled_now(), pool - (report_total - mirror_rel_total));
+    $display("[%0d] exhaustion: reserves of queues 8 to 14 raised to 16 and the pool to 32 with %0d pointers free, V %0d, unused pool places %0d",
+             cyc, POINTERS - outstanding_count - lost_min, unfilled_now(), pool_unused());
     check_unfilled_live("unfilled reserves after the raise");
 
     // packets that fill the reserves of queues 8 to 13
@@ -2330,6 +2389,81 @@
     check_counters(9, "drop_report");
     check_counters(10, "drop_report");
     check_status_registers("drop_report");
+    pool_below_kept();
+  endtask
+
+  // mirror pool size written below the kept first cells
+  // Queue 1 fills a reserve of 8,000 cells and queue 2 keeps a reserve of 40 unfilled. Drops
+  // on queue 3 then fill the pool of 16 with kept first cells before the pool size is written
+  // to 0. The kept cells hold pointers that F counts, so the pool holds back nothing and U
+  // stays at 8, which admits no shared cell and leaves queue 2 the pointers of its reserve.
+  task automatic pool_below_kept();
+    int reports_start;
+    int drops_start;
+    int starved_start;
+    int sent;
+    int admitted;
+    max_cycles = cyc + 20000;
+    restart_core();
+    for (int q = 0; q < 64; q++) set_queue(q, (q == 1) ? 8000 : (q == 2) ? 40 : 0, 16383, 6);
+    fill_queue(1, 8000);
+    wait_quiet();
+    $display("[%0d] drop_report: queue 1 holds 8000 cells, queue 2 has a reserve of 40, F %0d", cyc,
+             POINTERS - outstanding_count - lost_min);
+
+    // 64-cell packets to queue 3 until 16 are dropped and kept
+    mirror_hold = 1;
+    reports_start = reports;
+    drops_start = exhaustion_drops;
+    sent = 0;
+    while (reports - reports_start < 16 && sent < 40) begin
+      push_packet(3, 16383, 0, new_flow());
+      wait_sent();
+      cycles(14);
+      sent++;
+    end
+    wait_quiet();
+    $display("[%0d] drop_report: %0d packets to queue 3, %0d dropped for exhaustion, %0d kept first cells, F %0d", cyc,
+             sent, exhaustion_drops - drops_start, report_total - mirror_rel_total, POINTERS - outstanding_count - lost_min);
+    if (reports - reports_start != 16 || exhaustion_drops - drops_start != 16)
+      fail($sformatf("%0d exhaustion drops and %0d reports on queue 3, expected 16 of each", exhaustion_drops - drops_start,
+                     reports - reports_start));
+    check_free_count("pool full of kept first cells");
+
+    // lower the pool size below the kept cells
+    ring_write('h200, 0);
+    check_status_registers("pool size 0 with 16 kept first cells");
+
+    // single-cell packets to queues 4 to 7 until one is dropped
+    drops_start = exhaustion_drops + threshold_drops;
+    sent = 0;
+    while (exhaustion_drops + threshold_drops == drops_start && sent < 24) begin
+      push_packet(4 + sent % 4, 64, 0, new_flow());
+      wait_sent();
+      cycles(14);
+      sent++;
+    end
+    admitted = length[4] + length[5] + length[6] + length[7];
+    $display("[%0d] drop_report: %0d single-cell packets sent with the pool below its kept cells, %0d admitted, F %0d", cyc,
+             sent, admitted, POINTERS - outstanding_count - lost_min);
+    if (admitted != 0) fail($sformatf("%0d single-cell packets admitted with the pool size below its kept first cells", admitted));
+    check_free_count("shared packets with the pool size below its kept first cells");
+
+    // queue 2 fills its reserve
+    starved_start = starved_cells;
+    for (int i = 0; i < 40; i++) begin
+      push_packet(2, 64, 0, new_flow());
+      cycles(4);
+    end
+    wait_quiet();
+    $display("[%0d] drop_report: queue 2 stored %0d of 40 cells within its reserve, %0d found no pointer", cyc, length[2],
+             starved_cells - starved_start);
+    if (length[2] != 40) fail($sformatf("queue 2 stored %0d of the 40 cells of its reserve", length[2]));
+    ring_expect('h21a, starved_cells, "cells of admitted packets with no free pointer, pool below its kept cells");
+    check_status_registers("reserve filled with the pool below its kept cells");
+    mirror_hold = 0;
+    wait_quiet();
+    check_status_registers("kept first cells released");
   endtask
 
   // counters
@@ -2372,6 +2506,7 @@
     wait_quiet();
     check_counters(12, "watermark with dequeues");
     drain_all();
+    held_packet_peak();
 
     // reads during updates
     gen_on = 1;
@@ -2391,6 +2526,89 @@
     drain_all();
     for (int q = 10; q < 14; q++) check_counters(q, "after traffic");
     check_status_registers("counters");
+    starved_first_peak();
+  endtask
+
+  // watermark of a packet whose cells are 30 cycles apart
+  // The first cell's fields stay on the port while enq_valid is low, so the slice sees a first
+  // cell in every idle cycle. Only the taken cell may start the packet's peak.
+  task automatic held_packet_peak();
+    desc_t last_cell;
+    int taken;
+    int first_at;
+    set_queue(14, 200, 256, 3);
+    push_packet(14, 30 * 256, 0, new_flow());
+    wait_quiet();
+    push_packet(14, 2 * 256 - 10, 0, new_flow());
+    last_cell = enq_fifo.pop_back();
+    enq_hold_fields = 1;
+    taken = enq_transfers;
+    while (enq_transfers == taken) @(posedge clk);
+    first_at = cyc;
+    cycles(4);
+    repeat (25) deq_fifo.push_back(14);
+    while (cyc < first_at + 30) @(posedge clk);
+    enq_fifo.push_back(last_cell);
+    wait_quiet();
+    enq_hold_fields = 0;
+    $display("[%0d] counters: two cells 30 cycles apart on queue 14, stored at depths 31 and 7, watermark %0d", cyc, watermark[14]);
+    if (watermark[14] != 31) fail($sformatf("model watermark %0d after a packet stored at depths 31 and 7", watermark[14]));
+    check_counters(14, "watermark of a packet held between its cells");
+    drain_all();
+  endtask
+
+  // watermark of a packet whose first cell found no pointer
+  // With the pool at 0, queue 20 holds 500 cells and queue 21 takes every pointer left. The first
+  // cell of a three-cell packet to queue 22 finds none, and four cells that leave queue 21 give
+  // pointers back for the other two, which start the packet's peak again.
+  task automatic starved_first_peak();
+    desc_t cells [$];
+    int starved_start;
+    max_cycles = cyc + 20000;
+    ring_write('h200, 0);
+    for (int q = 0; q < 64; q++) set_queue(q, (q == 20 || q == 21) ? 8000 : 0, 16383, 6);
+    fill_queue(20, 500);
+    wait_quiet();
+    fill_queue(21, POINTERS - outstanding_count - lost_min);
+    wait_quiet();
+    $display("[%0d] counters: queues 20 and 21 hold %0d and %0d cells, watermark of queue 21 %0d", cyc, length[20], length[21],
+             watermark[21]);
+    check_free_count("every pointer given out");
+    set_queue(22, 100, 16383, 6);
+
+    // hold the pointers of four cells of queue 21 until the first cell has been answered
+    egress_hold = 1;
+    repeat (4) deq_fifo.push_back(21);
+    while (egress_fifo.size() < 4) @(posedge clk);
+    foreach (egress_fifo[i]) egress_fifo[i].due = 0;
+    push_packet(22, 3 * 256, 0, new_flow());
+    while (enq_fifo.size() > 0) cells.push_back(enq_fifo.pop_front());
+
+    // send the cells with 8 idle cycles after each
+    starved_start = starved_cells;
+    foreach (cells[i]) begin
+      int taken;
+      taken = enq_transfers;
+      enq_fifo.push_back(cells[i]);
+      while (enq_transfers == taken) @(posedge clk);
+      if (i == 0) begin
+        cycles(5);
+        egress_hold = 0;
+        cycles(3);
+      end else begin
+        cycles(8);
+      end
+    end
+    wait_quiet();
+    $display("[%0d] counters: queue 22 stored %0d of 3 cells, %0d found no pointer, watermark %0d", cyc, length[22],
+             starved_cells - starved_start, watermark[22]);
+    if (starved_cells - starved_start != 1 || length[22] != 2)
+      fail($sformatf("queue 22 stored %0d cells and %0d found no pointer, expected the first alone to find none", length[22],
+                     starved_cells - starved_start));
+    if (watermark[22] != 2) fail($sformatf("model watermark %0d for a packet stored at depths 1 and 2", watermark[22]));
+    check_counters(22, "watermark after a first cell with no pointer");
+    ring_expect('h21a, starved_cells, "cells of admitted packets with no free pointer, counters");
+    check_status_registers("starved first cell");
   endtask
 
   // ring polling
@@ -2754,6 +2972,7 @@
     drain_all();
     check_status_registers("after scan mode");
     cut_packet(17);
+    reset_after_completion();
 
     // reset ends at the fourth or fifth edge after rst_n rises
     // In scan mode the reset follows the pin, so initialization starts there at
@@ -2766,6 +2985,63 @@
              init_edges.min()[0] - scan_init_edges, init_edges.max()[0] - scan_init_edges);
   endtask
 
+  // core reset while a ring read completes
+  // The completion word crosses to the ring side without a synchronizer, behind its toggle, so
+  // a core reset must leave both alone while the ring side may be taking them. The reset time
+  // steps across the read's completion, and every read must get its data or not ready.
+  task automatic reset_after_completion();
+    ring_response_t r;
+    bit got;
+    int tag;
+    int data_answers;
+    int not_ready_answers;
+    realtime sent;
+    realtime latency;
+    realtime delay;
+    max_cycles = cyc + 12000;
+
+    // time a read from its header to the end of its response
+    tag = take_tag();
+    tag_sent_rcyc[tag] = -1;
+    ring_send(KIND_READ, 0, tag, 'h0201, 0, 4);
+    while (tag_sent_rcyc[tag] < 0) @(negedge ring_clk);
+    sent = $realtime;
+    ring_await(tag, r, got);
+    latency = $realtime - sent;
+    if (!got || r.kind != KIND_READ_DATA) fail($sformatf("read of the report window answered with kind %0d", got ? r.kind : -1));
+    $display("[%0d] core_reset: a register read takes %0.1f ns from its header to its response", cyc, latency);
+
+    data_answers = 0;
+    not_ready_answers = 0;
+    for (int step = 1; step <= 24; step++) begin
+      logic [31:0] value;
+      value = 32'h5a00_0100 + 32'(step);
+      ring_write('h201, value);
+      tag = take_tag();
+      tag_sent_rcyc[tag] = -1;
+      ring_send(KIND_READ, 0, tag, 'h0201, 0, 4);
+      while (tag_sent_rcyc[tag] < 0) @(negedge ring_clk);
+      delay = latency * step / 25.0;
+      #(delay);
+      rst_n = 0;
+      ring_await(tag, r, got, 400);
+      if (!got) fail($sformatf("read with a core reset %0.1f ns after its header got no answer", delay));
+      else if (r.kind == KIND_NOT_READY && r.address == 'h201) not_ready_answers++;
+      else if (r.kind == KIND_READ_DATA && r.address == 'h201 && r.data == 64'(value)) data_answers++;
+      else fail($sformatf("read with a core reset %0.1f ns after its header answered with kind %0d address 0x%04h data 0x%0h, expected 0x%08h or not ready",
+                          delay, r.kind, r.address, r.data, value));
+      cycles(4);
+      #(period_ns * 0.1);
+      rst_n = 1;
+      while (core_down) @(posedge clk);
+      cycles(2);
+      ring_expect('h201, 4096, "report window after a core reset behind a read");
+    end
+    $display("[%0d] core_reset: 24 reads with a core reset from %0.1f to %0.1f ns after the header, %0d got their data, %0d not ready",
+             cyc, latency / 25.0, latency * 24 / 25.0, data_answers, not_ready_answers);
+    if (data_answers == 0 || not_ready_answers == 0) fail("the core resets did not fall on both sides of the completions");
+  endtask
+
   // packet cut by a core reset
   task automatic cut_packet(int q);
     desc_t rest [$];
@@ -2986,6 +3262,7 @@
     int doubles;
     max_cycles = 80000;
     late_allowed = 2;
+    full_bank_releases();
 
     // single-bit link error
     ring_write('h202, 32'h0000_0045);
@@ -3098,6 +3375,36 @@
     check_status_registers("ecc");
   endtask
 
+  // releases into banks that hold all of their pointers
+  // Right after initialization every release is dropped and counted, here two in each of
+  // eight cycles, on the same bank or on two banks.
+  task automatic full_bank_releases();
+    int banks [8][2];
+    int paired;
+    banks = '{'{0, 0}, '{1, 2}, '{3, 3}, '{2, 0}, '{1, 1}, '{0, 3}, '{2, 2}, '{3, 1}};
+    for (int i = 0; i < 8; i++) begin
+      release_t entry;
+      entry.due = cyc + 2 * i;
+      entry.ptr = banks[i][0] * 2048 + 17 * i + 3;
+      egress_fifo.push_back(entry);
+      entry.ptr = banks[i][1] * 2048 + 1000 + 29 * i;
+      mirror_fifo.push_back(entry);
+    end
+
+    // count the edges that take a release on both lanes
+    paired = 0;
+    while (egress_fifo.size() > 0 || mirror_fifo.size() > 0 || egress_have || mirror_have) begin
+      @(posedge clk);
+      if (rel_ready && rel_egress_valid && rel_mirror_valid) paired++;
+    end
+    wait_quiet();
+    $display("[%0d] ecc: 16 releases into full banks, both lanes at %0d edges", cyc, paired);
+    if (paired != 8) fail($sformatf("releases into full banks took both lanes at %0d edges, expected 8", paired));
+    if (release_errors != 16) fail($sformatf("model counts %0d release errors, expected 16", release_errors));
+    ring_expect('h215, release_errors, "release errors after two a cycle");
+    check_free_count("after releases into full banks");
+  endtask
+
   // bank conflicts
   task automatic measure_dequeue(string what, int span);
     int start;
