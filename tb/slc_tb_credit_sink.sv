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
  int          allowance       = 0;
  int          restart         = 0;
  longint      flits           = 0;
  int          delay_min       = 0;
  int          delay_max       = 0;
  longint      now             = 0;
  longint      due [$];
  bench_random rng             = new(64'h51);

  function automatic void configure(int credits, int stall, logic [63:0] seed);
    initial_credits = credits;
    stall_percent   = stall;
    rng             = new(seed);
    delay_min       = 0;
    delay_max       = 0;
    allowance       = 0;
  endfunction

  // Credits let through one per cycle while withheld
  function automatic void release_credits(int count);
    allowance += count;
  endfunction

  // Each used credit comes back this many cycles after its flit, or later
  // while withheld
  function automatic void return_delay(int low, int high);
    delay_min = low;
    delay_max = high;
  endfunction

  initial
    credit = 1'b0;

  always @(posedge mesh_clk) begin
    if (link_reset) begin
      held    = 0;
      owed    = 0;
      restart = START_DELAY;
      due.delete();
      credit <= 1'b0;
    end else begin
      now++;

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
        flits++;
        if (delay_max > 0)
          due.push_back(now + rng.range(delay_min, delay_max));
        else
          owed++;
      end

      for (int i = 0; i < due.size(); ) begin
        if (due[i] <= now) begin
          owed++;
          due.delete(i);
        end else begin
          i++;
        end
      end

      if (owed > 0 && (!withhold || allowance > 0) && !(stall_percent > 0 && rng.chance(stall_percent))) begin
        credit <= 1'b1;
        owed--;
        held++;
        if (withhold)
          allowance--;
      end else begin
        credit <= 1'b0;
      end
    end
  end

endmodule
