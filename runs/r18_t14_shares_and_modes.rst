..
   ============================================================================
   r18_t14_shares_and_modes.rst
   Runs R18 and T14: the tag's input hold share, the top's scan timing by
   mode, its repaired slew limit, tag output hold and clock fixes
   ============================================================================

###############################################################################
Runs R18 and T14: the tag's hold share, and the top's constraints by mode
###############################################################################

Run R18 rebuilt the tag partition from synthesis with a new input hold share
(commit 44fe9a0). Run T14 rebuilds the top against the bank of run R17 c and
the tag of run R18; its trials U1 and U2 ran from synthesis to global routing
against the tag views of run R17 d while R18 was being built, in a separate
build folder. Flow figures are in the flow mode (func clocks, scan enable
free, SS and FF together); sign-off figures are `signoff run` in its own
modes, one corner a session. Probes on run T13 b's final database were
sessions of OpenROAD with sign-off's libraries, parasitics and the
constraints named; their scripts are scratch files, not committed.

1 The tag's input hold share
============================

Every hold miss of run R17 d (SIGNOFF OPEN: -9.0 ps at TT on 8 endpoints,
-12.9 ps at FF on 29) started at an input port: scan_in into the class-log
chain heads, t_gap_req into gap_q and t_inj_bit_b into inj_bit_b_q. The tag
constraints let an input change 10 ps after the tag's mean clock arrival.
Flat timing of run T13 b, with the partitions of run R17, gives the earliest
data at the tag's pins 41.3 ps after the tag's mean (t_done), t_gap_req at
44.7 ps, scan_in at 97.0 ps and t_inj at 120.1 ps. The share is now 30 ps
(constraints/slc_tag.sdc), 11.3 ps inside the flat figure. The receiver's
own repair therefore has 20 ps less hold to find on every input path.

Run R18 rebuilt the tag from synthesis at ten threads (NUM_CORES=10), with
every other input unchanged:

=========================  ===================  ===================
Flow figure                R17 d                R18
=========================  ===================  ===================
tree, hold WNS / TNS       -29.5 / -2,967.1 ps  -9.5 / -205.4 ps
tree, setup WNS            +3.8 ps              +3.8 ps
global route, hold WNS     -70.2 ps             -50.2 ps
global route, hold TNS     -6,339.3 ps          -2,610.6 ps
global route, setup WNS    -4.8 ps              -4.8 ps
=========================  ===================  ===================

The worst hold endpoint at global routing is the same in both runs,
u_grant.g_class[3].u_log.g_row[10].row_q[2]/SI, a chain neighbour inside
the tag, which the ECO stage's repair is there for (section 9).

2 The top's scan inputs in func
===============================

Run T13 b missed setup at SS in func on 18 endpoints, every one a scan input
into a chain head or a partition's scan pin: scan_in[34] into
u_reg_bridge.bus_addr[4]/SI took 527 ps behind four HB4xp67 hold cells and
missed by 113.0 ps. The flow left the scan inputs out of setup (their data
matters only in shift) but not out of hold, so its hold repair put cells on
them with nothing to stop it. On the final database the same path met hold
at FF by 120.3 ps (probe), far more than it needed.

Sign-off's func mode times the SI pins at 1 GHz, although scan enable is
held at 0 by case analysis there and every scan flop then selects D. The
func mode now leaves the setup from the scan inputs out, and keeps their
hold (constraints/slc_top.sdc). The exception rests on a proof,
make scan-func-proof (scripts/scan_func_proof.tcl): flat across the final
netlists of all levels, under the func case analysis, every endpoint that a
scan input reaches through any arc must be an SI pin whose SE pin is at the
constant 0. On the netlists of runs T13 b, R17 c and R17 d it passed: 43
scan inputs, 43 SI pins with SE at 0, nothing else reached. In shift, where
scan enable is free, the same script fails on all 43 (SE at X), which is how
it is seen to fail on a bad input; the make target runs both and requires
the second to fail. The make target itself ran once more on the
netlists of runs T13 b, R18 and R17 c: PASS in func (43 of 43) and FAIL in
shift, as required.

