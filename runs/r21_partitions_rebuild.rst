..
   ============================================================================
   r21_partitions_rebuild.rst
   Run R21: the bank and the tag laid out again on the repaired RTL
   ============================================================================

###############################################################################
Run R21: the bank and the tag laid out on the repaired RTL, the tag routing
###############################################################################

Run R21 lays out both partitions again from synthesis, on an empty build
folder, with the RTL of run R19 (the six repairs) and the flow files of
commit ff7fa97, which equal those of R19 for both partitions. The bank ran at
six threads and the tag at eight, side by side. Commit 8069dca changed the
tag's ECO settings before its ECO (section 3.2), which did not run in the
time of this record. An earlier attempt at the same
runs, R20, was lost with its build folder before anything of it was
recorded; R21 repeats it. Flow figures are in the flow mode (func clocks,
scan enable free, SS and FF together); sign-off figures are those of
`signoff run` in its own modes, one corner a session. Diagnostic sessions
were OpenROAD sessions on the databases named, with scratch scripts that are
not committed.

1 Tests and models
==================

1.1 Test victim_queue
---------------------

The specification now states, in section 4, that a victim read waits for a
place in the two-place MemWrite queue (commit 3a1af35). Test victim_queue
(commit 26d1256, specification section 13.1) fills eight sets with dirty
lines, holds the req_out credits at one and then returns them one at a time,
and checks at every quiet point that no more dirty victims have been read out
on dat_out than MemWrites have left the tag plus the two places of the queue.
It is chained after writeback_order in the victim run of every level
(design.json and the partition configurations).

On a copy of the tag RTL with mutant 23 of the tag's mutant run applied
(slot 0 of the MemWrite queue held valid in its room term), the victim run
failed with

.. code-block:: text

   BENCH FAIL cycle 21641: victim_queue: after 1 req_out credits 4 dirty
   victims were read out and 3 MemWrites had left the tag ... a victim read
   waited with 1 MemWrites in the 2-place queue

and on the RTL every run passed. `make bench` (`signoff run --only
lock,design,bench`) passed at the top, the bank and the tag on commit
75450d1. CI on a clean clone of commit 75450d1 (JOBS=6, 33.5 minutes beside
both flow runs) caught, in its mutant runs:

=========  =======================  =======================  ===============================
Level      All mutants              Control mutants          Survivors
=========  =======================  =======================  ===============================
slc_bank   28 of 30                 18 of 20                 18, 29; control 96, 99
slc_tag    29 of 30 (R19: 28)       19 of 20                 17; control 102
slc_top    29 of 30                 19 of 20                 10; control 92
=========  =======================  =======================  ===============================

Tag mutant 23 is now caught. The test's weaknesses: it assumes that the port
buffer on dat_out is full at each quiet point it checks; its quiet window of
60 cycles was chosen, not derived; it runs one scenario with one seed; a
failing run prints several failure lines; and another kind of victim stall
could give the same message.

1.2 Pipeline model
------------------

The pipeline model's tracker now keeps the per-set queue of the tag RTL
(commit 0295b07): a granted request waits behind the newest entry of its set,
a replay waits only for an active entry, and a release wakes only the entry
waiting on it, through a register. It checks the order in which the waiting
entries of a set are served. The fills configuration runs once per watched
line. On commit 75450d1, `make -C model model` (four threads) found no error
in any of its five runs (protocol 140 s, evict 57 s, the three fills runs 33
to 37 s), and `make -C model mutants` failed all ten switch runs on their
expected properties, the two new pipeline switches included (Apse-SLC
protocol models, sections 4 and 5).

2 Bank
======

The bank's flow repeated R19 at six threads, figure for figure:

=========================================  ====================================
Stage                                      R21 bank
=========================================  ====================================
clock tree and repair (3 minutes)          setup -5.6 ps, hold -5.9 ps; 702
                                           port registers, the latest 55.9 ps
                                           after the mean of 293.4 ps at SS, 2
                                           moved one stage up
global routing and repair (15 minutes)     no overflow, 312,186 um
detailed routing                           0 violations, 4,592 s
ECO extraction before repair               setup -22.0 ps at SS, hold -21.0 ps
                                           at SS and -18.6 ps at FF (10 setup,
                                           213 hold endpoints)
ECO repair and reroute                     222 cells added, 13 resized, 1
                                           removed, 476 nets touched; reroute
                                           1,532 s; two threshold swaps and a
                                           second pass on 4 nets (reroute
                                           1,504 s)
ECO extraction after                       setup +0.3 ps at SS, hold +14.6 ps
                                           at SS and +1.6 ps at FF
=========================================  ====================================

.. image:: images/r21_slc_bank_routed.png
   :width: 250

The bank's sign-off (`make signoff-slc_bank RECORD=--record`, the sign-off
files of commit 8069dca, unchanged since R19's) gave SIGNOFF PASS slc_bank,
28 checks passing, with R19's figures to the last digit, so runs/signoff.csv
is unchanged: setup +0.3 ps at SS (b_cmd_valid into u_read.cmd_valid_q),
hold +1.6 ps at FF, +8.4 ps at TT and +18.8 ps at SS (b_cmd_sub[0] into
u_read.cmd_sub_q[0]), port-register skew 40.0 ps at SS, clock slew 22.3 ps at
TT, ir 0.81%, 16,562 logic cells and 3,235.5 um2 of placed cells, mutants
28 of 30 and 18 of 20. The scan shift on its final netlist
(`tests/scan/run.sh slc_bank`) passed: six chains, 4,019 scan flops, 734
shift cycles at 10 ns.

3 Tag
=====

3.1 To the clock tree
---------------------

