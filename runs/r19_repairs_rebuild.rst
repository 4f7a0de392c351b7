..
   ============================================================================
   r19_repairs_rebuild.rst
   Run R19: design repairs, their tests, and the rebuild of the partitions
   ============================================================================

###############################################################################
Run R19: design repairs and their tests, the bank rebuilt, the tag restarted
###############################################################################

Run R19 follows six faults found by tests at the slc_top ports and by
reading the RTL: five in the tag partition and one in the register bridge.
Each fault got a test in the slice testbench, written from the
specification, that fails on the RTL before its mend and passes after it.
The build folder of the earlier runs was not available to this run, so every
level is laid out again from the committed files: the bank on its unchanged
RTL, the tag on the repaired RTL, and the top on the repaired RTL and the new
tag views.

1 The faults and their mends
============================

The table gives each fault, the rule it broke and the mend. The commits are
on the line of this record.

========================  ==========================================  ==========================================
Fault                     Cause                                       Mend (commit)
========================  ==========================================  ==========================================
A granted resend waits    every waiting entry of a set woke at a      each entry waits behind the set's newest
while later resends of    release and replays went lowest entry       entry, so a release wakes one waiter;
its set are served        first; a granted resend at T4 went ahead    a granted resend waits while any entry
(interface, section 9)    of waiting entries when no active entry     holds the set, a replay only for an
                          held the set                                active one (139e47e)
MemRead of an entry       req_out alternated between the MemWrite     a MemRead waits while a queued MemWrite
before the MemWrite of    queue and the tracker's MemRead without     slot holds its entry (d2c4004)
its own victim            regard to their entries
(interface, section 5.2)
One tag error acted on    T4 checked only the fix register, not a     a fix written to the op's set while the
twice                     fix written to the set between the op's     op is in T2 or T3 counts as a busy fix
(specification, 3.9)      T1 read and its T4                          register (a437665)
Read misses accepted at   the in-order command queue issued one       a barrier directly behind a line read
below 0.5 a cycle         item a cycle, so a barrier behind a line    that issues leaves in the same cycle
(specification, 4)        read cost a cycle                           (ae53e83)
Classes 2 and 3 never     a signed 2-bit size cast as the index of    the index is 2-bit unsigned (a712366)
granted in a four-state   the eligible classes
simulator (3.7)
rp_ack falls between      rp_ack was gated with the asynchronously    rp_ack is the flop's output; the reset
reg_clk edges at a mesh   cleared reset; a false path without a       false path to the register outputs is
reset                     mode condition hid the path                 removed with its reason (310788e)
========================  ==========================================  ==========================================

A search of the RTL for other signed size casts used as an index or in a
comparison where the sign matters found none.

2 The tests
===========

The tests are chained into the existing runs of the testbench, which stays
at twelve runs. On the RTL before the mends each test gave the message below; with the mends
every run passes (`signoff run --only lock,design,bench` at the top, 16 of 16
items). The messages were read on commit c8350a7's RTL with the new bench.

=====================  =====================================================================
Test                   Message on the RTL before the mends
=====================  =====================================================================
replay_wait            granted resend not handled in turn: resent in cycle 1647, unanswered
                       after 1,201 cycles (bound 1,200), while 40 granted resends to the same
                       set sent after it were answered
writeback_order        req_out order: MemRead of entry 5 before the MemWrite of its dirty
                       victim, whose beats left on dat_out in cycles 2095 and 2096
tag_error_once         one correctable tag error acted on more than once, reads 3 cycles
                       apart: ERR_COUNT 00000002
ack_edge               rp_ack changed to 0 at 1684.317 ns, 0.598 ns after the reg_clk edge
                       at 1683.719 ns (mesh_rst_n 0, reg_rst_n 1); reset_reg and reset_both
                       fail on the same rule, which the register master now checks in every
                       run
miss_stream            passes before and after the mend: 0.500 requests a cycle and 32.0 GB/s
                       on dat_in and dat_out
four-state check       XCHECK FAIL class 2 cycle 4366: writes to one set, 0 of 2 requests
                       answered in 4000 cycles, 2 refused, 0 granted (and class 3)
=====================  =====================================================================

The read-miss stream was not reproduced at the slice's pins. Two attempts
with different stimulus (rotating sets of a full cache, 8 to 64 tiles, memory
latency 2 to 6 cycles, credit holds on the output links) read 0.500 requests
a cycle before and after the mend, so miss_stream holds the rate but does not
fail on the RTL before it. A unit bench of the command queue in Icarus
(scratch, not committed) showed the lost cycle: five line reads among
barriers issued 2, 3, 2 and 2 cycles apart before the mend and every two
cycles after it. The figures of the workload run are unchanged (1.000
requests a cycle, 32.00 GB/s each way, 10 cycles of read-hit latency in all
16 bank and sub-array pairs).

Throughput on one contended set falls with the replay order, since each
waiter now passes through its wake-up and replay before the set is used
again: in a scratch run of eight requesters on one set the hot set served
1,187 requests in place of 1,276. The workload does not meet this case.

The four-state check now returns credits on all three output links and runs
mixed traffic of every class, with refusals, grants, fills, Comps from memory
and register accesses, after power-on and after each reset. It was seen to
fail on a copy of the RTL with dat_out_valid driven unknown and on one with
an unreset credit counter. Flat timing ends with a verdict per mode and
corner and fails on any negative slack; it has not run on this record's
layouts, so its failure on a bad input is not yet seen.

