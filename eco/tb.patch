Testbench change for revision tomura_qm_900_eco1

Register 0x021A counts the cells of admitted packets that find no free
pointer. A first cell answered with ptr_discard = 1 and no report looks like
an unreported drop at the ports, so the scoreboard now takes it as an admitted
packet that found no pointer when the admission rule admits it on every count
of the lag window and the free lists may be empty. Every discarded cell of an
admitted packet then adds one to the expected 0x021A, the packet's other cells
stay admitted, and none of it counts as a drop in 0x0216 or counter word 0. A
packet whose last cell is not stored leaves counter word 1 alone, and a packet
whose first cell is not stored continues the peak that the slice kept from the
packets before it, since the slice starts a packet's peak on its first cell.
The status check that every run makes does not read 0x021A, so that the
released runs keep their ring traffic and timing; the new case and the ring
run read it.

The ring run probed 0x021A as an address beyond the map. It now probes 0x021B
and checks that 0x021A resets to 0 and answers a write with an address error.

The exhaustion run ends with a new case. On a nearly full buffer it raises the
reserves of queues 8 to 14 and the mirror pool size over the ring, then sends
packets that fit the reserves until the free lists run dry, reading 0x021A
while they arrive. A drop of a suppressed flow in that time must still count
as an unreported drop. Held pointers of every bank are then released one a
cycle while a packet whose first cells found none arrives, so its later cells
are stored. 0x021A is checked against the scoreboard after the traffic and
reads 0 after a core reset.

--- a/tb/tomura_qm_tb.sv
+++ b/tb/tomura_qm_tb.sv
@@ -272,6 +272,8 @@
   int    cache_time [256];
   int    unreported = 0;
   int    release_errors = 0;
+  int    starved_cells = 0;
+  int    starved_at [256];
 
   // queues
   cell_t qcells [64][$];
@@ -304,7 +306,7 @@
   logic [31:0] marked_count [64];
   int          watermark [64];
   history_t    counter_hist [2][64][$];
-  typedef struct { int queue; int when; int adm; bit last; int packet; } peak_t;
+  typedef struct { int queue; int when; int adm; bit first; bit last; int packet; bit stored; } peak_t;
   peak_t       peaks [$];
   int          packet_peak = 0;
   typedef struct { int address; logic [63:0] value; int t_send; int t_resp; } counter_read_t;
@@ -381,6 +383,7 @@
   int    none_responses = 0;
   int    stray_discards = 0;
   int    pointer_short = 0;
+  int    starved_firsts = 0;
   int    enq_low_run = 0;
   int    enq_low_longest = 0;
   int    count_read_sent = -1000;
@@ -499,6 +502,7 @@
     last_report_edge = -10;
     unreported = 0;
     release_errors = 0;
+    starved_cells = 0;
     egress_fifo.delete();
     mirror_fifo.delete();
     egress_have = 0;
@@ -579,6 +583,14 @@
       reported = ptr_discard == 0 && drop_valid == 1;
       dropped = ptr_discard == 1 || drop_valid == 1;
       if (ptr_discard && drop_valid) fail("drop_valid with ptr_discard = 1");
+
+      // A first cell discarded with no report belongs to an admitted packet that found
+      // no pointer when the rule admits it on every count of the lag window and the free
+      // lists may be empty. Such a packet is counted at 0x021A and not as a drop.
+      if (ptr_discard && !drop_valid && mask == OUT_ADMIT && POINTERS - outstanding_count - lost_max <= PIPELINE_MARGIN) begin
+        dropped = 0;
+        starved_firsts++;
+      end
       pkt_active = 1;
       pkt_queue = d.queue;
       pkt_id++;
@@ -652,6 +664,20 @@
       else pointer_short++;
       if (ptr_cell != 0) fail($sformatf("discarded cell of an admitted packet with ptr_cell 0x%0h", ptr_cell));
       if (drop_valid) fail("drop_valid on an admitted cell");
