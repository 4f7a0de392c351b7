// ============================================================================
// slc_top.sv
// Cache slice top level
// ============================================================================

module slc_top
  import slc_pkg::*;
(
  // Clocks and resets
  input  logic                       mesh_clk,
  input  logic                       mesh_rst_n,
  input  logic                       reg_clk,
  input  logic                       reg_rst_n,

  // Request in
  input  logic                       req_in_valid,
  input  logic [REQ_W-1:0]           req_in_flit,
  output logic                       req_in_credit,

  // Request out
  output logic                       req_out_valid,
  output logic [REQ_W-1:0]           req_out_flit,
  input  logic                       req_out_credit,

  // Response in
  input  logic                       rsp_in_valid,
  input  logic [RSP_W-1:0]           rsp_in_flit,
  output logic                       rsp_in_credit,

  // Response out
  output logic                       rsp_out_valid,
  output logic [RSP_W-1:0]           rsp_out_flit,
  input  logic                       rsp_out_credit,

  // Data in
  input  logic                       dat_in_valid,
  input  logic [DAT_IN_W-1:0]        dat_in_flit,
  output logic                       dat_in_credit,

  // Data out
  output logic                       dat_out_valid,
  output logic [DAT_OUT_W-1:0]       dat_out_flit,
  input  logic                       dat_out_credit,

  // Register port
  input  logic                       rp_req,
  input  logic                       rp_write,
  input  logic [15:0]                rp_addr,
  input  logic [31:0]                rp_wdata,
  output logic                       rp_ack,
  output logic [31:0]                rp_rdata,

  // Test
  input  logic                       scan_en,
  input  logic                       test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // The top's own chains are stitched after placement
  input  logic [ALL_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [ALL_SCAN_CHAINS-1:0] scan_out
);

  localparam int TAG_SCAN_LSB = 4 * BANK_SCAN_CHAINS;
  localparam int TOP_SCAN_LSB = TAG_SCAN_LSB + TAG_SCAN_CHAINS;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic mesh_srst_n;
  logic top_srst_n;
  logic reg_side_rst_n;
  logic reg_srst_n;

  slc_reset_sync u_mesh_reset_sync (
    .clk       (mesh_clk),
    .rst_n     (mesh_rst_n),
    .test_mode (test_mode),
    .srst_n    (mesh_srst_n)
  );

  // Local copy for the top's own control flops, in step with the partition pin flops
  always_ff @(posedge mesh_clk) begin
    top_srst_n <= mesh_srst_n;
  end

  // The bridge's reg side is also reset at once by the mesh reset
  assign reg_side_rst_n = reg_rst_n && mesh_rst_n;

  slc_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n     (reg_side_rst_n),
    .test_mode (test_mode),
    .srst_n    (reg_srst_n)
  );

  // --------------------------------------------------------------------------
  // Partition interconnect
  // --------------------------------------------------------------------------

  // Tag pipeline
  logic                        t_req_valid;
  logic [REQ_W-1:0]            t_req_flit;
  logic                        t_req_credit;
  logic                        t_rsp_valid;
  logic [RSP_W-1:0]            t_rsp_flit;
  logic                        t_mreq_valid;
  logic [REQ_W-1:0]            t_mreq_flit;
  logic                        t_mreq_credit;
  logic                        t_mrsp_valid;
  logic [RSP_W-1:0]            t_mrsp_flit;
  logic                        t_mrsp_credit;
  logic                        t_dout_credit;
  logic                        t_cmd_valid;
  logic [1:0]                  t_cmd_bank;
  logic [1:0]                  t_cmd_sub;
  logic [6:0]                  t_cmd_row;
  logic [HDR_W-1:0]            t_cmd_header;
  logic                        t_steer_valid;
  logic [ENTRY_BITS-1:0]       t_steer_entry;
  logic [1:0]                  t_steer_bank;
  logic [1:0]                  t_steer_sub;
  logic [6:0]                  t_steer_row;
  logic [1:0]                  t_steer_kind;
  logic [3:0]                  t_done_valid;
  logic [4*ENTRY_BITS-1:0]     t_done_entry;
  logic [15:0]                 t_gap_req;
  logic                        t_cfg_enable;
  logic [5:0]                  t_cfg_slice;
  logic [NODE_BITS-1:0]        t_cfg_mem_node;
  logic [31:0]                 t_cfg_class_limit;
  logic                        t_cfg_limit_write;
  logic                        t_inj_tag_arm;
  logic [6:0]                  t_inj_bit_a;
  logic [6:0]                  t_inj_bit_b;
  logic                        t_inj_double;
  logic                        t_err_valid;
  logic                        t_err_uncorrectable;
  logic [7:0]                  t_err_set;
  logic [2:0]                  t_err_way;
  logic [6:0]                  t_err_syndrome;
  logic                        t_log_overflow;
  logic                        t_init_done;

  // Banks, indexed by bank number
  logic [3:0]                  b_cmd_valid;
  logic [3:0]                  b_din_valid;
  logic [3:0]                  b_din_beat;
  logic [3:0][ENTRY_BITS-1:0]  b_din_entry;
  logic [3:0][1:0]             b_din_sub;
  logic [3:0][6:0]             b_din_row;
  logic [3:0][BEAT_W-1:0]      b_din_data;
  logic [3:0][BE_W-1:0]        b_din_be;
  logic [3:0]                  b_din_poison;
  logic [3:0]                  b_slot_free;
  logic [3:0]                  b_dout_valid;
  logic [3:0][BEAT_W-1:0]      b_dout_data;
  logic [3:0][HDR_W-1:0]       b_dout_header;
  logic [3:0]                  b_done_valid;
  logic [3:0][ENTRY_BITS-1:0]  b_done_entry;
  logic [3:0][3:0]             b_gap_req;
  logic [3:0]                  b_err_valid;
  logic [3:0]                  b_err_uncorrectable;
  logic [3:0][1:0]             b_err_sub;
  logic [3:0][7:0]             b_err_row;
  logic [3:0][1:0]             b_err_word;
  logic [3:0][7:0]             b_err_syndrome;
  logic [3:0]                  b_inj_arm;

  // --------------------------------------------------------------------------
  // Request and response port buffers
  // --------------------------------------------------------------------------

  // Request in, bypassed straight into the tag's T0 register when idle
  slc_credit_fifo #(
    .WIDTH   (REQ_W),
    .DEPTH   (REQ_IN_CREDITS),
    .OUT_REG (1'b0)
  ) u_req_in (
    .clk          (mesh_clk),
    .srst_n       (top_srst_n),
    .scan_en      (scan_en),
    .in_valid     (req_in_valid),
    .in_flit      (req_in_flit),
    .credit_start (t_init_done),
    .in_credit    (req_in_credit),
    .out_valid    (t_req_valid),
    .out_flit     (t_req_flit),
    .out_credit   (t_req_credit)
  );

  // Request out
  slc_credit_fifo #(
    .WIDTH   (REQ_W),
    .DEPTH   (PORT_OUT_DEPTH),
    .OUT_REG (1'b1)
  ) u_req_out (
    .clk          (mesh_clk),
    .srst_n       (top_srst_n),
    .scan_en      (scan_en),
    .in_valid     (t_mreq_valid),
    .in_flit      (t_mreq_flit),
    .credit_start (1'b1),
    .in_credit    (t_mreq_credit),
    .out_valid    (req_out_valid),
    .out_flit     (req_out_flit),
    .out_credit   (req_out_credit)
  );

  // Response out
  slc_credit_fifo #(
    .WIDTH   (RSP_W),
    .DEPTH   (PORT_OUT_DEPTH),
    .OUT_REG (1'b1)
  ) u_rsp_out (
    .clk          (mesh_clk),
    .srst_n       (top_srst_n),
    .scan_en      (scan_en),
    .in_valid     (t_mrsp_valid),
    .in_flit      (t_mrsp_flit),
    .credit_start (1'b1),
    .in_credit    (t_mrsp_credit),
    .out_valid    (rsp_out_valid),
    .out_flit     (rsp_out_flit),
    .out_credit   (rsp_out_credit)
  );

  // Response in, one register stage because the tag never stalls it
  logic rsp_in_clk;

  slc_clock_gate u_rsp_in_gate (
    .clk       (mesh_clk),
    .enable    (rsp_in_valid),
    .scan_en   (scan_en),
    .gated_clk (rsp_in_clk)
  );

  always_ff @(posedge mesh_clk) begin
    if (!top_srst_n) begin
      t_rsp_valid <= 1'b0;
    end else begin
      t_rsp_valid <= rsp_in_valid;
    end
  end

  always_ff @(posedge rsp_in_clk) begin
    t_rsp_flit <= rsp_in_flit;
  end

  slc_credit_return #(
    .CREDITS (RSP_IN_CREDITS)
  ) u_rsp_in_credit (
    .clk    (mesh_clk),
    .srst_n (top_srst_n),
    .start  (1'b1),
    .freed  (t_rsp_valid),
    .credit (rsp_in_credit)
  );

  // --------------------------------------------------------------------------
  // Data paths
  // --------------------------------------------------------------------------

  logic inject_data_arm;

  slc_data_in u_data_in (
    .clk           (mesh_clk),
    .srst_n        (top_srst_n),
    .scan_en       (scan_en),
    .dat_in_valid  (dat_in_valid),
    .dat_in_flit   (dat_in_flit),
    .dat_in_credit (dat_in_credit),
    .steer_valid   (t_steer_valid),
    .steer_entry   (t_steer_entry),
    .steer_bank    (t_steer_bank),
    .steer_sub     (t_steer_sub),
    .steer_row     (t_steer_row),
    .steer_kind    (t_steer_kind),
    .inject_arm    (inject_data_arm),
    .slot_free     (b_slot_free),
    .bank_valid    (b_din_valid),
    .bank_beat     (b_din_beat),
    .bank_entry    (b_din_entry),
    .bank_sub      (b_din_sub),
    .bank_row      (b_din_row),
    .bank_data     (b_din_data),
    .bank_be       (b_din_be),
    .bank_poison   (b_din_poison),
    .bank_inject   (b_inj_arm)
  );

  slc_data_out u_data_out (
    .clk           (mesh_clk),
    .srst_n        (top_srst_n),
    .scan_en       (scan_en),
    .bank_valid    (b_dout_valid),
    .bank_data     (b_dout_data),
    .bank_header   (b_dout_header),
    .dat_out_valid (dat_out_valid),
    .dat_out_flit  (dat_out_flit)
  );

  always_ff @(posedge mesh_clk) begin
    if (!top_srst_n) begin
      t_dout_credit <= 1'b0;
    end else begin
      t_dout_credit <= dat_out_credit;
    end
  end

  // Bank commands
  for (genvar bank = 0; bank < 4; bank++) begin : g_cmd
    assign b_cmd_valid[bank] = t_cmd_valid && (t_cmd_bank == 2'(bank));
  end

  // Bank reports
  for (genvar bank = 0; bank < 4; bank++) begin : g_report
    assign t_done_valid[bank]                         = b_done_valid[bank];
    assign t_done_entry[ENTRY_BITS*bank +: ENTRY_BITS] = b_done_entry[bank];
    assign t_gap_req[4*bank +: 4]                     = b_gap_req[bank];
  end

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  logic        bus_write;
  logic [13:0] bus_addr;
  logic [31:0] bus_wdata;
  logic [31:0] bus_rdata;

  slc_reg_bridge u_reg_bridge (
    .reg_clk     (reg_clk),
    .reg_srst_n  (reg_srst_n),
    .rp_req      (rp_req),
    .rp_write    (rp_write),
    .rp_addr     (rp_addr),
    .rp_wdata    (rp_wdata),
    .rp_ack      (rp_ack),
    .rp_rdata    (rp_rdata),
    .mesh_clk    (mesh_clk),
    .mesh_srst_n (top_srst_n),
    .bus_write   (bus_write),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_rdata   (bus_rdata)
  );

  slc_registers u_registers (
    .clk                    (mesh_clk),
    .srst_n                 (top_srst_n),
    .bus_write              (bus_write),
    .bus_addr               (bus_addr),
    .bus_wdata              (bus_wdata),
    .bus_rdata              (bus_rdata),
    .cfg_enable             (t_cfg_enable),
    .cfg_slice              (t_cfg_slice),
    .cfg_mem_node           (t_cfg_mem_node),
    .cfg_class_limit        (t_cfg_class_limit),
    .cfg_limit_write        (t_cfg_limit_write),
    .inject_tag_arm         (t_inj_tag_arm),
    .inject_data_arm        (inject_data_arm),
    .inject_bit_a           (t_inj_bit_a),
    .inject_bit_b           (t_inj_bit_b),
    .inject_double          (t_inj_double),
    .tag_err_valid          (t_err_valid),
    .tag_err_uncorrectable  (t_err_uncorrectable),
    .tag_err_set            (t_err_set),
    .tag_err_way            (t_err_way),
    .tag_err_syndrome       (t_err_syndrome),
    .tag_log_overflow       (t_log_overflow),
    .bank_err_valid         (b_err_valid),
    .bank_err_uncorrectable (b_err_uncorrectable),
    .bank_err_sub           (b_err_sub),
    .bank_err_row           (b_err_row),
    .bank_err_word          (b_err_word),
    .bank_err_syndrome      (b_err_syndrome)
  );

  // --------------------------------------------------------------------------
  // Tag partition
  // --------------------------------------------------------------------------

  slc_tag u_tag (
    .mesh_clk            (mesh_clk),
    .mesh_srst_n         (mesh_srst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[TAG_SCAN_LSB +: TAG_SCAN_CHAINS]),
    .scan_out            (scan_out[TAG_SCAN_LSB +: TAG_SCAN_CHAINS]),
    .t_req_valid         (t_req_valid),
    .t_req_flit          (t_req_flit),
    .t_req_credit        (t_req_credit),
    .t_rsp_valid         (t_rsp_valid),
    .t_rsp_flit          (t_rsp_flit),
    .t_mreq_valid        (t_mreq_valid),
    .t_mreq_flit         (t_mreq_flit),
    .t_mreq_credit       (t_mreq_credit),
    .t_mrsp_valid        (t_mrsp_valid),
    .t_mrsp_flit         (t_mrsp_flit),
    .t_mrsp_credit       (t_mrsp_credit),
    .t_dout_credit       (t_dout_credit),
    .t_cmd_valid         (t_cmd_valid),
    .t_cmd_bank          (t_cmd_bank),
    .t_cmd_sub           (t_cmd_sub),
    .t_cmd_row           (t_cmd_row),
    .t_cmd_header        (t_cmd_header),
    .t_steer_valid       (t_steer_valid),
    .t_steer_entry       (t_steer_entry),
    .t_steer_bank        (t_steer_bank),
    .t_steer_sub         (t_steer_sub),
    .t_steer_row         (t_steer_row),
    .t_steer_kind        (t_steer_kind),
    .t_done_valid        (t_done_valid),
    .t_done_entry        (t_done_entry),
    .t_gap_req           (t_gap_req),
    .t_cfg_enable        (t_cfg_enable),
    .t_cfg_slice         (t_cfg_slice),
    .t_cfg_mem_node      (t_cfg_mem_node),
    .t_cfg_class_limit   (t_cfg_class_limit),
    .t_cfg_limit_write   (t_cfg_limit_write),
    .t_inj_tag_arm       (t_inj_tag_arm),
    .t_inj_bit_a         (t_inj_bit_a),
    .t_inj_bit_b         (t_inj_bit_b),
    .t_inj_double        (t_inj_double),
    .t_err_valid         (t_err_valid),
    .t_err_uncorrectable (t_err_uncorrectable),
    .t_err_set           (t_err_set),
    .t_err_way           (t_err_way),
    .t_err_syndrome      (t_err_syndrome),
    .t_log_overflow      (t_log_overflow),
    .t_init_done         (t_init_done)
  );

  // --------------------------------------------------------------------------
  // Bank partitions
  // --------------------------------------------------------------------------

  slc_bank u_bank0 (
    .mesh_clk            (mesh_clk),
    .mesh_srst_n         (mesh_srst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[0*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out            (scan_out[0*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .b_cmd_valid         (b_cmd_valid[0]),
    .b_cmd_sub           (t_cmd_sub),
    .b_cmd_row           (t_cmd_row),
    .b_cmd_header        (t_cmd_header),
    .b_din_valid         (b_din_valid[0]),
    .b_din_beat          (b_din_beat[0]),
    .b_din_entry         (b_din_entry[0]),
    .b_din_sub           (b_din_sub[0]),
    .b_din_row           (b_din_row[0]),
    .b_din_data          (b_din_data[0]),
    .b_din_be            (b_din_be[0]),
    .b_din_poison        (b_din_poison[0]),
    .b_slot_free         (b_slot_free[0]),
    .b_dout_valid        (b_dout_valid[0]),
    .b_dout_data         (b_dout_data[0]),
    .b_dout_header       (b_dout_header[0]),
    .b_done_valid        (b_done_valid[0]),
    .b_done_entry        (b_done_entry[0]),
    .b_gap_req           (b_gap_req[0]),
    .b_err_valid         (b_err_valid[0]),
    .b_err_uncorrectable (b_err_uncorrectable[0]),
    .b_err_sub           (b_err_sub[0]),
    .b_err_row           (b_err_row[0]),
    .b_err_word          (b_err_word[0]),
    .b_err_syndrome      (b_err_syndrome[0]),
    .b_inj_arm           (b_inj_arm[0]),
    .b_inj_bit_a         (t_inj_bit_a),
    .b_inj_bit_b         (t_inj_bit_b),
    .b_inj_double        (t_inj_double)
  );

  slc_bank u_bank1 (
    .mesh_clk            (mesh_clk),
    .mesh_srst_n         (mesh_srst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[1*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out            (scan_out[1*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .b_cmd_valid         (b_cmd_valid[1]),
    .b_cmd_sub           (t_cmd_sub),
    .b_cmd_row           (t_cmd_row),
    .b_cmd_header        (t_cmd_header),
    .b_din_valid         (b_din_valid[1]),
    .b_din_beat          (b_din_beat[1]),
    .b_din_entry         (b_din_entry[1]),
    .b_din_sub           (b_din_sub[1]),
    .b_din_row           (b_din_row[1]),
    .b_din_data          (b_din_data[1]),
    .b_din_be            (b_din_be[1]),
    .b_din_poison        (b_din_poison[1]),
    .b_slot_free         (b_slot_free[1]),
    .b_dout_valid        (b_dout_valid[1]),
    .b_dout_data         (b_dout_data[1]),
    .b_dout_header       (b_dout_header[1]),
    .b_done_valid        (b_done_valid[1]),
    .b_done_entry        (b_done_entry[1]),
    .b_gap_req           (b_gap_req[1]),
    .b_err_valid         (b_err_valid[1]),
    .b_err_uncorrectable (b_err_uncorrectable[1]),
    .b_err_sub           (b_err_sub[1]),
    .b_err_row           (b_err_row[1]),
    .b_err_word          (b_err_word[1]),
    .b_err_syndrome      (b_err_syndrome[1]),
    .b_inj_arm           (b_inj_arm[1]),
    .b_inj_bit_a         (t_inj_bit_a),
    .b_inj_bit_b         (t_inj_bit_b),
    .b_inj_double        (t_inj_double)
  );

  slc_bank u_bank2 (
    .mesh_clk            (mesh_clk),
    .mesh_srst_n         (mesh_srst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out            (scan_out[2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .b_cmd_valid         (b_cmd_valid[2]),
    .b_cmd_sub           (t_cmd_sub),
    .b_cmd_row           (t_cmd_row),
    .b_cmd_header        (t_cmd_header),
    .b_din_valid         (b_din_valid[2]),
    .b_din_beat          (b_din_beat[2]),
    .b_din_entry         (b_din_entry[2]),
    .b_din_sub           (b_din_sub[2]),
    .b_din_row           (b_din_row[2]),
    .b_din_data          (b_din_data[2]),
    .b_din_be            (b_din_be[2]),
    .b_din_poison        (b_din_poison[2]),
    .b_slot_free         (b_slot_free[2]),
    .b_dout_valid        (b_dout_valid[2]),
    .b_dout_data         (b_dout_data[2]),
    .b_dout_header       (b_dout_header[2]),
    .b_done_valid        (b_done_valid[2]),
    .b_done_entry        (b_done_entry[2]),
    .b_gap_req           (b_gap_req[2]),
    .b_err_valid         (b_err_valid[2]),
    .b_err_uncorrectable (b_err_uncorrectable[2]),
    .b_err_sub           (b_err_sub[2]),
    .b_err_row           (b_err_row[2]),
    .b_err_word          (b_err_word[2]),
    .b_err_syndrome      (b_err_syndrome[2]),
    .b_inj_arm           (b_inj_arm[2]),
    .b_inj_bit_a         (t_inj_bit_a),
    .b_inj_bit_b         (t_inj_bit_b),
    .b_inj_double        (t_inj_double)
  );

  slc_bank u_bank3 (
    .mesh_clk            (mesh_clk),
    .mesh_srst_n         (mesh_srst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out            (scan_out[3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .b_cmd_valid         (b_cmd_valid[3]),
    .b_cmd_sub           (t_cmd_sub),
    .b_cmd_row           (t_cmd_row),
    .b_cmd_header        (t_cmd_header),
    .b_din_valid         (b_din_valid[3]),
    .b_din_beat          (b_din_beat[3]),
    .b_din_entry         (b_din_entry[3]),
    .b_din_sub           (b_din_sub[3]),
    .b_din_row           (b_din_row[3]),
    .b_din_data          (b_din_data[3]),
    .b_din_be            (b_din_be[3]),
    .b_din_poison        (b_din_poison[3]),
    .b_slot_free         (b_slot_free[3]),
    .b_dout_valid        (b_dout_valid[3]),
    .b_dout_data         (b_dout_data[3]),
    .b_dout_header       (b_dout_header[3]),
    .b_done_valid        (b_done_valid[3]),
    .b_done_entry        (b_done_entry[3]),
    .b_gap_req           (b_gap_req[3]),
    .b_err_valid         (b_err_valid[3]),
    .b_err_uncorrectable (b_err_uncorrectable[3]),
    .b_err_sub           (b_err_sub[3]),
    .b_err_row           (b_err_row[3]),
    .b_err_word          (b_err_word[3]),
    .b_err_syndrome      (b_err_syndrome[3]),
    .b_inj_arm           (b_inj_arm[3]),
    .b_inj_bit_a         (t_inj_bit_a),
    .b_inj_bit_b         (t_inj_bit_b),
    .b_inj_double        (t_inj_double)
  );

  // Top's own chains
  assign scan_out[TOP_SCAN_LSB +: TOP_SCAN_CHAINS] = '0;

endmodule
