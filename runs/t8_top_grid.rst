..
   ============================================================================
   t8_top_grid.rst
   Run T8: the top's power grid against static drop
   ============================================================================

#################################################
Run T8: the top's power grid against static drop
#################################################

The routed top of run T7 failed the sign-off ir check on both nets, against
a limit of 2.0%::

  VDD  Worstcase IR drop: 9.38e-02 V   Percentage drop : 13.40 %
  VSS  17.3%, at wire11165 (189.7, 237.3 um) in the spine

Run T8 redesigned the top's grid (flow/scripts/pdn_top.tcl) and judged it at
the floorplan only. The top's floorplan was run from the netlist of run T7
with the partition abstracts of run T7, and the grid was then laid on the
placement of run T7 and analyzed with analyze_power_grid under the sign-off
load: the run T7 power of every instance, each partition's current at the
middles of its M5 supply pins, the bump points of the project's power file as
sources and the sign-off layer resistances. With the grid of run T7 this
analysis gives 13.40% on VDD, the routed figure.

1 Cause
=======

The largest part of the drop lay on the bank pins themselves. A bank draws
57.7 mA over 24 M5 pins of each net, 2.4 mA a pin at its middle (y = 118.3 um),
and the pin has 3.9 ohm per um. The nearest M6 strap of run T7 crossed 6.9 um
below the middle and the next one 14.7 um above it, and the pin of bank 0 at
x = 5.9 um lost 39.6 mV on its lower branch alone (1.49 mA over 6.9 um). The
rest spread over the straps and cuts up to the bumps, with no single kind
dominant. The largest drop on one segment of each kind within bank 0, from
the currents in the files of run T7, was:

===========================  ========  ========
Segment                      VDD (mV)  VSS (mV)
===========================  ========  ========
M5 pin, middle to M6         59.5      61.4
M5 to M6 cuts, 2 a crossing  7.9       8.4
M6 strap                     12.6      12.9
M6 to M7 cuts, 6 a crossing  6.1       6.5
M7 strap                     13.5      16.2
M8 strap                     10.0      12.2
M9 strap                     14.5      15.7
===========================  ========  ========

One part of the grid was not connected to it. The partitions' grid had a
1 um halo, so the core M5 straps ended 1 um above each partition and never
met the first rail of the spine (y = 237.3 um). That rail reached the grid
only along M1 and M2, and its cells sat at 90.0 mV on VSS at the floorplan,
which is where sign-off found 17.3%. Apart from that rail, the analysis found
every shape of both nets connected, and every partition pin was crossed by
M6 straps.

2 Fix
=====

The new grid puts a band of four VSS and VDD pairs of 0.544 um M6 straps
across the middle of each partition's pins, found from the M5 shapes of the
partition's master and its orientation, with a VSS strap on the middle
itself. The band crossings carry 14 single cuts each instead of the two bar
cuts of the wide-strap via rule. M7 runs at 5.4 um over the whole core and at
2.7 um over the partitions. M8 runs at 50/9 um, which puts every bump row on
a strap of its own net, and M9 widens to 3.8 um at a 12.5 um pitch, placed to
cover every feed point of the power file. The halo is zero. Section 10 of the
specification gives the derivation. The orientation was checked by laying the
grid with banks 1 to 3 turned to MX, MY and R180: every bank then had 96 M5
to M6 vias a net, with a VSS row at 118.26 to 118.28 um.

The top's floorplan (ORFS, NUM_CORES=4) ran with the new script, and the
port placement after it (pins.tcl) found tracks for every port.

3 Results at the floorplan
==========================

The figures below are those of the floorplan analysis. The last column takes
the feed points afresh from the new M9 straps with scripts/bump_sources.tcl.

==================================  ==========  ==========  ====================
Worst static drop                   T7 grid     T8 grid     T8, new feed points
==================================  ==========  ==========  ====================
VDD, bank 0 pins (mV)               93.8        9.8         9.1
VDD, whole net                      13.40%      1.40%       1.39%
VSS, bank 0 pins (mV)               97.8        11.0        11.0
VSS, first spine rail (mV)          90.0        3.4         not read
VSS, whole net                      13.98%      1.57%       1.57%
==================================  ==========  ==========  ====================

The analysis logs of the T8 grid end with::

  VDD  Worstcase IR drop: 9.81e-03 V  Percentage drop : 1.40 %
  VSS  Worstcase IR drop: 1.10e-02 V  Percentage drop : 1.57 %

