..
   ============================================================================
   r12_tag_routing.rst
   Run R12: detailed routing time of the tag
   ============================================================================

##########################################
Run R12: detailed routing time of the tag
##########################################

The tag partition slc_tag (124 by 120 um, eight fakeram7_256x34 ways and the
fakeregfile_64x64 PLRU macro, 35,182 standard cells at global routing) took
1 h 56 min of detailed routing at 7 threads in run R11, against 33 min for
the bank. Run R12 looked for the cause in the router's first iteration and
tried one global-routing change. Every R12 step started from the globally
routed database of run R11 (commit 47f808f) in a build folder of its own, at
4 threads, on a machine shared with other runs. Figures marked R11 are taken
from that run's logs.

1 Where the router spends its time
==================================

Iterations 0 to 3 take 78 of the 113 routing minutes of run R11. The rest
goes to at most 16 violations, and from the 9th to the 21st iteration to a
single one. The times of run R11 at 7 threads are listed below.

==================  ==========  ===========  ==============
Iterations          Violations  Time         Peak memory
                    at the end  (min:s)      (GB)
==================  ==========  ===========  ==============
Pin access          none        2:39         1.1
0                   14,122      19:21        13.4
1                   2,297       26:32        15.3
2                   1,581       19:38        15.4
3                   82          12:27        15.4
4 and 5             16          2:54         15.4
6 (stubborn tiles)  2           16:43        19.7
7 to 26             0 to 13     about 12     19.7
==================  ==========  ===========  ==============

Note that the peak memory of 19.7 GB, reached in the 6th iteration, is above
the 15 GB given for the run so far.

2 First-iteration violations
============================

The rerun of iteration 0 in run R12 gave the same 14,122 violations as run
R11, with the same counts at every progress report, in 31 min 30 s at 4
threads and 12.6 GB. The violations by rule and layer are given below.

==============  =====  =====  ====  =====  ====  =====  ====  ====
Rule            M1     M2     V2    M3     V3    M4     V4    M5
==============  =====  =====  ====  =====  ====  =====  ====  ====
eolKeepOut      0      4,125  0     613    0     378    0     18
Recheck         14     2,168  0     1,500  0     464    0     58
Short           0      1,235  39    375    15    181    22    49
Metal spacing   13     353    0     914    0     244    0     75
End of line     0      737    0     175    0     79     0     2
Cut spacing     0      0      0     0      180   0      96    0
Total           27     8,618  39    3,577  195   1,346  118   202
==============  =====  =====  ====  =====  ====  =====  ====  ====

M2, the layer that reaches the M1 cell pins, holds 61% of the violations,
and eolKeepOut and shorts on M2 alone 38%. The bank's first iteration
(run R11) left 7,126 violations, 3,812 of them on M2, on 22,000 cells in a
larger outline. M5 and the cut layers together hold less than 4%.

The first-iteration report was not kept by run R11, and ORFS with
DETAILED_ROUTE_END_ITERATION = 1 runs iterations 0 and 1 before it writes
the report. The R12 rerun was therefore stopped in iteration 1, and the
trial of section 5, run with a report after every iteration, was stopped
at the same point before any report was written. The places of the
violations were not binned, and the hot spots below come from the placement
and the guides.

3 Global routing and placement
==============================

Global routing of run R11 ends without overflow, but it loads M2 and M3 far
more than the bank does while M4 and M5 stay light. Every layer has the 20%
adjustment of the tag's global-routing script. The usage of derated capacity
is compared below (R11 logs).

=====  ===========  ============
Layer  slc_tag (%)  slc_bank (%)
=====  ===========  ============
M2     37.1         15.7
M3     39.5         39.2
M4     24.5         15.3
M5     12.8         17.9
=====  ===========  ============

In the guides of run R11, the 5 um squares of both logic columns carry 600
to 1,100 gcells of M2 guide (7 to 14 a gcell), against 100 to 450 on M4 and
20 to 400 on M5. Detailed routing put 52,407 um on M2 and 394,854 vias after
iteration 0, 225,988 of them from M2 to M3.

The local cell density rises sharply after global placement. The tree and
its hold repair add 4,950 cells (2,832 HB4xp67 hold buffers and 1,504 BUFx8
among them), which are legalized beside the SDFHx1 flops they
serve. The density of the 440 squares of 5 um that are at least 80% free of
macros is given below, from the R11 databases.

====================  ==============  ==============  =============
Stage                 Squares >= 70%  Squares >= 80%  Densest
====================  ==============  ==============  =============
Global placement      5               0               75.5%
Global routing        107             27              94.3%
====================  ==============  ==============  =============

The densest squares lie in the west logic column between y = 55 and 90 um
(94.3% at x = 15, y = 60 um) and hold 13 to 16 signal pins per um2, mostly
SDFHx1, HB4xp67, BUFx8, NAND2x1 and OA211x2. North of y = 90 um the two logic
columns keep 2,523 um2 free at 2.1% density, since the placer at a target of
0.62 needed no more room before the tree was built.

