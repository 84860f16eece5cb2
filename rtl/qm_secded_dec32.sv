// SEC-DED decoder, 32 data bits

module qm_secded_dec32 (
  input  logic [31:0] data,
  input  logic [6:0]  check,
  output logic [31:0] corrected,
  output logic        error_single,
  output logic        error_double
);

  // Same positions as the encoder: data bit i at the i-th Hamming position
  // that is not a power of two.
  function automatic logic [31:0][5:0] data_positions();
    logic [31:0][5:0] positions;
    int index;
    positions = '0;
    index = 0;
    for (int position = 3; position < 39; position++) begin
      if ((position & (position - 1)) != 0) begin
        positions[index] = 6'(position);
        index++;
      end
    end
    return positions;
  endfunction

  function automatic logic [5:0][31:0] cover_masks();
    logic [31:0][5:0] positions;
    logic [5:0][31:0] masks;
    positions = data_positions();
    for (int k = 0; k < 6; k++) begin
      for (int i = 0; i < 32; i++) begin
        masks[k][i] = positions[i][k];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][5:0] POSITION = data_positions();
  localparam logic [5:0][31:0] COVER = cover_masks();

  logic [5:0] syndrome;
  logic       parity_error;
  logic [31:0] flip;

  // compute syndrome and overall parity
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      syndrome[k] = check[k] ^ (^(data & COVER[k]));
    end
    parity_error = ^{check, data};
  end

  // locate a single error
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      flip[i] = parity_error & (syndrome == POSITION[i]);
    end
  end

  // A syndrome above 38 with odd parity points at no bit, so it is reported
  // as uncorrectable rather than corrected.
  assign error_single = parity_error & (syndrome < 6'd39);
  assign error_double = (~parity_error & (syndrome != '0)) | (parity_error & (syndrome >= 6'd39));
  assign corrected = data ^ flip;

endmodule
