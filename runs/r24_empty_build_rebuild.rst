..
   ============================================================================
   r24_empty_build_rebuild.rst
   Run R24: the partitions from an empty build folder, the tag's routing
   ============================================================================

###############################################################################
Run R24: the partitions rebuilt from an empty build folder
###############################################################################

Run R24 started from an empty build folder: the databases of runs R21 to
R23 were not available. It ran the flow files and RTL of commit 4e607bd.
The bank went to its views at six threads. The tag went through its global
route and into detailed routing at eight threads. Two trials looked for the
cause of the tag's slow detailed routing. The top ran on the bank's views
and on early tag views, from its floorplan towards its global route.
Flow figures are in the flow mode (func clocks, scan enable free, SS and FF
together). Diagnostic sessions were OpenROAD sessions on the databases
named, with scratch scripts that are not committed.

1 Bank
======

`make -C flow abstract-slc_bank NUM_CORES=6` ran synthesis to the views in
163.6 minutes. It repeated run R21 figure for figure up to the ECO:

=========================================  ====================================
Step                                       R24 bank
=========================================  ====================================
detailed routing                           0 violations, 4,251 s
ECO extraction before repair               setup -22.0 ps at SS, hold -21.0 ps
ECO repair                                 222 cells added, 13 resized, 1
                                           removed, 476 nets touched, 74 delay
                                           cells in the first hold round
ECO second pass                            1 setup and 1 hold miss; 62 nets
                                           without wire after its repair,
                                           which the stage routed again with
                                           the touched ones
ECO extraction after the stage             setup +0.3 ps at SS (b_cmd_valid
                                           into u_read.cmd_valid_q), hold +1.6
                                           ps at FF
=========================================  ====================================

The ECO stage of commit 521eaf5 finds nets that lost their wire in the
second pass's repair. In the bank it found 62 such nets and routed them
again, so the check also acts in the bank. The bank's views were written
from this final database. This build was not signed off. R21's sign-off
is of the same RTL and the same flow figures, but of a database that no
longer exists.

2 Tag to detailed routing
=========================

`make -C flow route-slc_tag NUM_CORES=8` repeated run R23 at 0.62 figure for
figure:

=========================================  ====================================
Step                                       R24 tag
=========================================  ====================================
synthesis to placement repair              17 minutes
clock tree and repair (47 minutes)         setup -126.9 ps on 854 endpoints
                                           at the start (clock-gate enables
                                           of the class log and the command
                                           queue), +1.7 ps after 2,515 s of
                                           repair; hold -59.1 ps on a scan
                                           input into a class-log chain head;
                                           476 hold buffers; 351 port
                                           registers, mean 418.0 ps
global routing and repair (41 minutes)     no overflow, 310,718 um; repair
                                           1,952 s: setup -2.3 ps (7 endpoints
                                           under the margin), hold -51.0 ps on
                                           the same scan input, 107 hold
                                           buffers
detailed routing, iteration 0              15,864 violations, 43.8 min
detailed routing, iteration 1              2,994 violations, about 72 min
=========================================  ====================================

Detailed routing was stopped in its third iteration (iteration 2), 2 h 17
min after its start. Its counts follow R22's (16,051 and 2,977), and at
R22's pace the remaining iterations would have ended after the session.
The violations of iteration 0, by layer and kind (router log):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0    209      0    144      0
   EOL                  0    850      0    208      0    108      0      5
   Metal Spacing       15    385      0   1126      0    323      0    103
   Recheck              6   2144      0   1471      0    473      0     69
   Short                0   1440     64    519     15    281     14     69
   eolKeepOut           0   4521      0    745      0    533      0     24

M2 carries 9,340 of the 15,864, and half of those are end-of-line keep-out
conflicts. This is the picture that run record R12, section 4, read: pin
access and M2 wiring among dense cells.

2.1 Where the cells stand
-------------------------

A session on 5_1_grt.odb summed cell area (taps and fill left out) for each
square of 10 um. The percentages below count the whole square, so squares
that macros partly cover read low. Rows run from north to south, and
columns from x = 0 to 120 um.

