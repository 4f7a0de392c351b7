// ============================================================================
// slc_tb.sv
// Self-checking testbench of the cache slice
// ============================================================================

`timescale 1ns / 1ps

module slc_tb;

  import slc_pkg::*;
  import slc_tb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // reg_clk runs at 9.973 ns from a 3.1 ns offset, so its phase against
  // mesh_clk drifts by 27 ps a period and every crossing phase is visited.
  localparam real REG_PERIOD = 9.973;
  localparam real REG_OFFSET = 3.1;

  real    mesh_period = 1.0;
  logic   mesh_clk    = 1'b0;
  logic   reg_clk     = 1'b0;
  logic   mesh_rst_n  = 1'b0;
  logic   reg_rst_n   = 1'b0;
  longint cycle       = 0;
  logic   link_reset  = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", mesh_period))
      mesh_period = 1.0;
    forever
      #(mesh_period / 2.0) mesh_clk = ~mesh_clk;
  end

  initial begin
    #(REG_OFFSET);
    forever
      #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge mesh_clk) begin
    cycle      <= cycle + 1;
    bench_cycle = cycle + 1;
  end

  always @(posedge mesh_clk)
    link_reset <= !mesh_rst_n;

  // ==========================================================================
  // Slice and mesh models
  // ==========================================================================

  logic                       req_in_valid;
  logic [REQ_W-1:0]           req_in_flit;
  logic                       req_in_credit;
  logic                       req_out_valid;
  logic [REQ_W-1:0]           req_out_flit;
  logic                       req_out_credit;
  logic                       rsp_in_valid;
  logic [RSP_W-1:0]           rsp_in_flit;
  logic                       rsp_in_credit;
  logic                       rsp_out_valid;
  logic [RSP_W-1:0]           rsp_out_flit;
  logic                       rsp_out_credit;
  logic                       dat_in_valid;
  logic [DAT_IN_W-1:0]        dat_in_flit;
  logic                       dat_in_credit;
  logic                       dat_out_valid;
  logic [DAT_OUT_W-1:0]       dat_out_flit;
  logic                       dat_out_credit;
  logic                       rp_req;
  logic                       rp_write;
  logic [15:0]                rp_addr;
  logic [31:0]                rp_wdata;
  logic                       rp_ack;
  logic [31:0]                rp_rdata;
  logic [ALL_SCAN_CHAINS-1:0] scan_out;

  logic                       tile_line_valid;
  logic [DAT_IN_W-1:0]        tile_line_beat0;
  logic [DAT_IN_W-1:0]        tile_line_beat1;
  logic                       tile_line_taken;
  logic                       memory_line_valid;
  logic [DAT_IN_W-1:0]        memory_line_beat0;
  logic [DAT_IN_W-1:0]        memory_line_beat1;
  logic                       memory_line_taken;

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
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  slc_tb_tiles u_tiles (
    .mesh_clk      (mesh_clk),
    .link_reset    (link_reset),
    .cycle         (cycle),
    .req_in_valid  (req_in_valid),
    .req_in_flit   (req_in_flit),
    .req_in_credit (req_in_credit),
    .rsp_out_valid (rsp_out_valid),
    .rsp_out_flit  (rsp_out_flit),
    .dat_out_valid (dat_out_valid),
    .dat_out_flit  (dat_out_flit),
    .line_valid    (tile_line_valid),
    .line_beat0    (tile_line_beat0),
    .line_beat1    (tile_line_beat1),
    .line_taken    (tile_line_taken)
  );

  slc_tb_memory u_memory (
    .mesh_clk      (mesh_clk),
    .link_reset    (link_reset),
    .cycle         (cycle),
    .req_out_valid (req_out_valid),
    .req_out_flit  (req_out_flit),
    .dat_out_valid (dat_out_valid),
    .dat_out_flit  (dat_out_flit),
    .rsp_in_valid  (rsp_in_valid),
    .rsp_in_flit   (rsp_in_flit),
    .rsp_in_credit (rsp_in_credit),
    .line_valid    (memory_line_valid),
    .line_beat0    (memory_line_beat0),
    .line_beat1    (memory_line_beat1),
    .line_taken    (memory_line_taken)
  );

  slc_tb_dat_in u_dat_in (
    .mesh_clk      (mesh_clk),
    .link_reset    (link_reset),
    .dat_in_valid  (dat_in_valid),
    .dat_in_flit   (dat_in_flit),
    .dat_in_credit (dat_in_credit),
    .tile_valid    (tile_line_valid),
    .tile_beat0    (tile_line_beat0),
    .tile_beat1    (tile_line_beat1),
    .tile_taken    (tile_line_taken),
    .memory_valid  (memory_line_valid),
    .memory_beat0  (memory_line_beat0),
    .memory_beat1  (memory_line_beat1),
    .memory_taken  (memory_line_taken)
  );

  slc_tb_credit_sink #(.NAME("req_out")) u_req_out_sink (
    .mesh_clk   (mesh_clk),
    .link_reset (link_reset),
    .valid      (req_out_valid),
    .credit     (req_out_credit)
  );

  slc_tb_credit_sink #(.NAME("rsp_out")) u_rsp_out_sink (
    .mesh_clk   (mesh_clk),
    .link_reset (link_reset),
    .valid      (rsp_out_valid),
    .credit     (rsp_out_credit)
  );

  slc_tb_credit_sink #(.NAME("dat_out")) u_dat_out_sink (
    .mesh_clk   (mesh_clk),
    .link_reset (link_reset),
    .valid      (dat_out_valid),
    .credit     (dat_out_credit)
  );

  slc_tb_reg_master u_reg (
    .reg_clk    (reg_clk),
    .mesh_rst_n (mesh_rst_n),
    .reg_rst_n  (reg_rst_n),
    .rp_req     (rp_req),
    .rp_write   (rp_write),
    .rp_addr    (rp_addr),
    .rp_wdata   (rp_wdata),
    .rp_ack     (rp_ack),
    .rp_rdata   (rp_rdata)
  );

  slc_tb_checker u_checker (
    .mesh_clk      (mesh_clk),
    .mesh_rst_n    (mesh_rst_n),
    .link_reset    (link_reset),
    .cycle         (cycle),
    .req_in_valid  (req_in_valid),
    .req_in_credit (req_in_credit),
    .req_out_valid (req_out_valid),
    .req_out_flit  (req_out_flit),
    .rsp_in_credit (rsp_in_credit),
    .rsp_out_valid (rsp_out_valid),
    .rsp_out_flit  (rsp_out_flit),
    .dat_in_valid  (dat_in_valid),
    .dat_in_flit   (dat_in_flit),
    .dat_in_credit (dat_in_credit),
    .dat_out_valid (dat_out_valid),
    .dat_out_flit  (dat_out_flit)
  );

  // ==========================================================================
  // Common steps
  // ==========================================================================

  localparam logic [5:0] TEST_SLICE      = 6'd45;
  localparam logic [6:0] TEST_MEM_NODE   = 7'd75;
  localparam longint     CYCLE_LIMIT     = 400000;
  localparam int         WORKLOAD_WINDOW = 10000;
  localparam int         CREDIT_HOLD     = 300;
  localparam int         PLRU_SET        = 8'h5A;

  string       test_name;
  int          seed;
  bench_random rng;
  bit          used_tags [logic [24:0]];
  int          nodes [$] = '{3, 11, 18, 26, 37, 44, 52, 63};

  real mesh_reset_ns;
  real reg_reset_ns;

  // Watchdog
  always @(posedge mesh_clk)
    if (cycle > CYCLE_LIMIT)
      bench_fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, CYCLE_LIMIT));

  task automatic run(int count);
    repeat (count) @(posedge mesh_clk);
  endtask

  function automatic void expect_true(bit condition, string message);
    if (!condition)
      bench_fail(message);
  endfunction

  function automatic logic [24:0] fresh_tag();
    logic [24:0] tag;
    do
      tag = 25'(rng.next());
    while (used_tags.exists(tag));
    used_tags[tag] = 1;
    return tag;
  endfunction

  function automatic line_t fresh_line(int set);
    return make_line(fresh_tag(), 8'(set), slc_ref_model::slice());
  endfunction

  function automatic line_data_t fresh_data();
    return line_pattern(rng.next());
  endfunction

  // --------------------------------------------------------------------------
  // Operations
  // --------------------------------------------------------------------------

  function automatic tile_op read_line(int tile, int cls, line_t line);
    return u_tiles.issue(tile, cls, OP_READ_LINE, line, '0, '0);
  endfunction

  function automatic tile_op write_full(int tile, int cls, line_t line, line_data_t data);
    return u_tiles.issue(tile, cls, OP_WRITE_FULL, line, data, '1);
  endfunction

  function automatic tile_op write_partial(int tile, int cls, line_t line, line_data_t data, line_be_t be);
    return u_tiles.issue(tile, cls, OP_WRITE_PARTIAL, line, data, be);
  endfunction

  task automatic wait_done(tile_op op, int limit = 20000);
    int waited;
    waited = 0;
    while (!op.finished()) begin
      @(posedge mesh_clk);
      waited++;
      if (waited > limit)
        bench_fail($sformatf("%s not answered in %0d cycles (state %s)", op.describe(), limit, op.state.name()));
    end
  endtask

  task automatic wait_idle(int limit = 60000);
    int waited;
    waited = 0;
    while (!(u_tiles.idle() && u_memory.idle())) begin
      @(posedge mesh_clk);
      waited++;
      if (waited > limit)
        bench_fail($sformatf("traffic not finished in %0d cycles, %0d requests open, %s",
                             limit, u_tiles.outstanding(), u_memory.status()));
    end
    run(4);
    u_tiles.check_quiet();
  endtask

  task automatic wait_refused(tile_op op, int limit = 3000);
    int waited;
    waited = 0;
    while (op.refusals == 0) begin
      @(posedge mesh_clk);
      waited++;
      if (waited > limit)
        bench_fail($sformatf("%s not refused in %0d cycles (state %s)", op.describe(), limit, op.state.name()));
    end
  endtask

  task automatic wait_granted(tile_op op, int limit = 3000);
    int waited;
    waited = 0;
    while (!op.granted) begin
      @(posedge mesh_clk);
      waited++;
      if (waited > limit)
        bench_fail($sformatf("%s not granted in %0d cycles (state %s)", op.describe(), limit, op.state.name()));
    end
  endtask

  task automatic wait_dbid(tile_op op, int limit = 3000);
    int waited;
    waited = 0;
    while (op.t_dbid < 0) begin
      @(posedge mesh_clk);
      waited++;
      if (waited > limit)
        bench_fail($sformatf("%s has no DBIDResp after %0d cycles (state %s)", op.describe(), limit, op.state.name()));
    end
  endtask

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  task automatic reg_wait();
    while (u_reg.busy)
      @(posedge reg_clk);
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    u_reg.start(1'b1, addr, data);
    reg_wait();
    slc_ref_model::register_written(addr, data);
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    u_reg.start(1'b0, addr, '0);
    reg_wait();
    data = u_reg.rdata;
  endtask

  task automatic reg_expect(logic [15:0] addr, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      bench_fail($sformatf("register %04h reads %08h, expected %08h (mask %08h)", addr, data, expected, mask));
  endtask

  task automatic expect_reset_registers();
    reg_expect(REG_CTRL, slc_ref_model::CTRL_RESET);
    reg_expect(REG_PARAM, slc_ref_model::param_value());
    for (int c = 0; c < CLASSES; c++)
      reg_expect(REG_CLASS_LIMIT + 16'(4 * c), TRACKER_ENTRIES);
    reg_expect(REG_ERR_STATUS, '0);
    reg_expect(REG_ERR_COUNT, '0);
    reg_expect(REG_ERR_FIRST, '0, 32'h8000_0000);
    reg_expect(REG_ERR_INJECT, '0);
  endtask

  task automatic configure();
    reg_write(REG_CTRL, {9'b0, TEST_MEM_NODE, 2'b0, TEST_SLICE, 7'b0, 1'b1});
    reg_expect(REG_CTRL, slc_ref_model::ctrl);
  endtask

  task automatic clear_errors();
    reg_write(REG_ERR_STATUS, 32'h1F);
    reg_write(REG_ERR_COUNT, '0);
    reg_write(REG_ERR_FIRST, 32'h8000_0000);
    reg_expect(REG_ERR_STATUS, '0);
    reg_expect(REG_ERR_COUNT, '0);
    reg_expect(REG_ERR_FIRST, '0, 32'h8000_0000);
  endtask

  // ERR_FIRST fields: set, way, beat, word, source, uncorrectable, valid
  task automatic expect_first_error(int set, int way, int beat, int word, bit data, bit uncorrectable,
                                    output logic [7:0] syndrome);
    logic [31:0] value;
    reg_read(REG_ERR_FIRST, value);
    syndrome = value[23:16];
    if (!value[31] || value[7:0] != 8'(set) || value[10:8] != 3'(way) || value[14] != data
        || value[15] != uncorrectable || value[23:16] == '0
        || (data && (value[11] != beat[0] || value[13:12] != 2'(word))))
      bench_fail($sformatf("ERR_FIRST %08h, expected set %02h way %0d beat %0d word %0d source %0d uncorrectable %0d",
                           value, set, way, beat, word, data, uncorrectable));
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic wait_init();
    int waited;
    waited = 0;
    while (link_reset)
      @(posedge mesh_clk);
    while (u_tiles.first_credit < 0) begin
      @(posedge mesh_clk);
      waited++;
      if (waited > 2000)
        bench_fail("no req_in credit within 2000 cycles of the mesh reset");
    end
    expect_true(u_checker.first_req_credit - u_checker.release_cycle >= 256,
                $sformatf("req_in credit %0d cycles after the mesh reset, before the tag initialization",
                          u_checker.first_req_credit - u_checker.release_cycle));
    expect_true(u_checker.first_rsp_credit >= 0 && u_checker.first_rsp_credit - u_checker.release_cycle <= 16,
                "rsp_in credits do not start right after the mesh reset");
    expect_true(u_checker.first_dat_credit >= 0 && u_checker.first_dat_credit - u_checker.release_cycle <= 16,
                "dat_in credits do not start right after the mesh reset");
  endtask

  task automatic power_on();
    mesh_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    #(50.3);
    mesh_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    wait_init();
    expect_reset_registers();
  endtask

  // Asserted a fraction of a period after a mesh_clk edge
  task automatic mesh_reset(real phase);
    @(posedge mesh_clk);
    #(phase * mesh_period);
    mesh_rst_n = 1'b0;
    #(mesh_reset_ns);
    mesh_rst_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Random traffic
  // --------------------------------------------------------------------------

  line_t pool [$];

  function automatic void build_pool(int hot_sets, int lines_per_hot_set, int spread_lines);
    pool.delete();
    for (int h = 0; h < hot_sets; h++) begin
      int set;
      set = (h * 37 + 5) % SETS;
      for (int i = 0; i < lines_per_hot_set; i++)
        pool.push_back(fresh_line(set));
    end
    for (int i = 0; i < spread_lines; i++)
      pool.push_back(fresh_line(rng.below(SETS)));
  endfunction

  function automatic line_be_t random_be();
    case (rng.below(6))
      0:       return rng.next() & rng.next();
      1:       return rng.next();
      2:       return 64'hFF << (8 * rng.below(8));
      3:       return 64'hFFFF_FFFF << (32 * rng.below(2));
      4:       return '1;
      default: return 64'(1) << rng.below(64);
    endcase
  endfunction

  function automatic tile_op random_op(int data_delay_max);
    tile_op op;
    line_t  line;
    int     pick;
    line = pool[rng.below(pool.size())];
    pick = rng.below(100);
    if (pick < 40) begin
      op = read_line(-1, 0, line);
    end else if (pick < 68) begin
      op = u_tiles.issue(-1, 0, OP_WRITE_FULL, line, fresh_data(), rng.chance(30) ? line_be_t'(rng.next()) : '1);
    end else if (pick < 97) begin
      op = write_partial(-1, 0, line, fresh_data(), random_be());
    end else begin
      logic [3:0] opcode;
      opcode = rng.chance(20) ? 4'd0 : 4'(rng.range(4, 15));
      op = u_tiles.issue(-1, 0, opcode, line, '0, '0);
      op.expect_error = 1;
    end
    op.data_delay = rng.range(0, data_delay_max);
    return op;
  endfunction

  task automatic random_traffic(int count, int window, int data_delay_max, int stray_percent = 0);
    int issued;
    issued = 0;
    while (issued < count) begin
      @(posedge mesh_clk);
      if (stray_percent > 0 && rng.chance(stray_percent))
        u_dat_in.send_stray(8'(rng.range(TRACKER_ENTRIES, 255)));
      while (issued < count && u_tiles.free_slots() > 0 && u_tiles.outstanding() < window) begin
        void'(random_op(data_delay_max));
        issued++;
      end
    end
  endtask

  // ==========================================================================
  // workload
  // ==========================================================================

  task automatic test_workload();
    line_t  lines [SETS];
    int     write_busy [SETS];
    tile_op live [$];
    tile_op window_ops [$];
    bit     next_write;
    int     sub_array;
    longint start;
    longint stop;
    longint reads_before;
    longint writes_before;
    longint accepted;
    int     latency [4];
    int     sub_array_latency [4][4];
    int     worst;
    real    window_ns;

    u_req_out_sink.configure(16, 0, 1);
    u_rsp_out_sink.configure(16, 0, 2);
    u_dat_out_sink.configure(16, 0, 3);
    power_on();
    configure();
    // Sixteen tiles, so a request slot is always free
    begin
      int workload_tiles [$];
      for (int tile = 0; tile < 16; tile++)
        workload_tiles.push_back(1 + 4 * tile);
      u_tiles.set_tiles(workload_tiles);
    end

    // One dirty line in every set
    for (int set = 0; set < SETS; set++) begin
      lines[set]      = fresh_line(set);
      write_busy[set] = 0;
      void'(write_full(-1, 0, lines[set], fresh_data()));
    end
    wait_idle();
    reads_before  = u_memory.read_count;
    writes_before = u_memory.write_count;

    // Alternating read hits and writes to dirty lines, never to a set with a
    // write in flight. Writes step through the sixteen sub-arrays, so every
    // bank takes one line in eight cycles, and reads go two banks ahead.
    start                  = cycle + 1000;
    stop                   = start + WORKLOAD_WINDOW;
    u_checker.window_start = start;
    u_checker.window_end   = stop;
    u_tiles.window_start   = start;
    u_tiles.window_end     = stop;
    next_write             = 0;
    sub_array              = 0;
    while (cycle < stop) begin
      @(posedge mesh_clk);
      for (int i = 0; i < live.size(); ) begin
        if (live[i].finished()) begin
          if (live[i].is_write())
            write_busy[set_of(live[i].line)]--;
          live.delete(i);
        end else begin
          i++;
        end
      end
      while (u_tiles.waiting.size() < 4) begin
        int     set;
        int     low;
        tile_op op;
        low = next_write ? sub_array : (sub_array + 2) % 16;
        set = 16 * rng.below(16) + 4 * (low / 4) + low % 4;
        for (int tries = 0; tries < 32 && write_busy[set] != 0; tries++)
          set = 16 * rng.below(16) + 4 * (low / 4) + low % 4;
        if (write_busy[set] != 0)
          break;
        if (next_write) begin
          op = write_full(-1, 0, lines[set], fresh_data());
          write_busy[set]++;
          sub_array = (sub_array + 5) % 16;
        end else begin
          op = read_line(-1, 0, lines[set]);
        end
        next_write = !next_write;
        live.push_back(op);
        window_ops.push_back(op);
      end
    end
    wait_idle();

    expect_true(u_memory.read_count == reads_before && u_memory.write_count == writes_before,
                "the workload missed in the cache");

    accepted = 0;
    foreach (window_ops[i])
      if (window_ops[i].t_send >= start && window_ops[i].t_send < stop && !window_ops[i].error_seen)
        accepted++;

    // Hit latency of every sub-array on an idle slice
    worst = 0;
    for (int bank = 0; bank < 4; bank++) begin
      latency[bank] = 0;
      for (int sub = 0; sub < 4; sub++) begin
        tile_op op;
        run(50);
        op = read_line(nodes[0], 0, lines[bank + 4 * sub + 16 * rng.below(SETS / 16)]);
        wait_done(op);
        sub_array_latency[bank][sub] = int'(op.t_data - op.t_send);
        if (sub_array_latency[bank][sub] > latency[bank])
          latency[bank] = sub_array_latency[bank][sub];
      end
      if (latency[bank] > worst)
        worst = latency[bank];
    end
    expect_true(u_memory.read_count == reads_before && u_memory.write_count == writes_before,
                "an idle read missed in the cache");

    window_ns = WORKLOAD_WINDOW * mesh_period;
    $display("window of %0d cycles from cycle %0d: %0d dat_out beats, %0d dat_in beats, %0d requests, %0d accepted, %0d rsp_out flits, %0d RetryAck in the run",
             WORKLOAD_WINDOW, start, u_checker.window_dat_out, u_checker.window_dat_in, u_checker.window_req_in,
             accepted, u_checker.window_rsp_out, u_checker.retry_acks);
    if (u_checker.window_req_in < WORKLOAD_WINDOW) begin
      string idle;
      idle = "";
      foreach (u_checker.window_idle[i])
        idle = {idle, $sformatf(" %0d", u_checker.window_idle[i])};
      $display("req_in idle in %0d cycles of the window, the first in cycles%s; %0d of them without a req_in credit",
               WORKLOAD_WINDOW - u_checker.window_req_in, idle, u_tiles.window_no_credit);
    end
    $display("FIGURE dat_out_gbps %.2f", u_checker.window_dat_out * 32.0 / window_ns);
    $display("FIGURE dat_in_gbps %.2f", u_checker.window_dat_in * 32.0 / window_ns);
    $display("FIGURE req_per_cycle %.3f", accepted / real'(WORKLOAD_WINDOW));
    for (int bank = 0; bank < 4; bank++)
      $display("FIGURE hit_latency_bank%0d_cycles %0d", bank, latency[bank]);
    $display("FIGURE hit_latency_cycles %0d", worst);
    for (int bank = 0; bank < 4; bank++)
      for (int sub = 0; sub < 4; sub++)
        $display("FIGURE hit_latency_bank%0d_sub%0d_cycles %0d", bank, sub, sub_array_latency[bank][sub]);

    for (int bank = 1; bank < 4; bank++)
      expect_true(latency[bank] == latency[0],
                  $sformatf("read hit latency of bank %0d is %0d cycles, bank 0 takes %0d",
                            bank, latency[bank], latency[0]));
    for (int bank = 0; bank < 4; bank++)
      for (int sub = 0; sub < 4; sub++)
        expect_true(sub_array_latency[bank][sub] == sub_array_latency[0][0],
                    $sformatf("read hit latency of bank %0d sub-array %0d is %0d cycles, bank 0 sub-array 0 takes %0d",
                              bank, sub, sub_array_latency[bank][sub], sub_array_latency[0][0]));
  endtask

  // ==========================================================================
  // reset_mesh
  // ==========================================================================

  task automatic test_reset_mesh();
    line_t       dirty_line;
    line_t       after_line;
    tile_op      op;
    tile_op      first;
    tile_op      held [$];

    power_on();
    configure();
    u_tiles.set_tiles(nodes);
    build_pool(4, 12, 40);

    // A dirty line that only the cache holds
    dirty_line = fresh_line(8'h6C);
    op = write_full(nodes[0], 0, dirty_line, fresh_data());
    wait_done(op);
    random_traffic(60, 24, 8);
    run(150);

    mesh_reset(0.37);

    // Queued now, sent in the first cycle that a credit allows
    after_line = make_line(tag_of(dirty_line), set_of(dirty_line), slc_ref_model::slice());
    first = read_line(nodes[1], 2, after_line);

    // Beats for entries that no longer wait for data are dropped
    while (link_reset)
      @(posedge mesh_clk);
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++)
      u_dat_in.send_stray(8'(entry));
    wait_init();
    wait_done(first);
    expect_true(first.t_first_send == u_tiles.first_credit + 1,
                $sformatf("first request after the mesh reset sent in cycle %0d, the first credit came in cycle %0d",
                          first.t_first_send, u_tiles.first_credit));
    expect_true(u_memory.read_cycle.exists(after_line),
                "a line cached before the mesh reset was served without a fill");

    expect_reset_registers();

    // Evict every way of the sets that held dirty lines before the reset
    for (int i = 0; i < 2 * WAYS; i++) begin
      void'(write_full(-1, 0, fresh_line(set_of(dirty_line)), fresh_data()));
      void'(write_full(-1, 0, fresh_line(set_of(pool[0])), fresh_data()));
    end
    wait_idle();

    // The slice number stays at its reset value because cached lines rebuild PA[11:6] from it
    build_pool(4, 12, 40);
    random_traffic(150, 24, 8);
    wait_idle();

    // Stale steering after a reset. Every entry waits for write data into
    // way 0 of its own set when the reset comes, and late beats for those
    // entries must not reach the new lines in the same rows.
    mesh_reset(0.61);
    wait_init();
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      op = write_full(40 + entry / CLASSES, entry % CLASSES, fresh_line(8'h13 + 8'(entry * 7)), fresh_data());
      op.data_delay = 100000;
      held.push_back(op);
    end
    foreach (held[i])
      wait_dbid(held[i]);
    mesh_reset(0.23);
    wait_init();
    foreach (held[i])
      if (held[i].dbid != 0) begin
        line_t  placed;
        tile_op read;
        placed = fresh_line(set_of(held[i].line));
        op     = write_full(nodes[0], 0, placed, fresh_data());
        wait_done(op);
        u_dat_in.send_stray(8'(held[i].dbid));
        run(40);
        read = read_line(nodes[1], 1, placed);
        wait_done(read);
      end
  endtask

  // ==========================================================================
  // reset_reg
  // ==========================================================================

  task automatic test_reset_reg();
    logic [31:0] programmed;
    logic [15:0] unmapped [$] = '{16'h0008, 16'h000C, 16'h002C, 16'h0034, 16'h0100, 16'hFFFC};

    power_on();
    configure();
    u_tiles.set_tiles(nodes);
    build_pool(4, 12, 40);
    reg_write(REG_CLASS_LIMIT + 16'h4, 20);
    programmed = slc_ref_model::ctrl;

    for (int k = 0; k < 12; k++) begin
      bit          write;
      logic [31:0] data;
      logic [15:0] addr;

      repeat (20)
        void'(random_op(4));

      write = (k % 3) != 2;
      addr  = write ? REG_ERR_INJECT : REG_CTRL;
      data  = {15'b0, k[0], 1'b0, 7'(8'h40 + k), 1'b0, 7'(k + 3)};
      u_reg.drop_on_reset = k[0];
      u_reg.start(write, addr, data);

      // Reset in reg_clk cycle k of the transfer
      @(posedge reg_clk);
      repeat (k)
        @(posedge reg_clk);
      #(0.27 * REG_PERIOD);
      reg_rst_n = 1'b0;
      #(reg_reset_ns);
      reg_rst_n = 1'b1;

      // A transfer in the first cycle after the reset
      if (!u_reg.busy) begin
        if (!write && u_reg.rdata !== programmed)
          bench_fail($sformatf("CTRL read before reg_rst_n returned %08h, expected %08h", u_reg.rdata, programmed));
        u_reg.start(1'b0, REG_CTRL, '0);
        reg_wait();
        if (u_reg.rdata !== programmed)
          bench_fail($sformatf("CTRL read after reg_rst_n returned %08h, expected %08h", u_reg.rdata, programmed));
      end else begin
        reg_wait();
        if (!write && u_reg.rdata !== programmed)
          bench_fail($sformatf("CTRL read across reg_rst_n returned %08h, expected %08h", u_reg.rdata, programmed));
      end
      if (write)
        slc_ref_model::register_written(addr, data);
      reg_expect(REG_ERR_INJECT, slc_ref_model::register_value(REG_ERR_INJECT));
      reg_expect(REG_CTRL, programmed);
    end

    reg_expect(REG_CLASS_LIMIT + 16'h4, 20);

    // Unmapped addresses and rp_addr[1:0]
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], '0);
    end
    for (int low = 1; low < 4; low++)
      reg_expect(REG_CTRL + 16'(low), programmed);
    reg_expect(REG_CTRL, programmed);
    reg_expect(REG_PARAM, slc_ref_model::param_value());
    reg_expect(REG_CLASS_LIMIT + 16'h4, 20);
    reg_expect(REG_ERR_STATUS, '0);
    reg_expect(REG_ERR_COUNT, '0);
    reg_expect(REG_ERR_INJECT, slc_ref_model::register_value(REG_ERR_INJECT));
    wait_idle();
  endtask

  // ==========================================================================
  // reset_both
  // ==========================================================================

  task automatic test_reset_both();
    logic [31:0] programmed;

    power_on();
    configure();
    u_tiles.set_tiles(nodes);

    // Both resets from a random state, with a register read in flight
    for (int round = 0; round < 3; round++) begin
      build_pool(4, 12, 40);
      repeat (rng.range(20, 60))
        void'(random_op(6));
      run(rng.range(50, 400));
      programmed = slc_ref_model::ctrl;
      u_reg.drop_on_reset = rng.below(2);
      u_reg.start(1'b0, REG_CTRL, '0);
      repeat (rng.range(0, 8))
        @(posedge reg_clk);
      #(rng.range(1, 9) * 1.03);
      mesh_rst_n = 1'b0;
      reg_rst_n  = 1'b0;
      #(mesh_reset_ns);
      mesh_rst_n = 1'b1;
      reg_rst_n  = 1'b1;
      reg_wait();
      if (u_reg.rdata !== (u_reg.cut ? slc_ref_model::CTRL_RESET : programmed))
        bench_fail($sformatf("CTRL read across both resets returned %08h (cut %0d)", u_reg.rdata, u_reg.cut));
      wait_init();
      expect_reset_registers();
      configure();
      build_pool(4, 12, 40);
      random_traffic(60, 24, 6);
      wait_idle();
    end

    // Mesh reset in each reg_clk cycle of a register read
    for (int k = 0; k < 12; k++) begin
      configure();
      programmed = slc_ref_model::ctrl;
      u_reg.drop_on_reset = k[0];
      u_reg.start(1'b0, REG_CTRL, '0);
      @(posedge reg_clk);
      repeat (k)
        @(posedge reg_clk);
      #(0.41 * REG_PERIOD);
      mesh_rst_n = 1'b0;
      #(mesh_reset_ns);
      mesh_rst_n = 1'b1;
      reg_wait();
      if (u_reg.acked_at_reset && u_reg.rdata !== programmed)
        bench_fail($sformatf("CTRL read acknowledged as the mesh reset started returned %08h, expected %08h",
                             u_reg.rdata, programmed));
      if (u_reg.rdata !== (u_reg.cut ? slc_ref_model::CTRL_RESET : programmed))
        bench_fail($sformatf("CTRL read across the mesh reset in reg_clk cycle %0d returned %08h (cut %0d)",
                             k, u_reg.rdata, u_reg.cut));
      wait_init();
      reg_expect(REG_CTRL, slc_ref_model::CTRL_RESET);
    end

    configure();
    build_pool(4, 12, 40);
    random_traffic(100, 24, 6);
    wait_idle();
  endtask

  // ==========================================================================
  // retry
  // ==========================================================================

  task automatic test_retry();
    tile_op a;
    tile_op b;
    tile_op c;
    tile_op d;
    tile_op e;
    tile_op f;
    tile_op hit;
    tile_op order [6];
    line_t  cached;
    line_t  line_a;
    line_t  line_b;

    power_on();
    configure();
    u_tiles.set_tiles(nodes);
    u_memory.configure(150, 150, 20, 20, 7);

    // Class 0 refused while only class 1 holds an entry
    line_a = fresh_line(8'h31);
    line_b = fresh_line(8'h31);
    a = read_line(nodes[0], 1, line_a);
    run(20);
    b = read_line(nodes[1], 0, line_b);
    wait_idle();
    expect_true(b.refusals == 1 && b.t_grant > b.t_refused,
                "a request of a class that holds no entry was not refused and granted");

    // CLASS_LIMIT 0 blocks the class until it is raised
    cached = fresh_line(8'h44);
    hit = write_full(nodes[5], 0, cached, fresh_data());
    wait_done(hit);
    reg_write(REG_CLASS_LIMIT + 16'h8, 0);
    reg_expect(REG_CLASS_LIMIT + 16'h8, 0);
    c = write_full(nodes[2], 2, fresh_line(8'h52), fresh_data());
    run(200);
    expect_true(c.state == OP_REFUSED && c.t_grant < 0, "a class at CLASS_LIMIT 0 was served or granted");
    hit = read_line(nodes[5], 2, cached);
    wait_done(hit);
    expect_true(hit.refusals == 0, "a read hit was refused for its class limit");
    reg_write(REG_CLASS_LIMIT + 16'h8, 1);
    wait_done(c);
    expect_true(c.t_grant > 0, "raising CLASS_LIMIT did not grant the refused class");

    // One entry for the class, the second request waits for the first fill
    d = read_line(nodes[3], 2, fresh_line(8'h63));
    run(10);
    e = read_line(nodes[4], 2, fresh_line(8'h74));
    wait_idle();
    expect_true(e.refusals == 1 && e.t_grant > u_memory.fill_sent[d.line],
                "a class at its limit was granted before its entry was freed");
    reg_write(REG_CLASS_LIMIT + 16'h8, TRACKER_ENTRIES);

    // Grants follow the order of the refusals
    reg_write(REG_CLASS_LIMIT + 16'hC, 1);
    order[0] = read_line(nodes[0], 3, fresh_line(8'h85));
    run(10);
    for (int i = 1; i < 6; i++)
      order[i] = read_line(nodes[i], 3, fresh_line(8'h85 + 8'(17 * i)));
    wait_idle();
    for (int i = 1; i < 6; i++)
      expect_true(order[i].refusals == 1 && (i == 1 || order[i].t_grant > order[i - 1].t_grant),
                  $sformatf("grant %0d of class 3 out of refusal order", i));
    reg_write(REG_CLASS_LIMIT + 16'hC, TRACKER_ENTRIES);

    // Granted resends to a set in flight wait in their entries and replay
    u_memory.configure(200, 200, 20, 20, 8);
    cached = fresh_line(8'hA6);
    hit = write_full(nodes[6], 0, cached, fresh_data());
    wait_done(hit);
    a = read_line(nodes[0], 0, fresh_line(8'hA6));
    run(20);
    b = read_line(nodes[1], 1, fresh_line(8'hA6));
    c = read_line(nodes[2], 2, cached);
    d = write_full(nodes[3], 3, fresh_line(8'hA6), fresh_data());
    wait_idle();
    expect_true(b.refusals == 1 && c.refusals == 1 && d.refusals == 1,
                "requests to a set in flight were not refused once");
    expect_true(u_memory.read_cycle[b.line] > u_memory.fill_sent[a.line],
                "a waiting read miss reached memory before the set was released");
    expect_true(d.t_dbid > u_memory.fill_sent[a.line],
                "a waiting write was accepted before the set was released");

    // Two requests to one set in consecutive cycles, every pairing of kinds
    u_memory.configure(30, 50, 20, 40, 9);
    for (int first = 0; first < 5; first++)
      for (int second = 0; second < 5; second++) begin
        line_t  lines [2];
        int     set;
        set = (8'h10 + 8'(first * 5 + second) * 8'd7) % SETS;
        for (int i = 0; i < 2; i++) begin
          lines[i] = fresh_line(set);
          void'(write_full(nodes[i], 0, lines[i], fresh_data()));
        end
        wait_idle();
        for (int i = 0; i < 2; i++) begin
          int     kind;
          line_t  target;
          kind   = i ? second : first;
          target = (kind == 1 || kind == 3) ? fresh_line(set) : lines[(first + second + i) % 2];
          case (kind)
            0, 1:    void'(read_line(nodes[2 + i], i, target));
            2, 3:    void'(write_full(nodes[2 + i], i, target, fresh_data()));
            default: void'(write_partial(nodes[2 + i], i, target, fresh_data(), random_be()));
          endcase
        end
        wait_idle();
        void'(read_line(nodes[4], 0, lines[0]));
        void'(read_line(nodes[5], 1, lines[1]));
        wait_idle();
      end

    // Granted resend behind an allocation
    for (int gap = 1; gap <= 2; gap++) begin
      tile_op blocker;
      tile_op write;
      tile_op resend;
      line_t  target;
      int     set;
      set    = 8'hC3 + 8'(4 * gap);
      target = fresh_line(set);
      write  = write_full(nodes[6], 0, target, fresh_data());
      wait_done(write);
      blocker = write_full(nodes[7], 0, fresh_line(set), fresh_data());
      blocker.data_delay = 60;
      run(10);
      u_tiles.hold_grants = 1;
      resend = read_line(nodes[1], 1, target);
      wait_granted(resend);
      u_tiles.hold_grants = 0;
      wait_done(blocker);
      run(20);
      write = write_full(nodes[2], 2, target, fresh_data());
      resend.spacing = gap;
      u_tiles.release_grant(resend);
      wait_idle();
      expect_true(resend.t_send == write.t_send + gap,
                  $sformatf("granted read sent %0d cycles after the write, not %0d", resend.t_send - write.t_send, gap));
      expect_true(resend.t_data > write.t_data_sent,
                  $sformatf("granted read %0d cycles behind a write to its line returned data before the write data",
                            gap));
    end

    // Last free entry against a waiting grant
    begin
      line_t  holders [$];
      int     allocated;
      allocated = 0;
      for (int i = 0; i < TRACKER_ENTRIES - 1; i++) begin
        holders.push_back(fresh_line(8'h40 + 8'(i)));
        void'(write_full(i, 0, holders[i], fresh_data()));
      end
      wait_idle();
      for (int offset = -6; offset <= 10; offset++) begin
        tile_op miss;
        tile_op waiting_op;
        tile_op late;
        tile_op held [$];
        int     set;
        set = 8'hE0 + 8'(offset + 6);

        // Dirty victim for the miss
        for (int way = 0; way < WAYS; way++)
          void'(write_full(-1, 0, fresh_line(set), fresh_data()));
        wait_idle();
        u_memory.hold_comp = 1;
        miss = read_line(nodes[0], 3, fresh_line(set));
        wait_done(miss);
        run(40);
        expect_true(u_memory.comp_queue.size() == 1, "the read miss evicted no dirty line");

        for (int i = 0; i < TRACKER_ENTRIES - 1; i++) begin
          tile_op op;
          op = write_full(i, 0, holders[i], fresh_data());
          op.data_delay = 150;
          held.push_back(op);
        end
        wait_dbid(held[TRACKER_ENTRIES - 2]);
        waiting_op = read_line(40, 2, fresh_line(8'hF0 + 8'(offset + 6) % 16));
        wait_refused(waiting_op);

        if (offset < 0) begin
          late = read_line(41, 1, fresh_line(8'h28 + 8'(offset + 6)));
          run(-offset);
          u_memory.hold_comp = 0;
        end else begin
          u_memory.hold_comp = 0;
          run(offset);
          late = read_line(41, 1, fresh_line(8'h28 + 8'(offset + 6)));
        end
        wait_idle();
        if (late.refusals == 0)
          allocated++;
      end
      expect_true(allocated > 0, "no read miss reached T4 as the last entry was freed");
    end

    // Full class log
    begin
      tile_op logged [$];
      reg_write(REG_CLASS_LIMIT + 16'h8, 0);
      for (int tile = 0; tile < 64; tile++)
        logged.push_back(read_line(tile, 2, fresh_line(4 * tile + 1)));
      foreach (logged[i])
        wait_refused(logged[i]);
      reg_expect(REG_ERR_STATUS, '0);
      reg_write(REG_CLASS_LIMIT + 16'h8, TRACKER_ENTRIES);
      wait_idle();
      foreach (logged[i])
        expect_true(logged[i].refusals == 1 && (i == 0 || logged[i].t_grant > logged[i - 1].t_grant),
                    $sformatf("tile %0d of a full class log refused %0d times or granted out of order",
                              i, logged[i].refusals));
      reg_expect(REG_ERR_STATUS, '0);
    end

    // Grants alternate between two classes
    begin
      line_t  held_lines [$];
      tile_op held [$];
      int     first;
      for (int i = 0; i < TRACKER_ENTRIES; i++) begin
        held_lines.push_back(fresh_line(8'h60 + 8'(i)));
        void'(write_full(i, 0, held_lines[i], fresh_data()));
      end
      wait_idle();
      for (int i = 0; i < TRACKER_ENTRIES; i++) begin
        tile_op op;
        op = write_full(i, 0, held_lines[i], fresh_data());
        op.data_delay = 200 + 30 * i;
        held.push_back(op);
      end
      wait_dbid(held[TRACKER_ENTRIES - 1]);
      first = u_tiles.grant_classes.size();
      u_tiles.round_robin_check = 1;
      for (int i = 0; i < 6; i++) begin
        tile_op op;
        op = read_line(48 + i, (i % 2) ? 3 : 1, fresh_line(8'hA0 + 8'(i)));
        wait_refused(op);
      end
      wait_idle();
      u_tiles.round_robin_check = 0;
      expect_true(u_tiles.grant_classes.size() == first + 6, "two waiting classes were not granted six times");
      for (int i = first + 1; i < first + 6; i++)
        expect_true(u_tiles.grant_classes[i] != u_tiles.grant_classes[i - 1],
                    $sformatf("grant %0d of two waiting classes went to class %0d again", i - first,
                              u_tiles.grant_classes[i]));
    end

    // CTRL.enable = 0 holds new requests in the port buffer
    reg_write(REG_CTRL, slc_ref_model::ctrl & ~32'h1);
    f = read_line(nodes[4], 0, cached);
    run(150);
    expect_true(f.state == OP_SENT, "a request was taken while CTRL.enable was 0");
    reg_write(REG_CTRL, slc_ref_model::ctrl | 32'h1);
    wait_done(f);
    wait_idle();
  endtask

  // ==========================================================================
  // victim
  // ==========================================================================

  // Reads of the victim way, then of the ways that steer the tree PLRU back to it
  function automatic void steer_reads(int set, int tile_base, ref tile_op reads [$]);
    slc_ref_model::set_state state;
    int                      way;
    state = slc_ref_model::set_model(set);
    way   = slc_ref_model::victim_way(set);
    reads.delete();
    for (int i = 0; i < 4; i++) begin
      int     target;
      tile_op op;
      target = (i == 0) ? way : (way ^ (1 << (i - 1)));
      op = read_line(nodes[tile_base + i], 1, state.way_line[target]);
      void'(slc_ref_model::cache_access(state.way_line[target], 0));
      reads.push_back(op);
    end
  endfunction

  task automatic test_victim();
    tile_op                       reads [$];
    tile_op                       write;
    tile_op                       miss;
    tile_op                       again;
    tile_op                       op;
    slc_ref_model::access_result_t expected;
    int                           dirty_set;
    int                           clean_set;
    longint                       writebacks;

    u_dat_out_sink.configure(4, 0, 11);
    power_on();
    configure();
    u_tiles.set_tiles(nodes);
    u_memory.configure(40, 60, 300, 300, 12);

    // A set of dirty lines and a set of clean lines
    dirty_set = 8'h2B;
    clean_set = 8'h9E;
    for (int way = 0; way < WAYS; way++) begin
      line_t line;
      line = fresh_line(dirty_set);
      op = write_full(nodes[0], 0, line, fresh_data());
      wait_done(op);
      void'(slc_ref_model::cache_access(line, 1));
      line = fresh_line(clean_set);
      op = read_line(nodes[0], 0, line);
      wait_done(op);
      void'(slc_ref_model::cache_access(line, 0));
    end
    wait_idle();

    // Write miss over a dirty victim while read hits wait for dat_out credits
    u_dat_out_sink.withhold = 1;
    steer_reads(dirty_set, 1, reads);
    write    = write_full(nodes[5], 2, fresh_line(dirty_set), fresh_data());
    expected = slc_ref_model::cache_access(write.line, 1);
    expect_true(expected.victim_dirty, "victim scenario did not pick a dirty way");
    run(CREDIT_HOLD);
    expect_true(write.t_dbid < 0, "DBIDResp sent before the dirty victim was read");
    expect_true(u_memory.write_count == 0, "victim written back while its read waited for credits");

    // Read of the evicted line before memory's Comp for the writeback
    writebacks = u_memory.write_count;
    u_dat_out_sink.withhold = 0;
    while (u_memory.write_count == writebacks)
      @(posedge mesh_clk);
    expect_true(u_memory.writeback_log[u_memory.writeback_log.size() - 1] == expected.victim_line,
                "the writeback is not the line in the PLRU victim way");
    again = read_line(nodes[6], 3, expected.victim_line);
    void'(slc_ref_model::cache_access(expected.victim_line, 0));
    wait_idle();
    expect_true(again.refusals >= 1, "read of the evicted line was not held until memory's Comp");

    // Read miss over a dirty victim: no fill until the victim read issues
    u_dat_out_sink.withhold = 1;
    steer_reads(dirty_set, 1, reads);
    miss     = read_line(nodes[5], 2, fresh_line(dirty_set));
    expected = slc_ref_model::cache_access(miss.line, 0);
    run(CREDIT_HOLD);
    expect_true(!u_memory.read_cycle.exists(miss.line), "fill read sent before the dirty victim was read");

    // Victim beats reach memory ahead of the MemWrite held in the req_out buffer
    u_req_out_sink.withhold = 1;
    u_dat_out_sink.withhold = 0;
    run(100);
    u_req_out_sink.withhold = 0;
    wait_idle();

    // Write miss over a clean victim behind queued read hits of that way
    u_dat_out_sink.withhold = 1;
    steer_reads(clean_set, 1, reads);
    write    = write_full(nodes[5], 2, fresh_line(clean_set), fresh_data());
    expected = slc_ref_model::cache_access(write.line, 1);
    expect_true(expected.evicts && !expected.victim_dirty && reads[0].line == expected.victim_line,
                "clean victim scenario did not pick the way of the first queued read");
    run(CREDIT_HOLD);
    expect_true(write.t_dbid < 0, "DBIDResp sent while earlier read hits of the victim way were queued");
    u_dat_out_sink.withhold = 0;
    wait_idle();

    // Everything reads back
    for (int way = 0; way < WAYS; way++) begin
      void'(read_line(nodes[way], 0, slc_ref_model::set_model(dirty_set).way_line[way]));
      void'(read_line(nodes[way], 1, slc_ref_model::set_model(clean_set).way_line[way]));
    end
    wait_idle();

    // Writebacks from four banks held in the req_out buffer
    u_memory.configure(40, 60, 20, 40, 13);
    for (int i = 0; i < 4 * WAYS; i++)
      void'(write_full(nodes[i % WAYS], i / WAYS, fresh_line(8'h60 + 8'(i / WAYS)), fresh_data()));
    wait_idle();
    for (int round = 0; round < 3; round++) begin
      u_req_out_sink.withhold = 1;
      for (int bank = 0; bank < 4; bank++)
        void'(write_full(nodes[bank], 0, fresh_line(8'h60 + 8'(bank)), fresh_data()));
      run(80);
      u_req_out_sink.withhold = 0;
      wait_idle();
    end

    // Twenty writebacks behind withheld req_out credits, so the last ones
    // wait in the tag partition. Tag bits are all 1, then all 0.
    for (int round = 0; round < 2; round++) begin
      longint writebacks;
      for (int j = 0; j < 20; j++)
        for (int k = 0; k < WAYS; k++) begin
          logic [24:0] tag;
          tag = round ? {3'(k), 22'h0} : {3'(k), 22'h3F_FFFF};
          used_tags[tag] = 1;
          void'(write_full(-1, 0, make_line(tag, 8'h70 + 8'(48 * round + j), slc_ref_model::slice()), fresh_data()));
        end
      wait_idle();
      writebacks = u_memory.write_count;
      u_req_out_sink.withhold = 1;
      for (int j = 0; j < 20; j++)
        void'(write_full(-1, 0, fresh_line(8'h70 + 8'(48 * round + j)), fresh_data()));
      run(200);
      u_req_out_sink.withhold = 0;
      wait_idle();
      expect_true(u_memory.write_count == writebacks + 20,
                  $sformatf("%0d writebacks for twenty write misses to full dirty sets", u_memory.write_count - writebacks));
    end
  endtask

  // ==========================================================================
  // partial
  // ==========================================================================

  task automatic test_partial();
    tile_op     write;
    tile_op     read;
    tile_op     op;
    line_t      line;
    line_t      poisoned;
    line_t      corrected;
    line_be_t   be;
    int         way;

    power_on();
    configure();
    u_tiles.set_tiles(nodes);
    u_memory.configure(60, 90, 20, 40, 21);
    clear_errors();

    // Partial write miss and a read of the line in the next cycle
    for (int i = 0; i < 4; i++) begin
      line  = fresh_line(8'h17 + 8'(i * 64));
      be    = (i == 0) ? 64'h0000_00FF_0000_F00F : random_be();
      write = write_partial(nodes[0], 0, line, fresh_data(), be);
      read  = read_line(nodes[1], 1, line);
      wait_idle();
      expect_true(u_memory.read_cycle.exists(line) && write.t_dbid > u_memory.fill_sent[line],
                  "partial write miss sent DBIDResp before its line was filled");
      expect_true(read.refusals >= 1, "read after a partial write miss was not held behind it");
    end

    // Partial hits on clean and dirty lines
    for (int i = 0; i < 6; i++) begin
      line = fresh_line(8'h28 + 8'(i * 40));
      op   = (i % 2 == 0) ? read_line(nodes[2], 2, line) : write_full(nodes[2], 2, line, fresh_data());
      wait_done(op);
      op = write_partial(nodes[3], 3, line, fresh_data(), random_be());
      wait_done(op);
      op = read_line(nodes[4], 0, line);
      wait_done(op);
    end

    // Evict the dirty partial lines
    for (int i = 0; i < 4; i++)
      for (int n = 0; n < WAYS + 1; n++)
        void'(write_full(-1, 0, fresh_line(8'h17 + 8'(i * 64)), fresh_data()));
    wait_idle();

    // Data errors in every bank: single-bit A, single-bit B, then both
    for (int bank = 0; bank < 4; bank++) begin
      logic [7:0] syndrome_a;
      logic [7:0] syndrome_b;
      logic [7:0] syndrome_both;
      int         set;
      set = 8'hC0 + bank;

      // Bit B is ignored while double is 0
      clear_errors();
      corrected = fresh_line(set);
      way       = slc_ref_model::cache_access(corrected, 1).way;
      reg_write(REG_ERR_INJECT, (32'h1 << 18) | (32'd48 << 8) | 32'd40);
      op = write_full(nodes[0], 0, corrected, fresh_data());
      wait_done(op);
      for (int i = 0; i < 2; i++) begin
        op = read_line(nodes[1 + i], 1, corrected);
        wait_done(op);
      end
      reg_expect(REG_ERR_STATUS, 32'h4);
      reg_expect(REG_ERR_COUNT, 32'h0000_0002);
      expect_first_error(set, way, 0, 0, 1, 0, syndrome_a);

      reg_write(REG_ERR_FIRST, 32'h8000_0000);
      line = fresh_line(set);
      way  = slc_ref_model::cache_access(line, 1).way;
      reg_write(REG_ERR_INJECT, (32'h1 << 18) | (32'd40 << 8) | 32'd48);
      op = write_full(nodes[0], 0, line, fresh_data());
      wait_done(op);
      op = read_line(nodes[1], 1, line);
      wait_done(op);
      expect_first_error(set, way, 0, 0, 1, 0, syndrome_b);
      expect_true(syndrome_a != syndrome_b, "two single-bit data errors report one syndrome");

      // A merge corrects the word before it writes it back
      op = write_partial(nodes[2], 2, corrected, fresh_data(), 64'h0000_0000_0000_000F);
      wait_done(op);
      op = read_line(nodes[3], 3, corrected);
      wait_done(op);
      reg_expect(REG_ERR_COUNT, 32'h0000_0004);

      // Merge over a double-bit error in bytes 5 and 6 of word 0
      clear_errors();
      poisoned = fresh_line(set);
      way      = slc_ref_model::cache_access(poisoned, 1).way;
      reg_write(REG_ERR_INJECT, (32'h1 << 18) | (32'h1 << 16) | (32'd48 << 8) | 32'd40);
      reg_expect(REG_ERR_INJECT, (32'h1 << 16) | (32'd48 << 8) | 32'd40);
      op = write_full(nodes[0], 0, poisoned, fresh_data());
      wait_done(op);
      slc_ref_model::mark_poison(poisoned, 0, 0);
      op = write_partial(nodes[1], 1, poisoned, fresh_data(), 64'h0000_0000_0000_000F);
      wait_done(op);
      op = read_line(nodes[2], 2, poisoned);
      wait_done(op);
      reg_expect(REG_ERR_STATUS, 32'h8);
      reg_expect(REG_ERR_COUNT, 32'h0002_0000);
      expect_first_error(set, way, 0, 0, 1, 1, syndrome_both);
      expect_true(syndrome_both == (syndrome_a ^ syndrome_b),
                  $sformatf("bank %0d: double-bit syndrome %02h is not %02h ^ %02h",
                            bank, syndrome_both, syndrome_a, syndrome_b));
      op = read_line(nodes[3], 3, poisoned);
      wait_done(op);
      reg_expect(REG_ERR_COUNT, 32'h0003_0000);

      // Overwriting all eight bytes of the word clears the poison
      op = write_partial(nodes[1], 1, poisoned, fresh_data(), 64'h0000_0000_0000_00FF);
      wait_done(op);
      reg_expect(REG_ERR_COUNT, 32'h0004_0000);
      op = read_line(nodes[2], 2, poisoned);
      wait_done(op);
      reg_expect(REG_ERR_COUNT, 32'h0004_0000);

      // More double-bit pairs across word 0 and its check bits
      for (int pair = 0; pair < 3; pair++) begin
        int bit_a;
        int bit_b;
        bit_a    = (bank * 17 + pair * 23) % 64;
        bit_b    = 64 + (bank * 3 + pair * 5) % 8;
        poisoned = fresh_line(set + 4 * (pair + 1));
        reg_write(REG_ERR_INJECT, (32'h1 << 18) | (32'h1 << 16) | (32'(bit_b) << 8) | 32'(bit_a));
        op = write_full(nodes[0], 0, poisoned, fresh_data());
        wait_done(op);
        slc_ref_model::mark_poison(poisoned, 0, 0);
        op = write_partial(nodes[1], 1, poisoned, fresh_data(), 64'h0000_0000_0000_0003 << (2 * pair));
        wait_done(op);
        op = read_line(nodes[2], 2, poisoned);
        wait_done(op);
      end
    end
    clear_errors();
    wait_idle();

    data_bit_sweep();
  endtask

  // Sets unused by earlier steps
  function automatic bit sweep_set_free(int set);
    if (set >= 8'hC0 && set <= 8'hCF)
      return 0;
    if (set % 64 == 8'h17 || set == 8'h28 || set == 8'h50 || set == 8'h78 || set == 8'hA0 || set == 8'hF0)
      return 0;
    return 1;
  endfunction

  // Single-bit data errors in every bank
  task automatic data_bit_sweep();
    logic [7:0] syndrome_of [72];
    bit         seen [logic [7:0]];

    for (int bank = 0; bank < 4; bank++) begin
      int set;
      set = bank;
      clear_errors();
      seen.delete();
      for (int bit_a = 0; bit_a < 72; bit_a++) begin
        int         bit_b;
        int         way;
        line_t      line;
        tile_op     op;
        logic [7:0] syndrome;

        if (bit_a % 2 == 0) begin
          set += 4;
          while (!sweep_set_free(set))
            set += 4;
        end
        bit_b = (bit_a + 1 + 5 * bank) % 72;
        line  = fresh_line(set);
        way   = slc_ref_model::cache_access(line, 1).way;
        reg_write(REG_ERR_FIRST, 32'h8000_0000);
        reg_write(REG_ERR_INJECT, (32'h1 << 18) | (32'(bit_b) << 8) | 32'(bit_a));
        op = write_full(nodes[0], 0, line, fresh_data());
        wait_done(op);
        op = read_line(nodes[1], 1, line);
        wait_done(op);
        expect_first_error(set, way, 0, 0, 1, 0, syndrome);

        if (seen.exists(syndrome))
          bench_fail($sformatf("bank %0d: data bit %0d repeats syndrome %02h", bank, bit_a, syndrome));
        seen[syndrome] = 1;
        if (bank == 0)
          syndrome_of[bit_a] = syndrome;
        else if (syndrome != syndrome_of[bit_a])
          bench_fail($sformatf("bank %0d reports syndrome %02h for data bit %0d, bank 0 reports %02h",
                               bank, syndrome, bit_a, syndrome_of[bit_a]));
      end
      reg_expect(REG_ERR_STATUS, 32'h4);
      reg_expect(REG_ERR_COUNT, 32'd72);
    end
    clear_errors();
  endtask

  // ==========================================================================
  // plru
  // ==========================================================================

  task automatic test_plru();
    tile_op op;

    power_on();
    configure();
    u_tiles.set_tiles(nodes);

    // Ways 0 to 7 in order, all dirty
    for (int way = 0; way < WAYS; way++) begin
      line_t line;
      line = fresh_line(PLRU_SET);
      op = write_full(nodes[0], 0, line, fresh_data());
      wait_done(op);
      expect_true(slc_ref_model::cache_access(line, 1).way == way, "reference fill order");
    end
    wait_idle();

    for (int round = 0; round < 8; round++) begin
      slc_ref_model::access_result_t expected;
      int                            hits;
      longint                        writebacks;

      // Back-to-back read hits from different tiles
      hits = (round == 0) ? 2 : rng.range(2, 4);
      for (int i = 0; i < hits; i++) begin
        int way;
        way = (round == 0) ? 4 * i : rng.below(WAYS);
        void'(read_line(nodes[1 + i], i, slc_ref_model::set_model(PLRU_SET).way_line[way]));
        void'(slc_ref_model::cache_access(slc_ref_model::set_model(PLRU_SET).way_line[way], 0));
      end
      wait_idle();

      // The miss evicts the tree-PLRU victim
      writebacks = u_memory.write_count;
      op       = write_full(nodes[0], 0, fresh_line(PLRU_SET), fresh_data());
      expected = slc_ref_model::cache_access(op.line, 1);
      wait_idle();
      expect_true(u_memory.write_count == writebacks + 1
                  && u_memory.writeback_log[u_memory.writeback_log.size() - 1] == expected.victim_line,
                  $sformatf("round %0d: miss did not evict way %0d, the tree-PLRU victim", round, expected.way));
    end

    // Hits and a miss one to six cycles apart. Each hit takes the current
    // victim way, so the miss evicts the right way only if both updates hold.
    for (int round = 0; round < 36; round++) begin
      slc_ref_model::set_state       state;
      slc_ref_model::access_result_t expected;
      tile_op                        hits [2];
      tile_op                        miss;
      int                            spacing [2];
      longint                        writebacks;

      spacing[0] = 1 + round % 6;
      spacing[1] = 1 + round / 6;
      state      = slc_ref_model::set_model(PLRU_SET);
      for (int i = 0; i < 2; i++) begin
        line_t line;
        line    = state.way_line[slc_ref_model::victim_way(PLRU_SET)];
        hits[i] = read_line(nodes[1 + i], 1 + i, line);
        void'(slc_ref_model::cache_access(line, 0));
      end
      writebacks      = u_memory.write_count;
      miss            = write_full(nodes[0], 0, fresh_line(PLRU_SET), fresh_data());
      expected        = slc_ref_model::cache_access(miss.line, 1);
      hits[1].spacing = spacing[0];
      miss.spacing    = spacing[1];
      wait_idle();
      expect_true(hits[1].t_send == hits[0].t_send + spacing[0] && miss.t_send == hits[1].t_send + spacing[1],
                  $sformatf("requests sent in cycles %0d, %0d and %0d, not %0d and %0d apart",
                            hits[0].t_send, hits[1].t_send, miss.t_send, spacing[0], spacing[1]));
      expect_true(u_memory.write_count == writebacks + 1
                  && u_memory.writeback_log[u_memory.writeback_log.size() - 1] == expected.victim_line,
                  $sformatf("hits %0d and %0d cycles apart, miss %0d cycles later: way %0d not evicted",
                            spacing[0], spacing[1], spacing[1], expected.way));
    end
  endtask

  // ==========================================================================
  // fills
  // ==========================================================================

  task automatic test_fills();
    line_t written [$];

    // Enough dat_out credits for a read every other cycle
    u_dat_out_sink.configure(16, 0, 5);
    power_on();
    configure();
    u_tiles.set_tiles(nodes);
    u_memory.configure(150, 190, 20, 40, 31);

    // Every entry a miss to bank 0, writes arriving among the fills. The
    // writes move to other entries from wave to wave, and in odd waves the
    // MemReads back up behind withheld req_out credits.
    for (int wave = 0; wave < 4; wave++) begin
      tile_op wave_ops [$];
      u_req_out_sink.withhold = wave % 2;
      for (int i = 0; i < TRACKER_ENTRIES; i++) begin
        int     set;
        tile_op op;
        set = 4 * (i + 32 * (wave % 2)) % SETS;
        if ((i + wave) % 4 == 3) begin
          op = write_full(nodes[i / 4], i % 4, (wave > 0 && written.size() > 0) ? written.pop_front() : fresh_line(set),
                          fresh_data());
          op.data_delay = 140;
          written.push_back(op.line);
        end else if (wave >= 2 && i % 5 == 0) begin
          op = write_partial(nodes[i / 4], i % 4, fresh_line(set), fresh_data(), random_be());
        end else begin
          op = read_line(nodes[i / 4], i % 4, fresh_line(set));
        end
        wave_ops.push_back(op);
      end
      run(100);
      u_req_out_sink.withhold = 0;
      wait_idle();

      // Every entry at once
      if (wave == 0)
        foreach (wave_ops[i])
          expect_true(wave_ops[i].refusals == 0,
                      $sformatf("request %0d of %0d to distinct sets was refused", i + 1, TRACKER_ENTRIES));
    end
    expect_true(u_memory.max_fills > 12,
                $sformatf("only %0d fills were in flight at once", u_memory.max_fills));
    $display("largest number of fills in flight: %0d", u_memory.max_fills);

    foreach (written[i])
      void'(read_line(-1, 0, written[i]));
    wait_idle();

    // Every sub-array of bank 0, and one in each other bank
    u_memory.configure(20, 40, 20, 40, 33);
    for (int sub = 0; sub < 4; sub++)
      fills_behind_reads(0, sub);
    for (int bank = 1; bank < 4; bank++)
      fills_behind_reads(bank, 4 - bank);
  endtask

  // Fills behind a read stream to their sub-array
  task automatic fills_behind_reads(int bank, int sub);
    localparam int STREAM = 900;
    line_t  readers [$];
    line_t  targets [$];
    tile_op writes [$];
    tile_op op;
    int     nominal;
    longint stream_end;

    for (int j = 0; j < 4; j++)
      for (int k = 0; k < 4; k++) begin
        readers.push_back(fresh_line(16 * j + 4 * sub + bank));
        void'(write_full(-1, 0, readers[$], fresh_data()));
      end
    for (int j = 4; j < 10; j++) begin
      targets.push_back(fresh_line(16 * j + 4 * sub + bank));
      void'(write_full(-1, 0, targets[$], fresh_data()));
    end
    wait_idle();

    // Section 7 of the specification puts the first beat in cycle 10
    op = read_line(nodes[0], 0, readers[0]);
    wait_done(op);
    nominal = int'(op.t_data - op.t_send);
    expect_true(nominal == 10, $sformatf("read hit on an idle slice took %0d cycles, not 10", nominal));

    // Hit latency beside a draining line, full and then partial
    for (int offset = 0; offset < 32; offset++) begin
      tile_op write;
      tile_op read;
      if (offset < 16)
        write = write_full(nodes[1], 1, targets[offset % 2], fresh_data());
      else
        write = write_partial(nodes[1], 1, targets[offset % 2], fresh_data(), 64'h0F0F_0000_F0F0_00FF);
      while (write.t_data_sent < 0)
        @(posedge mesh_clk);
      run(offset % 16);
      read = read_line(nodes[2], 2, readers[offset % 16]);
      wait_idle();
      expect_true(int'(read.t_data - read.t_send) == nominal,
                  $sformatf("read hit %0d cycles after write data to its sub-array took %0d cycles, %0d when idle",
                            offset % 16, read.t_data - read.t_send, nominal));
    end

    stream_end = cycle + STREAM;
    for (int step = 0; step < STREAM; step++) begin
      @(posedge mesh_clk);
      case (step)
        100:     writes.push_back(write_full(56, 0, targets[0], fresh_data()));
        300:     writes.push_back(write_partial(56, 1, targets[1], fresh_data(), 64'h00FF_0000_FF00_00F0));
        500: begin
          for (int i = 0; i < 3; i++)
            writes.push_back(write_full(57 + i, 0, targets[2 + i], fresh_data()));
          writes.push_back(write_partial(60, 0, targets[5], fresh_data(), 64'hF0F0_0000_0000_0F0F));
        end
        default: ;
      endcase
      while (u_tiles.free_slots() > 0 && u_tiles.outstanding() < 24)
        void'(read_line(-1, 0, readers[rng.below(readers.size())]));
    end
    foreach (writes[i])
      expect_true(writes[i].t_comp >= 0 && writes[i].t_comp < stream_end
                  && writes[i].t_comp - writes[i].t_data_sent < 150,
                  $sformatf("write %0d behind a read stream to bank %0d sub-array %0d completed %0d cycles after its data",
                            i, bank, sub, (writes[i].t_comp < 0) ? -1 : writes[i].t_comp - writes[i].t_data_sent));
    wait_idle();
  endtask

  // ==========================================================================
  // tag_ecc
  // ==========================================================================

  task automatic test_tag_ecc();
    tile_op     op;
    tile_op     read;
    tile_op     pair [2];
    line_t      line;
    int         way;
    int         syndrome_bit [logic [7:0]];
    logic [7:0] syndrome_3;
    logic [7:0] syndrome_12;
    logic [7:0] syndrome_both;
    logic [7:0] syndrome;
    logic [31:0] count;

    power_on();
    configure();
    u_tiles.set_tiles(nodes);
    clear_errors();

    // Single-bit errors in tag bits 3 and 12: correction and replay
    for (int i = 0; i < 2; i++) begin
      int bit_index;
      bit_index = i ? 12 : 3;
      reg_write(REG_ERR_FIRST, 32'h8000_0000);
      line = fresh_line(8'h3A);
      way  = slc_ref_model::cache_access(line, 1).way;
      reg_write(REG_ERR_INJECT, (32'h1 << 17) | 32'(bit_index));
      reg_expect(REG_ERR_INJECT, 32'(bit_index));
      op = write_full(nodes[0], 0, line, fresh_data());
      wait_done(op);
      op = read_line(nodes[1], 1, line);
      wait_done(op);
      expect_true(!u_memory.read_cycle.exists(line), "a corrected tag did not hit");
      reg_expect(REG_ERR_STATUS, 32'h1);
      reg_expect(REG_ERR_COUNT, 32'(i + 1));
      expect_first_error(8'h3A, way, 0, 0, 0, 0, syndrome);
      if (i)
        syndrome_12 = syndrome;
      else
        syndrome_3 = syndrome;
      op = read_line(nodes[2], 2, line);
      wait_done(op);
      reg_expect(REG_ERR_COUNT, 32'(i + 1));
    end
    expect_true(syndrome_3 != syndrome_12, "two single-bit tag errors report one syndrome");

    // Double-bit error: Error response, the way is invalidated and its data lost
    clear_errors();
    line = fresh_line(8'hB1);
    way  = slc_ref_model::cache_access(line, 1).way;
    reg_write(REG_ERR_INJECT, (32'h1 << 17) | (32'h1 << 16) | (32'd12 << 8) | 32'd3);
    op = write_full(nodes[0], 0, line, fresh_data());
    wait_done(op);
    read = read_line(nodes[1], 1, line);
    read.expect_error = 1;
    wait_done(read);
    expect_true(read.error_seen, "an uncorrectable tag did not answer Error");
    slc_ref_model::line_dropped(line);
    slc_ref_model::cache_invalidate(line);
    reg_expect(REG_ERR_STATUS, 32'h2);
    reg_expect(REG_ERR_COUNT, 32'h0001_0000);
    expect_first_error(8'hB1, way, 0, 0, 0, 1, syndrome_both);
    expect_true(syndrome_both == (syndrome_3 ^ syndrome_12),
                $sformatf("double-bit tag syndrome %02h is not %02h ^ %02h", syndrome_both, syndrome_3, syndrome_12));
    op = read_line(nodes[2], 2, line);
    wait_done(op);
    expect_true(u_memory.read_cycle.exists(line), "an invalidated line was served without a fill");

    // Two reads in consecutive cycles find one correctable word
    clear_errors();
    line = fresh_line(8'h4E);
    void'(slc_ref_model::cache_access(line, 1));
    reg_write(REG_ERR_INJECT, (32'h1 << 17) | 32'd9);
    op = write_full(nodes[0], 0, line, fresh_data());
    wait_done(op);
    pair[0] = read_line(nodes[1], 1, line);
    pair[1] = read_line(nodes[2], 2, line);
    wait_idle();
    reg_read(REG_ERR_COUNT, count);
    expect_true(count == 1 || count == 2, $sformatf("one tag upset counted %0d times", count));

    // Two reads in consecutive cycles find one uncorrectable word
    clear_errors();
    line = fresh_line(8'h5F);
    void'(slc_ref_model::cache_access(line, 1));
    reg_write(REG_ERR_INJECT, (32'h1 << 17) | (32'h1 << 16) | (32'd20 << 8) | 32'd2);
    op = write_full(nodes[0], 0, line, fresh_data());
    wait_done(op);
    pair[0] = read_line(nodes[1], 1, line);
    pair[1] = read_line(nodes[2], 2, line);
    pair[0].expect_error = 1;
    pair[1].allow_error  = 1;
    wait_done(pair[0]);
    slc_ref_model::line_dropped(line);
    slc_ref_model::cache_invalidate(line);
    wait_idle();
    reg_read(REG_ERR_COUNT, count);
    expect_true(count == 32'h0001_0000 || count == 32'h0002_0000,
                $sformatf("one uncorrectable tag counted %08h", count));

    // Every tag bit in every way
    clear_errors();
    begin
      logic [7:0] syndrome_of [34];
      int         set;
      set = 8'h8F;
      for (int bit_index = 0; bit_index < 34; bit_index++) begin
        set++;
        while (set == 8'hB1 || (set <= 8'hD6 && (set - 7) % 9 == 0))
          set++;
        for (way = 0; way < WAYS; way++) begin
          line = fresh_line(set);
          expect_true(slc_ref_model::cache_access(line, 1).way == way, "reference fill order");
          reg_write(REG_ERR_FIRST, 32'h8000_0000);
          reg_write(REG_ERR_INJECT, (32'h1 << 17) | 32'(bit_index));
          op = write_full(nodes[0], 0, line, fresh_data());
          wait_done(op);
          op = read_line(nodes[1], 1, line);
          wait_done(op);
          expect_true(!u_memory.read_cycle.exists(line) && op.refusals == 0,
                      $sformatf("a line with tag bit %0d flipped in way %0d was refused or missed", bit_index, way));
          expect_first_error(set, way, 0, 0, 0, 0, syndrome);
          if (way == 0)
            syndrome_of[bit_index] = syndrome;
          expect_true(syndrome[7] == 1'b0 && syndrome == syndrome_of[bit_index],
                      $sformatf("tag bit %0d in way %0d reports syndrome %02h, way 0 reports %02h",
                                bit_index, way, syndrome, syndrome_of[bit_index]));
        end
        for (int other = 0; other < bit_index; other++)
          if (syndrome_of[other] == syndrome_of[bit_index])
            bench_fail($sformatf("tag bits %0d and %0d report syndrome %02h", other, bit_index, syndrome));
      end
    end
    reg_expect(REG_ERR_COUNT, 32'(34 * WAYS));

    // Upsets written by a completing entry in every way, with requests to the set at every offset
    clear_errors();
    syndrome_bit[syndrome_3]  = 3;
    syndrome_bit[syndrome_12] = 12;
    for (int offset = 0; offset < 24; offset++) begin
      int     set;
      int     bit_index;
      tile_op write;
      line_t  other;
      set       = (8'h07 + 8'(offset * 9)) % SETS;
      bit_index = (offset * 13) % 34;
      for (int k = 0; k < offset % WAYS; k++) begin
        line = fresh_line(set);
        void'(slc_ref_model::cache_access(line, 1));
        void'(write_full(-1, 0, line, fresh_data()));
      end
      wait_idle();
      line  = fresh_line(set);
      other = fresh_line(set);
      way   = slc_ref_model::cache_access(line, 1).way;
      reg_write(REG_ERR_FIRST, 32'h8000_0000);
      reg_write(REG_ERR_INJECT, (32'h1 << 17) | 32'(bit_index));
      write = write_full(nodes[0], 0, line, fresh_data());
      while (write.t_data_sent < 0)
        @(posedge mesh_clk);
      run(offset);
      if (offset % 2 == 0)
        void'(read_line(nodes[1], 1, line));
      else
        void'(write_full(nodes[1], 1, other, fresh_data()));
      wait_idle();
      void'(read_line(nodes[2], 2, line));
      if (offset % 2 == 1)
        void'(read_line(nodes[3], 3, other));
      wait_idle();
      reg_expect(REG_ERR_COUNT, 32'(offset + 1));
      expect_first_error(set, way, 0, 0, 0, 0, syndrome);

      // Single-bit syndromes are distinct and repeat for the same bit
      if (syndrome_bit.exists(syndrome) && syndrome_bit[syndrome] != bit_index)
        bench_fail($sformatf("tag bits %0d and %0d report syndrome %02h", syndrome_bit[syndrome], bit_index, syndrome));
      if (bit_index == 12 && syndrome != syndrome_12)
        bench_fail($sformatf("tag bit 12 reports syndrome %02h and %02h", syndrome_12, syndrome));
      syndrome_bit[syndrome] = bit_index;
    end
    reg_expect(REG_ERR_STATUS, 32'h1);

    // Granted request behind an invalidation
    begin
      tile_op resend;
      tile_op first;
      line_t  kept;
      line_t  broken;
      clear_errors();
      kept = fresh_line(8'h6D);
      void'(slc_ref_model::cache_access(kept, 1));
      op = write_full(nodes[0], 0, kept, fresh_data());
      wait_done(op);
      reg_write(REG_CLASS_LIMIT + 16'h4, 0);
      u_tiles.hold_grants = 1;
      resend = read_line(nodes[3], 1, fresh_line(8'h6D));
      wait_refused(resend);
      reg_write(REG_CLASS_LIMIT + 16'h4, TRACKER_ENTRIES);
      wait_granted(resend);
      u_tiles.hold_grants = 0;

      broken = fresh_line(8'h6D);
      void'(slc_ref_model::cache_access(broken, 1));
      reg_write(REG_ERR_INJECT, (32'h1 << 17) | (32'h1 << 16) | (32'd12 << 8) | 32'd3);
      op = write_full(nodes[0], 0, broken, fresh_data());
      wait_done(op);

      first = read_line(nodes[2], 2, kept);
      first.expect_error = 1;
      resend.spacing     = 1;
      u_tiles.release_grant(resend);
      wait_done(first);
      slc_ref_model::line_dropped(broken);
      slc_ref_model::cache_invalidate(broken);
      wait_idle();
      void'(slc_ref_model::cache_access(resend.line, 0));
      expect_true(resend.t_send == first.t_send + 1,
                  $sformatf("granted resend sent %0d cycles after the read, not 1", resend.t_send - first.t_send));
      expect_true(first.error_seen && !resend.error_seen, "the granted resend was answered with Error");
      reg_expect(REG_ERR_STATUS, 32'h2);
      reg_expect(REG_ERR_COUNT, 32'h0001_0000);
    end
  endtask

  // ==========================================================================
  // random
  // ==========================================================================

  task automatic test_random();
    bit stalls;
    stalls = seed % 2 == 0;
    if (stalls) begin
      u_req_out_sink.configure(rng.range(2, 6), 30, rng.next());
      u_rsp_out_sink.configure(rng.range(2, 6), 30, rng.next());
      u_dat_out_sink.configure(rng.range(2, 8), 30, rng.next());
      u_dat_in.configure(20, rng.next());
      u_tiles.req_stall_percent = 20;
    end
    u_memory.configure(20, 200, 10, 150, rng.next());
    u_memory.junk_percent = 5;
    power_on();
    configure();
    u_tiles.set_tiles('{2, 7, 12, 19, 23, 30, 34, 40, 47, 51, 58, 62});
    build_pool(6, 12, 60);

    random_traffic(500, 40, stalls ? 30 : 4, stalls ? 2 : 0);
    reg_write(REG_CLASS_LIMIT + 16'h4, 2);
    reg_write(REG_CLASS_LIMIT + 16'hC, 1);
    random_traffic(500, 40, stalls ? 30 : 4, stalls ? 2 : 0);
    reg_write(REG_CLASS_LIMIT + 16'h4, TRACKER_ENTRIES);
    reg_write(REG_CLASS_LIMIT + 16'hC, TRACKER_ENTRIES);
    random_traffic(500, 40, stalls ? 30 : 4, stalls ? 2 : 0);
    wait_idle();
    reg_expect(REG_ERR_STATUS, '0);
    $display("random seed %0d: %0d requests sent, %0d refused, %0d granted, %0d Error",
             seed, u_tiles.sent_count, u_tiles.refusal_count, u_tiles.grant_count, u_tiles.error_count);
  endtask

  // ==========================================================================
  // poison
  // ==========================================================================

  int unc_expected;

  task automatic expect_uncorrectable(int added, string step);
    logic [31:0] value;
    unc_expected += added;
    reg_read(REG_ERR_COUNT, value);
    if (value !== {16'(unc_expected), 16'h0})
      bench_fail($sformatf("%s: ERR_COUNT %08h, expected %0d uncorrectable and no corrected errors",
                           step, value, unc_expected));
  endtask

  // ERR_FIRST of a data error, any word when word < 0
  task automatic expect_data_error(int set, int way, int beat, int word, bit uncorrectable, logic [7:0] syndrome,
                                   bit check_syndrome, string step);
    logic [31:0] value;
    reg_read(REG_ERR_FIRST, value);
    if (!value[31] || value[7:0] != 8'(set) || value[10:8] != 3'(way) || value[11] != beat[0]
        || (word >= 0 && value[13:12] != 2'(word)) || !value[14] || value[15] != uncorrectable
        || value[23:16] == '0 || (check_syndrome && value[23:16] != syndrome))
      bench_fail($sformatf("%s: ERR_FIRST %08h, expected set %02h way %0d beat %0d word %0d uncorrectable %0d%s",
                           step, value, set, way, beat, word, uncorrectable,
                           check_syndrome ? $sformatf(" syndrome %02h", syndrome) : ""));
  endtask

  task automatic test_poison();
    tile_op     op;
    line_t      line;
    int         way;
    longint     fills;
    logic [7:0] unused;

    u_dat_out_sink.configure(8, 0, 64'h51);
    power_on();
    configure();
    u_tiles.set_tiles(nodes);
    u_memory.configure(30, 60, 20, 40, 41);
    clear_errors();
    unc_expected = 0;
    unused       = '0;

    // Poisoned fill, read by the requester and then as a hit
    line = fresh_line(8'h21);
    way  = slc_ref_model::cache_access(line, 0).way;
    slc_ref_model::poison_memory(line, 2'b01);
    op = read_line(nodes[0], 0, line);
    wait_done(op);
    expect_true(op.poison == 2'b01, $sformatf("read of a fill poisoned in beat 0 returned poison %b", op.poison));
    reg_expect(REG_ERR_STATUS, 32'h8);
    expect_data_error(8'h21, way, 0, -1, 1, unused, 0, "poisoned fill");
    expect_uncorrectable(4, "poisoned fill");
    fills = u_memory.read_count;
    op = read_line(nodes[1], 1, line);
    wait_done(op);
    expect_true(u_memory.read_count == fills && op.poison == 2'b01,
                $sformatf("second read of a poisoned fill: poison %b, %0d MemRead", op.poison, u_memory.read_count - fills));
    expect_uncorrectable(4, "hit on a poisoned fill");

    // Poisoned fill under a WritePartial miss, evicted and filled again
    line = fresh_line(8'h35);
    slc_ref_model::poison_memory(line, 2'b10);
    op = write_partial(nodes[2], 2, line, fresh_data(), 64'h0001_0000_00FF_FF00);
    wait_done(op);
    expect_uncorrectable(4, "merge over a poisoned fill");
    op = read_line(nodes[3], 3, line);
    wait_done(op);
    expect_uncorrectable(4, "read of a merged poisoned fill");
    for (int i = 0; i < WAYS; i++)
      void'(write_full(-1, 0, fresh_line(8'h35), fresh_data()));
    wait_idle();
    expect_true(u_memory.writeback_log.size() > 0 && u_memory.writeback_log[$] == line,
                "the dirty line with a poisoned beat 1 was not written back");
    expect_true(slc_ref_model::memory_poison_of(line) == 2'b10, "MemWrite data lost the poison of beat 1");
    expect_uncorrectable(4, "writeback of a poisoned line");
    op = read_line(nodes[0], 0, line);
    wait_done(op);
    expect_true(op.poison == 2'b10, $sformatf("refill of a poisoned writeback returned poison %b", op.poison));
    expect_uncorrectable(4, "refill of a poisoned writeback");

    // Poisoned WriteFull, read back and evicted dirty
    line = fresh_line(8'h4E);
    op = write_full(nodes[1], 1, line, fresh_data());
    op.data_poison = 2'b01;
    wait_done(op);
    expect_uncorrectable(0, "poisoned WriteFull");
    op = read_line(nodes[2], 2, line);
    wait_done(op);
    expect_true(op.poison == 2'b01, $sformatf("read of a poisoned WriteFull returned poison %b", op.poison));
    expect_uncorrectable(4, "read of a poisoned WriteFull");
    for (int i = 0; i < WAYS; i++)
      void'(write_full(-1, 0, fresh_line(8'h4E), fresh_data()));
    wait_idle();
    expect_true(u_memory.writeback_log.size() > 0 && u_memory.writeback_log[$] == line
                && slc_ref_model::memory_poison_of(line) == 2'b01,
                "the poisoned WriteFull line was not written back with poison on beat 0");
    expect_uncorrectable(4, "writeback of a poisoned WriteFull");

    // Clean WritePartial into a poisoned line: full words become clean
    line = fresh_line(8'h62);
    way  = slc_ref_model::cache_access(line, 1).way;
    op = write_full(nodes[3], 3, line, fresh_data());
    op.data_poison = 2'b01;
    wait_done(op);
    reg_write(REG_ERR_FIRST, 32'h8000_0000);
    op = write_partial(nodes[0], 0, line, fresh_data(), 64'h0000_1000_0000_0FFF);
    wait_done(op);
    expect_uncorrectable(4, "clean merge into a poisoned beat");
    expect_data_error(8'h62, way, 0, -1, 1, unused, 0, "clean merge into a poisoned beat");
    op = read_line(nodes[1], 1, line);
    wait_done(op);
    expect_true(op.poison == 2'b01, $sformatf("words 1 to 3 lost their poison in a merge, read poison %b", op.poison));
    expect_uncorrectable(3, "read after word 0 was overwritten");
    op = write_partial(nodes[2], 2, line, fresh_data(), 64'h0000_0100_FFFF_FF00);
    wait_done(op);
    expect_uncorrectable(3, "merge that overwrites words 1 to 3");
    op = read_line(nodes[3], 3, line);
    wait_done(op);
    expect_true(op.poison == 2'b00, $sformatf("a fully overwritten beat still reads poison %b", op.poison));
    expect_uncorrectable(0, "read of a fully overwritten beat");

    // Poisoned WritePartial into a clean line: words with an enabled byte
    line = fresh_line(8'h77);
    op = write_full(nodes[0], 0, line, fresh_data());
    wait_done(op);
    op = write_partial(nodes[1], 1, line, fresh_data(), 64'h0000_0100_00FF_0008);
    op.data_poison = 2'b01;
    wait_done(op);
    expect_uncorrectable(0, "poisoned merge into a clean line");
    op = read_line(nodes[2], 2, line);
    wait_done(op);
    expect_true(op.poison == 2'b01, $sformatf("poisoned WritePartial read back with poison %b", op.poison));
    expect_uncorrectable(2, "read of words 0 and 2 poisoned by a merge");

    // A poisoned beat without enabled bytes poisons nothing
    op = write_partial(nodes[3], 3, line, fresh_data(), 64'h0000_0000_FF00_0000);
    op.data_poison = 2'b10;
    wait_done(op);
    expect_uncorrectable(2, "merge with a poisoned empty beat");
    op = read_line(nodes[0], 0, line);
    wait_done(op);
    expect_true(op.poison == 2'b01, $sformatf("a poisoned beat without enabled bytes gave poison %b", op.poison));
    expect_uncorrectable(2, "read after a poisoned empty beat");
    for (int i = 0; i < WAYS; i++)
      void'(write_full(-1, 0, fresh_line(8'h77), fresh_data()));
    wait_idle();
    expect_true(u_memory.writeback_log.size() > 0 && u_memory.writeback_log[$] == line
                && slc_ref_model::memory_poison_of(line) == 2'b01,
                "the line poisoned by a WritePartial was not written back with poison on beat 0");
    expect_uncorrectable(2, "writeback of a line poisoned by a WritePartial");

    // Poisoned beats that name no entry are dropped
    for (int entry = TRACKER_ENTRIES; entry < TRACKER_ENTRIES + 4; entry++)
      u_dat_in.send_stray(8'(entry), 1'b1);
    run(40);
    line = fresh_line(8'h8B);
    op = write_full(nodes[1], 1, line, fresh_data());
    wait_done(op);
    op = read_line(nodes[2], 2, line);
    wait_done(op);
    expect_true(op.poison == 2'b00, "a dropped poisoned beat reached a line");
    reg_expect(REG_ERR_STATUS, 32'h8);
    expect_uncorrectable(0, "dropped poisoned beats");
    clear_errors();
  endtask

  // ==========================================================================
  // data_ecc
  // ==========================================================================

  task automatic expect_data_counts(int corrected, int uncorrectable, string step);
    logic [31:0] value;
    reg_read(REG_ERR_COUNT, value);
    if (value !== {16'(uncorrectable), 16'(corrected)})
      bench_fail($sformatf("%s: ERR_COUNT %08h, expected %0d corrected and %0d uncorrectable",
                           step, value, corrected, uncorrectable));
  endtask

  // Uncorrectable words in every position of both beats in every bank. A
  // poisoned WritePartial with one enabled byte places a stored double-bit
  // syndrome in exactly one word, which error injection cannot reach.
  task automatic test_data_ecc();
    tile_op     op;
    line_t      line;
    int         way;
    logic [7:0] pattern;
    logic [31:0] value;

    u_dat_out_sink.configure(8, 0, 64'h51);
    power_on();
    configure();
    u_tiles.set_tiles(nodes);
    u_memory.configure(20, 40, 20, 40, 61);
    clear_errors();
    pattern = '0;

    for (int bank = 0; bank < 4; bank++) begin
      int uncorrectable;
      clear_errors();
      uncorrectable = 0;
      for (int position = 0; position < 8; position++) begin
        int       beat;
        int       word;
        int       set;
        line_be_t one_byte;
        string    step;

        beat     = position / 4;
        word     = position % 4;
        set      = 16 * (2 * position + bank % 2) + 4 * ((position + bank) % 4) + bank;
        one_byte = 64'(1) << (8 * position + (position + bank) % 8);
        step     = $sformatf("bank %0d beat %0d word %0d", bank, beat, word);

        line = fresh_line(set);
        way  = slc_ref_model::cache_access(line, 1).way;
        op = write_full(nodes[0], 0, line, fresh_data());
        wait_done(op);
        op = write_partial(nodes[1], 1, line, fresh_data(), one_byte);
        op.data_poison = 2'(1 << beat);
        wait_done(op);

        // Read path
        reg_write(REG_ERR_FIRST, 32'h8000_0000);
        op = read_line(nodes[2], 2, line);
        wait_done(op);
        expect_true(op.poison == 2'(1 << beat), $sformatf("%s read: poison %b", step, op.poison));
        reg_read(REG_ERR_FIRST, value);
        if (bank == 0 && position == 0)
          pattern = value[23:16];
        expect_data_error(set, way, beat, word, 1, pattern, 1, {step, " read"});
        uncorrectable++;

        // Merge path, one other byte of the word: the word stays poisoned
        reg_write(REG_ERR_FIRST, 32'h8000_0000);
        op = write_partial(nodes[3], 3, line, fresh_data(), one_byte ^ (64'hFF << (8 * position)));
        wait_done(op);
        expect_data_error(set, way, beat, word, 1, pattern, 1, {step, " merge"});
        uncorrectable++;
        op = read_line(nodes[0], 0, line);
        wait_done(op);
        expect_true(op.poison == 2'(1 << beat), $sformatf("%s merge: read poison %b", step, op.poison));
        uncorrectable++;

        // All eight bytes: the word is written clean
        op = write_partial(nodes[1], 1, line, fresh_data(), 64'hFF << (8 * position));
        wait_done(op);
        uncorrectable++;
        op = read_line(nodes[2], 2, line);
        wait_done(op);
        expect_true(op.poison == 2'b00, $sformatf("%s overwritten: read poison %b", step, op.poison));
      end
      reg_expect(REG_ERR_STATUS, 32'h8);
      expect_data_counts(0, uncorrectable, $sformatf("bank %0d", bank));
    end
    clear_errors();
  endtask

  // ==========================================================================
  // replay_wait
  // ==========================================================================

  // Eight requesters keep one set busy with ten lines, so at most seven
  // entries are ahead of a waiting resend. Each holds the set for well under
  // 150 cycles with memory answering within 30, hence the bound.
  // Read data, DBIDResp or Error
  function automatic longint answer_cycle(tile_op op);
    if (op.error_seen)
      return op.t_done;
    return op.is_read() ? op.t_data : op.t_dbid;
  endfunction

  function automatic bit answered(tile_op op);
    return op.error_seen || answer_cycle(op) >= op.t_send;
  endfunction

  task automatic test_replay_wait();
    localparam int TRAFFIC    = 4000;
    localparam int WAIT_BOUND = 1200;
    line_t  lines [$];
    tile_op resends [$];
    bit     counted [int];
    tile_op live [$];
    int     set;
    int     longest;
    longint stop;

    u_memory.configure(2, 30, 2, 30, 71);
    power_on();
    configure();
    u_tiles.set_tiles('{9, 27});
    set = 8'h3C;
    for (int i = 0; i < 10; i++)
      lines.push_back(fresh_line(set));

    stop = cycle + TRAFFIC;
    while (cycle < stop) begin
      @(posedge mesh_clk);
      for (int i = 0; i < live.size(); ) begin
        tile_op op;
        op = live[i];
        if (op.granted && !counted.exists(op.id)) begin
          counted[op.id] = 1;
          resends.push_back(op);
        end
        if (op.granted && op.state == OP_SENT && cycle - op.t_send > WAIT_BOUND) begin
          int later;
          later = 0;
          foreach (resends[k])
            if (resends[k].t_send > op.t_send && answered(resends[k]))
              later++;
          bench_fail($sformatf("granted resend not handled in turn: %s resent in cycle %0d unanswered after %0d cycles (bound %0d), while %0d granted resends to set %02h sent after it were answered",
                               op.describe(), op.t_send, cycle - op.t_send, WAIT_BOUND, later, set));
        end
        if (op.finished())
          live.delete(i);
        else
          i++;
      end
      while (u_tiles.free_slots() > 0) begin
        line_t line;
        line = lines[rng.below(lines.size())];
        case (rng.below(3))
          0:       live.push_back(read_line(-1, 0, line));
          1:       live.push_back(write_full(-1, 0, line, fresh_data()));
          default: live.push_back(write_partial(-1, 0, line, fresh_data(), random_be()));
        endcase
      end
    end
    wait_idle();
    longest = 0;
    foreach (resends[i])
      if (answer_cycle(resends[i]) - resends[i].t_send > longest)
        longest = int'(answer_cycle(resends[i]) - resends[i].t_send);
    $display("replay_wait: %0d granted resends to set %02h, the longest answered %0d cycles after its resend",
             resends.size(), set, longest);
    expect_true(resends.size() > 100, $sformatf("only %0d granted resends to one busy set", resends.size()));
  endtask

  // ==========================================================================
  // writeback_order
  // ==========================================================================

  // Eight misses evict dirty victims at once while req_out holds one credit,
  // so MemWrites and MemReads of different entries queue for the link. The
  // order of each entry is judged by the checker.
  task automatic test_writeback_order();
    int     sets [8];
    longint writebacks;
    int     dirty_victims;

    u_req_out_sink.configure(1, 0, 64'h3A1);
    u_memory.configure(20, 60, 20, 60, 73);
    power_on();
    configure();
    u_tiles.set_tiles(nodes);
    for (int i = 0; i < 8; i++)
      sets[i] = 8'h19 + 8'(29 * i);

    // Every way dirty
    for (int way = 0; way < WAYS; way++) begin
      for (int i = 0; i < 8; i++) begin
        line_t line;
        line = fresh_line(sets[i]);
        void'(slc_ref_model::cache_access(line, 1));
        void'(write_full(nodes[i], 0, line, fresh_data()));
      end
      wait_idle();
    end

    writebacks    = u_memory.write_count;
    dirty_victims = 0;
    u_req_out_sink.return_delay(1, 30);
    for (int round = 0; round < 6; round++) begin
      u_req_out_sink.withhold = 1;
      for (int i = 0; i < 8; i++) begin
        line_t                         line;
        slc_ref_model::access_result_t expected;
        int                            kind;
        line = fresh_line(sets[i]);
        kind = (i + round) % 3;
        case (kind)
          0:       void'(read_line(nodes[i], 1, line));
          1:       void'(write_full(nodes[i], 1, line, fresh_data()));
          default: void'(write_partial(nodes[i], 1, line, fresh_data(), random_be()));
        endcase
        expected = slc_ref_model::cache_access(line, kind != 0);
        if (expected.victim_dirty)
          dirty_victims++;
      end
      run(rng.range(30, 130));
      u_req_out_sink.withhold = 0;
      wait_idle();
      run(40);
    end
    expect_true(dirty_victims == 48 && u_memory.write_count - writebacks == 48,
                $sformatf("%0d dirty victims expected and %0d written back, not 48",
                          dirty_victims, u_memory.write_count - writebacks));
    u_req_out_sink.configure(8, 0, 64'h51);
  endtask

  // ==========================================================================
  // victim_queue
  // ==========================================================================

  // Eight read misses evict dirty victims while req_out credits come back one
  // at a time. Whenever a victim read still waits, the two-place MemWrite
  // queue must be full. Its MemWrites are the victims read out on dat_out
  // less those already on req_out or in the 4-flit port buffer, and that
  // buffer then holds the next four flits that req_out shows.
  task automatic test_victim_queue();
    localparam int VICTIMS         = 8;
    localparam int MEMWRITE_PLACES = 2;
    localparam int PORT_BUFFER     = 4;
    localparam int QUIET           = 60;
    localparam int STEPS           = 24;
    int     sets [VICTIMS];
    bit     is_write [$];
    int     read_out [$];
    int     flits [$];
    int     victims;
    longint writebacks;
    longint stop;

    u_req_out_sink.configure(8, 0, 64'h3C1);
    u_req_out_sink.withhold = 1;
    u_memory.configure(30, 60, 20, 40, 79);
    power_on();
    configure();
    u_tiles.set_tiles(nodes);
    for (int i = 0; i < VICTIMS; i++)
      sets[i] = 8'h23 + 8'(31 * i);

    // Every way dirty
    for (int way = 0; way < WAYS; way++) begin
      for (int i = 0; i < VICTIMS; i++) begin
        line_t line;
        line = fresh_line(sets[i]);
        void'(slc_ref_model::cache_access(line, 1));
        void'(write_full(-1, 0, line, fresh_data()));
      end
      wait_idle();
    end
    writebacks = u_memory.write_count;

    // Read misses queued with no req_out credit
    for (int i = 0; i < VICTIMS; i++) begin
      line_t                         line;
      slc_ref_model::access_result_t expected;
      line     = fresh_line(sets[i]);
      expected = slc_ref_model::cache_access(line, 0);
      expect_true(expected.victim_dirty, $sformatf("victim_queue: set %02h has no dirty victim", sets[i]));
      void'(read_line(-1, 0, line));
    end

    // One credit per step, counted once the slice is quiet
    victims = 0;
    for (int step = 0; step <= STEPS && victims < VICTIMS; step++) begin
      if (step > 0)
        u_req_out_sink.release_credits(1);
      repeat (step == 0 ? 4 * QUIET : QUIET) begin
        req_flit_t     request;
        dat_out_flit_t beat;
        @(posedge mesh_clk);
        request = req_flit_t'(req_out_flit);
        beat    = dat_out_flit_t'(dat_out_flit);
        if (req_out_valid)
          is_write.push_back(request.opcode == OP_MEM_WRITE);
        if (dat_out_valid && beat.header.opcode == DAT_WRITE_DATA && beat.header.beat)
          victims++;
      end
      read_out.push_back(victims);
      flits.push_back(is_write.size());
    end
    expect_true(victims == VICTIMS, $sformatf("victim_queue: %0d of %0d dirty victims read out after %0d req_out credits",
                                              victims, VICTIMS, STEPS));

    // Remaining flits with credits returned freely
    u_req_out_sink.withhold = 0;
    stop = cycle + 2000;
    while (is_write.size() < 2 * VICTIMS && cycle < stop) begin
      req_flit_t request;
      @(posedge mesh_clk);
      request = req_flit_t'(req_out_flit);
      if (req_out_valid)
        is_write.push_back(request.opcode == OP_MEM_WRITE);
    end
    wait_idle();
    expect_true(is_write.size() == 2 * VICTIMS && u_memory.write_count - writebacks == VICTIMS,
                $sformatf("victim_queue: %0d req_out flits and %0d writebacks for %0d dirty read misses",
                          is_write.size(), u_memory.write_count - writebacks, VICTIMS));

    // MemWrites left in the tag at each quiet point with a victim read waiting
    foreach (read_out[step]) begin
      int left;
      left = 0;
      for (int i = 0; i < flits[step] + PORT_BUFFER && i < is_write.size(); i++)
        left += is_write[i];
      if (read_out[step] < VICTIMS && read_out[step] - left != MEMWRITE_PLACES)
        bench_fail($sformatf("victim_queue: after %0d req_out credits %0d dirty victims were read out and %0d MemWrites had left the tag in the %0d flits on req_out and the next %0d in the port buffer, so a victim read waited with %0d MemWrites in the %0d-place queue",
                             step, read_out[step], left, flits[step], PORT_BUFFER, read_out[step] - left, MEMWRITE_PLACES));
    end
    $display("victim_queue: %0d dirty victims read out over %0d req_out credits returned one at a time",
             VICTIMS, read_out.size() - 1);
    u_req_out_sink.configure(8, 0, 64'h51);
  endtask

  // ==========================================================================
  // tag_error_once
  // ==========================================================================

  // One error, one action: ERR_COUNT counts it once and at most one requester
  // receives Error
  task automatic expect_one_action(tile_op ops [$], bit uncorrectable, string step);
    logic [31:0] count;
    int          errors;
    string       answered;
    string       kind;
    kind     = uncorrectable ? "uncorrectable" : "correctable";
    errors   = 0;
    answered = "";
    foreach (ops[i]) begin
      errors += ops[i].error_seen;
      if (ops[i].error_seen)
        answered = {answered, $sformatf(" op %0d", ops[i].id)};
    end
    reg_read(REG_ERR_COUNT, count);
    if (count !== (uncorrectable ? 32'h0001_0000 : 32'h0000_0001) || errors != int'(uncorrectable))
      bench_fail($sformatf("one %s tag error acted on more than once, %s: ERR_COUNT %08h, %0d Error responses%s",
                           kind, step, count, errors, answered));
  endtask

  function automatic logic [31:0] tag_injection(bit uncorrectable, int bit_a);
    int bit_b;
    bit_b = (bit_a + 11) % 34;
    return (32'h1 << 17) | (32'(uncorrectable) << 16) | (32'(bit_b) << 8) | 32'(bit_a);
  endfunction

  task automatic test_tag_error_once();
    int     set;
    tile_op pair [$];
    string  target;

    u_memory.configure(20, 40, 20, 40, 75);
    power_on();
    configure();
    u_tiles.set_tiles(nodes);
    clear_errors();
    set = 8'h08;

    // A reads the line whose tag the fill wrote with the flip, B another line
    // of the set one to five cycles later
    for (int uncorrectable = 0; uncorrectable < 2; uncorrectable++)
      for (int gap = 1; gap <= 5; gap++)
        for (int cached = 0; cached < 2; cached++) begin
          line_t  broken;
          line_t  other;
          tile_op op;
          tile_op first;
          tile_op second;
          set    = (set + 23) % SETS;
          other  = fresh_line(set);
          broken = fresh_line(set);
          if (cached) begin
            op = read_line(nodes[0], 0, other);
            wait_done(op);
          end
          reg_write(REG_ERR_INJECT, tag_injection(uncorrectable, 2 * gap + cached));
          op = read_line(nodes[0], 0, broken);
          wait_done(op);
          wait_idle();
          reg_write(REG_ERR_COUNT, '0);

          first  = read_line(nodes[1], 1, broken);
          second = read_line(nodes[2], 2, other);
          second.spacing     = gap;
          first.allow_error  = 1;
          second.allow_error = 1;
          wait_idle();
          expect_true(second.t_first_send == first.t_first_send + gap,
                      $sformatf("reads sent %0d cycles apart, not %0d", second.t_first_send - first.t_first_send, gap));
          if (uncorrectable)
            slc_ref_model::line_dropped(broken);
          pair.delete();
          pair.push_back(first);
          pair.push_back(second);
          target = cached ? "a cached line" : "a new line";
          expect_one_action(pair, uncorrectable, $sformatf("reads %0d cycles apart, the second to %s", gap, target));
          expect_true(uncorrectable || !u_memory.read_cycle.exists(broken) || u_memory.read_cycle[broken] < first.t_send,
                      "a corrected tag did not hit");
        end

    // Granted requests wait on the set while the fill of its holder writes
    // the flipped tag, and are replayed one behind the other
    u_memory.configure(300, 300, 20, 40, 76);
    for (int uncorrectable = 0; uncorrectable < 2; uncorrectable++)
      for (int round = 0; round < 2; round++) begin
        tile_op holder;
        tile_op waiting [$];
        line_t  line;
        set    = (set + 23) % SETS;
        line   = fresh_line(set);
        reg_write(REG_ERR_COUNT, '0);
        holder = read_line(nodes[0], 0, line);
        run(20);
        for (int i = 0; i < 3; i++) begin
          tile_op op;
          op = read_line(nodes[1 + i], 1 + i, (round == 1 && i == 0) ? line : fresh_line(set));
          op.allow_error = 1;
          waiting.push_back(op);
        end
        foreach (waiting[i])
          wait_granted(waiting[i]);
        reg_write(REG_ERR_INJECT, tag_injection(uncorrectable, 5 + round));
        wait_idle();
        if (uncorrectable)
          slc_ref_model::line_dropped(line);
        expect_one_action(waiting, uncorrectable,
                          $sformatf("three granted reads waiting on set %02h, round %0d", set, round));
      end
    clear_errors();
  endtask

  // ==========================================================================
  // miss_stream
  // ==========================================================================

  // A read miss takes a request slot and a tag write slot, so a stream of
  // them is accepted at 0.5 a cycle, and its fills and fill forwards carry
  // one line every two cycles on dat_in and dat_out
  task automatic test_miss_stream();
    localparam int  STREAM_WINDOW = 4000;
    // 2 and 3 percent under the rule's 0.5 a cycle and 32 GB/s
    localparam real RATE_BAR      = 0.49;
    localparam real GBPS_BAR      = 31.0;
    tile_op window_ops [$];
    int     set;
    int     stream_tiles [$];
    longint start;
    longint stop;
    longint accepted;
    longint dat_in_beats;
    longint dat_out_beats;
    real    rate;
    real    dat_in_gbps;
    real    dat_out_gbps;

    u_req_out_sink.configure(16, 0, 64'h3B1);
    u_rsp_out_sink.configure(16, 0, 64'h3B2);
    u_dat_out_sink.configure(16, 0, 64'h3B3);
    u_memory.configure(2, 2, 2, 2, 77);
    power_on();
    configure();
    for (int tile = 0; tile < 16; tile++)
      stream_tiles.push_back(2 + 4 * tile);
    u_tiles.set_tiles(stream_tiles);

    // Every way of every set clean
    set = 0;
    for (int i = 0; i < SETS * WAYS; i++) begin
      while (u_tiles.waiting.size() >= 4)
        @(posedge mesh_clk);
      void'(read_line(-1, 0, fresh_line(set)));
      set = (set + 37) % SETS;
    end
    wait_idle();

    start                    = cycle + 500;
    stop                     = start + STREAM_WINDOW;
    u_checker.window_start   = start;
    u_checker.window_end     = stop;
    u_checker.window_req_in  = 0;
    u_tiles.window_start     = start;
    u_tiles.window_end       = stop;
    u_tiles.window_no_credit = 0;
    dat_in_beats             = 0;
    dat_out_beats            = 0;
    while (cycle < stop) begin
      @(posedge mesh_clk);
      if (cycle >= start) begin
        dat_in_beats  += dat_in_valid;
        dat_out_beats += dat_out_valid;
      end
      while (u_tiles.waiting.size() < 4) begin
        window_ops.push_back(read_line(-1, 0, fresh_line(set)));
        set = (set + 37) % SETS;
      end
    end
    wait_idle();

    accepted = 0;
    foreach (window_ops[i])
      if (window_ops[i].t_send >= start && window_ops[i].t_send < stop)
        accepted++;
    rate         = accepted / real'(STREAM_WINDOW);
    dat_in_gbps  = dat_in_beats * 32.0 / (STREAM_WINDOW * mesh_period);
    dat_out_gbps = dat_out_beats * 32.0 / (STREAM_WINDOW * mesh_period);
    $display("miss_stream: %0d read misses accepted in %0d cycles (%.3f a cycle), dat_in %.1f GB/s, dat_out %.1f GB/s, %0d RetryAck in the run",
             accepted, STREAM_WINDOW, rate, dat_in_gbps, dat_out_gbps, u_checker.retry_acks);
    $display("miss_stream: req_in carried %0d requests and waited for a credit in %0d cycles of the window",
             u_checker.window_req_in, u_tiles.window_no_credit);

    // Four waiting requests are ample, because credits come back at the T1
    // rate. req_in must still idle only for lack of a credit, or the window
    // measures the tiles and not the slice.
    expect_true(u_checker.window_req_in + u_tiles.window_no_credit == STREAM_WINDOW,
                $sformatf("read miss stream not offered at the credit rate: req_in idle with a credit in %0d of %0d cycles",
                          STREAM_WINDOW - u_checker.window_req_in - u_tiles.window_no_credit, STREAM_WINDOW));
    expect_true(rate >= RATE_BAR && dat_in_gbps >= GBPS_BAR && dat_out_gbps >= GBPS_BAR,
                $sformatf("read miss stream below its rate: %.3f requests accepted a cycle (at least %.2f), dat_in %.1f GB/s and dat_out %.1f GB/s (at least %.0f)",
                          rate, RATE_BAR, dat_in_gbps, dat_out_gbps, GBPS_BAR));
    u_req_out_sink.configure(8, 0, 64'h51);
    u_rsp_out_sink.configure(8, 0, 64'h51);
    u_dat_out_sink.configure(8, 0, 64'h51);
  endtask

  // ==========================================================================
  // miss_slots
  // ==========================================================================

  // Requests that the tiles can send at once: those queued for req_in and
  // those waiting for a free tile and class
  function automatic int ready_requests();
    bit [CLASSES-1:0] claimed [64];
    int               count;
    foreach (claimed[node])
      claimed[node] = '0;
    count = u_tiles.send_queue.size();
    foreach (u_tiles.waiting[i]) begin
      tile_op op;
      op = u_tiles.waiting[i];
      if (u_tiles.slots[op.tile][op.cls] == null && !claimed[op.tile][op.cls]) begin
        claimed[op.tile][op.cls] = 1;
        count++;
      end
    end
    return count;
  endfunction

  // A read miss uses two T1 slots, its request and its tag write, and a
  // refused request uses one, so a read miss stream keeps T1 busy in every
  // cycle, refused or not. Each miss goes to a random tile and class and
  // waits while that tile has a read of the class open, so the misses reach
  // the slice out of set order, in another order in every variant.
  task automatic test_miss_slots();
    localparam int  VARIANTS     = 12;
    localparam int  SLOT_WINDOW  = 4000;
    localparam int  WINDOW_DELAY = 500;
    localparam int  BACKLOG      = 4;
    localparam int  WAITING_MOST = 64;
    localparam int  TILES_LOW    = 24;
    localparam int  TILES_HIGH   = 40;
    // Allows for the requests that the queues hold at the window's edges
    localparam real SLOT_BAR     = 0.995;
    int    fill_tiles [$];
    int    set;
    int    worst;
    real   worst_use;
    string worst_figures;

    u_req_out_sink.configure(16, 0, 64'h5C1);
    u_rsp_out_sink.configure(16, 0, 64'h5C2);
    u_dat_out_sink.configure(16, 0, 64'h5C3);
    u_memory.configure(2, 2, 2, 2, 64'h5C4);
    power_on();
    configure();

    // Every way of every set clean
    for (int tile = 0; tile < 16; tile++)
      fill_tiles.push_back(2 + 4 * tile);
    u_tiles.set_tiles(fill_tiles);
    set = 0;
    for (int i = 0; i < SETS * WAYS; i++) begin
      while (u_tiles.waiting.size() >= 4)
        @(posedge mesh_clk);
      void'(read_line(-1, 0, fresh_line(set)));
      set = (set + 37) % SETS;
    end
    wait_idle();

    // Fresh lines miss again in every variant, so the cache is filled once
    worst     = -1;
    worst_use = 0.0;
    for (int variant = 0; variant < VARIANTS; variant++) begin
      int          variant_tiles [$];
      int          unused_nodes [$];
      int          weights [CLASSES];
      tile_op      window_ops [$];
      bench_random choices;
      longint      start;
      longint      stop;
      longint      refusals_before;
      int          accepted;
      int          refused;
      real         slot_use;
      real         dat_in_gbps;
      real         dat_out_gbps;
      string       figures;

      // Random tiles and class weights. They have their own generator, so a
      // variant draws the same tiles and weights on any design.
      choices = new({32'(seed), 32'(variant)} ^ 64'h5107);
      for (int node = 0; node < 64; node++)
        unused_nodes.push_back(node);
      repeat (choices.range(TILES_LOW, TILES_HIGH)) begin
        int pick;
        pick = choices.below(unused_nodes.size());
        variant_tiles.push_back(unused_nodes[pick]);
        unused_nodes.delete(pick);
      end
      foreach (weights[c])
        weights[c] = choices.range(1, 4);
      u_tiles.set_tiles(variant_tiles);

      start                    = cycle + WINDOW_DELAY;
      stop                     = start + SLOT_WINDOW;
      u_checker.window_start   = start;
      u_checker.window_end     = stop;
      u_checker.window_req_in  = 0;
      u_checker.window_dat_in  = 0;
      u_checker.window_dat_out = 0;
      u_tiles.window_start     = start;
      u_tiles.window_end       = stop;
      u_tiles.window_no_credit = 0;
      refusals_before          = u_tiles.refusal_count;
      while (cycle < stop) begin
        @(posedge mesh_clk);
        while (ready_requests() < BACKLOG && u_tiles.waiting.size() < WAITING_MOST) begin
          int draw;
          int cls;
          draw = choices.below(weights.sum());
          cls  = 0;
          while (draw >= weights[cls]) begin
            draw -= weights[cls];
            cls++;
          end
          window_ops.push_back(read_line(variant_tiles[choices.below(variant_tiles.size())], cls, fresh_line(set)));
          set = (set + 37) % SETS;
        end
      end
      wait_idle();

      // A refused request was sent once more, with the granted bit, and
      // never refused again
      accepted = 0;
      refused  = 0;
      foreach (window_ops[i]) begin
        tile_op op;
        op = window_ops[i];
        if (op.t_first_send >= start && op.t_first_send < stop) begin
          if (op.refusals > 0)
            refused++;
          else
            accepted++;
        end
        if (op.refusals > 0 && op.t_send >= start && op.t_send < stop)
          accepted++;
      end
      slot_use     = (2 * accepted + refused) / real'(SLOT_WINDOW);
      dat_in_gbps  = u_checker.window_dat_in * 32.0 / (SLOT_WINDOW * mesh_period);
      dat_out_gbps = u_checker.window_dat_out * 32.0 / (SLOT_WINDOW * mesh_period);
      figures      = $sformatf("%0d tiles, class weights %0d %0d %0d %0d: %0d read misses accepted (%.4f a cycle), %0d refused, T1 slots in use in %.2f%% of %0d cycles, dat_in %.1f GB/s, dat_out %.1f GB/s",
                               variant_tiles.size(), weights[0], weights[1], weights[2], weights[3], accepted,
                               accepted / real'(SLOT_WINDOW), refused, 100.0 * slot_use, SLOT_WINDOW, dat_in_gbps,
                               dat_out_gbps);
      $display("miss_slots variant %0d: %s; %0d RetryAck in the variant, req_in waited for a credit in %0d cycles",
               variant, figures, u_tiles.refusal_count - refusals_before, u_tiles.window_no_credit);

      expect_true(accepted + refused == u_checker.window_req_in,
                  $sformatf("variant %0d: req_in carried %0d requests in the window, the tiles count %0d accepted and %0d refused",
                            variant, u_checker.window_req_in, accepted, refused));
      expect_true(u_checker.window_req_in + u_tiles.window_no_credit == SLOT_WINDOW,
                  $sformatf("variant %0d: read misses not offered at the credit rate, req_in idle with a credit in %0d of %0d cycles",
                            variant, SLOT_WINDOW - u_checker.window_req_in - u_tiles.window_no_credit, SLOT_WINDOW));
      if (worst < 0 || slot_use < worst_use) begin
        worst         = variant;
        worst_use     = slot_use;
        worst_figures = figures;
      end
    end

    expect_true(worst_use >= SLOT_BAR,
                $sformatf("T1 slots idle in a read miss stream: variant %0d used them in %.2f%% of the window, at least %.1f%% in every variant (%s)",
                          worst, 100.0 * worst_use, 100.0 * SLOT_BAR, worst_figures));
    u_req_out_sink.configure(8, 0, 64'h51);
    u_rsp_out_sink.configure(8, 0, 64'h51);
    u_dat_out_sink.configure(8, 0, 64'h51);
  endtask

  // ==========================================================================
  // ack_edge
  // ==========================================================================

  // One reset alone asserted at points across a reg_clk period while a read
  // holds rp_ack high. The register master judges every rp_ack change
  // against the reg_clk edges.
  task automatic test_ack_edge();
    real phases [6] = '{0.06, 0.23, 0.41, 0.58, 0.77, 0.94};

    power_on();
    configure();
    for (int which = 0; which < 2; which++)
      foreach (phases[i]) begin
        logic [31:0] programmed;
        programmed = slc_ref_model::ctrl;
        u_reg.start(1'b0, REG_CTRL, '0);
        do
          @(posedge reg_clk);
        while (!rp_ack);
        #(phases[i] * REG_PERIOD);
        expect_true(rp_ack, "rp_ack fell between reg_clk edges before any reset");
        if (which == 0) begin
          mesh_rst_n = 1'b0;
          #(mesh_reset_ns);
          mesh_rst_n = 1'b1;
        end else begin
          reg_rst_n = 1'b0;
          #(reg_reset_ns);
          reg_rst_n = 1'b1;
        end
        reg_wait();
        expect_true(u_reg.rdata === programmed,
                    $sformatf("CTRL read acknowledged before a reset returned %08h, expected %08h", u_reg.rdata, programmed));
        if (which == 0) begin
          wait_init();
          expect_reset_registers();
          configure();
        end
      end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // A run may chain tests, separated by commas
  function automatic void split_tests(string text, ref string names [$]);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  initial begin
    string run_name;
    string tests [$];

    if (!$value$plusargs("test=%s", run_name))
      run_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    mesh_reset_ns = (4.0 * mesh_period > 3.0 * REG_PERIOD) ? 4.0 * mesh_period : 3.0 * REG_PERIOD;
    reg_reset_ns  = 3.0 * REG_PERIOD;
    split_tests(run_name, tests);

    foreach (tests[i]) begin
      test_name = tests[i];
      rng       = new(64'(seed) ^ 64'hC0FFEE);
      $display("test %s seed %0d mesh_clk %.3f ns reg_clk %.3f ns", test_name, seed, mesh_period, REG_PERIOD);

      case (test_name)
        "workload":        test_workload();
        "reset_mesh":      test_reset_mesh();
        "reset_reg":       test_reset_reg();
        "reset_both":      test_reset_both();
        "retry":           test_retry();
        "victim":          test_victim();
        "partial":         test_partial();
        "plru":            test_plru();
        "fills":           test_fills();
        "tag_ecc":         test_tag_ecc();
        "data_ecc":        test_data_ecc();
        "poison":          test_poison();
        "random":          test_random();
        "replay_wait":     test_replay_wait();
        "writeback_order": test_writeback_order();
        "victim_queue":    test_victim_queue();
        "tag_error_once":  test_tag_error_once();
        "miss_stream":     test_miss_stream();
        "miss_slots":      test_miss_slots();
        "ack_edge":        test_ack_edge();
        default:           bench_fail($sformatf("unknown test %s", test_name));
      endcase

      wait_idle();
      $display("test %s finished in cycle %0d", test_name, cycle);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
