// ============================================================================
// slc_bank.sv
// Data bank partition
// ============================================================================

module slc_bank
  import slc_pkg::*;
(
  // Clock, reset and scan
  input  logic                        mesh_clk,
  input  logic                        mesh_srst_n,
  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        test_mode,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_SCAN_CHAINS-1:0] scan_out,

  // Commands
  input  logic                        b_cmd_valid,
  input  logic [1:0]                  b_cmd_sub,
  input  logic [6:0]                  b_cmd_row,
  input  logic [HDR_W-1:0]            b_cmd_header,

  // Data in beats
  input  logic                        b_din_valid,
  input  logic                        b_din_beat,
  input  logic [ENTRY_BITS-1:0]       b_din_entry,
  input  logic [1:0]                  b_din_sub,
  input  logic [6:0]                  b_din_row,
  input  logic [BEAT_W-1:0]           b_din_data,
  input  logic [BE_W-1:0]             b_din_be,
  input  logic                        b_din_poison,
  output logic                        b_slot_free,

  // Data out beats
  output logic                        b_dout_valid,
  output logic [BEAT_W-1:0]           b_dout_data,
  output logic [HDR_W-1:0]            b_dout_header,

  // Reports to the tag pipeline
  output logic                        b_done_valid,
  output logic [ENTRY_BITS-1:0]       b_done_entry,
  output logic [3:0]                  b_gap_req,

  // Error log
  output logic                        b_err_valid,
  output logic                        b_err_uncorrectable,
  output logic [1:0]                  b_err_sub,
  output logic [7:0]                  b_err_row,
  output logic [1:0]                  b_err_word,
  output logic [7:0]                  b_err_syndrome,

  // Error injection
  input  logic                        b_inj_arm,
  input  logic [6:0]                  b_inj_bit_a,
  input  logic [6:0]                  b_inj_bit_b,
  input  logic                        b_inj_double
);

  // ==========================================================================
  // Reset and scan
  // ==========================================================================

  logic rst_n;

  always_ff @(posedge mesh_clk) begin
    rst_n <= mesh_srst_n;
  end

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Read sequencing
  // ==========================================================================

  logic [3:0]         read_use;
  logic [1:0]         launch_sub;
  logic [7:0]         launch_row;
  logic               read_capture;
  logic               out_load;
  logic [1:0]         read_error_sub;
  logic [7:0]         read_error_row;
  logic [3:0]         read_corrected;
  logic [3:0]         read_uncorrectable;
  logic [3:0][7:0]    read_syndrome;

  slc_bank_read u_read (
    .clk                (mesh_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .b_cmd_valid        (b_cmd_valid),
    .b_cmd_sub          (b_cmd_sub),
    .b_cmd_row          (b_cmd_row),
    .b_cmd_header       (b_cmd_header),
    .read_use           (read_use),
    .launch_sub         (launch_sub),
    .launch_row         (launch_row),
    .read_capture       (read_capture),
    .out_load           (out_load),
    .read_uncorrectable (read_uncorrectable),
    .error_sub          (read_error_sub),
    .error_row          (read_error_row),
    .b_dout_valid       (b_dout_valid),
    .b_dout_header      (b_dout_header)
  );

  // ==========================================================================
  // Write buffer and drain
  // ==========================================================================

  logic               din_be_all_low;
  logic               din_be_all_high;
  logic [3:0]         drain_request;
  logic               drain_write;
  logic [7:0]         drain_row;
  logic [5:0]         slot_write;
  logic [5:0]         read_group_next;
  logic               merge_capture;
  logic [1:0]         merge_sub;
  logic               merge_valid;
  logic               prepare;
  logic               prepare_merged;
  logic [71:0]        inject_mask;
  logic [1:0]         merge_error_sub;
  logic [7:0]         merge_error_row;
  logic [3:0]         merge_corrected;
  logic [3:0]         merge_uncorrectable;
  logic [3:0][7:0]    merge_syndrome;

  slc_bank_drain u_drain (
    .clk             (mesh_clk),
    .rst_n           (rst_n),
    .b_din_valid     (b_din_valid),
    .b_din_beat      (b_din_beat),
    .b_din_entry     (b_din_entry),
    .b_din_sub       (b_din_sub),
    .b_din_row       (b_din_row),
    .din_be_all      (din_be_all_low & din_be_all_high),
    .b_inj_arm       (b_inj_arm),
    .b_inj_bit_a     (b_inj_bit_a),
    .b_inj_bit_b     (b_inj_bit_b),
    .b_inj_double    (b_inj_double),
    .read_use        (read_use),
    .drain_request   (drain_request),
    .drain_write     (drain_write),
    .drain_row       (drain_row),
    .slot_write      (slot_write),
    .read_group_next (read_group_next),
    .merge_capture   (merge_capture),
    .merge_sub       (merge_sub),
    .merge_valid     (merge_valid),
    .prepare         (prepare),
    .prepare_merged  (prepare_merged),
    .inject_mask     (inject_mask),
    .error_sub       (merge_error_sub),
    .error_row       (merge_error_row),
    .b_slot_free     (b_slot_free),
    .b_done_valid    (b_done_valid),
    .b_done_entry    (b_done_entry),
    .b_gap_req       (b_gap_req)
  );

  // ==========================================================================
  // Sub-array macros
  // ==========================================================================

  // Reads take the array first, a drain operation only when its sub-array is idle
  logic [3:0]         sub_ce;
  logic [3:0]         sub_we;
  logic [3:0][7:0]    sub_addr;
  logic [127:0]       low_wdata;
  logic [127:0]       high_wdata;
  logic [15:0]        low_check_wdata;
  logic [15:0]        high_check_wdata;
  logic [31:0]        check_wdata;
  logic [3:0][127:0]  low_rdata;
  logic [3:0][127:0]  high_rdata;
  logic [3:0][31:0]   check_rdata;
  logic [3:0][15:0]   low_check_rdata;
  logic [3:0][15:0]   high_check_rdata;

  for (genvar sub = 0; sub < 4; sub++) begin : gen_array_control
    assign sub_ce[sub]           = read_use[sub] | drain_request[sub];
    assign sub_we[sub]           = drain_request[sub] & ~read_use[sub] & drain_write;
    assign sub_addr[sub]         = read_use[sub] ? launch_row : drain_row;
    assign low_check_rdata[sub]  = check_rdata[sub][15:0];
    assign high_check_rdata[sub] = check_rdata[sub][31:16];
  end

  assign check_wdata = {high_check_wdata, low_check_wdata};

  slc_sram_256x128 u_sub0_low (
    .clk   (mesh_clk),
    .ce    (sub_ce[0]),
    .we    (sub_we[0]),
    .addr  (sub_addr[0]),
    .wdata (low_wdata),
    .rdata (low_rdata[0])
  );

  slc_sram_256x128 u_sub0_high (
    .clk   (mesh_clk),
    .ce    (sub_ce[0]),
    .we    (sub_we[0]),
    .addr  (sub_addr[0]),
    .wdata (high_wdata),
    .rdata (high_rdata[0])
  );

  slc_sram_256x32 u_sub0_check (
    .clk   (mesh_clk),
    .ce    (sub_ce[0]),
    .we    (sub_we[0]),
    .addr  (sub_addr[0]),
    .wdata (check_wdata),
    .rdata (check_rdata[0])
  );

  slc_sram_256x128 u_sub1_low (
    .clk   (mesh_clk),
    .ce    (sub_ce[1]),
    .we    (sub_we[1]),
    .addr  (sub_addr[1]),
    .wdata (low_wdata),
    .rdata (low_rdata[1])
  );

  slc_sram_256x128 u_sub1_high (
    .clk   (mesh_clk),
    .ce    (sub_ce[1]),
    .we    (sub_we[1]),
    .addr  (sub_addr[1]),
    .wdata (high_wdata),
    .rdata (high_rdata[1])
  );

  slc_sram_256x32 u_sub1_check (
    .clk   (mesh_clk),
    .ce    (sub_ce[1]),
    .we    (sub_we[1]),
    .addr  (sub_addr[1]),
    .wdata (check_wdata),
    .rdata (check_rdata[1])
  );

  slc_sram_256x128 u_sub2_low (
    .clk   (mesh_clk),
    .ce    (sub_ce[2]),
    .we    (sub_we[2]),
    .addr  (sub_addr[2]),
    .wdata (low_wdata),
    .rdata (low_rdata[2])
  );

  slc_sram_256x128 u_sub2_high (
    .clk   (mesh_clk),
    .ce    (sub_ce[2]),
    .we    (sub_we[2]),
    .addr  (sub_addr[2]),
    .wdata (high_wdata),
    .rdata (high_rdata[2])
  );

  slc_sram_256x32 u_sub2_check (
    .clk   (mesh_clk),
    .ce    (sub_ce[2]),
    .we    (sub_we[2]),
    .addr  (sub_addr[2]),
    .wdata (check_wdata),
    .rdata (check_rdata[2])
  );

  slc_sram_256x128 u_sub3_low (
    .clk   (mesh_clk),
    .ce    (sub_ce[3]),
    .we    (sub_we[3]),
    .addr  (sub_addr[3]),
    .wdata (low_wdata),
    .rdata (low_rdata[3])
  );

  slc_sram_256x128 u_sub3_high (
    .clk   (mesh_clk),
    .ce    (sub_ce[3]),
    .we    (sub_we[3]),
    .addr  (sub_addr[3]),
    .wdata (high_wdata),
    .rdata (high_rdata[3])
  );

  slc_sram_256x32 u_sub3_check (
    .clk   (mesh_clk),
    .ce    (sub_ce[3]),
    .we    (sub_we[3]),
    .addr  (sub_addr[3]),
    .wdata (check_wdata),
    .rdata (check_rdata[3])
  );

  // ==========================================================================
  // Data columns
  // ==========================================================================

  logic [1:0]         low_read_corrected;
  logic [1:0]         low_read_uncorrectable;
  logic [1:0][7:0]    low_read_syndrome;
  logic [1:0]         low_merge_corrected;
  logic [1:0]         low_merge_uncorrectable;
  logic [1:0][7:0]    low_merge_syndrome;
  logic [1:0]         high_read_corrected;
  logic [1:0]         high_read_uncorrectable;
  logic [1:0][7:0]    high_read_syndrome;
  logic [1:0]         high_merge_corrected;
  logic [1:0]         high_merge_uncorrectable;
  logic [1:0][7:0]    high_merge_syndrome;

  // Words 0 and 1
  slc_bank_half u_low (
    .clk                 (mesh_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .din_data            (b_din_data[127:0]),
    .din_be              (b_din_be[15:0]),
    .din_poison          (b_din_poison),
    .din_be_all          (din_be_all_low),
    .slot_write          (slot_write),
    .read_group_next     (read_group_next),
    .array_data          (low_rdata),
    .array_check         (low_check_rdata),
    .write_data          (low_wdata),
    .write_check         (low_check_wdata),
    .launch_sub          (launch_sub),
    .read_capture        (read_capture),
    .out_load            (out_load),
    .dout_data           (b_dout_data[127:0]),
    .read_corrected      (low_read_corrected),
    .read_uncorrectable  (low_read_uncorrectable),
    .read_syndrome       (low_read_syndrome),
    .merge_capture       (merge_capture),
    .merge_sub           (merge_sub),
    .merge_valid         (merge_valid),
    .merge_corrected     (low_merge_corrected),
    .merge_uncorrectable (low_merge_uncorrectable),
    .merge_syndrome      (low_merge_syndrome),
    .prepare             (prepare),
    .prepare_merged      (prepare_merged),
    .inject_mask         (inject_mask)
  );

  // Words 2 and 3, never injected
  slc_bank_half u_high (
    .clk                 (mesh_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .din_data            (b_din_data[255:128]),
    .din_be              (b_din_be[31:16]),
    .din_poison          (b_din_poison),
    .din_be_all          (din_be_all_high),
    .slot_write          (slot_write),
    .read_group_next     (read_group_next),
    .array_data          (high_rdata),
    .array_check         (high_check_rdata),
    .write_data          (high_wdata),
    .write_check         (high_check_wdata),
    .launch_sub          (launch_sub),
    .read_capture        (read_capture),
    .out_load            (out_load),
    .dout_data           (b_dout_data[255:128]),
    .read_corrected      (high_read_corrected),
    .read_uncorrectable  (high_read_uncorrectable),
    .read_syndrome       (high_read_syndrome),
    .merge_capture       (merge_capture),
    .merge_sub           (merge_sub),
    .merge_valid         (merge_valid),
    .merge_corrected     (high_merge_corrected),
    .merge_uncorrectable (high_merge_uncorrectable),
    .merge_syndrome      (high_merge_syndrome),
    .prepare             (prepare),
    .prepare_merged      (prepare_merged),
    .inject_mask         ('0)
  );

  assign read_corrected      = {high_read_corrected, low_read_corrected};
  assign read_uncorrectable  = {high_read_uncorrectable, low_read_uncorrectable};
  assign read_syndrome       = {high_read_syndrome, low_read_syndrome};
  assign merge_corrected     = {high_merge_corrected, low_merge_corrected};
  assign merge_uncorrectable = {high_merge_uncorrectable, low_merge_uncorrectable};
  assign merge_syndrome      = {high_merge_syndrome, low_merge_syndrome};

  // ==========================================================================
  // Error log
  // ==========================================================================

  slc_bank_err_log u_err_log (
    .clk                 (mesh_clk),
    .rst_n               (rst_n),
    .read_sub            (read_error_sub),
    .read_row            (read_error_row),
    .read_corrected      (read_corrected),
    .read_uncorrectable  (read_uncorrectable),
    .read_syndrome       (read_syndrome),
    .merge_sub           (merge_error_sub),
    .merge_row           (merge_error_row),
    .merge_corrected     (merge_corrected),
    .merge_uncorrectable (merge_uncorrectable),
    .merge_syndrome      (merge_syndrome),
    .b_err_valid         (b_err_valid),
    .b_err_uncorrectable (b_err_uncorrectable),
    .b_err_sub           (b_err_sub),
    .b_err_row           (b_err_row),
    .b_err_word          (b_err_word),
    .b_err_syndrome      (b_err_syndrome)
  );

endmodule
