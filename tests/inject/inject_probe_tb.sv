// Tomura-QM error-injection probe, on the slice's ports with monitors inside.
//
// Part 1, a write of an injection register that the core takes near the edge
// at which the waiting injection is applied. For each trial the register is
// written with bit 0 enabled, which waits for the next write to its memory.
// A second write (bit 1 enabled) is sent over the ring, and the trigger of a
// memory write (a cell appended behind another for the link memory, ten
// releases into bank 0 for the free list) is started a number of cycles
// later, stepped by one from trial to trial, from either clk edge of a ring
// cycle. Monitors take the edge A at which the first injection is applied and
// the edge W at which the core takes the second write. A trial with W < A must
// apply the second value at A, and every other trial must apply the first value
// at A and the second at the next write, with the enables clear after it. The
// trials are sorted by W - A into four classes (below 0, 0, 1 and above 1), and
// the run fails if a trial ends otherwise or if a class is never reached.
//
// Part 2, link memory only: a link injection stays waiting through an append
// to an empty queue; injections whose bits cancel or lie beyond the 39-bit
// word count nothing, and a one-bit injection counts once (+control_step=0
// must fail).
//
// Part 3, a link word with a double-bit error read by the request of edge k:
// the request gets its cell, the cells from descriptor edges k + kept_from on
// stay in the queue and are seen by requests from their edge e + 4 on, and the
// earlier ones are lost (kept_from is -1 by default; -2 must fail).