With the new func mode, a probe on T13 b's final database with sign-off's SS
parasitics read the worst func setup at +1.19 ps (u_req_in.count[1]), and
no unconstrained endpoint (check_setup).

Trial U1 first timed the scan inputs at the func period in the flow as well.
At the tree its repair left -218.5 ps of setup at SS on the head of chain 41
(u_data_in.g_bank[3].data_q[106]/SI), 500 um of wire from its pin, and the
trial was changed back: the flow keeps the scan inputs out of setup.

3 Scan enable into the reg_clk chain (tried, withdrawn)
=======================================================

Run T13 b missed setup at SS in shift by 394.8 ps on 74 endpoints, scan_en
into the SE pins of the register bridge's reg_clk flops. The bound on that
path is the register bridge's crossing bound, set_max_delay 1000
-ignore_clock_latency from mesh_clk to reg_clk. A mesh input's delay counts
from its reference register, so the path starts at 0.716 ns (the reference
register's clock at SS) plus the mesh port's 400 ps, at 1.116 ns, before
its first cell: no net can meet it. Commit 43947cc bounded scan enable into
reg_clk registers by one mesh_clk period of the mode instead (10 ns in
shift), since the tester changes the enable once between shift and capture.
A probe on T13 b's final database read that path at +9,133 ps. The early
sign-off of the top then failed two checks on it: sdc (limits/shift:
set_max_delay of 10 ns against the locked limit of 1 ns) and exceptions
(the bound matched no path on the synthesized netlist, which has no scan
chains yet). The bound was taken out again; the miss stays listed, and the
way to time the enable into the reg_clk chain within the locked limit (an
input delay on reg_clk as well, or a register stage) is open.

4 The top's slew limit
======================

Run T13 b's sign-off found 18 pins over the 320 ps slew limit at SS, the
worst u_data_in.g_bank[0].data_q[195]/D at 354 ps behind place8272, a
BUFx5_ASAP7_75t_R at x = 260 um driving 170 um of wire to banks 1 and 0.
The flow's constraints had asked for 100 ps on the data paths after the
tree (set_max_transition 100 -data_path [all_clocks]). On T13 b's placed
database with the tree (4_cts.odb), placement parasitics and the SS
libraries, repair_design with a slew margin of 20% found:

==========================================  ==========  ========  ========
Limit in the flow's constraints             Nets found  Buffers   Resized
==========================================  ==========  ========  ========
100 ps on the clocks' data paths (as T13)   45          64        10
100 ps on the design                        5,007       8,754     3,744
150 ps on the design                        3,293       5,410     1,647
200 ps on the design                        1,590       2,278     521
==========================================  ==========  ========  ========

The timer reports the clock-scoped limit, but repair_design does not repair
it: T13 b's ECO report counted 22,844 pins over 100 ps after routing. The
flow now sets 200 ps on the design once the tree is built, 160 ps with the
slew margin, so that the estimate's shortfall on long nets (354 ps against
the 256 ps that the margin allowed before) stays under the sign-off limit.

5 Tag output hold into the top's entries
========================================

Run T13 b missed hold at FF by 17.3 ps on 38 endpoints, the tag's t_mrsp and
t_mreq outputs into the top's output entries
(u_rsp_out.g_entry[1].entry_flit[9]: the tag's clock pin at 94.8 ps, its
clock to output 206.1 ps, three repeaters, against the entry's clock at
430.1 ps behind a chain of 15 delay buffers). At global routing every hold
endpoint met the flow's 15 ps margin, so the estimate and the extraction
read these paths 32 ps apart. Trial U1 raised the top's hold margin to 35 ps
for every path: the repair at the tree found 9,843 endpoints under it,
inserted 6,047 hold cells and stopped at the buffer cap (RSZ-0060). The
flow's constraints now read the tag's clock to output with an early derate
of 0.80 (sign-off: 0.95), 31 ps more hold margin on the tag's outputs
alone; setup and sign-off keep the 5% derates. In trial U2's tree the same
path read 173.5 ps for the tag's arc (206.1 / 0.95 x 0.80) and +28.7 ps of
hold with placement parasitics, the tag's outputs at least +12.2 ps.

