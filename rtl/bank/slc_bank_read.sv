// ============================================================================
// slc_bank_read.sv
// Fixed-latency line read sequencing and header pipeline
// ============================================================================

module slc_bank_read
  import slc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Command pins
  input  logic                b_cmd_valid,
  input  logic [1:0]          b_cmd_sub,
  input  logic [6:0]          b_cmd_row,
  input  logic [HDR_W-1:0]    b_cmd_header,

  // Array launch
  output logic [3:0]          read_use,
  output logic [1:0]          launch_sub,
  output logic [7:0]          launch_row,

  // Datapath control
  output logic                read_capture,
  output logic                out_load,
  input  logic [3:0]          read_uncorrectable,

  // Error context of the beat being corrected
  output logic [1:0]          error_sub,
  output logic [7:0]          error_row,

  // Output pins
  output logic                b_dout_valid,
  output logic [HDR_W-1:0]    b_dout_header
);

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic               cmd_valid_q;
  logic [1:0]         cmd_sub_q;
  logic [6:0]         cmd_row_q;
  logic [HDR_W-1:0]   cmd_header_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= b_cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmd_sub_q    <= b_cmd_sub;
    cmd_row_q    <= b_cmd_row;
    cmd_header_q <= b_cmd_header;
  end

  // ==========================================================================
  // Launch (beat 0 from the command, beat 1 one cycle later)
  // ==========================================================================

  // Commands arrive at least two cycles apart, so beat 1 never meets a new beat 0
  logic               second_valid;
  logic [1:0]         second_sub;
  logic [6:0]         second_row;
  logic               launch_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= cmd_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    second_sub <= cmd_sub_q;
    second_row <= cmd_row_q;
  end

  assign launch_valid = cmd_valid_q | second_valid;
  assign launch_sub   = cmd_valid_q ? cmd_sub_q : second_sub;
  assign launch_row   = cmd_valid_q ? {cmd_row_q, 1'b0} : {second_row, 1'b1};

  for (genvar sub = 0; sub < 4; sub++) begin : gen_use
    assign read_use[sub] = launch_valid & (launch_sub == sub);
  end

  // ==========================================================================
  // Access and correction stages
  // ==========================================================================

  logic               access_valid;
  logic [1:0]         access_sub;
  logic [7:0]         access_row;
  logic               decode_valid;
  logic [1:0]         decode_sub;
  logic [7:0]         decode_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      decode_valid <= 1'b0;
    end else begin
      access_valid <= launch_valid;
      decode_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_sub <= launch_sub;
    access_row <= launch_row;
    decode_sub <= access_sub;
    decode_row <= access_row;
  end

  assign read_capture = access_valid;
  assign error_sub    = decode_sub;
  assign error_row    = decode_row;

  // Header, held for both beats of a line
  logic               header_clk;
  logic [HDR_W-1:0]   access_header;
  logic [HDR_W-1:0]   decode_header;

  slc_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (cmd_valid_q),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    access_header <= cmd_header_q;
  end

  always_ff @(posedge clk) begin
    decode_header <= access_header;
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  logic               dout_valid_q;
  logic [HDR_W-1:0]   dout_header_q;
  logic [HDR_W-1:0]   header_next;

  always_comb begin
    header_next             = decode_header;
    header_next[HDR_BEAT]   = decode_row[0];
    header_next[HDR_POISON] = |read_uncorrectable;
    if (!decode_valid) begin
      header_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dout_valid_q <= 1'b0;
    end else begin
      dout_valid_q <= decode_valid;
    end
  end

  always_ff @(posedge clk) begin
    dout_header_q <= header_next;
  end

  // The data register also loads during reset so that it starts at zero
  assign out_load = decode_valid | dout_valid_q | ~rst_n;

  assign b_dout_valid  = dout_valid_q;
  assign b_dout_header = dout_header_q;

endmodule
