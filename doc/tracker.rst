==================================================
beadwork-rnic Range Tracker, Flushes and Sequencer
==================================================

1 Design
========

Each lane orders its writes, flushes, READs and atomics in four units of
the core clock. ``lane_sequencer`` takes every command from the region check
in arrival order. It gives each executed WRITE and atomic its drain credits
and its write sequence number, hands it to the channel front end and records
its word range in ``range_tracker``. A FLUSH queries the tracker for the
youngest live write of its QP that overlaps its range, and when there is one
it waits in ``flush_table`` until the visible or the retired sequence has
reached it. A READ becomes a job for the read engine, which fetches it once
the writes dispatched before it have retired. An atomic is dispatched only
when no FLUSH of the lane is pending, and its result is kept in
``result_cache`` for retries. The sequencer is the only unit that enqueues
responses, and it releases the payload of every command that is not copied.

``range_tracker`` keeps 16 entries per QP for 256 QPs in EBR and serves one
request at a time. It reads the 16 entries of the QP, decides, and writes
back before the next request reads. The rules it applies are given in the
beadwork-rnic Specification, section 7.

2 Ports
=======

2.1 Range tracker
-----------------

The ports of ``range_tracker`` are listed below. They are those of the
beadwork-rnic Microarchitecture, section 3.4.

===================== ===== ========== =============================================
Port                  Dir   Width      Meaning
===================== ===== ========== =============================================
``clk``               in    1          core clock
``rst``               in    1          synchronous reset, active high
``request_valid``     in    1          request present
``request_ready``     out   1          request taken when high with ``request_valid``
``request_op``        in    track_op_t ``TRACK_UPDATE`` or ``TRACK_QUERY``
``request_qp``        in    8          QP index
``request_first``     in    21         first word address, inclusive
``request_last``      in    21         last word address, inclusive
``request_seq``       in    24         sequence of the write (update only)
``done``              out   1          one-cycle pulse when the request has finished
``hit``               out   1          with ``done`` of a query, a live entry overlaps
``hit_seq``           out   24         with ``hit``, youngest sequence among them
``retired_seq``       in    24         retired sequence in the core clock
``clear``             in    1          pulse, free every entry of every QP
``clear_busy``        out   1          clearing in progress
===================== ===== ========== =============================================

2.2 Pending-flush table
-----------------------

The ports of ``flush_table`` are listed below.

===================== ===== ====== ===================================================
Port                  Dir   Width  Meaning
===================== ===== ====== ===================================================
``clk``               in    1      core clock
``rst``               in    1      synchronous reset, active high
``insert_valid``      in    1      pending FLUSH present
``insert_ready``      out   1      a slot is free
``insert_slot``       in    5      response queue index of the FLUSH's response
``insert_target``     in    24     sequence the placement must reach
``insert_persistent`` in    1      wait on the retired sequence, else the visible one
``insert_wait``       in    32     cycles already waited at insertion
``visible_seq``       in    24     visible sequence in the core clock
``retired_seq``       in    24     retired sequence in the core clock
``report_hold``       in    1      send no completion in this cycle
``done_valid``        out   1      one-cycle pulse, a FLUSH has completed
``done_slot``         out   5      with ``done_valid``, its response queue index
``done_wait``         out   32     with ``done_valid``, its wait in core cycles
``done_persistent``   out   1      with ``done_valid``, its placement
``pending``           out   1      at least one FLUSH is pending
``lane_failed``       in    1      lane failed, complete nothing
``lane_clear``        in    1      pulse, empty the table
===================== ===== ====== ===================================================

2.3 Sequencer
-------------

The ports of ``lane_sequencer`` are listed below. Records are defined in
``rnic_pkg``. The tracker, the flush table and the result cache are inside
it. The push ports of the response queue and the READ job ports are those
of the beadwork-rnic Microarchitecture, sections 5.1, 6.2 and 6.4.

========================= === ========== ======================================================
Port                      Dir Width      Meaning
========================= === ========== ======================================================
``clk``                   in  1          core clock
``rst``                   in  1          synchronous reset, active high
``command_valid``         in  1          command present
``command_ready``         out 1          command taken when high with ``command_valid``
``command``               in  command_t  command from the region check
``dispatch_valid``        out 1          dispatch record present
``dispatch_ready``        in  1          record taken when high with ``dispatch_valid``
``dispatch``              out dispatch_t record for the channel front end
``credits_available``     in  12         free drain credits
``credit_take``           out 1          pulse, ``credit_count`` credits are taken
``credit_count``          out 12         with ``credit_take``, words of the write or 32
``visible_seq``           in  24         visible sequence in the core clock
``retired_seq``           in  24         retired sequence in the core clock
``next_seq``              out 24         sequence the next write or atomic will take
``response_valid``        out 1          response entry present
``response_ready``        in  1          entry taken when high with ``response_valid``
``response``              out response_t response entry
``response_pending``      out 1          with ``response``, a FLUSH that waits
``response_wait``         out 1          with ``response``, the entry waits for a result
``response_wait_slot``    out 5          with ``response_wait``, slot whose result it waits for
``response_slot``         in  5          index the entry gets when it is taken
``flush_done_valid``      out 1          pulse, a pending FLUSH has completed
``flush_done_slot``       out 5          with ``flush_done_valid``, its response index
``flushes_pending``       out 1          at least one FLUSH is pending
``read_job_valid``        out 1          READ job present, only with ``response_ready``
``read_job_ready``        in  1          the read engine has room for a job
``read_job``              out read_job_t job for the read engine
``atomic_result``         in  64         original value of the pair, in dispatch order
``atomic_result_valid``   in  1          result present
``atomic_result_ready``   out 1          result taken when high with ``atomic_result_valid``
``atomic_fill_valid``     out 1          result for the response queue present
``atomic_fill_ready``     in  1          result taken when high with ``atomic_fill_valid``
``atomic_fill_slot``      out 5          with ``atomic_fill_valid``, slot of the atomic
``atomic_fill_value``     out 64         with ``atomic_fill_valid``, the result
``power_fail_latched``    in  1          power-fail latch, hold every command
``lane_stop``             in  1          lane reset handshake, drop every command
``lane_clear``            in  1          pulse, clear the lane
``lane_failed``           in  1          lane failed, complete no FLUSH
``clear_busy``            out 1          tracker or result cache clearing
``count_write_executed``  out 1          pulse per executed WRITE packet
``count_flush_executed``  out 1          pulse per executed FLUSH
``count_nak_sent``        out 1          pulse per NAK enqueued
``count_duplicate``       out 1          pulse per duplicate command
``flush_wait_valid``      out 1          pulse, a FLUSH has reached its placement
``flush_wait_cycles``     out 32         with ``flush_wait_valid``, its wait
``flush_wait_persistent`` out 1          with ``flush_wait_valid``, placement type
``probe_dispatch_valid``  out 1          pulse per executed WRITE packet or atomic dispatched
``probe_dispatch_atomic`` out 1          with the pulse, the record is an atomic
``probe_dispatch_qp``     out 8          with the pulse, its QP
``probe_dispatch_psn``    out 24         with the pulse, its PSN
========================= === ========== ======================================================

