// ============================================================================
// slc_tag_ecc_dec.sv
// Tag word SEC-DED check and correction
// ============================================================================

module slc_tag_ecc_dec (
  input  logic [33:0] word,
  output logic [6:0]  syndrome,
  output logic        correctable,
  output logic        uncorrectable,
  output logic [33:0] corrected
);

  localparam logic [27*6-1:0] POSITION = {
    6'd33, 6'd31, 6'd30, 6'd29, 6'd28, 6'd27, 6'd26, 6'd25, 6'd24,
    6'd23, 6'd22, 6'd21, 6'd20, 6'd19, 6'd18, 6'd17, 6'd15, 6'd14,
    6'd13, 6'd12, 6'd11, 6'd10, 6'd9,  6'd7,  6'd6,  6'd5,  6'd3
  };

  logic [5:0]  check;
  logic [5:0]  position;
  logic        parity;
  logic [33:0] flip;

  // Recomputed check bits
  always_comb begin
    check = '0;
    for (int index = 0; index < 27; index++) begin
      for (int k = 0; k < 6; k++) begin
        if (POSITION[6*index + k])
          check[k] = check[k] ^ word[index];
      end
    end
  end

  assign position = check ^ word[32:27];
  assign parity   = ^word;
  assign syndrome = {parity, position};

  // Odd parity with a position beyond bit 33 is a multiple error
  assign correctable   = parity & (position <= 6'd33);
  assign uncorrectable = (~parity & (position != 6'd0)) | (parity & (position > 6'd33));

  // Single bit flip
  always_comb begin
    for (int index = 0; index < 27; index++) begin
      flip[index] = parity & (position == POSITION[6*index +: 6]);
    end
    for (int k = 0; k < 6; k++) begin
      flip[27 + k] = parity & (position == 6'(1 << k));
    end
    flip[33] = parity & (position == 6'd0);
  end

  assign corrected = word ^ flip;

endmodule
