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
===========================================================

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

========  ==========  ==================  ==============  ============  ========
Level     Placed WNS  After the tree      Hold buffers    Global route  Result
========  ==========  ==================  ==============  ============  ========
slc_bank  -8.3 ps     -1.9 / -37.7 ps     3,052 at tree   [1]_          stopped
slc_tag   not kept    not kept            not kept        0 overflow    [2]_
========  ==========  ==================  ==============  ============  ========

.. [1] The repair after global routing (setup -107.6 ps at u_drain.inj_bit_b_q,
   then hold) added 617 hold buffers, and the incremental global route after
   it failed (GRT-0232): 8 gcells over by one track, all in the strip north
   of the middle macro columns at y = 230 to 235 um, where the port buffers
   and the nets between the logic columns meet.
.. [2] Detailed routing was stopped at 51 violations in its sixth pass, when
   the SRAM clock fault below was found; section 8 gives their cause.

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

8 Run R9: both partitions with the corrected SRAM clocks
========================================================

Bank. After the tree +10.3 ps setup and -49.7 ps hold, at global routing no
overflow and, after repair, -6.4 ps setup (scan_out[0]) and -47.1 ps hold
(b_din_data[113]); the detailed router ended with 0 violations. Every SRAM
clock pin traces back to mesh_clk without a gate. The whole `signoff run`
(both modes, SS, TT and FF) gave::

  SIGNOFF FAIL slc_bank (not signed off): 22 passed; failed: rtl;
  open: mutants, slack, clocks, electrical

=======================  ==================================================
Check                    Result
=======================  ==================================================
slack                    setup -84.9 ps at SS (b_cmd_sub[0] to
                         u_read.cmd_sub_q[0], 21 endpoints), -19.5 ps at
                         TT, +17.7 ps at FF; hold -28.6 ps (data inputs,
                         186 endpoints); output hold -10.1 ps at FF
clocks                   port-register skew 50.4 ps at FF (2 of 701), clock
                         slew 217 ps at TT on those 2 registers
electrical               slew over 0.32 ns on 5 pins at SS, worst
                         u_read.u_header_gate's scan enable (0.370 ns)
equiv, lvs, drc          passed; DRC ran on 63 of 312 windows
ir                       0.98% static drop against 1.0%
power                    40.6 mW, 34.0 mW of it the SRAMs
gatesim, coverage        passed (24 runs on the final netlist; 100% of
                         lines and branches after the listed exclusions)
mutants                  24 of 30 (80%) against 85%
rtl                      12 outputs, 1,366 registers and 120 macro inputs not
                         proved equal to the RTL; 59 RTL and 45 netlist
                         registers without partner
=======================  ==================================================

Against run R4 setup went from -134 to -85 ps, hold from -83 to -29 ps and
port-register skew from 109 to 50.4 ps. The two registers that break the
clock slew limit are the two that the tree hook moved one stage up: on the
upper net they hang at the end of a long wire. The rtl failure is not
explained yet. The bench passes all 24 runs on the same netlist and equiv
proves the final netlist equal to the synthesized one, so the difference lies
in how the check pairs the synthesized registers with the RTL's (synthesis
does not keep their names); keeping register names through synthesis is the
next step. The scan shift simulation passes on the final netlist (6 chains
of 668 or 669 flops), and the own checks pass: 17.6% start and 18.2% placed
utilization, SLVT 3.8% of 18,546 cells, 17 channels at 10 um and more.

Tag. After the tree +9.3 ps setup and -43.8 ps hold, global routing without
overflow. The detailed router went from 13,399 violations to 49 in six passes,
stayed between 46 and 56 for 50 minutes and ended with 1 by its own count
after 2 h 20 min; sign-off's router check on the result found none. The
residue lay at y = 0.23 to 0.42 um on M4 and M5, shorts and spacing between
south-edge signal pins and the ends of the M5 straps::

  violation type: Short
    srcs: net:t_cmd_header[37] net:VSS
    bbox = (59.6390, 0.2470) - (59.6410, 0.3710) on Layer M5

The pin placer keeps pins off the tracks of straps that reach within 0.2 um
of the edge. The straps end at the core edge, 0.27 um in, so they were not
counted and pins were put beside their ends. Counting every strap whose end
lies within the pin depth plus the strap spacing of the edge would spare the
router most of its time; it needs the tag's floorplan again. The whole
`signoff run` of the tag gave::

  SIGNOFF FAIL slc_tag (not signed off): 24 passed; failed: rtl, structure, slack

with setup -6.8 ps at SS (4 endpoints), hold -36.5 ps on scan-in paths
between chain neighbours (126 endpoints), port-register skew 18.6 ps, clock
slew 53.5 ps, static drop 0.41%, 39.3 mW, mutants 29 of 30, coverage 100% of
lines and branches after the listed exclusions, DRC, LVS, equiv, routing and
gatesim passed. structure lists 70 constant outputs and 79 unread inputs
(reserved and unused header and flit bits) that have no [[allow]] entry yet,
and rtl fails as in the bank (17 outputs, 4,941 registers and 208 macro
inputs; 150 RTL and 320 netlist registers without partner). The scan shift
simulation passes on the final netlist (10 chains, 6,598 flops).

9 Run T4: the top from the floorplan
====================================

The top was placed again from its floorplan (commit dfd12ab), with the tag
20 um west of the notch and the bank views of run R8. After the tree it read
-75.7 ps setup (u_data_in.read_ptr to the bank 1 staging registers) and
+0.1 ps hold; the branch trim took 8 delay buffers out and 465 of 1,324 port
registers moved one stage up. Global routing used 95% of M6 and M7 and 80%
of M4 and M5 (global_route_pre_top.tcl). The overflow fell from 3,586 tracks
after 5 extra iterations to 1,082 after 10, and stayed near 1,200 after that
(after 30 extra iterations 1,666 tracks, 1,615 of them on M6, and GRT-0116). The overflowing gcells again lie east of the notch corner, x =
250 to 340 um and y = 220 to 280 um, and the nets through them are mostly
b_dout_data of the banks (759 of the gcells' entries), the FIFO heads and
the FIFO slots' clocks. The read data of banks 0 and 1 and the write data to
them all cross x = 262 um near the spine, where only the 24 um spine has M2
and M4 and the banks leave M6 alone. The next floorplan step is to place the
data-out and data-in logic against the banks they serve, or to move the data
pins, so that the 1,024 read data nets need not meet at the corner.

10 Pictures
===========

.. image:: images/r9_slc_bank_routed.png
   :width: 45%

.. image:: images/r9_slc_tag_routed.png
   :width: 45%

slc_bank and slc_tag routed (run R9), macros in green.

.. image:: images/t4_slc_top_cts.png
   :width: 60%

slc_top after the tree (run T4): the four banks along the south edge, the
tag west of the notch; the top's own cells are too small to show at this
scale.
