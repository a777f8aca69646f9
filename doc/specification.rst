===========================
beadwork-rnic Specification
===========================

1 Design
========

beadwork-rnic is a dual-port gigabit RoCEv2 responder for battery-backed
persistent memory in an LFE5U-85F, speed grade 8, CABGA554. Hosts post RDMA
WRITEs and then a FLUSH that names a range and a placement type. The
responder acknowledges the FLUSH only when every earlier write of that queue
pair to the range has reached the named placement. It also serves RDMA
READ, COMPARE SWAP, FETCH ADD and ATOMIC WRITE.

The device holds two identical lanes. Lane n serves Ethernet port n and owns
SRAM channel n, a 2M × 36 SRAM of which 32 bits are data and 4 are byte
parity, so each port exposes its own 8 MiB of persistent memory. The lanes
meet only at the register bus, the statistics, the MDIO master and the
power-fail input. An atomic on one port is therefore never coherent with the
other port, and nothing on one port delays the other.

Each lane is a single-issue pipeline in the 90 MHz core clock. The receiver
checks the FCS, the ingress parser checks the headers and the ICRC, the
transport checks the PSN against the QP context, and the region check
translates the address and checks the rights. A write then takes a write
sequence number, updates the range tracker and is copied into the channel's
ordered write queue, which the SRAM controller retires to the SRAM in
sequence order in the 150 MHz SRAM clock. The egress builder sends the
responses of each QP in PSN order.

The responder serves the Reliable Connected transport only, over IPv4 and
UDP destination port 4791 on 1000BASE-T links with a 1,500-byte MTU and a
path MTU of 1,024 bytes. A frame may carry one 802.1Q tag, which is mirrored
in the response. The responder answers ARP requests for the port's address.
It has no receive queue, and connection management runs outside the device.
The board controller writes QP contexts and memory regions through the
register bus. The ports, registers and the outcome wherever requests meet
are given in the beadwork-rnic Interface.

2 Packet Acceptance
===================

A frame is taken by the receiver when it is 64 to 1,522 bytes long and its
FCS is good. The ingress parser accepts it as a request when it is
addressed to the port's MAC address, IPv4 address and UDP port 4791, its
destination QPN lies in the lane's block (QPN bits 23:8 equal to QPN_BASE),
its headers are well formed, its ICRC is good and its P_Key belongs to the
default partition (P_Key bits 14:0 equal to 0x7FFF, so 0xFFFF and 0x7FFF
are accepted). A request with any other P_Key is dropped silently and
counted. A payload above the path MTU of 1,024 bytes is passed on, up to
the 1,456 bytes that a 1,500-byte IPv4 packet holds, and the transport
refuses it (section 3). The checks, their order
and the statistics counter that each failure steps are given in the
RoCEv2 Packet Units document, section 3. A frame that fails a check is dropped
without a response.

The transport considers a packet only when it passed these checks. A packet
for a QP whose context is not valid is dropped silently. A QP in the error
state drops every packet silently until the board controller writes its
context again, clearing the valid bit of CONTROL and then setting it.

3 Opcodes
=========

The served opcodes and their checks are listed below. A new packet that
fails a check gets the NAK shown and moves the QP to the error state, except
for the PSN sequence error of section 4.3.

======================== ============================================== ==========================
Opcode                   Checks                                         Failure
======================== ============================================== ==========================
WRITE FIRST (0x06)       no write in progress, payload exactly 1,024    invalid request (0x61)
WRITE MIDDLE (0x07)      write in progress, payload exactly 1,024       invalid request (0x61)
WRITE LAST (0x08)        write in progress, payload equals remainder    invalid request (0x61)
WRITE ONLY (0x0A)        no write in progress, payload equals length    invalid request (0x61)
any WRITE                region, bounds, remote write right             remote access (0x62)
FLUSH (0x1C)             placement type 1, 2 or 3, selectivity 0 or 1   invalid request (0x61)
FLUSH                    region, bounds for range selectivity, rights   remote access (0x62)
READ REQUEST (0x0C)      region, bounds, remote read right              remote access (0x62)
COMPARE SWAP (0x13),     8-byte aligned VA, region, remote atomic       remote access (0x62)
FETCH ADD (0x14)
ATOMIC WRITE (0x1D)      8-byte aligned VA, region, remote write        remote access (0x62)
SEND, WRITE with imm.    never served                                   invalid request (0x61)
======================== ============================================== ==========================

