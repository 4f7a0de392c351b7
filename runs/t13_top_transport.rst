..
   ============================================================================
   t13_top_transport.rst
   Run T13: the top's data-in transport, its estimate, its ECO; the tag's
   hold window
   ============================================================================

###############################################################################
Run T13: the data-in transport at the top, and the tag's hold window
###############################################################################

Run T13 rebuilt the top from its synthesis against the partition views of
run R17 (bank R17 c, tag R17 d). Trial T13 a moved the data-in FIFO to the
middle of the spine and was stopped at global routing; run T13 b places the
top as run T12 did and changes the estimate that its repairs judge long nets
by. Flow figures are in the flow mode (func clocks, scan enable free, SS and
FF together); sign-off figures are `signoff run` in its own modes, one
corner a session, on the files of the commit named.

1 Cause: the FIFO head beside the pins, the estimate of long nets
=================================================================

The worst path of run T12 after routing, in the ECO's extraction of
5_2_route.odb, ran from a slot of FIFO 2 to
u_data_in.g_bank[0].be_q[27]: -119.5 ps of setup at SS. The slot and the
first gates of the head's multiplexer stood near the bit's pin on the
notch's south edge, the multiplexer's last gate (an OR5) at x = 502 um, and
the path went east through three BUFx6f to it and back west through three
more to bank 0's staging register. The mesh data-in pins span x = 265 to
546 um. Each bit's slots stand beside its pin because the head's net reaches
all four banks, from x = 3 to 532 um, and costs the same wire length
wherever its driver stands along it; the input net pulls the slots towards
the pin.

Global routing's estimate had read the same path at +56.2 ps (diagnostic
session on T12's 5_1_grt.odb). Across the design, the estimate against the
extraction of the routed database (OpenROAD's estimate_parasitics
-global_routing -spef_file on 5_1_grt.odb, against the ECO's extraction of
5_2_route.odb, nets present in both; scratch scripts, not committed):

==============================  ======  ===================  ===================
Nets by estimated capacitance   Nets    Capacitance,         Resistance,
                                        extracted/estimated  extracted/estimated
                                        (median, p10, p90)   (median, p10, p90)
==============================  ======  ===================  ===================
5 to 20 fF                      3,184   1.09, 0.73, 1.38     0.96, 0.77, 1.19
20 to 50 fF                     1,619   1.20, 0.80, 1.42     1.01, 0.87, 1.28
50 to 200 fF                    77      1.01, 0.76, 1.28     1.00, 0.89, 1.14
==============================  ======  ===================  ===================

The platform's per-layer resistance matches the extraction; its capacitance
is low by a tenth to a fifth on the nets that the top's transport is made
of, and by more on a tenth of them.

2 Trial T13 a: the FIFO moved to the middle of the spine (commit 72e3b7b)
=========================================================================

The FIFO's slots, read selects and steering table (2,921 registers and clock
gates, 1,064 um2) were to stand in a box of 176 x 18.6 um around
x = 274 um, the middle of the four banks' pin edges, so that no staging
register is more than about half the spine away from the head. Four
attempts, each read in its log:

==========================================  =============================================
Method                                      Result
==========================================  =============================================
Exclusive region and group as a fence       The placer gave the region a target density
during global placement                     of -0.02 (GPL-0023) and its timing-driven
                                            repair made no progress in ten minutes;
                                            stopped
Members moved after global placement, the   -867 ps at SS after the repair of placement,
logic that only they drive following them   read_sel[27] to read_sel[22]: the cells that
                                            also take the reset stayed behind, and the
                                            path crossed the spine twice
Members mapped linearly onto the box,       Their clusters came in at 2.6 times the
the rest placed again around them           density; legalization moved cells by 6.1 um
(incremental global placement)              on average and up to 124 um, and the wire
                                            length grew from 629 to 857 mm; stopped
Members dealt out evenly in 86 columns,     Legalization kept the wire length (-1.8%);
the rest placed again around them           after the tree, setup +10.8 ps and hold
                                            -10.6 ps in the flow. Global routing met
                                            10,817 congested gcells after 10 of its 60
                                            extra iterations, at x = 250 to 350 um in and
                                            under the spine over banks 1 and 2; stopped
==========================================  =============================================

The congestion is the cost of the move: with the slots beside their pins a
bit crosses the spine once, on the head's net from its pin's x to the
farthest bank; with the slots at the middle, the bits that enter on the east
half cross it once more on the input net, about 300 tracks more across the
spine's east half, which the 24 um spine does not hold. The move is not in
the flow.

