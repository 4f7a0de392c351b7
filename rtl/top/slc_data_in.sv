// ============================================================================
// slc_data_in.sv
// Data-in FIFO, steering table and bank retiming
// ============================================================================

module slc_data_in
  import slc_pkg::*;
(
  input  logic                       clk,
  input  logic                       srst_n,
  input  logic                       scan_en,

  // Mesh data in
  input  logic                       dat_in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // Header fields other than txnid, beat and poison are ignored on input
  input  logic [DAT_IN_W-1:0]        dat_in_flit,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                       dat_in_credit,

  // Steering writes
  input  logic                       steer_valid,
  input  logic [ENTRY_BITS-1:0]      steer_entry,
  input  logic [1:0]                 steer_bank,
  input  logic [1:0]                 steer_sub,
  input  logic [6:0]                 steer_row,
  input  logic [1:0]                 steer_kind,

  // Data error injection
  input  logic                       inject_arm,

  // Banks
  input  logic [3:0]                 slot_free,
  output logic [3:0]                 bank_valid,
  output logic [3:0]                 bank_beat,
  output logic [3:0][ENTRY_BITS-1:0] bank_entry,
  output logic [3:0][1:0]            bank_sub,
  output logic [3:0][6:0]            bank_row,
  output logic [3:0][BEAT_W-1:0]     bank_data,
  output logic [3:0][BE_W-1:0]       bank_be,
  output logic [3:0]                 bank_poison,
  output logic [3:0]                 bank_inject
);

  localparam int PTR_BITS = $clog2(DAT_IN_DEPTH);

  typedef struct packed {
    logic [TXN_BITS-1:0] txnid;
    logic                beat;
    logic                poison;
    logic [BE_W-1:0]     be;
    logic [BEAT_W-1:0]   data;
  } beat_t;

  typedef struct packed {
    logic [1:0] bank;
    logic [1:0] sub;
    logic [6:0] row;
    logic [1:0] kind;
  } steer_t;

  // --------------------------------------------------------------------------
  // Data-in register
  // --------------------------------------------------------------------------

  beat_t pin_beat;
  beat_t input_beat;
  logic  input_valid;
  logic  input_clk;

  assign pin_beat.txnid  = dat_in_flit[DIN_HDR_LSB + HDR_TXN_LSB +: TXN_BITS];
  assign pin_beat.beat   = dat_in_flit[DIN_HDR_LSB + HDR_BEAT];
  assign pin_beat.poison = dat_in_flit[DIN_HDR_LSB + HDR_POISON];
  assign pin_beat.be     = dat_in_flit[DIN_BE_LSB +: BE_W];
  assign pin_beat.data   = dat_in_flit[BEAT_W-1:0];

  slc_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (dat_in_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= dat_in_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    input_beat <= pin_beat;
  end

  // --------------------------------------------------------------------------
  // FIFO slots
  // --------------------------------------------------------------------------

  typedef struct packed {
    steer_t steer;
    beat_t  beat_fields;
  } slot_t;

  localparam int SLOT_BITS  = $bits(slot_t);
  localparam int SEL_COPIES = 4;
  localparam int SLICE_BITS = (SLOT_BITS + SEL_COPIES - 1) / SEL_COPIES;

  logic [PTR_BITS-1:0]                     write_ptr;
  logic [SEL_COPIES-1:0][DAT_IN_DEPTH-1:0] read_sel;
  logic [PTR_BITS:0]                       count;
  slot_t [DAT_IN_DEPTH-1:0]                fifo;
  logic [DAT_IN_DEPTH-1:0]                 fifo_live;
  logic [SLOT_BITS-1:0]                    head_bits;
  slot_t                                   head;
  logic                                    head_valid;
  logic                                    head_live;
  steer_t                                  head_steer;
  slot_t                                   input_slot;
  logic                                    pop;

  // --------------------------------------------------------------------------
  // Steering table
  // --------------------------------------------------------------------------

  logic   [TRACKER_ENTRIES-1:0] steer_live;
  steer_t [TRACKER_ENTRIES-1:0] steer_table;
  steer_t                       steer_write;
  logic   [TRACKER_ENTRIES-1:0] steer_set;
  logic   [TRACKER_ENTRIES-1:0] steer_clear;
  logic   [TRACKER_ENTRIES-1:0] head_match;
  logic   [TRACKER_ENTRIES-1:0] input_match;
  logic                         input_live;
  steer_t                       input_steer;
  logic                         send_second;

  assign steer_write.bank = steer_bank;
  assign steer_write.sub  = steer_sub;
  assign steer_write.row  = steer_row;
  assign steer_write.kind = steer_kind;

  for (genvar entry = 0; entry < TRACKER_ENTRIES; entry++) begin : g_steer
    logic   entry_clk;
    steer_t entry_steer;

    assign steer_set[entry]   = steer_valid && (steer_entry == ENTRY_BITS'(entry));
    assign head_match[entry]  = (head.beat_fields.txnid == TXN_BITS'(entry));
    assign input_match[entry] = (input_beat.txnid == TXN_BITS'(entry));
    assign steer_clear[entry] = send_second && head_match[entry];

    slc_clock_gate u_gate (
      .clk       (clk),
      .enable    (steer_set[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_steer <= steer_write;
    end

    // A new steering write wins over the clear by beat 1
    always_ff @(posedge clk) begin
      if (!srst_n) begin
        steer_live[entry] <= 1'b0;
      end else if (steer_set[entry]) begin
        steer_live[entry] <= 1'b1;
      end else if (steer_clear[entry]) begin
        steer_live[entry] <= 1'b0;
      end
    end

    assign steer_table[entry] = entry_steer;
  end

  // The beat is looked up as it enters the FIFO, so that the head decision
  // does not wait for the 24-entry compare (setup -119.8 ps through it in
  // run T7). Every steering entry is written before its first beat can
  // arrive, and a clear by beat 1 in the same cycle counts.
  always_comb begin
    input_live  = 1'b0;
    input_steer = '0;
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      input_live  = input_live | (input_match[entry] & steer_live[entry] & ~steer_clear[entry]);
      input_steer = input_steer | ({$bits(steer_t){input_match[entry]}} & steer_table[entry]);
    end
  end

  // --------------------------------------------------------------------------
  // Beat FIFO
  // --------------------------------------------------------------------------

  assign head_valid = (count != '0);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      write_ptr <= '0;
      count     <= '0;
    end else begin
      if (input_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end

      count <= count + (PTR_BITS + 1)'(input_valid) - (PTR_BITS + 1)'(pop);
    end
  end

  // The head is read through a one-hot select in four copies, each of which
  // drives a quarter of the slot. A binary pointer fanned out to all 2,300
  // mux inputs took 460 ps of buffering at the slow corner (run T6). Each
  // copy rotates from its own state, so synthesis keeps all four.
  for (genvar copy = 0; copy < SEL_COPIES; copy++) begin : g_read_sel
    always_ff @(posedge clk) begin
      if (!srst_n) begin
        read_sel[copy] <= DAT_IN_DEPTH'(1);
      end else if (pop) begin
        read_sel[copy] <= {read_sel[copy][DAT_IN_DEPTH-2:0], read_sel[copy][DAT_IN_DEPTH-1]};
      end
    end
  end

  for (genvar bit_index = 0; bit_index < SLOT_BITS; bit_index++) begin : g_head
    logic [DAT_IN_DEPTH-1:0] hits;

    for (genvar slot = 0; slot < DAT_IN_DEPTH; slot++) begin : g_slot
      assign hits[slot] = read_sel[bit_index / SLICE_BITS][slot] & fifo[slot][bit_index];
    end

    assign head_bits[bit_index] = |hits;
  end

  assign head       = head_bits;
  assign head_steer = head.steer;
  assign head_live  = |(read_sel[0] & fifo_live);

  assign input_slot.steer       = input_steer;
  assign input_slot.beat_fields = input_beat;

  for (genvar slot = 0; slot < DAT_IN_DEPTH; slot++) begin : g_fifo
    logic  slot_clk;
    logic  slot_write;
    slot_t slot_entry;

    assign slot_write = input_valid && (write_ptr == PTR_BITS'(slot));

    slc_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_write),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_entry <= input_slot;
    end

    // A waiting beat loses its entry when beat 1 of the same txnid leaves
    always_ff @(posedge clk) begin
      if (!srst_n) begin
        fifo_live[slot] <= 1'b0;
      end else if (slot_write) begin
        fifo_live[slot] <= input_live;
      end else if (send_second && (slot_entry.beat_fields.txnid == head.beat_fields.txnid)) begin
        fifo_live[slot] <= 1'b0;
      end
    end

    assign fifo[slot] = slot_entry;
  end

  // --------------------------------------------------------------------------
  // Head decision
  // --------------------------------------------------------------------------

  logic [3:0][1:0]     slot_count;
  logic [3:0]          slot_ready;
  logic                expect_second;
  logic [TXN_BITS-1:0] first_txnid;
  logic                second_ok;
  logic                send_first;
  logic                send;
  logic                drop;
  logic [3:0]          bank_load;
  logic [BE_W-1:0]     head_be;
  logic                inject_pending;

  // Beat 1 goes out only straight after beat 0 of the same line
  assign second_ok   = expect_second && (head.beat_fields.txnid == first_txnid);
  assign send_first  = head_valid && head_live && !head.beat_fields.beat && slot_ready[head_steer.bank];
  assign send_second = head_valid && head_live && head.beat_fields.beat && second_ok;
  assign send        = send_first || send_second;
  assign drop        = head_valid && (!head_live || (head.beat_fields.beat && !second_ok));
  assign pop         = send || drop;
  assign head_be     = (head_steer.kind == KIND_PARTIAL) ? head.beat_fields.be : '1;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      expect_second <= 1'b0;
    end else if (pop) begin
      expect_second <= send_first;
    end
  end

  always_ff @(posedge clk) begin
    if (send_first) begin
      first_txnid <= head.beat_fields.txnid;
    end
  end

  // Slot credits
  for (genvar bank = 0; bank < 4; bank++) begin : g_slot
    assign slot_ready[bank] = (slot_count[bank] != 2'd0);
    assign bank_load[bank]  = send && (head_steer.bank == 2'(bank));

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        slot_count[bank] <= 2'd0;
      end else begin
        slot_count[bank] <= slot_count[bank] + 2'(slot_free[bank]) - 2'(send_first && bank_load[bank]);
      end
    end
  end

  // Injection goes with the next line that enters a bank
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      inject_pending <= 1'b0;
    end else begin
      inject_pending <= inject_arm || (inject_pending && !send_first);
    end
  end

  // --------------------------------------------------------------------------
  // Bank retiming registers
  // --------------------------------------------------------------------------

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic                  bank_clk;
    logic                  beat_q;
    logic [ENTRY_BITS-1:0] entry_q;
    logic [1:0]            sub_q;
    logic [6:0]            row_q;
    logic [BEAT_W-1:0]     data_q;
    logic [BE_W-1:0]       be_q;
    logic                  poison_q;

    slc_clock_gate u_gate (
      .clk       (clk),
      .enable    (bank_load[bank]),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        bank_valid[bank]  <= 1'b0;
        bank_inject[bank] <= 1'b0;
      end else begin
        bank_valid[bank]  <= bank_load[bank];
        bank_inject[bank] <= bank_load[bank] && send_first && inject_pending;
      end
    end

    always_ff @(posedge bank_clk) begin
      beat_q   <= head.beat_fields.beat;
      entry_q  <= head.beat_fields.txnid[ENTRY_BITS-1:0];
      sub_q    <= head_steer.sub;
      row_q    <= head_steer.row;
      data_q   <= head.beat_fields.data;
      be_q     <= head_be;
      poison_q <= head.beat_fields.poison;
    end

    assign bank_beat[bank]   = beat_q;
    assign bank_entry[bank]  = entry_q;
    assign bank_sub[bank]    = sub_q;
    assign bank_row[bank]    = row_q;
    assign bank_data[bank]   = data_q;
    assign bank_be[bank]     = be_q;
    assign bank_poison[bank] = poison_q;
  end

  // Mesh credits
  slc_credit_return #(
    .CREDITS (DAT_IN_DEPTH)
  ) u_credit_return (
    .clk    (clk),
    .srst_n (srst_n),
    .start  (1'b1),
    .freed  (pop),
    .credit (dat_in_credit)
  );

endmodule
