// Tomura-QM queue state

module qm_queue_state #(
  parameter int QUEUES = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // admission reads
  input  logic [5:0]  adm_queue,
  output logic [13:0] adm_length,
  output logic [13:0] adm_reserve,
  output logic [13:0] adm_ecn_threshold,
  output logic [2:0]  adm_alpha,
  output logic [19:0] unfilled_reserves,

  // append
  input  logic        app_valid,
  input  logic [5:0]  app_queue,
  input  logic [12:0] app_ptr,
  input  logic [8:0]  app_bytes,
  input  logic        app_first,
  input  logic        app_last,
  input  logic        app_ce,
  output logic [13:0] app_new_length,

  // queue settings
  input  logic        cfg_queue_we,
  input  logic [5:0]  cfg_queue_index,
  input  logic [30:0] cfg_queue_wdata,
  input  logic [5:0]  cfg_queue_rindex,
  output logic [30:0] cfg_queue_settings,
  output logic [13:0] cfg_queue_length,

  // queue status
  output logic [63:0] qstat_nonempty,

  // dequeue request and head
  input  logic        deq_req_valid,
  input  logic [5:0]  deq_req_queue,
  output logic        deq_resp_none,
  output logic [24:0] deq_resp_cell,

  // link read and write
  output logic        link_rd_valid,
  output logic        link_rd_loop,
  output logic [12:0] link_rd_ptr,
  input  logic [24:0] link_next,
  output logic        link_wr_valid,
  output logic [12:0] link_wr_ptr,
  output logic [24:0] link_wr_data,

  // repair after a bad link word
  input  logic        link_fix_valid,
  input  logic        link_fix_double,
  input  logic        link_fix_chained,
  input  logic [24:0] link_fix_word
);

  localparam logic [30:0] SETTINGS_RESET = {3'd3, 14'd256, 14'd16};
  localparam logic [19:0] UNFILLED_RESET = 20'(QUEUES * 16);

  // A cell is held as {ce, last, first, bytes, pointer}, the layout of the
  // data part of a link word.
  logic [QUEUES-1:0][24:0] head_cell;
  logic [QUEUES-1:0][12:0] tail_ptr;
  logic [QUEUES-1:0][13:0] length;
  logic [QUEUES-1:0][30:0] settings;

  function automatic logic [63:0] decode(input logic [5:0] queue);
    decode = 64'd0;
    decode[queue] = 1'b1;
  endfunction

  // Reads select with a decoded queue number and an AND-OR tree, which maps
  // to fewer cells than a tree of two-input multiplexers.
  logic [63:0] adm_select;
  logic [63:0] cfg_select;
  logic [63:0] write_select;
  logic [63:0] deq_select;
  logic [63:0] app_select;
  logic [63:0] fix_select;

  assign adm_select = decode(adm_queue);
  assign cfg_select = decode(cfg_queue_rindex);
  assign write_select = decode(cfg_queue_index);
  assign deq_select = decode(deq_req_queue);
  assign app_select = decode(app_queue);
  assign fix_select = decode(fix_queue);

  // read settings and lengths
  logic [44:0] adm_row;
  logic [44:0] cfg_row;
  logic [27:0] write_row;
  logic [38:0] deq_row;
  logic [26:0] app_row;
  logic [13:0] fix_length;

  always_comb begin
    adm_row = '0;
    cfg_row = '0;
    write_row = '0;
    deq_row = '0;
    app_row = '0;
    fix_length = '0;
    for (int q = 0; q < QUEUES; q++) begin
      adm_row = adm_row | ({45{adm_select[q]}} & {settings[q], length[q]});
      cfg_row = cfg_row | ({45{cfg_select[q]}} & {settings[q], length[q]});
      write_row = write_row | ({28{write_select[q]}} & {settings[q][13:0], length[q]});
      deq_row = deq_row | ({39{deq_select[q]}} & {head_cell[q], length[q]});
      app_row = app_row | ({27{app_select[q]}} & {tail_ptr[q], length[q]});
      fix_length = fix_length | ({14{fix_select[q]}} & length[q]);
    end
  end

  assign adm_length = adm_row[13:0];
  assign adm_reserve = adm_row[27:14];
  assign adm_ecn_threshold = adm_row[41:28];
  assign adm_alpha = adm_row[44:42];
  assign cfg_queue_settings = cfg_row[44:14];
  assign cfg_queue_length = cfg_row[13:0];

  // track the pending link read
  logic       pend_valid;
  logic       pend_chained;
  logic [5:0] pend_queue;
  logic [5:0] fix_queue;

  // A request waits in the repair cycle. Cells appended to its queue while it
  // waits are hidden from it, so it sees the queue as it stood when it would
  // have run.
  logic       deq_op;
  logic       deq_held;
  logic [1:0] hidden;
  logic [5:0] deq_queue;

  assign deq_op = deq_req_valid & ~link_fix_valid;
  assign deq_held = deq_req_valid & link_fix_valid;
  assign deq_queue = deq_req_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hidden <= 2'd0;
    end else if (deq_op) begin
      hidden <= 2'd0;
    end else if (deq_held && app_valid && (app_queue == deq_queue) && (hidden != 2'd3)) begin
      hidden <= hidden + 2'd1;
    end
  end

  // select the head for the dequeue
  logic [13:0] deq_length;
  logic [24:0] deq_head;
  logic        deq_chain;
  logic        deq_take;
  logic        deq_read;

  assign deq_length = deq_row[13:0];
  assign deq_head = deq_row[38:14];
  assign deq_chain = pend_valid & (pend_queue == deq_queue);
  assign deq_resp_none = deq_length <= {12'd0, hidden};
  assign deq_take = deq_op & ~deq_resp_none;
  assign deq_read = deq_take & (deq_length >= 14'd2);

  // The head of a queue read in the previous cycle is still in the link
  // bank's output, so a request on that queue takes the raw next cell.
  assign deq_resp_cell = deq_chain ? link_next : deq_head;

  // plan the repair
  // A pending read that chained onto a bad word still writes its queue's
  // head, but the repair read or the flush below replaces that head before
  // any request can use it.
  logic fix_single;
  logic fix_reread;
  logic fix_head;
  logic fix_flush;

  assign fix_single = link_fix_valid & ~link_fix_double;
  assign fix_reread = fix_single & pend_valid & pend_chained;
  assign fix_head = fix_single & ~link_fix_chained;
  assign fix_flush = link_fix_valid & link_fix_double;

  // issue the link read
  assign link_rd_valid = deq_read | fix_reread;
  assign link_rd_loop = deq_take & deq_chain;
  assign link_rd_ptr = fix_reread ? link_fix_word[12:0] : deq_head[12:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
    end else begin
      pend_valid <= link_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    pend_chained <= link_rd_loop;
    pend_queue <= fix_reread ? fix_queue : deq_queue;
    fix_queue <= pend_queue;
  end

  // apply the append
  logic [13:0] app_length;
  logic [13:0] app_length_base;
  logic        app_with_deq;
  logic        app_to_empty;
  logic [13:0] app_length_next;
  logic [13:0] deq_length_next;
  logic [24:0] app_cell;

  assign app_cell = {app_ce, app_last, app_first, app_bytes, app_ptr};
  assign app_length = app_row[13:0];
  assign app_length_base = (fix_flush && (fix_queue == app_queue)) ? 14'd0 : app_length;
  assign app_with_deq = deq_take & (deq_queue == app_queue);

  // A queue that is empty after this cycle's dequeue takes the new cell as
  // its head and writes no link word. That covers a dequeue of the tail in
  // the same cycle.
  assign app_to_empty = app_with_deq ? (app_length_base == 14'd1) : (app_length_base == 14'd0);
  assign app_length_next = app_with_deq ? app_length_base : app_length_base + 14'd1;
  assign deq_length_next = deq_length - 14'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_wr_valid <= 1'b0;
    end else begin
      link_wr_valid <= app_valid & ~app_to_empty;
    end
  end

  always_ff @(posedge clk) begin
    link_wr_ptr <= app_row[26:14];
    link_wr_data <= app_cell;
    app_new_length <= app_length_next;
  end

  // drive the shared write buses
  // Reset and flush write zero lengths, and reset writes the settings'
  // reset value, through the same buses, so no queue needs its own reset mux.
  logic [13:0] length_app_bus;
  logic [13:0] length_deq_bus;
  logic [30:0] settings_bus;

  assign length_app_bus = rst_n ? app_length_next : 14'd0;
  assign length_deq_bus = rst_n ? deq_length_next : 14'd0;
  assign settings_bus = rst_n ? cfg_queue_wdata : SETTINGS_RESET;

  // update each queue
  // Each register group of a queue has its own clock gate, which holds the
  // group, so a queue's registers need no hold multiplexers.
  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic        append_here;
    logic        dequeue_here;
    logic        pending_here;
    logic        fix_here;
    logic        flush_here;
    logic        settings_here;
    logic        head_app;
    logic        head_fix;
    logic        head_link;
    logic        head_clk;
    logic        tail_clk;
    logic        length_clk;
    logic        settings_clk;
    logic [24:0] head_q;
    logic [12:0] tail_q;
    logic [13:0] length_q;
    logic [30:0] settings_q;

    assign append_here = app_valid & (app_queue == 6'(q));
    assign dequeue_here = deq_take & (deq_queue == 6'(q));
    assign pending_here = pend_valid & (pend_queue == 6'(q));
    assign fix_here = fix_head & (fix_queue == 6'(q));
    assign flush_here = fix_flush & (fix_queue == 6'(q));
    assign settings_here = cfg_queue_we & (cfg_queue_index == 6'(q));

    // choose the head source
    assign head_app = append_here & app_to_empty;
    assign head_fix = fix_here;
    assign head_link = pending_here & ~head_app & ~head_fix;

    qm_clock_gate u_head_gate (
      .clk     (clk),
      .enable  (head_app | head_fix | pending_here),
      .scan_en (scan_en),
      .gclk    (head_clk)
    );

    qm_clock_gate u_tail_gate (
      .clk     (clk),
      .enable  (append_here),
      .scan_en (scan_en),
      .gclk    (tail_clk)
    );

    qm_clock_gate u_length_gate (
      .clk     (clk),
      .enable  (~rst_n | append_here | dequeue_here | flush_here),
      .scan_en (scan_en),
      .gclk    (length_clk)
    );

    qm_clock_gate u_settings_gate (
      .clk     (clk),
      .enable  (~rst_n | settings_here),
      .scan_en (scan_en),
      .gclk    (settings_clk)
    );

    always_ff @(posedge head_clk) begin
      head_q <= ({25{head_app}} & app_cell)
              | ({25{head_fix}} & link_fix_word)
              | ({25{head_link}} & link_next);
    end

    always_ff @(posedge tail_clk) begin
      tail_q <= app_ptr;
    end

    always_ff @(posedge length_clk) begin
      length_q <= ({14{append_here}} & length_app_bus)
                | ({14{dequeue_here & ~append_here}} & length_deq_bus);
    end

    always_ff @(posedge settings_clk) begin
      settings_q <= settings_bus;
    end

    assign head_cell[q] = head_q;
    assign tail_ptr[q] = tail_q;
    assign length[q] = length_q;
    assign settings[q] = settings_q;
  end

  // register the status
  logic [63:0] nonempty;

  always_comb begin
    nonempty = 64'd0;
    for (int q = 0; q < QUEUES; q++) begin
      nonempty[q] = length[q] != 14'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qstat_nonempty <= 64'd0;
    end else begin
      qstat_nonempty <= nonempty;
    end
  end

  // follow the unfilled reserves, the sum of max(0, reserve - length)
  // The changes of a cycle are counted in a fixed order, so that several on one queue add up
  // exactly: the settings write against the old length, then the flush, the append and the
  // dequeue against the new reserve, which the settings registers hold when the reserves are
  // read a cycle later. An append and a dequeue on one queue leave its length as it was.
  logic        write_valid;
  logic [13:0] write_reserve_new;
  logic [13:0] write_reserve_old;
  logic [13:0] write_length;
  logic        flush_valid;
  logic [5:0]  flush_queue;
  logic [13:0] flush_length;
  logic        append_valid;
  logic [5:0]  append_queue;
  logic [13:0] append_length;
  logic        dequeue_valid;
  logic [5:0]  dequeue_queue;
  logic [13:0] dequeue_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      flush_valid <= 1'b0;
      append_valid <= 1'b0;
      dequeue_valid <= 1'b0;
    end else begin
      write_valid <= cfg_queue_we & (32'(cfg_queue_index) < QUEUES);
      flush_valid <= fix_flush;
      append_valid <= app_valid & ~app_with_deq;
      dequeue_valid <= deq_take & ~(app_valid & app_with_deq);
    end
  end

  always_ff @(posedge clk) begin
    write_reserve_new <= cfg_queue_wdata[13:0];
    write_reserve_old <= write_row[27:14];
    write_length <= write_row[13:0];
    flush_queue <= fix_queue;
    flush_length <= fix_length;
    append_queue <= app_queue;
    append_length <= app_length_base;
    dequeue_queue <= deq_queue;
    dequeue_length <= deq_length;
  end

  // read the reserves in force after the write
  logic [63:0] flush_select;
  logic [63:0] append_select;
  logic [63:0] dequeue_select;
  logic [13:0] flush_reserve;
  logic [13:0] append_reserve;
  logic [13:0] dequeue_reserve;

  assign flush_select = decode(flush_queue);
  assign append_select = decode(append_queue);
  assign dequeue_select = decode(dequeue_queue);

  always_comb begin
    flush_reserve = '0;
    append_reserve = '0;
    dequeue_reserve = '0;
    for (int q = 0; q < QUEUES; q++) begin
      flush_reserve = flush_reserve | ({14{flush_select[q]}} & settings[q][13:0]);
      append_reserve = append_reserve | ({14{append_select[q]}} & settings[q][13:0]);
      dequeue_reserve = dequeue_reserve | ({14{dequeue_select[q]}} & settings[q][13:0]);
    end
  end

  // register each change's part of the sum
  logic [13:0]        unfilled_old;
  logic [13:0]        unfilled_new;
  logic signed [14:0] write_change;
  logic [13:0]        flush_gain;
  logic               append_loss;
  logic               dequeue_gain;

  assign unfilled_old = (write_reserve_old > write_length) ? write_reserve_old - write_length : 14'd0;
  assign unfilled_new = (write_reserve_new > write_length) ? write_reserve_new - write_length : 14'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_change <= '0;
      flush_gain <= '0;
      append_loss <= 1'b0;
      dequeue_gain <= 1'b0;
    end else begin
      write_change <= write_valid ? $signed({1'b0, unfilled_new}) - $signed({1'b0, unfilled_old}) : 15'sd0;
      flush_gain <= ~flush_valid ? 14'd0 : (flush_reserve < flush_length) ? flush_reserve : flush_length;
      append_loss <= append_valid & (append_length < append_reserve);
      dequeue_gain <= dequeue_valid & (dequeue_length <= dequeue_reserve);
    end
  end

  // add the parts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unfilled_reserves <= UNFILLED_RESET;
    end else begin
      unfilled_reserves <= unfilled_reserves + 20'(write_change) + 20'(flush_gain) + 20'(dequeue_gain) - 20'(append_loss);
    end
  end

endmodule
