// ============================================================================
// slc_ref_model.sv
// Reference model of slice registers, lines and sets
// ============================================================================

`timescale 1ns / 1ps

package slc_ref_model;

  import slc_pkg::*;
  import slc_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  localparam logic [31:0] CTRL_RESET = {9'b0, MEM_NODE_RESET, 2'b0, 6'd0, 7'b0, 1'b1};

  logic [31:0] ctrl = CTRL_RESET;
  logic [7:0]  class_limit [CLASSES] = '{default: 8'(TRACKER_ENTRIES)};
  logic [31:0] err_inject = '0;

  function automatic void reset_registers();
    ctrl       = CTRL_RESET;
    err_inject = '0;
    for (int c = 0; c < CLASSES; c++)
      class_limit[c] = 8'(TRACKER_ENTRIES);
  endfunction

  function automatic logic [5:0] slice();
    return ctrl[13:8];
  endfunction

  function automatic logic [6:0] mem_node();
    return ctrl[22:16];
  endfunction

  function automatic logic [6:0] slice_node();
    return {1'b0, ctrl[13:8]};
  endfunction

  function automatic logic [31:0] param_value();
    return {8'b0, 8'd255, 4'b0, 4'd8, 8'(TRACKER_ENTRIES)};
  endfunction

  // Value of every readable register that holds configuration
  function automatic logic [31:0] register_value(logic [15:0] addr);
    case ({addr[15:2], 2'b00})
      REG_CTRL:                return ctrl & 32'h007F_3F01;
      REG_PARAM:               return param_value();
      REG_CLASS_LIMIT:         return {24'b0, class_limit[0]};
      REG_CLASS_LIMIT + 16'h4: return {24'b0, class_limit[1]};
      REG_CLASS_LIMIT + 16'h8: return {24'b0, class_limit[2]};
      REG_CLASS_LIMIT + 16'hC: return {24'b0, class_limit[3]};
      REG_ERR_INJECT:          return err_inject & 32'h0001_7F7F;
      default:                 return '0;
    endcase
  endfunction

  function automatic void register_written(logic [15:0] addr, logic [31:0] data);
    case ({addr[15:2], 2'b00})
      REG_CTRL:                ctrl = data & 32'h007F_3F01;
      REG_CLASS_LIMIT:         class_limit[0] = data[7:0];
      REG_CLASS_LIMIT + 16'h4: class_limit[1] = data[7:0];
      REG_CLASS_LIMIT + 16'h8: class_limit[2] = data[7:0];
      REG_CLASS_LIMIT + 16'hC: class_limit[3] = data[7:0];
      REG_ERR_INJECT:          err_inject = data & 32'h0001_7F7F;
      default:                 ;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Memory image
  // --------------------------------------------------------------------------

  line_data_t memory [line_t];
  logic [1:0] memory_poison [line_t];

  function automatic line_data_t memory_value(line_t line);
    if (memory.exists(line))
      return memory[line];
    return line_pattern({25'h0, line} ^ 64'h5EED_0000_0000_0000);
  endfunction

  // Memory keeps one poison bit per beat
  function automatic logic [1:0] memory_poison_of(line_t line);
    if (memory_poison.exists(line))
      return memory_poison[line];
    return '0;
  endfunction

  function automatic void memory_store(line_t line, line_data_t data, logic [1:0] poison = '0);
    memory[line]        = data;
    memory_poison[line] = poison;
  endfunction

  function automatic void poison_memory(line_t line, logic [1:0] poison);
    memory_poison[line] = poison;
  endfunction

  function automatic logic [7:0] beat_words(logic [1:0] poison);
    return {{4{poison[1]}}, {4{poison[0]}}};
  endfunction

  // --------------------------------------------------------------------------
  // Line histories
  // --------------------------------------------------------------------------

  // Versions are appended when write data leaves the tile, which is also the
  // order in which the slice serializes writes to one set.
  class line_history;
    line_t       line;
    line_data_t  value [$];
    longint      accepted [$];
    bit          granted [$];
    longint      data_sent [$];
    longint      commit [$];
    int          op_id [$];
    bit          dirty;
    logic [7:0]  poison;
    longint      last_plain_read;
    longint      last_granted_read;

    function new(line_t line);
      this.line = line;
      restart();
    endfunction

    function void restart();
      value             = {memory_value(line)};
      accepted          = {-1};
      granted           = {1'b0};
      data_sent         = {-1};
      commit            = {-1};
      op_id             = {0};
      dirty             = 0;
      poison            = beat_words(memory_poison_of(line));
      last_plain_read   = -1;
      last_granted_read = -1;
    endfunction

    function line_data_t newest();
      return value[value.size() - 1];
    endfunction
  endclass

  line_history histories [line_t];
  int          active_requests [line_t];

  function automatic line_history history(line_t line);
    if (!histories.exists(line))
      histories[line] = new(line);
    return histories[line];
  endfunction

  function automatic void request_started(line_t line);
    if (active_requests.exists(line))
      active_requests[line]++;
    else
      active_requests[line] = 1;
  endfunction

  function automatic void request_finished(line_t line);
    if (active_requests.exists(line) && active_requests[line] > 0)
      active_requests[line]--;
  endfunction

  function automatic bit line_requested(line_t line);
    return active_requests.exists(line) && active_requests[line] > 0;
  endfunction

  // --------------------------------------------------------------------------
  // Write and read checks
  // --------------------------------------------------------------------------

  // A read accepted after this write that already returned means the slice
  // served it without seeing the write's entry.
  function automatic string write_accepted(tile_op op);
    line_history h;
    h = history(op.line);
    if (h.last_plain_read > op.t_send)
      return $sformatf("%s was accepted after a read of its line sent in cycle %0d had completed",
                       op.describe(), h.last_plain_read);
    if (!op.granted && h.last_granted_read > op.t_send)
      return $sformatf("%s was accepted after a granted read sent in cycle %0d had completed",
                       op.describe(), h.last_granted_read);
    return "";
  endfunction

  function automatic void write_data_sent(tile_op op, longint cycle);
    line_history h;
    line_be_t    be;
    h  = history(op.line);
    be = op.effective_be();
    h.value.push_back(merge_bytes(h.newest(), op.data, be));
    h.accepted.push_back(op.t_send);
    h.granted.push_back(op.granted);
    h.data_sent.push_back(cycle);
    h.commit.push_back(NEVER);
    h.op_id.push_back(op.id);
    h.dirty = 1;

    // A poisoned beat poisons every word it writes. A clean beat clears a
    // word's poison only when it writes all eight bytes.
    for (int slot = 0; slot < 8; slot++)
      if (op.data_poison[slot / 4] && |be[8*slot +: 8])
        h.poison[slot] = 1'b1;
      else if (&be[8*slot +: 8])
        h.poison[slot] = 1'b0;
  endfunction

  // A fill replaces the cached words with memory's, poison included
  function automatic void line_filled(line_t line, logic [1:0] poison);
    line_history h;
    h        = history(line);
    h.poison = beat_words(poison);
  endfunction

  function automatic string write_committed(tile_op op, longint cycle);
    line_history h;
    h = history(op.line);
    for (int i = h.op_id.size() - 1; i > 0; i--)
      if (h.op_id[i] == op.id) begin
        h.commit[i] = cycle;
        return "";
      end
    return $sformatf("%s has no data in the history of its line", op.describe());
  endfunction

  function automatic bit equal_unpoisoned(line_data_t a, line_data_t b, logic [7:0] poison);
    for (int slot = 0; slot < 8; slot++)
      if (!poison[slot] && a[64*slot +: 64] !== b[64*slot +: 64])
        return 0;
    return 1;
  endfunction

  // Words are numbered 4*beat + word, with one poison bit per beat
  function automatic logic [1:0] beat_poison(logic [7:0] poison);
    return {|poison[7:4], |poison[3:0]};
  endfunction

  function automatic string read_completed(tile_op op);
    line_history h;
    int          lowest;
    int          count;
    bit          found;
    h     = history(op.line);
    count = h.value.size();

    // Versions that the read must see
    lowest = 0;
    for (int i = 1; i < count; i++) begin
      bit must_see;
      must_see = h.commit[i] < op.t_send;
      if (h.accepted[i] < op.t_send && (!op.granted || !h.granted[i]))
        must_see = 1;
      if (must_see)
        lowest = i;
    end

    found = 0;
    for (int i = lowest; i < count; i++) begin
      bit later;
      later = h.accepted[i] > op.t_send && (!op.granted || !h.granted[i]);
      if (!later && h.data_sent[i] < op.t_data && equal_unpoisoned(h.value[i], op.read_data, h.poison))
        found = 1;
    end

    if (op.granted)
      h.last_granted_read = (op.t_send > h.last_granted_read) ? op.t_send : h.last_granted_read;
    else
      h.last_plain_read = (op.t_send > h.last_plain_read) ? op.t_send : h.last_plain_read;

    if (!found) begin
      line_data_t expected;
      expected = h.value[lowest];
      for (int slot = 0; slot < 8; slot++)
        if (op.read_data[64*slot +: 64] !== expected[64*slot +: 64])
          return $sformatf("%s read stale or wrong data: beat %0d word %0d is %h, expected %h (version %0d of %0d)",
                           op.describe(), slot / 4, slot % 4, op.read_data[64*slot +: 64],
                           expected[64*slot +: 64], lowest, count - 1);
      return $sformatf("%s read data of an old version %0d of %0d", op.describe(), lowest, count - 1);
    end

    if (op.poison !== beat_poison(h.poison))
      return $sformatf("%s poison %b, expected %b", op.describe(), op.poison, beat_poison(h.poison));
    return "";
  endfunction

  function automatic string writeback(line_t line, line_data_t data, logic [1:0] poison);
    line_history h;
    h = history(line);
    if (!h.dirty)
      return $sformatf("MemWrite of line %h, which holds no dirty data", line);
    if (!equal_unpoisoned(h.newest(), data, h.poison))
      return $sformatf("MemWrite of line %h carries %h, expected the newest data %h", line, data, h.newest());
    if (poison !== beat_poison(h.poison))
      return $sformatf("MemWrite of line %h poison %b, expected %b", line, poison, beat_poison(h.poison));
    h.dirty = 0;
    return "";
  endfunction

  function automatic void mark_poison(line_t line, int beat, int word);
    line_history h;
    h = history(line);
    h.poison[4*beat + word] = 1'b1;
  endfunction

  // An invalidated line loses its cached data
  function automatic void line_dropped(line_t line);
    line_history h;
    h = history(line);
    h.restart();
  endfunction

  // --------------------------------------------------------------------------
  // Set contents and tree PLRU
  // --------------------------------------------------------------------------

  class set_state;
    line_t      way_line [WAYS];
    bit         way_valid [WAYS];
    bit         way_dirty [WAYS];
    logic [6:0] plru;

    function new();
      for (int way = 0; way < WAYS; way++) begin
        way_line[way]  = '0;
        way_valid[way] = 0;
        way_dirty[way] = 0;
      end
      plru = '0;
    endfunction
  endclass

  typedef struct {
    bit    hit;
    int    way;
    bit    evicts;
    line_t victim_line;
    bit    victim_dirty;
  } access_result_t;

  set_state sets [int];

  function automatic set_state set_model(int set);
    if (!sets.exists(set))
      sets[set] = new();
    return sets[set];
  endfunction

  function automatic logic [6:0] plru_touch(logic [6:0] bits, int way);
    logic [6:0] result;
    result = bits;
    result[0] = (way < 4);
    if (way < 4) begin
      result[1] = (way < 2);
      if (way < 2)
        result[3] = (way == 0);
      else
        result[4] = (way == 2);
    end else begin
      result[2] = (way < 6);
      if (way < 6)
        result[5] = (way == 4);
      else
        result[6] = (way == 6);
    end
    return result;
  endfunction

  function automatic int plru_victim(logic [6:0] bits);
    if (!bits[0])
      return bits[1] ? (bits[4] ? 3 : 2) : (bits[3] ? 1 : 0);
    return bits[2] ? (bits[6] ? 7 : 6) : (bits[5] ? 5 : 4);
  endfunction

  function automatic int way_of(line_t line);
    set_state s;
    s = set_model(set_of(line));
    for (int way = 0; way < WAYS; way++)
      if (s.way_valid[way] && s.way_line[way] == line)
        return way;
    return -1;
  endfunction

  function automatic int victim_way(int set);
    set_state s;
    s = set_model(set);
    for (int way = 0; way < WAYS; way++)
      if (!s.way_valid[way])
        return way;
    return plru_victim(s.plru);
  endfunction

  // One access in the order the tag pipeline takes it
  function automatic access_result_t cache_access(line_t line, bit write);
    access_result_t result;
    set_state       s;
    int             way;
    s      = set_model(set_of(line));
    way    = way_of(line);
    result = '{hit: 0, way: 0, evicts: 0, victim_line: '0, victim_dirty: 0};
    if (way >= 0) begin
      result.hit = 1;
    end else begin
      way                 = victim_way(set_of(line));
      result.evicts       = s.way_valid[way];
      result.victim_line  = s.way_line[way];
      result.victim_dirty = s.way_valid[way] && s.way_dirty[way];
      s.way_valid[way]    = 1;
      s.way_line[way]     = line;
      s.way_dirty[way]    = 0;
    end
    if (write)
      s.way_dirty[way] = 1;
    s.plru     = plru_touch(s.plru, way);
    result.way = way;
    return result;
  endfunction

  function automatic void cache_invalidate(line_t line);
    int way;
    way = way_of(line);
    if (way >= 0)
      sets[set_of(line)].way_valid[way] = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Mesh reset
  // --------------------------------------------------------------------------

  function automatic void mesh_reset();
    foreach (histories[line])
      histories[line].restart();
    sets.delete();
    active_requests.delete();
    reset_registers();
  endfunction

endpackage
