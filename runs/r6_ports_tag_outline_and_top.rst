..
   ============================================================================
   r6_ports_tag_outline_and_top.rst
   Runs R6 to R8 and T1: port buffers, hold budget, tag outline, top
   ============================================================================

################################################################
Runs R6 to R8 and T1: port buffers, hold budget, tag and the top
################################################################

Runs R6 to R8 took both partitions from synthesis to routing again after four
changes: buffers on the scan ports, port buffers at their pins, a hold share
for the sender of every crossing, and a taller tag outline. Run T1 was the
first top layout on the 548 by 396 um outline, on views written for the trial
(section 5). Figures are the flow's own with both corners loaded, as in runs
R1 to R5, unless a section names the sign-off command.

1 Run R6: tag at 124 by 120 um, bank with scan port buffers
==========================================================

Tag. Global routing on 124 by 110 um overflowed in 47 gcells (run R5), along
the channel between the ways of the middle columns and in the 5 um band
south of the macros. 10 um more height gives a 24 um channel and an 11 um
band. Global routing then left 30 overflowing gcells, all at x = 28.5 to
36.5 um and y = 0 to 1.7 um, with capacity 0, on nets of the south-edge
ports t_err_*, t_inj_bit_a and t_init_done::

  Horizontal 28.5000 0.0000 capacity:4 usage:7 overflow:3 net:t_err_way[1] ...
  Horizontal 36.4800 0.5700 capacity:0 usage:2 overflow:2 net:t_inj_bit_a[2] ...

The PLRU register file stood flush with the south core edge at x = 28.8 to
37.2 um, under those pins, so their nets had no track below M5 there. It now
stands 5.4 um above the edge (macros.tcl). The channel overflow was gone.

Bank. The chains are stitched after global placement, after the flow has
buffered the ports, so sign-off found 8 scan ports without a buffer (run R4).
The stitcher now puts a buffer at each scan port. The bank run was stopped in
the repair after global routing, at -130.7 ps on b_cmd_valid to
u_read.cmd_valid_q. After the tree the same path read -35.3 ps, of which
78 ps at SS were the port net itself: 17.2 fF of wire from the pin to the
input buffer, which global placement had pulled towards its load.

2 Port buffers and the hold budget
==================================

Two changes follow from runs R4 and R6.

Port buffers at their pins (port_buffers.tcl, after global placement). Every
buffer that the flow put on a signal port moves to its pin, and the
legalizer settles it in the rows along that edge: 714 in the bank and 371 in
the tag (run R7). The wire between pin and logic then lies inside the
partition, behind a buffer, and the level above sees one buffer input as the
pin's load.

A hold share for the sender. With -min 0 on both sides of a crossing, the
receiver alone had to delay each input until it was later than its register's
clock by the uncertainty and the OCV of both clock paths. In run R4 sign-off
the bank missed input hold by up to 83 ps at FF, and a delay cell that gives
that at FF gives about twice as much at SS, where the 200 ps setup share has
no room for it. The budget now gives the sender 20 ps: outputs carry a minimum
output delay of -20 ps and inputs a minimum input delay of 20 ps, in both
partitions and both modes. The sign-off port entries follow (input minimum at
most 0.02 ns).

3 Run R7: both partitions
=========================

========  ==========  =============  =============  ===========  ========
Level     Placed WNS  After the tree  Hold buffers   Global route  Result
========  ==========  =============  =============  ===========  ========
slc_bank  -8.3 ps     -1.9 / -37.7   3,052 at tree  0 overflow    [1]_
slc_tag   not kept    see R7 log     see R7 log     0 overflow    routed
========  ==========  =============  =============  ===========  ========

.. [1] The repair after global routing (setup -107.6 ps at u_drain.inj_bit_b_q,
   then hold) added 617 hold buffers, and the incremental global route after
   it failed (GRT-0232): 8 gcells over by one track, all in the strip north
   of the middle macro columns at y = 230 to 235 um, where the port buffers
   and the nets between the logic columns meet.

Hold after the tree is still missed on the bank's data inputs by up to
37.7 ps, at the slow corner. The port register is clocked 28 ps after the
mean at SS in that estimate, and the 5% derates on both clock paths, which
share only the clock port, take about 30 ps more.

4 Runs R8 and R9: bank routed, SRAM clocks behind the wrong gate
=================================================================

Run R8 routed the bank with the tag's 20% capacity reduction
(fastroute_bank.tcl): after the tree +7.6 ps setup and -45.1 ps hold, at
global routing no overflow and, after repair, -35.8 ps setup (b_inj_arm to
u_drain.inj_bit_b_q[4]) and -57.0 ps hold (b_din_data[113] to
u_low.din_data_q[113]); the detailed router ended with 0 violations, and the
GDS and the three views were written.

The first full `signoff run` of the bank on it was stopped after its first
groups, since two failed:

- equiv: 5 of 1,284 macro inputs differ from the synthesized netlist, the
  clock pins of u_sub0_check, u_sub0_low, u_sub2_high, u_sub3_check and
  u_sub3_low. Every SRAM is clocked by the free mesh_clk in the netlist, but
  the tree hook hung each SRAM on the net above the nearest leaf buffer,
  which for these five was behind the read clock gate of a data half. The
  hook now takes only leaves behind the same gate as the SRAM's netlist
  clock, and stops if there is none.
