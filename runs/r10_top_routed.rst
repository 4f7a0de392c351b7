..
   ============================================================================
   r10_top_routed.rst
   Runs R10, T5 and T6: the top routed and signed off
   ============================================================================

###################################################
Runs R10, T5 and T6: the top routed and signed off
###################################################

Run T5 took the top from synthesis to global routing with the read-data merge
split in two pairs, and global routing passed for the first time. Its repair
left setup 211 ps short on long nets laid on M2 and M3, so detailed routing
was stopped. Run T6 repeated global routing with resistance-aware layer
assignment and went on to GDS and the whole sign-off. Run R10 routed the bank
again from the tree of run R9, after a stamp fault had cleaned its routed
results. Figures are sign-off's unless a section names the flow.

1 Run R10: the bank routed again
================================

The route stamp of every level hashed the top's global-route hook
(global_route_pre_top.tcl), which only the top reads. Once the hook had
changed, the bank's stamp no longer matched, and the flow cleaned the bank's
routing and final results before the run could be stopped::

  slc_bank: route inputs changed, the stage and the ones after it rerun

The hook now counts only in the top's stamp (flow/Makefile), and the tag's
stamps were recorded again, since the tag does not read it. The bank was
routed again from the clock tree of run R9 with 6 threads: 0 violations
after 36 minutes of detailed routing, and the whole `signoff run` gave the
figures of run R9 to the last digit::

  SIGNOFF OPEN slc_bank (not signed off): 22 passed; open: mutants, rtl,
  slack, clocks, electrical

Every open item is a pending row. The setup, hold and output-hold misses,
the port-register skew, the clock slew and the slew pins are those of run R9
(section 8 of the record of runs R6 to R9).

2 Run T5: read data merged in pairs
===================================

In run T4 global routing overflowed east of the notch corner, where 1,284
nets cross x = 262 um, 824 of them between buffers that placement had put on long nets. The
data-out merge took the read data of all four banks to one OR per bit near
the data pins, so the read data of banks 0 and 1 crossed the spine twice. The
merge is now written as two kept pairs (slc_data_out.sv): banks 0 and 1 are
merged beside their banks, and one flit crosses the corner. The function is
unchanged and the top bench passes all 16 items; the top's mutant bar passes
as well.

===========================  ==========  ==========
After the tree, flow         T4          T5
===========================  ==========  ==========
Setup WNS (ps)               -75.7       -4.5
Hold WNS (ps)                +0.1        +14.5
Global routing overflow      1,666       0
Global route wire (um)       940,607     690,726
===========================  ==========  ==========

Global routing converged after 12 extra iterations. Its repair then ended
at -232.6 ps setup and -11.5 ps hold, against -4.5 ps after the tree. The
worst path ran from the data-in FIFO's read pointer through the read mux
to the staging registers of bank 0::

  651.0  198.8 1514.2 ^ place7662/A (BUFx6f_ASAP7_75t_R)
  ...
  -211.3 (VIOLATED)  u_data_in.g_bank[0].data_q[174]$_DFF_P_/D

The mux output u_data_in.head[174] runs 400 um west from x = 421 um, and its
guides lay about 390 um on M2 and M3 and 68 um on M6 and M7. Since timing was
far from met, detailed routing was stopped after 6 minutes.

3 Run T6: resistance-aware layer assignment
===========================================

Global routing now assigns layers by resistance for the critical nets
(global_route_pre_top.tcl). It converged again without overflow, and its
repair ended at +10.0 ps setup and +15.0 ps hold, which are its margins.

4 Top sign-off constraints for the tag's tied outputs
=====================================================

An early sign-off run on the T6 global-routing database failed constrained::

  fail endpoints/func: 268 endpoints are unconstrained: u_bank0/b_cmd_header[13],
  u_bank0/b_cmd_header[25], ...

The 268 endpoints are 16 command-header pins of each bank and 204 register
inputs of the request and response queues. All of them are fed by the 70
outputs that the tag ties to 0 (reserved and fixed bits of its flits and
command header), to which the tag's timing views have no arc. A second
sign-off SDC (slc_top_ties.sdc) holds those 70 pins at 0 by case analysis.
The early run then passed lock, placement, exceptions, constrained and sdc.

5 Tag structure
===============

The 70 constant outputs and 79 unread inputs of the tag's final netlist are
now listed under [[allow]] in six and five groups, each with its reason from
the interface and the specification. The whole `signoff run` of the tag on
the run R9 layout (commit 969b18f) passed structure and gave::

  SIGNOFF OPEN slc_tag (not signed off): 25 passed; open: rtl, slack

with the slack figures of run R9.

6 Register names through synthesis
==================================

The rtl check pairs the final netlist's registers with the RTL's by name.
With the stock synthesis script, registers took the name of the port that
they drive (u_low.write_data for u_low.write_data_q, u_drain.b_gap_req for
u_drain.gap_q), the words of memories that Yosys had widened took the wide
word's bit numbers (u_err_log.pending_row[0][10] for pending_row[1][2]), and
FSM recoding turned u_drain.state into five one-hot bits. The check left 1,338
bank registers unmatched, and many outputs and macro inputs differed.