6 Clock fixes at the tree
=========================

Far registers on a leaf. In run T13 b the leaf
clknet_leaf_24_u_data_in.input_clk drove seven registers from x = 265 to
508 um, its buffer at x = 351 um, and u_data_in.input_beat[287], 157 um
away, read 171.7 ps of clock slew at TT against 60 ps. The tree already had
that leaf so (4_cts.odb): the tree builder's clustering had left the
registers that no cluster took on one leaf. A register more than 40 um from
its leaf buffer now moves to the nearest leaf of the same tree, where that
buffer is at most half as far (flow/scripts/cts_trim_branches.tcl). In trial
U1's tree 22 registers moved, and four stayed for want of a nearer leaf.

Chain heads and tails. T13 b's worst port-register skew, 99.5 ps before the
mean at SS, was u_registers.bank_sub_q[6], the head of chain 39: sign-off
counts the scan ports' registers as port registers, the flow did not. On
T13 b's tree its clock stood 82.4 ps before the mean at the tree's own
estimate and 99.2 ps after extraction (probe). The top's tree now counts the
chain heads and tails among the port registers whose early ones get delay
buffers. Trial U2's tree had started before this change.

7 The top's drc on run T13 b
============================

`signoff run signoff/slc_top.toml --only drc -j 4` on run T13 b's GDS (the
T13 b top with the R17 c bank and R17 d tag, from a checkout of commit
1b5f5ce with those results) ran for 77.5 minutes and passed its three
items: no wire, via or pin of the database missing from the GDS, no cell
differing between GDS and database, and the deck's 258 rules without a
judged marker. The deck ran on 440 of the die's 2,200 windows, as drawn by
sign-off; 508,395 markers lie in 17 rules that stock blocks break too and
are not judged (violations.txt: V7.M8.AUX.2 365,439, V4.M5.AUX.2 44,778,
V5.M6.AUX.2 39,020, V2.M3.AUX.2 18,730, the rest under 11,000 each). It is
the first drc result on a routed top since run T7. The run had no other
check, so it is no sign-off.

8 Flat timing of run T13 b under the new constraints
====================================================

make flat-timing on the final netlists and parasitics of runs T13 b, R17 c
and R17 d, with the constraints of commit 70a0f7b (func setup from the scan
inputs false, and the scan enable bound of section 3, since withdrawn):

==========  =========================  =====================================
Mode        Setup, worst               Hold, worst (endpoints)
==========  =========================  =====================================
func SS     +3.5 ps (T13 b: -77.7)     -9.6 ps (5: u_tag to top 4, top 1)
func FF     +234.7 ps                  -45.3 ps (581: top to top 545, u_tag
                                       to top 36 at -18.3 ps)
shift SS    +472.6 ps (T13 b: -312.1)  -9.6 ps, as func SS
shift FF    +671.5 ps                  -45.3 ps, as func FF
==========  =========================  =====================================

Every setup path of the slice meets at both corners in both modes; in shift
that rests on the withdrawn scan enable bound (T13 b: -312.1 ps). The hold
misses are those of T13 b: the tag's outputs into the top's output entries,
which the top's rebuild repairs against the flow's tag derate (section 5),
and the mesh input ports, whose budget flat timing counts from the whole
slice's mean clock arrival (286.8 ps at FF) where the top's sign-off counts
it from the top's (382.6 ps), so that the 545 ports read 95.8 ps earlier
against their registers than in the top's own sign-off, which meets them.

9 Run R18: routing, the ECO and sign-off
========================================

Detailed routing of R18 (ten threads) started at 2,664 violations after its
first iteration, against 18,398 in R17, and ended at 0 in 1 h 13 min.

In the ECO's extraction of 5_2_route.odb, R18's worst setup was -5.5 ps and
its worst hold -12.0 ps, both at SS (t_done_entry[14] into done_entry_q[14]);
R17 d's had been -33.1 ps of hold. After the repair's two hold passes 15
endpoints stood under the hold margin, against 174 in R17 d. The repair
added 90 cells, resized 26 and removed one, touching 263 nets. Its reroute
did not converge:

