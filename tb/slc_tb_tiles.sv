// ============================================================================
// slc_tb_tiles.sv
// Mesh tile requesters sharing the slice request port
// ============================================================================

`timescale 1ns / 1ps

module slc_tb_tiles
  import slc_pkg::*;
  import slc_tb_pkg::*;
(
  input  logic                 mesh_clk,
  input  logic                 link_reset,
  input  longint               cycle,

  output logic                 req_in_valid,
  output logic [REQ_W-1:0]     req_in_flit,
  input  logic                 req_in_credit,

  input  logic                 rsp_out_valid,
  input  logic [RSP_W-1:0]     rsp_out_flit,

  input  logic                 dat_out_valid,
  input  logic [DAT_OUT_W-1:0] dat_out_flit,

  output logic                 line_valid,
  output logic [DAT_IN_W-1:0]  line_beat0,
  output logic [DAT_IN_W-1:0]  line_beat1,
  input  logic                 line_taken
);

  localparam int NODES = 64;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  tile_op      slots [NODES][CLASSES];
  logic [5:0]  sequence_number [NODES][CLASSES];
  tile_op      waiting [$];
  tile_op      send_queue [$];
  tile_op      data_queue [$];
  int          grant_order [CLASSES][$];
  bit          entry_busy [64];
  int          tile_nodes [$];
  int          next_slot         = 0;
  tile_op      held [$];
  tile_op      released [$];
  bit          hold_grants       = 0;
  bit          round_robin_check = 0;
  int          last_grant_class  = CLASSES - 1;
  int          grant_classes [$];

  int          req_credits       = 0;
  int          req_stall_percent = 0;
  bench_random rng               = new(64'h7E);
  longint      hang_limit        = 20000;
  longint      last_progress     = 0;
  longint      first_credit      = -1;
  longint      last_send         = -1;
  bit          in_reset          = 1;

  longint      sent_count        = 0;
  longint      refusal_count     = 0;
  longint      grant_count       = 0;
  longint      error_count       = 0;
  longint      window_start      = -1;
  longint      window_end        = -1;
  longint      window_no_credit  = 0;

  initial begin
    req_in_valid = 1'b0;
    req_in_flit  = '0;
    line_valid   = 1'b0;
    line_beat0   = '0;
    line_beat1   = '0;
    for (int node = 0; node < NODES; node++)
      for (int c = 0; c < CLASSES; c++) begin
        slots[node][c]           = null;
        sequence_number[node][c] = '0;
      end
    for (int entry = 0; entry < 64; entry++)
      entry_busy[entry] = 0;
  end

  // --------------------------------------------------------------------------
  // Test interface
  // --------------------------------------------------------------------------

  function automatic tile_op issue(int tile, int cls, logic [3:0] opcode, line_t line,
                                   line_data_t data, line_be_t be);
    tile_op op;
    op         = new(tile, cls, opcode, line, data, be);
    op.t_issue = cycle;
    waiting.push_back(op);
    return op;
  endfunction

  function automatic void set_tiles(int nodes [$]);
    tile_nodes = nodes;
  endfunction

  // Held resend, sent behind requests activated in the same cycle
  function automatic void release_grant(tile_op op);
    foreach (held[i])
      if (held[i] == op) begin
        held.delete(i);
        released.push_back(op);
        return;
      end
    bench_fail($sformatf("%s holds no CreditGrant to release", op.describe()));
  endfunction

  function automatic bit idle();
    if (waiting.size() != 0)
      return 0;
    for (int node = 0; node < NODES; node++)
      for (int c = 0; c < CLASSES; c++)
        if (slots[node][c] != null)
          return 0;
    return 1;
  endfunction

  function automatic int outstanding();
    int count;
    count = waiting.size();
    for (int node = 0; node < NODES; node++)
      for (int c = 0; c < CLASSES; c++)
        if (slots[node][c] != null)
          count++;
    return count;
  endfunction

  function automatic int free_slots();
    int count;
    count = 0;
    foreach (tile_nodes[i])
      for (int c = 0; c < CLASSES; c++)
        if (slots[tile_nodes[i]][c] == null)
          count++;
    return count - waiting.size();
  endfunction

  // Every refusal has been granted and every write has completed
  function automatic void check_quiet();
    for (int c = 0; c < CLASSES; c++)
      if (grant_order[c].size() != 0)
        bench_fail($sformatf("class %0d has %0d refused requests that were never granted",
                             c, grant_order[c].size()));
    for (int entry = 0; entry < 64; entry++)
      if (entry_busy[entry])
        bench_fail($sformatf("entry %0d still waits for write data", entry));
  endfunction

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  function automatic void finish(tile_op op);
    op.state  = OP_DONE;
    op.t_done = cycle;
    slots[op.tile][op.cls] = null;
    slc_ref_model::request_finished(op.line);
    last_progress = cycle;
  endfunction

  function automatic tile_op find_op(logic [6:0] node, logic [7:0] txnid, string what);
    tile_op op;
    if (node >= NODES)
      bench_fail($sformatf("%s to node %0d, which is not a tile", what, node));
    op = slots[node][txnid[7:6]];
    if (op == null || op.txnid != txnid)
      bench_fail($sformatf("unexpected %s to tile %0d txnid %02h", what, node, txnid));
    return op;
  endfunction

  function automatic void check(string message);
    if (message != "")
      bench_fail(message);
  endfunction

  function automatic logic [DAT_IN_W-1:0] data_beat(tile_op op, int beat);
    dat_in_flit_t flit;
    flit.header.reserved = '0;
    flit.header.opcode   = '0;
    flit.header.poison   = op.data_poison[beat];
    flit.header.beat     = beat[0];
    flit.header.txnid    = 8'(op.dbid);
    flit.header.src      = 7'(op.tile);
    flit.header.dst      = slc_ref_model::slice_node();
    flit.be              = beat ? op.be[63:32] : op.be[31:0];
    flit.data            = beat ? op.data[511:256] : op.data[255:0];
    return flit;
  endfunction

  function automatic logic [REQ_W-1:0] request_flit(tile_op op);
    req_flit_t flit;
    flit.reserved = '0;
    flit.addr     = op.line;
    flit.granted  = op.granted;
    flit.cls      = 2'(op.cls);
    flit.txnid    = op.txnid;
    flit.dst      = slc_ref_model::slice_node();
    flit.src      = 7'(op.tile);
    flit.opcode   = op.opcode;
    return flit;
  endfunction

  // Move waiting operations into free tile slots in issue order
  function automatic void activate();
    int i;
    i = 0;
    while (i < waiting.size()) begin
      tile_op op;
      op = waiting[i];
      if (op.tile < 0) begin
        int found;
        found = -1;
        for (int k = 0; k < tile_nodes.size() * CLASSES && found < 0; k++) begin
          int slot;
          slot = (next_slot + k) % (tile_nodes.size() * CLASSES);
          if (slots[tile_nodes[slot / CLASSES]][slot % CLASSES] == null)
            found = slot;
        end
        if (found < 0)
          break;
        op.tile   = tile_nodes[found / CLASSES];
        op.cls    = found % CLASSES;
        next_slot = (found + 1) % (tile_nodes.size() * CLASSES);
      end else if (slots[op.tile][op.cls] != null) begin
        i++;
        continue;
      end
      waiting.delete(i);
      slots[op.tile][op.cls]  = op;
      op.txnid                = {2'(op.cls), sequence_number[op.tile][op.cls]};
      sequence_number[op.tile][op.cls]++;
      op.state                = OP_QUEUED;
      send_queue.push_back(op);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------

  function automatic void take_response(rsp_flit_t rsp);
    tile_op op;
    case (rsp.opcode)
      RSP_RETRY_ACK: begin
        op = find_op(rsp.dst, rsp.txnid, "RetryAck");
        if (op.state != OP_SENT)
          bench_fail($sformatf("RetryAck for %s, which is not waiting for an answer", op.describe()));
        if (rsp.cls != 2'(op.cls))
          bench_fail($sformatf("RetryAck for %s names class %0d", op.describe(), rsp.cls));
        if (op.granted)
          bench_fail($sformatf("granted request refused: %s", op.describe()));
        op.refusals++;
        op.state     = OP_REFUSED;
        op.t_refused = cycle;
        grant_order[rsp.cls].push_back(int'(rsp.dst));
        refusal_count++;
      end

      RSP_CREDIT_GRANT: begin
        if (rsp.txnid != '0)
          bench_fail($sformatf("CreditGrant carries txnid %02h", rsp.txnid));
        if (grant_order[rsp.cls].size() == 0)
          bench_fail($sformatf("CreditGrant to tile %0d class %0d without a refused request", rsp.dst, rsp.cls));
        if (grant_order[rsp.cls][0] != int'(rsp.dst))
          bench_fail($sformatf("CreditGrant class %0d to tile %0d out of log order, the oldest refusal is tile %0d",
                               rsp.cls, rsp.dst, grant_order[rsp.cls][0]));
        // Round robin over classes
        if (round_robin_check)
          for (int step = 1; step < CLASSES; step++) begin
            int other;
            other = (last_grant_class + step) % CLASSES;
            if (other == int'(rsp.cls))
              break;
            if (grant_order[other].size() != 0)
              bench_fail($sformatf("CreditGrant class %0d to tile %0d passes class %0d, the last grant was class %0d",
                                   rsp.cls, rsp.dst, other, last_grant_class));
          end
        last_grant_class = int'(rsp.cls);
        grant_classes.push_back(int'(rsp.cls));
        void'(grant_order[rsp.cls].pop_front());
        op = slots[rsp.dst][rsp.cls];
        if (op == null || op.state != OP_REFUSED)
          bench_fail($sformatf("CreditGrant to tile %0d class %0d, which holds no refused request", rsp.dst, rsp.cls));
        op.granted = 1;
        op.t_grant = cycle;
        op.state   = OP_QUEUED;
        if (hold_grants)
          held.push_back(op);
        else
          send_queue.push_back(op);
        grant_count++;
      end

      RSP_DBID: begin
        op = find_op(rsp.dst, rsp.txnid, "DBIDResp");
        if (!op.is_write() || op.expect_error || op.state != OP_SENT)
          bench_fail($sformatf("unexpected DBIDResp for %s", op.describe()));
        if (rsp.dbid >= TRACKER_ENTRIES)
          bench_fail($sformatf("DBIDResp for %s names entry %0d", op.describe(), rsp.dbid));
        if (entry_busy[rsp.dbid])
          bench_fail($sformatf("DBIDResp for %s names entry %0d, which still waits for the data of another write",
                               op.describe(), rsp.dbid));
        entry_busy[rsp.dbid] = 1;
        op.dbid   = rsp.dbid;
        op.t_dbid = cycle;
        op.state  = OP_DATA;
        check(slc_ref_model::write_accepted(op));
        data_queue.push_back(op);
      end

      RSP_COMP: begin
        op = find_op(rsp.dst, rsp.txnid, "Comp");
        if (op.state != OP_COMPLETING)
          bench_fail($sformatf("Comp for %s before its data was sent", op.describe()));
        op.t_comp = cycle;
        check(slc_ref_model::write_committed(op, cycle));
        finish(op);
      end

      RSP_ERROR: begin
        op = find_op(rsp.dst, rsp.txnid, "Error");
        if (op.state != OP_SENT)
          bench_fail($sformatf("Error for %s, which is not waiting for an answer", op.describe()));
        if (!op.expect_error && !op.allow_error)
          bench_fail($sformatf("Error response for %s", op.describe()));
        op.error_seen = 1;
        error_count++;
        finish(op);
      end

      default:
        bench_fail($sformatf("rsp_out opcode %0d to tile %0d", rsp.opcode, rsp.dst));
    endcase
    last_progress = cycle;
  endfunction

  function automatic void take_read_beat(dat_out_flit_t beat);
    tile_op op;
    op = find_op(beat.header.dst, beat.header.txnid, "read data");
    if (!op.is_read() || op.expect_error)
      bench_fail($sformatf("read data for %s", op.describe()));
    if (!beat.header.beat) begin
      if (op.state != OP_SENT)
        bench_fail($sformatf("read data beat 0 for %s, which is not waiting for data", op.describe()));
      op.read_data[255:0] = beat.data;
      op.poison[0]        = beat.header.poison;
      op.t_data           = cycle;
      op.state            = OP_READING;
    end else begin
      if (op.state != OP_READING || cycle != op.t_data + 1)
        bench_fail($sformatf("read data beat 1 for %s does not follow beat 0", op.describe()));
      op.read_data[511:256] = beat.data;
      op.poison[1]          = beat.header.poison;
      check(slc_ref_model::read_completed(op));
      finish(op);
    end
    last_progress = cycle;
  endfunction

  // --------------------------------------------------------------------------
  // Cycle
  // --------------------------------------------------------------------------

  always @(posedge mesh_clk) begin
    if (link_reset) begin
      // Requests queued before the reset are built for the old configuration
      if (!in_reset)
        waiting.delete();
      in_reset = 1;
      for (int node = 0; node < NODES; node++)
        for (int c = 0; c < CLASSES; c++)
          if (slots[node][c] != null) begin
            slots[node][c].state = OP_ABORTED;
            slots[node][c]       = null;
          end
      for (int c = 0; c < CLASSES; c++)
        grant_order[c].delete();
      for (int entry = 0; entry < 64; entry++)
        entry_busy[entry] = 0;
      send_queue.delete();
      data_queue.delete();
      held.delete();
      released.delete();
      last_grant_class = CLASSES - 1;
      req_credits   = 0;
      first_credit  = -1;
      last_progress = cycle;
      req_in_valid <= 1'b0;
      line_valid   <= 1'b0;
    end else begin
      in_reset = 0;

      if (req_in_credit) begin
        req_credits++;
        if (first_credit < 0)
          first_credit = cycle;
        if (req_credits > REQ_IN_CREDITS)
          bench_fail($sformatf("req_in credits overflow: the slice returned %0d", req_credits));
      end

      if (rsp_out_valid)
        take_response(rsp_flit_t'(rsp_out_flit));

      if (dat_out_valid && dat_out_flit[256 + HDR_OP_LSB +: 2] == DAT_READ_DATA)
        take_read_beat(dat_out_flit_t'(dat_out_flit));

      // Write data handed to the dat_in sender
      if (line_taken && data_queue.size() > 0) begin
        tile_op op;
        op = data_queue.pop_front();
        op.t_data_sent = cycle;
        op.state       = OP_COMPLETING;
        entry_busy[op.dbid] = 0;
        slc_ref_model::write_data_sent(op, cycle);
      end

      activate();
      while (released.size() > 0)
        send_queue.push_back(released.pop_front());

      // A spacing holds a request until that many cycles after the one before
      if (send_queue.size() > 0 && req_credits > 0
          && (send_queue[0].spacing == 0 || cycle + 1 >= last_send + send_queue[0].spacing)
          && !(req_stall_percent > 0 && rng.chance(req_stall_percent))) begin
        tile_op op;
        op = send_queue.pop_front();
        req_in_valid <= 1'b1;
        req_in_flit  <= request_flit(op);
        req_credits--;
        op.sends++;
        op.t_send = cycle + 1;
        last_send = cycle + 1;
        op.state  = OP_SENT;
        if (op.t_first_send < 0) begin
          op.t_first_send = cycle + 1;
          slc_ref_model::request_started(op.line);
        end
        sent_count++;
      end else begin
        req_in_valid <= 1'b0;
        if (req_credits == 0 && cycle + 1 >= window_start && cycle + 1 < window_end)
          window_no_credit++;
      end

      if (data_queue.size() > 0 && data_queue[0].t_dbid + data_queue[0].data_delay <= cycle) begin
        line_valid <= 1'b1;
        line_beat0 <= data_beat(data_queue[0], 0);
        line_beat1 <= data_beat(data_queue[0], 1);
      end else begin
        line_valid <= 1'b0;
      end

      if (!idle() && cycle - last_progress > hang_limit) begin
        string pending;
        pending = "";
        for (int node = 0; node < NODES; node++)
          for (int c = 0; c < CLASSES; c++)
            if (slots[node][c] != null && pending == "")
              pending = $sformatf("%s in state %s", slots[node][c].describe(), slots[node][c].state.name());
        bench_fail($sformatf("no response for %0d cycles, %s", hang_limit, pending));
      end
    end
  end

endmodule