A WRITE FIRST or ONLY, a READ or a FLUSH that arrives while a multi-packet
write is in progress is an invalid request, and so is any request whose
payload exceeds the path MTU of 1,024 bytes. The opcodes that need a receive
queue (0x00 to 0x05, 0x09, 0x0B, 0x16 and 0x17) are refused as invalid
requests. Any other opcode, including every responder opcode, is malformed
and dropped by the parser.

A FLUSH carries a 4-byte FETH after the BTH, followed by a RETH. FETH bits
3:0 are the placement type (1 global visibility, 2 persistence) and bits 5:4
the selectivity level (0 memory range, 1 whole region). FETH bits 31:6 are
reserved and ignored. An ATOMIC WRITE carries a RETH and exactly 8 bytes of
payload, and the RETH's DMA length is ignored. COMPARE SWAP and FETCH ADD
carry an AtomicETH.

4 Queue Pairs and Memory Regions
================================

4.1 Queue-pair context
----------------------

Each lane holds 256 QP contexts, one for each QPN of its block. A context
holds the valid and error bits, the remote write, read and atomic rights,
the protection domain, the expected PSN, the MSN, and the remote QPN, MAC
address, IPv4 address and UDP source port that address its responses. The
transport also keeps the RETH of a multi-packet WRITE in progress and the
number of bytes still to come. The register layout is given in the
beadwork-rnic Interface, section 4.5.

A QP supports four outstanding atomics, which is the atomic depth that its
connection must advertise. A requester that exceeds it may find an older
atomic result gone from the cache (section 9.4).

4.2 Memory regions
------------------

Each lane holds 256 memory regions. A request names region ``rkey[7:0]``,
and the region accepts it only when it is valid, its KEY equals
``rkey[31:8]`` and its protection domain equals the QP's. Each region
grants any of the remote write, remote read and remote atomic rights and
the two placement-type rights, global visibility and persistence. An access
right is needed both in the region and in the QP context, and the
placement-type rights are held by the region only.

A request for ``len`` bytes at virtual address ``va`` is within bounds when
``va`` is at least the region's base VA and ``va + len`` is at most the base
VA plus LENGTH, computed without wrap. Its first byte has the channel byte
address ``CHANNEL_BASE + va - base VA``. A request whose last byte would lie
beyond channel byte address 0x7F_FFFF is out of bounds. A region is never
made valid while CHANNEL_BASE + LENGTH exceeds 0x80_0000, so a whole-region
FLUSH never wraps (beadwork-rnic Interface, section 4.6). The first packet of
a multi-packet WRITE is checked for the whole DMA length, and every later
packet is checked again for its own bytes, with the address that follows
the bytes of the packets before it.

A FLUSH needs the region right of every placement it names. A FLUSH with
placement type 3 names both and is treated as persistence. A FLUSH with
region selectivity skips the bounds check and covers the whole region. A
FLUSH with range selectivity and DMA length 0 is checked like any other but
covers no word.

4.3 PSN check
-------------

With expected PSN ``e`` and packet PSN ``p`` compared in 24-bit serial
order, the packet is new when ``p = e``, a duplicate when ``p`` is before
``e`` by at most 2^23, and out of sequence otherwise. The first
out-of-sequence packet is answered with a NAK PSN sequence error (syndrome
0x60) carrying ``e``. Later out-of-sequence packets are dropped silently
until a packet with ``p = e`` arrives.

The duplicate window is limited by the QP's history, the number of PSNs it
has taken as new since it was provisioned or its EXPECTED_PSN was written,
which stops at 2^23. A packet before ``e`` by at most the history is a
duplicate. A packet before ``e`` by more than the history, but by at most
2^23, is dropped silently. It gets no NAK, because a NAK carrying ``e``
would acknowledge every PSN before ``e``. A QP provisioned as a new
connection starts with a history of zero, so a retry of the old connection
is never taken as a duplicate. The board controller must write the new
connection's first PSN to EXPECTED_PSN, and it must provision a QP only once
no packet of its old connection can still arrive.

A new READ of ``len`` bytes advances ``e`` by the number of its response
packets, which is the larger of 1 and ``len`` / 1,024 rounded up. Every
other new packet advances ``e`` by one.

5 Memory Addressing and Byte Order
==================================

A channel holds 2^21 words of 32 bits, and channel byte address ``a`` lies
in word ``a / 4`` at byte ``k = a mod 4``. Byte ``k`` of a word is
``data[31-8k -: 8]``, so the byte with the lowest address is the most
significant and a word reads in network byte order. Byte ``k`` travels on
SRAM byte lane ``b = 3 - k``, which is ``DQ[9b+7:9b]``, with its even parity
bit on ``DQ[9b+8]``. The mapping is listed below.

