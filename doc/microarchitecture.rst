===============================
beadwork-rnic Microarchitecture
===============================

1 Lane Structure
================

Each lane is a chain of single-issue stages in the core clock, a MAC on the
port's own clocks and an SRAM channel in the SRAM clock. Records passed
between stages are defined in ``rnic_pkg``. Every stream is a valid and ready
pair, and a record moves in a cycle where both are high.

The core stages of one lane are listed below in pipeline order.

================== ======================= ==========================================
Stage              Module                  Job
================== ======================= ==========================================
MAC                ``mac_port``            RGMII, FCS, frame FIFOs, RX clock monitor
Ingress parser     ``roce_rx``             headers, ICRC, payload ring, ARP
Transport          ``transport``           QP contexts, PSN, duplicates, opcode order
Region check       ``region_table``        R_Key lookup, bounds, rights, translation
Sequencer          ``lane_sequencer``      credits, sequence numbers, tracker, flushes
Range tracker      ``range_tracker``       16 ranges per QP, merge, query, scrubber
Pending flushes    ``flush_table``         waits on the visible or retired sequence
Result cache       ``result_cache``        four atomic results per QP
Read engine        ``read_engine``         READ jobs, fetches, realignment
Channel front end  ``channel_dispatch``    payload copy and alignment, drain marker
SRAM channel       ``sram_channel``        write queue, atomic engine, fetches, ZBT pins
Response queue     ``response_queue``      per-QP response order, READ packets
Egress builder     ``roce_tx``             ACK, NAK, FLUSH, READ, ATOMIC and ARP frames
================== ======================= ==========================================

Two register stages with skid entries sit between the MAC's receive FIFO and
the ingress parser, one where the beat leaves the MAC and one beside the
parser. The FIFO reads its last entry from LUT RAM without a register, and
the parser's packet checks start on the beat, so neither end has the route
across the die in front of its logic. The second stage adds one core cycle
of latency and does not change the rate of one beat per cycle.

Every request leaves the transport as a ``command_t`` and travels the whole
chain in arrival order, including those that are dropped, refused or
duplicated. This keeps one owner for each ordered resource. The channel front
end is the only stage that frees the payload ring, and the sequencer is the
only stage that enqueues responses.

2 Clocks and Resets Inside a Lane
=================================

Each module has one clock ``clk`` and one synchronous, active-high reset
``rst``, except the MAC and the SRAM channel, which carry one pair per domain.
A domain reset is asserted asynchronously at its synchronizer and released on
the domain's clock. Memories are not reset.

A lane clear is a one-cycle pulse ``lane_clear`` in the core clock that ends a
lane reset handshake. On it the transport invalidates every QP context, the
range tracker frees every entry, the flush table and response queue empty, and
the atomic result cache is invalidated. A unit that needs more than one cycle
to clear holds ``clear_busy`` high, and the lane accepts no request until every
``clear_busy`` is low. While the lane is stopped for the handshake, and
while it is failed, the sequencer takes every command that reaches it and
drops it, releasing its payload in order, so the stages above it can empty
before the clear.

Each unit of a lane takes the core reset, the power-fail latch, the lane
stop, the lane clear and the failed lane, as far as it uses them, from
registers of its own placed beside it, so no long control net sits in front
of a unit's decisions. Every copy of one control is loaded from the same
source in the same cycle. The reset and latch copies are loaded from the
domain reset and the management block's latch, one core cycle after them.
The lane controller loads its stop, clear and failed copies from its next
state, so they are high in the same cycles as its own ``lane_stop``,
``lane_clear`` and ``lane_failed``, which a Verilator assertion checks. The
MAC's transmitter takes the latch from a register of its own, loaded in the
same cycle as the lane's copies. The copies are listed below.

================== ============================================================
Control            Units with a copy of their own
================== ============================================================
core reset         lane registers, ingress parser and its beat stage,
                   transport, region check, sequencer, READ job queue, read
                   engine, response queue, egress stage and builder
power-fail latch   sequencer, READ job queue, read engine, SRAM channel,
                   response queue, egress stage, MAC transmitter
lane stop          sequencer, READ job queue, read engine, response queue,
                   egress stage
lane clear         transport, region check, sequencer, READ job queue, read
                   engine, response queue, egress stage and builder
failed lane        sequencer
================== ============================================================

The lane controller and the SRAM channel keep the domain reset, which
reaches the channel FIFOs asynchronously, and the channel keeps the
controller's own ``lane_failed``.

3 Stage Interfaces
==================

3.1 Ingress parser
------------------

``roce_rx`` takes frames from the MAC and produces one ``request_t`` per good
RoCEv2 packet addressed to the port's MAC, IPv4 address, UDP port 4791 and the
lane's QPN block. The payload is written into a 2,048-word ring before the
request is released, and the request is released only when the ICRC is good.
The first payload byte sits in bits 31:24 of word ``payload_start``.

