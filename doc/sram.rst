============================
beadwork-rnic SRAM Channel
============================

1 Design
========

Each lane owns one SRAM channel, which places the lane's writes into a
2M × 36 pipelined no-bus-latency (ZBT) SRAM in sequence order, executes the
lane's atomics and fetches the words of its READs. The channel has a front
end in the core clock (``clk``, 90 MHz) and a back end in the SRAM clock
(``sram_clk``, 150 MHz). A lane controller in the core clock runs the lane
reset handshake.

The front end, ``channel_dispatch``, takes one dispatch record at a time from
the sequencer. For a copy record it reads the payload from the ingress
payload ring, shifts it to the channel byte offset and pushes a header word
and the data words into the command FIFO. It frees the payload ring in
record order and keeps the drain credit count.

The back end moves each entry from the command FIFO into the ordered write
queue, a 2,048-word memory in the SRAM clock. An entry is appended, and so
becomes globally visible, in the cycle its last data word is written into
the queue. The ZBT controller retires the appended entries strictly in order,
one data word per SRAM cycle, and an entry is retired once its last data
word has been written at the SRAM pins. Three counters cross back to the
core clock as Gray codes: the visible sequence, the retired sequence and the
returned credits.

An atomic travels through the command FIFO like a write. The atomic engine
takes it at the tail of the write queue, holds the tail while it runs, finds
the original value of the pair in the queue or in the SRAM, appends the new
value as an entry of its own and returns the original value through the
result FIFO. A READ fetch crosses to the SRAM clock in the fetch FIFO. The
ZBT controller interleaves its reads with retirement one aligned pair at a
time, and the fetched words return to the core clock through the read return
FIFO, which is the lane's READ packet buffer.

The modules are listed below.

======================= ============ ==============================================
Module                  Clock        Job
======================= ============ ==============================================
``sram_channel``        both         channel top level, link synchronizers
``channel_dispatch``    ``clk``      payload copy and alignment, drain marker,
                                     payload ring release, credit count
``channel_fifo``        both         command and fetch FIFOs, core to SRAM clock
``return_fifo``         both         read return and result FIFOs, SRAM to core
                                     clock
``write_queue``         ``sram_clk`` entry moves, ordered write queue, entry list,
                                     visible sequence, append probes
``queue_memory``        ``sram_clk`` queue storage in four EBRs
``atomic_engine``       ``sram_clk`` entry search, forwarding, compare and add,
                                     atomic entries, atomic credits
``fetch_engine``        ``sram_clk`` fetch commands into pair requests, cancels
``zbt_controller``      ``sram_clk`` slot plan, retirement, reads, SRAM pins,
                                     retired sequence, returned credits, sleep
``channel_link``        ``sram_clk`` SRAM end of the lane reset handshake and of
                                     the power-fail drain
``counter_crossing``    both         Gray counter, synchronizer and decoder
``lane_control``        ``clk``      lane reset handshake, failed lane
======================= ============ ==============================================

2 Ports
=======

2.1 SRAM channel
----------------

The ports of ``sram_channel`` are listed below. The SRAM pins are
single-rate signals that the top level places in I/O registers, so every pin
changes one ``sram_clk`` cycle after the port.

=============================== ===== ============ ==============================================
Port                            Dir   Clock        Meaning
=============================== ===== ============ ==============================================
``clk``, ``rst``                in                 core clock and synchronous active-high reset
``dispatch``                    in    ``clk``      ``dispatch_t`` record
``dispatch_valid``              in    ``clk``      record present
``dispatch_ready``              out   ``clk``      record taken
``payload_address[10:0]``       out   ``clk``      payload ring read address
``payload_data[31:0]``          in    ``clk``      ring word, one cycle after its address
``payload_free[11:0]``          out   ``clk``      ring pointer with wrap bit, words before it free
``credits_available[11:0]``     out   ``clk``      drain credits free, 0 to 2,048
``credit_take``                 in    ``clk``      pulse, take ``credit_count`` credits
``credit_count[8:0]``           in    ``clk``      credits taken with ``credit_take``
``visible_seq[23:0]``           out   ``clk``      last sequence appended to the write queue
``retired_seq[23:0]``           out   ``clk``      last sequence retired to the SRAM
``power_fail_latched``          in    ``clk``      latched power-fail event
``clear_request``               in    ``clk``      lane clear requested, from ``lane_control``
``lane_failed``                 in    ``clk``      lane failed, from ``lane_control``
``channel_idle``                out   ``clk``      every write and atomic retired, every fetch
                                                   answered, section 4.3
``link_ack``                    out   ``clk``      SRAM end has cleared, synchronized
``link_alive``                  out   ``clk``      SRAM end paired with the core since its reset
``link_fresh``                  out   ``clk``      SRAM end reset since the last handshake
``drained``                     out   ``clk``      SRAM parked after a power-fail drain
``fetch_valid``                 in    ``clk``      fetch command present
``fetch_ready``                 out   ``clk``      fetch FIFO has room
``fetch_word_addr[20:0]``       in    ``clk``      first word, even
``fetch_word_count[8:0]``       in    ``clk``      words, even, 2 to 258
``read_return_data[31:0]``      out   ``clk``      one fetched word, in address order
``read_return_cancel``          out   ``clk``      with valid, the fetch ended early
``read_return_valid``           out   ``clk``      word or cancel present
``read_return_ready``           in    ``clk``      read engine takes it
``read_return_level[10:0]``     out   ``clk``      words and cancels readable now
``atomic_result[63:0]``         out   ``clk``      original value of the pair
``atomic_result_valid``         out   ``clk``      result present
``atomic_result_ready``         in    ``clk``      sequencer takes it
``sram_clk``, ``sram_rst``      in                 SRAM clock and synchronous active-high reset
``sram_address[20:0]``          out   ``sram_clk`` word address
``sram_byte_write_n[3:0]``      out   ``sram_clk`` byte write enables, active low
``sram_chip_enable_n``          out   ``sram_clk`` chip enable, active low
``sram_write_enable_n``         out   ``sram_clk`` write enable, active low
``sram_output_enable_n``        out   ``sram_clk`` output enable, active low, low in the two cycles
                                                   after each read command
``sram_advance``                out   ``sram_clk`` ADV/LD, held low so that every cycle loads
``sram_clock_enable_n``         out   ``sram_clk`` clock enable, active low, held low
``sram_sleep``                  out   ``sram_clk`` ZZ
``sram_dq_out[35:0]``           out   ``sram_clk`` write data and parity
``sram_dq_drive``               out   ``sram_clk`` DQ output enable
``sram_dq_in[35:0]``            in    capture      read data from the capture flops
``probe_append_valid``          out   ``sram_clk`` a data word entered the write queue
``probe_append_word_addr``      out   ``sram_clk`` its word address, 21 bits
``probe_append_data[31:0]``     out   ``sram_clk`` its data
``probe_append_enable[3:0]``    out   ``sram_clk`` its byte enables, bit 3 for bits 31:24
=============================== ===== ============ ==============================================

The parameters are listed below. The defaults are the values used in the
design.