=========== ================= ============== ============= ==========
Byte ``k``  Channel word bits SRAM byte lane Data pins     Parity pin
=========== ================= ============== ============= ==========
0           31:24             3              ``DQ[34:27]`` ``DQ[35]``
1           23:16             2              ``DQ[25:18]`` ``DQ[26]``
2           15:8              1              ``DQ[16:9]``  ``DQ[17]``
3           7:0               0              ``DQ[7:0]``   ``DQ[8]``
=========== ================= ============== ============= ==========

The word address appears on ``A[20:0]``, and ``BW_n[b]`` enables byte lane
``b`` of a write. The responder writes the parity bit with every byte, so
each lane of nine bits holds an even number of ones. It does not check
parity on reads.

An atomic acts on the aligned 8-byte pair of words ``2m`` and ``2m + 1`` as
one 64-bit number whose most significant byte has the lowest address.
FETCH ADD adds modulo 2^64.

6 Write Sequence and Placement
==============================

6.1 Write sequence numbers
--------------------------

Every executed WRITE packet and every executed atomic takes the next write
sequence number of its lane, a 24-bit serial number, when the lane
dispatches it. Sequence numbers are compared in serial order, where ``a``
is at or after ``b`` when ``a - b`` modulo 2^24 is below 2^23. A write is
accepted when it is dispatched. Its response is queued at or after that
point, so every write that has been acknowledged has been accepted.

The channel appends the dispatched entries to its ordered write queue and
retires them to the SRAM strictly in sequence order, each in its own SRAM
cycles. A successful atomic takes two cycles for its 8 bytes, and a failed
compare leaves an empty entry that also takes two cycles and writes nothing.

6.2 Visible and retired sequences
---------------------------------

Each channel reports two sequences to its lane. The visible sequence is the
last sequence appended to the write queue, where later atomics find it. The
retired sequence is the last sequence whose data has completed at the SRAM
pins. A write is globally visible once the visible sequence has reached it,
and persistent once the retired sequence has reached it.

Every entry is appended and retired in its own cycle, so both sequences
step by at most one per SRAM clock and cross to the core clock as Gray-coded
counters. After a reset or lane reset, the next sequence is 0 and the
visible and retired sequences are 0xFF_FFFF, so no write is outstanding.

The core sees both sequences late, by at most nine steps of the retired
sequence (beadwork-rnic SRAM Channel, section 7.3), and a late value is
always an earlier value. Every unretired
write holds at least one credit, so the unretired writes span at most 2,048
sequence numbers plus that lag. This must stay within half of the sequence
space, 2^23, or an unretired write could read as retired.

6.3 Drain credits
-----------------

Each lane holds 2,048 drain credits, counted in SRAM cycles of unretired
work. A write takes one credit per word it touches, before it is
dispatched, and the lane waits until enough credits are free. An atomic
takes 32 credits, which is at least its worst channel time, from the head
of the command FIFO through its search, its SRAM reads and their
turnaround to the retirement of its two write cycles. The channel returns
one credit per retired write cycle, including the two cycles of a failed
compare's empty entry, and returns the other 30 credits of an atomic one
per SRAM cycle in which retirement returns none, so every credit taken is
returned. Write entries follow each other with no idle cycle. Each READ
fetch pair has one idle cycle before it and one after it for the bus
turnaround, and with fetches and writes both waiting, writes keep four of
every eight SRAM cycles. The
credits alone bound both the persistence wait of a FLUSH and the power-fail
drain.

7 Range Tracker
===============

7.1 Entries
-----------

The range tracker keeps, for every QP of a lane, 16 entries that together
cover every write of that QP that has not yet retired. Each entry holds a
first and a last channel word address (inclusive), the sequence of the
youngest write merged into it and a valid bit. An entry is live when it is
valid and its sequence is after the retired sequence in serial-number order
over 24 bits. Every other entry is free, whatever its valid bit. Writes and
atomics both update the tracker, an atomic as an 8-byte write. The tracker
judges liveness with the retired sequence seen in the core clock in the
cycle in which it decides. An earlier value is also safe, because the
retired sequence only moves forward.

Entries only over-approximate the unretired writes. A FLUSH may therefore
wait longer than needed, but it is never acknowledged early.

7.2 Update
----------

