// Cell pointer free lists

module qm_free_list (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,

  output logic        rel_ready,
  input  logic        rel_egress_valid,
  input  logic [12:0] rel_egress_ptr,
  input  logic        rel_mirror_valid,
  input  logic [12:0] rel_mirror_ptr,
  output logic        mirror_release,

  input  logic [3:0]  link_queue_busy,

  input  logic        alloc_take,
  output logic        alloc_ready,
  output logic [12:0] alloc_ptr,
  input  logic        alloc_spare,

  output logic [13:0] free_count,
  output logic        free_init_done,
  output logic        free_err_single,
  output logic        free_err_double,
  output logic [1:0]  free_err_bank,
  output logic [7:0]  free_err_row,
  output logic        rel_error,

  input  logic [15:0] free_inject,
  output logic        free_inject_done
);

  localparam int BANKS = 4;
  localparam int SLOTS = 10;
  localparam int INIT_WORDS = 205;
  localparam logic [7:0] SHORT_WORD = 8'd204;
  localparam logic [11:0] BANK_POINTERS = 12'd2048;

  // pick entry count - 1 of a word, entry 0 for an empty word
  function automatic logic [10:0] top_row(input logic [9:0][10:0] rows, input logic [3:0] count);
    top_row = rows[0];
    for (int i = 1; i < SLOTS; i++) begin
      if (count == 4'(i + 1)) begin
        top_row = rows[i];
      end
    end
  endfunction

  // release lane registers
  logic        egress_valid;
  logic [12:0] egress_ptr;
  logic        mirror_valid;
  logic [12:0] mirror_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_ready <= 1'b0;
      egress_valid <= 1'b0;
      mirror_valid <= 1'b0;
      mirror_release <= 1'b0;
    end else begin
      rel_ready <= core_ready;
      egress_valid <= rel_egress_valid && rel_ready;
      mirror_valid <= rel_mirror_valid && rel_ready;
      mirror_release <= rel_mirror_valid && rel_ready;
    end
  end

  always_ff @(posedge clk) begin
    egress_ptr <= rel_egress_ptr;
    mirror_ptr <= rel_mirror_ptr;
  end

  // initialization words, the same in every bank
  logic         init_active;
  logic [7:0]   init_word;
  logic [10:0]  init_base;
  logic [113:0] init_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_word <= '0;
      init_base <= '0;
    end else if (init_active) begin
      init_word <= init_word + 8'd1;
      init_base <= init_base + 11'd10;
      if (init_word == 8'(INIT_WORDS - 1)) begin
        init_active <= 1'b0;
      end
    end
  end

  function automatic logic [113:0] init_words(input logic [7:0] word, input logic [10:0] base);
    init_words = '0;
    init_words[113:110] = (word == SHORT_WORD) ? 4'd8 : 4'd10;
    for (int i = 0; i < SLOTS; i++) begin
      if (word != SHORT_WORD || i < 8) begin
        init_words[i*11 +: 11] = base + 11'(i);
      end
    end
  endfunction

  assign init_data = init_words(init_word, init_base);

  // encode each initialization word a cycle ahead
  // The following word is held in a register and encoded from there, which keeps the
  // word's adders and the encoder in separate cycles.
  logic [113:0] init_data_next;
  logic [113:0] init_data_ahead;
  logic [7:0]   init_check_next;
  logic [7:0]   init_check;

  assign init_data_ahead = rst_n ? init_data_next : init_words(8'd0, 11'd0);

  qm_secded_enc114 u_init_encode (
    .data  (init_data_ahead),
    .check (init_check_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || init_active) begin
      init_data_next <= rst_n ? init_words(init_word + 8'd2, init_base + 11'd20) : init_words(8'd1, 11'd10);
      init_check <= init_check_next;
    end
  end

  // error injection mask, applied once to the next write of any bank
  logic         inject_used;
  logic         inject_armed;
  logic [127:0] inject_mask;
  logic [3:0]   bank_write;
  logic [3:0]   bank_inject;

  assign inject_armed = (free_inject[7] || free_inject[15]) && !inject_used;

  always_comb begin
    inject_mask = '0;
    if (free_inject[7]) begin
      inject_mask[free_inject[6:0]] = 1'b1;
    end
    if (free_inject[15]) begin
      inject_mask[free_inject[14:8]] = inject_mask[free_inject[14:8]] ^ 1'b1;
    end
  end

  always_comb begin
    bank_inject = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (bank_write[b]) begin
        bank_inject = '0;
        bank_inject[b] = inject_armed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_used <= 1'b0;
      free_inject_done <= 1'b0;
    end else begin
      free_inject_done <= |bank_inject;
      if (|bank_inject) begin
        inject_used <= 1'b1;
      end else if (!free_inject[7] && !free_inject[15]) begin
        inject_used <= 1'b0;
      end
    end
  end

  // per-bank results gathered for the allocator and the counts
  logic [3:0]        bank_ready;
  logic [3:0][10:0]  bank_row;
  logic [3:0][1:0]   bank_accepted;
  logic [3:0][3:0]   bank_lost;
  logic [3:0]        bank_release_error;
  logic [3:0]        bank_single;
  logic [3:0]        bank_double;
  logic [3:0][7:0]   bank_error_row;
  logic [3:0]        bank_loaded;

  // rank the banks for the allocator a cycle ahead
  // A bank is balanced when it holds at least the largest count less eight. Balance and the
  // turn from the LFSR's start bank are compared from registers a cycle early, so that only
  // the write queue flags and the ready flags are left for the choice in its cycle.
  localparam logic [15:0] LFSR_SEED = 16'hace1;

  function automatic logic [3:0][3:0] turn_order(input logic [1:0] start);
    for (int b = 0; b < BANKS; b++) begin
      for (int j = 0; j < BANKS; j++) begin
        turn_order[b][j] = 2'(2'(b) - start) < 2'(2'(j) - start);
      end
    end
  endfunction

  logic [3:0][11:0] bank_held;
  logic [3:0]       balanced;
  logic [15:0]      lfsr;
  logic [15:0]      lfsr_next;
  logic [3:0][3:0]  balance_wins;
  logic [3:0][3:0]  balance_ties;
  logic [3:0][3:0]  turn_first;
  logic [3:0][3:0]  bank_beats;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      balanced[b] = 1'b1;
      for (int j = 0; j < BANKS; j++) begin
        if (13'(bank_held[b]) + 13'd8 < 13'(bank_held[j])) begin
          balanced[b] = 1'b0;
        end
      end
    end
  end

  assign lfsr_next = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= LFSR_SEED;
      balance_wins <= '0;
      balance_ties <= '1;
      turn_first <= turn_order(LFSR_SEED[1:0]);
    end else begin
      lfsr <= lfsr_next;
      turn_first <= turn_order(lfsr_next[1:0]);
      for (int b = 0; b < BANKS; b++) begin
        for (int j = 0; j < BANKS; j++) begin
          balance_wins[b][j] <= balanced[b] && !balanced[j];
          balance_ties[b][j] <= balanced[b] == balanced[j];
        end
      end
    end
  end

  // order the banks by balance, then by write queue, then by turn
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int j = 0; j < BANKS; j++) begin
        bank_beats[b][j] = balance_wins[b][j]
                        || (balance_ties[b][j] && !link_queue_busy[b] && link_queue_busy[j])
                        || (balance_ties[b][j] && link_queue_busy[b] == link_queue_busy[j] && turn_first[b][j]);
      end
    end
  end

  // choose the first ready bank in that order
  logic [3:0] chosen_bank;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      chosen_bank[b] = bank_ready[b];
      for (int j = 0; j < BANKS; j++) begin
        if (j != b && bank_ready[j] && !bank_beats[b][j]) begin
          chosen_bank[b] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    alloc_ptr = '0;
    for (int b = 0; b < BANKS; b++) begin
      alloc_ptr = alloc_ptr | ({13{chosen_bank[b]}} & {2'(b), bank_row[b]});
    end
  end

  assign alloc_ready = |bank_ready;

  for (genvar b = 0; b < BANKS; b++) begin : u_free_bank
    logic [3:0]         push_count;
    logic [9:0][10:0]   push_row;
    logic               flush_valid;
    logic [9:0][10:0]   flush_row;
    logic [8:0]         fifo_words;
    logic [7:0]         write_addr;
    logic [7:0]         read_addr;
    logic               read_issued;
    logic [7:0]         read_issued_addr;
    logic               read_loaded;
    logic [7:0]         read_loaded_addr;
    logic [121:0]       read_word;
    logic [3:0]         slot0_count;
    logic [9:0][10:0]   slot0_row;
    logic               slot1_valid;
    logic [3:0]         slot1_count;
    logic [9:0][10:0]   slot1_row;
    logic [11:0]        held;
    logic               short_pending;

    logic               in_flight;
    logic               fifo_empty;
    logic               direct;
    logic               pop;
    logic               pop_slot;
    logic               pop_push;

    logic               egress_here;
    logic               mirror_here;
    logic               egress_accept;
    logic               mirror_accept;
    logic [1:0][3:0]    option_base;
    logic [1:0][3:0]    option_total;
    logic [1:0][10:0][10:0] option_row;
    logic [3:0]         push_total;
    logic [10:0][10:0]  merged_row;
    logic               handoff;
    logic               bypass;

    logic               ram_enable;
    logic               ram_write;
    logic               read_issue;
    logic [7:0]         ram_addr;
    logic [113:0]       write_data;
    logic [7:0]         write_check;
    logic [7:0]         flush_check;
    logic [127:0]       ram_write_data;
    // Bits 127 to 122 of a word are written as zero and never read.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [127:0]       ram_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    logic [113:0]       decoded;
    logic               single_error;
    logic               double_error;
    logic [3:0]         decoded_count;

    logic               incoming_valid;
    logic [3:0]         incoming_count;
    logic [9:0][10:0]   incoming_row;
    logic [3:0]         slot0_left;
    logic               slot0_ends;
    logic [3:0]         lost;
    logic [3:0]         lost_delayed;

    // find where this bank's next pointer comes from
    assign in_flight = read_issued || read_loaded;
    assign fifo_empty = fifo_words == '0 && !flush_valid && !in_flight;
    assign direct = slot0_count == '0 && fifo_empty;
    assign bank_ready[b] = slot0_count != '0 || (direct && push_count != '0);
    assign bank_row[b] = (slot0_count != '0) ? top_row(slot0_row, slot0_count) : top_row(push_row, push_count);

    assign pop = alloc_take && chosen_bank[b];
    assign pop_slot = pop && slot0_count != '0;
    assign pop_push = pop && slot0_count == '0;

    // accept releases while the bank holds fewer than all its pointers
    assign egress_here = egress_valid && egress_ptr[12:11] == 2'(b);
    assign mirror_here = mirror_valid && mirror_ptr[12:11] == 2'(b);
    assign egress_accept = egress_here && held < BANK_POINTERS;
    assign mirror_accept = mirror_here && (held + 12'(egress_accept)) < BANK_POINTERS;
    assign bank_accepted[b] = 2'(egress_accept) + 2'(mirror_accept);
    assign bank_release_error[b] = (egress_here && !egress_accept) || (mirror_here && !mirror_accept);

    // merge the accepted releases into the push word, without and with a pop from it
    // Both merges are formed ahead because the pop is known late.
    always_comb begin
      for (int p = 0; p < 2; p++) begin
        option_base[p] = push_count - 4'(p);
        option_total[p] = option_base[p] + 4'(egress_accept) + 4'(mirror_accept);
        for (int i = 0; i <= SLOTS; i++) begin
          option_row[p][i] = (i < SLOTS) ? push_row[i] : '0;
          if (egress_accept && option_base[p] == 4'(i)) begin
            option_row[p][i] = egress_ptr[10:0];
          end
          if (mirror_accept && option_base[p] + 4'(egress_accept) == 4'(i)) begin
            option_row[p][i] = mirror_ptr[10:0];
          end
        end
      end
    end

    assign push_total = pop_push ? option_total[1] : option_total[0];
    assign merged_row = pop_push ? option_row[1] : option_row[0];

    // A full push word goes straight to the pop buffer when the bank has nothing else queued.
    assign handoff = pop_push ? option_total[1] >= 4'(SLOTS) : option_total[0] >= 4'(SLOTS);
    assign bypass = handoff && fifo_words == '0 && !flush_valid && !in_flight && !slot1_valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        push_count <= '0;
        flush_valid <= 1'b0;
      end else begin
        push_count <= handoff ? push_total - 4'(SLOTS) : push_total;
        flush_valid <= handoff && !bypass;
      end
    end

    always_ff @(posedge clk) begin
      if (handoff) begin
        push_row <= '0;
        push_row[0] <= merged_row[SLOTS];
        flush_row <= merged_row[SLOTS-1:0];
      end else begin
        push_row <= merged_row[SLOTS-1:0];
      end
    end

    // Writes take the port first. A flush therefore waits no cycle, and a refill at most one.
    assign ram_write = init_active || flush_valid;
    assign read_issue = !init_active && !ram_write && fifo_words != '0 && !in_flight && !slot1_valid;
    assign ram_enable = ram_write || read_issue;
    assign ram_addr = ram_write ? write_addr : read_addr;
    assign bank_write[b] = ram_write;

    qm_secded_enc114 u_encode (
      .data  ({4'd10, flush_row}),
      .check (flush_check)
    );

    always_comb begin
      if (init_active) begin
        write_data = init_data;
        write_check = init_check;
      end else begin
        write_data = {4'd10, flush_row};
        write_check = flush_check;
      end
    end

    assign ram_write_data = {6'd0, write_check, write_data} ^ (bank_inject[b] ? inject_mask : '0);

    qm_free_ram u_ram (
      .clk        (clk),
      .enable     (ram_enable),
      .write      (ram_write),
      .addr       (ram_addr),
      .write_data (ram_write_data),
      .read_data  (ram_read_data)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fifo_words <= '0;
        write_addr <= '0;
        read_addr <= '0;
        read_issued <= 1'b0;
        read_loaded <= 1'b0;
      end else begin
        fifo_words <= fifo_words + 9'(ram_write) - 9'(read_issue);
        write_addr <= write_addr + 8'(ram_write);
        read_addr <= read_addr + 8'(read_issue);
        read_issued <= read_issue;
        read_loaded <= read_issued;
      end
    end

    // register the macro output before decoding
    always_ff @(posedge clk) begin
      read_issued_addr <= read_addr;
      read_loaded_addr <= read_issued_addr;
      if (read_issued) begin
        read_word <= ram_read_data[121:0];
      end
    end

    qm_secded_dec114 u_decode (
      .data_in      (read_word[113:0]),
      .check_in     (read_word[121:114]),
      .data_out     (decoded),
      .single_error (single_error),
      .double_error (double_error)
    );

    assign decoded_count = (decoded[113:110] > 4'(SLOTS)) ? 4'(SLOTS) : decoded[113:110];
    assign bank_single[b] = read_loaded && single_error;
    assign bank_double[b] = read_loaded && double_error;
    assign bank_error_row[b] = read_loaded_addr;

    // A word with a double-bit error is dropped, and its pointers with it.
    // The loss is counted a cycle late, which keeps the decoder off the counts. Until then the
    // held count is high by the lost pointers, which can only refuse a release that is an error anyway.
    assign lost = (read_loaded && double_error) ? ((read_loaded_addr == SHORT_WORD && short_pending) ? 4'd8 : 4'd10) : 4'd0;
    assign bank_lost[b] = lost_delayed;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lost_delayed <= '0;
      end else begin
        lost_delayed <= lost;
      end
    end

    // load the pop buffer from the macro or from a full push word
    always_comb begin
      incoming_valid = 1'b0;
      incoming_count = decoded_count;
      incoming_row = decoded[109:0];
      if (read_loaded && !double_error) begin
        incoming_valid = 1'b1;
      end
      if (bypass) begin
        incoming_valid = 1'b1;
        incoming_count = 4'(SLOTS);
        incoming_row = merged_row[SLOTS-1:0];
      end
    end

    assign slot0_left = slot0_count - 4'(pop_slot);
    assign slot0_ends = slot0_count == '0 || (slot0_count == 4'd1 && pop);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot0_count <= '0;
        slot1_valid <= 1'b0;
      end else if (slot0_ends) begin
        if (slot1_valid) begin
          slot0_count <= slot1_count;
          slot1_valid <= incoming_valid;
        end else begin
          slot0_count <= incoming_valid ? incoming_count : 4'd0;
          slot1_valid <= 1'b0;
        end
      end else begin
        slot0_count <= slot0_left;
        if (incoming_valid) begin
          slot1_valid <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (slot0_ends) begin
        if (slot1_valid) begin
          slot0_row <= slot1_row;
          slot1_row <= incoming_row;
          slot1_count <= incoming_count;
        end else begin
          slot0_row <= incoming_row;
        end
      end else if (incoming_valid) begin
        slot1_row <= incoming_row;
        slot1_count <= incoming_count;
      end
    end

    // count the pointers that the bank holds
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held <= BANK_POINTERS;
        short_pending <= 1'b1;
      end else begin
        held <= held + 12'(bank_accepted[b]) - 12'(pop) - 12'(lost_delayed);
        if (read_loaded && read_loaded_addr == SHORT_WORD) begin
          short_pending <= 1'b0;
        end
      end
    end

    assign bank_loaded[b] = slot1_valid;
    assign bank_held[b] = held;
  end

  // count allocatable pointers, the spare one held by the allocator included
  // The pop comes late from the allocator, so both sums are formed and it picks one.
  logic [13:0] free_total;
  logic [2:0]  accepted_total;
  logic [5:0]  lost_total;
  logic [13:0] free_kept;
  logic [13:0] free_popped;

  always_comb begin
    accepted_total = '0;
    lost_total = '0;
    for (int b = 0; b < BANKS; b++) begin
      accepted_total = accepted_total + 3'(bank_accepted[b]);
      lost_total = lost_total + 6'(bank_lost[b]);
    end
  end

  assign free_kept = free_total + 14'(accepted_total) - 14'(lost_total);
  assign free_popped = free_total + 14'(accepted_total) - 14'(lost_total) - 14'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_total <= 14'd8192;
      free_count <= 14'd8192;
    end else begin
      free_total <= (alloc_take && alloc_ready) ? free_popped : free_kept;
      free_count <= free_total + 14'(alloc_spare);
    end
  end

  // report errors and the end of initialization
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_init_done <= 1'b0;
      free_err_single <= 1'b0;
      free_err_double <= 1'b0;
      free_err_bank <= '0;
      free_err_row <= '0;
      rel_error <= 1'b0;
    end else begin
      if (!init_active && &bank_loaded) begin
        free_init_done <= 1'b1;
      end
      free_err_single <= |bank_single;
      free_err_double <= |bank_double;
      rel_error <= |bank_release_error;
      for (int b = BANKS - 1; b >= 0; b--) begin
        if (bank_double[b]) begin
          free_err_bank <= 2'(b);
          free_err_row <= bank_error_row[b];
        end
      end
    end
  end

endmodule