===================== ======= ================================================
Parameter             Default Meaning
===================== ======= ================================================
``QUEUE_WORDS``       2048    ordered write queue, words of 36 bits
``ENTRY_DEPTH``       16      entry list slots, three kept in reserve
``FIFO_DEPTH``        32      command FIFO, words of 36 bits
``WAKE_CYCLES``       16      SRAM cycles from ZZ low to the first command
``SRAM_READ_LATENCY`` 2       SRAM read latency in cycles, section 6.5
===================== ======= ================================================

The sizes taken from ``rnic_pkg`` are ``FETCH_FIFO_DEPTH`` (8 fetch
commands), ``READ_BUFFER_WORDS`` (1,024 words in the read return FIFO),
``RESULT_FIFO_DEPTH`` (32 results) and ``ATOMIC_CREDITS`` (32).

2.2 Lane controller
-------------------

The ports of ``lane_control`` are listed below. All are in the core clock.

======================== ===== ===================================================
Port                     Dir   Meaning
======================== ===== ===================================================
``clk``, ``rst``         in    core clock and synchronous active-high reset
``lane_reset_request``   in    pulse from the management block, start a handshake
``lane_reset_busy``      out   handshake in progress
``lane_stop``            out   the sequencer executes no command and drops each
``lane_clear``           out   one-cycle pulse, every lane unit clears
``clear_busy``           in    OR of the lane units' clear in progress
``lane_failed``          out   sticky, to the flush table and the channel
``clear_request``        out   to ``sram_channel``
``channel_idle``         in    from ``sram_channel``
``link_ack``             in    from ``sram_channel``
``link_alive``           in    from ``sram_channel``
``link_fresh``           in    from ``sram_channel``
======================== ===== ===================================================

3 Command Format
================

3.1 Dispatch record
-------------------

The sequencer passes one ``dispatch_t`` per request in arrival order. A
record with ``copy`` low and an operation other than ``CHANNEL_ATOMIC`` only
releases its payload. A copy record and an atomic record carry a
``channel_command_t`` whose fields are used as follows.

================= ===========================================================
Field             Use
================= ===========================================================
``op``            ``CHANNEL_WRITE`` for a copy record, ``CHANNEL_ATOMIC`` for
                  an atomic record
``seq``           write sequence number, one above the previous copy or
                  atomic record
``word_addr``     channel word address of the first word, the even word of
                  the pair for an atomic
``word_count``    words written, 1 to 257, or 2 for an atomic
``first_enable``  byte enables of the first word, not used for an atomic
``last_enable``   byte enables of the last word, not used for an atomic
================= ===========================================================

An atomic record has ``copy`` low and carries ``atomic_op``, ``swap_add``
and ``compare``. Its ``payload_end`` releases whatever an ATOMIC WRITE left
in the payload ring. The front end tells an atomic record from a release by
the operation alone, so a release must never carry ``CHANNEL_ATOMIC``.

A one-word write is enabled on the bytes set in both ``first_enable`` and
``last_enable``. Words between the first and the last are written whole. The
record's ``payload_start``, ``payload_end`` and ``first_offset`` locate the
payload. Its ``payload_bytes`` and the enables must agree with
``word_count``, which the testbench asserts.

3.2 Command FIFO words
----------------------

The command FIFO is 36 bits wide. Each write occupies one header word and
``word_count`` data words, and each atomic one header word and four operand
words. The back end tells them apart by counting. The words are laid out as
below.

============== ============ ===============================================
Word           Bits         Content
============== ============ ===============================================
header         35:34        ``op``
header         33:30        zero for a write, ``atomic_op`` in 33:32 for an
                            atomic
header         29:21        ``word_count``
header         20:0         ``word_addr``
data           35:32        byte enables, bit 35 for data bits 31:24
data           31:0         data, byte ``k`` in bits ``31-8k`` to ``24-8k``
operand 1 to 4 35:32        zero
operand 1 to 4 31:0         ``swap_add[63:32]``, ``swap_add[31:0]``,
                            ``compare[63:32]``, ``compare[31:0]``
drain marker   35:34        ``CHANNEL_DRAIN``, other bits zero
============== ============ ===============================================

3.3 Fetch and return words
--------------------------

A fetch command crosses in the fetch FIFO as 30 bits, ``fetch_word_count``
in bits 29:21 and ``fetch_word_addr`` in bits 20:0. The read return FIFO
is 33 bits wide. Bit 32 marks a cancel word, and bits 31:0 hold a fetched
word in channel byte order, or zero in a cancel word. The result FIFO holds
the 64-bit original value, word ``2m`` in bits 63:32.

4 Front End
===========

4.1 Payload copy
----------------

``channel_dispatch`` holds at most one record, which bounds the uncopied
credited words at a power-fail latch to this record and the one waiting at
the sequencer (beadwork-rnic Performance Budgets, section 4.2). It takes a
copy record in a cycle where it is idle and ``power_fail_latched`` is low. A
copy record then takes one cycle for its header and one cycle per data word,
and the copy stalls only while the command FIFO is full.

A release (``copy`` low) is taken in every cycle in which no copy is in
progress, whatever the state. This includes the cycles while the drain
marker waits, every cycle after it has been pushed and the whole lane clear,
so ``dispatch_ready`` depends on the ``copy`` bit of the offered record. The
sequencer drops every command of a stopped lane and releases its payload
(beadwork-rnic Range Tracker, Flushes and Sequencer, section 5.4). Those
releases must keep moving under a power fail, because the stages ahead of
the sequencer finish their clear only once they are empty, and the
power-fail latch can still be set when the handshake reaches its clear.

The payload ring returns a word one cycle after its address. The first
payload byte is byte 0 of word ``payload_start``, and it moves to byte
``first_offset`` of the first channel word. With ``o = first_offset``,
channel word ``j`` is made of bytes ``4 - o`` to 3 of payload word
``j - 1`` followed by bytes 0 to ``3 - o`` of payload word ``j``. Bytes
outside the payload are not enabled, and their value is undefined. The byte
order is given in the beadwork-rnic Specification, section 5.

When the last data word of a record has been pushed, or at once for a
release or an atomic, ``payload_free`` moves to the record's
``payload_end``. The ring is therefore freed strictly in record order, and
only this stage frees it.

An atomic record is taken like a copy record, in a cycle where the front end
is idle and ``power_fail_latched`` is low. The front end then pushes the
atomic header and the four operand words, one per cycle.

4.2 Drain credits
-----------------

Each channel holds 2,048 drain credits, each standing for one SRAM cycle of
channel work (beadwork-rnic Specification, section 6.3). The sequencer checks
``credits_available``, then pulses ``credit_take`` with ``credit_count``
before it passes the record. A write takes one credit per data word. An
atomic takes ``ATOMIC_CREDITS`` (32), its worst channel time (section 5.6).
Retirement returns two of them, with the two write cycles of its entry or
the two cycles of a failed compare's empty entry, and the atomic engine
returns the other 30, one in each SRAM cycle in which retirement returns
none, once the entry has been appended. Every credit taken comes back. An
empty entry that retired in one cycle would lose a credit for good on every
failed compare (Pipeline Model of Lane Ordering, section 4.4).