+      starved_cells++;
+
+      // close the packet's peak, since only a stored last cell updates counter word 1
+      if (d.last) begin
+        peak_t p;
+        p.queue = pkt_queue;
+        p.when = d.when;
+        p.adm = adm_cum[pkt_queue];
+        p.first = d.first;
+        p.last = 1;
+        p.packet = pkt_id;
+        p.stored = 0;
+        peaks.push_back(p);
+      end
     end else if (pkt_admit) begin
       cell_t c;
       if (drop_valid) fail("drop_valid on an admitted cell");
@@ -674,8 +700,10 @@
         p.queue = pkt_queue;
         p.when = d.when;
         p.adm = adm_cum[pkt_queue];
+        p.first = d.first;
         p.last = d.last;
         p.packet = pkt_id;
+        p.stored = 1;
         peaks.push_back(p);
       end
     end
@@ -722,8 +750,11 @@
       peak_t p;
       int value;
       p = peaks.pop_front();
+      if (!p.stored) continue;
       value = p.adm - take_cum[p.queue];
-      if (value > packet_peak) packet_peak = value;
+      // The slice starts a packet's peak on its first cell. A packet whose first cell found no
+      // pointer starts from the peak that the slice kept from the packets before it.
+      if (p.first || value > packet_peak) packet_peak = value;
       if (p.last) begin
         int ce;
         ce = pkt_fixed_ce.exists(p.packet) ? pkt_fixed_ce[p.packet] : -1;
@@ -742,7 +773,6 @@
         if (ce == 1) marked_count[p.queue] = marked_count[p.queue] + 1;
         if (packet_peak > watermark[p.queue]) watermark[p.queue] = packet_peak;
         counter_event(1, p.queue, p.when);
-        packet_peak = 0;
       end
     end
   endtask
@@ -1037,6 +1067,7 @@
     end else if (drop_valid) begin
       fail("drop_valid without ptr_valid");
     end
+    starved_at[t % 256] = starved_cells;
     snap_alloc[slot(t - PTR_LATENCY)] = alloc_total;
     snap_report[slot(t - PTR_LATENCY)] = report_total;
     resolve_peaks(t);
@@ -1488,6 +1519,23 @@
     check_free_count(what);
   endtask
 