On the repaired RTL with the new tests, CI's mutant runs (commit 7ed4758)
caught 28 of 30 and 18 of 20 at the bank, 28 of 30 and 19 of 20 at the tag,
and 29 of 30 and 19 of 20 at the top, with coverage at 100% of lines and
branches at every level. Two survivors touch the repairs and have no test
yet: the tag's mutant 23 holds slot 0 of the new MemWrite queue valid in its
room term, which only slows dirty evictions, and the top's mutant 10 holds
prev_hit_active low, which now decides only for replays. A reading of the
RTL, not checked by a run, finds prev_hit_active redundant for replays in
every reachable state: a replay of set S stays allocated from its first wait
until its T4, so any request to S in T4 one cycle ahead of it sees it in its
registered set compare and cannot allocate. Mutant 10 may therefore not be
reachable from the pins. A draft test of dirty-eviction rate for mutant 23
was not measured and did not land.

Both protocol models follow the new replay order and command queue; the
pipeline model's tracker still replays the waiting entries of a set lowest
first (specification, section 13.2).

3 Bank rebuilt
==============

The bank's RTL and flow are those of run R17 c (the ECO stage's additions
since are off for the partitions). Its flow ran from synthesis to its views
at six threads on the flow files of commit c8350a7.

=========================================  ====================================
Stage                                      R19 bank
=========================================  ====================================
clock tree and repair                      3 minutes
global routing and repair                  no overflow, 14 minutes
detailed routing                           0 violations after four iterations,
                                           4,301 s, 13.8 GB
ECO extraction before repair               setup -22.0 ps at SS, hold -21.0 ps
                                           at SS and -18.6 ps at FF (10 setup,
                                           213 hold endpoints)
ECO repair and reroute                     74 delay cells, 476 nets touched,
                                           reroute 1,450 s; then 2 threshold
                                           swaps and a second pass on 4 nets
ECO extraction after                       setup +0.3 ps at SS, hold +14.6 ps
                                           at SS and +1.6 ps at FF
=========================================  ====================================

The figures after the ECO equal R17 c's.

.. image:: images/r19_slc_bank_routed.png
   :width: 250

The bank's sign-off on the sign-off files of commit 7ed4758 gave SIGNOFF PASS
slc_bank, 28 checks passing, recorded in runs/signoff.csv: setup +0.3 ps at
SS, hold +1.6 ps at FF, +8.4 ps at TT and +18.8 ps at SS, port-register skew
40.0 ps, clock slew 22.3 ps at TT, ir 0.81%, 20,638 placed cells and
3,235 um2, mutants 28 of 30 and 18 of 20. Its first sign-off, on commit
2443e20, failed only gatesim: the register master requires rp_ack low from
the second reg_clk edge of a reset, and with rp_ack now straight from its
flop a run from an unknown state met rp_ack high at the second edge of the
power-on reset in every seed-1 start, because a reset held from time zero
has no falling edge and clears the reset synchronizers only at the first
edge. The master now judges such a reset one edge later (commit 7ed4758),
and gatesim passed 24 of 24.

4 Tag restarted
===============

The tag's flow on the repaired RTL started from synthesis at eight threads
(commit ecab418's RTL, the flow files of commit c8350a7).

=========================================  ====================================
Stage                                      R19 tag
=========================================  ====================================
synthesis                                  29,870 cells (29,352 on the RTL
                                           before the repairs)
placement and repair                       setup +0.2 ps at SS with ideal
                                           clocks
repair after the clock tree, setup         -206.4 ps on 1,260 endpoints at the
                                           start (clock-gate enables first),
                                           +1.5 ps at SS after 1,400
                                           iterations (60 minutes), short of
                                           the 10 ps margin on 4 endpoints
repair after the clock tree, hold          -15.8 ps at the start on 566
                                           endpoints, then -9.1 ps on
                                           cfg_mem_node_q[5]/D from the 70th
                                           iteration on, with no change in
                                           TNS while 342 more hold buffers
                                           went in
=========================================  ====================================

Global routing ended with no overflow after its extra iterations (305,926
um of wire), and
its repair (2,198 s) took setup at SS from -179.3 ps on 1,053 endpoints
(the class log's rows first) to +3.0 ps, 2 endpoints short of the margin,
and left hold at -12.5 ps on cfg_mem_node_q[4]/D after 58 hold buffers.
Detailed routing started after it and had not ended when this record was
written. The ECO, the
views and the tag's sign-off have not run on the repaired RTL; neither has
the top, flat timing, the scan shift nor the latency table.

A diagnostic session on the tree's database (4_cts.odb, placement
parasitics, the flow mode; a scratch script) read the stalled input:

- t_cfg_mem_node[5] into cfg_mem_node_q[5] misses hold by 40.9 ps at FF
  and 48.1 ps at SS. Its input budget counts from the port reference
  register u_tracker.g_entry[16].u_entry.blocker_q[2], which sits behind an
  entry's clock gate at 218.0 ps at FF, while cfg_mem_node_q[5] hangs on a
  leaf of the register tree at 288.8 ps. About 70 ps of clock skew is more
  than hold cells on a port input can carry.
- The same register ends scan chain 1, and its path to scan_out[1] misses
  the output budget by 23.3 ps at SS, counted from the same reference.

In this tree the reference register of the port budgets sits behind a
clock gate, and port registers on the register tree stand far from it. Where
the reference stood in R18's tree was not kept. The
port-register clock edits of the flow, not hold cells, are where this is to
be mended; nothing was changed in this run.
