..
   ============================================================================
   design_review.rst
   Review findings of the plan and their coverage
   ============================================================================

########################
Apse-SLC design review
########################

===========
1 Review
===========

The architecture plan was reviewed against the requirements alone before any
design work. Each finding is a failing case worked through the plan, and the
plan was changed for every one without easing a requirement. Rows DR-1 to
DR-12 are the findings of that review. Rows R-1 to R-6 are cases from a second
review of the plan with the design contract, each of which held for the plan.
Rows M-1 and M-2 were found by the protocol and pipeline models in the
specification as written, row L-1 by the first global routing of a bank and
row L-2 by global routing of the top. Rows C-1 to C-4 are cases found in the
first full layout pass (runs R11 and T7) and its documents, row C-5 in the
ECO runs on the routed partitions (runs R16 and R17). The fixes are part
of the Apse-SLC specification.

A finding is rated high when it corrupts cached data, stalls a requester for
good or makes a throughput target unreachable, and medium otherwise. A bench
run is a run of the testbench of the Apse-SLC specification, section 13, and
the protocol and pipeline models are the Murphi models described there.

=============
2 Findings
=============

The findings, their fixes and the runs that cover them are listed below.

=====  ========================================  ========  ====================================  ========================
Id     Failing case                              Severity  Fix                                   Covered by
=====  ========================================  ========  ====================================  ========================
DR-1   A class-0 read refused behind a class-1   high      The grant rule runs every cycle over  protocol model, bench
       miss to the same set is logged, but the             every non-empty log below its limit,  run test=retry
       entry that frees belongs to class 1,                so returned reservations and limit
       whose log is empty, so class 0 is never             writes are covered too.
       granted.
DR-2   A partial write miss took no entry, so a  high      A partial write miss takes an entry   bench run test=partial
       read of the line in the next cycle could            and holds its set until release. R-3
       fetch the old line from memory before               later replaced its path to memory
       the partial data reached memory and                 with a fill and merge.
       install it clean.
DR-3   A write miss that evicts a dirty line     high      DBIDResp and MemRead leave only       bench run test=victim
       could have its new data drained into the            after the victim read issues, and no
       row before the victim read, which waits             read is served from the write
       behind read hits, and the new data went             buffer.
       to memory under the victim address.
DR-4   If every write freed its entry through a  high      A write hit on a dirty line is        bench run test=workload
       tag write, the workload of read hits and            released at the done report of the    (FIGURE lines)
       dirty writes needed 1.5 T1 slots per                bank with no tag write.
       request and reached 0.67 requests per
       cycle (21.3 GB/s).
DR-5   Two hits to one set a cycle apart each    medium    The newest PLRU update of the set is  bench run test=plru
       read the PLRU word before the other                 forwarded into T3, and PLRU writes
       update was written, so one update was               are masked to the field of the set.
       lost and the next miss chose the wrong
       victim.
DR-6   Slots reserved ahead capped the fills in  high      Beat 0 claims a slot, an 8-beat       bench run test=fills,
       flight at three per bank. Slots claimed             data-in FIFO holds the waiting        pipeline model
       on arrival behind a single data-in                  beats, and a full buffer forces a
       register let a fill to a full bank block            gap in the reads of its sub-array.
       the writes that would free it.
DR-7   A refused request found a single-bit      high      Corrections and invalidations are     bench run test=tag_ecc
       error in a way that a completing tag                issued only for a request accepted
       write had just replaced, and its                    with its set not in flight, and
       correction wrote the old tag over the               dropped otherwise.
       new line.
DR-8   A register read acknowledged on the mesh  medium    Either reset holds the reg side of    bench runs
       side just before a mesh reset passed the            the bridge, no transfer starts        test=reset_reg and
       reg side synchronizer and returned reset            during a reset, a cut transfer is     test=reset_both
       data. A request made during reg_rst_n               never acknowledged, and mesh_rst_n
       was carried out at once.                            lasts at least three reg_clk cycles.
DR-9   A partial write over a word with a        medium    Such a word is written back with      bench run test=partial
       double-bit error computed fresh check               check bits that still decode as
       bits over the corrupt bytes, and the                uncorrectable, and is logged and
       error vanished.                                     poisoned when read.
DR-10  A crossing budget of 150, 650 and 200 ps  medium    The budget is 150, 560 and 200 ps,    placed timing of slc_top
       used the whole cycle and left nothing               which leaves 90 ps.                   over the partition
       for 30 ps of uncertainty and about 40 ps                                                  abstracts (make
       of OCV on unshared clock branches.                                                        place-slc_top)
DR-11  Eight tag macros of 42 um facing one      medium    Four columns of two macros face two   floorplan_check.tcl,
       logic column need a column of 168 um in             logic columns. T2 registers each      placed timing of slc_tag
       a partition of 110 um.                              half and T3 merges them.              (make place-slc_tag)
DR-12  At their real area 7,000 scan flops took  medium    Cells are estimated at 0.3645 um2     utilization.tcl in make
       2,552 of the 3,400 um2 estimated for the            per scan flop and 0.1 um2 per other   check-slc_bank and make
       tag cells, which left 0.057 um2 for each            cell, and the banks widen to 100 um   check-slc_tag
       other cell.                                         and the outline to 436 um. Run R1
                                                           widened the banks again to 128 um
                                                           for routing (L-1).
R-1    An entry released before memory's Comp    high      The set stays in flight until memory  bench run test=victim,
       for its victim writeback let a read miss            returns Comp for the MemWrite.        protocol model
       of the victim line reach memory ahead of
       the writeback data, which travels on
       another link.