2.4 Result cache
----------------

The ports of ``result_cache`` are listed below. Positions are the entry
address ``{qp, index}``, with the index of the entry within its QP in the two
low bits. A request is taken in a cycle in which its valid and ready signals
are both high. The cache serves one request at a time, and a reservation
goes before a lookup and a lookup before a fill.

==================== === ===== ===============================================================
Port                 Dir Width Meaning
==================== === ===== ===============================================================
``clk``              in  1     core clock
``rst``              in  1     synchronous reset, active high, starts the sweep
``reserve_valid``    in  1     reservation present
``reserve_ready``    out 1     cache idle, not clearing
``reserve_qp``       in  8     QP of the new atomic
``reserve_psn``      in  24    PSN of the new atomic
``reserve_slot``     in  5     response slot of the new atomic
``reserve_position`` out 10    entry the reservation takes, valid with ``reserve_valid``
``lookup_valid``     in  1     lookup present
``lookup_ready``     out 1     cache idle, not clearing, no reservation present
``lookup_qp``        in  8     QP of the retry
``lookup_psn``       in  24    PSN of the retry
``lookup_done``      out 1     one-cycle pulse, 7 cycles after the lookup is taken
``lookup_found``     out 1     from ``lookup_done`` to the next lookup, an entry holds the PSN
``lookup_pending``   out 1     with ``lookup_found``, the entry waits for its result
``lookup_slot``      out 5     with ``lookup_found``, response slot of the original
``lookup_value``     out 64    with ``lookup_found`` and not pending, the result
``fill_valid``       in  1     result present
``fill_ready``       out 1     cache idle, not clearing, no reservation or lookup present
``fill_position``    in  10    entry reserved for the atomic
``fill_psn``         in  24    PSN of the atomic
``fill_value``       in  64    result
``clear``            in  1     pulse, invalidate every entry
``clear_busy``       out 1     sweep in progress
==================== === ===== ===============================================================

A reservation takes one cycle and is seen by every later request. A lookup
reads the four entries of its QP and reports the first that is valid and
holds its PSN. A fill writes the value and clears the pending bit only when
the entry at ``fill_position`` is valid and still holds ``fill_psn``, so a
result whose entry a newer atomic of the QP has taken over is not stored.
Section 6 describes the timing.

3 Range Tracker
===============

3.1 Entry storage
-----------------

An entry holds 67 bits, which are the valid bit, the 24-bit sequence and the
21-bit last and first word addresses. The 4,096 entries of a lane are split
over four banks so that one entry of each bank is read per cycle. Entry
``i`` of QP ``q`` lies in bank ``i mod 4`` at address ``4q + i / 4``, so the
four entries of group ``g`` (entries ``4g`` to ``4g + 3``) share one address.
The organization is listed below.

=============== =============== ============ ===========================
Bank            Entries of a QP Words x bits EBRs (1,024 x 18 each)
=============== =============== ============ ===========================
0               0, 4, 8, 12     1,024 x 67   4
1               1, 5, 9, 13     1,024 x 67   4
2               2, 6, 10, 14    1,024 x 67   4
3               3, 7, 11, 15    1,024 x 67   4
Total                                        16
=============== =============== ============ ===========================

Each bank has one read port and one write port. A request reads its QP in
four cycles and writes back in four cycles, and the write-back of one
request overlaps the reads of the next. The five spare bits of each 72-bit
word are not used.

3.2 Liveness and order
----------------------

When a request is accepted, the tracker takes a copy of ``retired_seq`` one
cycle old and keeps its complement ``r'`` for the whole request. For an
entry with sequence ``s`` it forms ``d = s + r'`` modulo 2^24, which equals
``s - r - 1``. The entry is live exactly when it is valid and bit 23 of
``d`` is zero, which is the serial-number rule of the specification with no
further comparison. For live entries ``d`` lies below 2^23, so the youngest
of several live entries is the one with the largest ``d`` in plain unsigned
order. The 24-bit serial comparison is therefore one adder per entry in one
pipeline stage, and the reduction tree compares 23-bit unsigned values.

Every request of one step uses the same copy of the retired sequence, so
all 16 entries are judged against one value. The copy is at most one cycle
older than the acceptance, and an older value only keeps more entries live.

3.3 Request schedule
--------------------

Cycle 0 is the cycle in which ``request_valid`` and ``request_ready`` are
both high, and a register loaded at the end of cycle ``n`` is seen in cycle
``n + 1``. The steps of a request are listed below.

======== ==================================================================
Cycle    Held in the cycle
======== ==================================================================
0        request at the inputs, registered at the end with the retired copy
1 to 4   read address of group 0 to 3, sampled by the banks at the end
2 to 5   bank outputs of groups 0 to 3
3 to 6   read data of groups 0 to 3 in registers
4 to 7   per-entry liveness, bound comparisons and hull growth
5 to 8   results of the entry pairs
6 to 9   results of each group of four
7 to 10  running result with groups 0 to 3 folded in
11       decision, ``done``, ``hit`` and ``hit_seq``, write-back of group 0
12 to 14 write-back of groups 1 to 3
======== ==================================================================

``done`` is therefore high 11 cycles after acceptance, within the bound of
16. ``request_ready`` is high again in the cycle of ``done``, so a request
can be accepted every 11 cycles. The next request reads group ``g`` at the
end of its cycle ``g + 1``, which is one cycle after the write-back of group
``g``, so every read finds the written data and no bypass is needed.

