# ============================================================================
# clock_route.mk
# Clock tree, routing and finishing settings of every level
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree and repair against it
# ----------------------------------------------------------------------------

# The stock tree step repairs against the flow's written SDC, whose port
# budgets count from the ideal clock. The own hook repairs after reading the
# project's SDC again with the tree built.
export SLC_SDC                = $(SDC_FILE)
export SLC_SCRIPT_DIR         = $(SCRIPT_DIR)
export PRE_CTS_TCL            = $(SCRIPT_DIR)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(SCRIPT_DIR)/cts_post.tcl

# LVT tree buffers cut the slow-corner insertion of the bank from 460 to
# 375 ps, and with it the derated share of the unshared branches that hold
# and the port budgets have to absorb
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Hold is repaired with 15 ps beyond the sign-off uncertainty, which covers
# the extraction and the flat-timing difference; setup with 10 ps
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 10

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(SCRIPT_DIR)/timing_restore.tcl
export PRE_FINAL_REPORT_TCL = $(SCRIPT_DIR)/final_report_pre.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
