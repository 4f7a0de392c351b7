// ============================================================================
// slc_bank_drain.sv
// Write buffer slot control, drain sequencing and credits
// ============================================================================

module slc_bank_drain
  import slc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Data in pins, control part
  input  logic                   b_din_valid,
  input  logic                   b_din_beat,
  input  logic [ENTRY_BITS-1:0]  b_din_entry,
  input  logic [1:0]             b_din_sub,
  input  logic [6:0]             b_din_row,
  input  logic                   din_be_all,

  // Error injection pins
  input  logic                   b_inj_arm,
  input  logic [6:0]             b_inj_bit_a,
  input  logic [6:0]             b_inj_bit_b,
  input  logic                   b_inj_double,

  // Array arbitration
  input  logic [3:0]             read_use,
  output logic [3:0]             drain_request,
  output logic                   drain_write,
  output logic [7:0]             drain_row,

  // Datapath control
  output logic [5:0]             slot_write,
  output logic [5:0]             read_group_next,
  output logic                   merge_capture,
  output logic [1:0]             merge_sub,
  output logic                   merge_valid,
  output logic                   prepare,
  output logic                   prepare_merged,
  output logic [71:0]            inject_mask,

  // Error context of the row being merged
  output logic [1:0]             error_sub,
  output logic [7:0]             error_row,

  // Output pins
  output logic                   b_slot_free,
  output logic                   b_done_valid,
  output logic [ENTRY_BITS-1:0]  b_done_entry,
  output logic [3:0]             b_gap_req
);

  typedef enum logic [2:0] {
    DRAIN_IDLE,
    DRAIN_READ0,
    DRAIN_READ1,
    DRAIN_WRITE0,
    DRAIN_WRITE1
  } drain_state_t;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic                  din_valid_q;
  logic                  din_beat_q;
  logic [ENTRY_BITS-1:0] din_entry_q;
  logic [1:0]            din_sub_q;
  logic [6:0]            din_row_q;
  logic                  inj_arm_q;
  logic [6:0]            inj_bit_a_q;
  logic [6:0]            inj_bit_b_q;
  logic                  inj_double_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      din_valid_q <= 1'b0;
      inj_arm_q   <= 1'b0;
    end else begin
      din_valid_q <= b_din_valid;
      inj_arm_q   <= b_inj_arm;
    end
  end

  always_ff @(posedge clk) begin
    din_beat_q  <= b_din_beat;
    din_entry_q <= b_din_entry;
    din_sub_q   <= b_din_sub;
    din_row_q   <= b_din_row;
  end

  always_ff @(posedge clk) begin
    if (b_inj_arm) begin
      inj_bit_a_q  <= b_inj_bit_a;
      inj_bit_b_q  <= b_inj_bit_b;
      inj_double_q <= b_inj_double;
    end
  end

  // ==========================================================================
  // Slot allocation
  // ==========================================================================

  // Slots are claimed and drained in the same order, so they form a ring
  logic [1:0]            head;
  logic [1:0]            tail;
  logic [1:0]            last;
  logic [1:0]            count;
  logic                  expect_second;
  logic [ENTRY_BITS-1:0] slot_entry    [3];
  logic [1:0]            slot_sub      [3];
  logic [6:0]            slot_row      [3];
  logic [2:0]            slot_full;
  logic [2:0]            slot_complete;
  logic                  claim;
  logic                  second;
  logic                  finish;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  assign claim  = din_valid_q & ~din_beat_q & (count != 2'd3);
  assign second = din_valid_q & din_beat_q & expect_second;

  always_comb begin
    slot_write = '0;
    slot_write[{tail, 1'b0}] = claim;
    slot_write[{last, 1'b1}] = second;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head          <= 2'd0;
      tail          <= 2'd0;
      last          <= 2'd0;
      count         <= 2'd0;
      expect_second <= 1'b0;
      slot_complete <= '0;
    end else begin
      if (claim) begin
        tail                <= next_slot(tail);
        last                <= tail;
        slot_complete[tail] <= 1'b0;
      end

      if (second) begin
        slot_complete[last] <= 1'b1;
      end

      if (finish) begin
        head                <= next_slot(head);
        slot_complete[head] <= 1'b0;
      end

      expect_second <= claim | (expect_second & ~second);
      count         <= count + {1'b0, claim} - {1'b0, finish};
    end
  end

  always_ff @(posedge clk) begin
    if (claim) begin
      slot_entry[tail] <= din_entry_q;
      slot_sub[tail]   <= din_sub_q;
      slot_row[tail]   <= din_row_q;
      slot_full[tail]  <= din_be_all;
    end

    if (second) begin
      slot_full[last] <= slot_full[last] & din_be_all;
    end
  end

  // ==========================================================================
  // Drain sequencing
  // ==========================================================================

  drain_state_t          state;
  drain_state_t          state_next;
  logic                  head_ready;
  logic                  head_full;
  logic [1:0]            head_sub;
  logic                  start;
  logic                  reading;
  logic                  writing;
  logic                  request;
  logic                  fired;
  logic                  write_valid;
  logic                  merged_valid;
  logic                  capture_pending;
  logic                  capture_row;
  logic                  merge_pending;
  logic                  merge_row;
  logic                  prepare_full;
  logic                  prepare_from_merge;
  logic                  row0_prepared;

  assign head_ready = (count != 2'd0) & slot_complete[head];
  assign head_full  = slot_full[head];
  assign start      = (state == DRAIN_IDLE) & head_ready;
  assign reading    = (state == DRAIN_READ0) | (state == DRAIN_READ1);
  assign writing    = (state == DRAIN_WRITE0) | (state == DRAIN_WRITE1);

  // A write waits for its row in the write data register
  assign request = reading | (writing & write_valid);
  assign fired   = request & ~read_use[head_sub];
  assign finish  = (state == DRAIN_WRITE1) & fired;

  for (genvar sub = 0; sub < 4; sub++) begin : gen_request
    assign drain_request[sub] = request & (head_sub == sub);
  end

  assign drain_write = writing;
  assign drain_row   = {slot_row[head], (state == DRAIN_READ1) | (state == DRAIN_WRITE1)};

  always_comb begin
    state_next = state;
    case (state)
      DRAIN_IDLE: begin
        if (start && head_full) begin
          state_next = DRAIN_WRITE0;
        end else if (start) begin
          state_next = DRAIN_READ0;
        end
      end
      DRAIN_READ0: begin
        if (fired) begin
          state_next = DRAIN_READ1;
        end
      end
      DRAIN_READ1: begin
        if (fired) begin
          state_next = DRAIN_WRITE0;
        end
      end
      DRAIN_WRITE0: begin
        if (fired) begin
          state_next = DRAIN_WRITE1;
        end
      end
      DRAIN_WRITE1: begin
        if (fired) begin
          state_next = DRAIN_IDLE;
        end
      end
      default: begin
        state_next = DRAIN_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DRAIN_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Merge pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_pending <= 1'b0;
      merge_pending   <= 1'b0;
    end else begin
      capture_pending <= fired & reading;
      merge_pending   <= capture_pending;
    end
  end

  always_ff @(posedge clk) begin
    capture_row <= (state == DRAIN_READ1);
    merge_row   <= capture_row;
  end

  assign merge_capture = capture_pending;
  assign merge_sub     = head_sub;
  assign merge_valid   = merge_pending;
  assign error_sub     = head_sub;
  assign error_row     = {slot_row[head], merge_row};

  // Write data register loads
  assign prepare_full       = head_full & (start | ((state == DRAIN_WRITE0) & fired));
  assign prepare_from_merge = merged_valid & (~write_valid | (writing & fired));

  assign prepare        = prepare_full | prepare_from_merge;
  assign prepare_merged = merged_valid;

  logic [1:0]            head_next;

  assign head_next = finish ? next_slot(head) : head;

  // Registered copy of the head sub-array, which selects the read conflict.
  // A beat claiming the new head slot in the same cycle supplies it directly.
  always_ff @(posedge clk) begin
    if (claim && (tail == head_next)) begin
      head_sub <= din_sub_q;
    end else begin
      head_sub <= slot_sub[head_next];
    end
  end

  // Slot group read in the next cycle, one-hot so that each column can
  // register it next to its slot multiplexer
  logic                  row_next;

  assign row_next  = capture_pending ? capture_row : (state_next == DRAIN_WRITE0);

  always_comb begin
    read_group_next = '0;
    read_group_next[{head_next, row_next}] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid   <= 1'b0;
      merged_valid  <= 1'b0;
      row0_prepared <= 1'b0;
    end else begin
      write_valid   <= prepare | (write_valid & ~(writing & fired));
      merged_valid  <= merge_pending | (merged_valid & ~prepare_from_merge);
      row0_prepared <= (prepare | row0_prepared) & ~finish;
    end
  end

  // ==========================================================================
  // Error injection
  // ==========================================================================

  logic                  armed;
  logic                  inject;
  logic [71:0]           flip_a;
  logic [71:0]           flip_b;

  // Row 0 is prepared at the start of a full line, or from the first merge
  assign inject = armed & ~row0_prepared & ((head_full & start) | (merged_valid & ~write_valid));

  for (genvar index = 0; index < 72; index++) begin : gen_flip
    assign flip_a[index] = (inj_bit_a_q == index);
    assign flip_b[index] = (inj_bit_b_q == index) & inj_double_q;
  end

  assign inject_mask = inject ? (flip_a ^ flip_b) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else begin
      armed <= inj_arm_q | (armed & ~inject);
    end
  end

  // ==========================================================================
  // Gap request
  // ==========================================================================

  // Also ask for a gap after 15 blocked cycles, because a steady read stream
  // to one sub-array would otherwise hold a partly filled buffer forever.
  logic [3:0]            blocked;
  logic                  starved;
  logic [3:0]            gap_next;

  assign starved = (blocked == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked <= 4'd0;
    end else if (finish) begin
      blocked <= 4'd0;
    end else if (request & ~fired & ~starved) begin
      blocked <= blocked + 4'd1;
    end
  end

  for (genvar sub = 0; sub < 4; sub++) begin : gen_gap
    assign gap_next[sub] = ((count == 2'd3) | starved) & (count != 2'd0) & (head_sub == sub);
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  // Pending slot credits, three of them after reset
  logic [1:0]            credits;
  logic                  credit_pulse;

  assign credit_pulse = (credits != 2'd0);

  logic                  slot_free_q;
  logic                  done_valid_q;
  logic [ENTRY_BITS-1:0] done_entry_q;
  logic [3:0]            gap_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits      <= 2'd3;
      slot_free_q  <= 1'b0;
      done_valid_q <= 1'b0;
      done_entry_q <= '0;
      gap_q        <= '0;
    end else begin
      credits      <= credits - {1'b0, credit_pulse} + {1'b0, finish};
      slot_free_q  <= credit_pulse;
      done_valid_q <= finish;
      gap_q        <= gap_next;
      if (finish) begin
        done_entry_q <= slot_entry[head];
      end
    end
  end

  assign b_slot_free  = slot_free_q;
  assign b_done_valid = done_valid_q;
  assign b_done_entry = done_entry_q;
  assign b_gap_req    = gap_q;

endmodule