The per-entry stage compares the entry with two bounds fixed at acceptance.
For an update the bounds are ``last + 1`` and ``first - 1``, with the lower
bound open when ``first`` is 0, which gives the overlap-or-abut test of the
update rule without wrap. For a query they are ``last`` and ``first``, which
gives the overlap test. The same stage forms the hull growth of the entry,
which is ``last - entry.last`` for an entry below the write and
``entry.first - first`` for an entry above it. Growth is used only when all
16 entries are live and none touches the write, and then every entry is
strictly below or above it.

Each reduction node takes two inputs in index order and keeps, for the
lower index on a tie, the smallest first word and the largest last word of
the merged entries, the largest ``d`` among the overlapping entries with its
sequence, the least growth with its index and side, and the lowest merged
and lowest free index. The running result starts from the request's own
range, so the hull of the merge includes the write.

3.4 Decision and write-back
---------------------------

The decision of an update is listed below.

======================= ==================== ==========================================
Case                    Entry written        Contents
======================= ==================== ==========================================
a live entry touches    lowest touching      hull of the touching entries and the write
none, a free entry      lowest free          the write
all 16 live, none touch least growth, lowest hull of that entry and the write
======================= ==================== ==========================================

Every other touching entry is written with its valid bit clear. The written
entry takes the request's sequence. A query writes nothing. Only the valid
bit of an invalidated entry is meaningful, so the write data of every bank
is the new entry with the valid bit set only for the target.

3.5 Scrubber
------------

A scrub step runs the same schedule on the QP that the scrubber points at.
It writes back the valid bit clear for every valid entry that is no longer
live, then moves to the next QP. A step starts only in a cycle with no
request present. A request accepted in cycles 1 to 9 of a step cancels it,
the step writes nothing and the scrubber stays on the same QP. In cycle 10
of a step, where it decides, ``request_ready`` is low. This keeps
acceptance off the enables of the fold and the decision, and it delays a
request that arrives in that cycle by one cycle. An idle step delays no
other request.

After 64 requests accepted since the last completed step, ``request_ready``
stays low until a step has completed. That step cannot be cancelled, and it
delays the next request by at most 11 cycles. With no requests a sweep of
the 256 QPs takes 2,816 cycles, within the 8,192 of the specification.

A step allowed to finish after a request had been accepted would write back
a mask read before that request's write-back, and could free an entry that
the request had just allocated. This is the failing case of the Pipeline
Model of Lane Ordering, section 4.1. Cancellation through cycle 9 rules it
out, and a request accepted from cycle 11 of a step on reads after the
step's write-back by the schedule of section 3.3.

A retired entry left valid until the retired sequence is half the space past
it reads as live again (Pipeline Model of Lane Ordering, section 4.2). A
forced step every 64 requests bounds the sequence numbers that pass before
every QP has been scrubbed. Each request takes at most one sequence number,
so the bound of that section is 2,048 credits, a few steps of synchronizer
lag and 256 x 64 requests, about 18,500, against 2^23.

3.6 Clear and reset
-------------------

A ``clear`` pulse sets ``clear_busy`` in the next cycle and holds
``request_ready`` low. A request or step already in progress completes and
writes back first, a request still giving its ``done``. The tracker then
writes every address of all four banks with the valid bit clear, one
address per cycle, so ``clear_busy`` is high for at most 1,039 cycles. A
clear during the sweep starts the sweep again.

A reset starts the same sweep, so that the entries are known after every
reset although the EBRs themselves are not reset. While ``rst`` is high,
``request_ready`` is low.

4 Pending-Flush Table
=====================

The table holds 16 slots in registers. A slot holds the response queue
index, the target, the placement and a wait counter. The response queue
entry carries the QP, so the table keeps none. An insertion is registered
and written into the lowest free slot in the next cycle. The free slot is
found in advance from the slots in use in each cycle, which keeps the slot
search and the slot enables off the path from ``insert_valid``. A slot
reported in a cycle still counts as in use in that cycle's search and is
found free one cycle later, so the choice of the report and the free-slot
search never follow each other in one cycle. ``insert_ready`` is low when
all 16 slots were in use in the cycle before, counting a slot reported in
that cycle, and also in the cycle after an insertion, whose slot is then
already promised. ``pending`` includes a FLUSH in the insertion register.

In every cycle each slot compares its reference with its target in serial
order, the retired sequence for persistence and the visible sequence for
global visibility, and registers the result. The comparison is one 24-bit
subtraction per slot followed by a register. A FLUSH inserted in cycle
``t`` compares from cycle ``t + 2`` and is complete from the cycle after its
comparison first holds. In each cycle the lowest complete slot is chosen
and freed, and its report leaves two cycles later on ``done_valid``, so
completions leave one per cycle. A high ``report_hold`` chooses no slot in
that cycle, which leaves ``done_valid`` low two cycles later.

The wait counter of a slot starts at ``insert_wait`` plus the cycle spent in
the insertion register, counts every cycle and stops when the slot is
complete, saturating at 2^32 - 1. The sequencer sets ``insert_wait`` so that
the count runs from the cycle of the query's ``done`` to the first cycle,
from ``t + 2`` on, in which the reference has reached the target. A target
reached earlier is counted to cycle ``t + 2``.

While ``lane_failed`` is high no slot completes. A failure with a FLUSH
pending also blocks every slot until ``lane_clear``, so a failed lane never
acknowledges a pending FLUSH. The failed state outlasts the clear pulse by
a few cycles, so a failure with the table empty sets no block, and the
table emptied by the clear stays open.
``lane_clear`` empties every slot in one cycle, and an insertion is taken in
the next cycle.

5 Sequencer
===========

5.1 Commands
------------

The sequencer takes one command at a time and finishes it before it takes
the next. What it does for each command is listed below.

================================ ============================================================
Command                          Steps
================================ ============================================================
EXECUTE WRITE with payload       credits, sequence, dispatch with copy, tracker update, ACK
                                 when ``respond``
EXECUTE atomic                   hold behind pending FLUSHes, credits, sequence, dispatch,
                                 tracker update, waiting response, cache entry (section 5.7)
