# ============================================================================
# eco_clock.tcl
# Settings of the top's timing ECO (read by flow/scripts/eco.tcl)
# ============================================================================

# The top repairs, reroutes what it changed and swaps, as the partitions do.
#
# Until run T14 the top kept its routing and closed by threshold swaps alone,
# since its reroutes had behaved like fresh detailed routes: in run T12 the
# first pass's 1,645 touched nets met 20,553 violations in the first
# iteration, and in run T13 b the router stopped twice at scan enable pins
# without an access point (DRT-1231). The stage now runs again in a new
# session after such a stop (flow/Makefile), and a trial on T14's routed
# database with the repair (trial U3 in the run record of R18 b and T14)
# added 796 cells, touched 1,759 nets and rerouted them from 17,962 to 0
# violations in 46 minutes at 8 threads; hold was met at SS and FF on its
# extraction, against -15.9 ps at FF with the routing kept.
#
# The same trial left setup at -88.1 ps at SS before its swaps on the
# data-in FIFO's transport into bank 1's staging registers: the setup repair
# took out place7938, one of three BUFx6f in series on the byte-enable
# select, on the global route's estimate, and the net that place7939 then
# drove read 375 ps of slew at place7933/A on the extraction. The top's long
# spine nets route slower than the estimate says (run record of T12), so the
# setup repair keeps the buffers in place here.
set ::eco_setup_keep_buffers 1

# The top's ECO makes one pass: its reroute of about 1,800 nets takes 45 to
# 50 minutes at 6 to 8 threads, and a second pass would reroute again. In
# trial U4 the second pass also stopped at a global route it could not build
# a tree from (RSZ-0074). What the first pass leaves is closed by its swaps.
set ::env(SLC_ECO_PASS2) 0

# Clock slew: u_data_in.g_bank[0].be_q[31] stands 78.8 um from its leaf
# buffer with no nearer leaf of its tree, and read 62.5 ps at TT in T14's
# sign-off. With the leaf driver one size up (BUFx10) it reads 58.2 ps at
# TT, two sizes up (BUFx12) 56.8 ps (what-if sessions on T14's final
# database with the sign-off extraction).
set ::eco_clock_slew_steps 2

# Port registers against the mean (eco.tcl, "Port registers against the
# mean"): on T14's final database 64 port registers stood more than 50 ps
# off the slow-corner mean (diagnostic sessions on T14's final database with
# the sign-off extraction):
# - the 40 response registers t_rsp_flit, 86 to 89 ps before it. They hang
#   on the gated tree of u_rsp_in_gate, whose leaves are all as early, so
#   no later net of their tree is near. The tree's first buffer
#   clkbuf_0_rsp_in_clk (BUFx8, driving the four buffers of its second
#   level) becomes the delay cell HB3xp67: the registers then arrive 72.7 ps
#   later at SS and 48.1 ps later at TT, and their clock pins' slew stays
#   31.6 ps at SS and 22.1 ps at TT, since the second and third levels drive
#   them as before (HB4xp67 gave 89.5 and 60.1 ps later, HB2xp67 57.1 and
#   37.0 ps, BUFx2 18.3 and 9.7 ps);
# - u_req_in's credit and count registers and t_dout_credit, about 60 ps
#   before it on port delay chains of three stages, and the two registers of
#   the mesh reset synchronizer, 47 ps before it on a leaf: they move to
#   leaves of the free register tree 27 to 39 um away, 36 to 40 ps before
#   the mean;
# - u_data_out's dat_out_flit, up to 53.8 ps after it, whose branch and leaf
#   drivers move up two sizes.
# The worst paths through four of the early ones (t_rsp_flit[32] and [15],
# credits[0], t_dout_credit) had at least 57.5 ps of setup and of hold at SS
# before the edit (same sessions).
set ::eco_clock_resize {clkbuf_0_rsp_in_clk HB3xp67_ASAP7_75t_L}
set ::eco_port_early 45
set ::eco_port_late  44
