..
   ============================================================================
   r12_closure.rst
   Runs R12 and T8: closure changes and the partitions rebuilt
   ============================================================================

###########################################################
Runs R12 and T8: closure changes and the partitions rebuilt
###########################################################

Run R12 rebuilt slc_bank and slc_tag from synthesis after the changes listed
in section 1, and run T8 took the top through global routing with the bank's
early views of R12 and the tag's views of run R11. All three ran on the RTL,
constraints and flow files of commit 6c01d8d, the bank's final ECO stage on
those of commit 0635a1c, and the bank's sign-off on the sign-off files of
commit 0635a1c. Figures from the flow are in its flow mode (func clocks,
scan enable free, SS and FF together), those of `signoff run` in its own
modes, one corner at a time.

1 Changes
=========

The changes of this pass are listed below with their cause.

=================================  ==============================  =========================================
Change                             Cause                           Where
=================================  ==============================  =========================================
Poison kept with the line          review finding C-1              rtl/bank, rtl/top/slc_data_in.sv,
                                                                   interface section 3.3.1
Steering lookup at the FIFO input  top setup -119.8 ps, T7         rtl/top/slc_data_in.sv, section 6
scan_en timed in shift             review finding C-2              constraints, the partitions' sign-off files
scan_en to reg_clk in the flow     top shift setup -478 ps on the  constraints/slc_top.sdc (after T8)
                                   T7 layout
Hold shares 10 ps in, -20 ps out   flat timing of T7 (section      constraints/slc_bank.sdc, slc_tag.sdc
(bank), 0 ps out (tag)             12.4)
Chains regrouped by clock branch   bank hold -75.7 ps on scan-in   flow/scripts/scan_reorder.tcl
                                   paths, R11
Pins clear of strap wide spacing   tag router tail, run R12        flow/scripts/pins.tcl
and of clock pins
Timing ECO stage                   closure of what routing leaves  flow/scripts/eco.tcl, flow/Makefile
Top grid with partition bands      top IR 13.4% and 17.3%, T7      flow/scripts/pdn_top.tcl, run T8 record
=================================  ==============================  =========================================

2 Clock tree and hold buffers
=============================

Regrouping the chains after the tree put most chain neighbours on one leaf
net, and the hold repair after the tree needed far fewer buffers. The flow's
report after the tree reads as follows (placement parasitics).

=======================================  ============  ============  ============  ============
Figure                                   bank R11      bank R12      tag R11       tag R12
=======================================  ============  ============  ============  ============
Chain neighbours on different leaf nets  2,899 [1]_    606           not counted   1,364 (of 4,659)
Hold buffers after the tree              764 [2]_      53            2,832         452
Setup WNS after the tree (ps)            -27.8         -8.2          not kept      +0.9
Hold WNS after the tree (ps)             -29.7         -46.0         not kept      -46.2
=======================================  ============  ============  ============  ============

.. [1] Counted by scan_reorder.tcl on the R11 tree.
.. [2] The first R12 attempt of the bank, before the hold shares changed.

The hold left after the tree, in both partitions, is on input ports into the
port registers. In the bank the worst input register is clocked from
clkbuf_leaf_43_mesh_clk_regs, whose wire from the level above takes 153.5 ps
at SS after routing::

  153.5  395.6 ^ clkbuf_leaf_43_mesh_clk_regs/Y (BUFx8_ASAP7_75t_L)
   0.8   396.4 ^ u_high.din_data_q[24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        -97.3   slack (VIOLATED)

The leaf itself drives 10 registers within 6 um at (83.2, 233.8) um. The
port-register tree brings its upper levels to the middle of the partition
and runs long wires back to the north edge, so the input registers there
are clocked 60 to 100 ps after the mean and input hold cannot be repaired
at the receiver within the setup share. This is the next fix for both
partitions: build the port-register tree from the edge.

3 Routing
=========

The bank routed with no violation in 32 min 43 s of detailed routing at 6
threads, from 7,662 violations after the first iteration. Its flow figures at
global routing, without repair there (SKIP_INCREMENTAL_REPAIR), were -85.8 ps
of clock slack, as in run R11.

The ECO stage then found, with extracted parasitics, the figures below on
the routed bank, and touched 1,963 nets, so it rerouted every signal net. Its
first version buffered with the hold cells, which the constraints free for
hold repair, and put two HB1xp67 cells of 206 and 213 ps on a macro enable::

  206.1 1063.5 ^ load_slew5469/Y (HB1xp67_ASAP7_75t_R)
  213.2 1276.7 ^ wire5468/Y (HB1xp67_ASAP7_75t_L)
  -233.3   slack (VIOLATED)

An attempt before that kept the incremental router's guides, which had
congestion left, and stopped at 64 shorts with macro blockages after 16
iterations. The stage now makes fresh guides for a full reroute and keeps
the hold cells out of design and setup repair.

The ECO stage's own figures on the bank are listed below (flow mode, slow
and fast corners, extracted parasitics before the ECO and global-routing
estimates after it for the final run).

