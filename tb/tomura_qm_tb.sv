// Tomura-QM testbench

module tomura_qm_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import qm_tb_pkg::*;

  // ports
  logic        clk = 0;
  logic        rst_n = 0;
  logic        ring_clk = 0;
  logic        ring_rst_n = 0;
  logic        scan_en = 0;
  logic        scan_mode = 0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;
  logic        enq_valid = 0;
  logic        enq_ready;
  logic [5:0]  enq_queue = '0;
  logic        enq_first = 0;
  logic        enq_last = 0;
  logic [8:0]  enq_cell_bytes = '0;
  logic [13:0] enq_pkt_bytes = '0;
  logic        enq_ecn = 0;
  logic [31:0] enq_flow = '0;
  logic        ptr_valid;
  logic [12:0] ptr_cell;
  logic        ptr_discard;
  logic        deq_valid = 0;
  logic        deq_ready;
  logic [5:0]  deq_queue = '0;
  logic        cell_valid;
  logic        cell_none;
  logic [12:0] cell_ptr;
  logic [8:0]  cell_bytes;
  logic        cell_first;
  logic        cell_last;
  logic        cell_ce;
  logic [5:0]  cell_queue;
  logic        rel_ready;
  logic        rel_egress_valid = 0;
  logic [12:0] rel_egress_ptr = '0;
  logic        rel_mirror_valid = 0;
  logic [12:0] rel_mirror_ptr = '0;
  logic        drop_valid;
  logic [12:0] drop_ptr;
  logic [5:0]  drop_queue;
  logic [13:0] drop_bytes;
  logic        drop_reason;
  logic [63:0] qstat_nonempty;
  logic        ring_in_valid = 0;
  logic        ring_in_header = 0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_header;
  logic [31:0] ring_out_data;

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

  // run settings
  string test_name = "workload";
  real   period_ns = 1.156;
  int    seed = 1;
  int    max_cycles = 60000;
  bit    ring_trace = 0;
  int    ring_gap = 0;
  int    tag_limit = 8;

  // clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    ring_trace = $test$plusargs("ring_trace");
    void'($value$plusargs("ring_gap=%d", ring_gap));
    void'($value$plusargs("tag_limit=%d", tag_limit));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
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
  int rcyc = 0;
  always @(posedge clk) cyc <= cyc + 1;
  always @(posedge ring_clk) rcyc <= rcyc + 1;

  function automatic int rand_range(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic int slot(int when);
    return ((when % 64) + 64) % 64;
  endfunction

  // failure reporting
  int    errors = 0;
  string first_error = "";
  int    fail_at = -1;

  function automatic void fail(string why);
    errors++;
    if (errors <= 10) $display("ERROR %s cycle %0d (%0t): %s", test_name, cyc, $time, why);
    if (first_error == "") begin
      first_error = why;
      fail_at = cyc;
    end
  endfunction

  // reset pin edge counts
  int rst_low_edges = 0;
  int rst_high_edges = 0;
  int ring_low_edges = 0;
  int ring_high_edges = 0;

  // rising edge times
  realtime clk_rise_time = -1.0;
  realtime ring_rise_time = -1.0;
  bit      edge_check_on = 0;

  // pointer ages on the cell port
  int monitor_edge = 0;
  bit reset_acted = 0;
  int handed_edge [POINTERS];
  bit handed_live [POINTERS];
  bit handed_cleared = 0;

  always @(posedge clk) begin
    clk_rise_time = $realtime;
    monitor_edge++;
    if (rst_n) begin
      rst_low_edges = 0;
      rst_high_edges++;
    end else begin
      rst_low_edges++;
      rst_high_edges = 0;
    end

    // judge no output before the first core reset has taken effect
    if (!rst_n && rst_low_edges >= 3) reset_acted = 1;

    // check the age of every dequeued pointer
    if (reset_acted && cell_valid === 1'b1 && cell_none === 1'b0) begin
      if (!handed_live[cell_ptr])
        fail($sformatf("cell_ptr 0x%0h on the cell port has no ptr response since its last release", cell_ptr));
      else if (monitor_edge - handed_edge[cell_ptr] < PTR_LATENCY)
        fail($sformatf("cell_ptr 0x%0h on the cell port %0d edges after its ptr response, at least %0d required",
                       cell_ptr, monitor_edge - handed_edge[cell_ptr], PTR_LATENCY));
    end
    if (rel_ready === 1'b1) begin
      if (rel_egress_valid) handed_live[rel_egress_ptr] = 0;
      if (rel_mirror_valid) handed_live[rel_mirror_ptr] = 0;
    end
    if (ptr_valid === 1'b1 && ptr_discard === 1'b0) begin
      handed_live[ptr_cell] = 1;
      handed_edge[ptr_cell] = monitor_edge;
    end

    // check that a drop report comes with its kept first cell
    if (reset_acted && drop_valid === 1'b1 && !(ptr_valid === 1'b1 && ptr_discard === 1'b0 && drop_ptr === ptr_cell))
      fail($sformatf("drop report of pointer 0x%0h without its ptr response in the same cycle (ptr_valid %0b ptr_discard %0b ptr_cell 0x%0h)",
                     drop_ptr, ptr_valid, ptr_discard, ptr_cell));

    // void every pointer once the core reset is in effect
    if (!rst_n && rst_low_edges >= 3 && !handed_cleared) begin
      for (int p = 0; p < POINTERS; p++) handed_live[p] = 0;
      handed_cleared = 1;
    end
    if (rst_n) handed_cleared = 0;
  end

  always @(posedge ring_clk) begin
    ring_rise_time = $realtime;
    if (ring_rst_n) begin
      ring_low_edges = 0;
      ring_high_edges++;
    end else begin
      ring_low_edges++;
      ring_high_edges = 0;
    end
  end

  // Outputs may change only at a rising edge of their own clock. Scan mode is
  // left out because the synchronized resets then follow their pins.
  always @(enq_ready, ptr_valid, ptr_cell, ptr_discard, deq_ready, cell_valid, cell_none, cell_ptr,
           cell_bytes, cell_first, cell_last, cell_ce, cell_queue, rel_ready, drop_valid, drop_ptr,
           drop_queue, drop_bytes, drop_reason, qstat_nonempty) begin
    if (edge_check_on && !scan_mode && $realtime != clk_rise_time)
      fail($sformatf("clk outputs changed at %0.3f ns, %0.3f ns after the last rising edge of clk (enq_ready %0b deq_ready %0b rel_ready %0b ptr_valid %0b cell_valid %0b)",
                     $realtime, $realtime - clk_rise_time, enq_ready, deq_ready, rel_ready, ptr_valid, cell_valid));
  end

  always @(ring_out_valid, ring_out_header, ring_out_data) begin
    if (edge_check_on && !scan_mode && $realtime != ring_rise_time)
      fail($sformatf("ring outputs changed at %0.3f ns, %0.3f ns after the last rising edge of ring_clk (ring_out_valid %0b)",
                     $realtime, $realtime - ring_rise_time, ring_out_valid));
  end

  task automatic finish_run();
    if (errors == 0) begin
      $display("%s: %0d cycles", test_name, cyc);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %s", test_name, first_error);
      $error("%s failed with %0d errors", test_name, errors);
    end
    $finish(0);
  endtask

  // --------------------------------------------------------------------
  // Scoreboard state
  // --------------------------------------------------------------------

  // settings model
  logic [31:0] set_cur [64];
  int          pool = 16;
  logic [31:0] window = 4096;
  typedef struct { int queue; logic [31:0] old_value; logic [31:0] new_value; int t0; int t1; } write_window_t;
  write_window_t windows [$];

  // pointers and free count
  bit outstanding [POINTERS];
  int outstanding_count = 0;
  int alloc_total = 0;
  int rel_total = 0;
  int report_total = 0;
  int mirror_rel_total = 0;
  int lost_min = 0;
  int lost_max = 0;
  int snap_alloc [64];
  int snap_rel [64];
  int snap_report [64];
  int snap_mirror [64];

  // enqueue side
  desc_t desc_log [$];
  bit    pkt_active = 0;
  bit    pkt_admit = 0;
  int    pkt_queue = 0;
  int    pkt_id = 0;
  int    pkt_ce_mask = 0;
  int    pkt_fixed_ce [int];
  int    pkt_guessed_ce [int];
  int    last_report_edge = -10;
  bit    cache_valid [256];
  logic [23:0] cache_tag [256];
  int    cache_time [256];
  int    unreported = 0;
  int    release_errors = 0;

  // queues
  cell_t qcells [64][$];
  int    length [64];
  int    adm_cum [64];
  int    take_cum [64];
  int    unresolved [64];
  request_t req_log [$];
  response_t expected_cells [$];
  int    late_allowed = 0;

  // bounds of V by edge, for reads during traffic
  int    unfilled_low [256];
  int    unfilled_high [256];

  // queue length changes by the edge from which L counts them
  typedef struct { int counted_from; int queue; int delta; } length_event_t;
  length_event_t length_events [$];

  // queue status
  logic [63:0] qstat_hist [8];
  logic [63:0] qstat_expect [8];
  int    qstat_count [64];
  int    adm_line [8][$];
  int    qstat_check_from = 1 << 30;

  // counters
  logic [23:0] drop_pkts [64];
  logic [39:0] drop_byte_count [64];
  logic [31:0] marked_count [64];
  int          watermark [64];
  history_t    counter_hist [2][64][$];
  typedef struct { int queue; int when; int adm; bit last; int packet; } peak_t;
  peak_t       peaks [$];
  int          packet_peak = 0;
  typedef struct { int address; logic [63:0] value; int t_send; int t_resp; } counter_read_t;
  counter_read_t counter_reads [$];

  // link error loss
  int    double_link_ptr = -1;
  int    qstat_skip_until = 0;

  // buffer block
  release_t egress_fifo [$];
  release_t mirror_fifo [$];
  bit    egress_hold = 0;
  bit    mirror_hold = 0;
  int    egress_delay_min = 1;
  int    egress_delay_max = 12;
  int    mirror_delay_min = 6;
  int    mirror_delay_max = 40;

  // drivers
  desc_t enq_fifo [$];
  int    deq_fifo [$];
  bit    enq_have = 0;
  desc_t enq_cur;
  bit    deq_have = 0;
  int    deq_cur = 0;
  bit    egress_have = 0;
  int    egress_cur = 0;
  bit    mirror_have = 0;
  int    mirror_cur = 0;
  bit    seen_enq_ready = 0;
  bit    seen_deq_ready = 0;
  bit    seen_rel_ready = 0;

  // traffic generator
  bit    gen_on = 0;
  int    gen_rate = 100;
  int    gen_q_low = 0;
  int    gen_q_high = 63;
  bit    gen_rotate = 0;
  int    gen_rotate_next = 0;
  int    gen_single_pct = 60;
  int    gen_max_bytes = 2048;
  int    gen_ecn_pct = 30;
  int    flow_serial = 1;
  int    deq_policy = 0;
  int    deq_rate = 100;
  int    deq_q_low = 0;
  int    deq_q_high = 63;
  int    deq_fixed = 0;
  int    deq_rotate_next = 0;
  int    adversary_bank = 0;

  // reset tracking
  bit    core_down = 1;
  bit    in_reset = 0;
  int    ready_rise = -1;
  int    init_end = -1;
  int    init_edges [$];
  int    scan_init_edges = -1;

  // metrics
  int    ptr_latency_max = 0;
  int    cell_latency_max = 0;
  int    enq_transfers = 0;
  int    deq_transfers = 0;
  int    enq_low_cycles = 0;
  int    deq_low_cycles = 0;
  int    deq_stall_cycles = 0;
  int    exhaustion_drops = 0;
  int    threshold_drops = 0;
  int    reports = 0;
  int    marked_cells = 0;
  int    none_responses = 0;
  int    stray_discards = 0;
  int    pointer_short = 0;
  int    enq_low_run = 0;
  int    enq_low_longest = 0;
  int    count_read_sent = -1000;
  int    hold_gap_min = 1 << 30;

  // --------------------------------------------------------------------
  // Scoreboard state
  // --------------------------------------------------------------------

  function automatic int unfilled_now();
    int total = 0;
    for (int q = 0; q < 64; q++) if (int'(set_cur[q][13:0]) > length[q]) total += int'(set_cur[q][13:0]) - length[q];
    return total;
  endfunction

  function automatic void length_event(int counted_from, int queue, int delta);
    length_event_t entry;
    entry.counted_from = counted_from;
    entry.queue = queue;
    entry.delta = delta;
    length_events.push_back(entry);
    while (length_events.size() > 0 && length_events[0].counted_from < counted_from - 64) void'(length_events.pop_front());
  endfunction

  // Bounds of V as the slice may see it for a first cell at edge e. Every
  // length change counted in the 8 edges up to e may be missing from it, each
  // on its own, and a reserve written in that time may hold either value.
  function automatic void unfilled_range(int e, output int low, output int high);
    int length_low [64];
    int length_high [64];
    int reserve_low [64];
    int reserve_high [64];
    for (int q = 0; q < 64; q++) begin
      length_low[q] = length[q];
      length_high[q] = length[q];
      reserve_low[q] = set_cur[q][13:0];
      reserve_high[q] = set_cur[q][13:0];
    end
    foreach (length_events[i]) begin
      if (length_events[i].counted_from > e) begin
        length_low[length_events[i].queue] -= length_events[i].delta;
        length_high[length_events[i].queue] -= length_events[i].delta;
      end else if (length_events[i].counted_from > e - UNFILLED_LAG) begin
        if (length_events[i].delta > 0) length_low[length_events[i].queue] -= length_events[i].delta;
        else length_high[length_events[i].queue] -= length_events[i].delta;
      end
    end
    for (int i = windows.size() - 1; i >= 0; i--) begin
      int q;
      int prior;
      q = windows[i].queue;
      prior = windows[i].old_value[13:0];
      if (windows[i].t0 > e) begin
        reserve_low[q] = prior;
        reserve_high[q] = prior;
      end else if (windows[i].t1 >= e - UNFILLED_LAG) begin
        if (prior < reserve_low[q]) reserve_low[q] = prior;
        if (prior > reserve_high[q]) reserve_high[q] = prior;
      end else begin
        break;
      end
    end
    low = 0;
    high = 0;
    for (int q = 0; q < 64; q++) begin
      if (reserve_low[q] > length_high[q]) low += reserve_low[q] - length_high[q];
      if (reserve_high[q] > length_low[q]) high += reserve_high[q] - length_low[q];
    end
  endfunction

  task automatic model_reset();
    for (int q = 0; q < 64; q++) begin
      set_cur[q] = settings_word(16, 256, 3);
      qcells[q].delete();
      length[q] = 0;
      adm_cum[q] = 0;
      take_cum[q] = 0;
      unresolved[q] = 0;
      qstat_count[q] = 0;
      drop_pkts[q] = 0;
      drop_byte_count[q] = 0;
      marked_count[q] = 0;
      watermark[q] = 0;
      counter_hist[0][q].delete();
      counter_hist[1][q].delete();
    end
    for (int i = 0; i < 8; i++) adm_line[i].delete();
    for (int i = 0; i < 256; i++) cache_valid[i] = 0;
    for (int p = 0; p < POINTERS; p++) outstanding[p] = 0;
    for (int i = 0; i < 64; i++) begin
      snap_alloc[i] = 0;
      snap_rel[i] = 0;
      snap_report[i] = 0;
      snap_mirror[i] = 0;
    end
    windows.delete();
    length_events.delete();
    pool = 16;
    window = 4096;
    outstanding_count = 0;
    alloc_total = 0;
    rel_total = 0;
    report_total = 0;
    mirror_rel_total = 0;
    lost_min = 0;
    lost_max = 0;
    desc_log.delete();
    req_log.delete();
    expected_cells.delete();
    peaks.delete();
    packet_peak = 0;
    counter_reads.delete();
    pkt_active = 0;
    pkt_fixed_ce.delete();
    pkt_guessed_ce.delete();
    last_report_edge = -10;
    unreported = 0;
    release_errors = 0;
    egress_fifo.delete();
    mirror_fifo.delete();
    egress_have = 0;
    mirror_have = 0;
    double_link_ptr = -1;
    if (deq_have) unresolved[deq_cur] = 1;
    if (enq_have && !enq_cur.first) enq_have = 0;
    while (enq_fifo.size() > 0 && !enq_fifo[0].first) void'(enq_fifo.pop_front());
    qstat_check_from = 1 << 30;
  endtask

  function automatic void counter_event(int word, int queue, int when);
    history_t entry;
    entry.when = when;
    if (word == 0) entry.value = {drop_pkts[queue], drop_byte_count[queue]};
    else entry.value = {marked_count[queue], 18'd0, 14'(watermark[queue])};
    counter_hist[word][queue].push_back(entry);
    if (counter_hist[word][queue].size() > 96) void'(counter_hist[word][queue].pop_front());
  endfunction

  // Settings in force at edge d for queue q, with the write window's other value
  function automatic int settings_at(int d, int q, output logic [31:0] value [2]);
    int count;
    logic [31:0] cur;
    cur = set_cur[q];
    count = 1;
    for (int i = windows.size() - 1; i >= 0; i--) begin
      if (d > windows[i].t1) break;
      if (windows[i].queue != q) continue;
      if (d < windows[i].t0) begin
        cur = windows[i].old_value;
      end else begin
        value[1] = windows[i].old_value;
        count = 2;
      end
    end
    value[0] = cur;
    return count;
  endfunction

  function automatic void hand_out(int ptr, string what);
    if (outstanding[ptr]) fail($sformatf("pointer 0x%0h given out again before its release (%s)", ptr, what));
    outstanding[ptr] = 1;
    outstanding_count++;
    alloc_total++;
  endfunction

  // Check one pointer response against its descriptor
  task automatic check_descriptor(desc_t d, int t);
    bit reported;
    bit dropped;
    if (d.first) begin
      int n;
      int mask;
      int fmin;
      int fmax;
      int mmin;
      int mmax;
      int vmin;
      int vmax;
      int variants;
      logic [31:0] sv [2];
      int ce_mask;
      n = cells_of(d.pkt_bytes);
      fmin = POINTERS - lost_max - snap_alloc[slot(d.when - 1)] + snap_rel[slot(d.when - 1 - FREE_LAG)];
      fmax = POINTERS - lost_min - snap_alloc[slot(d.when - 1 - FREE_LAG)] + snap_rel[slot(d.when)];
      mmin = snap_report[slot(d.when - 1 - FREE_LAG)] - snap_mirror[slot(d.when + 2)];
      mmax = snap_report[slot(d.when - 1)] - snap_mirror[slot(d.when - 1 - FREE_LAG)];
      unfilled_range(d.when, vmin, vmax);
      variants = settings_at(d.when, d.queue, sv);
      mask = 0;
      ce_mask = 0;
      for (int v = 0; v < variants; v++) begin
        mask |= outcome_mask(length[d.queue], n, fmin, fmax, vmin, vmax, pool, mmin, mmax,
                             int'(sv[v][13:0]), int'(sv[v][30:28]));
        ce_mask |= (d.ecn && length[d.queue] > int'(sv[v][27:14])) ? 2 : 1;
      end
      reported = ptr_discard == 0 && drop_valid == 1;
      dropped = ptr_discard == 1 || drop_valid == 1;
      if (ptr_discard && drop_valid) fail("drop_valid with ptr_discard = 1");
      pkt_active = 1;
      pkt_queue = d.queue;
      pkt_id++;
      pkt_admit = !dropped;
      pkt_ce_mask = ce_mask;
      if (!dropped && (mask & OUT_ADMIT) == 0)
        fail($sformatf("queue %0d packet at edge %0d admitted, rule gives drop (L %0d, n %0d, F %0d..%0d, V %0d..%0d, M %0d..%0d, settings 0x%08h)",
                       d.queue, d.when, length[d.queue], n, fmin, fmax, vmin, vmax, mmin, mmax, sv[0]));
      if (dropped && (mask & (OUT_EXHAUSTION | OUT_THRESHOLD)) == 0)
        fail($sformatf("queue %0d packet at edge %0d dropped, rule gives admit (L %0d, n %0d, F %0d..%0d, V %0d..%0d, M %0d..%0d, settings 0x%08h)",
                       d.queue, d.when, length[d.queue], n, fmin, fmax, vmin, vmax, mmin, mmax, sv[0]));
      if (dropped) begin
        bit can_report;
        bit must_report;
        bit suppressed;
        bit cache_busy;
        int index;
        index = d.flow[7:0];
        cache_busy = last_report_edge == d.when - 1;
        suppressed = cache_valid[index] && cache_tag[index] == d.flow[31:8] && 32'(d.when - cache_time[index]) < window;
        can_report = mmin < pool && !cache_busy && !suppressed;
        must_report = mmax < pool && !cache_busy && !suppressed;
        if (reported && !can_report)
          fail($sformatf("drop at edge %0d reported (flow 0x%08h, busy %0d, suppressed %0d, M %0d..%0d, P %0d)",
                         d.when, d.flow, cache_busy, suppressed, mmin, mmax, pool));
        if (!reported && must_report)
          fail($sformatf("drop at edge %0d not reported (flow 0x%08h, M %0d..%0d, P %0d)", d.when, d.flow, mmin, mmax, pool));
        if ((mask & OUT_EXHAUSTION) != 0 && (mask & OUT_THRESHOLD) == 0) exhaustion_drops++;
        else threshold_drops++;
        drop_pkts[d.queue] = drop_pkts[d.queue] + 1;
        drop_byte_count[d.queue] = drop_byte_count[d.queue] + 40'(d.pkt_bytes);
        counter_event(0, d.queue, d.when);
        if (reported) begin
          if (drop_ptr != ptr_cell) fail($sformatf("drop_ptr 0x%0h, ptr_cell 0x%0h", drop_ptr, ptr_cell));
          if (drop_queue != d.queue) fail($sformatf("drop_queue %0d, expected %0d", drop_queue, d.queue));
          if (drop_bytes != d.pkt_bytes) fail($sformatf("drop_bytes %0d, expected %0d", drop_bytes, d.pkt_bytes));
          if (drop_reason == 1 && (mask & OUT_EXHAUSTION) == 0) fail("drop_reason exhaustion, rule gives threshold");
          if (drop_reason == 0 && (mask & OUT_THRESHOLD) == 0) fail("drop_reason threshold, rule gives exhaustion");
          hand_out(ptr_cell, "kept first cell");
          report_total++;
          reports++;
          last_report_edge = d.when;
          cache_valid[index] = 1;
          cache_tag[index] = d.flow[31:8];
          cache_time[index] = d.when;
          begin
            release_t entry;
            entry.ptr = ptr_cell;
            entry.due = t + rand_range(mirror_delay_min, mirror_delay_max);
            mirror_fifo.push_back(entry);
          end
        end else begin
          unreported++;
          if (ptr_cell != 0) fail($sformatf("discarded first cell with ptr_cell 0x%0h", ptr_cell));
        end
      end
    end else if (!pkt_active) begin
      if (!ptr_discard || ptr_cell != 0 || drop_valid) fail($sformatf("cell outside a packet at edge %0d was not discarded", d.when));
      else stray_discards++;
      return;
    end
    if (!d.first && !pkt_admit) begin
      if (!ptr_discard || ptr_cell != 0) fail($sformatf("cell of a dropped packet at edge %0d not discarded", d.when));
      if (drop_valid) fail("drop_valid on a cell that is not first");
    end
    if (pkt_admit && ptr_discard) begin
      // Only a cell that finds no free pointer may be discarded.
      if (POINTERS - outstanding_count - lost_max > PIPELINE_MARGIN)
        fail($sformatf("cell of an admitted packet at edge %0d discarded with %0d pointers free", d.when,
                       POINTERS - outstanding_count - lost_max));
      else pointer_short++;
      if (ptr_cell != 0) fail($sformatf("discarded cell of an admitted packet with ptr_cell 0x%0h", ptr_cell));
      if (drop_valid) fail("drop_valid on an admitted cell");
    end else if (pkt_admit) begin
      cell_t c;
      if (drop_valid) fail("drop_valid on an admitted cell");
      hand_out(ptr_cell, "admitted cell");
      adversary_bank = ptr_cell[12:11];
      c.ptr = ptr_cell;
      c.bytes = d.cell_bytes;
      c.first = d.first;
      c.last = d.last;
      c.ce_mask = pkt_ce_mask;
      c.packet = pkt_id;
      c.when = d.when;
      qcells[pkt_queue].push_back(c);
      length[pkt_queue]++;
      length_event(d.when + 1, pkt_queue, 1);
      adm_cum[pkt_queue]++;
      adm_line[d.when % 8].push_back(pkt_queue);
      begin
        peak_t p;
        p.queue = pkt_queue;
        p.when = d.when;
        p.adm = adm_cum[pkt_queue];
        p.last = d.last;
        p.packet = pkt_id;
        peaks.push_back(p);
      end
    end
    if (d.last) pkt_active = 0;
  endtask

  // Resolve requests whose responses are due, from the visibility rule
  task automatic resolve_requests(int t);
    while (req_log.size() > 0 && req_log[0].k <= t - CELL_LATENCY) begin
      request_t r;
      response_t e;
      r = req_log.pop_front();
      e.k = r.k;
      e.queue = r.queue;
      e.none = 1;
      unresolved[r.queue]--;
      if (qcells[r.queue].size() > 0 && qcells[r.queue][0].when <= r.k - VISIBLE_AFTER) begin
        e.none = 0;
        e.item = qcells[r.queue].pop_front();
        length[r.queue]--;
        length_event(r.k + 1, r.queue, -1);
        take_cum[r.queue]++;
        qstat_count[r.queue]--;
        if (e.item.ptr == double_link_ptr) begin
          // the rest of the queue is lost with its pointers
          while (qcells[r.queue].size() > 0) begin
            cell_t lost;
            lost = qcells[r.queue].pop_front();
            length[r.queue]--;
            length_event(r.k + 3, r.queue, -1);
            qstat_count[r.queue]--;
            $display("ecc: cell 0x%0h of queue %0d lost after the double-bit error", lost.ptr, r.queue);
          end
          double_link_ptr = -1;
          qstat_skip_until = t + 40;
        end
      end
      expected_cells.push_back(e);
    end
  endtask

  task automatic resolve_peaks(int t);
    while (peaks.size() > 0 && peaks[0].when <= t - 9) begin
      peak_t p;
      int value;
      p = peaks.pop_front();
      value = p.adm - take_cum[p.queue];
      if (value > packet_peak) packet_peak = value;
      if (p.last) begin
        int ce;
        ce = pkt_fixed_ce.exists(p.packet) ? pkt_fixed_ce[p.packet] : -1;
        if (ce == -1) begin
          // take the marking that the rule gives when no cell was seen yet
          // A packet that a settings write left open to either marking counts as
          // unmarked until one of its cells shows otherwise.
          int mask;
          mask = 1;
          for (int i = 0; i < qcells[p.queue].size(); i++)
            if (qcells[p.queue][i].packet == p.packet) mask = qcells[p.queue][i].ce_mask;
          ce = (mask == 2) ? 1 : 0;
          if (mask == 3) pkt_guessed_ce[p.packet] = p.queue;
          else pkt_fixed_ce[p.packet] = ce;
        end
        if (ce == 1) marked_count[p.queue] = marked_count[p.queue] + 1;
        if (packet_peak > watermark[p.queue]) watermark[p.queue] = packet_peak;
        counter_event(1, p.queue, p.when);
        packet_peak = 0;
      end
    end
  endtask

  task automatic check_cell_port(int t);
    if (expected_cells.size() > 0 && expected_cells[0].k + CELL_LATENCY + late_allowed < t)
      fail($sformatf("no cell response for the request at edge %0d (queue %0d)", expected_cells[0].k, expected_cells[0].queue));
    if (!cell_valid) return;
    if (expected_cells.size() == 0) begin
      fail("cell response with no request");
      return;
    end
    begin
      response_t e;
      int latency;
      e = expected_cells.pop_front();
      latency = t - e.k;
      if (latency != CELL_LATENCY && !(late_allowed > 0 && latency > CELL_LATENCY && latency <= CELL_LATENCY + late_allowed))
        fail($sformatf("cell latency %0d for the request at edge %0d", latency, e.k));
      if (late_allowed == 0 && latency > cell_latency_max) cell_latency_max = latency;
      if (cell_queue != e.queue) fail($sformatf("cell_queue %0d, expected %0d", cell_queue, e.queue));
      if (e.none) begin
        none_responses++;
        if (!cell_none || cell_ptr != 0 || cell_bytes != 0 || cell_first || cell_last || cell_ce)
          fail($sformatf("request at edge %0d on queue %0d: expected cell_none with zero fields, seen none %0d ptr 0x%0h bytes %0d",
                         e.k, e.queue, cell_none, cell_ptr, cell_bytes));
      end else begin
        int ce;
        if (cell_none) begin
          fail($sformatf("request at edge %0d on queue %0d: expected cell 0x%0h (descriptor at edge %0d), seen cell_none",
                         e.k, e.queue, e.item.ptr, e.item.when));
          return;
        end
        if (cell_ptr != e.item.ptr || cell_bytes != e.item.bytes || cell_first != e.item.first || cell_last != e.item.last)
          fail($sformatf("request at edge %0d on queue %0d: expected ptr 0x%0h bytes %0d first %0d last %0d, seen ptr 0x%0h bytes %0d first %0d last %0d",
                         e.k, e.queue, e.item.ptr, e.item.bytes, e.item.first, e.item.last, cell_ptr, cell_bytes, cell_first, cell_last));
        ce = cell_ce;
        if ((e.item.ce_mask & (1 << ce)) == 0)
          fail($sformatf("cell 0x%0h of queue %0d: cell_ce %0d, rule allows mask %0d", e.item.ptr, e.queue, ce, e.item.ce_mask));
        if (pkt_fixed_ce.exists(e.item.packet) && pkt_fixed_ce[e.item.packet] != ce)
          fail($sformatf("cell 0x%0h: cell_ce %0d differs from its packet's", e.item.ptr, ce));
        if (pkt_guessed_ce.exists(e.item.packet)) begin
          if (ce) begin
            marked_count[e.queue] = marked_count[e.queue] + 1;
            counter_event(1, e.queue, t);
          end
          pkt_guessed_ce.delete(e.item.packet);
        end
        pkt_fixed_ce[e.item.packet] = ce;
        if (ce) marked_cells++;
        if (!outstanding[cell_ptr]) fail($sformatf("dequeued pointer 0x%0h is not outstanding", cell_ptr));
        begin
          release_t entry;
          entry.ptr = cell_ptr;
          entry.due = t + rand_range(egress_delay_min, egress_delay_max);
          if (egress_fifo.size() > 0 && egress_fifo[$].due > entry.due) entry.due = egress_fifo[$].due;
          egress_fifo.push_back(entry);
        end
      end
    end
  endtask

  task automatic check_qstat(int t);
    qstat_hist[t % 8] = qstat_nonempty;
    for (int i = 0; i < adm_line[slot(t - 9) % 8].size(); i++) qstat_count[adm_line[slot(t - 9) % 8][i]]++;
    adm_line[slot(t - 9) % 8].delete();
    for (int q = 0; q < 64; q++) qstat_expect[(t - 4) % 8][q] = qstat_count[q] > 0;
    if (t < qstat_check_from || t < qstat_skip_until) return;
    for (int q = 0; q < 64; q++) begin
      bit seen;
      bit ok;
      seen = qstat_hist[(t - 4) % 8][q];
      ok = seen === qstat_expect[(t - 4) % 8][q];
      // a link replay may hold back the status with the responses
      if (!ok && late_allowed > 0)
        ok = seen === qstat_expect[(t - 5) % 8][q] || seen === qstat_expect[(t - 6) % 8][q];
      if (!ok) begin
        fail($sformatf("qstat_nonempty[%0d] at edge %0d is %0b, expected %0b", q, t - 4, seen, qstat_expect[(t - 4) % 8][q]));
        qstat_skip_until = t + 8;
        break;
      end
    end
  endtask

  task automatic check_counter_reads(int t);
    while (counter_reads.size() > 0 && counter_reads[0].t_resp + 14 <= t) begin
      counter_read_t r;
      int word;
      int q;
      int first_allowed;
      int last_allowed;
      bit ok;
      r = counter_reads.pop_front();
      word = (r.address >= 'h140) ? 1 : 0;
      q = r.address & 63;
      first_allowed = -1;
      last_allowed = -1;
      for (int i = 0; i < counter_hist[word][q].size(); i++) begin
        if (counter_hist[word][q][i].when < r.t_send - 12) first_allowed = i;
        if (counter_hist[word][q][i].when <= r.t_resp) last_allowed = i;
      end
      ok = first_allowed == -1 && r.value == 0;
      for (int i = (first_allowed < 0 ? 0 : first_allowed); i <= last_allowed; i++)
        if (counter_hist[word][q][i].value == r.value) ok = 1;
      if (!ok)
        fail($sformatf("counter word %0d of queue %0d read 0x%016h between edges %0d and %0d, model history does not hold it (latest 0x%016h)",
                       word, q, r.value, r.t_send, r.t_resp,
                       counter_hist[word][q].size() > 0 ? counter_hist[word][q][$].value : 64'd0));
    end
  endtask

  // --------------------------------------------------------------------
  // Clock step: observe at the falling edge, drive for the next rising edge
  // --------------------------------------------------------------------

  task automatic next_request();
    int q;
    int candidates [$];
    if (deq_fifo.size() > 0) begin
      deq_cur = deq_fifo.pop_front();
      deq_have = 1;
      unresolved[deq_cur]++;
      return;
    end
    if (deq_policy == 0 || rand_range(0, 99) >= deq_rate) return;
    if (deq_policy == 2) begin
      q = rand_range(deq_q_low, deq_q_high);
    end else if (deq_policy == 5) begin
      q = deq_q_low + deq_rotate_next;
      deq_rotate_next = (deq_rotate_next + 1) % (deq_q_high - deq_q_low + 1);
    end else if (deq_policy == 3) begin
      q = deq_fixed;
    end else begin
      for (int i = deq_q_low; i <= deq_q_high; i++)
        if (qcells[i].size() - unresolved[i] > 0) candidates.push_back(i);
      if (candidates.size() == 0) return;
      q = candidates[rand_range(0, candidates.size() - 1)];
      if (deq_policy == 4) begin
        foreach (candidates[i]) begin
          int c;
          c = candidates[i];
          if (qcells[c][unresolved[c]].ptr[12:11] == adversary_bank) begin
            q = c;
            break;
          end
        end
      end
    end
    deq_cur = q;
    deq_have = 1;
    unresolved[q]++;
  endtask

  task automatic push_packet(int q, int bytes, bit ecn, logic [31:0] flow);
    int n;
    n = cells_of(bytes);
    for (int i = 0; i < n; i++) begin
      desc_t c;
      c.when = 0;
      c.queue = q;
      c.first = i == 0;
      c.last = i == n - 1;
      c.cell_bytes = (i == n - 1) ? bytes - 256 * (n - 1) : 256;
      c.pkt_bytes = bytes;
      c.ecn = ecn;
      c.flow = flow;
      enq_fifo.push_back(c);
    end
  endtask

  function automatic logic [31:0] new_flow();
    flow_serial++;
    return {24'(flow_serial * 7919 + 1), 8'($urandom_range(255))};
  endfunction

  task automatic generate_packet();
    int q;
    int bytes;
    if (gen_rotate) begin
      q = gen_q_low + gen_rotate_next;
      gen_rotate_next = (gen_rotate_next + 1) % (gen_q_high - gen_q_low + 1);
    end else begin
      q = rand_range(gen_q_low, gen_q_high);
    end
    if (rand_range(0, 99) < gen_single_pct) bytes = rand_range(1, 256);
    else bytes = rand_range(257, gen_max_bytes);
    push_packet(q, bytes, rand_range(0, 99) < gen_ecn_pct, new_flow());
  endtask

  task automatic step();
    int t;
    bit reset_now;
    t = cyc;

    // judge no output before the first core reset has taken effect
    if (!rst_n && rst_low_edges >= 3) reset_acted = 1;
    if (!reset_acted) return;

    // resets
    // A core reset takes effect at the second or third edge after rst_n falls,
    // so the slice is checked as usual until the third.
    reset_now = 0;
    if (rst_low_edges >= 3) begin
      if (enq_ready || deq_ready || rel_ready || ptr_valid || cell_valid || drop_valid)
        fail($sformatf("ready or valid high %0d edges after rst_n fell (enq %0b deq %0b rel %0b ptr %0b cell %0b drop %0b)",
                       rst_low_edges, enq_ready, deq_ready, rel_ready, ptr_valid, cell_valid, drop_valid));
      if (!in_reset) begin
        $display("[%0d] core reset in effect", t);
        model_reset();
        reset_now = 1;
      end
      in_reset = 1;
      core_down = 1;
      ready_rise = -1;
    end else if (!rst_n) begin
      if (!core_down && !scan_mode && rst_low_edges <= 1 && seen_rel_ready && !rel_ready)
        fail($sformatf("rel_ready fell %0d edge(s) after rst_n fell, before the reset can take effect", rst_low_edges));
      if (!core_down && !scan_mode && rst_low_edges == 2)
        $display("[%0d] core reset took effect at the %s edge after rst_n fell", t, rel_ready ? "third" : "second");
    end else if (core_down) begin
      in_reset = 0;
      if (ptr_valid || cell_valid || drop_valid) fail("valid output during initialization");
      if (enq_ready || deq_ready || rel_ready) begin
        core_down = 0;
        init_end = t;
        ready_rise = t;
        qstat_check_from = t + 12;
        if (scan_mode) begin
          scan_init_edges = rst_high_edges;
          $display("[%0d] initialization ended %0d edges after rst_n rose in scan mode", t, rst_high_edges);
        end else begin
          init_edges.push_back(rst_high_edges);
          $display("[%0d] initialization ended %0d edges after rst_n rose", t, rst_high_edges);
        end
      end
    end
    if (ready_rise >= 0 && t == ready_rise + 3) begin
      if (!seen_enq_ready || !seen_deq_ready || !seen_rel_ready) begin
        if (!(enq_ready && deq_ready && rel_ready)) fail("enq_ready, deq_ready and rel_ready did not all rise after initialization");
      end
    end

    // transfers at this edge
    if (!reset_now && (!core_down || rst_n)) begin
      if (enq_have && seen_enq_ready) begin
        enq_cur.when = t;
        desc_log.push_back(enq_cur);
        enq_have = 0;
        enq_transfers++;
      end
      if (deq_have && seen_deq_ready) begin
        request_t r;
        r.k = t;
        r.queue = deq_cur;
        req_log.push_back(r);
        deq_have = 0;
        deq_transfers++;
      end
      if (egress_have && seen_rel_ready) begin
        outstanding[egress_cur] = 0;
        outstanding_count--;
        rel_total++;
        egress_have = 0;
      end
      if (mirror_have && seen_rel_ready) begin
        outstanding[mirror_cur] = 0;
        outstanding_count--;
        rel_total++;
        mirror_rel_total++;
        mirror_have = 0;
      end
    end
    snap_rel[slot(t)] = rel_total;
    snap_mirror[slot(t)] = mirror_rel_total;

    // responses
    // The lengths hold L(t - 5) between the dequeues and the appends of this step.
    resolve_requests(t);
    if (t >= 5) unfilled_range(t - 5, unfilled_low[(t - 5) % 256], unfilled_high[(t - 5) % 256]);
    if (desc_log.size() > 0 && desc_log[0].when < t - PTR_LATENCY)
      fail($sformatf("no ptr response for the descriptor at edge %0d", desc_log[0].when));
    if (ptr_valid) begin
      if (desc_log.size() == 0) begin
        fail("ptr response with no descriptor");
      end else begin
        desc_t d;
        d = desc_log.pop_front();
        if (t - d.when != PTR_LATENCY) fail($sformatf("ptr latency %0d for the descriptor at edge %0d", t - d.when, d.when));
        if (t - d.when > ptr_latency_max) ptr_latency_max = t - d.when;
        check_descriptor(d, t);
      end
    end else if (drop_valid) begin
      fail("drop_valid without ptr_valid");
    end
    snap_alloc[slot(t - PTR_LATENCY)] = alloc_total;
    snap_report[slot(t - PTR_LATENCY)] = report_total;
    resolve_peaks(t);
    check_cell_port(t);
    check_qstat(t);
    check_counter_reads(t);

    // metrics
    if (!core_down) begin
      // A counter read holds enq_ready only after waiting 32 cycles in the core, and it
      // reaches the core some cycles after its header entered the ring.
      if (!enq_ready && t >= ready_rise + 3) begin
        if (t - count_read_sent < 32)
          fail($sformatf("enq_ready low at edge %0d, %0d cycles after the last counter read entered the ring",
                         t, t - count_read_sent));
        if (t - count_read_sent < hold_gap_min) hold_gap_min = t - count_read_sent;
      end
      if (!enq_ready) begin
        enq_low_cycles++;
        enq_low_run++;
        if (enq_low_run > enq_low_longest) enq_low_longest = enq_low_run;
      end else begin
        enq_low_run = 0;
      end
      if (!deq_ready) deq_low_cycles++;
      if (deq_have && !deq_ready) deq_stall_cycles++;
    end

    // drive the next edge
    if (!enq_have) begin
      if (enq_fifo.size() == 0 && gen_on && rand_range(0, 99) < gen_rate) generate_packet();
      if (enq_fifo.size() > 0) begin
        enq_cur = enq_fifo.pop_front();
        enq_have = 1;
      end
    end
    if (!deq_have) next_request();
    if (!egress_have && !egress_hold && egress_fifo.size() > 0 && egress_fifo[0].due <= t) begin
      release_t r;
      r = egress_fifo.pop_front();
      egress_cur = r.ptr;
      egress_have = 1;
    end
    if (!mirror_have && !mirror_hold && mirror_fifo.size() > 0 && mirror_fifo[0].due <= t) begin
      release_t r;
      r = mirror_fifo.pop_front();
      mirror_cur = r.ptr;
      mirror_have = 1;
    end
    enq_valid <= enq_have;
    enq_queue <= enq_have ? 6'(enq_cur.queue) : 6'd0;
    enq_first <= enq_have && enq_cur.first;
    enq_last <= enq_have && enq_cur.last;
    enq_cell_bytes <= enq_have ? 9'(enq_cur.cell_bytes) : 9'd0;
    enq_pkt_bytes <= enq_have ? 14'(enq_cur.pkt_bytes) : 14'd0;
    enq_ecn <= enq_have && enq_cur.ecn;
    enq_flow <= enq_have ? enq_cur.flow : 32'd0;
    deq_valid <= deq_have;
    deq_queue <= 6'(deq_cur);
    rel_egress_valid <= egress_have;
    rel_egress_ptr <= 13'(egress_cur);
    rel_mirror_valid <= mirror_have;
    rel_mirror_ptr <= 13'(mirror_cur);
    seen_enq_ready = enq_ready;
    seen_deq_ready = deq_ready;
    seen_rel_ready = rel_ready;

    if (t > max_cycles) begin
      fail($sformatf("watchdog: run passed %0d cycles", max_cycles));
    end
    if (fail_at >= 0 && t >= fail_at + 10) finish_run();
  endtask

  always @(negedge clk) step();

  // --------------------------------------------------------------------
  // Configuration ring controller
  // --------------------------------------------------------------------

  slot_t ring_tx [$];
  slot_t ring_sent [16];
  bit    ring_checks_on = 0;
  bit    foreign_on = 0;
  int    next_tag = 0;
  typedef struct { int kind; int hops; int tag; int address; logic [63:0] data; int at; } ring_response_t;
  ring_response_t ring_rx [$];
  bit    tag_waiting [16];
  bit    tag_optional [16];
  int    tag_sent_cyc [16];
  int    tag_sent_rcyc [16];
  int    frame_kind = 0;
  int    frame_left = 0;
  logic [31:0] frame_words_seen [3];
  int    frame_count = 0;
  int    foreign_frames = 0;
  int    ring_responses = 0;

  task automatic ring_step();
    int n;
    bit silent;
    bit unsure;
    slot_t entry;
    slot_t out;
    n = rcyc;

    // observe the slot that entered four falling edges ago
    out = ring_sent[(n - 4) % 16];
    if (ring_trace && (ring_out_valid || out.valid))
      $display("ring %0d (reset edges %0d low, %0d high): in %0b %0b 0x%08h forwarded %0b, out %0b %0b 0x%08h", n,
               ring_low_edges, ring_high_edges, out.valid, out.header, out.data, out.forwarded, ring_out_valid,
               ring_out_header, ring_out_data);

    // A ring reset takes effect at the second or third edge after the pin falls
    // and ends at the fourth or fifth after it rises, and a word taken at the
    // edge after that leaves three edges later.
    silent = ring_low_edges >= 3 || (ring_rst_n && ring_high_edges <= 7);
    unsure = ring_low_edges == 2 || (ring_rst_n && ring_high_edges == 8);
    if (!ring_checks_on) begin
      ring_checks_on = ring_low_edges >= 3;
      frame_left = 0;
    end else if (silent) begin
      if (ring_out_valid)
        fail($sformatf("ring_out_valid high while the ring reset is in effect (0x%08h, %0d edges after ring_rst_n fell, %0d after it rose)",
                       ring_out_data, ring_low_edges, ring_high_edges));
      frame_left = 0;
    end else if (unsure) begin
      if (ring_rst_n && ring_out_valid && !(out.forwarded && ring_out_data == out.expected && ring_out_header == out.header))
        fail($sformatf("word 0x%08h header %0b on ring_out as the ring reset ends", ring_out_data, ring_out_header));
      frame_left = 0;
    end else if (out.forwarded) begin
      if (!ring_out_valid || ring_out_data != out.expected || ring_out_header != out.header)
        fail($sformatf("ring word 0x%08h header %0b should leave as 0x%08h header %0b, seen valid %0b data 0x%08h header %0b",
                       out.data, out.header, out.expected, out.header, ring_out_valid, ring_out_data, ring_out_header));
      if (frame_left > 0) fail("response frame split by a forwarded word");
    end else if (ring_out_valid) begin
      if (frame_left == 0) begin
        frame_kind = ring_out_data[31:28];
        if (frame_kind < 8 || frame_kind > 12 || ring_out_data[27:23] != 0 || ring_out_data[19:16] != 0)
          fail($sformatf("unexpected word 0x%08h on ring_out in a free slot", ring_out_data));
        if (!ring_out_header) fail($sformatf("response word 0x%08h leaves with ring_out_header 0", ring_out_data));
        frame_words_seen[0] = ring_out_data;
        frame_count = 1;
        frame_left = frame_words(frame_kind) - 1;
      end else begin
        if (ring_out_header) fail($sformatf("response data word 0x%08h leaves with ring_out_header 1", ring_out_data));
        frame_words_seen[frame_count] = ring_out_data;
        frame_count++;
        frame_left--;
      end
      if (frame_left == 0) begin
        ring_response_t r;
        r.kind = frame_kind;
        r.hops = frame_words_seen[0][27:23];
        r.tag = frame_words_seen[0][22:20];
        r.address = frame_words_seen[0][15:0];
        r.data = (frame_kind == KIND_READ_DATA) ? {frame_words_seen[1], frame_words_seen[2]} : 64'd0;
        r.at = cyc;
        ring_responses++;
        if (!tag_waiting[r.tag] && !tag_optional[r.tag])
          fail($sformatf("ring response kind %0d with tag %0d that no request waits for", r.kind, r.tag));
        else ring_rx.push_back(r);
        tag_optional[r.tag] = 0;
      end
    end else begin
      if (ring_out_header) fail("idle slot leaves with ring_out_header 1");
      if (frame_left > 0) fail("response frame split by an idle slot");
      frame_left = 0;
    end

    // drive the next slot
    if (ring_tx.size() == 0 && foreign_on && rand_range(0, 99) < 40) begin
      int kind;
      int hops;
      int choice;
      logic [31:0] head;
      choice = rand_range(0, 6);
      kind = (choice == 0) ? KIND_WRITE : (choice == 1) ? KIND_READ : 7 + choice;
      hops = (kind <= KIND_READ) ? rand_range(1, 31) : 0;
      head = ring_header(kind, hops, rand_range(0, 7), rand_range(0, 'h3ff));
      entry.valid = 1;
      entry.header = 1;
      entry.data = head;
      entry.forwarded = 1;
      entry.expected = (kind <= KIND_READ) ? head - 32'h0080_0000 : head;
      entry.stamp_tag = -1;
      ring_tx.push_back(entry);
      entry.header = 0;
      for (int i = 1; i < frame_words(kind); i++) begin
        entry.data = $urandom();
        entry.expected = entry.data;
        ring_tx.push_back(entry);
      end
      foreign_frames++;
      for (int i = rand_range(0, 3); i > 0; i--) begin
        entry.valid = 0;
        entry.header = 0;
        entry.data = 0;
        entry.forwarded = 0;
        ring_tx.push_back(entry);
      end
    end
    if (ring_tx.size() > 0 && ring_rst_n) begin
      entry = ring_tx.pop_front();
    end else begin
      entry.valid = 0;
      entry.header = 0;
      entry.data = 0;
      entry.forwarded = 0;
      entry.stamp_tag = -1;
    end
    if (entry.stamp_tag >= 0) begin
      tag_sent_cyc[entry.stamp_tag] = cyc;
      tag_sent_rcyc[entry.stamp_tag] = n;
    end
    if (entry.stamp_tag >= 0 && entry.data[31:28] == KIND_READ && entry.data[15:0] >= 'h100 && entry.data[15:0] < 'h180)
      count_read_sent = cyc;
    ring_in_valid <= entry.valid;
    ring_in_header <= entry.header;
    ring_in_data <= entry.data;
    ring_sent[n % 16] = entry;
  endtask

  always @(negedge ring_clk) ring_step();

  function automatic int take_tag();
    int tag;
    tag = next_tag;
    next_tag = (next_tag + 1) % tag_limit;
    return tag;
  endfunction

  task automatic ring_send(int kind, int hops, int tag, int address, logic [31:0] value, int idle_after);
    slot_t entry;
    entry.valid = 1;
    entry.header = 1;
    entry.data = ring_header(kind, hops, tag, address);
    entry.forwarded = hops != 0;
    entry.expected = entry.data - 32'h0080_0000;
    entry.stamp_tag = (hops == 0) ? tag : -1;
    ring_tx.push_back(entry);
    entry.stamp_tag = -1;
    entry.header = 0;
    if (kind == KIND_WRITE) begin
      entry.data = value;
      entry.expected = value;
      ring_tx.push_back(entry);
    end
    for (int i = 0; i < idle_after; i++) begin
      entry.valid = 0;
      entry.data = 0;
      entry.forwarded = 0;
      ring_tx.push_back(entry);
    end
    if (hops == 0) tag_waiting[tag] = 1;
  endtask

  task automatic ring_await(int tag, output ring_response_t r, output bit got, input int limit = 3000);
    got = 0;
    for (int i = 0; i < limit && !got; i++) begin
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
    tag_waiting[tag] = 0;
  endtask

  task automatic ring_transact(int kind, int address, logic [31:0] value, output ring_response_t r);
    int tag;
    bit got;
    tag = take_tag();
    ring_cycles(ring_gap);
    ring_send(kind, 0, tag, address, value, 3 + rand_range(0, 2));
    ring_await(tag, r, got);
    if (!got) begin
      fail($sformatf("no ring response to the request for address 0x%04h (tag %0d)", address, tag));
      r.kind = -1;
      return;
    end
    if (r.address != address) fail($sformatf("ring response address 0x%04h, expected 0x%04h", r.address, address));
    r.at = cyc;
  endtask

  task automatic ring_read(int address, output logic [63:0] value, input int expect_kind = KIND_READ_DATA);
    ring_response_t r;
    int tag;
    tag = next_tag;
    ring_transact(KIND_READ, address, 0, r);
    value = r.data;
    if (r.kind != expect_kind && r.kind != -1)
      fail($sformatf("read of 0x%04h answered with kind %0d, expected %0d", address, r.kind, expect_kind));
    if (r.kind == KIND_READ_DATA && address >= 'h100 && address < 'h180) begin
      counter_read_t c;
      c.address = address;
      c.value = r.data;
      c.t_send = tag_sent_cyc[tag];
      c.t_resp = r.at;
      counter_reads.push_back(c);
    end
  endtask

  task automatic ring_write(int address, logic [31:0] value, input int expect_kind = KIND_WRITE_DONE);
    ring_response_t r;
    write_window_t w;
    int tag;
    bit is_queue;
    is_queue = address < 'h40 && expect_kind == KIND_WRITE_DONE;
    if (is_queue) begin
      w.queue = address;
      w.old_value = set_cur[address];
      w.new_value = settings_word(value[13:0], value[27:14], value[30:28]);
      w.t0 = cyc;
      w.t1 = 1 << 30;
      windows.push_back(w);
      if (windows.size() > 8) void'(windows.pop_front());
      set_cur[address] = w.new_value;
    end
    tag = next_tag;
    ring_transact(KIND_WRITE, address, value, r);
    if (r.kind != expect_kind && r.kind != -1)
      fail($sformatf("write of 0x%04h answered with kind %0d, expected %0d", address, r.kind, expect_kind));
    if (is_queue) windows[windows.size() - 1].t1 = r.at;
    if (r.kind == KIND_WRITE_DONE) begin
      if (address == 'h200) pool = value[7:0];
      if (address == 'h201) window = value;
    end
  endtask

  task automatic ring_expect(int address, logic [63:0] expected, string what);
    logic [63:0] value;
    ring_read(address, value);
    if (value !== expected) fail($sformatf("%s (0x%04h) read 0x%0h, expected 0x%0h", what, address, value, expected));
  endtask

  task automatic set_queue(int q, int reserve, int step_threshold, int alpha_code);
    ring_write(q, settings_word(reserve, step_threshold, alpha_code));
  endtask

  // --------------------------------------------------------------------
  // Test sequences
  // --------------------------------------------------------------------

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_quiet(int limit = 20000);
    int waited;
    waited = 0;
    while ((enq_have || enq_fifo.size() > 0 || deq_have || deq_fifo.size() > 0 || desc_log.size() > 0 ||
            req_log.size() > 0 || expected_cells.size() > 0 || egress_have || mirror_have ||
            (!egress_hold && egress_fifo.size() > 0) || (!mirror_hold && mirror_fifo.size() > 0)) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail("traffic did not settle");
    cycles(16);
  endtask

  task automatic drain_all();
    int old_policy;
    old_policy = deq_policy;
    deq_policy = 1;
    deq_rate = 100;
    deq_q_low = 0;
    deq_q_high = 63;
    while (1) begin
      bit empty;
      empty = 1;
      for (int q = 0; q < 64; q++) if (qcells[q].size() > 0) empty = 0;
      if (empty && desc_log.size() == 0 && enq_fifo.size() == 0 && !enq_have) break;
      @(posedge clk);
    end
    deq_policy = old_policy;
    wait_quiet();
  endtask

  task automatic start_run();
    for (int q = 0; q < 64; q++) set_cur[q] = settings_word(16, 256, 3);
    rst_n = 0;
    ring_rst_n = 0;
    cycles(8);
    ring_rst_n = 1;
    #0.3ns;
    rst_n = 1;
    while (core_down) begin
      @(posedge clk);
      if (cyc > 2000) begin
        fail("initialization did not end");
        finish_run();
      end
    end
    cycles(4);
    edge_check_on = 1;
    $display("[%0d] %s: slice initialized at cycle %0d", cyc, test_name, init_end);
  endtask

  task automatic check_free_count(string what);
    logic [63:0] value;
    ring_read('h217, value);
    if (lost_min == lost_max) begin
      if (value != POINTERS - outstanding_count - lost_min)
        fail($sformatf("%s: F reads %0d, expected %0d", what, value, POINTERS - outstanding_count - lost_min));
    end else begin
      if (value > POINTERS - outstanding_count - lost_min || value < POINTERS - outstanding_count - lost_max)
        fail($sformatf("%s: F reads %0d, expected %0d to %0d", what, value,
                       POINTERS - outstanding_count - lost_max, POINTERS - outstanding_count - lost_min));
      lost_min = POINTERS - outstanding_count - int'(value);
      lost_max = lost_min;
    end
  endtask

  // V may be read at any edge from the request's start to its response
  task automatic check_unfilled_live(string what);
    logic [63:0] value;
    int start;
    int finish;
    int low;
    int high;
    start = cyc;
    ring_read('h219, value);
    finish = cyc;
    low = 1 << 30;
    high = 0;
    for (int e = start; e <= finish; e++) begin
      while (e > cyc - 6) @(posedge clk);
      if (unfilled_low[e % 256] < low) low = unfilled_low[e % 256];
      if (unfilled_high[e % 256] > high) high = unfilled_high[e % 256];
    end
    if (finish - start > 200) fail($sformatf("%s: read took %0d cycles", what, finish - start));
    else if (value < low || value > high) fail($sformatf("%s: V reads %0d, model %0d to %0d", what, value, low, high));
    else $display("[%0d] %s: V reads %0d, model %0d to %0d", cyc, what, value, low, high);
  endtask

  task automatic check_status_registers(string what);
    if (pointer_short > 0) $display("[%0d] %s: %0d cells of admitted packets found no free pointer", cyc, what, pointer_short);
    ring_expect('h219, unfilled_now(), {what, ": unfilled reserves"});
    ring_expect('h216, unreported, {what, ": unreported drops"});
    ring_expect('h215, release_errors, {what, ": release errors"});
    check_free_count(what);
  endtask

  task automatic check_counters(int q, string what);
    ring_expect('h100 + q, {drop_pkts[q], drop_byte_count[q]}, $sformatf("%s: counter word 0 of queue %0d", what, q));
    ring_expect('h140 + q, {marked_count[q], 18'd0, 14'(watermark[q])}, $sformatf("%s: counter word 1 of queue %0d", what, q));
  endtask

  // keeps U at a target by moving the reserve of queue 63, which stays empty
  task automatic set_shared(int target);
    int others;
    int reserve;
    others = unfilled_now() - int'(set_cur[63][13:0]);
    reserve = POINTERS - outstanding_count - lost_min - (pool - (report_total - mirror_rel_total)) - target - others;
    if (reserve < 0) reserve = 0;
    set_queue(63, reserve, 256, 3);
  endtask

  // workload
  task automatic run_workload();
    int window_start;
    int enq_start;
    int deq_start;
    int enq_low_start;
    int deq_low_start;
    int enq_count;
    int deq_count;
    logic [63:0] value;
    max_cycles = 12000;
    gen_on = 1;
    gen_rate = 100;
    gen_single_pct = 55;
    gen_max_bytes = 2600;
    $display("[%0d] workload: filling the queues", cyc);
    cycles(400);
    deq_policy = 1;
    cycles(200);
    window_start = cyc;
    enq_start = enq_transfers;
    deq_start = deq_transfers;
    enq_low_start = enq_low_cycles;
    deq_low_start = deq_stall_cycles;
    $display("[%0d] workload: measurement window of 2000 cycles", cyc);
    fork
      begin
        for (int i = 0; i < 12; i++) begin
          ring_read('h100 + rand_range(0, 63), value);
          ring_read('h140 + rand_range(0, 63), value);
        end
      end
      cycles(2000);
    join
    enq_count = enq_transfers - enq_start;
    deq_count = deq_transfers - deq_start;
    $display("[%0d] workload: %0d descriptors and %0d requests in %0d cycles, enq_ready low %0d, deq stalled %0d",
             cyc, enq_count, deq_count, cyc - window_start, enq_low_cycles - enq_low_start, deq_stall_cycles - deq_low_start);
    $display("FIGURE enq_cells_per_kcycle %0d", enq_count * 1000 / (cyc - window_start));
    $display("FIGURE deq_cells_per_kcycle %0d", deq_count * 1000 / (cyc - window_start));
    gen_on = 0;
    drain_all();
    $display("FIGURE ptr_latency_cycles %0d", ptr_latency_max);
    $display("FIGURE cell_latency_cycles %0d", cell_latency_max);
    $display("[%0d] workload: deq_ready low in %0d cycles in all, %0d drops, %0d reports, %0d marked cells",
             cyc, deq_low_cycles, exhaustion_drops + threshold_drops, reports, marked_cells);
    for (int q = 0; q < 64; q += 9) check_counters(q, "workload");
    check_status_registers("workload");
  endtask

  // B's cell must not reach the cell port sooner than 5 cycles after its pointer
  task automatic write_deadline(int q);
    int ptr_at;
    int ptr_b;
    int cell_at;
    int none_at;
    push_packet(q, 64, 0, new_flow());
    wait_quiet();
    $display("[%0d] one_queue: queue %0d holds cell A, B at edge 0, requests at edges 2, 3 and 4", cyc, q);

    // B's descriptor is driven now and sampled at the next edge
    @(posedge clk);
    push_packet(q, 80, 0, new_flow());
    @(posedge clk);
    @(posedge clk);
    deq_fifo.push_back(q);
    deq_fifo.push_back(q);
    deq_fifo.push_back(q);
    ptr_at = -1;
    cell_at = -1;
    none_at = -1;
    ptr_b = -1;
    repeat (20) begin
      @(negedge clk);
      if (ptr_valid && ptr_at < 0) begin
        ptr_at = cyc;
        ptr_b = ptr_discard ? -1 : int'(ptr_cell);
      end
      if (cell_valid && cell_none && none_at < 0) none_at = cyc;
      if (cell_valid && !cell_none && ptr_b >= 0 && int'(cell_ptr) == ptr_b) cell_at = cyc;
    end
    if (ptr_b < 0) fail("cell B got no pointer");
    else if (cell_at < 0) fail("cell B did not reach the cell port");
    else begin
      $display("[%0d] one_queue: B's pointer at edge %0d, empty response at edge %0d, B on the cell port at edge %0d",
               cyc, ptr_at, none_at, cell_at);
      if (cell_at - ptr_at < PTR_LATENCY)
        fail($sformatf("cell B on the cell port %0d cycles after its ptr response", cell_at - ptr_at));
      if (none_at != ptr_at + 4) fail($sformatf("request at edge 3 answered at edge %0d, expected an empty response at edge %0d",
                                                none_at, ptr_at + 4));
    end
    wait_quiet();
  endtask

  // R1 on one queue
  task automatic run_one_queue();
    max_cycles = 8000;
    for (int held = 0; held < 2; held++) begin
      for (int gap = 0; gap <= 6; gap++) begin
        if (held) begin
          push_packet(5, 100 + gap, 0, new_flow());
          cycles(12);
        end
        @(posedge clk);
        push_packet(5, 40 + gap, 0, new_flow());
        repeat (gap) @(posedge clk);
        deq_fifo.push_back(5);
        cycles(8);
        deq_fifo.push_back(5);
        deq_fifo.push_back(5);
        cycles(12);
      end
      $display("[%0d] one_queue: request at d+0 to d+6 with %0d cell(s) held", cyc, held);
    end
    wait_quiet();

    // back to back packets with a request every cycle
    for (int i = 0; i < 6; i++) push_packet(7, rand_range(1, 8 * 256), i % 2, new_flow());
    repeat (60) begin
      @(posedge clk);
      deq_fifo.push_back(7);
    end
    wait_quiet();
    $display("[%0d] one_queue: multi-cell packets back to back on queue 7", cyc);

    // empty queues
    for (int i = 0; i < 40; i++) begin
      @(posedge clk);
      deq_fifo.push_back(rand_range(8, 63));
    end
    wait_quiet();

    // one queue fed and served in every cycle
    gen_on = 1;
    gen_q_low = 3;
    gen_q_high = 3;
    gen_single_pct = 50;
    gen_max_bytes = 1200;
    deq_policy = 3;
    deq_fixed = 3;
    cycles(1500);
    gen_on = 0;
    deq_policy = 0;
    drain_all();
    $display("[%0d] one_queue: queue 3 fed and served every cycle, %0d empty responses", cyc, none_responses);
    write_deadline(9);
    write_deadline(9);
    check_counters(3, "one_queue");
    check_counters(5, "one_queue");
    check_status_registers("one_queue");
  endtask

  // admission rule
  task automatic run_admission();
    int drops_before;
    logic [63:0] value;
    max_cycles = 40000;
    ring_expect('h000, settings_word(16, 256, 3), "reset settings");
    set_queue(1, 8, 256, 0);
    set_shared(200);
    $display("[%0d] admission: U near 200, queue 1 at alpha 1/8", cyc);
    drops_before = threshold_drops;
    for (int i = 0; i < 40; i++) begin
      push_packet(1, 200, 0, new_flow());
      cycles(6);
    end
    set_queue(1, 8, 256, 6);
    $display("[%0d] admission: queue 1 at alpha 8 after %0d drops", cyc, threshold_drops - drops_before);
    if (threshold_drops == drops_before) fail("alpha 1/8 gave no threshold drop");
    drops_before = threshold_drops;
    for (int i = 0; i < 180; i++) begin
      push_packet(1, 200, 0, new_flow());
      cycles(6);
    end
    if (threshold_drops == drops_before) fail("alpha 8 gave no threshold drop");
    ring_expect('h081, length[1], "queue length of queue 1");
    check_counters(1, "admission");
    drain_all();

    // reserve alone
    set_queue(2, 5, 256, 3);
    set_shared(0);
    for (int i = 0; i < 10; i++) push_packet(2, 60, 0, new_flow());
    wait_quiet();
    if (length[2] != 5) fail($sformatf("queue 2 holds %0d cells with U 0 and reserve 5", length[2]));
    drain_all();

    // ECN step threshold
    set_queue(4, 1000, 5, 3);
    for (int i = 0; i < 12; i++) push_packet(4, 100, 1, new_flow());
    push_packet(4, 900, 1, new_flow());
    push_packet(4, 900, 0, new_flow());
    wait_quiet();
    $display("[%0d] admission: ECN packets on queue 4 around threshold 5", cyc);
    drain_all();
    if (marked_cells != 6 + 4) fail($sformatf("%0d marked cells, expected 10", marked_cells));

    // settings written while packets of the queue are admitted
    set_shared(40);
    gen_on = 1;
    gen_q_low = 6;
    gen_q_high = 6;
    gen_single_pct = 100;
    gen_ecn_pct = 100;
    deq_policy = 3;
    deq_fixed = 6;
    deq_rate = 60;
    for (int i = 0; i < 10; i++) begin
      set_queue(6, 0, 1, 0);
      cycles(rand_range(5, 30));
      set_queue(6, 3, 4, 3);
      cycles(rand_range(5, 30));
    end
    gen_on = 0;
    deq_policy = 0;
    deq_rate = 100;
    drain_all();
    $display("[%0d] admission: %0d threshold drops, %0d marked cells", cyc, threshold_drops, marked_cells);

    // alpha code 7 stores 6
    ring_write(8, settings_word(20, 30, 3) | 32'h7000_0000);
    set_cur[8] = settings_word(20, 30, 6);
    ring_expect(8, settings_word(20, 30, 6), "alpha code 7");
    guaranteed_reserves();
    check_status_registers("admission");
  endtask

  function automatic int shared_now();
    return shared_cells(POINTERS - outstanding_count - lost_min, unfilled_now(), pool, report_total - mirror_rel_total);
  endfunction

  // reserves of empty queues hold while other queues are congested
  task automatic guaranteed_reserves();
    int held;
    int admitted;
    int drops_start;
    int reports_start;
    int short_start;
    drain_all();
    short_start = pointer_short;
    if (pool != 16) ring_write('h200, 16);
    for (int q = 0; q < 64; q++) begin
      int alpha_code;
      alpha_code = (q < 32) ? 6 : 3;
      if (set_cur[q] != settings_word(8, 16383, alpha_code)) set_queue(q, 8, 16383, alpha_code);
    end
    ring_expect('h219, unfilled_now(), "unfilled reserves before congestion");

    // congest queues 0 to 31
    gen_on = 1;
    gen_rate = 100;
    gen_rotate = 0;
    gen_q_low = 0;
    gen_q_high = 31;
    gen_single_pct = 50;
    gen_max_bytes = 1500;
    gen_ecn_pct = 0;
    deq_policy = 0;
    $display("[%0d] admission: congesting queues 0 to 31 at alpha 8", cyc);
    do begin
      held = outstanding_count;
      cycles(400);
    end while (outstanding_count - held > 10);
    gen_on = 0;
    wait_quiet();
    $display("[%0d] admission: 32 queues congested, %0d cells held, V %0d, U %0d", cyc, outstanding_count, unfilled_now(), shared_now());
    ring_expect('h219, unfilled_now(), "unfilled reserves with 32 queues congested");

    // Take cells from the congested queues until U is 148. The first five long
    // packets then fit, the fifth at U = 36 = x + 8 exactly, and leave U at 8.
    held = 148 - shared_now();
    for (int i = 0; i < held; i++) deq_fifo.push_back(i % 32);
    wait_quiet();
    $display("[%0d] admission: U %0d after %0d dequeues", cyc, shared_now(), held);

    // 36-cell packets to eight empty queues
    drops_start = exhaustion_drops + threshold_drops;
    reports_start = reports;
    for (int q = 32; q < 40; q++) push_packet(q, 36 * 256, 0, new_flow());
    wait_quiet();
    admitted = 0;
    for (int q = 32; q < 40; q++) if (length[q] == 36) admitted++;
    $display("[%0d] admission: %0d of eight 36-cell packets admitted, %0d dropped with %0d reports, V %0d, U %0d",
             cyc, admitted, exhaustion_drops + threshold_drops - drops_start, reports - reports_start, unfilled_now(), shared_now());
    if (reports - reports_start != exhaustion_drops + threshold_drops - drops_start)
      fail($sformatf("%0d reports for %0d dropped 36-cell packets with the mirror pool free", reports - reports_start,
                     exhaustion_drops + threshold_drops - drops_start));

    // 8-cell packets that fit the reserves of two more empty queues
    for (int q = 40; q < 42; q++) push_packet(q, 8 * 256, 0, new_flow());
    wait_quiet();
    for (int q = 40; q < 42; q++)
      if (length[q] != 8) fail($sformatf("8-cell packet to queue %0d with reserve 8 not stored whole (%0d cells)", q, length[q]));
    $display("[%0d] admission: 8-cell packets to queues 40 and 41 admitted within their reserves, V %0d, U %0d",
             cyc, unfilled_now(), shared_now());
    ring_expect('h219, unfilled_now(), "unfilled reserves after the 8-cell packets");
    if (pointer_short != short_start)
      fail($sformatf("%0d cells of admitted packets found no free pointer beside congested queues", pointer_short - short_start));

    // write reserves during traffic
    gen_on = 1;
    gen_rate = 60;
    gen_q_low = 40;
    gen_q_high = 55;
    gen_single_pct = 70;
    gen_max_bytes = 2048;
    deq_policy = 1;
    deq_rate = 100;
    deq_q_low = 32;
    deq_q_high = 55;
    for (int i = 0; i < 12; i++) begin
      set_queue(40 + (i * 5) % 16, 2 + (i * 7) % 9, 16383, 3);
      cycles(rand_range(0, 20));
      if (i % 3 == 0) check_unfilled_live($sformatf("unfilled reserves during traffic, write %0d", i));
    end
    gen_on = 0;
    deq_policy = 0;
    wait_quiet();
    $display("[%0d] admission: 12 reserve writes during traffic, V %0d", cyc, unfilled_now());
    ring_expect('h219, unfilled_now(), "unfilled reserves after reserve writes during traffic");
  endtask

  // exhaustion and pool
  task automatic run_exhaustion();
    logic [63:0] value;
    int limit;
    max_cycles = 60000;

    // Give every pointer to the reserves of queues 0 to 7 and to the pool of 64,
    // so U stays 0 and the free lists can run empty below.
    for (int q = 8; q < 64; q++) set_queue(q, 0, 16383, 3);
    for (int q = 0; q < 8; q++) set_queue(q, (POINTERS - 64) / 8, 16383, 3);
    ring_write('h200, 64);
    mirror_hold = 1;
    gen_on = 1;
    gen_q_low = 0;
    gen_q_high = 7;
    gen_single_pct = 30;
    gen_max_bytes = 1500;
    gen_ecn_pct = 0;
    $display("[%0d] exhaustion: filling with egress paused", cyc);
    limit = cyc + 16000;
    while (exhaustion_drops < 150 && cyc < limit) @(posedge clk);
    gen_on = 0;
    wait_quiet();
    $display("[%0d] exhaustion: %0d exhaustion drops, %0d reports, %0d unreported, %0d pointers out",
             cyc, exhaustion_drops, reports, unreported, outstanding_count);
    if (reports != 64) fail($sformatf("%0d reports with a mirror pool of 64 held", reports));
    check_status_registers("exhausted");

    // drain with the egress lane running, then both lanes at full rate
    egress_delay_min = 1;
    egress_delay_max = 3;
    drain_all();
    egress_hold = 1;
    gen_on = 1;
    deq_policy = 1;
    gen_single_pct = 100;
    cycles(300);
    gen_on = 0;
    deq_policy = 0;
    cycles(20);
    $display("[%0d] exhaustion: releasing %0d egress and %0d mirror pointers together", cyc, egress_fifo.size(), mirror_fifo.size());
    foreach (egress_fifo[i]) egress_fifo[i].due = 0;
    foreach (mirror_fifo[i]) mirror_fifo[i].due = 0;
    egress_hold = 0;
    mirror_hold = 0;
    wait_quiet();
    check_status_registers("drained");

    // refill from partial free-list words
    mirror_hold = 1;
    ring_write('h200, 16);
    gen_on = 1;
    gen_single_pct = 30;
    exhaustion_drops = 0;
    limit = cyc + 16000;
    while (exhaustion_drops < 40 && cyc < limit) @(posedge clk);
    gen_on = 0;
    wait_quiet();
    $display("[%0d] exhaustion: refilled to %0d pointers out", cyc, outstanding_count);
    if (exhaustion_drops < 40) fail("refill did not reach exhaustion");
    check_status_registers("refilled");

    // refill the empty banks one release at a time while cells are allocated
    // The free lists stay near empty, so released pointers go out again from the push
    // side of their bank, often in the cycle in which another release arrives there.
    for (int round = 0; round < 4; round++) begin
      release_t by_bank [4][$];
      int due;
      int left;
      bit busy;
      int limit;

      // fill every reserve, so the free lists hold only the few shared cells
      gen_on = 1;
      gen_single_pct = 100;
      limit = cyc + 3000;
      while (POINTERS - outstanding_count - lost_min > 16 && cyc < limit) @(posedge clk);
      gen_on = 0;
      wait_quiet();
      egress_hold = 1;
      deq_policy = 1;
      while (egress_fifo.size() < 500) @(posedge clk);
      deq_policy = 0;
      while (deq_have || req_log.size() > 0 || expected_cells.size() > 0) @(posedge clk);
      foreach (egress_fifo[i]) by_bank[egress_fifo[i].ptr[12:11]].push_back(egress_fifo[i]);
      egress_fifo.delete();
      due = cyc + 4;
      left = by_bank[0].size() + by_bank[1].size() + by_bank[2].size() + by_bank[3].size();
      while (left > 0) begin
        int b;
        b = rand_range(0, 3);
        for (int k = rand_range(3, 30); k > 0 && by_bank[b].size() > 0; k--) begin
          release_t entry;
          int gap;
          gap = rand_range(0, 99);
          if (round == 0) due += (gap < 60) ? 0 : (gap < 85) ? rand_range(1, 3) : rand_range(4, 12);
          else due += (gap < 75) ? 0 : rand_range(1, 2);
          entry = by_bank[b].pop_front();
          entry.due = due;
          egress_fifo.push_back(entry);
          left--;
        end
      end
      $display("[%0d] exhaustion: releasing %0d pointers in runs by bank, round %0d, free by bank %s", cyc, egress_fifo.size(),
               round, bank_free_text());
      gen_on = 1;
      gen_single_pct = 100;
      egress_hold = 0;
      busy = 1;
      fork
        while (busy && round == 0) begin
          int pick;
          pick = rand_range(0, 2);
          gen_rate = (pick == 0) ? 0 : (pick == 1) ? 50 : 100;
          cycles(rand_range(2, 10));
        end
        begin
          while (egress_fifo.size() > 0 || egress_have) @(posedge clk);
          cycles(40);
          busy = 0;
        end
      join
      gen_on = 0;
      gen_rate = 100;
      wait_quiet();
      check_status_registers($sformatf("refill by single releases, round %0d", round));
    end
    mirror_hold = 0;
    drain_all();
    check_status_registers("end");
  endtask

  task automatic drop_at(int q, logic [31:0] flow, int gap);
    push_packet(q, 64, 0, flow);
    cycles(gap);
  endtask

  // aim a report time at nibble n
  // The slice's time counter is not visible and runs about 12 cycles behind
  // cyc. The target keeps nibble n off 0 and 15 and the nibbles below it off
  // their ends, so the estimate may be a few cycles out.
  function automatic int nibble_time(int from, int n);
    int t;
    int margin;
    margin = (n == 0) ? 0 : (n == 1) ? 4 : 64;
    t = from;
    while (1) begin
      int digit;
      int below;
      digit = ((t - 12) >> (4 * n)) & 15;
      below = (t - 12) & ((1 << (4 * n)) - 1);
      if (n == 0 && digit >= 4 && digit <= 11) return t;
      if (n > 0 && digit >= 1 && digit <= 14 && below >= margin && below < (1 << (4 * n)) - margin) return t;
      t++;
    end
  endfunction

  // keep the drops of different flows apart
  function automatic bit drops_clash(drop_event_t plan [$], int t, int offsets [4]);
    foreach (plan[i])
      for (int k = 0; k < 4; k++)
        if (plan[i].when > t + offsets[k] - 4 && plan[i].when < t + offsets[k] + 4) return 1;
    return 0;
  endfunction

  // window start against report times, one nibble at a time
  // Each flow is reported at time T and dropped again at T + W - 1 - 16^n,
  // T + W - 1 and T + W - 1 + 16^n. The window then starts at T - 16^n, T and
  // T + 16^n, which differ from the stored time in nibble n alone, so the
  // compare is decided in that nibble. Only the last drop is reported.
  task automatic window_nibbles();
    localparam int WINDOW = 'h12c5;
    drop_event_t plan [$];
    int base;
    int start;
    ring_write('h201, WINDOW);
    set_shared(0);
    wait_quiet();
    base = reports;
    start = cyc + 20;
    for (int n = 3; n >= 0; n--) begin
      drop_event_t entry;
      int offsets [4];
      int t;
      offsets = '{0, WINDOW - 1 - (1 << (4 * n)), WINDOW - 1, WINDOW - 1 + (1 << (4 * n))};
      t = nibble_time(start, n);
      while (drops_clash(plan, t, offsets)) t = nibble_time(t + 1, n);
      entry.flow = {24'h5c3a00 + 24'(n * 'h111), 8'('h60 + n)};
      for (int k = 0; k < 4; k++) begin
        entry.when = t + offsets[k];
        plan.push_back(entry);
      end
      start = t + 8;
    end
    plan.sort() with (item.when);
    $display("[%0d] drop_report: window 0x%0h, %0d drops from cycle %0d to %0d", cyc, WINDOW, plan.size(), plan[0].when,
             plan[plan.size() - 1].when);
    foreach (plan[i]) begin
      while (cyc < plan[i].when) @(posedge clk);
      push_packet(9, 64, 0, plan[i].flow);
    end
    wait_quiet();
    $display("[%0d] drop_report: window start one nibble off the report time, %0d reports", cyc, reports - base);
    if (reports - base != 8) fail($sformatf("%0d reports with the window start one nibble off, expected 8", reports - base));
  endtask

  // window values across the register
  // Each window gets a flow dropped twice, 20 cycles apart. Windows of 2^16
  // cycles or more reach back past the core reset here.
  task automatic window_values();
    logic [31:0] values [5];
    values = '{32'd0, 32'd1, 32'h0001_0000, 32'h7e5a_3c91, 32'hffff_ffff};
    foreach (values[i]) begin
      int base;
      int expected;
      logic [31:0] flow;
      ring_write('h201, values[i]);
      ring_expect('h201, values[i], "report window");
      flow = {24'hb71e00 + 24'(i), 8'('h70 + i)};
      base = reports;
      drop_at(9, flow, 20);
      drop_at(9, flow, 20);
      wait_quiet();
      expected = (values[i] > 20) ? 1 : 2;
      if (reports - base != expected)
        fail($sformatf("%0d reports from two drops 20 cycles apart with window 0x%0h, expected %0d", reports - base, values[i], expected));
    end
    $display("[%0d] drop_report: windows from 0 to 2^32 - 1", cyc);
  endtask

  // drop reports
  task automatic run_drop_report();
    int base;
    max_cycles = 24000;
    ring_write('h201, 300);
    set_queue(9, 1, 256, 3);
    set_shared(0);
    push_packet(9, 64, 0, new_flow());
    wait_quiet();
    $display("[%0d] drop_report: queue 9 holds one cell and drops every packet", cyc);
    base = reports;
    @(posedge clk);
    drop_at(9, 32'h0001_2311, 2);
    drop_at(9, 32'h0001_2311, 1);
    drop_at(9, 32'h0004_5622, 1);
    drop_at(9, 32'h0007_8933, 2);
    drop_at(9, 32'h0007_8933, 2);
    drop_at(9, 32'h0009_9911, 2);
    drop_at(9, 32'h0001_2311, 4);
    wait_quiet();
    if (reports - base != 5) fail($sformatf("%0d reports in the window sequence, expected 5", reports - base));

    // window expiry at W - 1 and W
    base = reports;
    drop_at(9, 32'h000A_AA44, 299);
    drop_at(9, 32'h000A_AA44, 1);
    drop_at(9, 32'h000A_AA44, 5);
    wait_quiet();
    $display("[%0d] drop_report: window expiry, %0d reports", cyc, reports - base);
    if (reports - base != 2) fail($sformatf("%0d reports around the window's end, expected 2", reports - base));

    // back to back drops
    base = reports;
    for (int i = 0; i < 20; i++) drop_at(9, new_flow(), 0);
    wait_quiet();
    if (reports - base != 10) fail($sformatf("%0d reports from 20 drops in consecutive cycles, expected 10", reports - base));

    // mirror pool limit
    ring_write('h200, 3);
    set_shared(0);
    mirror_hold = 1;
    cycles(200);
    base = reports;
    for (int i = 0; i < 8; i++) drop_at(9, new_flow(), 3);
    wait_quiet();
    $display("[%0d] drop_report: pool of 3 held, %0d reports", cyc, reports - base);
    mirror_hold = 0;
    wait_quiet();
    for (int i = 0; i < 8; i++) drop_at(9, new_flow(), 3);
    wait_quiet();
    ring_write('h200, 16);
    ring_write('h201, 4096);

    // random drops over many flows
    set_queue(10, 1, 256, 3);
    push_packet(10, 64, 0, new_flow());
    cycles(10);
    gen_on = 1;
    gen_q_low = 9;
    gen_q_high = 10;
    gen_single_pct = 70;
    gen_rate = 70;
    cycles(1500);
    gen_on = 0;
    wait_quiet();
    $display("[%0d] drop_report: %0d reports, %0d unreported", cyc, reports, unreported);
    window_nibbles();
    window_values();
    check_counters(9, "drop_report");
    check_counters(10, "drop_report");
    check_status_registers("drop_report");
  endtask

  // counters
  task automatic run_counters();
    logic [63:0] value;
    max_cycles = 10000;
    set_queue(10, 1, 256, 3);
    set_queue(11, 1000, 0, 3);
    set_shared(0);
    push_packet(10, 64, 0, new_flow());
    wait_quiet();
    for (int i = 0; i < 30; i++) push_packet(10, rand_range(1, 16383), 0, new_flow());
    wait_quiet();
    check_counters(10, "dropped packets back to back");
    for (int i = 0; i < 20; i++) push_packet(11, (i % 3 == 0) ? 700 : 90, 1, new_flow());
    wait_quiet();
    check_counters(11, "marked packets back to back");
    for (int i = 0; i < 30; i++) push_packet(10 + (i % 2), 64, i % 2, new_flow());
    wait_quiet();
    check_counters(10, "alternating queues");
    check_counters(11, "alternating queues");
    drain_all();

    // watermark of a long packet
    set_queue(12, 200, 256, 3);
    push_packet(12, 36 * 256, 0, new_flow());
    wait_quiet();
    if (watermark[12] != 36) fail($sformatf("model watermark %0d after a 36-cell packet", watermark[12]));
    check_counters(12, "watermark of 36 cells");
    ring_expect('h08c, 36, "queue length of queue 12");
    for (int i = 0; i < 30; i++) begin
      @(posedge clk);
      deq_fifo.push_back(12);
    end
    push_packet(12, 40 * 256, 0, new_flow());
    repeat (60) begin
      @(posedge clk);
      deq_fifo.push_back(12);
    end
    wait_quiet();
    check_counters(12, "watermark with dequeues");
    drain_all();

    // reads during updates
    gen_on = 1;
    gen_q_low = 10;
    gen_q_high = 13;
    gen_single_pct = 80;
    gen_ecn_pct = 50;
    deq_policy = 1;
    deq_q_low = 11;
    deq_q_high = 13;
    fork
      for (int i = 0; i < 16; i++) ring_read('h100 + 10 + (i % 4) + ((i / 4) % 2) * 'h40, value);
      cycles(1200);
    join
    gen_on = 0;
    deq_policy = 0;
    drain_all();
    for (int q = 10; q < 14; q++) check_counters(q, "after traffic");
    check_status_registers("counters");
  endtask

  // ring polling
  task automatic run_ring_poll();
    int low_start;
    int reads;
    logic [63:0] value;
    max_cycles = 8000;
    gen_on = 1;
    gen_rotate = 1;
    gen_single_pct = 100;
    gen_ecn_pct = 0;
    deq_policy = 1;
    cycles(300);
    low_start = enq_low_cycles;
    reads = 0;
    $display("[%0d] ring_poll: polling counters during single-cell packets to changing queues", cyc);
    for (int i = 0; i < 24; i++) begin
      ring_read((i % 2 ? 'h140 : 'h100) + rand_range(0, 63), value);
      reads++;
    end
    $display("[%0d] ring_poll: %0d reads, enq_ready low %0d cycles, %0.2f a read, longest run %0d",
             cyc, reads, enq_low_cycles - low_start, real'(enq_low_cycles - low_start) / reads, enq_low_longest);
    $display("[%0d] ring_poll: enq_ready fell %0d cycles or more after a counter read entered the ring", cyc, hold_gap_min);
    if (enq_low_cycles - low_start > reads) fail("more enq_ready low cycles than counter reads");
    if (enq_low_longest > 1) fail("enq_ready low for more than one cycle in a row");
    gen_on = 0;
    deq_policy = 0;
    drain_all();
    check_status_registers("ring_poll");
  endtask

  // back-to-back requests to changing registers
  // Each request leaves in the slot after the previous response and goes to
  // another register with other data, so a request carried across with the
  // address, data or kind of the one before shows in the reads. A write that
  // follows a write in the next slots is answered busy and changes nothing.
  task automatic ring_back_to_back();
    int addresses [6];
    logic [31:0] values [2][6];
    logic [31:0] held [6];
    ring_response_t r;
    bit got;
    int tag_a;
    int tag_b;
    addresses = '{'h200, 'h201, 'h202, 'h203, 'h028, 'h029};
    values[0] = '{32'h5a, 32'ha5c3_3c5a, 32'h2a15, 32'h6e53, settings_word(677, 9001, 5), settings_word(44, 3, 1)};
    values[1] = '{32'hc3, 32'h5a3c_c3a5, 32'h152a, 32'h536e, settings_word(35, 700, 2), settings_word(1234, 15000, 6)};
    held = '{32'(pool), window, 32'd0, 32'd0, set_cur['h28], set_cur['h29]};
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 6; i++) begin
        ring_write(addresses[i], values[round][i]);
        held[i] = values[round][i];
        ring_expect(addresses[(i + 4) % 6], held[(i + 4) % 6], "register read right after a write to another");
      end
      for (int i = 5; i >= 0; i--) ring_expect(addresses[i], held[i], "register after back-to-back requests");
    end

    // write right behind a write
    tag_a = take_tag();
    tag_b = take_tag();
    ring_send(KIND_WRITE, 0, tag_a, 'h200, 32'h21, 0);
    ring_send(KIND_WRITE, 0, tag_b, 'h201, 32'h3c5a_0201, 6);
    ring_await(tag_a, r, got);
    if (!got || r.kind != KIND_WRITE_DONE) fail($sformatf("first of two writes answered with kind %0d", got ? r.kind : -1));
    else pool = 'h21;
    ring_await(tag_b, r, got);
    if (!got || r.kind != KIND_BUSY || r.address != 'h201)
      fail($sformatf("write right behind another answered with kind %0d, expected busy", got ? r.kind : -1));
    ring_expect('h200, 'h21, "mirror pool size after two writes in a row");
    ring_expect('h201, window, "report window after a write answered busy");

    // restore the settings
    ring_write('h200, 16);
    ring_write('h202, 0);
    ring_write('h203, 0);
    set_queue('h28, 16, 256, 3);
    set_queue('h29, 16, 256, 3);
    $display("[%0d] ring: back-to-back requests to changing registers", cyc);
  endtask

  // ring protocol
  task automatic run_ring();
    ring_response_t r;
    bit got;
    int tag_a;
    int tag_b;
    int tag_c;
    logic [63:0] value;
    max_cycles = 30000;
    ring_expect('h200, 16, "mirror pool reset value");
    ring_expect('h201, 4096, "report window reset value");
    ring_expect('h218, 1, "status");
    ring_expect('h217, POINTERS, "F after initialization");
    for (int a = 'h202; a <= 'h203; a++) ring_expect(a, 0, "injection reset value");
    for (int a = 'h210; a <= 'h216; a++) ring_expect(a, 0, "error counter reset value");
    ring_expect('h03f, settings_word(16, 256, 3), "queue 63 settings reset value");
    ring_expect('h0bf, 0, "queue 63 length");
    ring_read('h0c0, value, KIND_ADDRESS_ERROR);
    ring_read('h180, value, KIND_ADDRESS_ERROR);
    ring_read('h204, value, KIND_ADDRESS_ERROR);
    ring_expect('h219, UNFILLED_RESET, "unfilled reserves reset value");
    ring_read('h21a, value, KIND_ADDRESS_ERROR);
    ring_read('h1000, value, KIND_ADDRESS_ERROR);
    ring_write('h217, 5, KIND_ADDRESS_ERROR);
    ring_write('h219, 5, KIND_ADDRESS_ERROR);
    ring_write('h085, 5, KIND_ADDRESS_ERROR);
    ring_write('h100, 5, KIND_ADDRESS_ERROR);
    ring_write('h300, 5, KIND_ADDRESS_ERROR);
    $display("[%0d] ring: reset values and address errors", cyc);

    // write and read back the settings of every queue
    for (int q = 0; q < 64; q++)
      ring_expect(q, settings_word(16, 256, 3), $sformatf("queue %0d settings reset value", q));
    for (int q = 0; q < 64; q++) set_queue(q, (q * 263 + 1) % 16384, 16383 - (q * 251) % 16384, q % 7);
    for (int q = 0; q < 64; q++) ring_expect(q, set_cur[q], $sformatf("queue %0d settings", q));
    ring_expect('h219, unfilled_now(), "unfilled reserves after the settings writes");
    for (int q = 0; q < 64; q++) set_queue(q, 16, 256, 3);
    for (int q = 0; q < 64; q++) ring_expect(q, set_cur[q], $sformatf("queue %0d settings restored", q));
    ring_expect('h219, unfilled_now(), "unfilled reserves after the settings are restored");
    $display("[%0d] ring: settings of all 64 queues written and read back", cyc);

    // traffic and other slices' frames
    gen_on = 1;
    gen_rate = 60;
    gen_q_low = 20;
    gen_q_high = 30;
    deq_policy = 1;
    deq_rate = 60;
    foreign_on = 1;
    for (int i = 0; i < 12; i++) begin
      ring_write('h201, 1000 + i);
      ring_expect('h201, 1000 + i, "report window");
      set_queue(20 + i % 8, 16 + i, 100 + i, i % 7);
      ring_expect(20 + i % 8, set_cur[20 + i % 8], "queue settings");
      ring_read('h100 + 20 + i % 8, value);
      ring_read('h140 + 20 + i % 8, value);
      tag_a = take_tag();
      ring_send(KIND_READ, 1 + i % 3, tag_a, 'h0217, 0, 0);
    end
    $display("[%0d] ring: %0d frames of other slices forwarded", cyc, foreign_frames);
    foreign_on = 0;
    ring_cycles(20);

    // busy answer
    tag_a = take_tag();
    tag_b = take_tag();
    tag_c = take_tag();
    ring_send(KIND_READ, 0, tag_a, 'h0218, 0, 0);
    ring_send(KIND_READ, 0, tag_b, 'h0217, 0, 0);
    tag_optional[tag_c] = 1;
    ring_send(KIND_READ, 0, tag_c, 'h0216, 0, 6);
    tag_waiting[tag_c] = 0;
    ring_await(tag_a, r, got);
    if (!got || r.kind != KIND_READ_DATA || r.data != 1) fail($sformatf("first request answered with kind %0d", got ? r.kind : -1));
    ring_await(tag_b, r, got);
    if (!got || r.kind != KIND_BUSY || r.address != 'h0217) fail($sformatf("second request answered with kind %0d, expected busy", got ? r.kind : -1));
    ring_cycles(200);
    foreach (ring_rx[i]) if (ring_rx[i].tag == tag_c && ring_rx[i].kind != KIND_BUSY) fail("third request during busy got data");
    ring_rx.delete();
    tag_optional[tag_c] = 0;
    $display("[%0d] ring: busy answer", cyc);
    ring_back_to_back();

    // write header without its data word, directly followed by a read
    tag_a = take_tag();
    tag_b = take_tag();
    ring_word(1, ring_header(KIND_WRITE, 0, tag_a, 'h0201), 0);
    ring_send(KIND_READ, 0, tag_b, 'h0201, 0, 6);
    ring_await(tag_b, r, got);
    if (!got || r.kind != KIND_READ_DATA || r.data != window)
      fail($sformatf("read after a write header without data answered with kind %0d data %0d, expected %0d",
                     got ? r.kind : -1, r.data, window));
    ring_cycles(100);
    ring_expect('h0201, window, "report window after a write header without data");
    $display("[%0d] ring: write header followed by another header", cyc);

    // write header, idle slot, then the data word
    // The idle slot ends the frame, so the data word leaves unchanged and
    // the write is neither done nor answered.
    tag_a = take_tag();
    ring_idle(2);
    ring_word(1, ring_header(KIND_WRITE, 0, tag_a, 'h0201), 0);
    ring_idle(1);
    ring_word(0, 32'd777, 1);
    ring_idle(4);
    ring_cycles(100);
    ring_expect('h0201, window, "report window after a write frame cut by an idle slot");
    $display("[%0d] ring: write frame cut by an idle slot", cyc);

    // data words outside a frame that look like requests to this slice
    tag_a = take_tag();
    tag_b = take_tag();
    ring_idle(2);
    ring_word(0, ring_header(KIND_READ, 0, tag_a, 'h0218), 1);
    ring_idle(3);
    ring_word(0, ring_header(KIND_WRITE, 0, tag_b, 'h0201), 1);
    ring_word(0, 32'd555, 1);
    ring_idle(4);
    ring_cycles(100);
    ring_expect('h0201, window, "report window after stray data words");
    $display("[%0d] ring: stray data words forwarded", cyc);

    // a write through the ring while a response is owed
    ring_write('h201, 4096);
    gen_on = 0;
    deq_policy = 0;
    drain_all();
    for (int q = 20; q < 28; q++) check_counters(q, "ring");
    check_status_registers("ring");
  endtask

  // core reset alone
  task automatic run_core_reset();
    ring_response_t r;
    bit got;
    int tag;
    int base;
    int start;
    logic [63:0] value;
    max_cycles = 16000;
    set_queue(0, 40, 100, 2);
    gen_on = 1;
    gen_rate = 90;
    deq_policy = 1;
    deq_rate = 80;
    for (int round = 0; round < 2; round++) begin
      cycles(800 + 300 * round);
      $display("[%0d] core_reset: asserting rst_n in mid-traffic, %0d pointers out", cyc, outstanding_count);

      // a request in the crossing when the reset comes
      tag = take_tag();
      ring_send(KIND_READ, 0, tag, 'h0218, 0, 4);
      ring_cycles(3 + round * 2);
      @(posedge clk);
      #(period_ns * 0.25);
      rst_n = 0;
      ring_await(tag, r, got);
      if (!got) fail("request in the crossing at the core reset got no response");
      else if (r.kind != KIND_NOT_READY && !(r.kind == KIND_READ_DATA && r.data == 1))
        fail($sformatf("request in the crossing at the core reset answered with kind %0d", r.kind));
      ring_read('h0218, value, KIND_NOT_READY);
      while (!in_reset) @(posedge clk);
      cycles(1);

      // first-cycle accesses wait at the ports
      push_packet(2, 600, 0, new_flow());
      deq_fifo.push_back(2);
      deq_fifo.push_back(0);
      begin
        release_t entry;
        entry.ptr = 'h0123 + round;
        entry.due = 0;
        egress_fifo.push_back(entry);
        outstanding['h0123 + round] = 1;
        outstanding_count++;
      end
      gen_on = 0;
      deq_policy = 0;
      cycles(2);
      #(period_ns * 0.1);
      rst_n = 1;
      cycles(30);
      ring_read('h0218, value, KIND_NOT_READY);
      while (core_down) @(posedge clk);
      cycles(1);
      if (desc_log.size() == 0 && enq_transfers == 0) fail("no descriptor taken in the first cycle after initialization");
      release_errors++;
      rel_total--;
      $display("[%0d] core_reset: initialized again at cycle %0d", cyc, init_end);
      ring_expect('h0218, 1, "status after initialization");
      wait_quiet();
      check_status_registers("after core reset");
      ring_expect('h000, settings_word(16, 256, 3), "queue 0 settings after core reset");
      check_counters(0, "after core reset");
      set_queue(0, 40, 100, 2);
      gen_on = 1;
      deq_policy = 1;
    end
    cycles(600);
    gen_on = 0;
    deq_policy = 0;
    drain_all();
    check_status_registers("core_reset");

    // report drops on the last cache entries before a reset
    // Queue 63's reserve brings U to 0 after the filler, so queue 2, at 20 cells
    // with a reserve of 16, drops every packet.
    push_packet(2, 20 * 256, 0, new_flow());
    wait_quiet();
    set_queue(63, 16383, 256, 3);
    base = reports;
    for (int k = 0; k < 8; k++) drop_at(2, {24'('h5a0 + k), 8'(255 - k)}, 3);
    wait_quiet();
    if (reports - base != 8) fail($sformatf("%0d reports before the reset, expected 8", reports - base));

    // drop the same flows in the first cycles after initialization
    // The reserve write goes out as soon as enq_ready rises, and the drops after its
    // write done must be reported because the reset cleared the flow cache.
    @(posedge clk);
    #(period_ns * 0.25);
    rst_n = 0;
    while (!in_reset) @(posedge clk);
    cycles(1);
    push_packet(2, 20 * 256, 0, new_flow());
    for (int k = 0; k < 24; k++) begin
      push_packet(2, 64, 0, (k < 8) ? {24'('h5a0 + k), 8'(255 - k)} : new_flow());
      push_packet(3 + k % 8, 64, 0, new_flow());
    end
    #(period_ns * 0.1);
    rst_n = 1;
    wait (enq_ready === 1'b1);
    start = cyc;
    base = reports;
    set_queue(63, 16383, 256, 3);
    $display("[%0d] core_reset: reserve write done %0d cycles after enq_ready rose", cyc, cyc - start);
    while (cyc < start + 60) @(posedge clk);
    $display("[%0d] core_reset: %0d reports in the first 60 cycles after initialization", cyc, reports - base);
    wait_quiet();
    set_queue(63, 16, 256, 3);
    drain_all();
    check_status_registers("cache after reset");

    // reset in scan mode, where the synchronized resets follow their pins
    scan_mode = 1;
    cycles(4);
    @(posedge clk);
    #(period_ns * 0.25);
    rst_n = 0;
    cycles(5);
    #(period_ns * 0.1);
    rst_n = 1;
    start = cyc;
    while (core_down && cyc < start + 2000) @(posedge clk);
    if (core_down) fail("initialization did not end after a reset in scan mode");
    else $display("[%0d] core_reset: initialized in scan mode after %0d cycles", cyc, cyc - start);
    cycles(4);
    scan_mode = 0;
    cycles(4);

    // reset again in functional mode and run traffic
    @(posedge clk);
    #(period_ns * 0.25);
    rst_n = 0;
    cycles(5);
    #(period_ns * 0.1);
    rst_n = 1;
    start = cyc;
    while (core_down && cyc < start + 2000) @(posedge clk);
    if (core_down) fail("initialization did not end after leaving scan mode");
    cycles(4);
    ring_expect('h0218, 1, "status after leaving scan mode");
    gen_on = 1;
    deq_policy = 1;
    cycles(400);
    gen_on = 0;
    deq_policy = 0;
    drain_all();
    check_status_registers("after scan mode");
    cut_packet(17);

    // reset ends at the fourth or fifth edge after rst_n rises
    // In scan mode the reset follows the pin, so initialization starts there at
    // the first edge after the rise.
    foreach (init_edges[i])
      if (init_edges[i] - scan_init_edges < 4 || init_edges[i] - scan_init_edges > 5)
        fail($sformatf("initialization ended %0d edges after rst_n rose, %0d in scan mode: the reset ended %0d edges after the rise, expected 4 or 5",
                       init_edges[i], scan_init_edges, init_edges[i] - scan_init_edges));
    $display("[%0d] core_reset: %0d functional resets ended %0d to %0d edges later than in scan mode", cyc, init_edges.size(),
             init_edges.min()[0] - scan_init_edges, init_edges.max()[0] - scan_init_edges);
  endtask

  // packet cut by a core reset
  task automatic cut_packet(int q);
    desc_t rest [$];
    int taken;
    int discards;
    push_packet(q, 6 * 256 - 40, 0, new_flow());
    for (int i = 0; i < 3; i++) rest.push_front(enq_fifo.pop_back());
    taken = enq_transfers;
    while (enq_transfers < taken + 3 || desc_log.size() > 0) @(posedge clk);
    if (length[q] != 3) fail($sformatf("queue %0d holds %0d cells of the six-cell packet before the reset, expected 3", q, length[q]));
    $display("[%0d] core_reset: asserting rst_n after the third cell of a six-cell packet", cyc);
    @(posedge clk);
    #(period_ns * 0.25);
    rst_n = 0;
    cycles(4);
    #(period_ns * 0.1);
    rst_n = 1;
    while (core_down) @(posedge clk);
    cycles(2);

    // send the rest of the packet
    discards = stray_discards;
    foreach (rest[i]) enq_fifo.push_back(rest[i]);
    wait_quiet();
    $display("[%0d] core_reset: cells four to six sent after initialization, %0d discarded", cyc, stray_discards - discards);
    if (stray_discards - discards != 3)
      fail($sformatf("%0d of the cut packet's last three cells discarded", stray_discards - discards));
    if (qstat_nonempty !== 64'd0) fail($sformatf("qstat_nonempty 0x%016h after the cut packet's last cells", qstat_nonempty));
    ring_expect('h080 + q, 0, "queue length after the cut packet");
    check_counters(q, "after the cut packet");
    check_status_registers("after the cut packet");

    // take the next packet normally
    push_packet(q, 300, 0, new_flow());
    wait_quiet();
    if (length[q] != 2) fail($sformatf("queue %0d holds %0d cells after the next packet, expected 2", q, length[q]));
    ring_expect('h080 + q, 2, "queue length after the next packet");
    deq_fifo.push_back(q);
    deq_fifo.push_back(q);
    deq_fifo.push_back(q);
    wait_quiet();
    check_status_registers("after the packet that follows the cut one");
  endtask

  // ring reset alone
  task automatic run_ring_reset();
    ring_response_t r;
    bit got;
    int tag;
    logic [63:0] value;
    max_cycles = 8000;
    gen_on = 1;
    gen_rotate = 1;
    gen_single_pct = 100;
    gen_ecn_pct = 0;
    deq_policy = 1;
    cycles(200);
    for (int round = 0; round < 3; round++) begin
      int first_tag;
      tag = take_tag();
      tag_optional[tag] = 1;
      ring_send(KIND_READ, 0, tag, 'h0140 + round, 0, 4);
      tag_waiting[tag] = 0;
      ring_cycles(8 + 3 * round);
      #0.4ns;
      ring_rst_n = 0;
      $display("[%0d] ring_reset: ring reset with a counter read pending", cyc);
      ring_tx.delete();
      ring_cycles(4);

      // other slices' words up to the reset's end, then a request at the sixth edge
      // The first word goes in at the second edge after the rise.
      for (int i = 0; i < 4; i++) ring_send(KIND_READ, 1 + i, i, 'h0217, 0, 0);
      first_tag = take_tag();
      ring_send(KIND_READ, 0, first_tag, 'h0218, 0, 4);
      #0.3ns;
      ring_rst_n = 1;
      ring_await(first_tag, r, got, 200);
      tag_optional[tag] = 0;
      if (!got || r.kind != KIND_READ_DATA || r.data != 1)
        fail($sformatf("status read in the first cycle after the ring reset answered with kind %0d data %0d", got ? r.kind : -1, r.data));
      ring_rx.delete();
      ring_read('h0100 + round, value);
      ring_expect('h0201, 4096, "report window after ring reset");
      cycles(100);
    end
    set_queue(5, 20, 200, 4);
    ring_expect(5, set_cur[5], "queue settings after ring reset");
    foreign_data_reset();
    settings_write_reset();
    gen_on = 0;
    deq_policy = 0;
    drain_all();
    check_status_registers("ring_reset");
  endtask

  // one word with its header bit, forwarded unchanged or taken off
  task automatic ring_word(bit header, logic [31:0] data, bit forwarded);
    slot_t entry;
    entry.valid = 1;
    entry.header = header;
    entry.data = data;
    entry.forwarded = forwarded;
    entry.expected = data;
    entry.stamp_tag = -1;
    ring_tx.push_back(entry);
  endtask

  task automatic ring_idle(int count);
    slot_t entry;
    entry.valid = 0;
    entry.header = 0;
    entry.data = 0;
    entry.forwarded = 0;
    entry.stamp_tag = -1;
    repeat (count) ring_tx.push_back(entry);
  endtask

  // ring reset ending between another slice's write header and its data word
  // The data word looks like a read of the status register with hops 0, so a
  // slice that decoded it would answer with a tag that no request holds. The
  // request for this slice enters at the sixth edge after the rise or later,
  // after the ring reset has ended on either edge.
  task automatic foreign_data_reset();
    for (int header_edge = 3; header_edge <= 6; header_edge++) begin
      ring_response_t r;
      bit got;
      int tag;
      int stray_tag;
      tag = take_tag();
      stray_tag = (tag + 4) % 8;
      tag_optional[stray_tag] = 0;
      ring_cycles(2);
      #0.4ns;
      ring_rst_n = 0;
      ring_tx.delete();
      ring_cycles(4);

      // queue the header for edge header_edge, its data word and the request
      ring_idle(header_edge - 2);
      ring_send(KIND_WRITE, 2, 5, 'h0201, ring_header(KIND_READ, 0, stray_tag, 'h0218), 0);
      if (header_edge + 2 < 6) ring_idle(6 - header_edge - 2);
      ring_send(KIND_READ, 0, tag, 'h0201, 0, 4);
      #0.3ns;
      ring_rst_n = 1;
      ring_await(tag, r, got);
      if (!got || r.kind != KIND_READ_DATA || r.data != 4096)
        fail($sformatf("request after another slice's data word answered with kind %0d data %0d", got ? r.kind : -1, r.data));
      ring_cycles(20);
      $display("[%0d] ring_reset: ring reset ended next to another slice's write frame, header at edge %0d after the rise",
               cyc, header_edge);
    end
    ring_expect('h0201, 4096, "report window after another slice's data word");
  endtask

  // ring reset during a queue settings write
  task automatic settings_write_reset();
    int olds;
    int news;
    olds = 0;
    news = 0;
    for (int round = 0; round < 16; round++) begin
      int q;
      int tag;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [63:0] value;
      write_window_t w;
      q = 40 + round % 8;
      old_value = set_cur[q];
      new_value = settings_word(17 + round, 300 + round, round % 7);
      w.queue = q;
      w.old_value = old_value;
      w.new_value = new_value;
      w.t0 = cyc;
      w.t1 = 1 << 30;
      windows.push_back(w);
      if (windows.size() > 8) void'(windows.pop_front());
      set_cur[q] = new_value;

      // send the write, then other slices' requests to keep ring_out busy
      tag = take_tag();
      tag_optional[tag] = 1;
      tag_sent_rcyc[tag] = -1;
      ring_send(KIND_WRITE, 0, tag, q, new_value, 0);
      tag_waiting[tag] = 0;
      for (int i = 0; i < 12; i++) ring_send(KIND_READ, 1 + i % 4, i % 8, 'h0217, 0, 0);
      while (tag_sent_rcyc[tag] < 0) @(negedge ring_clk);
      ring_cycles(round / 2);
      #((round % 2) ? 1.5ns : 0.4ns);
      ring_rst_n = 0;
      ring_tx.delete();
      ring_cycles(4);
      #0.3ns;
      ring_rst_n = 1;
      ring_cycles(12);
      tag_optional[tag] = 0;
      ring_rx.delete();

      // read back the old or the new value
      ring_read(q, value);
      if (value[31:0] == new_value) news++;
      else if (value[31:0] == old_value) olds++;
      else fail($sformatf("queue %0d settings read 0x%08h after a ring reset during their write, old 0x%08h, new 0x%08h",
                          q, value[31:0], old_value, new_value));
      windows[windows.size() - 1].new_value = value[31:0];
      windows[windows.size() - 1].t1 = cyc;
      set_cur[q] = value[31:0];
    end
    $display("[%0d] ring_reset: ring reset during 16 settings writes, %0d kept the old value, %0d took the new one", cyc, olds, news);
  endtask

  // error correction
  task automatic run_ecc();
    logic [63:0] value;
    int a;
    int singles;
    int doubles;
    max_cycles = 80000;
    late_allowed = 2;

    // single-bit link error
    ring_write('h202, 32'h0000_0045);
    cycles(20);
    push_packet(14, 3 * 256, 0, new_flow());
    cycles(30);
    for (int i = 0; i < 3; i++) deq_fifo.push_back(14);
    cycles(30);
    wait_quiet();
    ring_expect('h210, 1, "link words corrected");
    ring_expect('h211, 0, "link words with a double-bit error");

    // double-bit link error
    ring_write('h202, 32'h0000_5443);
    cycles(20);
    push_packet(15, 3 * 256, 0, new_flow());
    cycles(30);
    a = qcells[15][0].ptr;
    double_link_ptr = a;
    deq_fifo.push_back(15);
    cycles(15);
    deq_fifo.push_back(15);
    cycles(15);
    deq_fifo.push_back(15);
    cycles(30);
    wait_quiet();
    $display("[%0d] ecc: link errors injected, lost pointers stay out", cyc);
    ring_expect('h211, 1, "link words with a double-bit error");
    ring_expect('h214, {32'd0, 1'b1, 1'b0, 17'd0, 13'(a)}, "last double-bit error");
    ring_expect('h210, 1, "link words corrected");
    push_packet(15, 300, 0, new_flow());
    cycles(20);
    deq_fifo.push_back(15);
    deq_fifo.push_back(15);
    wait_quiet();
    check_free_count("after link errors");

    // link errors on every queue
    // Every other queue holds a cell meanwhile, so a repair or flush of the wrong queue shows.
    singles = 1;
    doubles = 1;
    for (int q = 0; q < 64; q++) push_packet(q, 64 + q, 0, new_flow());
    wait_quiet();
    for (int q = 0; q < 64; q++) begin
      int bit_a;
      int bit_b;
      int head;

      // inject a single-bit error into the link word of the held cell
      bit_a = (q * 7) % 25;
      ring_write('h202, 32'h40 | 32'(bit_a));
      push_packet(q, 100 + q, 0, new_flow());
      cycles(12);
      deq_fifo.push_back(q);
      cycles(10);
      deq_fifo.push_back(q);
      wait_quiet();
      singles++;
      ring_expect('h210, singles, $sformatf("link words corrected after queue %0d", q));

      // inject a double-bit error, which loses the rest of the queue
      push_packet(q, 200, 0, new_flow());
      wait_quiet();
      head = qcells[q][0].ptr;
      bit_a = (q * 5) % 39;
      bit_b = (bit_a + 1 + q % 37) % 39;
      ring_write('h202, 32'h4040 | (32'(bit_b) << 8) | 32'(bit_a));
      push_packet(q, 300, 0, new_flow());
      cycles(12);
      double_link_ptr = head;
      deq_fifo.push_back(q);
      cycles(12);
      deq_fifo.push_back(q);
      wait_quiet();
      doubles++;
      ring_expect('h211, doubles, $sformatf("link words with a double-bit error after queue %0d", q));
      ring_expect('h214, {32'd0, 1'b1, 1'b0, 17'd0, 13'(head)}, $sformatf("last double-bit error on queue %0d", q));
      ring_expect('h210, singles, $sformatf("link words corrected after the double error on queue %0d", q));

      // hold a cell again for the following queues
      push_packet(q, 64, 0, new_flow());
    end
    wait_quiet();
    $display("[%0d] ecc: single- and double-bit link errors on all 64 queues", cyc);
    check_free_count("after link errors on every queue");
    drain_all();

    // free-list errors under traffic
    ring_write('h203, 32'h0000_0085);
    gen_on = 1;
    gen_single_pct = 50;
    gen_max_bytes = 1500;
    deq_policy = 1;
    cycles(300);
    ring_write('h203, 32'h0000_B3A1);
    cycles(300);
    lost_max = lost_min + 10;
    $display("[%0d] ecc: free-list errors injected, running traffic through every word", cyc);
    cycles(11000);
    gen_on = 0;
    deq_policy = 0;
    drain_all();
    ring_expect('h212, 1, "free-list words corrected");
    ring_expect('h213, 1, "free-list words with a double-bit error");
    ring_read('h214, value);
    if (value[31:30] != 2'b11) fail($sformatf("last double-bit error 0x%08h does not name the free list", value[31:0]));
    check_free_count("after free-list errors");
    $display("[%0d] ecc: %0d pointers lost in the free list", cyc, lost_min);
    if (lost_min < 1 || lost_min > 10) fail($sformatf("%0d pointers lost from one free-list word", lost_min));
    check_status_registers("ecc");
  endtask

  // bank conflicts
  task automatic measure_dequeue(string what, int span);
    int start;
    int stall_start;
    int count_start;
    start = cyc;
    stall_start = deq_stall_cycles;
    count_start = deq_transfers;
    cycles(span);
    $display("[%0d] bank_conflict: %s, %0d requests in %0d cycles, deq_ready low %0d of them",
             cyc, what, deq_transfers - count_start, span, deq_stall_cycles - stall_start);
    if ((deq_transfers - count_start) * 1000 < 950 * span)
      fail($sformatf("%s: %0d requests taken in %0d cycles", what, deq_transfers - count_start, span));
  endtask

  function automatic string bank_free_text();
    int free [4];
    for (int b = 0; b < 4; b++) free[b] = 2048;
    for (int p = 0; p < POINTERS; p++) if (outstanding[p]) free[p / 2048]--;
    return $sformatf("%0d %0d %0d %0d", free[0], free[1], free[2], free[3]);
  endfunction

  task automatic measure_rates(string what, int span);
    int enq_start;
    int deq_start;
    int none_start;
    int enq_count;
    int deq_count;
    enq_start = enq_transfers;
    deq_start = deq_transfers;
    none_start = none_responses;
    cycles(span);
    enq_count = enq_transfers - enq_start;
    deq_count = deq_transfers - deq_start;
    $display("[%0d] bank_conflict: %s, %0d descriptors and %0d requests taken in %0d cycles, %0d empty responses, free by bank %s",
             cyc, what, enq_count, deq_count, span, none_responses - none_start, bank_free_text());
    if (enq_count * 1000 < 950 * span) fail($sformatf("%s: %0d descriptors taken in %0d cycles", what, enq_count, span));
    if (deq_count * 1000 < 950 * span) fail($sformatf("%s: %0d requests taken in %0d cycles", what, deq_count, span));
  endtask

  // seven egress ports paused, the eighth moving a cell in and out every cycle
  task automatic paused_ports();
    int held;
    int short_start;
    short_start = pointer_short;
    for (int q = 0; q < 56; q++) set_queue(q, 8, 16383, 5);
    gen_on = 1;
    gen_rate = 100;
    gen_rotate = 0;
    gen_q_low = 0;
    gen_q_high = 55;
    gen_single_pct = 50;
    gen_max_bytes = 1500;
    gen_ecn_pct = 0;
    deq_policy = 0;
    $display("[%0d] bank_conflict: filling the 56 queues of seven paused ports at alpha 4", cyc);
    do begin
      held = outstanding_count;
      cycles(500);
    end while (outstanding_count - held > 10);
    gen_on = 0;
    wait_quiet();
    $display("[%0d] bank_conflict: %0d cells held, U %0d, free by bank %s", cyc, outstanding_count, shared_now(), bank_free_text());

    // give each queue of the eighth port a backlog within its reserve
    for (int i = 0; i < 14; i++)
      for (int q = 56; q < 64; q++) push_packet(q, 256, 0, new_flow());
    wait_quiet();

    // one descriptor and one request every cycle on the eighth port
    egress_delay_min = 4;
    egress_delay_max = 4;
    gen_rotate = 1;
    gen_rotate_next = 0;
    gen_q_low = 56;
    gen_q_high = 63;
    gen_single_pct = 100;
    deq_policy = 5;
    deq_rotate_next = 0;
    deq_rate = 100;
    deq_q_low = 56;
    deq_q_high = 63;
    gen_on = 1;
    cycles(20);
    measure_rates("eighth port, first 1000 cycles", 1000);
    measure_rates("eighth port, second 1000 cycles", 1000);
    gen_on = 0;
    deq_policy = 0;
    wait_quiet();
    if (pointer_short != short_start)
      fail($sformatf("%0d cells of admitted packets found no free pointer with seven ports paused", pointer_short - short_start));
    check_status_registers("seven ports paused");
  endtask

  task automatic run_bank_conflict();
    max_cycles = 40000;
    for (int q = 0; q < 16; q++) set_queue(q, 400, 16383, 3);
    gen_on = 1;
    gen_q_low = 0;
    gen_q_high = 15;
    gen_single_pct = 40;
    gen_max_bytes = 1024;
    gen_ecn_pct = 0;
    $display("[%0d] bank_conflict: egress paused", cyc);
    cycles(1500);
    deq_policy = 1;
    measure_dequeue("egress resumed", 1500);
    gen_on = 0;
    drain_all();

    // one queue served alone
    gen_on = 1;
    gen_q_low = 0;
    gen_q_high = 0;
    cycles(400);
    deq_policy = 3;
    deq_fixed = 0;
    measure_dequeue("queue 0 served alone", 1200);
    gen_on = 0;
    deq_policy = 0;
    drain_all();

    // heads chosen in the bank of the newest pointer
    gen_on = 1;
    gen_q_low = 0;
    gen_q_high = 15;
    cycles(600);
    deq_policy = 4;
    measure_dequeue("heads in the bank being written", 1500);
    gen_on = 0;
    deq_policy = 0;
    drain_all();
    $display("[%0d] bank_conflict: deq_ready low %0d cycles in all", cyc, deq_low_cycles);
    check_status_registers("bank_conflict");
    paused_ports();
  endtask

  initial begin
    #1ns;
    $display("%s: seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    start_run();
    case (test_name)
      "workload": run_workload();
      "one_queue": run_one_queue();
      "admission": run_admission();
      "exhaustion": run_exhaustion();
      "drop_report": run_drop_report();
      "counters": run_counters();
      "ring_poll": run_ring_poll();
      "ring": run_ring();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "ecc": run_ecc();
      "bank_conflict": run_bank_conflict();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    cycles(20);
    finish_run();
  end

  // hard stop in case the clocks or a wait hang
  initial begin
    #2ms;
    fail("watchdog: simulation time limit");
    finish_run();
  end

endmodule
