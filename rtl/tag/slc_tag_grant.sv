// ============================================================================
// slc_tag_grant.sv
// Class logs, class entry counts and the grant rule
// ============================================================================

module slc_tag_grant
  import slc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [31:0]          cfg_class_limit,

  // Refusals from T4
  input  logic                 log_push,
  input  logic [1:0]           log_class,
  input  logic [NODE_BITS-1:0] log_src,

  // Entry count events
  input  logic                 alloc_inc,
  input  logic [1:0]           alloc_class,
  input  logic                 t4_rel_valid,
  input  logic [1:0]           t4_rel_class,
  input  logic                 msg_rel_valid,
  input  logic [1:0]           msg_rel_class,
  input  logic                 comp_rel_valid,
  input  logic [1:0]           comp_rel_class,

  // Free entries
  input  logic                 free_any,
  input  logic                 two_free,
  input  logic                 t4_may_alloc,

  // Class state for T4
  output logic [CLASSES-1:0]   below_limit,
  output logic [CLASSES-1:0]   log_empty,
  output logic [CLASSES-1:0]   log_full,

  // Reservation
  output logic                 reserve_fire,
  output logic [NODE_BITS-1:0] reserve_src,
  output logic [1:0]           reserve_class,

  // CreditGrant into the response queue
  input  logic                 grant_space
);

  localparam int COUNT_BITS = ENTRY_BITS + 1;

  logic [CLASSES-1:0][NODE_BITS-1:0]  head_src;
  logic [CLASSES-1:0][COUNT_BITS-1:0] count_q;
  logic [1:0]                         last_grant_q;
  logic [CLASSES-1:0]                 eligible;
  logic                               choose_found;
  logic [1:0]                         choose_class;
  logic [1:0]                         candidate;

  // ==========================================================================
  // Logs
  // ==========================================================================

  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    slc_tag_class_log u_log (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .push     (log_push & (log_class == 2'(c))),
      .push_src (log_src),
      .pop      (reserve_fire & (choose_class == 2'(c))),
      .head_src (head_src[c]),
      .empty    (log_empty[c]),
      .full     (log_full[c])
    );

    assign below_limit[c] = ({{(8-COUNT_BITS){1'b0}}, count_q[c]} < cfg_class_limit[8*c +: 8]);
    assign eligible[c]    = ~log_empty[c] & below_limit[c];
  end

  // ==========================================================================
  // Grant rule
  // ==========================================================================

  // Round robin from the class after the last grant. The candidate is held
  // in an unsigned 2-bit variable, because a size cast of a signed sum gives
  // a signed index and classes 2 and 3 then read eligible out of range.
  always_comb begin
    choose_found = 1'b0;
    choose_class = '0;
    for (int offset = CLASSES; offset >= 1; offset--) begin
      candidate = last_grant_q + 2'(offset);
      if (eligible[candidate]) begin
        choose_found = 1'b1;
        choose_class = candidate;
      end
    end
  end

  // With one free entry, a T4 op that may allocate keeps it
  assign reserve_fire  = choose_found & free_any & (two_free | ~t4_may_alloc) & grant_space;
  assign reserve_src   = head_src[choose_class];
  assign reserve_class = choose_class;

  // ==========================================================================
  // Entries held per class (allocated and reserved)
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        count_q[c] <= count_q[c]
                    + COUNT_BITS'(alloc_inc & (alloc_class == 2'(c)))
                    + COUNT_BITS'(reserve_fire & (choose_class == 2'(c)))
                    - COUNT_BITS'(t4_rel_valid & (t4_rel_class == 2'(c)))
                    - COUNT_BITS'(msg_rel_valid & (msg_rel_class == 2'(c)))
                    - COUNT_BITS'(comp_rel_valid & (comp_rel_class == 2'(c)));
      end
    end
  end

  // Reset value makes class 0 the first searched
  always_ff @(posedge clk) begin
    if (!rst_n)
      last_grant_q <= 2'(CLASSES - 1);
    else if (reserve_fire)
      last_grant_q <= choose_class;
  end

endmodule
