..
   ============================================================================
   p3_top_placement.rst
   Run P3, slc_top placed after the legalization fix
   ============================================================================

###########################################
Run P3: slc_top placement, 0ce693c
###########################################

Run P3 placed slc_top again from the P2 global placement, with the legalizer
allowed to carry cells beyond its default reach of about 27 um. The partitions
are the P2 abstracts, written before clock tree synthesis, so the top's timing
is ideal at the partition pins.

1 Results
=========

The top's figures before and after are listed below.

==========================  ================  ================
Figure                      P1                P3
==========================  ================  ================
Placed cells                21,202            20,858
Utilization start / placed  14.6 / 16.1 %     14.4 / 15.8 %
SLVT                        1.7 %             0.7 %
WNS, mesh_clk (ps)          -81.2             -37.4
Worst mesh_clk register     -81.2             +0.2
path (ps)
rp_rdata (ps)               -3,627            met
==========================  ================  ================

The legalizer moved the flop that had stopped P2 to the channel between
u_bank0 and u_bank1, at (109.5, 5.1) um, and no cell moved more than
99.3 um. The only failing path is a scan chain's last flop to its output pin
in func mode::

    -37.4   2  u_data_in.g_bank[3].data_q[234]  ->  scan_out[41]
     +0.2  12  u_data_in.read_ptr[1]            ->  u_data_in.g_bank[0].data_q[162]

The stitcher ended chain 41 on a retiming flop of bank 3, about 300 um from
the south-edge pin. Ending each chain on a flop near its pin, or a retiming
flop in front of the pin, removes it. The data-in FIFO's read pointer to the
bank retiming registers is the next path, at +0.2 ps with 12 stages.

Every own check passed (floorplan, utilization, SLVT, channels). The layout
picture at this resolution shows the partitions and not the top's own cells.

Not run in P3: clock tree, routing, hold and shift-mode timing.

.. image:: images/p3_slc_top_placed.png