The fix in the pipeline is prepared on the branch data-in-retime (commit
b19845a), not on this line and not built: a transfer register (305 data
bits and 5 control bits behind one clock gate) takes the head after the
head decision, and the banks' staging registers load from it one cycle
later, so that the cycle that crosses the spine holds no multiplexer and a
bit still crosses the spine once. Every bank receives its beats one cycle
later. Credits are still taken at send_first and returned by the bank's
drain, so the extra stage lies inside the credit loop. On that commit the
top's bench passes (16 of 16 items, 32 GB/s on dat_out and dat_in, one
request a cycle, 10 cycles of hit latency in all 16 bank and sub-array
pairs), as do the four-state check and the mutants (29 of 30 and 18 of 20,
none in the new registers). Read from the RTL and not measured, a stream
into one bank falls from one line in 3 cycles to 3 lines in 10, since the
bank's credit loop grows by a cycle.

3 Run T13 b: the estimate's capacitance at global routing (commit b0a1416)
==========================================================================

flow/scripts/global_route_pre_top.tcl now takes the signal layers'
capacitance (M2 to M7) at 1.15 times the platform's value for the top's
repairs from global routing on, between the ratios of section 1; resistance
and vias stay as they are. The placement and the tree are run T12's
settings. Global routing's repair then found 629 slew violations at the
flow's 20% margin and put in 710 buffers on 542 nets.

