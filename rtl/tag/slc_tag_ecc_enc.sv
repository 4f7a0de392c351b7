// ============================================================================
// slc_tag_ecc_enc.sv
// Tag word SEC-DED encoder
// ============================================================================

module slc_tag_ecc_enc (
  input  logic [26:0] data,
  output logic [33:0] word
);

  // Hamming positions of the data bits (powers of two hold check bits)
  localparam logic [27*6-1:0] POSITION = {
    6'd33, 6'd31, 6'd30, 6'd29, 6'd28, 6'd27, 6'd26, 6'd25, 6'd24,
    6'd23, 6'd22, 6'd21, 6'd20, 6'd19, 6'd18, 6'd17, 6'd15, 6'd14,
    6'd13, 6'd12, 6'd11, 6'd10, 6'd9,  6'd7,  6'd6,  6'd5,  6'd3
  };

  logic [5:0] check;

  always_comb begin
    check = '0;
    for (int index = 0; index < 27; index++) begin
      for (int k = 0; k < 6; k++) begin
        if (POSITION[6*index + k])
          check[k] = check[k] ^ data[index];
      end
    end
  end

  // Overall parity in bit 33
  assign word = {^{check, data}, check, data};

endmodule
