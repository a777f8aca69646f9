===========================
beadwork-rnic READ Engine
===========================

1 Design
========

Each lane serves its RDMA READs with one ``read_engine`` in the 90 MHz core
clock. The sequencer hands it one job per executed READ. The engine splits
each job into packets of the path MTU, 1,024 bytes, and fetches each packet
from the SRAM channel as a run of aligned 8-byte pairs. The fetched words
land in the channel's read return FIFO, which is the packet buffer of the
lane. Once every word of a packet has arrived, the engine presents the
packet to the response queue. When the egress builder starts the packet's
frame, the engine streams its payload out of the return FIFO, shifted so
that the first payload byte is in bits 31:24.

The engine holds ``READ_JOBS`` (4) jobs. A job waits until the retired
sequence has reached the last write dispatched before its READ and its
response entry is the oldest of its QP, and the jobs that may fetch take
turns, one packet each. Packets are presented,
taken and streamed strictly in the order of their fetches, so a small queue
of fetched packets connects the three steps. The order rules that the
engine implements are given in the beadwork-rnic Specification, section 10,
and its ports in the beadwork-rnic Microarchitecture, section 5.

2 Ports
=======

The ports of ``read_engine`` are listed below. Records and the part
encoding are defined in ``rnic_pkg``.

======================== === =========== ===================================================
Port                     Dir Width       Meaning
======================== === =========== ===================================================
``clk``                  in  1           core clock
``rst``                  in  1           synchronous reset, active high
``read_job``             in  read_job_t  READ job from the sequencer
``read_job_valid``       in  1           job present
``read_job_ready``       out 1           a job slot is free, job taken when high with valid
``retired_seq``          in  24          retired sequence in the core clock
``response_head``        in  32          per response slot, the entry is the oldest of its QP
``fetch_valid``          out 1           fetch command present
``fetch_ready``          in  1           fetch FIFO has room
``fetch_word_addr``      out 21          first word of the fetch, even
``fetch_word_count``     out 9           words, even, 2 to 258
``read_return_data``     in  32          returned word, in address order
``read_return_cancel``   in  1           with valid, a cancel word that ends a fetch
``read_return_valid``    in  1           word or cancel word present
``read_return_ready``    out 1           engine pops the word
``read_return_level``    in  11          words and cancel words readable now
``read_packet_valid``    out 1           a packet is complete and presented
``read_packet_slot``     out 5           response slot of its READ
``read_packet_psn``      out 24          PSN of the packet
``read_packet_part``     out read_part_t ``PART_FIRST``, ``PART_MIDDLE``, ``PART_LAST``, ``PART_ONLY``
``read_packet_bytes``    out 11          payload bytes, 1 to 1,024
``read_packet_take``     in  1           pulse, the response queue has passed the packet on
``read_frame_start``     in  1           pulse, the egress builder starts a READ frame
``read_payload_data``    out 32          payload word, first byte in bits 31:24
``read_payload_valid``   out 1           payload word present
``read_payload_ready``   in  1           egress builder takes the word
``read_idle``            out 1           no fetch outstanding and no payload owed
``power_fail_latched``   in  1           power-fail latch, stop
``lane_stop``            in  1           lane reset handshake, stop
``lane_clear``           in  1           pulse, empty the engine
======================== === =========== ===================================================

No port takes a transfer while ``rst`` or ``lane_clear`` is high, and
``fetch_valid``, ``read_packet_valid`` and ``read_payload_valid`` are low
in those cycles.

3 Jobs
======

3.1 Job table
-------------

A job is written into the lowest free slot of the table in the cycle it is
taken. It keeps the response slot, the QP, the PSN of its next packet, the
wait sequence, the pair that holds the first byte of its next packet, the
byte offset within that pair and the bytes still to be fetched. The slot is
freed in the cycle the fetch of the job's last packet is committed, and it
can take a new job in the next cycle. ``read_job_ready`` is low while all
four slots are in use, and the next job then waits in the lane's job queue
(beadwork-rnic Microarchitecture, section 5.1).

3.2 Eligibility
---------------