4 Cause
=======

The first iteration fails on pin access and M2 wiring in the flop clusters
of the logic columns. Global routing treats M2 as an ordinary layer with 20%
reserve, so it fills M2 to 37% of the die (7 to 14 guides a gcell in the
logic columns) while M4 and M5 keep room. Over cells packed to 80% to 94% by
the tree and the hold buffers, the M2 tracks are also needed to reach the
M1 pins, and the router starts from thousands of end-of-line keep-out
and short conflicts on M2.

The long tail has a different cause at the south edge. From iteration 5 on,
the remaining violations are M5 spacing at two port pins::

  srcs: net:mesh_clk net:t_log_overflow
  bbox = (41.3040, 0.0000) - (41.3280, 0.2270) on Layer M5
  srcs: net:VSS net:t_err_syndrome[0]
  bbox = (27.1920, 0.2270) - (27.2400, 0.2470) on Layer M5

mesh_clk carries the tree's non-default rule CTS_NDR_0 (twice the spacing,
0.048 um on M5), while the pin of t_log_overflow lies on the next track,
0.024 um away. The pin of t_err_syndrome[0] lies 0.048 um from the 0.12 um
VSS strap at x = 27.24 um, where wide metal asks for 0.072 um. The first
is in every intermediate report from iteration 5 to 25 and the second up to
iteration 15. They keep the router in its stubborn-tile iterations (6th,
8th, 11th, 16th and 21st), which take 16:43 and then 1 to 3 min each.

5 Trial: M2 adjustment 0.50
===========================

The trial raised the global-routing adjustment of M2 from 0.20 to 0.50 and
kept M3 to M5 at 0.20. It routed the R11 database again without repair, and
the R11 settings were routed the same way for comparison. The results are
given below.

===============================  ==============  ==============
Run R12, global routing          M2 at 0.20      M2 at 0.50
===============================  ==============  ==============
Overflow                         0               0
M2 usage                         36.9%           45.1%
M2 demand                        109,996         84,431
M4 demand                        76,951          99,710
Wire length (um)                 285,815         288,229
Setup WNS, SS (ps)               -3.3            -57.3
Setup TNS (ps)                   -3.3            -2,592.6
Hold WNS (ps)                    -31.6           -28.1
===============================  ==============  ==============

Detailed routing of the trial's guides to the end of iteration 0 compares
with the R12 rerun of run R11 as follows (both at 4 threads).

===============================  ==============  ==============
Run R12, iteration 0             M2 at 0.20      M2 at 0.50
===============================  ==============  ==============
Violations                       14,122          12,287
Violations on M2                 8,618           6,932
eolKeepOut on M2                 4,125           3,291
Shorts on M2                     1,235           710
Violations on M3 and M4          4,923           4,784
Time (min:s)                     31:30           26:30
Peak memory (GB)                 12.6            12.4
Wire length (um)                 223,889         224,470
M2 wire length (um)              52,407          44,248
Vias                             394,854         385,939
===============================  ==============  ==============

The trial removes 13% of the first-iteration violations, 20% of those on M2,
and 16% of the iteration's time. The gain is far smaller than the gap to the
bank (7,126), and iterations 1 onwards were not run.

The trial's guides for detailed routing came from a session that routed
both settings in turn after pin access (84,281 M2 demand, 288,036 um, setup
WNS -53.8 ps). The figures in the table come from a single route of each
setting, which gave no missing-route warnings. The worst path starts at
u_pipe.u_ways_high.g_way[3].word_q[30], whose SDFHx1 output now drives
19.7 fF at 320 ps slew (199 ps of delay). The route of that net was not
inspected. The channels between the ways carry horizontal wiring on M2 and
M4 only, so a die-wide M2 derating also narrows them.

6 Proposed fix
==============

A uniform M2 adjustment of 0.50 cuts M2 demand by 23% and the first
iteration's violations by 13%, but costs 54 ps of setup at global routing,
so the tag's global-routing script is left unchanged. The fix should act
where the violations arise:

- M2 derated to about 0.50 over the two logic columns only, with a region
  adjustment that leaves the way channels and the south band at 0.20.
- Room for the tree's growth in placement. A lower PLACE_DENSITY for the tag
  (0.62 now), or padding for SDFHx1, would let global placement use the free
  north of the logic columns, so that the hold and tree buffers do not push
  squares beyond 80%.
- In the pin placement, one free M5 track on each side of mesh_clk, and a
  clearance of 0.072 um to the M5 straps for every port pin, to remove the
  tail of section 4.

7 Not checked
=============

None of the three proposals in section 6 was run. The trial's global route
skipped the flow's repair after global routing, so its setup loss before
repair is given and not the result after repair. The places of the R11
first-iteration violations were not binned (section 2). The iteration
times of run R12 were measured at 4 threads while other runs shared the
machine, and the rerun of run R11 also shared its cores with short analysis
scripts, so the 5 min gain of the trial is an upper bound. No sign-off
check was run.
