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

  // Banks 0 and 1 are merged apart from banks 2 and 3, and the kept pair
  // results stop synthesis from pairing them otherwise. The west pair's
  // logic can then stand beside its banks, so that one flit rather than two
  // crosses the spine at the notch corner.
  (* keep *) logic [DAT_OUT_W-1:0] west_flit;
  (* keep *) logic [DAT_OUT_W-1:0] east_flit;

  assign west_flit   = ({DAT_OUT_W{bank_valid[0]}} & {bank_header[0], bank_data[0]})
                     | ({DAT_OUT_W{bank_valid[1]}} & {bank_header[1], bank_data[1]});
  assign east_flit   = ({DAT_OUT_W{bank_valid[2]}} & {bank_header[2], bank_data[2]})
                     | ({DAT_OUT_W{bank_valid[3]}} & {bank_header[3], bank_data[3]});
  assign merged_flit = west_flit | east_flit;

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
