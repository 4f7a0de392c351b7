// ============================================================================
// slc_tag.sv
// Tag pipeline partition
// ============================================================================

module slc_tag
  import slc_pkg::*;
(
  // Clock, reset and scan
  input  logic                       mesh_clk,
  input  logic                       mesh_srst_n,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [TAG_SCAN_CHAINS-1:0] scan_in,
  output logic [TAG_SCAN_CHAINS-1:0] scan_out,

  // Requests from the port buffer
  input  logic                       t_req_valid,
  input  logic [REQ_W-1:0]           t_req_flit,
  output logic                       t_req_credit,

  // Memory responses
  input  logic                       t_rsp_valid,
  input  logic [RSP_W-1:0]           t_rsp_flit,

  // Requests to memory
  output logic                       t_mreq_valid,
  output logic [REQ_W-1:0]           t_mreq_flit,
  input  logic                       t_mreq_credit,

  // Responses to requesters
  output logic                       t_mrsp_valid,
  output logic [RSP_W-1:0]           t_mrsp_flit,
  input  logic                       t_mrsp_credit,

  // Data out credits
  input  logic                       t_dout_credit,

  // Bank commands
  output logic                       t_cmd_valid,
  output logic [1:0]                 t_cmd_bank,
  output logic [1:0]                 t_cmd_sub,
  output logic [6:0]                 t_cmd_row,
  output logic [HDR_W-1:0]           t_cmd_header,

  // Steering table writes
  output logic                       t_steer_valid,
  output logic [ENTRY_BITS-1:0]      t_steer_entry,
  output logic [1:0]                 t_steer_bank,
  output logic [1:0]                 t_steer_sub,
  output logic [6:0]                 t_steer_row,
  output logic [1:0]                 t_steer_kind,

  // Bank reports
  input  logic [3:0]                 t_done_valid,
  input  logic [4*ENTRY_BITS-1:0]    t_done_entry,
  input  logic [15:0]                t_gap_req,

  // Configuration
  input  logic                       t_cfg_enable,
  input  logic [5:0]                 t_cfg_slice,
  input  logic [NODE_BITS-1:0]       t_cfg_mem_node,
  input  logic [31:0]                t_cfg_class_limit,
  input  logic                       t_cfg_limit_write,

  // Error injection
  input  logic                       t_inj_tag_arm,
  input  logic [6:0]                 t_inj_bit_a,
  input  logic [6:0]                 t_inj_bit_b,
  input  logic                       t_inj_double,

  // Error log
  output logic                       t_err_valid,
  output logic                       t_err_uncorrectable,
  output logic [7:0]                 t_err_set,
  output logic [2:0]                 t_err_way,
  output logic [6:0]                 t_err_syndrome,
  output logic                       t_log_overflow,

  // Status
  output logic                       t_init_done
);


  localparam int N = TRACKER_ENTRIES;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic                    rst_n;
  logic                    req_valid_q;
  logic [REQ_W-1:0]        req_flit_q;
  logic                    rsp_valid_q;
  logic [RSP_W-1:0]        rsp_flit_q;
  logic                    mreq_credit_q;
  logic                    mrsp_credit_q;
  logic                    dout_credit_q;
  logic [3:0]              done_valid_q;
  logic [4*ENTRY_BITS-1:0] done_entry_q;
  logic [15:0]             gap_q;
  logic                    cfg_enable_q;
  logic [5:0]              cfg_slice_q;
  logic [NODE_BITS-1:0]    cfg_mem_node_q;
  logic [31:0]             cfg_class_limit_q;
  logic                    inj_arm_q;
  logic                    inj_arm_prev_q;
  logic [6:0]              inj_bit_a_q;
  logic [6:0]              inj_bit_b_q;
  logic                    inj_double_q;

  always_ff @(posedge mesh_clk) begin
    rst_n <= mesh_srst_n;
  end

  always_ff @(posedge mesh_clk) begin
    if (!rst_n) begin
      req_valid_q    <= 1'b0;
      rsp_valid_q    <= 1'b0;
      mreq_credit_q  <= 1'b0;
      mrsp_credit_q  <= 1'b0;
      dout_credit_q  <= 1'b0;
      done_valid_q   <= '0;
      gap_q          <= '0;
      inj_arm_q      <= 1'b0;
      inj_arm_prev_q <= 1'b0;
    end else begin
      req_valid_q    <= t_req_valid;
      rsp_valid_q    <= t_rsp_valid;
      mreq_credit_q  <= t_mreq_credit;
      mrsp_credit_q  <= t_mrsp_credit;
      dout_credit_q  <= t_dout_credit;
      done_valid_q   <= t_done_valid;
      gap_q          <= t_gap_req;
      inj_arm_q      <= t_inj_tag_arm;
      inj_arm_prev_q <= inj_arm_q;
    end
  end

  always_ff @(posedge mesh_clk) begin
    req_flit_q        <= t_req_flit;
    rsp_flit_q        <= t_rsp_flit;
    done_entry_q      <= t_done_entry;
    cfg_enable_q      <= t_cfg_enable;
    cfg_slice_q       <= t_cfg_slice;
    cfg_mem_node_q    <= t_cfg_mem_node;
    cfg_class_limit_q <= t_cfg_class_limit;
    inj_bit_a_q       <= t_inj_bit_a;
    inj_bit_b_q       <= t_inj_bit_b;
    inj_double_q      <= t_inj_double;
  end

  // Memory Comp for a victim writeback
  logic                  comp_valid;
  logic [ENTRY_BITS-1:0] comp_entry;

  assign comp_valid = rsp_valid_q & (rsp_flit_q[RSP_OP_LSB +: 4] == RSP_COMP) & (rsp_flit_q[RSP_TXN_LSB + ENTRY_BITS +: TXN_BITS - ENTRY_BITS] == '0);
  assign comp_entry = rsp_flit_q[RSP_TXN_LSB +: ENTRY_BITS];

  // ==========================================================================
  // T0 request queue
  // ==========================================================================

  logic                 init_done;
  logic                 head_valid;
  logic [3:0]           head_opcode;
  logic [NODE_BITS-1:0] head_src;
  logic [TXN_BITS-1:0]  head_txnid;
  logic [1:0]           head_class;
  logic                 head_granted;
  logic [24:0]          head_tag;
  logic [7:0]           head_index;
  logic                 head_take;

  slc_tag_req_queue u_req_queue (
    .clk          (mesh_clk),
    .rst_n        (rst_n),
    .init_done    (init_done),
    .in_valid     (req_valid_q),
    .in_flit      (req_flit_q),
    .head_valid   (head_valid),
    .head_opcode  (head_opcode),
    .head_src     (head_src),
    .head_txnid   (head_txnid),
    .head_class   (head_class),
    .head_granted (head_granted),
    .head_tag     (head_tag),
    .head_index   (head_index),
    .head_take    (head_take),
    .t_req_credit (t_req_credit)
  );

  // ==========================================================================
  // T1 to T4 pipeline
  // ==========================================================================

  logic                  cand_valid;
  logic                  cand_is_tagw;
  logic [ENTRY_BITS-1:0] cand_entry;
  logic [3:0]            cand_opcode;
  logic [NODE_BITS-1:0]  cand_src;
  logic [TXN_BITS-1:0]   cand_txnid;
  logic [1:0]            cand_class;
  logic [7:0]            cand_set;
  logic [24:0]           cand_tag;
  logic [2:0]            cand_way;
  logic [33:0]           cand_word;
  logic                  cand_take;
  logic                  cmd_space;
  logic                  rsp_space;
  logic                  admit;
  logic                  plru_write;
  logic                  fix_load;
  logic                  replay_load;
  logic                  fix_busy;
  logic                  replay_busy;
  logic [ENTRY_BITS-1:0] t3_entry;
  logic                  t3_is_replay;
  logic [7:0]            t3_set;
  logic [NODE_BITS-1:0]  t3_src;
  logic [1:0]            t3_class;
  logic                  t4_valid;
  logic                  t4_is_req;
  logic                  t4_is_replay;
  logic                  t4_is_tagw;
  logic [ENTRY_BITS-1:0] t4_entry;
  logic [3:0]            t4_opcode;
  logic [NODE_BITS-1:0]  t4_src;
  logic [TXN_BITS-1:0]   t4_txnid;
  logic [1:0]            t4_class;
  logic                  t4_granted;
  logic [7:0]            t4_set;
  logic [24:0]           t4_tag;
  logic [2:0]            t4_way;
  logic                  t4_hit;
  logic [2:0]            t4_hit_way;
  logic                  t4_hit_dirty;
  logic [2:0]            t4_victim_way;
  logic                  t4_victim_wb;
  logic [24:0]           t4_victim_tag;
  logic                  t4_err_uncorrectable;
  logic                  t4_err_correctable;
  logic [2:0]            t4_err_way;
  logic [6:0]            t4_err_syndrome;
  logic                  t4_same_prev;
  logic                  t4_may_alloc;

  slc_tag_pipe u_pipe (
    .clk                  (mesh_clk),
    .rst_n                (rst_n),
    .init_done            (init_done),
    .head_valid           (head_valid),
    .head_opcode          (head_opcode),
    .head_src             (head_src),
    .head_txnid           (head_txnid),
    .head_class           (head_class),
    .head_granted         (head_granted),
    .head_tag             (head_tag),
    .head_index           (head_index),
    .cfg_enable           (cfg_enable_q),
    .head_take            (head_take),
    .cand_valid           (cand_valid),
    .cand_is_tagw         (cand_is_tagw),
    .cand_entry           (cand_entry),
    .cand_opcode          (cand_opcode),
    .cand_src             (cand_src),
    .cand_txnid           (cand_txnid),
    .cand_class           (cand_class),
    .cand_set             (cand_set),
    .cand_tag             (cand_tag),
    .cand_way             (cand_way),
    .cand_word            (cand_word),
    .cand_take            (cand_take),
    .cmd_space            (cmd_space),
    .rsp_space            (rsp_space),
    .admit                (admit),
    .inj_arm              (inj_arm_q & ~inj_arm_prev_q),
    .inj_bit_a            (inj_bit_a_q),
    .inj_bit_b            (inj_bit_b_q),
    .inj_double           (inj_double_q),
    .plru_write           (plru_write),
    .fix_load             (fix_load),
    .replay_load          (replay_load),
    .fix_busy             (fix_busy),
    .replay_busy          (replay_busy),
    .t3_entry             (t3_entry),
    .t3_is_replay         (t3_is_replay),
    .t3_set               (t3_set),
    .t3_src               (t3_src),
    .t3_class             (t3_class),
    .t4_valid             (t4_valid),
    .t4_is_req            (t4_is_req),
    .t4_is_replay         (t4_is_replay),
    .t4_is_tagw           (t4_is_tagw),
    .t4_entry             (t4_entry),
    .t4_opcode            (t4_opcode),
    .t4_src               (t4_src),
    .t4_txnid             (t4_txnid),
    .t4_class             (t4_class),
    .t4_granted           (t4_granted),
    .t4_set               (t4_set),
    .t4_tag               (t4_tag),
    .t4_way               (t4_way),
    .t4_hit               (t4_hit),
    .t4_hit_way           (t4_hit_way),
    .t4_hit_dirty         (t4_hit_dirty),
    .t4_victim_way        (t4_victim_way),
    .t4_victim_wb         (t4_victim_wb),
    .t4_victim_tag        (t4_victim_tag),
    .t4_err_uncorrectable (t4_err_uncorrectable),
    .t4_err_correctable   (t4_err_correctable),
    .t4_err_way           (t4_err_way),
    .t4_err_syndrome      (t4_err_syndrome),
    .t4_same_prev         (t4_same_prev),
    .t4_may_alloc         (t4_may_alloc)
  );

  // ==========================================================================
  // T4 decision
  // ==========================================================================

  logic [N-1:0]          allocated;
  logic [N-1:0]          active;
  logic [N-1:0]          reserved;
  logic [N-1:0]          wb_pending;
  logic [N-1:0]          tail;
  logic [N-1:0]          free_onehot;
  logic [ENTRY_BITS-1:0] free_index;
  logic                  free_any;
  logic                  two_free;
  logic [N-1:0]          set_match;
  logic [N-1:0]          resv_onehot;
  logic [ENTRY_BITS-1:0] resv_index;
  logic [N-1:0]          entry_onehot;
  logic [CLASSES-1:0]    below_limit;
  logic [CLASSES-1:0]    log_empty;
  logic [CLASSES-1:0]    log_full;
  logic [N-1:0]          alloc_vec;
  logic [N-1:0]          wait_vec;
  logic [N-1:0]          release_vec;
  logic [N-1:0]          hold_vec;
  logic [N-1:0]          link_vec;
  logic [2:0]            write_way;
  logic                  write_hit;
  logic                  write_dirty_hit;
  logic                  write_wb;
  logic [ENTRY_BITS-1:0] write_blocker;
  logic                  write_ready;
  logic                  rel_valid;
  logic [ENTRY_BITS-1:0] rel_index;
  logic                  alloc_inc;
  logic                  log_push;
  logic                  overflow;
  logic                  cmd_push;
  logic                  cmd_victim;
  logic                  cmd_barrier;
  logic [2:0]            cmd_way;
  logic [TXN_BITS-1:0]   cmd_txnid;
  logic                  rsp_push;
  logic [3:0]            rsp_opcode;
  logic                  err_valid;
  logic                  err_uncorrectable;

  slc_tag_decide u_decide (
    .clk                  (mesh_clk),
    .rst_n                (rst_n),
    .t4_valid             (t4_valid),
    .t4_is_req            (t4_is_req),
    .t4_is_replay         (t4_is_replay),
    .t4_is_tagw           (t4_is_tagw),
    .t4_entry             (t4_entry),
    .t4_opcode            (t4_opcode),
    .t4_txnid             (t4_txnid),
    .t4_class             (t4_class),
    .t4_granted           (t4_granted),
    .t4_way               (t4_way),
    .t4_hit               (t4_hit),
    .t4_hit_way           (t4_hit_way),
    .t4_hit_dirty         (t4_hit_dirty),
    .t4_victim_way        (t4_victim_way),
    .t4_victim_wb         (t4_victim_wb),
    .t4_err_uncorrectable (t4_err_uncorrectable),
    .t4_err_correctable   (t4_err_correctable),
    .t4_same_prev         (t4_same_prev),
    .fix_busy             (fix_busy),
    .replay_busy          (replay_busy),
    .allocated            (allocated),
    .active               (active),
    .reserved             (reserved),
    .wb_pending           (wb_pending),
    .tail                 (tail),
    .free_onehot          (free_onehot),
    .free_index           (free_index),
    .free_any             (free_any),
    .set_match            (set_match),
    .resv_onehot          (resv_onehot),
    .resv_index           (resv_index),
    .entry_onehot         (entry_onehot),
    .comp_valid           (comp_valid),
    .comp_entry           (comp_entry),
    .below_limit          (below_limit),
    .log_empty            (log_empty),
    .log_full             (log_full),
    .alloc_vec            (alloc_vec),
    .wait_vec             (wait_vec),
    .release_vec          (release_vec),
    .hold_vec             (hold_vec),
    .link_vec             (link_vec),
    .write_way            (write_way),
    .write_hit            (write_hit),
    .write_dirty_hit      (write_dirty_hit),
    .write_wb             (write_wb),
    .write_blocker        (write_blocker),
    .write_ready          (write_ready),
    .rel_valid            (rel_valid),
    .rel_index            (rel_index),
    .alloc_inc            (alloc_inc),
    .log_push             (log_push),
    .overflow             (overflow),
    .cmd_push             (cmd_push),
    .cmd_victim           (cmd_victim),
    .cmd_barrier          (cmd_barrier),
    .cmd_way              (cmd_way),
    .cmd_txnid            (cmd_txnid),
    .rsp_push             (rsp_push),
    .rsp_opcode           (rsp_opcode),
    .plru_write           (plru_write),
    .fix_load             (fix_load),
    .replay_load          (replay_load),
    .err_valid            (err_valid),
    .err_uncorrectable    (err_uncorrectable)
  );

  // ==========================================================================
  // Tracker
  // ==========================================================================

  logic                  reserve_fire;
  logic [NODE_BITS-1:0]  reserve_src;
  logic [1:0]            reserve_class;
  logic                  issue_valid;
  logic [ENTRY_BITS-1:0] issue_entry;
  logic                  msg_mreq_valid;
  logic                  msg_rsp_valid;
  logic [ADDR_BITS-1:0]  msg_addr;
  logic [ENTRY_BITS-1:0] msg_entry;
  logic [3:0]            msg_opcode;
  logic [NODE_BITS-1:0]  msg_dst;
  logic [TXN_BITS-1:0]   msg_txnid;
  logic [ENTRY_BITS-1:0] msg_dbid;
  logic                  msg_mreq_take;
  logic                  msg_rsp_take;
  logic                  msg_rel_valid;
  logic [1:0]            msg_rel_class;
  logic                  comp_rel_valid;
  logic [1:0]            comp_rel_class;

  slc_tag_tracker u_tracker (
    .clk             (mesh_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_slice       (cfg_slice_q),
    .t3_entry        (t3_entry),
    .t3_is_replay    (t3_is_replay),
    .t3_set          (t3_set),
    .t3_src          (t3_src),
    .t3_class        (t3_class),
    .set_match       (set_match),
    .resv_onehot     (resv_onehot),
    .resv_index      (resv_index),
    .entry_onehot    (entry_onehot),
    .allocated       (allocated),
    .active          (active),
    .reserved        (reserved),
    .wb_pending      (wb_pending),
    .tail            (tail),
    .free_onehot     (free_onehot),
    .free_index      (free_index),
    .free_any        (free_any),
    .two_free        (two_free),
    .alloc_vec       (alloc_vec),
    .wait_vec        (wait_vec),
    .release_vec     (release_vec),
    .hold_vec        (hold_vec),
    .link_vec        (link_vec),
    .t4_set          (t4_set),
    .t4_tag          (t4_tag),
    .t4_src          (t4_src),
    .t4_txnid        (t4_txnid),
    .t4_class        (t4_class),
    .t4_op           (t4_opcode[1:0]),
    .write_way       (write_way),
    .write_hit       (write_hit),
    .write_dirty_hit (write_dirty_hit),
    .write_wb        (write_wb),
    .write_blocker   (write_blocker),
    .write_ready     (write_ready),
    .rel_valid       (rel_valid),
    .rel_index       (rel_index),
    .reserve_fire    (reserve_fire),
    .reserve_src     (reserve_src),
    .reserve_class   (reserve_class),
    .issue_valid     (issue_valid),
    .issue_entry     (issue_entry),
    .done_valid      (done_valid_q),
    .done_entry      (done_entry_q),
    .comp_valid      (comp_valid),
    .comp_entry      (comp_entry),
    .cand_valid      (cand_valid),
    .cand_is_tagw    (cand_is_tagw),
    .cand_entry      (cand_entry),
    .cand_opcode     (cand_opcode),
    .cand_src        (cand_src),
    .cand_txnid      (cand_txnid),
    .cand_class      (cand_class),
    .cand_set        (cand_set),
    .cand_tag        (cand_tag),
    .cand_way        (cand_way),
    .cand_word       (cand_word),
    .cand_take       (cand_take),
    .msg_mreq_valid  (msg_mreq_valid),
    .msg_rsp_valid   (msg_rsp_valid),
    .msg_addr        (msg_addr),
    .msg_entry       (msg_entry),
    .msg_opcode      (msg_opcode),
    .msg_dst         (msg_dst),
    .msg_txnid       (msg_txnid),
    .msg_dbid        (msg_dbid),
    .msg_fire        (msg_mreq_take | msg_rsp_take),
    .msg_rel_valid   (msg_rel_valid),
    .msg_rel_class   (msg_rel_class),
    .comp_rel_valid  (comp_rel_valid),
    .comp_rel_class  (comp_rel_class),
    .t_steer_valid   (t_steer_valid),
    .t_steer_entry   (t_steer_entry),
    .t_steer_bank    (t_steer_bank),
    .t_steer_sub     (t_steer_sub),
    .t_steer_row     (t_steer_row),
    .t_steer_kind    (t_steer_kind)
  );

  // ==========================================================================
  // Class logs and grants
  // ==========================================================================

  logic grant_space;

  slc_tag_grant u_grant (
    .clk             (mesh_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_class_limit (cfg_class_limit_q),
    .log_push        (log_push),
    .log_class       (t4_class),
    .log_src         (t4_src),
    .alloc_inc       (alloc_inc),
    .alloc_class     (t4_class),
    .t4_rel_valid    (rel_valid),
    .t4_rel_class    (t4_class),
    .msg_rel_valid   (msg_rel_valid),
    .msg_rel_class   (msg_rel_class),
    .comp_rel_valid  (comp_rel_valid),
    .comp_rel_class  (comp_rel_class),
    .free_any        (free_any),
    .two_free        (two_free),
    .t4_may_alloc    (t4_may_alloc),
    .below_limit     (below_limit),
    .log_empty       (log_empty),
    .log_full        (log_full),
    .reserve_fire    (reserve_fire),
    .reserve_src     (reserve_src),
    .reserve_class   (reserve_class),
    .grant_space     (grant_space)
  );

  // ==========================================================================
  // Bank command queue
  // ==========================================================================

  logic                  mw_space;
  logic                  mw_push;
  logic [ADDR_BITS-1:0]  mw_addr;
  logic [ENTRY_BITS-1:0] mw_entry;

  slc_tag_cmd_queue u_cmd_queue (
    .clk             (mesh_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_slice       (cfg_slice_q),
    .cfg_mem_node    (cfg_mem_node_q),
    .admit           (admit),
    .t4_done         (t4_valid),
    .space           (cmd_space),
    .push            (cmd_push),
    .push_victim     (cmd_victim),
    .push_barrier    (cmd_barrier),
    .push_set        (t4_set),
    .push_way        (cmd_way),
    .push_dst        (t4_src),
    .push_txnid      (cmd_txnid),
    .push_victim_tag (t4_victim_tag),
    .dout_credit     (dout_credit_q),
    .gap             (gap_q),
    .mw_space        (mw_space),
    .issue_valid     (issue_valid),
    .issue_entry     (issue_entry),
    .mw_push         (mw_push),
    .mw_addr         (mw_addr),
    .mw_entry        (mw_entry),
    .t_cmd_valid     (t_cmd_valid),
    .t_cmd_bank      (t_cmd_bank),
    .t_cmd_sub       (t_cmd_sub),
    .t_cmd_row       (t_cmd_row),
    .t_cmd_header    (t_cmd_header)
  );

  // ==========================================================================
  // Response and memory request ports
  // ==========================================================================

  slc_tag_rsp_out u_rsp_out (
    .clk          (mesh_clk),
    .rst_n        (rst_n),
    .cfg_slice    (cfg_slice_q),
    .admit        (admit),
    .t4_done      (t4_valid),
    .space        (rsp_space),
    .t4_push      (rsp_push),
    .t4_opcode    (rsp_opcode),
    .t4_dst       (t4_src),
    .t4_txnid     (t4_txnid),
    .t4_class     (t4_class),
    .msg_valid    (msg_rsp_valid),
    .msg_opcode   (msg_opcode),
    .msg_dst      (msg_dst),
    .msg_txnid    (msg_txnid),
    .msg_dbid     (msg_dbid),
    .msg_take     (msg_rsp_take),
    .grant_push   (reserve_fire),
    .grant_class  (reserve_class),
    .grant_dst    (reserve_src),
    .grant_space  (grant_space),
    .credit       (mrsp_credit_q),
    .t_mrsp_valid (t_mrsp_valid),
    .t_mrsp_flit  (t_mrsp_flit)
  );

  slc_tag_mreq_out u_mreq_out (
    .clk          (mesh_clk),
    .rst_n        (rst_n),
    .cfg_slice    (cfg_slice_q),
    .cfg_mem_node (cfg_mem_node_q),
    .mw_push      (mw_push),
    .mw_addr      (mw_addr),
    .mw_entry     (mw_entry),
    .mw_space     (mw_space),
    .msg_valid    (msg_mreq_valid),
    .msg_addr     (msg_addr),
    .msg_entry    (msg_entry),
    .msg_take     (msg_mreq_take),
    .credit       (mreq_credit_q),
    .t_mreq_valid (t_mreq_valid),
    .t_mreq_flit  (t_mreq_flit)
  );

  // ==========================================================================
  // Error log and status registers
  // ==========================================================================

  always_ff @(posedge mesh_clk) begin
    if (!rst_n) begin
      t_err_valid    <= 1'b0;
      t_log_overflow <= 1'b0;
      t_init_done    <= 1'b0;
    end else begin
      t_err_valid    <= err_valid;
      t_log_overflow <= overflow;
      t_init_done    <= init_done;
    end
  end

  always_ff @(posedge mesh_clk) begin
    if (err_valid) begin
      t_err_uncorrectable <= err_uncorrectable;
      t_err_set           <= t4_set;
      t_err_way           <= t4_err_way;
      t_err_syndrome      <= t4_err_syndrome;
    end
  end

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after placement
  assign scan_out = '0;

  // Inputs with no use in the function
  logic unused_inputs;

  assign unused_inputs = ^{scan_in, test_mode, t_cfg_limit_write, req_flit_q[REQ_DST_LSB +: NODE_BITS], req_flit_q[REQ_ADDR_LSB +: 6], req_flit_q[REQ_W-1:REQ_ADDR_LSB+ADDR_BITS], rsp_flit_q[RSP_W-1:RSP_TXN_LSB+TXN_BITS], rsp_flit_q[RSP_TXN_LSB-1:RSP_SRC_LSB]};

endmodule
