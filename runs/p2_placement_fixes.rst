..
   ============================================================================
   p2_placement_fixes.rst
   Run P2, placement after the first RTL fixes
   ============================================================================

#########################################
Run P2: placement after fixes, 2378d3e
#########################################

The partitions and the top were synthesized and placed again from a clean
build folder after the register port, grant, credit and tracker changes.

1 Results
=========

The figures before and after are listed below.

========  ==============  ==============  ===============  ===============
Level     P1 WNS/TNS      P2 WNS/TNS      P1 cells         P2 cells
========  ==============  ==============  ===============  ===============
slc_bank  +0.4 / 0        +0.4 / 0        18,786           18,786
slc_tag   -15.8 / -22.5   -0.8 / -1.6     33,678           29,914
slc_top   -81.2 (mesh)    not placed      21,202           20,852
========  ==============  ==============  ===============  ===============

The two worst tag paths end in the grant counters and the tracker candidate
word, 19 stages from the entry state flops::

    -0.8  19  u_tracker.g_entry[20].u_entry.state_q[0]  ->  u_grant.count_q[26]
    -0.7  19  u_tracker.g_entry[11].u_entry.state_q[5]  ->  u_tracker.cand_word[33]

At 24 entries the tag starts at 47.9 % in the same 124 x 110 um outline and
ends at 48.3 %, SLVT 1.1 %, ten chains of 659 to 660 flops. Every own check
passed on both partitions (floorplan, utilization, SLVT, channels).

2 Top failure
=============

Detailed placement of slc_top stopped::

    [INFO DPL-0035]  u_reg_bridge.hold_wdata\[13\]$_DFFE_PN_
    [ERROR DPL-0036] Detailed placement failed.

The flop was left by global placement at (136.7, 5.0) um, inside the outline
of u_bank1 (112 to 212 um in x), because the register port pins sit on the
south edge under the banks and the new reg_clk hold and output registers are
drawn towards them. The nearest free rows are the 12 um channels, beyond the
legalizer's reach. The fix is a placement region for the register bridge's
reg_clk side in the top's west area, or register pins in the channel mouths,
and it has not been run yet.

Not run in P2: clock tree, routing, hold and shift-mode timing.

.. image:: images/p2_slc_bank_placed.png

.. image:: images/p2_slc_tag_placed.png
