..
   ============================================================================
   interface.rst
   Apse-SLC ports, flits, registers and ordering
   ============================================================================

####################
Apse-SLC interface
####################

=========
1 Ports
=========

slc_top connects to the mesh stop of its tile through six mesh interfaces, to
the tile's register master through the register port, and to the test
controller. Every mesh interface carries a valid, a flit and a credit wire in
the opposite direction. The ports of slc_top are listed below.

================  ===  =====  ========  ==============================================
Port              Dir  Width  Clock     Function
================  ===  =====  ========  ==============================================
mesh_clk          in   1      none      mesh clock, 1.0 GHz
mesh_rst_n        in   1      async     mesh domain reset, active low
reg_clk           in   1      none      register port clock, 100 MHz
reg_rst_n         in   1      async     register port reset, active low
req_in_valid      in   1      mesh_clk  request flit valid
req_in_flit       in   104    mesh_clk  request from a tile
req_in_credit     out  1      mesh_clk  one req_in credit per pulse
req_out_valid     out  1      mesh_clk  request flit valid
req_out_flit      out  104    mesh_clk  request to a memory controller
req_out_credit    in   1      mesh_clk  one req_out credit per pulse
rsp_in_valid      in   1      mesh_clk  response flit valid
rsp_in_flit       in   40     mesh_clk  response from a memory controller
rsp_in_credit     out  1      mesh_clk  one rsp_in credit per pulse
rsp_out_valid     out  1      mesh_clk  response flit valid
rsp_out_flit      out  40     mesh_clk  response to a tile
rsp_out_credit    in   1      mesh_clk  one rsp_out credit per pulse
dat_in_valid      in   1      mesh_clk  data beat valid
dat_in_flit       in   328    mesh_clk  write data from a tile or fill data from memory
dat_in_credit     out  1      mesh_clk  one dat_in credit per pulse
dat_out_valid     out  1      mesh_clk  data beat valid
dat_out_flit      out  296    mesh_clk  read data to a tile or victim data to memory
dat_out_credit    in   1      mesh_clk  one dat_out credit per pulse
rp_req            in   1      reg_clk   transfer request
rp_write          in   1      reg_clk   1 for a write, 0 for a read
rp_addr           in   16     reg_clk   byte address
rp_wdata          in   32     reg_clk   write data
rp_ack            out  1      reg_clk   transfer acknowledge
rp_rdata          out  32     reg_clk   read data, valid while rp_ack is high
scan_en           in   1      test      scan shift enable
test_mode         in   1      test      test mode, bypasses the reset synchronizers
scan_in           in   43     test      scan chain inputs
scan_out          out  43     test      scan chain outputs
================  ===  =====  ========  ==============================================

scan_en and test_mode are held at 0 in functional operation. During a scan
shift mesh_rst_n and reg_rst_n are held high, because test_mode connects them
straight to the registers. The scan chains map onto scan_in and scan_out as
listed below.

==========  ======================================
Bits        Chains
==========  ======================================
[5:0]       u_bank0
[11:6]      u_bank1
[17:12]     u_bank2
[23:18]     u_bank3
[33:24]     u_tag
[41:34]     top, mesh_clk domain
[42]        top, reg_clk domain
==========  ======================================

================
2 Link layer
================

A sender may send one flit in a cycle in which it holds a credit, by holding
valid high for that one cycle with the flit. The credit is used up by the
flit. A credit pulse is high for one cycle and returns one credit, and pulses
may follow in consecutive cycles. Senders reset their credit counters to zero.
Receivers return their initial credits as one pulse per cycle after their
reset ends. Credit pulses that reach the slice before its reset has ended are
lost. The slice's first rsp_in credit pulse comes after that, so the mesh stop
returns its req_out, rsp_out and dat_out credits from the cycle after that
pulse on.
The credits of each link are listed below.

