..
   ============================================================================
   r14_eco_rework.rst
   Runs R14 and T10: ECO stage on the sign-off extraction, tag rebuilt
   ============================================================================

###################################################################
Runs R14 and T10: ECO stage on the sign-off extraction, tag rebuilt
###################################################################

Run R14 took both partitions of run R13 from their routed databases through a
reworked ECO stage. Run T10 started the top against the new tag views and the
bank views of run R13. The flow files of each step are named with its
figures; the sign-offs ran on the sign-off files of the commit named with
them. Flow figures are in the flow mode (func clocks, scan enable free, SS and
FF together), sign-off figures in its own modes, one corner at a time.

1 Changes
=========

================================================  ==================================  ======================
Change                                            Cause                               Where
================================================  ==================================  ======================
Changed nets estimated from global routing, the   bank setup -21.1 to -83.8 ps in     flow/scripts/eco.tcl
extraction read over the estimate                 the R13 ECO (wire-load fallback)
Tree non-default rules taken off kept wires       tag reroute stuck at 1,584          flow/scripts/eco.tcl
                                                  violations, R13
Clock drivers over 62 ps at SS one size up        bank clock slew 61.3 ps at TT, R13  flow/scripts/eco.tcl
Delay cells at endpoint pins after repair_timing  RSZ-0064 left 188 tag endpoints     flow/scripts/eco.tcl
Hold margin 10 ps in the ECO                      TT hold -1.3 ps, R13 (TT not        flow/scripts/eco.tcl
                                                  loaded)
Full reroute when the kept-wire reroute ends on   bank stuck at 67 violations, R14    flow/scripts/eco.tcl
violations
Stamps re-date the derived clock period first     synthesis restarted by date after   flow/Makefile
                                                  an SDC edit outside the flow mode
Gap request's pin cycle stated                    probe found 16 cycles against 15    specification 5.2
================================================  ==================================  ======================

2 ECO stage
===========

2.1 Parasitics of changed nets
------------------------------

After reading the extraction the resizer has no estimate of its own, so it
judges every net it changes on wire load (EST-0027). On a copy of the R13
bank's routed database (scratch script, not committed) the three ways of
setting up the parasitics read as follows.

=====================================  ==================  ==================
Parasitics                             SS setup / hold     Violations s / h
=====================================  ==================  ==================
Extraction only                        -19.3 / -20.4 ps    4 / 233
Global-routing estimate only           -16.7 / -22.2 ps    17 / 326
Estimate, then extraction read over    -19.3 / -20.4 ps    4 / 233
=====================================  ==================  ==================

The ECO now sets the global-routing estimate up after the incremental global
route starts and reads the extraction over it: untouched nets keep the
extraction, and the nets that the repair changes get the estimate. On the
same copy, hold repair with plain buffers then inserted 312 and left setup
where it was (-19.3 ps), without EST-0027.

2.2 Non-default rules on kept wires
-----------------------------------

The R13 tag's reroute had stopped at 1,584 violations, 1,275 of them against
VDD and VSS, with gaps such as 27 nm between a rail and a clock wire on M2.
Those clock nets carry the tree's non-default rule (650 nets, double
spacing), under which 27 nm is short, while the layer's own spacing is met.
The ECO takes the rules off before a reroute with kept wires; the kept wires
keep their shape. The tag's reroute then went as below (run R14, 8 threads).

================================  ==========================  ==========================
Reroute of the tag                R13                         R14
================================  ==========================  ==========================
First iteration                   2,545 violations            1,140 violations
Then                              1,585, DRT-1231, restart,   68, 41, 5, 1, 0
                                  1,584 for 58 iterations
Detailed routing time             stage failed                598 s
================================  ==========================  ==========================

2.3 Clock slew and leftover hold
--------------------------------

