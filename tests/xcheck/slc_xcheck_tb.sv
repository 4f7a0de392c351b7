// ============================================================================
// slc_xcheck_tb.sv
// Four-state check of slice control outputs under traffic
// ============================================================================

`timescale 1ns / 1ps

module slc_xcheck_tb;

  import slc_pkg::*;
  import slc_tb_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real         MESH_PERIOD   = 1.0;
  localparam real         REG_PERIOD    = 9.973;
  localparam real         REG_OFFSET    = 3.1;
  localparam real         RESET_NS      = 30.0;
  localparam real         RESET_PHASE   = 0.37;

  localparam logic [5:0]  SLICE         = 6'd45;
  localparam logic [6:0]  MEM_NODE      = 7'd75;
  localparam logic [31:0] CTRL_VALUE    = {9'd0, MEM_NODE, 2'd0, SLICE, 7'd0, 1'b1};
  localparam logic [31:0] PARAM_VALUE   = 32'h00FF_0818;

  localparam logic [7:0]  HOT_SET       = 8'h25;
  localparam int          HOT_WRITES    = WAYS + 1;
  localparam int          MAX_OPS       = 16;
  localparam int          SINK_CREDITS  = 4;
  localparam int          SINK_DELAY    = 8;
  localparam int          FILL_DELAY    = 20;
  localparam int          COMP_DELAY    = 15;
  localparam int          BATCH_LIMIT   = 4000;
  localparam int          REG_LIMIT     = 60;
  localparam longint      RUN_LIMIT     = 20000;

  // ==========================================================================
  // Clocks, resets and the slice
  // ==========================================================================

  logic   mesh_clk   = 1'b0;
  logic   reg_clk    = 1'b0;
  logic   mesh_rst_n = 1'b0;
  logic   reg_rst_n  = 1'b0;
  logic   link_reset = 1'b1;
  bit     judging    = 0;
  longint cycle      = 0;
  string  stage      = "power-on reset";

  always #(MESH_PERIOD / 2.0) mesh_clk = ~mesh_clk;

  initial begin
    #(REG_OFFSET);
    forever
      #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge mesh_clk) begin
    cycle      <= cycle + 1;
    link_reset <= !mesh_rst_n;
  end

  logic                       req_in_valid   = 1'b0;
  logic [REQ_W-1:0]           req_in_flit    = '0;
  logic                       req_in_credit;
  logic                       req_out_valid;
  logic [REQ_W-1:0]           req_out_flit;
  logic                       req_out_credit;
  logic                       rsp_in_valid   = 1'b0;
  logic [RSP_W-1:0]           rsp_in_flit    = '0;
  logic                       rsp_in_credit;
  logic                       rsp_out_valid;
  logic [RSP_W-1:0]           rsp_out_flit;
  logic                       rsp_out_credit;
  logic                       dat_in_valid   = 1'b0;
  logic [DAT_IN_W-1:0]        dat_in_flit    = '0;
  logic                       dat_in_credit;
  logic                       dat_out_valid;
  logic [DAT_OUT_W-1:0]       dat_out_flit;
  logic                       dat_out_credit;
  logic                       rp_req         = 1'b0;
  logic                       rp_write       = 1'b0;
  logic [15:0]                rp_addr        = '0;
  logic [31:0]                rp_wdata       = '0;
  logic                       rp_ack;
  logic [31:0]                rp_rdata;
  logic [ALL_SCAN_CHAINS-1:0] scan_out;

  slc_top dut (
    .mesh_clk       (mesh_clk),
    .mesh_rst_n     (mesh_rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .req_in_valid   (req_in_valid),
    .req_in_flit    (req_in_flit),
    .req_in_credit  (req_in_credit),
    .req_out_valid  (req_out_valid),
    .req_out_flit   (req_out_flit),
    .req_out_credit (req_out_credit),
    .rsp_in_valid   (rsp_in_valid),
    .rsp_in_flit    (rsp_in_flit),
    .rsp_in_credit  (rsp_in_credit),
    .rsp_out_valid  (rsp_out_valid),
    .rsp_out_flit   (rsp_out_flit),
    .rsp_out_credit (rsp_out_credit),
    .dat_in_valid   (dat_in_valid),
    .dat_in_flit    (dat_in_flit),
    .dat_in_credit  (dat_in_credit),
    .dat_out_valid  (dat_out_valid),
    .dat_out_flit   (dat_out_flit),
    .dat_out_credit (dat_out_credit),
    .rp_req         (rp_req),
    .rp_write       (rp_write),
    .rp_addr        (rp_addr),
    .rp_wdata       (rp_wdata),
    .rp_ack         (rp_ack),
    .rp_rdata       (rp_rdata),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ({ALL_SCAN_CHAINS{1'b0}}),
    .scan_out       (scan_out)
  );

  task automatic fail(string subject, string reason);
    $display("XCHECK FAIL %s cycle %0d: %s (%s)", subject, cycle, reason, stage);
    $finish;
  endtask

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================

  localparam int CONTROLS = 10;

  logic [CONTROLS-1:0] controls;

  function automatic string control_name(int index);
    case (index)
      0:       return "req_in_credit";
      1:       return "req_out_valid";
      2:       return "rsp_in_credit";
      3:       return "rsp_out_valid";
      4:       return "dat_in_credit";
      5:       return "dat_out_valid";
      6:       return "rp_ack";
      7:       return "req_out_flit";
      8:       return "rsp_out_flit";
      default: return "dat_out_flit header";
    endcase
  endfunction

  // Judged at every falling mesh_clk edge from the first one after the
  // power-on reset is released to the end of the run, later resets included.
  // A flit counts only in a cycle in which its valid is high.
  always_comb begin
    controls[0] = req_in_credit;
    controls[1] = req_out_valid;
    controls[2] = rsp_in_credit;
    controls[3] = rsp_out_valid;
    controls[4] = dat_in_credit;
    controls[5] = dat_out_valid;
    controls[6] = rp_ack;
    controls[7] = req_out_valid === 1'b1 ? ^req_out_flit : 1'b0;
    controls[8] = rsp_out_valid === 1'b1 ? ^rsp_out_flit : 1'b0;
    controls[9] = dat_out_valid === 1'b1 ? ^dat_out_flit[DAT_OUT_W-1:BEAT_W] : 1'b0;
  end

  always @(negedge mesh_clk) begin
    if (judging)
      for (int i = 0; i < CONTROLS; i++)
        if (controls[i] !== 1'b0 && controls[i] !== 1'b1) begin
          if (i < 7)
            fail(control_name(i), $sformatf("unknown value %b", controls[i]));
          else
            fail(control_name(i), "unknown bits while its valid is high");
        end
  end

  always @(posedge mesh_clk) begin
    if (cycle > RUN_LIMIT)
      fail("watchdog", $sformatf("run still going after %0d cycles", RUN_LIMIT));
  end

  // ==========================================================================
  // Mesh stop credits for the three output links
  // ==========================================================================

  int sink_held  [3];
  int sink_owed  [3];
  int sink_delay [3];

  always @(posedge mesh_clk) begin
    logic [2:0] valids;
    logic [2:0] credits;
    valids = {dat_out_valid, rsp_out_valid, req_out_valid};
    for (int link = 0; link < 3; link++) begin
      credits[link] = 1'b0;
      if (link_reset) begin
        sink_held[link]  = 0;
        sink_owed[link]  = 0;
        sink_delay[link] = SINK_DELAY;
      end else begin
        // Initial credits wait until the slice counters have left reset
        if (sink_delay[link] > 0) begin
          sink_delay[link]--;
          if (sink_delay[link] == 0)
            sink_owed[link] = SINK_CREDITS;
        end
        if (valids[link] === 1'b1) begin
          if (sink_held[link] == 0)
            fail(control_name(2 * link + 1), "flit sent without a credit");
          sink_held[link]--;
          sink_owed[link]++;
        end
        if (sink_owed[link] > 0) begin
          credits[link] = 1'b1;
          sink_owed[link]--;
          sink_held[link]++;
        end
      end
    end
    req_out_credit <= credits[0];
    rsp_out_credit <= credits[1];
    dat_out_credit <= credits[2];
  end

  // ==========================================================================
  // Tiles
  // ==========================================================================

  // One tile node per request, src = index + 1, so the tile rule holds
  logic [3:0] op_opcode   [MAX_OPS];
  int         op_class    [MAX_OPS];
  line_t      op_line     [MAX_OPS];
  line_be_t   op_be       [MAX_OPS];
  bit         op_granted  [MAX_OPS];
  bit         op_answered [MAX_OPS];
  int         op_beats    [MAX_OPS];
  int         op_count;
  int         issued      [CLASSES];
  int         answered    [CLASSES];
  int         refused     [CLASSES];
  int         granted     [CLASSES];
  int         req_queue   [$];
  int         req_credits = 0;

  // Lines for dat_in, from tiles and memory
  logic [TXN_BITS-1:0] dat_txnid [$];
  line_data_t          dat_data  [$];
  line_be_t            dat_be    [$];
  longint              dat_due   [$];

  task automatic push_line(logic [TXN_BITS-1:0] txnid, line_data_t data, line_be_t be, longint due);
    dat_txnid.push_back(txnid);
    dat_data.push_back(data);
    dat_be.push_back(be);
    dat_due.push_back(due);
  endtask

  function automatic req_flit_t request_flit(int index);
    req_flit_t flit;
    flit         = '0;
    flit.opcode  = op_opcode[index];
    flit.src     = 7'(index + 1);
    flit.dst     = {1'b0, SLICE};
    flit.txnid   = 8'(index);
    flit.cls     = 2'(op_class[index]);
    flit.granted = op_granted[index];
    flit.addr    = op_line[index];
    return flit;
  endfunction

  function automatic line_data_t data_of(line_t line);
    return line_pattern(64'(line));
  endfunction

  task automatic add_op(logic [3:0] opcode, int cls, line_t line, line_be_t be = '1);
    op_opcode[op_count]   = opcode;
    op_class[op_count]    = cls;
    op_line[op_count]     = line;
    op_be[op_count]       = be;
    op_granted[op_count]  = 0;
    op_answered[op_count] = 0;
    op_beats[op_count]    = 0;
    issued[cls]++;
    req_queue.push_back(op_count);
    op_count++;
  endtask

  task automatic answer(int index);
    if (op_answered[index])
      fail("rsp_out_flit", $sformatf("request %0d answered twice", index));
    op_answered[index] = 1;
    answered[op_class[index]]++;
  endtask

  // Tile that a response names, checked against its request
  function automatic int request_of(logic [6:0] dst, logic [7:0] txnid, bit check_txnid);
    int index;
    index = int'(dst) - 1;
    if (index < 0 || index >= op_count || (check_txnid && txnid != 8'(index)))
      return -1;
    return index;
  endfunction

  always @(posedge mesh_clk) begin
    rsp_flit_t     rsp;
    dat_out_flit_t beat;
    int            index;

    req_in_valid <= 1'b0;

    if (link_reset) begin
      req_credits = 0;
      req_queue.delete();
    end else begin
      if (req_in_credit === 1'b1) begin
        req_credits++;
        if (req_credits > REQ_IN_CREDITS)
          fail("req_in_credit", "more credits than the port buffer holds");
      end

      if (req_queue.size() > 0 && req_credits > 0) begin
        req_in_valid <= 1'b1;
        req_in_flit  <= request_flit(req_queue.pop_front());
        req_credits--;
      end

      // Responses
      if (rsp_out_valid === 1'b1) begin
        rsp   = rsp_out_flit;
        index = request_of(rsp.dst, rsp.txnid, rsp.opcode != RSP_CREDIT_GRANT);
        if (index < 0)
          fail("rsp_out_flit", $sformatf("response %h names no request", rsp));
        case (rsp.opcode)
          RSP_RETRY_ACK: begin
            if (op_granted[index] || rsp.cls != 2'(op_class[index]))
              fail("rsp_out_flit", $sformatf("RetryAck %h for request %0d of class %0d", rsp, index, op_class[index]));
            refused[op_class[index]]++;
          end
          RSP_CREDIT_GRANT: begin
            if (op_granted[index] || rsp.cls != 2'(op_class[index]))
              fail("rsp_out_flit", $sformatf("CreditGrant %h for request %0d of class %0d", rsp, index, op_class[index]));
            op_granted[index] = 1;
            granted[op_class[index]]++;
            req_queue.push_back(index);
          end
          RSP_DBID:
            push_line(8'(rsp.dbid), data_of(op_line[index]), op_be[index], cycle);
          RSP_COMP:
            answer(index);
          default:
            fail("rsp_out_flit", $sformatf("response %h to request %0d", rsp, index));
        endcase
      end

      // Read data, beat 1 answers the request
      if (dat_out_valid === 1'b1 && dat_out_flit[BEAT_W + HDR_OP_LSB +: 2] == DAT_READ_DATA) begin
        beat  = dat_out_flit;
        index = request_of(beat.header.dst, beat.header.txnid, 1);
        if (index < 0 || op_opcode[index] != OP_READ_LINE || beat.header.beat != op_beats[index][0])
          fail("dat_out_flit", $sformatf("read data header %h", beat.header));
        op_beats[index]++;
        if (op_beats[index] == 2)
          answer(index);
      end
    end
  end

  // ==========================================================================
  // Memory controller
  // ==========================================================================

  logic [TXN_BITS-1:0] comp_txnid  [$];
  longint              comp_due    [$];
  bit                  write_req   [64];
  int                  write_beats [64];
  int                  rsp_credits = 0;
  int                  mem_reads   = 0;
  int                  mem_writes  = 0;
  int                  mem_comps   = 0;

  always @(posedge mesh_clk) begin
    req_flit_t     req;
    dat_out_flit_t beat;
    rsp_flit_t     rsp;
    int            entry;

    rsp_in_valid <= 1'b0;

    if (link_reset) begin
      rsp_credits = 0;
      comp_txnid.delete();
      comp_due.delete();
      for (int i = 0; i < 64; i++) begin
        write_req[i]   = 0;
        write_beats[i] = 0;
      end
    end else begin
      if (rsp_in_credit === 1'b1) begin
        rsp_credits++;
        if (rsp_credits > RSP_IN_CREDITS)
          fail("rsp_in_credit", "more credits than the response port holds");
      end

      if (req_out_valid === 1'b1) begin
        req   = req_out_flit;
        entry = int'(req.txnid);
        if (req.dst != MEM_NODE || req.src != {1'b0, SLICE} || entry >= TRACKER_ENTRIES)
          fail("req_out_flit", $sformatf("memory request %h", req));
        case (req.opcode)
          OP_MEM_READ: begin
            push_line(req.txnid, data_of(req.addr), '1, cycle + FILL_DELAY);
            mem_reads++;
          end
          OP_MEM_WRITE: begin
            if (write_req[entry])
              fail("req_out_flit", $sformatf("second MemWrite from entry %0d before its Comp", entry));
            write_req[entry] = 1;
            mem_writes++;
          end
          default:
            fail("req_out_flit", $sformatf("memory request %h", req));
        endcase
      end

      if (dat_out_valid === 1'b1 && dat_out_flit[BEAT_W + HDR_OP_LSB +: 2] == DAT_WRITE_DATA) begin
        beat  = dat_out_flit;
        entry = int'(beat.header.txnid);
        if (beat.header.dst != MEM_NODE || entry >= TRACKER_ENTRIES || write_beats[entry] >= 2)
          fail("dat_out_flit", $sformatf("write data header %h", beat.header));
        write_beats[entry]++;
      end

      // Comp once the MemWrite and both of its beats are in
      for (int i = 0; i < TRACKER_ENTRIES; i++)
        if (write_req[i] && write_beats[i] == 2) begin
          comp_txnid.push_back(8'(i));
          comp_due.push_back(cycle + COMP_DELAY);
          write_req[i]   = 0;
          write_beats[i] = 0;
        end

      if (comp_due.size() > 0 && comp_due[0] <= cycle && rsp_credits > 0) begin
        rsp          = '0;
        rsp.opcode   = RSP_COMP;
        rsp.src      = MEM_NODE;
        rsp.dst      = {1'b0, SLICE};
        rsp.txnid    = comp_txnid.pop_front();
        void'(comp_due.pop_front());
        rsp_in_valid <= 1'b1;
        rsp_in_flit  <= rsp;
        rsp_credits--;
        mem_comps++;
      end
    end
  end

  // ==========================================================================
  // Data in, tile write data and memory fills
  // ==========================================================================

  int           dat_credits = 0;
  bit           second_due  = 0;
  dat_in_flit_t second_beat;

  function automatic dat_in_flit_t data_beat(logic [TXN_BITS-1:0] txnid, line_data_t data, line_be_t be, bit beat);
    dat_in_flit_t flit;
    flit              = '0;
    flit.header.dst   = {1'b0, SLICE};
    flit.header.txnid = txnid;
    flit.header.beat  = beat;
    flit.be           = beat ? be[63:32] : be[31:0];
    flit.data         = beat ? data[511:256] : data[255:0];
    return flit;
  endfunction

  always @(posedge mesh_clk) begin
    dat_in_valid <= 1'b0;

    if (link_reset) begin
      dat_credits = 0;
      second_due  = 0;
      dat_txnid.delete();
      dat_data.delete();
      dat_be.delete();
      dat_due.delete();
    end else begin
      if (dat_in_credit === 1'b1) begin
        dat_credits++;
        if (dat_credits > DAT_IN_DEPTH)
          fail("dat_in_credit", "more credits than the data-in FIFO holds");
      end

      // The two beats of a line go in consecutive cycles
      if (second_due) begin
        dat_in_valid <= 1'b1;
        dat_in_flit  <= second_beat;
        dat_credits--;
        second_due    = 0;
      end else if (dat_due.size() > 0 && dat_due[0] <= cycle && dat_credits >= 2) begin
        dat_in_valid <= 1'b1;
        dat_in_flit  <= data_beat(dat_txnid[0], dat_data[0], dat_be[0], 1'b0);
        second_beat   = data_beat(dat_txnid[0], dat_data[0], dat_be[0], 1'b1);
        void'(dat_txnid.pop_front());
        void'(dat_data.pop_front());
        void'(dat_be.pop_front());
        void'(dat_due.pop_front());
        dat_credits--;
        second_due    = 1;
      end
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic reg_transfer(bit write, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(posedge reg_clk);
    rp_write <= write;
    rp_addr  <= addr;
    rp_wdata <= wdata;
    rp_req   <= 1'b1;

    waited = 0;
    do begin
      @(posedge reg_clk);
      if (++waited > REG_LIMIT)
        fail("rp_ack", $sformatf("register transfer to %04h not acknowledged in %0d reg_clk cycles", addr, REG_LIMIT));
    end while (rp_ack !== 1'b1);
    rdata   = rp_rdata;
    rp_req <= 1'b0;

    do begin
      @(posedge reg_clk);
      if (++waited > REG_LIMIT)
        fail("rp_ack", $sformatf("rp_ack of the transfer to %04h not lowered", addr));
    end while (rp_ack !== 1'b0);
  endtask

  task automatic reg_expect(logic [15:0] addr, logic [31:0] expected);
    logic [31:0] value;
    reg_transfer(1'b0, addr, '0, value);
    if (value !== expected)
      fail("rp_rdata", $sformatf("register %04h reads %h, expected %h", addr, value, expected));
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  task automatic start_batch();
    op_count = 0;
    for (int c = 0; c < CLASSES; c++) begin
      issued[c]   = 0;
      answered[c] = 0;
      refused[c]  = 0;
      granted[c]  = 0;
    end
  endtask

  // Watchdog of a batch, then every request of every class answered
  task automatic finish_batch(int pass, string name);
    int waited;
    bit done;
    waited = 0;
    do begin
      @(posedge mesh_clk);
      done = 1;
      for (int c = 0; c < CLASSES; c++)
        done &= answered[c] == issued[c];
    end while (!done && ++waited < BATCH_LIMIT);

    $display("xcheck: pass %0d %-24s answered %0d %0d %0d %0d of %0d %0d %0d %0d, refused %0d %0d %0d %0d, granted %0d %0d %0d %0d",
             pass, name, answered[0], answered[1], answered[2], answered[3], issued[0], issued[1], issued[2], issued[3],
             refused[0], refused[1], refused[2], refused[3], granted[0], granted[1], granted[2], granted[3]);

    // Every short class is reported before the run stops
    for (int c = 0; c < CLASSES; c++)
      if (answered[c] != issued[c]) begin
        $display("XCHECK FAIL class %0d cycle %0d: %s, %0d of %0d requests answered in %0d cycles, %0d refused, %0d granted (%s)",
                 c, cycle, name, answered[c], issued[c], BATCH_LIMIT, refused[c], granted[c], stage);
        done = 0;
      end
    if (!done)
      $finish;

    repeat (20)
      @(posedge mesh_clk);
  endtask

  task automatic traffic(int pass);
    logic [31:0] unused;
    int          reads_before;
    int          comps_before;

    reg_transfer(1'b1, REG_CTRL, CTRL_VALUE, unused);
    reg_expect(REG_CTRL, CTRL_VALUE);
    reg_expect(REG_PARAM, PARAM_VALUE);
    reads_before = mem_reads;
    comps_before = mem_comps;

    // WriteFulls to one set in class order, so that all but the first are
    // refused and granted, and the last one evicts a dirty line
    start_batch();
    for (int i = 0; i < HOT_WRITES; i++)
      add_op(OP_WRITE_FULL, i % CLASSES, make_line(25'(64 * pass + i + 1), HOT_SET, SLICE));
    finish_batch(pass, "writes to one set");
    for (int c = 0; c < CLASSES; c++)
      if (refused[c] == 0)
        fail($sformatf("class %0d", c), "writes to one set: no request of the class was refused");

    // Reads of the set, read misses in every bank and partial writes
    start_batch();
    for (int c = 0; c < CLASSES; c++)
      add_op(OP_READ_LINE, c, make_line(25'(64 * pass + c + 1), HOT_SET, SLICE));
    for (int bank = 0; bank < 4; bank++)
      add_op(OP_READ_LINE, bank, make_line(25'(64 * pass + 16 + bank), 8'h40 + 8'(bank), SLICE));
    add_op(OP_WRITE_PARTIAL, 2, make_line(25'(64 * pass + 24), 8'h53, SLICE), 64'h0000_FFFF_0F0F_00FF);
    add_op(OP_WRITE_PARTIAL, 3, make_line(25'(64 * pass + HOT_WRITES), HOT_SET, SLICE), 64'hFF00_0000_0000_00F0);
    finish_batch(pass, "reads and partial writes");

    if (mem_reads == reads_before || mem_comps == comps_before)
      fail("memory", "no fill or no writeback Comp in this pass");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic pulse_reset(bit mesh, bit regs, string name);
    stage = name;
    @(posedge mesh_clk);
    #(RESET_PHASE);
    if (mesh)
      mesh_rst_n = 1'b0;
    if (regs)
      reg_rst_n = 1'b0;
    #(RESET_NS);
    mesh_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    stage = {"after ", name};
  endtask

  initial begin
    #(RESET_NS + RESET_PHASE);
    mesh_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    @(posedge mesh_clk);
    judging = 1;
    stage   = "after power-on reset";
    traffic(0);

    pulse_reset(1, 0, "mesh reset");
    traffic(1);
    pulse_reset(0, 1, "register reset");
    traffic(2);
    pulse_reset(1, 1, "both resets");
    traffic(3);

    $display("xcheck: %0d cycles, %0d MemReads, %0d MemWrites, %0d Comps from memory",
             cycle, mem_reads, mem_writes, mem_comps);
    $display("XCHECK PASS");
    $finish;
  end

endmodule
