# ============================================================================
# eco_clock.tcl
# Clock edits of the tag's timing ECO (read by flow/scripts/eco.tcl)
# ============================================================================

# The tree builder balanced the free register tree against the class-log
# rows' gated branches with two delay buffers on its trunk (delaybuf_12 and
# delaybuf_13, 52.5 and 26.3 ps at SS in run R15), which puts the
# configuration inputs' registers 49 ps after the register nearest the mean
# arrival that the port budgets count from. With delaybuf_13 taken out, the
# routed R15 database read 9 hold misses from inputs instead of 188
# (-38.7 ps at SS before repair), 53 new ones between registers, which have
# the setup to take delay cells, and 8 setup misses instead of 44
# (diagnostic session on 5_2_route.odb with the ECO's extraction). Taking
# delaybuf_12 out instead gave 656 hold misses between registers.
set ::eco_clock_bypass    {delaybuf_13_mesh_clk}
set ::eco_clock_late_cell BUFx4_ASAP7_75t_L

# With the bypass alone (run R16), the ECO's repair left t_rsp_valid into
# rsp_valid_q at -3.6 ps of setup at SS in sign-off; after the bypass that
# input path had +1.4 ps of setup at SS, under the repair's own margin of
# 10 ps (diagnostic session on 5_2_route.odb with the ECO's extraction), so it
# takes the late clock as well
set ::eco_clock_late_slack 10

# The second pass's hold repair of run R17 c left 55 of 65 hold misses, most
# of them scan_in into the class-log chain heads, which have the setup for a
# delay cell at the pin: the second pass puts them in as the first does
set ::eco_pass2_hold_pins 1

# Run R18 (input hold share of 30 ps) came out of detailed routing with 5
# setup misses (-5.5 ps at SS) and 5 hold misses (-12.0 ps at SS) in the
# ECO's extraction. The ECO's repair added 90 cells, and its first reroute
# stopped at a pin without access point (DRT-1231); every route after that
# stop in the same session stood at 544 to 564 violations. With the stage
# now run again in a new session after such a stop (flow/Makefile, eco.tcl),
# the tag reroutes as before and keeps its clock edits and second pass.