The R13 bank's clock-slew pin, u_drain.inj_arm_q, is on leaf net
clknet_leaf_31_mesh_clk_regs with four other loads, 37 um west of its BUFx8,
which the tree relocation put at the median of the five loads; read from the
clock tree database of run R13, it was on the same net there. (The R13 record
gave port_registers.tcl's move as the cause; the database does not show it.)
At SS it reads 68.0 ps against 61.3 ps at TT. The ECO upsizes the driver of
any register clock pin over 62 ps at SS by one step (R14 bank: BUFx8 to
BUFx10 on that net). Macro clock pins read 63 to 66 ps at SS and are left to
their own views' limits.

repair_timing -hold left endpoints under the margin on both partitions
(RSZ-0064). A pass after it puts a delay cell at the endpoint's own pin where
the endpoint's setup covers the cell's delay at SS with the setup margin
(100 ps for HB1xp67, 50 ps for BUFx2). A first version put a BUFx2 in on a
20 ps allowance, which took 48 ps on a tag input and broke setup by 10.1 ps;
taking a cell out again inside the incremental global route stopped the
router (GRT-0013). In run R14 the pass found no endpoint with that much
setup on either partition: the inputs that miss hold have 40 to 60 ps of
setup at SS.

2.4 Scan inputs (withdrawn)
---------------------------

Commit 3f51760 gave the partitions' scan inputs half the period
in func and shift, and the ECO timed them so, to make room for hold delay at
chain heads on late branches. Sign-off's sdc check holds every input's
maximum delay to at least 0.8 ns in func and 9 ns in shift, and failed it
(input_delay/func and input_delay/shift on the ten tag scan inputs). The
change was taken back (commit b3c2ddf). The tag database of the first R14 ECO
had been repaired under it, and with the committed constraints its scan
inputs miss setup by 84.8 ps at SS (section 3).

3 slc_tag
=========

The tag's first R14 ECO ran on the flow files of commit ea35ae7 (whose
fallback to a full reroute was not needed), at 8 threads, and gave the
figures below.

==========================================  =====================
Stage                                       Figure
==========================================  =====================
ECO before repair, SS setup / hold          -10.8 / -31.4 ps (44 setup, 171 hold, 20 slew)
repair_design                               7 buffers on 5 nets
repair_timing -setup                        83 resized (67 Vt), 9 buffers, 1 clone, 217 s
Hold, hold cells then BUFx2                 16 + 114 buffers
ECO reroute, kept wires                     1,140 to 0 in 5 iterations, 598 s
ECO after, global-routing estimate          -0.6 / -24.6 ps SS, 88 hold endpoints
Whole stage                                 974 s
==========================================  =====================

Its full `signoff run` (sign-off files of commit ea35ae7, which carried the
withdrawn scan-input budget) and a slack run with the committed constraints
gave the following against run R11, the tag's last sign-off.

=====================  ===================================  ===================================
Check                  R11                                  R14, first ECO
=====================  ===================================  ===================================
routing, drc, lvs      pass                                 pass
ir                     pass                                 pass, 0.41% VDD, 0.48% VSS
electrical             33 slew pins at SS                   pass, worst 0.287 ns
clocks                 pass                                 pass, port skew 24.4 ps SS, slew 43.9 ps TT
setup, SS              -13.8 ps (5)                         -8.2 ps (12), u_tracker state to a class-log
                                                            gate enable; -84.8 ps (22) on scan_in to
                                                            class-log SI with the committed constraints
hold                   -30.0 ps SS (7)                      -15.6 ps SS, -17.6 ps TT, -15.9 ps FF,
                                                            t_cfg_class_limit[30] and other t_cfg_* and
                                                            t_inj_* inputs (62, 104, 99 endpoints)
mutants                pass                                 pass, 29/30 and 19/20
sdc                    pass                                 fail, the withdrawn scan-input budget
=====================  ===================================  ===================================

The hold misses are input ports into port registers on the free tree that
sit late against the mean, while their setup slack at SS is 40 to 60 ps
under the 200 ps receiver share. The ECO's estimate after the reroute put
cfg_class_limit_q[30] 58 ps after the reference register at SS; sign-off,
on the extraction, reads the port registers within 24.4 ps of their mean,
and how the miss divides between that lateness, the input buffer and the
derates was not read from the paths.

