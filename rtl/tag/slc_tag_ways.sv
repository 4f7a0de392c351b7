// ============================================================================
// slc_tag_ways.sv
// Four tag ways with their T2 registers and checks
// ============================================================================

module slc_tag_ways (
  input  logic             clk,

  // T1 macro access
  input  logic [3:0]       ce,
  input  logic [3:0]       we,
  input  logic [7:0]       addr,
  input  logic [33:0]      wdata,

  // T3 results
  input  logic [24:0]      compare_tag,
  output logic [3:0][33:0] word,
  output logic [3:0][33:0] corrected,
  output logic [3:0][6:0]  syndrome,
  output logic [3:0]       correctable,
  output logic [3:0]       uncorrectable,
  output logic [3:0]       match
);

  for (genvar way = 0; way < 4; way++) begin : g_way
    logic [33:0] read_data;
    logic [33:0] word_q;

    slc_sram_256x34 u_sram (
      .clk   (clk),
      .ce    (ce[way]),
      .we    (we[way]),
      .addr  (addr),
      .wdata (wdata),
      .rdata (read_data)
    );

    // T2 output register
    always_ff @(posedge clk) begin
      word_q <= read_data;
    end

    slc_tag_ecc_dec u_check (
      .word          (word_q),
      .syndrome      (syndrome[way]),
      .correctable   (correctable[way]),
      .uncorrectable (uncorrectable[way]),
      .corrected     (corrected[way])
    );

    assign word[way]  = word_q;
    assign match[way] = word_q[25] & (word_q[24:0] == compare_tag);
  end

endmodule
