// ============================================================================
// slc_tb_reg_master.sv
// Four-phase register port master on reg_clk
// ============================================================================

`timescale 1ns / 1ps

module slc_tb_reg_master
  import slc_tb_pkg::*;
(
  input  logic        reg_clk,
  input  logic        mesh_rst_n,
  input  logic        reg_rst_n,

  output logic        rp_req,
  output logic        rp_write,
  output logic [15:0] rp_addr,
  output logic [31:0] rp_wdata,
  input  logic        rp_ack,
  input  logic [31:0] rp_rdata
);

  typedef enum int {
    MASTER_IDLE,
    MASTER_REQUEST,
    MASTER_HELD,
    MASTER_RELEASE
  } master_state_t;

  master_state_t state          = MASTER_IDLE;
  bit            start_pending  = 0;
  bit            busy           = 0;
  bit            write          = 0;
  logic [15:0]   addr           = '0;
  logic [31:0]   wdata          = '0;
  logic [31:0]   rdata          = '0;
  bit            drop_on_reset  = 0;
  bit            cut            = 0;
  bit            acked_at_reset = 0;
  int            reset_edges    = 0;
  longint        edges          = 0;
  longint        start_edge     = 0;
  longint        timeout_edges  = 400;
  realtime       last_rise      = -1.0;
  bit            reset_fell     = 0;

  function automatic void start(bit write_access, logic [15:0] address, logic [31:0] data);
    if (busy)
      bench_fail("register transfer started while another is in progress");
    write          = write_access;
    addr           = address;
    wdata          = data;
    cut            = 0;
    acked_at_reset = 0;
    start_pending  = 1;
    busy           = 1;
  endfunction

  initial begin
    rp_req   = 1'b0;
    rp_write = 1'b0;
    rp_addr  = '0;
    rp_wdata = '0;
  end

  // rp_ack is a reg_clk output, so it changes only in the time step of a
  // rising edge, resets included. Changes before the first edge are
  // power-up values.
  always @(posedge reg_clk)
    last_rise = $realtime;

  always @(rp_ack)
    if (last_rise >= 0.0 && $realtime != last_rise)
      bench_fail($sformatf("rp_ack changed to %0d at %.3f ns, %.3f ns after the reg_clk edge at %.3f ns, not at a reg_clk edge (mesh_rst_n %0d reg_rst_n %0d)",
                           rp_ack, $realtime, $realtime - last_rise, last_rise, mesh_rst_n, reg_rst_n));

  // A reset held low from time zero has no falling edge, so a run from an
  // unknown state clears the reset synchronizers only at the first edge and
  // rp_ack one edge later
  always @(negedge mesh_rst_n or negedge reg_rst_n)
    reset_fell = 1;

  always @(posedge reg_clk) begin
    bit in_reset;
    edges++;
    in_reset    = !mesh_rst_n || !reg_rst_n;
    reset_edges = in_reset ? reset_edges + 1 : 0;

    // The first edge of a reset still sees the state from before it
    if (rp_ack && reset_edges >= (reset_fell ? 2 : 3))
      bench_fail($sformatf("rp_ack high in reg_clk edge %0d of a reset", reset_edges));
    if (!in_reset)
      reset_fell = 0;

    case (state)
      MASTER_IDLE: begin
        if (rp_ack && reset_edges == 0)
          bench_fail("rp_ack high without a register request");
        if (start_pending) begin
          start_pending = 0;
          start_edge    = edges;
          rp_req       <= 1'b1;
          rp_write     <= write;
          rp_addr      <= addr;
          rp_wdata     <= wdata;
          state         = MASTER_REQUEST;
        end
      end

      MASTER_REQUEST: begin
        if (rp_ack) begin
          rdata          = rp_rdata;
          acked_at_reset = reset_edges == 1;
          rp_req        <= 1'b0;
          state          = MASTER_RELEASE;
        end else if (in_reset) begin
          cut = 1;
          if (drop_on_reset) begin
            rp_req <= 1'b0;
            state   = MASTER_HELD;
          end
        end
      end

      // Raised again in the first edge after the reset
      MASTER_HELD: begin
        if (!in_reset) begin
          rp_req <= 1'b1;
          state   = MASTER_REQUEST;
        end
      end

      MASTER_RELEASE: begin
        if (!rp_ack) begin
          busy  = 0;
          state = MASTER_IDLE;
        end
      end
    endcase

    if (busy && !start_pending && edges - start_edge > timeout_edges)
      bench_fail($sformatf("register transfer to %04h not acknowledged in %0d reg_clk cycles", addr, timeout_edges));
  end

endmodule
