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
  logic        now_low_last;
  logic        now_last;
  logic [31:0] window_first;
  logic        first_low_last;
  logic        first_last;
  logic        window_empty;
  logic        window_wraps;

  logic [31:0] window_used;
  logic [31:0] window_inverse;
  logic [1:0]  reload_step;
  logic [17:0] reload_low;
  logic [15:0] reload_high_now;
  logic [16:0] reload_high;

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
  logic        pool_room;

  // count cycles in two halves with a carry flag set one cycle ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
      now_low_last <= 1'b0;
    end else begin
      now[15:0] <= now[15:0] + 16'd1;
      if (now_low_last) begin
        now[31:16] <= now[31:16] + 16'd1;
      end
      now_low_last <= now[15:0] == 16'hfffe;
    end
  end

  assign now_last = now_low_last && now[31:16] == 16'hffff;
  assign first_last = first_low_last && window_first[31:16] == 16'hffff;

  // rebuild the window start over two cycles when the window changes
  // The start then runs beside now, now - W + 1. A rebuild waits while now is about to wrap,
  // so that the carry of its sum also tells whether the window wraps past zero.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_used <= '0;
      reload_step <= '0;
    end else begin
      case (reload_step)
        2'd0: begin
          if (cfg_window != window_used && !(now[31:16] == 16'hffff && now[15:4] == 12'hfff)) begin
            window_used <= cfg_window;
            reload_step <= 2'd1;
          end
        end
        2'd1: reload_step <= 2'd2;
        default: reload_step <= 2'd0;
      endcase
    end
  end

  // sum now + ~W + 4 by halves, which is the start two cycles later
  assign window_inverse = ~window_used;

  always_ff @(posedge clk) begin
    reload_low <= 18'(now[15:0]) + 18'(window_inverse[15:0]) + 18'd4;
    reload_high_now <= now[31:16];
  end

  assign reload_high = 17'(reload_high_now) + 17'(window_inverse[31:16]) + 17'(reload_low[17:16]);

  // advance the window start with now, or load the rebuilt one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_first <= '0;
      first_low_last <= 1'b0;
      window_empty <= 1'b1;
      window_wraps <= 1'b0;
    end else if (reload_step == 2'd2) begin
      window_first <= {reload_high[15:0], reload_low[15:0]};
      first_low_last <= reload_low[15:0] == 16'hffff;
      window_empty <= window_used == '0;
      window_wraps <= !reload_high[16];
    end else begin
      window_first[15:0] <= window_first[15:0] + 16'd1;
      if (first_low_last) begin
        window_first[31:16] <= window_first[31:16] + 16'd1;
      end
      first_low_last <= window_first[15:0] == 16'hfffe;
      if (first_last) begin
        window_wraps <= 1'b0;
      end else if (now_last) begin
        window_wraps <= 1'b1;
      end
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

  // compare a >= b as nibbles merged by a tree
  // The entry's time comes late from the macro, and a ripple compare of it does not fit the cycle.
  function automatic logic at_least(input logic [31:0] a, input logic [31:0] b);
    logic [7:0] greater;
    logic [7:0] equal;
    logic [3:0] greater_pair;
    logic [3:0] equal_pair;
    logic [1:0] greater_quad;
    logic [1:0] equal_quad;
    for (int n = 0; n < 8; n++) begin
      greater[n] = a[n*4 +: 4] > b[n*4 +: 4];
      equal[n] = a[n*4 +: 4] == b[n*4 +: 4];
    end
    for (int n = 0; n < 4; n++) begin
      greater_pair[n] = greater[2*n+1] | (equal[2*n+1] & greater[2*n]);
      equal_pair[n] = equal[2*n+1] & equal[2*n];
    end
    for (int n = 0; n < 2; n++) begin
      greater_quad[n] = greater_pair[2*n+1] | (equal_pair[2*n+1] & greater_pair[2*n]);
      equal_quad[n] = equal_pair[2*n+1] & equal_pair[2*n];
    end
    at_least = greater_quad[1] | (equal_quad[1] & (greater_quad[0] | equal_quad[0]));
  endfunction

  // decode the entry read for the first cell now in its allocation cycle
  assign entry_valid = cache_read_data[63];
  assign entry_tag = cache_read_data[62:TAG_LSB];
  assign entry_time = cache_read_data[31:0];

  // The window holds the W cycles from window_first to now, which may wrap past zero.
  assign after_first = at_least(entry_time, window_first);
  assign before_now = at_least(now, entry_time);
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

  assign keep_allowed = lookup_done && pool_room;

  // count kept first cells until the mirror side releases them
  // The room test for the next cycle is formed for each step of the count, so the late
  // report only picks one. A pool size write reaches it a cycle later.
  logic pool_up;
  logic pool_down;

  assign pool_up = report && !(mirror_release && pool_count != '0);
  assign pool_down = !report && mirror_release && pool_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_count <= '0;
      pool_room <= 1'b0;
      unreported_drop <= 1'b0;
    end else begin
      if (pool_up) begin
        pool_count <= pool_count + 8'd1;
        pool_room <= 9'(pool_count) + 9'd1 < 9'(cfg_pool_size);
      end else if (pool_down) begin
        pool_count <= pool_count - 8'd1;
        pool_room <= pool_count - 8'd1 < cfg_pool_size;
      end else begin
        pool_room <= pool_count < cfg_pool_size;
      end
      unreported_drop <= drop_first && !report;
    end
  end

endmodule