.. code-block:: text

   y (um)   0  10  20  30  40  50  60  70  80  90 100 110 120
   110      0   1   0   0   1   1   0   1   0   0   0   0   0
   100      0   2   2   1   1   1   0   1   0   0   0   0   0
    90      0  70  71   8   0   4   0  13  32  28   5   0   0
    80      0  65  76  27  18  10   0  46  64  62  49   1   0
    70     44  65  69  63  52  38  41  59  64  67  71  49   5
    60     69  66  64  62  54  53  65  64  62  58  63  66  26
    50     36  77  75  69  56  37  33  54  51  48  53  44  12
    40      0  68  70  68  60   7   0  41  49  47  52  22   0
    30      0  67  48  37  61   7   0  45  61  55  60  23   0
    20      0  67  42  10  63   8   0  46  61  60  61  26   0
    10      1  66  50  10  65  10   0  50  61  59  60  24   0
     0     35  72  68  36  66  58  62  63  68  64  63  62   5

Most of the cell area stands at 60 to 77% in
squares free of macros, while the logic columns north of y = 100 um hold
almost none. The 583 hold buffers are spread thin, at most 44 in a square.
So they are not what crowds the squares. Run R23's trial at a density of
0.50 spread the cells into the north band and still gave 15,055 violations
in iteration 0, so neither the free north band nor the hold buffers
explain the count.

2.2 The extra iterations of the global route
--------------------------------------------

The global route needed extra iterations to remove its overflow, as in R21.
Its congestion report at the fifth of them lists 589 gcells, all horizontal,
all at x = 50 to 80 um and y = 80 to 120 um, over the north ways of the two
middle way columns, where the ways block M2 and M4 and the capacity is 0.
Each of the 19 nets named there carries one bit of the ways' write data: a
buffer in the west logic column (about x = 44, y = 105 um) drives wd_in of
u_ways_low g_way[3] (pins at x = 53.1 um) and of u_ways_high g_way[1] and
g_way[3] (pins at x = 71.0 and 115.1 um), so the net must cross the middle
columns. By the tenth extra iteration one net was left (an OR-gate input
net along the north edge), and the final route has no overflow. These
crossings end in the channel between the ways. This was not compared with
run R18, whose global route was not kept.

3 Trial: padding in global and detailed placement
=================================================

A build of its own (scratch worktree, the tag's synthesis and floorplan
copied) set CELL_PAD_IN_SITES_GLOBAL_PLACEMENT and
CELL_PAD_IN_SITES_DETAIL_PLACEMENT to 1 for the tag. It ran at four threads
beside the others:

=========================================  ====================================
Step                                       Padded trial (0.62 as R24)
=========================================  ====================================
clock tree and repair                      setup -197.5 ps at the start on
                                           1,082 endpoints, +1.7 ps after
                                           3,921 s of repair (2,515 s in
                                           R24); hold -47.4 ps (scan input of
                                           a class-log row), 545 hold buffers;
                                           port registers' mean 445.2 ps
                                           (R24: 418.0)
global route                               338,804 um (+9.0%)
global route's repair                      -122.7 ps after 1,450 iterations,
                                           on rsp_valid_q/D and gap_q[10]/D,
                                           input port registers; 1,084
                                           endpoints
=========================================  ====================================

The repair was not converging, and the trial was stopped before its
detailed route. Its global-route log was lost when the run was stopped,
and the figures above were read from the log while it ran. Padding in both
placements lengthens wires and the tree, and costs over 100 ps at two input
ports. It is not taken into the flow.

4 Trial: padding in detailed placement only, on R24's global route
==================================================================

A session on a copy of R24's 5_1_grt.odb set one site of padding each side
for detailed placement and legalized the cells with it. It then read the
project's constraints and routed again globally with the tag's layer
adjustments, with no repair. Detailed routing ran to the end of iteration 0
at seven threads.

=========================================  ====================================
Step                                       Trial
=========================================  ====================================
global route                               no overflow, 320,861 um (+3.3%)
timing with global-route parasitics        setup -21.1 ps at SS (tracker
(no repair)                                entry state registers), TNS -97.3
                                           ps, hold -67.5 ps
detailed routing, iteration 0              16,391 violations, 41.0 min at
                                           seven threads (R24: 15,864)
=========================================  ====================================