A job may fetch when its READ is released, its response entry is the
oldest entry of its QP in the response queue, and no older job of the same
QP is still in the table. The release compares the retired sequence, taken
through one register, with ``wait_seq`` in serial order, and it is kept once
seen. A release held this way cannot be lost when the retired sequence later
moves more than half the sequence space past ``wait_seq``.

The entry bit is taken from ``response_head`` through one register. An
entry that is the oldest of its QP stays so until it leaves, so a fetched
packet can be taken as soon as it is presented. A packet presented while
an earlier response of its QP still waits would hold back the packets of
every other READ behind it, because packets are presented in fetch order.

Age is kept as a matrix. When a job enters slot ``i``, row ``i`` records
which slots hold a job of the same QP at that moment, and column ``i`` is
cleared in every other row, because the new job is younger than all of
them. A job is blocked while any slot named in its row is still valid.
Since an older job leaves the table only when its last packet has been
fetched, the packets of two READs of one QP enter the packet queue one READ
after the other. The entry rule of section 3.2 keeps them apart as well,
because the later READ's entry becomes the oldest of its QP only when the
last packet of the earlier one has been taken.

3.3 Round robin
---------------

The jobs that may fetch take turns, one packet each. The job after the one
served last is tried first and the one served last is tried last. A short
READ of one QP is therefore fetched after at most one packet of each other
job, however long their READs are, and it is presented behind the packets
already fetched, at most four of 1,024 bytes and at most 16 in all (section
4.3, and beadwork-rnic Design Review, DR-1 and DR-2). The wait that this
gives at the port is stated in the beadwork-rnic Specification, section
11.1.

4 Packets and Fetches
=====================

4.1 Packet plan
---------------

A job with ``L`` bytes starting at channel byte address ``A`` is sent as
``ceil(L / 1,024)`` packets. Packet ``k`` starts at byte ``A + 1,024 k``,
carries ``min(1,024, L - 1,024 k)`` bytes and PSN ``psn + k`` modulo 2^24.
Its part is listed below.

================================= ===============
Packet                            Part
================================= ===============
the only packet, ``L <= 1,024``   ``PART_ONLY``
first of several                  ``PART_FIRST``
neither first nor last            ``PART_MIDDLE``
last of several                   ``PART_LAST``
================================= ===============

The fetch planner works on one packet at a time in five steps: it chooses a job,
registers the job's fields, plans the packet, waits for room and sends the
fetch. The room check takes two cycles, so with ``fetch_ready`` high a fetch
leaves every six cycles, far less than the time the egress needs to send a
packet.

4.2 Pair rule
-------------

A fetch covers whole aligned pairs and every pair of a READ is fetched
exactly once. All packets of a READ start at the same offset ``o = A mod 8``
within their first pair, because 1,024 is a multiple of 8. When ``o`` is not
zero, the pair that holds the last byte of packet ``k`` also holds the first
bytes of packet ``k + 1``. That pair is fetched with packet ``k``, and the
engine keeps its two words for the job when it streams packet ``k``. Packet
``k + 1`` starts its stream with the kept pair and fetches from the next pair
on. No pair is therefore assembled from two fetches, so a READ never returns
half of an atomic's pair before the atomic and half after it (beadwork-rnic
Design Review, DR-11).

With ``b`` the packet's bytes and ``c`` one for a packet that starts with a
kept pair, the fetch runs from the pair after the kept one, or from the
packet's first pair when there is none, and counts
``2 (floor((o + b + 7) / 8) - c)`` words. The counts that result are listed
below.

=================================== ================================
Packet                              Fetched words
=================================== ================================
first packet, ``o = 0``             ``2 ceil(b / 8)``, at most 256
first packet, ``o > 0``             up to 258 for 1,024 bytes
later packet, ``o = 0``             ``2 ceil(b / 8)``, at most 256
later packet, ``o > 0``             up to 256 for 1,024 bytes
last packet within the kept pair    none
=================================== ================================

A last packet after the first that carries at most ``8 - o`` bytes lies
wholly in the kept pair. It is queued without a fetch and streams from the
kept pair alone. The kept pairs take 64 bits for each job.

4.3 Buffer reservation
----------------------