EXECUTE or DUPLICATE FLUSH       tracker query, then the FLUSH response, pending on a hit
EXECUTE or DUPLICATE READ of at  release, READ job with its response (section 5.6)
least one byte
DUPLICATE atomic                 release, cache lookup, response when found (section 5.8)
DUPLICATE WRITE, ZERO, NAK       release, response when ``respond``
DROP                             release
any other EXECUTE or DUPLICATE   release, no response
any command during a lane stop   release, no response (section 5.4)
================================ ============================================================

A release is a dispatch record with ``copy`` clear, sent only for a command
whose payload occupies ring words (``payload_end`` differs from
``payload_start``). It keeps the ring freed in arrival order. An atomic's
own dispatch record carries its payload pointers and serves as its release.
READs, atomics and duplicate atomics are answered whatever ``respond`` says.

A response carries the request's QP, PSN and VLAN fields and the command's
``msn``. Its kind and syndrome are listed below.

================================= =================== ==========================
Command                           Kind                Syndrome
================================= =================== ==========================
WRITE, executed or duplicate      ``RESPONSE_ACK``    ``AETH_ACK``
zero-length WRITE                 ``RESPONSE_ACK``    ``AETH_ACK``
zero-length READ                  ``RESPONSE_FLUSH``  ``AETH_ACK``
READ, executed or duplicate       ``RESPONSE_READ``   ``AETH_ACK``
FLUSH                             ``RESPONSE_FLUSH``  ``AETH_ACK``
COMPARE SWAP or FETCH ADD, new or ``RESPONSE_ATOMIC`` ``AETH_ACK``
retried
ATOMIC WRITE, new or retried      ``RESPONSE_FLUSH``  ``AETH_ACK``
NAK                               ``RESPONSE_NAK``    ``nak_syndrome``
================================= =================== ==========================

A zero-length READ and an ATOMIC WRITE are answered with a READ RESPONSE
ONLY without payload, which is the frame that ``RESPONSE_FLUSH`` builds.

5.2 Writes
----------

A WRITE touches ``word_count = last_word - first_word + 1`` channel words.
The byte enables follow the channel byte order, where enable bit 3 is the
lowest address. With ``k = first_offset`` and ``e`` the offset of the last
byte, ``(first_offset + payload_bytes - 1) mod 4``, the first word enables
bytes ``k`` to 3 and the last word bytes 0 to ``e``. A one-word write
carries the bytes ``k`` to ``e`` in both ``first_enable`` and
``last_enable``.

The write waits until ``credits_available`` is at least ``word_count``.
It is dispatched, takes its credits (``credit_take``) and takes
``next_seq`` in one cycle, the cycle in which ``dispatch_valid`` and
``dispatch_ready`` are both high. ``probe_dispatch_valid`` pulses in the
same cycle. The tracker update and the ACK follow, in parallel. The next
write compares its credits three cycles after a take at the earliest, so
the channel front end must show the reduced ``credits_available`` within
two cycles of ``credit_take``.

5.3 Flushes
-----------

A FLUSH queries the tracker for its translated range. A FLUSH with range
selectivity and DMA length 0 covers no word and is treated as a miss
without a query. On a miss the response is enqueued ready and a wait of 0
is reported on ``flush_wait_valid``. On a hit the response is enqueued with
``response_pending`` high and the FLUSH enters the table with
``response_slot`` in the same cycle, so both must be ready together. A hit
with a full table waits, and no later command is taken until a slot frees.

Placement type 1 waits on the visible sequence and types 2 and 3 on the
retired sequence. Completions of the table leave on ``flush_done_valid``
for the response queue and, with their waits, on ``flush_wait_valid``. A
miss reports its wait three cycles after its response is enqueued, and the
table is held in the cycle after the miss, so the two reports never meet.

The table takes at most one insertion per FLUSH command and a FLUSH spends
at least 12 cycles in its query, so the cycle without ``insert_ready``
after an insertion never delays the sequencer.

5.4 Stop, power fail and clear
------------------------------

A power fail alone holds the sequencer, and a lane stop makes it drop every
command. The transport and the region check each finish their clear only
once the command they hold has left them, so the sequencer must keep taking
commands for the lane reset handshake to end. The behaviour is listed
below.

============================================= ==========================================================
Condition                                     Sequencer
============================================= ==========================================================
``power_fail_latched`` high, ``lane_stop``    ``command_ready`` low. No dispatch record of either kind
low                                           is sent. From the first cycle no response is enqueued
                                              other than those that dispatched commands owe.
``lane_stop`` high                            ``command_ready`` high whenever the sequencer is idle,
                                              also while ``clear_busy`` is high. Every command taken is
                                              dropped.
``lane_clear`` high                           ``command_ready`` low in that cycle.
============================================= ==========================================================

A dropped command makes no tracker request, takes no credit and no sequence
number, enqueues no response and counts in no statistic. When its payload
occupies ring words it is released with a ``copy`` clear record, in arrival
order. Nothing of it reaches the SRAM and it is never acknowledged. The
channel front end takes a release in every state in which it is not
copying, including after the drain marker and during the clear, so the
payload ring and the stages ahead of the sequencer drain (beadwork-rnic
SRAM Channel, section 4.1).

A command that was taken before the stop and not yet dispatched is dropped
from the first cycle in which ``lane_stop`` is high. A WRITE waiting for its
credits then sends a release in place of its copy record. Under a power fail
without a lane stop such a WRITE, or a release waiting for the front end,
is held until ``lane_stop`` rises. An atomic waiting for its credits or
behind a pending FLUSH is held in the same way and dropped at the stop, with
a release only when it occupies ring words. A FLUSH, a READ waiting for the
read engine and a duplicate atomic in its lookup are abandoned at once under
either condition, and a query or lookup already started finishes without
effect. A response that is not owed is withdrawn from the first cycle of
either condition (section 5.9).

A WRITE takes its credits and its sequence number in the cycle in which the
front end takes its copy record, and both units see the same
``power_fail_latched``. A credited record therefore never waits in the
sequencer at the latch. A WRITE dispatched before the first cycle of the
latch or the stop has been accepted. The front end finishes its copy ahead
of the drain marker and the channel retires it. The WRITE still makes its
tracker update and enqueues its ACK, which the response queue does not send
while the latch or the stop is high and discards at the clear. A dispatched
atomic likewise makes its tracker update, enqueues its response, reserves
its cache entry and takes its result when the channel returns it. A record
that a clear cuts short leaves part of itself in the command FIFO, and the
SRAM end discards those words during the clear.