A write or atomic covering words ``first`` to ``last`` with sequence ``seq``
is applied as follows.

1. Every live entry that overlaps or abuts the write (``entry.first <= last + 1``
   and ``first <= entry.last + 1``) is merged. The merged entry with the
   lowest index receives the hull of all merged entries and the write, and
   ``seq``. The other merged entries become invalid.
2. With no live entry to merge, the free entry with the lowest index receives
   ``first``, ``last`` and ``seq``.
3. With all 16 entries live and none to merge, the write merges into the entry
   whose hull with the write grows least, counted in words as the hull length
   minus the entry's own length. A tie goes to the lowest index. That entry
   receives the hull and ``seq``.

Word arithmetic does not wrap. An entry abutting at word 2,097,151 and a write
at word 0 are not adjacent.

7.3 Query
---------

A flush query for words ``first`` to ``last`` returns a hit when at least one
live entry overlaps the range (``entry.first <= last`` and
``first <= entry.last``), and with it the youngest sequence among those
entries in serial-number order. A query changes no entry. Free entries are
never reported, so an entry retired at the moment of the query does not
delay the flush.

7.4 Timing
----------

The tracker serves one request at a time. It accepts a request when
``request_ready`` is high and answers with a one-cycle ``done`` pulse at
most 16 core cycles after the cycle in which it accepted the request. It
accepts no further request until ``done``. It reads the QP's entries, decides and writes back
before the next request reads, and it has no bypass between requests. This
is the bound that lets each write merge or allocate before the next one
arrives (beadwork-rnic Performance Budgets, section 2).

7.5 Scrubber
------------

On cycles with no request, the scrubber walks the QPs in order and makes every
retired entry invalid. It yields to requests, but after 64 consecutive
requests without a scrub step it takes one step before the next request. With
no requests a full sweep of the 256 QPs finishes within 8,192 core cycles.
Because every write takes one sequence number and a sweep needs at most
8,192 idle cycles plus one step per 64 requests, a live entry is freed long
before the sequence counter moves half the 24-bit space past it.

A scrub step reads one QP and marks its retired entries in one idle cycle,
and it clears the marked entries in a later idle cycle. A request that the
tracker accepts between the two cancels the step, and the scrubber reads
that QP again later, because the request may have reused a marked entry.
The forced steps bound the age of a retired entry that is still valid. With
every request taking at most one sequence number, the bound is

``2,048 + lag + 256 × 64 < 2^23``

where the lag is the synchronizer delay counted in steps of the retired
sequence. The left side is about 18,500 against 8,388,608. A retired entry
older than half the space would read as live again and hold a FLUSH for a
whole wrap.

7.6 Clear
---------

A ``clear`` pulse invalidates every entry of every QP of the lane.
``request_ready`` stays low and ``clear_busy`` high until it has finished,
at most 4,096 core cycles later.

8 FLUSH
=======

8.1 Coverage
------------

A FLUSH that passes its checks queries the range tracker of its QP. With
range selectivity the query covers the words of its translated range, and
with region selectivity the words of the whole region. The answer fixes the
FLUSH's target, which is the youngest sequence among the QP's live entries
that overlap those words. Writes that arrive after the FLUSH never extend
its wait.

The FLUSH completes when its placement is reached, as listed below.

============================ ======================================================
Placement type               The FLUSH completes when
============================ ======================================================
1, global visibility         the visible sequence has reached the target
2, persistence               the retired sequence has reached the target
3, both                      the retired sequence has reached the target
no live entry overlaps       at once
============================ ======================================================

A FLUSH covers only the writes and atomics of its own QP. Because the
channel retires in lane order, every earlier write of the lane has then
reached the placement too, but no response promises it.

An acknowledged persistence FLUSH survives every later event. An
acknowledged FLUSH of global visibility promises nothing once the lane has
failed, because the writes it covered may be lost with the SRAM side of the
lane.

8.2 Pending flushes
-------------------

A FLUSH whose target is live waits in the lane's pending-flush table, which
holds 16 FLUSHes. Every pending FLUSH compares its target with the visible
or retired sequence in every core cycle and completes in the first cycle in
which the compare succeeds. A pending FLUSH holds back only the later
responses of its own QP. When the table is full, a further FLUSH with a live target waits,
and the lane takes no request behind it until a slot frees. A completed
FLUSH is answered with an RDMA READ RESPONSE ONLY (opcode 0x10) with an
AETH and no payload.

