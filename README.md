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

![slc_bank placed, run P2](runs/images/p2_slc_bank_placed.png)

The design is **not signed off**. It stands at trial placement: every level has been synthesized and placed on its
designed floorplan, but nothing has been routed, and `signoff run` has been
run only for the lock, design, bench, mutants and early groups.

## Targets against measured results

Partition figures come from commit 2378d3e (run P2 in runs/), the top's from
commit 0ce693c (run P3), and the bench figures from the bench runs at commit
0ce693c. Timing is SS at
placement with OCV and uncertainty, func mode.

| Target | Limit | Measured | Source |
|---|---|---|---|
| mesh_clk period, slc_bank | 1.0 ns, WNS >= 0 | WNS +0.4 ps | run P2 |
| mesh_clk period, slc_tag | 1.0 ns, WNS >= 0 | WNS -0.8 ps, TNS -1.6 ps | run P2 |
| mesh_clk period, slc_top | 1.0 ns, WNS >= 0 | WNS -37.4 ps (one scan_out path), registers +0.2 ps | run P3 |
| Read hit latency, every bank | at most 11 cycles, equal | 10 cycles on all four | bench test=workload |
| dat_out throughput | at least 32.0 GB/s | 30.84 GB/s | bench test=workload |
| dat_in throughput | at least 32.0 GB/s | 30.86 GB/s | bench test=workload |
| Requests accepted a cycle | at least 1.0 | 0.964 | bench test=workload |
| SLVT share | at most 28% a level | bank 3.8%, tag 1.1%, top 0.7% | runs P2, P3 |
| Partition start utilization | 53% | bank 43.4%, tag 47.9% | run P2 |
| Channels between partitions | at most 12 um | 12.00 um | run P1 |
| Cells, slc_bank | about 19,000 | 17,620 synthesized, 18,786 placed | run P2 |
| Cells, slc_tag | about 22,000 | 29,761 synthesized, 29,914 placed (24 entries) | run P2 |
| Cells, slc_top own | about 12,000 | 18,335 synthesized (P1) | run P1 |
| Mutants caught | 85% all, 70% control | tag passes, bank 70%, top 80% | CI |
| Static IR, routing, DRC, LVS, hold | see the specification | not run | |

The throughput figures sit just under their goals because the workload offers
slightly less than one request a cycle; the limit is listed as open below.

## Tools

The project needs `signoff` (the installed sign-off command; only SIGNOFF PASS
is signed off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys,
Verilator, Icarus Verilog, OpenROAD and, outside CI, rumur for the protocol
models.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | CI (13.5 minutes at commit 0ce693c): lock, bench and mutants at every level, the four-state check, synthesis of every level, slc_bank through global placement with the floorplan checks, and `signoff run --early` at every level |
| `make bench` / `make mutants` | `signoff run --only lock,design,bench[,mutants]` at every level |
| `make xcheck` | Icarus four-state run: no control output unknown after reset |
| `make model` | the two Murphi models (outside CI, about four minutes) |
| `make -C flow synth-LEVEL place-LEVEL check-LEVEL` | the flow of one level and its own checks |

## Closed and open

Closed at this commit:

- Specification, interface, integration notes and the review table (DR-1 to
  DR-12, second review cases R-1 to R-6, model findings M-1 and M-2).
- Both Murphi models pass (`make model`), and each fix switched off fails.
- Full RTL of every level with all 57 macros behind wrappers; lint clean.
- Self-checking testbench with reference model, twelve runs, all passing at
  every level; the four-state check passes.
- Constraints by level and mode, the ORFS flow with own hooks, the own
  utilization, SLVT, channel and floorplan checks.
- slc_bank and slc_tag placed on their floorplans within 1 ps of 1.0 ns, and
  slc_top within 38 ps.

Open, with the reason:

- slc_top misses by 37.4 ps on one path, a scan chain's last flop to
  scan_out[41] in func mode (run P3); the chain must end near its pin. Its
  partitions are still abstracts written before the clock tree, and the top's
  register pins under the banks rely on a widened legalizer reach.
- Mutant scores of slc_bank (70%) and slc_top (80%) are under the 85% bar;
  the survivors need finer error-log and injection tests (signoff/pending).
- Workload throughput is 30.84 GB/s and 0.964 requests a cycle
  against 32.0 and 1.0: the bench offers under one request a cycle, and a
  random mix of two writes in a row costs a data-out cycle in the command queue.
- slc_tag has 29,761 cells at the smallest accepted tracker size (24) against
  the plan's 22,000, and the top's own logic 18,335 against 12,000, mainly the
  class logs, tracker and queues in the tag and the data-in FIFO and retiming
  registers in the top.
- No committed bench run checks grant order across classes or the three- and
  four-cycle PLRU gaps; the protocol and pipeline models check them.
- Clock tree, routing, GDS, full sign-off, flat timing, scan shift simulation,
  coverage and RTL freeze are not started.
