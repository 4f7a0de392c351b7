..
   ============================================================================
   p1_trial_placement.rst
   Run P1, first placement of every level
   ============================================================================

##################################
Run P1: trial placement, 51093d8
##################################

The first full-size run synthesized every level at the slow corner, swapped
the flops to SDFH, stitched the chains by placement and placed each level on
its designed floorplan. slc_top was placed with abstracts of the placed
partitions written before clock tree synthesis, so its partition clock
insertion is taken as zero and its timing is ideal at the partition pins.

1 Results
=========

The placed figures of each level are listed below.

========  ======  ============  ==============  =====  =================  ==============
Level     Cells   Size (um)     Util start/end  SLVT   Chains             WNS/TNS (ps)
========  ======  ============  ==============  =====  =================  ==============
slc_bank  18,786  100 x 216     43.4 / 45.2 %   3.8 %  6 x 668 to 669     +0.4 / 0
slc_tag   33,678  124 x 110     53.0 / 54.0 %   1.1 %  10 x 724 to 725    -15.8 / -22.5
slc_top   21,202  436 x 376 L   14.6 / 16.1 %   1.7 %  8 x 777, 1 x 41    -81.2 (mesh_clk)
========  ======  ============  ==============  =====  =================  ==============

2 Diagnosis
===========

The bank is limited only by its output pins: each output leaves an SDFH QN
through an inverter and the port buffer inside the 150 ps clock-to-pin share.
The tag was planned at 110 x 110 um but started at 62.7 % there, over the 53 %
start, so it was widened to 124 um. At 32 tracker entries it had 32,957 cells
after synthesis against a plan of 22,000.

The top missed by 81 ps on mesh_clk in the register write decode, which fed
the saturating error counters in the same cycle across the west region, and
failed by 3.6 ns on rp_rdata::

    startpoint  u_registers.bus_addr  ->  endpoint  uncorrectable_count   23 stages
    rp_rdata driven from mesh_clk flops against a 4.5 ns reg_clk output delay

No set_max_delay within the 1.0 ns crossing bound can hold a mesh_clk flop
against a reg_clk output budget, so rp_rdata needs a reg_clk register.

3 Fixes that followed
=====================

- ebf9376: rp_rdata from a reg_clk register loaded when the synchronized
  acknowledge rises, registered write strobes and event counts.
- 1760f4c: TRACKER_ENTRIES set to 24, the smallest accepted size, to bring the
  tag nearest its plan (29,761 cells after synthesis).

Not run in P1: clock tree, routing, hold, shift-mode timing and the early
sign-off runs.
