// Reset synchronizer

module qm_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic first_n;
  logic second;
  logic settled;
  logic functional;

  // The first flop is preset (QN = 1) and loads 0 after release. The second
  // is cleared (QN = 0) and inverts the first, so it rises on the second edge.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .D      (1'b1),
    .CLK    (clk),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (first_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .D      (first_n),
    .CLK    (clk),
    .RESETN (1'b1),
    .SETN   (rst_in_n),
    .QN     (second)
  );

  // Pass the pair through two plain flops, so that the reset asserts on an
  // edge as well. The pair clears as soon as the pin falls, so the first
  // plain flop can go metastable and the second gives it a cycle to settle.
  qm_sync #(.WIDTH(1)) u_settle (
    .clk (clk),
    .d   (second),
    .q   (settled)
  );

  // Build the scan bypass from kit cells. Synthesis would otherwise merge the
  // select into the reset logic behind it, and case analysis on scan_mode could
  // then no longer cut the pin's path in functional timing.
  INVx1_ASAP7_75t_R u_mode_inv (
    .A (scan_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (functional),
    .A2 (settled),
    .B1 (scan_mode),
    .B2 (rst_in_n),
    .Y  (rst_out_n)
  );

endmodule