The stages of the two runs compare as follows (flow figures in the flow
mode; the ECO's figures are its own extraction of 5_2_route.odb, before
repair, with the budgets at each corner's reference register):

=====================================  =====================  =====================
Figure                                 T12                    T13 b
=====================================  =====================  =====================
Port registers after the tree,         83.4 ps                85.1 ps
latest after the mean
Global routing                         no overflow,           no overflow,
                                       683,558 um             688,316 um
Flow after its repair at global        +10.7 ps, +15.0 ps     +10.1 ps, +15.0 ps
routing, setup and hold
Detailed routing                       0 violations,          0 violations,
                                       1 h 34 min at 8        1 h 10 min at 12
                                       threads                threads
ECO before repair, setup at SS         -119.5 ps              -60.2 ps
ECO before repair, hold at FF          -31.9 ps               -17.2 ps
ECO before repair, misses              89 setup, 85 hold      56 setup, 41 hold
=====================================  =====================  =====================

The estimate now judges the long nets closer to their routed delay, and the
repair at global routing buffers them accordingly: half of the setup miss
and of the hold miss is gone before the ECO. The worst path is still the
FIFO head's transport to bank 0's staging registers.

4 The top's ECO: threshold swaps on the routed database
=======================================================

The first pass's reroute of run T12 touched 1,645 nets, most of them long
nets of the spine, and met 20,553 violations in its first iteration (the
route itself had met 20,456), which took 19 minutes at 8 threads; it was
stopped. In run T13 b (commit b0a1416) the first pass added 355 cells,
resized 121 and touched 966 nets. Its reroute stopped twice on scan enable
pins without an access point, each time about six minutes into the first
iteration::

    [ERROR DRT-1231] Pin u_data_in.g_bank\[1\].data_q\[133\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_data_in.g_fifo\[2\].slot_entry\[216\]$_DFF_P_/SE does not have access point

After the retries its first iteration stood at 34,981 violations at 80%,
more than the route's own 20,557, and it was stopped. At the top a reroute
costs as much as a route, so the top's ECO now keeps the routing as it is
(::eco_keep_routing in flow/slc_top/eco_clock.tcl, commit acdde64): it
extracts the routed database and closes what it reads by threshold swaps,
which need no routing. It made 70 swaps in three rounds, 65 to a faster
flavour for setup and 5 to a slower one for hold: 43 of them HB4xp67 hold
cells, 12 BUFx6f and 5 OR4 and OR5 gates of the data-in head's
multiplexer. The ECO's own report after the swaps read a setup WNS of
-866.9 ps at SS with no endpoint counted as missing, against -60.2 ps on
56 endpoints before them; that figure was not traced, and sign-off's
figures stand in section 5. The bank and the tag run the stage exactly as
before (their settings are read once more ahead of the repair), and their
stage stamps were recorded again without a run.

5 Run T13 b at sign-off
=======================

`signoff run` on the final database of run T13 b, with every check but drc,
lvs, gatesim, coverage, mutants, frozen, rebuilt, faults and record (so no
sign-off verdict), on commit acdde64 with the two configuration fixes of
section 6. Its figures against run T7, the top's last full sign-off:

=====================================  =====================  ==========================================
Check                                  T7                     T13 b
=====================================  =====================  ==========================================
Setup, func, SS                        -119.8 ps              -113.0 ps, 18 endpoints, all scan inputs
                                                              into chain heads (scan_in[34] into
                                                              u_reg_bridge.bus_addr[4]/SI behind four
                                                              HB4xp67 hold cells)
Setup, func, TT and FF                 not kept               +49.0 ps, +120.5 ps
Setup, shift, SS                       not kept               -394.8 ps, scan_en into the register
                                                              bridge's flops (74 endpoints)
Hold, FF, TT and SS                    -75.9 ps at SS         -17.3, -13.3 and -8.6 ps, the tag's
                                                              t_mrsp_flit and t_req_flit into the top's
                                                              output entries (38 endpoints at FF)
Port-register skew, SS                 59.4 ps                99.5 ps (9 of 1,242; TT 64.5, FF 51.0)
Clock slew, TT                         60.3 ps                171.7 ps on 13 pins (data-in register)
Slew over 0.32 ns at SS                32 pins                18 pins, worst 0.354 ns
Static IR drop                         13.4% VDD, 17.3% VSS   1.78% (12.5 mV), passes its 2% limit
Routing, grid, placement, macros       pass                   pass
Equivalence, RTL to layout             pass                   pass
Bench on RTL, goals                    pass                   pass (10 cycles of hit latency in all
                                                              16 bank and sub-array pairs)
Levels                                 open                   open (slc_tag is not signed off)
Cells, area                            not kept               24,768 placed, 4,204.7 um2
Power at TT                            not kept               213.9 mW, of which 200.1 mW in the
                                                              partitions (estimate, typical-only SRAM
                                                              models)
=====================================  =====================  ==========================================

The functional paths of the spine now meet setup at every corner: the
data-in FIFO's transport to bank 0, -119.5 ps on T12's extraction, reads
+8.6 ps at SS in the flow's session on the final database. What misses
setup is test logic. The scan inputs take the mesh ports' 400 ps, and the
repair put hold cells on them for FF (four HB4xp67, 480 ps at SS, on
scan_in[34]). The scan enable crosses the die to the register bridge's
flops on the south edge inside its 1 ns share of the shift period. A scan
input is read only in shift, whose period is 10 ns, while the func mode
times it at 1 GHz with the mesh ports' budget; that is a matter of the
constraints, which this run did not change. Hold
misses by up to 17.3 ps on the tag's outputs into the top's output entries.
The clock slew at the data-in register and the port-register skew were
left by the ECO's clock edits, which are skipped with the reroute.

The static drop of the redesigned grid (run T8) passes for the first time
on a routed top, under the sign-off's own load and bump sources. drc and lvs
run separately (section 7).

6 Sign-off configuration
========================

Two items of the top's configuration had gone stale and failed on T13 b;
with both corrected they pass (structure 7 of 7, crossings 10 of 10):

* dat_in_flit[311], the poison bit, is read since the poison is kept with
  the line (review finding C-1), and left the unread-input list.
* In shift, test_mode takes both resets past their synchronizers straight
  to the registers, which the crossings check found as 14 unlisted
  asynchronous inputs. A shift-mode entry lists them (scheme other, taken
  on its reason), and the interface and integration notes now require both
  resets to stay high for the whole of a scan shift.

7 Flat timing, crossing shares, scan shift, latency, decks
==========================================================

Flat timing of the slice (`make flat-timing`, the final netlists and
sign-off's parasitics of run R17 c for the bank, R17 d for the tag and
T13 b for the top) read the figures below; the top's ports count as top.

======  ======  =================================  ======================================
Mode    Corner  Setup                              Hold
======  ======  =================================  ======================================
func    SS      -77.7 ps, 13 endpoints (top to     -9.6 ps, 5 endpoints (u_tag to top)
                u_tag, u_bank1, u_bank3, u_bank0
                and top: scan inputs)
func    FF      +141.4 ps                          -45.3 ps, 581 endpoints (545 top to
                                                   top, 36 u_tag to top)
shift   SS      -312.1 ps, 74 endpoints (top to    -9.6 ps, 5 endpoints
                top: scan_en)
shift   FF      +121.4 ps                          -45.3 ps, 581 endpoints
======  ======  =================================  ======================================

Run T7 had read -157.7 ps of setup at SS from u_bank3 to u_tag; every
functional crossing now meets setup at SS. The 545 top endpoints at FF are
the mesh input ports into the top's input registers (worst req_in_flit[7]
into u_req_in.g_entry[2].entry_flit[7], -45.3 ps): flat timing counts the
port budgets from the mean clock arrival of every register of the slice,
286.8 ps at FF, where the top's own sign-off counts from its own registers'
mean, 382.6 ps, and there these ports meet hold. The flat script judges the
partitions' crossings only; its port figures are not a sign-off figure and
were not corrected in this run.

By crossing group (`make flat-budget`), every functional group meets setup
at SS, the worst by +27.1 ps (b_inj into u_bank3) and +68.0 ps (t_req into
u_tag); the scan inputs into the partitions miss by up to 77.7 ps. At FF
the tag's outputs t_mrsp and t_mreq miss hold by 18.3 and 14.6 ps into the
top's output entries, and every input group of a partition meets hold by
at least 30.2 ps (b_cmd into u_bank1). The earliest data reach a bank's
pins 11.9 ps after the bank's mean clock arrival (b_cmd), and the tag's
pins 41.3 ps after the tag's (t_done), t_gap_req 44.7 ps, scan_in 97.0 ps
and t_inj 120.1 ps. The bank's input hold share of 10 ps stands. The tag's
hold misses (section 8) lie against a share that the slice gives by more
than 31 ps: flat timing reads no hold miss into u_tag.

The table of every group in the specification's crossing budget section is
generated from these figures by scripts/budget_table.py (make budget-table).
The generator stops on a file without rows and on a group that lacks one of
the four runs, which it was seen to do on two doctored copies of the file.

The top's drc did not end in this run. Started beside the other checks at
two threads, it had judged 96 of its 440 windows after 63 minutes, which
puts the whole check at about four hours at that rate; it was started again
at twelve threads and stopped for time before its first window, so drc has
no result on T13 b (run T7's top was clean).

The scan shift through every chain passed on the final netlists of all
three levels (`make scan-shift`, SCAN PASS at each, 28,809 scan flops at
the top with the partitions'). The top's lvs passed (7 of 7 items,
857 s). The netlist latency check on the final netlists of all three levels
read 10 cycles in all 16 bank and sub-array pairs, four reads in each bank,
LATENCY PASS (`make latency-netlist`, 34 minutes of build and 33 of
simulation). `make handoff-slc_top HANDOFF_RUN=T13b` wrote the top's GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF and SDC by mode into the manifest
beside the partitions' views of run R17 (commit 98ded5c, with this record's
documents uncommitted).

8 The tag's hold window (run R17 d)
===================================

The tag's remaining misses (scan_in into class-log chain heads,
t_gap_req[0] into gap_q[0], t_inj_bit_b[0] into inj_bit_b_q[0]) were read
again on the final database with sign-off's parasitics, one corner a
session, in the func mode (diagnostic sessions, not committed). For scan_in[2]
into u_grant.g_class[3].u_log.g_row[22].row_q[1]/SI:

======  ==============================  ==============================  ================================
Corner  Chain head's clock, early and   Reference register's clock,     Path allowed (data delay)
        late arrival                    early and late arrival
======  ==============================  ==============================  ================================
SS      345.3, 396.9 ps                 340.9, 386.4 ps                 at most 100.4 ps (setup: the
                                        (u_pipe.u_ways_high.g_way[2].   capture's early arrival less
                                        word_q[22])                     30 ps uncertainty and 28.5 ps
                                                                        setup, against the reference's
                                                                        late arrival and 800 ps)
FF      200.9, 229.8 ps                 189.1, 215.9 ps                 at least 46.7 ps (hold: the
                                        (u_tracker.g_entry[16].         capture's late arrival, 10 ps
                                        u_entry.way[1])                 uncertainty and 6.0 ps hold,
                                                                        against the reference's early
                                                                        arrival and 10 ps)
======  ==============================  ==============================  ================================

The path has 76.3 ps at SS and 33.0 ps at FF (the input buffer and one
BUFx2 from the ECO). A BUFx2 adds about 16 ps at FF and 36 ps at SS, so the
13.7 ps that hold lacks at FF cost about 30 ps at SS, which setup's 24 ps of
room does not hold. The two registers share only the tree's root: the 5%
derates on their unshared branches take 48.6 ps of the window at SS and
27 ps at FF, more than the nominal skew between them (7.4 ps at SS,
13.6 ps at FF). The window is fixed by the budget, not by the layout: a
scan input is read only in shift, whose period is 10 ns, yet its share in
the partition is 200 ps in both modes as for a functional input; a larger
share in shift (as scan enable has, 1 ns) and the inputs t_gap_req and
t_inj_bit_b's hold share from flat timing are changes of the tag's SDC,
which rebuild the tag from synthesis and the top after it. This run did not
make them.
