=================================
beadwork-rnic Performance Budgets
=================================

1 Design Rates
==============

Each lane moves one 32-bit word per 90 MHz core cycle, 360 MB/s, which is
2.88 times the 125 MB/s of a gigabit port. The SRAM channel of the lane
moves one 32-bit word per 150 MHz SRAM cycle, 600 MB/s. The budgets below
compare the time each stage needs per request with the time the port takes
to deliver the request, for the smallest frame of every request type. A
stage that needs more cycles than the frame takes on the wire would lose
line rate.

Figures carry one of four marks. S is a bound that the Specification
imposes on the stage, D a figure derived from the design of a built unit,
M a figure measured on the unit in the run named with it, and A an
allocation for a stage that is not built yet, which its designer must
meet.

2 Line-Rate Cycle Budget
========================

2.1 Smallest frames
-------------------

A frame occupies the wire for its bytes plus 20 bytes of preamble, SFD and
gap. The smallest frame of each request type is listed below, without a
VLAN tag. A tag adds 4 bytes, 3.6 core cycles, to a request and to its
response alike. Beats are 32-bit words at the core interface, where the
FCS is not carried.

======================= ================================= =========== ===== ======= ===========
Request                 Headers and payload after the BTH Frame bytes Beats Wire ns Core cycles
======================= ================================= =========== ===== ======= ===========
WRITE FIRST             RETH, 1,024 bytes                 1,102       275   8,976   807.8
WRITE MIDDLE            1,024 bytes                       1,086       271   8,848   796.3
WRITE LAST              4 bytes (1 byte and pad)          66          16    688     61.9
WRITE ONLY              RETH, 4 bytes                     82          20    816     73.4
WRITE ONLY, zero length RETH                              78          19    784     70.6
FLUSH                   FETH, RETH                        82          20    816     73.4
READ REQUEST            RETH                              78          19    784     70.6
COMPARE SWAP, FETCH ADD AtomicETH                         90          22    880     79.2
ATOMIC WRITE            RETH, 8 bytes                     86          21    848     76.3
======================= ================================= =========== ===== ======= ===========

The Ethernet, IPv4, UDP and BTH headers take 54 bytes and the ICRC and FCS
8. WRITE FIRST and MIDDLE always carry 1,024 bytes, and a WRITE LAST
carries at least one byte, padded to four.

2.2 Stage cycles
----------------

The cycles each core stage spends on one request are listed below, for
the same requests. The SRAM column gives the write retirement in core-cycle
equivalents (one SRAM cycle is 0.6 core cycles) with READ fetches taking
half of the SRAM, which doubles it.

============ ==== ====== ========== ========= ==== ===== ======== ==========
Request      MAC  Parser Transport  Sequencer Copy SRAM  Response Egress
             FIFO        and region and                  queue
                         check      tracker
============ ==== ====== ========== ========= ==== ===== ======== ==========
WRITE FIRST  276  275    12         11        258  308.4 4        19
WRITE MIDDLE 272  271    12         11        258  308.4 4        19
WRITE LAST   17   16     12         11        3    2.4   4        19
WRITE ONLY   21   20     12         11        3    2.4   4        19
zero length  20   19     12         4         1    0     4        19
FLUSH        21   20     12         12        1    0     4        19
READ REQUEST 20   19     12         4         1    0     4        19 or more
COMPARE SWAP 23   22     12         11        5    12.0  4        21
ATOMIC WRITE 22   21     12         11        3    12.0  4        19
Mark         D    M      D          D         D, A D, A  D        M
============ ==== ====== ========== ========= ==== ===== ======== ==========