The tag's synthesis gave 29,870 cells, as in R19. Its repair after the clock
tree (cts_post.tcl, 4,535 s while CI and the bank's routing shared the
machine) took setup at SS from 1,260 endpoints under the margin to +1.5 ps
and left hold at -9.1 ps (TNS -275.4 ps) on cfg_mem_node_q[5]/D after 412
hold buffers, the figures of R19: the tag's flow repeats exactly at eight
threads. The tree trim took three delay buffers out, and the 352 port
registers stood at most 5.6 ps after the slow-corner mean of 397.7 ps, so
none moved up the tree.

3.2 Why the configuration inputs miss hold
------------------------------------------

A diagnostic session on R21's 4_cts.odb (the flow mode, placement
parasitics, the SDC read again after the tree) read the seven inputs
t_cfg_mem_node into cfg_mem_node_q at -11.2 to -14.2 ps of hold at SS, each
with 56.4 to 70.9 ps of setup. The worst path at SS:

==================================================  =========  =========
Point                                               Early      Late
==================================================  =========  =========
mesh_clk at the port                                91.1       102.0
reference register u_tracker.g_entry[16].u_entry.   374.7
blocker_q[2]/CLK, behind the entry's request
clock gate
data at cfg_mem_node_q[5]/D (input hold 30 ps,      431.5
port buffer 25.3 ps)
cfg_mem_node_q[5]/CLK on the free register tree                427.8
(behind delaybuf_6 and delaybuf_7)
required (uncertainty 10 ps, hold time 7.9 ps)                 445.7
==================================================  =========  =========

The reference register that the port budgets count from (the register
nearest the mean arrival at every corner) and the port register share only
the clock port, so the 5% early and late derates act on about 400 ps of
separate tree on each side: about 40 of the 53.1 ps between the two clock
edges at SS, and about 22 of 41.5 ps at FF, where the slack is -11.7 ps. Both
registers stand within about 10 ps of the slow-corner mean midway between
early and late. Section 4 of
run record R19 read the same miss as a port register 70 ps late and put the
mend in the port-register clock edits; that reading is withdrawn.

In the same session `repair_timing -hold` (margin 5 ps) reported 101
endpoints under the margin and inserted nothing in 100 iterations, and one
HB1xp67 put at cfg_mem_node_q[5]/D by insert_buffer took the endpoint to
+0.5 ps of hold with 42.7 ps of setup left. The ECO inserts such cells at the
endpoint pins where the setup allows (eco_hold_pins), so the miss is left to
it. A debug trace of the resizer's hold repair on the same database
(`set_debug_level RSZ repair_hold 3`, one pass) shows it reaching the port
buffer's output input157/Y as the driver to buffer (hold -5.3 ps rising and
-14.2 ps falling, setup 70.9 and 74.7 ps) and then inserting nothing, with no
insertion tried; the same holds for the other configuration inputs. The
buffer cell that the repair chose and its delay were not read, so which of
its conditions refuses the insertion is not established.

The tag's ECO settings (flow/slc_tag/eco_clock.tcl) bypassed
delaybuf_13_mesh_clk, a buffer of the tree before the repairs; the tree of
the repaired RTL has no such buffer, and the ECO would have stopped on it.
Commit 8069dca takes the bypass out before the ECO ran.

3.3 Global and detailed routing
-------------------------------

Global routing ended with no overflow after its extra iterations (305,926
um), and its repair (the stage took 52 minutes) took setup at SS from 1,053
endpoints under the margin to +3.0 ps, 2 endpoints short of the 10 ps margin,
and left hold at -12.5 ps on cfg_mem_node_q[4]/D after 58 hold buffers, as
in R19. Detailed routing at eight threads then stood at 16,051 violations
after its first iteration (36 minutes), 2,977 after the second (52 minutes)
and 2,400 after the third (38 minutes), then 164, 30 and 19 after the
fourth to sixth (24, 9 and 14 minutes); the seventh iteration was running,
after 3 hours of routing, when this record was written. R18's tag, on the
RTL before the repairs, had routed clean in 73 minutes. Part of the time the machine
also ran CI and the bank's sign-off beside it.

The global route needed nine extra iterations to remove its overflow. Its
congestion report at the fifth of them lists 443 gcells over capacity, all
but 9 of them horizontal ones at x 50 to 80 um and y 80 to 110 um, with a
capacity of 0: over and beside the north ways of the middle way columns
(u_ways_low g_way[3] and u_ways_high g_way[1], placed at x 53.1 and 62.0 um
from y 77.6 um), whose macros block M1 to M4. The final global route has no
overflow. The detailed router's violations
were not read by place, since its report is written at its end.

The ECO, the finish, the views and the tag's sign-off had not run when this
record was written, so the tag on the repaired RTL is not signed off and
the ECO's mend of the configuration inputs is not yet seen on a routed
database.

4 Not done
==========

- The top was not laid out on the repaired RTL and the R21 views. From an
  empty build folder, the bank (about 2.5 hours to its views at six
  threads) and the tag (about 4 hours at eight) come before the top, whose
  synthesis reads both partitions' views. In run T14 the top's global
  routing alone took 63 minutes and its detailed routing 58.5 minutes, and
  its drc took 77.5 minutes at four threads on T13 b's GDS. The three levels
  with their sign-offs do not fit in one working period of eight hours from
  an empty build folder, and the build folder of the earlier runs was not
  available to this run.
- Flat timing, the scan-input proof, the scan shift through every chain and
  the latency table on final netlists need the top and did not run. Flat
  timing's verdict has therefore still not been seen to fail on a design.
- The condition under which the resizer's hold repair refuses a buffer
  after the port buffers of t_cfg_mem_node is not established (section
  3.2).