The wait of a FLUSH is bounded by the drain credits. At most 2,048 SRAM
cycles of writes are unretired, and READ fetches take at most half of the
SRAM cycles, so a persistence FLUSH completes at most 27.3 µs after its
query.

9 Atomics
=========

9.1 Order behind flushes
------------------------

An atomic (COMPARE SWAP, FETCH ADD or ATOMIC WRITE) is held at dispatch until
no earlier FLUSH of its lane is pending, on any QP. This is stricter than
the order of its own QP and needs no search. The lane takes no request
behind a held atomic, so the hold is bounded by the FLUSH wait of section
8.2.

9.2 Execution and forwarding
----------------------------

In the channel the atomic engine takes an atomic from the head of the
command FIFO once every earlier entry has been appended. It holds the tail
of the write queue, so nothing is appended while it runs and the queue can
only shrink. It looks for
queued writes that overlap its 8 bytes, youngest first, and takes the
original value as follows.

* If the youngest overlapping write covers all 8 bytes, its data is
  forwarded.
* If an overlap is partial, the engine waits until the overlapping writes
  have retired and then reads the SRAM.
* With no overlap it reads the SRAM.

During its SRAM read the engine has priority over retirement for the SRAM
port, and it never reads while a queued write overlaps its pair. It then
appends its own 8-byte write, or the empty entry of a failed compare, and
returns the original value. An atomic therefore acts on the
value left by every write dispatched before it and on none dispatched after
it.

COMPARE SWAP writes the swap value when the original equals the compare
value. FETCH ADD writes the sum of the original and the add value. Both
return the original in an ATOMIC ACKNOWLEDGE (opcode 0x12) with an AETH and
an AtomicAckETH. ATOMIC WRITE writes its 8-byte payload and is answered
with an RDMA READ RESPONSE ONLY with no payload, like a FLUSH.

9.3 Failed compare
------------------

A COMPARE SWAP whose compare fails writes nothing, but it still appends an
empty entry with its sequence number. The entry occupies two retirement
cycles and returns a credit in each, like the two write cycles of a
successful atomic, so the visible and retired sequences pass it one step at
a time and no credit is lost.

9.4 Result cache
----------------

The result cache keeps the results of the last four atomics of each QP. An
entry is marked pending with the atomic's PSN at dispatch and is filled
when the result returns. A retried atomic is answered from its entry and is
never executed again. A retry of a pending atomic waits for the result and
returns it. An ATOMIC WRITE has an entry without a value, so its retry is
never executed again and is answered once the original has executed. A
retried atomic whose PSN is no longer in the cache is dropped silently.

The response entry of an atomic holds its own copy of the result. A retry
copies the result from the cache at lookup, or when the pending entry
fills. A response never reads the cache when it is sent, because a stale
duplicate can still be queued when the requester, having received the
original answer, sends a newer atomic that replaces the cache entry.

10 READ
=======

10.1 Order
----------

A READ does not enter the write queue. It records the sequence of the last
write dispatched before it, on any QP of the lane, and waits until the
retired sequence reaches that value. It then finds every earlier write in
the SRAM. Later writes may retire past a READ, as the relaxed ordering rules
for RDMA READ allow.

A READ is fetched in packet-sized chunks in ascending address order. A chunk
is fetched only once the egress has reserved a packet buffer for it, and the
response goes out as READ RESPONSE FIRST, MIDDLE and LAST packets of 1,024
bytes and a remainder, or one READ RESPONSE ONLY. Fetches share the SRAM
with write retirement, which keeps at least half of the SRAM cycles. The
SRAM arbiter keeps the two fetches of an aligned 8-byte pair together.

10.2 Data returned
------------------

Every byte of a READ holds the value left by every write of the lane
dispatched before the READ. A write dispatched after the READ may retire
before the READ fetches some of its bytes. Each byte in the part not yet
fetched may then return the old value or the value of any such later write
that has retired, chosen per byte, so two bytes of one READ may reflect
different later writes.

An aligned 8-byte pair written by an atomic is never torn. The SRAM arbiter
keeps the atomic's two write cycles together and a READ's two fetches of
one pair together, so the READ returns the pair either entirely before or
entirely after the atomic. A READ never returns a value that no write
stored.

A READ therefore returns at least every write that had been acknowledged to
any requester before the READ was sent, except a write lost in a failed
lane. A duplicate READ is executed as a new READ and may return data newer
than the original, including writes that follow it in PSN order.

11 Responses
============

11.1 Order
----------

