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

![slc_bank routed on its 128 x 236 um outline, run R9](runs/images/r9_slc_bank_routed.png)

The design is **not signed off**. RTL is frozen (specification section 8.6,
unchanged since commit 7e3f461) with the outline stated there. The bank is
routed with no router violation, streamed to GDS and run through the whole
`signoff run` in both modes at SS, TT and FF (run R9): it fails on rtl and
is open on slack, clocks, electrical and mutants (signoff/pending); routed
again from the same tree (run R10), it gave the same figures and SIGNOFF
OPEN. The tag partition is routed with no violation (signoff's router
check), streamed to GDS and run through the whole sign-off as well (run R9):
with its constant outputs and unread inputs now listed, it is SIGNOFF OPEN
on rtl and slack.
The top is not routed yet: global routing overflowed east of the notch corner
in run T4; with the read data of banks 0 and 1 merged beside their banks and
resistance-aware layer assignment it passes without overflow (runs T5, T6),
and detailed routing of run T6 is in progress at this commit.

Figures below name their run (runs/README.rst) and come from commits
cd336fc (runs R9), dfd12ab (run T4), 969b18f (runs R10 and T5) and fd2ccfa
(run T6); the sign-off figures are those of `make signoff-LEVEL` on the run R9 results; bench, coverage and mutant figures
from the full sign-off run of the bank and from `signoff run --only
lock,design,bench,coverage,mutants` at commit 1d4d53a for the other levels.

## Targets against measured results

| Target | Limit | Measured | Source |
|---|---|---|---|
| dat_out and dat_in throughput | at least 32.0 GB/s | 32.00 and 32.00 GB/s | bench test=workload |
| Requests accepted a cycle | at least 1.0 | 1.000 | bench test=workload |
| Read hit latency, every bank | at most 11 cycles, equal | 10 cycles on all four (RTL and synthesized netlists) | bench, tests/netlist |
| Mutants caught | 26 of 30, 14 of 20 control | top 29/30 and 19/20, tag 29/30 (R9 sign-off), bank 24/30 and 18/20 | signoff mutants |
| Coverage, lines and branches | 90% | bank 100/100% after exclusions (R9 sign-off), top and tag above 99% | signoff coverage |
| mesh_clk setup, sign-off | WNS >= 0 | bank -84.9 ps at SS (b_cmd_sub[0] input path); tag -6.8 ps at SS (4 endpoints) | signoff, run R9 |
| Hold, sign-off | WNS >= 0 | bank -28.6 ps (data inputs), output hold -10.1 ps at FF; tag -36.5 ps on scan-in paths | signoff, run R9 |
| Port-register skew | at most 50 ps | bank 50.4 ps at FF (2 of 701), tag 18.6 ps | signoff, run R9 |
| Static IR drop, partition | at most 1.0% | bank 0.98%, tag 0.41% | signoff, run R9 |
| DRC, LVS | clean | bank and tag: 0 violations on the windows the deck ran, LVS passed | signoff, run R9 |
| Equivalence, layout to synthesis | proved | bank and tag passed; RTL to layout fails at both (pending) | signoff, run R9 |
| Routing | no overflow, no violation | bank 0 and 0 (R9); tag 0 and 0 (R9); top 1,666 tracks of global overflow | runs R9, T4 |
| Partition start utilization | 53% | bank 17.6% (128 x 236 um, sized for routing), tag 43.0% | own check, runs R8, R7 |
| SLVT share | at most 28% a level | bank 3.8% routed | own check, run R9 |
| Scan chains | every chain shifts | bank final netlist: 6 chains of 668 or 669 flops pass; tag final netlist: 10 chains, 6,598 flops, pass | tests/scan |
| Cells, slc_bank | about 19,000 | 16,513 logic cells, 22,236 placed | signoff size, run R9 |
| Cells, slc_tag | about 22,000 | 27,446 logic cells, 35,277 placed (24 entries) | signoff size, run R9 |
| Cells, slc_top own | about 12,000 | 18,335 synthesized | run P1 |
| Top timing, flat timing, top IR | see the specification | not run: the top is not routed | |

## Tools

