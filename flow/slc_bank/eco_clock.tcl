# ============================================================================
# eco_clock.tcl
# Clock edits of the bank's timing ECO (read by flow/scripts/eco.tcl)
# ============================================================================

# The tree builder balanced the free register tree against the slot
# registers' gated branches with two delay buffers on its trunk
# (delaybuf_2 and delaybuf_3, 37.1 and 24.7 ps at SS in run R13), which
# puts the port registers up to 43 ps after the mean arrival that the port
# budgets count from. With delaybuf_3 taken out, the routed R13 database
# read 12 input hold misses at -4.6 ps at SS instead of 233 at -20.9 ps
# (diagnostic session on 5_2_route.odb with the ECO's extraction); the
# eight control inputs whose logic then missed setup (b_cmd_valid,
# b_cmd_sub, b_inj_arm, b_din_valid, b_din_row, b_din_entry) went from 22
# endpoints at -43.3 ps to 2 at -27.2 ps with their registers behind one
# BUFx4 a clock net, before any repair.
set ::eco_clock_bypass    {delaybuf_3_mesh_clk}
set ::eco_clock_late_cell BUFx4_ASAP7_75t_L

# One BUFx4 gives about 14 ps: b_cmd_valid into u_read.cmd_valid_q still
# read -25.7 ps before the repair and -5.5 ps at sign-off in run R16, where
# input54 (BUFx3) drives 26 fF of wire to the register's AND2. The registers
# that still miss after the first late buffer get a second one.
set ::eco_clock_late_rounds 2