The front end counts the credits taken in a 12-bit counter. The back end
returns credits in a 12-bit Gray counter that steps at most once per
``sram_clk``. ``credits_available`` is
2,048 less the taken count plus the returned count, modulo 4,096, and it is
registered with the take of the same cycle already applied. An assertion
checks that the outstanding count never exceeds 2,048.

Every credited word has a place in the ordered write queue, because a word
leaves the queue before its credit is returned, and an assertion checks that
the queue never holds more than 2,048 words. The command FIFO is small and
has a full flag, and headers share it with their data, so no header credit
is needed. The entry list of the queue has 16 slots, of which 13 are used
because its full flag is registered and one entry may be in the write
stage. A slot is held until its entry has retired (section 5.3). A move
waits while the list is full. Neither wait slows retirement, because it
happens only while the queue holds entries to retire.

4.3 Idle channel
----------------

``channel_idle`` is high when no record is being copied or sent, no copy or
atomic record is offered, no drain marker is waiting, the visible and
retired sequences both equal the sequence of the last copy or atomic record,
either every credit has returned or the channel has drained after a power
fail, and every fetch sent has been answered. An offered release does not
hold it low, so the handshake is not delayed by the releases of a stopped
lane. An atomic keeps it low until its entry has retired and the engine has
returned its credits. The core counts the fetches it sends, and the SRAM end
counts the fetches it answers in a 5-bit Gray counter (section 7.1).

An assertion checks that all 2,048 credits are back once both ends have been
idle for 16 core cycles with no credit owed by the engine. After a drain the credits of a record that was credited but
never dispatched do not return, and the lane clear restores them.

5 Write Queue and Atomic Engine
===============================

5.1 Entry moves
---------------

``write_queue`` takes one command FIFO word per SRAM cycle. A header starts
an entry once the entry list has room. The read side of the command FIFO
keeps its valid flag and a copy of bits 35:21 of the head word in flops, so
the mover decodes a header from flops, and its valid trails the write
pointer by one SRAM cycle more than the synchronizer alone. The mover holds
its readiness for a word and the room for a header (header state, no drain
marker seen, room in the entry list) in flops that are loaded with the
values they take in the next cycle, so the FIFO pop is one gate from flops
and no cycle is added. Each data word passes a write stage
and is written into the queue memory one cycle after it leaves the FIFO,
which keeps the FIFO compare away from the EBR inputs. The append probes
show every word in the cycle it is written. In the cycle the last data word
is written, the entry (its first word address, its word count and a flag for
a single word) is added to the entry list, and the visible sequence steps by
one at the end of that cycle. A header cycle separates every two entries, so
the visible sequence never steps in two consecutive cycles.

An atomic header is taken like a write header, once the entry list has
room, and the atomic engine starts in the next cycle, when the entry ahead
of it has been appended. The mover passes the four operand words to the
engine and then waits for the engine's two entry words, which it writes
through the write stage like data words. The tail of the queue is therefore
held for the whole atomic, and the engine's entry is appended with its
second word.

The queue memory is 2,048 words of 36 bits in four EBRs, each 2,048 × 9. The
mover writes port A and the ZBT controller reads port B, both in the SRAM
clock. Port B uses the EBR output register, so read data comes two edges
after its address. Without that register the EBR clock-to-output alone is
4.25 ns, which leaves nothing of the 5 ns period the SRAM clock is closed
at. Yosys never infers the register, so ``queue_memory`` places the DP16KD
cells itself in synthesis and holds an equivalent memory for simulation.
``read_slang`` must then be given the declaration of DP16KD with its
parameters, which ``make sram-ooc`` takes from the Yosys cell library. The
atomic engine reads forwarded words through port B in two cycles that the
ZBT controller plans for it (section 6.4).

The visible sequence counts appends and does not load ``seq`` from the
command. The front end asserts that each copy or atomic record's sequence is
one above the previous one, so the count and the sequence numbers agree.

5.2 Drain marker, aborted moves and discarded words
---------------------------------------------------

A drain marker stops the mover until the SRAM wakes from the drain
(section 8). A reset of either side of the command FIFO aborts an entry
whose data words are still arriving, and an atomic whose entry has not been
appended. Its words are dropped from the queue memory and the entry is never
appended, although its probes may already have been shown. The read side
of the FIFO reset is registered once more in the SRAM clock before it
reaches the mover, and the abort is a flop of its own, so the reset path
does not reach the mover's enables.

While the SRAM end clears (section 9.1) the mover drops every word it finds
in the command FIFO. A record that the front end cut short when the lane
stopped pairing may have left its header and some data words there, and
they must never be read as the start of a later record.

5.3 Entry list
--------------

The entry list holds 16 entries in distributed RAM, each written in the
cycle its entry is appended. It has two copies with one read port each. The
head copy gives the ZBT controller the first word address, the word count, a
flag for a single word, a flag for an atomic entry and a flag for an empty
entry. The search copy gives the atomic engine the first and last pair of
the entry, whether the first word is odd, whether the entry writes its
first pair and its last pair whole, and the queue position of its first
word. A slot is freed when its entry retires, not when it is issued, so
every unretired entry can be searched, and the full flag counts unretired
entries. The valid flag of the head and the full flag are flops that step
with the pointers and the unretired count, and an assertion checks each
against the count it stands for.

5.4 Atomic engine
-----------------

The engine runs one atomic at a time on its pair ``m`` (words ``2m`` and
``2m + 1``) and proceeds as follows.

1. With no unretired entry it requests its SRAM read in its first cycle.
   Otherwise it reads the search copy of every unretired entry, youngest
   first, one per cycle, and compares each over the next two cycles.
2. The youngest entry that overlaps the pair decides. If it writes both
   words whole, the engine forwards them from the queue memory. If it
   overlaps in part, the engine waits until that entry has retired and then
   reads the SRAM. With no overlap the engine reads the SRAM.
3. Once the original value and the four operands are in, the low halves are
   compared and added in one cycle, and the high half of the sum and the
   two entry words are formed in the next.
4. The mover takes the two entry words, and the entry is appended with the
   second. In the cycle of the append the original value is pushed into the
   result FIFO and the engine starts to return its credits.

Nothing is appended while the engine runs, so no slot of the entry list and
no word of the queue memory changes. An entry that retires during the search
is still read correctly, its forwarded words are still in the queue memory,
and a partial overlap that has retired needs no wait. The engine never reads
the SRAM while a queued write overlaps its pair, because entries retire in
order. The entry written by each operation is listed below. The result is
the original value in every case.

============================ ==================================================
Operation                    Entry appended
============================ ==================================================
``ATOMIC_CSWAP``, equal      ``swap_add``
``ATOMIC_CSWAP``, not equal  empty entry, two words with no byte enabled
``ATOMIC_FADD``              original plus ``swap_add``, modulo 2^64
``ATOMIC_WRITE``             ``swap_add``
============================ ==================================================

The empty entry carries the atomic's sequence number. It is appended, shows
two append probes with enable 0 and retires in two cycles like any other
entry, writing nothing (Specification, section 9.3).

5.5 Results
-----------

The result FIFO holds ``RESULT_FIFO_DEPTH`` (32) results of 64 bits in
distributed RAM and crosses to the core clock like the read return FIFO
(section 6.6). Results leave it in dispatch order. At most
``RESPONSE_SLOTS`` (32) atomics are in flight, so it never fills, and an
assertion checks that no result is pushed into a full FIFO.

