// ============================================================================
// slc_tag_entry.sv
// One tracker entry
// ============================================================================

module slc_tag_entry
  import slc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // T4 writes
  input  logic                       alloc,
  input  logic                       wait_start,
  input  logic                       release_now,
  input  logic                       hold,
  input  logic [7:0]                 write_set,
  input  logic [24:0]                write_tag,
  input  logic [NODE_BITS-1:0]       write_src,
  input  logic [TXN_BITS-1:0]        write_txnid,
  input  logic [1:0]                 write_class,
  input  logic [1:0]                 write_op,
  input  logic [2:0]                 write_way,
  input  logic                       write_hit,
  input  logic                       write_dirty_hit,
  input  logic                       write_wb,
  input  logic [ENTRY_BITS-1:0]      write_blocker,
  input  logic                       write_ready,
  input  logic                       linked,

  // Grant reservation
  input  logic                       reserve,
  input  logic [NODE_BITS-1:0]       reserve_src,
  input  logic [1:0]                 reserve_class,

  // Events
  input  logic                       issued,
  input  logic                       msg_take,
  input  logic                       cand_take,
  input  logic                       done,
  input  logic                       comp,
  input  logic [2:0]                 wake_valid,
  input  logic [2:0][ENTRY_BITS-1:0] wake_index,

  // State
  output logic                       is_free,
  output logic                       is_reserved,
  output logic                       is_allocated,
  output logic                       is_active,
  output logic                       tagw_request,
  output logic                       replay_request,
  output logic                       msg_issued,
  output logic                       msg_part2,
  output logic                       msg_dcomp,
  output logic                       comp_release,
  output logic                       wb_pending,
  output logic                       is_tail,

  // Fields
  output logic [7:0]                 set,
  output logic [24:0]                tag,
  output logic [NODE_BITS-1:0]       src,
  output logic [TXN_BITS-1:0]        txnid,
  output logic [1:0]                 entry_class,
  output logic [1:0]                 op,
  output logic [2:0]                 way,
  output logic                       hit
);

  localparam logic [3:0] FREE      = 4'd0;
  localparam logic [3:0] RESV      = 4'd1;
  localparam logic [3:0] WAIT      = 4'd2;
  localparam logic [3:0] REPLAY    = 4'd3;
  localparam logic [3:0] QUEUED    = 4'd4;
  localparam logic [3:0] ISSUED    = 4'd5;
  localparam logic [3:0] FILL      = 4'd6;
  localparam logic [3:0] PART2     = 4'd7;
  localparam logic [3:0] DATA      = 4'd8;
  localparam logic [3:0] DCOMP     = 4'd9;
  localparam logic [3:0] TAGW_REQ  = 4'd10;
  localparam logic [3:0] TAGW_PIPE = 4'd11;
  localparam logic [3:0] HOLD      = 4'd12;

  logic [3:0]            state_q;
  logic [3:0]            state_next;
  logic                  ready_q;
  logic                  wb_q;
  logic                  tail_q;
  logic [ENTRY_BITS-1:0] blocker_q;
  logic                  dirty_hit_q;
  logic                  woken;
  logic                  op_read;
  logic                  fill_first;

  // ==========================================================================
  // Request fields
  // ==========================================================================

  logic request_clk;
  logic owner_clk;

  slc_clock_gate u_gate_request (
    .clk       (clk),
    .enable    (alloc | wait_start),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  slc_clock_gate u_gate_owner (
    .clk       (clk),
    .enable    (alloc | wait_start | reserve),
    .scan_en   (scan_en),
    .gated_clk (owner_clk)
  );

  always_ff @(posedge request_clk) begin
    set         <= write_set;
    tag         <= write_tag;
    txnid       <= write_txnid;
    op          <= write_op;
    way         <= write_way;
    hit         <= write_hit;
    dirty_hit_q <= write_dirty_hit;
    blocker_q   <= write_blocker;
  end

  always_ff @(posedge owner_clk) begin
    src         <= reserve ? reserve_src : write_src;
    entry_class <= reserve ? reserve_class : write_class;
  end

  // ==========================================================================
  // State machine
  // ==========================================================================

  assign op_read    = (op == OP_READ_LINE[1:0]);
  assign fill_first = op_read | ((op == OP_WRITE_PARTIAL[1:0]) & ~hit);

  always_comb begin
    state_next = state_q;
    case (state_q)
      FREE: begin
        if (alloc)
          state_next = QUEUED;
        else if (reserve)
          state_next = RESV;
      end
      RESV, REPLAY: begin
        if (alloc)
          state_next = QUEUED;
        else if (wait_start)
          state_next = WAIT;
        else if (release_now)
          state_next = FREE;
      end
      WAIT: begin
        if (cand_take)
          state_next = REPLAY;
      end
      QUEUED: begin
        if (issued)
          state_next = ISSUED;
      end
      ISSUED: begin
        if (msg_take)
          state_next = fill_first ? FILL : DATA;
      end
      FILL: begin
        if (done)
          state_next = op_read ? TAGW_REQ : PART2;
      end
      PART2: begin
        if (msg_take)
          state_next = DATA;
      end
      DATA: begin
        if (done)
          state_next = dirty_hit_q ? DCOMP : TAGW_REQ;
      end
      DCOMP: begin
        if (msg_take)
          state_next = FREE;
      end
      TAGW_REQ: begin
        if (cand_take)
          state_next = TAGW_PIPE;
      end
      TAGW_PIPE: begin
        if (release_now)
          state_next = FREE;
        else if (hold)
          state_next = HOLD;
      end
      HOLD: begin
        if (comp)
          state_next = FREE;
      end
      default: begin
        state_next = FREE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      state_q <= FREE;
    else
      state_q <= state_next;
  end

  // ==========================================================================
  // Wake-up, queue and writeback flags
  // ==========================================================================

  always_comb begin
    woken = 1'b0;
    for (int source = 0; source < 3; source++) begin
      woken = woken | (wake_valid[source] & (wake_index[source] == blocker_q));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else if (wait_start)
      ready_q <= write_ready;
    else if (cand_take)
      ready_q <= 1'b0;
    else if ((state_q == WAIT) & woken)
      ready_q <= 1'b1;
  end

  // Newest entry of its set until a granted request waits behind it. A replay
  // keeps its place, so only an entry that joins from FREE or RESV takes it.
  always_ff @(posedge clk) begin
    if ((alloc | wait_start) & (state_q != REPLAY))
      tail_q <= 1'b1;
    else if (linked)
      tail_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      wb_q <= 1'b0;
    else if (alloc)
      wb_q <= write_wb;
    else if (comp)
      wb_q <= 1'b0;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign is_free        = (state_q == FREE);
  assign is_reserved    = (state_q == RESV);
  assign is_allocated   = ~is_free & ~is_reserved;
  assign is_active      = is_allocated & (state_q != WAIT) & (state_q != REPLAY);
  assign tagw_request   = (state_q == TAGW_REQ);
  assign replay_request = (state_q == WAIT) & ready_q;
  assign msg_issued     = (state_q == ISSUED);
  assign msg_part2      = (state_q == PART2);
  assign msg_dcomp      = (state_q == DCOMP);
  assign comp_release   = (state_q == HOLD) & comp;
  assign wb_pending     = wb_q;
  assign is_tail        = tail_q;

endmodule