The project's synthesis script (flow/scripts/synth.tcl) runs the stock steps
from the sources rather than the canonical checkpoint, names the widened
words back to the RTL's words and bits, and names every flip-flop after the
wire it drives. FSM recoding and the folding of registers into memory read
ports are off (-nofsm -nordff). On scratch databases after the floorplan,
the rtl check then passed at every level:

==========  ===================================  ===============================
Level       Stock synthesis                      Project script, -nofsm -nordff
==========  ===================================  ===============================
slc_bank    1,676 points (1,338 unmatched)       PASS, 629 points on random runs
slc_tag     4,766 points differ                  PASS, 132 points on random runs
slc_top     PASS, 7 points on random runs        PASS, 7 points on random runs
==========  ===================================  ===============================

Names alone cut the bank's points by 12%; both options were needed to pass.
Synthesized area moved little (bank 14,923 against 14,921 um2, tag 7,322
against 7,395 um2), and the tag lost its 216 one-hot state flops. The
duplicated read-group registers of the two bank halves are merged by Yosys
with either script. The routed layouts of runs R9, R10 and T6 predate the
change, so their rtl check still fails; timing after placement with the new
netlists has not been run.

7 Run T6: detailed routing, GDS and sign-off of the top
=======================================================

The first detailed route of run T6 (7 threads) went from 16,064 violations
after the first pass to 3,233, 2,106, 473 and 250, and then dropped by about
five an iteration from 184 to 169 between iterations 12 and 17, 3 minutes an
iteration. At that rate the router's 64 iterations would have ended after
the session, so it was stopped and run again from the same global route
with 14 threads and the iteration limit set to 6 on the command line
(DETAILED_ROUTE_END_ITERATION, not in the committed configuration). It ended
with 259 violations after 56 minutes. Its drc report after 15 iterations
placed nearly all of them at the partition edges::

  (x, y) bin of 20 um   layer   violations
  (200, 260)            M6      23
  (220, 260)            M6       8
  (220, 220)            M6       6
  (200, 260)            V6       6

that is on M6 and M7 over the bank ports along y = 236 um and the tag's
south-edge ports at y = 272 um, where the partitions' M5 pins stand 0.25 um
apart and every one needs a via up to M6. The final report then stopped on
the notch obstructions (ODB-1111), which final_report_pre.tcl now releases.

The whole `signoff run` of the top (commit 85b0fb1 with the run T6 results)
gave:

=======================  ==================================================
Check                    Result
=======================  ==================================================
rtl, equiv               passed (rtl: 7 of 20,902 points on random runs)
bench, gatesim,          passed
coverage, power, grid,
sdc, constrained,
exceptions, placement,
size, macros, corners
slack                    setup -120.3 ps at SS (FIFO read pointer to the
                         staging registers of bank 0, 201 endpoints); hold
                         -11.0 ps at SS, -8.7 ps at FF into the data-out
                         register
clocks                   port-register skew 162.6 ps at SS against 50 ps;
                         clock slew 146 ps at TT on 262 pins
electrical               slew over 0.32 ns on 101 pins at SS
ir                       13.5% on VDD and 14.0% on VSS, worst in u_bank0
routing, lvs             the router's residue at the partition edges: 43
                         shorts, cut and end-of-line spacing on V6, M6, M7
structure                42 unread inputs not listed (dat_in_flit[288] up)
crossings                78 crossings without an entry (reset synchronizers
                         among them)
=======================  ==================================================

Setup after the routing is 130 ps worse than the flow's +10.0 ps at global
routing, on the same FIFO-to-bank-0 paths as in run T5. The IR figure of 13%
against 1% inside the banks alone needs a look at the supply feed points,
which were generated from the floorplan of run T1, and at the M5 to M6 joint
between the top and the partitions; neither was examined.

8 Flat timing, scan and latency on the final netlists
=====================================================

Flat timing (scripts/flat_timing.tcl) linked the final netlists of the top,
the tag and the four banks with each instance's sign-off SPEF and the top's
SDC, in both modes at SS and FF. Its reports are in build/flat; the figures
are given in the README. The first version of the script counted endpoints
below 0.05 ps while its label said 50 ps, because the ASAP7 libraries set the
time unit to 1 ps; it now counts endpoints with slack of 0 or less, and the
runs were repeated.

The scan shift simulation through every chain of the top's final netlist,
with the tag's and the banks' final netlists, passed: 28,835 scan flops,
all shifted, in 830 shift cycles at 10 ns.

9 Not done or not checked
=========================

- The top's detailed routing was limited to 6 iterations; the violations at
  the partition edges need the partitions' port pitch or the top's access
  to them changed, which was not tried.
- The top's setup, hold, port skew, slew and IR misses were not worked on
  after sign-off; the IR drop's cause was not examined.
- The register-name synthesis was judged on scratch floorplan databases
  only. No level has been placed, routed or timed with it.
- The tag's pin placer still puts pins beside the ends of its M5 straps.
- The picture below shows the outlines of the partitions; the top's own
  cells and wires are too small to show at this scale.

.. image:: images/t6_slc_top_routed.png
   :width: 60%

slc_top routed (run T6): the four banks along the south edge, the tag west
of the notch.
