..
   ============================================================================
   r1_clock_tree_and_routing.rst
   Runs R1 to R5, partitions to routing
   ============================================================================

################################################
Runs R1 to R5: partition clock trees and routing
################################################

Run R1 took slc_bank and slc_tag from synthesis through the clock tree to
global routing, with the slow and the fast corner timed together from the
floorplan on, scan flops stitched at placement and the constraints of the new
flow mode (func clocks, scan enable and test mode left free, so that hold
repair sees the shift paths). Figures are from the flow's own reports with
placement parasitics and propagated clocks. Both partitions stopped in global
routing, so no detailed routing, GDS, abstract or sign-off run exists yet, and
the top was not run.

1 Clock tree
============

The first tree used RVT buffers and the stock wire model and left the bank
with 460 ps of insertion at SS and a spread of 80 ps between the gated
branches and the free registers. Hold repair then stopped at the buffer limit
(RSZ-0060, 4,856 buffers) with the worst hold at -77 ps. Trials of the tree
alone on the placed bank (13 s each) led to three changes: LVT tree buffers,
SRAM clocks one stage ahead on own buffers, and trimming surplus delay
buffers.

The trials are listed below (mean register latency at SS; worst hold before
repair over both corners, and the worst SRAM input hold).

=================================================  ========  ========  =========
Trial                                              Mean SS   Hold WNS  SRAM hold
=================================================  ========  ========  =========
RVT tree, SRAM buffers at leaf depth               461 ps    -94 ps    -67 ps
LVT tree (BUFx4, x8, x12 L)                        376 ps    -72 ps    -69 ps
LVT, SRAM pins on the leaves' input nets           384 ps    -151 ps   -32 ps
LVT, SRAM pins on own buffers one stage up         379 ps    -82 ps    -42 ps
and one delay buffer of the free branch taken out  372 ps    -52 ps    -26 ps
=================================================  ========  ========  =========

The SRAM inputs need 50 ps of hold (fakeram Liberty), so the SRAMs are
clocked one buffer stage ahead of the registers around them. Hung directly on
the input nets of the leaf buffers they added 25 fF each and slowed whole
branches, so each SRAM has
a buffer of its own on the net above its nearest leaf. The tree builder's
delay buffers between the clock-gate branch and the free branch can overshoot
by one buffer (free registers 398 ps against gated 373 ps in the trial), and
the clock tree hook now takes them out while one branch is
later than the other by more than 15 ps on average. The option
-no_insertion_delay made the spread worse (p5 to p95 of 313 to 500 ps) and
is not used.

After repair the partitions read as below.

==========  ===========  =========  ============  ===========  ============
Level       Setup WNS    Setup TNS  Hold WNS      Hold TNS     Hold buffers
==========  ===========  =========  ============  ===========  ============
slc_bank    -11.1 ps     -144 ps    -65.4 ps      -15.6 ns     2,335
slc_tag     +9.9 ps      0          -38.2 ps      -3.5 ns      see below
==========  ===========  =========  ============  ===========  ============

Every remaining hold miss is on an input-port path at the slow corner
(bank 370 data and 6 scan_in endpoints, tag 165 and 10). The port budget lets
an input change right at the registers' mean clock arrival, and a capture
register 50 ps after the mean then needs that much delay plus the derated
share of 375 ps of insertion. The same path has only about 70 ps of setup
slack, so repair_timing refuses it::

    Startpoint: b_din_data[15] (input port clocked by mesh_clk)
    Endpoint: u_low.din_data_q[15]$_DFF_P_
    ...   -60.3   slack (VIOLATED)      min, slow corner
    ...    77.2   slack (MET)           max, slow corner

Allowed to break setup, repair fixed the tag's 202 port endpoints and left
the same paths at -32 ps of setup. A trial that moved the port registers one
stage ahead of their leaves fixed neither, because it shifted the mean with
them, and was dropped. The misses stand in the pending list; the flat timing
of the slice, where these inputs come from real top registers, is the check
that decides them.

2 Global routing
================

Both partitions failed global routing on M2 to M5.

==========  ==========================  ===================================
Level       Overflow                    Where
==========  ==========================  ===================================
slc_bank    31,565 after 25 rounds,     both logic columns and every macro
            stopped, not converging     column, y = 60 to 160 um
slc_tag     6,615 (GRT-0116)            middle way columns, x = 50 to 75
                                        um, and the PLRU corner
==========  ==========================  ===================================

In the bank only 256 nets join the west and east halves, so the crossing
foreseen in review case R-6 is not the cause. Each logic column is 16.5 um
wide and feeds six macros (1,614 pins) along 210 um. The write and read data
of four sub-arrays run vertically from the north edge to macros as far down
as y = 42 um, about 150,000 um of vertical wire a column, against about
90,000 um of usable M3 and M5 track in 16.5 um. The macros block M1 to M4, so
the free M5 over them cannot be reached. The overflow over the macro columns
is the router's spill from the full logic columns.

The tag keeps its logic wide enough, but its two middle way columns stand
back to back across 18 um and block every horizontal track over 84 um of
height, so the nets between its two logic columns crowd around them and the
register file at the south.

3 Floorplan trials
==================

The bank was tried wider and with a horizontal channel through its macro
columns, the tag with a channel between the two ways of every column. Each
trial ran from synthesis through the clock tree to global routing.

