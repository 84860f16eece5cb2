// SEC-DED decoder for 114 data bits

module qm_secded_dec114 (
  input  logic [113:0] data_in,
  input  logic [7:0]   check_in,
  output logic [113:0] data_out,
  output logic         single_error,
  output logic         double_error
);

  function automatic int data_position(input int data_index);
    int count;
    data_position = 0;
    count = 0;
    for (int position = 3; position < 122; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == data_index) begin
          data_position = position;
        end
        count++;
      end
    end
  endfunction

  logic [7:0] check_expected;
  logic [6:0] syndrome;
  logic       parity_error;

  qm_secded_enc114 u_encode (
    .data  (data_in),
    .check (check_expected)
  );

  // compare stored and recomputed check bits
  assign syndrome = check_in[6:0] ^ check_expected[6:0];
  assign parity_error = check_in[7] ^ check_expected[7] ^ (^syndrome);

  // flip the data bit that the syndrome points at
  for (genvar j = 0; j < 114; j++) begin : g_correct
    localparam logic [6:0] POSITION = 7'(data_position(j));
    assign data_out[j] = data_in[j] ^ (parity_error && syndrome == POSITION);
  end

  // Positions above 121 do not exist, so such a syndrome is uncorrectable.
  assign single_error = parity_error && syndrome <= 7'd121;
  assign double_error = (!parity_error && syndrome != '0) || (parity_error && syndrome > 7'd121);

endmodule
