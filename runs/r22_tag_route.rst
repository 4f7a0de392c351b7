..
   ============================================================================
   r22_tag_route.rst
   Run R22: the tag routed, repaired and signed off on the repaired RTL
   ============================================================================

###############################################################################
Run R22: the tag routed and signed off on the repaired RTL
###############################################################################

Run R22 takes the tag of run R21 on from its kept global route. The build
folder of R21 was still in place, so the tag's synthesis, floorplan,
placement, clock tree and global route are R21's (flow files of commit
ff7fa97, the RTL of the six repairs of run R19). Detailed routing ran again
from R21's 5_1_grt.odb at twelve threads, by a direct ORFS call, since the
route stage of the flow Makefile cleans its global route when the stage has
no stamp; the stamps were recorded after it (`make route-slc_tag
SLC_ADOPT=1`). The ECO, finish and views then ran through `make
abstract-slc_tag` at fourteen threads on the flow files of commit 54ec8e3.
Flow figures are in the flow mode (func clocks, scan enable free, SS and FF
together); sign-off figures are those of `signoff run`, one corner a session.

1 Detailed routing
==================

The router's first iterations gave R21's counts to the violation, although
R21 ran at eight threads, and it reached 0 violations after its tenth
iteration, 3 h 47 min after the start:

=========  ==========================  ==========  ==============
Iteration  Kind                        Violations  Elapsed
=========  ==========================  ==========  ==============
0          optimization                16,051      30.8 min
1          optimization                2,977       46.6 min
2          optimization                2,400       36.7 min
3          optimization                164         27.8 min
4          optimization                30          11.1 min
5          guides tiles                19          13.0 min
6          guides tiles                11          13.9 min
7          guides tiles                11          13.8 min
8          stubborn tiles              1           31.6 min
9          guides tiles                0           2.1 min
=========  ==========================  ==========  ==============