=========  ===========  ===============  ==============================================
Link       Slice role   Initial credits  Credit returned
=========  ===========  ===============  ==============================================
req_in     receiver     4                when a flit leaves the port buffer
rsp_in     receiver     4                when a flit is taken by the tag partition
dat_in     receiver     8                when a beat leaves the data-in FIFO or is dropped
req_out    sender       given by mesh    by the mesh stop, at most 16 outstanding
rsp_out    sender       given by mesh    by the mesh stop, at most 16 outstanding
dat_out    sender       given by mesh    by the mesh stop, at most 16 outstanding
=========  ===========  ===============  ==============================================

The initial req_in credits are returned only after tag initialization, as
section 8 states. The rsp_in and dat_in credits start right after the mesh
reset. The two beats of one line on dat_in arrive in consecutive cycles, beat 0
first. The slice sends the two beats of a line on dat_out in consecutive
cycles, beat 0 first. A mesh reset of the slice resets both ends of all six
links, so the mesh stop clears its own counters for them and drops every flit
in flight to or from the slice.

===========
3 Flits
===========

Bit 0 is the LSB of every field. Reserved and unused bits are driven 0 on
output and ignored on input.

3.1 Request flit
----------------

The request flit is 104 bits and is used on req_in and req_out.

==========  ========  ========================================================
Bits        Field     Use
==========  ========  ========================================================
[3:0]       opcode    section 4
[10:4]      src       sending node
[17:11]     dst       receiving node, not checked on req_in
[25:18]     txnid     requester transaction ID, entry number on req_out
[27:26]     class     request class 0 to 3, 0 on req_out
[28]        granted   resend after a CreditGrant, 0 on req_out
[67:29]     addr      line address PA[44:6]
[103:68]    reserved
==========  ========  ========================================================

On req_in the slice ignores addr[5:0] (PA[11:6]). On req_out it drives them as
CTRL.slice XOR PA[17:12].

3.2 Response flit
-----------------

The response flit is 40 bits and is used on rsp_in and rsp_out.

==========  ========  ========================================================
Bits        Field     Use
==========  ========  ========================================================
[3:0]       opcode    section 4
[10:4]      src       sending node
[17:11]     dst       receiving node
[25:18]     txnid     transaction ID of the request answered
[27:26]     class     class of a RetryAck or CreditGrant
[33:28]     dbid      entry number in DBIDResp
[39:34]     reserved
==========  ========  ========================================================

3.3 Data header
---------------

The data header is 40 bits and is carried in every beat.

==========  ========  ========================================================
Bits        Field     Use
==========  ========  ========================================================
[6:0]       dst       receiving node
[13:7]      src       sending node
[21:14]     txnid     entry number on dat_in, see section 4.3 on dat_out
[22]        beat      0 for bytes 0 to 31, 1 for bytes 32 to 63
[23]        poison    the data of this beat is not to be used
[25:24]     opcode    dat_out only, section 4.3
[39:26]     reserved
==========  ========  ========================================================

The slice ignores src, dst and opcode on dat_in. On dat_out, poison is set when
any word of the beat is uncorrectable.

3.3.1 Poison
^^^^^^^^^^^^

A poisoned dat_in beat is kept with the line. Each of its four 64-bit words
that the beat writes is stored with the check bits of its data XOR a fixed
pattern that is a double-bit syndrome, so it decodes as uncorrectable. The
rules are listed below.

=======================  =====================================================
Beat                     Stored words
=======================  =====================================================
fill, poisoned           all four words of the beat are poisoned
WriteFull, poisoned      all four words of the beat are poisoned
WritePartial, poisoned   a word with at least one enabled byte is poisoned
WritePartial, clean      a poisoned word stays poisoned unless all eight of
                         its bytes are enabled
=======================  =====================================================

A poisoned word is returned with the poison bit set in its dat_out beat, to the
requester on a read and to memory on the writeback of a dirty victim. Because a
stored poisoned word cannot be told from a double-bit error, every read or merge
that finds it logs an uncorrectable data error (section 6.3). Poison on a beat
that is dropped, because its txnid names no entry waiting for data, has no
effect.

3.4 Data flits
--------------

The two data flits are laid out as listed below.

==========  ===============  =================================================
Flit        Bits             Field
==========  ===============  =================================================
dat_in      [255:0]          data, byte i of the beat at [8i+7:8i]
dat_in      [287:256]        byte enables, bit i for byte i of the beat
dat_in      [327:288]        header
dat_out     [255:0]          data
dat_out     [295:256]        header
==========  ===============  =================================================

