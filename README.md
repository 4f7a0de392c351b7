# Apse-SLC

Apse-SLC is one 128 KB slice of the memory-side cache of a mesh server
processor, in ASAP7 at 1.0 GHz. It is the home point of coherence for its
lines: a request that finds its set in flight, or no tracker entry, is refused
with RetryAck and logged by class, and the oldest logged requester of a class
is later granted a credit to resend. The slice is one tag pipeline partition
(slc_tag, instance u_tag), four identical data bank partitions (slc_bank,
u_bank0 to u_bank3) and a top level (slc_top) with the data crossbar, port
buffers, register port and reset synchronizers. It holds 57 SRAM macros.
The specification is doc/specification.rst, the ports and registers are in
doc/interface.rst.

![slc_top routed, run T14 b: the four banks along the south edge, the tag west of the notch, the spine between them](runs/images/t14b_slc_top_routed.png)

The design is **not signed off**. At this commit the RTL carries seven
design repairs, each with a test: the six of run R19 and the command queue's
pairing of a barrier at its head with the plain line read behind it (run
record R23). The bank, whose RTL is unchanged, is signed off:
**slc_bank** SIGNOFF PASS in run R21, with the figures of R19 and R17 c.
The tag has no routed layout of this RTL. Run R24 rebuilt the bank and the
tag from an empty build folder on commit 4e607bd. The bank repeated R21's
figures to its views, and the tag repeated R23's to its global route. The
tag's detailed routing (15,864 violations after its first iteration, 2,994
after its second) was stopped in its third iteration when the working
period ran out. Two padding trials did not find the cause of its slow
routing (run record R24). Its last routed layout, R22, is of the RTL
before the second pairing and was **slc_tag** SIGNOFF FAIL, because its
ECO left 39 nets without wire; the ECO stage now reroutes such nets and
ends on any unrouted net. The top has not been routed on the repaired RTL: R24 ran it
from the floorplan towards its global route, against the bank's views and
early tag views written from the tag's global route. The last layouts of the tag and the top with a sign-off, R18 b (slc_tag,
SIGNOFF PASS) and T14 b (slc_top, SIGNOFF OPEN: hold at FF and one clock
pin), are of the RTL before the repairs, and their figures below are marked
so.

RTL is frozen (specification section 8.6) with the outline stated there.
The RTL changes since have their reasons from reports, review or tests: the
data-out merge in two pairs (T4 routing report, layout finding L-2), the
data-in FIFO's one-hot read select (T6 sign-off timing), poison on dat_in
kept with the line (review finding C-1, interface section 3.3.1), the
steering lookup moved to the FIFO input (T7 sign-off timing, specification
section 6), and the seven repairs of runs R19 and R23:

- the waiting entries of a set are replayed in the order they reached T4,
  and a granted resend waits behind them (interface section 9);
- the MemRead of an entry never leaves before the MemWrite of its own dirty
  victim (interface section 5.2);
- one tag error is acted on once, also when a second request read the set
  before the fix was written (specification section 3.9);
- a barrier and a plain line read next to each other at the head of the
  command queue issue in the same cycle, in either order, so read misses
  keep their rate of 0.5 a cycle (specification section 4);
- the class grant round robin indexes its classes unsigned, so a four-state
  simulator grants classes 2 and 3 (specification section 3.7);
- rp_ack comes straight from its reg_clk flop and no longer falls between
  reg_clk edges at a mesh reset; the reset false path to the register outputs
  is removed (interface section 8).

A transfer register between the data-in FIFO's head and the banks' staging
registers is prepared on the branch data-in-retime and is not on this line.