===================== ===== =============================================
Port                  Dir   Meaning
===================== ===== =============================================
``frame_*``           in    frame stream from the MAC receiver
``request``           out   ``request_t`` with ``request_valid``/``ready``
``payload_address``   in    ring read address, data one cycle later
``payload_data``      out   ring read data
``payload_free``      in    ring pointer (12 bits) up to which words are free
``arp_*``             out   ARP request for this port's address (MAC, IP, VLAN)
``local_mac``         in    port MAC address
``local_ip``          in    port IPv4 address
``qpn_base``          in    QPN bits 23:8 served by this lane
``count_*``           out   one-cycle event pulses for the statistics block
===================== ===== =============================================

3.2 Transport
-------------

``transport`` reads the QP context, checks the opcode sequence and PSN, and
emits a ``command_t`` with ``kind``, ``action``, ``nak_syndrome``, ``respond``
and ``msn`` set. For a WRITE FIRST it saves the RETH in the context, and for
MIDDLE and LAST it fills ``request.va`` and ``request.rkey`` from the saved
values, so later stages see each packet's own address. It owns the QP context
RAM and the remote-address RAM, and answers ``remote_qp`` lookups from the
egress with ``remote_t`` two cycles later.

3.3 Region check
----------------

``region_table`` takes ``command_t`` and, for an ``ACTION_EXECUTE`` command,
looks up region ``rkey[7:0]``, compares ``rkey[31:8]`` with the key and the
QP's protection domain with the region's, checks the bounds and rights, and
fills ``first_word``, ``last_word`` and ``first_offset``. A failed check turns
the command into ``ACTION_NAK`` with ``AETH_NAK_ACCESS``. A FLUSH with region
selectivity gets the whole region as its range. A FLUSH whose placement type
is not granted by the region is refused the same way.

3.4 Sequencer, tracker and flush table
--------------------------------------

``lane_sequencer`` takes ``command_t`` from the region check. For an executed
WRITE it waits for ``word_count`` drain credits, takes them, assigns the next
write sequence number, updates the range tracker and passes a dispatch record
to the channel front end. For an executed FLUSH it queries the tracker and,
when the answer is a live sequence, places the flush in the pending-flush
table. For every command that responds it enqueues a ``response_t``. When the
power-fail latch is set it stops taking commands.

``range_tracker`` serves one request at a time on this interface. The
sequencer hands each request to a register in front of the tracker, whose
full flag is the sequencer's ready, and the tracker takes its request from
that register. Neither side's acceptance then depends on the other's state.
A request waits in the register while the tracker finishes the one before,
so the tracker accepts it one cycle after the handoff at the earliest.

===================== ===== =============================================
Port                  Dir   Meaning
===================== ===== =============================================
``request_valid``     in    request present
``request_ready``     out   tracker idle and not clearing
``request_op``        in    ``TRACK_UPDATE`` or ``TRACK_QUERY``
``request_qp``        in    QP index
``request_first``     in    first word address, inclusive
``request_last``      in    last word address, inclusive
``request_seq``       in    sequence of the write (update)
``done``              out   one-cycle pulse when the request has finished
``hit``               out   with ``done`` for a query, a live entry overlaps
``hit_seq``           out   with ``hit``, youngest sequence among them
``retired_seq``       in    retired sequence in the core clock
``clear``             in    free every entry of every QP
``clear_busy``        out   clearing in progress
===================== ===== =============================================

``flush_table`` holds up to 16 pending flushes, each with its response slot,
its target sequence and placement type, and reports a completed slot to the
response queue when the visible (global) or retired (persistent) sequence has
reached the target.

3.5 Channel front end and SRAM channel
--------------------------------------

``channel_dispatch`` takes a dispatch record, reads the payload from the ring,
realigns it to the channel word address, and pushes one
``channel_command_t`` followed by ``word_count`` data words into the
channel's command FIFO. A record with no copy only advances ``payload_free``.
It keeps the credit count and returns ``credits_available``, which follows a
take from the second cycle after it. The stale count of the cycle between
is never used for a take, because a credited record is copied or sent for
at least one cycle and the front end takes no record meanwhile. A Verilator
assertion checks that no two takes come in adjacent cycles. It places the
drain marker when the power-fail latch is set and no copy is in progress.

``sram_channel`` pops commands in the SRAM clock, appends them to the ordered
write queue, retires them to the ZBT SRAM in order and publishes the visible
and retired sequences and the returned-credit count as Gray-coded counters
that step by at most one per SRAM clock. The core side decodes them after
two-flop synchronizers.

3.6 Response queue and egress
-----------------------------

