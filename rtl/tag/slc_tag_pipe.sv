// ============================================================================
// slc_tag_pipe.sv
// Tag pipeline stages T1 to T4
// ============================================================================

module slc_tag_pipe
  import slc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Initialization
  output logic                  init_done,

  // New request at the head of T0
  input  logic                  head_valid,
  input  logic [3:0]            head_opcode,
  input  logic [NODE_BITS-1:0]  head_src,
  input  logic [TXN_BITS-1:0]   head_txnid,
  input  logic [1:0]            head_class,
  input  logic                  head_granted,
  input  logic [24:0]           head_tag,
  input  logic [7:0]            head_index,
  input  logic                  cfg_enable,
  output logic                  head_take,

  // Tracker candidate (tag write or waiting entry)
  input  logic                  cand_valid,
  input  logic                  cand_is_tagw,
  input  logic [ENTRY_BITS-1:0] cand_entry,
  input  logic [3:0]            cand_opcode,
  input  logic [NODE_BITS-1:0]  cand_src,
  input  logic [TXN_BITS-1:0]   cand_txnid,
  input  logic [1:0]            cand_class,
  input  logic [7:0]            cand_set,
  input  logic [24:0]           cand_tag,
  input  logic [2:0]            cand_way,
  input  logic [33:0]           cand_word,
  output logic                  cand_take,

  // Admission
  input  logic                  cmd_space,
  input  logic                  rsp_space,
  output logic                  admit,

  // Error injection
  input  logic                  inj_arm,
  input  logic [6:0]            inj_bit_a,
  input  logic [6:0]            inj_bit_b,
  input  logic                  inj_double,

  // T4 decisions
  input  logic                  plru_write,
  input  logic                  fix_load,
  input  logic                  replay_load,
  output logic                  fix_busy,
  output logic                  replay_busy,

  // T3 lookup for the tracker
  output logic [ENTRY_BITS-1:0] t3_entry,
  output logic                  t3_is_replay,
  output logic [7:0]            t3_set,
  output logic [NODE_BITS-1:0]  t3_src,
  output logic [1:0]            t3_class,

  // T4 stage
  output logic                  t4_valid,
  output logic                  t4_is_req,
  output logic                  t4_is_replay,
  output logic                  t4_is_tagw,
  output logic [ENTRY_BITS-1:0] t4_entry,
  output logic [3:0]            t4_opcode,
  output logic [NODE_BITS-1:0]  t4_src,
  output logic [TXN_BITS-1:0]   t4_txnid,
  output logic [1:0]            t4_class,
  output logic                  t4_granted,
  output logic [7:0]            t4_set,
  output logic [24:0]           t4_tag,
  output logic [2:0]            t4_way,
  output logic                  t4_hit,
  output logic [2:0]            t4_hit_way,
  output logic                  t4_hit_dirty,
  output logic [2:0]            t4_victim_way,
  output logic                  t4_victim_wb,
  output logic [24:0]           t4_victim_tag,
  output logic                  t4_err_uncorrectable,
  output logic                  t4_err_correctable,
  output logic [2:0]            t4_err_way,
  output logic [6:0]            t4_err_syndrome,
  output logic                  t4_same_prev,
  output logic                  t4_may_alloc
);

  typedef struct packed {
    logic                  is_req;
    logic                  is_replay;
    logic                  is_tagw;
    logic [ENTRY_BITS-1:0] entry;
    logic [3:0]            opcode;
    logic [NODE_BITS-1:0]  src;
    logic [TXN_BITS-1:0]   txnid;
    logic [1:0]            req_class;
    logic                  granted;
    logic [7:0]            set;
    logic [24:0]           tag;
    logic [2:0]            way;
  } pipe_op_t;

  // ==========================================================================
  // PLRU helpers
  // ==========================================================================

  function automatic logic [2:0] plru_victim(input logic [6:0] bits);
    plru_victim[2] = bits[0];
    plru_victim[1] = bits[0] ? bits[2] : bits[1];
    plru_victim[0] = bits[0] ? (bits[2] ? bits[6] : bits[5]) : (bits[1] ? bits[4] : bits[3]);
  endfunction

  function automatic logic [6:0] plru_touch(input logic [6:0] bits, input logic [2:0] way);
    plru_touch = bits;
    plru_touch[0] = ~way[2];
    if (way[2]) begin
      plru_touch[2] = ~way[1];
      if (way[1])
        plru_touch[6] = ~way[0];
      else
        plru_touch[5] = ~way[0];
    end else begin
      plru_touch[1] = ~way[1];
      if (way[1])
        plru_touch[4] = ~way[0];
      else
        plru_touch[3] = ~way[0];
    end
  endfunction

  function automatic logic [2:0] first_way(input logic [7:0] ways);
    first_way = 3'd0;
    for (int way = 7; way >= 0; way--) begin
      if (ways[way])
        first_way = 3'(way);
    end
  endfunction

  // ==========================================================================
  // Initialization sequence
  // ==========================================================================

  logic [7:0] init_row_q;
  logic       init_active_q;
  logic       init_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_row_q    <= '0;
      init_active_q <= 1'b1;
    end else if (init_active_q) begin
      init_row_q    <= init_row_q + 8'd1;
      init_active_q <= (init_row_q != 8'd255);
    end
  end

  assign init_go   = rst_n & init_active_q;
  assign init_done = ~init_active_q;

  // ==========================================================================
  // Fix and replay registers
  // ==========================================================================

  logic        fix_valid_q;
  logic [7:0]  fix_set_q;
  logic [2:0]  fix_way_q;
  logic [33:0] fix_word_q;
  logic        replay_valid_q;
  pipe_op_t    replay_op_q;
  logic [33:0] t4_err_word_q;
  pipe_op_t    t4_op_q;

  // ==========================================================================
  // T1 arbitration
  // ==========================================================================

  logic     room;
  logic     fix_go;
  logic     cand_go;
  logic     retry_go;
  logic     new_go;
  logic     lookup;
  logic     tag_write;
  logic     t1_any;
  logic     t1_valid;
  pipe_op_t t1_op;
  pipe_op_t head_op;
  pipe_op_t cand_op;
  logic [7:0] head_set;

  assign room     = cmd_space & rsp_space;
  assign fix_go   = ~init_go & fix_valid_q;
  assign cand_go  = ~init_go & ~fix_valid_q & cand_valid & room;
  assign retry_go = ~init_go & ~fix_valid_q & ~cand_valid & replay_valid_q & room;
  assign new_go   = ~init_go & ~fix_valid_q & ~cand_valid & ~replay_valid_q & head_valid & cfg_enable & init_done & room;

  assign head_take = new_go;
  assign cand_take = cand_go;
  assign t1_any    = cand_go | retry_go | new_go;
  assign t1_valid  = rst_n & t1_any;
  assign admit     = t1_valid;
  assign lookup    = retry_go | new_go | (cand_go & ~cand_is_tagw);
  assign tag_write = fix_go | (cand_go & cand_is_tagw);

  // Set hash of a new request
  assign head_set = head_index ^ head_tag[7:0] ^ head_tag[15:8] ^ head_tag[23:16] ^ {7'b0, head_tag[24]};

  always_comb begin
    head_op           = '0;
    head_op.is_req    = 1'b1;
    head_op.opcode    = head_opcode;
    head_op.src       = head_src;
    head_op.txnid     = head_txnid;
    head_op.req_class = head_class;
    head_op.granted   = head_granted;
    head_op.set       = head_set;
    head_op.tag       = head_tag;
  end

  always_comb begin
    cand_op           = '0;
    cand_op.is_replay = ~cand_is_tagw;
    cand_op.is_tagw   = cand_is_tagw;
    cand_op.entry     = cand_entry;
    cand_op.opcode    = cand_opcode;
    cand_op.src       = cand_src;
    cand_op.txnid     = cand_txnid;
    cand_op.req_class = cand_class;
    cand_op.granted   = 1'b1;
    cand_op.set       = cand_set;
    cand_op.tag       = cand_tag;
    cand_op.way       = cand_way;
  end

  assign t1_op = cand_go ? cand_op : (retry_go ? replay_op_q : head_op);

  // ==========================================================================
  // Tag macro access
  // ==========================================================================

  logic        inj_armed_q;
  logic [33:0] inj_mask_q;
  logic [2:0]  write_way;
  logic [33:0] write_word;
  logic [7:0]  macro_ce;
  logic [7:0]  macro_we;
  logic [7:0]  macro_addr;
  logic [33:0] macro_wdata;

  // Injection applies to the next tag write that is not an initialization
  always_ff @(posedge clk) begin
    if (!rst_n)
      inj_armed_q <= 1'b0;
    else if (inj_arm)
      inj_armed_q <= 1'b1;
    else if (tag_write)
      inj_armed_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (inj_arm)
      inj_mask_q <= (34'd1 << inj_bit_a) ^ ({34{inj_double}} & (34'd1 << inj_bit_b));
  end

  assign write_way  = fix_go ? fix_way_q : cand_way;
  assign write_word = fix_go ? fix_word_q : cand_word;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      macro_we[way] = init_go | (tag_write & (write_way == 3'(way)));
      macro_ce[way] = macro_we[way] | (rst_n & lookup);
    end
  end

  assign macro_addr  = init_go ? init_row_q : (fix_go ? fix_set_q : t1_op.set);
  assign macro_wdata = init_go ? 34'd0 : (write_word ^ ({34{inj_armed_q}} & inj_mask_q));

  logic [7:0][33:0] way_word;
  logic [7:0][33:0] way_corrected;
  logic [7:0][6:0]  way_syndrome;
  logic [7:0]       way_correctable;
  logic [7:0]       way_uncorrectable;
  logic [7:0]       way_match;
  pipe_op_t         t3_op_q;

  slc_tag_ways u_ways_low (
    .clk           (clk),
    .ce            (macro_ce[3:0]),
    .we            (macro_we[3:0]),
    .addr          (macro_addr),
    .wdata         (macro_wdata),
    .compare_tag   (t3_op_q.tag),
    .word          (way_word[3:0]),
    .corrected     (way_corrected[3:0]),
    .syndrome      (way_syndrome[3:0]),
    .correctable   (way_correctable[3:0]),
    .uncorrectable (way_uncorrectable[3:0]),
    .match         (way_match[3:0])
  );

  slc_tag_ways u_ways_high (
    .clk           (clk),
    .ce            (macro_ce[7:4]),
    .we            (macro_we[7:4]),
    .addr          (macro_addr),
    .wdata         (macro_wdata),
    .compare_tag   (t3_op_q.tag),
    .word          (way_word[7:4]),
    .corrected     (way_corrected[7:4]),
    .syndrome      (way_syndrome[7:4]),
    .correctable   (way_correctable[7:4]),
    .uncorrectable (way_uncorrectable[7:4]),
    .match         (way_match[7:4])
  );

  // ==========================================================================
  // PLRU register file
  // ==========================================================================

  logic        w0_valid_q;
  logic [7:0]  w0_set_q;
  logic [6:0]  w0_bits_q;
  logic        w1_valid_q;
  logic [7:0]  w1_set_q;
  logic [6:0]  w1_bits_q;
  logic        w2_valid_q;
  logic [7:0]  w2_set_q;
  logic [6:0]  w2_bits_q;
  logic [63:0] plru_read_data;
  logic        plru_write_en;
  logic [5:0]  plru_write_addr;
  logic [63:0] plru_write_data;
  logic [63:0] plru_write_mask;

  assign plru_write_en   = (init_go & ~init_row_q[7] & ~init_row_q[6]) | w0_valid_q;
  assign plru_write_addr = init_go ? init_row_q[5:0] : w0_set_q[7:2];
  assign plru_write_data = init_go ? 64'd0 : ({57'd0, w0_bits_q} << {w0_set_q[1:0], 4'd0});
  assign plru_write_mask = init_go ? {64{1'b1}} : (64'hffff << {w0_set_q[1:0], 4'd0});

  slc_regfile_64x64 u_plru (
    .clk        (clk),
    .read_en    (rst_n & lookup),
    .read_addr  (t1_op.set[7:2]),
    .read_data  (plru_read_data),
    .write_en   (plru_write_en),
    .write_addr (plru_write_addr),
    .write_data (plru_write_data),
    .write_mask (plru_write_mask)
  );

  // ==========================================================================
  // T2
  // ==========================================================================

  logic     t2_valid_q;
  pipe_op_t t2_op_q;
  logic     t3_valid_q;
  logic [6:0] t3_plru_q;
  logic     t3_fixed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t2_valid_q <= 1'b0;
      t3_valid_q <= 1'b0;
    end else begin
      t2_valid_q <= t1_valid;
      t3_valid_q <= t2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    t2_op_q    <= t1_op;
    t3_op_q    <= t2_op_q;
    t3_plru_q  <= plru_read_data[{t2_op_q.set[1:0], 4'd0} +: 7];
    t3_fixed_q <= fix_go & (fix_set_q == t2_op_q.set);
  end

  // ==========================================================================
  // T3 hit, victim and check merge
  // ==========================================================================

  logic [7:0] way_valid;
  logic [7:0] way_dirty;
  logic [7:0] hit_onehot;
  logic       hit;
  logic [2:0] hit_way;
  logic       hit_dirty;
  logic       invalid_any;
  logic [2:0] invalid_way;
  logic [6:0] base_a;
  logic [6:0] base_b;
  logic [2:0] victim_a;
  logic [2:0] victim_b;
  logic [6:0] touch_a;
  logic [6:0] touch_b;
  logic       err_u;
  logic       err_c;
  logic [2:0] err_way;
  logic       needs_entry;
  logic [6:0] t4_plru_new;

  logic [26:0] victim_word_a;
  logic [26:0] victim_word_b;

  for (genvar way = 0; way < WAYS; way++) begin : g_state
    assign way_valid[way] = way_word[way][25];
    assign way_dirty[way] = way_word[way][26];
  end

  // Hit way
  assign hit        = |way_match;
  assign hit_way    = first_way(way_match);
  assign hit_onehot = 8'd1 << hit_way;
  assign hit_dirty  = |(hit_onehot & way_match & way_dirty);

  // Victim is the lowest invalid way, else the tree
  assign invalid_any = ~&way_valid;
  assign invalid_way = first_way(~way_valid);

  // Forward the three writes the register file read missed, newest last
  always_comb begin
    base_a = t3_plru_q;
    if (w2_valid_q & (w2_set_q == t3_op_q.set))
      base_a = w2_bits_q;
    if (w1_valid_q & (w1_set_q == t3_op_q.set))
      base_a = w1_bits_q;
    if (w0_valid_q & (w0_set_q == t3_op_q.set))
      base_a = w0_bits_q;
  end

  // Alternative assuming the op now in T4 updates the same set
  assign base_b   = t4_plru_new;
  assign victim_a = invalid_any ? invalid_way : plru_victim(base_a);
  assign victim_b = invalid_any ? invalid_way : plru_victim(base_b);
  assign touch_a  = plru_touch(base_a, hit ? hit_way : victim_a);
  assign touch_b  = plru_touch(base_b, hit ? hit_way : victim_b);

  assign victim_word_a = 27'(way_word[victim_a]);
  assign victim_word_b = 27'(way_word[victim_b]);

  // Tag errors, uncorrectable first
  assign err_u   = |way_uncorrectable;
  assign err_c   = |way_correctable;
  assign err_way = err_u ? first_way(way_uncorrectable) : first_way(way_correctable);

  assign needs_entry = (t3_op_q.opcode != OP_READ_LINE) | ~hit;

  // ==========================================================================
  // T4 registers
  // ==========================================================================

  logic       t4_valid_q;
  logic       t4_hit_q;
  logic [2:0] t4_hit_way_q;
  logic       t4_hit_dirty_q;
  logic [2:0] t4_victim_a_q;
  logic [2:0] t4_victim_b_q;
  logic       t4_wb_a_q;
  logic       t4_wb_b_q;
  logic [24:0] t4_vtag_a_q;
  logic [24:0] t4_vtag_b_q;
  logic [6:0] t4_touch_a_q;
  logic [6:0] t4_touch_b_q;
  logic       t4_err_u_q;
  logic       t4_err_c_q;
  logic [2:0] t4_err_way_q;
  logic [6:0] t4_err_syndrome_q;
  logic       t4_same_prev_q;
  logic       t4_may_alloc_q;
  logic       t4_fixed_q;
  logic       use_b;

  always_ff @(posedge clk) begin
    if (!rst_n)
      t4_valid_q <= 1'b0;
    else
      t4_valid_q <= t3_valid_q;
  end

  always_ff @(posedge clk) begin
    t4_op_q           <= t3_op_q;
    t4_hit_q          <= hit;
    t4_hit_way_q      <= hit_way;
    t4_hit_dirty_q    <= hit_dirty;
    t4_victim_a_q     <= victim_a;
    t4_victim_b_q     <= victim_b;
    t4_wb_a_q         <= victim_word_a[25] & victim_word_a[26];
    t4_wb_b_q         <= victim_word_b[25] & victim_word_b[26];
    t4_vtag_a_q       <= victim_word_a[24:0];
    t4_vtag_b_q       <= victim_word_b[24:0];
    t4_touch_a_q      <= touch_a;
    t4_touch_b_q      <= touch_b;
    t4_err_u_q        <= err_u;
    t4_err_c_q        <= err_c;
    t4_err_way_q      <= err_way;
    t4_err_syndrome_q <= way_syndrome[err_way];
    t4_err_word_q     <= err_u ? 34'd0 : way_corrected[err_way];
    t4_same_prev_q    <= (t3_op_q.set == t4_op_q.set);
    t4_may_alloc_q    <= t3_valid_q & t3_op_q.is_req & needs_entry;
    t4_fixed_q        <= t3_fixed_q | (fix_go & (fix_set_q == t3_op_q.set));
  end

  // Pick the alternative whose base matches what the previous op wrote
  assign use_b       = t4_same_prev_q & w0_valid_q;
  assign t4_plru_new = use_b ? t4_touch_b_q : t4_touch_a_q;

  // ==========================================================================
  // PLRU write register and history
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w0_valid_q <= 1'b0;
      w1_valid_q <= 1'b0;
      w2_valid_q <= 1'b0;
    end else begin
      w0_valid_q <= plru_write;
      w1_valid_q <= w0_valid_q;
      w2_valid_q <= w1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    w0_set_q  <= t4_op_q.set;
    w0_bits_q <= t4_plru_new;
    w1_set_q  <= w0_set_q;
    w1_bits_q <= w0_bits_q;
    w2_set_q  <= w1_set_q;
    w2_bits_q <= w1_bits_q;
  end

  // ==========================================================================
  // Fix and replay register updates
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n)
      fix_valid_q <= 1'b0;
    else if (fix_load)
      fix_valid_q <= 1'b1;
    else if (fix_go)
      fix_valid_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (fix_load) begin
      fix_set_q  <= t4_op_q.set;
      fix_way_q  <= t4_err_way_q;
      fix_word_q <= t4_err_word_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      replay_valid_q <= 1'b0;
    else if (replay_load)
      replay_valid_q <= 1'b1;
    else if (retry_go)
      replay_valid_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (replay_load)
      replay_op_q <= t4_op_q;
  end

  // A fix written to the set after the op's own tag read, in its T2 or T3,
  // leaves the op with the old word, so it counts as a pending fix
  assign fix_busy    = fix_valid_q | t4_fixed_q;
  assign replay_busy = replay_valid_q;

  // ==========================================================================
  // Stage outputs
  // ==========================================================================

  assign t3_entry     = t3_op_q.entry;
  assign t3_is_replay = t3_op_q.is_replay;
  assign t3_set       = t3_op_q.set;
  assign t3_src       = t3_op_q.src;
  assign t3_class     = t3_op_q.req_class;

  assign t4_valid             = t4_valid_q;
  assign t4_is_req            = t4_op_q.is_req;
  assign t4_is_replay         = t4_op_q.is_replay;
  assign t4_is_tagw           = t4_op_q.is_tagw;
  assign t4_entry             = t4_op_q.entry;
  assign t4_opcode            = t4_op_q.opcode;
  assign t4_src               = t4_op_q.src;
  assign t4_txnid             = t4_op_q.txnid;
  assign t4_class             = t4_op_q.req_class;
  assign t4_granted           = t4_op_q.granted;
  assign t4_set               = t4_op_q.set;
  assign t4_tag               = t4_op_q.tag;
  assign t4_way               = t4_op_q.way;
  assign t4_hit               = t4_hit_q;
  assign t4_hit_way           = t4_hit_way_q;
  assign t4_hit_dirty         = t4_hit_dirty_q;
  assign t4_victim_way        = use_b ? t4_victim_b_q : t4_victim_a_q;
  assign t4_victim_wb         = use_b ? t4_wb_b_q : t4_wb_a_q;
  assign t4_victim_tag        = use_b ? t4_vtag_b_q : t4_vtag_a_q;
  assign t4_err_uncorrectable = t4_err_u_q;
  assign t4_err_correctable   = t4_err_c_q;
  assign t4_err_way           = t4_err_way_q;
  assign t4_err_syndrome      = t4_err_syndrome_q;
  assign t4_same_prev         = t4_same_prev_q;
  assign t4_may_alloc         = t4_may_alloc_q;

endmodule