Figures name their run (runs/README.rst). Run R19 ran the bank's flow on the
flow files of commit c8350a7 (its RTL unchanged since) and its sign-off on
the sign-off files of commit 7ed4758; the tag's flow of R19 started on commit
ecab418's RTL, the repaired one. Run R21 ran both partitions' flows on the
flow files of commit ff7fa97, which equal R19's (the tag to its detailed
routing), and the bank's sign-off on the sign-off files of commit 8069dca. Run R22 routed the tag from R21's kept global route (flow files of ff7fa97) and ran its ECO, finish, views and sign-off on commit 54ec8e3. Run R24 ran every level on the flow files and RTL of commit 4e607bd, from an empty build folder. Run R23 ran the tag on the RTL of commit fcc30dd: at a density of 0.50 on the flow files of commit ec7006f to its first detailed-routing iteration, and at 0.62 (the flow files of commit 3b3287c) through global routing in a build folder of its own; its ECO rerun on a copy of R22's build folder used the stage of commit 521eaf5. Runs R11 ran on commit 47f808f and
run T7 on commits 08ce54b and 2c3c6ba, runs R12 and T8 on commit 6c01d8d
(the bank's ECO on 0635a1c), run R13 on the flow files of commit fa1ebf9
with its sign-offs on the sign-off files of ce3cd30. Run R15 ran on the flow
and sign-off files of commit 857960d, the last R14 bank attempt on 857960d,
and T10 on ea35ae7. The final attempts of run R16 ran on the flow and
sign-off files of commit de250bb, and T11 on 0840130 to the tree and on
693a2dc from global routing. Run R17 a ran on commit b172a52, R17 c on the
ECO of commit 5a536c3 (its bank sign-off on the files of commit 7671436,
whose ECO change does not alter the bank's run), R17 d (the tag) on commit
40c04f2, and T12 on commit b172a52 to detailed routing. Trial T13 a ran on
commit 72e3b7b, run T13 b on commit b0a1416 to detailed routing and on
acdde64 for its ECO, finish and sign-off (with the configuration fixes of
commit 98ded5c, run record T13 section 6). Run R18 ran on commit 44fe9a0
to detailed routing and on 9a174f0 for its ECO and finish, with its sign-off
on the sign-off files of commit 32cc92c. Trials U1 and U2 of run T14 ran on
the flow files of commit 43947cc (U1 with a hold margin of 35 ps and the
scan inputs timed in the flow, which that commit does not have), and the
top's drc on T13 b on commit 1b5f5ce. Run R18 b (R18's routed database)
ran its ECO on commit 6587ea3 and its sign-off on commit 20fde1b's sign-off
files; run T14 ran on commit d7e4674 to global routing, its detailed
routing from the kept global route, its ECO and finish on the flow files of
commit 78fc99b,
and its sign-off on the sign-off files of commit 93cdcd1 (the crossing
entry of commit 5fb4bf6 checked on its own). Trial U3 ran on commit 78fc99b
with the top's kept routing taken out. Trials U4 and U5 ran the ECO of
commits 0447d47 and 6e3ec53 on T14's routed database; run T14 b ran its ECO
on the flow files of commit 5f0cd45 (the partitions' ECO and finish stamps
recorded without a rerun, since the stage's additions are off for them),
its finish by a direct ORFS call with the stamp recorded after, and its
sign-off and the partitions' sign-offs on the sign-off files of commit
0ca1f8c.

## Targets against measured results

The figures of slc_tag (runs R11 and R18 b) and slc_top (runs T7, T13 b,
T14 b) are of the RTL before the repairs of run R19. The bank's figures are
those of its R21 sign-off, which equal R19's and R17 c's.

| Target | Limit | Measured | Source |
|---|---|---|---|
| dat_out and dat_in throughput | at least 32.0 GB/s | 32.00 and 32.00 GB/s | bench test=workload |
| Requests accepted a cycle | at least 1.0 | 1.000 | bench test=workload |
| Read hit latency, every bank and sub-array | at most 11 cycles, equal | 10 cycles in all 16 bank and sub-array pairs on RTL (bench and tests/netlist) and on the final netlists of runs R17 c, R17 d and T13 b (tests/netlist, four reads a bank) | bench, tests/netlist, runs R17, T13 b |
| Mutants caught | 26 of 30, 14 of 20 control | on the repaired RTL: bank 28/30 and 18/20, tag 29/30 and 18/20, top 29/30 and 19/20 (CI on a clean clone of commit 7b0a4cc); before the repairs tag 29/30 and 19/20 (R18 b), top 30/30 and 19/20 (T14 b) | signoff mutants, runs R18 b, T14 b, CI |
| Coverage, lines and branches | 90% | 100/100% at bank and tag after exclusions, top passes | signoff coverage, runs R11, T7 |
| mesh_clk setup, sign-off | WNS >= 0 | bank +0.3 ps at SS (R21, signed off; equal to R19); tag +2.9 ps at SS (R18 b, signed off); top +2.3 ps at SS in func and +505.0 ps in shift, met at every corner (T14 b) | signoff, runs R21, R18 b, T14 b |
| Hold, sign-off | WNS >= 0 | bank +1.6 ps at FF, +8.4 ps at TT, +18.8 ps at SS (R21); tag +7.1 ps at FF, +9.6 ps at TT, +11.0 ps at SS (R18 b); top -8.4 ps at FF on 4 of 14,186 endpoints (u_rsp_out.write_ptr[0] into its chain neighbour input_beat[1], three dat_in_flit inputs at -0.6 to -0.1 ps), +12.2 ps at TT, +5.9 ps at SS (T14 b; T14: -15.9 ps on 10) | signoff, runs R21, R18 b, T14 b |
| Flat timing, func | WNS >= 0 | setup +1.1 ps at SS, +221.3 ps at FF; hold -78.9 ps at FF and -48.3 ps at SS on top-to-top paths (781 endpoints at FF; in T14 these were mesh input ports counted from the slice's mean clock) and -3.2 ps on 10 bank-2 outputs into the top (run record T14 b, section 7); open on the pending row flat_timing, since the script now fails on any negative slack | scripts/flat_timing.tcl, run T14 b |
| Flat timing, shift | WNS >= 0 | setup +428.6 ps at SS, +669.3 ps at FF; hold as in func | scripts/flat_timing.tcl, run T14 b |
| Port-register skew | at most 50 ps | bank 40.0 ps (R21), tag 41.5 ps at SS (R18 b); top 49.5 ps at SS, 36.7 ps at TT, 32.4 ps at FF (T14 b; T14 89.1 ps on 61 registers) | signoff, runs R21, R18 b, T14 b |
| Clock slew at TT | at most 60 ps | bank 22.3 ps (R21), tag 43.75 ps (R18 b); top 70.2 ps on one pin, the data-in register be_q[31] of bank 0 (T14 b; T14 62.5 ps on the same pin) | signoff, runs R21, R18 b, T14 b |
| Static IR drop | partition 1.0%, top 2.0% | bank 0.81% (R21), tag 0.48% (R18 b); top 1.95% on VSS, 1.92% on VDD (T14 b, routed, the grid of T8; T7 had 13.4% VDD and 17.3% VSS) | signoff, runs R21, R18 b, T14 b |
| DRC, LVS | clean | bank and tag pass (R21, R18 b); top drc (258 rules) and lvs pass (T14 b) | signoff, runs R21, R18 b, T14 b |
| Equivalence, layout to synthesis | proved | bank, tag and top passed | signoff |
| RTL to layout | proved | bank, tag and top passed (629, 132 and 7 compare points on random cycles) | signoff, runs R11, T7 |
| Routing | no overflow, no violation | router and sign-off routing check: bank and tag pass (R21, R18 b), top passes (T14 b) | signoff, runs R21, R18 b, T14 b |
| Partition start utilization | 53% | bank 17.6% (128 x 236 um, sized for routing), tag 42.2% | own check, run R11 |
| SLVT share | at most 28% a level | bank 3.8%, tag 1.7%, top 0.4% | own check, runs R11, T7 |
| Scan chains | every chain shifts | bank (R21: 6 chains, 4,019 scan flops, 734 shift cycles), tag (R18 b) and top final netlists (T14 b, the top with the partitions', 28,809 scan flops, 849 shift cycles) pass | tests/scan, runs R21, R18 b, T14 b |
| Cells, slc_bank | about 19,000 | 17,583 synthesized cells, 16,562 logic cells, 20,638 placed, 3,235 um2 of placed cells (R21) | signoff size, run R21 |
| Cells, slc_tag | about 22,000 | 27,074 logic cells (R11), 33,516 placed, 5,204 um2 of placed cells (R18 b) | signoff size, runs R11, R18 b |

## Tools

The project needs `signoff` (the installed sign-off command; only SIGNOFF PASS
is signed off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys,
Verilator, Icarus Verilog, OpenROAD and OpenSTA, Python 3 and, outside CI,
rumur for the protocol models.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | CI (passed in 27.4 minutes on a clean clone of commit 2f1e881 at JOBS=8, beside other runs; the commit after it changes only this line): lock, bench, coverage and mutants at every level, the four-state check, synthesis of every level, slc_bank through placement with the own checks, `signoff run --early` at every level, and a scan shift through every chain of the placed bank |
| `make bench` / `make mutants` | `signoff run --only lock,design,bench[,mutants,coverage]` at every level |
| `make xcheck` | Icarus four-state run with credits on every output link and traffic of every class before and after each reset: no control output unknown after power-on, every request answered (about 20 s) |
| `make model` | the two Murphi models in five runs of at most 300 s each at four threads, about six minutes with compilation (outside CI, rumur from the Debian package) |
| `make -C flow route-LEVEL` | the flow of one level through detailed routing; stages rerun when the content of their inputs changes |
| `make layout`, `make signoff` | every level to GDS and views, then the full sign-off, flat timing, the scan-input proof, scan shift and the latency table on final netlists (run step by step for runs R11 and T7, not yet in one go) |
| `make signoff-LEVEL RECORD=--record` | the full sign-off of one level, writing its figures to runs/signoff.csv |
| `make bump-sources` | supply feed points under the bumps for the top's sign-off |
| `make pin-plan` | the pin plan of every level from its routed database, into doc/pins |
| `make flat-timing` | flat timing of the final netlists of all levels in func and shift at SS and FF, one FLAT TIMING PASS or FAIL each; fails on any negative setup or hold slack or on nothing timed (not yet run to its verdict on a layout of this RTL) |
| `make flat-budget` | the crossing shares of every partition port group by flat timing, into build/flat |
| `make scan-func-proof` | the proof behind the func mode's scan-input exception on the flat final netlists, and its failure in shift |
| `make budget-table BUDGET_RUN=RUN` | the crossing table of the specification's crossing budget section from the flat budget (a generated file) |
| `make -C flow eco-LEVEL` | the timing ECO stage on the routed database (run by `finish-LEVEL`) |
| `tests/scan/run.sh LEVEL [NETLIST]` | scan shift simulation of a netlist |
| `tests/netlist/run.sh rtl\|netlist` | per-bank read-hit latency table |

`make handoff HANDOFF_RUN=RUN` (or `make handoff-LEVEL`) writes the views for
the tile owner into build/handoff, one folder a level, and a manifest that
gives every file's size, sha256, run and commit. The partitions' LEF and
Liberty are copied exactly as the top read them, and each sign-off mode's SDC
is written as OpenSTA reads it on the final database. A missing or stale
input stops the target with the name of the file.

## Closed and open

Closed at this commit:

- Seven design repairs, each with a test. Six fail on the RTL before their
  repair (run records R19 and R23): replay_wait, writeback_order,
  tag_error_once, ack_edge and miss_slots in the Verilator bench, and the
  class grant index in the four-state check. miss_slots fails on the
  command queue before its second pairing (10 of its 12 windows under
  99.5% of T1 slots in use, 98.67% at worst) and passes after it (99.83% at
  worst); it was not run on the RTL before the first pairing, whose own
  test, miss_stream, holds the rate but passes before that repair too. The
  bench passes at every level on this RTL, and the workload's figures and
  the read-hit latency are unchanged.
- The four-state check returns credits on all three output links and runs
  mixed traffic of every class before and after each reset. It fails on the
  RTL before the grant repair and on two doctored copies of the RTL.
- Flat timing gives a verdict per mode and corner and fails on any negative
  slack; its misses stand in the pending row flat_timing. `make
  flat-timing` passes its settings to sta, which it did not before (run
  record R23, section 5).
- The ECO stage reroutes signal nets left without wire by its second pass
  and ends on any unrouted net; rerun on a copy of R22's build folder it
  found and rerouted R22's 39 such nets (run record R23, section 4).
- Twelve statements of the interface, specification and integration notes
  corrected or added: CTRL.enable, credits after the mesh reset, outputs at
  the start of a mesh reset and rp_ack at a reset, CTRL.slice, ERR_FIRST
  after a clear, the gap request's first held-off cycle, the register
  master at a reset, the tile rule's answer, merges over corrected and
  poisoned words, a stopped reg_clk, and the packed partition pins.
- Both Murphi models describe the repaired replay order and command queue,
  and both check the per-set replay order (`make model` on commit 75450d1:
  every run without error; `make -C model mutants`: all ten fix switches
  fail).
- slc_bank is signed off again on its rebuilds: SIGNOFF PASS in runs R19
  and R21 (from an empty build folder), 28 checks passing, with the figures
  of R17 c (setup +0.3 ps at SS, hold
  +1.6 ps at FF, port-register skew 40.0 ps, ir 0.81%, drc, lvs, mutants
  28/30 and 18/20), recorded in runs/signoff.csv.
- slc_tag was signed off on the RTL before the repairs: SIGNOFF PASS in run
  R18 b, 28 checks passing (setup +2.9 ps at SS, hold +7.1 ps at FF, slew
  0.283 ns at worst, port-register skew 41.5 ps, clock slew 43.75 ps, ir
  0.48%, drc, lvs, mutants 29/30 and 19/20).
- An unchanged finish stage no longer merges the GDS again, so a make of
  the top leaves the partitions' signed-off GDS byte for byte as they were
  (run record R22, section 4).
- The ECO stage's reroute no longer sticks after a router stop at a pin
  without access point: the stage ends and make runs it again in a new
  session with the stopped pin's net rerouted (run record R18 b/T14,
  section 1).
- scan_en into the reg_clk chain is timed at the shift period; the 1 ns
  crossing bound starts at the mesh_clk registers (specification section
  2.2). T14's sign-off meets setup at every corner in func and shift, where
  T13 b missed by 113.0 ps (func, scan inputs) and 394.8 ps (shift,
  scan_en).
- The top routes clean on the constraints and flow of this commit (T14,
  seven iterations at 14 threads), and its drc, lvs, ir (1.92%), routing,
  equivalence, mutants (30/30, 19/20) and latency goals pass in sign-off.
- The ECO judges the port budgets at each corner's own reference register,
  extracts its rerouted database and closes what misses there by threshold
  swaps and a second repair pass (review finding C-5, run record R17): on
  the final databases its figures equal sign-off's.
- The top has a final database again (run T13 b): routed with no violation
  in 1 h 10 min, its functional paths meet setup at every corner (the
  data-in FIFO's transport to bank 0 had read -119.5 ps in T12), and its
  sign-off checks of routing, grid, placement, macros, equivalence, RTL to
  layout, lvs, power, constraints, exceptions and goals pass. Its repair at
  global routing takes the signal layers' capacitance 15% above the
  platform's, as measured against T12's extraction, which halved the setup
  and hold misses before the ECO.
- The top's static drop passes on the routed database: 1.78% against 2%
  (T7: 13.4% on VDD and 17.3% on VSS), with the grid of run T8.
- The top's ECO repairs and reroutes, and holds the port registers to the
  window around each clock's mean by clock edits that make no net (run
  T14 b, runs/t14b_top_eco_repair.rst): on its final database the port
  registers stand from -49.2 to +47.3 ps of the mean at SS (T14: -89.1 to
  +53.8 ps), hold at SS and TT and setup at every corner are met in its
  extraction, and no pin's slew is over 288 ps. The option to keep a
  level's routing stays in the stage and no level uses it.
- Flat timing, the crossing shares and the scan shift through every chain
  ran on the final netlists of all levels (run record T13, section 7):
  every functional crossing meets setup at SS, and every input of a
  partition meets hold at FF by at least 30.2 ps.
- Specification, interface, integration notes and the review table (DR-1 to
  DR-12, R-1 to R-6, model findings M-1 and M-2, layout findings L-1 and
  L-2, C-1 to C-4 from the first full layout pass, and C-5 from runs R16
  and R17).
- Both Murphi models pass (`make model`), and each fix switched off fails.
- Full RTL of every level with all 57 macros behind wrappers; RTL freeze with
  the outline of every level (specification section 8.6), and the four RTL
  changes since with their reasons.
- Poison on dat_in is kept with the line (C-1): bench test=poison and the
  four-state check pass.
- Self-checking testbench with reference model, passing at every level on
  RTL; the data-error test puts an uncorrectable word in every word and beat
  position through the pins.
- Mutant bars met at every level with this commit's bench (bank 28/30 and
  18/20), and coverage at every level, both in CI (passed on a clean clone of
  commit fbd81cc).
- scan_en is timed in the shift mode at every level (C-2); the pin plan is
  generated from the routed databases (C-3, `make pin-plan`; bank and tag
  from run R17, the top from run T13 b); the tag's
  router time was traced to its cause (C-4, run record R12) and its tail
  removed by the pin clearances (12 iterations instead of 26).
- The crossing shares are measured by flat timing (`make flat-budget`,
  specification section 12.4), and the hold shares follow from them.
- The scan chains are regrouped by clock branch after the tree: hold buffers
  after the tree fell from 764 to 53 in the bank and from 2,832 to 452 in the
  tag (run R12).
- The top's grid is redesigned against static drop (run T8 record): 1.40% on
  VDD and 1.57% on VSS at the floorplan under the sign-off load, no overflow
  at global routing.
- A timing ECO stage runs on every routed database with its own stamp. It
  extracts in a session of its own, so the router's patches stay and its
  report before repair equals sign-off, keeps the wires of untouched nets,
  and repairs hold with hold cells and then plain buffers (run R13). The
  nets it changes are estimated from global routing under the extraction,
  so that no repair is judged on wire load, and the tree's non-default rules
  come off the kept wires: the tag's reroute went from 1,584 violations that
  did not clear to 0 in five iterations (runs R14, R15).
- Clock tree buffers go back to their loads after the tree: the bank's
  port-register skew fell from 107.4 to 33.9 ps and its hold at SS passes
  (run R13); at the top the register mean fell from 772 to 698 ps (T9).
- The tag's input hold share follows flat timing (30 ps against the 41.3 ps
  that the slice gives, specification section 12.4): the hold that reaches
  the tag's ECO fell from -33.1 ps (R17 d) to -12.0 ps (R18), and R18 b's
  ECO closed it.
- The top's func mode leaves the setup from the scan inputs out, with a
  proof on the flat final netlists (`make scan-func-proof`: 43 of 43 scan
  inputs reach only SI pins whose SE is at 0; it fails in shift as it
  must). Flat timing of T13 b under it meets setup at SS and FF in func.
- The top's drc passes on T13 b's GDS (77.5 minutes at four threads).
  Taking one trunk delay buffer out of each free register tree (run R16)
  brought the bank's input hold misses before repair from 233 to 12 and
  the tag's setup misses from 30 endpoints to one.
- The gap request's pin cycle is stated in specification section 5.2 from
  the RTL (16 cycles after the first held-off cycle, through the output
  register), which is what the probe version of the test saw.
- The read-hit latency of all 16 bank and sub-array pairs is 10 cycles on
  RTL and on the final netlists of all levels (runs R17 c, R17 d and T13 b,
  tests/netlist), equal in every bank and under the bound of 11.
- `make handoff` writes the hand-off views with a manifest (run on the R17
  bank and tag and on the T13 b top, whose manifest names the run, the
  commit and each file's sha256; the views are not committed). The top's
  views are those of a design that is not signed off.
- Every level was routed, streamed to GDS and run through `signoff run` in
  runs R11 and T7, with flat timing, the scan shift through every chain and
  the latency table (10 cycles at every bank) on those results.

Open, with the reason (signoff/pending holds each miss with its figure):

- slc_tag has no routed layout of this RTL. Run R24 took it through its
  global route (no overflow, setup -2.3 ps, hold -51.0 ps on a scan input
  into a class-log chain head, for the ECO's delay cells) and two
  iterations of detailed routing; its databases stand in a build folder
  that is not kept with the repository. R22, on the RTL before the second
  pairing, was SIGNOFF FAIL on 39 nets without wire and a 0.1 ps output
  setup miss (signoff/pending; run records R22 to R24).
- The top is not routed on the repaired RTL, and so flat timing, the
  scan-input proof, the scan shift and the latency table have not run on
  it. From an empty build folder the bank took 2.7 hours to its views, the
  tag 1.8 hours to its global route and about 4 more to route in detail
  (R22, R24). The top's floorplan reads both partitions' views, so the
  three levels with their sign-offs do not fit in one working period (run
  records R21, section 4, and R24, section 6). R24 started the top on early
  tag views from the tag's global route: after its tree, setup +10.3 ps,
  hold -34.0 ps on u_req_in.count[2]/D.
- The tag's detailed routing is much slower on the repaired RTL than R18's
  (clean in 73 minutes after 2,664 violations in its first iteration): 3 h
  47 min at twelve threads in R22, and 15,864 violations after the first
  iteration in R24 (9,340 on M2, half of them end-of-line keep-out). A
  density of 0.50 (R23), padding in both placements (R24: the global route's
  repair stuck at -122.7 ps on input ports, not routed) and padding in detailed
  placement alone (R24) did not find the cause. The hold buffers (583, at
  most 44 in a 10 um square) and the empty north band are not it either.
  The cause is not established.
- The tag's configuration inputs t_cfg_mem_node miss hold by up to 14.2 ps
  at SS after the clock tree: the port budgets' reference register sits
  behind an entry's clock gate and the port registers on the free register
  tree, and the two share only the clock port, so the 5% derates act on
  about 400 ps of separate tree on each side. The flow's hold repair reaches
  their port buffers and inserts nothing there, under a condition not
  established; a delay cell at the endpoint pin, as the ECO puts in, mended
  cfg_mem_node_q[5] in a diagnostic session (run record R21, section 3.2, which withdraws
  the reading of run record R19, section 4).
- Test miss_slots has known weaknesses (run record R23, section 1): its
  99.5% bar allows for the window edges and is not derived, refusals count
  as used slots, its tile model frees a class at the second beat of read
  data rather than the first, its reordering depends on the stimulus
  settings, and it runs one seed.
- A read-miss stream at the credit rate from 64 requesters falls to 0.33
  requests a cycle and stays there once memory answers in 4 cycles or more,
  or after one 50-cycle hold of the dat_out credits (scratch runs, both
  command queues): the stream holds about 23.5 of the 24 tracker entries,
  so after the first refusal every request is refused once and granted
  later. No test covers this case (run record R22, section 5).
- Surviving mutants on the repaired RTL (CI's mutant runs on a clean clone
  of commit 7b0a4cc), with the bars met: bank 28/30 and 18/20, tag 29/30
  and 18/20, top 29/30 and 19/20. The tag's control mutant 96 (the gap
  request of the read behind a barrier ignored when the two pair, '~second_gap'
  stuck at 1) is new with the second pairing and has no test that catches it;
  tag control mutant 103 is the command queue's fire condition as the
  command register's enable. Top mutant 10 (prev_hit_active stuck low, which
  now decides only for replays; the top's mutant run before the repairs
  caught 30 of 30) has no test that catches it. A reading of the RTL, not
  checked by a run, finds prev_hit_active redundant for replays in every
  reachable state (a replay of set S at T4 is already in the registered set
  compare of any request to S one cycle ahead of it), so mutant 10 may not
  be reachable from the pins. The other survivors are older (the PLRU
  macro's write mask, an entry's op_read constant, and the bank's four).
- Test victim_queue has known weaknesses: it assumes that the dat_out port
  buffer is full at each quiet point it checks, its 60-cycle quiet window
  was chosen rather than derived, it runs one scenario with one seed, a
  failing run prints several failure lines, and another kind of victim
  stall could give the same message.
- On one thread (THREADS=1) the protocol model's regular run needs 555 s,
  so `make model THREADS=1` fails on its 300 s limit; on the default four
  threads every run passes (140 s for the protocol run). The pipeline model
  now checks the per-set replay order too (model/README.rst, section 4).
- With the replay order, one set contended by eight requesters serves about
  7% fewer requests (scratch run); the workload does not meet this case.
- Flat timing has not run on a layout of this RTL, so its verdict has not
  yet been seen to fail on a design; its last figures (T14 b) are on the
  pending row flat_timing.
- slc_top is not signed off (on the RTL before the repairs). Run T14 b is
  SIGNOFF OPEN (27 checks pass):
  hold -8.4 ps at FF on 4 of 14,186 endpoints (u_rsp_out.write_ptr[0] into
  its chain neighbour u_data_in.input_beat[1]/SI, and three dat_in_flit
  inputs at -0.6 to -0.1 ps), which the ECO's repair had met on its
  estimate before the reroute moved the input registers' clock nets, and
  the top's ECO makes one pass; and clock slew 70.2 ps at TT on
  u_data_in.g_bank[0].be_q[31]/CLK, which stands 78.8 um from its leaf
  buffer with no nearer leaf, and whose net the ECO's resize rerouted (run
  record T14 b, sections 5, 6 and 8). The port-register skew passes with
  0.5 ps to spare at SS.
- The latency table on final netlists has no T14 or T14 b figures (its
  run on T14's netlists was stopped unfinished after 65 minutes, and it was
  not run on T14 b's); its figures are T13 b's. Flat timing, the
  scan-input proof and the scan shift ran on T14 b (run record T14 b,
  section 7).
- Flat timing fails at FF and SS on hold (T14 b): -78.9 ps at FF on 781
  top-to-top endpoints, which in T14 were mesh input ports counted from the
  mean clock arrival of the whole slice where the top's sign-off counts
  from the top's register mean (not read path by path in T14 b), and
  -3.2 ps on 10 paths from u_bank2's outputs into top registers, a
  partition crossing that the top's sign-off, reading the bank through its
  abstract, does not see. The bank's output budget is therefore not
  confirmed by flat timing in all four placements.
- A transfer register between the data-in FIFO's head and the banks'
  staging registers is prepared on the branch data-in-retime (the top's
  bench, the four-state check and the mutants pass there) and has not been
  built.
- The bank's starvation gap cannot be measured from the pins; two bank
  mutants and two control mutants survive (read syndrome compare, merge
  uncorrectable flag, drain's fired flag, injection arm).
- The bank starts at 17.6% utilization against the plan's 53%: routing, not
  cells, sets its size (L-1).
- Locked cell limits are twice the requirements' estimates (lock_cells).
- With random sets instead of the workload's sub-array order, the bench saw
  RetryAck refusals and 0.50 requests a cycle (a development run); no
  committed run measures that mix.
- Release 1.0 has not been made, since the design is not signed off.
