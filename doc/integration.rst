..
   ============================================================================
   integration.rst
   Integration notes for the tile owner
   ============================================================================

##############################
Apse-SLC integration notes
##############################

====================
1 Slice in the tile
====================

Apse-SLC is a 128 KB cache slice that wraps the mesh stop of its tile. Its
outline is an L in a bounding box of 548 by 396 um, and the mesh stop fills the
notch of 286 by 136 um at the northeast corner. All mesh interfaces face the
mesh stop across the two notch edges, and the register and test ports leave on
the south edge. The slice is built from one tag partition (u_tag) and four
placements of one bank partition (u_bank0 to u_bank3) under the top level
slc_top. The Apse-SLC specification gives the floorplan in section 8 and the
Apse-SLC interface gives every port, flit and register.

================
2 Hand-off views
================

The views below are delivered for both partitions and for the assembled
slice.

==========================  =======  ========  ========
View                        slc_top  slc_tag   slc_bank
==========================  =======  ========  ========
GDS                         yes      yes       yes
LEF abstract                yes      yes       yes
Liberty timing model        yes      yes       yes
Gate-level netlist          yes      yes       yes
SPEF                        yes      yes       yes
SDC, func and shift modes   yes      yes       yes
==========================  =======  ========  ========

The partition SDC files carry the crossing budget of the Apse-SLC
specification, section 12.4. One set of bank constraints holds in all four
placements. Flat timing across both levels with extracted parasitics confirms
the budget. The pin plan is part of the slc_top LEF.

2.1 Hand-off files
------------------

Each level is delivered in a folder of its own name with the files listed
below, where LEVEL is slc_bank, slc_tag or slc_top.

===================  ==============================  ===================
File                 Content                         Corner or mode
===================  ==============================  ===================
LEVEL.gds            layout                          all
LEVEL.lef            abstract                        all
LEVEL_SS.lib         timing model                    SS
LEVEL_TT.lib         timing model                    TT
LEVEL_FF.lib         timing model                    FF
LEVEL.v              final netlist                   all
LEVEL.spef           parasitics of the final layout  SS, TT and FF
LEVEL_func.sdc       constraints                     func
LEVEL_shift.sdc      constraints                     shift
===================  ==============================  ===================

The timing models are written without a port driver, so the input transition
comes from the driver of the level above. One model serves both modes,
because the scan arcs are kept. ASAP7 has one extraction rule set, and one SPEF
therefore holds for all three corners. The partition views are exactly those
that the slc_top layout was built with.

Each SDC is the committed constraint set of its mode as the timer reads it
after the clock tree. Clocks are propagated, and the port delays refer to the
register clock pin nearest the mean clock arrival at all three corners. A
manifest beside the folders lists every file with its level, kind, size and
SHA-256 checksum, and the run and commit that it came from.

===========
3 Pin plan
===========

The pins of slc_top are grouped by edge as listed below.

==================================================  ============================  ====
Ports                                               Edge                          Pins
==================================================  ============================  ====
req_in, req_out, rsp_in, rsp_out                    notch west edge, x = 262 um   296
dat_in, dat_out                                     notch south edge, y = 260 um  628
mesh_clk, mesh_rst_n                                notch corner (262, 260)       2
rp_*, reg_clk, reg_rst_n                            south edge, y = 0             85
scan_en, test_mode, scan_in, scan_out               south edge, y = 0             88
==================================================  ============================  ====

The slice uses metal up to M7 for signals. M8 and M9 carry only power, and the
tile must not route signals over the slice on them.

==============
4 Clocks
==============

The slice needs the clocks listed below.

=========  ============  ================================================================
Clock      Period        Requirement
=========  ============  ================================================================
mesh_clk   1.0 ns        enters at the notch corner, shared with the mesh stop
reg_clk    10 ns         asynchronous to mesh_clk, enters on the south edge, may stop
                         while no transfer is open and neither reset is asserted
shift      10 ns         both clocks in scan shift, scan_en = 1 and test_mode = 1
=========  ============  ================================================================

The mesh ports are budgeted at 400 ps of input and output delay, measured from
the mean mesh_clk arrival at the slice's port registers. Inside a bank the
mean register arrival is 278 ps at SS, 198 ps at TT and 153 ps at FF, and
inside the tag partition 364, 259 and 202 ps (sign-off of run R17 c for the bank, run R16 for the tag). The top delays its own registers to match the partitions. On the final
database of run T14 b, built against the partitions' final views, the mean
mesh_clk arrival at the slice's registers is 683 ps at SS, 494 ps at TT and
387 ps at FF, and the mean reg_clk arrival 591, 429 and 334 ps (sign-off of
run T14 b; the top is not signed off). The mesh stop's registers on these links must be clocked at that
same arrival. The Liberty model of slc_top gives the insertion delay. The ports assume a BUFx2_ASAP7_75t_R
driver and a 5 fF load. The register port is budgeted at 4.5 ns against reg_clk
with a 10 fF load.

