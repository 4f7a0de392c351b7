..
   ============================================================================
   specification.rst
   Apse-SLC design specification
   ============================================================================

########################
Apse-SLC specification
########################

========
1 Design
========

Apse-SLC is one 128 KB slice of the memory-side cache of a mesh server
processor. The part carries 64 slices (8 MB), one in each mesh tile, and every
slice is built around the mesh stop of its tile. The slice is the home point of
coherence for the lines that map to it. It keeps at most one transaction in
flight per set. A request that finds its set busy, or no tracker entry for it,
is refused with RetryAck and its requester is logged by class. When an entry
becomes free, the oldest logged requester of a class receives a CreditGrant and
resends with the granted bit set.

The slice is built in ASAP7 for a 1.0 GHz mesh clock. It consists of one tag
pipeline partition, four identical data bank partitions and a top level that
holds the data paths between the mesh ports and the banks, the port buffers,
the register port and the reset synchronizers. It contains 57 SRAM macros and
an estimated 110,000 placed cells.

1.1 Organization
----------------

The main parameters of the cache are listed below.

======================  ======================================
Parameter               Value
======================  ======================================
Capacity                128 KB
Line                    64 B, carried as two 32 B beats
Associativity           8 ways
Sets                    256
Lines                   2048
Physical address        PA[44:0]
Line address            PA[44:6], 39 bits
Tag                     PA[44:20], 25 bits
Replacement             tree PLRU, 7 bits per set
Tracker                 24 entries (TRACKER_ENTRIES)
Request classes         4
Class log               64 requesters per class
Write buffer            3 lines per bank
Data-in FIFO            8 beats
======================  ======================================

1.2 Address mapping
-------------------

The mesh selects the slice with PA[11:6] XOR PA[17:12]. The slice ignores
PA[11:6] of every incoming address and never stores them. Every address that it
sends is rebuilt with PA[11:6] = CTRL.slice XOR PA[17:12].