===================================  ==============  ===============  ==============
ECO of the bank                      Before          First ECO        Final ECO
===================================  ==============  ===============  ==============
Setup WNS, slow / fast (ps)          -86.5 / -5.2    -233.3 / -10.1   -86.5 / -5.7
Hold WNS, slow / fast (ps)           -97.3 / -89.1   -101.8 / -95.3   -96.0 / -91.0
Setup / hold endpoints               168 / 957       54 / 157         48 / 157
Slew / capacitance pins              29 / 0          77 / 3           50 / 0
Cells added / resized                none            466 / 520        470 / 520
Router violations after the reroute  none            0                0
Reroute time                         none            27 min 39 s      23 min 42 s
===================================  ==============  ===============  ==============

The worst setup path left is the correction of a read row, launched from a
read-row register whose leaf clock buffer takes 128.8 ps, and the worst hold
is the input-port hold of section 2. Neither is one that the ECO can repair
within the shares.

The tag's global routing took 41 min with its repair, and ended with -9.6 ps
of clock slack in the flow. Its detailed routing started from 15,034
violations after the first iteration and 2,765 after the second (14,122 and
2,297 in run R11), so the pin clearances of section 1 leave the first
iterations as they were. It ended with no violation after 12 iterations in
1 h 49 min 32 s at 5 threads, on a machine shared with the bank's ECO and
sign-off (run R11: 26 iterations, 1 h 56 min at 7 threads). The stubborn-tile
tail of run R11 did not occur. The tag's ECO stage, finish and sign-off were
not run before this record was written.

4 Sign-off
==========

`make signoff-slc_bank RECORD=--record` on the final bank of run R12 gives
SIGNOFF FAIL, against SIGNOFF OPEN in run R11. The verdicts are listed below.

=========================  ==============================================================
Check                      Run R12 (run R11 in brackets)
=========================  ==============================================================
passing                    lock, design, bench, coverage, equiv, rtl, structure, crossings,
                           placement, size, grid, macros, power, ir, corners, parasitics,
                           sdc, constrained, exceptions (22)
routing                    fail: Min_Area 15,842 on M2, 1,181 on M3, 1,323 on M4, and
                           corner spacing 182 / 1,262 / 416 on M2 / M3 / M4 (pass)
drc                        fail: M2.S.6 127, M3.S.6 724, M4.S.2 2 (pass)
lvs                        fail: one M2 stub of net _00695_ at (70.674, 141.093) um not in
                           the GDS (pass)
slack                      open: setup -41.6 ps at SS (28 endpoints), output setup -56.4 ps
                           (14), hold -110.9 ps at SS on inputs (161), shift setup -76.0 ps
                           from scan_en to a clock gate's SE (16) (setup -30.7, output
                           setup -65.8, hold -75.7 on scan-in paths)
clocks                     open: port skew 107.4 ps at SS on 76 of 702 port registers,
                           clock slew 62.3 ps at TT on one pin (60.7 ps on 4)
electrical                 open: slew over 0.32 ns on 50 pins at SS, worst 0.433 ns (69)
=========================  ==============================================================