+  // 0x021A may be latched at any edge from the request's start to its response
+  task automatic check_starved_live(string what);
+    logic [63:0] value;
+    int start;
+    int finish;
+    start = cyc;
+    ring_read('h21a, value);
+    finish = cyc;
+    while (cyc < finish + 3) @(posedge clk);
+    if (finish - start > 200) fail($sformatf("%s: read took %0d cycles", what, finish - start));
+    else if (value < starved_at[(start - 1) % 256] || value > starved_at[(finish + 1) % 256])
+      fail($sformatf("%s: 0x021A reads %0d, model %0d to %0d", what, value, starved_at[(start - 1) % 256],
+                     starved_at[(finish + 1) % 256]));
+    else $display("[%0d] %s: 0x021A reads %0d, model %0d to %0d", cyc, what, value, starved_at[(start - 1) % 256],
+                  starved_at[(finish + 1) % 256]);
+  endtask
+
   task automatic check_counters(int q, string what);
     ring_expect('h100 + q, {drop_pkts[q], drop_byte_count[q]}, $sformatf("%s: counter word 0 of queue %0d", what, q));
     ring_expect('h140 + q, {marked_count[q], 18'd0, 14'(watermark[q])}, $sformatf("%s: counter word 1 of queue %0d", what, q));
@@ -1955,6 +2003,162 @@
     mirror_hold = 0;
     drain_all();
     check_status_registers("end");
+    starved_cells_case();
+  endtask
+
+  // cells of admitted packets that find the free lists empty
+  // Raising reserves and the pool size on a nearly full buffer leaves fewer free
+  // pointers than they claim, so packets that fit their reserves run the free lists dry.
+  task automatic starved_cells_case();
+    int limit;
+    int stored;
+    int starved_start;
+    int firsts_start;
+    int unreported_start;
+    int drops_start;
+    int sizes [6];
+    int full_queue;
+    int reports_start;
+    logic [31:0] flow;
+    desc_t rest [$];
+    release_t by_bank [4][$];
+    release_t spares [$];
+    release_t kept [$];
+
+    // fill the shared cells of queues 0 to 7
+    gen_on = 1;
+    gen_rate = 100;
+    gen_q_low = 0;
+    gen_q_high = 7;
+    gen_single_pct = 100;
+    limit = cyc + 12000;
+    while (POINTERS - outstanding_count - lost_min > 40 && cyc < limit) @(posedge clk);
+    gen_on = 0;
+    wait_quiet();
+
+    // hold up to four pointers of every bank for releases later on
+    egress_hold = 1;
+    for (int i = 0; i < 64; i++) deq_fifo.push_back(i % 8);
+    wait_quiet();
+    foreach (egress_fifo[i]) begin
+      if (by_bank[egress_fifo[i].ptr[12:11]].size() < 4) by_bank[egress_fifo[i].ptr[12:11]].push_back(egress_fifo[i]);
+      else kept.push_back(egress_fifo[i]);
+    end
+    egress_fifo.delete();
+    for (int k = 0; k < 4; k++)
+      for (int b = 0; b < 4; b++) if (by_bank[b].size() > k) spares.push_back(by_bank[b][k]);
+    $display("[%0d] exhaustion: %0d pointers held for later releases, by bank %0d %0d %0d %0d", cyc, spares.size(),
+             by_bank[0].size(), by_bank[1].size(), by_bank[2].size(), by_bank[3].size());
+    if (spares.size() < 12) fail($sformatf("%0d pointers held for the later releases, expected 12 or more", spares.size()));
+
+    // report a drop of one flow, so that its next drop is suppressed
+    full_queue = 0;
+    for (int q = 0; q < 8; q++) if (length[q] - int'(set_cur[q][13:0]) > length[full_queue] - int'(set_cur[full_queue][13:0])) full_queue = q;
+    flow = new_flow();
+    reports_start = reports;
+    push_packet(full_queue, 40 * 256, 0, flow);
+    wait_quiet();
+    if (reports != reports_start + 1) fail($sformatf("40-cell packet to the full queue %0d gave %0d reports, expected 1", full_queue,
+                                                     reports - reports_start));
+
+    // raise the reserves of queues 8 to 14 and the pool size over the ring
+    for (int q = 8; q <= 14; q++) set_queue(q, 16, 16383, 3);
+    ring_write('h200, 32);
+    $display("[%0d] exhaustion: reserves of queues 8 to 14 raised to 16 and the pool to 32 with %0d pointers free, V %0d, P - M %0d",
+             cyc, POINTERS - outstanding_count - lost_min, unfilled_now(), pool - (report_total - mirror_rel_total));
+    check_unfilled_live("unfilled reserves after the raise");
+
+    // packets that fill the reserves of queues 8 to 13
+    starved_start = starved_cells;
+    firsts_start = starved_firsts;
+    unreported_start = unreported;
+    drops_start = exhaustion_drops + threshold_drops;
+    sizes = '{5 * 256, 4 * 256 - 100, 3 * 256, 2 * 256 - 255, 256, 1};
+    fork
+      for (int q = 8; q <= 13; q++)
+        for (int i = 0; i < 6; i++) begin
+          push_packet(q, sizes[(i + q) % 6], q % 2, new_flow());
+          cycles(rand_range(2, 6));
+        end
+      begin
+        cycles(60);
+        for (int i = 0; i < 4; i++) check_starved_live($sformatf("starved-cell count during traffic, read %0d", i));
+      end
+    join
+    wait_quiet();
+    stored = 0;
+    for (int q = 8; q <= 13; q++) stored += length[q];
+    $display("[%0d] exhaustion: 96 cells within the raised reserves, %0d stored, %0d found no pointer, %0d of them first cells",
+             cyc, stored, starved_cells - starved_start, starved_firsts - firsts_start);
+    if (starved_firsts == firsts_start) fail("no first cell of an admitted packet found the free lists empty");
+
+    // a drop in the meantime is still a drop, not counted at 0x021A
+    push_packet(full_queue, 40 * 256, 0, flow);
+    wait_quiet();
+    $display("[%0d] exhaustion: flow 0x%08h dropped again on queue %0d with the free lists empty, %0d unreported drops in all",
+             cyc, flow, full_queue, unreported);
+
+    // a packet whose first cells find no pointer and whose later cells meet releases
+    // The releases go to the empty banks one a cycle, from every bank in turn, while
+    // the cells arrive, so each released pointer is given out again from the push side.
+    push_packet(14, 16 * 256 - 30, 0, new_flow());
+    while (enq_fifo.size() > 0) rest.push_back(enq_fifo.pop_front());
+    for (int i = 0; i < 3; i++) enq_fifo.push_back(rest.pop_front());
+    wait_quiet();
+    foreach (spares[i]) begin
+      spares[i].due = cyc + i;
+      egress_fifo.push_back(spares[i]);
+    end
+    egress_hold = 0;
+    foreach (rest[i]) enq_fifo.push_back(rest[i]);
+    wait_quiet();
+    $display("[%0d] exhaustion: queue 14 stored %0d of the 16 cells, %0d pointers released one a cycle from its fourth cell",
+             cyc, length[14], spares.size());
+    if (length[14] == 0) fail("no later cell of a packet that lost its first cell was stored after pointers were released");
+
+    // the suppressed drop is the only drop
+    if (unreported != unreported_start + 1 || exhaustion_drops + threshold_drops != drops_start + 1)
+      fail($sformatf("%0d drops and %0d unreported drops with the free lists empty, expected the suppressed one alone",
+                     exhaustion_drops + threshold_drops - drops_start, unreported - unreported_start));
+    for (int q = 8; q <= 14; q++) begin
+      check_counters(q, "after cells found no pointer");
+      ring_expect('h080 + q, length[q], $sformatf("queue length of queue %0d after cells found no pointer", q));
+    end
+    check_counters(full_queue, "after the suppressed drop");
+    check_status_registers("starved cells");
+    ring_expect('h21a, starved_cells, "cells of admitted packets with no free pointer");
+
+    // the count holds while queues 8 to 14 drain, and a core reset clears it
+    foreach (kept[i]) begin
+      kept[i].due = 0;
+      egress_fifo.push_back(kept[i]);
+    end
+    deq_policy = 1;
+    deq_rate = 100;
+    deq_q_low = 8;
+    deq_q_high = 14;
+    limit = cyc + 2000;
+    do begin
+      @(posedge clk);
+      stored = 0;
+      for (int q = 8; q <= 14; q++) stored += length[q];
+    end while (stored > 0 && cyc < limit);
+    deq_policy = 0;
+    deq_q_low = 0;
+    deq_q_high = 63;
+    wait_quiet();
+    check_status_registers("starved cells drained");
+    ring_expect('h21a, starved_cells, "cells of admitted packets with no free pointer, drained");
+    @(posedge clk);
+    #(period_ns * 0.25);
+    rst_n = 0;
+    cycles(4);
+    #(period_ns * 0.1);
+    rst_n = 1;
+    while (core_down) @(posedge clk);
+    cycles(2);
+    ring_expect('h21a, 0, "cells of admitted packets with no free pointer after a core reset");
+    check_status_registers("starved cells after a core reset");
   endtask
 
   task automatic drop_at(int q, logic [31:0] flow, int gap);
@@ -2289,7 +2493,10 @@
     ring_read('h180, value, KIND_ADDRESS_ERROR);
     ring_read('h204, value, KIND_ADDRESS_ERROR);
     ring_expect('h219, UNFILLED_RESET, "unfilled reserves reset value");
-    ring_read('h21a, value, KIND_ADDRESS_ERROR);
+    // Probe past 0x021A, which holds the starved-cell count from revision tomura_qm_900_eco1 on
+    ring_read('h21b, value, KIND_ADDRESS_ERROR);
+    ring_expect('h21a, 0, "starved-cell count reset value");
+    ring_write('h21a, 5, KIND_ADDRESS_ERROR);
     ring_read('h1000, value, KIND_ADDRESS_ERROR);
     ring_write('h217, 5, KIND_ADDRESS_ERROR);
     ring_write('h219, 5, KIND_ADDRESS_ERROR);