Every new WRITE packet with the AckReq bit set is answered by an ACK
(opcode 0x11, syndrome 0x1F) with its PSN. Every new FLUSH is answered by an
RDMA READ RESPONSE ONLY (opcode 0x10) with an AETH and no payload, once every
earlier write of the QP to the range has reached the placement it names. The
AETH carries the MSN, the number of messages that the QP has completed, where a
message is a WRITE LAST or ONLY, a FLUSH, a READ or an atomic. A NAK is an
ACKNOWLEDGE with the syndrome of section 3 and the PSN of the packet that
caused it, except that a PSN sequence error carries the expected PSN.

Responses of one QP leave in PSN order. The egress interleaves the
responses of different QPs at packet boundaries, so a long READ response of
one QP holds back another QP only by the waits given below. An ACK, NAK or
ATOMIC ACKNOWLEDGE waits only for the earlier responses of its own QP.
A frame is started only when the whole of it fits in the port's transmit
FIFO. Once it is ready, a response that is not a READ packet waits only for
the frames already in that FIFO, the frame being built and one response
staged for the builder, which with READ packets of 1,024 bytes is at most
five READ packets of other QPs, and an ARP reply at most four.

READ responses of different QPs take turns, one packet each. The READ
packets of a lane leave in the order of their fetches, so the first packet
of a READ also waits for the READ packets of other QPs fetched before it. A
READ may be fetched once it is released (section 10.1), every earlier
response of its QP has left, and it is one of the four READs that the lane
fetches at once. The packets fetched ahead of its first are then those that
the lane holds fetched and not yet written to the transmit FIFO, at most 16
and at most four of 1,024 bytes, and at most one packet of each other READ
being fetched. With READ packets of 1,024 bytes, the transmit FIFO and the
frame being built hold at most four more, so the first packet follows at
most eight READ packets of other QPs and one more for each other READ being
fetched, at most 11 in all. With shorter READ packets it follows at most 19
READ packets of other QPs besides the frames already in the transmit FIFO.
From its second packet on, the READ takes turns with the others.

A queued ACK may be merged into a later ACK of the same QP that has not been
sent, because an ACK acknowledges every earlier packet. An ACK is never
merged across a FLUSH, READ or atomic response. A lane holds up to 32
responses, a READ holding its entry until its last packet has left. When
all 32 are in use, the lane takes no further request until one has left.

11.2 Duplicates
---------------

A duplicate WRITE packet is not executed. When its AckReq bit is set it is
answered with an ACK carrying its own PSN. A duplicate FLUSH is executed
again as a new query and answered with its own PSN once that query's
coverage holds. A duplicate READ is executed again, after the same region
check as a new one. A duplicate READ that fails the check is dropped
silently, and one of length zero is answered like a new zero-length READ. A
duplicate atomic is answered from the result cache and never executed again.
A duplicate whose payload exceeds the path MTU is dropped silently. Every
duplicate that is answered, FLUSH, READ and atomic included, carries the
QP's current MSN, the count of messages completed before it arrived.

A retried FLUSH whose range is already persistent is answered at once.
Otherwise its new query may also cover writes that followed the original,
which delays its answer but never reorders it.

11.3 VLAN and ARP
-----------------

A response carries the 802.1Q tag of its request, or none. An ARP request for
the port's IPv4 address is answered with an ARP reply from the port's MAC
address. ARP replies and responses are taken in turn by the egress.

12 Power Fail
=============

12.1 Event
----------

The power-fail input is synchronized, filtered and latched once, in the
core clock. The latch sets after 64 consecutive low samples, which is at
most 744 ns after the input falls. In the cycle it sets, both lanes stop
dispatching, no new response frame is started on either port, and a drain
marker is placed in each channel's command FIFO behind the last dispatched
write, once the payload copy in progress has finished. A response frame
already started on the wire is completed, and the frames waiting in the
transmit FIFO of the MAC are discarded, ARP replies among them, so no frame
starts on the wire later than 16 ns after the latch reaches the transmit
clock.

The latched level also reaches each channel through a synchronizer. The
channel then stops READ fetches, finishing only the pair in progress. It
retires every write ahead of the marker, returns a cancel marker for every
READ it did not finish so the egress can retire its response entry, and
parks the SRAM in sleep (ZZ high).

Every accepted write is retired within 20 µs of the input falling. Every
write that has been acknowledged, directly or through a later ACK of its
QP, has been accepted, so every acknowledged write and every acknowledged
FLUSH survives. A request not dispatched when the latch set is neither
executed nor answered, and a pending FLUSH is never acknowledged.

