Run ecc gains a second part after a core reset: error-injection registers
written near an applied injection. For each offset d from 0 to 47 it loads a
waiting injection that flips nothing into 0x0202 or 0x0203, then writes a
one-bit injection while a link word (two-cell packet) or a free-list word
(tenth release into a bank) is written d cycles after the request is sent.
After a second word is written and every word has been read, the corrected
count (0x0210 or 0x0212) must have moved by exactly 1 and the enables must
read 0. The free-list trials hold 7,800 cells in queue 0 so that a written
word is read within a few hundred allocations. The part prints one line per
trial and a summary per memory. The new release counter runs in a process
placed after all others so that the other runs keep their random streams.

diff -ru a/tb/tomura_qm_tb.sv b/tb/tomura_qm_tb.sv
--- a/tb/tomura_qm_tb.sv
+++ b/tb/tomura_qm_tb.sv
@@ -3405,6 +3405,237 @@
     check_free_count("after releases into full banks");
   endtask
 
+  // releases taken by bank since the core reset, counted at the end of the module
+  // A free-list word holds ten released pointers of one bank, so this count tells which release
+  // completes a word. It counts refused releases too, which inject_write never makes.
+  int bank_releases [4];
+
+  // dequeued pointers kept back by bank
+  int held_pointers [4][$];
+
+  // queue releases of held pointers from one bank, one an edge
+  task automatic release_held(int bank, int count);
+    repeat (count) begin
+      release_t entry;
+      entry.ptr = held_pointers[bank].pop_front();
+      entry.due = cyc;
+      egress_fifo.push_back(entry);
+    end
+  endtask
+
+  // keep back exactly 20 pointers of every bank, taken from the head of queue 0
+  // The allocator takes pointers only from the banks that hold nearly the most, so every bank
+  // keeps back the same number. Otherwise the free pointers of a bank that keeps back more are
+  // never handed out while traffic runs.
+  task automatic hold_pointers();
+    int moved;
+    moved = 0;
+    egress_hold = 1;
+    while (held_pointers[0].size() < 20 || held_pointers[1].size() < 20 || held_pointers[2].size() < 20 ||
+           held_pointers[3].size() < 20) begin
+      repeat (16) deq_fifo.push_back(0);
+      moved += 16;
+      wait_quiet();
+      foreach (egress_fifo[i]) held_pointers[egress_fifo[i].ptr / 2048].push_back(egress_fifo[i].ptr);
+      egress_fifo.delete();
+    end
+    egress_hold = 0;
+    for (int b = 0; b < 4; b++) release_held(b, held_pointers[b].size() - 20);
+    fill_queue(0, moved);
+    wait_quiet();
+  endtask
+
+  // run single-cell packets through queue 1 until every pointer free now has been handed out again
+  // A pointer leaves the free list only after its word has been read, so every free-list word
+  // written before the start has then been read and its error counted.
+  task automatic read_free_words();
+    int start;
+    int waiting [$];
+    start = monitor_edge;
+    for (int p = 0; p < POINTERS; p++) if (!outstanding[p]) waiting.push_back(p);
+    gen_q_low = 1;
+    gen_q_high = 1;
+    gen_single_pct = 100;
+    gen_ecn_pct = 0;
+    deq_policy = 1;
+    deq_q_low = 1;
+    deq_q_high = 1;
+    gen_on = 1;
+    while (waiting.size() > 0 && monitor_edge - start < 8000) begin
+      cycles(32);
+      for (int i = waiting.size() - 1; i >= 0; i--) if (handed_edge[waiting[i]] > start) waiting.delete(i);
+    end
+    gen_on = 0;
+    while (enq_have || enq_fifo.size() > 0 || desc_log.size() > 0 || qcells[1].size() > 0) @(posedge clk);
+    deq_policy = 0;
+    wait_quiet();
+    if (waiting.size() > 0)
+      fail($sformatf("%0d free pointers not handed out again in 8000 cycles of traffic", waiting.size()));
+  endtask
+
+  // start at the same phase of clk against ring_clk
+  // The clocks are asynchronous, so the edge at which the core takes a ring write drifts by one
+  // from trial to trial. Waiting for a ring_clk falling edge in the middle of a clk cycle and
+  // starting at the next clk edge sends every request at nearly one phase. If no such edge comes
+  // within 64 ring_clk cycles, the phase barely moves and the trial starts anyway.
+  task automatic align_to_ring();
+    for (int i = 0; i < 64; i++) begin
+      @(negedge ring_clk);
+      if ($realtime - clk_rise_time >= 0.4 * period_ns && $realtime - clk_rise_time < 0.6 * period_ns) break;
+    end
+    @(posedge clk);
+  endtask
+
+  // link injection written while a link word applies the waiting one
+  task automatic link_inject_trial(int offset, inout int corrected, output bit passed);
+    logic [63:0] waiting;
+    logic [63:0] first_word;
+    logic [63:0] count;
+    logic [63:0] value;
+    int moved;
+
+    // load an injection that flips nothing and waits
+    ring_write('h202, 0);
+    ring_write('h202, 32'h0000_4545);
+    ring_read('h202, waiting);
+    if (waiting != 64'h4545) fail($sformatf("link offset %0d: waiting injection reads 0x%08h", offset, waiting));
+
+    // write bit 9 while the second cell writes the first cell's link word
+    align_to_ring();
+    fork
+      ring_write('h202, 32'h0000_0049);
+      begin
+        cycles(offset);
+        push_packet(2, 512, 0, new_flow());
+      end
+    join
+    wait_quiet();
+    ring_read('h202, first_word);
+
+    // write a second link word and read both
+    push_packet(3, 512, 0, new_flow());
+    wait_quiet();
+    repeat (2) deq_fifo.push_back(2);
+    repeat (2) deq_fifo.push_back(3);
+    wait_quiet();
+    ring_read('h210, count);
+    ring_read('h202, value);
+    moved = int'(count) - corrected;
+    corrected = count;
+    passed = moved == 1 && value[6] == 0 && value[14] == 0;
+    $display("[%0d] inject_write: link offset %0d, 0x0210 moved %0d, 0x0202 reads 0x%08h (0x%08h after the first word)%s",
+             cyc, offset, moved, value[31:0], first_word[31:0], passed ? "" : ", FAILED");
+  endtask
+
+  // free-list injection written while a release applies the waiting one
+  task automatic free_inject_trial(int offset, inout int corrected, output bit passed);
+    logic [63:0] waiting;
+    logic [63:0] first_word;
+    logic [63:0] count;
+    logic [63:0] value;
+    int bank;
+    int moved;
+    bank = offset % 4;
+
+    // clear the register and keep back pointers of every bank
+    ring_write('h203, 0);
+    hold_pointers();
+
+    // load an injection that flips nothing, and fill the bank's push word but one
+    ring_write('h203, 32'h0000_8585);
+    release_held(bank, 9 - bank_releases[bank] % 10);
+    wait_quiet();
+    ring_read('h203, waiting);
+    if (waiting != 64'h8585) fail($sformatf("free-list offset %0d: waiting injection reads 0x%08h", offset, waiting));
+
+    // write bit 9 while the tenth release writes a word
+    align_to_ring();
+    fork
+      ring_write('h203, 32'h0000_0089);
+      begin
+        cycles(offset);
+        release_held(bank, 1);
+      end
+    join
+    wait_quiet();
+    ring_read('h203, first_word);
+
+    // write a second word of the bank and read every word
+    release_held(bank, 10);
+    wait_quiet();
+    read_free_words();
+    ring_read('h212, count);
+    ring_read('h203, value);
+    moved = int'(count) - corrected;
+    corrected = count;
+    passed = moved == 1 && value[7] == 0 && value[15] == 0;
+    $display("[%0d] inject_write: free-list offset %0d, bank %0d, 0x0212 moved %0d, 0x0203 reads 0x%08h (0x%08h after the first word)%s",
+             cyc, offset, bank, moved, value[31:0], first_word[31:0], passed ? "" : ", FAILED");
+  endtask
+
+  // error injection registers written near an applied injection
+  task automatic run_inject_write();
+    logic [63:0] value;
+    int corrected;
+    bit passed;
+    string link_failed;
+    string free_failed;
+    max_cycles = 200000;
+    late_allowed = 2;
+    link_failed = "";
+    free_failed = "";
+
+    // link memory
+    ring_read('h210, value);
+    corrected = value;
+    for (int offset = 0; offset < 48; offset++) begin
+      link_inject_trial(offset, corrected, passed);
+      if (!passed) link_failed = {link_failed, $sformatf(" %0d", offset)};
+    end
+    ring_write('h202, 0);
+    ring_expect('h211, 0, "link words with a double-bit error");
+    $display("[%0d] inject_write: link memory, 48 offsets, failed at%s", cyc, link_failed == "" ? " none" : link_failed);
+
+    // hold queue 0 so that the free lists stay short
+    set_queue(0, 8000, 16383, 3);
+    fill_queue(0, 7800);
+    wait_quiet();
+    hold_pointers();
+    $display("[%0d] inject_write: queue 0 holds %0d cells, F %0d", cyc, length[0], POINTERS - outstanding_count - lost_min);
+
+    // check that the tenth release of each bank writes a word
+    for (int bank = 0; bank < 4; bank++) begin
+      ring_write('h203, 32'h0000_8585);
+      release_held(bank, 9 - bank_releases[bank] % 10);
+      wait_quiet();
+      ring_expect('h203, 32'h0000_8585, $sformatf("free-list injection before the tenth release into bank %0d", bank));
+      release_held(bank, 1);
+      wait_quiet();
+      ring_read('h203, value);
+      $display("[%0d] inject_write: tenth release into bank %0d, 0x0203 reads 0x%08h", cyc, bank, value[31:0]);
+      if (value[7] || value[15]) fail($sformatf("the tenth release into bank %0d wrote no free-list word", bank));
+    end
+
+    // free list
+    ring_read('h212, value);
+    corrected = value;
+    for (int offset = 0; offset < 48; offset++) begin
+      free_inject_trial(offset, corrected, passed);
+      if (!passed) free_failed = {free_failed, $sformatf(" %0d", offset)};
+    end
+    ring_write('h203, 0);
+    ring_expect('h213, 0, "free-list words with a double-bit error");
+    $display("[%0d] inject_write: free list, 48 offsets, failed at%s", cyc, free_failed == "" ? " none" : free_failed);
+
+    // give back the held pointers
+    for (int b = 0; b < 4; b++) release_held(b, held_pointers[b].size());
+    wait_quiet();
+    check_status_registers("inject_write");
+    if (link_failed != "" || free_failed != "")
+      fail($sformatf("writes answered with write done were not applied: link offsets%s, free-list offsets%s",
+                     link_failed == "" ? " none" : link_failed, free_failed == "" ? " none" : free_failed));
+  endtask
+
   // bank conflicts
   task automatic measure_dequeue(string what, int span);
     int start;
@@ -3557,7 +3788,11 @@
       "ring": run_ring();
       "core_reset": run_core_reset();
       "ring_reset": run_ring_reset();
-      "ecc": run_ecc();
+      "ecc": begin
+        run_ecc();
+        restart_core();
+        run_inject_write();
+      end
       "bank_conflict": run_bank_conflict();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
@@ -3572,4 +3807,16 @@
     finish_run();
   end
 
+  // count the releases of each bank
+  // This process comes after all others, so that the random streams of the other processes
+  // stay as they were.
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      for (int b = 0; b < 4; b++) bank_releases[b] = 0;
+    end else if (rel_ready === 1'b1) begin
+      if (rel_egress_valid) bank_releases[rel_egress_ptr[12:11]]++;
+      if (rel_mirror_valid) bank_releases[rel_mirror_ptr[12:11]]++;
+    end
+  end
+
 endmodule