A fetch is sent only when the return FIFO has room for all its words. The
engine counts the words of committed fetches that it has not yet popped
(``reserved``) and sends a fetch of ``n`` words only when
``reserved + n <= READ_BUFFER_WORDS``. Pops are subtracted two cycles
late. A fetch that reuses freed entries must still cross to the SRAM clock
and be read before its words arrive, which takes longer than the read
pointer's crossing, so the channel's write side never sees the FIFO full. A
cancelled fetch is answered with fewer entries than it
reserved, so the count only errs high. The return FIFO holds four packets
of 1,024 bytes, 4 × 256 = 1,024 words. When one of them is the first packet
of a READ whose offset is not zero, it takes 258 words and only three fit.

The packet queue holds 16 fetched packets that have not yet been streamed,
and a fetch also waits for a free entry there. The queue bounds the READs
fetched ahead of the egress when all of them are short.

5 Presentation
==============

The oldest packet in the queue that has not been taken is loaded into the
presentation register. Ahead of it in the return FIFO lie only the words of
packets already taken and not yet popped, which the engine counts as
``ahead``. The packet is complete once
``read_return_level >= ahead + words``, and from the next cycle it is
presented with ``read_packet_valid``. It stays presented, unchanged, until
``read_packet_take``. After a take the next packet can be presented three
cycles later.

The pops in ``ahead`` are subtracted two cycles late. A level that lags the
engine's own pops by up to two cycles therefore never shows a packet
complete early, and a complete packet stays complete because its words
leave the FIFO only after its take. The channel registers its level from
the words consumed up to the same cycle, so it lags the pops by no cycle
(beadwork-rnic SRAM Channel, section 6.6). A packet with no fetch is
complete as soon as the level covers the words ahead of it.

6 Payload Stream
================

6.1 Source words
----------------

The packets are streamed in the order they were taken, each from the
cycle after ``read_frame_start`` has counted its frame. A taken packet
waits in front of the egress builder, in the lane's egress stage, until
its frame starts. The source of a
packet is the pair that holds its first byte and every word after it: the
kept pair when the packet has one, then its fetched words popped from the
return FIFO, then one zero word that pushes out the last output word. The
source gives at most one word per cycle, and a word is popped only while
the four-word payload buffer has room for it and for the word in the stage
before it. The two last fetched words of a packet that keeps its pair are
written into the job's kept pair.

6.2 Realignment
---------------

Output word ``j`` holds source bytes ``o + 4j`` to ``o + 4j + 3``. The first
source word is dropped when ``o`` is 4 or more. Each later source word is
joined to the one before it, bytes ``o mod 4`` to 3 of the earlier word
followed by bytes 0 to ``o mod 4 - 1`` of the later one. Exactly
``ceil(b / 4)`` words are put out, and the unused bytes of the last one are
zero. Source words after the last output word, including those past the
packet's last byte in its final pair, are popped and dropped.

The payload leaves at one word per cycle while ``read_payload_ready`` is
high. The first word of a packet is in the buffer eight cycles after its
frame start, or nine when the first source word is dropped, which is well
within the header beats that the egress builder sends first.

7 Stop, Power Fail and Clear
============================

7.1 Stop
--------

From the first cycle in which ``power_fail_latched`` or ``lane_stop`` is
high, the engine sends no fetch and presents no packet. A fetch being
planned is abandoned. The packets whose frames have started are streamed
to the end, because those frames are completed (beadwork-rnic
Specification, section 12.1). All their words are in the return FIFO, since
a packet is taken only once complete. Every other packet in the queue is
discarded in order, the packets taken but waiting in front of the egress
builder included, because a stopped egress starts no frame. A frame start
that comes in the first cycle of the stop or before it still streams its
packet. For each one the engine pops entries until it has seen
the fetch's word count or a cancel word, so every fetch is counted as
answered whether the channel finished it or cancelled it after a whole
number of pairs. A packet with no fetch is dropped at once. A stop ends
only with a lane clear, so a READ cut short by it is never resumed.

