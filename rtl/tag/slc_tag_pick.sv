// ============================================================================
// slc_tag_pick.sv
// Lowest set bit over the tracker entries
// ============================================================================

module slc_tag_pick
  import slc_pkg::*;
(
  input  logic [TRACKER_ENTRIES-1:0] request,
  output logic [TRACKER_ENTRIES-1:0] grant,
  output logic [ENTRY_BITS-1:0]      index,
  output logic                       found
);

  logic [TRACKER_ENTRIES-1:0] prefix;

  // Parallel prefix OR
  always_comb begin
    prefix = request;
    for (int level = 0; level < $clog2(TRACKER_ENTRIES); level++) begin
      prefix = prefix | (prefix << (1 << level));
    end
  end

  assign grant = request & ~(prefix << 1);
  assign found = prefix[TRACKER_ENTRIES-1];

  // One-hot to index
  always_comb begin
    index = '0;
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      index = index | ({ENTRY_BITS{grant[entry]}} & ENTRY_BITS'(entry));
    end
  end

endmodule