5.6 Credits and channel time
----------------------------

An atomic takes ``ATOMIC_CREDITS`` (32) credits, and 32 SRAM cycles is the
longest the channel spends on one atomic from the cycle its header reaches
the head of the command FIFO to its retirement, with nothing ahead of it in
the queue. The engine returns its 30 credits one per SRAM cycle in which
retirement returns none, which keeps the returned-credit count to one step
per cycle. Every credit taken therefore stands for one SRAM cycle of
channel work, reads included, and the drain bound follows from the credits
alone (beadwork-rnic Design Review, DR-13).

The worst case is worked out below. Cycle 0 is the cycle the header is
taken. It assumes a fetch stream that takes every cycle it can, which costs
one cycle at the engine's read and three at its first write.

=========== ===============================================================
Cycle       Event
=========== ===============================================================
0           header taken from the command FIFO
1           engine starts and requests its read, a fetch pair is in its
            first read
2           read pair planned
3, 4        engine's two reads issued
6, 7        read commands at the port
11, 12      words registered from ``sram_dq_in`` (section 6.5)
13, 14      compare and add
15, 16      entry words taken by the mover
17          entry appended
18          entry at the head of the list, a fetch pair planned ahead of it
19 to 21    fetch pair and the idle turnaround cycle
22, 23      atomic's two words issued
29          second word complete, the entry retires
=========== ===============================================================

The entry retires in cycle 29, three cycles inside ``ATOMIC_CREDITS``. With
no fetch the same atomic retires in cycle 25. An assertion checks the 32 cycles
for every atomic that reaches the head of the command FIFO with no
unretired entry ahead of it while the SRAM is serving. Earlier entries
retire while the engine searches, so an atomic behind them adds no more
than its own 32 cycles.

6 ZBT Controller
================

6.1 Retirement
--------------

``zbt_controller`` issues one data word per SRAM cycle while the slot plan
gives the cycle to retirement (section 6.4). The oldest entry of the list
waits in a set of next registers, so the issue decision reads only flops.
The write mode while serving is kept in a flop of its own, loaded with the
next mode and the next sleep state, so the issue and the pop of the entry
list are each one gate from flops. After the last word of an entry the controller continues with the
first word of the next entry in the next cycle, so writes follow each other
with no idle cycle once an entry is waiting. An entry appended to an empty
list is issued two cycles after its append. Each issued word is read from
the queue memory and goes out as one write command three cycles later.

Every command loads its own address (ADV/LD low), with CE and WE low and the
byte write enables taken from the word's enables. The write data follows on
DQ two cycles after the command. The byte lanes and parity follow the
beadwork-rnic Specification, section 5, where lane ``b`` is
``DQ[9b+7:9b]`` with even parity on ``DQ[9b+8]``. The parity bit is written
with every enabled byte. DQ is driven only in write data cycles. A word of
an empty entry issues no command and keeps CE high, but it takes its
retirement cycle and returns its credit like any other word. Its flag comes
with the entry, so CE and WE do not wait for the queue word.

A word is complete when the SRAM has sampled its data. The controller
counts it in the cycle after it leaves ``sram_dq_out``, which is the cycle
its data is at the pins and the SRAM clock edge in the middle of that cycle
samples it. At the end of that cycle one credit returns, and for the last
word of an entry the retired sequence steps by one.

6.2 Cycle schedule
------------------

The schedule below shows entry A of two words (sequence ``n``) and entry B
of one word (``n + 1``), both already in the command FIFO while the queue is
empty and no fetch is waiting. The columns are ``sram_clk`` cycles. Port rows show the value during
the cycle, the pin rows show the same signals after the I/O registers, and
the counter rows show the value the Gray registers hold.

=================== === === === === === === === === === === === === === === ===
Signal              0   1   2   3   4   5   6   7   8   9   10  11  12  13  14
=================== === === === === === === === === === === === === === === ===
FIFO word taken     hA  A0  A1  hB  B0
queue write, probe          A0  A1      B0
visible sequence    n-1 n-1 n-1 n-1 n   n   n+1 n+1 n+1 n+1 n+1 n+1 n+1 n+1 n+1
next registers                          A       B
word issued                             A0  A1  B0
queue read data                                 A0  A1  B0
CE, WE, A, BW port                                  A0  A1  B0
DQ port, driven                                             A0  A1  B0
CE, WE, A, BW pin                                       A0  A1  B0
DQ pin                                                          A0  A1  B0
returned credits    c   c   c   c   c   c   c   c   c   c   c   c   c+1 c+2 c+3
retired sequence    n-1 n-1 n-1 n-1 n-1 n-1 n-1 n-1 n-1 n-1 n-1 n-1 n-1 n   n+1
=================== === === === === === === === === === === === === === === ===

The header cycles (hA, hB) are the only cycles the mover spends outside data
words. A word issued in cycle ``t`` is counted in cycle ``t + 7``, and a
single-word entry written in cycle ``t`` into an empty queue is issued in
cycle ``t + 2``. A and B retire back to back although B was appended after A
was issued.

6.3 Pins in reset and sleep
---------------------------

The controller takes ``sram_rst`` through a register of its own, so its
command outputs are CE, WE and OE high, every byte write enable high,
ADV/LD and the clock enable low and ZZ low from the second ``sram_clk`` edge
after ``sram_rst`` asserts, and the pins follow at the third, for the rest
of the reset. A write command that reaches the pins at the first or second
edge is followed by its own data, because the three data stages have no
reset, and DQ is released after the last such word. Without this the SRAM
would write an undriven bus into the enabled bytes of up to two words when
a reset cuts a write burst short. A later write command is dropped.

When the controller parks after a drain it holds CE high for three cycles
after the last write data has been counted, one of them for its registered
idle flag, and then raises ZZ. When it wakes it
lowers ZZ and issues no command for ``WAKE_CYCLES`` cycles, an assumed
recovery time of 107 ns.

6.4 Slot plan
-------------

The controller decides the use of each SRAM cycle one cycle ahead in one-hot
mode flops, so the issue, the addresses and the queue read port are driven
from flops. The modes are listed below.

===================== =========================================================
Mode                  Cycle
===================== =========================================================
write                 a write word when one is waiting, otherwise idle
turn                  idle, between a read and a write in either order
read first            first read of an aligned pair, for a fetch or the engine
read second           second read of the same pair
forward first         queue read of word ``2m`` for the engine, no SRAM command
forward second        queue read of word ``2m + 1``
===================== =========================================================

The next mode is chosen by the rules below, in order of priority.

1. The second cycle of a pair follows its first, and the second word of an
   atomic or empty entry follows its first.
2. The engine's forwarding pair, then the engine's SRAM read.
3. A fetch pair, once four write words have been issued since the last fetch
   pair, or at once when no write is waiting.
4. A write word.

A read never follows a write in the next cycle, nor a write a read, and a
turn cycle is placed between them. The read-to-write turn gives DQ the idle
cycle of the beadwork-rnic Interface Timing Budgets, section 3.4. The
write-to-read turn costs one cycle per pair. Without it the SRAM would
launch the read word on the edge that samples the last write word
(section 6.5), while the FPGA still drives that word, and the no-idle case of
section 3.4 of the budgets assumes a launch one edge later.

