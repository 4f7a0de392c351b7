// ============================================================================
// slc_tb_memory.sv
// Memory controller model behind req_out, dat_out and rsp_in
// ============================================================================

`timescale 1ns / 1ps

module slc_tb_memory
  import slc_pkg::*;
  import slc_tb_pkg::*;
(
  input  logic                 mesh_clk,
  input  logic                 link_reset,
  input  longint               cycle,

  input  logic                 req_out_valid,
  input  logic [REQ_W-1:0]     req_out_flit,

  input  logic                 dat_out_valid,
  input  logic [DAT_OUT_W-1:0] dat_out_flit,

  output logic                 rsp_in_valid,
  output logic [RSP_W-1:0]     rsp_in_flit,
  input  logic                 rsp_in_credit,

  output logic                 line_valid,
  output logic [DAT_IN_W-1:0]  line_beat0,
  output logic [DAT_IN_W-1:0]  line_beat1,
  input  logic                 line_taken
);

  class memory_read;
    int         entry;
    line_t      line;
    line_data_t data;
    logic [1:0] poison;
    longint     arrival;
    longint     due;
  endclass

  class memory_write;
    int         entry;
    line_t      line;
    bit         have_request;
    int         beats;
    longint     beat0_cycle;
    line_data_t data;
    logic [1:0] poison;
    longint     due;
  endclass

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  memory_read  reads [$];
  memory_read  presented          = null;
  memory_write writes [int];
  memory_write completing [$];
  memory_write comp_queue [$];
  int          write_pending [line_t];
  longint      line_due [line_t];
  bit          read_entry_busy [64];
  bit          write_entry_busy [64];
  int          rsp_credits        = 0;
  bit          in_reset           = 1;

  int          read_latency_min   = 30;
  int          read_latency_max   = 60;
  int          write_latency_min  = 20;
  int          write_latency_max  = 40;
  int          junk_percent       = 0;
  bit          hold_comp          = 0;
  bench_random rng                = new(64'h3E);

  line_t       read_log [$];
  line_t       writeback_log [$];
  longint      read_cycle [line_t];
  longint      fill_sent [line_t];
  longint      comp_sent [line_t];
  int          fills_outstanding  = 0;
  int          max_fills          = 0;
  longint      read_count         = 0;
  longint      write_count        = 0;

  function automatic void configure(int read_min, int read_max, int write_min, int write_max, logic [63:0] seed);
    read_latency_min  = read_min;
    read_latency_max  = read_max;
    write_latency_min = write_min;
    write_latency_max = write_max;
    rng               = new(seed);
  endfunction

  function automatic bit idle();
    return reads.size() == 0 && presented == null && writes.size() == 0
           && completing.size() == 0 && comp_queue.size() == 0;
  endfunction

  function automatic string status();
    string text;
    text = $sformatf("memory: %0d fills due, %0d writebacks open, %0d waiting for Comp, %0d Comp queued, %0d rsp_in credits",
                     reads.size() + (presented != null), writes.size(), completing.size(), comp_queue.size(), rsp_credits);
    foreach (writes[entry])
      text = {text, $sformatf("; entry %0d writeback has request %0d and %0d beats", entry,
                              writes[entry].have_request, writes[entry].beats)};
    return text;
  endfunction

  initial begin
    rsp_in_valid = 1'b0;
    rsp_in_flit  = '0;
    line_valid   = 1'b0;
    line_beat0   = '0;
    line_beat1   = '0;
    for (int entry = 0; entry < 64; entry++) begin
      read_entry_busy[entry]  = 0;
      write_entry_busy[entry] = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Requests and writeback data
  // --------------------------------------------------------------------------

  function automatic void complete_write(memory_write write);
    string message;
    message = slc_ref_model::writeback(write.line, write.data, write.poison);
    if (message != "")
      bench_fail(message);
    writeback_log.push_back(write.line);
    write_count++;
    write.due = cycle + rng.range(write_latency_min, write_latency_max);
    completing.push_back(write);
    writes.delete(write.entry);
  endfunction

  function automatic memory_write write_record(int entry);
    if (!writes.exists(entry)) begin
      memory_write write;
      write              = new();
      write.entry        = entry;
      write.have_request = 0;
      write.beats        = 0;
      write.poison       = '0;
      writes[entry]      = write;
    end
    return writes[entry];
  endfunction

  function automatic void take_request(req_flit_t req);
    int entry;
    entry = int'(req.txnid);
    if (req.src != slc_ref_model::slice_node() || req.dst != slc_ref_model::mem_node()
        || req.cls != 2'd0 || req.granted || req.reserved != '0)
      bench_fail($sformatf("req_out flit %h has wrong src, dst, class, granted or reserved bits", req));
    if (!slice_matches(req.addr, slc_ref_model::slice()))
      bench_fail($sformatf("req_out line %h does not rebuild PA[11:6] from slice %0d", req.addr, slc_ref_model::slice()));
    if (entry >= TRACKER_ENTRIES)
      bench_fail($sformatf("req_out txnid %0d is not a tracker entry", entry));

    case (req.opcode)
      OP_MEM_READ: begin
        memory_read read;
        if (read_entry_busy[entry])
          bench_fail($sformatf("MemRead from entry %0d, which already waits for a fill", entry));
        if (write_pending.exists(req.addr) && write_pending[req.addr] > 0)
          bench_fail($sformatf("MemRead of line %h before memory's Comp for its writeback", req.addr));
        if (!slc_ref_model::line_requested(req.addr))
          bench_fail($sformatf("MemRead of line %h, which no tile requests", req.addr));
        read         = new();
        read.entry   = entry;
        read.line    = req.addr;
        read.data    = slc_ref_model::memory_value(req.addr);
        read.poison  = slc_ref_model::memory_poison_of(req.addr);
        read.arrival = cycle;
        read.due     = cycle + rng.range(read_latency_min, read_latency_max);

        // Requests to one line are answered in order
        if (line_due.exists(req.addr) && read.due <= line_due[req.addr])
          read.due = line_due[req.addr] + 1;
        line_due[req.addr] = read.due;

        reads.push_back(read);
        read_entry_busy[entry] = 1;
        read_log.push_back(req.addr);
        read_cycle[req.addr] = cycle;
        read_count++;
        fills_outstanding++;
        if (fills_outstanding > max_fills)
          max_fills = fills_outstanding;
      end

      OP_MEM_WRITE: begin
        memory_write write;
        if (write_entry_busy[entry])
          bench_fail($sformatf("MemWrite from entry %0d, whose previous writeback has no Comp", entry));
        write_entry_busy[entry] = 1;
        write = write_record(entry);
        write.have_request = 1;
        write.line         = req.addr;
        if (write_pending.exists(req.addr))
          write_pending[req.addr]++;
        else
          write_pending[req.addr] = 1;
        if (write.beats == 2)
          complete_write(write);
      end

      default:
        bench_fail($sformatf("req_out opcode %0d", req.opcode));
    endcase
  endfunction

  function automatic void take_write_beat(dat_out_flit_t beat);
    memory_write write;
    int          entry;
    entry = int'(beat.header.txnid);
    if (beat.header.dst != slc_ref_model::mem_node() || entry >= TRACKER_ENTRIES)
      bench_fail($sformatf("write data header %h has wrong dst or txnid", beat.header));
    write = write_record(entry);
    if (!beat.header.beat) begin
      if (write.beats != 0)
        bench_fail($sformatf("second write data beat 0 for entry %0d", entry));
      write.data[255:0] = beat.data;
      write.poison[0]   = beat.header.poison;
      write.beats       = 1;
      write.beat0_cycle = cycle;
    end else begin
      if (write.beats != 1 || cycle != write.beat0_cycle + 1)
        bench_fail($sformatf("write data beat 1 for entry %0d does not follow beat 0", entry));
      write.data[511:256] = beat.data;
      write.poison[1]     = beat.header.poison;
      write.beats         = 2;
      if (write.have_request)
        complete_write(write);
    end
  endfunction

  function automatic logic [DAT_IN_W-1:0] fill_beat(memory_read read, int beat);
    dat_in_flit_t flit;
    flit.header.reserved = '0;
    flit.header.opcode   = '0;
    flit.header.poison   = read.poison[beat];
    flit.header.beat     = beat[0];
    flit.header.txnid    = 8'(read.entry);
    flit.header.src      = slc_ref_model::mem_node();
    flit.header.dst      = slc_ref_model::slice_node();
    flit.be              = 32'(rng.next());
    flit.data            = beat ? read.data[511:256] : read.data[255:0];
    return flit;
  endfunction

  // --------------------------------------------------------------------------
  // Cycle
  // --------------------------------------------------------------------------

  always @(posedge mesh_clk) begin
    if (link_reset) begin
      // Writes that memory holds in full survive a slice reset
      if (!in_reset) begin
        foreach (writes[entry])
          if (writes[entry].have_request && writes[entry].beats == 2)
            slc_ref_model::memory_store(writes[entry].line, writes[entry].data, writes[entry].poison);
        foreach (completing[i])
          slc_ref_model::memory_store(completing[i].line, completing[i].data, completing[i].poison);
        slc_ref_model::mesh_reset();
      end
      in_reset = 1;
      reads.delete();
      writes.delete();
      completing.delete();
      comp_queue.delete();
      write_pending.delete();
      line_due.delete();
      presented   = null;
      rsp_credits = 0;
      fills_outstanding = 0;
      for (int entry = 0; entry < 64; entry++) begin
        read_entry_busy[entry]  = 0;
        write_entry_busy[entry] = 0;
      end
      rsp_in_valid <= 1'b0;
      line_valid   <= 1'b0;
    end else begin
      in_reset = 0;

      if (rsp_in_credit) begin
        rsp_credits++;
        if (rsp_credits > RSP_IN_CREDITS)
          bench_fail($sformatf("rsp_in credits overflow: the slice returned %0d", rsp_credits));
      end

      if (req_out_valid)
        take_request(req_flit_t'(req_out_flit));

      if (dat_out_valid && dat_out_flit[256 + HDR_OP_LSB +: 2] == DAT_WRITE_DATA)
        take_write_beat(dat_out_flit_t'(dat_out_flit));

      // Writes reach the image when their Comp is due
      for (int i = 0; i < completing.size(); ) begin
        if (completing[i].due <= cycle) begin
          slc_ref_model::memory_store(completing[i].line, completing[i].data, completing[i].poison);
          comp_queue.push_back(completing[i]);
          completing.delete(i);
        end else begin
          i++;
        end
      end

      // Responses other than Comp must be ignored by the slice, even for an entry waiting for Comp
      if (comp_queue.size() == 0 && rsp_credits > 0 && junk_percent > 0 && rng.chance(junk_percent)) begin
        rsp_flit_t junk;
        junk          = '0;
        junk.opcode   = rng.chance(50) ? 4'(rng.range(1, 3)) : 4'(rng.range(5, 15));
        junk.src      = slc_ref_model::mem_node();
        junk.dst      = slc_ref_model::slice_node();
        junk.txnid    = (completing.size() > 0) ? 8'(completing[0].entry) : 8'(rng.below(TRACKER_ENTRIES));
        rsp_in_valid <= 1'b1;
        rsp_in_flit  <= junk;
        rsp_credits--;
      end else if (comp_queue.size() > 0 && rsp_credits > 0 && !hold_comp) begin
        memory_write write;
        rsp_flit_t   comp;
        write         = comp_queue.pop_front();
        comp          = '0;
        comp.opcode   = RSP_COMP;
        comp.src      = slc_ref_model::mem_node();
        comp.dst      = slc_ref_model::slice_node();
        comp.txnid    = 8'(write.entry);
        rsp_in_valid <= 1'b1;
        rsp_in_flit  <= comp;
        rsp_credits--;
        write_pending[write.line]--;
        write_entry_busy[write.entry] = 0;
        comp_sent[write.line] = cycle + 1;
      end else begin
        rsp_in_valid <= 1'b0;
      end

      // Fill data handed to the dat_in sender
      if (line_taken && presented != null) begin
        slc_ref_model::line_filled(presented.line, presented.poison);
        fill_sent[presented.line] = cycle;
        read_entry_busy[presented.entry] = 0;
        fills_outstanding--;
        presented = null;
      end

      if (presented == null) begin
        int best;
        best = -1;
        foreach (reads[i])
          if (reads[i].due <= cycle && (best < 0 || reads[i].due < reads[best].due))
            best = i;
        if (best >= 0) begin
          presented = reads[best];
          reads.delete(best);
        end
      end

      if (presented != null) begin
        line_valid <= 1'b1;
        line_beat0 <= fill_beat(presented, 0);
        line_beat1 <= fill_beat(presented, 1);
      end else begin
        line_valid <= 1'b0;
      end
    end
  end

endmodule
