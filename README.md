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

![slc_top routed, run T7: the four banks along the south edge, the tag west of the notch, the spine between them](runs/images/t7_slc_top_routed.png)

The design is **not signed off**. RTL is frozen (specification section 8.6)
with the outline stated there. Four RTL changes since have their reasons from
reports or review: the data-out merge in two pairs (T4 routing report,
layout finding L-2), the data-in FIFO's one-hot read select (T6 sign-off
timing), poison on dat_in kept with the line (review finding C-1, interface
section 3.3.1), and the steering lookup moved to the FIFO input (T7 sign-off
timing, specification section 6).

This commit holds the changes of runs R14, R15 and T10 (runs/r14_eco_rework.rst)
on top of run R13 (runs/r13_closure.rst). The ECO stage now estimates the
nets it changes from global routing under the sign-off extraction, takes the
tree's non-default rules off the wires it keeps, upsizes clock drivers over
62 ps at SS, uses the route stage's layers and adjustments, and routes the
nets of leftover violations again before it falls back to a full reroute.
The tag was rebuilt from synthesis (run R15) and went through the full
`signoff run`: 26 checks pass, among them routing, drc, lvs, ir, electrical
and clocks, and slack stays open (table below). The bank's ECO on its R13
routing did not finish (every reroute ended at 67 to 76 violations along its
north pin edge, run R14), so the bank has no finished database and its last
sign-off is run R13. The top's last complete sign-off is still run T7, on an
RTL without the two newest changes; trial run T10 reached global routing
only.