``lane_clear`` clears the tracker, the flush table, the result cache, the
list of atomics in flight and the fill register, withdraws the response
offer, returns ``next_seq`` to 0 and abandons the command in progress,
except for a release, which is still sent so that the ring is freed in
order. ``clear_busy`` is high from the cycle after the pulse until the
sweeps of the tracker and of the cache have both finished. The channel must
discard at the clear every atomic result that the sequencer has not taken,
because the list that would match it to its atomic is empty. A command
is executed in the first cycle in which ``lane_stop``, ``power_fail_latched``
and ``clear_busy`` are all low. The lane controller lowers ``lane_stop`` only
after ``clear_busy`` has fallen, so in the lane this is the first cycle of
the running lane, or the first cycle after the latch falls when the
handshake ends under a power fail. A reset has the effect of a clear and
also abandons a release.

5.5 Rate
--------

A single-word WRITE spends four cycles in the sequencer, and the tracker
takes one request every 11 cycles. The update waits in the request register
of section 5.10 while the tracker is busy, so the sequencer goes on with the
next command and the tracker sets the rate. A forced scrub step adds 11
cycles per 64 requests, because back-to-back requests leave the scrubber no
idle cycle. The sequencer therefore sustains one single-word WRITE per 11.16
cycles, measured over 2,000 WRITEs, against the target of one per 20 cycles
and a smallest WRITE frame every 61.9 cycles. Alternating single-word WRITEs
and FLUSHes that miss take 14.57 cycles per command, against 14.07 before
the request register, because a FLUSH's query reaches the tracker one cycle
after its handoff. The registered response offer of section 5.9 adds one
cycle to each command that waits for its response, which a WRITE does not.

5.6 READ jobs
-------------

An executed or duplicate READ of at least one byte is handed to the read
engine as a ``read_job_t``, and its response entry (``RESPONSE_READ``, never
pending) is pushed in the same cycle. The job carries the fields listed
below.

============= ==========================================================
Field         Value
============= ==========================================================
``slot``      ``response_slot``, the index that the response entry gets
``qp``        QP of the request
``psn``       PSN of the request
``byte_addr`` ``{first_word, first_offset}``, the channel byte address
``length``    ``dma_length``, bits 23 to 0
``wait_seq``  ``next_seq - 1``, the last write or atomic dispatched before
============= ==========================================================

The job and the entry move together. ``read_job_valid`` is high only while
``response_ready`` is high, and the READ's ``response_valid`` only while
``read_job_ready`` is high. The READ's offer is made only while
``read_job_ready`` is high, so both normally move in the first cycle of the
offer. While ``read_job_ready`` is low the sequencer takes no command at
all, as the beadwork-rnic Microarchitecture, section 5.1, requires. A READ
whose payload pointers name ring words releases them first.

5.7 Atomics
-----------

An executed atomic waits in the sequencer until ``flushes_pending`` is low,
fewer than ``RESPONSE_SLOTS`` atomics are in flight and ``ATOMIC_CREDITS``
(32) credits are free. No command is taken behind it meanwhile, so the hold
of the beadwork-rnic Specification, section 9.1, is bounded by the FLUSH
wait. The first two conditions are registered, one cycle late. Both can
only clear while the atomic waits. A FLUSH inserted in cycle ``t`` raises
``flushes_pending`` in cycle ``t + 1``, which the register shows from cycle
``t + 2``, and an atomic taken behind the FLUSH reaches its dispatch state
in cycle ``t + 2`` at the earliest.

The atomic then takes its credits (``credit_count`` 32) and ``next_seq`` in
the cycle in which the front end takes its record, and
``probe_dispatch_valid`` and ``probe_dispatch_atomic`` pulse. The record is
listed below.

=============================== =============================================================
Field                           Value
=============================== =============================================================
``copy``                        0
``command.op``                  ``CHANNEL_ATOMIC``
``command.seq``                 ``next_seq``
``command.word_addr``           ``first_word`` with bit 0 clear, the even word of the pair
``command.word_count``          2
``first_enable``,               ``4'hF``
``last_enable``
``atomic_op``                   ``ATOMIC_CSWAP`` (0x13), ``ATOMIC_FADD`` (0x14) or
                                ``ATOMIC_WRITE`` (0x1D), from the opcode
``swap_add``, ``compare``       from the request
``payload_start``,              from the request, so the front end frees any ring words
``payload_end``
=============================== =============================================================

The tracker is then updated with the two words of the pair and the
atomic's sequence, and in parallel the response entry is offered with
``response_wait`` high and ``response_wait_slot`` equal to
``response_slot``. Once the entry is taken, the sequencer reserves a cache
entry with the slot that the queue gave it and appends the slot, the cache
position and the PSN to the list of atomics in flight, which holds
``RESPONSE_SLOTS`` entries. The next command is taken when all three steps
are done. A duplicate atomic behind it therefore always finds its
reservation.

5.8 Results and duplicates
--------------------------

The channel returns one result per atomic in dispatch order.
``atomic_result_ready`` is high while the list holds an atomic, the fill
register is empty and the cache can take a fill. A result that returns
before its atomic's response entry and cache entry exist waits in the
channel. In the cycle in which a result is taken, the head of the list is
removed, the cache is given the fill, and the fill register is loaded with
the head's slot and the value. The register presents them on
``atomic_fill_slot`` and ``atomic_fill_value`` from the next cycle until
``atomic_fill_ready`` is high. The cache stores the value only when the
entry still holds the atomic's PSN, and the response queue gets the value
in every case.

A duplicate atomic first releases any ring words and then looks up its QP
and PSN. The three outcomes are listed below.

===================== ===========================================================
Entry                 Response
===================== ===========================================================
found, filled         enqueued ready, ``atomic_value`` from the cache
found, pending        enqueued with ``response_wait`` high, waiting on the slot
                      stored in the entry
not found             none, the duplicate is dropped
===================== ===========================================================

The response queue fills only the entries that it already holds when a
result arrives. A result for the awaited slot that is taken after the
lookup has ended and before the duplicate's entry is taken is therefore
copied into the duplicate, which is then enqueued ready with that value. A
result taken in the cycle in which the entry is taken reaches the queue one
cycle after it. Results are never held back for a duplicate. A queue full of
atomics that wait for their results would otherwise never free the slot
that the duplicate waits for. A fill already taken by the cache before the
lookup is written before the lookup reads, because the cache serves one
request at a time.

