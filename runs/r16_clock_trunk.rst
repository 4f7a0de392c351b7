..
   ============================================================================
   r16_clock_trunk.rst
   Runs R16 and T11: the free register tree's trunk, late input registers
   ============================================================================

###########################################################################
Runs R16 and T11: the free register tree's trunk and the late input clocks
###########################################################################

Run R16 took both partitions from their routed databases (the bank's of run
R13, the tag's of run R15) through the ECO stage with new clock edits ahead
of the repair. Run T11 rebuilt the top from its floorplan against the bank
views of run R13 and the tag views of run R15, and its ECO and final stages
read the R16 views. Flow figures are in the flow mode (func clocks, scan
enable free, SS and FF together); sign-off figures are `signoff run` in its
own modes, one corner at a time, on the sign-off files of the commit named.

1 Cause: port registers after the mean
======================================

The port budgets count from the mean clock arrival of all registers
(specification section 12.4). In both partitions most registers hang below
clock gates (the bank's slot registers, the tag's class-log rows and
tracker entries), and the tree builder balanced the free register tree, on
which the port registers sit, against those gated branches with delay
buffers on its trunk. After routing the free tree came out late:

- R13 bank, SS, ECO extraction: the reference register (the one nearest
  the mean) at 255.1 ps, the input register u_high.din_data_q[46] at
  298.6 ps behind clkbuf_leaf_50 (65.7 ps), and most leaves of the free
  tree between 270 and 330 ps. All 233 hold misses came from inputs
  (worst -20.4 ps at SS), and the ECO of run R14 met them with 111 BUFx2
  in the band in front of the north pin edge, where every reroute ended at
  67 to 76 violations.
- R15 tag, SS, sign-off: the reference register at 340.6 ps, the
  configuration input register cfg_class_limit_q[30] at 389.8 ps, behind
  delaybuf_12 and delaybuf_13 (52.5 and 26.3 ps).

2 Trials in a diagnostic session
================================

On the routed databases (5_2_route.odb with the ECO's own extraction, the
SDC read again after each edit so that the reference register follows;
scratch scripts, not committed), one trunk buffer was taken out at a time:

=================  ===================  ===================  ===================================
Level, edit        SS setup (misses)    SS hold (misses)     Misses by start
=================  ===================  ===================  ===================================
bank, as routed    -19.3 ps (4)         -20.4 ps (233)       hold: 233 from inputs
bank, delaybuf_3   -43.3 ps (22)        -4.6 ps (12)         setup: 22 from 8 control inputs
bank, delaybuf_2   -44.8 ps (22)        -4.6 ps (8)          setup: 22 from inputs
tag, as routed     -10.8 ps (44)        -38.7 ps (188)       hold: 188 from inputs
tag, delaybuf_13   -13.7 ps (8)         -32.4 ps (62)        hold: 9 from inputs, 53 between
                                                             registers
tag, delaybuf_12   -40.0 ps (162)       -32.4 ps (659)       hold: 656 between registers
=================  ===================  ===================  ===================================

The inputs whose logic needs the time then miss setup instead: in the bank
b_cmd_valid, b_cmd_sub, b_inj_arm (14 registers), b_din_valid, b_din_row
and b_din_entry. Their registers were given their clock through one buffer
a clock net (useful skew, the old arrival back for those registers only):
with BUFx4 the bank's setup misses went from 22 at -43.3 ps to 4 at
-29.1 ps, with BUFx2 to 10 at -37.4 ps.

3 Changes
=========

===================================================  ==================================  =========================
Change                                               Cause                               Where
===================================================  ==================================  =========================
A trunk buffer of the free register tree taken out   section 1                           flow/scripts/eco.tcl,
(bank delaybuf_3, tag delaybuf_13)                                                       flow/LEVEL/eco_clock.tcl
Registers of input paths that then miss setup        section 2                           same
behind a late BUFx4, one a clock net; the tag also
for slack under 10 ps, the bank in two rounds
The SDC read again after each clock edit             the tag's first R16 attempt         flow/scripts/eco.tcl
                                                     counted from the old reference
                                                     (-52.8 ps on scan_in)
Late clock nets made again inside the incremental    the bank's first R16 attempt left   flow/scripts/eco.tcl
route, placement estimate as the resizer's source    them unrouted (the stage's routed
then                                                 check stopped it); EST-0005 with
                                                     the global-routing estimate
