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

4 Not run or not checked
========================

- The routed sign-off ir check has not been run on this grid; it is run on
  the rebuilt top.
- Placement, routing, DRC and LVS of the top were not run with this grid. The
  kit's DRC deck was not run on the new M5 to M6 cut arrays (0.07 by 0.08 um
  pitch, inside the LEF spacing of 0.034 um), on the 3.8 um M9 straps or on
  the M8 pitch.
- M7 now takes about 45% of its tracks over the partitions and 22.5%
  elsewhere, against 0.3 to 1.0% and 3.7% used by the signals of run T7. The
  effect on the top's routing is unknown until it is routed.
- Cells that the flow adds after placement (tree, hold and repair buffers)
  carry no load in this analysis, since it uses the placement of run T7.
- The project's power file still lists the feed points of the T7 straps.
  They lie on the new straps, and the file is rewritten from the new straps
  by scripts/bump_sources.tcl.
- The partitions' own drop is not part of this analysis.
