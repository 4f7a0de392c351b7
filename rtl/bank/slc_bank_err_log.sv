// ============================================================================
// slc_bank_err_log.sv
// Data error records, one reported per cycle
// ============================================================================

module slc_bank_err_log (
  input  logic                clk,
  input  logic                rst_n,

  // Read path words 0..3
  input  logic [1:0]          read_sub,
  input  logic [7:0]          read_row,
  input  logic [3:0]          read_corrected,
  input  logic [3:0]          read_uncorrectable,
  input  logic [3:0][7:0]     read_syndrome,

  // Merge path words 0..3
  input  logic [1:0]          merge_sub,
  input  logic [7:0]          merge_row,
  input  logic [3:0]          merge_corrected,
  input  logic [3:0]          merge_uncorrectable,
  input  logic [3:0][7:0]     merge_syndrome,

  // Output pins
  output logic                b_err_valid,
  output logic                b_err_uncorrectable,
  output logic [1:0]          b_err_sub,
  output logic [7:0]          b_err_row,
  output logic [1:0]          b_err_word,
  output logic [7:0]          b_err_syndrome
);

  // ==========================================================================
  // Input stage
  // ==========================================================================

  // Registered straight after the decoders to keep the syndrome logic out
  // of the record enables
  logic [3:0]         read_found_q;
  logic [3:0]         read_uncorrectable_q;
  logic [3:0][7:0]    read_syndrome_q;
  logic [1:0]         read_sub_q;
  logic [7:0]         read_row_q;
  logic [3:0]         merge_found_q;
  logic [3:0]         merge_uncorrectable_q;
  logic [3:0][7:0]    merge_syndrome_q;
  logic [1:0]         merge_sub_q;
  logic [7:0]         merge_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_found_q  <= '0;
      merge_found_q <= '0;
    end else begin
      read_found_q  <= read_corrected | read_uncorrectable;
      merge_found_q <= merge_corrected | merge_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    read_uncorrectable_q  <= read_uncorrectable;
    read_syndrome_q       <= read_syndrome;
    read_sub_q            <= read_sub;
    read_row_q            <= read_row;
    merge_uncorrectable_q <= merge_uncorrectable;
    merge_syndrome_q      <= merge_syndrome;
    merge_sub_q           <= merge_sub;
    merge_row_q           <= merge_row;
  end

  // ==========================================================================
  // Sources
  // ==========================================================================

  // Records 0..3 come from the read path, 4..7 from the merge path
  logic [7:0]         found;
  logic [7:0]         found_uncorrectable;
  logic [1:0]         found_sub      [8];
  logic [7:0]         found_row      [8];
  logic [7:0]         found_syndrome [8];

  for (genvar word = 0; word < 4; word++) begin : gen_source
    assign found[word]                   = read_found_q[word];
    assign found_uncorrectable[word]     = read_uncorrectable_q[word];
    assign found_sub[word]               = read_sub_q;
    assign found_row[word]               = read_row_q;
    assign found_syndrome[word]          = read_syndrome_q[word];

    assign found[word + 4]               = merge_found_q[word];
    assign found_uncorrectable[word + 4] = merge_uncorrectable_q[word];
    assign found_sub[word + 4]           = merge_sub_q;
    assign found_row[word + 4]           = merge_row_q;
    assign found_syndrome[word + 4]      = merge_syndrome_q[word];
  end

  // ==========================================================================
  // Pending records
  // ==========================================================================

  // A record that finds its place still taken is dropped, so a burst of
  // errors from one word position loses all but the first.
  logic [7:0]         pending;
  logic [7:0]         pending_uncorrectable;
  logic [1:0]         pending_sub      [8];
  logic [7:0]         pending_row      [8];
  logic [7:0]         pending_syndrome [8];
  logic [7:0]         grant;
  logic [7:0]         accept;

  // Lowest record first
  assign grant  = pending & (~pending + 8'd1);

  assign accept = found & (~pending | grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= accept | (pending & ~grant);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      if (accept[index]) begin
        pending_uncorrectable[index] <= found_uncorrectable[index];
        pending_sub[index]           <= found_sub[index];
        pending_row[index]           <= found_row[index];
        pending_syndrome[index]      <= found_syndrome[index];
      end
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  logic               uncorrectable_next;
  logic [1:0]         sub_next;
  logic [7:0]         row_next;
  logic [1:0]         word_next;
  logic [7:0]         syndrome_next;

  always_comb begin
    uncorrectable_next = 1'b0;
    sub_next           = '0;
    row_next           = '0;
    word_next          = '0;
    syndrome_next      = '0;
    for (int index = 0; index < 8; index++) begin
      if (grant[index]) begin
        uncorrectable_next = pending_uncorrectable[index];
        sub_next           = pending_sub[index];
        row_next           = pending_row[index];
        word_next          = 2'(index % 4);
        syndrome_next      = pending_syndrome[index];
      end
    end
  end

  logic               err_valid_q;
  logic               err_uncorrectable_q;
  logic [1:0]         err_sub_q;
  logic [7:0]         err_row_q;
  logic [1:0]         err_word_q;
  logic [7:0]         err_syndrome_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid_q         <= 1'b0;
      err_uncorrectable_q <= 1'b0;
      err_sub_q           <= '0;
      err_row_q           <= '0;
      err_word_q          <= '0;
      err_syndrome_q      <= '0;
    end else begin
      err_valid_q         <= |pending;
      err_uncorrectable_q <= uncorrectable_next;
      err_sub_q           <= sub_next;
      err_row_q           <= row_next;
      err_word_q          <= word_next;
      err_syndrome_q      <= syndrome_next;
    end
  end

  assign b_err_valid         = err_valid_q;
  assign b_err_uncorrectable = err_uncorrectable_q;
  assign b_err_sub           = err_sub_q;
  assign b_err_row           = err_row_q;
  assign b_err_word          = err_word_q;
  assign b_err_syndrome      = err_syndrome_q;

endmodule