The routed database has 242,426 um of wire and 399,839 vias, on M2 to M5
only (the partition's layers). From the fifth iteration on the router used
about one thread: the few tiles left to route lie in the congested region
that run record R21, section 3.3, found over and beside the north ways of
the middle way columns, whose macros block M1 to M4 up to the north edge.
R18's tag, on the RTL before the repairs and the same floorplan, had 2,664
violations after its first iteration and routed clean in 73 minutes. What in
the repaired RTL adds the crossings there was not examined.

2 ECO
=====

The ECO stage (eco.tcl, the tag's settings of flow/slc_tag/eco_clock.tcl
at commit 8069dca, which bypass no clock buffer) read the routed database
in its own extraction and repaired it. Its first attempt stopped in the
reroute at a pin without access point (DRT-1231, net8045 at the scan enable
pin of u_tracker.g_entry[13].u_entry.tag[10]), and make ran the stage again
in a new session with that net rerouted, as the stage provides:

=========================================  ====================================
Step                                       R22 tag
=========================================  ====================================
extraction before repair                   setup -13.8 ps at SS (94
                                           endpoints), hold -5.2 ps at SS
                                           (cfg_mem_node_q[5]/D) and -1.4 ps
                                           at FF (41 endpoints), 6 slew pins
repair                                     147 cells added, 158 resized, 16
                                           delay cells at endpoint pins in
                                           the first hold round, 742 nets
                                           touched
reroute (second attempt)                   1,819, 121, 100, 15, 15 and 0
                                           violations, 979 s at 14 threads
extraction after the reroute               setup -4.2 ps at SS (7
                                           endpoints), hold +9.7 ps at SS and
                                           +8.2 ps at FF, no slew pin
threshold swaps and second pass            8 swaps; the second pass found 1
                                           setup miss and touched no net
extraction after the stage                 setup -0.5 ps at SS on 1 endpoint
                                           (t_err_uncorrectable, an output
                                           port), +38.4 ps at FF; hold +9.7 ps
                                           at SS and +8.2 ps at FF
stage time                                 1,860 s for the second attempt
=========================================  ====================================

The configuration inputs that missed hold after the tree (t_cfg_mem_node,
-14.2 ps at SS on R21's tree database) read -5.2 ps at their worst on the
routed database and are met after the delay cells at their endpoint pins.

3 Sign-off
==========

`make signoff-slc_tag RECORD=--record` (the sign-off files of commit
54ec8e3, twelve jobs) on the final database gives SIGNOFF FAIL slc_tag.
The checks that fail:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
     fail SS: 39 of 33820 loaded nets have no or partial parasitics
     (unrouted or open?): net5043, _00616_, _08066_, _08082_, _08127_ and
     34 more
   FAIL  slack        34 of 36 items passed
     fail output_setup/func/SS: -0.000113 ns (at least 0),
     t_err_uncorrectable$_DFFE_PP_/QN to t_err_uncorrectable
   FAIL  lvs          6 of 7 items passed
     fail opens: 39 of 33937 nets open: _15799_ (_37629_/Y on M1 at
     103.366 43.704 um does not reach _45184_/A), ...

The 39 open nets have no wire at all in the ECO's database. A diagnostic
session (scratch script) read nine of them: each had its wire on the routed
database 5_2_route.odb (47 to 223 um of wire) and none on 5_3_fillcell.odb
and 6_final.odb. The ECO destroys the wires of the nets it touched before
its incremental global route and reroute, and these nets came out of the
reroute with no wire, while the router reported 0 violations; the ECO's own
extraction does not look for unrouted nets, so its figures above leave them
out. Whether they are touched nets without guides from the incremental global
route (run with congestion allowed), or nets of the first attempt's session,
was not established. The output miss of t_err_uncorrectable equals the ECO's
own reading (-0.5 ps in the flow's units, -0.1 ps in sign-off's).

The full run ended SIGNOFF FAIL slc_tag: 24 checks pass, and routing
(the same 39 opens), lvs, parasitics and slack fail. drc (36 of 156
windows), ir, electrical, clocks, equivalence, bench and mutants (29 of 30
and 19 of 20, survivors 17 and control 102) pass. runs/signoff.csv keeps
its earlier figures, since this run is not signed off. The scan shift on the
final netlist (`tests/scan/run.sh slc_tag`) passes: ten chains, 6,412 scan
flops.

.. image:: images/r22_slc_tag_routed.png
   :width: 300

(Picture: flow/scripts/image.tcl on the final database, IMAGE_STAGE=6_final,
600 pixels, reduced to 128 colours with ImageMagick.)

4 Flow change: an unchanged finish stage keeps its GDS
======================================================

Every make of a level, or of the top, whose prerequisites include the
partitions' finish stages, merged each partition's GDS again and reran its
final report, because ORFS's GDS merge depends on the phony target
check-klayout. The GDS then carried a new date in its header, so a partition
signed off before the top's make no longer matched its GDS (run record T14
b, section 6, worked round it by a direct ORFS call). Commit 5631c00 skips
the ORFS call of an unchanged finish stage whose final GDS exists. On a copy
of R21's bank build folder, `make finish-slc_bank` changed the GDS's checksum
before the change (3.5 minutes, final report and merge) and left the GDS,
the SPEF and the database byte for byte the same after it (5 s).

5 Test miss_stream and the read-miss rate
=========================================

Test miss_stream now also counts the req_in flits and the cycles without a
req_in credit over its window, and fails unless every cycle carries a
request or has no credit (commit 022a8c4). On the RTL of this run it
prints

.. code-block:: text

   miss_stream: 2000 read misses accepted in 4000 cycles (0.500 a cycle),
   dat_in 32.0 GB/s, dat_out 32.0 GB/s, 118 RetryAck in the run
   miss_stream: req_in carried 2000 requests and waited for a credit in
   2000 cycles of the window

so the stream is offered at the credit rate and its limit is the tag-write
slot of each miss. A scratch copy that offered one request every third cycle
failed on the new check (req_in idle with a credit in 2,667 of 4,000
cycles). The test reads the same figures on the command queue before its
repair (the RTL of commit ae53e83's parent), so it still does not fail before
that repair. Scratch runs with 6 to 64 tiles, memory latencies of 1 to 10
cycles, other set strides and credit holds on dat_out read the same rate on
both queues in every case but one: with dat_out credits held 10 of every 50
cycles and 12 tiles, 1,569 line reads left in the window against 1,492
before the repair, about 5%, which no bar derived from the rule measures.
With this stimulus the command queue holds one item at a time, so the
repaired pairing of a barrier with a line read never acts.

The same scratch runs found that a read-miss stream at the credit rate from
64 requesters falls to 0.33 requests a cycle, and stays there, once memory
answers in 4 cycles or more or after one 50-cycle hold of the dat_out
credits, on both queues. The stream at 0.5 a cycle already holds 23.5 of
the 24 tracker entries on average, so the first refusal leaves a class log
non-empty, and every later request is then refused once and granted later,
taking a second T1 slot. No test covers this case.

CI on a clean clone of commit 54ec8e3 passed in 37.0 minutes at JOBS=3,
beside the tag's detailed routing, with the mutant figures of R21 (bank
28/30 and 18/20, tag 29/30 and 19/20, top 29/30 and 19/20).

6 Trial of the top on the tag's global-route views
==================================================

A trial of the top (scratch script, build folder of its own) ran on views of
the tag written from R21's 5_1_grt.odb (abstract.tcl, SLC_ABSTRACT_STAGE
5_1_grt) and the R21 bank views, at ten threads beside the tag's routing.
Synthesis to the clock tree took about 15 minutes. The repair after the
tree ended at setup +11.4 ps (82 endpoints under the margin at the start,
worst at u_data_in.g_bank[3].u_gate.u_icg/ENA) and hold +11.5 ps against a
15 ps margin, after 34 hold buffers; cts_trim_branches moved 22 far
registers to nearer leaves (u_data_in.g_bank[0].data_q[250] from 83.5 to
39.0 um), and the tree's 1,319 port registers stood at most 77.5 ps after
their mean of 721.0 ps. The global route removed its overflow in 12 extra
iterations; its repair_design was still running after 77 minutes when the
trial was stopped to give the tag's ECO the machine. These are figures on
views that the top will not use, and nothing of the trial is kept.

7 Not done
==========

- The tag is not signed off: its ECO left 39 nets without wire, which a
  reroute of those nets on the ECO's database, or the ECO stage again with a
  check for unrouted nets after its reroute, would mend, with the output
  setup of t_err_uncorrectable (-0.1 ps at SS). Neither was run: the stage
  takes about 31 minutes and sign-off about 30, and they did not fit before
  this record.
- The top was not laid out on the repaired RTL and the tag's views of R22,
  so flat timing, the scan-input proof, the scan shift through the top and
  the latency table on final netlists did not run. Flat timing has still not
  been seen to fail on a design.
- Why the repaired RTL routes so much slower in the tag than R18's was not
  examined.
