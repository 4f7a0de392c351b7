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

![slc_top routed, run T6: the four banks along the south edge and the tag west of the notch](runs/images/t6_slc_top_routed.png)

The design is **not signed off**. RTL is frozen (specification section 8.6)
with the outline stated there; the one RTL change since, the data-out merge
in two pairs, has its reason from the T4 routing report (layout finding L-2).
The bank is routed with no router violation and run through the whole
`signoff run` in both modes at SS, TT and FF (runs R9 and R10, equal
figures): SIGNOFF OPEN on rtl, slack, clocks, electrical and mutants. The tag
partition is routed and signed off the same way (run R9): SIGNOFF OPEN on
rtl and slack. The top (run T6) is routed, streamed to GDS and run through
sign-off: it fails on slack, clocks, electrical, IR, routing and LVS (the
router's residue at the partition edges), structure and crossings, and
passes rtl, equiv, bench, gatesim, coverage, power, grid and the constraint
checks. Flat timing, the scan shift through every chain and the latency run
on the final netlists ran on those results.

Figures below name their run (runs/README.rst) and come from commits
cd336fc (run R9), 969b18f (runs R10 and T5) and fd2ccfa (run T6); sign-off
figures are those of `make signoff-LEVEL` on those results. Bench, coverage
and mutant figures come from the partitions' full sign-off runs and from
`signoff run --only lock,design,bench,coverage,mutants` at commit 969b18f for
the top.

## Targets against measured results

| Target | Limit | Measured | Source |
|---|---|---|---|
| dat_out and dat_in throughput | at least 32.0 GB/s | 32.00 and 32.00 GB/s | bench test=workload |
| Requests accepted a cycle | at least 1.0 | 1.000 | bench test=workload |
| Read hit latency, every bank | at most 11 cycles, equal | 10 cycles on all four (RTL and synthesized netlists) | bench, tests/netlist |
| Mutants caught | 26 of 30, 14 of 20 control | top passes its bar (commit 969b18f), tag 29/30 (R9 sign-off), bank 24/30 and 18/20 | signoff mutants |
| Coverage, lines and branches | 90% | bank 100/100% after exclusions (R9 sign-off), top and tag pass | signoff coverage |
| mesh_clk setup, sign-off | WNS >= 0 | bank -84.9 ps at SS (input path); tag -6.8 ps at SS; top -120.3 ps at SS (FIFO read pointer to bank 0 staging) | signoff, runs R10, R9, T6 |
| Hold, sign-off | WNS >= 0 | bank -28.6 ps, output hold -10.1 ps at FF; tag -36.5 ps on scan-in paths; top -11.0 ps | signoff, runs R10, R9, T6 |
| Flat timing, func | WNS >= 0 | setup -174.6 ps at SS (top to u_bank3), hold -56.5 ps at SS and -53.9 ps at FF (top to top) | scripts/flat_timing.tcl, run T6 |
| Flat timing, shift | WNS >= 0 | setup +115.8 ps at SS, hold +7.1 ps at SS and -1.2 ps at FF (one tag endpoint) | scripts/flat_timing.tcl, run T6 |
| Port-register skew | at most 50 ps | bank 50.4 ps at FF, tag 18.6 ps, top 162.6 ps at SS | signoff, runs R10, R9, T6 |
| Static IR drop | partition 1.0%, top 2.0% | bank 0.98%, tag 0.41%, top 13.5% VDD and 14.0% VSS | signoff, runs R10, R9, T6 |
| DRC, LVS | clean | bank and tag: 0 violations, LVS passed; top: 43 shorts at the partition edges | signoff, runs R10, R9, T6 |
| Equivalence, layout to synthesis | proved | bank, tag and top passed | signoff |
| RTL to layout | proved | top passed; bank and tag fail on layouts that predate the register-name synthesis (passes on scratch floorplans) | signoff, runs R10, R9, T6 |
| Routing | no overflow, no violation | bank 0 and 0 (R10); tag 0 and 0 (R9); top 0 overflow, 259 router violations after 6 iterations | runs R10, R9, T6 |
| Partition start utilization | 53% | bank 17.6% (128 x 236 um, sized for routing), tag 43.0% | own check, runs R8, R7 |
| SLVT share | at most 28% a level | bank 3.8%, tag 1.0% | own check, run R9 |
| Scan chains | every chain shifts | top final netlist with the partitions' final netlists: 28,835 scan flops shift | tests/scan, run T6 |
| Cells, slc_bank | about 19,000 | 16,513 logic cells, 22,236 placed | signoff size, run R10 |
| Cells, slc_tag | about 22,000 | 27,446 logic cells, 35,277 placed (24 entries) | signoff size, run R9 |

## Tools

The project needs `signoff` (the installed sign-off command; only SIGNOFF PASS
is signed off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys,
Verilator, Icarus Verilog, OpenROAD and OpenSTA, Python 3 and, outside CI,
rumur for the protocol models.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | CI (about 18 minutes on a clean clone at commit da890b3): lock, bench, coverage and mutants at every level, the four-state check, synthesis of every level, slc_bank through placement with the own checks, `signoff run --early` at every level, and a scan shift through every chain of the placed bank |
| `make bench` / `make mutants` | `signoff run --only lock,design,bench[,mutants,coverage]` at every level |
| `make xcheck` | Icarus four-state run: no control output unknown after reset |
| `make model` | the two Murphi models (outside CI, about four minutes) |
| `make -C flow route-LEVEL` | the flow of one level through routing; stages rerun when the content of their inputs changes |
| `make layout`, `make signoff` | every level to GDS and views, then the full sign-off, flat timing, scan shift and the latency table on final netlists (run step by step for run T6, not yet in one go) |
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
- Self-checking testbench with reference model, passing at every level and
  on every level's final netlist (gatesim), meeting the workload goals.
- Mutant bars at slc_top and slc_tag, coverage at every level, both in CI.
- Every level routed, streamed to GDS and run through the whole
  `signoff run` in both modes at SS, TT and FF (runs R10, R9, T6); the top's
  global routing passes without overflow (runs T5, T6).
- Flat timing across the hierarchy in both modes at SS and FF, the scan
  shift through every chain of the top with the partitions' final netlists,
  and the own checks (utilization, SLVT share, channels, floorplan) ran.
- Synthesis keeps the RTL register names (flow/scripts/synth.tcl); the rtl
  check passes at every level on scratch floorplan databases.

Open, with the reason (signoff/pending holds each miss with its figure):

- slc_top (run T6): detailed routing was limited to 6 iterations for time
  and left 259 violations at the partition edges, where the bank and tag
  ports stand 0.25 um apart on M5 (43 shorts in LVS). Setup misses by
  120.3 ps at SS on the data-in FIFO to the bank 0 staging registers, hold
  by 11.0 ps; port-register skew is 162.6 ps and static IR drop 13.5%, whose
  cause (feed points from the T1 floorplan, or the joint to the partitions'
  M5 straps) was not examined. 42 unread inputs and 78 crossings (the reset
  synchronizers among them) are not yet listed. The top's mutant check
  passed; its drc check (with levels, goals and the record after it) and
  the per-bank latency run on the final netlists had not ended when this
  commit was made, so the top's run has no verdict line.
- Flat timing (run T6) fails in func: setup -174.6 ps at SS (top to
  u_bank3 ports), hold -56.5 ps at SS among the top's own registers, worse
  than the top's sign-off with the partitions' views (-11.0 ps).
- slc_bank (runs R9, R10): setup -84.9 ps at SS on an input path, hold
  -28.6 ps on data inputs, output hold -10.1 ps at FF; port-register skew
  50.4 ps and clock slew on 2 registers; slew on 5 pins; mutants 24/30
  against 26; rtl on the layout that predates the synthesis change.
- slc_tag (run R9): setup -6.8 ps, hold -36.5 ps on scan-in paths; rtl as in
  the bank. The tag's pins beside the ends of its M5 straps slow its router
  (diagnosed, not changed).
- The register-name synthesis turns FSM recoding off; its timing after
  placement has not been run, and the partitions and the top have not been
  rebuilt with it.
- The bank starts at 17.6% utilization against the plan's 53%: routing, not
  cells, sets its size (L-1).
- A timing ECO stage on the routed databases is not part of the flow.
- Locked cell limits are twice the requirements' estimates (lock_cells).
- With random sets instead of the workload's sub-array order, the bench saw
  RetryAck refusals and 0.50 requests a cycle (a development run); no
  committed run measures that mix.
