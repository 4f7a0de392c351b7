// ============================================================================
// slc_credit_return.sv
// Link credit return with initial credits
// ============================================================================

module slc_credit_return #(
  parameter int CREDITS = 4
) (
  input  logic clk,
  input  logic srst_n,
  input  logic start,
  input  logic freed,
  output logic credit
);

  localparam int OWED_BITS = $clog2(CREDITS + 2);

  logic                 started;
  logic                 first_start;
  logic [OWED_BITS-1:0] owed;
  logic [OWED_BITS-1:0] owed_add;
  logic                 owed_pulse;

  // Credits owed upstream
  assign first_start = start && !started;
  assign owed_add    = (first_start ? OWED_BITS'(CREDITS) : '0) + OWED_BITS'(freed);
  assign owed_pulse  = (owed != '0);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      started <= 1'b0;
      owed    <= '0;
      credit  <= 1'b0;
    end else begin
      started <= started || start;
      owed    <= owed + owed_add - OWED_BITS'(owed_pulse);
      credit  <= owed_pulse;
    end
  end

endmodule