The channel sees the power fail through a synchronizer, after the engine, so
no cancel word reaches a packet that was complete when it was presented.
In the lane the engine takes the latch, the stop, the clear and its reset
from registers of its own, loaded in the same cycle as those of the
channel, the response queue and the READ job queue (beadwork-rnic
Microarchitecture, section 2).

7.2 Idle
--------

``read_idle`` is high when the fetch planner is idle, the packet queue is empty,
and no word is in the stage or the payload buffer. Under a stop it rises
once every fetch has been answered and discarded and the payload of every
started frame has been delivered, so the lane clear never cuts a frame
that the egress builder is sending, and it waits for nothing that a
stopped egress holds back. A job waiting in the table does not hold
``read_idle`` low. Outside a stop the signal is also low while a fetched
packet waits to be taken. The lane uses ``read_idle`` only during the lane
reset handshake.

7.3 Clear and reset
-------------------

``lane_clear`` empties the job table, the fetch planner, the packet queue, the
presentation register, the stream and the payload buffer in one cycle, and
the channel empties its fetch and return FIFOs in the same cycle. A job can
be taken in the next cycle. ``rst`` has the same effect. The contents of the
packet queue and of the kept pairs are not cleared, because nothing reads
them before they are written again.

8 Timing and Resources
======================

The engine was synthesized alone with Yosys (``synth_ecp5 -nowidelut``) and
placed and routed with nextpnr-ecp5 out of context for the LFE5U-85F, speed
grade 8, CABGA554, with the static placer and a 120 MHz target. The results
are listed below. ``make read-ooc`` repeats seed 1.

====== ========== ===== ===== ===== =============== === ============
Seed   Fmax (MHz) LUT4  CCU2C FF    TRELLIS_DPR16X4 EBR TRELLIS_COMB
====== ========== ===== ===== ===== =============== === ============
1      185.3      1,048 147   1,075 37              0   1,650
2      186.5
3      183.3
====== ========== ===== ===== ===== =============== === ============

TRELLIS_COMB is the logic cell count after placement, a CCU2C counting as
two. The packet queue sits in distributed RAM, one copy for each of its two
read ports, and so do the kept pairs. The slowest path on seed 1 runs from
the stream state through the pop decision and the next word count into its
registered comparison with zero.

Earlier versions were slower, as listed below for the same seeds.

===================================================== ============================
Version                                               Fmax (MHz), seeds 1, 2, 3
===================================================== ============================
pop decision from the unregistered word count         128.7 on seed 1
word count comparisons registered                     157.0, 151.9, 165.8
kept pairs in distributed RAM, size decision in plan  137.6, 153.8, 139.6
size decision moved into the select step              185.3, 186.5, 183.3
===================================================== ============================

In the first version the pop decision compared the word count in the same
cycle and fanned out into the enables of the kept pairs. In the third the
packet size, the pair count and the flag of a packet without a fetch formed
one chain in the plan step. Both chains now start from registers.

9 Verification
==============

``make read-lint`` runs Verilator with ``-Wall`` and reports nothing. The
engine also elaborates in Icarus, and in a short Icarus run kept outside the
repository its valid, ready and idle outputs carried no unknown value after
a reset. Under Verilator the engine asserts that every fetch is a run of
whole pairs of 2 to 258 words, that the reservation never exceeds
``READ_BUFFER_WORDS``, that no cancel word is popped inside a taken
packet, and that a frame start counts only a packet that was taken.

``make read-test`` runs the unit testbench of the engine, which answers
fetches from a memory image through a channel model with a 1,024-word return
FIFO. A model of the egress takes a presented packet into a stage of one or
two entries and pulses ``read_frame_start`` for the oldest staged packet once
the payload of the frame before it has been consumed, so a frame starts at
least one cycle after its take. The model takes nothing and starts no frame
while the lane is stopped. A model of the response queue drives
``response_head``. The bit of a job's slot rises three cycles after every
earlier job of its QP has had its last packet taken, and the bits of the
other slots are random.

The monitor checks every fetch, packet and payload word against the memory
image and the rules of sections 3 to 7. Its checks of the frame start and
of ``response_head`` are listed below.

