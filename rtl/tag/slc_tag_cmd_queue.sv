// ============================================================================
// slc_tag_cmd_queue.sv
// In-order bank command queue and issue
// ============================================================================

module slc_tag_cmd_queue
  import slc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [5:0]            cfg_slice,
  input  logic [NODE_BITS-1:0]  cfg_mem_node,

  // Places reserved at T1, settled at T4
  input  logic                  admit,
  input  logic                  t4_done,
  output logic                  space,

  // Push from T4
  input  logic                  push,
  input  logic                  push_victim,
  input  logic                  push_barrier,
  input  logic [7:0]            push_set,
  input  logic [2:0]            push_way,
  input  logic [NODE_BITS-1:0]  push_dst,
  input  logic [TXN_BITS-1:0]   push_txnid,
  input  logic [24:0]           push_victim_tag,

  // Issue conditions
  input  logic                  dout_credit,
  input  logic [15:0]           gap,
  input  logic                  mw_space,

  // Issue results
  output logic                  issue_valid,
  output logic [ENTRY_BITS-1:0] issue_entry,
  output logic                  mw_push,
  output logic [ADDR_BITS-1:0]  mw_addr,
  output logic [ENTRY_BITS-1:0] mw_entry,

  // Bank command register
  output logic                  t_cmd_valid,
  output logic [1:0]            t_cmd_bank,
  output logic [1:0]            t_cmd_sub,
  output logic [6:0]            t_cmd_row,
  output logic [HDR_W-1:0]      t_cmd_header
);

  localparam int DEPTH    = 16;
  localparam int PTR_BITS = $clog2(DEPTH);

  typedef struct packed {
    logic                 victim;
    logic                 barrier;
    logic [7:0]           set;
    logic [2:0]           way;
    logic [NODE_BITS-1:0] dst;
    logic [TXN_BITS-1:0]  txnid;
    logic [24:0]          victim_tag;
  } cmd_item_t;

  cmd_item_t                 push_item;
  cmd_item_t                 head;
  cmd_item_t                 second;
  logic [DEPTH-1:0]          row_write;
  cmd_item_t [DEPTH-1:0]     rows;
  logic [PTR_BITS-1:0]       head_q;
  logic [PTR_BITS-1:0]       second_q;
  logic [PTR_BITS-1:0]       tail_q;
  logic [PTR_BITS:0]         count_q;
  logic [PTR_BITS:0]         occupancy_q;
  logic [4:0]                credits_q;
  logic                      busy_q;
  logic                      head_valid;
  logic                      head_ok;
  logic                      head_read;
  logic                      read_after;
  logic                      barrier_after;
  logic                      pair;
  logic                      bypass;
  logic                      enqueue;
  logic                      fire;
  logic                      credits_ok;
  logic                      head_gap;
  logic                      second_gap;
  logic                      push_gap;
  logic                      place_back;

  assign push_item.victim     = push_victim;
  assign push_item.barrier    = push_barrier;
  assign push_item.set        = push_set;
  assign push_item.way        = push_way;
  assign push_item.dst        = push_dst;
  assign push_item.txnid      = push_txnid;
  assign push_item.victim_tag = push_victim_tag;

  // ==========================================================================
  // Storage
  // ==========================================================================

  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic      row_clk;
    cmd_item_t row_q;

    assign row_write[row] = enqueue & (tail_q == PTR_BITS'(row));

    slc_clock_gate u_gate (
      .clk       (clk),
      .enable    (row_write[row]),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= push_item;
    end

    assign rows[row] = row_q;
  end

  assign head       = rows[head_q];
  assign second     = rows[second_q];
  assign head_valid = (count_q != '0);

  // ==========================================================================
  // Issue
  // ==========================================================================

  // A line read needs both data-out cycles and two credits
  assign credits_ok = (credits_q >= 5'd2) & ~busy_q;
  assign head_gap   = gap[{head.set[1:0], head.set[3:2]}];
  assign second_gap = gap[{second.set[1:0], second.set[3:2]}];
  assign push_gap   = gap[{push_set[1:0], push_set[3:2]}];

  assign head_ok = head_valid & (head.barrier | (credits_ok & ~head_gap & (~head.victim | mw_space)));

  // With the queue empty, a line read goes from T4 to the command register
  assign bypass  = ~head_valid & push & ~push_victim & ~push_barrier & credits_ok & ~push_gap;
  assign enqueue = push & ~bypass;
  assign place_back = t4_done & ~enqueue;

  // A barrier and a line read next to each other at the head issue in the
  // same cycle, whichever stands first, so a barrier never takes an issue
  // cycle that a line read could use. Every read ahead of the barrier has
  // then left. A victim read reports its entry as a barrier does, so it
  // never pairs.
  assign head_read     = head_ok & ~head.barrier & ~head.victim;
  assign barrier_after = head_read & (count_q > (PTR_BITS+1)'(1)) & second.barrier;
  assign read_after    = head_valid & head.barrier & (count_q > (PTR_BITS+1)'(1)) & ~second.barrier & ~second.victim
                         & credits_ok & ~second_gap;
  assign pair          = barrier_after | read_after;
  assign fire          = (head_ok & ~head.barrier) | read_after | bypass;

  assign issue_valid = (head_ok & (head.barrier | head.victim)) | pair;
  assign issue_entry = (head.barrier | head.victim) ? head.txnid[ENTRY_BITS-1:0] : second.txnid[ENTRY_BITS-1:0];

  // Victim writeback request
  logic [7:0] victim_index;

  assign victim_index = head.set ^ head.victim_tag[7:0] ^ head.victim_tag[15:8] ^ head.victim_tag[23:16] ^ {7'b0, head.victim_tag[24]};
  assign mw_push      = head_ok & head.victim;
  assign mw_addr      = {head.victim_tag, victim_index, cfg_slice ^ victim_index[5:0]};
  assign mw_entry     = head.txnid[ENTRY_BITS-1:0];

  // ==========================================================================
  // Pointers, occupancy and credits
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q      <= '0;
      second_q    <= PTR_BITS'(1);
      tail_q      <= '0;
      count_q     <= '0;
      occupancy_q <= '0;
      credits_q   <= '0;
      busy_q      <= 1'b0;
    end else begin
      if (enqueue)
        tail_q <= tail_q + 1'b1;
      if (head_ok) begin
        head_q   <= head_q + 1'b1 + PTR_BITS'(pair);
        second_q <= second_q + 1'b1 + PTR_BITS'(pair);
      end
      count_q     <= count_q + (PTR_BITS+1)'(enqueue) - (PTR_BITS+1)'(head_ok) - (PTR_BITS+1)'(pair);
      occupancy_q <= occupancy_q + (PTR_BITS+1)'(admit) - (PTR_BITS+1)'(place_back) - (PTR_BITS+1)'(head_ok)
                     - (PTR_BITS+1)'(pair);
      credits_q   <= credits_q + 5'(dout_credit) - (fire ? 5'd2 : 5'd0);
      busy_q      <= fire;
    end
  end

  assign space = (occupancy_q < (PTR_BITS+1)'(DEPTH));

  // ==========================================================================
  // Command register
  // ==========================================================================

  logic [HDR_W-1:0]     header;
  cmd_item_t            issue_item;
  logic                 issue_victim;
  logic [7:0]           issue_set;
  logic [2:0]           issue_way;
  logic [NODE_BITS-1:0] issue_dst;
  logic [TXN_BITS-1:0]  issue_txnid;

  // Queue head, the read behind a barrier, or the T4 push on a bypass
  assign issue_item   = head.barrier ? second : head;
  assign issue_victim = head_valid & issue_item.victim;
  assign issue_set    = head_valid ? issue_item.set : push_set;
  assign issue_way    = head_valid ? issue_item.way : push_way;
  assign issue_dst    = head_valid ? issue_item.dst : push_dst;
  assign issue_txnid  = head_valid ? issue_item.txnid : push_txnid;

  always_comb begin
    header = '0;
    header[HDR_DST_LSB +: NODE_BITS] = issue_victim ? cfg_mem_node : issue_dst;
    header[HDR_SRC_LSB +: NODE_BITS] = {1'b0, cfg_slice};
    header[HDR_TXN_LSB +: TXN_BITS]  = issue_txnid;
    header[HDR_OP_LSB +: 2]          = issue_victim ? DAT_WRITE_DATA : DAT_READ_DATA;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      t_cmd_valid <= 1'b0;
    else
      t_cmd_valid <= fire;
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      t_cmd_bank   <= issue_set[1:0];
      t_cmd_sub    <= issue_set[3:2];
      t_cmd_row    <= {issue_set[7:4], issue_way};
      t_cmd_header <= header;
    end
  end

endmodule
