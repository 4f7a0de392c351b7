# ============================================================================
# eco_clock.tcl
# Clock edits of the tag's timing ECO (read by flow/scripts/eco.tcl)
# ============================================================================

# The tree of the repaired RTL (run R21) has no delaybuf_13_mesh_clk: its
# free register tree hangs behind delaybuf_6_mesh_clk and
# delaybuf_7_mesh_clk (55.6 and 27.0 ps at SS), and its 352 port registers
# stand within 5.6 ps after the slow-corner mean, so the ECO bypasses no
# clock buffer and adds no late clock buffer. Runs R15 to R18 b bypassed
# delaybuf_13_mesh_clk of the earlier tree, whose configuration input
# registers stood 49 ps after the port budgets' reference register. The
# inputs that still miss hold on R21's tree (t_cfg_mem_node into
# cfg_mem_node_q, -14.2 ps at SS with 57 to 71 ps of setup) miss by the
# derates on the unshared clock branches of the reference register, which
# sits behind an entry's clock gate, and of the port register on the free
# tree. The tree stage's hold repair and a repair_timing -hold on the tree
# database inserted nothing on them; one HB1xp67 at the D pin took
# cfg_mem_node_q[5] from -14.2 to +0.5 ps at SS with 42.7 ps of setup left
# (diagnostic session on R21's 4_cts.odb), which is what the ECO's delay
# cells at endpoint pins do (eco_hold_pins in eco.tcl).
set ::eco_clock_bypass {}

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
# the tag reroutes as before and keeps its second pass.
