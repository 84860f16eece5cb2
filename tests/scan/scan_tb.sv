// Scan shift testbench

`timescale 1ns / 1ps

module tb;

  `include "chains.svh"

  localparam int CHAINS = 9;
  localparam int CORE_CHAINS = 8;
  localparam int TAIL = 64;

  logic        clk = 0;
  logic        ring_clk = 0;
  logic        rst_n = 0;
  logic        ring_rst_n = 0;
  logic        scan_en = 1;
  logic        scan_mode = 1;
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

  tomura_qm dut (.*);

  always #5 clk = ~clk;
  always #11 ring_clk = ~ring_clk;

  bit pattern [CHAINS][$];
  int mismatches [CHAINS];

  // Fill each chain's pattern from its own 32-bit LFSR
  function automatic void make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state = 32'h1d87_2b41 ^ (32'h9e37_79b9 * (chain + 1));
      for (int bit_index = 0; bit_index < CHAIN_LENGTH[chain] + TAIL; bit_index++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[chain].push_back(state[0]);
      end
    end
  endfunction

  // Compare what leaves a chain with what went in one chain length earlier
  function automatic void compare(int chain, int shifts);
    int position = shifts - CHAIN_LENGTH[chain];
    logic expected;
    if (position < 0 || position >= pattern[chain].size()) return;
    expected = pattern[chain][position] ^ CHAIN_INVERTED[chain];
    if (scan_out[chain] !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= 4)
        $display("scan-check: chain %0d bit %0d came out as %b after %0d shifts, expected %b",
                 chain, position, scan_out[chain], shifts, expected);
    end
  endfunction

  function automatic logic next_bit(int chain, int shifts);
    return shifts < pattern[chain].size() ? pattern[chain][shifts] : 1'b0;
  endfunction

  function automatic int longest(int first, int last);
    int result = 0;
    for (int chain = first; chain <= last; chain++)
      if (CHAIN_LENGTH[chain] > result) result = CHAIN_LENGTH[chain];
    return result;
  endfunction

  // Shift the core chains on clk
  task automatic shift_core();
    int shifts_needed = 2 * longest(0, CORE_CHAINS - 1) + TAIL;
    @(negedge clk);
    for (int shifts = 0; shifts <= shifts_needed; shifts++) begin
      for (int chain = 0; chain < CORE_CHAINS; chain++) begin
        compare(chain, shifts);
        scan_in[chain] = next_bit(chain, shifts);
      end
      if (shifts % 1000 == 0) $display("scan-check: clk chains, %0d of %0d shifts", shifts, shifts_needed);
      @(negedge clk);
    end
  endtask

  // Shift the ring chain on ring_clk
  task automatic shift_ring();
    int shifts_needed = 2 * CHAIN_LENGTH[CORE_CHAINS] + TAIL;
    @(negedge ring_clk);
    for (int shifts = 0; shifts <= shifts_needed; shifts++) begin
      compare(CORE_CHAINS, shifts);
      scan_in[CORE_CHAINS] = next_bit(CORE_CHAINS, shifts);
      if (shifts % 500 == 0) $display("scan-check: ring_clk chain, %0d of %0d shifts", shifts, shifts_needed);
      @(negedge ring_clk);
    end
  endtask

  initial begin
    int failed;
    int broken_chain;
    if (!$value$plusargs("broken_chain=%d", broken_chain)) broken_chain = -1;
    make_patterns();
    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan-check: chain %0d expects %0d flops, %0s", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTED[chain] ? "inverting" : "not inverting");

    // Release both resets in scan mode
    repeat (4) @(negedge ring_clk);
    rst_n = 1;
    ring_rst_n = 1;
    repeat (4) @(negedge ring_clk);

    fork
      shift_core();
      shift_ring();
    join

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan-check: chain %0d, %0d bits checked, %0d wrong", chain, pattern[chain].size(), mismatches[chain]);
      if (mismatches[chain] != 0) failed++;
    end

    // A broken copy passes only when its broken chain fails and no other does
    if (broken_chain < 0 && failed == 0) begin
      $display("scan-check: PASS, %0d chains shift their patterns through unchanged", CHAINS);
    end else if (broken_chain < 0) begin
      $display("scan-check: FAIL, %0d of %0d chains corrupt their patterns", failed, CHAINS);
      $error("scan shift failed");
    end else if (failed == 1 && mismatches[broken_chain] != 0) begin
      $display("scan-check: PASS, the broken copy fails on chain %0d alone, as it must", broken_chain);
    end else begin
      $display("scan-check: FAIL, the broken copy should fail on chain %0d alone, but %0d chains fail",
               broken_chain, failed);
      $error("scan shift of the broken copy gave the wrong result");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("scan-check: FAIL, the shift did not end");
    $error("scan shift timed out");
    $finish;
  end

endmodule
