..
   ============================================================================
   r17_corner_budgets.rst
   Runs R17 and T12: port budgets at each corner, the ECO's second pass, the
   top's notch corner
   ============================================================================

###############################################################################
Runs R17 and T12: budgets at each corner's reference, the notch corner
###############################################################################

Run R17 took both partitions from their routed databases of run R16 (the
bank's of run R13, the tag's of run R15) through the ECO stage three times,
each with one more step (R17 a, b and c). Run T12 rebuilt the top from its
synthesis at a lower placement density against the R16 views. Flow figures
are in the flow mode (func clocks, scan enable free, SS and FF together);
sign-off figures are `signoff run` in its own modes, one corner at a time,
on the sign-off files of the commit named.

1 Cause: one reference register for two corners
===============================================

The port budgets count from the register whose clock arrival is nearest the
mean (at_mean_arrival in the SDC). Sign-off loads one corner a session and
takes the register nearest the mean at that corner; the flow's ECO loads SS
and FF together and takes one register that suits both. Diagnostic sessions
on the final database of the R16 bank, with sign-off's parasitics, the SDC
read after the parasitics (scratch scripts, not committed):

=================  ===================================  =============================  ===========================
Session            Reference register                   scan_in[1] into                b_cmd_sub[0] into
                                                        u_low.dout_data_q[65]/SI,      u_read.cmd_sub_q[0],
                                                        setup at SS                    hold at FF
=================  ===================================  =============================  ===========================
SS alone           u_high.gen_slot[2].data_q[72]        -13.4 ps (sign-off: -13.4)     -
FF alone           u_high.gen_slot[1].data_q[21]        -                              -3.3 ps (sign-off: -3.3)
SS and FF          u_err_log.pending_row[4][3]          -8.6 ps                        -1.5 ps
=================  ===================================  =============================  ===========================

The two references' midway arrivals at SS differ by 1.3 ps, their late
arrivals, which launch the input paths for setup, by 4.7 ps: the trees to
them differ, so the derates differ. Review finding C-5 had put the whole
difference between the ECO's figures and sign-off's (10 to 25 ps) on the
reference; the reference accounts for 4.7 ps at SS and 1.8 ps at FF here,
and the rest comes from the ECO's estimates for the nets that it changes
and from the reroute after them (section 3).

2 ECO changes (flow/scripts/eco.tcl)
====================================

========  =================================================  ===============================================
Attempt   Change                                             Commit
========  =================================================  ===============================================
R17 a     Port budgets at each corner's reference: a         b172a52
          session of SS alone and one of FF alone name the
          register that the SDC takes there; the -max port
          delays move by SS's latencies of the two
          registers, the -min delays by FF's. Read back
          from the session's own SDC, one delay a port,
          side and clock.
R17 b     After the reroute: the database is written,        c1e4ff5
          extracted in a session of its own, the SDC read
          again with the budgets of R17 a; what misses is
          closed by threshold swaps (R, L and SL share a
          layout but for the implant), one cell a path a
          round, each kept only where the other check
          through the cell stays over 1 ps.
R17 c     A second pass where the swaps leave misses: size   5a536c3
          and buffer on the extraction of the rerouted
          database, legalize and reroute what changed,
          extract again, swap again.
========  =================================================  ===============================================

A path read from find_timing_paths before a timing update crashed the
session when it was expanded afterwards (PathExpanded::expand, signal 11);
the swaps therefore read every path out before the first swap of a round.

3 slc_bank
==========

=========  ================================  ======================  ========================================
Attempt    ECO's own figures (SS / FF)       Sign-off                Worst paths
=========  ================================  ======================  ========================================
R17 a      -                                 setup -13.0 ps (2),     b_cmd_valid into u_read.cmd_valid_q
                                             hold -1.6 ps at FF (1)  behind a hold buffer (29.2 ps at SS);
                                                                     b_cmd_sub[0] into u_read.cmd_sub_q[0]
