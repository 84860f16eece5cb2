// Per-queue drop and mark counters

module qm_counters (
  input  logic        clk,
  input  logic        rst_n,

  // counter events from the enqueue pipeline
  input  logic        cnt_valid,
  input  logic        cnt_word,
  input  logic [5:0]  cnt_queue,
  input  logic [13:0] cnt_bytes,
  input  logic        cnt_marked,
  input  logic [13:0] cnt_peak,
  output logic        cnt_hold,

  // ring reads
  input  logic        count_read_valid,
  input  logic        count_read_word,
  input  logic [5:0]  count_read_queue,
  input  logic        count_read_cancel,
  output logic        count_read_done,
  output logic [63:0] count_read_data,

  output logic        count_init_done
);

  localparam int HOLD_WAIT = 32;

  logic        clearing;
  logic [5:0]  clear_addr;

  logic        read_pending;
  logic        read_word;
  logic [5:0]  read_queue;
  logic [5:0]  read_wait;
  logic        read_issue;

  logic        s1_valid;
  logic        s1_read;
  logic        s1_word;
  logic [5:0]  s1_queue;
  logic [13:0] s1_bytes;
  logic        s1_marked;
  logic [13:0] s1_peak;

  logic        s2_valid;
  logic        s2_read;
  logic        s2_word;
  logic [5:0]  s2_queue;
  logic [13:0] s2_bytes;
  logic        s2_marked;
  logic [13:0] s2_peak;
  logic [63:0] s2_old;

  logic        s3_valid;
  logic        s3_word;
  logic [5:0]  s3_queue;
  logic [63:0] s3_sum;

  logic [63:0] read_data [2];
  logic [63:0] s1_raw;
  logic [63:0] s1_current;
  logic [63:0] s2_sum;
  logic [63:0] s2_sum_word [2];
  logic [23:0] drop_packets;
  logic [39:0] drop_bytes;
  logic [31:0] marked_packets;
  logic [13:0] watermark;

  // clear both memories after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_addr <= '0;
      count_init_done <= 1'b0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 6'd1;
      if (clear_addr == 6'd63) begin
        clearing <= 1'b0;
        count_init_done <= 1'b1;
      end
    end
  end

  // hold a ring read until a cycle without an event
  assign read_issue = read_pending && !cnt_valid && !count_read_cancel;

  always_ff @(posedge clk) begin
    if (!rst_n || count_read_cancel) begin
      read_pending <= 1'b0;
      read_wait <= '0;
      cnt_hold <= 1'b0;
    end else begin
      cnt_hold <= 1'b0;
      if (count_read_valid) begin
        read_pending <= 1'b1;
        read_wait <= '0;
      end else if (read_issue) begin
        read_pending <= 1'b0;
      end else if (read_pending) begin
        // Ask the enqueue side for one idle cycle every 32 busy cycles. One
        // request is enough in normal traffic, the repeat only guards the read.
        if (read_wait == 6'(HOLD_WAIT - 1)) begin
          cnt_hold <= 1'b1;
          read_wait <= '0;
        end else begin
          read_wait <= read_wait + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (count_read_valid) begin
      read_word <= count_read_word;
      read_queue <= count_read_queue;
    end
  end

  // read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_read <= 1'b0;
    end else begin
      s1_valid <= cnt_valid;
      s1_read <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    s1_word <= cnt_valid ? cnt_word : read_word;
    s1_queue <= cnt_valid ? cnt_queue : read_queue;
    s1_bytes <= cnt_bytes;
    s1_marked <= cnt_marked;
    s1_peak <= cnt_peak;
  end

  // Forward the update in its add stage first and the one written at the
  // read's own edge second, because neither is in the memory's read data.
  assign s1_raw = s1_word ? read_data[1] : read_data[0];

  always_comb begin
    if (s2_valid && s2_word == s1_word && s2_queue == s1_queue) begin
      s1_current = s1_word ? s2_sum_word[1] : s2_sum_word[0];
    end else if (s3_valid && s3_word == s1_word && s3_queue == s1_queue) begin
      s1_current = s3_sum;
    end else begin
      s1_current = s1_raw;
    end
  end

  // return a read from the add stage, where its word waits as s2_old
  always_ff @(posedge clk) begin
    if (!rst_n || count_read_cancel) begin
      s2_read <= 1'b0;
      count_read_done <= 1'b0;
    end else begin
      s2_read <= s1_read;
      count_read_done <= s2_read;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_read) begin
      count_read_data <= s2_old;
    end
  end

  // add stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_word <= s1_word;
    s2_queue <= s1_queue;
    s2_bytes <= s1_bytes;
    s2_marked <= s1_marked;
    s2_peak <= s1_peak;
    s2_old <= s1_current;
  end

  assign drop_packets = s2_old[63:40] + 24'd1;
  assign drop_bytes = s2_old[39:0] + {26'd0, s2_bytes};
  assign marked_packets = s2_old[63:32] + {31'd0, s2_marked};
  assign watermark = (s2_peak > s2_old[13:0]) ? s2_peak : s2_old[13:0];

  // Each memory takes its own word form, so no word select sits before the
  // write data pins. Forwarding picks the form by the reading word instead.
  assign s2_sum_word[0] = {drop_packets, drop_bytes};
  assign s2_sum_word[1] = {marked_packets, 18'd0, watermark};
  assign s2_sum = s2_word ? s2_sum_word[1] : s2_sum_word[0];

  // written word, kept one cycle for forwarding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_word <= s2_word;
    s3_queue <= s2_queue;
    s3_sum <= s2_sum;
  end

  // counter memories, word 0 and word 1
  for (genvar w = 0; w < 2; w++) begin : u_count_ram
    logic       read_enable;
    logic       write_enable;
    logic [5:0] write_addr;

    assign read_enable = (cnt_valid && cnt_word == w[0]) || (read_issue && read_word == w[0]);
    assign write_enable = clearing || (s2_valid && s2_word == w[0]);
    assign write_addr = clearing ? clear_addr : s2_queue;

    qm_count_ram u_ram (
      .clk          (clk),
      .read_enable  (read_enable),
      .read_addr    (cnt_valid ? cnt_queue : read_queue),
      .read_data    (read_data[w]),
      .write_enable (write_enable),
      .write_addr   (write_addr),
      .write_data   (clearing ? 64'd0 : s2_sum_word[w]),
      .write_mask   ({64{1'b1}})
    );
  end

endmodule
