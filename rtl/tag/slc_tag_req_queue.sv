// ============================================================================
// slc_tag_req_queue.sv
// T0 request queue and request credits
// ============================================================================

module slc_tag_req_queue
  import slc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 init_done,

  // T0 register at the pin
  input  logic                 in_valid,
  input  logic [REQ_W-1:0]     in_flit,

  // Head toward T1
  output logic                 head_valid,
  output logic [3:0]           head_opcode,
  output logic [NODE_BITS-1:0] head_src,
  output logic [TXN_BITS-1:0]  head_txnid,
  output logic [1:0]           head_class,
  output logic                 head_granted,
  output logic [24:0]          head_tag,
  output logic [7:0]           head_index,
  input  logic                 head_take,

  // Credit return
  output logic                 t_req_credit
);

  localparam int DEPTH = TAG_REQ_CREDITS;
  localparam int PTR_BITS = $clog2(DEPTH);

  // PA[11:6] is dropped because the slice rebuilds it from its number
  typedef struct packed {
    logic [3:0]           opcode;
    logic [NODE_BITS-1:0] src;
    logic [TXN_BITS-1:0]  txnid;
    logic [1:0]           req_class;
    logic                 granted;
    logic [24:0]          tag;
    logic [7:0]           index;
  } req_item_t;

  req_item_t             in_item;
  req_item_t             head;
  req_item_t [DEPTH-1:0] rows_q;
  logic [PTR_BITS-1:0]   rd_q;
  logic [PTR_BITS-1:0]   wr_q;
  logic [PTR_BITS:0]     count_q;
  logic                  empty;
  logic                  push;
  logic                  pop;
  logic [2:0]            owed_q;
  logic                  credit_pulse;

  assign in_item.opcode    = in_flit[REQ_OP_LSB +: 4];
  assign in_item.src       = in_flit[REQ_SRC_LSB +: NODE_BITS];
  assign in_item.txnid     = in_flit[REQ_TXN_LSB +: TXN_BITS];
  assign in_item.req_class = in_flit[REQ_CLASS_LSB +: 2];
  assign in_item.granted   = in_flit[REQ_GRANTED];
  assign in_item.tag       = in_flit[REQ_ADDR_LSB + 14 +: 25];
  assign in_item.index     = in_flit[REQ_ADDR_LSB + 6 +: 8];

  // ==========================================================================
  // Queue with bypass from the pin register
  // ==========================================================================

  assign empty      = (count_q == '0);
  assign head       = empty ? in_item : rows_q[rd_q];
  assign head_valid = ~empty | in_valid;
  assign push       = in_valid & ~(empty & head_take);
  assign pop        = head_take & ~empty;

  always_ff @(posedge clk) begin
    if (push)
      rows_q[wr_q] <= in_item;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_q    <= '0;
      wr_q    <= '0;
      count_q <= '0;
    end else begin
      if (push)
        wr_q <= wr_q + 1'b1;
      if (pop)
        rd_q <= rd_q + 1'b1;
      count_q <= count_q + (PTR_BITS+1)'(push) - (PTR_BITS+1)'(pop);
    end
  end

  assign head_opcode  = head.opcode;
  assign head_src     = head.src;
  assign head_txnid   = head.txnid;
  assign head_class   = head.req_class;
  assign head_granted = head.granted;
  assign head_tag     = head.tag;
  assign head_index   = head.index;

  // ==========================================================================
  // Credits, held back until initialization ends
  // ==========================================================================

  assign credit_pulse = init_done & (owed_q != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      owed_q <= 3'(DEPTH);
    else
      owed_q <= owed_q + 3'(head_take) - 3'(credit_pulse);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      t_req_credit <= 1'b0;
    else
      t_req_credit <= credit_pulse;
  end

endmodule