The project needs `signoff` (the installed sign-off command; only SIGNOFF PASS
is signed off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys,
Verilator, Icarus Verilog, OpenROAD and OpenSTA, Python 3 and, outside CI,
rumur for the protocol models.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | CI (17.5 minutes at commit aa2e245; an earlier run of this session failed on the 5.5 ns reset bound, fixed in 805dd7f): lock, bench, coverage and mutants at every level, the four-state check, synthesis of every level, slc_bank through placement with the own checks, `signoff run --early` at every level, and a scan shift through every chain of the placed bank |
| `make bench` / `make mutants` | `signoff run --only lock,design,bench[,mutants,coverage]` at every level |
| `make xcheck` | Icarus four-state run: no control output unknown after reset |
| `make model` | the two Murphi models (outside CI, about four minutes) |
| `make -C flow route-LEVEL` | the flow of one level through routing; stages rerun when the content of their inputs changes |
| `make layout`, `make signoff` | every level to GDS and views, then the full sign-off, flat timing, scan shift and the latency table on final netlists (not yet run through: the top does not route) |
| `make signoff-LEVEL RECORD=--record` | the full sign-off of one level, writing its figures to runs/signoff.csv |
| `make bump-sources` | supply feed points under the bumps for the top's sign-off |
| `tests/scan/run.sh LEVEL [NETLIST]` | scan shift simulation of a netlist |
| `tests/netlist/run.sh rtl\|netlist` | per-bank read-hit latency table |

## Closed and open

Closed at this commit:

- Specification, interface, integration notes and the review table (DR-1 to
  DR-12, R-1 to R-6, model findings M-1 and M-2, layout findings L-1 and
  L-2).
- Both Murphi models pass (`make model`), and each fix switched off fails.
- Full RTL of every level with all 57 macros behind wrappers; RTL freeze with
  the outline of every level (specification section 8.6).
- Self-checking testbench with reference model, twelve runs, passing at every
  level and on the bank's final netlist (gatesim), meeting the workload goals.
- Mutant bars at slc_top and slc_tag, coverage at every level, both in CI.
- Flow: two corners from the floorplan on, port buffers at their pins, scan
  ports buffered, a 20 ps hold share for the sender of every crossing, a
  clock tree hook (SRAM clocks one stage ahead behind their own gate,
  delay-buffer trims, late port registers one stage up, repair against the
  project's SDC with the tree built), content-stamped stages, per-corner
  partition views written one corner a run.
- slc_bank and slc_tag: routed with no violation, GDS, views written one
  corner a run, and the whole `signoff run` in both modes at SS, TT and FF
  (run R9): DRC, LVS, equiv, IR, power, grid, placement, routing,
  crossings, constraints, gatesim and coverage pass at both.
- Own checks: utilization, SLVT share, channels, floorplan, scan shift
  (bank final netlist: every chain shifts), per-bank latency, supply feed
  points under the bumps (signoff/slc_top.power.toml, generated); each was
  seen to fail on a bad input except the feed points, which have no check of
  their own.

Open, with the reason (signoff/pending holds each miss with its figure):

- slc_bank sign-off (run R9): rtl fails (12 outputs, 1,366 registers and 120
  macro inputs not proved equal to the RTL while the bench passes on the same
  netlist; synthesis does not keep register names); setup -84.9 ps at SS on
  an input path, hold -28.6 ps on data inputs, output hold -10.1 ps at FF;
  port-register skew 50.4 ps against 50 and clock slew on the 2 registers the
  tree hook moved; slew on 5 pins; mutants 24/30 against 26.
- slc_tag: sign-off (run R9, run again at commit 969b18f) is open on rtl
  (17 outputs, 4,941 registers and 208 macro inputs not proved, as in the
  bank) and slack (setup -6.8 ps at SS, hold -36.5 ps on scan-in paths).
  structure passes with 70 constant outputs and 79 unread inputs listed with
  their reasons. DRC, LVS, equiv, routing, clocks, electrical, IR (0.41%),
  bench, gatesim, coverage and mutants (29/30) pass.
- slc_top: not routed yet. Global routing overflowed by 1,666 tracks in run
  T4, where the read data of banks 0 and 1 crossed the spine twice at the
  notch corner (layout finding L-2). With the pair merge (run T5) it passes
  without overflow, and with resistance-aware layer assignment (run T6) the
  repair at global routing ends at +10.0 ps setup and +15.0 ps hold (the
  flow's own figures). No top GDS, top sign-off, flat timing, top scan shift
  or latency table on the final netlists exists yet.
- The bank starts at 17.6% utilization against the plan's 53%: routing, not
  cells, sets its size (L-1). A narrower bank is the next floorplan trial.
- The top's clock tree left one gated branch 260 ps behind another in run
  T3; run T4 did not show it, but no step balances gated branches on purpose.
- A timing ECO stage on the routed partitions was tried on the run R4
  database (runs/r6_ports_tag_outline_and_top.rst, section 6) and is not part
  of the flow: its incremental routing rerouted every net.
- Locked cell limits are twice the requirements' estimates (lock_cells).
- slc_tag has 29,867 cells at the smallest tracker size (24) against the
  plan's 22,000, and the top's own logic 18,335 against 12,000.
- With random sets instead of the workload's sub-array order, the bench saw
  RetryAck refusals and 0.50 requests a cycle (a development run); no
  committed run measures that mix.