A register over the clock-slew limit and over 20 um  bank R16: u_drain.inj_arm_q at      flow/scripts/eco.tcl
from its leaf buffer moves to the nearest leaf of    74.2 ps at TT, 40.6 um from a
the same tree                                        BUFx10
Delay cells at endpoint pins where the setup slack   bank R16: five chain heads at up    flow/scripts/eco.tcl
covers 25 ps (was 50), LVT where the cell takes      to -7.4 ps of hold at FF with 37
setup under the margin                               to 40 ps of setup
The ECO's per-level settings are an input of its     new file                            flow/Makefile
stamp
Top global routing: no adjustment on M6 and M7, 60   T11: 1,264 tracks of overflow in    flow/scripts/
iterations                                           one M6 gcell row                    global_route_pre_top.tcl
===================================================  ==================================  =========================

The edits come before the incremental global route: a buffer removed inside
it stopped the router in run R14 (GRT-0013), and insert_buffer on a clock
net inside it ended the session (signal 8, seen in the diagnostic session).
The bypassed buffer's input net takes its loads, since a net that the
incremental router does not know yet leaves it without routes (EST-0005).

4 slc_bank
==========

The bank's ECO ran five times on the R13 routing (5_2_route.odb), at 6 or
5 threads, and each full `signoff run` ran on the sign-off files of the
commit it names. Attempts a to d ran on working copies of the ECO script on
the way to commit 693a2dc (a: bypass and one late round, SDC not read again;
b: SDC read again, late nets left unrouted; c: late nets made again inside
the incremental route; d: 693a2dc itself); attempt e is commit de250bb's
ECO, which the committed files reproduce.

=====================  ===========================  ==============================  ===================================
Attempt                ECO                          Routing                         Sign-off (SS setup; hold SS / TT / FF)
=====================  ===========================  ==============================  ===================================
R14 (run R14 record)   111 hold buffers             67 to 76 violations, stopped    none (R13 stands: -83.8 ps; met /
                                                                                    -1.3 / -3.0 ps)
R16 a                  stopped by hand (SDC not     not reached                     none
                       read again after the edits)
R16 b                  74 hold buffers, 8 late      625 to 0, but the 8 late        none (stopped at the routed check)
                       clock buffers                clock nets unrouted
R16 c                  as b                         656 to 0                        -5.5 ps (1, b_cmd_valid); -2.0 /
                                                                                    -4.2 / -8.0 ps (1 / 2 / 5, scan_in
                                                                                    into chain heads); clock slew
                                                                                    74.2 ps at TT on inj_arm_q
R16 d                  75 hold buffers, 9 late      512 to 0                        +5.1 ps; -1.6 / -1.7 / -7.4 ps (1 /
                       clock buffers (two rounds),                                  1 / 5, scan_in into chain heads)
                       inj_arm_q moved to a leaf
                       7 um away
R16 e                  as d, and 97 delay cells at  609 to 0                        -13.4 ps (2, scan_in into chain
                       endpoint pins                                                heads behind two delay cells);
                                                                                    +0.7 / +2.2 / -3.3 ps (1,
                                                                                    b_cmd_sub[0])
=====================  ===========================  ==============================  ===================================

In attempt c the clock driver of u_drain.inj_arm_q had been upsized to
BUFx10, and its pin still read 74.2 ps at TT: the register stands 40.6 um
from that buffer and the wire sets the transition. From attempt d on it
hangs on a leaf 7.0 um away and clocks passes. Run R16 d's full sign-off
(commit 693a2dc) gave SIGNOFF FAIL with 25 checks passing; electrical and
clocks failed only on their pending rows, which no longer matched anything
and are removed, and record on the setup figure, which had moved.
Port-register skew was 40.0 ps.

Run R16 e's full sign-off (commit de250bb) gives SIGNOFF FAIL: 27 checks
pass, among them routing, drc, lvs, ir (0.81%), electrical, clocks (port
skew 39.9 ps), crossings, gatesim and mutants (28/30, 18/20); record fails
on the setup figure, which moved from the recorded -83.8 ps (the figures
were then recorded), and slack stays open on four items:

=====================  ==========================================  =============================================
Item                   Worst                                       Path
=====================  ==========================================  =============================================
setup func/shift SS    -13.4 ps, 2 endpoints                       scan_in[1] into u_low.dout_data_q[65]/SI
                                                                   through two delay cells (43.2 and 28.9 ps)
hold func/shift FF     -3.3 ps, 1 endpoint                         b_cmd_sub[0] into u_read.cmd_sub_q[0], a
                                                                   register behind two late clock buffers
=====================  ==========================================  =============================================

The flow's mode and sign-off disagree on these input paths by 10 to 25 ps.
The input budgets count from the register nearest the mean arrival at every
corner loaded. The ECO loads SS and FF together and takes one register that
suits both; sign-off loads one corner a run and takes the nearest at that
corner. In the R16 d bank the flow read u_low.dout_data_q[98]/SI at +0.9 ps
of hold and 37.1 ps of setup, where sign-off at FF counted from
u_high.gen_slot[0].data_q[114] and read -7.4 ps; in attempt e the second
delay cell on dout_data_q[65]/SI went in with the flow's setup above its
10 ps margin and sign-off reads -13.4 ps. Closing these misses needs the
ECO to judge each corner against that corner's own reference register (a
session a corner, or a per-corner input delay), which was not done.

.. image:: images/r16_slc_bank_routed.png
   :width: 200

Sign-off's worst setup path at SS, func mode (timing/func/SS/setup.rpt of
attempt e, excerpt)::

  0.8000    1.0988 v input external delay
  0.0516    1.1528 v scan_in_buf_1/Y (BUFx2_ASAP7_75t_R)
  0.0432    1.1959 v eco_hold_45561/Y (BUFx2_ASAP7_75t_L)
  0.0289    1.2248 v eco_hold_975654/Y (BUFx2_ASAP7_75t_R)
            1.2248 v u_low.dout_data_q[65]$_SDFF_PN0_/SI (SDFHx4_ASAP7_75t_SL)
            1.2115   data required time
           -0.0134   slack (VIOLATED)

5 slc_tag
=========

The tag's ECO ran three times on the R15 routing (5_2_route.odb, 6 or 5
threads); attempts a and b ran on working copies of the ECO script on the
way to commit 693a2dc (a first start that did not read the SDC again after
the bypass was stopped by hand). The changes of 693a2dc after attempt b
(far clock pins, late rounds) do nothing on the tag, which has no clock pin
over the limit and one late round, so the stamps of attempt b were taken
over for 693a2dc (SLC_ADOPT). Attempt c is commit de250bb's ECO, which the
committed files reproduce.

=====================  ============================  =========================  ==========================================
Attempt                ECO                           Routing                    Sign-off (SS setup; hold SS / TT / FF)
=====================  ============================  =========================  ==========================================
R15 (run R14 record)   123 hold buffers              1,170 to 0                 -12.8 ps (30); -15.5 / -17.7 / -20.4 ps
R16 a                  delaybuf_13 out, 117 hold     1,084 to 0                 -3.6 ps (1, t_rsp_valid); -16.1 / -19.6 /
                       buffers                                                  -23.5 ps (7 / 46 / 66)
R16 b                  and rsp_valid_q behind a      1,008 to 0                 +1.9 ps; -14.4 / -19.2 / -23.7 ps
                       late clock buffer                                        (5 / 38 / 72)
R16 c                  and 46 delay cells at         1,081 to 0                 -6.6 ps (1, t_cfg_slice[5]); +2.7 /
                       endpoint pins                                            -5.6 / -12.7 ps (16 / 38 at TT / FF)
=====================  ============================  =========================  ==========================================

Run R16 c's full sign-off (commit de250bb) gives SIGNOFF FAIL: 27 checks
pass, among them routing, drc, lvs, ir (0.48%), electrical, clocks (port
skew 48.4 ps, clock slew 43.7 ps at TT), crossings, gatesim and mutants
(29/30, 19/20). record fails on timed_endpoints (34,148 against 27,446
recorded in run R11; R15's full sign-off counted 34,148 as well, and its
recording left that figure out), and slack stays open:

=====================  ===========================  =============================================
Item                   Worst                        Path
=====================  ===========================  =============================================
setup func/shift SS    -6.6 ps, 1 endpoint          t_cfg_slice[5] into cfg_slice_q[5], behind a
                                                    delay cell
hold func/shift TT     -5.6 ps, 16 endpoints        scan_in[2] into the class-log chain head
                                                    g_row[22].row_q[1]
hold func/shift FF     -12.7 ps, 38 endpoints       the same, and t_cfg_*, t_req_flit and
                                                    t_done_entry into their port registers
=====================  ===========================  =============================================

At FF these inputs need more delay than the setup slack at SS admits: in
the R16 b database done_entry_q[14] read +26.9 ps of setup and -17.3 ps of
hold in the flow's mode, and a delay cell costs about twice at SS what it
gives at FF. The registers sit on branches that share only the tree's root
with the reference register, so the derates of both whole clock paths count
against the window, and the chain heads hang behind clock gates some 55 ps
after it. The misses stay in signoff/pending with these figures; the tries
were the R15 repair (hold cells, then buffers), a half-period scan input
budget (run R14, withdrawn, sign-off's sdc check), and the trunk bypass and
endpoint delay cells of this run.

.. image:: images/r16_slc_tag_routed.png
   :width: 300

6 slc_top, run T11
==================

Run T11 rebuilt the top from its floorplan at 8 threads (commit 0840130's
flow files, and from global routing on commit 693a2dc's) against the bank
views of run R13 and the tag views of run R15, the partitions' routed views
of that time.

=========================================  =========================================
Stage                                      Figure (flow mode)
=========================================  =========================================
Tree, after its repair                     setup +10.4 ps, hold +14.1 ps; 1,320 port
                                           registers of 6,360, the latest 105.3 ps
                                           after the mean
Global routing, first start                1,264 tracks of overflow after 30 extra
                                           iterations (1,235 on M6, in one gcell row
                                           at y = 217.2 um across the banks, 3 tracks
                                           a gcell), 812,622 um; GRT-0116
Global routing, M6 and M7 unadjusted       no overflow after 8 extra iterations,
                                           689,459 um
Repair at global routing                   320 buffers for slew, setup +11.2 ps, 277
                                           hold buffers, hold +15.0 ps (its margin)
=========================================  =========================================

T10's global routing of another placement had met no overflow with the 5%
adjustment, so the row at y = 217.2 um was not seen before: there M6 keeps
3 tracks a gcell between the grid's straps, and the adjustment took one of
them (GRT-0704 named it). M6 and M7 carry no cell pins at the top, so they
now keep every track.

Detailed routing (8 threads, 12 iterations as the top's configuration sets)
went 18,398, 5,980, 4,804, 833, 395, 329, 293, 214, 204, 141, 55 and ended
at 65 violations after 3 h 45 min (13,452 s, 18.7 GB), against 1 h 37 min
to none in run T7. After its fifth iteration 254 of 355 violations lay in the
gcells at x = 260 to 280 um, y = 240 to 260 um, and all 65 at the end lie
there (19 metal spacing, 15 end-of-line keep-out, 4 shorts, on M2 to M6):
the corner of the notch, where the column of mesh pins on the notch's edge
meets the spine that carries every bank net. T7's placement had routed
there; what made T11's crowd it was not found in this run. The ECO stage
against the R16 views, the top's final stage and its sign-off were not
started.

.. image:: images/t11_slc_top_routed.png
   :width: 500

7 Not done or not checked
=========================

- No level is signed off. slc_bank and slc_tag of run R16 are SIGNOFF FAIL
  on slack only (sections 4 and 5); closing their last misses needs the ECO
  to judge each corner against that corner's own reference register
  (review finding C-5), which was not done.
- The top of run T11 ends detailed routing at 65 violations at the notch
  corner; its ECO, final stage, routed ir check and sign-off, flat timing,
  the scan shift and the latency table on final netlists were not run. The
  top's pin plan in the specification is run T7's.
- The trials of section 2 ran in scratch sessions whose scripts are not
  committed; their figures come from the ECO's own extraction of the routed
  databases, not from sign-off.
- The bank's attempt e traded the hold misses of attempt d for two setup
  misses; attempt d's database is not kept, and the committed files
  reproduce attempt e.
