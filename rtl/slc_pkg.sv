// ============================================================================
// slc_pkg.sv
// Shared constants and flit field positions
// ============================================================================

package slc_pkg;

  // Sizing
  localparam int TRACKER_ENTRIES = 24;
  localparam int ENTRY_BITS      = 6;
  localparam int WAYS            = 8;
  localparam int SETS            = 256;
  localparam int CLASSES         = 4;
  localparam int CLASS_LOG_DEPTH = 64;
  localparam int NODE_BITS       = 7;
  localparam int TXN_BITS        = 8;

  // Scan chains per level
  localparam int BANK_SCAN_CHAINS = 6;
  localparam int TAG_SCAN_CHAINS  = 10;
  localparam int TOP_SCAN_CHAINS  = 9;
  localparam int ALL_SCAN_CHAINS  = 4 * BANK_SCAN_CHAINS + TAG_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Flit widths
  localparam int REQ_W     = 104;
  localparam int RSP_W     = 40;
  localparam int DAT_IN_W  = 328;
  localparam int DAT_OUT_W = 296;
  localparam int HDR_W     = 40;
  localparam int BEAT_W    = 256;
  localparam int BE_W      = 32;

  // Request flit fields
  localparam int REQ_OP_LSB    = 0;
  localparam int REQ_SRC_LSB   = 4;
  localparam int REQ_DST_LSB   = 11;
  localparam int REQ_TXN_LSB   = 18;
  localparam int REQ_CLASS_LSB = 26;
  localparam int REQ_GRANTED   = 28;
  localparam int REQ_ADDR_LSB  = 29;
  localparam int ADDR_BITS     = 39;

  // Response flit fields
  localparam int RSP_OP_LSB    = 0;
  localparam int RSP_SRC_LSB   = 4;
  localparam int RSP_DST_LSB   = 11;
  localparam int RSP_TXN_LSB   = 18;
  localparam int RSP_CLASS_LSB = 26;
  localparam int RSP_DBID_LSB  = 28;

  // Data header fields
  localparam int HDR_DST_LSB    = 0;
  localparam int HDR_SRC_LSB    = 7;
  localparam int HDR_TXN_LSB    = 14;
  localparam int HDR_BEAT       = 22;
  localparam int HDR_POISON     = 23;
  localparam int HDR_OP_LSB     = 24;

  // Data in flit layout
  localparam int DIN_BE_LSB  = 256;
  localparam int DIN_HDR_LSB = 288;

  // Request opcodes, tile to slice
  localparam logic [3:0] OP_READ_LINE     = 4'd1;
  localparam logic [3:0] OP_WRITE_FULL    = 4'd2;
  localparam logic [3:0] OP_WRITE_PARTIAL = 4'd3;

  // Request opcodes, slice to memory
  localparam logic [3:0] OP_MEM_READ  = 4'd1;
  localparam logic [3:0] OP_MEM_WRITE = 4'd2;

  // Response opcodes
  localparam logic [3:0] RSP_RETRY_ACK    = 4'd1;
  localparam logic [3:0] RSP_CREDIT_GRANT = 4'd2;
  localparam logic [3:0] RSP_DBID         = 4'd3;
  localparam logic [3:0] RSP_COMP         = 4'd4;
  localparam logic [3:0] RSP_ERROR        = 4'd5;

  // Data out opcodes
  localparam logic [1:0] DAT_READ_DATA  = 2'd0;
  localparam logic [1:0] DAT_WRITE_DATA = 2'd1;

  // Steering kinds
  localparam logic [1:0] KIND_FILL    = 2'd0;
  localparam logic [1:0] KIND_FULL    = 2'd1;
  localparam logic [1:0] KIND_PARTIAL = 2'd2;

  // Link credits
  localparam int REQ_IN_CREDITS   = 4;
  localparam int RSP_IN_CREDITS   = 4;
  localparam int DAT_IN_DEPTH     = 8;
  localparam int TAG_REQ_CREDITS  = 4;
  localparam int PORT_OUT_DEPTH   = 4;
  localparam int BANK_SLOTS       = 3;

  // Register addresses
  localparam logic [15:0] REG_CTRL        = 16'h0000;
  localparam logic [15:0] REG_PARAM       = 16'h0004;
  localparam logic [15:0] REG_CLASS_LIMIT = 16'h0010;
  localparam logic [15:0] REG_ERR_STATUS  = 16'h0020;
  localparam logic [15:0] REG_ERR_COUNT   = 16'h0024;
  localparam logic [15:0] REG_ERR_FIRST   = 16'h0028;
  localparam logic [15:0] REG_ERR_INJECT  = 16'h0030;

  // Reset values
  localparam logic [6:0] MEM_NODE_RESET = 7'd64;

endpackage
