// Unknown output testbench

`timescale 1ns / 1ps

module tb;

  localparam int WAIT_LIMIT = 2000;
  localparam int CHECK_CYCLES = 400;
  localparam int CONTROLS = 9;

  logic        clk = 0;
  logic        ring_clk = 0;
  logic        rst_n = 'x;
  logic        ring_rst_n = 'x;
  logic        scan_en = 'x;
  logic        scan_mode = 'x;
  logic [8:0]  scan_in = 'x;
  wire  [8:0]  scan_out;
  logic        enq_valid = 'x;
  wire         enq_ready;
  logic [5:0]  enq_queue = 'x;
  logic        enq_first = 'x;
  logic        enq_last = 'x;
  logic [8:0]  enq_cell_bytes = 'x;
  logic [13:0] enq_pkt_bytes = 'x;
  logic        enq_ecn = 'x;
  logic [31:0] enq_flow = 'x;
  wire         ptr_valid;
  wire  [12:0] ptr_cell;
  wire         ptr_discard;
  logic        deq_valid = 'x;
  wire         deq_ready;
  logic [5:0]  deq_queue = 'x;
  wire         cell_valid;
  wire         cell_none;
  wire  [12:0] cell_ptr;
  wire  [8:0]  cell_bytes;
  wire         cell_first;
  wire         cell_last;
  wire         cell_ce;
  wire  [5:0]  cell_queue;
  wire         rel_ready;
  logic        rel_egress_valid = 'x;
  logic [12:0] rel_egress_ptr = 'x;
  logic        rel_mirror_valid = 'x;
  logic [12:0] rel_mirror_ptr = 'x;
  wire         drop_valid;
  wire  [12:0] drop_ptr;
  wire  [5:0]  drop_queue;
  wire  [13:0] drop_bytes;
  wire         drop_reason;
  wire  [63:0] qstat_nonempty;
  logic        ring_in_valid = 'x;
  logic        ring_in_header = 'x;
  logic [31:0] ring_in_data = 'x;
  wire         ring_out_valid;
  wire         ring_out_header;
  wire  [31:0] ring_out_data;

  tomura_qm dut (.*);

  always #5 clk = ~clk;
  always #11 ring_clk = ~ring_clk;

  string names [CONTROLS] = '{"enq_ready", "deq_ready", "rel_ready", "ptr_valid", "cell_valid", "cell_none",
                              "drop_valid", "ring_out_valid", "qstat_nonempty"};
  int unknown [CONTROLS];
  int total_unknown;
  string bad_input;
  string label;

  function automatic logic [63:0] control(int index);
    case (index)
      0: return enq_ready;
      1: return deq_ready;
      2: return rel_ready;
      3: return ptr_valid;
      4: return cell_valid;
      5: return cell_none;
      6: return drop_valid;
      7: return ring_out_valid;
      default: return qstat_nonempty;
    endcase
  endfunction

  // Count the control outputs that are X or Z, and show the first few
  function automatic void sample(int first, int last, string clock, int cycle);
    for (int index = first; index <= last; index++) begin
      logic [63:0] value = control(index);
      if ($isunknown(value)) begin
        unknown[index]++;
        total_unknown++;
        if (total_unknown <= 6)
          $display("%s: %s is %0s at %s cycle %0d after initialization", label, names[index],
                   index == 8 ? $sformatf("%h", value) : $sformatf("%b", value[0]), clock, cycle);
      end
    end
  endfunction

  task automatic watch_core();
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      sample(0, CONTROLS - 1, "clk", cycle);
      if (cycle % 100 == 0) $display("%s: %0d of %0d cycles checked, %0d unknown samples", label, cycle, CHECK_CYCLES, total_unknown);
    end
  endtask

  task automatic watch_ring();
    for (int cycle = 1; cycle <= CHECK_CYCLES / 2; cycle++) begin
      @(negedge ring_clk);
      sample(7, 7, "ring_clk", cycle);
    end
  endtask

  initial begin
    int cycles;
    bit failed;
    if (!$value$plusargs("bad_input=%s", bad_input)) bad_input = "";
    label = bad_input == "" ? "xcheck" : {"xcheck (", bad_input, ")"};

    // Start with every input unknown but the clocks
    repeat (3) @(negedge ring_clk);
    $display("%s: inputs unknown, asserting the resets", label);

    // Assert the resets in functional mode with every valid at 0 and the data left unknown
    rst_n = bad_input == "no_core_reset" ? 1 : 0;
    ring_rst_n = bad_input == "no_ring_reset" ? 1 : 0;
    scan_en = 0;
    scan_mode = 0;
    enq_valid = 0;
    deq_valid = bad_input == "unknown_deq_valid" ? 1'bx : 1'b0;
    rel_egress_valid = 0;
    rel_mirror_valid = 0;
    ring_in_valid = 0;
    repeat (8) @(negedge ring_clk);

    // Release each reset on its own clock
    @(negedge ring_clk);
    ring_rst_n = 1;
    @(negedge clk);
    rst_n = 1;
    $display("%s: resets released", label);

    // Wait for initialization to end
    cycles = 0;
    while (enq_ready !== 1'b1 && cycles < WAIT_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    failed = 0;
    if (enq_ready !== 1'b1) begin
      $display("%s: enq_ready is %b and has not risen %0d cycles after the reset", label, enq_ready, WAIT_LIMIT);
      failed = 1;
    end else begin
      $display("%s: enq_ready rose %0d cycles after the reset", label, cycles);
      fork
        watch_core();
        watch_ring();
      join
      for (int index = 0; index < CONTROLS; index++)
        if (unknown[index] != 0) $display("%s: %s unknown in %0d samples", label, names[index], unknown[index]);
      failed = total_unknown != 0;
    end

    // A run with a bad input passes only when the check fails
    if (bad_input == "" && !failed) begin
      $display("xcheck: PASS, no control output unknown in %0d cycles after initialization", CHECK_CYCLES);
    end else if (bad_input == "") begin
      $display("xcheck: FAIL, control outputs unknown after initialization");
      $error("unknown control outputs");
    end else if (failed) begin
      $display("xcheck: PASS, the run with %0s fails, as it must", bad_input);
    end else begin
      $display("xcheck: FAIL, the run with %0s shows no unknown output", bad_input);
      $error("the check missed a bad input");
    end
    $finish;
  end

endmodule