The MAC FIFO reads one word per cycle with one idle cycle per frame
(beadwork-rnic Ethernet MAC, section 3.2). The MAC receiver commits a frame
three ``rx_clk`` cycles after RX_DV falls and writes its length one cycle
later, 32 ns, within the 20 bytes of preamble and gap that follow every
frame, so it adds latency and no cycle per frame. The beat passes two
register stages on its way to the parser, which add two cycles of latency
and pass one beat per cycle. The parser takes one beat per cycle, and
minimum frames passed back to back at 17.2 cycles each with no beat held in
``make roce-test``. It registers the outcome of every beat and acts on it
while it takes the next beat. This adds one cycle to an ARP request, to the
end of a stall and to each edge of a reset, and none to a request, which
leaves two cycles after its ICRC word. The transport takes a request every
12 cycles with the region check, or 13 after a refusal (beadwork-rnic
Transport, Region Check and Responses, section 5). The range tracker answers
11 cycles after it accepts a request and takes one every 11 cycles, and a
command that needs no tracker spends four cycles in the sequencer
(beadwork-rnic Range Tracker, Flushes and Sequencer, sections 3.3 and 5.5).
The sequencer hands every tracker request to a register in front of the
tracker, which accepts it one cycle later at the earliest (section 5.10 of
that document). An update waits there while the sequencer goes on, so a
WRITE still costs the 11 cycles of the tracker, 11.16 per single-word WRITE
over 2,000 WRITEs in ``make sequencer-test``, against 11.17 without the
register. A FLUSH waits for its query and spends 12. Single-word WRITEs
alternating with FLUSHes that miss take 14.57 cycles per command, against
14.07 without the register. A forced scrub step adds 11 cycles per 64
requests. The copy takes one cycle for its header and one per data word, up
to 257 words for 1,024 bytes at an unaligned address (beadwork-rnic SRAM
Channel, section 4.1), and an atomic is allocated up to four operand words.
The channel retires one word per SRAM cycle with no idle cycle between
entries, and an atomic is allocated about 10 SRAM cycles (two reads, the
read latency, one turnaround and two writes). The response queue takes an
entry every four cycles. The egress builder sends a frame in its beats plus
three idle cycles, 19.8 cycles per frame on the test mix of ``make
roce-test``. A READ response adds one beat per 4 bytes of data.

Every stage fits within the core cycles of its request with a wide margin.
The tightest core stages are the parser and the egress, which take 16 and
19 of the 61.9 cycles of a WRITE LAST, and the transport and the tracker
take 12 and 11. The tracker therefore merges or allocates each write more
than five times faster than the smallest write frame arrives, and a FLUSH
takes 12 of the 73.4 cycles of its frame. After a hold, such as an atomic
waiting behind a FLUSH, requests queue in the receive FIFO
and then pass at one per 16 to 22 cycles, so the backlog drains at about
three times line rate. The design targets of the transport and the
sequencer, one request per 20 cycles, keep the same margin.

2.3 Transmit wire
-----------------

The transmit wire is the one resource that can come close to full. An ACK,
NAK, FLUSH response or zero-length READ response takes 86 bytes on the wire
(61.9 core cycles) and an ATOMIC ACKNOWLEDGE 94 bytes (67.7 cycles). The
load of a stream of the smallest requests, each with a response, is
listed below.

============================== ============ ============= ====
Stream                         Request wire Response wire Load
                               (cycles)     (cycles)
============================== ============ ============= ====
WRITE ONLY with AckReq         73.4         61.9          84 %
FLUSH                          73.4         61.9          84 %
zero-length WRITE ONLY or READ 70.6         61.9          88 %
COMPARE SWAP or FETCH ADD      79.2         67.7          85 %
ATOMIC WRITE                   76.3         61.9          81 %
============================== ============ ============= ====

A WRITE LAST with AckReq would load the wire fully on its own, but it always
follows a WRITE FIRST of the same message, which takes 807.8 cycles and
usually needs no response. ACK coalescing absorbs short bursts on one QP.
READ responses carry 1,024 bytes in 1,106 wire bytes, so READ data leaves at
115.7 MB/s, and READs are limited by the transmit wire as on any link.

3 Memory Bandwidth
==================

One channel moves 32 data bits at 150 MHz. The budget of one channel is
given below. The 70 % efficiency is an assumed allowance for turnarounds
and arbitration.

================================================ =========== ======
Item                                             Value       Mark
================================================ =========== ======
Raw rate, 4 bytes at 150 MHz                     600 MB/s    D
Usable at 70 %                                   420 MB/s    A
Writes at line rate                              125 MB/s    D
READ data at line rate                           125 MB/s    D
Need per port                                    250 MB/s    D
Margin, 420 / 250                                1.68        D
Write retirement under continuous READ, half     300 MB/s    D
the cycles
================================================ =========== ======

Across both ports this is 500 MB/s needed against 840 MB/s usable and
1,200 MB/s raw. The real payload rates are lower than the line rate. A
stream of WRITE MIDDLE packets delivers 115.7 MB/s of data, and a 1,024-byte
write at an unaligned address takes 257 SRAM cycles for 256 words of data.
A write never follows a write with an idle cycle, and a write after a READ
fetch costs one idle cycle for the bus turnaround (beadwork-rnic Interface
Timing Budgets, section 3.4).

