..
   ============================================================================
   t14b_top_eco_repair.rst
   Run T14 b: the top's ECO with repair, reroute and clock edits on T14's
   routed database
   ============================================================================

###############################################################################
Run T14 b: the top's ECO with repair, reroute and port-register clock edits
###############################################################################

Run T14 b is the ECO stage run again on run T14's routed database
(5_2_route.odb of commit d7e4674's flow, section 6 of run record R18 b/T14),
with the stage of commit dc794d4: the top now repairs and reroutes as the
partitions do, its setup repair keeps its buffers, and it moves its port
registers' clock arrivals into the sign-off window. Trials U4 and U5 are the
two attempts before it, on the same database and build folder. Flow figures
are in the flow mode (func clocks, scan enable free, SS and FF together);
sign-off figures are `signoff run` in its own modes, one corner a session.
Diagnostic and what-if sessions were OpenROAD sessions on T14's final
database (build/signoff/slc_top/layout/final.odb of its sign-off run) with
the sign-off's SPEF and the sign-off's Liberty of each corner, with scratch
scripts that are not committed.

1 What T14 left, and where each miss came from
==============================================

T14's sign-off (run record R18 b/T14, section 7) left four classes open:

- hold -15.9 ps at FF on 10 endpoints, and one slew pin (wire18243/A,
  0.416 ns): both need cells, and the top's ECO kept its routing and placed
  none;
- port-register skew 89.1 ps at SS against 50 ps, on 61 of 1,234 port
  registers;
- clock slew 62.5 ps at TT on u_data_in.g_bank[0].be_q[31]/CLK.

The port registers' clock arrivals at SS, TT and FF, read against each
clock's mean over all its register clock pins (6,284 on mesh_clk, mean
678.2 ps at SS, 490.5 ps at TT and 384.3 ps at FF):

=============================================  ===========  ==========================================
Group                                          at SS        cause
=============================================  ===========  ==========================================
t_rsp_flit (40 registers on four port delay    -86 to -89   the gated tree of u_rsp_in_gate: all its
chains of one BUFx4)                           ps           leaves are this early, and the one BUFx4
                                                            that the tree's stage put ahead of them
                                                            on the placement's estimate falls short
                                                            on the routed tree
u_req_in's credit, count and write pointer     -58 to -62   port delay chains of three BUFx4 on the
registers, t_dout_credit (15)                  ps           free register tree
the mesh reset synchronizer (2)                -47 ps       a leaf of the free register tree
dat_out_flit of u_data_out (9 over 50 ps)      +48 to       two branches of u_data_out's gated tree
                                               +54 ps       behind BUFx8 drivers
=============================================  ===========  ==========================================

At TT, 40 registers were more than 50 ps off (t_rsp_flit at -70 ps, none
late), at FF 23 (t_rsp_flit at -51 to -60 ps). Every other port register
stood between -40 and +50 ps at SS.

The clock pin of be_q[31] stands 78.8 um from its leaf buffer (BUFx8), and
the tree's stage had found no nearer leaf of its tree.

2 Trial U3's setup miss
=======================

