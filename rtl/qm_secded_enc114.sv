// SEC-DED encoder for 114 data bits

module qm_secded_enc114 (
  input  logic [113:0] data,
  output logic [7:0]   check
);

  // Data bits take the Hamming positions 3 to 121 that are not powers of two.
  // Mask 7 is the overall parity folded onto the data bits (those whose position has an
  // even number of ones), so that bit forms in one tree and not after the other seven.
  function automatic logic [113:0] position_mask(input logic [2:0] check_index);
    int data_index;
    logic [6:0] code;
    position_mask = '0;
    data_index = 0;
    for (int position = 3; position < 122; position++) begin
      if ((position & (position - 1)) != 0) begin
        code = 7'(position);
        if (check_index == 3'd7) begin
          position_mask[data_index] = ~^code;
        end else begin
          position_mask[data_index] = code[check_index];
        end
        data_index++;
      end
    end
  endfunction

  // form the check bits
  for (genvar i = 0; i < 8; i++) begin : g_check
    localparam logic [113:0] MASK = position_mask(3'(i));
    assign check[i] = ^(data & MASK);
  end

endmodule