The main intermediate grids, in the order tried, gave on VDD and VSS: the M6
band alone 5.93% and 12.55%, the zero halo and M8 at 10 um 3.51% and 4.31%, M8 on the bump rows at 50/7 um 2.98% and 4.12%, M9 at 8.3 um 2.12% and
2.78%, M7 at 5.4 um 1.62% and 2.03%, M8 at 50/9 um with M9 at 3.8 um and
single cuts 1.52% and 1.88%, M7 at 2.7 um over the partitions 1.40% and
1.73%, and the 0.544 um band with VSS on the middle 1.40% and 1.57%. Six band
pairs instead of four gave 1.42% and 1.58%.

VSS is 0.07 points over the 1.5% target of the floorplan, at the west end of
bank 0, which lies 50 um from the first VSS bump column. VDD meets it.

4 Kit deck on the grid
======================

The floorplan database of the new grid, and that of the T7 grid, were written
to DEF with OpenROAD and streamed with KLayout through the platform's
technology file and layer map, with the partitions as their abstracts. The
abstracts' M5 pins were copied to the M5 drawing layer, so that the deck sees
the pin under every band cut. The GDS of the new grid holds every cut of the
database (14,920 on V5, 17,614 on V6, 1,773,548 on V7 and 2,479,455 on V8).
The M6 to M9 and V5 to V8 rules of the kit's KLayout deck then ran flat on the
whole die and on four windows of about 200 by 200 um (banks 0 and 1 with the
spine, the notch corner with the tag, bank 3 with the notch's south edge, and
the west of the north arm), and its M5 rules on the whole die.

The whole-die markers are listed below.

=====================================  ========  ==========  =========================
Rule                                   T7 grid   T8 grid     Example, T8 grid (um)
=====================================  ========  ==========  =========================
V5.M6.AUX.2                            6,460     14,920      (59.86, 120.26), bank 0
V6.M7.AUX.2                            4,824     17,614      (331.93, 240.49)
V7.M8.AUX.2                            99,666    1,773,548   (353.70, 255.69)
Other M5 to M9 and V5 to V8 rules      0         0           none
=====================================  ========  ==========  =========================

The three rules fire on every V5, V6 and V7 cut of both grids. They ask that
a cut be exactly as wide as the metal above it, but the deck looks for the
coincident edges among the vertical ones, so on a horizontal M6 or M8 strap a
cut is marked even when it spans the strap from edge to edge. On a small test
layout the kit's own bar cut (M6_M5widePWR1p152, 0.024 by 0.288 um on a
0.288 um strap), a 0.544 um cut on a 0.544 um strap and a full-height V7 cut
on a 1.7 um M8 strap were all marked. A V6 cut passes only as a bar across the
whole M7 strap, which the LEF offers for 0.288 um M7 alone
(M7_M6widePWR1p152). These are three of the 18 rules that the stock blocks
break as well, and the routed top of run T7 passed the sign-off drc check with
26,538, 990 and 19,943 markers in them on 440 of its 2,200 windows. The grid
was therefore not changed.

The windows gave the same three rules. Their only other markers (V7.W.1 and
V8.W.1) lie on the window edges, where the clip cuts a via, and the whole-die
run has none.

One variant was tried for the V6 rule. With 0.288 um M7 straps the grid
generator takes the kit's V6 bar rule, and V6.M7.AUX.2 cleared in the window
of banks 0 and 1. The bars were placed 0.034 um apart, however, and broke
V6.S.1-2-3 (45 nm) 2,194 times in that window, and the floorplan drop rose to
1.49% on VDD and 1.79% on VSS.

5 Not run or not checked
========================

- The routed sign-off ir check has not been run on this grid; it is run on
  the rebuilt top.
- Placement, routing, DRC and LVS of the top were not run with this grid. Of
  the kit's deck only the M5 to M9 and V5 to V8 rules ran, on the floorplan's
  grid with the partitions as abstracts (section 4). The partitions' own
  layout under the band cuts was not checked.
- M7 now takes about 45% of its tracks over the partitions and 22.5%
  elsewhere, against 0.3 to 1.0% and 3.7% used by the signals of run T7. The
  effect on the top's routing is unknown until it is routed.
- Cells that the flow adds after placement (tree, hold and repair buffers)
  carry no load in this analysis, since it uses the placement of run T7.
- The project's power file still lists the feed points of the T7 straps.
  They lie on the new straps, and the file is rewritten from the new straps
  by scripts/bump_sources.tcl.
- The partitions' own drop is not part of this analysis.
