# ============================================================================
# write_netlist.tcl
# Gate-level netlist of a database for simulation
# ============================================================================

# NETLIST_DB (database) and NETLIST_OUT (Verilog file), in openroad
read_db $::env(NETLIST_DB)
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(NETLIST_OUT)