Because pairs and atomic entries are never split, a READ sees a pair
written by an atomic either entirely before or entirely after it
(beadwork-rnic Design Review, DR-11).

When writes and fetches both wait, the plan repeats every eight cycles as
four writes, a turn cycle, two reads and a turn cycle, so writes keep half
of the cycles and a fetch stream gets 150 MB/s. A fetch stream with no write
waiting takes every cycle. The grants are decoded from the mode flops in the
first cycle of a pair, and the plan takes no decision in that cycle, so a
request still standing then is not seen.

6.5 Read capture
----------------

A read command at the port in cycle ``t`` reaches the pins at the edge that
ends the cycle, and the SRAM samples it half a period later.
``SRAM_READ_LATENCY`` counts SRAM edges from the command to the edge at which
its data is sampled, so the SRAM launches the word on the edge before that
one. The capture flops take the word 0.83 ns after the ``sram_clk`` edge that
starts cycle ``t + 2 + SRAM_READ_LATENCY``, and it is registered from
``sram_dq_in`` at the edge that starts cycle ``t + 3 + SRAM_READ_LATENCY``
(beadwork-rnic Interface Timing Budgets, section 3.3), which is cycle
``t + 5`` for the pipelined part. The parity bits are not registered. A tag for every read and every cancel word
travels the same cycles, so each registered word is matched with its fetch
or with the engine. OE is low in the two cycles after each read command at
the port and high otherwise.

6.6 Fetches and the read return FIFO
------------------------------------

``fetch_engine`` takes one fetch command at a time from the fetch FIFO and
requests its pairs in address order. Each pair is issued as two reads in
consecutive cycles, and its words enter the read return FIFO in order. The
answered count (section 7.1) steps with the last word of each fetch.

Once the power-fail level has arrived through its synchronizer, no further
pair is planned and a pair already planned is completed. The fetch in
progress, and every fetch still in the FIFO or arriving later, is then
answered with one cancel word after the words of its issued pairs. A cancel
word needs no SRAM cycle. It takes a tag in any cycle without a read, so it
reaches the FIFO after the words ahead of it. While the SRAM end clears,
every fetch is dropped unanswered.

The read return FIFO holds ``READ_BUFFER_WORDS`` (1,024) words of 33 bits in
two EBRs, written in the SRAM clock and read in the core clock, where the
head word is fetched ahead into the EBR read register. It never refuses a
word. The read engine reserves room before it issues a fetch, and an
assertion checks that no word is pushed into a full FIFO.
``read_return_level`` is the synchronized write pointer less the words
consumed, registered with the pops of the same cycle already counted, so it
never lags the consumer's pops. It counts only words already in the FIFO,
and ``read_return_valid`` can rise a cycle after the level while the head
word is fetched.

7 Counters and Crossings
========================

7.1 Gray counters
-----------------

Each of the three counters is a binary counter with a Gray register beside
it in the SRAM clock. The core clock samples the Gray register through two
flops, decodes it into a register and loads the decoded value into its
output register while tracking is enabled. The counters are listed below.

===================== ====== ============== ================================================
Counter               Bits   Reset value    Steps
===================== ====== ============== ================================================
visible sequence      24     0xFF_FFFF      one per appended entry
retired sequence      24     0xFF_FFFF      one per retired entry
returned credits      12     0              one per retired SRAM cycle, or one per cycle
                                            without retirement while the engine owes
                                            credits
answered fetches      5      0              one per fetch answered
===================== ====== ============== ================================================

Every step is by one, and at most one step is made per ``sram_clk``, so
every sample the core takes is a value the register really held, provided
the routed delays of the bits differ by less than one SRAM period. The one
step rule is asserted on every Gray register outside reset and clear. A
failed compare's empty entry is appended and retired in its own cycles like
any other entry.

7.2 Tracking
------------

The core's copies stop tracking while ``link_alive`` is low, while
``clear_request`` is high and while ``link_ack`` is high, and they hold
their last value. A reset of the SRAM side changes its Gray registers and
clears its alive flag at the same edge. The Gray path has one more register
than the alive path, so the held copies never take a sample from the jump.
During a clear the copies are loaded with the reset values, and tracking
resumes only after ``link_ack`` has fallen, long after the SRAM end's values
settled.

7.3 Lag
-------

A core copy is loaded four core edges after the Gray register changes at the
latest, and the change may fall just after a core edge, so a copy trails its
source by at most five core cycles (55.6 ns, or 8.3 SRAM cycles). In that
time the visible sequence moves at most 5 steps, because every entry has a
header cycle, and the retired sequence and the returned credits at most 9
steps. A write that has not retired holds at least one credit, so it can
never read as retired while the 2,048 credits and a lag of 9 steps stay
within half of the 2^24 sequence space (Pipeline Model of Lane Ordering,
section 4.3). The same lag enters the scrubber bound of section 4.2 of that
document, where it is negligible. The testbench measures the lag of every
copy in every core cycle and checks it against these figures. The largest
lags measured were 4 steps of the visible sequence, 7 of the retired
sequence and 8 of the returned credits.

7.4 Crossings
-------------

The crossings of the channel are listed below.

======================== ============== ============== ==========================================
Signal                   From           To             Method
======================== ============== ============== ==========================================
command FIFO words       ``clk``        ``sram_clk``   dual-clock FIFO, distributed RAM, Gray
                                                       pointers, each direction two flops
fetch FIFO words         ``clk``        ``sram_clk``   the same
read return FIFO words   ``sram_clk``   ``clk``        dual-clock FIFO, EBR, Gray pointers, each
                                                       direction two flops
result FIFO words        ``sram_clk``   ``clk``        dual-clock FIFO, distributed RAM, Gray
                                                       pointers, each direction two flops
answered fetches         ``sram_clk``   ``clk``        Gray counter, two flops
visible sequence         ``sram_clk``   ``clk``        Gray counter, two flops
retired sequence         ``sram_clk``   ``clk``        Gray counter, two flops
returned credits         ``sram_clk``   ``clk``        Gray counter, two flops
``power_fail_latched``   ``clk``        ``sram_clk``   level, two flops
``clear_request``        ``clk``        ``sram_clk``   level held until acknowledged, two flops
ack, alive, fresh        ``sram_clk``   ``clk``        levels, two flops each
parked                   ``sram_clk``   ``clk``        level, two flops, gives ``drained``
FIFO resets              both           both           OR of both resets, released per clock by
                                                       ``reset_sync``, registered once more in
                                                       ``sram_clk`` before the mover and the
                                                       fetch engine
======================== ============== ============== ==========================================

8 Power-Fail Drain
==================

8.1 Sequence
------------

In the cycle ``power_fail_latched`` is seen, the front end takes no more
copy records, and it still takes releases. It finishes the copy in progress
and then pushes the drain marker. The SRAM end retires every entry ahead of
the marker. When the marker has been taken and the last word is complete,
it parks the SRAM (CE high, then ZZ high) and reports ``drained``. READ
fetches stop when the SRAM end sees the latched level through its two flops,
and every fetch not finished is answered with a cancel word (section 6.6).
An atomic taken before the latch is ahead of the marker and is executed,
its SRAM read included. When the SRAM end is not paired with the core
(``link_alive`` low) it cannot receive a marker, so it parks once the level
arrives and its queue is empty.

