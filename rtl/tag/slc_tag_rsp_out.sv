// ============================================================================
// slc_tag_rsp_out.sv
// Response queue and response port register
// ============================================================================

module slc_tag_rsp_out
  import slc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [5:0]            cfg_slice,

  // Places reserved at T1, settled at T4
  input  logic                  admit,
  input  logic                  t4_done,
  output logic                  space,

  // T4 responses
  input  logic                  t4_push,
  input  logic [3:0]            t4_opcode,
  input  logic [NODE_BITS-1:0]  t4_dst,
  input  logic [TXN_BITS-1:0]   t4_txnid,
  input  logic [1:0]            t4_class,

  // Entry messages
  input  logic                  msg_valid,
  input  logic [3:0]            msg_opcode,
  input  logic [NODE_BITS-1:0]  msg_dst,
  input  logic [TXN_BITS-1:0]   msg_txnid,
  input  logic [ENTRY_BITS-1:0] msg_dbid,
  output logic                  msg_take,

  // Grants, queued behind the RetryAck they answer
  input  logic                  grant_push,
  input  logic [1:0]            grant_class,
  input  logic [NODE_BITS-1:0]  grant_dst,
  output logic                  grant_space,

  // Port
  input  logic                  credit,
  output logic                  t_mrsp_valid,
  output logic [RSP_W-1:0]      t_mrsp_flit
);

  localparam int DEPTH    = 8;
  localparam int PTR_BITS = $clog2(DEPTH);

  typedef struct packed {
    logic [3:0]            opcode;
    logic [NODE_BITS-1:0]  dst;
    logic [TXN_BITS-1:0]   txnid;
    logic [1:0]            rsp_class;
    logic [ENTRY_BITS-1:0] dbid;
  } rsp_item_t;

  rsp_item_t [DEPTH-1:0] rows_q;
  rsp_item_t             t4_item;
  rsp_item_t             grant_item;
  rsp_item_t             send_item;
  logic [PTR_BITS-1:0]   head_q;
  logic [PTR_BITS-1:0]   tail_q;
  logic [PTR_BITS-1:0]   grant_slot;
  logic [PTR_BITS:0]     count_q;
  logic [PTR_BITS:0]     occupancy_q;
  logic [4:0]            credits_q;
  logic                  last_msg_q;
  logic                  queue_ready;
  logic                  pick_msg;
  logic                  send;
  logic                  pop;
  logic                  place_back;

  // Only RetryAck and CreditGrant carry a class
  assign t4_item.opcode    = t4_opcode;
  assign t4_item.dst       = t4_dst;
  assign t4_item.txnid     = t4_txnid;
  assign t4_item.rsp_class = (t4_opcode == RSP_RETRY_ACK) ? t4_class : 2'd0;
  assign t4_item.dbid      = '0;

  assign grant_item.opcode    = RSP_CREDIT_GRANT;
  assign grant_item.dst       = grant_dst;
  assign grant_item.txnid     = '0;
  assign grant_item.rsp_class = grant_class;
  assign grant_item.dbid      = '0;

  // A grant in the same cycle goes behind the T4 response
  assign grant_slot = t4_push ? tail_q + 1'b1 : tail_q;

  always_ff @(posedge clk) begin
    if (t4_push)
      rows_q[tail_q] <= t4_item;
    if (grant_push)
      rows_q[grant_slot] <= grant_item;
  end

  // ==========================================================================
  // Alternate between the queue and entry messages
  // ==========================================================================

  assign queue_ready = (count_q != '0);
  assign pick_msg    = msg_valid & (~queue_ready | ~last_msg_q);

  // A credit from the pin register is spent in the cycle it arrives, which
  // keeps the loop through the top buffer at four cycles for four credits
  assign send        = ((credits_q != '0) | credit) & (queue_ready | msg_valid);

  assign pop         = send & ~pick_msg;
  assign msg_take    = send & pick_msg;
  assign place_back  = t4_done & ~t4_push;

  always_comb begin
    send_item = rows_q[head_q];
    if (pick_msg) begin
      send_item.opcode    = msg_opcode;
      send_item.dst       = msg_dst;
      send_item.txnid     = msg_txnid;
      send_item.rsp_class = 2'd0;
      send_item.dbid      = msg_dbid;
    end
  end

  // ==========================================================================
  // Pointers, occupancy and credits
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q      <= '0;
      tail_q      <= '0;
      count_q     <= '0;
      occupancy_q <= '0;
      credits_q   <= '0;
      last_msg_q  <= 1'b0;
    end else begin
      tail_q <= tail_q + PTR_BITS'(t4_push) + PTR_BITS'(grant_push);
      if (pop)
        head_q <= head_q + 1'b1;
      if (send)
        last_msg_q <= pick_msg;
      count_q     <= count_q + (PTR_BITS+1)'(t4_push) + (PTR_BITS+1)'(grant_push) - (PTR_BITS+1)'(pop);
      occupancy_q <= occupancy_q + (PTR_BITS+1)'(admit) + (PTR_BITS+1)'(grant_push) - (PTR_BITS+1)'(place_back) - (PTR_BITS+1)'(pop);
      credits_q   <= credits_q + 5'(credit) - 5'(send);
    end
  end

  // A grant leaves one place so that it never races a T1 admission
  assign space       = (occupancy_q < (PTR_BITS+1)'(DEPTH));
  assign grant_space = (occupancy_q < (PTR_BITS+1)'(DEPTH - 1));

  // ==========================================================================
  // Port register
  // ==========================================================================

  logic [RSP_W-1:0] flit;

  always_comb begin
    flit = '0;
    flit[RSP_OP_LSB +: 4]            = send_item.opcode;
    flit[RSP_SRC_LSB +: NODE_BITS]   = {1'b0, cfg_slice};
    flit[RSP_DST_LSB +: NODE_BITS]   = send_item.dst;
    flit[RSP_TXN_LSB +: TXN_BITS]    = send_item.txnid;
    flit[RSP_CLASS_LSB +: 2]         = send_item.rsp_class;
    flit[RSP_DBID_LSB +: ENTRY_BITS] = send_item.dbid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      t_mrsp_valid <= 1'b0;
    else
      t_mrsp_valid <= send;
  end

  always_ff @(posedge clk) begin
    if (send)
      t_mrsp_flit <= flit;
  end

endmodule