The write queue, the ZBT controller and the atomic engine take their
decisions from flops loaded a cycle ahead, which adds no cycle to a write,
a fetch or an atomic (beadwork-rnic SRAM Channel, section 10). With writes
and fetches both waiting, ``make sram-atomic-test`` gave writes 30,708 and
reads 15,358 of 61,419 SRAM cycles, with 15,353 turn cycles, the same as on
release 1.0. Writes keep half of the cycles and READ data gets a quarter,
150 MB/s, as the table assumes.

4 Power-Fail Drain
==================

4.1 Bound
---------

Every accepted write must be retired within 20 µs of the power-fail input
falling. The worst case of each step is derived below. D marks a derived
figure and A an assumed one.

======================================================== ========== ====
Step                                                     Worst case Mark
======================================================== ========== ====
Synchronizer, 64-cycle filter and latch, with a          0.744 µs   D
metastable first flop (beadwork-rnic Management, section 9.1)
Stop of dispatch, drain marker, one cycle after latch    0.011 µs   D
READ pair fetch in progress when the channel sees the    0.053 µs   D
latch, 8 SRAM cycles
The 2,048 credited SRAM cycles at 150 MHz                13.653 µs  D
Payload copy in flight, hidden behind retirement         0          D
(section 4.2)
Command FIFO crossing and controller pipeline            0.200 µs   A
Total                                                    14.661 µs  D
Margin                                                   5.339 µs   D
======================================================== ========== ====

With the 1.0 µs allowed for the input in place of the 0.744 µs derived,
the total is 14.91 µs and the margin 5.09 µs. The sequencer, the channel,
the response queue, the egress stage, the read engine, the READ job queue
and the MAC transmitter each take the latch from a register of their own,
all loaded one core cycle after the management block sets the latch, which
is the cycle of the second line of the table. Because the transmitter's
register is loaded in the same cycle as those of the response queue and the
egress stage, the egress takes no response from that cycle on, and the MAC
discards every frame that has not started on the wire when the latch
reaches the transmit clock, so no response frame starts after the latch
reaches the transmitter. The bound rests on the
supervisor holding its input low for at least 10 µs (assumed), on the rule
that every SRAM cycle of a write uses one credit with no idle cycle between
write entries, and on an atomic's 32 credits covering its whole channel
time (section 4.3).

No step above gained a cycle from the registered decisions of the SRAM
channel. With 2,048 credited words at the latch, ``sram_power_fail_full``
of ``make sram-test`` measured the last write 13.693 µs after the latch and
ZZ high at 13.733 µs, and the worst atomic of ``make sram-atomic-test``
took 30 of its 32 credited cycles, the same figures as on release 1.0.

4.2 Payload copy in flight
--------------------------

A write holds its credits from dispatch, while its payload may still be in
the payload ring. The channel front end copies one word per core cycle, so a
1,024-byte write in flight at the latch needs 258 cycles, 2.87 µs, to reach
the command FIFO. The front end holds at most the record it is copying, and
the sequencer takes a record's credits only when the front end accepts it,
so at most 257 credited words are uncopied at the latch. The budget allows
514, the record in copy and one more, which take 5.71 µs.

The channel retires at 150 MHz, faster than the copy delivers, but it first
retires the credited words already in its queue, and an entry is appended
only once its last word has arrived. With C credited cycles outstanding, of
which U words are uncopied, the drain therefore ends at the later of
C / 150 MHz and U / 90 MHz followed by the retirement of the last entry,
257 / 150 MHz, plus the crossing. With C at most 2,048 and U at most 514 the
first term governs (13.65 µs against 7.42 µs), and the copy adds nothing.
When the queue is nearly empty the copy sets the pace, and the drain then
ends within about 7.6 µs. The copy would set the bound only if more than
(2,048 - 257) × 90 / 150 = 1,074 uncopied words could be credited.

4.3 Atomic channel time
-----------------------

An atomic needs SRAM cycles besides its two write cycles. It searches the
unretired entries of the write queue, reads the pair from the SRAM unless a
queued write covers it, waits for the read data and turns the bus around
before its own write. With nothing ahead of it in the queue, these steps
and its two write cycles take at most the figure given in the beadwork-rnic
SRAM Channel document, which the channel asserts in simulation, and the
atomic takes 32 credits, at least that figure. When writes are queued ahead
of it, the search and the partial-overlap wait run beside their retirement,
whose cycles those writes hold themselves. The credits therefore count
every SRAM cycle of the drain, and no bound depends on the ingress rate or
on the receive FIFO depth.