The credits of a write are taken in the cycle in which the front end takes
its copy record, and both units see the same ``power_fail_latched``. A write
credited before the latch is therefore already in the front end, is copied
ahead of the marker and is retired by the drain. A write that was not
credited by then takes no credits. The sequencer holds it under the latch
and drops it when the lane stops, sending a release in place of its copy
record, so nothing of it reaches the SRAM and it is never acknowledged. A
record that was credited but not taken would keep its credits out until the
lane clear, which is why the sequencer never separates the take of the
credits from the take of the record. A copy that the clear cuts short
leaves its header and some data words in the command FIFO, and the SRAM end
discards them during the clear (section 5.2).

The SRAM stays parked until the SRAM end has cleared during a lane reset
handshake and the level has fallen. It then lowers ZZ and, after
``WAKE_CYCLES``, serves the command FIFO again. The power-fail latch falls
only once a lane reset has been requested for every lane, so a lane whose
handshake ends first waits parked for the latch, and its sequencer holds
commands until the latch falls.

8.2 Bound
---------

The drain must end within the 20 µs of the beadwork-rnic Specification,
section 12.2, of which 1.0 µs is given to the synchronizer and filter. With
C credited cycles outstanding at the latch, of which U words are not yet
copied, the drain ends at the later of C cycles of 150 MHz and the copy of
the U words at 90 MHz followed by the retirement of the last entry, plus the
crossing and the pipeline. With C at most 2,048 and U at most 514 this is
13.65 µs against 7.4 µs, so the credits govern. Retirement never waits for
data that has reached the SRAM end, because the command FIFO holds only 32
words and an entry is appended as soon as its last word arrives. An atomic's
32 credits cover its search, its SRAM read and its two write cycles
(section 5.6), so its reads need no allowance of their own beyond the
credits. A READ pair in progress at the latch adds at most two cycles and
its turn cycle.

With 2,048 words queued at the latch the last word reached the SRAM
13.693 µs after the latch and ZZ rose at 13.733 µs, so the drain ended
14.73 µs after the input fell when the full 1.0 µs is counted for the
filter, 5.27 µs inside the bound (section 11). The registered decisions of
section 10 add no cycle to the channel, and the drain figures of every
case were the same with them as on release 1.0.

9 Resets and Lane Reset Handshake
=================================

9.1 Handshake
-------------

A lane reset runs as follows.

1. ``lane_reset_request`` raises ``lane_stop`` and ``lane_reset_busy``. The
   sequencer executes no more commands. It takes and drops every command
   that reaches it and sends only releases, which the front end takes in
   every state in which it is not copying. A record credited before the
   stop has already been taken and is copied.
2. ``lane_control`` waits at least two cycles and then until
   ``channel_idle`` is high, so every atomic has retired and every fetch
   has been answered. A failed lane skips the wait, because writes lost in
   the SRAM end never retire and the wait would never end (Protocol Models,
   section 3).
3. It raises ``clear_request`` from a flop of its own. The front end clears
   its credit count and the sequence of the last copy or atomic record, and
   loads the reset values into the copies of the counters. The core end
   sends no fetch and drops every word it finds in the read return FIFO and
   the result FIFO while ``clear_request`` or ``link_ack`` is high. The SRAM
   end stops its mover, drops a part-moved entry, an atomic not yet
   appended, every word left in the command FIFO and every fetch left in the
   fetch FIFO, pushes nothing new into the return FIFO, waits until every
   appended entry has retired and every read has left its pipeline, clears
   its counters and then raises its acknowledge and its alive flag. Each of
   the four FIFOs is then empty at both ends.
4. On ``link_ack`` it lowers ``clear_request``, and the SRAM end lowers its
   acknowledge in return.
5. When ``link_ack`` has fallen it pulses ``lane_clear``, waits two cycles
   and then until ``clear_busy`` is low.
6. It releases ``lane_stop`` and ``lane_reset_busy`` and clears
   ``lane_failed``. A write may be taken in the first cycle that
   ``lane_stop`` is low.

A request that arrives while a handshake runs is ignored, and
``lane_reset_busy`` shows the handshake in progress.

A copy record that arrives while ``clear_request`` or ``link_ack`` is high,
while ``link_alive`` is low or while the lane is failed, is released without
a copy. The sequencer never sends one while ``lane_stop`` is high, and its
releases continue through every step of the handshake.

9.2 Domain resets
-----------------

The effect of each reset on the channel is given below. The command, fetch,
read return and result FIFOs are reset whenever either side is, so their
pointers always agree. Fetches and results lost in such a reset are not
answered, and the lane clear of the handshake that follows restarts the
read engine and the sequencer's count of atomics.

============================== =============================================================
Reset                          Effect on the lane
============================== =============================================================
``rst`` and ``sram_rst``       Both ends reset. ``lane_control`` starts at step 3 of the
together (board reset)         handshake, and the SRAM end answers once it leaves reset.
                               The lane comes up not failed.
``rst`` alone                  The core end and the command FIFO reset. ``lane_control``
                               starts at step 3 with ``clear_request`` high. The SRAM end
                               drops the part-moved entry, retires every entry already
                               appended, clears its counters and acknowledges. The lane
                               comes up failed unless ``link_fresh`` is high, that is
                               unless the SRAM end was also reset since the last completed
                               handshake.
``sram_rst`` alone             The SRAM end and the command FIFO reset and queued writes are
                               lost. The alive flag falls, so ``lane_failed`` is set, the
                               core copies hold, and the front end releases every later
                               copy record without a copy. The lane stays failed until a
                               lane reset handshake completes.
============================== =============================================================

A lane is failed by ``sram_rst`` when the alive flag is seen low while
``lane_control`` is running or waiting for the channel to go idle. A reset
of the SRAM end in step 3 loses nothing, because the channel is already
idle, and the handshake continues once the SRAM end answers. A reset after
the acknowledge leaves the alive flag low, so the lane is failed as soon as
the handshake ends. ``lane_failed`` goes to the flush table, which
acknowledges no pending FLUSH of a failed lane.

10 Resources and Timing
=======================

The channel and the lane controller were synthesized together
(``synth_ecp5``) and placed and routed out of context with ``clk`` at
120 MHz and ``sram_clk`` at 200 MHz, a third above their rates, on seeds 1
to 3 (``make -j3 sram-ooc``). Every port of the harness is left unplaced.
The results are listed below for the channel before the READ fetches and
the atomic engine were added, for release 1.0 and for this version, whose
``sram_clk`` decisions are taken from flops loaded a cycle ahead.

