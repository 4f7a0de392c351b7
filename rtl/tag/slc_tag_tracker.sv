// ============================================================================
// slc_tag_tracker.sv
// Tracker entries, lookups, tag write and message selection
// ============================================================================

module slc_tag_tracker
  import slc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [5:0]                 cfg_slice,

  // T3 lookup
  input  logic [ENTRY_BITS-1:0]      t3_entry,
  input  logic                       t3_is_replay,
  input  logic [7:0]                 t3_set,
  input  logic [NODE_BITS-1:0]       t3_src,
  input  logic [1:0]                 t3_class,

  // Lookup results in T4
  output logic [TRACKER_ENTRIES-1:0] set_match,
  output logic [TRACKER_ENTRIES-1:0] resv_onehot,
  output logic [ENTRY_BITS-1:0]      resv_index,
  output logic [TRACKER_ENTRIES-1:0] entry_onehot,

  // State
  output logic [TRACKER_ENTRIES-1:0] allocated,
  output logic [TRACKER_ENTRIES-1:0] active,
  output logic [TRACKER_ENTRIES-1:0] reserved,
  output logic [TRACKER_ENTRIES-1:0] wb_pending,
  output logic [TRACKER_ENTRIES-1:0] tail,
  output logic [TRACKER_ENTRIES-1:0] free_onehot,
  output logic [ENTRY_BITS-1:0]      free_index,
  output logic                       free_any,
  output logic                       two_free,

  // T4 writes
  input  logic [TRACKER_ENTRIES-1:0] alloc_vec,
  input  logic [TRACKER_ENTRIES-1:0] wait_vec,
  input  logic [TRACKER_ENTRIES-1:0] release_vec,
  input  logic [TRACKER_ENTRIES-1:0] hold_vec,
  input  logic [TRACKER_ENTRIES-1:0] link_vec,
  input  logic [7:0]                 t4_set,
  input  logic [24:0]                t4_tag,
  input  logic [NODE_BITS-1:0]       t4_src,
  input  logic [TXN_BITS-1:0]        t4_txnid,
  input  logic [1:0]                 t4_class,
  input  logic [1:0]                 t4_op,
  input  logic [2:0]                 write_way,
  input  logic                       write_hit,
  input  logic                       write_dirty_hit,
  input  logic                       write_wb,
  input  logic [ENTRY_BITS-1:0]      write_blocker,
  input  logic                       write_ready,
  input  logic                       rel_valid,
  input  logic [ENTRY_BITS-1:0]      rel_index,

  // Grant reservation
  input  logic                       reserve_fire,
  input  logic [NODE_BITS-1:0]       reserve_src,
  input  logic [1:0]                 reserve_class,

  // Command queue issue of a barrier or victim read
  input  logic                       issue_valid,
  input  logic [ENTRY_BITS-1:0]      issue_entry,

  // Bank reports and memory Comp
  input  logic [3:0]                 done_valid,
  input  logic [4*ENTRY_BITS-1:0]    done_entry,
  input  logic                       comp_valid,
  input  logic [ENTRY_BITS-1:0]      comp_entry,

  // Candidate for T1
  output logic                       cand_valid,
  output logic                       cand_is_tagw,
  output logic [ENTRY_BITS-1:0]      cand_entry,
  output logic [3:0]                 cand_opcode,
  output logic [NODE_BITS-1:0]       cand_src,
  output logic [TXN_BITS-1:0]        cand_txnid,
  output logic [1:0]                 cand_class,
  output logic [7:0]                 cand_set,
  output logic [24:0]                cand_tag,
  output logic [2:0]                 cand_way,
  output logic [33:0]                cand_word,
  input  logic                       cand_take,

  // Entry messages
  output logic                       msg_mreq_valid,
  output logic                       msg_rsp_valid,
  output logic [ADDR_BITS-1:0]       msg_addr,
  output logic [ENTRY_BITS-1:0]      msg_entry,
  output logic [3:0]                 msg_opcode,
  output logic [NODE_BITS-1:0]       msg_dst,
  output logic [TXN_BITS-1:0]        msg_txnid,
  output logic [ENTRY_BITS-1:0]      msg_dbid,
  input  logic                       msg_fire,

  // Releases outside T4
  output logic                       msg_rel_valid,
  output logic [1:0]                 msg_rel_class,
  output logic                       comp_rel_valid,
  output logic [1:0]                 comp_rel_class,

  // Steering table writes
  output logic                       t_steer_valid,
  output logic [ENTRY_BITS-1:0]      t_steer_entry,
  output logic [1:0]                 t_steer_bank,
  output logic [1:0]                 t_steer_sub,
  output logic [6:0]                 t_steer_row,
  output logic [1:0]                 t_steer_kind
);

  localparam int N = TRACKER_ENTRIES;

  logic [N-1:0]                 free_vec;
  logic [N-1:0]                 tagw_vec;
  logic [N-1:0]                 ready_vec;
  logic [N-1:0]                 issued_vec;
  logic [N-1:0]                 part2_vec;
  logic [N-1:0]                 dcomp_vec;
  logic [N-1:0]                 comp_release_vec;
  logic [N-1:0][7:0]            entry_set;
  logic [N-1:0][24:0]           entry_tag;
  logic [N-1:0][NODE_BITS-1:0]  entry_src;
  logic [N-1:0][TXN_BITS-1:0]   entry_txnid;
  logic [N-1:0][1:0]            entry_class;
  logic [N-1:0][1:0]            entry_op;
  logic [N-1:0][2:0]            entry_way;
  logic [N-1:0]                 entry_hit;
  logic [N-1:0]                 cand_onehot;
  logic [N-1:0]                 msg_onehot;
  logic [N-1:0]                 free_last_onehot;
  logic                         cand_load;
  logic                         msg_load;
  logic [2:0]                   wake_valid_q;
  logic [2:0][ENTRY_BITS-1:0]   wake_index_q;

  // ==========================================================================
  // Entries
  // ==========================================================================

  for (genvar entry = 0; entry < N; entry++) begin : g_entry
    logic done_hit;

    always_comb begin
      done_hit = 1'b0;
      for (int bank = 0; bank < 4; bank++) begin
        done_hit = done_hit | (done_valid[bank] & (done_entry[bank*ENTRY_BITS +: ENTRY_BITS] == ENTRY_BITS'(entry)));
      end
    end

    slc_tag_entry u_entry (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .alloc           (alloc_vec[entry]),
      .wait_start      (wait_vec[entry]),
      .release_now     (release_vec[entry]),
      .hold            (hold_vec[entry]),
      .write_set       (t4_set),
      .write_tag       (t4_tag),
      .write_src       (t4_src),
      .write_txnid     (t4_txnid),
      .write_class     (t4_class),
      .write_op        (t4_op),
      .write_way       (write_way),
      .write_hit       (write_hit),
      .write_dirty_hit (write_dirty_hit),
      .write_wb        (write_wb),
      .write_blocker   (write_blocker),
      .write_ready     (write_ready),
      .linked          (link_vec[entry]),
      .reserve         (reserve_fire & free_last_onehot[entry]),
      .reserve_src     (reserve_src),
      .reserve_class   (reserve_class),
      .issued          (issue_valid & (issue_entry == ENTRY_BITS'(entry))),
      .msg_take        (msg_load & msg_onehot[entry]),
      .cand_take       (cand_load & cand_onehot[entry]),
      .done            (done_hit),
      .comp            (comp_valid & (comp_entry == ENTRY_BITS'(entry))),
      .wake_valid      (wake_valid_q),
      .wake_index      (wake_index_q),
      .is_free         (free_vec[entry]),
      .is_reserved     (reserved[entry]),
      .is_allocated    (allocated[entry]),
      .is_active       (active[entry]),
      .tagw_request    (tagw_vec[entry]),
      .replay_request  (ready_vec[entry]),
      .msg_issued      (issued_vec[entry]),
      .msg_part2       (part2_vec[entry]),
      .msg_dcomp       (dcomp_vec[entry]),
      .comp_release    (comp_release_vec[entry]),
      .wb_pending      (wb_pending[entry]),
      .is_tail         (tail[entry]),
      .set             (entry_set[entry]),
      .tag             (entry_tag[entry]),
      .src             (entry_src[entry]),
      .txnid           (entry_txnid[entry]),
      .entry_class     (entry_class[entry]),
      .op              (entry_op[entry]),
      .way             (entry_way[entry]),
      .hit             (entry_hit[entry])
    );
  end

  // ==========================================================================
  // Free entries
  // ==========================================================================

  logic [N-1:0]          free_reversed;
  logic [N-1:0]          last_reversed;
  logic [ENTRY_BITS-1:0] unused_last_index;
  logic                  unused_last_found;
  logic                  unused_resv_found;

  slc_tag_pick u_free_first (
    .request (free_vec),
    .grant   (free_onehot),
    .index   (free_index),
    .found   (free_any)
  );

  // Grants take the highest free entry so that T4 and a grant differ
  always_comb begin
    for (int entry = 0; entry < N; entry++) begin
      free_reversed[entry]        = free_vec[N-1-entry];
      free_last_onehot[N-1-entry] = last_reversed[entry];
    end
  end

  slc_tag_pick u_free_last (
    .request (free_reversed),
    .grant   (last_reversed),
    .index   (unused_last_index),
    .found   (unused_last_found)
  );

  assign two_free = |(free_onehot ^ free_last_onehot);

  // ==========================================================================
  // T3 lookup, registered for T4
  // ==========================================================================

  logic [N-1:0]          set_hit;
  logic [N-1:0]          resv_hit;
  logic [N-1:0]          resv_first;
  logic [ENTRY_BITS-1:0] resv_first_index;

  always_comb begin
    for (int entry = 0; entry < N; entry++) begin
      set_hit[entry]  = allocated[entry] & (entry_set[entry] == t3_set) & ~(t3_is_replay & (t3_entry == ENTRY_BITS'(entry)));
      resv_hit[entry] = reserved[entry] & (entry_src[entry] == t3_src) & (entry_class[entry] == t3_class);
    end
  end

  slc_tag_pick u_resv (
    .request (resv_hit),
    .grant   (resv_first),
    .index   (resv_first_index),
    .found   (unused_resv_found)
  );

  always_ff @(posedge clk) begin
    set_match   <= set_hit;
    resv_onehot <= resv_first;
    resv_index  <= resv_first_index;
    for (int entry = 0; entry < N; entry++) begin
      entry_onehot[entry] <= (t3_entry == ENTRY_BITS'(entry));
    end
  end

  // ==========================================================================
  // Candidate register (tag writes before replays)
  // ==========================================================================

  logic [N-1:0]          cand_request;
  logic [ENTRY_BITS-1:0] cand_pick_index;
  logic                  cand_found;
  logic                  cand_valid_q;
  logic [7:0]            pick_set;
  logic [24:0]           pick_tag;
  logic [NODE_BITS-1:0]  pick_src;
  logic [TXN_BITS-1:0]   pick_txnid;
  logic [1:0]            pick_class;
  logic [1:0]            pick_op;
  logic [2:0]            pick_way;
  logic [33:0]           pick_word;

  assign cand_request = (|tagw_vec) ? tagw_vec : ready_vec;

  slc_tag_pick u_cand (
    .request (cand_request),
    .grant   (cand_onehot),
    .index   (cand_pick_index),
    .found   (cand_found)
  );

  always_comb begin
    pick_set   = '0;
    pick_tag   = '0;
    pick_src   = '0;
    pick_txnid = '0;
    pick_class = '0;
    pick_op    = '0;
    pick_way   = '0;
    for (int entry = 0; entry < N; entry++) begin
      pick_set   = pick_set   | ({8{cand_onehot[entry]}} & entry_set[entry]);
      pick_tag   = pick_tag   | ({25{cand_onehot[entry]}} & entry_tag[entry]);
      pick_src   = pick_src   | ({NODE_BITS{cand_onehot[entry]}} & entry_src[entry]);
      pick_txnid = pick_txnid | ({TXN_BITS{cand_onehot[entry]}} & entry_txnid[entry]);
      pick_class = pick_class | ({2{cand_onehot[entry]}} & entry_class[entry]);
      pick_op    = pick_op    | ({2{cand_onehot[entry]}} & entry_op[entry]);
      pick_way   = pick_way   | ({3{cand_onehot[entry]}} & entry_way[entry]);
    end
  end

  // New tag word, valid and dirty unless a read fill
  slc_tag_ecc_enc u_cand_encode (
    .data ({pick_op != OP_READ_LINE[1:0], 1'b1, pick_tag}),
    .word (pick_word)
  );

  assign cand_load = cand_found & (~cand_valid_q | cand_take);

  always_ff @(posedge clk) begin
    if (!rst_n)
      cand_valid_q <= 1'b0;
    else if (cand_load)
      cand_valid_q <= 1'b1;
    else if (cand_take)
      cand_valid_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (cand_load) begin
      cand_is_tagw <= |tagw_vec;
      cand_entry   <= cand_pick_index;
      cand_opcode  <= {2'b00, pick_op};
      cand_src     <= pick_src;
      cand_txnid   <= pick_txnid;
      cand_class   <= pick_class;
      cand_set     <= pick_set;
      cand_tag     <= pick_tag;
      cand_way     <= pick_way;
      cand_word    <= pick_word;
    end
  end

  assign cand_valid = cand_valid_q;

  // ==========================================================================
  // Message register (MemRead, DBIDResp, Comp) and steering
  // ==========================================================================

  logic [N-1:0]          msg_request;
  logic [ENTRY_BITS-1:0] msg_pick_index;
  logic                  msg_found;
  logic                  msg_valid_q;
  logic                  msg_is_mreq_q;
  logic [7:0]            sel_set;
  logic [24:0]           sel_tag;
  logic [NODE_BITS-1:0]  sel_src;
  logic [TXN_BITS-1:0]   sel_txnid;
  logic [1:0]            sel_class;
  logic [1:0]            sel_op;
  logic [2:0]            sel_way;
  logic                  sel_hit;
  logic                  sel_issued;
  logic                  sel_part2;
  logic                  sel_dcomp;
  logic                  kind_memread;
  logic                  kind_dbid;
  logic [7:0]            line_index;
  logic [5:0]            line_offset;

  assign msg_request = issued_vec | part2_vec | dcomp_vec;

  slc_tag_pick u_msg (
    .request (msg_request),
    .grant   (msg_onehot),
    .index   (msg_pick_index),
    .found   (msg_found)
  );

  always_comb begin
    sel_set    = '0;
    sel_tag    = '0;
    sel_src    = '0;
    sel_txnid  = '0;
    sel_class  = '0;
    sel_op     = '0;
    sel_way    = '0;
    sel_hit    = 1'b0;
    sel_issued = 1'b0;
    sel_part2  = 1'b0;
    sel_dcomp  = 1'b0;
    for (int entry = 0; entry < N; entry++) begin
      sel_set    = sel_set    | ({8{msg_onehot[entry]}} & entry_set[entry]);
      sel_tag    = sel_tag    | ({25{msg_onehot[entry]}} & entry_tag[entry]);
      sel_src    = sel_src    | ({NODE_BITS{msg_onehot[entry]}} & entry_src[entry]);
      sel_txnid  = sel_txnid  | ({TXN_BITS{msg_onehot[entry]}} & entry_txnid[entry]);
      sel_class  = sel_class  | ({2{msg_onehot[entry]}} & entry_class[entry]);
      sel_op     = sel_op     | ({2{msg_onehot[entry]}} & entry_op[entry]);
      sel_way    = sel_way    | ({3{msg_onehot[entry]}} & entry_way[entry]);
      sel_hit    = sel_hit    | (msg_onehot[entry] & entry_hit[entry]);
      sel_issued = sel_issued | (msg_onehot[entry] & issued_vec[entry]);
      sel_part2  = sel_part2  | (msg_onehot[entry] & part2_vec[entry]);
      sel_dcomp  = sel_dcomp  | (msg_onehot[entry] & dcomp_vec[entry]);
    end
  end

  // A partial miss is filled first, then merged
  assign kind_memread = sel_issued & ((sel_op == OP_READ_LINE[1:0]) | ((sel_op == OP_WRITE_PARTIAL[1:0]) & ~sel_hit));
  assign kind_dbid    = (sel_issued & ~kind_memread) | sel_part2;

  // Line address rebuilt from tag, set and slice
  assign line_index  = sel_set ^ sel_tag[7:0] ^ sel_tag[15:8] ^ sel_tag[23:16] ^ {7'b0, sel_tag[24]};
  assign line_offset = cfg_slice ^ line_index[5:0];

  assign msg_load = msg_found & (~msg_valid_q | msg_fire);

  always_ff @(posedge clk) begin
    if (!rst_n)
      msg_valid_q <= 1'b0;
    else if (msg_load)
      msg_valid_q <= 1'b1;
    else if (msg_fire)
      msg_valid_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (msg_load) begin
      msg_is_mreq_q <= kind_memread;
      msg_addr      <= {sel_tag, line_index, line_offset};
      msg_entry     <= msg_pick_index;
      msg_opcode    <= kind_dbid ? RSP_DBID : RSP_COMP;
      msg_dst       <= sel_src;
      msg_txnid     <= sel_txnid;
      msg_dbid      <= kind_dbid ? msg_pick_index : '0;
    end
  end

  assign msg_mreq_valid = msg_valid_q & msg_is_mreq_q;
  assign msg_rsp_valid  = msg_valid_q & ~msg_is_mreq_q;

  // Steering leaves no later than the MemRead or DBIDResp it precedes
  always_ff @(posedge clk) begin
    if (!rst_n)
      t_steer_valid <= 1'b0;
    else
      t_steer_valid <= msg_load & (kind_memread | kind_dbid);
  end

  always_ff @(posedge clk) begin
    if (msg_load) begin
      t_steer_entry <= msg_pick_index;
      t_steer_bank  <= sel_set[1:0];
      t_steer_sub   <= sel_set[3:2];
      t_steer_row   <= {sel_set[7:4], sel_way};
      t_steer_kind  <= kind_memread ? KIND_FILL : ((sel_op == OP_WRITE_FULL[1:0]) ? KIND_FULL : KIND_PARTIAL);
    end
  end

  // ==========================================================================
  // Releases and wake-ups
  // ==========================================================================

  assign msg_rel_valid  = msg_load & sel_dcomp;
  assign msg_rel_class  = sel_class;
  assign comp_rel_valid = |comp_release_vec;

  always_comb begin
    comp_rel_class = '0;
    for (int entry = 0; entry < N; entry++) begin
      comp_rel_class = comp_rel_class | ({2{comp_release_vec[entry]}} & entry_class[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      wake_valid_q <= '0;
    else
      wake_valid_q <= {comp_rel_valid, msg_rel_valid, rel_valid};
  end

  always_ff @(posedge clk) begin
    wake_index_q[0] <= rel_index;
    wake_index_q[1] <= msg_pick_index;
    wake_index_q[2] <= comp_entry;
  end

endmodule