Trial U3 (run record R18 b/T14, section 7) ran the ECO with repair on a copy
of T14's routed database and read -88.1 ps of setup at SS after its reroute,
on the data-in FIFO's slot 0 into bank 1's staging registers. The path in
T14's sign-off ran through three BUFx6f in series on the byte-enable select
(place7939, place7938, place7937). U3's setup repair had taken place7938
out on the global route's estimate ("Removed 5 buffers"); on the extraction
place7939 then drove the net to place7933 and place7937 alone, 375 ps of
slew at place7933/A, and that stage took 187.7 ps. The top's long spine
nets route slower than the global route estimates them (run record T13,
T12's ECO), so the top's setup repair now keeps its buffers
(-skip_buffer_removal, ::eco_setup_keep_buffers in
flow/slc_top/eco_clock.tcl).

3 The clock edits, by what-if
=============================

Each edit was tried on T14's final database with the sign-off's SPEF, by
sizing cells in the session and reading the arrivals (late, with the
sign-off's derates) and slews again (the wires as routed; the cells keep
their places):

=================================================  =================  ==================  ===================
Edit                                               arrival at SS      arrival at TT       register clock
                                                                                          slew
=================================================  =================  ==================  ===================
clkbuf_leaf_19 of bank 0's staging tree BUFx8 to   -                  -                   be_q[31]: 68.8 /
BUFx10 / BUFx12 / BUFx16f                                                                 65.9 / 59.8 ps at
                                                                                          SS, 58.2 / 56.8 /
                                                                                          53.1 ps at TT
u_data_out's two branch drivers BUFx8 to BUFx12    -8.6 ps            -                   -
the same to BUFx16f, and the leaf drivers to       -16.2 ps, -22.6    -                   -
BUFx16f                                            ps
the t_rsp_flit chains' BUFx4 to BUFx2 / HB1xp67 /  +10.0 / +31.9 /    +5.0 / +20.7 /      98 to 103 ps at TT
HB4xp67                                            +73.6 ps           +50.6 ps            with HB cells
clkbuf_0_rsp_in_clk (BUFx8, first buffer of the    +18.3 / +42.5 /    +9.7 / +26.8 /      unchanged: 31.6 ps
response tree) to BUFx2 / HB1xp67 / HB2xp67 /      +57.1 / +72.7 /    +37.0 / +48.1 /     at SS, 22.1 ps at
HB3xp67 / HB4xp67                                  +89.5 ps           +60.1 ps            TT
=================================================  =================  ==================  ===================

A delay cell at the head of the response tree delays its 40 registers
without touching their clock slew, since the tree's second and third levels
drive them as before; HB3xp67 puts them at about -15 ps at SS and -22 ps at
TT. The ECO stage (commits 0447d47, 6e3ec53 and dc794d4) now:

- sizes a clock driver whose register pin is over 62 ps at SS two sizes up
  at the top (::eco_clock_slew_steps; BUFx12 for be_q[31]);
- sizes the clock buffers that a level names (::eco_clock_resize; the top's
  clkbuf_0_rsp_in_clk to HB3xp67);
- sizes the leaf driver of every port register more than 44 ps after its
  clock's slow-corner mean, and the driver above it, two sizes up
  (::eco_port_late);
- moves every port register more than 45 ps before the mean to a clock net
  of the same tree below the same root that is at least 15 ps later, within
  45 um, at most 12 registers a net (::eco_port_early), and takes out clock
  buffers left without loads.

The edits come before the repair, which then sees their timing.

4 Trials U4 and U5
==================

Trial U4 ran the first version of the stage (commit 0447d47) on T14's routed
database at 8 threads, with a BUFx4 delay stage for each 30 ps of an early
group's shortfall in place of the moves and the delay cell. Its edits read
-38.7 to +43.4 ps against the mean at SS on the placement's estimate, and
its repair added 830 cells. Because the delay stages' nets were made before
the incremental route, the repair estimated all changed nets from
placement (the stage's rule for the partitions' late clock buffers), and
the incremental global route then took 1,647 s (U3: under 5 s, from the
global route's estimate). The rerouted database (0 violations after
six iterations) had 696,880 um of wire against T14's 640,479 um and U3's
644,840 um, and its extraction read setup -716.5 ps at SS on 284
endpoints and hold -214.2 ps at FF on 323: signal and clock nets that the
repair had touched were detoured (net18961 from wire18962 to place8139,
78 um apart, carried 102.5 fF and 11.6 kOhm, and the stage took 556.8 ps;
clkbuf_1_0_0_u_data_in.input_clk, sized up by the edit, took 237.9 ps). Its
second pass stopped at a global route it could not build a tree from
(RSZ-0074). The edits now make no net.

Trial U5 (commit 6e3ec53, the moves and the delay cell) repaired from the
global route's estimate and its incremental global route took under 5 s,
but detailed routing stopped before its first iteration at three
port delay chains whose registers had all moved: a net with its driver
alone gets no guide (DRT-0222). Commit dc794d4 takes such buffers out, with
the ones ahead of them that then drive nothing (nine BUFx4 of chains 0, 17
and 18).

5 Run T14 b: the ECO
====================

Run T14 b ran the stage of commit 5f0cd45 (one pass; section 6) on T14's
routed database in the project's build folder at 14 threads. An earlier
attempt at 8 threads beside a copy at 6 threads in a folder of its own (the
second pass off) was ended by the kernel's out-of-memory killer while two
partition sign-offs ran next to them, and the copy's router then stopped at
the pin without access point that U3 had met
(u_data_in.g_bank[0].data_q[160]/SE, net16957); T14 b was started as the
stage's rerun with that net in its list (make's eco-attempt target).