The database of the first ECO no longer exists. After the constraints were
taken back, the stage stamps (recorded with the withdrawn version) asked for
a rebuild from synthesis, and the make that was to rerun the ECO cleaned
every stage of the tag before it was stopped. The tag is being rebuilt from
synthesis with the committed files as run R15.

4 Top trial T10
===============

Run T10 took the top from synthesis through global routing with the tag
views of the first R14 ECO and the bank views of run R13, on the flow files
of commit ea35ae7 (the top's own files as in run T9), at 7 threads. It was
stopped at the start of detailed routing, since the tag views it was built
with belong to a database that no longer exists, and the cores were needed
for the tag's rebuild.

=========================================  ==============  ==============
Figure                                     T9              T10
=========================================  ==============  ==============
Register mean after the tree (ps)          697.7           627.9
Latest port register after the mean        65.6 ps         102.8 ps
Setup / hold WNS after the tree            +6.8 / +9.6     +14.0 / -10.7 ps
Global routing, extra iterations           not kept        30, then 17 with one tree net's
                                                           non-default rule dropped (GRT-0273)
Global routing, overflow                   0               0
Setup / hold after the repair              -9.7 ps / not   +10.3 / +8.7 ps (repair tables)
                                           kept
Buffers of the repair                      115 hold        11 setup, 3 hold
Global routing stage                       34 min          about 68 min, 45 min of it the
                                                           first route
=========================================  ==============  ==============

The figures after the tree are the flow's reports (placement parasitics),
those after the repair the final rows of repair_timing's tables (global
routing parasitics). The latest port register, 102.8 ps after the mean, is
the same figure as in run T8 and was not looked into.

5 slc_bank
==========

The bank's ECO ran four times on the R13 routing in run R14, at 4 and 6
threads, on the flow files of commits b3c2ddf, ea35ae7 (twice) and 857960d.
None finished. Its repair, the same in each, put in 6 hold cells and 111
BUFx2 (317 or 321 cells added, 639 to 647 nets touched) and upsized the one
clock driver of section 2.3; the endpoint pass found no endpoint with room.

==========================================  ====================================
Reroute                                     End
==========================================  ====================================
Kept wires                                  654, 74, DRT-1231 on two SI pins of
                                            untouched nets, restart: 67 for
                                            seven iterations
Full reroute, fresh global route            7,742 to 1 in 4 iterations, the one a
                                            short between u_sub1_high and its
                                            rdata[22] wire on M4, for 60 more
That net routed again                       2 violations, stopped
Kept wires, then the nets of the 76         76 after each round
violations routed again twice
Full reroute with FASTROUTE_TCL, then two   6,703 to 76, and 76 after each round
rounds on the violations' nets
==========================================  ====================================

The 76 (and the 67 before them) lie along the north edge between y = 231
and 235 um: 35 M2 shorts, 21 M2 end-of-line keep-outs, 8 M3 spacing, among
port nets such as b_din_data[140] and the new hold buffers' nets. A full
reroute ends there as well, so the cause is the placement of the new cells
in the band in front of the pins, not the wires kept. In run R13 the ECO put
278 BUFx2 in and routed clean with kept wires; which of this run's changes
(the estimate for changed nets, the 10 ps margin) moved the buffers into the
band was not found. The next attempt keeps the ECO's new cells out of a band
in front of the pin edges while they are legalized (tried once, below).

A fifth attempt (scratch change to eco.tcl, not committed) moved the ECO's
new cells 5 um inside the die edges before legalization: 303 of the 317 new
cells were in that band. The kept-wire reroute then went 943, 155, DRT-1231
on the same two SI pins, and after the restart stayed at 134 violations, 71
of them M2 shorts, again between y = 230 and 235 um: 5 um put the cells at
the inner side of the same crowded band. It was stopped in its first
rerouting round for lack of time. The band the repair has to avoid is
deeper than 5 um, and a hold buffer there lengthens the port's net; both
were not worked out.

