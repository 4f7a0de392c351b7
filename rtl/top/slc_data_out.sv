// ============================================================================
// slc_data_out.sv
// Bank output merge and data-out register
// ============================================================================

module slc_data_out
  import slc_pkg::*;
(
  input  logic                   clk,
  input  logic                   srst_n,
  input  logic                   scan_en,

  // Bank outputs
  input  logic [3:0]             bank_valid,
  input  logic [3:0][BEAT_W-1:0] bank_data,
  input  logic [3:0][HDR_W-1:0]  bank_header,

  // Mesh data out
  output logic                   dat_out_valid,
  output logic [DAT_OUT_W-1:0]   dat_out_flit
);

  logic                 any_valid;
  logic [DAT_OUT_W-1:0] merged_flit;
  logic                 out_clk;

  // At most one bank drives a beat in a cycle
  assign any_valid = |bank_valid;

  always_comb begin
    merged_flit = '0;
    for (int bank = 0; bank < 4; bank++) begin
      merged_flit = merged_flit | ({DAT_OUT_W{bank_valid[bank]}} & {bank_header[bank], bank_data[bank]});
    end
  end

  slc_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (any_valid),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      dat_out_valid <= 1'b0;
    end else begin
      dat_out_valid <= any_valid;
    end
  end

  always_ff @(posedge out_clk) begin
    dat_out_flit <= merged_flit;
  end

endmodule
