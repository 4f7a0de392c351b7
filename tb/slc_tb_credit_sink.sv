// ============================================================================
// slc_tb_credit_sink.sv
// Mesh receiver returning link credits for a slice output
// ============================================================================

`timescale 1ns / 1ps

module slc_tb_credit_sink
  import slc_tb_pkg::*;
#(
  parameter string NAME = "link"
) (
  input  logic mesh_clk,
  input  logic link_reset,
  input  logic valid,
  output logic credit
);

  localparam int START_DELAY = 8;

  int          initial_credits = 8;
  int          stall_percent   = 0;
  bit          withhold        = 0;
  int          held            = 0;
  int          owed            = 0;
  int          restart         = 0;
  longint      flits           = 0;
  bench_random rng             = new(64'h51);

  function automatic void configure(int credits, int stall, logic [63:0] seed);
    initial_credits = credits;
    stall_percent   = stall;
    rng             = new(seed);
  endfunction

  initial
    credit = 1'b0;

  always @(posedge mesh_clk) begin
    if (link_reset) begin
      held    = 0;
      owed    = 0;
      restart = START_DELAY;
      credit <= 1'b0;
    end else begin
      // Initial credits wait until the slice counters have left reset
      if (restart > 0) begin
        restart--;
        if (restart == 0)
          owed = initial_credits;
      end

      // The slice must hold a credit for every flit
      if (valid) begin
        if (held == 0)
          bench_fail($sformatf("%s flit sent without a credit", NAME));
        held--;
        owed++;
        flits++;
      end

      if (owed > 0 && !withhold && !(stall_percent > 0 && rng.chance(stall_percent))) begin
        credit <= 1'b1;
        owed--;
        held++;
      end else begin
        credit <= 1'b0;
      end
    end
  end

endmodule