5.9 Response offer
------------------

The response entry is offered from registers. The offer register follows
the record, ``response_pending``, ``response_wait`` and the choice of
``response_wait_slot`` of the command in every cycle without an offer and
holds them once ``response_valid``, the register's output, is high. The
decision to offer therefore drives ``response_valid`` alone and not the
enables of the record. This keeps the flush table's free-slot logic and the
tracker off the push path of the response queue, which limited the core
clock to 81 MHz in the full-device run. Three terms remain after the
register, ``rst``, the latch and the stop for an offer that is not owed,
and ``read_job_ready`` for a READ. In the lane each of them comes from a
register placed beside the sequencer or from one gate after such registers.
``response_wait_slot`` of a new atomic is
``response_slot`` itself, selected by a register.

An offer that is not owed is gated by the latch and the stop from the first
cycle in which either is high, and withdrawn at the end of that cycle. The response
queue sends no response while either is high and discards every entry at
the clear, so nothing of an owed response leaves the lane either. A pending
FLUSH is offered only while the flush table has a free slot, and since only
the sequencer inserts, the slot is still free when the entry is taken. A
Verilator assertion checks this.

5.10 Tracker requests
---------------------

The sequencer hands each tracker request, update or query, to a register in
front of the tracker, and the tracker takes it from there. The register's
full flag is the sequencer's ready, so the handoff depends on flops of the
sequencer only, and the tracker's acceptance depends on its own state and
the full flag only. An update is handed over in the first cycle of the
update step when the register is empty, and a query in its query step. The
register holds one request, so a request handed over while the tracker
serves the one before waits there, and the tracker serves them in handoff
order. A query handed over after an update is therefore answered after the
update has written back.

The tracker gives ``done`` for updates too, and the done of an update ahead
of a query can come while the sequencer waits for the query. The sequencer
records the operation of the request that the tracker accepts and takes a
``done`` as the query's answer only when that operation is a query. A query
abandoned at a stop finishes in the tracker without effect, and no later
query is handed over before the clear has ended, because every command
during the stop is dropped and the tracker's sweep starts only after the
request in progress has finished. ``lane_clear`` and a reset empty the
register. A request that the tracker accepts in the cycle of the clear is
finished and then swept with the other entries.

The register adds one cycle between the handoff and the tracker's
acceptance. A query's answer therefore comes 12 cycles after its handoff
when the tracker is free. An update costs the sequencer nothing, because it
leaves the update step in the cycle of the handoff.

6 Result Cache
==============

6.1 Storage
-----------

The cache keeps four entries for each of the 256 QPs of a lane, 1,024 in
all. An entry holds a tag of 31 bits, which are the valid bit, the pending
bit, the response slot of the original and the PSN, and a 64-bit value.
Entry ``i`` of QP ``q`` lies at address ``4q + i`` of both memories. The
organization is listed below.

======== ============ ========================== ===========================
Memory   Words x bits Contents                   EBRs (1,024 x 18 each)
======== ============ ========================== ===========================
tags     1,024 x 31   valid, pending, slot, PSN  2
values   1,024 x 64   result                     4
turns    256 x 2      next entry of each QP      distributed RAM
Total                                            6
======== ============ ========================== ===========================

Both EBR memories have one read port and one write port and are read at the
same address. A new atomic takes the entry that its QP's turn names and
advances the turn, so the entries of a QP are reused in turn and the oldest
is replaced, pending or not. A fill for a replaced entry finds another PSN
and stores nothing. Keeping the tags apart from the values lets a lookup
compare the four tags of a QP in four cycles with 31-bit words.

6.2 Request schedule
--------------------

Cycle 0 is the cycle in which a request is taken. The steps of each request
are listed below.

=========== ======== ================================================================
Request     Cycle    Held in the cycle
=========== ======== ================================================================
reservation 0        tag written with valid and pending set, turn advanced
lookup      0        request at the inputs, address of entry 0 registered at the end
lookup      1 to 4   addresses of entries 0 to 3 at the memories
lookup      2 to 5   memory outputs of entries 0 to 3
lookup      3 to 6   entries 0 to 3 in registers, compared, first match kept
lookup      7        ``lookup_done`` with the result
fill        0        request at the inputs, address registered at the end
fill        1        address at the memories
fill        2        memory output
fill        3        tag in a register, compared, value and tag written on a match
=========== ======== ================================================================

A lookup holds the cache through cycle 6 and a fill through cycle 3, and the
next request is taken from cycle 7 or cycle 4. Every write therefore ends
before the next request reads, and no bypass is needed. The compare of a
tag follows a register, which keeps the EBR output off the 24-bit PSN
comparison.

6.3 Clear and reset
-------------------

A ``clear`` pulse abandons the request in progress, with no
``lookup_done``, and then writes every tag with the valid bit clear and
every turn with entry 0, one address per cycle. ``clear_busy`` is high from
the cycle after the pulse for 1,025 cycles, less than the tracker's sweep,
and no request is taken in the cycle of the pulse or while ``clear_busy`` is
high. A clear during the sweep starts it again. A reset starts the same
sweep, so the tags and turns are known after every reset although the
memories themselves are not reset. Values are not cleared, because no value
is read from an entry that is not valid.

7 Agreement with the Pipeline Model
===================================

The Pipeline Model of Lane Ordering checks a tracker that reads, decides
and writes back in one cycle, a scrub step of one read cycle and one later
write-back cycle, and a sequencer that dispatches a write and updates the
tracker in the same cycle. The implementation differs in the places listed
below, each with the reason that the checked properties still hold.

======================================== ========================================================
Model                                    Implementation and reason
======================================== ========================================================
tracker step in one cycle                step over 11 cycles, write-back overlapping the next
                                         step's reads. Every group is written before the next
                                         step reads it, and a step decides only from its own
                                         reads, so steps take effect in acceptance order.
scrub read and write-back, cancelled by  scrub step on the request schedule, cancelled by a
a request in between                     request accepted in cycles 1 to 9, with no request
                                         accepted in cycle 10. A request from cycle 11 reads
                                         after the step's write-back.