scan_en and test_mode must be held at 0 in functional operation. test_mode
connects both resets straight to the logic, bypassing the synchronizers, so
mesh_rst_n and reg_rst_n must be held high for the whole of a scan shift.

=============
5 Resets
=============

mesh_rst_n and reg_rst_n must each be held low for at least three reg_clk
cycles (30 ns). Both may be asserted at any time, and their release is
synchronized inside the slice.

A mesh reset discards the cache contents, dirty lines included, and returns
every register to its reset value. It also resets the links, so the mesh stop
must clear its own credit counters for the six slice links and drop every flit
in flight to or from the slice while mesh_rst_n is asserted. Transactions that
tiles or memory controllers had outstanding with the slice are lost and must be
abandoned by them.

reg_rst_n resets only the reg side of the register bridge. The registers keep
their values. A register transfer cut by either reset is never acknowledged,
and the master must repeat it after the reset.

=======================
6 Credits after reset
=======================

After the mesh reset the slice returns its initial credits as one pulse per
cycle. The mesh stop returns its own in the same way, from the cycle after the
slice's first rsp_in credit pulse on, because credit pulses that reach the
slice before its reset has ended are lost. The counts are listed below.

=========  =================  ==================================================
Link       Initial credits    Returned
=========  =================  ==================================================
rsp_in     4                  by the slice, right after the reset
dat_in     8                  by the slice, right after the reset
req_in     4                  by the slice, after tag initialization
req_out    up to 16           by the mesh stop
rsp_out    up to 16           by the mesh stop
dat_out    up to 16           by the mesh stop
=========  =================  ==================================================

The req_in credits follow the tag initialization, at the cycle given in the
Apse-SLC interface, section 8. The mesh stop must wait for the credits and must
not count cycles. The slice's sender counters start at zero, so nothing leaves
on req_out, rsp_out or dat_out until the mesh stop has returned credits. At
least two dat_out credits are needed for any read data to leave.

==========================
7 Register programming
==========================

The registers reset to values that suit only slice 0 with its memory
controller at node 64, and CTRL.enable resets to 1. After every mesh reset the
register master must program the slice in the order below, before the mesh
sends the slice any request:

1. Write CTRL with the slice number, the memory controller node and enable = 1.
2. Read PARAM to find TRACKER_ENTRIES.
3. Write CLASS_LIMIT0 to CLASS_LIMIT3 if a class is to hold fewer than
   TRACKER_ENTRIES entries.
4. Clear ERR_STATUS by writing 0x1F, ERR_COUNT by any write and ERR_FIRST by
   writing bit 31.

The registers can be written while the tag macros are being initialized.
CTRL.slice is written only after a mesh reset, before the first request, and a
later write of CTRL must keep its value, because cached lines do not keep
PA[11:6] and the slice has no flush. CTRL.mem_node may change while the slice
carries no transaction. The slice has no register that shows the tracker
occupancy, so this must be ensured by the system.

======================
8 Power
======================

The slice expects flip-chip bumps, one VDD and one VSS every 50 um over its
outline, feeding the M9 straps under each bump. The static IR drop limit is 3%
per rail for the slice as a whole, of which 1% is spent inside a partition and
2% in the top's grid from the bumps down. The SRAM power figures behind the IR
analysis are estimates, so every IR figure is an estimate too.

The figures measured so far are listed below.

==========  ===============  ================  ======================================
Level       Power (TT)       Static drop       Run
==========  ===============  ================  ======================================
slc_bank    40.3 mW          0.81%             R17 c, sign-off (macros 34.0 mW)
slc_tag     38.7 mW          0.48%             R16, sign-off (macros 28.1 mW)
slc_top     15.4 mW          1.95%             T14 b, sign-off (the partitions'
                                               200.1 mW besides)
==========  ===============  ================  ======================================

=======================
9 Known limitations
=======================

The tile and memory owners should note these limitations:

* A poisoned word read back or written back is also logged as an
  uncorrectable data error, since the array stores poison as a double-bit
  syndrome.
* A mesh reset loses every dirty line, since the slice has no flush.
* An uncorrectable tag error invalidates its way. If the line was dirty its
  data is lost, and the requester receives Error.
* A read does not write corrected data back and the array is never scrubbed,
  so a single-bit error is corrected again on every read until its row is
  written.
* A WritePartial miss first fetches the whole line from memory, which adds a
  memory round trip before DBIDResp.
* Every CreditGrant reserves a tracker entry until the granted resend arrives.
  A tile that never resends holds that entry for good.
* A class log holds 64 requesters. It can overflow only when a tile breaks the
  tile rule, and a requester that is not logged receives no CreditGrant.
  ERR_STATUS[4] records the overflow.
* ERR_COUNT can miss errors when several words of consecutive beats in one bank
  are in error. ERR_STATUS and the poison bit are not affected.
* A dat_in beat whose txnid names no entry waiting for data, and an rsp_in flit
  other than an expected Comp, are dropped without a log entry.
* The hit latency of 10 cycles holds only without contention. Line reads wait
  for dat_out credits and for a bank's gap request, in order.
