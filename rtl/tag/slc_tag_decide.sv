// ============================================================================
// slc_tag_decide.sv
// T4 outcome for requests, replays and tag writes
// ============================================================================

module slc_tag_decide
  import slc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // T4 stage
  input  logic                       t4_valid,
  input  logic                       t4_is_req,
  input  logic                       t4_is_replay,
  input  logic                       t4_is_tagw,
  input  logic [ENTRY_BITS-1:0]      t4_entry,
  input  logic [3:0]                 t4_opcode,
  input  logic [TXN_BITS-1:0]        t4_txnid,
  input  logic [1:0]                 t4_class,
  input  logic                       t4_granted,
  input  logic [2:0]                 t4_way,
  input  logic                       t4_hit,
  input  logic [2:0]                 t4_hit_way,
  input  logic                       t4_hit_dirty,
  input  logic [2:0]                 t4_victim_way,
  input  logic                       t4_victim_wb,
  input  logic                       t4_err_uncorrectable,
  input  logic                       t4_err_correctable,
  input  logic                       t4_same_prev,
  input  logic                       fix_busy,
  input  logic                       replay_busy,

  // Tracker state
  input  logic [TRACKER_ENTRIES-1:0] allocated,
  input  logic [TRACKER_ENTRIES-1:0] active,
  input  logic [TRACKER_ENTRIES-1:0] reserved,
  input  logic [TRACKER_ENTRIES-1:0] wb_pending,
  input  logic [TRACKER_ENTRIES-1:0] tail,
  input  logic [TRACKER_ENTRIES-1:0] free_onehot,
  input  logic [ENTRY_BITS-1:0]      free_index,
  input  logic                       free_any,
  input  logic [TRACKER_ENTRIES-1:0] set_match,
  input  logic [TRACKER_ENTRIES-1:0] resv_onehot,
  input  logic [ENTRY_BITS-1:0]      resv_index,
  input  logic [TRACKER_ENTRIES-1:0] entry_onehot,

  // Memory Comp this cycle
  input  logic                       comp_valid,
  input  logic [ENTRY_BITS-1:0]      comp_entry,

  // Class state
  input  logic [CLASSES-1:0]         below_limit,
  input  logic [CLASSES-1:0]         log_empty,
  input  logic [CLASSES-1:0]         log_full,

  // Tracker writes
  output logic [TRACKER_ENTRIES-1:0] alloc_vec,
  output logic [TRACKER_ENTRIES-1:0] wait_vec,
  output logic [TRACKER_ENTRIES-1:0] release_vec,
  output logic [TRACKER_ENTRIES-1:0] hold_vec,
  output logic [TRACKER_ENTRIES-1:0] link_vec,
  output logic [2:0]                 write_way,
  output logic                       write_hit,
  output logic                       write_dirty_hit,
  output logic                       write_wb,
  output logic [ENTRY_BITS-1:0]      write_blocker,
  output logic                       write_ready,
  output logic                       rel_valid,
  output logic [ENTRY_BITS-1:0]      rel_index,

  // Class counts and logs
  output logic                       alloc_inc,
  output logic                       log_push,
  output logic                       overflow,

  // Command queue
  output logic                       cmd_push,
  output logic                       cmd_victim,
  output logic                       cmd_barrier,
  output logic [2:0]                 cmd_way,
  output logic [TXN_BITS-1:0]        cmd_txnid,

  // Response queue
  output logic                       rsp_push,
  output logic [3:0]                 rsp_opcode,

  // Pipeline
  output logic                       plru_write,
  output logic                       fix_load,
  output logic                       replay_load,

  // Error log
  output logic                       err_valid,
  output logic                       err_uncorrectable
);

  // ==========================================================================
  // Classification
  // ==========================================================================

  logic op_read;
  logic op_known;
  logic request;
  logic replay;
  logic tag_write;
  logic needs_entry;

  assign op_read     = (t4_opcode == OP_READ_LINE);
  assign op_known    = op_read | (t4_opcode == OP_WRITE_FULL) | (t4_opcode == OP_WRITE_PARTIAL);
  assign request     = t4_valid & t4_is_req;
  assign replay      = t4_valid & t4_is_replay;
  assign tag_write   = t4_valid & t4_is_tagw;
  assign needs_entry = ~op_read | ~t4_hit;

  // Reservation of a granted request
  logic [TRACKER_ENTRIES-1:0] resv_live;
  logic                       resv_ok;
  logic                       bad;
  logic                       ordinary;
  logic                       granted;
  logic [TRACKER_ENTRIES-1:0] own_vec;
  logic [ENTRY_BITS-1:0]      own_index;

  assign resv_live = resv_onehot & reserved;
  assign resv_ok   = t4_granted & (|resv_live);
  assign bad       = request & ~op_known;
  assign ordinary  = request & op_known & ~resv_ok;
  assign granted   = (request & op_known & resv_ok) | replay;
  assign own_vec   = replay ? entry_onehot : resv_live;
  assign own_index = replay ? t4_entry : resv_index;

  // ==========================================================================
  // Same-set check
  // ==========================================================================

  logic                       prev_any_q;
  logic                       prev_active_q;
  logic                       prev_tail_q;
  logic [ENTRY_BITS-1:0]      prev_index_q;
  logic [TRACKER_ENTRIES-1:0] prev_onehot;
  logic [TRACKER_ENTRIES-1:0] active_match;
  logic [TRACKER_ENTRIES-1:0] tail_match;
  logic [TRACKER_ENTRIES-1:0] tail_vec;
  logic [TRACKER_ENTRIES-1:0] blocker_match;
  logic                       prev_hit_any;
  logic                       prev_hit_active;
  logic                       prev_hit_tail;
  logic                       blocker_prev;
  logic                       busy_any;
  logic                       busy_active;
  logic                       busy_granted;
  logic [ENTRY_BITS-1:0]      match_index;

  // An entry written by last cycle's T4 is not in the registered compare
  assign prev_hit_any    = t4_same_prev & prev_any_q;
  assign prev_hit_active = t4_same_prev & prev_active_q;
  assign prev_hit_tail   = t4_same_prev & prev_tail_q;
  assign active_match    = set_match & active;
  assign busy_any        = (|(set_match & allocated)) | prev_hit_any;
  assign busy_active     = (|active_match) | prev_hit_active;

  always_comb begin
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      prev_onehot[entry] = (prev_index_q == ENTRY_BITS'(entry));
    end
  end

  // Entries of one set form a queue in the order they joined it. A granted
  // request waits behind the newest one, and a replay, which already is at
  // the head, waits only for an active entry.
  assign tail_match    = set_match & allocated & tail;
  assign tail_vec      = tail_match | ({TRACKER_ENTRIES{prev_hit_tail}} & prev_onehot);
  assign busy_granted  = t4_is_replay ? busy_active : busy_any;
  assign blocker_match = t4_is_replay ? active_match : tail_match;
  assign blocker_prev  = t4_is_replay ? prev_hit_active : prev_hit_tail;

  // At most one active entry and one newest entry per set
  always_comb begin
    match_index = '0;
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      match_index = match_index | ({ENTRY_BITS{blocker_match[entry]}} & ENTRY_BITS'(entry));
    end
  end

  // ==========================================================================
  // Outcome
  // ==========================================================================

  logic class_open;
  logic room;
  logic err_u;
  logic err_c;
  logic clean;
  logic o_accept;
  logic o_invalidate;
  logic o_correct;
  logic o_alloc;
  logic o_serve;
  logic o_refuse;
  logic g_go;
  logic g_invalidate;
  logic g_correct;
  logic g_alloc;
  logic g_serve;
  logic g_wait;
  logic serve;
  logic alloc;
  logic invalidate;
  logic correct;
  logic error_rsp;
  logic wb_now;
  logic comp_now;
  logic tagw_hold;
  logic tagw_release;
  logic tagw_read;
  logic tagw_comp;
  logic [ENTRY_BITS-1:0] alloc_index;

  assign class_open = below_limit[t4_class] & log_empty[t4_class];
  assign room       = free_any & class_open;
  assign err_u      = t4_err_uncorrectable;
  assign err_c      = t4_err_correctable & ~t4_err_uncorrectable;
  assign clean      = ~t4_err_uncorrectable & ~t4_err_correctable;

  // Ordinary requests
  assign o_accept     = ordinary & ~busy_any & (~needs_entry | room);
  assign o_invalidate = o_accept & err_u & ~fix_busy;
  assign o_correct    = o_accept & err_c & ~fix_busy & ~replay_busy;
  assign o_alloc      = o_accept & clean & needs_entry;
  assign o_serve      = o_accept & clean & ~needs_entry;
  assign o_refuse     = ordinary & ~o_invalidate & ~o_correct & ~o_alloc & ~o_serve;

  // Granted requests and replays wait rather than being refused
  assign g_go         = granted & ~busy_granted;
  assign g_invalidate = g_go & err_u & ~fix_busy;
  assign g_correct    = g_go & err_c & ~fix_busy;
  assign g_alloc      = g_go & clean & needs_entry;
  assign g_serve      = g_go & clean & ~needs_entry;
  assign g_wait       = granted & ~g_invalidate & ~g_alloc & ~g_serve;

  assign serve      = o_serve | g_serve;
  assign alloc      = o_alloc | g_alloc;
  assign invalidate = o_invalidate | g_invalidate;
  assign correct    = o_correct | g_correct;
  assign error_rsp  = invalidate | bad;

  // Tag write completion, held while the victim writeback is open
  assign wb_now       = |(wb_pending & entry_onehot);
  assign comp_now     = comp_valid & (comp_entry == t4_entry);
  assign tagw_hold    = tag_write & wb_now & ~comp_now;
  assign tagw_release = tag_write & ~tagw_hold;
  assign tagw_read    = tag_write & op_read;
  assign tagw_comp    = tag_write & ~op_read;

  assign alloc_index = o_alloc ? free_index : own_index;

  // ==========================================================================
  // Tracker writes
  // ==========================================================================

  assign alloc_vec       = ({TRACKER_ENTRIES{o_alloc}} & free_onehot) | ({TRACKER_ENTRIES{g_alloc}} & own_vec);
  assign wait_vec        = {TRACKER_ENTRIES{g_wait}} & own_vec;
  assign release_vec     = ({TRACKER_ENTRIES{g_serve | g_invalidate}} & own_vec)
                         | ({TRACKER_ENTRIES{bad & resv_ok}} & resv_live)
                         | ({TRACKER_ENTRIES{tagw_release}} & entry_onehot);
  assign hold_vec        = {TRACKER_ENTRIES{tagw_hold}} & entry_onehot;
  assign link_vec        = {TRACKER_ENTRIES{g_wait & ~t4_is_replay}} & tail_vec;
  assign write_way       = t4_hit ? t4_hit_way : t4_victim_way;
  assign write_hit       = t4_hit;
  assign write_dirty_hit = t4_hit & t4_hit_dirty;
  assign write_wb        = ~t4_hit & t4_victim_wb;
  assign write_blocker   = blocker_prev ? prev_index_q : match_index;
  assign write_ready     = ~busy_granted;
  assign rel_valid       = g_serve | g_invalidate | (bad & resv_ok) | tagw_release;
  assign rel_index       = tag_write ? t4_entry : own_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prev_any_q    <= 1'b0;
      prev_active_q <= 1'b0;
      prev_tail_q   <= 1'b0;
    end else begin
      prev_any_q    <= alloc | g_wait;
      prev_active_q <= alloc;
      prev_tail_q   <= (alloc | g_wait) & ~t4_is_replay;
    end
  end

  always_ff @(posedge clk) begin
    prev_index_q <= alloc_index;
  end

  // ==========================================================================
  // Queues, logs and pipeline
  // ==========================================================================

  assign alloc_inc = o_alloc;
  assign log_push  = o_refuse & ~log_full[t4_class];
  assign overflow  = o_refuse & log_full[t4_class];

  assign cmd_push    = serve | alloc | tagw_read;
  assign cmd_victim  = alloc & ~t4_hit & t4_victim_wb;
  assign cmd_barrier = alloc & ~(~t4_hit & t4_victim_wb);
  assign cmd_way     = serve ? t4_hit_way : (alloc ? write_way : t4_way);
  assign cmd_txnid   = alloc ? TXN_BITS'(alloc_index) : t4_txnid;

  assign rsp_push   = o_refuse | error_rsp | tagw_comp;
  assign rsp_opcode = o_refuse ? RSP_RETRY_ACK : (error_rsp ? RSP_ERROR : RSP_COMP);

  assign plru_write  = serve | alloc;
  assign fix_load    = invalidate | correct;
  assign replay_load = o_correct;

  assign err_valid         = fix_load;
  assign err_uncorrectable = invalidate;

endmodule
