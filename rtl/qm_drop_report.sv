// Drop report admission

module qm_drop_report (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  cfg_pool_size,
  input  logic [31:0] cfg_window,

  input  logic        lookup_valid,
  input  logic [31:0] lookup_flow,
  input  logic        drop_first,
  input  logic        check_valid,
  output logic        keep_allowed,
  output logic        report,
  input  logic        mirror_release,

  output logic [7:0]  pool_count,
  output logic        cache_init_done,
  output logic        unreported_drop
);

  localparam int TAG_LSB = 39;

  logic [31:0] now;
  logic [31:0] window_first;
  logic        window_empty;
  logic        window_wraps;

  logic        init_active;
  logic [7:0]  init_index;

  logic        lookup_done;
  logic [23:0] lookup_tag;
  logic [7:0]  lookup_index;

  logic        cache_enable;
  logic        cache_write;
  logic [7:0]  cache_addr;
  logic [63:0] cache_write_data;
  // Bits 38 to 32 of an entry are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] cache_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        entry_valid;
  logic [23:0] entry_tag;
  logic [31:0] entry_time;
  logic        after_first;
  logic        before_now;
  logic        in_window;
  logic        suppressed;

  // count cycles and precompute the window bounds for the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
      window_first <= '0;
      window_empty <= 1'b1;
      window_wraps <= 1'b0;
    end else begin
      now <= now + 32'd1;
      window_first <= now + 32'd2 - cfg_window;
      window_empty <= cfg_window == '0;
      window_wraps <= now + 32'd1 < cfg_window - 32'd1;
    end
  end

  // clear every entry after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_index <= '0;
      cache_init_done <= 1'b0;
    end else if (init_active) begin
      init_index <= init_index + 8'd1;
      if (init_index == 8'hff) begin
        init_active <= 1'b0;
        cache_init_done <= 1'b1;
      end
    end
  end

  // decode the entry read for the first cell now in its allocation cycle
  assign entry_valid = cache_read_data[63];
  assign entry_tag = cache_read_data[62:TAG_LSB];
  assign entry_time = cache_read_data[31:0];

  // The window holds the W cycles from window_first to now, which may wrap past zero.
  assign after_first = entry_time >= window_first;
  assign before_now = entry_time <= now;
  assign in_window = !window_empty && (window_wraps ? (after_first || before_now) : (after_first && before_now));
  assign suppressed = entry_valid && entry_tag == lookup_tag && in_window;
  assign report = check_valid && !suppressed;

  // write a report's entry, else read for the next first cell
  // A report's write takes the cycle of the following descriptor's read, so that read is lost.
  // The write data does not depend on the late report decision, to keep that net small.
  assign cache_enable = init_active || report || lookup_valid;
  assign cache_write = init_active || report;
  assign cache_addr = init_active ? init_index : (report ? lookup_index : lookup_flow[7:0]);
  assign cache_write_data = init_active ? 64'd0 : {1'b1, lookup_tag, 7'd0, now};

  qm_cache_ram u_flow_cache (
    .clk        (clk),
    .enable     (cache_enable),
    .write      (cache_write),
    .addr       (cache_addr),
    .write_data (cache_write_data),
    .read_data  (cache_read_data)
  );

  // track the lookup whose data arrives next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_done <= 1'b0;
    end else begin
      lookup_done <= lookup_valid && !report && !init_active;
    end
  end

  always_ff @(posedge clk) begin
    lookup_tag <= lookup_flow[31:8];
    lookup_index <= lookup_flow[7:0];
  end

  assign keep_allowed = lookup_done && pool_count < cfg_pool_size;

  // count kept first cells until the mirror side releases them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_count <= '0;
      unreported_drop <= 1'b0;
    end else begin
      if (report && !(mirror_release && pool_count != '0)) begin
        pool_count <= pool_count + 8'd1;
      end else if (!report && mirror_release && pool_count != '0) begin
        pool_count <= pool_count - 8'd1;
      end
      unreported_drop <= drop_first && !report;
    end
  end

endmodule
