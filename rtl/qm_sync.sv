// Two-flop synchronizer

module qm_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_n;

  // chain two inverting flops per bit, so the output is not inverted
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    DFFHQNx1_ASAP7_75t_R u_first (
      .D   (d[i]),
      .CLK (clk),
      .QN  (first_n[i])
    );

    DFFHQNx1_ASAP7_75t_R u_second (
      .D   (first_n[i]),
      .CLK (clk),
      .QN  (q[i])
    );
  end

endmodule