The flow's figures for R24 (-2.3 ps) come after its repair and its
incremental route. No session routed R24's placement again without padding
and without repair. So the 18.8 ps between the two setup figures is not all
due to the padding.

Space between neighbouring cells does not lower the first iteration's count
(16,391 against 15,864, with the same mix: 4,602 end-of-line keep-out and
1,415 shorts on M2). This trial's router report was binned by squares of
10 um (rows from north, columns from x = 0 to 120 um):

.. code-block:: text

   y (um)   0  10  20  30  40  50  60  70  80  90 100 110 120
   110      0   0   0   0   0   0   0   2   0   0   0   4   0
   100      0   0   3   0   0   2   0  12   0   0   0   2   0
    90      0 102 169  21   3   1   0  30  75  66   4   2   0
    80      0 192  99  21  12   2   0 176 207 330 194   1   0
    70     58 110  97 147 236 159  91 301 322 615 535 135   0
    60    119 157 114 120 284 318 156 278 298 294 296 136   9
    50     62 229 219 169 131 119  90 183 218 248 183  92  17
    40      0 297 189 266 126   4   0 183 244 253 213  52   0
    30      0 198  73 225 285   8   0 183 207 303 174  34   0
    20      0 227  64  57 198   2   0  94 165 184  88  63   0
    10      2 202  70  13 187  15   6  99 115 121  96  45   0
     0    110 149 256  50  89 257 132 204  68 129  95 142   3

The violations are spread over both logic columns, 60 to 330 in most
squares, with the most (615 and 535) in the east column beside the
channel's east mouth (x = 90 to 110 um, y = 70 to 80 um) and 236 to 318 at
the channel's west mouth and inside it. No single spot holds a large share.
The count comes from M2 wiring over the whole placement, not from one
crowded place. This is the padded placement's report. R24's own iteration-0
report was not written (section 6).

5 Top on early tag views
========================

The tag's views were written from R24's 5_1_grt.odb with
SLC_ABSTRACT_STAGE=5_1_grt (placement parasitics, one corner a run), and
the top's synthesis, floorplan, placement, clock tree and global route ran
by direct ORFS calls at three threads. The flow Makefile's top targets
depend on the tag's finish, and would have started the tag's route stage
again. The top's first figures on the repaired RTL:

=========================================  ====================================
Step                                       R24 top, early tag views
=========================================  ====================================
placement repair                           setup +5.0 ps at SS, hold +0.1 ps
clock tree and repair (478 s)              setup +10.3 ps; hold -34.0 ps on
                                           u_req_in.count[2]/D (TNS -59.2
                                           ps); 1,318 port registers, mean
                                           795.6 ps, the latest 72.2 ps after
                                           it, 78 moved one stage up
global route and repair (2 h 13 min)       no overflow, 700,932 um; setup
                                           +7.0 ps (u_tag/t_req_valid), hold
                                           +11.0 ps
=========================================  ====================================

Views of a partition's global route differ from its final views in clock
latency and output delays (placement parasitics). This top is a start for
the next run, not a layout to sign off.

6 Not done
==========

- The tag of the repaired RTL is not routed. Its detailed routing was stopped in
  iteration 2. R24 gives no finished layout and no sign-off at any level.
- The cause of the tag's slow detailed routing is not established. R24's
  own iteration-0 violations were not binned. The session for them ran on
  into iteration 1 (a router end iteration of 1 runs two iterations), its
  report is written only at the end, and it was stopped. Section 4 bins the
  padded trial's report instead. Lower M2 demand in the logic columns
  (the region adjustment that run record R12, section 6, proposes) was not
  tried.
  R18's tag, on the RTL before the repairs and with the same floorplan, had
  2,664 violations in iteration 0 and routed clean in 73 minutes; what
  differs in its placement was not read, since its database was not kept.
- The bank's rebuilt database was not signed off.
- The top, flat timing, the scan-input proof, the scan shift and the latency
  table did not run on final netlists.
- Starting from an empty build folder, the flow does not reach the three
  levels' sign-offs in one working period. The bank took 2.7 hours to its
  views. The tag took 1.8 hours to its global route, and its detailed
  routing takes about 4 hours. The top runs after both.
