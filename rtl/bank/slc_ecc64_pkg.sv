// ============================================================================
// slc_ecc64_pkg.sv
// Hsiao SEC-DED code for 64-bit data words
// ============================================================================

package slc_ecc64_pkg;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  syndrome;
    logic        corrected;
    logic        uncorrectable;
  } ecc64_result_t;

  // Check bit flips written over a merged uncorrectable word. Even weight
  // never matches a column, so the word keeps decoding as uncorrectable.
  localparam logic [7:0] ECC64_POISON = 8'h03;

  // ==========================================================================
  // Parity check matrix
  // ==========================================================================

  // Data bits 0..55 take the 56 weight-3 columns in ascending order, bits
  // 56..63 the rotations of 8'h1F. Every check bit then covers 26 data bits.
  // Tables are flat vectors (column k at [8k+7:8k], row c at [64c+63:64c])
  // because some simulators take no packed array parameter.
  function automatic logic [511:0] ecc64_build_columns();
    logic [511:0]     columns;
    logic [7:0]       value;
    int               count;

    columns = '0;
    count   = 0;
    for (int code = 0; code < 256; code++) begin
      value = code[7:0];
      if ($countones(value) == 3) begin
        columns[8 * count +: 8] = value;
        count++;
      end
    end

    for (int shift = 0; shift < 8; shift++) begin
      columns[8 * (56 + shift) +: 8] = (8'h1F << shift) | (8'h1F >> (8 - shift));
    end

    return columns;
  endfunction

  function automatic logic [511:0] ecc64_build_rows(input logic [511:0] columns);
    logic [511:0] rows;

    for (int check = 0; check < 8; check++) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        rows[64 * check + bit_index] = columns[8 * bit_index + check];
      end
    end

    return rows;
  endfunction

  localparam logic [511:0] ECC64_COLUMNS = ecc64_build_columns();
  localparam logic [511:0] ECC64_ROWS    = ecc64_build_rows(ECC64_COLUMNS);

  // ==========================================================================
  // Encode and decode
  // ==========================================================================

  function automatic logic [7:0] slc_ecc64_encode(input logic [63:0] data);
    logic [7:0] check;

    for (int index = 0; index < 8; index++) begin
      check[index] = ^(data & ECC64_ROWS[64 * index +: 64]);
    end

    return check;
  endfunction

  function automatic ecc64_result_t slc_ecc64_decode(input logic [63:0] data, input logic [7:0] check);
    ecc64_result_t result;
    logic [7:0]    syndrome;
    logic [63:0]   flip;
    logic          check_bit_error;

    syndrome = slc_ecc64_encode(data) ^ check;

    for (int index = 0; index < 64; index++) begin
      flip[index] = (syndrome == ECC64_COLUMNS[8 * index +: 8]);
    end

    check_bit_error = (syndrome != 8'h00) & ((syndrome & (syndrome - 8'h01)) == 8'h00);

    result.data          = data ^ flip;
    result.syndrome      = syndrome;
    result.corrected     = (|flip) | check_bit_error;
    result.uncorrectable = (syndrome != 8'h00) & ~result.corrected;

    return result;
  endfunction

endpackage
