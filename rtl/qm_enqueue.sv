// Enqueue admission and pointer allocation

module qm_enqueue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,

  input  logic        enq_valid,
  output logic        enq_ready,
  input  logic [5:0]  enq_queue,
  input  logic        enq_first,
  input  logic        enq_last,
  input  logic [8:0]  enq_cell_bytes,
  input  logic [13:0] enq_pkt_bytes,
  input  logic        enq_ecn,
  input  logic [31:0] enq_flow,

  output logic        ptr_valid,
  output logic [12:0] ptr_cell,
  output logic        ptr_discard,

  output logic        drop_valid,
  output logic [12:0] drop_ptr,
  output logic [5:0]  drop_queue,
  output logic [13:0] drop_bytes,
  output logic        drop_reason,

  output logic [5:0]  adm_queue,
  input  logic [13:0] adm_length,
  input  logic [13:0] adm_reserve,
  input  logic [13:0] adm_ecn_threshold,
  input  logic [2:0]  adm_alpha,
  input  logic [19:0] unfilled_reserves,

  output logic        app_valid,
  output logic [5:0]  app_queue,
  output logic [12:0] app_ptr,
  output logic [8:0]  app_bytes,
  output logic        app_first,
  output logic        app_last,
  output logic        app_ce,
  input  logic [13:0] app_new_length,

  output logic        cnt_valid,
  output logic        cnt_word,
  output logic [5:0]  cnt_queue,
  output logic [13:0] cnt_bytes,
  output logic        cnt_marked,
  output logic [13:0] cnt_peak,
  input  logic        cnt_hold,

  input  logic [13:0] free_count,
  input  logic        alloc_ready,
  input  logic [12:0] alloc_ptr,
  output logic        alloc_take,
  output logic        alloc_spare,
  input  logic        mirror_release,

  input  logic [7:0]  cfg_pool_size,
  input  logic [31:0] cfg_window,
  output logic        cache_init_done,
  output logic        unreported_drop
);

  // Four cells of the previous packet can still be in the pipeline, and four dequeues can be
  // missing from the lagging unfilled-reserve sum, so admission keeps eight shared cells in hand.
  localparam logic signed [15:0] SHARED_MARGIN = 16'sd8;

  // descriptor register at the port
  logic        e0_valid;
  logic [5:0]  e0_queue;
  logic        e0_first;
  logic        e0_last;
  logic [8:0]  e0_bytes;
  logic [13:0] e0_pkt_bytes;
  logic        e0_ecn;
  logic [31:0] e0_flow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_ready <= 1'b0;
      e0_valid <= 1'b0;
    end else begin
      enq_ready <= core_ready && !cnt_hold;
      e0_valid <= enq_valid && enq_ready;
    end
  end

  always_ff @(posedge clk) begin
    e0_queue <= enq_queue;
    e0_first <= enq_first;
    e0_last <= enq_last;
    e0_bytes <= enq_cell_bytes;
    e0_pkt_bytes <= enq_pkt_bytes;
    e0_ecn <= enq_ecn;
    e0_flow <= enq_flow;
  end

  // track the open packet
  logic       open_packet;
  logic [5:0] open_queue;
  logic       e0_orphan;
  logic [5:0] e0_cell_queue;

  assign e0_orphan = !e0_first && !open_packet;
  assign e0_cell_queue = e0_first ? e0_queue : open_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_packet <= 1'b0;
    end else if (e0_valid) begin
      open_packet <= (e0_first || open_packet) && !e0_last;
    end
  end

  always_ff @(posedge clk) begin
    if (e0_valid && e0_first) begin
      open_queue <= e0_queue;
    end
  end

  // derive the free shared cells and the exhaustion room from the lagging counts
  // The pool count is delayed once more so that it moves together with free_count.
  logic signed [9:0]  pool_offset;
  logic signed [9:0]  pool_offset_short;
  logic signed [21:0] shared_difference;
  logic signed [21:0] room_difference;
  logic [13:0]        shared_free;
  logic [13:0]        exhaust_room;
  logic [7:0]         pool_count;

  assign shared_difference = 22'(free_count) + 22'(pool_offset) - 22'(unfilled_reserves);
  assign room_difference = 22'(free_count) + 22'(pool_offset_short) - 22'(unfilled_reserves);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_offset <= '0;
      pool_offset_short <= '0;
      shared_free <= '0;
      exhaust_room <= '0;
    end else begin
      pool_offset <= 10'(pool_count) - 10'(cfg_pool_size);
      pool_offset_short <= 10'(pool_count) - 10'(cfg_pool_size) - 10'(SHARED_MARGIN);
      shared_free <= (shared_difference < 0) ? 14'd0 : shared_difference[13:0];
      exhaust_room <= (room_difference < 0) ? 14'd0 : room_difference[13:0];
    end
  end

  // read the queue and compare what does not depend on the previous descriptors
  // The threshold test L - R >= max(1, alpha * U) is split so that E0 forms L - R and the
  // share side by side, and E1 only compares them. The exhaustion test x > 0 and U < x + 8
  // is the same as x > max(0, U - 8), the room. With x = max(0, n - max(0, R - L)) that holds
  // exactly when n exceeds the room and L - R exceeds the room less n, so E0 forms the room
  // less n and E1 compares it with L - R like the share.
  logic [6:0]         e0_cells;
  logic signed [15:0] e0_room_left;
  logic [2:0]         alpha_code;
  logic [16:0]        alpha_share;
  logic [16:0]        e0_share;
  logic signed [14:0] e0_excess;
  logic [3:0]         e0_over_step;
  logic [1:0]         e0_ahead;
  logic               e0_next_match;

  assign adm_queue = e0_queue;
  assign e0_cells = 7'(e0_pkt_bytes[13:8]) + 7'(e0_pkt_bytes[7:0] != '0);
  assign e0_room_left = $signed(16'(exhaust_room)) - $signed(16'(e0_cells));

  assign alpha_code = (adm_alpha == 3'd7) ? 3'd6 : adm_alpha;
  assign alpha_share = 17'((20'(shared_free) << alpha_code) >> 3);
  assign e0_share = (alpha_share == '0) ? 17'd1 : alpha_share;
  assign e0_excess = $signed(15'(adm_length)) - $signed(15'(adm_reserve));

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      e0_over_step[j] = 15'(adm_length) + 15'(j) > 15'(adm_ecn_threshold);
    end
  end

  // count admitted cells of this queue that the length register does not hold yet
  logic        e1_valid;
  logic [5:0]  e1_queue;
  logic        e2_valid;
  logic        e2_admit;
  logic [5:0]  e2_queue;

  assign e0_ahead = 2'(e2_admit && e2_queue == e0_queue) + 2'(app_valid && app_queue == e0_queue);
  assign e0_next_match = e1_valid && e1_queue == e0_queue;

  // admission stage registers
  logic        e1_first;
  logic        e1_last;
  logic        e1_orphan;
  logic [8:0]  e1_bytes;
  logic [13:0] e1_pkt_bytes;
  logic        e1_ecn;
  logic [31:0] e1_flow;
  logic signed [15:0] e1_room_left;
  logic [16:0] e1_share;
  logic signed [14:0] e1_excess;
  logic [3:0]  e1_over_step;
  logic [1:0]  e1_ahead;
  logic        e1_next_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= e0_valid;
    end
  end

  always_ff @(posedge clk) begin
    e1_queue <= e0_cell_queue;
    e1_first <= e0_first;
    e1_last <= e0_last;
    e1_orphan <= e0_orphan;
    e1_bytes <= e0_bytes;
    e1_pkt_bytes <= e0_pkt_bytes;
    e1_ecn <= e0_ecn;
    e1_flow <= e0_flow;
    e1_room_left <= e0_room_left;
    e1_share <= e0_share;
    e1_excess <= e0_excess;
    e1_over_step <= e0_over_step;
    e1_ahead <= e0_ahead;
    e1_next_match <= e0_next_match;
  end

  // compare every length the forwarding can give
  logic [3:0] over_threshold;
  logic [3:0] exhausted;
  logic [3:0] refused;
  logic [3:0] over_step;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      over_threshold[j] = 18'(e1_excess) + 18'(j) >= $signed({1'b0, e1_share});
      exhausted[j] = e1_room_left < 0 && 18'(e1_excess) + 18'(j) > 18'(e1_room_left);
      refused[j] = exhausted[j] || over_threshold[j];
    end
  end

  assign over_step = e1_over_step;

  // close the admission loop on the previous descriptor's admit
  logic packet_admit;
  logic packet_mark;
  logic follow;
  logic first_drop;
  logic exhaust_drop;
  logic step_exceeded;
  logic first_admit;
  logic e1_admit;
  logic e1_mark;

  assign follow = e1_next_match && e2_admit;
  assign first_drop = follow ? refused[e1_ahead + 2'd1] : refused[e1_ahead];
  assign exhaust_drop = follow ? exhausted[e1_ahead + 2'd1] : exhausted[e1_ahead];
  assign step_exceeded = follow ? over_step[e1_ahead + 2'd1] : over_step[e1_ahead];
  assign first_admit = !first_drop;
  assign e1_admit = e1_first ? first_admit : (packet_admit && !e1_orphan);
  assign e1_mark = e1_first ? (first_admit && e1_ecn && step_exceeded) : packet_mark;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_admit <= 1'b0;
      packet_mark <= 1'b0;
    end else if (e1_valid && e1_first) begin
      packet_admit <= first_admit;
      packet_mark <= e1_mark;
    end
  end

  // allocation stage registers
  logic        e2_drop_first;
  logic        e2_first;
  logic        e2_last;
  logic [8:0]  e2_bytes;
  logic [13:0] e2_pkt_bytes;
  logic        e2_mark;
  logic        e2_reason;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
      e2_admit <= 1'b0;
      e2_drop_first <= 1'b0;
    end else begin
      e2_valid <= e1_valid;
      e2_admit <= e1_valid && e1_admit;
      e2_drop_first <= e1_valid && e1_first && !first_admit;
    end
  end

  always_ff @(posedge clk) begin
    e2_queue <= e1_queue;
    e2_first <= e1_first;
    e2_last <= e1_last;
    e2_bytes <= e1_bytes;
    e2_pkt_bytes <= e1_pkt_bytes;
    e2_mark <= e1_mark;
    e2_reason <= exhaust_drop;
  end

  // check the flow cache and the mirror pool
  logic keep_allowed;
  logic report;
  logic speculate;

  qm_drop_report u_drop_report (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_pool_size   (cfg_pool_size),
    .cfg_window      (cfg_window),
    .lookup_valid    (e1_valid && e1_first),
    .lookup_flow     (e1_flow),
    .drop_first      (e2_drop_first),
    .check_valid     (speculate),
    .keep_allowed    (keep_allowed),
    .report          (report),
    .mirror_release  (mirror_release),
    .pool_count      (pool_count),
    .cache_init_done (cache_init_done),
    .unreported_drop (unreported_drop)
  );

  // allocate a pointer for an admitted cell or a possibly kept first cell
  // The cache result comes too late for the allocator, so a dropped first cell that may be
  // kept takes a pointer at once. If the cache suppresses it, the pointer is held as the
  // spare and given to the next cell that needs one. The spare register loads on every
  // such cell and only its valid flag waits for the report, which keeps the report off
  // the register's enable.
  logic        spare_valid;
  logic [12:0] spare_ptr;
  logic        pointer_ready;
  logic        need_pointer;
  logic [12:0] e2_ptr;
  logic        append;

  assign pointer_ready = spare_valid || alloc_ready;
  assign speculate = e2_drop_first && keep_allowed && pointer_ready;
  assign need_pointer = e2_admit || speculate;
  assign alloc_take = need_pointer && !spare_valid;
  assign e2_ptr = spare_valid ? spare_ptr : alloc_ptr;
  assign append = e2_admit && pointer_ready;
  assign alloc_spare = spare_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= (spare_valid && !need_pointer) || (speculate && !report);
    end
  end

  always_ff @(posedge clk) begin
    if (speculate) begin
      spare_ptr <= e2_ptr;
    end
  end

  // append stage registers, read by the queue update
  logic        e3_valid;
  logic        e3_kept;
  logic        e3_drop_first;
  logic [13:0] e3_pkt_bytes;
  logic        e3_reason;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      app_valid <= 1'b0;
      e3_valid <= 1'b0;
      e3_kept <= 1'b0;
      e3_drop_first <= 1'b0;
    end else begin
      app_valid <= append;
      e3_valid <= e2_valid;
      e3_kept <= speculate && report;
      e3_drop_first <= e2_drop_first;
    end
  end

  always_ff @(posedge clk) begin
    app_queue <= e2_queue;
    app_ptr <= e2_ptr;
    app_bytes <= e2_bytes;
    app_first <= e2_first;
    app_last <= e2_last;
    app_ce <= e2_mark;
    e3_pkt_bytes <= e2_pkt_bytes;
    e3_reason <= e2_reason;
  end

  // counter stage registers
  logic        e4_valid;
  logic        e4_appended;
  logic        e4_kept;
  logic        e4_drop_first;
  logic [12:0] e4_ptr;
  logic [5:0]  e4_queue;
  logic        e4_first;
  logic        e4_last;
  logic        e4_mark;
  logic [13:0] e4_pkt_bytes;
  logic        e4_reason;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e4_valid <= 1'b0;
      e4_appended <= 1'b0;
      e4_kept <= 1'b0;
      e4_drop_first <= 1'b0;
    end else begin
      e4_valid <= e3_valid;
      e4_appended <= app_valid;
      e4_kept <= e3_kept;
      e4_drop_first <= e3_drop_first;
    end
  end

  always_ff @(posedge clk) begin
    e4_ptr <= app_ptr;
    e4_queue <= app_queue;
    e4_first <= app_first;
    e4_last <= app_last;
    e4_mark <= app_ce;
    e4_pkt_bytes <= e3_pkt_bytes;
    e4_reason <= e3_reason;
  end

  // track the packet's peak depth
  logic [13:0] packet_peak;
  logic [13:0] peak_now;

  assign peak_now = (e4_first || app_new_length > packet_peak) ? app_new_length : packet_peak;

  always_ff @(posedge clk) begin
    if (e4_appended) begin
      packet_peak <= peak_now;
    end
  end

  // issue counter events and load the port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_valid <= 1'b0;
      ptr_valid <= 1'b0;
      drop_valid <= 1'b0;
    end else begin
      cnt_valid <= e4_drop_first || (e4_appended && e4_last);
      ptr_valid <= e4_valid;
      drop_valid <= e4_kept;
    end
  end

  always_ff @(posedge clk) begin
    cnt_word <= !e4_drop_first;
    cnt_queue <= e4_queue;
    cnt_bytes <= e4_pkt_bytes;
    cnt_marked <= e4_mark;
    cnt_peak <= peak_now;
    ptr_cell <= (e4_appended || e4_kept) ? e4_ptr : '0;
    ptr_discard <= !(e4_appended || e4_kept);
    drop_ptr <= e4_ptr;
    drop_queue <= e4_queue;
    drop_bytes <= e4_pkt_bytes;
    drop_reason <= e4_reason;
  end

endmodule
