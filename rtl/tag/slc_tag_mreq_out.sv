// ============================================================================
// slc_tag_mreq_out.sv
// Memory request queue and request port register
// ============================================================================

module slc_tag_mreq_out
  import slc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [5:0]            cfg_slice,
  input  logic [NODE_BITS-1:0]  cfg_mem_node,

  // MemWrite at victim read issue
  input  logic                  mw_push,
  input  logic [ADDR_BITS-1:0]  mw_addr,
  input  logic [ENTRY_BITS-1:0] mw_entry,
  output logic                  mw_space,

  // MemRead from an entry message
  input  logic                  msg_valid,
  input  logic [ADDR_BITS-1:0]  msg_addr,
  input  logic [ENTRY_BITS-1:0] msg_entry,
  output logic                  msg_take,

  // Port
  input  logic                  credit,
  output logic                  t_mreq_valid,
  output logic [REQ_W-1:0]      t_mreq_flit
);

  localparam int DEPTH = 2;

  logic [DEPTH-1:0][ADDR_BITS-1:0]  addr_q;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry_q;
  logic [DEPTH-1:0]                 valid_q;
  logic                             head_q;
  logic                             tail_q;
  logic [4:0]                       credits_q;
  logic                             last_write_q;
  logic                             write_ready;
  logic                             read_blocked;
  logic                             read_ready;
  logic                             pick_write;
  logic                             send;
  logic                             pop;

  always_ff @(posedge clk) begin
    if (mw_push) begin
      addr_q[tail_q]  <= mw_addr;
      entry_q[tail_q] <= mw_entry;
    end
  end

  // ==========================================================================
  // Alternate between MemWrite and MemRead
  // ==========================================================================

  // A MemRead waits while the MemWrite of its own entry is queued
  assign read_blocked = (valid_q[0] & (entry_q[0] == msg_entry)) | (valid_q[1] & (entry_q[1] == msg_entry));
  assign read_ready   = msg_valid & ~read_blocked;

  assign write_ready = |valid_q;
  assign pick_write  = write_ready & (~read_ready | ~last_write_q);

  // Spend a credit in its arrival cycle, as on the response port
  assign send        = ((credits_q != '0) | credit) & (write_ready | read_ready);

  assign pop         = send & pick_write;
  assign msg_take    = send & ~pick_write;
  assign mw_space    = ~&valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q      <= '0;
      head_q       <= 1'b0;
      tail_q       <= 1'b0;
      credits_q    <= '0;
      last_write_q <= 1'b0;
    end else begin
      if (mw_push) begin
        valid_q[tail_q] <= 1'b1;
        tail_q          <= ~tail_q;
      end
      if (pop) begin
        valid_q[head_q] <= 1'b0;
        head_q          <= ~head_q;
      end
      if (send)
        last_write_q <= pick_write;
      credits_q <= credits_q + 5'(credit) - 5'(send);
    end
  end

  // ==========================================================================
  // Port register
  // ==========================================================================

  logic [REQ_W-1:0] flit;

  always_comb begin
    flit = '0;
    flit[REQ_OP_LSB +: 4]            = pick_write ? OP_MEM_WRITE : OP_MEM_READ;
    flit[REQ_SRC_LSB +: NODE_BITS]   = {1'b0, cfg_slice};
    flit[REQ_DST_LSB +: NODE_BITS]   = cfg_mem_node;
    flit[REQ_TXN_LSB +: ENTRY_BITS]  = pick_write ? entry_q[head_q] : msg_entry;
    flit[REQ_ADDR_LSB +: ADDR_BITS]  = pick_write ? addr_q[head_q] : msg_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      t_mreq_valid <= 1'b0;
    else
      t_mreq_valid <= send;
  end

  always_ff @(posedge clk) begin
    if (send)
      t_mreq_flit <= flit;
  end

endmodule