=====  ========  =================================  ==============  ===========================
Run    Level     Floorplan                          Overflow        Where
=====  ========  =================================  ==============  ===========================
R1     slc_bank  100 x 216 um                       31,565 (round   logic columns, spill over
                                                    25, stopped)    every macro column
R1w    slc_bank  128 x 216 um                       9,042 (second   over the middle macro pair
                                                    pass, stopped)  only
R2     slc_bank  128 x 226 um, 10 um channel        4,204           middle pair below the
                 under the north macros             (GRT-0116)      channel, check macro nets
R3     slc_bank  128 x 226 um, 14 um channel        17,362          middle pair at every height
                 above the check macros             (GRT-0116)      above the channel, north
                                                                    corners
R4     slc_bank  128 x 236 um, 10 um channels       0               none
                 above the check macros and
                 between the data macros
R1     slc_tag   124 x 110 um                       6,615           middle columns, PLRU corner
                                                    (GRT-0116)
R2     slc_tag   124 x 110 um, 10 um channel        2,847 (round    middle columns, PLRU corner
                 between the ways                   20, stopped)
R3     slc_tag   20 um channel, 16 um beside the    174             ways_high nets over the
                 PLRU register file                 (GRT-0116)      middle columns, PLRU corner
R5     slc_tag   as R3, 20% capacity reduction      47 (GRT-0116)   middle columns
=====  ========  =================================  ==============  ===========================

At 128 um the bank's logic columns carried their own wiring with no overflow,
which confirms the track estimate above. What remained were the nets between
the two halves over the back-to-back middle columns. In R2 the 10 um channel
stood under the north macros, about 90 um above the check macros, and the
router did not take that detour for the check bits of the other half
(u_sub0_check.rdata to u_sub3_check.rdata are 2,405 of the overflow entries).
In R3 the channel stood just above the check macros (14 um), and the tag's
was widened to 20 um, with 16 um between the PLRU register file and the
nearest way column. The check bits then crossed, but every other net between
the halves (headers, slot control, the uncorrectable flags) overflowed over
the middle pair above the channel, 17,362 in all. The router takes neither
detour, so R4 gives the bank both channels, 10 um each, in a 128 by 236 um
outline. R4 routed globally with no overflow (M3 at 40% of its track, the
other layers under 20%)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3              602182        240672           39.97%             0 /  0 /  0
    Total          1970267        480381           24.38%             0 /  0 /  0

After the repair at global routing its setup stood at -71.8 ps (the output
b_dout_header[23], 150 ps from register to pin in a taller bank) and its hold
at -100.7 ps on input ports, with 433 more hold buffers. The tree came out at
285 ps of insertion at SS in this outline, free and gated branches within
1 ps.

The R4 bank then routed in detail in 40 minutes on six threads, from 7,063
violations after the first pass to none after the ninth, and was streamed to
GDS. With the flow's extracted parasitics it reads::

    setup WNS -134.4 ps, TNS -1,962 ps     hold WNS -104.6 ps, TNS -13,542 ps
    u_sub0_check.u_macro/addr_in[3] (fakeram7_256x32)   -134.43 (VIOLATED)
    u_sub0_low.u_macro/addr_in[4] (fakeram_256x128)     -104.71 (VIOLATED)
    b_dout_header[23] (output)                          -101.63 (VIOLATED)

The new worst paths run to the address pins of the south-west macros, below
the 10 um channel and 20 um further from the logic than before; the hold
misses are the 373 input-port paths of section 1. The routed bank has 22,862
cells without taps and fill.

The 128 by 236 um bank starts at 19.1% utilization by the own measure,
against 53% planned. Routing sets that size, and a narrower bank with the
same channels is the next trial.

The tag's last 174 overflows sit where the high ways' nets cross the middle
columns. Run R5 lowered the tag's global-routing capacity reduction from the
platform's 25% to 20%, since the channels leave track to spare around them,
and came down to 47 overflows (GRT-0116), with setup +9.6 ps and hold
-66.7 ps after the tree. A wider channel or a narrower logic region between
the middle columns is the next trial.

4 Sign-off timing of the routed bank
====================================

`signoff run signoff/slc_bank.toml --only timing` on the R4 database (fresh
extraction, one session a mode and corner) failed three groups::

    FAIL  slack        setup/func/SS -0.134 ns, u_drain.head[1] to u_sub0_check addr_in[3]; 63 endpoints
                       hold/func/TT -0.066 ns, b_din_data[113] to u_low.din_data_q[113]; 244 endpoints
                       output_setup/func/SS -0.070 ns, b_dout_header[23]
    FAIL  clocks       port_skew/func/SS 0.109 ns (at most 0.05), 15 of 701 port registers over
    FAIL  electrical   slew/func/SS 11 pins over 0.32 ns; port_buffers: 8 scan ports meet
                       logic with no buffer
    PASS  parasitics, constrained, exceptions, sdc

The worst hold across the corners is -83 ps by sign-off's own count. The
scan ports lack buffers because the chains are stitched after the flow has
buffered the ports, and the stitch hook must add them. The port skew comes
from 15 input registers at the far end of one leaf. None of these has been
repaired yet.

Not run in R1 to R5: views, the rest of sign-off (DRC, LVS, IR, power,
function on the netlists), the top, flat timing.

.. image:: images/r4_slc_bank_routed.png

.. image:: images/r1_slc_bank_cts.png

.. image:: images/r1_slc_tag_cts.png