``response_queue`` holds up to 32 responses per lane in arrival order. An
entry is ready unless it is a pending FLUSH, waits for an atomic result, or
is a READ whose next packet is not the one presented by the read engine
(sections 5.3 and 6.2). Of the ready entries that have no older unsent
entry of the same QP, the queue sends every other kind before a READ, and
READ entries in turn, one packet each. A sent entry leaves the queue, and
its QP's chain is updated, in the cycle after the take, and no new choice
is made in that cycle. ``roce_tx`` builds the
frame, asking the transport for the QP's ``remote_t``. A register stage with
a skid entry sits between the queue and the egress builder, and the queue
chooses only while it is empty. The builder starts a frame only while the
MAC's transmit FIFO has room for a whole frame (``tx_frame_room``), so a
response that turns ready waits for at most the frames already queued, the
one being built and the staged one. A staged response is held back while the
power-fail latch is set or the lane is stopped, and the lane clear discards
it. A READ response frame that is being
built when the lane clear comes is finished with zero payload words and an
inverted ICRC, because the clear empties the read engine that feeds it.

4 Register Ports
================

Every unit with registers has the same port. A request moves when
``register_valid`` and ``register_ready`` are both high. A read returns
``register_read_data`` with a one-cycle ``register_read_valid`` pulse at any
later time, and the bus issues no new request until it has. A write has no
reply. Addresses are bytes and the unit sees the offset within its window.

5 READ Path
===========

5.1 Jobs
--------

The sequencer turns an executed READ (new or duplicate) of at least one byte
into a ``read_job_t`` and pushes its response entry (``RESPONSE_READ``) in
the same cycle. ``wait_seq`` is the sequence of the last write or atomic
dispatched before the READ, ``next_seq - 1``. The read engine holds
``READ_JOBS`` jobs, and a job leaves it only once its last packet has been
fetched, which waits for the egress. Jobs taken meanwhile wait in order in a
job queue of ``RESPONSE_SLOTS`` entries in the lane, so WRITEs behind a run
of READs keep flowing. The sequencer takes no further command while the
queue is full. This never happens, because every queued READ holds a
response entry. The queue's ready and its job-present flag are registers,
loaded from the next pointers, so neither the sequencer nor the read engine
sees the pointer arithmetic of the other side.

A job is eligible when the retired sequence has reached ``wait_seq``, its
response entry is the oldest of its QP and no older job of the same QP is
still fetching. Eligible jobs take turns, one
packet each, so a READ of one QP is fetched after at most one packet of
each other job, however long their READs are.
A packet is fetched only when the read return FIFO has room for all of its
words, counted from the words already reserved and not yet consumed.

5.2 Fetch and return ports
--------------------------

Fetches cover whole aligned 8-byte pairs, and each pair of a READ is fetched
exactly once. A pair that straddles two packets is kept by the read engine
for the second packet, so no pair of a READ is ever assembled from two
fetches. The ports of ``sram_channel`` for fetches are listed below, all in
the core clock.

======================== ===== ===============================================
Port                     Dir   Meaning
======================== ===== ===============================================
``fetch_valid``          in    fetch command present
``fetch_ready``          out   fetch FIFO has room
``fetch_word_addr``      in    first word, even
``fetch_word_count``     in    words, even, 2 to 258
``read_return_data``     out   one fetched word, in address order
``read_return_cancel``   out   with valid, the fetch ended early
``read_return_valid``    out   word or cancel present
``read_return_ready``    in    read engine takes it
``read_return_level``    out   11 bits, words and cancels readable now
======================== ===== ===============================================

Every fetch is answered in order, by exactly ``fetch_word_count`` data
words, or after a power fail by a whole number of pairs followed by one
cancel word. The read engine never issues a fetch for which the return FIFO
(``READ_BUFFER_WORDS``) has no room, and the channel asserts that it never
finds the FIFO full. The return FIFO is the packet buffer of the lane. Its
words stay there until the egress builder consumes them, and the read engine
learns from ``read_return_level`` when a packet has fully arrived. At a power
fail or lane stop the read engine still streams the payload of every packet
the egress has taken, because a frame that has started is completed, and
discards every other returned word, counting the answers. ``read_idle``
rises once every fetch has been answered and every taken packet has been
streamed. The channel interleaves fetches with write retirement
one pair at a time. Write retirement keeps at least half of the SRAM
cycles when both are waiting, and neither the two fetch cycles of a pair
nor the two write cycles of an atomic are split.

5.3 Packets
-----------

