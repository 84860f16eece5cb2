// Tomura-QM link banks

module qm_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // link read for the dequeue
  input  logic        link_rd_valid,
  input  logic        link_rd_loop,
  input  logic [12:0] link_rd_ptr,
  output logic [24:0] link_next,

  // link write for the append
  input  logic        link_wr_valid,
  input  logic [12:0] link_wr_ptr,
  input  logic [24:0] link_wr_data,

  // check result and repair
  output logic        link_err_now,
  output logic        link_fix_valid,
  output logic        link_fix_double,
  output logic        link_fix_chained,
  output logic [24:0] link_fix_word,

  // write queue occupancy
  output logic [3:0]  link_queue_busy,
  output logic        link_queue_full,

  // error injection and logging
  input  logic [14:0] link_inject,
  output logic        link_inject_done,
  output logic        link_err_single,
  output logic        link_err_double,
  output logic [1:0]  link_err_bank,
  output logic [10:0] link_err_row
);

  localparam int DEPTH = 8;

  // encode the write word
  logic [31:0] write_data;
  logic [6:0]  write_check;
  logic [38:0] inject_mask;
  logic        inject_armed;
  logic        inject_spent;
  logic        inject_applied;
  logic [38:0] write_word;
  logic [1:0]  write_bank;

  assign write_data = {7'd0, link_wr_data};
  assign write_bank = link_wr_ptr[12:11];

  qm_secded_enc32 u_encoder (
    .data  (write_data),
    .check (write_check)
  );

  // build the injection mask
  always_comb begin
    for (int i = 0; i < 39; i++) begin
      inject_mask[i] = (link_inject[6] & (link_inject[5:0] == 6'(i)))
                     ^ (link_inject[14] & (link_inject[13:8] == 6'(i)));
    end
  end

  // The enables stay set until the configuration clears them after the done
  // pulse, so a spent flag keeps a second write from taking the same flips.
  assign inject_armed = (link_inject[6] | link_inject[14]) & ~inject_spent;
  assign inject_applied = link_wr_valid & inject_armed;
  assign write_word = {write_check, write_data} ^ (inject_armed ? inject_mask : 39'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_spent <= 1'b0;
      link_inject_done <= 1'b0;
    end else begin
      inject_spent <= (inject_spent | inject_applied) & (link_inject[6] | link_inject[14]);
      link_inject_done <= inject_applied;
    end
  end

  // select the word of the last read
  logic             pend_valid;
  logic             pend_chained;
  logic [1:0]       pend_bank;
  logic [10:0]      pend_row;
  logic [3:0]       pend_here;
  logic [3:0]       pend_select;
  logic [3:0]       pend_forward;
  logic [3:0][38:0] bank_rdata;
  logic [3:0][38:0] slot_word;
  logic [38:0]      read_word;

  // This select and the address select below form the next-head loop. It
  // takes the raw next pointer, and the check runs beside it. A forwarded
  // word comes from a queue slot picked in this cycle from the registered
  // row, which keeps the compares off the read address.
  always_comb begin
    read_word = '0;
    for (int b = 0; b < 4; b++) begin
      read_word = read_word | (bank_rdata[b] & {39{pend_select[b]}})
                            | (slot_word[b] & {39{pend_forward[b]}});
    end
  end

  assign link_next = read_word[24:0];

  // choose the read address
  logic [12:0] read_ptr;

  assign read_ptr = link_rd_loop ? read_word[12:0] : link_rd_ptr;

  // banks and write queues
  logic [3:0]                 forward_hit;
  logic [3:0]       queue_full;
  logic [3:0]       queue_busy_next;

  for (genvar b = 0; b < 4; b++) begin : u_link_bank
    logic [3:0]             count;
    logic [3:0]             count_next;
    logic [DEPTH-1:0][10:0] entry_row;
    logic [DEPTH-1:0][38:0] entry_word;
    logic                   read_here;
    logic                   push;
    logic                   pop;
    logic                   ram_ce;
    logic                   ram_we;
    logic [10:0]            ram_addr;

    // give the read priority over the drain
    assign read_here = link_rd_valid & (read_ptr[12:11] == 2'(b));
    assign push = link_wr_valid & (write_bank == 2'(b));
    assign pop = ~read_here & (count != 4'd0);
    assign ram_ce = read_here | (count != 4'd0);
    assign ram_we = ~read_here;
    assign ram_addr = read_here ? read_ptr[10:0] : entry_row[0];

    qm_link_ram u_ram (
      .clk   (clk),
      .ce    (ram_ce),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (entry_word[0]),
      .rdata (bank_rdata[b])
    );

    // find the newest queued word of the read row
    // The queue is searched in the data cycle. The read bank does not drain in
    // the read cycle, so no slot has moved since, and a word that was in the
    // encode stage then has been pushed as the newest entry.
    logic [DEPTH-1:0] match;
    logic [DEPTH-1:0] pend_slot;

    always_comb begin
      for (int i = 0; i < DEPTH; i++) begin
        match[i] = (4'(i) < count) & (entry_row[i] == pend_row);
      end
    end

    assign forward_hit[b] = |match;

    // pick the forwarded slot
    always_comb begin
      for (int i = 0; i < DEPTH; i++) begin
        pend_slot[i] = match[i];
        for (int j = i + 1; j < DEPTH; j++) begin
          pend_slot[i] = pend_slot[i] & ~match[j];
        end
      end
      slot_word[b] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        slot_word[b] = slot_word[b] | ({39{pend_slot[i]}} & entry_word[i]);
      end
    end

    // shift the queue on a drain
    // Entry 0 is the oldest. Each entry has its own clock gate, which holds
    // it while the queue neither drains nor fills that entry.
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic        entry_clk;
      logic        take_new;
      logic [10:0] row_q;
      logic [38:0] word_q;

      if (i < DEPTH - 1) begin : g_shift
        assign take_new = ~pop | (push & (4'(i) == count - 4'd1));
      end else begin : g_last
        assign take_new = 1'b1;
      end

      qm_clock_gate u_entry_gate (
        .clk     (clk),
        .enable  (pop | (push & (4'(i) == count))),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (take_new) begin
          row_q <= link_wr_ptr[10:0];
          word_q <= write_word;
        end else begin
          row_q <= entry_row[(i + 1) % DEPTH];
          word_q <= entry_word[(i + 1) % DEPTH];
        end
      end

      assign entry_row[i] = row_q;
      assign entry_word[i] = word_q;
    end

    // count the entries
    assign count_next = count + {3'd0, push} - {3'd0, pop};
    assign queue_full[b] = count_next >= 4'd6;
    assign queue_busy_next[b] = count_next > 4'd4;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= 4'd0;
      end else begin
        count <= count_next;
      end
    end
  end

  assign link_queue_full = |queue_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_queue_busy <= 4'd0;
    end else begin
      link_queue_busy <= queue_busy_next;
    end
  end

  // A read of a row that is still queued, or still in the encode stage,
  // takes the newest word from the write path instead of the bank.
  logic [1:0] read_bank;

  assign read_bank = read_ptr[12:11];

  for (genvar b = 0; b < 4; b++) begin : g_read_source
    assign pend_forward[b] = pend_here[b] & forward_hit[b];
    assign pend_select[b] = pend_here[b] & ~forward_hit[b];
  end

  // register the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
    end else begin
      pend_valid <= link_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    pend_chained <= link_rd_loop;
    pend_bank <= read_bank;
    pend_row <= read_ptr[10:0];
    for (int b = 0; b < 4; b++) begin
      pend_here[b] <= read_bank == 2'(b);
    end
  end

  // check the word beside the loop
  logic [31:0] check_corrected;
  logic        check_single;
  logic        check_double;
  logic        check_valid;

  qm_secded_dec32 u_decoder (
    .data         (read_word[31:0]),
    .check        (read_word[38:32]),
    .corrected    (check_corrected),
    .error_single (check_single),
    .error_double (check_double)
  );

  // A read issued by a request that chained onto a word found bad is
  // discarded, because its address came from that word.
  assign check_valid = pend_valid & ~(link_fix_valid & pend_chained);
  assign link_err_now = check_valid & (check_single | check_double);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_fix_valid <= 1'b0;
      link_err_single <= 1'b0;
      link_err_double <= 1'b0;
      link_err_bank <= 2'd0;
      link_err_row <= 11'd0;
    end else begin
      link_fix_valid <= link_err_now;
      link_err_single <= check_valid & check_single;
      link_err_double <= check_valid & check_double;
      if (link_err_now) begin
        link_err_bank <= pend_bank;
        link_err_row <= pend_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    link_fix_double <= check_double;
    link_fix_chained <= link_rd_loop;
    link_fix_word <= check_corrected[24:0];
  end

endmodule
