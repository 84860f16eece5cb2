// Tomura-QM rate probe

`timescale 1ns / 1ps

module tb;

  localparam int POINTERS = 8192;
  localparam int BANK_POINTERS = 2048;
  localparam int KIND_WRITE = 1;
  localparam int KIND_READ = 2;
  localparam int KIND_WRITE_DONE = 8;
  localparam int KIND_READ_DATA = 9;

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

  // run settings
  string run_case = "same";
  real   period_ns = 1.111;
  int    probe_queue = 5;
  int    fill_queues = 62;

  initial begin
    void'($value$plusargs("case=%s", run_case));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("queue=%d", probe_queue));
    void'($value$plusargs("fill_queues=%d", fill_queues));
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
    $display("PROBE FAIL %s at cycle %0d: %s", run_case, cyc, why);
    $fatal(1, "%s", why);
  endfunction

  // traffic settings
  bit gen_on = 0;
  int gen_low = 0;
  int gen_high = 0;
  int gen_cells = 1;
  int gen_next = 0;
  int gen_cell = 0;

  // dequeue settings: 0 off, 1 rotate over the range, 2 rotate over queues that hold a cell
  int deq_mode = 0;
  int deq_low = 0;
  int deq_high = 0;
  int deq_next = 0;

  // release settings: 0 keep all, 1 release all, 2 release bank 0 only
  int rel_mode = 1;

  // queue model
  int desc_queue [$];
  int req_queue [$];
  bit req_sure [$];
  int qcells [64][$];
  int pending [64];
  bit outstanding [POINTERS];
  int release_fifo [$];

  // totals
  bit counting = 0;
  int enq_taken = 0;
  int deq_taken = 0;
  int enq_low_cycles = 0;
  int deq_low_cycles = 0;
  int deq_low_run = 0;
  int deq_low_longest = 0;
  int admitted = 0;
  int discarded = 0;
  int reported = 0;
  int none_responses = 0;
  int kept = 0;

  function automatic int held(int q);
    return qcells[q].size() - pending[q];
  endfunction

  function automatic int held_total();
    int total;
    total = 0;
    for (int q = 0; q < 64; q++) total += qcells[q].size();
    return total;
  endfunction

  function automatic int bank_free(int bank);
    int free;
    free = BANK_POINTERS;
    for (int p = bank * BANK_POINTERS; p < (bank + 1) * BANK_POINTERS; p++) if (outstanding[p]) free--;
    return free;
  endfunction

  function automatic string bank_free_text();
    return $sformatf("%0d %0d %0d %0d", bank_free(0), bank_free(1), bank_free(2), bank_free(3));
  endfunction

  function automatic int cells_in_bank(int q, int bank);
    int count;
    count = 0;
    for (int i = 0; i < qcells[q].size(); i++) if (qcells[q][i] / BANK_POINTERS == bank) count++;
    return count;
  endfunction

  // Sample and drive at the falling edge. A registered ready seen there holds
  // until the next rising edge, so a descriptor or request driven now is taken
  // exactly when that ready is high.
  always @(negedge clk) begin
    if (counting) begin
      if (!enq_ready) enq_low_cycles++;
      if (!deq_ready) begin
        deq_low_cycles++;
        deq_low_run++;
        if (deq_low_run > deq_low_longest) deq_low_longest = deq_low_run;
      end else begin
        deq_low_run = 0;
      end
    end

    // collect pointer responses
    if (ptr_valid) begin
      int q;
      if (desc_queue.size() == 0) stop_with("ptr response without a descriptor");
      q = desc_queue.pop_front();
      if (ptr_discard) begin
        discarded++;
      end else if (drop_valid) begin
        reported++;
        outstanding[ptr_cell] = 1;
        release_fifo.push_back(ptr_cell);
      end else begin
        if (outstanding[ptr_cell]) stop_with($sformatf("pointer 0x%0h given out twice", ptr_cell));
        outstanding[ptr_cell] = 1;
        qcells[q].push_back(ptr_cell);
        admitted++;
      end
    end

    // collect cell responses
    if (cell_valid) begin
      int q;
      int expected;
      bit sure;
      if (req_queue.size() == 0) stop_with("cell response without a request");
      q = req_queue.pop_front();
      sure = req_sure.pop_front();
      pending[q]--;
      if (cell_queue != q) stop_with($sformatf("cell response for queue %0d, expected %0d", cell_queue, q));
      if (cell_none) begin
        none_responses++;
        if (sure) stop_with($sformatf("cell_none from queue %0d that held a cell at the request", q));
      end else begin
        if (qcells[q].size() == 0) stop_with($sformatf("cell 0x%0h from queue %0d that holds none", cell_ptr, q));
        expected = qcells[q].pop_front();
        if (cell_ptr != expected) stop_with($sformatf("queue %0d gave cell 0x%0h, expected 0x%0h", q, cell_ptr, expected));
        if (rel_mode == 1 || (rel_mode == 2 && cell_ptr[12:11] == 2'd0)) release_fifo.push_back(cell_ptr);
        else kept++;
      end
    end

    // drive the egress release lane
    rel_egress_valid <= 0;
    if (rel_ready && release_fifo.size() > 0) begin
      int p;
      p = release_fifo.pop_front();
      outstanding[p] = 0;
      rel_egress_valid <= 1;
      rel_egress_ptr <= 13'(p);
    end

    // drive the next descriptor
    enq_valid <= gen_on;
    if (gen_on) begin
      enq_queue <= 6'(gen_next);
      enq_first <= gen_cell == 0;
      enq_last <= gen_cell == gen_cells - 1;
      enq_cell_bytes <= 9'd256;
      enq_pkt_bytes <= 14'(gen_cells * 256);
      enq_ecn <= 0;
      enq_flow <= 32'(gen_next);
      if (enq_ready) begin
        desc_queue.push_back(gen_next);
        enq_taken++;
        gen_cell++;
        if (gen_cell == gen_cells) begin
          gen_cell = 0;
          gen_next = (gen_next >= gen_high) ? gen_low : gen_next + 1;
        end
      end
    end

    // drive the next request
    deq_valid <= 0;
    if (deq_mode == 1) begin
      deq_valid <= 1;
      deq_queue <= 6'(deq_next);
      if (deq_ready) begin
        req_queue.push_back(deq_next);
        req_sure.push_back(held(deq_next) > 0);
        pending[deq_next]++;
        deq_taken++;
        deq_next = (deq_next >= deq_high) ? deq_low : deq_next + 1;
      end
    end else if (deq_mode == 2) begin
      int q;
      q = -1;
      for (int i = 0; i <= deq_high - deq_low && q < 0; i++) begin
        int candidate;
        candidate = deq_low + (deq_next - deq_low + i) % (deq_high - deq_low + 1);
        if (held(candidate) > 0) q = candidate;
      end
      if (q >= 0) begin
        deq_valid <= 1;
        deq_queue <= 6'(q);
        if (deq_ready) begin
          req_queue.push_back(q);
          req_sure.push_back(1);
          pending[q]++;
          deq_taken++;
          deq_next = (q >= deq_high) ? deq_low : q + 1;
        end
      end
    end
  end

  // ring controller
  typedef struct { bit valid; bit header; logic [31:0] data; } slot_t;
  typedef struct { int kind; int tag; int address; logic [63:0] data; } response_t;

  slot_t     ring_tx [$];
  response_t ring_rx [$];
  int        next_tag = 0;
  int        frame_left = 0;
  logic [31:0] frame [3];
  int        frame_count = 0;

  function automatic int frame_words(int kind);
    if (kind == KIND_WRITE) return 2;
    if (kind == KIND_READ_DATA) return 3;
    return 1;
  endfunction

  always @(negedge ring_clk) begin
    slot_t entry;

    // assemble response frames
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

    // drive the next slot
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
    if (r.address != address) stop_with($sformatf("ring response for 0x%04h, expected 0x%04h", r.address, address));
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

  function automatic logic [31:0] settings_word(int reserve, int step_threshold, int alpha_code);
    return {1'b0, 3'(alpha_code), 14'(step_threshold), 14'(reserve)};
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // wait until nothing is in flight
  task automatic settle();
    int waited;
    waited = 0;
    while ((desc_queue.size() > 0 || req_queue.size() > 0 || release_fifo.size() > 0) && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 1000) stop_with("traffic did not settle");
    cycles(16);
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
    counting = 1;
    $display("[%0d] %s: slice initialized", cyc, run_case);
  endtask

  // counter reads against one traffic pattern
  task automatic run_counter_reads();
    int q;
    int low_start;
    int read_start;
    int admitted_start;
    int low_total;
    int span_start;
    logic [63:0] value;
    q = probe_queue;
    ring_write(q, settings_word(8000, 256, 3));
    $display("[%0d] %s: queue %0d reserve 8000", cyc, run_case, q);

    // start the traffic
    rel_mode = 1;
    deq_mode = 1;
    gen_cells = 1;
    if (run_case == "same") begin
      gen_low = q;
      gen_high = q;
      deq_low = q;
      deq_high = q;
    end else if (run_case == "rotate") begin
      gen_low = 0;
      gen_high = 63;
      deq_low = 0;
      deq_high = 63;
    end else begin
      gen_cells = 2;
      gen_low = q;
      gen_high = q;
      deq_low = q;
      deq_high = q;
    end
    gen_next = gen_low;
    deq_next = deq_low;
    gen_on = 1;
    cycles(400);

    // measure a quiet stretch first
    low_start = enq_low_cycles;
    admitted_start = admitted;
    cycles(500);
    $display("[%0d] %s: before the reads, enq_ready low %0d of 500 cycles, %0d cells admitted, %0d discarded",
             cyc, run_case, enq_low_cycles - low_start, admitted - admitted_start, discarded);
    if (admitted - admitted_start < 450) stop_with("cells are not admitted in every cycle");

    // read counter word 1 four times in a row
    low_total = 0;
    span_start = cyc;
    admitted_start = admitted;
    for (int i = 0; i < 4; i++) begin
      low_start = enq_low_cycles;
      read_start = cyc;
      ring_read('h140 + q, value);
      low_total += enq_low_cycles - low_start;
      $display("[%0d] %s: read %0d of 0x%04h took %0d cycles, enq_ready low %0d of them, value 0x%016h",
               cyc, run_case, i + 1, 'h140 + q, cyc - read_start, enq_low_cycles - low_start, value);
    end
    $display("[%0d] %s: RESULT enq_ready low %0d cycles during 4 reads (%0d cycles), %0d cells admitted, %0d discarded",
             cyc, run_case, low_total, cyc - span_start, admitted - admitted_start, discarded);

    // stop and check the setup held
    gen_on = 0;
    cycles(20);
    deq_mode = 0;
    settle();
    if (discarded != 0 || reported != 0) stop_with($sformatf("%0d cells discarded, %0d reported", discarded, reported));
    if (held_total() != 0 && run_case != "rotate") stop_with($sformatf("%0d cells left in queue %0d", held_total(), q));
  endtask

  // dequeue rate with the free cells in bank 0
  task automatic run_bank0();
    int taken_start;
    int low_start;
    int admitted_start;
    int none_start;
    int enq_start;
    int fill_high;
    int taken [2];
    int low [2];
    logic [63:0] value;
    fill_high = 1 + fill_queues;
    if (fill_queues < 1 || fill_queues > 62) stop_with("fill_queues must lie between 1 and 62");

    // set every queue to reserve 0 and alpha 8, no mirror pool
    ring_write('h200, 0);
    for (int q = 0; q < 64; q++) ring_write(q, settings_word(0, 16383, 6));
    ring_read('h219, value);
    $display("[%0d] %s: pool 0, reserve 0, alpha code 6 on every queue, V %0d", cyc, run_case, value[19:0]);
    if (value[19:0] != 0) stop_with("unfilled reserves did not fall to 0");

    // fill the buffer over the fill queues
    rel_mode = 2;
    gen_cells = 1;
    gen_low = 2;
    gen_high = fill_high;
    gen_next = 2;
    gen_on = 1;
    $display("[%0d] %s: filling queues 2 to %0d for 9000 cycles", cyc, run_case, fill_high);
    cycles(9000);
    gen_on = 0;
    settle();
    ring_read('h217, value);
    $display("[%0d] %s: %0d cells held, %0d admitted, %0d discarded, F %0d, free by bank %s",
             cyc, run_case, held_total(), admitted, discarded, value[13:0], bank_free_text());
    if (held_total() < POINTERS - 256) stop_with($sformatf("buffer not filled, %0d cells held", held_total()));

    // drain the fill queues, keep banks 1 to 3 and refill queue 0
    deq_mode = 2;
    deq_low = 2;
    deq_high = fill_high;
    deq_next = 2;
    gen_low = 0;
    gen_high = 0;
    gen_next = 0;
    taken_start = deq_taken;
    low_start = deq_low_cycles;
    admitted_start = admitted;
    gen_on = 1;
    $display("[%0d] %s: requests to the fill queues, descriptors to queue 0, releases of bank 0 only, for 8000 cycles",
             cyc, run_case);
    cycles(8000);
    gen_on = 0;
    deq_mode = 0;
    settle();
    $display("[%0d] %s: %0d requests taken, deq_ready low %0d cycles, queue 0 holds %0d cells (%0d in bank 0), %0d cells in the fill queues, free by bank %s",
             cyc, run_case, deq_taken - taken_start, deq_low_cycles - low_start, qcells[0].size(), cells_in_bank(0, 0),
             held_total() - qcells[0].size(), bank_free_text());
    if (qcells[0].size() < 256) stop_with($sformatf("queue 0 holds only %0d cells", qcells[0].size()));
    if (bank_free(1) + bank_free(2) + bank_free(3) != 0) stop_with("free pointers left outside bank 0");
    if (cells_in_bank(0, 0) * 100 < qcells[0].size() * 95) stop_with("queue 0 cells do not lie in bank 0");

    // one request for queue 0 and one descriptor to queue 1 in every cycle
    deq_mode = 1;
    deq_low = 0;
    deq_high = 0;
    deq_next = 0;
    gen_low = 1;
    gen_high = 1;
    gen_next = 1;
    none_start = none_responses;
    enq_start = enq_taken;
    admitted_start = admitted;
    deq_low_longest = 0;
    deq_low_run = 0;
    $display("[%0d] %s: requests for queue 0 and descriptors to queue 1 for 2000 cycles", cyc, run_case);
    gen_on = 1;
    for (int half = 0; half < 2; half++) begin
      taken_start = deq_taken;
      low_start = deq_low_cycles;
      cycles(1000);
      taken[half] = deq_taken - taken_start;
      low[half] = deq_low_cycles - low_start;
      $display("[%0d] %s: cycles %0d to %0d, %0d requests taken, deq_ready low %0d",
               cyc, run_case, half * 1000, half * 1000 + 999, taken[half], low[half]);
    end
    gen_on = 0;
    deq_mode = 0;
    $display("[%0d] %s: RESULT fill over %0d queues, %0d requests per 1000 cycles, deq_ready low %0d of 2000 cycles, longest run %0d, %0d descriptors taken, %0d admitted to queue 1, queue 0 holds %0d",
             cyc, run_case, fill_queues, (taken[0] + taken[1]) / 2, low[0] + low[1], deq_low_longest,
             enq_taken - enq_start, admitted - admitted_start, qcells[0].size());
    settle();
    if (none_responses != none_start) stop_with($sformatf("queue 0 ran empty, %0d empty responses", none_responses - none_start));
  endtask

  initial begin
    #1ns;
    $display("%s: clk period %0.3f ns", run_case, period_ns);
    start_run();
    case (run_case)
      "same", "rotate", "two": run_counter_reads();
      "bank0": run_bank0();
      default: stop_with($sformatf("unknown case %s", run_case));
    endcase
    $display("[%0d] %s: PROBE PASS", cyc, run_case);
    $finish(0);
  end

  // stop a hung run
  initial begin
    #1ms;
    stop_with("simulation time limit");
  end

endmodule
