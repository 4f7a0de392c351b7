..
   ============================================================================
   r23_queue_pairing_tag.rst
   Run R23: barrier pairing, tag density trial and ECO wiring check
   ============================================================================

###############################################################################
Run R23: barrier pairing in the command queue, the tag laid out again
###############################################################################

Run R23 takes the tag partition through a new layout on the RTL with the
command queue's second pairing (commit fcc30dd), tries a lower placement
density for the tag's slow detailed routing, and mends the ECO stage that
left 39 nets without wire in run R22. Flow figures are in the flow mode
(func clocks, scan enable free); diagnostic sessions were OpenROAD sessions
on the databases named, with scratch scripts that are not committed.

1 Command queue: a barrier at the head issues with the read behind it
======================================================================

A barrier took an issue cycle of its own when it stood at the head of the
bank command queue, even where the plain line read directly behind it could
have issued in the same cycle. After a line read that issued with a barrier
behind it, a second barrier issued in the read's second dat_out cycle and a
third alone in the next free one, so dat_out lost a cycle that a stream at
one line every two cycles never recovers. Commit fcc30dd issues a barrier at
the head together with a plain line read behind it when that read may issue
(two credits, data out free, no gap request for its sub-array); the command
register then takes the second row. A victim read still pairs with nothing,
because it reports its entry to the tracker as a barrier does. The
specification, section 4, states the rule. The pipeline model's
configurations hold two queued items, and a barrier at the head with a read
behind it at the start of a cycle needs three, so the model does not reach
the new pairing (Apse-SLC protocol models, section 3.5).