12.2 Drain bound
----------------

The bound is derived below. The worst case behind each line, including a
payload copy in flight at the latch and the atomics that can wait at the
latch, is worked out in the beadwork-rnic Performance Budgets, section 4.

================================================ ========
Step                                             Allowed
================================================ ========
Synchronizer, 64-cycle filter and latch          1.00 µs
Stop of dispatch and drain marker                0.01 µs
READ pair fetch in progress                      0.05 µs
2,048 credited SRAM cycles at 150 MHz            13.65 µs
Payload copy in flight, hidden behind retirement 0
Command FIFO and controller pipeline             0.20 µs
Total                                            14.91 µs
Margin to the 20 µs bound                        5.09 µs
================================================ ========

READ fetches stop when the channel sees the latched level, so the whole
SRAM serves the credited work. Every atomic holds credits for its searches,
reads and turnaround as well as its writes, so no line depends on the
ingress rate. The supervisor is assumed to hold the input low for at least
10 µs and its line to carry glitches of at most 0.5 µs.

12.3 After the event
--------------------

The lanes stay stopped. Requests are dropped silently and no response is
sent. The latch clears once a lane reset has been requested for every lane
while the input is high again, and each lane then serves traffic again
after its handshake and provisioning.

13 Resets
=========

13.1 Clock domain resets
------------------------

Each clock domain has its own reset, asserted asynchronously and released
on the third edge of its own clock after the cause ends. No port accepts a
transfer while the logic behind it is in reset, and a port accepts a
transfer in the first cycle after its reset ends. A lane then drops
requests until its clear has finished and QPs are provisioned. Memories
are not reset, and the memory regions and the SRAM contents survive every
reset. The effect of each reset alone is listed below.

=============== ============================== ==========
Reset           Cause                          Effect
=============== ============================== ==========
Board reset     ``board_reset_n`` low          Every domain resets. Registers, counters and the
                                               power-fail latch return to their reset values,
                                               every QP context and tracker entry is cleared, the
                                               PHYs are held in reset and the lanes are not
                                               failed. Writes not yet retired are lost, which
                                               breaks no acknowledged FLUSH of persistence.
Core            PLL B lock lost                The core side of both lanes, the management block,
(``core_rst``)                                 the register bus and the statistics reset. Every
                                               QP context, tracker entry, pending FLUSH, response
                                               and cached result is lost. The channels retire the
                                               writes whose data has fully crossed and discard
                                               the rest. Both lanes come up failed.
SRAM            PLL A lock lost, together with The SRAM side of both lanes resets and its queued
(``sram_rst``)  the transmit reset             writes are lost. Both lanes are failed at once,
                                               and pending FLUSHes are never acknowledged.
Transmit        PLL A lock lost, together with Both MAC transmitters reset. A frame in progress
(``tx_rst``)    the SRAM reset                 is cut short and fails its FCS at the link
                                               partner, and frames waiting in the transmit FIFOs
                                               are discarded. The egress waits until the reset
                                               ends, so later responses are sent.
Receive, port n core reset, or no receive      That port's receiver only. The frame being
                clock activity for 64 core     received and the committed frames not yet started
                cycles (711 ns)                towards the parser are dropped, and a frame
                                               already being read completes. The receiver stays
                                               in reset until the clock has been present for
                                               1,024 core cycles (11.4 µs). The lane and the
                                               other port carry on.
=============== ============================== ==========

The requester recovers a lost request or response by its own retry. A lost
ACK is answered again for the duplicate, a lost FLUSH response is answered
after a new query, and a lost atomic response comes from the result cache.

The core and SRAM sides of a lane hold the two ends of the sequence and
credit counters, so they are never reset apart on purpose. A reset that
reaches only one side of a lane without the lane reset handshake marks the
lane failed (section 13.3).

13.2 Lane reset handshake
-------------------------

A write of LANE_RESET requests the handshake for each lane whose bit is
set. It runs as follows.

1. The lane stops dispatching and starts no response frame. Requests not
   yet dispatched, and every request that arrives from now on, are dropped
   silently.
2. The channel retires every accepted write. A failed lane skips this step,
   because its SRAM side may hold no queue.
3. Both ends of the lane clear together. The sequences and credits return to
   their reset values, and every QP context, range-tracker entry, pending
   FLUSH, response and cached atomic result of the lane is invalidated.
   Responses not yet sent, pending FLUSHes among them, are never sent. A
   response frame already handed to the MAC before step 1 still leaves,
   because only a power fail empties the MAC's transmit FIFO. A READ
   response frame whose payload the clear removes is completed at its
   full length, with zero bytes for the payload not yet sent and an
   inverted ICRC, so the requester drops it.