The credits limit a lane to 64 atomics in flight, and the 32 response slots
to 32, so the larger charge costs no atomic rate. With 32 atomics in
flight, 1,024 credits are still free for writes.

4.4 FLUSH wait
--------------

In normal operation READ fetches may take half of the SRAM cycles, so the
2,048 credited cycles retire within 4,096 SRAM cycles, 27.3 µs. This bounds
the wait of a persistence FLUSH after its query, and with it the hold of an
atomic behind a FLUSH. At line rate the backlog stays far smaller, because
writes arrive at 125 MB/s and retire at 300 MB/s or more, so a 1,024-byte
write is retired about 3.5 µs after its copy starts.

5 Resources
===========

5.1 Device totals
-----------------

The figures set for the product give about 51,000 LUTs and 120 EBRs, and
the unit estimates below add up to 51,100 LUTs and 120 EBRs. One figure of
the design contradicts them. The result cache for four atomics per QP needs
256 × 4 × (64 + 24 + 2) = 92,160 bits per lane, five EBRs of 18,432 bits and
six with the widths the block RAM offers, against the two estimated. The
external figure of 120 EBRs is kept as the budget. The design now expects
120 + 2 × 4 = 128 of the 208 EBRs, eight above that budget.

5.2 Units
---------

The estimate and the measured figures of each unit are listed below. LUT
counts are TRELLIS_COMB cells after placement out of context, the figures
are per instance, and every figure was measured on the RTL of release 1.0
(commit 2d6a610) with the unit's own ``make <unit>-ooc`` target, seed 1. The
MAC and the parser were measured again after their timing changes, at
commit 396c2bb.

=================================== ===== ========= ========= ======== ======== ======================
Unit                                Count Estimated Estimated Measured Measured Run
                                          LUTs      EBRs      LUTs     EBRs
=================================== ===== ========= ========= ======== ======== ======================
RGMII MAC with FIFOs and counters   2     2,000     4         1,219    4        ``make mac-ooc``
RoCEv2 parser and builder with ICRC 2     3,500     16        2,738    4        ``make roce-ooc``
Transport, 256 QP contexts          2     4,500     6         5,736    6        ``make transport-ooc``
Memory-region table                 2     2,500     6         1,106    2        ``make transport-ooc``
Range tracker and coverage check    2     8,500     18        6,609    22       ``make tracker-ooc``
Atomic engine with result cache     2     1,500     2         note     note     see below
SRAM controller, write queue, drain 2     1,800     6         3,040    6        ``make sram-ooc``
READ engine                         2     none      none      1,650    0        ``make read-ooc``
Register bus, statistics and MDIO   1     2,500     4         3,678    0        ``make mgmt-ooc``
=================================== ===== ========= ========= ======== ======== ======================

The parser and builder figure is the sum of ``roce_rx`` (1,374 cells,
4 EBRs) and ``roce_tx`` (1,364 cells). The transport figure is the sum of
``transport`` (2,295 cells, 5 EBRs), ``response_queue`` (3,232 cells,
1 EBR) and ``lane_registers`` (209 cells). The range tracker row is the
whole sequencer, with the range tracker (2,431 cells and 16 EBRs alone),
the pending-flush table and the result cache of the atomics, whose six
EBRs are four more than the two estimated for it. The atomic engine sits in
the SRAM channel figure. The management figure includes the flush-latency
histograms and the scan harness around the block. The statistics counters
sit in distributed RAM, so the block needs none of its four estimated EBRs.

Two lanes and the management block add up to 47,874 cells, against the
48,260 of the whole design placed on the device in run F of the run record
Complete Design, Place and Route of Runs D, E and F. The sequencer with its
tracker request register (commit c586bc9) places as 6,622 cells and the
same 22 EBRs, 13 cells more than the figure of the table. Outside the
units each lane adds 21 flip-flops of control copies and 74 of the second
receive stage.

After release 1.0 the SRAM channel was changed to take its ``sram_clk``
decisions from flops loaded a cycle ahead (beadwork-rnic SRAM Channel,
section 10), which raised its figure from 3,040 to 3,106 cells with the
same 6 EBRs (``make sram-ooc``, seed 1).