The R13 routing (5_2_route.odb) stands, and the bank's last sign-off is
still run R13.

6 slc_tag, run R15
==================

With the first R14 database gone, run R15 rebuilt the tag from synthesis on
the flow files of commit 857960d at 8 threads. Placement, tree and global
routing gave the R13 figures again (after the tree +3.8 / -29.5 ps), and
detailed routing went from 14,838 to 0 as in run R13, in 4,412 s (6,180 s
in R13, beside other runs).

==========================================  =====================
Stage                                       Figure
==========================================  =====================
ECO before repair, SS setup / hold          -10.8 / -31.4 ps (44 setup, 171 hold, 20 slew)
Hold, hold cells then BUFx2                 6 + 117 buffers; the endpoint pass found none with room
ECO repair in all                           140 cells added, 80 resized, 2 removed, 513 nets
ECO reroute, kept wires                     1,170 to 0, 493 s
ECO after, global-routing estimate          -0.6 / -38.9 ps SS, 96 hold endpoints
Whole stage                                 776 s
==========================================  =====================

Its full `signoff run` (sign-off files of commit 857960d) gives SIGNOFF
FAIL: 26 checks pass, among them routing, drc, lvs, ir (0.41% VDD, 0.48%
VSS), electrical (no pin over, worst slew 0.287 ns), clocks (port skew
24.4 ps, clock slew 43.9 ps at TT), crossings, gatesim, mutants (29/30,
19/20) and coverage. slack stays open, electrical fails only on its pending
row, which is now removed, and record on figures that moved, which were
then recorded (signoff --record on bench, slack, size, routing, placement
and parasitics).

=====================  ==================================  ==================================
Check                  R11                                 R15
=====================  ==================================  ==================================
setup, SS              -13.8 ps (5)                        -12.8 ps (30), u_tracker entry state
                                                           to the class-log clock-gate enables
hold, SS               -30.0 ps (7)                        -15.5 ps (69), t_cfg_class_limit[30]
hold, TT / FF          not kept                            -17.7 / -20.4 ps (102 / 108),
                                                           scan_in[2] to the class-log row 22
                                                           chain head
electrical             33 slew pins at SS                  pass
=====================  ==================================  ==================================

The hold misses are the conflict of section 3: input ports into port
registers or chain heads that sit late against the mean, with 40 to 60 ps
of setup at SS under the 200 ps receiver share, so that no delay cell fits
(the repair's endpoints stayed under the margin, RSZ-0064). Closing them
needs those registers earlier on the tree (the chain heads on the free
tree, the configuration inputs' registers on an early branch), not more
delay.

.. image:: images/r15_slc_tag_routed.png
   :width: 300

7 Not done or not checked
=========================

- No level is signed off. slc_tag of run R15 leaves slack open (section 6);
  slc_bank has no finished database (section 5); the top was not
  detail-routed.
- The tag's stage stamps had been re-recorded (SLC_ADOPT) after a
  constraint edit outside the flow mode, which left the flow's stages
  unchanged; after the edit was taken back, the stamps no longer matched,
  and a make started for the ECO cleaned every stage of the tag. The
  database of the first R14 ECO was lost that way, and rebuilt as run R15.
- Runs R14 (bank, last two attempts) used SLC_ECO_KEEP_LIMIT=0 on the
  command line to go straight to the full reroute; a plain make takes the
  kept-wire reroute first (seen to end at 67 and 76 violations) and then the
  same full reroute.
- Flat timing, the scan shift, the latency table on final netlists, the
  top's routed ir check and the hand-off views were not run.
- The tag's router time (review finding C-4): a detailed route of the
  rebuilt tag took 4,412 s at 8 threads, from 14,838 violations after its
  first iteration, whose rules and places were not read again in this run.