The routing, drc and lvs failures have one cause. The ECO read its parasitics
by extract_parasitics after the reroute, and extraction drops the router's
patch wires from the database that the fill step then writes; the sign-off
notes "no wire has a patch". The ECO now reports with the global-routing
estimate after the reroute and reroutes every net by default, since the
extraction before its repair drops the patches too. Neither change has been
run. The hold at the inputs is worse than in run R11 because the input share
is now 10 ps instead of 20 ps and the port-register tree clocks the input
registers up to 100 ps after the mean; the port skew of 107.4 ps has the same
cause. The shift setup on scan_en is new because the shift mode now times the
enable (finding C-2), and 1 ns inside the bank does not reach the clock
gates' SE pins.

.. image:: images/r12_slc_bank_routed.png
   :width: 400


5 Top, run T8
=============

Run T8 took the top from synthesis through global routing on the new RTL
and grid, with the bank's views written from its globally routed database
(early views) and the tag's views of run R11. It therefore says nothing about
hold at the partition pins and was not routed further. Global routing ended
without overflow after 30 extra iterations in 36 min 43 s (run T7: 24
iterations). The flow's figures after global routing and its repair are
listed below, with estimated parasitics.

=====================================  ======================  ========================
Figure                                 T7 (sign-off, routed)   T8 (flow, global route)
=====================================  ======================  ========================
Setup WNS, SS (ps)                     -119.8                  -58.2
Worst setup endpoint                   g_bank[0].be_q          u_bank3/scan_in[5]
Data-in setup (ps)                     -119.8                  -45.2 (a FIFO slot)
Hold WNS, SS (ps)                      -75.9                   -19.9 (u_tag/t_done_entry)
Slew pins                              32                      10
Port registers, latest after the mean  59.4 ps                 102.8 ps (after the tree)
Static drop, VDD / VSS                 13.4% / 17.3%           1.40% / 1.57% (floorplan)
=====================================  ======================  ========================

.. image:: images/t8_slc_top_grt.png
   :width: 400

The setup on scan_in into u_bank3 is timed at the func clock, because the
bank's views carry the scan arcs and the flow leaves scan_en free; the
sign-off func mode times these ports too (the table of section 12.4 of
the specification shows scan_in at -21.6 ps into u_tag in run T7). The data-in
miss that remains lies on the new lookup between the data-in register and the
FIFO slots, whose launch clock sits behind 13 delay buffers. The top's tree
delays its registers by about 770 ps to meet the partitions' insertion, and
the branches of the data-in block end up to 100 ps apart.

5a The corrected ECO stage
==========================

The bank's ECO stage was run once more with both corrections (commit
f7ec597): no extraction after the reroute, and a full reroute with fresh
guides. `signoff run --only routing,lvs` then passes both on the new final
database (routing 6 of 6, lvs 7 of 7), where the run above failed them. Its
own report after the reroute, on the global-routing estimate, reads -143.0 ps
setup and -84.4 ps hold at the slow corner, with 213 setup and 282 hold
endpoints. `signoff run --only slack,clocks,electrical` gives exactly the figures of
the first sign-off (setup -41.6 ps, output setup -56.4 ps, hold -110.9 ps,
shift setup -76.0 ps, port skew 107.4 ps, 50 slew pins), since the reroute
is the same and only the patch wires differ. The drc deck was not run on it.

6 Not done or not checked
=========================

- The tag of run R12 has no ECO, finish, views or sign-off, so its scan
  regrouping and pin clearances are judged by the flow and the router alone.
- The top was not built against final partition views, not detail-routed, and
  not signed off; its ir figure is the floorplan analysis of run T8.
- Flat timing and the scan shift simulation did not run on the R12 results.
- The corrected ECO's bank went through routing, lvs and the timing checks
  only (section 5a); drc and the rest of the sign-off did not run on it.
- The proposals of run R12 for the tag's M2 (a region adjustment over the
  logic columns, room for the tree in placement) were not run.
- The starvation gap of the bank (specification section 5.2) cannot be
  measured from the pins; a probe version of the test found the gap request
  16 cycles after the first hold-off against the 15 given, which is not
  resolved.