============================== ======================= ======================= =======================
Figure                         Writes only             Release 1.0             Registered decisions
============================== ======================= ======================= =======================
LUT4 / CCU2C                   817 / 138               1,718 / 277             1,712 / 309
PFUMX / L6MUX21                not recorded            141 / 17                187 / 16
TRELLIS_DPR16X4                26                      97                      97
TRELLIS_FF                     1,053                   2,213                   2,219
DP16KD                         4                       6                       6
TRELLIS_COMB placed            1,339                   3,040                   3,106
``sram_clk`` Fmax, seeds 1-3   213.0, 203.7, 207.3 MHz 193.8, 207.6, 194.1 MHz 230.3, 208.1, 218.0 MHz
``clk`` Fmax, seeds 1-3        183.0, 182.8, 173.3 MHz 153.6, 162.7, 133.6 MHz 140.2, 160.3, 130.4 MHz
============================== ======================= ======================= =======================

The distributed RAM holds the command FIFO and its header copy, the two
copies of the entry list, the fetch FIFO and the result FIFO. The two new
EBRs hold the read return FIFO. The channel exceeds the estimate of 1,800
LUTs and 6 EBRs for the SRAM controller, and the atomic engine, which the
estimate counts with the result cache, takes a share of the excess.

Release 1.0 missed 200 MHz for ``sram_clk`` on seeds 1 and 3. On all three
seeds its longest path ran from the command FIFO's valid flop through the
mover's ready decision and the pop into the register copy of the head word,
four LUTs with about 4 ns of its 5.2 ns in routing between distant slices.
On the device, the worst ``sram_clk`` paths of the four seeds of run F
(run record Complete Design, Place and Route of Runs D, E and F) ran from
the controller's next-register flags through the issue and the pop into
the entry count, from the engine's owed count through its own decrement,
and from the controller's done flag into the unretired count.

Each of these decisions is now taken from flops loaded with the values
their terms take in the next cycle, so no cycle is added, and the ports
behave as before, cycle for cycle. An assertion checks every such flop
against the terms it stands for. The changes are listed below.

* The mover keeps its FIFO ready and its header room in flops, so the pop
  is one gate from four flops, and its next state is a sum of event nets
  that are each formed from a few flops.
* The valid flag of the entry list's head and its full flag step with the
  pointers and the unretired count. The successors of the count and of the
  engine's owed credits are kept as nets of their own, because Yosys
  otherwise merges the additions into one adder behind the step that
  selects them.
* The controller keeps its write mode while serving and its forwarding
  slot in flops, the terms of the slot plan are kept nets formed from
  flops, and the last word of an entry has a done flop of its own, so the
  retire step is one gate.
* The engine keeps a flop for a nonzero owed count and for its busy flag,
  loads both entry words together and selects them with one bit, takes its
  search compares as the borrows of separate subtractions, and loads its
  record and compare registers without an enable.

Fifteen out-of-context runs of intermediate versions were made on the
way, with their worst seed between 179.0 and 219.8 MHz, and much of the
spread between neighbouring versions comes from synthesis and placement. The remaining worst paths, 4.3
to 4.8 ns, run from the command FIFO's read pointer through its distributed
RAM into the write stage, from the controller's ``active`` flag through the
slot plan into ``write_open``, and through the mover's word take into its
counters, each with three to five LUTs and more than 3 ns of routing.
Seeds 4 to 6, run by hand with the same options, gave 224.6, 219.0 and
216.2 MHz. The ``clk`` side was not changed and moved with the placement,
between 122.6 and 160.3 MHz on the six seeds. Its worst path runs from the
synchronized link acknowledge through the channel open flag and the command
FIFO push into the front end's enables.

The first version with the fetches and the engine reached 157.5 to
164.4 MHz. Its slot decision was combinational and fed the issue, the queue
read address and both engines in the same cycle. Fourteen further versions
were run, between 136.0 and 197.4 MHz on their worst seed, and each moved
the limit to the next of the following causes, which were then removed.

* The slot plan is decided a cycle ahead into one-hot mode flops, the grants
  are decoded from those flops, and both requesters' pairs are copied
  without waiting for the decision.
* The empty-entry flag travels with the entry, so CE and WE no longer wait
  for the queue word, and the address register loads in every cycle.
* The engine's request flops are written from their own conditions, its
  magnitude and byte compares are registered before they are combined, and
  its wait for a partial overlap uses a registered compare.
* The command FIFO's valid is a flop, with the read pointer's successor in
  registers, and a copy of the head word's bits 35:21 is kept in flops.
* The mover's states are one-hot, each of its registers has its own enable,
  and its header registers load in every header cycle.
* The entry and unretired counts step by selecting values formed ahead of
  the append, pop and retire steps, and the idle flag is registered.

The full-device run that preceded this work lost 26 MHz of ``sram_clk`` on a
path from the command FIFO's read-side reset through its pop decision and
the clear link's discard flag into the clock enable of the write queue's
write register. The read-side reset is now registered once more in
``sram_clk`` before its fan-out, the FIFO's valid no longer depends on it,
and the link's abort is a flop of its own, so no reset reaches the mover's
enables. The fetch FIFO follows the same rules, and the read return and
result FIFOs push without looking at their reset. No full-device run was
made with this version.

11 Verification
===============

``make sram-test`` lints the RTL with every Verilator warning enabled and
runs the cases below in two builds. The first build simulates the RTL with
its assertions. The second defines ``SYNTHESIS``, so the queue memory is
made of DP16KD cells with a model of the modes used, and it runs without
assertions. Each case prints its count of passed and failed checks, and the
runner prints the total and fails on any failure, crash, missing file or
time-out.

The testbench drives the sequencer side, the payload ring and the lane
reset request, passes the SRAM outputs through I/O registers like the top
level and feeds them to a ZBT model clocked on the inverted ``sram_clk``.
The model checks that DQ is driven exactly in write data cycles with even
parity on every written lane, that OE stays high, ADV/LD and the clock
enable low, that WE falls only with CE, and that ZZ rises only after two
deselected cycles with no write data due and is followed by the recovery
time. In every case the testbench also checks the items below.

* Every SRAM write and every append probe against the expected word, in
  order, including the byte enables.
* In every core cycle, that the visible and retired sequences never pass
  the entries appended and written, never move backwards, and that the
  credits returned never exceed the words written.
* In every SRAM cycle, that each Gray register moves by at most one bit.
* The lag of every copy (section 7.3) and that no appended entry waits two
  cycles while nothing is issued.
* When idle, that all 2,048 credits are back and the visible and retired
  sequences equal the last dispatched sequence.
* In every core cycle, that a release offered while no copy is in progress
  is taken in that cycle, and after each release that ``payload_free`` has
  reached its ``payload_end``. At the end of the case, that the ring has
  been freed up to the last word written into it.

The sequencer model of the testbench normally holds its records while
``lane_stop`` or ``power_fail_latched`` is high. In the cases that set its
drop mode it behaves as the sequencer does. It holds under the latch alone,
and while ``lane_stop`` is high every record it offers is a release, a
write already waiting for credits included.

The cases tie the fetch, return and result ports off, so they issue no
fetch and no atomic and check the write path with the slot plan and the
atomic engine idle. The assertions of the channel run in the first build,
including those of the slot plan (pairs never split, an atomic's two write
cycles adjacent, a turn cycle between a read and a write in either order),
the return and result FIFOs (no push into a full FIFO), the atomic channel
time of section 5.6, the credits of an idle channel (section 4.3) and the
flags that are loaded a cycle ahead (section 10), each against the terms
it stands for.