The set index folds the upper address bits onto PA[19:12]. ::

   set = PA[19:12] ^ PA[27:20] ^ PA[35:28] ^ PA[43:36] ^ {7'b0, PA[44]}

The tag is PA[44:20]. The fold above PA[19:12] depends on the tag alone, so the
address of a victim is recovered from its set and tag. ::

   PA[19:12] = set ^ PA[27:20] ^ PA[35:28] ^ PA[43:36] ^ {7'b0, PA[44]}

Set and way place a line in the data array as follows.

==========  ===============================
Field       Source
==========  ===============================
Bank        set[1:0]
Sub-array   set[3:2]
Row         {set[7:4], way[2:0], beat}
==========  ===============================

A line occupies two consecutive rows. Beat 0 holds bytes 0 to 31 and beat 1
holds bytes 32 to 63. The row base {set[7:4], way} (7 bits) names both rows.

1.3 Tag word
------------

A tag word is 34 bits. Its check bits are an extended Hamming SEC-DED code over
the 27 data bits {dirty, valid, tag}. The bits are placed in the macro word as
listed below.

=========  ========================
Bits       Field
=========  ========================
[24:0]     tag, PA[44:20]
[25]       valid
[26]       dirty
[33:27]    check bits
=========  ========================

1.4 Data row
------------

A data row is 288 bits, holding four 64-bit words that each carry 8 SEC-DED
check bits. Every bank uses the same encoder and decoder. The row is split over
the three macros of a sub-array as listed below.

====================  ===========================  ==========================
Macro                 Contents                     Row bits
====================  ===========================  ==========================
low, 256x128          words 0 and 1                data [127:0]
high, 256x128         words 2 and 3                data [255:128]
check, 256x32         check bits of words 0 to 3   word k at [8k+7:8k]
====================  ===========================  ==========================

Word k is row data bits [64k+63:64k].

1.5 Replacement
---------------

Each set keeps a tree PLRU of 7 bits. A bit points to the side that holds the
victim, and the meaning of each bit is given below.

=====  ===============  =====================  =====================
Bit    Chooses among    Value 0                Value 1
=====  ===============  =====================  =====================
b0     ways 0 to 7      ways 0 to 3            ways 4 to 7
b1     ways 0 to 3      ways 0 and 1           ways 2 and 3
b2     ways 4 to 7      ways 4 and 5           ways 6 and 7
b3     ways 0, 1        way 0                  way 1
b4     ways 2, 3        way 2                  way 3
b5     ways 4, 5        way 4                  way 5
b6     ways 6, 7        way 6                  way 7
=====  ===============  =====================  =====================

An access to way w sets every bit on the path of w to point away from w. Read
hits, write hits and allocations are accesses. The victim is the lowest-numbered
invalid way if the set has one, and otherwise the way that the bits point to.
Initialization leaves every set at all zeros.

The bits are held in the fakeregfile_64x64, four sets per 64-bit word. Word
set[7:2] holds set field f = set[1:0] at bits [16f+6:16f]. Bits [16f+15:16f+7]
are written 0 and never read. A write masks every bit outside its own field.

=================================
2 Levels, clocks and resets
=================================

2.1 Levels
----------

The slice is hardened in two levels. The names below are fixed.

=========  ==========  =================  ======================================  ======  ==============
Level      Module      Instances          Macros                                  Chains  Planned cells
=========  ==========  =================  ======================================  ======  ==============
slc_top    slc_top     1                  partitions as hardened blocks           9       12,000 own
slc_tag    slc_tag     u_tag              8 fakeram7_256x34, 1 fakeregfile_64x64  10      22,000
slc_bank   slc_bank    u_bank0..u_bank3   8 fakeram_256x128, 4 fakeram7_256x32    6       19,000 each
=========  ==========  =================  ======================================  ======  ==============

The four banks are one hardened block placed four times. A bank has no
parameter override and no bank number inside, and only the top decodes the
bank number. Shared constants are held in the package slc_pkg and are never
overridden at instantiation. Macros, clock gates and synchronizers are reached
only through the wrappers slc_sram_256x128, slc_sram_256x32, slc_sram_256x34,
slc_regfile_64x64, slc_clock_gate, slc_sync and slc_reset_sync.

Every partition input is registered in a flop next to its pin, and every
partition output is driven from a flop.

2.2 Clocks and modes
--------------------

The slice has two clocks and two timing modes, listed below.

=======  ========  =====================================  =============================
Mode     mesh_clk  reg_clk                                Case analysis
=======  ========  =====================================  =============================
func     1.0 ns    10 ns, asynchronous to mesh_clk        scan_en = 0, test_mode = 0
shift    10 ns     10 ns                                  test_mode = 1
=======  ========  =====================================  =============================

In shift, scan_en is left free, so that its nets to every scan flop and clock
gate are timed at the shift clock, capture cycles included. Each partition
takes 1 ns of the 10 ns period for scan_en from its pin to its last flop, and
the top and the tester share the rest.

The tester drives mesh_clk and reg_clk at the one 10 ns shift period, so in
shift the two clocks are one period apart, not asynchronous. scan_en, a
mesh_clk test input, also reaches the scan enable of chain 42 on reg_clk, and
that path is timed at the shift period against reg_clk. The 1 ns bound of the
register bridge's crossings starts at the mesh_clk registers (the request and
the read data); counted from the clock, it had charged scan_en with the mesh
port's 400 ps and the slice's mean clock arrival against 1 ns, which no net
can meet (-394.8 ps at SS in shift on run T13 b).

Both modes are timed with 30 ps setup and 10 ps hold uncertainty and 5% OCV.
Setup is timed at SS (0.63 V, 100 C), hold at FF, and TT is also timed. The
mesh ports carry 400 ps input and output delay against mesh_clk, because the
mesh stop abuts the slice. The register port carries 4.5 ns against reg_clk.
Flops and clock buffers are RVT and logic is LVT. SLVT cells are used only
where placed timing needs them and stay at or below 28% of the cells of each
level.

2.3 Resets
----------

mesh_rst_n and reg_rst_n are active low and asserted asynchronously. The top
synchronizes each one in its own domain with a two-stage synchronizer
(slc_reset_sync), which test_mode bypasses to the raw pin. The synchronized
mesh reset is distributed synchronously. The top's own control flops take it
through one distribution flop, and every partition registers its mesh_srst_n
input in one flop at the pin. Only the synchronizer flops have an asynchronous
reset, because the ASAP7 scan flops have none. Control registers have a
synchronous reset and datapath registers have no reset.

The reg side of the register bridge is held in reset by reg_rst_n and also by
the mesh reset. The mesh reset acts on it at once and is released through a
reg_clk synchronizer (DR-8).

Both resets have a minimum length of three reg_clk cycles, 30 ns with the
specified clocks. The mesh reset also holds the reg side of the bridge, whose
flops reset synchronously and must see reg_clk edges while it is asserted, and
three reg_clk cycles give those edges at any phase between the two clocks.
reg_rst_n clears only the reg side and is given the same length. The RTL
itself needs less, about 10 ns of mesh_rst_n and no cycle minimum for
reg_rst_n, so the specified lengths keep a margin. The bench runs
test=reset_mesh, test=reset_reg and test=reset_both apply these minimums. The
behaviour of each domain during and after its reset is given in the Apse-SLC
interface, section 8.

============
3 Operation
============

Every request passes the tag pipeline once, or again when it is replayed. At T4
it is served, allocated a tracker entry, refused or answered with Error. An
allocated entry holds its set in flight until it is released. An entry is
active while it works on its transaction and waiting while it holds a
reservation for a granted request whose set is busy.

3.1 Read hit
------------

A read hit pushes a line read into the bank command queue. The read carries a
data header addressed to the requester (opcode 0), takes no entry, and updates
the PLRU bits of the set. Its two beats leave on dat_out in consecutive cycles.

3.2 Allocation
--------------

Every allocation pushes exactly one item into the in-order bank command queue.
The item is a victim read when the chosen way holds a valid dirty line and a
barrier otherwise. The entry takes no further step until its item issues.
Every bank read queued before the allocation, including a
read hit to the way being replaced, therefore reaches the array before any
data for the entry (review case R-2).

3.3 Read miss
-------------

A read miss is allocated with the victim way. When its item issues, the entry
takes these steps in order:

1. For a dirty victim it sends MemWrite with the victim address on req_out. The
   victim read delivers the two beats to dat_out.
2. It writes the steering entry (bank, sub-array, row base, kind fill).
3. It sends MemRead for the requested line.

The steering entry exists before MemRead leaves, so every fill beat finds it.
The fill beats arrive on dat_in, pass through the bank write buffer into the
array, and the bank reports the entry done. The entry then requests a tag write
(valid, clean, new tag). At the T4 of that tag write the line read to the
requester is pushed into the command queue (the fill forward, an ordinary array
read) and the entry is released. If memory has not yet returned Comp for the
victim MemWrite, the release waits for it.

3.4 Full-line write
-------------------

A WriteFull that hits is allocated with the hit way and no victim. A miss is
allocated with a victim as in section 3.3. When the item issues, the entry
sends MemWrite for a dirty victim, writes the steering entry (kind full) and
sends DBIDResp with dbid equal to the entry number. The two beats of the
requester are written into the array and the bank reports the entry done.

A hit on a line that is already dirty then sends Comp and releases the entry
with no tag write, because its tag word does not change (DR-4). Every other
write requests a tag write (valid, dirty, tag), and Comp is sent at its T4.
The entry is released at the same T4, or when memory returns Comp for the
victim if that comes later.

3.5 Partial write
-----------------

A WritePartial that hits behaves as a full-line hit with steering kind partial.
The bank merges the enabled bytes into the row by reading it, correcting it,
merging, computing new check bits and writing it back. Comp and release follow
section 3.4.

A WritePartial that misses fills the line first, because neither the request
flit nor the data header can carry byte enables to memory (review case R-3). It
is allocated with a victim. When its item issues, the entry sends MemWrite for
a dirty victim, writes the steering entry with kind fill and sends MemRead.
When the bank reports the fill done, the entry rewrites its steering entry with
kind partial and then sends DBIDResp. The beats of the requester merge into the
filled row, the bank reports done, and a tag write (valid, dirty, tag) follows.
Comp and release follow section 3.4.

3.6 Release
-----------

An entry is released when its last step is done and, if it evicted a dirty
victim, memory has returned Comp for the MemWrite. The last step is the T4 of
its tag write, or the bank's done report for a write hit on a dirty line. The
wait for Comp keeps a later read miss of the victim line from reaching memory
ahead of the writeback (review case R-1). A bank reports done only after the
line is in the array, and no read is ever served from the write buffer, so
every access after the release reads the array.

3.7 Refusal, class logs and grants
----------------------------------

A request without the granted bit, or with it but no reservation for its src
and class, is decided at T4 by the first rule that applies:

1. An opcode other than ReadLine, WriteFull and WritePartial is answered with
   Error and takes no entry.
2. A request whose set matches an allocated entry, active or waiting, is
   refused.
3. A read hit is served without an entry.
4. Every other request needs an entry. It is refused when no entry is free and
   unreserved, when its class already holds CLASS_LIMIT entries (allocated and
   reserved together) or when its class log is not empty. Otherwise it is
   allocated.

A refused request is answered with RetryAck and its src is written at the tail
of its class log. If that log already holds 64 requesters, the request is not
logged, ERR_STATUS[4] is set and RetryAck is still sent.

The grant rule is evaluated every cycle. If an entry is free and unreserved and
some class c has a non-empty log and holds fewer than CLASS_LIMIT[c] entries,
one entry is reserved for the head of log c, the head is removed, and a
CreditGrant for class c is sent to its src. At most one grant is made per
cycle. The classes are searched round robin, starting with the class after
the one granted last, so class 0 is searched first after reset. A search that
started at the class of the entry just freed let a busy class take every
grant while another class waited (M-2). An allocation at T4 takes precedence
over the grant rule for a free entry. Because the rule runs in every cycle, a
class that holds no entry is granted as soon as an entry is free (DR-1).

3.8 Granted requests
--------------------

A request with the granted bit set and a reservation for its src and class is
never refused. It is handled as follows:

* A read hit on a set that no allocated entry holds is served, and its
  reservation is returned.
* If an allocated entry, active or waiting, holds its set, the reserved entry
  becomes allocated in the waiting state behind the newest entry of that set.
  It is replayed into T1 once that entry is released, so the entries of one
  set are handled in the order in which they reached T4. At its T4 the
  replay is handled again as a granted request. The entries waiting behind
  it do not block it, but a tag correction or invalidation can make it wait
  again.
* Otherwise it takes its reserved entry as an ordinary allocation.

3.9 Errors
----------

T3 checks the SEC-DED code of all eight tag ways in parallel with the raw
compare. A tag error is acted on at T4 only when the request would be served
or allocated and its set is not in flight. A correctable error in any way then
causes a correction tag write of the corrected word, and the request is
replayed from a one-entry replay register. If that register is busy, or an
earlier correction or invalidation is still waiting for its T1 slot or was
written to the same set in the two cycles before the request's T4, after its
own tag read, the request is refused and nothing is written. A granted
request is never refused.
It waits in its reserved entry instead, and after a correction it is replayed
from there. An uncorrectable error causes an invalidation tag write of
that way (valid 0 with good check bits), is logged, and answers the requester
with Error without an entry. When the request is refused for any other reason,
the correction or invalidation is dropped and nothing is logged, to avoid
writing a stale tag over a newer one (DR-7).

Every bank read corrects single-bit errors and flags double-bit errors. Both
are logged, and a flagged word sets the poison bit in the header of its beat.
A read does not write corrected data back, and the array is never scrubbed. A
merge logs the errors of every word of its rows and writes the rows back
corrected. A merge
over an uncorrectable word that does not overwrite all eight of its bytes
writes the word back with the check bits of the merged data XOR a fixed
pattern that is a double-bit syndrome, so the word still decodes as
uncorrectable (DR-9).

3.10 Initialization
-------------------

After a mesh reset the tag pipeline writes every row of the eight tag macros
invalid with good check bits and every PLRU word to zero, one row per cycle
for 256 cycles. The req_in credits are returned only after this. The previous
contents of the cache, dirty lines included, are discarded (review case R-4).

=================
4 Tag pipeline
=================

The tag partition owns every request and response port of the slice and
schedules every bank operation. Its stages are listed below.

=====  ==========================================================================
Stage  Work
=====  ==========================================================================
T0     request queue of 4 entries behind a credit link from the top's port buffer
T1     arbitration, set hash, tag and PLRU reads launched, admission
T2     macro outputs registered in two halves of four ways
T3     SEC-DED per way, raw compare, hit way, victim with PLRU forwarding
T4     tracker compare, tracker full, class count and limit, log empty, outcome
=====  ==========================================================================

T1 grants its slot in the order initialization write, tag write, replay (a
waiting entry or the replay register), new request. With CTRL.enable = 0 no
new request enters T1 while the other sources continue. Up to eight requests
then wait, four in the T0 queue and four in the port buffer. Tag writes use
T1 slots, which is the only loss of request throughput. At admission the op
reserves one place in the bank command queue and one in the response queue for
its T4 outcome, and an op that cannot reserve both does not enter T1. No stage
after T1 stalls.

T2 registers the four ways of each logic column next to their macros, and T3
merges the two halves. T3 takes the PLRU bits of its set from the newest of
four sources: the op in T4, the PLRU write register, the updates written in
the two cycles before, and the file read launched at T1. The file does not
return a write made in the cycle of the read, and the write register writes
the file one cycle after T4, so the read at T1 sees only the updates of ops
five or more cycles ahead. The two history registers cover the ops three and
four cycles ahead, which forwarding from T4 and the write register alone
missed (M-1). An op therefore sees all earlier updates of its set, and
back-to-back hits to one set keep both updates (DR-5).

T4 compares the set with every tracker entry, including one allocated in the
previous cycle, so an entry allocated in one cycle blocks a same-set request
in the next. A hit that finds the command queue empty issues from T4 into the
command output register in the same cycle.

The bank command queue is one in-order queue for all four banks. A line read
issues only when its two dat_out cycles are free and two dat_out credits are
held, so at most one line read issues every other cycle. A barrier issues
without credits. A barrier and a line read that stand next to each other at
the head issue in the same cycle, in either order, so a barrier at the head
never delays the line read directly behind it. A victim read never pairs
with a barrier, since both report their entry to the tracker. A read to a
bank sub-array whose gap request is high waits, and the queue waits behind
it. A victim read also waits for a free place in
the two-place MemWrite queue toward req_out, so at most two MemWrites whose
victim reads have issued wait in the tag for req_out credits. The queue sends
its MemWrites in order and alternates with MemReads when both wait.

The tag partition also holds the tracker, the four class logs, the one-entry
replay register, the response queue toward rsp_out and the request queue
toward req_out. Each queue feeds a 4-entry port buffer in the top through a
credit link.

The tag partition's buses that serve several banks or classes are packed as
follows: t_gap_req bit 4 x bank + sub-array, t_done_valid bit bank,
t_done_entry bits [6 x bank + 5 : 6 x bank] and t_cfg_class_limit bits
[8c + 7 : 8c] for class c. t_inj_tag_arm arms one tag error injection on its
rising edge, with the t_inj_* fields of that cycle.

=================
5 Data bank
=================

A bank holds four sub-arrays. A sub-array is two fakeram_256x128 (u_sub<s>_low
and u_sub<s>_high) and one fakeram7_256x32 (u_sub<s>_check), read together as
one 288-bit row. The datapath is split in two halves, words 0 and 1 next to the
low macros and words 2 and 3 next to the high macros, so only check bits,
headers and control cross between the logic columns (review case R-6).

5.1 Read path
-------------

The read path has a fixed latency. The command reaches the bank input register
in cycle 5 of a hit. The sub-array address is launched in cycle 6 for beat 0
and in cycle 7 for beat 1, and each row is registered at the macro output,
corrected and registered at the bank output. The beats leave the bank at the
end of cycles 8 and 9. Each beat carries the 40-bit header of its command with
the beat bit set accordingly and the poison bit set when any word of the beat
is uncorrectable. The read path relies on its commands arriving at least two
cycles apart, which the command queue guarantees, so beat 1 of a command never
meets beat 0 of the next.

5.2 Write buffer
----------------

The write buffer holds three lines. A slot is claimed when beat 0 of a line
reaches the bank, and beat 1 follows to the same slot in the next cycle. The
top sends a beat 0 only while it holds a slot credit for that bank, so a beat
always finds a slot. The fields of a slot are listed below.

===============  =========================
Field            Width
===============  =========================
entry            6
sub-array        2
row base         7
data             2 x 256
byte enables     2 x 32
===============  =========================

Complete slots drain into their sub-array, oldest first, in cycles in which no
read of that sub-array uses the array. A line with every byte enable set takes
two row writes with fresh check bits. A partial line takes, for each row, a
read, correction, merge, new check bits and a write. When both rows are in the
array the bank reports done with the entry number and returns the slot credit
(b_slot_free). After reset the bank returns three initial slot credits, one per
cycle.

While all three slots are occupied, the bank raises its gap request for the
sub-array of the oldest slot. The tag command queue issues no read to that
sub-array while the request is high, so a full buffer always drains (DR-6).
The bank also raises the gap request once the oldest slot has been held off by
reads of its sub-array for 15 cycles. The request leaves through the bank's
output register, so it appears at b_gap_req in the 17th cycle counted from the
first held-off cycle, 16 cycles after it. This keeps a steady read stream to one
sub-array from holding a fill in a buffer that is not full. With a read of its
sub-array in every cycle, the first held-off cycle of the oldest slot is the
fourth after its beat 0 is at b_din.

b_inj_arm, high for one cycle with beat 0 of the marked line at b_din, arms one
data error injection (Apse-SLC interface, section 6.4) with the b_inj_* fields
of that cycle.

=================
6 Top data paths
=================

A dat_in beat passes the data-in register, the steering lookup (entry to bank,
sub-array, row base and kind), an 8-beat FIFO that stores the lookup with the
beat, and one retiming register per bank before it reaches the bank. The
lookup is made as the beat enters the FIFO, so that the head decision does not
wait for it. Every steering entry is written before MemRead or DBIDResp leaves,
so no beat can enter before its entry. A beat 0 at the head of the FIFO waits
while its bank has no slot credit, and the beats behind it wait too. The top
holds three slot credits per bank. Steering kinds fill and full force every
byte enable to one. The steering entry is cleared when beat 1 of its line has
been sent, and a beat of the same txnid still in the FIFO then loses it too. A
beat whose txnid names no valid steering entry is dropped.

The four bank outputs are ORed, since at most one is valid in a cycle, into the
data-out register that drives the dat_out pins. Banks 0 and 1 are ORed beside
their banks and banks 2 and 3 beside theirs, and the register ORs the two
pair results, so that one flit rather than two crosses the spine at the notch
corner (layout finding L-2). dat_out_credit is registered and passed to the
tag partition.

Bank commands leave the tag command register, cross the top on wires and
buffers only, and are registered at the bank input in cycle 5. The top decodes
the bank number into the valid of exactly one bank.

The req_in port buffer has four entries and a bypass, so an uncontended request
reaches the T0 register in cycle 0. The rsp_in flits pass to the tag partition
without back-pressure. The req_out and rsp_out port buffers have four entries
each and are fed by the tag partition through credit links.

The registers sit in the mesh domain next to the tag partition, so
configuration reaches the pipeline without a crossing. The register bridge
synchronizes rp_req into mesh_clk and the acknowledge back into reg_clk with
slc_sync. rp_addr, rp_write and rp_wdata are held in reg_clk flops while the
request is up and are sampled in the mesh domain once the synchronized request
is seen. rp_ack and rp_rdata are driven from reg_clk flops. rp_rdata is loaded
on the edge at which the synchronized acknowledge rises, which is the edge
that raises rp_ack, so it is valid while rp_ack is high.

=======================
7 Read hit latency
=======================

The latency of a read hit is counted in mesh_clk cycles from the request at the
req_in pins (cycle 0) to the first beat at the dat_out pins, and is the same
for every sub-array of every bank.

=====  =======  ======================================================
Cycle  Level    Work
=====  =======  ======================================================
0      top      request on the pins, port buffer bypass, T0 register
1      tag      T1 arbitration, set hash, tag and PLRU reads launched
2      tag      T2 macro access, outputs registered
3      tag      T3 SEC-DED, eight compares, victim
4      tag      T4 outcome, bank command registered
5      top      command flight to the bank input register
6      bank     decode, sub-array address launched
7      bank     macro access, row registered
8      bank     SEC-DED correction, output register
9      top      flight to the data-out register
10     top      first beat on the dat_out pins
=====  =======  ======================================================

The second beat follows in cycle 11. The first beat arrives in cycle 10 against
the bound of 11 cycles. The spare cycle is kept for the far bank and may be
spent only on the evidence of a placed-timing result.

The latency measured by bank and sub-array, one read hit each from an idle
slice, is listed below (bench test=workload and the netlist latency check on
the RTL of commit 28c99ad with the extended bench).

======  ===========  ===========  ===========  ===========
Bank    Sub-array 0  Sub-array 1  Sub-array 2  Sub-array 3
======  ===========  ===========  ===========  ===========
0       10           10           10           10
1       10           10           10           10
2       10           10           10           10
3       10           10           10           10
======  ===========  ===========  ===========  ===========

On the final netlists of all levels (slc_bank of run R17 c, slc_tag of run
R17 d, slc_top of run T13 b) the netlist latency check read the same table:
10 cycles in all 16 pairs, four reads in each bank. Runs R11 and T7 had
measured one read per bank, 10 cycles in each.

============
8 Floorplan
============

8.1 Outline
-----------

The slice outline is an L in a bounding box of 548 by 396 um. The mesh stop
fills a notch of 286 by 136 um at the northeast corner (18% of the box), and
the L covers 178,112 um2. The regions are listed below in um, with x to the
east and y to the north.

========================================  =====  =====  =====  ======
Region                                    x      y      Width  Height
========================================  =====  =====  =====  ======
u_bank0                                   0      0      128    236
u_bank1                                   140    0      128    236
u_bank2                                   280    0      128    236
u_bank3                                   420    0      128    236
spine (data-in path, steering, data-out)  0      236    548    24
u_tag                                     118    272    124    120
registers, bridge, port buffers           0      260    118    136
strip east of the tag (pin buffers)       242    272    20     120
notch (mesh stop, outside the slice)      262    260    286    136
========================================  =====  =====  =====  ======

The plan started from banks of 100 by 216 um in a box of 436 by 376 um. In
run R1 that bank did not route on M2 to M5: its two logic columns were 16.5 um
wide, and the write and read data of four sub-arrays, running vertically to
six macros a column, need about twice the M3 and M5 track that such a column
has. The macros block M1 to M4, so the free M5 over them cannot be reached.
A bank of 128 um gives logic columns of 30.5 um. The 256 nets between the
two halves had no horizontal track but the 6 um strip at the north edge, and
the router takes no long detour, so two 10 um channels cross every macro
column: one above the check macros for the check bits of the other half, one
between the two data macros for the rest. The bank is therefore 128 by
236 um. The tag partition grows to 124 by 120 um. Its nets between the two
logic columns cross the back-to-back middle way columns only in the channel
between the two ways of each column and in the band south of them, on M2 and
M4, since M5 runs north-south; a 24 um channel and an 11 um band carry them
(runs R1 to R6). The PLRU register file stands 5.4 um above the south edge,
so that the ports above it keep their tracks below M5 (run R6). Runs R1 to R7
record the trials.

The banks fill the long south arm. u_bank3 at its east end lies farthest from
the tag partition, about 430 um away by Manhattan distance. The tag partition
stands 20 um west of the notch, where the request and response pins are; the
strip between them holds those pins' buffers and the turn of their nets
(run T1). The 12 um channels between the banks hold buffers only. The spine,
the region west of the tag partition and the strips below and above it are
the top's own placement area.

8.2 Bank
--------

Each bank has four macro columns and two logic columns. A macro column holds
two fakeram_256x128 and one fakeram7_256x32, 210 um tall and 16.72 um wide.
The columns are bit-sliced (review case R-6). The low macros of all four
sub-arrays and the check macros of sub-arrays 0 and 1 stand in the two columns
around the west logic column. The high macros and the check macros of
sub-arrays 2 and 3 stand in the two columns around the east logic column. The
columns alternate between MY and R0, starting with MY at the west edge, because
a macro in R0 has its pins on its west side. The M4 pins of every
macro face a logic column and the two middle columns stand back to back.

The arrangement is forced by the routing. The macros block M1 to M4 and a bank
routes only up to M5, so the only east-west path between the logic columns is
the 6 um strip north of the macro columns. With one sub-array per column about
544 signals would have to cross there. With bit-sliced columns only the check
bits of the opposite half, the headers and control cross.

The bank ports are on the north edge on M5, facing the spine. Data bits
[127:0] of b_din_data and b_dout_data are placed over the west logic column
and bits [255:128] over the east one.

8.3 Tag partition
-----------------

A fakeram7_256x34 is 8.93 by 42 um with its pins on one short side. Eight ways
facing a single logic column would need two columns of four, 168 um tall, which
does not fit in 110 um (DR-11). The eight tag macros therefore stand in four
columns of two (84 um plus a 24 um channel), mirrored in pairs like the bank
columns so that they face two logic columns. The fakeregfile_64x64 (8.36 by 28 um) is placed
with the PLRU logic. Every port is on the south edge on M5, facing the spine.
The configuration, injection, error and initialization ports take the west
third, the request and response ports the east third, next to the notch pins,
and the command, steering and bank report ports the middle.

8.4 Pins
--------

All mesh pins of slc_top lie on the two notch edges. The 296 request and
response pins are on the notch west edge at x = 262 um on M6, and the 628 data
pins are on the notch south edge at y = 260 um on M7. mesh_clk and mesh_rst_n
enter on the notch south edge next to the notch corner (262, 260), with the
centre of the mesh_clk pin at (262.5, 260). The 173 register port, reg_clk,
reg_rst_n and test pins are on the south edge at y = 0 on M7.

The pins of slc_top are listed below by bus, with the span of their centres
along the edge. A port has the clock of its input or output delay, and a reset
has the clocks of the registers it reaches. mesh_rst_n therefore carries both
clocks, because it also holds the reg side of the register bridge (section
2.3). Supply pins are not listed. The table is generated by scripts/pin_plan.tcl
(make pin-plan) from the routed database of run T13 b, which also writes the
centre, size and clock of every pin to a pin list.

.. include:: pins/slc_top.rst

The 718 signal pins of slc_bank are all on its north edge at y = 236 um on M5,
and their table is generated in the same way from the routed database of run
R17. The 521 signal pins of slc_tag are all on its south edge at y = 0 on M5,
and their table is generated from the routed database of run R17.

8.5 Routing layers
------------------

The metal layers are shared between the levels as listed below.

=========  ============  ===================================================
Level      Layers        Use
=========  ============  ===================================================
slc_bank   M1 to M5      M1 and M2 rails, M5 straps, ports and supply pins on M5
slc_tag    M1 to M5      M1 and M2 rails, M5 straps, ports and supply pins on M5
slc_top    M1 to M7      buses on M6 (east-west) and M7 (north-south) over the banks
all        M8, M9        power only
=========  ============  ===================================================

8.6 Outline at RTL freeze
-------------------------

The RTL is frozen with the outline below (die and core in um, x and y of the
lower left corner, then the upper right). From here on an RTL change needs a
reason from a report, a review or a failing test. The core of every level
keeps one row clear at its south and north edges for the rail vias.

=========  =========================  ===================  ==========  ==========  ===========
Level      Die                        Core                 Macros      Free core   Start util.
=========  =========================  ===================  ==========  ==========  ===========
slc_bank   0 0 128 236                0 0.27 128 235.73    12,640 um2  16,089 um2  17.6%
slc_tag    0 0 124 120                0 0.27 124 119.73    3,235 um2   11,006 um2  43.0%
slc_top    L in 548 by 396, notch     the die less one     five        42,400 um2  see 12.2
           from (262, 260) to the     row at each          partitions
           northeast corner           horizontal edge
=========  =========================  ===================  ==========  ==========  ===========

Start utilization is the scan-inserted netlist's cell area over the core
area that macros and their halos leave free (own utilization check, runs R8
for the bank and R7 for the tag, whose floorplans are those of run R9). The
plan asked for 53% in the partitions. The tag is near it; the bank is sized
by routing, not by its cells: its logic columns must carry the vertical data
runs to six macros each, and the two channels carry the nets between them
(section 8.1, review finding L-1). A narrower bank with the same channels is
the next floorplan trial and would change the outline of the slice.

============
9 Clocking
============

mesh_clk enters at the notch corner. The top's clock tree drives the top's own
flops and the mesh_clk pin of every partition. Each partition pin is reached
earlier by the insertion delay of that partition's own tree, so the registers
on both sides of every crossing see the same clock arrival. The SRAM clock pins
hang on the register tree and have no separate macro tree. Each SRAM is
clocked by a buffer of its own, fed from the net one stage above the nearest
leaf buffer, so it sees the clock about one buffer delay before the registers
around it. The SRAM inputs need 50 ps of hold, which this early clock gives
them, and the read paths gain the same time.

The tree uses LVT buffers (BUFx4, BUFx8 and BUFx12), which keep the insertion
at the slow corner near 375 ps in a bank and 300 ps in the tag partition
(run R1). The tree builder places its buffers on the branch points of an
H-tree, and the legalizer moves a point that falls on a macro column to the
nearest free site. The macros block M1 to M4, so a buffer moved to the far
side of a column reaches its loads only through the channels at the column
ends. After the tree is built, every tree buffer is therefore moved, from the
leaves upwards, to the median of its loads, or to the side of the macro that
keeps its loads nearest. In run R12 the upper levels of the bank's register
tree all stood at x = 45 um, one leaf net took 130 ps at SS round the north
end of the middle columns, and the port registers spread to 107 ps after the
mean. With the move, global routing of the same placement gives the port
registers from 32 ps before to 19 ps after the mean (run R13). The tree builder balances the clock gates against the free registers
with delay buffers. Where that leaves one branch later than the other by more
than 15 ps on average, a delay buffer of the later branch is removed, because
the port budgets count from the mean register arrival.

After routing, the free tree of each partition still came out after the
mean (run R16 record, section 1): the bank's input registers up to 43 ps,
the tag's configuration registers 49 ps after the register nearest the
mean. The timing ECO on the routed database therefore takes one trunk
delay buffer of the free register tree out (the bank's delaybuf_3, the
tag's delaybuf_13, named in flow/LEVEL/eco_clock.tcl), which moves the
port registers earlier against the mean. The registers at the end of input
paths that then have too little setup (the bank's b_cmd_valid, b_cmd_sub,
b_inj_arm, b_din_valid, b_din_row and b_din_entry, the tag's t_rsp_valid)
take their clock through one or two BUFx4 on their own net, which gives
them back about the arrival they had before. A register more than 20 um
from its leaf buffer whose clock transition exceeds 62 ps at SS moves to
the nearest leaf of the same tree.

The ECO loads SS and FF in one session, while sign-off times each corner on
its own and counts the port budgets from the register nearest the mean at
that corner. The ECO therefore names that register in a session of each
corner and moves its -max port delays by the SS latencies, and its -min
delays by the FF latencies, of that register against its own reference, so
that setup at SS and hold at FF are judged as sign-off judges them (run R17
record, section 1). After its reroute it extracts the routed database and
closes what still misses by threshold swaps (R, L and SL share one layout),
and where swaps are not enough, by a second repair, reroute and swap on that
extraction (run R17 record, section 2).

reg_clk enters on the south edge and clocks only the reg side of the register
bridge. In shift mode both clocks run at 10 ns.

Wide register groups with one enable, such as the write buffer slots, the
data-in FIFO storage, the steering table and the tracker address fields, are
gated through slc_clock_gate (ICGx1_ASAP7_75t_R with SE tied to scan_en). All
other registers use plain enables.

=========
10 Power
=========

The partitions carry M1 and M2 rails and M5 straps, with their supply pins on
M5. The top adds its own rails and M5 straps, M6 and M7 straps, a band of M6
straps across the middle of every partition and a mesh on M8 and M9. The top
is fed from flip-chip bumps, one VDD and one VSS every 50 um. Sign-off takes
the source points on the M9 straps under each bump only.

The static IR drop limit of 3% per rail is shared as 1% inside a partition and
2% at the top, because the drops of the two levels add.

The SRAM power at full rate is taken from the per-macro figures below, so every
IR figure that rests on them is an estimate.

==================  ===========  ===============================
Macro               Power (mW)   Count
==================  ===========  ===============================
fakeram_256x128     2.0          32 (8 per bank)
fakeram7_256x32     0.7          16 (4 per bank)
fakeram7_256x34     0.7          8 (tag)
fakeregfile_64x64   0.3          1 (tag)
==================  ===========  ===============================

This gives 18.8 mW per bank, 5.9 mW for the tag partition and 81.1 mW for the
slice. The figures assume every macro at full rate, which overstates a bank, in
which at most one sub-array reads in a cycle.

10.1 Load on the top grid
-------------------------

The top's grid is sized for the load that sign-off applies. A partition draws
its whole current at the middles of its M5 supply pins, shared equally among
them, and every top cell draws its own current at its rails. The feed points
are the bump points on M9 (73 for VDD, 60 for VSS), and the layer resistances
are those of sign-off: 0.463 ohm per square on M5, 0.380 on M6 and 0.401 on M7
to M9, 11.8 ohm a cut on V5, 8.2 on V6 and V7 and 6.3 on V8. The currents
below are the power of run T7 at 0.7 V.

==============  ===========  ====================  ===============
Load            Power (mW)   Current (mA)          M5 pins a net
==============  ===========  ====================  ===============
Each bank       40.4         57.7 (2.4 a pin)      24
Tag             38.8         55.4 (2.4 a pin)      23
Top cells       9.7          13.8                  none
Slice           213.5        305                   none
==============  ===========  ====================  ===============

An M5 pin of 0.12 um has 3.9 ohm per um, so a pin carrying 2.4 mA drops 9 mV
for every um that its middle lies from the nearest M6 strap of its net. The
grid of run T7 crossed the bank pins every 21.6 um, 6.9 um from the middle,
and lost 40 mV there before the current reached M6.

10.2 Grid
---------

Every partition gets a band of four VSS and VDD pairs of M6 straps across the
middle of its pins, placed from the pin shapes of its master, so that the band
follows any orientation. A VSS strap lies on the middle itself, and the VDD
straps lie 0.64 um to either side, because the VSS bumps are the farther ones
(the nearest VSS bump row is 18 um from the middle of a bank, the nearest VDD
row 7 um). Each crossing of a band strap and a pin has 14 single cuts (2 by 7
at 0.07 by 0.08 um), since the wide-strap via rule gives two bar cuts, each of
which the analysis counts as one cut of 11.8 ohm. A band crossing with an M7
strap has 14 cuts as well. Over a partition M7 runs at 2.7 um,
so that no band current runs more than 1.35 um on M6 before it turns up.

M8 carries no signals. Its pitch of 50/9 um puts every bump row of either net
(VDD at y = 25 + 50k um, VSS at y = 50k um) on an M8 strap of that net, so the
bump current enters M8 under the bump, and no point of a partition's band is
more than 2.8 um from an M8 strap of either net. The M9 straps cover the bump
points (VDD at x = 33.2 + 50k and 258.2 um, VSS at x = 55 + 50k um). Their
width of 3.8 um keeps the VDD strap of the north arm 1.2 um from the notch
edge, because the grid generator drops a strap that comes closer than the
1.0 um wide-metal spacing (a 4.2 um strap was dropped there).

The layers of the top's grid are listed below. Offsets are to the centre of
the first strap, which is VSS, from the core origin.

=========  ==========  ============  ==========  ===========  ===============================
Layer      Width (um)  Spacing (um)  Pitch (um)  Offset (um)  Extent
=========  ==========  ============  ==========  ===========  ===============================
M1, M2     0.018       none          0.54        0            rails of the top's rows
M5         0.12        0.072         5.4         0.3          top's rows
M6         0.288       0.096         21.6        2.7          whole core
M6 band    0.544       0.096         1.28        on the pins  4 pairs on each partition
M7         0.544       0.128         5.4         2.7          whole core
M7         0.544       0.128         5.4         x = 5.4k     each partition
M8         1.7         1.077         5.556       5.286        whole core
M9         3.8         1.0           12.5        4.1          whole core
=========  ==========  ============  ==========  ===========  ===============================

The partitions' grids have no halo. With the 1 um halo of run T7 the core M5
straps stopped short of the first rail above each partition, and that rail
reached the grid only along M1 and M2.

The grid meets every width, spacing and enclosure rule of the kit's KLayout
deck on M5 to M9 and V5 to V8 (run T8). Every V5, V6 and V7 cut breaks the
deck's rules V5.M6.AUX.2, V6.M7.AUX.2 and V7.M8.AUX.2, which ask that a cut be
exactly as wide as the metal above it. As the deck codes them, no cut on a
horizontal M6 or M8 strap can meet the first and the last, the bar cuts of
the kit's wide-strap via rules included. All three are among the rules that
the stock blocks break too, and the grid of run T7 broke them on every cut.

10.3 Static drop at the floorplan
---------------------------------

The figures of this section come from the floorplan analysis of run T8: the
grid laid on the placement of run T7 and analyzed with analyze_power_grid under
the load of section 10.1. With the grid of run T7 the same analysis gives the
13.40% on VDD that sign-off found after routing in run T7.

==================================  ==============  ==============
Worst static drop                   Grid of T7      Grid of T8
==================================  ==============  ==============
VDD, bank 0 pins                    93.8 mV         9.8 mV
VDD, worst on the net               13.40%          1.40%
VSS, bank 0 pins                    97.8 mV         11.0 mV
VSS, top cells on the first rail    90.0 mV         3.4 mV
VSS, worst on the net               13.98%          1.57%
==================================  ==============  ==============

With the feed points taken afresh from the new M9 straps, the same analysis
gives 1.39% on VDD and 1.57% on VSS.

The next table gives the largest drop on a single segment of each kind within
bank 0, from the segment currents of the analysis, the drawn widths and cut
counts and the resistances of section 10.1. These do not add up along one
path.

===========================  ===========  ===========  ===========  ===========
Segment                      VDD, T7      VDD, T8      VSS, T7      VSS, T8
===========================  ===========  ===========  ===========  ===========
M5 pin (mV)                  59.5         0.9          61.4         2.4
M5 to M6 cuts (mV)           7.9          0.6          8.4          0.8
M6 strap (mV)                12.6         1.3          12.9         0.8
M6 to M7 cuts (mV)           6.1          0.9          6.5          1.2
M7 strap (mV)                13.5         1.8          16.2         2.5
M8 strap (mV)                10.0         2.9          12.2         1.9
M9 strap (mV)                14.5         2.9          15.7         2.5
===========================  ===========  ===========  ===========  ===========

The top's target at the floorplan is 1.5% on each net, which leaves a margin
for the routed top under its 2% limit. VDD meets it, and VSS is 0.07 points
over it at the west end of bank 0, which is 50 um from the first VSS bump
column.

10.4 Routing tracks
-------------------

The grid's share of the M6 and M7 tracks is given below with the share that
the signal routing of run T7 used. A strap takes its width and 0.032 um on
either side. Over the tag the M6 band takes 4.1% instead of 2.1%.

===========  ===========  ===========  ===========  ===========
Region       Layer        T7 signals   T7 grid      T8 grid
===========  ===========  ===========  ===========  ===========
Banks        M6           1.0 to 1.9%  3.3%         5.3%
Banks        M7           0.3 to 1.0%  5.6%         45%
Spine        M6           57%          3.3%         3.3%
Spine        M7           3.7%         5.6%         22.5%
===========  ===========  ===========  ===========  ===========

=========
11 Test
=========

Every flop is replaced by an SDFH scan flop after floorplanning, and chains are
stitched by placement after global placement. A chain holds flops of one clock
domain only, at most 1,000 of them, and never ends on the first stage of a
synchronizer. The reset synchronizer flops are not scanned, and test_mode
bypasses them. In the RTL every level ties its own scan_out bits to 0, and the
top passes the partition chains through. The chains per level are listed below.

=========  ======  ==========================================
Level      Chains  Top scan_in and scan_out bits
=========  ======  ==========================================
u_bank0    6       [5:0]
u_bank1    6       [11:6]
u_bank2    6       [17:12]
u_bank3    6       [23:18]
u_tag      10      [33:24]
top own    9       [41:34] mesh_clk, [42] reg_clk
=========  ======  ==========================================

The clock gates pass the clock while scan_en is high, so every gated register
shifts.

============================
12 Sizes and margins
============================

12.1 Cells and area
-------------------

Cell area is estimated at 0.3645 um2 for every scan flop (SDFHx1) and 0.1 um2
for every other cell. Trial synthesis replaces these estimates.

=========  ======  ======  ===============  ================  ================
Level      Cells   Flops   Cell area (um2)  Macro area (um2)  At 53% (um2)
=========  ======  ======  ===============  ================  ================
slc_bank   19,000  5,000   3,220            12,640            6,080
slc_tag    22,000  7,000   4,050            3,235             7,640
slc_top    12,000  3,000   1,990            partitions        3,760
=========  ======  ======  ===============  ================  ================

The macro area of a bank is 8 x 16.72 x 84 um2 plus 4 x 8.36 x 42 um2. The tag
partition holds 8 x 8.93 x 42 um2 plus 8.36 x 28 um2. The last column is the
placement area that the cells need at 53% utilization.

A count of the top's registers gives more flops than the estimate. The data-in
FIFO alone holds 8 beats of about 300 bits, and the data-in register, the four
retiming registers, the data-out register, the steering table and the port
buffers add about 3,600 more, about 6,000 flops in all. This puts the top near
3,100 um2 of cells, which the top's placement area (section 12.2) still holds
with room to spare. The top's figure is replaced at trial synthesis.

12.2 Utilization and partition cores
------------------------------------

Utilization is the standard cell area of the scan-inserted netlist over the
core area not covered by macros or their halos. The partitions start at 53%.

The bank core was planned at 100 by 216 um (21,600 um2). Its macro columns
take 4 x 16.72 by 210 um (14,045 um2), including the space beside the
narrower check macros, which left 7,555 um2 for the logic columns and the
north strip against the 6,080 um2 that the cells need at 53%. That bank
started at 43.3% by the own measure but did not route (section 8.1, run R1),
so the bank core is now 128 by 236 um (30,208 um2). Routing, not
utilization, sets this size, and the bank starts well below 53%.

The tag core was planned at 110 by 110 um (12,100 um2), which after the
3,235 um2 of macros and the 7,640 um2 of estimated cells left 1,225 um2 (10% of
the core) for halos. The trial netlist (section 12.5) started there at 62.7%
utilization, above the 53% start. The tag core was therefore widened to 124 by
110 um (13,640 um2) to bring the start down to 53%, and then grown to 124 by
120 um for routing (section 8.1), where the 24-entry netlist starts at 43.0%
(run R7).

The top has no utilization target of its own. The L of 178,112 um2 less the
four banks and the tag partition (135,712 um2) leaves 42,400 um2 to the top:
the spine (13,152 um2), the three channels (8,496 um2) and the region west of
and around the tag partition.

12.3 Channels
-------------

The channels between banks are 12 um wide, the widest plain channel allowed.
They carry only the buffers of the top's buses, since the buses route over the
banks on M6 and M7. Three channels and four banks give the outline width, 4 x
128 + 3 x 12 = 548 um.

12.4 Crossing budget
--------------------

A signal between two partitions, or between a partition and the top, crosses
in one mesh_clk cycle of 1,000 ps. The cycle is divided as listed below.

=================================================  ==========
Part                                               Budget (ps)
=================================================  ==========
sender, clock to pin                               150
top, wires and buffers                             560
receiver, pin to register including setup          200
uncertainty and OCV of unshared clock branches     90
=================================================  ==========

The 90 ps covers the 30 ps setup uncertainty and about 40 ps of OCV on the
clock branches that launch and capture do not share, with about 20 ps left
(DR-10). The OCV share is an estimate until the clock tree is built. The
partition constraints carry the budget as 800 ps input delay and 850 ps output
delay at every partition port. One set of bank constraints must hold in all
four placements, and flat timing with extracted parasitics measures the shares
that the layout takes.

For hold, the partition constraints let a bank input change 10 ps after the
mean clock arrival, a tag input 30 ps after it, and a bank output 20 ps before
it (a tag output at the mean), as minimum input delays of 10 ps and 30 ps and
minimum output delays of 20 ps and 0 ps. These figures come from the flat hold
measurements below with about 10 ps of margin: the bank's from run T7, the
tag's input share from run T13 b.
The top's registers take the hold that the partitions' outputs do not give
from their own repair, since the top reads the partitions' actual clock to
output from their views. Earlier runs took 20 ps on both sides, which the bank
outputs did not give (output hold -16.6 ps at FF in run R11). With a minimum
of 0 ps on both sides (runs
R1 to R5) the receiver alone had to delay every input, and a delay cell that
gives the needed 40 to 80 ps at FF gives twice that at SS, which the 200 ps
setup share cannot absorb. Each partition's port buffers stand at their pins,
so that the wire between pin and logic lies inside the partition and the level
above sees one buffer input as the pin's load.

The shares are measured by flat timing of run T7 with the partitions of run
R11 (make flat-budget), for setup at SS and for hold at FF. The partition ports
are grouped by bus name, and the worst path through the pins of each group is
divided at the port buffers. The sender share runs from the sender's mean clock
arrival to the output of its last cell, the top share from there to the input
of the receiver's first cell, and the receiver share from there to register D,
including the setup or hold time and the offset of the capture clock from the
receiver's mean. A register of the top is counted in the top share, against the
top's mean. The clock difference is the receiver's mean less the sender's, so
the setup slack is 1,000 ps less the three shares and the uncertainty net of
CRPR, plus the clock difference. The short wire from a partition pin to its
port buffer falls in the top share.

The mean mesh_clk arrival of the registers in each region, without the macros,
is listed below (run T7 with R11).

==========  =====  =====  =======  =======  =======  =======
Corner      top    u_tag  u_bank0  u_bank1  u_bank2  u_bank3
==========  =====  =====  =======  =======  =======  =======
SS (ps)     593.5  533.9  496.7    502.1    511.4    524.1
FF (ps)     344.2  313.0  303.0    296.5    311.9    333.4
==========  =====  =====  =======  =======  =======  =======

The top's registers therefore see the clock 60 to 97 ps after the partitions'
registers at SS, and this difference enters every crossing to or from a top
register.

The worst setup path of each group in func mode at SS divides as listed below
(ps, run T7 with R11). For the banks the row gives the instance with the least
slack, and a sender of top means that a top register launches. The groups not
listed, scan ports aside, have at least 479 ps of slack.

=================  =================  =======  ======  =====  ========  =====
Group              Path               Slack    Sender  Top    Receiver  Clock
=================  =================  =======  ======  =====  ========  =====
b_done_*           u_bank3 to u_tag   -157.7   129.6   577.3  438.4     9.8
b_gap_req          u_bank3 to u_tag   303.4    110.5   333.1  240.7     9.8
t_cmd_*            u_tag to u_bank3   -61.9    153.9   567.3  308.8     -9.8
b_inj_*            top to u_bank3     -108.7   top     706.5  302.9     -69.3
mesh_srst_n        top to u_bank3     -109.3   top     695.0  314.9     -69.3
b_din_data         top to u_bank1     331.4    top     423.1  152.6     -91.4
b_din_be           top to u_bank0     375.0    top     334.9  190.7     -96.8
b_din_* (rest)     top to u_bank3     347.1    top     356.0  224.9     -69.3
b_dout_data        u_bank0 to top     279.3    162.7   548.6  84.2      96.8
b_dout_* (rest)    u_bank0 to top     17.0     114.8   633.0  309.9     96.8
b_err_*            u_bank3 to top     418.4    111.1   347.0  162.8     69.3
b_slot_free        u_bank3 to top     374.9    106.0   390.0  168.4     69.3
t_steer_*          u_tag to top       523.2    133.9   190.7  181.9     59.6
t_mreq_*           u_tag to top       525.1    132.7   264.3  107.5     59.6
t_mrsp_*           u_tag to top       504.2    140.3   276.2  108.9     59.6
t_req_*            req_in to u_tag    64.3     top     701.7  144.5     -59.6
mesh_srst_n        top to u_tag       356.3    top     384.7  169.4     -59.6
=================  =================  =======  ======  =====  ========  =====

The scan ports are timed at the func clock as well, where scan_in has -21.6 ps
into u_tag and 6.2 ps into u_bank0. In shift mode at SS every crossing group
has at least 127.4 ps of setup slack, the least on mesh_srst_n to u_bank3,
which test mode passes straight from the mesh_rst_n port under its 1,000 ps
bound. scan_en reaches u_bank3 with 1,481.2 ps of slack, its receiver share
being 809.1 ps of the 1,000 ps that the bank constraints give it.

The earliest arrivals in func mode at FF are listed below (ps, run T7 with
R11), each the least over the bits of the group and over the four banks. The
sender column is the sender's clock to pin from its mean, and the top column
the delay of the top's wires and repeaters up to the first other cell. The last
column is the arrival at the receiver's pin against the receiver's mean, which
is the hold share that the receiver can count on. Shift mode at FF gives the
same figures for every group, and scan_en arrives at least 451.4 ps after the
receiver's mean.

=================  =================  =======  ======  =====  ===============
Group              Worst hold path    Slack    Sender  Top    At receiver pin
=================  =================  =======  ======  =====  ===============
b_din_data         top to u_bank2     18.3     top     6.1    21.4
b_din_be           top to u_bank2     19.0     top     6.5    24.3
b_din_* (rest)     top to u_bank2     37.4     top     6.5    25.9
t_cmd_*            u_tag to u_bank1   27.1     21.9    2.3    55.5
b_inj_*            top to u_bank1     70.2     top     23.3   53.6
b_done_*           u_bank0 to u_tag   56.2     9.2     18.8   31.1
b_gap_req          u_bank0 to u_tag   38.4     4.1     22.4   21.9
b_dout_data        u_bank1 to top     -18.3    -9.6    0.1    top
b_dout_* (rest)    u_bank2 to top     25.0     6.2     0.2    top
b_err_*            u_bank3 to top     36.0     1.1     24.7   top
b_slot_free        u_bank1 to top     27.7     8.3     18.0   top
t_steer_*          u_tag to top       -31.5    21.3    4.0    top
t_mrsp_*           u_tag to top       -9.1     25.3    10.8   top
t_mreq_*           u_tag to top       -0.3     20.9    4.7    top
t_err_*            u_tag to top       32.4     14.4    34.7   top
t_mrsp_*           top to u_tag       33.5     top     32.0   22.0
t_cfg_*            top to u_tag       47.6     top     7.8    49.2
=================  =================  =======  ======  =====  ===============

Several groups are over their share at SS. t_done_* takes 438.4 ps as
receiver in the tag partition, 238.4 ps over its 200 ps, and its path from
u_bank3 takes 577.3 ps in the top, 17.3 ps over 560 ps. b_cmd_* takes 308.8 ps
as receiver in u_bank3 (108.8 ps over), with the tag's sender at 153.9 ps
(3.9 ps over) and the top at 567.3 ps (7.3 ps over). b_inj_* and mesh_srst_n
take 302.9 and 314.9 ps as receivers in u_bank3 (102.9 and 114.9 ps over).
The bank's b_dout_data sender takes 169.0 ps in u_bank2 (19.0 ps over), and
b_din_* in u_bank3 and t_gap_req in the tag partition take 224.9 and 240.7 ps
as receivers (24.9 and 40.7 ps over), all three with positive slack. The
receiver share of b_cmd_* grows with the length of the top's net (195.7,
210.4, 245.7 and 308.8 ps in u_bank1, u_bank0, u_bank2 and u_bank3, against
top shares of 83.0, 229.8, 394.4 and 567.3 ps), which points at the transition
of the long nets at the receiver's port buffer. The transitions were not
measured.

For hold, the data reaches the receivers' pins at least 21.4 ps after the
bank's mean (b_din_data in u_bank2) and 21.9 ps after the tag's mean
(t_gap_req), so the 20 ps hold share holds on every flat path into a partition
with 1.4 ps to spare. The senders do not give the 20 ps at their own pins. The
bank's b_dout_data leaves up to 9.6 ps before the bank's mean, its other func
outputs from 1.1 ps after it, and the tag's outputs from 14.4 ps after it
(t_err_*). The hold failures of the crossings are all into top registers
(b_dout_data, t_steer_*, t_mrsp_* and t_mreq_*), whose clock arrives 31 to 48
ps after the sender's mean at FF.

The proposal below takes each share from the worst placement of the bank and
from the tag partition's own figure, with a margin for the next layout run of
20 ps at SS and 10 ps at FF, rounded outwards to 10 ps and 5 ps. The margin is
the spread of one share between placements of the same netlist, since the
bank's b_dout_data sender share ranges from 152.3 to 169.0 ps over the four
placements. FF delays are about 0.6 of SS delays (see the mean arrivals above),
so the hold margin is half the setup margin.

=========================  =====  ==============================  ========
Share (ps)                 Now    Worst, run T7 with R11          Proposed
=========================  =====  ==============================  ========
bank sender, max           150    169.0 (b_dout_data, u_bank2)    190
bank receiver, max         200    314.9 (mesh_srst_n, u_bank3)    340
bank sender, min at pin    20     -9.6 (b_dout_data, u_bank2)     -20
bank receiver, min at pin  20     21.4 (b_din_data, u_bank2)      10
tag sender, max            150    153.9 (t_cmd_*)                 180
tag receiver, max          200    438.4 (t_done_*)                460
tag sender, min at pin     20     14.4 (t_err_*)                  0
tag receiver, min at pin   20     21.9 (t_gap_req)                10
top, pin to pin, max       560    577.3 (u_bank3 to u_tag)        600
=========================  =====  ==============================  ========

The proposed maxima add up to more than the cycle on the crossings between
u_bank3 and the tag partition, 190 + 600 + 460 = 1,250 ps towards the tag and
180 + 600 + 340 = 1,120 ps towards the bank before uncertainty. No split of the
cycle covers them, so t_done_* and b_cmd_* need a design change (a register at
the receiver's pin, or top repeaters close to u_bank3) before the budget can
close. The same holds for b_inj_* and mesh_srst_n from the top to u_bank3,
whose top shares of 706.5 and 695.0 ps leave no room for the receiver. For
hold, the receivers can count on 10 ps at their pins instead of 20 ps, which
leaves the bank's input hold repair with 10 ps more to find.

Flat timing of run T13 b, with the partitions of run R17, measured every
group again on the final netlists of all levels. Every functional group
meets setup at SS, the least by 27.1 ps (b_inj into u_bank3), and every
input group of a partition meets hold at FF by at least 30.2 ps (b_cmd into
u_bank1). The earliest data reach a bank's pins 11.9 ps after the bank's
mean clock arrival and the tag's pins 41.3 ps after the tag's, so the bank's
input hold share of 10 ps stands, and the tag's rises to 30 ps, with 11.3 ps
of margin, from run R18 on.
The tag's outputs t_mrsp and t_mreq miss hold by 18.3 and 14.6 ps into the
top's output entries, and the scan inputs miss setup by up to 77.7 ps. The
table below gives every group.

.. include:: crossing_budget.rst

12.5 Tracker
------------

TRACKER_ENTRIES is 24, the smallest of the accepted sizes (24 to 48). Trial
synthesis in ASAP7 gave slc_tag 32,957 cells at 32 entries and 29,761 cells at
24 entries, against the 22,000 planned. The tag therefore stays above the plan
at the smallest size, mainly because of the tracker, the four class logs of 64
entries and the queues. An entry number is 6 bits wide at every port and in
every flit, whatever the size.

Read hits take no entry, so hit throughput does not depend on the tracker.
Writes do. In the workload of section 13 half the requests are write hits on
dirty lines, each of which holds an entry from its T4 until the bank reports
done. At 0.5 writes per cycle, 24 entries sustain an entry lifetime of up to 48
cycles. At most 24 misses are outstanding at a time.

12.6 Class logs
---------------

Only tiles (nodes 0 to 63) send requests, and the tile rule (Apse-SLC
interface, section 5.3) allows a tile one outstanding request per class at a
slice. A tile therefore has at most one entry in each class log, and 64 entries
per class suffice. The four logs hold 4 x 64 x 7 bits of src.

12.7 Write buffer and data-in FIFO
----------------------------------

Each bank has three write buffer slots. A slot is claimed on arrival and never
reserved ahead, so the fills in flight are bounded by the 24 tracker entries
and not by the buffer, even when they all go to one bank (DR-6). At one line
every two cycles into one bank, three slots sustain a slot turnaround of six
cycles from beat 0 to the returned credit. A
read of the same sub-array lengthens the turnaround, and the gap request bounds
it.

The data-in FIFO holds 8 beats and sets the dat_in credits. The link runs at up
to one beat per cycle, so 8 credits sustain full rate for a credit loop of up
to 8 cycles, and the FIFO absorbs the beats that wait while the head beat 0
waits for a slot. A full buffer always drains, so the FIFO always moves.

The head beat is read through a one-hot read select held in four copies,
each of which selects a quarter of the 297-bit beat. A single binary pointer
fanned out to every mux input of the eight slots took 460 ps of buffering at
the slow corner, and the staging registers of bank 0, 400 um from the FIFO,
missed setup by 120 ps (RTL change after freeze, from the sign-off timing of
the first routed top).

12.8 Credits
------------

A link sustains one flit per cycle when its credits cover the whole credit
loop, slice and mesh stop together. The slice grants 4 credits on req_in and
rsp_in and 8 on dat_in. The internal links from the tag partition to the
req_out and rsp_out port buffers carry 4 credits each. The sender counters of
req_out, rsp_out and dat_out are at least 5 bits wide, and the mesh may return
up to 16 credits on each. The credit rules are given in the Apse-SLC
interface, section 2.

12.9 Throughput
---------------

The request rate is one per cycle, less the T1 slots that tag writes take. Each
data port carries one line every two cycles, which is 32 GB/s at 1.0 GHz. The
workload of section 13 mixes read hits and full-line writes to dirty lines at
0.5 each per cycle, so it needs one T1 slot per request and no tag write. If
every write freed its entry through a tag write, the workload would need 1.5
slots per request and would reach only 0.67 requests per cycle (DR-4).

=================
13 Verification
=================

13.1 Testbench
--------------

The self-checking testbench (slc_tb) drives slc_top at its ports only and
checks it against a reference model written from this specification. It has
the runs listed below, each with a watchdog, all together under 40 s of
Verilator run time.

=======================  ==========================================================================
Run                      Covers
=======================  ==========================================================================
test=workload            mixed read hits and writes to dirty lines, throughput figures, hit latency
                         per bank, activity for power
test=reset_mesh          mesh_rst_n alone in mid-traffic at its minimum length, a request in the
                         first cycle that credits allow, no stale dirty line written back (R-4)
test=reset_reg           reg_rst_n alone at its minimum length in each cycle of a register transfer,
                         a transfer in the first cycle after it
test=reset_both          both resets together from a random start state, mesh_rst_n in each cycle
                         of a register transfer (DR-8)
test=retry               a refused class that holds no entry is granted (DR-1), CLASS_LIMIT writes,
                         grants in log order, granted resend with the set in flight
test=victim              dirty victims with dat_out credits withheld, read hits queued before a
                         write miss to the same set, read of an evicted line before Comp (DR-3,
                         R-1, R-2)
test=partial             partial write miss followed at once by a read, partial hit, merge over an
                         injected double-bit error (DR-2, DR-9, R-3)
test=plru                back-to-back hits to one set and then a miss, victim against the model
                         (DR-5)
test=fills               every entry a read miss to one bank with writes interleaved, more than 12
                         fills in flight (DR-6)
test=tag_ecc             injected single-bit and double-bit tag errors, including an upset in a set
                         whose entry is completing (DR-7)
test=poison              poisoned fill read by the requester and again as a hit, poisoned fill and
                         WriteFull lines written back dirty with poison on MemWrite data, clean
                         and poisoned WritePartial merges, dropped poisoned beats
test=data_ecc            an uncorrectable word in every word position of both beats in every bank,
                         on the read path and the merge path, with ERR_FIRST, ERR_COUNT and
                         ERR_STATUS checked
test=random +seed=1      random traffic from several tiles, every opcode and class
test=random +seed=2      the same with another seed and random mesh stalls
test=replay_wait         eight requesters on ten lines of one set, each refusal resent on its grant;
                         every granted resend answered within 1,200 cycles of its resend
test=writeback_order     eight misses that evict dirty victims at once, with one req_out credit and
                         late credit returns
test=tag_error_once      a correctable and an uncorrectable tag error met by two reads of one set 2
                         and 3 cycles apart; one count in ERR_COUNT and at most one Error
test=miss_stream         read misses to rotating sets of a full cache at the credit rate, req_in
                         idle only without a credit; at least 0.49 requests a cycle and 31 GB/s on
                         dat_in and dat_out over 4,000 cycles
test=miss_slots          read misses as in test=miss_stream, each from a random one of 24 to 40
                         tiles in a random class, in twelve windows of 4,000 cycles; T1 slots in
                         use (two for an accepted miss, one for a refusal) in at least 99.5% of
                         every window, req_in idle only without a credit
test=ack_edge            mesh_rst_n or reg_rst_n alone asserted at points across a reg_clk period
                         while a read holds rp_ack high
test=victim_queue        eight dirty victims with req_out credits returned one at a time, two
                         MemWrites in the tag whenever a victim read waits
=======================  ==========================================================================

A run may chain tests, separated by commas, and each test then starts from its
own power-on reset and random seed. Because the bench is limited to twelve
runs, test=ack_edge runs after test=reset_reg, test=replay_wait after
test=retry, test=poison, test=writeback_order and test=victim_queue after
test=victim, test=miss_stream and test=miss_slots after test=fills, and
test=data_ecc and test=tag_error_once after test=tag_ecc. Two rules are
checked in every run: on req_out the MemWrite of an entry leaves before its
MemRead, and rp_ack changes only at a rising edge of reg_clk.
test=data_ecc places each error with a poisoned WritePartial that enables one
byte of the word, since error injection reaches only code word 0 of beat 0.
Correctable errors are therefore checked in word 0 of beat 0 only.

The workload run measures a 10,000-cycle window and prints the figures below,
which the specification's limits hold to these goals.

=================================  ==================================================  ===================
Figure                             Measure                                             Goal
=================================  ==================================================  ===================
dat_out_gbps                       data-out bytes per ns over the window               at least 32.0
dat_in_gbps                        data-in bytes per ns over the window                at least 32.0
req_per_cycle                      requests accepted per cycle over the window         at least 1.0
hit_latency_bank<N>_sub<S>_cycles  read hit latency of sub-array S of bank N, one      equal in every pair
                                   read from an idle slice
hit_latency_bank<N>_cycles         largest read hit latency over the four sub-arrays   at most 11, equal
                                   of bank N                                           in every bank
hit_latency_cycles                 largest read hit latency over the four banks        at most 11
=================================  ==================================================  ===================

13.2 Protocol models
--------------------

The ordering protocol is also checked in two Murphi models with rumur. The
protocol model exchanges messages between two tiles, the home and memory, and
treats every home action as atomic. The pipeline model steps the tag pipeline,
the tracker, the bank command queue and the write buffer one mesh_clk cycle at
a time. The scope of each model is listed below.

==========  ================================================  ================================================
Model       Covers                                            Leaves out
==========  ================================================  ================================================
protocol    ReadLine, WriteFull and WritePartial from two     CLASS_LIMIT writes, tag and data errors, Error
            tiles in two classes (limits 1 and 2), two        responses, the command and response queues,
            entries, one set of one way, memory with          more than one outstanding request per tile
            MemRead, MemWrite, data and Comp on separate
            channels
pipeline    T1 to T4 with tag writes, corrections, replays    WritePartial, uncorrectable tag errors, data
            and PLRU forwarding, the tracker, one class log   errors, the response and MemWrite queues, a
            and its grants, the command queue with barriers   second class, a second request in T0 or line in
            and dat_out credits, one write buffer slot with   the data-in FIFO, livelock that keeps the state
            its gap request, two ways and two entries         changing
==========  ================================================  ================================================

Both models check that no set has two transactions in flight, that a read
returns the newest value at its acceptance, that grants follow log order, that
the waiting entries of a set are served in the order they reached T4 (section
3.8) and that no request is left waiting. The trackers of both models keep
that order as the tag RTL does. The protocol model also checks the tile rule
and stops on any message that its receiver does not expect. The pipeline model
also checks victim data, the PLRU victim against a reference tree PLRU, that
the command queue never overflows past admission, that data arrive only for
entries waiting for them and that a blocked waiting entry waits on an entry of
its set. Its wake of a waiting entry passes a register, so a granted
request can reach T4 while the woken entry is still on its way to T1. It runs
in two configurations, evict (three lines in one set) and fills (two sets and
one tag upset). To stay within the run time on one thread, the fills
configuration is run once for each of its three watched lines, which together
cover its whole state space.

``make -C model model`` runs the protocol model, the evict configuration and
the three fills runs on four threads, and each run must find no error within
300 s. Every cover of both models is reached. The results on commit
ab4105e's models are listed below; Apse-SLC protocol models, section 4, also
gives the times on one thread, where the protocol run exceeds the limit.

======================  ============  ========  ====================
Run                     States        Time (s)  Result
======================  ============  ========  ====================
protocol                11,980,895    140       no error
pipeline evict          13,513,467    57        no error
pipeline fills 0        9,983,290     37        no error
pipeline fills 1        9,983,290     36        no error
pipeline fills 2        9,363,369     33        no error
======================  ============  ========  ====================

``make -C model mutants`` builds one copy of a model per switch and requires
its run to fail on the expected property. Each of the ten switches removes
one fix, and all ten runs fail as listed below.

===============================================  ============  =============================================
Switch                                           Case          Failing property
===============================================  ============  =============================================
protocol FIX_GRANT_ANY_CLASS = false             DR-1          no request left waiting
protocol FIX_HOLD_FOR_MEM_COMP = false           R-1           read returned stale data
protocol FIX_SET_ORDER = false                   section 3.8   waiting entry served out of order
protocol FIX_REPLAY_PASSES_WAITERS = false       section 3.8   no request left waiting
protocol FIX_GRANT_AFTER_LAST_GRANTED = false    M-2           class bypassed by the grant round robin
pipeline FIX_BARRIER = false                     R-2, DR-3     read returned data other than the newest
pipeline FIX_PLRU_WRITE_WINDOW = false           M-1           PLRU victim from a stale PLRU value
pipeline FIX_DROP_CORRECTION = false             DR-7          read returned data other than the newest
pipeline FIX_SET_ORDER = false                   section 3.8   waiting entry served out of order
pipeline FIX_REPLAY_PASSES_WAITERS = false       section 3.8   no request left waiting
===============================================  ============  =============================================

The protocol model applies the round robin of section 3.7, and its bypass
check (at most one bypass of an eligible class) holds in the regular run.
With FIX_GRANT_AFTER_LAST_GRANTED set false the model starts the search at
the class of the entry just freed, and the check fails. The pipeline model has
a single class, so only the protocol model checks the grant order across
classes.
