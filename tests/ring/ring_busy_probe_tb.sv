// Tomura-QM ring probe: the edge at which the slice stops owing a response
// and at which a waiting busy answer stops waiting, seen at the ring ports.
//
// Each trial sends a request and a second one at a stepped distance, and
// compares the edge at which the second request's last word comes in with the
// edge at which the first response's last word (or the busy word) is loaded
// into ring_out. The run fails unless each rule has one boundary, at the edge
// that +owed_from and +busy_from give (the interface document's by default).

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


  initial begin
    forever begin
      #0.5555ns;
      clk = ~clk;
    end
  end

  // ring_clk can be held low from the testbench
  bit ring_clk_on = 1;

  initial begin
    #0.2ns;
    forever begin
      #1.111ns;
      if (ring_clk_on || ring_clk) ring_clk = ~ring_clk;
    end
  end

  // the boundaries that the interface document gives, in edges from the
  // edge that loads the response's last word (or the busy word) into ring_out
  int owed_from = -1;
  int busy_from = -2;

  initial begin
    void'($value$plusargs("owed_from=%d", owed_from));
    void'($value$plusargs("busy_from=%d", busy_from));
  end

  int cyc = 0;
  always @(posedge clk) cyc <= cyc + 1;
  int redge = 0;
  always @(posedge ring_clk) redge <= redge + 1;

  function automatic void stop_with(string why);
    $display("PROBE FAIL at ring edge %0d: %s", redge, why);
    $fatal(1, "%s", why);
  endfunction

  // Slots to send, keyed by the ring edge that samples them
  typedef struct { bit valid; bit header; logic [31:0] data; } slot_t;
  slot_t plan [int];

  // words seen on ring_out: the edge that loaded the output register
  typedef struct { int edge_no; bit header; logic [31:0] data; } seen_t;
  seen_t seen [$];

  always @(negedge ring_clk) begin
    slot_t entry;
    if (ring_out_valid) seen.push_back('{redge, ring_out_header, ring_out_data});
    entry = '{0, 0, 32'd0};
    if (plan.exists(redge + 1)) entry = plan[redge + 1];
    ring_in_valid <= entry.valid;
    ring_in_header <= entry.header;
    ring_in_data <= entry.data;
  end

  function automatic logic [31:0] header_word(int kind, int tag, int address);
    return {4'(kind), 5'd0, 3'(tag), 4'd0, 16'(address)};
  endfunction

  // a request whose header is sampled at edge h; returns the edge of its last word
  function automatic int send(int h, bit write, int tag, int address);
    plan[h] = '{1, 1, header_word(write ? 1 : 2, tag, address)};
    if (write) begin
      plan[h + 1] = '{1, 0, 32'd16};
      return h + 1;
    end
    return h;
  endfunction

  // the response to tag: kind and the edge at which its last word was loaded into ring_out
  task automatic response_of(int tag, output int kind, output int last_edge);
    kind = -1;
    last_edge = -1;
    for (int i = 0; i < seen.size(); i++) begin
      if (seen[i].header && seen[i].data[22:20] == 3'(tag) && seen[i].data[31:28] >= 8) begin
        kind = seen[i].data[31:28];
        last_edge = seen[i].edge_no + ((kind == 9) ? 2 : 0);
        if (kind == 9 && (i + 2 >= seen.size() || seen[i + 2].edge_no != last_edge))
          stop_with("read data response not in three consecutive slots");
        return;
      end
    end
  endtask

  task automatic wait_edges(int n);
    repeat (n) @(posedge ring_clk);
  endtask

  // Trial of the owed response: request A (a read), then request B whose last
  // word comes in d edges after A's header. B is taken or answered busy.
  int owed_taken_min = 1000;
  int owed_busy_max = -1000;
  int busy_answered_min = 1000;
  int busy_dropped_max = -1000;
  int trials = 0;

  task automatic owed_trial(int d, bit a_write, bit b_write);
    int h0, sb, kind_a, last_a, kind_b, last_b;
    seen.delete();
    plan.delete();
    h0 = redge + 4;
    void'(send(h0, a_write, 1, a_write ? 'h0201 : 'h0218));
    sb = send(h0 + d - (b_write ? 1 : 0), b_write, 2, 'h0201);
    wait_edges(d + 80);
    response_of(1, kind_a, last_a);
    response_of(2, kind_b, last_b);
    if (kind_a != (a_write ? 8 : 9)) stop_with($sformatf("owed d %0d: request A answered with kind %0d", d, kind_a));
    if (kind_b == 10) begin
      if (sb - last_a > owed_busy_max) owed_busy_max = sb - last_a;
    end else if (kind_b == (b_write ? 8 : 9)) begin
      if (sb - last_a < owed_taken_min) owed_taken_min = sb - last_a;
    end else begin
      stop_with($sformatf("owed d %0d: request B answered with kind %0d", d, kind_b));
    end
    $display("owed A %s B %s d %0d: B's last word in at %0d, A's last word out at %0d (B - A = %0d): B %s",
             a_write ? "write" : "read", b_write ? "write" : "read", d, sb, last_a, sb - last_a,
             kind_b == 10 ? "busy" : "taken");
    trials++;
    wait_edges(20);
  endtask

  // Trial of the waiting busy answer: request A (a read), then reads B and C
  // that come k edges apart, d edges after A. A busy answer waits only while
  // A's response is going out, so d is stepped across that time. Where B is
  // answered busy and C is not taken, C is answered busy or dropped.
  task automatic busy_trial(int d, int k);
    int h0, sb, sc, kind_a, last_a, kind_b, last_b, kind_c, last_c;
    seen.delete();
    plan.delete();
    h0 = redge + 4;
    void'(send(h0, 0, 1, 'h0218));
    sb = send(h0 + d, 0, 2, 'h0218);
    sc = send(h0 + d + k, 0, 3, 'h0201);
    wait_edges(d + 80);
    response_of(1, kind_a, last_a);
    response_of(2, kind_b, last_b);
    response_of(3, kind_c, last_c);
    if (kind_a != 9) stop_with($sformatf("busy d %0d: A kind %0d", d, kind_a));
    $display("busy d %0d k %0d: A out at %0d, B in at %0d kind %0d out at %0d, C in at %0d kind %0d",
             d, k, last_a, sb, kind_b, last_b, sc, kind_c);
    if (kind_b == 10 && kind_c != 9) begin
      if (kind_c == 10) begin
        if (sc - last_b < busy_answered_min) busy_answered_min = sc - last_b;
      end else if (kind_c == -1) begin
        if (sc - last_b > busy_dropped_max) busy_dropped_max = sc - last_b;
      end else begin
        stop_with($sformatf("busy d %0d: request C answered with kind %0d", d, kind_c));
      end
      $display("busy d %0d k %0d: C's last word in at %0d, B's busy word out at %0d (C - B = %0d): C %s",
               d, k, sc, last_b, sc - last_b, kind_c == 10 ? "busy" : "dropped");
      trials++;
    end
    wait_edges(20);
  endtask

  // A data word right after a complete write frame to this slice is outside
  // the frame: it leaves on ring_out three edges after it came in, unchanged.
  task automatic frame_trial(bit read);
    int h0, last, kind, last_out;
    bit found;
    seen.delete();
    plan.delete();
    h0 = redge + 4;
    last = send(h0, !read, 1, read ? 'h0201 : 'h0201);
    plan[last + 1] = '{1, 0, 32'h5a5a0001};
    wait_edges(80);
    response_of(1, kind, last_out);
    if (kind != (read ? 9 : 8)) stop_with($sformatf("frame trial: request answered with kind %0d", kind));
    found = 0;
    foreach (seen[i]) if (!seen[i].header && seen[i].data == 32'h5a5a0001) begin
      if (seen[i].edge_no != last + 1 + 3) stop_with($sformatf("extra data word out at edge %0d, in at %0d", seen[i].edge_no, last + 1));
      found = 1;
    end
    if (!found) stop_with("the data word after a complete frame was not forwarded");
    $display("frame %s: the data word after the frame came in at %0d and left at %0d", read ? "read" : "write", last + 1, last + 4);
    wait_edges(20);
  endtask

  // ring_clk held low for a while: traffic in clk goes on, and the ring works
  // again when the clock returns
  int redge_at_stop = 0;
  int enq_left = 0;
  int deq_left = 0;
  int given [$];
  int returned [$];

  always @(negedge clk) begin
    enq_valid <= 0;
    if (enq_left > 0) begin
      enq_valid <= 1;
      enq_queue <= 6'd2;
      enq_first <= 1;
      enq_last <= 1;
      enq_cell_bytes <= 9'd64;
      enq_pkt_bytes <= 14'd64;
      enq_flow <= 32'(enq_left);
      if (enq_ready) enq_left--;
    end
    deq_valid <= 0;
    if (deq_left > 0) begin
      deq_valid <= 1;
      deq_queue <= 6'd2;
      if (deq_ready) deq_left--;
    end
    if (ptr_valid) begin
      if (ptr_discard) stop_with("a cell was discarded while ring_clk was stopped");
      given.push_back(ptr_cell);
    end
    if (cell_valid) begin
      if (cell_none) stop_with("an empty response while ring_clk was stopped");
      returned.push_back(cell_ptr);
    end
  end

  task automatic stopped_clock_trial();
    int h0, kind, last_out;
    wait_edges(4);
    @(negedge ring_clk);
    ring_clk_on = 0;
    redge_at_stop = redge;
    repeat (20) @(posedge clk);
    enq_left = 200;
    repeat (40) @(posedge clk);
    deq_left = 200;
    repeat (600) @(posedge clk);
    if (given.size() != 200 || returned.size() != 200) stop_with($sformatf("%0d pointers and %0d cells while ring_clk was stopped", given.size(), returned.size()));
    foreach (given[i]) if (given[i] != returned[i]) stop_with("cells came back out of order");
    if (redge_at_stop != redge) stop_with("ring_clk did not stop");
    ring_clk_on = 1;
    wait_edges(10);
    seen.delete();
    plan.delete();
    h0 = redge + 4;
    void'(send(h0, 0, 6, 'h0082));
    wait_edges(80);
    response_of(6, kind, last_out);
    if (kind != 9) stop_with($sformatf("ring read after the clock returned answered with kind %0d", kind));
    $display("stopped ring_clk: 200 cells in and out of queue 2 in order, the ring answered a read after the clock returned");
  endtask

  initial begin
    #1ns;
    rst_n = 0;
    ring_rst_n = 0;
    repeat (8) @(posedge clk);
    ring_rst_n = 1;
    #0.3ns;
    rst_n = 1;
    while (!enq_ready) begin
      @(posedge clk);
      if (cyc > 2000) stop_with("initialization did not end");
    end
    wait_edges(10);
    for (int a = 0; a < 2; a++) for (int b = 0; b < 2; b++) for (int d = 3; d < 32; d++) owed_trial(d, a, b);
    for (int d = 6; d < 30; d++) for (int k = 1; k < 4; k++) busy_trial(d, k);
    frame_trial(0);
    frame_trial(1);
    stopped_clock_trial();
    $display("owed response: taken from B - A = %0d, busy up to B - A = %0d", owed_taken_min, owed_busy_max);
    $display("waiting busy answer: answered busy from C - B = %0d, dropped up to C - B = %0d", busy_answered_min, busy_dropped_max);
    if (owed_taken_min != owed_busy_max + 1) stop_with("the owed response has no single boundary");
    if (busy_answered_min != busy_dropped_max + 1) stop_with("the waiting busy answer has no single boundary");
    if (owed_taken_min != owed_from)
      stop_with($sformatf("a request is taken from %0d edges after the response's last word is out, expected %0d",
                          owed_taken_min, owed_from));
    if (busy_answered_min != busy_from)
      stop_with($sformatf("a request is answered busy from %0d edges after the busy word is out, expected %0d",
                          busy_answered_min, busy_from));
    $display("PROBE PASS, %0d trials", trials);
    $finish(0);
  end

  initial begin
    #1ms;
    stop_with("simulation time limit");
  end

endmodule
