// ============================================================================
// slc_bank_half.sv
// Two-word data column of a bank
// ============================================================================

module slc_bank_half
  import slc_ecc64_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Data in pins
  input  logic [127:0]        din_data,
  input  logic [15:0]         din_be,
  input  logic                din_poison,
  output logic                din_be_all,

  // Write buffer slots
  input  logic [5:0]          slot_write,
  input  logic [5:0]          read_group_next,

  // Sub-array macros
  input  logic [3:0][127:0]   array_data,
  input  logic [3:0][15:0]    array_check,
  output logic [127:0]        write_data,
  output logic [15:0]         write_check,

  // Read path
  input  logic [1:0]          launch_sub,
  input  logic                read_capture,
  input  logic                out_load,
  output logic [127:0]        dout_data,
  output logic [1:0]          read_corrected,
  output logic [1:0]          read_uncorrectable,
  output logic [1:0][7:0]     read_syndrome,

  // Merge path
  input  logic                merge_capture,
  input  logic [1:0]          merge_sub,
  input  logic                merge_valid,
  output logic [1:0]          merge_corrected,
  output logic [1:0]          merge_uncorrectable,
  output logic [1:0][7:0]     merge_syndrome,

  // Write data preparation
  input  logic                prepare,
  input  logic                prepare_merged,
  input  logic [71:0]         inject_mask
);

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic [127:0] din_data_q;
  logic [15:0]  din_be_q;
  logic         din_poison_q;

  always_ff @(posedge clk) begin
    din_data_q   <= din_data;
    din_be_q     <= din_be;
    din_poison_q <= din_poison;
  end

  assign din_be_all = &din_be_q;

  // ==========================================================================
  // Write buffer storage
  // ==========================================================================

  // Group 2*slot+beat holds one beat of one slot
  logic [5:0]         slot_clk;
  logic [127:0]       slot_data [6];
  logic [15:0]        slot_be   [6];
  logic [5:0]         slot_poison;
  logic [5:0]         read_group;
  logic [127:0]       slot_read_data;
  logic [15:0]        slot_read_be;
  logic               slot_read_poison;

  for (genvar group = 0; group < 6; group++) begin : gen_slot
    logic [127:0] data_q;
    logic [15:0]  be_q;
    logic         poison_q;

    slc_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (slot_write[group]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[group])
    );

    always_ff @(posedge slot_clk[group]) begin
      data_q   <= din_data_q;
      be_q     <= din_be_q;
      poison_q <= din_poison_q;
    end

    assign slot_data[group]   = data_q;
    assign slot_be[group]     = be_q;
    assign slot_poison[group] = poison_q;
  end

  // Slot read port
  always_ff @(posedge clk) begin
    read_group <= read_group_next;
  end

  always_comb begin
    slot_read_data = '0;
    slot_read_be   = '0;
    for (int group = 0; group < 6; group++) begin
      if (read_group[group]) begin
        slot_read_data = slot_read_data | slot_data[group];
        slot_read_be   = slot_read_be | slot_be[group];
      end
    end
  end

  assign slot_read_poison = |(read_group & slot_poison);

  // ==========================================================================
  // Read path
  // ==========================================================================

  // Local copies of the select and valid, because each drives a full column
  logic [1:0]         read_sub;
  logic               read_valid;

  always_ff @(posedge clk) begin
    read_sub <= launch_sub;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_capture;
    end
  end

  // Row register
  logic               read_clk;
  logic [127:0]       read_row_data;
  logic [15:0]        read_row_check;

  slc_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_capture),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_row_data  <= array_data[read_sub];
    read_row_check <= array_check[read_sub];
  end

  // Correction
  ecc64_result_t [1:0] read_result;
  logic [127:0]        read_fixed;

  for (genvar word = 0; word < 2; word++) begin : gen_read_word
    assign read_result[word]        = slc_ecc64_decode(read_row_data[64*word +: 64], read_row_check[8*word +: 8]);
    assign read_fixed[64*word +: 64] = read_result[word].data;
    assign read_corrected[word]      = read_valid & read_result[word].corrected;
    assign read_uncorrectable[word]  = read_valid & read_result[word].uncorrectable;
    assign read_syndrome[word]       = read_result[word].syndrome;
  end

  // Output register, cleared between beats because the top ORs all banks
  logic               out_clk;
  logic [127:0]       dout_data_q;

  slc_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    dout_data_q <= read_valid ? read_fixed : '0;
  end

  assign dout_data = dout_data_q;

  // ==========================================================================
  // Merge path
  // ==========================================================================

  // The head sub-array is stable for a whole drain, so a delayed copy selects
  logic [1:0]         merge_sub_q;

  always_ff @(posedge clk) begin
    merge_sub_q <= merge_sub;
  end

  // Row register
  logic               merge_clk;
  logic [127:0]       merge_row_data;
  logic [15:0]        merge_row_check;

  slc_clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (merge_capture),
    .scan_en   (scan_en),
    .gated_clk (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_row_data  <= array_data[merge_sub_q];
    merge_row_check <= array_check[merge_sub_q];
  end

  // Correction and byte merge. A word stays poisoned unless the write
  // covers all of its bytes, and a poisoned write poisons every word that
  // it touches.
  ecc64_result_t [1:0] merge_result;
  logic [127:0]        merge_fixed;
  logic [127:0]        merged_next;
  logic [1:0]          poison_next;

  for (genvar word = 0; word < 2; word++) begin : gen_merge_word
    assign merge_result[word]         = slc_ecc64_decode(merge_row_data[64*word +: 64], merge_row_check[8*word +: 8]);
    assign merge_fixed[64*word +: 64] = merge_result[word].data;
    assign merge_corrected[word]      = merge_valid & merge_result[word].corrected;
    assign merge_uncorrectable[word]  = merge_valid & merge_result[word].uncorrectable;
    assign merge_syndrome[word]       = merge_result[word].syndrome;
    assign poison_next[word]          = (merge_result[word].uncorrectable & ~(&slot_read_be[8*word +: 8]))
                                      | (slot_read_poison & (|slot_read_be[8*word +: 8]));
  end

  for (genvar byte_index = 0; byte_index < 16; byte_index++) begin : gen_merge_byte
    assign merged_next[8*byte_index +: 8] = slot_read_be[byte_index] ? slot_read_data[8*byte_index +: 8] : merge_fixed[8*byte_index +: 8];
  end

  // Merged row
  logic               merged_clk;
  logic [127:0]       merged_data;
  logic [1:0]         merged_poison;

  slc_clock_gate u_merged_gate (
    .clk       (clk),
    .enable    (merge_valid),
    .scan_en   (scan_en),
    .gated_clk (merged_clk)
  );

  always_ff @(posedge merged_clk) begin
    merged_data   <= merged_next;
    merged_poison <= poison_next;
  end

  // ==========================================================================
  // Write data register
  // ==========================================================================

  logic [127:0]       source_data;
  logic [15:0]        prepared_check;

  assign source_data = prepare_merged ? merged_data : slot_read_data;

  for (genvar word = 0; word < 2; word++) begin : gen_encode_word
    logic [7:0] check;
    logic       poison;

    assign check  = slc_ecc64_encode(source_data[64*word +: 64]);
    assign poison = prepare_merged ? merged_poison[word] : slot_read_poison;

    assign prepared_check[8*word +: 8] = poison ? (check ^ ECC64_POISON) : check;
  end

  // Injection flips go onto the first code word after encoding
  logic [127:0]       write_data_next;
  logic [15:0]        write_check_next;

  assign write_data_next  = source_data ^ {64'b0, inject_mask[63:0]};
  assign write_check_next = prepared_check ^ {8'b0, inject_mask[71:64]};

  logic               write_clk;
  logic [127:0]       write_data_q;
  logic [15:0]        write_check_q;

  slc_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (prepare),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q  <= write_data_next;
    write_check_q <= write_check_next;
  end

  assign write_data  = write_data_q;
  assign write_check = write_check_q;

endmodule