==========================================  ================================
Reroute                                     Violations
==========================================  ================================
kept wires, 263 nets stripped               544 (282 shorts, 186 end-of-line
                                            keep-out; 255 on M2, 157 on M3,
                                            104 on M4)
two rounds on the violating nets (308)      544, 544
every signal net, fresh global route        13,674 after the first
                                            iteration, 554 from the fifth to
                                            the 64th
two rounds on the violating nets (311)      564, stopped
==========================================  ================================

The shorts lie between the new cells' nets and the pins of neighbouring
cells (net8691 across u_grant.g_class[3].u_log.g_row[22].row_q[4] and
t_err_syndrome[1] at y = 0.99 um), many of them in the rows along the south
pin edge, and at x = 23.9, 27.9, 31.9, 35.9 and 40.0 um. Their cause was not
found in this run. The tag's ECO then kept its routing as the top's does
(flow/slc_tag/eco_clock.tcl, commit 9a174f0) and closed by threshold swaps:
19 cells swapped, after which the ECO's own view read setup -1.9 ps (one
endpoint) and hold -12.0 ps as before. Without the repair, the trunk
bypass and the late clock buffers of the earlier ECOs do not run either.

Sign-off of R18 on the flow of commit 9a174f0 and the sign-off files of this
commit (the tag's input budget in signoff/slc_tag.toml raised to 30 ps with
the constraints; the first run, with the 10 ps budget, failed its sdc check
on 189 inputs for that reason) is SIGNOFF FAIL:

=====================  ===================================  ===================================
Item                   R17 d (OPEN)                         R18 (FAIL)
=====================  ===================================  ===================================
setup                  met, +2.1 ps at SS                   -1.9 ps at SS, 1 endpoint (a tracker
                                                            state into a class-log clock gate)
hold, SS               met, +2.3 ps                         -15.2 ps, 43 endpoints
hold, TT               -9.0 ps, 8 endpoints                 -11.9 ps, 47 endpoints
hold, FF               -12.9 ps, 29 endpoints               -10.3 ps, 45 endpoints
slew                   met                                  34 pins over 0.32 ns at SS, worst
                                                            0.423 ns (place6697/A)
port-register skew     39.4 ps at SS                        26.4 ps at SS
ir (VDD, VSS)          0.41%, 0.48%                         0.41%, 0.48%
mutants                29/30, 19/20                         29/30, 19/20
drc, lvs, routing,     pass                                 pass
gatesim, bench,
coverage, crossings
=====================  ===================================  ===================================

The input hold share cut what the ECO's repair has to find (-12.0 against
-33.1 ps, 15 endpoints left under the margin against 174), but without the
repair the tag ends worse than R17 d, which stays its best
database (kept outside the build folder; it cannot be rebuilt from this
commit). The figures are recorded in runs/signoff.csv. The scan shift
passes through every chain of R18's final netlist (tests/scan, 6,382 scan
flops, 703 shift cycles). The next step is the
cause of the ECO's unroutable cells, so that the repair runs again on R18's
routed database.

10 Trial U2 in detailed routing
===============================

Trial U2's global routing took 63 minutes, most of it in repair_design
against the 200 ps limit (2,672 nets found, 4,351 buffers in 2,417 nets,
1,269 cells resized; T13 b: 629 nets and 710 buffers). The hold repair then
inserted 849 cells, and the flow read setup +12.8 ps and hold +15.0 ps with
no overflow, at 28,666 cells (T13 b: 24,768). Detailed routing at four
threads went from 26,525 violations after its first iteration to 5,151,
4,304, 226, 24, 15 and 14 after the seventh, when this record was written:
one spot at the notch corner (262.0, 260.6 um, M6) and three along the
spine's north side (x = 236.7, 318.7 and 351.3 um), where T11 had also
stopped at the notch corner. It had no ECO, finish or sign-off, so the
post-route effect of the top's changes is not measured.