4. The lane clears its failed state and accepts requests again once every
   unit has finished clearing, which is reported by STATUS.

Requests are dropped until the board controller provisions QPs again, and a
provisioned QP starts a new connection. A retried WRITE and FLUSH of the
old connection are therefore never answered, and a FLUSH can never be
acknowledged as persistent for writes that the reset discarded before they
were dispatched. Memory regions, the lane's addresses and the SRAM contents
are kept.

13.3 Failed lane
----------------

A failed lane drops every request silently and acknowledges no pending
FLUSH. Its sequencer takes and drops every command, as during a lane reset
handshake. It stays failed until a lane reset handshake. Its state is shown in
STATUS and raises INT_STATUS. A lane is failed by a core or SRAM reset that
the other side of the lane did not share. The board controller is expected
to request a lane reset for every failed lane, and for every lane after a
power failure once the input is high again.

14 Zero-Length Requests
=======================

A WRITE ONLY with DMA length 0, or a READ with DMA length 0, skips the region
check and the tracker and takes no sequence number. Its R_Key and VA are
ignored, it takes no drain credit, and it is answered in order, a WRITE
with an ACK when its AckReq bit is set and a READ with one READ RESPONSE
ONLY without payload. Both count as messages for the MSN. A FLUSH keeps its
checks (section 4.2).

15 Checked Rules and Implementation Status
==========================================

15.1 Checked protocol rules
---------------------------

The ordering and replay rules were model-checked in Murphi before the
ordering RTL was written. The message model covers requesters, the
network, the transport, the sequencer, the write queue, the result cache,
the response table, lane resets, PLL loss and power fail. The pipeline model
steps the range tracker, the scrubber, the pending-flush table, the write
queue and the counter crossings cycle by cycle. The rules that the models
decided are stated in the sections above and are listed below with the
directed test that holds each counterexample.

============================================ ========= ==========
Rule                                         Section   Counterexample test in tests/cases
============================================ ========= ==========
A QP provisioned after a lane clear is a new 4.3, 13.2 model_old_connection_write.txt,
connection with an empty duplicate window              model_old_connection_flush.txt,
                                                       model_old_connection_atomic.txt
Both words of an aligned 8-byte pair are     10.2      model_split_pair.txt
fetched and written in adjacent SRAM cycles
An atomic response entry holds its own       9.4       model_value_by_reference.txt
result
A handshake on a failed lane does not wait   13.2      model_failed_drain.txt
for retirement
Global visibility promises nothing once the  8.1       model_global_flush_lane_failure.txt
lane fails
A request cancels a scrub step in progress   7.5       pipeline_scrub_pause.txt
A starved scrubber is forced after 64        7.5       pipeline_scrub_starved.txt,
requests                                               pipeline_scrub_limit.txt
The live window fits half the sequence space 6.2       pipeline_live_window.txt
A failed compare's empty entry returns two   9.3       pipeline_empty_credit.txt
credits
============================================ ========= ==========

Every run of the protocol as decided found no error, and every
configuration that sets a decision false fails with its property. The
models were checked at small sizes, and what each leaves out is given in
the Protocol Models document, sections 4 to 6, and in the Pipeline Model of
Lane Ordering, section 6. No run combines a lane event with two QPs or
holds more than one lane event. In short, the message model abstracts
data to stamps, takes one 8-byte location per WRITE and leaves out
multi-packet writes, byte enables, zero-length requests, the region check,
ACK coalescing and the counter crossings. The pipeline model never reaches
two live entries of one QP, so merging two entries into one hull and the
merge into the entry whose hull grows least are left to the unit tests of
the tracker. It also leaves out READs, the power-fail drain, the lane reset
handshake, the response queue and the result cache. The scrub bound of
section 7.5 is shown to be sufficient at the checked size, but whether it
is also necessary is not known. The message model
drops an out-of-sequence packet without the NAK of section 4.3, which only
shortens the requester's recovery.

15.2 Implementation status
--------------------------

Every request type of section 3 is served, and the responses of section 11
are built. The response queue sends every ACK as its own frame and merges
none, which section 11.1 allows. A lane fetches four READs at once, and
later READs wait in a queue of 32 jobs while the lane goes on taking
WRITEs.