The read engine presents the oldest fetched packet whose words have all
arrived, with its response slot, PSN, part (``PART_FIRST``,
``PART_MIDDLE``, ``PART_LAST`` or ``PART_ONLY``) and byte count. The
response queue treats a READ entry as ready only while the presented packet
names its slot, fills ``read_part``, ``read_bytes`` and ``psn`` of the
response from it, and pulses ``read_packet_take`` when the egress stage
takes the response. The entry is freed when its last part is taken, and
until then it holds back the later responses of its QP. A READ is fetched
only while its entry is the oldest of its QP (``response_head``), so a
presented packet is never held behind an earlier response. The payload is
streamed once the egress builder starts the frame (``read_frame_start``),
so a packet that waits in the egress stage when the lane stops is
discarded. It reaches the egress builder realigned, first byte in bits 31:24, as
``read_payload_data`` with ``read_payload_valid`` and ``read_payload_ready``,
``read_bytes`` rounded up to words, with unused bytes of the last word
zero. The ports are listed below.

======================== ===== ===============================================
Port                     Dir   Meaning
======================== ===== ===============================================
``read_packet_valid``    out   a fetched packet is complete
``read_packet_slot``     out   response slot of its READ
``read_packet_psn``      out   PSN of the packet
``read_packet_part``     out   ``read_part_t``
``read_packet_bytes``    out   payload bytes, 1 to 1,024
``read_packet_take``     in    response queue has passed the packet on
``read_frame_start``     in    egress builder starts a READ frame
``response_head``        in    per response slot, oldest entry of its QP
``read_payload_data``    out   payload word for the egress builder
``read_payload_valid``   out   payload word present
``read_payload_ready``   in    egress builder takes it
``read_idle``            out   no fetch outstanding, for the lane reset
======================== ===== ===============================================

At a power fail or lane stop no further fetch is issued and no packet is
presented, and the job queue passes no job to the read engine. A packet
whose fetch was cancelled is never presented. The lane clear empties the
job queue, the job list, the return FIFO at both ends and the fetch FIFO.

6 Atomic Path
=============

6.1 Dispatch
------------

The sequencer holds an executed atomic until ``flushes_pending`` is low and
``ATOMIC_CREDITS`` drain credits are free, takes them and the next sequence
number, updates the tracker with the pair's two words, reserves a result
cache entry, and dispatches a record with ``op`` ``CHANNEL_ATOMIC``,
``word_count`` 2, the even word of the pair and the operands. Its response
entry is pushed waiting on its own slot. The command FIFO carries an atomic
as a header with the atomic operation in bits 33:32 followed by four
operand words, ``swap_add[63:32]``, ``swap_add[31:0]``, ``compare[63:32]``
and ``compare[31:0]``.

An atomic takes ``ATOMIC_CREDITS`` credits, its worst channel time in SRAM
cycles from the head of the command FIFO to its retirement. The channel
returns two of them with the retirement of its two write cycles, or of the
empty entry of a failed compare, and the others through the atomic engine,
one per SRAM cycle in which retirement returns none. The drain bound then
follows from the credits alone.

6.2 Results
-----------

The channel returns one result per atomic, in dispatch order, on the ports
below (core clock). The value is the pair's original contents, also for
ATOMIC WRITE, once the atomic's own entry has been appended.

======================== ===== ===============================================
Port                     Dir   Meaning
======================== ===== ===============================================
``atomic_result``        out   original 64-bit value of the pair
``atomic_result_valid``  out   result present
``atomic_result_ready``  in    sequencer takes it
======================== ===== ===============================================

The sequencer keeps the slot and cache position of each atomic in flight in
dispatch order. A result fills the cache entry, when its PSN still matches,
and is passed to the response queue as ``atomic_fill_slot`` and
``atomic_fill_value`` with ``atomic_fill_valid`` and ``atomic_fill_ready``.
The queue copies the value into every entry waiting on that slot and makes
them ready. At most ``RESPONSE_SLOTS`` atomics are in flight, because each
holds its response entry until its result is filled.

6.3 Result cache
----------------

``result_cache`` holds four entries per QP, each with a valid and a pending
bit, the PSN, the response slot of the original while pending, and the
value. A new atomic takes the QP's entries in turn. A duplicate atomic
reaches the sequencer in order behind its original and looks up its PSN
there. A filled entry gives its value at once. A pending entry makes the
response wait on the original's slot. A PSN not in the cache drops the
duplicate silently. The lane clear invalidates every entry, with
``clear_busy`` high meanwhile.

6.4 Response queue push
-----------------------

The push port of the response queue carries, besides ``response`` and
``response_pending`` for a FLUSH, the two signals below.

======================== ===== ===============================================
Port                     Dir   Meaning
======================== ===== ===============================================
``response_wait``        in    the entry waits for an atomic result
``response_wait_slot``   in    slot whose result it waits for
======================== ===== ===============================================

For a new atomic ``response_wait_slot`` equals ``response_slot``.