- structure: b_cmd_header[22], b_cmd_header[23] and test_mode are not read
  by the bank (it sets beat and poison itself; the reset bypass is at the
  top). They are listed under [[allow]] with that reason.

lock, placement, size (16,513 cells of the 38,000 locked), design, grid,
crossings and lvs passed. Run R9 takes both partitions from the tree on
again with the corrected hook.

5 Run T1: top trial on the new outline
======================================

The top was taken to global routing on the 548 by 396 um outline with views
written for the trial only: the bank's from the run R4 database with
sign-off's parasitics of each corner, the tag's from the run R7 database
after the tree with placement parasitics. The partitions' pins are those of
their final outlines.

Placement found two faults of the constraints in the flow mode, both fixed
in slc_top.sdc:

- mesh_rst_n to rp_ack read -3,912 ps. In test mode the reset synchronizers
  pass the reset straight through to rp_ack, and the one-period bound on the
  resets then had the port's 4.5 ns output budget subtracted from it. That
  path now has its own bound of one period on top of the port budget.
- scan_en to the banks' scan_en pins read -238 ps over 500 um of net. Scan
  enable and test mode are constants in both sign-off modes, so the flow
  mode times them for hold only.

After the tree the top read -42.0 ps setup (u_data_in FIFO to the bank 0
byte enables) and -41.5 ps hold, with the registers at 542 ps (free) and
552 ps (gated) mean latency at SS and 154 of 1,324 port registers moved one
stage up. Global routing did not converge: after 15 extra iterations 2,460
gcells overflowed by 2,920 tracks, 80% of them within 60 um of the notch
corner (262, 260). A density count in 20 um bins showed the spine at 40 to
56% and the region west of the tag empty. The tag stood flush with the notch
edge, so the 296 request and response port buffers, moved to their pins,
landed on the tag and the legalizer pushed them into the corner, beside the
628 data pins' buffers. The trial was stopped. The tag now stands 20 um west
of the notch, which leaves a strip for those buffers and for the turn of
their nets, and a port buffer whose pin lies in front of a macro keeps its
place from global placement (no partition port is affected).

6 Trial: ECO on the routed bank of run R4
=========================================

A script (not committed) read the run R4 database, extracted it and repaired
it:

================================  ============  ==========  ===========  ==========
Step                              Setup WNS     Setup TNS   Hold WNS     Hold TNS
================================  ============  ==========  ===========  ==========
routed, extracted                 -134.4 ps     -1,962 ps   -86.8 ps     -6,792 ps
8 of 15 hold buffers on failing   -101.6 ps     -1,389 ps   -86.8 ps     -6,794 ps
setup paths bypassed
15 late port registers one tree   -101.6 ps     -2,214 ps   -40.9 ps     -6,040 ps
stage up
setup repaired (sizing, Vt)       -101.6 ps     -995 ps     -40.9 ps     -6,111 ps
hold repaired                     -101.6 ps     -1,215 ps   -40.9 ps     -5,529 ps
================================  ============  ==========  ===========  ==========

The extracted figures before the edits equal sign-off's (-134.4 ps). The
resizer stopped in its buffer-removal move on this database (signal 11 in
UnbufferMove after RSZ-0075), so setup was repaired without buffering, and
repair_design stopped with RSZ-0074 (no tree from global routes). The
incremental global route of the 614 changed nets reported overflow
(GRT-0116), and the detailed router then routed every net again over the
existing wires (367,443 violations at 30% of its first pass); the trial was
stopped there. An ECO stage needs the router's guides in the database and
the changed nets alone rerouted; it is not part of the flow yet.

7 Runs T2 and T3: the top on the bank's run R8 views
====================================================

The top was placed on the outline with the tag 20 um west of the notch, with
the bank views of run R8 (their pins and clock insertion are those of run R9,
which only moved SRAM clock pins inside the bank) and the tag views of the
trial (section 5). Sign-off reads the views of run R9.

The density count showed the spine at 43% at most and the strip east of the
tag at 22 to 34% (run T1: up to 56% in the notch corner); 894 port buffers
moved to their pins and 161 in front of a partition stayed where global
placement put them. Placed, the top read -67.7 ps (u_data_in.read_ptr to the
byte enables of the bank 1 staging registers, 26 stages).

After the tree the top read -251.8 ps setup and -99.5 ps hold. The worst
path is clocked 260 ps apart at its two ends: the FIFO slots' gated branch
sits behind a chain of 12 delay buffers that the tree builder added (742 ps
at SS), while the staging registers' gated branch has none (497 ps). The
FIFO holds about 40% of the top's registers, so its branch is near the mean,
and the staging branch is the early one. Run T3 added a per-branch trim of
surplus delay buffers (cts_trim_branches.tcl, top only); it took 5 buffers
out elsewhere and left the chain, and the top read -251.5 ps and -84.5 ps.
The fix is to balance the gated branches against each other, by delaying
the early ones or by giving the tree builder the gates' branches as one
level; it is not done yet.