Byte enables are used only for WritePartial data. For fill data and WriteFull
data they are taken as all ones.

=============
4 Opcodes
=============

Every flit that the slice sends has src = {1'b0, CTRL.slice}. Fields that an
opcode does not name below are 0.

4.1 Requests
------------

The request opcodes are listed below.

======  ============  ===========  =================================================
Code    Name          Link         Fields
======  ============  ===========  =================================================
1       ReadLine      req_in       src, txnid, class, granted, addr
2       WriteFull     req_in       src, txnid, class, granted, addr
3       WritePartial  req_in       src, txnid, class, granted, addr
1       MemRead       req_out      dst = CTRL.mem_node, txnid = entry, addr of the line
2       MemWrite      req_out      dst = CTRL.mem_node, txnid = entry, addr of the victim
======  ============  ===========  =================================================

Any other opcode on req_in is answered with Error and takes no entry.

4.2 Responses
-------------

The response opcodes are listed below. Every response to a request has dst
equal to the requester's src.

======  ============  ===========  =================================================
Code    Name          Link         Fields
======  ============  ===========  =================================================
1       RetryAck      rsp_out      dst, txnid and class of the refused request
2       CreditGrant   rsp_out      dst, class, txnid 0
3       DBIDResp      rsp_out      dst, txnid, dbid = entry
4       Comp          rsp_out      dst, txnid, ends a write
5       Error         rsp_out      dst, txnid
4       Comp          rsp_in       txnid = entry of the MemWrite
======  ============  ===========  =================================================

The slice ignores every other opcode on rsp_in. An Error answers an
uncorrectable tag error or an unknown opcode.

4.3 Data
--------

The data opcodes of dat_out are listed below.

======  ============  ============================================================
Code    Name          Header fields
======  ============  ============================================================
0       read data     dst = requester src, txnid = requester txnid, beat, poison
1       write data    dst = CTRL.mem_node, txnid = entry, beat, poison
======  ============  ============================================================

On dat_in the txnid is the entry number, which is the dbid of a DBIDResp for
write data and the txnid of a MemRead for fill data. Entries are numbered 0 to
23, and every other txnid value names no entry. A dat_in beat whose txnid names
no entry waiting for data is dropped, and its credit is still returned.

=================
5 Transactions
=================

5.1 Requester side
------------------

A tile sees one of the sequences below for each request.

=====================================  ==========================================================
Request and case                       Slice sends to the requester
=====================================  ==========================================================
ReadLine                               two read data beats
WriteFull                              DBIDResp, then Comp after the two data beats
WritePartial                           DBIDResp, then Comp after the two data beats
any request, refused                   RetryAck, later CreditGrant
uncorrectable tag error or bad opcode  Error
=====================================  ==========================================================

After DBIDResp the tile sends its two beats on dat_in with txnid equal to the
dbid. After a CreditGrant it resends the refused request with the granted bit
set and the same class. The grant holds a tracker entry until the resend
arrives, so every CreditGrant must be used. A granted resend is never refused.

5.2 Memory side
---------------

A memory controller sees the requests below.

==========  ==================================================================
Request     Memory controller
==========  ==================================================================
MemRead     sends the line on dat_in as two consecutive beats, txnid = entry
MemWrite    takes the two beats from dat_out, then sends Comp on rsp_in
==========  ==================================================================

For a dirty victim MemWrite leaves before the MemRead of the same entry. The
MemWrite flit and its beats use separate links and may reach memory in either
order. Memory must send Comp only when the written line is visible to every
later MemRead, because the slice lets a read miss of that line go to memory as
soon as Comp arrives.

5.3 Tile rule
-------------

After sending a request, a tile sends no other request of the same class to
the same slice until the first is answered by the first beat of its read data,
DBIDResp or Error. A
RetryAck does not answer it, and the granted resend is allowed. The class logs
are sized by this rule.

==============
6 Registers
==============

6.1 Register map
----------------

The registers are 32 bits wide at byte addresses aligned to 4 bytes. The slice
ignores rp_addr[1:0]. An unmapped address reads 0 and ignores writes, and
unlisted bits read 0. The registers sit in the mesh domain and are reset by the
mesh reset only. The register map is listed below.

=================  ============  ============================  ============
Address            Register      Access                        Reset
=================  ============  ============================  ============
0x0000             CTRL          read, write                   0x0040_0001
0x0004             PARAM         read only                     0x00FF_0818
0x0010 to 0x001C   CLASS_LIMIT   read, write                   0x0000_0018
0x0020             ERR_STATUS    write one to clear            0x0000_0000
0x0024             ERR_COUNT     read only, any write clears   0x0000_0000
0x0028             ERR_FIRST     read only, bit 31 W1C         0x0000_0000
0x0030             ERR_INJECT    read, write                   0x0000_0000
=================  ============  ============================  ============

CLASS_LIMIT0 to CLASS_LIMIT3 are at 0x0010, 0x0014, 0x0018 and 0x001C. The
reset values of PARAM and CLASS_LIMIT follow TRACKER_ENTRIES, which is 24.

6.2 Fields
----------

The fields are listed below.

===================  =======  =================================================
Field                Bits     Meaning
===================  =======  =================================================
CTRL.enable          [0]      new requests enter the tag pipeline
CTRL.slice           [13:8]   slice number, gives PA[11:6] and src
CTRL.mem_node        [22:16]  node of the memory controller
PARAM.entries        [7:0]    TRACKER_ENTRIES
PARAM.ways           [11:8]   8
PARAM.sets           [23:16]  number of sets minus 1, 255
CLASS_LIMITc.limit   [7:0]    entries that class c may hold
ERR_STATUS.tag_cor   [0]      a tag error was corrected
ERR_STATUS.tag_unc   [1]      a tag error was uncorrectable
ERR_STATUS.dat_cor   [2]      a data word was corrected
ERR_STATUS.dat_unc   [3]      a data word was uncorrectable
ERR_STATUS.overflow  [4]      a refused request found its class log full
ERR_COUNT.corrected  [15:0]   corrected errors, saturating
ERR_COUNT.uncorr     [31:16]  uncorrectable errors, saturating
ERR_FIRST.set        [7:0]    set of the first error
ERR_FIRST.way        [10:8]   way
ERR_FIRST.beat       [11]     beat, 0 for a tag error
ERR_FIRST.word       [13:12]  64-bit word, 0 for a tag error
ERR_FIRST.source     [14]     0 tag, 1 data
ERR_FIRST.uncorr     [15]     the error was uncorrectable
ERR_FIRST.syndrome   [23:16]  syndrome, 7 bits at [22:16] for a tag error
ERR_FIRST.valid      [31]     the fields hold an error, write 1 to clear, after
                              which the other fields keep their values
ERR_INJECT.bit_a     [6:0]    first bit to flip
ERR_INJECT.bit_b     [14:8]   second bit to flip
ERR_INJECT.double    [16]     flip bit B too
ERR_INJECT.arm_tag   [17]     arm one tag injection, reads 0
ERR_INJECT.arm_data  [18]     arm one data injection, reads 0
===================  =======  =================================================

A register write takes effect one mesh_clk cycle after the bridge captures it
in the mesh domain, because the write strobes are registered. A raised limit
is seen by the grant rule from that cycle on. With CTRL.enable = 0 no new
request enters T1, while replays, tag writes and grants continue. Up to eight
requests wait, four in the tag's request queue and four in the port buffer.

6.3 Error log
-------------

A tag error is logged when it is acted on at T4, that is, when it is corrected
or its way is invalidated. A tag error found by a refused request is not
logged. A data word is logged every time a bank read or merge finds it
correctable or uncorrectable. A merge decodes every word of its rows, so it
also logs an error in a word that it overwrites whole. ERR_STATUS bits stay set
until written with 1.
ERR_COUNT counts every logged error, several in one cycle included, and stops
at 0xFFFF in each half. It counts an error one mesh_clk cycle after ERR_STATUS
records it. Register transfers lie many mesh_clk cycles apart, so a read of
ERR_COUNT after a read of ERR_STATUS always finds the error counted. ERR_FIRST
captures a logged error while its valid bit is 0 and then holds it.

For a data error, ERR_FIRST gives set = {row[7:4], sub-array, bank}, way =
row[3:1] and beat = row[0], with the 8-bit syndrome. A bank reports one word
per cycle and holds one waiting report for each word position of its read path
and of its merge path. A report that finds its position still waiting is
dropped, so ERR_COUNT can miss errors when several words of consecutive beats
are in error. The poison bit is never lost.

6.4 Error injection
-------------------

Arming the tag injection flips bit A, and bit B when double is set, of the
34-bit word of the next tag write that is not an initialization write. Arming
the data injection marks the bank that receives the next line from the data-in
path. That bank flips bit A, and bit B when double is set, of code word 0 of
beat 0 of the next line that it writes into a sub-array. This is the marked
line unless an older line still waits in the same write buffer. Code word 0 is
data word 0 at bits 0 to 63 and its check bits at bits 64 to 71. Bit A must lie
below 34 for the tag and below 72 for data, and bit B must differ from bit A.
The outcome of other values is not specified. An armed injection is used by
exactly one write. Arming again before the armed injection has reached a bank
does not add a second one.

========================
7 Register handshake
========================

A transfer is a four-phase handshake on reg_clk:

1. The master drives rp_write, rp_addr and rp_wdata and raises rp_req. It holds
   them stable while rp_req is high.
2. The slice performs the access in the mesh domain and raises rp_ack. For a
   read, rp_rdata is valid while rp_ack is high.
3. The master lowers rp_req.
4. The slice lowers rp_ack.

The master starts the next transfer only after rp_ack is low. rp_rdata is not
specified outside a read acknowledge.

=============
8 Resets
=============

Each reset is asserted asynchronously and may be released at any time after its
minimum length. The behaviour of each domain is listed below.

==========  ===============================  ===============================================
Reset       Minimum length                   Clears
==========  ===============================  ===============================================
mesh_rst_n  3 reg_clk cycles, 30 ns          every control flop of the mesh domain, the
                                             registers, the cache contents, the link state
                                             and the reg side of the register bridge
reg_rst_n   3 reg_clk cycles, 30 ns          the reg side of the register bridge only
==========  ===============================  ===============================================

No port accepts a transfer while the logic behind it is in reset. From the
third mesh_clk cycle after mesh_rst_n falls until the reset ends, no credit is
returned and every valid output is low. The mesh stop ignores the slice's
valid and credit outputs while mesh_rst_n is low. rp_ack is low from the first
reg_clk rising edge after either reset asserts until a transfer after the
reset is acknowledged. During reg_rst_n alone no transfer starts, while the
mesh domain and the registers carry on unchanged.

After the mesh reset the slice returns its rsp_in and dat_in credits at once.
It initializes the tag macros and the PLRU words in 256 cycles and then returns
the req_in credits. The first req_in credit pulse comes about 262 mesh_clk
cycles after mesh_rst_n rises, which is 258 cycles after the tag partition sees
its reset released. The phase of the reset synchronizer can move it by a cycle,
so a tile must wait for the credits and must not count cycles. Every line held
before the reset is discarded, dirty lines included, and the registers return
to their reset values.

A register transfer cut by either reset is never acknowledged, and the master
repeats it after the reset. The master may lower rp_req at the reset or keep it
high, and a request that is high when the reset ends is carried out as the
repetition. A cut write may already have taken effect. Its
repetition has the same result for every register except the ERR_INJECT arm
bits, which arm again. After reg_rst_n the bridge accepts a transfer in the
first reg_clk cycle.

============================
9 Ordering and collisions
============================

The slice orders requests by set. Wherever two requests or events can meet on
one address or resource, the outcome is given below, or the order is stated to
be free. A request is said to be granted when its granted bit is set and a
reservation exists for its src and class.

=================================  ==========================================================
Case                               Outcome
=================================  ==========================================================
Set held by an entry               A request that is not granted and whose set matches an
                                   allocated entry, active or waiting, is refused with
                                   RetryAck and logged. An entry allocated in one cycle
                                   holds its set against a request at T4 in the next.
Two read hits to one set           Both are served in pipeline order, their beats leave in
                                   that order, and the PLRU bits take both updates.
Read hit before a write            A read hit queued for dat_out ahead of a write or a miss
                                   that replaces its way returns the line as it was before.
                                   The new data reaches the array only after the entry's
                                   command queue item issues behind the read.
Write before a read                A read of a line with a write in flight is refused until
                                   the write's entry is released, and then returns the
                                   written data.
Read of an evicted line            While the victim MemWrite waits for Comp its set stays in
                                   flight, so the read is refused. After the release it
                                   misses, and its MemRead leaves after memory's Comp.
Partial write miss, then read      The read is refused until the entry is released after
                                   the merge, and then hits and returns the merged line.
Last free entry                    An allocation at T4 takes the entry before the grant
                                   rule, and the grant waits for the next free entry.
New request, class log not empty   A request that needs an entry is refused while its class
                                   log is not empty, also when an entry is free, so logged
                                   requesters are granted first in log order. A read hit is
                                   served.
Two granted requests, one set      The first to reach T4 while no entry holds the set is
                                   handled, and the other becomes a waiting entry. Waiting
                                   entries of one set are replayed in the order in which
                                   they reached T4. Each keeps its entry and is handled in
                                   turn.
Granted request, set busy          It waits in its reserved entry, also behind entries that
                                   are only waiting, and is replayed once every entry that
                                   held the set before it is released. Meanwhile requests to
                                   the set that are not granted are refused.
RetryAck and CreditGrant           The CreditGrant that answers a refusal never leaves
                                   before that refusal's RetryAck.
Grants of one class                CreditGrants of one class follow the order in which its
                                   requesters were logged.
MemWrite and its beats             The order between the MemWrite flit and its two beats is
                                   free. On req_out, MemWrite leaves before the MemRead of
                                   the same entry.
Fill beats and victim Comp         Memory may return the fill and the Comp in either order.
                                   The entry is released after both.
dat_in beats for several banks     Beats leave the FIFO in arrival order. A beat 0 whose
                                   bank has no free slot waits at the head and holds every
                                   beat behind it, for any bank, until a slot frees. The
                                   order of done reports between banks is free.
dat_in beat without an entry       Dropped, with its credit returned. Nothing is logged.
rsp_in without an entry            A Comp whose txnid names no entry waiting for one, and
                                   every other opcode, is ignored. Its credit is returned.
Read during a gap request          A read to a sub-array with a gap request waits at the
                                   head of the command queue with everything behind it.
                                   The latency grows and the order is kept.
dat_out credits withheld           A line read waits at the head of the command queue with
                                   everything behind it, barriers included.
Register write during traffic      A request in the pipeline while the write takes effect
                                   may see either value. CTRL.slice is written only after
                                   a mesh reset, before the first request, and a later
                                   write of CTRL keeps its value. CTRL.mem_node may change
                                   while the slice carries no transaction.
CLASS_LIMIT below the count        No entry or reservation is taken back. The class gets no
                                   new entry and no grant until it holds fewer entries than
                                   the new limit. Existing reservations are still served.
CLASS_LIMIT of 0                   Every request of the class that needs an entry is
                                   refused and logged. Its read hits are served.
Injection during traffic           The injection lands on the next eligible write, and
                                   which transaction that is depends on the traffic.
Tag error, request refused         No correction or invalidation is written and nothing is
                                   logged.
Tag error, replay register busy    The request is refused and no correction is written. A
                                   granted request waits in its reserved entry instead.
Several tag ways in error          One way is corrected or invalidated per pass. The order
                                   among the ways is free.
Uncorrectable tag on a dirty line  The way is invalidated, its data is lost and the
                                   request is answered with Error.
Errors in one cycle                All are counted. ERR_FIRST captures the tag error if
                                   there is one, and otherwise that of the lowest bank.
Clearing write and new error       An error logged in the cycle of a clearing write is kept.
                                   ERR_STATUS keeps its bit, ERR_COUNT counts it from zero,
                                   and ERR_FIRST captures it when bit 31 is cleared.
=================================  ==========================================================