=========================================  ====================================
Step                                       T14 b
=========================================  ====================================
port window before the edits (ECO's        -88.8 to +53.8 ps at SS, 65 port
extraction, its own port set of 1,313)     registers more than 50 ps off; -50.8
                                           to +39.6 ps at FF, 23 off
clock edits                                clkbuf_0_rsp_in_clk to HB3xp67; 9
                                           drivers two sizes up above late port
                                           registers; 16 early port registers
                                           moved to later clock nets 14 to
                                           37 um away;
                                           nine BUFx4 of three emptied chains
                                           taken out; clkbuf_leaf_19 of bank 0's
                                           staging tree to BUFx12
port window after the edits (estimate)     -47.6 to +43.4 ps at SS, -21.4 to
                                           +39.9 ps at FF, none off
repair                                     805 cells added, 110 resized, 9
                                           removed; 1,799 nets touched
incremental global route                   under 5 s
detailed routing                           17,550, 1,436, 997, 98, 9, 8, 8, 3,
                                           0 violations (2,053 s at 14 threads)
ECO extraction, after routing              setup -51.5 ps at SS (55 endpoints),
                                           hold +2.4 ps at SS and -8.4 ps at FF
                                           (7), 40 pins over the flow's 200 ps
threshold swaps (69 cells)                 setup +2.3 ps at SS, hold -8.4 ps at
                                           FF on 4 endpoints, slew worst
                                           288.0 ps (u_data_in.g_bank[0].
                                           be_q[28]/D)
wire                                       644,777 um (T14 640,479 um)
stage time                                 2,707 s
=========================================  ====================================

The four hold misses at FF are u_rsp_out.write_ptr[0] into
u_data_in.input_beat[1] (-8.4 ps) and three dat_in_flit inputs into their
input_beat registers (-0.6 to -0.1 ps). The repair had met them with its
margin of 10 ps on its estimate; the input registers' tree is the one whose
branch and leaf drivers the port edits sized up, so its clock nets were
rerouted, and the swaps found no slower cell on those paths. With one pass
there is no repair after the reroute.

On the final database with the flow's extraction (diagnostic sessions, one
corner each, with the sign-off's port register rule: endpoints from inputs
that carry no path delay, and start points to outputs, 1,234 registers on
mesh_clk):

=================  ======================  ======================  =================
Corner             earliest port register  latest port register    clock pin slew
=================  ======================  ======================  =================
SS                 -49.2 ps (t_rsp_valid)  +47.3 ps (dat_out_flit  78.5 ps (be_q[31]
                                           [42])                   of bank 0)
TT                 -29.5 ps (u_rsp_out.    +36.9 ps (input_beat    70.2 ps (be_q[31])
                   out_flit[16])           [60])
FF                 -23.3 ps                +32.6 ps                66.6 ps (be_q[31])
=================  ======================  ======================  =================

The port window now holds at every corner, with 0.8 ps to spare at SS. The
clock pin of be_q[31] is worse than in T14 (62.5 ps at TT): its leaf driver
went to BUFx12 as the what-if said, but the resize made its net one that the
ECO reroutes, and the new route gives 70.2 ps at TT where the what-if on
T14's route gave 56.8 ps. The mesh reset synchronizer's two registers stand
52.4 ps before the mean at SS; the reset ports carry a path delay bound,
so they are no port registers for sign-off.

.. image:: images/t14b_slc_top_routed.png
   :alt: slc_top of run T14 b routed: the four banks along the south edge, the tag west of the notch, the spine between them

(Picture: flow/scripts/image.tcl on the final database, IMAGE_STAGE=6_final,
scaled to 700 pixels with ImageMagick.)

6 Run T14 b: sign-off
=====================

