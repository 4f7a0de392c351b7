// ============================================================================
// slc_registers.sv
// Configuration, error log and injection registers
// ============================================================================

module slc_registers
  import slc_pkg::*;
(
  input  logic                 clk,
  input  logic                 srst_n,

  // Register access
  input  logic                 bus_write,
  input  logic [13:0]          bus_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  // Reserved register bits are ignored on writes
  input  logic [31:0]          bus_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]          bus_rdata,

  // Configuration
  output logic                 cfg_enable,
  output logic [5:0]           cfg_slice,
  output logic [NODE_BITS-1:0] cfg_mem_node,
  output logic [31:0]          cfg_class_limit,
  output logic                 cfg_limit_write,

  // Error injection
  output logic                 inject_tag_arm,
  output logic                 inject_data_arm,
  output logic [6:0]           inject_bit_a,
  output logic [6:0]           inject_bit_b,
  output logic                 inject_double,

  // Tag error reports
  input  logic                 tag_err_valid,
  input  logic                 tag_err_uncorrectable,
  input  logic [7:0]           tag_err_set,
  input  logic [2:0]           tag_err_way,
  input  logic [6:0]           tag_err_syndrome,
  input  logic                 tag_log_overflow,

  // Bank error reports
  input  logic [3:0]           bank_err_valid,
  input  logic [3:0]           bank_err_uncorrectable,
  input  logic [3:0][1:0]      bank_err_sub,
  input  logic [3:0][7:0]      bank_err_row,
  input  logic [3:0][1:0]      bank_err_word,
  input  logic [3:0][7:0]      bank_err_syndrome
);

  localparam logic [13:0] ADDR_CTRL        = REG_CTRL[15:2];
  localparam logic [13:0] ADDR_PARAM       = REG_PARAM[15:2];
  localparam logic [13:0] ADDR_CLASS_LIMIT = REG_CLASS_LIMIT[15:2];
  localparam logic [13:0] ADDR_ERR_STATUS  = REG_ERR_STATUS[15:2];
  localparam logic [13:0] ADDR_ERR_COUNT   = REG_ERR_COUNT[15:2];
  localparam logic [13:0] ADDR_ERR_FIRST   = REG_ERR_FIRST[15:2];
  localparam logic [13:0] ADDR_ERR_INJECT  = REG_ERR_INJECT[15:2];

  localparam logic [7:0]  LIMIT_RESET      = 8'(TRACKER_ENTRIES);
  localparam logic [31:0] PARAM_VALUE      = {8'd0, 8'(SETS - 1), 4'd0, 4'(WAYS), 8'(TRACKER_ENTRIES)};

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------

  logic       write_ctrl;
  logic [3:0] write_limit;
  logic       write_status;
  logic       write_count;
  logic       write_first;
  logic       write_inject;

  // The strobes are registered to keep the address decode out of the counter
  // and status cycle. bus_wdata is held by the bridge until its next capture,
  // so it is still valid when a strobe acts one cycle after bus_write.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      write_ctrl   <= 1'b0;
      write_status <= 1'b0;
      write_count  <= 1'b0;
      write_first  <= 1'b0;
      write_inject <= 1'b0;
    end else begin
      write_ctrl   <= bus_write && (bus_addr == ADDR_CTRL);
      write_status <= bus_write && (bus_addr == ADDR_ERR_STATUS);
      write_count  <= bus_write && (bus_addr == ADDR_ERR_COUNT);
      write_first  <= bus_write && (bus_addr == ADDR_ERR_FIRST);
      write_inject <= bus_write && (bus_addr == ADDR_ERR_INJECT);
    end
  end

  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_limit_decode
    always_ff @(posedge clk) begin
      if (!srst_n) begin
        write_limit[class_index] <= 1'b0;
      end else begin
        write_limit[class_index] <= bus_write && (bus_addr == ADDR_CLASS_LIMIT + 14'(class_index));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic [3:0][7:0] class_limit;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      cfg_enable   <= 1'b1;
      cfg_slice    <= 6'd0;
      cfg_mem_node <= MEM_NODE_RESET;
    end else if (write_ctrl) begin
      cfg_enable   <= bus_wdata[0];
      cfg_slice    <= bus_wdata[13:8];
      cfg_mem_node <= bus_wdata[22:16];
    end
  end

  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_limit
    always_ff @(posedge clk) begin
      if (!srst_n) begin
        class_limit[class_index] <= LIMIT_RESET;
      end else if (write_limit[class_index]) begin
        class_limit[class_index] <= bus_wdata[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      cfg_limit_write <= 1'b0;
    end else begin
      cfg_limit_write <= |write_limit;
    end
  end

  assign cfg_class_limit = class_limit;

  // --------------------------------------------------------------------------
  // Error injection
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      inject_bit_a    <= 7'd0;
      inject_bit_b    <= 7'd0;
      inject_double   <= 1'b0;
      inject_tag_arm  <= 1'b0;
      inject_data_arm <= 1'b0;
    end else begin
      inject_tag_arm  <= write_inject && bus_wdata[17];
      inject_data_arm <= write_inject && bus_wdata[18];

      if (write_inject) begin
        inject_bit_a  <= bus_wdata[6:0];
        inject_bit_b  <= bus_wdata[14:8];
        inject_double <= bus_wdata[16];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Error report registers
  // --------------------------------------------------------------------------

  logic            tag_valid_q;
  logic            tag_uncorrectable_q;
  logic [7:0]      tag_set_q;
  logic [2:0]      tag_way_q;
  logic [6:0]      tag_syndrome_q;
  logic            overflow_q;
  logic [3:0]      bank_valid_q;
  logic [3:0]      bank_uncorrectable_q;
  logic [3:0][1:0] bank_sub_q;
  logic [3:0][7:0] bank_row_q;
  logic [3:0][1:0] bank_word_q;
  logic [3:0][7:0] bank_syndrome_q;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      tag_valid_q  <= 1'b0;
      overflow_q   <= 1'b0;
      bank_valid_q <= 4'd0;
    end else begin
      tag_valid_q  <= tag_err_valid;
      overflow_q   <= tag_log_overflow;
      bank_valid_q <= bank_err_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_uncorrectable_q  <= tag_err_uncorrectable;
    tag_set_q            <= tag_err_set;
    tag_way_q            <= tag_err_way;
    tag_syndrome_q       <= tag_err_syndrome;
    bank_uncorrectable_q <= bank_err_uncorrectable;
    bank_sub_q           <= bank_err_sub;
    bank_row_q           <= bank_err_row;
    bank_word_q          <= bank_err_word;
    bank_syndrome_q      <= bank_err_syndrome;
  end

  // --------------------------------------------------------------------------
  // Error events
  // --------------------------------------------------------------------------

  logic [4:0]       event_valid;
  logic [4:0]       event_corrected;
  logic [4:0]       event_uncorrectable;
  logic [4:0][23:0] event_info;
  logic [2:0]       corrected_events;
  logic [2:0]       uncorrectable_events;

  // Source 0 is the tag, sources 1 to 4 are banks 0 to 3
  assign event_valid[0]         = tag_valid_q;
  assign event_uncorrectable[0] = tag_uncorrectable_q;
  assign event_info[0]          = {1'b0, tag_syndrome_q, tag_uncorrectable_q, 1'b0, 2'd0, 1'b0, tag_way_q, tag_set_q};

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_event
    logic [7:0] bank_set;

    assign bank_set                      = {bank_row_q[bank][7:4], bank_sub_q[bank], 2'(bank)};
    assign event_valid[bank + 1]         = bank_valid_q[bank];
    assign event_uncorrectable[bank + 1] = bank_uncorrectable_q[bank];
    assign event_info[bank + 1]          = {bank_syndrome_q[bank], bank_uncorrectable_q[bank], 1'b1, bank_word_q[bank],
                                            bank_row_q[bank][0], bank_row_q[bank][3:1], bank_set};
  end

  assign event_corrected = event_valid & ~event_uncorrectable;

  always_comb begin
    corrected_events     = 3'd0;
    uncorrectable_events = 3'd0;
    for (int source = 0; source < 5; source++) begin
      corrected_events     = corrected_events + 3'(event_corrected[source]);
      uncorrectable_events = uncorrectable_events + 3'(event_valid[source] & event_uncorrectable[source]);
    end
  end

  // --------------------------------------------------------------------------
  // ERR_STATUS
  // --------------------------------------------------------------------------

  logic [4:0] err_status;
  logic [4:0] status_set;
  logic [4:0] status_keep;

  assign status_set[0] = event_corrected[0];
  assign status_set[1] = event_valid[0] && event_uncorrectable[0];
  assign status_set[2] = |event_corrected[4:1];
  assign status_set[3] = |(event_valid[4:1] & event_uncorrectable[4:1]);
  assign status_set[4] = overflow_q;
  assign status_keep   = write_status ? ~bus_wdata[4:0] : 5'h1f;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      err_status <= 5'd0;
    end else begin
      err_status <= (err_status & status_keep) | status_set;
    end
  end

  // --------------------------------------------------------------------------
  // ERR_COUNT
  // --------------------------------------------------------------------------

  logic [2:0]  corrected_step;
  logic [2:0]  uncorrectable_step;
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;
  logic [16:0] corrected_sum;
  logic [16:0] uncorrectable_sum;
  logic [15:0] corrected_next;
  logic [15:0] uncorrectable_next;

  // The event counts are registered to take the popcount out of the counter
  // cycle, so ERR_COUNT trails ERR_STATUS by one cycle
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      corrected_step     <= 3'd0;
      uncorrectable_step <= 3'd0;
    end else begin
      corrected_step     <= corrected_events;
      uncorrectable_step <= uncorrectable_events;
    end
  end

  // Saturating sums
  assign corrected_sum      = {1'b0, corrected_count} + 17'(corrected_step);
  assign uncorrectable_sum  = {1'b0, uncorrectable_count} + 17'(uncorrectable_step);
  assign corrected_next     = corrected_sum[15:0] | {16{corrected_sum[16]}};
  assign uncorrectable_next = uncorrectable_sum[15:0] | {16{uncorrectable_sum[16]}};

  // Events that reach the counters in the cycle of the clearing write are
  // counted from zero
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      corrected_count     <= 16'd0;
      uncorrectable_count <= 16'd0;
    end else if (write_count) begin
      corrected_count     <= 16'(corrected_step);
      uncorrectable_count <= 16'(uncorrectable_step);
    end else begin
      corrected_count     <= corrected_next;
      uncorrectable_count <= uncorrectable_next;
    end
  end

  // --------------------------------------------------------------------------
  // ERR_FIRST
  // --------------------------------------------------------------------------

  logic        first_valid;
  logic [23:0] first_info;
  logic        first_open;
  logic [23:0] first_pick;

  assign first_open = !first_valid || (write_first && bus_wdata[31]);

  always_comb begin
    first_pick = event_info[4];
    for (int source = 3; source >= 0; source--) begin
      if (event_valid[source]) begin
        first_pick = event_info[source];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      first_valid <= 1'b0;
      first_info  <= 24'd0;
    end else if (first_open) begin
      first_valid <= |event_valid;

      if (|event_valid) begin
        first_info <= first_pick;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  always_comb begin
    bus_rdata = 32'd0;
    case (bus_addr)
      ADDR_CTRL: begin
        bus_rdata[0]     = cfg_enable;
        bus_rdata[13:8]  = cfg_slice;
        bus_rdata[22:16] = cfg_mem_node;
      end
      ADDR_PARAM: begin
        bus_rdata = PARAM_VALUE;
      end
      ADDR_CLASS_LIMIT: begin
        bus_rdata[7:0] = class_limit[0];
      end
      ADDR_CLASS_LIMIT + 14'd1: begin
        bus_rdata[7:0] = class_limit[1];
      end
      ADDR_CLASS_LIMIT + 14'd2: begin
        bus_rdata[7:0] = class_limit[2];
      end
      ADDR_CLASS_LIMIT + 14'd3: begin
        bus_rdata[7:0] = class_limit[3];
      end
      ADDR_ERR_STATUS: begin
        bus_rdata[4:0] = err_status;
      end
      ADDR_ERR_COUNT: begin
        bus_rdata = {uncorrectable_count, corrected_count};
      end
      ADDR_ERR_FIRST: begin
        bus_rdata[31]   = first_valid;
        bus_rdata[23:0] = first_info;
      end
      ADDR_ERR_INJECT: begin
        bus_rdata[6:0]  = inject_bit_a;
        bus_rdata[14:8] = inject_bit_b;
        bus_rdata[16]   = inject_double;
      end
      default: begin
        bus_rdata = 32'd0;
      end
    endcase
  end

endmodule
