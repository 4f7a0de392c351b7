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

![slc_bank routed on its 128 x 236 um outline, run R4](runs/images/r4_slc_bank_routed.png)

The design is **not signed off**. The partitions have been taken through the
clock tree to global routing, which showed that the planned bank outline does
not route on M2 to M5 (runs R1 to R3). A bank of 128 by 236 um with two
channels through its macro columns routes without overflow or router
violations and was streamed to GDS (run R4, commit 7820344), which grows the
slice to 548 by 396 um. Its timing misses, the tag partition does not yet
route, and the top has not been laid out. `signoff run` has been run for the
lock, design, bench, coverage, mutants and early groups, and for timing on
the routed bank.

## Targets against measured results

Bench, coverage and mutant figures come from `signoff run --only
lock,design,bench,coverage,mutants` on the bench of commit 1d4d53a (the RTL is
unchanged since 7e3f461). Layout figures name their run in runs/README.rst;
timing is the flow's view with OCV and uncertainty in the flow mode (func
clocks, scan enable free), SS and FF loaded together, with placement
parasitics after the tree and extracted parasitics once routed.

| Target | Limit | Measured | Source |
|---|---|---|---|
| dat_out throughput | at least 32.0 GB/s | 32.00 GB/s | bench test=workload |
| dat_in throughput | at least 32.0 GB/s | 32.00 GB/s | bench test=workload |
| Requests accepted a cycle | at least 1.0 | 1.000 | bench test=workload |
| Read hit latency, every bank | at most 11 cycles, equal | 10 cycles on all four (RTL and synthesized netlists) | bench, tests/netlist |
| Mutants caught | 26 of 30, 14 of 20 control | top 29/30 and 19/20, tag 29/30 and 19/20, bank 24/30 and 18/20 | signoff mutants |
| Coverage, lines and branches | 90% | top 99.7/99.4%, bank 99.3/99.0%, tag 99.7/99.7% before exclusions | signoff coverage |
| mesh_clk setup | WNS >= 0 | bank -134.4 ps routed (SRAM address pins, then output ports); tag +10.2 ps after the tree | runs R4, R3 |
| Hold, every corner | WNS >= 0 | bank -104.6 ps routed, tag -57.4 ps after the tree, input ports at SS only | runs R4, R3 |
| Routing | no overflow, no violation | bank 0 and 0 on 128 x 236 um (R4); tag 47 gcells of global overflow (R5) | runs R1 to R5 |
| Partition start utilization | 53% | bank 19.1% (128 x 236 um, sized for routing), tag 47.9% | runs R4, R2, own script |
| SLVT share | at most 28% a level | bank 3.6% placed | run R2, own script |
| Scan chains | every chain shifts | bank placed: 6 chains of 668 or 669 flops pass | tests/scan |
| Cells, slc_bank | about 19,000 | 17,576 synthesized | run R2 |
| Cells, slc_tag | about 22,000 | 29,867 synthesized (24 entries) | run R2 |
| Cells, slc_top own | about 12,000 | 18,335 synthesized | run P1 |
| Static IR, DRC, LVS, full timing | see the specification | not run | |

## Tools

The project needs `signoff` (the installed sign-off command; only SIGNOFF PASS
is signed off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys,
Verilator, Icarus Verilog, OpenROAD and OpenSTA, Python 3 and, outside CI,
rumur for the protocol models.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | CI (17.5 minutes at commit aa2e245, beside layout runs): lock, bench, coverage and mutants at every level, the four-state check, synthesis of every level, slc_bank through placement with the own checks, `signoff run --early` at every level, and a scan shift through every chain of the placed bank |
| `make bench` / `make mutants` | `signoff run --only lock,design,bench[,mutants,coverage]` at every level |
| `make xcheck` | Icarus four-state run: no control output unknown after reset |
| `make model` | the two Murphi models (outside CI, about four minutes) |
| `make -C flow route-LEVEL` | the flow of one level through routing; stages rerun when the content of their inputs changes |
| `make layout`, `make signoff` | every level to GDS and views, then the full sign-off, flat timing and scan shift (not yet run through) |
| `tests/scan/run.sh LEVEL [NETLIST]` | scan shift simulation of a netlist |
| `tests/netlist/run.sh rtl\|netlist` | per-bank read-hit latency table |

## Closed and open

Closed at this commit:

- Specification, interface, integration notes and the review table (DR-1 to
  DR-12, R-1 to R-6, model findings M-1 and M-2, layout finding L-1).
- Both Murphi models pass (`make model`), and each fix switched off fails.
- Full RTL of every level with all 57 macros behind wrappers.
- Self-checking testbench with reference model, twelve runs, passing at every
  level, meeting the workload goals, with grant order, PLRU gaps and every
  single-bit error position checked; the four-state check passes.
- Mutant bars at slc_top and slc_tag, coverage at every level, both in CI.
- Flow with two corners from the floorplan on, a clock tree hook (SRAM clocks
  one stage ahead, delay-buffer trim, repair against the project's SDC with
  the tree built), content-stamped stages and per-corner partition views.
- Own checks: utilization, SLVT share, channels, floorplan, scan shift,
  per-bank latency (each seen to fail on a bad input).

Open, with the reason:

- Layout of the partitions (L-1): the 100 um bank overflowed global routing
  by 31,565 gcells and the tag by 6,615 (run R1). The bank routes globally at
  128 by 236 um with two channels (run R4) but starts at 19.1% utilization
  against 53%; a narrower bank is the next trial. The tag with a 20 um
  channel and a 20% capacity reduction still overflows by 47 gcells over its
  middle way columns (run R5).
- Sign-off timing of the routed bank (`signoff run --only timing`, run R4)
  fails: setup -134 ps at SS on the address pins of the south-west macros and
  -70 ps on one output port, hold -83 ps on input ports, port-register skew
  109 ps against 50 ps, slew on 11 pins, and 8 scan ports without a buffer
  because the chains are stitched after port buffering. No repair after
  routing has run.
- Input-port hold at SS misses by up to 105 ps: the port budget lets an input
  change at the mean clock arrival, and the setup budget leaves no room for
  the delay (runs R1 to R4). Flat timing is to decide these paths.
- slc_bank mutants 24/30 against 26: the survivors change error-log words
  that error injection cannot reach.
- The top is not yet laid out on the new 548 by 386 um outline; its scripts
  take the notch and bank sizes from the configuration but have not run.
- Detailed routing of the tag and the top, views, full sign-off in both modes at SS, TT and FF,
  flat timing (scripts/flat_timing.tcl, written, not run), supply feed points
  (scripts/bump_sources.tcl, written, not run), the scan shift of the top's
  own chains and the latency table on final netlists, and RTL freeze.
- slc_tag has 29,867 cells at the smallest tracker size (24) against the
  plan's 22,000, and the top's own logic 18,335 against 12,000.
- With random sets instead of the workload's sub-array order, the bench saw
  RetryAck refusals and 0.50 requests a cycle (a development run); no
  committed run measures that mix.
