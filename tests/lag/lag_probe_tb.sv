// Tomura-QM admission lag probe

`timescale 1ns / 1ps

module tb;

  localparam int POINTERS = 8192;
  localparam int BANK_POINTERS = 2048;
  localparam int MARGIN = 8;
  // every packet is a single cell, the probe too
  localparam int PROBE_CELLS = 1;
  localparam int SPAN = 10;
  localparam int PTR_LATENCY = 5;
  localparam int CELL_LATENCY = 6;

  localparam int KIND_WRITE = 1;
  localparam int KIND_READ = 2;
  localparam int KIND_WRITE_DONE = 8;
  localparam int KIND_READ_DATA = 9;

  localparam int ADDR_POOL_SIZE = 'h200;
  localparam int ADDR_LINK_INJECT = 'h202;
  localparam int ADDR_LINK_DOUBLE = 'h211;
  localparam int ADDR_RELEASE_ERRORS = 'h215;
  localparam int ADDR_FREE_COUNT = 'h217;
  localparam int ADDR_UNFILLED = 'h219;
  localparam int ADDR_LENGTH = 'h080;

  // queues of the probe
  localparam int PROBE_QUEUE = 1;
  localparam int BEYOND_QUEUE = 2;
  localparam int APPEND_QUEUE = 3;
  localparam int DEQUEUE_QUEUE = 4;
  localparam int WRITE_QUEUE = 5;
  localparam int KEEP_QUEUE = 6;
  localparam int LOSS_QUEUE = 7;
  localparam int FILLER_QUEUE = 63;
  localparam int DEFAULT_RESERVE = 16;
  localparam int LOSS_RESERVE = 2;
  localparam int POOL_SIZE = 4;

  // port actions
  localparam int ACT_ENQ = 0;
  localparam int ACT_DEQ = 1;
  localparam int ACT_EGRESS = 2;
  localparam int ACT_MIRROR = 3;

  // measured events
  localparam int EV_NONE = 0;
  localparam int EV_ALLOC = 1;
  localparam int EV_RELEASE = 2;
  localparam int EV_APPEND = 3;
  localparam int EV_DEQUEUE = 4;
  localparam int EV_RESERVE = 5;
  localparam int EV_LOSS = 6;
  localparam int EV_KEEP_POOL = 7;
  localparam int EV_KEEP = 8;
  localparam int EV_MIRROR_POOL = 9;
  localparam int EV_MIRROR = 10;
  localparam int EVENTS = 11;

  // ports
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

  // clocks
  real period_ns = 1.111;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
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

  // slice model
  int queue_cells [64][$];
  int held [$];
  int kept [$];
  bit outstanding [POINTERS];
  int leaked = 0;
  int mirrored = 0;
  int pool_size = 16;
  int filler_reserve = DEFAULT_RESERVE;
  int next_flow = 1;

  function automatic int pool_unused();
    return (pool_size > mirrored) ? pool_size - mirrored : 0;
  endfunction

  function automatic int bank_outstanding(int bank);
    int count;
    count = 0;
    for (int p = bank * BANK_POINTERS; p < (bank + 1) * BANK_POINTERS; p++) if (outstanding[p]) count++;
    return count;
  endfunction

  // planned port actions, each at an edge
  typedef struct {
    int          at;
    int          action;
    int          queue;
    int          ptr;
    bit          probe;
    bit          strict;
  } action_t;

  typedef struct {
    int at;
    int queue;
    bit probe;
  } sent_t;

  action_t plan [$];
  sent_t   sent [$];
  sent_t   requests [$];
  string   probe_outcome = "";
  string   event_outcome = "";

  function automatic void plan_action(int at, int action, int queue, int ptr, bit probe, bit strict);
    action_t a;
    a.at = at;
    a.action = action;
    a.queue = queue;
    a.ptr = ptr;
    a.probe = probe;
    a.strict = strict;
    plan.push_back(a);
  endfunction

  // Sample and drive at the falling edge. A registered ready seen there holds
  // until the next rising edge, so an action driven now is taken at edge cyc + 1
  // exactly when its ready is high.
  always @(negedge clk) begin
    int next_edge;
    bit enq_used;
    bit deq_used;
    bit egress_used;
    bit mirror_used;
    action_t waiting [$];
    waiting.delete();
    next_edge = cyc + 1;

    // collect pointer responses
    if (ptr_valid) begin
      sent_t s;
      string result;
      if (sent.size() == 0) stop_with("ptr response without a descriptor");
      s = sent.pop_front();
      if (cyc - s.at != PTR_LATENCY) stop_with($sformatf("ptr response %0d edges after its descriptor", cyc - s.at));
      if (drop_valid) begin
        if (ptr_discard) stop_with("drop report with ptr_discard set");
        if (outstanding[ptr_cell]) stop_with($sformatf("kept pointer 0x%0h is already out", ptr_cell));
        outstanding[ptr_cell] = 1;
        kept.push_back(ptr_cell);
        mirrored++;
        result = "K";
      end else if (!ptr_discard) begin
        if (outstanding[ptr_cell]) stop_with($sformatf("pointer 0x%0h given out twice", ptr_cell));
        outstanding[ptr_cell] = 1;
        queue_cells[s.queue].push_back(ptr_cell);
        result = "S";
      end else begin
        result = "X";
      end
      if (s.probe) probe_outcome = (result == "S") ? "A" : "D";
      else event_outcome = result;
    end

    // collect cell responses
    if (cell_valid) begin
      sent_t r;
      int expected;
      if (requests.size() == 0) stop_with("cell response without a request");
      r = requests.pop_front();
      if (cyc - r.at != CELL_LATENCY) stop_with($sformatf("cell response %0d edges after its request", cyc - r.at));
      if (cell_queue != r.queue) stop_with($sformatf("cell response for queue %0d, expected %0d", cell_queue, r.queue));
      if (cell_none) begin
        if (queue_cells[r.queue].size() > 0) stop_with($sformatf("queue %0d answered none while it holds cells", r.queue));
      end else begin
        if (queue_cells[r.queue].size() == 0) stop_with($sformatf("cell from queue %0d that holds none", r.queue));
        expected = queue_cells[r.queue].pop_front();
        if (cell_ptr != expected) stop_with($sformatf("queue %0d gave 0x%0h, expected 0x%0h", r.queue, cell_ptr, expected));
        held.push_back(cell_ptr);
      end
    end

    // drive the actions due at the next edge
    enq_valid <= 0;
    deq_valid <= 0;
    rel_egress_valid <= 0;
    rel_mirror_valid <= 0;
    enq_used = 0;
    deq_used = 0;
    egress_used = 0;
    mirror_used = 0;
    while (plan.size() > 0) begin
      action_t a;
      bit ready;
      bit busy;
      a = plan.pop_front();
      if (a.at > next_edge) begin
        waiting.push_back(a);
        continue;
      end
      if (a.at < next_edge) stop_with($sformatf("action %0d planned for edge %0d was missed", a.action, a.at));
      case (a.action)
        ACT_ENQ: begin ready = enq_ready; busy = enq_used; end
        ACT_DEQ: begin ready = deq_ready; busy = deq_used; end
        ACT_EGRESS: begin ready = rel_ready; busy = egress_used; end
        default: begin ready = rel_ready; busy = mirror_used; end
      endcase
      if (!ready || busy) begin
        if (a.strict) stop_with($sformatf("port of action %0d not free at edge %0d", a.action, a.at));
        a.at++;
        waiting.push_back(a);
        continue;
      end
      case (a.action)
        ACT_ENQ: begin
          sent_t s;
          enq_used = 1;
          enq_valid <= 1;
          enq_queue <= 6'(a.queue);
          enq_first <= 1;
          enq_last <= 1;
          enq_cell_bytes <= 9'd256;
          enq_pkt_bytes <= 14'd256;
          enq_flow <= {8'h5a, 16'(next_flow), 8'(next_flow)};
          next_flow++;
          s.at = next_edge;
          s.queue = a.queue;
          s.probe = a.probe;
          sent.push_back(s);
        end
        ACT_DEQ: begin
          sent_t r;
          deq_used = 1;
          deq_valid <= 1;
          deq_queue <= 6'(a.queue);
          r.at = next_edge;
          r.queue = a.queue;
          r.probe = 0;
          requests.push_back(r);
        end
        ACT_EGRESS: begin
          egress_used = 1;
          rel_egress_valid <= 1;
          rel_egress_ptr <= 13'(a.ptr);
          outstanding[a.ptr] = 0;
        end
        default: begin
          mirror_used = 1;
          rel_mirror_valid <= 1;
          rel_mirror_ptr <= 13'(a.ptr);
          outstanding[a.ptr] = 0;
          if (mirrored > 0) mirrored--;
        end
      endcase
    end
    plan = waiting;
  end

  // ring controller
  typedef struct { bit valid; bit header; logic [31:0] data; } slot_t;
  typedef struct { int kind; int tag; int address; logic [63:0] data; } answer_t;

  slot_t       ring_tx [$];
  answer_t     ring_rx [$];
  int          next_tag = 0;
  logic [31:0] frame [3];
  int          frame_count = 0;
  int          frame_left = 0;

  function automatic int frame_length(int kind);
    if (kind == KIND_WRITE) return 2;
    if (kind == KIND_READ_DATA) return 3;
    return 1;
  endfunction

  always @(negedge ring_clk) begin
    slot_t entry;

    // gather answer frames
    if (ring_out_valid) begin
      if (ring_out_header) begin
        frame[0] = ring_out_data;
        frame_count = 1;
        frame_left = frame_length(ring_out_data[31:28]) - 1;
      end else if (frame_left > 0) begin
        frame[frame_count] = ring_out_data;
        frame_count++;
        frame_left--;
      end
      if (frame_left == 0 && frame_count > 0) begin
        answer_t r;
        r.kind = frame[0][31:28];
        r.tag = frame[0][22:20];
        r.address = frame[0][15:0];
        r.data = (r.kind == KIND_READ_DATA) ? {frame[1], frame[2]} : 64'd0;
        ring_rx.push_back(r);
        frame_count = 0;
      end
    end

    // send the next slot
    entry = '{0, 0, 32'd0};
    if (ring_tx.size() > 0) entry = ring_tx.pop_front();
    ring_in_valid <= entry.valid;
    ring_in_header <= entry.header;
    ring_in_data <= entry.data;
  end

  task automatic ring_transact(int kind, int address, logic [31:0] value, output answer_t r);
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
    if (!got) stop_with($sformatf("no ring answer for address 0x%04h", address));
    if (r.address != address) stop_with($sformatf("ring answer for 0x%04h, expected 0x%04h", r.address, address));
  endtask

  task automatic ring_read(int address, output logic [63:0] value);
    answer_t r;
    ring_transact(KIND_READ, address, 0, r);
    if (r.kind != KIND_READ_DATA) stop_with($sformatf("read of 0x%04h answered with kind %0d", address, r.kind));
    value = r.data;
  endtask

  task automatic ring_write(int address, logic [31:0] value);
    answer_t r;
    ring_transact(KIND_WRITE, address, value, r);
    if (r.kind != KIND_WRITE_DONE) stop_with($sformatf("write of 0x%04h answered with kind %0d", address, r.kind));
  endtask

  function automatic logic [31:0] settings_word(int reserve, int step_threshold, int alpha_code);
    return {1'b0, 3'(alpha_code), 14'(step_threshold), 14'(reserve)};
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // wait until nothing is in flight and every count has caught up
  task automatic settle();
    int waited;
    waited = 0;
    while ((plan.size() > 0 || sent.size() > 0 || requests.size() > 0) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 2000) stop_with("traffic did not settle");
    cycles(20);
  endtask

  task automatic enqueue_cells(int queue, int count);
    for (int i = 0; i < count; i++) plan_action(cyc + 2 + i, ACT_ENQ, queue, 0, 0, 0);
    settle();
  endtask

  task automatic dequeue_all(int queue);
    for (int i = 0; i < queue_cells[queue].size(); i++) plan_action(cyc + 2 + i, ACT_DEQ, queue, 0, 0, 0);
    settle();
  endtask

  task automatic release_held();
    for (int i = 0; i < held.size(); i++) plan_action(cyc + 2 + i, ACT_EGRESS, 0, held[i], 0, 0);
    held.delete();
    settle();
  endtask

  task automatic release_kept();
    for (int i = 0; i < kept.size(); i++) plan_action(cyc + 2 + i, ACT_MIRROR, 0, kept[i], 0, 0);
    kept.delete();
    settle();
  endtask

  task automatic read_value(int address, output int value);
    logic [63:0] word;
    ring_read(address, word);
    value = int'(word[31:0]);
  endtask

  task automatic expect_length(int queue, int length);
    int value;
    read_value(ADDR_LENGTH + queue, value);
    if (value != length) stop_with($sformatf("queue %0d holds %0d cells, expected %0d", queue, value, length));
  endtask

  // set the filler queue's reserve so that U is exactly the target
  // M cannot be read over the ring, so the tracked count is checked against the slice's own.
  task automatic reach_boundary(int target);
    int free;
    int unfilled;
    int shared;
    if (dut.u_enqueue.pool_count != 8'(mirrored))
      stop_with($sformatf("pool count %0d, tracked %0d", dut.u_enqueue.pool_count, mirrored));
    read_value(ADDR_FREE_COUNT, free);
    read_value(ADDR_UNFILLED, unfilled);
    shared = free - unfilled - pool_unused();
    if (shared != target) begin
      filler_reserve += shared - target;
      if (filler_reserve < 0 || filler_reserve > 16383)
        stop_with($sformatf("filler reserve %0d out of range for U %0d", filler_reserve, target));
      ring_write(FILLER_QUEUE, settings_word(filler_reserve, 16383, 6));
      read_value(ADDR_FREE_COUNT, free);
      read_value(ADDR_UNFILLED, unfilled);
      shared = free - unfilled - pool_unused();
    end
    if (shared != target)
      stop_with($sformatf("cannot reach the boundary: F %0d, V %0d, P - M %0d give U %0d, wanted %0d",
                          free, unfilled, pool_unused(), shared, target));
    cycles(20);
  endtask

  // keep a dropped one-cell packet of the keep queue
  task automatic keep_one();
    event_outcome = "";
    enqueue_cells(KEEP_QUEUE, 1);
    if (event_outcome != "K") stop_with($sformatf("first cell to queue %0d not kept (%s)", KEEP_QUEUE, event_outcome));
  endtask

  task automatic setup_event(int kind, int target);
    // Raise U first, because the setup's own cells must be admitted.
    if (kind == EV_RELEASE || kind == EV_KEEP_POOL || kind == EV_DEQUEUE || kind == EV_LOSS) reach_boundary(1000);
    case (kind)
      EV_RELEASE, EV_KEEP_POOL: begin
        enqueue_cells(BEYOND_QUEUE, 1);
        dequeue_all(BEYOND_QUEUE);
        if (held.size() != 1) stop_with("no cell held for the release");
      end
      EV_DEQUEUE: enqueue_cells(DEQUEUE_QUEUE, 1);
      EV_LOSS: begin
        int value;

        // flip bits 0 and 1 of the next link word, the one that links the second cell
        ring_write(ADDR_LINK_INJECT, (1 << 14) | (1 << 8) | (1 << 6));
        enqueue_cells(LOSS_QUEUE, 3);
        read_value(ADDR_LINK_INJECT, value);
        if (value[6] || value[14]) stop_with("link error injection was not applied");
      end
      EV_MIRROR, EV_MIRROR_POOL: begin
        // A packet to the keep queue is dropped only near the boundary.
        reach_boundary(PROBE_CELLS + MARGIN);
        keep_one();
      end
      default: ;
    endcase
    reach_boundary(target);
  endtask

  task automatic cleanup_event(int kind);
    case (kind)
      EV_ALLOC: dequeue_all(BEYOND_QUEUE);
      EV_APPEND: dequeue_all(APPEND_QUEUE);
      EV_RESERVE: ring_write(WRITE_QUEUE, settings_word(DEFAULT_RESERVE, 256, 3));
      EV_LOSS: begin
        // the cells behind the bad word stay out of the free lists until a core reset
        leaked += queue_cells[LOSS_QUEUE].size();
        queue_cells[LOSS_QUEUE].delete();
        expect_length(LOSS_QUEUE, 0);
      end
      default: ;
    endcase
    dequeue_all(PROBE_QUEUE);
    release_held();
    release_kept();
  endtask

  // one trial: the event d edges before the probe's first cell, which is sampled at edge probe_at
  int alloc_from = -1;
  int release_from = -1;

  task automatic run_trial(int kind, int d, int target, output string outcome);
    int probe_at;
    int count_before;
    int count_after;
    probe_outcome = "";
    event_outcome = "";
    setup_event(kind, target);
    if (kind == EV_LOSS) read_value(ADDR_LINK_DOUBLE, count_before);
    if (kind == EV_MIRROR_POOL) read_value(ADDR_RELEASE_ERRORS, count_before);
    probe_at = cyc + 24;

    case (kind)
      EV_ALLOC: plan_action(probe_at - d, ACT_ENQ, BEYOND_QUEUE, 0, 0, 1);
      EV_APPEND: plan_action(probe_at - d, ACT_ENQ, APPEND_QUEUE, 0, 0, 1);
      EV_KEEP: plan_action(probe_at - d, ACT_ENQ, KEEP_QUEUE, 0, 0, 1);
      EV_KEEP_POOL: begin
        // return a pointer so that it reaches F on the edge that the kept cell's own pointer leaves it
        plan_action(probe_at - d, ACT_ENQ, KEEP_QUEUE, 0, 0, 1);
        plan_action(probe_at - d + alloc_from - release_from, ACT_EGRESS, 0, held.pop_front(), 0, 1);
      end
      EV_RELEASE: plan_action(probe_at - d, ACT_EGRESS, 0, held.pop_front(), 0, 1);
      EV_DEQUEUE: plan_action(probe_at - d, ACT_DEQ, DEQUEUE_QUEUE, 0, 0, 1);
      EV_LOSS: plan_action(probe_at - d, ACT_DEQ, LOSS_QUEUE, 0, 0, 1);
      EV_MIRROR: plan_action(probe_at - d, ACT_MIRROR, 0, kept.pop_front(), 0, 1);
      EV_MIRROR_POOL: begin
        // A release into a bank that holds all its pointers is refused, so only M moves.
        int bank;
        bank = -1;
        for (int b = 0; b < 4 && bank < 0; b++) if (bank_outstanding(b) == 0) bank = b;
        if (bank < 0) stop_with("no bank holds all its pointers");
        plan_action(probe_at - d, ACT_MIRROR, 0, bank * BANK_POINTERS + 5, 0, 1);
      end
      default: ;
    endcase

    // time the reserve write by the edge that loads the new reserve
    if (kind == EV_RESERVE) begin
      fork
        ring_write(WRITE_QUEUE, settings_word(DEFAULT_RESERVE + 1, 256, 3));
        begin
          do @(negedge clk); while (!(dut.cfg_queue_we && dut.cfg_queue_index == 6'(WRITE_QUEUE)));
          probe_at = cyc + 1 + d;
          plan_action(probe_at, ACT_ENQ, PROBE_QUEUE, 0, 1, 1);
        end
      join
    end else begin
      plan_action(probe_at, ACT_ENQ, PROBE_QUEUE, 0, 1, 1);
    end
    settle();
    if (probe_outcome == "") stop_with("no answer to the probe");
    outcome = probe_outcome;

    // check that the event took place
    case (kind)
      EV_ALLOC, EV_APPEND:
        if (event_outcome != "S") stop_with($sformatf("event cell not stored (%s)", event_outcome));
      EV_KEEP, EV_KEEP_POOL:
        if (event_outcome != "K") stop_with($sformatf("event cell not kept (%s)", event_outcome));
      EV_DEQUEUE, EV_LOSS:
        if (held.size() == 0) stop_with("the event's request returned no cell");
      default: ;
    endcase
    if (kind == EV_LOSS) begin
      read_value(ADDR_LINK_DOUBLE, count_after);
      if (count_after != count_before + 1) stop_with("the event's request found no double-bit error");
    end
    if (kind == EV_MIRROR_POOL) begin
      read_value(ADDR_RELEASE_ERRORS, count_after);
      if (count_after != count_before + 1) stop_with("the release into a full bank was not refused");
    end

    cleanup_event(kind);
  endtask

  // sweep d over 1 to SPAN at one boundary
  string sweeps [EVENTS][2];
  string names [EVENTS];
  string references [EVENTS];

  task automatic sweep(int kind, int below);
    string outcome;
    string pattern;
    int target;
    target = PROBE_CELLS + MARGIN - below;
    pattern = "";
    for (int d = 1; d <= SPAN; d++) begin
      run_trial(kind, d, target, outcome);
      pattern = {pattern, outcome};
      $display("[%0d] %s, d %0d, U %0d: probe %s", cyc, names[kind], d, target,
               (outcome == "A") ? "admitted" : "dropped for exhaustion");
    end
    sweeps[kind][below] = pattern;
    $display("[%0d] %s at U = n + %0d: %s", cyc, names[kind], MARGIN - below, pattern);
  endtask

  // check that U = n + 8 admits and U = n + 7 drops
  task automatic check_boundary(string where);
    string outcome;
    run_trial(EV_NONE, 0, PROBE_CELLS + MARGIN, outcome);
    if (outcome != "A") stop_with($sformatf("%s: probe dropped at U = n + 8", where));
    run_trial(EV_NONE, 0, PROBE_CELLS + MARGIN - 1, outcome);
    if (outcome != "D") stop_with($sformatf("%s: probe admitted at U = n + 7", where));
    $display("[%0d] boundary %s: admitted at U = %0d, dropped at U = %0d", cyc, where,
             PROBE_CELLS + MARGIN, PROBE_CELLS + MARGIN - 1);
  endtask

  // smallest d from which every outcome is the counted one, or -1 for no single step
  function automatic int step_from(string pattern, string counted);
    int from;
    from = -1;
    for (int i = 0; i < pattern.len(); i++) begin
      if (pattern.substr(i, i) == counted) begin
        if (from < 0) from = i + 1;
      end else if (from >= 0) begin
        return -1;
      end
    end
    if (from < 0 || from > pattern.len() - 1) return -1;
    return from;
  endfunction

  // first and last d + 1 of one run of the odd outcome, or -1 when there is none or more than one
  function automatic void window_of(string pattern, string odd, output int first, output int after);
    first = -1;
    after = -1;
    for (int i = 0; i < pattern.len(); i++) begin
      if (pattern.substr(i, i) == odd) begin
        if (after >= 0) begin
          first = -2;
          return;
        end
        if (first < 0) first = i + 1;
      end else if (first >= 0 && after < 0) begin
        after = i + 1;
      end
    end
  endfunction

  // results
  int measured [EVENTS];
  int measured_second [EVENTS];
  int derived [EVENTS];
  int derived_second [EVENTS];

  task automatic decide_single(int kind, int below);
    measured[kind] = step_from(sweeps[kind][below], below ? "A" : "D");
    if (measured[kind] < 0) stop_with($sformatf("%s undecided: %s", names[kind], sweeps[kind][below]));
  endtask

  // append: F falls from one d and V from a later one
  task automatic decide_append();
    int first;
    int after;
    window_of(sweeps[EV_APPEND][0], "D", first, after);
    if (first < 0 || after < 0 || after > SPAN - 1)
      stop_with($sformatf("append undecided: %s", sweeps[EV_APPEND][0]));
    measured[EV_APPEND] = first;
    measured_second[EV_APPEND] = after;
  endtask

  function automatic string filled(string outcome);
    string pattern;
    pattern = "";
    for (int i = 0; i < SPAN; i++) pattern = {pattern, outcome};
    return pattern;
  endfunction

  // F and M parts together leave U unchanged at every d when they land on one edge
  task automatic decide_pair(int kind);
    if (sweeps[kind][0] != filled("A") || sweeps[kind][1] != filled("D"))
      stop_with($sformatf("%s: F and M parts land apart (%s at n + 8, %s at n + 7)", names[kind],
                          sweeps[kind][0], sweeps[kind][1]));
  endtask

  function automatic string pad(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  function automatic string table_row(string event_name, string reference, string boundary, string outcomes,
                                      string result, string lag, string rtl);
    return {pad(event_name, 31), pad(reference, 25), pad(boundary, 9), pad(outcomes, 23), pad(result, 12),
            pad(lag, 8), rtl};
  endfunction

  task automatic print_table();
    $display("");
    $display("Smallest d, in edges from the event to the probe's first cell, from which the exhaustion test counts the event");
    $display("%s", table_row("event", "event edge", "U", "outcome at d = 1..10", "counted", "lag", "RTL"));
    for (int k = 1; k < EVENTS; k++) begin
      string boundary;
      string outcomes;
      string result;
      string lag;
      string rtl;
      if (k == EV_KEEP || k == EV_MIRROR) begin
        boundary = "n+8, n+7";
        outcomes = {sweeps[k][0], " ", sweeps[k][1]};
        result = "same edge";
        lag = "-";
        rtl = "same edge";
      end else if (k == EV_APPEND) begin
        boundary = "n+8";
        outcomes = sweeps[k][0];
        result = $sformatf("F %0d, V %0d", measured[k], measured_second[k]);
        lag = $sformatf("%0d, %0d", measured[k] - 1, measured_second[k] - 1);
        rtl = $sformatf("%0d, %0d", derived[k], derived_second[k]);
      end else begin
        boundary = (k == EV_RELEASE || k == EV_KEEP_POOL) ? "n+7" : "n+8";
        outcomes = (k == EV_RELEASE || k == EV_KEEP_POOL) ? sweeps[k][1] : sweeps[k][0];
        result = $sformatf("%0d", measured[k]);
        lag = $sformatf("%0d", measured[k] - 1);
        rtl = $sformatf("%0d", derived[k]);
      end
      $display("%s", table_row(names[k], references[k], boundary, outcomes, result, lag, rtl));
    end
    $display("");
  endtask

  task automatic start_run();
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
    $display("[%0d] slice initialized", cyc);
  endtask

  task automatic set_pool(int size);
    ring_write(ADDR_POOL_SIZE, size);
    pool_size = size;
  endtask

  initial begin
    int differ;

    names[EV_ALLOC] = "allocation beyond reserve (F)";
    names[EV_RELEASE] = "egress release (F)";
    names[EV_APPEND] = "append within reserve (F, V)";
    names[EV_DEQUEUE] = "dequeue below reserve (V)";
    names[EV_RESERVE] = "reserve write (V)";
    names[EV_LOSS] = "queue loss (V)";
    names[EV_KEEP_POOL] = "kept first cell, M part";
    names[EV_KEEP] = "kept first cell (F and M)";
    names[EV_MIRROR_POOL] = "mirror release, M part";
    names[EV_MIRROR] = "mirror release (F and M)";
    references[EV_ALLOC] = "descriptor sampled";
    references[EV_RELEASE] = "release sampled";
    references[EV_APPEND] = "descriptor sampled";
    references[EV_DEQUEUE] = "request sampled";
    references[EV_RESERVE] = "new reserve loaded";
    references[EV_LOSS] = "request of the bad read";
    references[EV_KEEP_POOL] = "descriptor sampled";
    references[EV_KEEP] = "descriptor sampled";
    references[EV_MIRROR_POOL] = "release sampled";
    references[EV_MIRROR] = "release sampled";
    derived[EV_ALLOC] = 5;
    derived[EV_RELEASE] = 3;
    derived[EV_APPEND] = 5;
    derived_second[EV_APPEND] = 7;
    derived[EV_DEQUEUE] = 4;
    derived[EV_RESERVE] = 3;
    derived[EV_LOSS] = 6;
    derived[EV_KEEP_POOL] = 5;
    derived[EV_MIRROR_POOL] = 3;

    #1ns;
    $display("lag probe: clk period %0.3f ns, probe of %0d cell, margin %0d", period_ns, PROBE_CELLS, MARGIN);
    start_run();

    // set the queues and leave the mirror pool empty
    set_pool(0);
    ring_write(PROBE_QUEUE, settings_word(0, 16383, 6));
    ring_write(BEYOND_QUEUE, settings_word(0, 16383, 6));
    ring_write(KEEP_QUEUE, settings_word(0, 16383, 0));
    ring_write(LOSS_QUEUE, settings_word(LOSS_RESERVE, 16383, 6));
    $display("[%0d] queues set: probe %0d and %0d reserve 0, keep queue %0d reserve 0 alpha 1/8, loss queue %0d reserve %0d",
             cyc, PROBE_QUEUE, BEYOND_QUEUE, KEEP_QUEUE, LOSS_QUEUE, LOSS_RESERVE);
    check_boundary("with no mirror pool");

    // pointer and queue events
    sweep(EV_ALLOC, 0);
    decide_single(EV_ALLOC, 0);
    alloc_from = measured[EV_ALLOC];
    sweep(EV_RELEASE, 1);
    decide_single(EV_RELEASE, 1);
    release_from = measured[EV_RELEASE];
    sweep(EV_APPEND, 0);
    decide_append();
    sweep(EV_DEQUEUE, 0);
    decide_single(EV_DEQUEUE, 0);
    sweep(EV_RESERVE, 0);
    decide_single(EV_RESERVE, 0);

    // mirror pool events
    set_pool(POOL_SIZE);
    reach_boundary(1000);
    enqueue_cells(KEEP_QUEUE, 1);
    if (queue_cells[KEEP_QUEUE].size() != 1) stop_with("keep queue did not take its cell");
    $display("[%0d] mirror pool %0d, keep queue %0d holds one cell", cyc, POOL_SIZE, KEEP_QUEUE);
    check_boundary("with the mirror pool");
    if (alloc_from <= release_from) stop_with("allocation counted no later than release");
    sweep(EV_KEEP_POOL, 1);
    decide_single(EV_KEEP_POOL, 1);
    sweep(EV_KEEP, 0);
    sweep(EV_KEEP, 1);
    decide_pair(EV_KEEP);
    sweep(EV_MIRROR_POOL, 0);
    decide_single(EV_MIRROR_POOL, 0);
    sweep(EV_MIRROR, 0);
    sweep(EV_MIRROR, 1);
    decide_pair(EV_MIRROR);
    dequeue_all(KEEP_QUEUE);
    release_held();
    set_pool(0);

    // queue loss last, because its lost pointers stay out until a reset
    sweep(EV_LOSS, 0);
    decide_single(EV_LOSS, 0);
    check_boundary("after the queue losses");

    print_table();
    differ = 0;
    for (int k = 1; k < EVENTS; k++) begin
      if (k == EV_KEEP || k == EV_MIRROR) continue;
      if (measured[k] != derived[k] || (k == EV_APPEND && measured_second[k] != derived_second[k])) begin
        $display("%s: measured d %0d differs from the RTL derivation %0d", names[k], measured[k], derived[k]);
        differ++;
      end
    end
    $display("[%0d] %0d pointers lost with the queues, %0d measurements differ from the RTL derivation", cyc, leaked, differ);
    $display("[%0d] PROBE PASS", cyc);
    $finish(0);
  end

  // stop a hung run
  initial begin
    #20ms;
    stop_with("simulation time limit");
  end

endmodule