Test miss_slots (commit 492cc7c, specification section 13.1) streams read
misses to rotating sets of a full cache, each from a random one of 24 to 40
tiles in a random class with per-variant weights, in twelve windows of
4,000 cycles, and counts the T1 slots in use (two for an accepted miss, one
for a refusal). It fails unless every window uses them in at least 99.5% of
its cycles, and unless req_in idles only for lack of a credit. The random
tile and class reorder the stream, so that barriers stand ahead of line
reads in the queue; with each request in a free tile and class, the stream
reached the slice in set order and the design before the repair used every
slot. On the RTL before commit fcc30dd the tag's bench (`signoff run
--only lock,design,bench`) failed with

.. code-block:: text

   BENCH FAIL cycle 91164: T1 slots idle in a read miss stream: variant 5
   used them in 98.67% of the window, at least 99.5% in every variant (36
   tiles, class weights 2 1 3 2: 1967 read misses accepted (0.4918 a
   cycle), 13 refused, T1 slots in use in 98.67% of 4000 cycles, dat_in
   31.5 GB/s, dat_out 31.5 GB/s)

The same twelve variants gave the figures below before and after the
repair; the bench passes after it at the tag, the bank and the top.

=======  =====  ==============================  ==============================
Variant  Tiles  Before: accepted, refused, T1   After: accepted, refused, T1
=======  =====  ==============================  ==============================
0        33     1,962, 36, 99.00%               1,986, 28, 100.00%
1        38     1,981, 21, 99.58%               1,987, 19, 99.83%
2        29     1,970, 26, 99.15%               1,993, 16, 100.05%
3        34     1,974, 6, 98.85%                1,990, 17, 99.92%
4        37     1,966, 29, 99.02%               1,986, 27, 99.98%
5        36     1,967, 13, 98.67%               1,990, 17, 99.92%
6        33     1,974, 11, 98.98%               1,994, 13, 100.03%
7        28     1,967, 21, 98.88%               1,992, 14, 99.95%
8        28     1,972, 38, 99.55%               1,982, 35, 99.98%
9        24     1,964, 48, 99.40%               1,981, 37, 99.98%
10       34     1,981, 17, 99.48%               1,997, 8, 100.05%
11       37     1,975, 19, 99.22%               1,988, 26, 100.05%
=======  =====  ==============================  ==============================

Over 60 variants in scratch runs of the simulator, 44 fell under the bar
before the repair and none after it (worst 99.83%). dat_in and dat_out
carry 31.7 to 31.9 GB/s after it. The fills run with the new test takes
6.2 to 7.2 s. The test's weaknesses: the 99.5% bar allows for the window
edges and is not derived; refusals count as used slots, and the accepted
rate is printed but held only by test miss_stream; the tile model frees a
tile's class at the second beat of the read data, not the first; the
reordering depends on the tile range, the backlog of four and the cap of 64
waiting requests; one seed runs in the bench; and the failing run was the
test's files on the RTL before the repair, which no commit holds.

2 Tag at a placement density of 0.50
====================================

2.1 Why
-------

A density map of R21's globally routed tag (scratch script, cell area in
6 um bins) showed both logic columns empty above y = 96 um, while bins
further south reached 70 to 91% after the global route's repair. The cells
take 42% of the free core after global placement and 45% after the global
route, so the common target density of 0.62 leaves about a quarter of the
free core empty. Commit ec7006f set the tag's target density to 0.50.

2.2 Result
----------

The tag ran from synthesis at eight threads on commit ec7006f. Placement
filled both columns up to the north edge, most bins at 30 to 50%.

=========================================  ==================  ==================
Stage                                      R21 (0.62)          R23 (0.50)
=========================================  ==================  ==================
placed timing at SS                        -5.8 ps, TNS -26.5  -6.3 ps, TNS -85.9
clock tree repair                          +1.5 ps setup,      +3.6 ps setup,
                                           -9.1 ps hold        -18.5 ps hold
                                           (77 min)            (53 min)
port registers at the tree                 mean 397.7 ps,      mean 453.9 ps,
                                           latest +5.6 ps      latest +21.9 ps
global route                               no overflow,        no overflow,
                                           305,926 um          338,696 um
global route repair                        +3.0 ps setup,      -39.1 ps setup
                                           -12.5 ps hold       (179 endpoints),
                                                               -21.5 ps hold
detailed route, first iteration            16,051 violations   15,055 violations
=========================================  ==================  ==================

The first iteration of the detailed router ended within 7% of R22's count,
so the empty north band was not what slows the tag's routing, and the run
was stopped in the second iteration. The spread lengthened the gated clock
branches instead. A session on R23's 5_1_grt.odb (slow corner, placement
parasitics) read every one of the worst 40 setup paths from an input port
into its port register:

.. code-block:: text

   546.4 ^ u_tracker.g_entry[12].u_entry.dirty_hit_q$_DFF_P_/CLK (reference)
   800.0 1346.4 ^ input external delay
   1392.6   data arrival time (t_gap_req[14] into gap_q[14])
   1419.1 ^ gap_q[14]$_SDFF_PN0_/CLK
   -39.1   slack (VIOLATED)

The port budgets count from the register nearest the mean clock arrival,
which after the global route stood behind a tracker entry's clock gate,
about 127 ps after the free tree's port registers. Commit 3b3287c returns
the tag to the common 0.62.

3 Tag at 0.62 on the repaired RTL
=================================

The tag then ran again from R23's synthesis at the common density, by
direct ORFS calls at six threads in a build folder of its own with the flow
files of commit 3b3287c (PLACE_DENSITY given as 0.62 on the command line,
which is what that commit's settings give). That folder then became the
tag's build folder, with the stamps of synthesis to the clock tree
recorded (`make cts-slc_tag SLC_ADOPT=1`).

=========================================  ====================================
Stage                                      R23 at 0.62
=========================================  ====================================
placed timing at SS                        -4.7 ps, TNS -34.3 ps
clock tree and repair (54 min)             setup +1.7 ps, hold -59.1 ps (TNS
                                           -891.6 ps) on scan_in[2] into
                                           u_grant.g_class[2].u_log.g_row[17].
                                           row_q[1]/SI; 351 port registers,
                                           mean 418.0 ps, latest 59.3 ps after
                                           it, one moved one stage up
global route (42 min with repair)          no overflow after extra
                                           iterations, 310,718 um; 34,815
                                           cells, 5,334 um2
global route repair                        setup -2.3 ps (7 endpoints under
                                           the 10 ps margin), hold -51.0 ps
                                           on the same chain head after 107
                                           hold buffers
=========================================  ====================================

The hold misses are scan inputs into class-log chain heads. After the tree
at SS, such a head's clock arrives behind its row's clock gate 116 ps after
the port budgets' reference register, which stands on the free register
tree (502.0 against 386.0 ps). The flow's hold repair does not reach them. The ECO's
delay cells at endpoint pins are made for this case (eco_pass2_hold_pins in
the tag's ECO settings), and R22's ECO mended the configuration inputs the
same way.

.. image:: images/r23_slc_tag_grt.png
   :width: 300

(Picture: flow/scripts/image.tcl on 5_1_grt.odb, IMAGE_STAGE=5_1_grt, 600
pixels, reduced to 128 colours with ImageMagick. The cells stand south of
y = 96 um in both logic columns, as in R21.)

Detailed routing did not start: R22 took 3 h 47 min at twelve threads, and
the run would have been cut off with the working period.

4 ECO: nets without wire
========================

The database that the ECO stage writes after its first reroute
(eco_routed.odb) of run R22 has no signal net without wire, and the final
database has 39, so the wires went in the stage's second pass, which found
one setup miss and counted no touched net. Commit 521eaf5 adds every signal
net of two or more pins without wire to the nets that the second pass
reroutes, and ends the stage with an error when design_is_routed finds an
unrouted net. On R22's final database design_is_routed lists the 39 nets
(ODB-0232) and returns 0; on its routed database it returns 1.

The ECO stage ran again on a copy of R22's build folder (its 5_2_route.odb,
six threads, the strip file of R22's first attempt in place):

=========================================  ====================================
Step                                       R22 again, commit 521eaf5
=========================================  ====================================
repair and first reroute                   as in R22: 147 cells added, 158
                                           resized, 742 nets touched; 1,819
                                           to 0 violations (2,047 s)
second pass                                1 setup miss; 39 nets without wire
                                           after its repair, 0 touched
reroute of the 39 nets                     169, 22, 5, 3, 3 and 0 violations
                                           (1,559 s)
end of stage                               no net without wire; setup -0.5 ps
                                           on t_err_uncorrectable, hold met
stage time                                 5,144 s
=========================================  ====================================

The nets lost their wire before the pass's incremental global route ended,
so the pass's timing repair, or the estimate ahead of it, took them off;
which of the two was not established. R22's layout is of the RTL before
commit fcc30dd, so it was not signed off again.

5 Flat timing target
====================

The Makefile's flat-timing recipe put the removal of the old report after
the line continuation of the FLAT_MODE, FLAT_CORNER, FLAT_SIGNOFF,
FLAT_PROJECT and FLAT_REPORT settings, so they went to rm and sta stopped on
'FLAT_REPORT is not set' in every mode and corner. Commit 3c436ed moves the
removal ahead. `make flat-timing-func-SS` on this build folder now reaches
the netlist read and stops on the missing top netlist:

.. code-block:: text

   Error: flat_timing.tcl, 11 flat_load.tcl: missing
   /work/main/build/signoff/slc_top/layout/final.v

No top layout of this RTL exists, so flat timing has not reached its verdict
on final netlists.

6 Not done
==========

- The tag on this RTL was not routed, repaired, finished or signed off,
  and the top was not laid out on it, so the sign-offs, flat timing, the
  scan-input proof, the scan shift and the latency table did not run on
  the repaired design.
- Why the repaired RTL routes so much slower in the tag than R18's RTL is
  still not established; the density trial rules out the empty north band
  of the placement.
- Which step of the ECO's second pass took the 39 nets' wires off was not
  established (section 4).
- R22's layout was not signed off again after the ECO's rerun, since its
  RTL is not the one of this commit.
- CI's mutant run of the tag (clean clone of commit 7b0a4cc) caught 29 of
  30 and 18 of 20 control mutants. Control mutant 96, the gap request of the
  read behind a barrier ignored when the two pair ('~second_gap' stuck at
  1), is new with this repair and survives: no test puts a gap request on
  the sub-array of a read that pairs with a barrier ahead of it.
