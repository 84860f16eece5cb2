// Link bank macro model

module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [38:0] memory [2048];

  // write replaces the word, read data holds until the next read
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