R17 b      after the reroute: setup -13.0,   not run (the ECO's      swaps: hold5536 to LVT, input53 to SLVT;
           hold -1.6 ps; after the swaps:    extracted figures       b_cmd_valid's other cells were SLVT
           setup -5.7, hold -1.6 ps          equal sign-off's of     already, b_cmd_sub[0]'s input52 had no
                                             R17 a)                  setup for a slower flavour
R17 c      second pass: 1 cell resized, 4    every timing item       swaps after the second reroute:
           nets rerouted; after it setup     passes (36 of 37; the   hold5536 to SLVT, input52 to RVT
           -3.7, hold -1.8 ps; after the     37th is the pending
           swaps setup +0.3, hold +1.6 ps,   row, which no longer
           no miss                           matched anything and
                                             was removed)
=========  ================================  ======================  ========================================

Run R17 c's first full sign-off (commit 5a536c3's flow files) passed every
check but slack, which failed only on its pending row; with the row removed
the full run gave the verdict of section 6.

4 slc_tag
=========

=========  =============================================  =============================================
Attempt    ECO's own figures                              Sign-off or note
=========  =============================================  =============================================
R17 a      -                                              setup -8.2 ps (3, t_done_entry[9]); hold
                                                          -7.0 / -12.2 / -13.2 ps at SS / TT / FF (6 /
                                                          39 / 73 endpoints; t_gap_req[0], scan_in into
                                                          class-log chain heads)
R17 b      after the reroute: setup -8.2, hold -9.9 /     22 swaps (15 in the first round, most of
           -13.2 ps, 74 misses; after the swaps setup     them AND2 cells of one input group to RVT)
           +2.1, hold -4.2 / -13.0 ps, 65 misses
R17 c      second pass: 10 hold buffers, 24 nets          the hold repair left 55 of 65 misses, most
           rerouted; after the swaps setup +4.0, hold     of them scan_in into class-log chain heads,
           -4.3 / -13.0 ps, 55 misses                     which have the setup for a delay cell; the
                                                          first pass puts delay cells at endpoint pins
                                                          after its hold repair, the second did not
R17 d      second pass as c with delay cells at endpoint  full sign-off: SIGNOFF OPEN, 27 checks
           pins (::eco_pass2_hold_pins in the tag's       passing; slack open on its pending row:
           eco_clock.tcl, commit 40c04f2): 10 hold        setup +2.1 ps at SS, hold +2.3 ps at SS,
           buffers, 37 delay cells (76 endpoints had no   -9.0 ps at TT (8 endpoints), -12.9 ps at FF
           setup for one), 98 nets rerouted; after the    (29; scan_in[2] into
           swaps setup +2.1, hold -2.9 / -12.9 ps, 29     u_grant.g_class[3].u_log.g_row[22].row_q[1]
           misses                                         /SI); port-register skew 48.9 ps, clock slew
                                                          43.7 ps, ir 0.48%, mutants 29/30 and 19/20;
                                                          figures recorded
=========  =============================================  =============================================

5 slc_top, run T12
==================

The top's own cells fill about 8% of its free core, and its placement
target was the partitions' density of 0.62, so the placer packed them into
clusters at their pins. In run T11 the data-in steering table, whose lookup
sits at the FIFO input since run T8, stood at the notch corner, where the
mesh pins of both notch edges meet the spine: its 24 entry clock gates and
their trees filled a window of 5 x 10 um at x = 265 to 270 um, y = 250 to
260 um to 92% after the tree (85 to 92% in the windows around it), and all
of T11's 65 final routing violations lay there. At a target density of 0.40
(flow/slc_top/config.mk) no 5 x 5 um window from x = 240 to 290 um and
y = 235 to 260 um holds more than 54% after the tree, and no clock gate
stands in them (own query of 4_cts.odb, scratch script).

=========================================  ==========================  ==========================
Stage                                      T11 (density 0.62)          T12 (density 0.40)
=========================================  ==========================  ==========================
Tree: port registers after the mean        latest 105.3 ps             latest 83.4 ps (1,320 of
                                                                       6,360)
Global routing                             no overflow, 689,459 um     no overflow after 10 extra
                                                                       iterations, 683,558 um
