// ============================================================================
// slc_latency_top.sv
// Project testbench with a latency observer on the ports
// ============================================================================

`timescale 1ns / 1ps

module slc_latency_top;

  slc_tb bench ();

  slc_latency_observer observer (
    .mesh_clk      (bench.dut.mesh_clk),
    .mesh_rst_n    (bench.dut.mesh_rst_n),
    .req_in_valid  (bench.dut.req_in_valid),
    .req_in_flit   (bench.dut.req_in_flit),
    .req_out_valid (bench.dut.req_out_valid),
    .rsp_in_valid  (bench.dut.rsp_in_valid),
    .rsp_out_valid (bench.dut.rsp_out_valid),
    .dat_in_valid  (bench.dut.dat_in_valid),
    .dat_out_valid (bench.dut.dat_out_valid),
    .dat_out_flit  (bench.dut.dat_out_flit)
  );

endmodule
