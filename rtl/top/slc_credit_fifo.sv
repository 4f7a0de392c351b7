// ============================================================================
// slc_credit_fifo.sv
// Credit-controlled port buffer with bypass
// ============================================================================

module slc_credit_fifo #(
  parameter int WIDTH   = 104,
  parameter int DEPTH   = 4,
  parameter bit OUT_REG = 1'b1
) (
  input  logic             clk,
  input  logic             srst_n,
  input  logic             scan_en,

  // Upstream
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_flit,
  input  logic             credit_start,
  output logic             in_credit,

  // Downstream
  output logic             out_valid,
  output logic [WIDTH-1:0] out_flit,
  input  logic             out_credit
);

  localparam int PTR_BITS    = $clog2(DEPTH);
  localparam int CREDIT_BITS = 5;

  logic [PTR_BITS-1:0]         write_ptr;
  logic [PTR_BITS-1:0]         read_ptr;
  logic [PTR_BITS:0]           count;
  logic [CREDIT_BITS-1:0]      credits;
  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic                        empty;
  logic                        send;
  logic                        bypass;
  logic                        push;
  logic                        pop;
  logic [WIDTH-1:0]            head_flit;

  // --------------------------------------------------------------------------
  // Flow control
  // --------------------------------------------------------------------------

  assign empty     = (count == '0);
  assign send      = (!empty || in_valid) && (credits != '0);
  assign bypass    = send && empty;
  assign pop       = send && !empty;
  assign push      = in_valid && !bypass;
  assign head_flit = empty ? in_flit : storage[read_ptr];

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      credits   <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end

      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end

      count   <= count + (PTR_BITS + 1)'(push) - (PTR_BITS + 1)'(pop);
      credits <= credits + CREDIT_BITS'(out_credit) - CREDIT_BITS'(send);
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_flit;

    slc_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_ptr == PTR_BITS'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_flit <= in_flit;
    end

    assign storage[entry] = entry_flit;
  end

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  if (OUT_REG) begin : g_out_reg
    logic out_clk;

    slc_clock_gate u_gate (
      .clk       (clk),
      .enable    (send),
      .scan_en   (scan_en),
      .gated_clk (out_clk)
    );

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        out_valid <= 1'b0;
      end else begin
        out_valid <= send;
      end
    end

    always_ff @(posedge out_clk) begin
      out_flit <= head_flit;
    end
  end else begin : g_out_wire
    assign out_valid = send;
    assign out_flit  = head_flit;
  end

  // Upstream credits
  slc_credit_return #(
    .CREDITS (DEPTH)
  ) u_credit_return (
    .clk    (clk),
    .srst_n (srst_n),
    .start  (credit_start),
    .freed  (send),
    .credit (in_credit)
  );

endmodule
