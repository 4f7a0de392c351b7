// ============================================================================
// slc_tb_pkg.sv
// Testbench flit formats, addresses, data and operations
// ============================================================================

`timescale 1ns / 1ps

package slc_tb_pkg;

  import slc_pkg::*;

  typedef logic [ADDR_BITS-1:0] line_t;
  typedef logic [511:0]         line_data_t;
  typedef logic [63:0]          line_be_t;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // --------------------------------------------------------------------------
  // Flit layouts
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [35:0] reserved;
    logic [38:0] addr;
    logic        granted;
    logic [1:0]  cls;
    logic [7:0]  txnid;
    logic [6:0]  dst;
    logic [6:0]  src;
    logic [3:0]  opcode;
  } req_flit_t;

  typedef struct packed {
    logic [5:0]  reserved;
    logic [5:0]  dbid;
    logic [1:0]  cls;
    logic [7:0]  txnid;
    logic [6:0]  dst;
    logic [6:0]  src;
    logic [3:0]  opcode;
  } rsp_flit_t;

  typedef struct packed {
    logic [13:0] reserved;
    logic [1:0]  opcode;
    logic        poison;
    logic        beat;
    logic [7:0]  txnid;
    logic [6:0]  src;
    logic [6:0]  dst;
  } data_header_t;

  typedef struct packed {
    data_header_t header;
    logic [31:0]  be;
    logic [255:0] data;
  } dat_in_flit_t;

  typedef struct packed {
    data_header_t header;
    logic [255:0] data;
  } dat_out_flit_t;

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------

  longint bench_cycle = 0;

  function automatic void bench_fail(string message);
    $display("BENCH FAIL cycle %0d: %s", bench_cycle, message);
    $finish;
  endfunction

  function automatic void bench_note(string message);
    $display("cycle %0d: %s", bench_cycle, message);
  endfunction

  // --------------------------------------------------------------------------
  // Address map
  // --------------------------------------------------------------------------

  // Line address bit i is PA[6+i]
  function automatic logic [7:0] set_of(line_t line);
    return line[13:6] ^ line[21:14] ^ line[29:22] ^ line[37:30] ^ {7'b0, line[38]};
  endfunction

  function automatic logic [24:0] tag_of(line_t line);
    return line[38:14];
  endfunction

  function automatic logic [1:0] bank_of(line_t line);
    return set_of(line) % 4;
  endfunction

  function automatic line_t make_line(logic [24:0] tag, logic [7:0] set, logic [5:0] slice);
    line_t      line;
    logic [7:0] pa_19_12;
    pa_19_12    = set ^ tag[7:0] ^ tag[15:8] ^ tag[23:16] ^ {7'b0, tag[24]};
    line[38:14] = tag;
    line[13:6]  = pa_19_12;
    line[5:0]   = slice ^ pa_19_12[5:0];
    return line;
  endfunction

  function automatic bit slice_matches(line_t line, logic [5:0] slice);
    return (line[5:0] ^ line[11:6]) == slice;
  endfunction

  // --------------------------------------------------------------------------
  // Data patterns and random numbers
  // --------------------------------------------------------------------------

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic line_data_t line_pattern(logic [63:0] seed);
    line_data_t data;
    for (int word = 0; word < 8; word++)
      data[64*word +: 64] = mix64(seed ^ (64'(word) << 56));
    return data;
  endfunction

  function automatic line_data_t merge_bytes(line_data_t old_data, line_data_t new_data, line_be_t be);
    line_data_t result;
    result = old_data;
    for (int i = 0; i < 64; i++)
      if (be[i])
        result[8*i +: 8] = new_data[8*i +: 8];
    return result;
  endfunction

  class bench_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = mix64(seed);
    endfunction

    function logic [63:0] next();
      state = state + 64'h6A09_E667_F3BC_C909;
      return mix64(state);
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Tile operations
  // --------------------------------------------------------------------------

  typedef enum int {
    OP_WAITING,
    OP_QUEUED,
    OP_SENT,
    OP_REFUSED,
    OP_DATA,
    OP_COMPLETING,
    OP_READING,
    OP_DONE,
    OP_ABORTED
  } op_state_t;

  int op_count = 0;

  class tile_op;
    int          id;
    int          tile;
    int          cls;
    logic [3:0]  opcode;
    line_t       line;
    line_data_t  data;
    line_be_t    be;
    logic [1:0]  data_poison;
    bit          expect_error;
    bit          allow_error;
    int          data_delay;
    int          spacing;

    op_state_t   state;
    logic [7:0]  txnid;
    bit          granted;
    int          sends;
    int          refusals;
    int          dbid;
    bit          error_seen;
    line_data_t  read_data;
    logic [1:0]  poison;

    longint      t_issue;
    longint      t_first_send;
    longint      t_send;
    longint      t_refused;
    longint      t_grant;
    longint      t_dbid;
    longint      t_data_sent;
    longint      t_comp;
    longint      t_data;
    longint      t_done;

    function new(int tile, int cls, logic [3:0] opcode, line_t line, line_data_t data, line_be_t be);
      op_count++;
      this.id           = op_count;
      this.tile         = tile;
      this.cls          = cls;
      this.opcode       = opcode;
      this.line         = line;
      this.data         = data;
      this.be           = be;
      this.data_poison  = '0;
      this.expect_error = 0;
      this.allow_error  = 0;
      this.data_delay   = 0;
      this.spacing      = 0;
      this.state        = OP_WAITING;
      this.txnid        = '0;
      this.granted      = 0;
      this.sends        = 0;
      this.refusals     = 0;
      this.dbid         = -1;
      this.error_seen   = 0;
      this.read_data    = '0;
      this.poison       = '0;
      this.t_issue      = bench_cycle;
      this.t_first_send = -1;
      this.t_send       = -1;
      this.t_refused    = -1;
      this.t_grant      = -1;
      this.t_dbid       = -1;
      this.t_data_sent  = -1;
      this.t_comp       = -1;
      this.t_data       = -1;
      this.t_done       = -1;
    endfunction

    function bit is_write();
      return opcode == OP_WRITE_FULL || opcode == OP_WRITE_PARTIAL;
    endfunction

    function bit is_read();
      return opcode == OP_READ_LINE;
    endfunction

    function bit finished();
      return state == OP_DONE || state == OP_ABORTED;
    endfunction

    // Byte enables that the slice applies to the line
    function line_be_t effective_be();
      if (opcode == OP_WRITE_PARTIAL)
        return be;
      return '1;
    endfunction

    function string describe();
      return $sformatf("op %0d (tile %0d class %0d opcode %0d line %h set %02h txnid %02h)",
                       id, tile, cls, opcode, line, set_of(line), txnid);
    endfunction
  endclass

endpackage
