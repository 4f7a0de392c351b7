// ============================================================================
// slc_tb_dat_in.sv
// Mesh sender of line beats on dat_in
// ============================================================================

`timescale 1ns / 1ps

module slc_tb_dat_in
  import slc_pkg::*;
  import slc_tb_pkg::*;
(
  input  logic                mesh_clk,
  input  logic                link_reset,

  output logic                dat_in_valid,
  output logic [DAT_IN_W-1:0] dat_in_flit,
  input  logic                dat_in_credit,

  input  logic                tile_valid,
  input  logic [DAT_IN_W-1:0] tile_beat0,
  input  logic [DAT_IN_W-1:0] tile_beat1,
  output logic                tile_taken,

  input  logic                memory_valid,
  input  logic [DAT_IN_W-1:0] memory_beat0,
  input  logic [DAT_IN_W-1:0] memory_beat1,
  output logic                memory_taken
);

  int                  credits        = 0;
  bit                  second_pending = 0;
  logic [DAT_IN_W-1:0] second_beat    = '0;
  bit                  memory_first   = 0;
  int                  stall_percent  = 0;
  longint              beats          = 0;
  logic [DAT_IN_W-1:0] stray [$];
  bench_random         rng            = new(64'hD1);

  function automatic void configure(int stall, logic [63:0] seed);
    stall_percent = stall;
    rng           = new(seed);
  endfunction

  // A line of junk whose txnid names no entry waiting for data
  function automatic void send_stray(logic [7:0] txnid, bit poison = 0);
    dat_in_flit_t flit;
    for (int beat = 0; beat < 2; beat++) begin
      flit.header.reserved = '0;
      flit.header.opcode   = '0;
      flit.header.poison   = poison;
      flit.header.beat     = beat[0];
      flit.header.txnid    = txnid;
      flit.header.src      = 7'd99;
      flit.header.dst      = slc_ref_model::slice_node();
      flit.be              = 32'(rng.next());
      flit.data            = {4{rng.next()}};
      stray.push_back(flit);
    end
  endfunction

  initial begin
    dat_in_valid = 1'b0;
    dat_in_flit  = '0;
    tile_taken   = 1'b0;
    memory_taken = 1'b0;
  end

  always @(posedge mesh_clk) begin
    tile_taken   <= 1'b0;
    memory_taken <= 1'b0;

    if (link_reset) begin
      credits        = 0;
      second_pending = 0;
      stray.delete();
      dat_in_valid  <= 1'b0;
    end else begin
      if (dat_in_credit) begin
        credits++;
        if (credits > DAT_IN_DEPTH)
          bench_fail($sformatf("dat_in credits overflow: the slice returned %0d", credits));
      end

      // Beat 1 follows beat 0 in the next cycle, so a line starts only with two credits
      if (second_pending) begin
        dat_in_valid  <= 1'b1;
        dat_in_flit   <= second_beat;
        credits--;
        beats++;
        second_pending = 0;
      end else if (credits >= 2 && stray.size() > 0) begin
        dat_in_valid  <= 1'b1;
        dat_in_flit   <= stray.pop_front();
        second_beat    = stray.pop_front();
        credits--;
        beats++;
        second_pending = 1;
      end else if (credits >= 2 && (tile_valid || memory_valid)
                   && !(stall_percent > 0 && rng.chance(stall_percent))) begin
        bit use_memory;
        use_memory = memory_valid && (memory_first || !tile_valid);
        if (use_memory) begin
          dat_in_flit  <= memory_beat0;
          second_beat   = memory_beat1;
          memory_taken <= 1'b1;
        end else begin
          dat_in_flit  <= tile_beat0;
          second_beat   = tile_beat1;
          tile_taken   <= 1'b1;
        end
        memory_first   = !use_memory;
        dat_in_valid  <= 1'b1;
        credits--;
        beats++;
        second_pending = 1;
      end else begin
        dat_in_valid <= 1'b0;
      end
    end
  end

endmodule
