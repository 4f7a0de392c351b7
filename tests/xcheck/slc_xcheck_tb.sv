// ============================================================================
// slc_xcheck_tb.sv
// Four-state check of slice control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module slc_xcheck_tb;

  import slc_pkg::*;

  localparam real MESH_PERIOD = 1.0;
  localparam real REG_PERIOD  = 9.973;
  localparam real RESET_NS    = 30.0;

  logic                       mesh_clk   = 1'b0;
  logic                       reg_clk    = 1'b0;
  logic                       mesh_rst_n = 1'b0;
  logic                       reg_rst_n  = 1'b0;
  bit                         checking   = 0;
  int                         failures   = 0;

  logic                       req_in_credit;
  logic                       req_out_valid;
  logic [REQ_W-1:0]           req_out_flit;
  logic                       rsp_in_credit;
  logic                       rsp_out_valid;
  logic [RSP_W-1:0]           rsp_out_flit;
  logic                       dat_in_credit;
  logic                       dat_out_valid;
  logic [DAT_OUT_W-1:0]       dat_out_flit;
  logic                       rp_ack;
  logic [31:0]                rp_rdata;
  logic [ALL_SCAN_CHAINS-1:0] scan_out;

  always #(MESH_PERIOD / 2.0) mesh_clk = ~mesh_clk;

  initial begin
    #(3.1);
    forever
      #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // Inputs idle and known, outputs of the mesh side returned as credits
  slc_top dut (
    .mesh_clk       (mesh_clk),
    .mesh_rst_n     (mesh_rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .req_in_valid   (1'b0),
    .req_in_flit    ({REQ_W{1'b0}}),
    .req_in_credit  (req_in_credit),
    .req_out_valid  (req_out_valid),
    .req_out_flit   (req_out_flit),
    .req_out_credit (1'b0),
    .rsp_in_valid   (1'b0),
    .rsp_in_flit    ({RSP_W{1'b0}}),
    .rsp_in_credit  (rsp_in_credit),
    .rsp_out_valid  (rsp_out_valid),
    .rsp_out_flit   (rsp_out_flit),
    .rsp_out_credit (1'b0),
    .dat_in_valid   (1'b0),
    .dat_in_flit    ({DAT_IN_W{1'b0}}),
    .dat_in_credit  (dat_in_credit),
    .dat_out_valid  (dat_out_valid),
    .dat_out_flit   (dat_out_flit),
    .dat_out_credit (1'b0),
    .rp_req         (1'b0),
    .rp_write       (1'b0),
    .rp_addr        (16'h0),
    .rp_wdata       (32'h0),
    .rp_ack         (rp_ack),
    .rp_rdata       (rp_rdata),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ({ALL_SCAN_CHAINS{1'b0}}),
    .scan_out       (scan_out)
  );

  // Every control output known on every falling edge once a reset has acted.
  // The reduction is used because $isunknown reports known values in Icarus 13.
  always @(negedge mesh_clk) begin
    if (checking && failures < 10) begin
      if ((^{req_in_credit, req_out_valid, rsp_in_credit, rsp_out_valid,
             dat_in_credit, dat_out_valid, rp_ack}) === 1'bx) begin
        failures++;
        $display("XCHECK FAIL at %0.1f ns: req_in_credit %b req_out_valid %b rsp_in_credit %b rsp_out_valid %b dat_in_credit %b dat_out_valid %b rp_ack %b",
                 $realtime, req_in_credit, req_out_valid, rsp_in_credit, rsp_out_valid,
                 dat_in_credit, dat_out_valid, rp_ack);
      end
    end
  end

  task automatic pulse(bit mesh, bit regs);
    #(0.37);
    if (mesh)
      mesh_rst_n = 1'b0;
    if (regs)
      reg_rst_n = 1'b0;
    #(RESET_NS);
    mesh_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    #(400.0);
  endtask

  initial begin
    // Power-on reset, judged from its last few cycles
    #(RESET_NS + 20.0 - 5.0);
    checking = 1;
    #(5.3);
    mesh_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    #(400.0);

    pulse(1, 0);
    pulse(0, 1);
    pulse(1, 1);

    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d cycles with an unknown control output", failures);
    $finish;
  end

endmodule