=============================== ==============================================================
Signal or event                 Rule checked
=============================== ==============================================================
``read_payload_valid``          high only after the frame start of the packet being streamed
first payload word              at most 9 cycles after its frame start (section 6.2)
fetch of a job                  at least 2 cycles after the bit of its slot rose
``read_idle`` outside a stop    low while a taken packet waits for its frame start
packets staged at a stop        discarded, with none of their words present
=============================== ==============================================================

The cases are the sizes and offsets, the top of the memory, the longest
READ, the buffer room, the wait on the retired sequence, the QP order, the
interleaving of two QPs, a full job list, payload stalls, a power fail during
fetches and during a stream, a lane stop with clear, a reset, a random mix
and the cases of the frame start and ``response_head`` listed below.

=============================== ==============================================================
Case                            Rule
=============================== ==============================================================
frame_start_delay               24 READs whose frames start up to 865 cycles after the take
                                with seed 1, two packets staged at once
stop_staged                     lane stop with one packet staged, then with two staged behind
                                a streaming frame, which is completed
power_fail_staged               power fail with two packets staged, then with one staged
                                behind a streaming frame, which is completed
stop_frame_start                frame start in the cycle before a lane stop with a second
                                packet staged, and before a power fail with none
stop_frame_start_same_cycle     frame start in the first cycle of a lane stop with a second
                                packet staged, and of a power fail with none
response_head                   a job held by its bit for 800 cycles while jobs of two other
                                QPs fetch, and a second READ of a QP behind a slow egress
                                fetched only after the last take of the first
=============================== ==============================================================

The results of ``make read-test`` with seed 1 are listed below, from the
run on the commit that added the frame start in the first cycle of a stop
to the discard condition. The cases were also run by hand with seeds 2 and
3 on the testbench before that case joined the default run.

=============================== ==============================================================
Run                             Result
=============================== ==============================================================
every case, seed 1              10,202,132 passed, 0 failed in 2,583,304 cycles, with 9,360
                                frames started, 8 taken packets discarded and the first word
                                at most 8 cycles after its frame start
every case but the first-cycle  10,497,600 and 10,352,784 passed, 0 failed
stop, seeds 2 and 3
=============================== ==============================================================

Before the discard condition took the frame start of the same cycle,
``stop_frame_start_same_cycle`` failed: the engine discarded the started
packet and streamed the next staged one into its frame, and with none
staged its assertion that a frame start counts only a taken packet ended
the run. In the lane the egress takes its stop from a register loaded in
the same cycle as the engine's, so it starts no frame in that cycle.

A bring-up bench that is not kept in the repository checked every packet's
slot, PSN, part, size and payload against a memory image, every fetch
against the pair rule, the READ's range and the packet it belongs to, the
reservation against the return FIFO, the wait on the retired sequence, the
QP order and ``read_idle`` while a fetch is outstanding. It ran with random
stalls on every port, a level that lags by zero to two cycles, power fails
and lane stops at random points, READs that end at the top of the channel
and one READ of the whole 8 MiB across the PSN wrap. It passed with seeds 1
to 5. With a level three cycles late it failed, as it should, on seed 1.

Three faults were planted in copies of the RTL: a kept pair never written,
the QP order check removed, and the words of taken packets left out of the
completeness test. The bring-up bench failed on each, with 350, 299 and 540
or more failed checks, and the last also tripped the engine's assertion on a
cancel word inside a taken packet. The unit testbench failed on each as well,
with 283, 114 and 22 failed checks.

Three further faults were planted in copies of the engine kept outside the
repository, and the default run of the unit testbench with seed 1 failed on
each, as listed below with the failed checks of each case.

============================================== ==============================================
Fault                                          Failing cases
============================================== ==============================================
payload streamed from the take, not from the   buffer_room 56, payload_stalls 13, random 143,
frame start                                    frame_start_delay 689, stop_staged 10,140,
                                               power_fail_staged 10,269, stop_frame_start 5,191
``response_head`` ignored                      sizes 9, same_qp_order 3, payload_stalls 13,
                                               lane_stop_clear 1, random 139,
                                               frame_start_delay 12, response_head 8
staged packets not discarded under a stop      stop_staged 6, power_fail_staged 6,
                                               stop_frame_start 2
============================================== ==============================================
