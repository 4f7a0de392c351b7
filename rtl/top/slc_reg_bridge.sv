// ============================================================================
// slc_reg_bridge.sv
// Register port bridge between reg_clk and mesh_clk
// ============================================================================

module slc_reg_bridge (
  // Register port, reg_clk
  input  logic        reg_clk,
  input  logic        reg_srst_n,
  input  logic        rp_req,
  input  logic        rp_write,
  /* verilator lint_off UNUSEDSIGNAL */
  // Registers are word aligned, rp_addr[1:0] is ignored
  input  logic [15:0] rp_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic [31:0] rp_rdata,

  // Register access, mesh_clk
  input  logic        mesh_clk,
  input  logic        mesh_srst_n,
  output logic        bus_write,
  output logic [13:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic [31:0] bus_rdata
);

  // --------------------------------------------------------------------------
  // Register clock side
  // --------------------------------------------------------------------------

  logic        request;
  logic        hold_write;
  logic [13:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_level;
  logic        ack_synced;
  logic        ack_out;
  logic [31:0] rdata_out;
  logic [31:0] read_data;

  always_ff @(posedge reg_clk) begin
    if (!reg_srst_n) begin
      request <= 1'b0;
    end else begin
      request <= rp_req;
    end
  end

  // Hold the request fields in reg_clk flops while the request is up. The
  // master may drop rp_req and change the fields when a reset cuts a transfer,
  // and the mesh side can still be sampling them at that point.
  always_ff @(posedge reg_clk) begin
    if (!request) begin
      hold_write <= rp_write;
      hold_addr  <= rp_addr[15:2];
      hold_wdata <= rp_wdata;
    end
  end

  slc_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_srst_n),
    .d     (ack_level),
    .q     (ack_synced)
  );

  // ack_out lags the synchronizer by one cycle so that rp_ack rises with the
  // loaded rp_rdata
  always_ff @(posedge reg_clk) begin
    if (!reg_srst_n) begin
      ack_out <= 1'b0;
    end else begin
      ack_out <= ack_synced;
    end
  end

  // Load the read data when the synchronized acknowledge rises. read_data
  // changes only on the mesh edge that raises ack_level and then holds until
  // the next transfer, so it has settled long before this load.
  always_ff @(posedge reg_clk) begin
    if (ack_synced && !ack_out) begin
      rdata_out <= read_data;
    end
  end

  assign rp_ack   = ack_out;
  assign rp_rdata = rdata_out;

  // --------------------------------------------------------------------------
  // Mesh clock side
  // --------------------------------------------------------------------------

  logic        request_synced;
  logic        capture;
  logic        access;
  logic        access_write;

  slc_sync u_request_sync (
    .clk   (mesh_clk),
    .rst_n (mesh_srst_n),
    .d     (request),
    .q     (request_synced)
  );

  assign capture = request_synced && !access && !ack_level;

  always_ff @(posedge mesh_clk) begin
    if (!mesh_srst_n) begin
      access    <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      access <= capture;

      if (access) begin
        ack_level <= 1'b1;
      end else if (!request_synced) begin
        ack_level <= 1'b0;
      end
    end
  end

  // Request fields are stable here because the request has been synchronized
  always_ff @(posedge mesh_clk) begin
    if (capture) begin
      access_write <= hold_write;
      bus_addr     <= hold_addr;
      bus_wdata    <= hold_wdata;
    end
  end

  assign bus_write = access && access_write;

  // Read data stays put until the next transfer
  always_ff @(posedge mesh_clk) begin
    if (access && !access_write) begin
      read_data <= bus_rdata;
    end
  end

endmodule
