// ============================================================================
// slc_tag_class_log.sv
// Refused requesters of one class, in order
// ============================================================================

module slc_tag_class_log
  import slc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 push,
  input  logic [NODE_BITS-1:0] push_src,
  input  logic                 pop,
  output logic [NODE_BITS-1:0] head_src,
  output logic                 empty,
  output logic                 full
);

  localparam int DEPTH = CLASS_LOG_DEPTH;
  localparam int PTR_BITS = $clog2(DEPTH);

  logic [PTR_BITS-1:0]               head_q;
  logic [PTR_BITS-1:0]               tail_q;
  logic [PTR_BITS:0]                 count_q;
  logic [DEPTH-1:0][NODE_BITS-1:0]   rows;
  logic                              write;
  logic                              read;

  assign empty = (count_q == '0);
  assign full  = (count_q == (PTR_BITS+1)'(DEPTH));
  assign write = push & ~full;
  assign read  = pop & ~empty;

  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic row_clk;
    logic [NODE_BITS-1:0] row_q;

    slc_clock_gate u_gate (
      .clk       (clk),
      .enable    (write & (tail_q == PTR_BITS'(row))),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= push_src;
    end

    assign rows[row] = row_q;
  end

  assign head_src = rows[head_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q  <= '0;
      tail_q  <= '0;
      count_q <= '0;
    end else begin
      if (write)
        tail_q <= tail_q + 1'b1;
      if (read)
        head_q <= head_q + 1'b1;
      count_q <= count_q + (PTR_BITS+1)'(write) - (PTR_BITS+1)'(read);
    end
  end

endmodule