Figures name their run (runs/README.rst). Runs R11 ran on commit 47f808f and
run T7 on commits 08ce54b and 2c3c6ba, runs R12 and T8 on commit 6c01d8d
(the bank's ECO on 0635a1c), run R13 on the flow files of commit fa1ebf9
with its sign-offs on the sign-off files of ce3cd30. Run R15 ran on the flow
and sign-off files of commit 857960d, the last R14 bank attempt on 857960d,
and T10 on ea35ae7.

## Targets against measured results

| Target | Limit | Measured | Source |
|---|---|---|---|
| dat_out and dat_in throughput | at least 32.0 GB/s | 32.00 and 32.00 GB/s | bench test=workload |
| Requests accepted a cycle | at least 1.0 | 1.000 | bench test=workload |
| Read hit latency, every bank and sub-array | at most 11 cycles, equal | 10 cycles in all 16 bank and sub-array pairs on RTL (bench and tests/netlist, this commit); 10 cycles in every bank on the final netlists of runs R11 and T7 (one read a bank) | bench, tests/netlist, run T7 |
| Mutants caught | 26 of 30, 14 of 20 control | bank 28/30 and 18/20 (R13 sign-off); tag 29/30 and 19/20 (R15 sign-off); top passes in CI at this commit's bench | signoff mutants, runs R13, R15; CI at commit 857960d |
| Coverage, lines and branches | 90% | 100/100% at bank and tag after exclusions, top passes | signoff coverage, runs R11, T7 |
| mesh_clk setup, sign-off | WNS >= 0 | bank -83.8 ps at SS on b_cmd_valid (12 endpoints, R13); tag -12.8 ps at SS (30 endpoints, tracker state to class-log gate enables, R15); top -119.8 ps at SS through the steering lookup (T7), +10.3 ps at global routing with non-final views (T10, flow) | signoff, runs R13, R15, T7; flow, T10 |
| Hold, sign-off | WNS >= 0 | bank -3.0 ps at FF on 13 scan paths and -1.3 ps at TT on 6 inputs, SS met (R13); tag -15.5 ps at SS on t_cfg inputs, -20.4 ps at FF on scan_in into class-log chain heads (R15); top -75.9 ps at SS (T7, early tag views) | signoff, runs R13, R15, T7 |
| Flat timing, func | WNS >= 0 | setup -157.7 ps at SS (u_bank3 to u_tag), -121.3 ps top to top; hold -75.7 ps at SS and -62.9 ps at FF inside the banks, -73.2 ps tag to top | scripts/flat_timing.tcl, run T7 |
| Flat timing, shift | WNS >= 0 | setup +127.4 ps at SS; hold +3.9 ps at SS, -25.8 ps at FF (12 top endpoints) | scripts/flat_timing.tcl, run T7 |
| Port-register skew | at most 50 ps | bank 33.9 ps (R13), tag 24.4 ps (R15), top 59.4 ps at SS (T7) | signoff, runs R13, R15, T7 |
| Clock slew at TT | at most 60 ps | bank 61.3 ps on one pin (R13); tag 43.9 ps (R15); top 60.3 ps on 3 pins (T7) | signoff, runs R13, R15, T7 |
| Static IR drop | partition 1.0%, top 2.0% | bank 0.81% (R13), tag 0.41% VDD and 0.48% VSS (R15); top 13.4% VDD, 17.3% VSS routed (T7), 1.40% and 1.57% at the floorplan with the new grid (T8, not sign-off) | signoff, runs R13, R15, T7; analyze_power_grid, T8 |
| DRC, LVS | clean | bank passes (R13); tag passes (R15); top clean in run T7 | signoff, runs R13, R15, T7 |
| Equivalence, layout to synthesis | proved | bank, tag and top passed | signoff |
| RTL to layout | proved | bank, tag and top passed (629, 132 and 7 compare points on random cycles) | signoff, runs R11, T7 |
| Routing | no overflow, no violation | router and sign-off routing check: bank passes (R13), its R14 ECO reroute ended at 76 violations; tag passes (R15); top 0 overflow at global routing (T10) | signoff, runs R13, R14, R15, T10 |
| Partition start utilization | 53% | bank 17.6% (128 x 236 um, sized for routing), tag 42.2% | own check, run R11 |
| SLVT share | at most 28% a level | bank 3.8%, tag 1.7%, top 0.4% | own check, runs R11, T7 |
| Scan chains | every chain shifts | bank, tag and top final netlists (the top with the partitions') pass | tests/scan, runs R11, T7 |
| Cells, slc_bank | about 19,000 | 17,583 synthesized cells, 16,562 logic cells, 20,703 placed, 3,238 um2 of placed cells (R13) | signoff size, run R13 |
| Cells, slc_tag | about 22,000 | 27,074 logic cells, 35,288 placed (24 entries) | signoff size, run R11 |

## Tools

The project needs `signoff` (the installed sign-off command; only SIGNOFF PASS
is signed off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys,
Verilator, Icarus Verilog, OpenROAD and OpenSTA, Python 3 and, outside CI,
rumur for the protocol models.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | CI (about 18 minutes on a clean clone at commit 857960d, beside other runs): lock, bench, coverage and mutants at every level, the four-state check, synthesis of every level, slc_bank through placement with the own checks, `signoff run --early` at every level, and a scan shift through every chain of the placed bank |
| `make bench` / `make mutants` | `signoff run --only lock,design,bench[,mutants,coverage]` at every level |
| `make xcheck` | Icarus four-state run: no control output unknown after reset |
| `make model` | the two Murphi models (outside CI, about four minutes) |
| `make -C flow route-LEVEL` | the flow of one level through detailed routing; stages rerun when the content of their inputs changes |
| `make layout`, `make signoff` | every level to GDS and views, then the full sign-off, flat timing, scan shift and the latency table on final netlists (run step by step for runs R11 and T7, not yet in one go) |
| `make signoff-LEVEL RECORD=--record` | the full sign-off of one level, writing its figures to runs/signoff.csv |
| `make bump-sources` | supply feed points under the bumps for the top's sign-off |
| `make pin-plan` | the pin plan of every level from its routed database, into doc/pins |
| `make flat-budget` | the crossing shares of every partition port group by flat timing, into build/flat |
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

- Specification, interface, integration notes and the review table (DR-1 to
  DR-12, R-1 to R-6, model findings M-1 and M-2, layout findings L-1 and
  L-2, and C-1 to C-4 from the first full layout pass).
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
  commit 160c796).
- scan_en is timed in the shift mode at every level (C-2); the pin plan is
  generated from the routed databases (C-3, `make pin-plan`); the tag's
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
- slc_bank of run R13 passes 25 sign-off checks, among them routing, drc,
  lvs, ir (0.81%), crossings, gatesim and mutants.
- slc_tag of run R15 passes 26 sign-off checks, among them routing, drc,
  lvs, ir (0.41% and 0.48%), electrical (33 slew pins in R11, none now),
  clocks, crossings, gatesim and mutants; its figures are recorded.
- The gap request's pin cycle is stated in specification section 5.2 from
  the RTL (16 cycles after the first held-off cycle, through the output
  register), which is what the probe version of the test saw.
- The read-hit latency of all 16 bank and sub-array pairs is 10 cycles on
  RTL (bench and tests/netlist, this commit).
- `make handoff` writes the hand-off views with a manifest (run on the R13
  bank).
- Every level was routed, streamed to GDS and run through `signoff run` in
  runs R11 and T7, with flat timing, the scan shift through every chain and
  the latency table (10 cycles at every bank) on those results.

Open, with the reason (signoff/pending holds each miss with its figure):

- Nothing is signed off. slc_bank has no finished database: its ECO on the
  R13 routing ended every reroute, with wires kept or not, at 67 to 76
  violations (M2 shorts among port nets and the new hold buffers along the
  north pin edge, run R14). Moving the ECO's new cells 5 um inside the edge
  was tried and left 134 in the same band; the band they have to avoid is
  deeper. Its last sign-off, run R13, fails or
  leaves open setup -83.8 ps at SS on b_cmd_valid (12 endpoints, caused by
  the wire-load estimate that the ECO no longer uses), hold -3.0 ps at FF
  and -1.3 ps at TT, clock slew 61.3 ps at TT on one register 37 um from its
  leaf buffer (the ECO now upsizes such drivers), and one slew pin.
- slc_tag of run R15 is SIGNOFF FAIL with slack open: setup -12.8 ps at SS
  (30 endpoints, tracker state into the class-log clock-gate enables), hold
  -15.5 ps at SS on t_cfg inputs and -20.4 ps at FF on scan_in into the
  class-log chain heads. The inputs that miss hold have 40 to 60 ps of setup
  under the 200 ps receiver share, so no delay cell fits; they need their
  registers earlier on the tree. A try at giving the scan inputs half the
  period was withdrawn, since sign-off's sdc check holds every input's
  budget (run R14, section 2.4).
- slc_top has not been built against final partition views, routed or
  signed off on the new RTL. Trial run T10 (tag views of a database since
  lost, bank views of R13) reached +10.3 ps setup and +8.7 ps hold after the
  repair at global routing, with no overflow after 47 extra iterations. The
  routed ir check has not run on the new grid. Run T7's sign-off figures
  stand for the top in the table above.
- Flat timing, the scan shift and the latency table on final netlists need
  the routed top and were not run on R12 to R15; flat timing failed in run
  T7. The crossing budgets are not yet confirmed by flat timing.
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