The READ fetches and the atomic engine are exercised by the separate cases
of ``make sram-atomic-test``, which drive the fetch and atomic ports and
model the board delays of the read budget. Its ``atomic_ops`` case ends
with twenty atomics, each followed by forty short writes, so that the
engine owes its last credit in a cycle in which retirement returns one. It
fails if that cycle never comes, because no other case reaches it.

The cases are listed below. All of them passed in both builds, with 49,723
checks in each build, both on release 1.0 and with the registered
decisions of section 10. With the asynchronous reset of the ZBT
controller's pin controls two cases fail in both builds (section 12).

================================ ===================================================================
Case                             Content
================================ ===================================================================
``sram_lengths``                 every length of 1 to 1,024 bytes at every byte offset, 4,096 writes,
                                 memory compared byte by byte at the end
``sram_back_to_back``            3,000 writes of 1 to 16 bytes with no gap, then long writes
``sram_random``                  2,500 overlapping writes in 8 KiB with 20 % releases, random gaps
                                 and a drifting core clock
``sram_gray_drift``              8,000 writes at 150 and 90 MHz with the core period drifting by
                                 ±700 ps, then with the core at 90.9 MHz
``sram_power_fail_full``         2,048 words queued while retirement is held as READ fetches would
                                 hold it, drain measured, then a lane reset that clears the latch
                                 and a write in the first free cycle
``sram_power_fail_traffic``      drain in random traffic, a lane reset while the latch is still
                                 set keeps the SRAM parked, and it wakes when the latch falls
``sram_lane_reset``              two handshakes in mid-traffic, each followed by a write in the
                                 first cycle that ``lane_stop`` is low
``sram_sram_reset``              ``sram_rst`` alone in mid-traffic fails the lane and later records
                                 are released, a handshake recovers it, and a handshake requested
                                 during a second SRAM reset completes when the reset ends
``sram_core_reset``              ``rst`` alone in mid-traffic, appended entries retire, a release
                                 is taken in the first cycle after ``rst``, the lane comes up
                                 failed and a handshake recovers it
``sram_board_reset``             both resets together, the lane comes up not failed
``sram_model_failed_drain``      the failed-drain counterexample of the Protocol Models, section 3
``sram_model_live_window``       the live-window counterexample of the Pipeline Model of Lane
                                 Ordering, section 4.3, with 2,048 credits out and one-word
                                 entries retiring one per cycle
``sram_power_fail_reset``        drop mode, drain in random traffic with more than 100 records
                                 held by the latch alone, a lane reset that completes while
                                 some of them are released after the marker and during the
                                 clear, and the rest copied once the latch falls
``sram_stop_arrivals``           drop mode, two handshakes in mid-traffic with 200 records
                                 arriving during each, those offered in the stop released
                                 and the rest copied after it
================================ ===================================================================

The drain results are listed below. The time runs from the latch, and the
last column adds the 1.0 µs given to the filter.

=========================== ========== ============ =========== ============ =================
Case                        Credits    Last write   ZZ high     ``drained``  From the input
=========================== ========== ============ =========== ============ =================
``sram_power_fail_full``    2,048      13.693 µs    13.733 µs   13.744 µs    14.73 µs
``sram_power_fail_traffic`` 291        2.487 µs     2.527 µs    2.542 µs     3.53 µs
``sram_power_fail_reset``   484        3.587 µs     3.627 µs    3.642 µs     4.63 µs
=========================== ========== ============ =========== ============ =================

The Gray crossing was broken on purpose in a copy of ``counter_crossing``
that publishes and decodes plain binary. Every data check still passed,
because a simulation has no skew between bits, but the one-step assertion
stopped ``sram_gray_drift`` at its first append. With assertions compiled
out, the testbench's own Gray check failed the case at the same append. With the EBR output register removed from
``queue_memory``, the cell build of ``sram_random`` failed on the first
word it wrote. With a front end that takes a release only when idle and
without the latch, ``sram_power_fail_reset`` failed 2,033 checks, each a
release refused after the drain marker, and ``sram_stop_arrivals``, which
has no power fail, still passed.

Each flag that is loaded a cycle ahead (section 10) was broken once in a
copy of the RTL, and the case below stopped at its assertion. The fault in
``owed_any`` passed every case until ``atomic_ops`` gained its last
segment. With that segment run zero times, ``atomic_ops`` failed its own
check that the segment reached its point.

=============================================== ================================ ====================
Fault                                           Case                             Assertion
=============================================== ================================ ====================
``mover_ready`` without the header room         ``sram_back_to_back``            ``ready_registered``
full flag stepped from the old count            ``sram_model_live_window``       ``full_flag``
head valid flag that never falls                ``sram_back_to_back``            ``entry_list_bounds``
``write_open`` loaded from ``serving``          ``sram_power_fail_traffic``      ``write_open_flop``
``forward_slot`` without the second mode        ``atomic_forward``               ``write_open_flop``
``owed_any`` without a retirement credit        ``atomic_ops``                   ``owed_flag``
``busy`` without the start                      ``atomic_ops``                   ``busy_flop``
``walk_any`` from the old count                 ``atomic_forward``               ``walk_in_search``
=============================================== ================================ ====================

12 Open Items
=============

The following items are not built or not checked.

* The registered decisions of section 10 were placed and routed out of
  context only. No full-device run was made with them.
* No case of ``make sram-test`` issues a fetch or an atomic. The READ
  fetches, the cancel words, the atomic engine and the empty entry of a
  failed compare are exercised by ``make sram-atomic-test`` instead, which
  passed its 15 cases on this version, four of them at the corners of the
  read budget.
* The read count of section 6.5 follows the timing table of the
  beadwork-rnic Interface Timing Budgets, section 3.3, and the SRAM model
  of the testbenches, in which the word is launched on the edge after its
  command. A simulation without the board delays of the budget sees the
  word a cycle earlier. The count is a parameter and was not checked
  against the device cell models.
* The worst atomic channel time of section 5.6 (29 cycles) leaves three
  cycles to ``ATOMIC_CREDITS``. Any stage added to the engine's read, the
  slot plan or the mover must be counted against them.
* The 24-bit sequences were not run across their wrap, which would take
  16.8 million entries. The 12-bit credit counter and the FIFO pointers
  wrap in every case.
* The crossings were not checked against routed delays. The one-step rule
  holds only while the routed skew between the bits of each Gray register
  and the FIFO pointers stays below one period of the source clock.
* The channel was not simulated as a netlist or in four-state logic.
* With the asynchronous reset of the pin controls in ``zbt_controller``,
  ``sram_model_failed_drain`` and ``sram_sram_reset`` fail in both builds.
  The ZBT model reports DQ driven outside a write data cycle, because a
  write command that ``sram_rst`` removes from the pins at once still has
  its data driven by the data stages, which have no reset. Both cases pass
  with the synchronous reset. The same change gave 187.1 MHz for
  ``sram_clk`` on seed 1, below the 200 MHz target.
* The synthesized queue memory is a different description from the
  simulated one. The cell build ties the two together through the DP16KD
  model of this testbench, which is not a Lattice model.