The top's finish ran by a direct ORFS call (fill, final report, GDS merge),
so that make's finish steps did not write the partitions' GDS again, and
its stamp was recorded after. Both partitions had been signed off again on
their GDS as the top merged it (SIGNOFF PASS each, 28 checks, the figures of
R17 c and R18 b). `signoff run` of the top with every check gives SIGNOFF
OPEN slc_top (not signed off): 27 checks pass, slack and clocks stay open
on their pending rows.

=========================  ==================================  ==================================
Item                       T14                                 T14 b
=========================  ==================================  ==================================
setup                      +2.0 ps at SS in func, met at       +2.3 ps at SS in func (+186.7 ps at
                           every corner                        TT, +283.9 ps at FF), +505.0 ps at
                                                               SS in shift; met at every corner
hold                       -15.9 ps at FF, 10 endpoints        -8.4 ps at FF, 4 of 14,186
                                                               endpoints (write_ptr[0] into
                                                               input_beat[1]/SI); +5.9 ps at SS,
                                                               +12.2 ps at TT
slew over 0.32 ns          1 pin (0.416 ns)                    none (electrical passes)
port-register skew         89.1 ps at SS, 61 of 1,234          49.5 ps at SS (t_rsp_valid), 36.7
                                                               ps at TT, 32.4 ps at FF; 0 of
                                                               1,234 over
clock slew at TT           62.5 ps, 1 pin (be_q[31])           70.2 ps, 1 pin (be_q[31])
ir (VDD, VSS)              1.89%, 1.92%                        1.92%, 1.95% (limit 2%)
drc                        pass (47 min)                       pass (258 rules, 2,737 s at 13
                                                               jobs)
lvs, routing, equiv, rtl,  pass                                pass
crossings, levels, goals
mutants                    30/30, 19/20                        30/30, 19/20
power                      215.3 mW                            215.5 mW at TT
cell area                  4,763 um2                           4,904 um2 (29,531 placed cells)
=========================  ==================================  ==================================

The port window passes with 0.5 ps to spare at SS. The hold misses and the
clock pin are those that section 5 read in the ECO's extraction and the
diagnostic sessions: the ECO's figures equal sign-off's here as well.

7 Run T14 b: flat timing, the scan-input proof and the scan shift
=================================================================

`make flat-timing` on the sign-off netlists and parasitics of R17 c, R18 b
and T14 b (worst slack, endpoints under zero):

==========  ======================  =================================================
Run         setup                   hold
==========  ======================  =================================================
func, SS    +1.1 ps, none           -48.3 ps, 318 (top to top)
func, FF    +221.3 ps, none         -78.9 ps, 791 (top to top 781, u_bank2 to top 10
                                    at -3.2 ps)
shift, SS   +428.6 ps, none         -48.3 ps, 318 (top to top)
shift, FF   +669.3 ps, none         -78.9 ps, 791 (as in func)
==========  ======================  =================================================

The tag's outputs into the top no longer miss (T14: -7.5 ps at FF on 4).
The top-to-top misses were mesh input ports into the top's port registers
in T14 (input delay counted from the whole slice's mean clock arrival,
section 8 of run record R18 b/T14); in T14 b they were not read path by
path. `make scan-func-proof` passes on T14 b's netlists in func (43 of 43
scan inputs reach only SI pins with SE at 0) and fails in shift, as it
must. `tests/scan/run.sh slc_top` passes through every chain of the final
netlists (28,809 scan flops, 849 shift cycles at 10 ns). The latency table
on final netlists was not run on T14 b.

8 What stays open
=================

- Hold at FF, -8.4 ps on 4 endpoints: a repair after the reroute (the
  stage's second pass, off at the top since trial U4) or delay cells at
  those pins would reach them, with another reroute.
- The clock pin of be_q[31]: 78.8 um from its leaf buffer, and no nearer
  leaf of its tree exists; sizing the buffer reroutes its net, whose route
  then decides the slew. A register placed nearer its leaf, or a leaf of
  its own, is the cause-level fix; neither was tried.
- The port window has 0.5 ps to spare at SS.
- Flat timing's hold on the top's own paths, counted from the slice's mean
  clock arrival, as in T14.