R-2    A write miss with a clean victim sent     high      Every allocation pushes a barrier or  bench run test=victim,
       DBIDResp at once, so its data could                 a victim read into the in-order       pipeline model
       reach a way that read hits still queued             command queue, and DBIDResp and
       for dat_out credits had yet to read.                MemRead wait until it issues.
R-3    A partial write miss that passes its      high      The line is filled first and then     bench run test=partial
       data on to memory cannot carry the byte             merged, and the entry completes with
       enables, because neither the request                the line dirty.
       flit nor the data header has room for
       them.
R-4    The tag macros hold random words after    high      Every tag row and PLRU word is        bench run
       power-up and after a mesh reset, which              initialized before the first req_in   test=reset_mesh
       can look like valid dirty lines that are            credit, and a mesh reset discards
       later written back to memory.                       the cache contents.
R-5    A tile could send several requests of     high      The tile rule allows one outstanding  protocol model (tile
       one class before its first RetryAck came            request per class at a slice, and a   rule), bench run
       back and overflow the 64-entry class                full log sets ERR_STATUS[4].          test=retry (64 tiles
       log.                                                                                      logged in one class,
                                                                                                 ERR_STATUS[4] stays 0).
                                                                                                 No bench run forces an
                                                                                                 overflow.
R-6    With one sub-array per macro column,      medium    The columns are bit-sliced, with the  floorplan_check.tcl (bit
       about 544 signals had to cross between              low halves around one logic column    slices), placed timing
       the two bank logic columns through the 6            and the high halves around the        of slc_bank (make
       um strip north of the macros.                       other, two check macros each.         place-slc_bank)
M-1    Forwarding from T4 and the PLRU write     medium    T3 also takes the PLRU updates of     pipeline model, bench
       register alone missed an op three or                the two previous cycles, and the      run test=plru (two hits
       four cycles ahead, whose update the file            file read covers the ops five or      and a miss 1 to 6 cycles
       read at T1 does not yet return. A miss              more cycles ahead.                    apart, victim checked)
       three cycles after a hit to its set
       could evict the way that the hit had
       just used.
M-2    With the grant search starting at the     high      The search starts at the class after  bench run test=retry
       class of the entry just freed, a busy               the one granted last, class 0 after   (grant order within a
       class whose freed entries went back to              reset.                                class, and alternation
       its own log kept another eligible class                                                   between two waiting
       waiting for good.                                                                         classes)
L-1    The 100 um bank did not route on M2 to    high      Banks of 128 by 236 um with 30.5 um   global routing in runs
       M5. Its 16.5 um logic columns carry the             logic columns and two 10 um           R1 to R4; bank routed
       vertical data runs to six macros each,              channels through every column; the    clean in runs R9, R10
       about twice their M3 and M5 track, and              tag gains a 20 um channel between
       256 nets between the halves had only the            its ways. The slice box grows to 548
       6 um north strip (31,565 gcell                      by 396 um.
       overflows).
L-2    The read data of all four banks met in    high      Banks 0 and 1 and banks 2 and 3 are   global routing in runs
       one OR a bit by the data-out pins, so               merged in kept pairs beside their     T5 and T6 (no overflow),
       the read data of banks 0 and 1 crossed              banks, and one flit crosses the       top bench
       the spine at the notch corner twice                 corner; the function is unchanged.
       (1,666 tracks of overflow, run T4).
C-1    Poison on dat_in was ignored. A fill      high      The data-in FIFO carries the poison   bench run test=poison
       that memory returned poisoned, or a                 bit to the bank (b_din_poison),
       tile's write with poisoned data, was                which writes each poisoned word with
       installed as good data and later                    its check bits XOR a double-bit
       returned without poison, and its                    syndrome, so that reads return
       writeback carried none.                             poison and writebacks carry it
                                                           (Apse-SLC interface, section 3.3.1).
C-2    scan_en and test_mode were held by case   medium    The shift mode holds only test_mode,  sign-off shift timing
       analysis in both sign-off modes, so the             and scan_en takes 1 ns of the 10 ns   of the bank, run R12
       scan enable nets to every scan flop,                period inside each partition, with    (misses by 76.0 ps)
       about 500 um to the far banks, were                 the reason in the constraints.
       timed in no sign-off mode.
C-3    The pin plan of the specification still   medium    scripts/pin_plan.tcl (make pin-plan)  make pin-plan on runs
       gave the notch edges at x = 150 um and y            writes every port's edge, layer,      R11 and T7
       = 240 um from the first outline, while              centre and clock from the routed
       the frozen notch starts at (262, 260).              database, and section 8.4 includes
                                                           its table.
C-4    The tag's detailed routing took 1 h 56    medium    Bank and tag are built side by side   run record R12 (tag
       min from 14,122 violations after the                with pinned threads, and the cause    routing)
       first iteration, so a build from a clean            of the first-iteration violations is
       checkout did not fit a working session.             found before any setting changes.
C-5    The timing ECO judges input paths         medium    The ECO names the reference register  run record R17,
       against one reference register for SS               of each corner in a session of that   sections 1 to 3; bank
       and FF together, while sign-off takes               corner and moves the -max port        slack passes in run
       the register nearest the mean at each               delays by SS's latencies, the -min    R17 c
       corner on its own. On the R16 bank's                delays by FF's; after its reroute it
       final database the two references'                  extracts the routed database and
       late arrivals at SS differ by 4.7 ps;               closes the rest by threshold swaps
       the rest of the 10 to 25 ps between                 and a second repair on that
       the ECO's figures and sign-off's came               extraction.
       from its estimates for the nets it
       changed.
=====  ========================================  ========  ====================================  ========================
