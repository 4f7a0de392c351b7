// ============================================================================
// slc_tb_checker.sv
// Port rules of the slice outputs and traffic counts
// ============================================================================

`timescale 1ns / 1ps

module slc_tb_checker
  import slc_pkg::*;
  import slc_tb_pkg::*;
(
  input  logic                 mesh_clk,
  input  logic                 mesh_rst_n,
  input  logic                 link_reset,
  input  longint               cycle,

  input  logic                 req_in_valid,
  input  logic                 req_in_credit,
  input  logic                 req_out_valid,
  input  logic [REQ_W-1:0]     req_out_flit,
  input  logic                 rsp_in_credit,
  input  logic                 rsp_out_valid,
  input  logic [RSP_W-1:0]     rsp_out_flit,
  input  logic                 dat_in_valid,
  input  logic [DAT_IN_W-1:0]  dat_in_flit,
  input  logic                 dat_in_credit,
  input  logic                 dat_out_valid,
  input  logic [DAT_OUT_W-1:0] dat_out_flit
);

  // Outputs settle within this many cycles of a reset assertion
  localparam int RESET_SETTLE = 4;

  int            reset_cycles      = 0;
  longint        release_cycle     = -1;
  longint        first_req_credit  = -1;
  longint        first_rsp_credit  = -1;
  longint        first_dat_credit  = -1;
  bit            beat0_pending     = 0;
  data_header_t  beat0_header;

  longint        window_start      = -1;
  longint        window_end        = -1;
  longint        window_dat_out    = 0;
  longint        window_dat_in     = 0;
  longint        window_req_in     = 0;
  longint        window_rsp_out    = 0;
  longint        retry_acks        = 0;
  longint        window_idle [$];

  // Writebacks and fills of each entry on req_out, dat_out and dat_in
  int            victim_lines [64];
  int            victim_requests [64];
  longint        victim_beat_cycle [64];
  longint        fill_requested [64];

  initial
    for (int entry = 0; entry < 64; entry++) begin
      victim_lines[entry]    = 0;
      victim_requests[entry] = 0;
      fill_requested[entry]  = -1;
    end

  function automatic bit in_window();
    return cycle >= window_start && cycle < window_end;
  endfunction

  always @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      reset_cycles++;
    end else if (reset_cycles > 0) begin
      reset_cycles     = 0;
      release_cycle    = cycle;
      first_req_credit = -1;
      first_rsp_credit = -1;
      first_dat_credit = -1;
    end

    // No port is active while the logic behind it is in reset
    if (reset_cycles > RESET_SETTLE) begin
      if (req_out_valid || rsp_out_valid || dat_out_valid)
        bench_fail("a valid output is high during mesh reset");
      if (req_in_credit || rsp_in_credit || dat_in_credit)
        bench_fail("a credit is returned during mesh reset");
    end

    if (mesh_rst_n) begin
      if (req_in_credit && first_req_credit < 0)
        first_req_credit = cycle;
      if (rsp_in_credit && first_rsp_credit < 0)
        first_rsp_credit = cycle;
      if (dat_in_credit && first_dat_credit < 0)
        first_dat_credit = cycle;
    end

    // Outputs in the cycles after a reset assertion are not judged
    if (!mesh_rst_n || link_reset) begin
      beat0_pending = 0;
      for (int entry = 0; entry < 64; entry++) begin
        victim_lines[entry]    = 0;
        victim_requests[entry] = 0;
        fill_requested[entry]  = -1;
      end
    end else begin
      // The two beats of a line leave back to back
      if (beat0_pending) begin
        dat_out_flit_t beat;
        beat = dat_out_flit_t'(dat_out_flit);
        if (!dat_out_valid || !beat.header.beat || beat.header.dst != beat0_header.dst
            || beat.header.txnid != beat0_header.txnid || beat.header.opcode != beat0_header.opcode)
          bench_fail($sformatf("dat_out beat 1 does not follow beat 0 (header %h)", beat0_header));
        beat0_pending = 0;
      end else if (dat_out_valid) begin
        dat_out_flit_t beat;
        beat = dat_out_flit_t'(dat_out_flit);
        if (beat.header.beat)
          bench_fail($sformatf("dat_out beat 1 without beat 0 (header %h)", beat.header));
        beat0_pending = 1;
        beat0_header  = beat.header;
      end

      if (dat_out_valid) begin
        dat_out_flit_t beat;
        beat = dat_out_flit_t'(dat_out_flit);
        if (beat.header.reserved != '0 || beat.header.opcode > DAT_WRITE_DATA)
          bench_fail($sformatf("dat_out header %h has reserved bits or an unknown opcode", beat.header));
        if (beat.header.src != slc_ref_model::slice_node())
          bench_fail($sformatf("dat_out src %0d, the slice is node %0d", beat.header.src, slc_ref_model::slice_node()));
      end

      // MemWrite of an entry leaves before its MemRead. Victim beats without
      // their MemWrite, or a MemWrite while the entry waits for its fill,
      // break that order.
      if (dat_out_valid) begin
        dat_out_flit_t beat;
        beat = dat_out_flit_t'(dat_out_flit);
        if (beat.header.opcode == DAT_WRITE_DATA && beat.header.beat && beat.header.txnid < 64) begin
          victim_lines[beat.header.txnid]++;
          victim_beat_cycle[beat.header.txnid] = cycle;
        end
      end

      if (req_out_valid) begin
        req_flit_t req;
        int        entry;
        req   = req_flit_t'(req_out_flit);
        entry = int'(req.txnid);
        if (entry < 64) begin
          if (req.opcode == OP_MEM_READ) begin
            if (victim_lines[entry] > victim_requests[entry])
              bench_fail($sformatf("req_out order: MemRead of entry %0d before the MemWrite of its dirty victim, whose beats left on dat_out in cycles %0d and %0d",
                                   entry, victim_beat_cycle[entry] - 1, victim_beat_cycle[entry]));
            fill_requested[entry] = cycle;
          end else if (req.opcode == OP_MEM_WRITE) begin
            if (fill_requested[entry] >= 0)
              bench_fail($sformatf("req_out order: MemWrite of entry %0d after the MemRead that the entry sent in cycle %0d",
                                   entry, fill_requested[entry]));
            victim_requests[entry]++;
          end
        end
      end

      if (dat_in_valid) begin
        dat_in_flit_t beat;
        beat = dat_in_flit_t'(dat_in_flit);
        if (beat.header.beat && beat.header.txnid < 64)
          fill_requested[beat.header.txnid] = -1;
      end

      if (rsp_out_valid) begin
        rsp_flit_t rsp;
        rsp = rsp_flit_t'(rsp_out_flit);
        if (rsp.reserved != '0)
          bench_fail($sformatf("rsp_out flit %h has reserved bits set", rsp));
        if (rsp.src != slc_ref_model::slice_node())
          bench_fail($sformatf("rsp_out src %0d, the slice is node %0d", rsp.src, slc_ref_model::slice_node()));
        if (rsp.opcode == RSP_RETRY_ACK)
          retry_acks++;
      end

      if (in_window()) begin
        if (dat_out_valid)
          window_dat_out++;
        if (dat_in_valid)
          window_dat_in++;
        if (req_in_valid)
          window_req_in++;
        else if (window_idle.size() < 12)
          window_idle.push_back(cycle);
        if (rsp_out_valid)
          window_rsp_out++;
      end
    end
  end

endmodule