dispatch and tracker update in one cycle update handed to the request register one or more
                                         cycles after dispatch and accepted from it later. No
                                         command is taken before the handoff, and the register
                                         passes requests in order, so no query is accepted in
                                         the gap, and a scrub step in the gap frees only entries
                                         that have retired.
atomic dispatched in a cycle with no     hold registered, one cycle late. It only clears while the
FLUSH pending                            atomic waits, and a FLUSH inserted in cycle t is seen
                                         from cycle t + 2, the first in which an atomic taken
                                         behind it can be dispatched.
flush completes in the cycle its compare compare registered, one report per cycle, two cycles
holds                                    from choice to report. The sequences never move back
                                         while a FLUSH is pending, so a later completion is
                                         never early, and a FLUSH is reported within 18 cycles
                                         of its reference reaching the target, plus any held
                                         cycles.
liveness from the retired sequence of    copy taken one cycle before acceptance. An older value
the deciding cycle                       only keeps more entries live, as the model allows.
======================================== ========================================================

The counterexamples of the model and the tests that cover them are listed
below.

=========================== =========================================== ===========================================
Counterexample              Decision                                    Covered by
=========================== =========================================== ===========================================
``pipeline_scrub_pause``    a request cancels a scrub step              sequencer case ``scrub_race``, a write
                                                                        arriving 0 to 15 cycles after the step on
                                                                        a QP whose 16 entries have all retired
                                                                        starts
``pipeline_scrub_starved``  a step is forced after 64 requests          tracker case ``scrub_starvation`` of the
                                                                        range tracker testbench, and sequencer case
                                                                        ``scrub_forced``
``pipeline_scrub_limit``    the forced step meets the bound of          sequencer case ``scrub_forced``, no run of
                            section 3.5                                 more than 64 requests without a step
``pipeline_live_window``    2,048 credits and the lag fit half the      sequencer case ``live_window``, every credit
                            sequence space                              out and the sequences seen 8 cycles late
``pipeline_empty_credit``   a failed compare returns two credits        not in these units. The sequencer takes
                                                                        ``ATOMIC_CREDITS`` for every atomic and
                                                                        the channel returns them.
=========================== =========================================== ===========================================

8 Verification
==============

``make sequencer-test`` lints the four units with Verilator and runs two
self-checking testbenches. Each prints its totals and exits non-zero on any
failure. The flush-table testbench follows the table slot by slot with an
exact model, including slot choice, report order, wait values,
``insert_ready`` and ``pending``. The sequencer testbench runs the real
tracker, flush table and result cache against a channel model with its
credits, visible and retired sequences and atomic results, a read engine
model and a response queue model that fills the entries waiting on a slot.
An independent checker rejects any FLUSH answered or completed while a
write or atomic of its QP to its range dispatched before it is short of the
named placement in the channel. It also rejects a tracker request for a
dropped command, a copy record during a stop or a power fail, any dispatch
record under a power fail without a lane stop, ``command_ready`` high under
the latch alone, in the cycle of ``lane_clear`` or with ``read_job_ready``
low, ``command_ready`` low in an idle, stopped sequencer, and a response
that is not owed from the first cycle of a stop.

For READs and atomics the checker rejects a READ job that does not move
with its response entry or carries a wrong field or ``wait_seq``, an atomic
record with a wrong field or credit count, an atomic dispatched while an
earlier FLUSH is pending whose writes have not reached its placement, an
atomic result taken before the atomic's response entry, a fill out of
result order or with a wrong slot or value, and a retried atomic that is
answered with another value, answered before the original's result has
returned, or left waiting on a slot whose original is no longer waiting.
Its model of the cache keeps the last four atomics of each QP, and a retry
must be answered exactly when the model finds its PSN. Every entry that
waits for a result must be filled by the end of its case. The cases are
listed below.

========================= ==========================================================================
Case                      Checks
========================= ==========================================================================
``visible_retired``       global completes on the visible sequence, persistence waits for retirement
``wrap``                  targets across the wrap and exactly half the space ahead
``full``                  16 slots, a 17th insertion waits for a completion
``burst``                 16 completions in one cycle leave one per cycle, exact waits
``hold``                  ``report_hold`` delays reports and keeps waits
``failed``                no completion while failed nor after until ``lane_clear``
``clear``, ``reset``      empty table, insertion in the first cycle after
``random``                4,000 insertions with moving sequences and holds
``write_fields``          enables for every offset and length 1 to 9, 1,024-byte and top-word writes
``flush_placement``       placement types 1, 2 and 3 against the visible and retired sequences
``flush_miss``            retired, abutting, other-QP, region and duplicate FLUSHes
``flush_empty``           range FLUSH of length 0 covers nothing, region FLUSH ignores the length
``credits``               credits exhausted, one credit short, exactly enough
``actions``               duplicates, zero-length WRITE and READ, NAKs, drops and releases
``full_table``            17th FLUSH with a hit waits and holds later commands
``failed_lane``           pending FLUSH never completes, normal after the lane reset
``power_fail``            a write waiting for credits is never dispatched or answered, and is released
                          at the lane stop
``power_fail_dispatched`` a write dispatched one cycle before the latch updates and is answered
``power_fail_reset``      a credited write and one short of credits at the latch, nothing taken under
                          the latch alone, drops and releases in order from the stop and through the
                          clear, held again until the latch falls, write taken in the first cycle after
``lane_stop_clear``       stop in traffic, clear, held command taken in the first cycle after
``stop_arrivals``         stop in random traffic with stalls, 100 arrivals during the stop and the
                          clear dropped, write presented as the stop falls executed at once
``reset``                 reset in traffic, held command taken in the first cycle after the clear
``scrub_race``            write landing in each cycle of a scrub step
``scrub_forced``          16,840 back-to-back requests, forced steps
``live_window``           2,048 outstanding writes with a late retired sequence
``rate``                  single-word WRITE rate, WRITE and FLUSH pairs
``random``                3,000 mixed commands with stalls on every interface
``read_atomic``           READ jobs and their wait sequences, a full job list holding every command,
                          the three atomic operations and the top pair, an atomic held behind a
                          pending FLUSH of another QP until it retires, retries after and before the
                          result, a fifth atomic replacing the oldest entry, unknown retries dropped,
                          an atomic 2 credits short
