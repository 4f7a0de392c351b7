..
   ============================================================================
   r18b_t14_eco_restart.rst
   Run R18 b (the tag's ECO on R18's routed database, restarted after a
   router stop) and run T14 (the top against the R18 b views)
   ============================================================================

###############################################################################
Runs R18 b and T14: the ECO's stopped route, and the top on the new views
###############################################################################

Run R18 b is the ECO stage of run R18 run again on R18's routed database
(5_2_route.odb of commit 44fe9a0's flow) with the stage of commit 6587ea3.
Run T14 rebuilds the top from synthesis on commit d7e4674 against the bank
of run R17 c and the tag views of run R18 as they stood then (the ECO that
kept its routing); its later stages read the R18 b views (section 5).
Flow figures are in the flow mode (func clocks, scan enable free, SS and FF
together); sign-off figures are `signoff run` in its own modes, one corner a
session. Diagnostic sessions were OpenROAD sessions on copies of the
databases named, with scratch scripts that are not committed.

1 Why the tag's ECO could not reroute
=====================================

R18's first ECO (run record R18/T14, section 9) added 90 cells, and its
reroute stood at 544 to 564 violations through every later round. Read
again, its log shows the first route stopping, not failing to converge:

.. code-block:: text

       Completing 50% with 335 violations.
   [ERROR DRT-1231] Pin u_grant.g_class\[3\].u_log.g_row\[54\].row_q\[3\]$_DFF_P_/SE does not have access point
       Completing 60% with 544 violations.
   eco: wires of net7824 destroyed for pin u_grant.g_class\[3\].u_log.g_row\[54\].row_q\[3\]$_DFF_P_/SE
   ...
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 544 violations.

The stage's handler took the wires off the stopped pin's net (net7824, the
scan enable of the class logs) and started the router again in the same
session. That second route began its first iteration at the 544 violations
where the stopped one had ended, before it had routed anything, and every
route after it stayed at 544 to 564 whatever was rerouted, a fresh global
route of every signal net included. The router keeps its state across
calls in one session, and a stop leaves it behind.

Three diagnostic runs on a copy of R18's build folder:

- the ECO stage of R18 at 10 threads stopped at the same pin at the same
  point (335 violations at 50% of the first iteration), so the stop is
  reproducible;
- no cell within 5 um of u_grant.g_class[3].u_log.g_row[54].row_q[3] was
  added, moved or resized by the repair (the database dumped just before the
  route, compared with 5_2_route.odb), so the stop is not caused by the
  ECO's placement;
- on that dumped database, a session of its own with net7824's wires taken
  off routed without a stop: 980 violations after the first iteration, then
  60, 26, 1, 1 and 0 after the sixth.

The fix (commit 6587ea3) ends the stage at such a stop instead of routing
again in the stopped session. eco.tcl writes the stopped pin's net to
5_3_eco_strip_nets.txt, and flow/Makefile runs the stage again in a new
session, up to four attempts while the list grows; an attempt reroutes the
listed nets with the nets that the repair touched. The same stop appeared in
the ECOs of runs R14 and R16 of the bank, R13 of the tag and T13 b of the
top, which went on in the same session; those databases are not rebuilt here.

2 Run R18 b: the tag's ECO again, and its sign-off
==================================================

R18 b ran the ECO stage (flow/slc_tag/eco_clock.tcl back to rerouting, with
its clock edits and second pass) on R18's routed database at 10 threads.
Its second attempt was started with net7824 in the list, the net that the
first attempt of the diagnostic run had written, and the make target that
runs one attempt (eco-attempt-slc_tag); make's loop would have run the same
two attempts.

=========================================  ====================================
Step                                       R18 b
=========================================  ====================================
repair                                     90 cells added, 26 resized, 1 removed
nets rerouted                              263 touched and net7824
detailed routing                           980, 60, 26, 1, 1, 0 violations
                                           (456 s)
ECO extraction, after routing              setup +2.9 ps at SS, hold +11.4 ps at
                                           SS and +7.1 ps at FF, no violation
threshold swaps                            none needed
stage time                                 922 s at 10 threads
=========================================  ====================================

The first sign-off failed only on the pending rows slc_tag:slack and
slc_tag:electrical, under which nothing failed any more; with the rows
removed, `signoff run` gives SIGNOFF PASS slc_tag, 28 checks passed (commit
20fde1b):

=====================  ===================================  ===================================
Item                   R18 (FAIL)                           R18 b (PASS)
=====================  ===================================  ===================================
setup                  -1.9 ps at SS, 1 endpoint            +2.9 ps at SS (scan_in[1] into a
                                                            class-log chain head), +38.7 ps at
                                                            TT, +48.0 ps at FF
hold                   -15.2 ps at SS, -11.9 ps at TT,      +11.0 ps at SS, +9.6 ps at TT,
                       -10.3 ps at FF                       +7.1 ps at FF (t_inj_bit_b[6])
slew                   34 pins over 0.32 ns at SS           none over; worst 0.283 ns at SS
port-register skew     26.4 ps at SS                        41.5 ps at SS in func
clock slew at TT       45.2 ps                              43.75 ps
ir (VDD, VSS)          0.41%, 0.48%                         0.41%, 0.48%
mutants                29/30, 19/20                         29/30, 19/20
power                  38.72 mW                             38.73 mW at TT
cell area              5,195 um2                            5,204 um2
=====================  ===================================  ===================================

drc, lvs, routing, gatesim, bench, coverage, crossings, equiv and rtl pass
as in R18. The final database is kept outside the build folder.

3 Scan enable into the reg_clk chain
====================================

The top's shift mode missed setup by 394.8 ps at SS from scan_en into the
reg_clk flops of chain 42 (run T13 b). The 1 ns crossing bound from mesh_clk
to reg_clk was written from the clock, so it also caught the mesh_clk test
input scan_en, and charged it with the mesh port's 400 ps and the slice's
mean clock arrival (0.716 ns at SS) against 1 ns. A bound of one shift
period (10 ns) had failed the locked limit of 1 ns on set_max_delay (section
3 of run record R18/T14).

The tester drives both clocks at the one 10 ns shift period; the
architecture's mode table calls reg_clk asynchronous to mesh_clk in func
only. Commit d7e4674 starts the bound at the mesh_clk registers, the
bridge's crossings, so that scan_en into reg_clk is timed at one shift
period against reg_clk. The flow mode keeps a 1 ns bound on that branch
from the port, as trial U2 had. On T13 b's final database with sign-off's
SS parasitics and the partition views of R17 c and R18 (diagnostic session):

- shift, SS: scan_en to u_reg_bridge.rdata_out[18]/SE +9,133.5 ps; no
  setup endpoint under 0;
- func, SS: the bridge's mesh_clk registers to reg_clk under the bound,
  worst +562.7 ps (read_data[6] to rdata_out[6]); no setup endpoint under 0.

The early sign-off of the top passes lock, constrained, exceptions and sdc
with this constraint.

4 The partitions' views rewritten at every make
===============================================

The abstract rule wrote a partition's views again when its final database
was newer than the fast view. An unchanged finish stage gives its results
new dates at every make, so every make of the top rewrote both partitions'
views, between the top's synthesis target and its floorplan target. During
run T14 ORFS therefore ran the top's synthesis again twice, once when its
detailed routing was first started by a direct ORFS call (19:49, stopped
after synthesis) and once under make (19:56, synthesis and the four
floorplan steps), after R18 b's views had been written. The place, clock
tree and global route results stayed those of T14's first synthesis
(18:35). The netlist 1_2_yosys.v now in the build folder is therefore a
later synthesis of the same RTL, scripts and constraints, not the one T14
was placed from; the two later ones differ in size (3,015,298 and 3,012,101
bytes), so the top's synthesis is not repeatable byte for byte at this
commit, which was not examined further. Commit 78fc99b keys the views on the content of the final
database and abstract.tcl instead of dates.

T14's detailed routing was started on the kept global route at 14 threads
(ORFS's do-5_2_route), since the killed run had not recorded its route
stamp and make would have routed globally again.

5 Run T14: synthesis to global routing
======================================

T14 ran the top from synthesis on commit d7e4674 at 8 threads against the
R17 c bank and the R18 tag views as they stood at 18:35 (before R18 b); the
tag's clock pin reads min and max clock tree paths of 256.4 and 342.9 ps at
SS in those views and 244.0 and 344.2 ps in R18 b's.

===========================  ==================  ==================
Step                         T14                 trial U2
===========================  ==================  ==================
after the tree (flow)        setup +10.2 ps,     setup +10.2 ps,
                             hold +12.6 ps       hold +8.8 ps
repair_design at global      4,419 buffers in    4,351 buffers in
routing                      2,427 nets, 1,287   2,417 nets, 1,269
                             resized (2,460 s)   resized
global route                 no overflow         no overflow
setup repair                 +10.0 ps (25        +12.8 ps
                             buffers, 162
                             resized)
hold repair                  4 hold buffers,     849 hold cells,
                             +12.2 ps            +15.0 ps
===========================  ==================  ==================

With the R18 tag views the hold repair at global routing needed 4 cells
against U2's 849 with the R17 d views.

6 Run T14: detailed routing and the ECO
=======================================

Detailed routing on the kept global route, at 14 threads, went from 26,597
violations after the first iteration to 5,468, 3,986, 155, 4, 4 and 0 after
the seventh, in 58.5 minutes; trial U2 (R17 d views, four threads) had stood
at 14 after seven. The ECO read the R18 b tag views, and its extraction of
the routed database gave:

=========================  ====================================  ====================================
Item (flow mode)           before                                after threshold swaps (127 cells)
=========================  ====================================  ====================================
setup                      -84.0 ps at SS, 61 endpoints: the     mesh_clk group +2.0 ps
                           data-in FIFO's slot 4 into bank 1's   (input_beat[293] into slot 0)
                           staging be_q, behind three BUFx6f
                           on the spine (122.9 and 152.1 ps)
hold                       -39.3 ps at FF, -28.3 ps at SS, 105   -39.3 ps at FF, 74 endpoints
                           endpoints: the tag's outputs into
                           u_req_out.g_entry[1]
slew (flow limit 200 ps)   142 pins, worst u_bank3/b_cmd_header  139 pins
                           [38] 435.7 ps
=========================  ====================================  ====================================

The ECO's summary line after the swaps read -801.8 ps of setup at SS and
-440.3 ps at FF while its own endpoint count and its per-group report read
no setup violation; which path that worst slack belongs to was not read.
The top keeps its routing in the ECO (flow/slc_top/eco_clock.tcl), so the
hold and slew misses stay: with the tag's clock tree paths 9 to 12 ps
shorter in R18 b's views than in the views the tree and the hold repair
were built against, the tag's outputs arrive earlier at the top's entries,
and the 435.7 ps pins lie on nets whose routed parasitics exceed the global
route's estimate that repair_design worked from.

.. image:: images/t14_slc_top_routed.png
   :alt: slc_top of run T14 routed: the four banks along the south edge, the tag west of the notch, the spine between them

(Picture: flow/scripts/image.tcl on the final database, IMAGE_STAGE=6_final,
scaled to 700 pixels with ImageMagick.)

7 Run T14: sign-off
===================

After the ECO and finish, both partitions' GDS files had been written again
by make's finish steps (their databases unchanged, their GDS headers new),
so slc_bank and slc_tag were signed off again on those files (SIGNOFF PASS
each, 28 checks, the same figures) before the top's run. `signoff run` of
the top on commit 93cdcd1's sign-off files, with every check, gives SIGNOFF
FAIL slc_top: 24 checks pass, crossings and levels fail, and slack, clocks
and electrical stay open on their pending rows.

=========================  ==================================  ==================================
Item                       T13 b                               T14
=========================  ==================================  ==================================
setup                      -113.0 ps at SS in func (scan       +2.0 ps at SS in func, +498.1 ps
                           inputs), -394.8 ps at SS in shift   at SS in shift; met at every corner
                           (scan_en)
hold                       -17.3 ps at FF, 38 endpoints        -15.9 ps at FF, 10 endpoints
                                                               (first_txnid[1] into its chain
                                                               neighbour's SI; the tag's outputs
                                                               into u_req_out.g_entry[1], -7.7 ps)
slew over 0.32 ns          18 pins at SS                       1 pin (wire18243/A, 0.416 ns)
port-register skew         99.5 ps at SS, 9 registers          89.1 ps at SS, 61 of 1,234
                                                               (t_rsp_flit[32], early)
clock slew at TT           171.7 ps, 13 pins                   62.5 ps, 1 pin (be_q[31] of bank 0)
ir (VDD, VSS)              1.78%                               1.89%, 1.92% (limit 2%)
drc                        pass (a run of its own)             pass (440 of 2,200 windows, 47 min)
lvs, routing, equiv, rtl   pass                                pass
mutants                    not run                             30/30, 19/20
power                      213.5 mW                            215.3 mW
cell area                  4,382 um2                           4,763 um2
=========================  ==================================  ==================================

crossings failed on the 34 scan inputs into the partitions' scan pins, which
the func mode's setup false path makes asynchronous inputs for that check.
They carry no data in func (scan_en is held at 0, make scan-func-proof), and
commit 5fb4bf6 lists them as scheme other in func with that reason; `signoff
run --only crossings` on T14 then passes (11 of 11). levels failed only on
its pending row: both partitions' runs say PASS on the GDS that the top
merged, so the row is removed. Both are configuration items of the
sign-off; the open items are the design's.

The hold misses at FF and the slew pin need cells, which the top's ECO does
not place while it keeps its routing. Trial U3 ran the top's ECO with repair
and reroute on a copy of T14's routed database in a build folder of its
own, on the flow of commit 78fc99b with the kept routing taken out of
flow/slc_top/eco_clock.tcl (second pass off). Its repair added 796 cells,
resized 103 and touched 1,759 nets. Its first attempt's router stopped at a
pin without access point (u_data_in.g_bank[0].data_q[160]/SE, net16957)
after two iterations; make ran the stage again as section 1 describes, and
the second attempt routed to 0 violations (2,754 s at 8 threads; stage
3,193 s). Its own extraction then read, after 93 threshold swaps:

=========================  ==================  ==================
Item (ECO's view)          T14 (routing kept)  trial U3 (reroute)
=========================  ==================  ==================
setup at SS                mesh_clk group      -31.4 ps, 4
                           +2.0 ps             endpoints (FIFO
                                               slot 0 into bank
                                               1's be_q[10])
hold at SS, FF             -28.3, -39.3 ps     +2.5, +1.8 ps
slew over the flow's       139 pins            29 pins, worst
200 ps                                         place7937/A 375.4 ps
=========================  ==================  ==================

So the repair closes hold and most of the slew, and its reroute costs the
data-in FIFO's transport to bank 1 its setup. U3 had no finish or sign-off;
its build folder is kept outside the build tree. The port-register skew, now spread over 61
registers but 10 ps lower at its worst, and the last clock slew pin are the
tree's.

8 Run T14: flat timing and the scan-input proof
===============================================

`make flat-timing` on the sign-off netlists and parasitics of R17 c, R18 b
and T14 (worst slack, endpoints under zero):

==========  ======================  =================================================
Run         setup                   hold
==========  ======================  =================================================
func, SS    +1.7 ps, none           -49.7 ps, 299 (top to top)
func, FF    +219.6 ps, none         -73.0 ps, 794 (top to top 787, u_tag to top 4 at
                                    -7.5 ps, u_bank2 to top 3 at -3.1 ps)
shift, SS   +428.8 ps, none         -49.7 ps, 299 (top to top)
shift, FF   +670.1 ps, none         -73.0 ps, 794 (as in func)
==========  ======================  =================================================

Setup now meets in both modes at SS and FF; T13 b's shift run had read
-312.1 ps from scan_en into the register bridge. The top-to-top hold misses
are mesh input ports into the top's port registers (req_in_flit[52] into
u_req_in.g_entry[1].entry_flit[52], -73.0 ps at FF), whose input delay flat
timing counts from the mean clock arrival of the whole slice (285.7 ps at
FF) where the top's sign-off counts it from the top's own port registers
(T13 b: -45.3 ps on 545 ports, the same cause, listed open). The tag's
outputs into the top miss by 7.5 ps at FF here and by 7.7 ps in the top's
sign-off (section 7); the three bank crossings (-3.1 ps) were not compared
path by path. `make scan-func-proof` passes on T14's netlists
in func and fails in shift, as it must.

The scan shift (`make scan-shift`) passes through every chain of the final
netlists of R17 c, R18 b and T14: 4,019, 6,382 and 28,809 scan flops (the
top with the partitions'), 849 shift cycles at 10 ns for the top.
