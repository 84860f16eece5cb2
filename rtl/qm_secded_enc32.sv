// SEC-DED encoder, 32 data bits

module qm_secded_enc32 (
  input  logic [31:0] data,
  output logic [6:0]  check
);

  // Data bit i sits at the i-th Hamming position that is not a power of two
  // (3, 5, 6, 7, 9 and so on up to 38). Check bit k covers the data bits whose
  // position has bit k set. Check bit 6 makes the parity of all 39 bits even,
  // and is computed from the data alone to keep the tree shallow.
  function automatic logic [6:0][31:0] cover_masks();
    logic [6:0][31:0] masks;
    int index;
    masks = '0;
    index = 0;
    for (int position = 3; position < 39; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int k = 0; k < 6; k++) begin
          masks[k][index] = position[k];
        end
        masks[6][index] = ~^position[5:0];
        index++;
      end
    end
    return masks;
  endfunction

  localparam logic [6:0][31:0] COVER = cover_masks();

  // form check bits
  always_comb begin
    for (int k = 0; k < 7; k++) begin
      check[k] = ^(data & COVER[k]);
    end
  end

endmodule