``atomic_stop``           an atomic outstanding and one short of credits at the latch, held and then
                          dropped at the stop, a retry from before the lane reset dropped, a stop with
                          atomics and READs in flight
``atomic_random``         3,000 commands with READs, atomics and retries, with stalls on every
                          interface including results, fills and jobs
``stop_offer``            a duplicate ACK, a FLUSH answer and a READ offered while the response
                          queue is held off, the queue ready in the first cycle of the latch or the
                          stop, and no offer taken then or later
========================= ==========================================================================

The results on the final RTL are listed below. Each planted fault was run
on a modified copy of the source, and the source was not changed.

============================================ ================================== =======================
Run                                          Result                             Command
============================================ ================================== =======================
flush-table testbench                        41,156 passed, 0 failed            ``make sequencer-test``
sequencer testbench, 23 cases                2,052,265 passed, 0 failed         ``make sequencer-test``
range tracker testbench, 13 cases            13 passed, 0 failed                ``make tracker-test``
flush table with an unsigned compare         38,536 passed, 31 failed, exit 1   modified copy
sequencer that holds during a lane stop      every one of six cases fails,      modified copy
                                             exit 1
atomic not held behind pending FLUSHes       ``read_atomic`` 3 and              modified copy
                                             ``atomic_random`` 4,383 failed
READ job with ``wait_seq`` = ``next_seq``    ``read_atomic`` 5 failed           modified copy
cache fill without the PSN check             ``read_atomic`` 3 and              modified copy
                                             ``atomic_random`` 86 failed
cache lookup from the oldest entry           ``read_atomic`` 68 failed          modified copy
no copy of a result into an offered retry    ``atomic_random`` seeds 3, 4 and 6 modified copy
                                             5, 2 and 1 failed, seeds 1, 2 and
                                             5 0 failed
offer not gated by the latch and the stop    ``stop_offer`` 10 failed, 0 failed modified copy
                                             before in ``power_fail``,
                                             ``power_fail_reset``,
                                             ``stop_arrivals`` and
                                             ``atomic_stop``
============================================ ================================== =======================

The range tracker testbench reported a done latency of 11 cycles in every
case and a longest clear of 1,039 cycles. In its starvation case 528,384
back-to-back requests were held for 90,816 cycles, which is 8,256 forced
steps of 11 cycles. For the flush-table fault the serial comparison was
replaced by an unsigned one, and the ``wrap`` case failed 31 checks with
early completions. This fault was run before the READ and atomic work, and
the flush table has changed since only in its free-slot search. No planted fault was run against
``scrub_race``. The sequencer that holds every command while ``lane_stop``
is high, as an earlier version did, failed ``failed_lane``, ``power_fail``,
``power_fail_reset``, ``lane_stop_clear``, ``stop_arrivals`` and
``atomic_stop``, each first with ``command_ready`` low in an idle, stopped
sequencer.

An offer standing when the latch or the stop rises is rare in the other
cases, so the last planted fault passed them, and ``stop_offer`` was added
to set it up on purpose. With the gate removed it failed in every one of its
six runs, each first with a response taken with no command waiting for one.
The copy of a result into a retry whose entry is already offered is reached
in some seeds of ``atomic_random`` only, and seed 1 does not reach it. This
is an open point of this testbench.

9 Timing and Resources
======================

Each unit was synthesized alone with Yosys (``synth_ecp5 -nowidelut``) and
placed and routed with nextpnr-ecp5 out of context for the LFE5U-85F,
speed grade 8, CABGA554, with the static placer and a 120 MHz target. The
results on the final RTL are listed below. ``make tracker-ooc`` repeats
seed 1 of both, and ``TRACKER_SEED`` chooses another seed.

========================= ====== ============ ========== ========== ========== ====== =========
Unit                      Seed   Fmax (MHz)   LUT4       CCU2C      FF         EBR    DPR16X4
========================= ====== ============ ========== ========== ========== ====== =========
``range_tracker``         1      155.5        1,427      419        1,921      16     0
``range_tracker``         2      166.1
``range_tracker``         3      147.9
``lane_sequencer``, all   1      143.1        4,152      954        4,487      22     36
four units
``lane_sequencer``        2      133.9
``lane_sequencer``        3      134.6
========================= ====== ============ ========== ========== ========== ====== =========

The four units together place as 6,622 logic cells (TRELLIS_COMB, a CCU2C
counting as two), 4,487 flip-flops and 22 of the 208 EBRs. The result cache
takes the 6 EBRs of the beadwork-rnic Design Review, DR-6, against 2 in the
customer's estimate for the atomic engine with its result cache. The
distributed RAM holds the list of atomics in flight and the turns of the
cache. On seeds 1 and 3 the slowest path lies in the result cache, from the
turn memory through the entry that a reservation takes back into the turn
memory's write data. The path of seed 2 was not kept.

The first version with READs and atomics gave 114.0 MHz on seed 1, with the
slowest path from the flush table's slots through ``flushes_pending`` into
the atomic's dispatch and the enables of the sequencer state. Registering
the atomic hold gave 117.9, 119.3 and 110.1 MHz on seeds 1 to 3, now limited
by the write's credit comparison through ``dispatch_valid`` into the enables
of the sequence and owed-step registers. Those registers were then moved to
their own process, set by ``credit_take`` alone, which gave the figures of
the table. A registered credit comparison was also tried and rejected,
because the sequencer testbench lowers ``credits_available`` without a take
and then caught dispatches of 6 to 169 words with no credit free.

Before the request register of section 5.10 the sequencer reached 128.3,
119.2 and 122.1 MHz on seeds 1 to 3 (commit 3e62bf1), missing the target on
seed 2. On seed 1 it was limited by the flush table, from a slot's
registered comparison through the choice of the lowest complete slot into
the registered free slot. The request register together with the free-slot
search of section 4, which takes its slots from registers, gave 137.2 MHz,
then limited by the flush table's free flag through the offer decision into
the offer record. Letting the record follow
the command until it is offered gave 140.0 MHz, limited by the count of
atomics in flight through ``atomic_result_ready`` into the result cache,
and a registered flag for that count gave the figure of the table.

The timing fixes of sections 5.9 and 5.10 cannot be judged out of context,
because their paths end in the response queue and run through the lane's
control registers. They must be confirmed by the next full-device run.