`timescale 1ns / 1ps

module tb;

  localparam int KIND_WRITE = 1;
  localparam int KIND_READ = 2;
  localparam int KIND_WRITE_DONE = 8;
  localparam int KIND_READ_DATA = 9;

  logic        clk = 0;
  logic        rst_n = 0;
  logic        ring_clk = 0;
  logic        ring_rst_n = 0;
  logic        scan_en = 0;
  logic        scan_mode = 0;
  logic [8:0]  scan_in = '0;
  wire  [8:0]  scan_out;
  logic        enq_valid = 0;
  wire         enq_ready;
  logic [5:0]  enq_queue = '0;
  logic        enq_first = 0;
  logic        enq_last = 0;
  logic [8:0]  enq_cell_bytes = '0;
  logic [13:0] enq_pkt_bytes = '0;
  logic        enq_ecn = 0;
  logic [31:0] enq_flow = '0;
  wire         ptr_valid;
  wire  [12:0] ptr_cell;
  wire         ptr_discard;
  logic        deq_valid = 0;
  wire         deq_ready;
  logic [5:0]  deq_queue = '0;
  wire         cell_valid;
  wire         cell_none;
  wire  [12:0] cell_ptr;
  wire  [8:0]  cell_bytes;
  wire         cell_first;
  wire         cell_last;
  wire         cell_ce;
  wire  [5:0]  cell_queue;
  wire         rel_ready;
  logic        rel_egress_valid = 0;
  logic [12:0] rel_egress_ptr = '0;
  logic        rel_mirror_valid = 0;
  logic [12:0] rel_mirror_ptr = '0;
  wire         drop_valid;
  wire  [12:0] drop_ptr;
  wire  [5:0]  drop_queue;
  wire  [13:0] drop_bytes;
  wire         drop_reason;
  wire  [63:0] qstat_nonempty;
  logic        ring_in_valid = 0;
  logic        ring_in_header = 0;
  logic [31:0] ring_in_data = '0;
  wire         ring_out_valid;
  wire         ring_out_header;
  wire  [31:0] ring_out_data;

  tomura_qm dut (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out),
    .enq_valid(enq_valid), .enq_ready(enq_ready), .enq_queue(enq_queue),
    .enq_first(enq_first), .enq_last(enq_last), .enq_cell_bytes(enq_cell_bytes),
    .enq_pkt_bytes(enq_pkt_bytes), .enq_ecn(enq_ecn), .enq_flow(enq_flow),
    .ptr_valid(ptr_valid), .ptr_cell(ptr_cell), .ptr_discard(ptr_discard),
    .deq_valid(deq_valid), .deq_ready(deq_ready), .deq_queue(deq_queue),
    .cell_valid(cell_valid), .cell_none(cell_none), .cell_ptr(cell_ptr), .cell_bytes(cell_bytes),
    .cell_first(cell_first), .cell_last(cell_last), .cell_ce(cell_ce), .cell_queue(cell_queue),
    .rel_ready(rel_ready), .rel_egress_valid(rel_egress_valid), .rel_egress_ptr(rel_egress_ptr),
    .rel_mirror_valid(rel_mirror_valid), .rel_mirror_ptr(rel_mirror_ptr),
    .drop_valid(drop_valid), .drop_ptr(drop_ptr), .drop_queue(drop_queue),
    .drop_bytes(drop_bytes), .drop_reason(drop_reason), .qstat_nonempty(qstat_nonempty),
    .ring_in_valid(ring_in_valid), .ring_in_header(ring_in_header), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_header(ring_out_header), .ring_out_data(ring_out_data)
  );

  // first descriptor edge, from the request's edge k, whose cell survives a link double-bit error
  int    kept_from = -1;
  // corrected words expected from the one-bit control case (1; a run with 0 must fail)
  int    control_step = 1;

  initial begin
    void'($value$plusargs("kept_from=%d", kept_from));
    void'($value$plusargs("control_step=%d", control_step));
    forever begin
      #0.5555ns;
      clk = ~clk;
    end
  end

  initial begin
    #0.2ns;
    forever begin
      #1.111ns;
      ring_clk = ~ring_clk;
    end
  end

  int cyc = 0;
  always @(posedge clk) cyc <= cyc + 1;

  function automatic void stop_with(string why);
    $display("PROBE FAIL at cycle %0d: %s", cyc, why);
    $fatal(1, "%s", why);
  endfunction

  // ---------------------------------------------------------------- monitors
  // memory under test: 0 link, 1 free list
  int          memory = 0;
  int          applied_count = 0;
  int          applied_edge [$];
  int          applied_bits [$];
  int          write_edge = -1;
  logic [15:0] inject_address;
  bit          second_sent = 0;

  always @(posedge clk) begin
    if (memory == 0 && dut.u_link.inject_applied) begin
      int bits;
      bits = 0;
      for (int i = 0; i < 39; i++) if (dut.u_link.inject_mask[i]) bits |= 1 << i;
      applied_edge.push_back(cyc);
      applied_bits.push_back(bits);
    end
    if (memory == 1 && |dut.u_free_list.bank_inject) begin
      int bits;
      bits = 0;
      for (int i = 0; i < 31; i++) if (dut.u_free_list.inject_mask[i]) bits |= 1 << i;
      applied_edge.push_back(cyc);
      applied_bits.push_back(bits);
    end
    if (dut.u_config.req_valid && dut.u_config.req_write && dut.u_config.req_addr == inject_address
        && !dut.u_config.core_cancel && write_edge < 0 && second_sent) begin
      write_edge = cyc;
    end
  end

  // ---------------------------------------------------------------- ring controller
  typedef struct { bit valid; bit header; logic [31:0] data; } slot_t;
  typedef struct { int kind; int tag; int address; logic [63:0] data; } response_t;

  slot_t       ring_tx [$];
  response_t   ring_rx [$];
  int          next_tag = 0;
  int          frame_left = 0;
  logic [31:0] frame [3];
  int          frame_count = 0;

  function automatic int frame_words(int kind);
    if (kind == KIND_WRITE) return 2;
    if (kind == KIND_READ_DATA) return 3;
    return 1;
  endfunction

  always @(negedge ring_clk) begin
    slot_t entry;
    if (ring_out_valid) begin
      if (ring_out_header) begin
        frame[0] = ring_out_data;
        frame_count = 1;
        frame_left = frame_words(ring_out_data[31:28]) - 1;
      end else if (frame_left > 0) begin
        frame[frame_count] = ring_out_data;
        frame_count++;
        frame_left--;
      end
      if (frame_left == 0 && frame_count > 0) begin
        response_t r;
        r.kind = frame[0][31:28];
        r.tag = frame[0][22:20];
        r.address = frame[0][15:0];
        r.data = (r.kind == KIND_READ_DATA) ? {frame[1], frame[2]} : 64'd0;
        ring_rx.push_back(r);
        frame_count = 0;
      end
    end
    entry = '{0, 0, 32'd0};
    if (ring_tx.size() > 0 && ring_rst_n) entry = ring_tx.pop_front();
    ring_in_valid <= entry.valid;
    ring_in_header <= entry.header;
    ring_in_data <= entry.data;
  end

  task automatic ring_transact(int kind, int address, logic [31:0] value, output response_t r);
    int tag;
    bit got;
    tag = next_tag;
    next_tag = (next_tag + 1) % 8;
    ring_tx.push_back('{1, 1, {4'(kind), 5'd0, 3'(tag), 4'd0, 16'(address)}});
    if (kind == KIND_WRITE) ring_tx.push_back('{1, 0, value});
    repeat (4) ring_tx.push_back('{0, 0, 32'd0});
    got = 0;
    for (int i = 0; i < 3000 && !got; i++) begin
      @(negedge ring_clk);
      foreach (ring_rx[j]) begin
        if (ring_rx[j].tag == tag) begin
          r = ring_rx[j];
          ring_rx.delete(j);
          got = 1;
          break;
        end
      end
    end
    if (!got) stop_with($sformatf("no ring response for address 0x%04h", address));
  endtask

  task automatic ring_read(int address, output logic [63:0] value);
    response_t r;
    ring_transact(KIND_READ, address, 0, r);
    if (r.kind != KIND_READ_DATA) stop_with($sformatf("read of 0x%04h answered with kind %0d", address, r.kind));
    value = r.data;
  endtask

  task automatic ring_write(int address, logic [31:0] value);
    response_t r;
    ring_transact(KIND_WRITE, address, value, r);
    if (r.kind != KIND_WRITE_DONE) stop_with($sformatf("write of 0x%04h answered with kind %0d", address, r.kind));
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // ---------------------------------------------------------------- traffic
  // Descriptors and requests are driven at the falling edge, where a
  // registered ready holds until the next rising edge.
  int desc_left = 0;
  int desc_queue = 0;
  int req_left = 0;
  int req_queue = 0;
  int rel_list [$];
  int rel_left = 0;
  int held_bank0 [$];
  int cells_out = 0;
  int ptr_log [$];
  int cell_log [$];
  int desc_edges [$];
  int req_edges [$];

  always @(posedge clk) begin
    if (enq_valid && enq_ready) desc_edges.push_back(cyc);
    if (deq_valid && deq_ready) req_edges.push_back(cyc);
  end

  always @(negedge clk) begin
    enq_valid <= 0;
    if (desc_left > 0) begin
      enq_valid <= 1;
      enq_queue <= 6'(desc_queue);
      enq_first <= 1;
      enq_last <= 1;
      enq_cell_bytes <= 9'd64;
      enq_pkt_bytes <= 14'd64;
      enq_flow <= 32'(desc_left);
      if (enq_ready) desc_left--;
    end
    deq_valid <= 0;
    if (req_left > 0) begin
      deq_valid <= 1;
      deq_queue <= 6'(req_queue);
      if (deq_ready) req_left--;
    end
    rel_egress_valid <= 0;
    if (rel_left > 0 && rel_ready) begin
      rel_egress_valid <= 1;
      rel_egress_ptr <= 13'(rel_list.pop_front());
      rel_left--;
    end
    if (ptr_valid && ptr_discard) stop_with("a descriptor of the probe was discarded");
    if (ptr_valid) ptr_log.push_back(ptr_cell);
    if (cell_valid) cell_log.push_back(cell_none ? -1 : cell_ptr);
    if (cell_valid && !cell_none) begin
      cells_out++;
      if (cell_ptr[12:11] == 2'd0) held_bank0.push_back(cell_ptr);
    end
  end

  // one write of the memory under test
  task automatic trigger();
    if (memory == 0) begin
      desc_queue = 0;
      desc_left = 1;
    end else begin
      if (held_bank0.size() < 10) stop_with("too few bank-0 pointers left to release");
      repeat (10) rel_list.push_back(held_bank0.pop_front());
      rel_left = 10;
    end
  endtask

  // ---------------------------------------------------------------- trials
  int reached [string];

  task automatic trial(int offset, int phase);
    logic [63:0] first_read;
    logic [63:0] second_read;
    int a;
    int delta;
    int first_bits;
    string kind;
    string seen;
    bit second_applied;
    int enable_a;
    int field_mask;

    enable_a = (memory == 0) ? 'h40 : 'h80;
    field_mask = (memory == 0) ? 'h7fff : 'hffff;

    ring_write(inject_address, enable_a | 0);
    cycles(20);
    applied_edge.delete();
    applied_bits.delete();
    write_edge = -1;
    // start on the first or the second clk edge of a ring cycle, so that the
    // trigger falls on both phases of the crossing
    @(negedge ring_clk);
    cycles(1 + phase);
    second_sent = 1;
    fork
      ring_write(inject_address, enable_a | 1);
      begin
        cycles(offset);
        trigger();
      end
    join
    cycles(40);
    second_sent = 0;
    if (applied_edge.size() != 1) stop_with($sformatf("offset %0d: %0d injections applied in the trial, 1 expected", offset, applied_edge.size()));
    if (write_edge < 0) stop_with($sformatf("offset %0d: the second write was not seen at the core", offset));
    a = applied_edge[0];
    first_bits = applied_bits[0];
    delta = write_edge - a;
    ring_read(inject_address, first_read);

    // a further write of the memory shows whether the second value still waits
    applied_edge.delete();
    applied_bits.delete();
    trigger();
    cycles(40);
    second_applied = applied_edge.size() == 1 && applied_bits[0] == 2;
    ring_read(inject_address, second_read);

    if (delta < 0) kind = "before";
    else if (delta == 0) kind = "at";
    else if (delta == 1) kind = "next";
    else kind = "after";
    reached[kind] = 1;

    seen = $sformatf("applied bits 0x%0h at A, register 0x%04h after, %s at the next write, register 0x%04h after it",
                     first_bits, first_read[15:0] & field_mask,
                     second_applied ? "bit 1 applied" : (applied_edge.size() == 0 ? "nothing applied" : "other"),
                     second_read[15:0] & field_mask);
    $display("[%0d] %s offset %0d phase %0d: W - A = %0d, %s: %s", cyc, memory == 0 ? "link" : "free", offset, phase, delta, kind, seen);

    // replaced before A, or applied at the next write
    if (kind == "before") begin
      if (first_bits != 2 || (first_read[15:0] & field_mask) != 1 || applied_edge.size() != 0)
        stop_with($sformatf("offset %0d: W - A = %0d, not replaced as expected", offset, delta));
    end else if (first_bits != 1 || (first_read[15:0] & field_mask) != (enable_a | 1) || !second_applied
                 || (second_read[15:0] & field_mask) != 1) begin
      stop_with($sformatf("offset %0d: W - A = %0d, second write not applied at the next write", offset, delta));
    end

    // clear the register, which also frees a stuck injection
    ring_write(inject_address, 0);
    cycles(20);
  endtask

  task automatic run_memory(int which, int offsets);
    memory = which;
    inject_address = (which == 0) ? 16'h0202 : 16'h0203;
    reached.delete();
    for (int offset = 0; offset < offsets; offset++) for (int phase = 0; phase < 2; phase++) trial(offset, phase);
    foreach (reached[k]) $display("%s: class %s reached", which == 0 ? "link" : "free", k);
    if (!reached.exists("before") || !reached.exists("at") || !reached.exists("next") || !reached.exists("after"))
      stop_with($sformatf("%s: only %0d of the four classes reached", which == 0 ? "link" : "free", reached.num()));
  endtask

  // ---------------------------------------------------------------- a cell into an empty queue
  // A waiting link injection stays waiting while a cell is appended to an
  // empty queue (no link word is written), and is taken by the next append
  // behind a cell.
  task automatic empty_append_case();
    logic [63:0] value;
    ring_write('h0202, 'h0045);
    cycles(10);
    desc_queue = 5;
    desc_left = 1;
    cycles(20);
    ring_read('h0202, value);
    if ((value & 'h4040) == 0) stop_with("a cell appended to an empty queue took the link injection");
    desc_left = 1;
    cycles(20);
    ring_read('h0202, value);
    if ((value & 'h4040) != 0) stop_with("the append behind a cell did not take the link injection");
    req_queue = 5;
    req_left = 2;
    cycles(30);
    $display("empty queue: the injection waited through an append to an empty queue and was taken by the next append");
  endtask

  // ---------------------------------------------------------------- injections that flip nothing
  // Queue 4 gets X1, then the injection, then X2 (whose link word X1 -> X2
  // takes the injection) and X3; draining the queue reads that word. Two
  // enables on one bit, or bits beyond the 39-bit link word, must leave the
  // counts at 0x0210 and 0x0211 unchanged; one bit inside it must count once.
  task automatic no_flip_case(logic [31:0] inject, int corrected_step);
    logic [63:0] before_c, before_d, after_c, after_d, value;
    ring_read('h0210, before_c);
    ring_read('h0211, before_d);
    desc_queue = 4;
    desc_left = 1;
    cycles(20);
    ring_write('h0202, inject);
    cycles(10);
    desc_left = 2;
    cycles(20);
    ring_read('h0202, value);
    if ((value & 'h4040) != 0) stop_with($sformatf("injection 0x%04h was not taken by the next link write", inject));
    req_queue = 4;
    req_left = 3;
    cycles(30);
    ring_read('h0210, after_c);
    ring_read('h0211, after_d);
    $display("no flip: injection 0x%04h: corrected %0d, double %0d", inject, after_c - before_c, after_d - before_d);
    if (after_c - before_c != corrected_step || after_d != before_d)
      stop_with($sformatf("injection 0x%04h counted %0d corrected and %0d double, expected %0d and 0",
                          inject, after_c - before_c, after_d - before_d, corrected_step));
  endtask

  // ---------------------------------------------------------------- link double-bit error
  // Queue 3 holds X1, X2 and X3, and the link word X1 -> X2 carries a
  // double-bit error. Single-cell packets to queue 3 come in every cycle from
  // edge k - 6 to k + 2, and the request taken at edge k reads the bad word.
  // The interface document says: X1 is delivered to that request, and the
  // queue then holds exactly the cells from edge k - 1 on, in order.
  task automatic link_double_trial();
    int x1, k, n;
    int expected [$];
    int got [$];
    logic [63:0] value;
    desc_queue = 3;
    ptr_log.delete();
    desc_left = 1;
    cycles(20);
    x1 = ptr_log[0];
    ring_write('h0202, 'h4140);
    cycles(10);
    desc_left = 1;
    cycles(20);
    ring_read('h0202, value);
    if ((value & 'h4040) != 0) stop_with("the double-bit injection was not applied");
    desc_left = 1;
    cycles(20);
    ptr_log.delete();
    cell_log.delete();
    desc_edges.delete();
    req_edges.delete();
    req_queue = 3;
    desc_left = 9;
    cycles(6);
    req_left = 6;
    cycles(40);
    if (desc_edges.size() != 9 || req_edges.size() != 6 || ptr_log.size() != 9 || cell_log.size() != 6)
      stop_with("the descriptors or the requests of the error case were not taken as planned");
    k = req_edges[0];
    if (cell_log[0] != x1) stop_with("the request that read the bad word did not get X1");
    for (int i = 0; i < 9; i++) if (desc_edges[i] >= k + kept_from) expected.push_back(ptr_log[i]);
    // requests after k see a kept cell from its descriptor's edge e + 4 on
    for (int j = 1; j < 6; j++) begin
      int want;
      want = -1;
      if (expected.size() > 0 && desc_edges[9 - expected.size()] + 4 <= req_edges[j]) want = expected.pop_front();
      $display("link double: request at edge k + %0d gets %s", req_edges[j] - k, cell_log[j] < 0 ? "cell_none" : $sformatf("0x%0h", cell_log[j]));
      if (cell_log[j] != want) stop_with($sformatf("request at edge k + %0d got %0d, expected %0d", req_edges[j] - k, cell_log[j], want));
    end
    got.delete();
    n = 0;
    while (n < 30) begin
      cell_log.delete();
      req_left = 1;
      cycles(12);
      if (cell_log.size() != 1) stop_with("no response to a drain request");
      if (cell_log[0] < 0) break;
      got.push_back(cell_log[0]);
      n++;
    end
    $display("link double: request at edge k = %0d; descriptors at edges k %0d to k + %0d; %0d more cells drained",
             k, desc_edges[0] - k, desc_edges[8] - k, got.size());
    if (got.size() != expected.size()) stop_with($sformatf("%0d cells kept, %0d expected", got.size(), expected.size()));
    foreach (got[i]) if (got[i] != expected[i]) stop_with("kept cells differ from the cells of edge k - 1 on");
    ring_read('h0211, value);
    if (value != 1) stop_with($sformatf("link double-bit count %0d, 1 expected", value));
    $display("link double: X1 delivered at k; the cells from edge k %0d on kept, the earlier ones lost; one double-bit error counted",
             kept_from);
  endtask

  initial begin
    #1ns;
    rst_n = 0;
    ring_rst_n = 0;
    cycles(8);
    ring_rst_n = 1;
    #0.3ns;
    rst_n = 1;
    while (!enq_ready || !deq_ready || !rel_ready) begin
      @(posedge clk);
      if (cyc > 2000) stop_with("initialization did not end");
    end
    cycles(4);

    // link memory: queue 0 holds a cell, so every further cell writes a link word
    desc_queue = 0;
    desc_left = 1;
    cycles(20);
    run_memory(0, 16);

    // free list: dequeued cells of queue 1 give the bank-0 pointers to release
    desc_queue = 1;
    desc_left = 2400;
    req_queue = 1;
    cycles(10);
    req_left = 2400;
    while (desc_left > 0 || req_left > 0) cycles(1);
    cycles(20);
    $display("[%0d] %0d bank-0 pointers held for the free-list trials", cyc, held_bank0.size());
    run_memory(1, 8);

    empty_append_case();
    no_flip_case('h4545, 0);   // bits A and B both 5
    no_flip_case('h006d, 0);   // bit A 45
    no_flip_case('h7f68, 0);   // bits A 40 and B 63
    no_flip_case('h0045, control_step);   // bit A 5: one corrected word
    link_double_trial();

    $display("[%0d] PROBE PASS", cyc);
    $finish(0);
  end

  initial begin
    #2ms;
    stop_with("simulation time limit");
  end

endmodule