Repair at global routing                   320 slew buffers, 277       294 slew buffers, 349 hold
                                           hold buffers, +11.2 /       buffers, setup +10.7 ps,
                                           +15.0 ps                    hold +15.0 ps (margins)
Detailed routing, 8 threads                18,398 ... 55, 65 after     20,456, 4,083, 3,058, 174,
                                           12 iterations, 3 h 45 min   36, 17, 16, 0; 1 h 34 min,
                                                                       17.5 GB
=========================================  ==========================  ==========================

.. image:: images/t12_slc_top_routed.png
   :width: 500

The top's ECO stage (commit 7671436's flow files, with the R17 c views of
both partitions) read, on its own extraction of T12's routed database:

=========================================  =============================================
Item                                       Figure (flow mode, budgets at each corner's
                                           reference)
=========================================  =============================================
Before repair                              setup -119.5 ps at SS, hold -31.9 ps at FF
Worst setup path                           u_data_in.g_fifo[0].slot_entry[298] into
                                           u_data_in.g_bank[0].be_q[27]: the head's
                                           OR5 (_13848_) stands at x = 502 um, so the
                                           path runs east from the slot at x = 280 um
                                           and back west to bank 0 through six BUFx6f
                                           (up to 169.8 ps a stage at SS)
Repair                                     672 cells added, 155 resized, 1,645 nets
                                           touched; setup +10.5 ps in its estimate
Reroute with the other wires kept          20,553 violations after its first iteration,
                                           as many as T12's routing from its guides
                                           (20,456); stopped after 30 minutes, since
                                           it would not have ended in this session
=========================================  =============================================

The repair at global routing had read +10.7 ps as its worst slack. A
diagnostic session on T12's globally routed database with the
global-routing estimate (scratch script) read the transport into
u_data_in.g_bank[0].be_q[27] at +56.2 ps: place7920 at 73.9 ps against
109.7 ps extracted, place7882 at 110.3 against 118.6 ps and place7881 at
115.6 against 169.8 ps, and the extraction adds 85.7 ps of wire from
place7881 to the staging register. The routed long nets of the spine are
slower than global routing estimated them by up to half, so the top's
repairs before routing see too little of this path. Why the reroute with
kept wires met as many violations as a routing from scratch was not found.

6 Sign-off of run R17 c
=======================

slc_bank, commit 7671436's flow files (the ECO as of commit 5a536c3; the
later change to the ECO's SDC parse reads the bank's delays as before, and
its stamps were adopted), full `signoff run` with the figures recorded:
**SIGNOFF PASS**, 28 checks passing.

=======================  ===================================================
Item                     Figure
=======================  ===================================================
Setup                    +0.3 ps at SS, +37.8 ps at TT, +49.1 ps at FF
Hold                     +1.6 ps at FF, +8.4 ps at TT, +18.8 ps at SS
Port-register skew       40.0 ps (limit 50)
Clock slew at TT         22.3 ps (limit 60)
Static IR drop           0.81% (limit 1.0%)
Mutants                  28 of 30, control 18 of 20
Power                    40.3 mW at TT (34.0 mW of it the SRAMs, typical
                         views only)
Cells, area              20,638 placed, 3,235 um2 of cells, 53.2% of the
                         free core
=======================  ===================================================

slc_tag of R17 c: the full run was stopped after its slack item (the next
attempt's ECO had begun to clean its results); slack read setup met, hold
-8.8 ps at TT (36 endpoints) and -13.0 ps at FF (54), SS met. R17 d's full
run is in section 4.

7 Not done or not checked
=========================

- slc_top: its ECO against the R17 views, its final stage, sign-off, flat
  timing, the scan shift, the latency table on final netlists and the
  top's pin plan were not run on T12. The top's long data-in transport
  (section 5) is the next cause to fix: the FIFO head's multiplexer sits at
  the east end while bank 0's staging registers are at the west end.
- slc_tag stays SIGNOFF FAIL on hold (section 4).
- The trials of section 1 and the notch-corner density query ran in
  scratch sessions whose scripts are not committed.
