====================================================
beadwork-rnic Transport, Region Check and Responses
====================================================

1 Design
========

Four units of each lane apply the transport rules and hold the lane's
tables. ``transport`` reads the QP context of each request, applies the PSN
and opcode rules and turns the request into a ``command_t``.
``region_table`` checks the command against its memory region and
translates the virtual address into channel words. ``response_queue`` holds
the responses that the sequencer enqueues and hands them to the egress in
per-QP order. ``lane_registers`` decodes the lane's register window and
holds the lane's addresses.

All four run in the core clock and have one synchronous, active-high reset.
In the lane each takes its reset, and the transport, the region table and
the response queue their lane clear, from registers of their own, and the
response queue also its power-fail latch and lane stop (beadwork-rnic
Microarchitecture, section 2).
The rules they implement are those of the beadwork-rnic Specification,
sections 2 to 4, 9 to 11 and 14, and the register layout is that of the
beadwork-rnic Interface, sections 4.4 to 4.6. This document gives the
implementation and every rule that the specification leaves to it.

The transport handles one request at a time. It holds no request of its own
while the region table checks the previous command, so the region table's
verdict on a QP is known before the next packet of that QP is decided. The
register port of each unit is served only between two requests, which makes
every register write take effect between packets.

2 Ports
=======

2.1 Transport
-------------

The ports of ``transport`` are listed below. Records are defined in
``rnic_pkg``.

======================== ===== ================== ================================================
Port                     Dir   Width              Meaning
======================== ===== ================== ================================================
``clk``                  in    1                  core clock
``rst``                  in    1                  synchronous reset, active high
``request``              in    request_t          request from the ingress parser
``request_valid``        in    1                  request present
``request_ready``        out   1                  request taken when high with ``request_valid``
``command``              out   command_t          command to the region table
``command_valid``        out   1                  command present
``command_ready``        in    1                  command taken when high with ``command_valid``
``check_done``           in    1                  pulse, the region table has judged a command
``error_valid``          in    1                  with ``check_done``, the command was refused
``error_qp``             in    8                  with ``error_valid``, its QP
``lane_clear``           in    1                  pulse, invalidate every QP context
``clear_busy``           out   1                  clear in progress
``connection_start``     out   1                  pulse, a QP starts a new connection
``connection_qp``        out   8                  with ``connection_start``, the QP
``register_valid``       in    1                  register request present
``register_ready``       out   1                  register request taken
``register_request``     in    register_request_t offset within the QP window in bits 15:0
``register_read_data``   out   32                 read data
``register_read_valid``  out   1                  pulse, read data present
``remote_lookup``        in    1                  pulse, look up ``remote_qp``
``remote_qp``            in    8                  QP index of the lookup
``remote``               out   remote_t           addressing of that QP, two cycles after the pulse
======================== ===== ================== ================================================

``connection_start`` lets the atomic result cache drop the results of the
QP's previous connection.

2.2 Region table
----------------

The ports of ``region_table`` are listed below.

======================== ===== ================== ================================================
Port                     Dir   Width              Meaning
======================== ===== ================== ================================================
``clk``                  in    1                  core clock
``rst``                  in    1                  synchronous reset, active high
``command_in``           in    command_t          command from the transport
``command_in_valid``     in    1                  command present
``command_in_ready``     out   1                  command taken
``command_out``          out   command_t          checked and translated command
``command_out_valid``    out   1                  command present
``command_out_ready``    in    1                  command taken
``check_done``           out   1                  pulse, a command has been judged
``error_valid``          out   1                  with ``check_done``, the command was refused
``error_qp``             out   8                  with ``error_valid``, its QP
``lane_clear``           in    1                  pulse, drop the command held at the output
``register_valid``       in    1                  register request present
``register_ready``       out   1                  register request taken
``register_request``     in    register_request_t offset within the region window in bits 12:0
``register_read_data``   out   32                 read data
``register_read_valid``  out   1                  pulse, read data present
======================== ===== ================== ================================================

2.3 Response queue
------------------

The ports of ``response_queue`` are listed below.

======================== ===== ================== ================================================
Port                     Dir   Width              Meaning
======================== ===== ================== ================================================
``clk``                  in    1                  core clock
``rst``                  in    1                  synchronous reset, active high
``response``             in    response_t         entry from the sequencer
``response_valid``       in    1                  entry present
``response_ready``       out   1                  entry taken
``response_pending``     in    1                  with ``response``, a FLUSH that waits
``response_wait``        in    1                  with ``response``, waits for an atomic result
``response_wait_slot``   in    5                  with ``response_wait``, the slot of that result
``response_slot``        out   5                  index that the next entry gets
``flush_done_valid``     in    1                  pulse, a pending FLUSH has completed
``flush_done_slot``      in    5                  with ``flush_done_valid``, its index
``atomic_fill_valid``    in    1                  atomic result present
``atomic_fill_ready``    out   1                  atomic result taken
``atomic_fill_slot``     in    5                  slot whose result it is
``atomic_fill_value``    in    64                 original value of the pair
``read_packet_valid``    in    1                  the read engine presents a READ packet
``read_packet_slot``     in    5                  slot of its READ
``read_packet_psn``      in    24                 PSN of the packet
``read_packet_part``     in    read_part_t        first, middle, last or only
``read_packet_bytes``    in    11                 payload bytes, 1 to 1,024
``read_packet_take``     out   1                  pulse, the packet's response is taken
``response_head``        out   32                 per slot, the entry is the oldest of its QP
``remote_lookup``        out   1                  pulse, look up ``remote_qp`` in the transport
``remote_qp``            out   8                  QP index of the lookup
``remote``               in    remote_t           answer, two cycles after the pulse
``egress_response``      out   response_t         entry to the egress builder
``egress_remote``        out   remote_t           addressing of that entry
``egress_valid``         out   1                  entry present
``egress_ready``         in    1                  entry taken into the egress stage
``egress_empty``         in    1                  the egress stage holds no entry
``power_fail_latched``   in    1                  start no further frame
``lane_stop``            in    1                  lane reset handshake, start no further frame
``lane_clear``           in    1                  pulse, empty the queue
======================== ===== ================== ================================================

2.4 Lane registers
------------------

The ports of ``lane_registers`` are listed below. The port towards the
management block follows the beadwork-rnic Microarchitecture, section 4,
and the two ports towards the units repeat it.

========================== ===== ================== ==============================================
Port                       Dir   Width              Meaning
========================== ===== ================== ==============================================
``clk``                    in    1                  core clock
``rst``                    in    1                  synchronous reset, active high
``register_valid``         in    1                  request from the management block
``register_ready``         out   1                  request taken
``register_request``       in    register_request_t offset within the lane window in bits 17:0
``register_read_data``     out   32                 read data
``register_read_valid``    out   1                  pulse, read data present
``qp_register_*``          out   as above           request port of the transport
``region_register_*``      out   as above           request port of the region table
``local_mac``              out   48                 port MAC address
``local_ip``               out   32                 port IPv4 address
``qpn_base``               out   16                 QPN bits 23:8 served by the lane
``credits``                in    12                 drain credits available
``visible_seq``            in    24                 visible sequence in the core clock
``retired_seq``            in    24                 retired sequence in the core clock
``next_seq``               in    24                 sequence the next write will take
========================== ===== ================== ==============================================

3 Queue-Pair Context
====================

3.1 Fields
----------

Each of the 256 contexts holds the fields below. The valid bits are kept in
registers, so that a reset and a lane clear invalidate every context in
one cycle. Everything else is held in block RAM.

====================== ====== ========= ===================================================
Field                  Bits   Storage   Meaning
====================== ====== ========= ===================================================
valid                  1      register  CONTROL bit 0
error                  1      state     QP in the error state
rights                 3      state     remote write, read and atomic (CONTROL bits 6:4)
protection domain      8      state     CONTROL bits 15:8
expected PSN           24     state     PSN of the next new request
MSN                    24     state     messages completed
history                24     state     PSNs before the expected PSN accepted by this connection, at most 2^23
NAK sent               1      state     a PSN sequence error has been answered
write in progress      1      state     a WRITE FIRST has been accepted and its LAST has not
write VA               64     state     address of the next packet of the WRITE in progress
write R_Key            32     state     R_Key of the WRITE in progress
write remainder        24     state     bytes of the WRITE in progress still to come
remote QPN             24     remote    destination QPN of responses
remote MAC             48     remote    requester MAC address
remote IP              32     remote    requester IPv4 address
UDP source             16     remote    UDP source port of responses
====================== ====== ========= ===================================================

The remainder needs only 24 bits. A WRITE FIRST whose DMA length does not
fit is refused by the region table, because no region is longer than
8 MiB, and the QP is in the error state before its next packet is decided.

3.2 Memories
------------

The state fields occupy 206 bits of a 216-bit record, which is held as two
108-bit words at addresses ``2q`` and ``2q + 1`` of a 512-word memory in
three EBRs. The remote fields occupy 120 bits of a 144-bit record, held the
same way in a 512 x 72 memory in two EBRs. Each memory has one read port
and one write port, so a record is read in two cycles and written in two.
The transport uses five EBRs.

The remote memory's read port serves the lookups of the response queue
and the register reads and writes of the remote fields. A lookup always
wins, and a register access waits for a cycle in which the port is free. A
lookup holds the port for two cycles, so the response queue presents at
most one lookup in two cycles.

3.3 Register view
-----------------

The register words of a context are those of the beadwork-rnic Interface,
section 4.5. CONTROL bit 1 reads the error bit only while the context is
valid, so a context that a reset or a lane clear has invalidated reads as
neither valid nor in error. Words 0x20 to 0x3C of a context and offsets from
0x4000 up read 0xDEAD_BEEF.

Every register field of the state record lies in word 0, and every remote
field lies inside one word of its record. A register write is therefore a
read-modify-write of one memory word, made between two requests. Its effect
on the context is listed below.

========================= ===============================================================
Write                     Effect
========================= ===============================================================
CONTROL, valid 0 to 1     starts a new connection, which clears the error, MSN, history,
                          NAK sent and write in progress, writes the rights and domain
                          and pulses ``connection_start``
CONTROL, any other        writes the rights, the domain and the valid bit
EXPECTED_PSN              writes the expected PSN and clears the history and NAK sent
remote words              writes the field in the remote memory
MSN, error bit            none, because both are read-only
========================= ===============================================================

A QP in the error state stays there while its valid bit is set. The board
controller restarts it by writing CONTROL with the valid bit clear and then
with the valid bit set. The controller is expected to write the fields of a
context while its valid bit is clear and to set the valid bit last.

A write to a QP while its packets flow is safe. Each packet sees the whole
context before or after the write, and a read-modify-write of a packet is
never split by a register access. A CONTROL write to a QP whose command is
still waiting for the region table's verdict cancels that verdict's effect,
so a refusal of the old connection never moves a new connection to the
error state.

4 Transport Decision
====================

4.1 Acceptance and PSN
----------------------

A request for a context that is not valid, or that is in the error state,
becomes ``ACTION_DROP``. Otherwise the PSN ``p`` is compared with the
expected PSN ``e``. With ``b = e - p`` modulo 2^24 and ``h`` the history,
the packet is classified as listed below.

=================== =================== ===========================================
Distance            Class               Command
=================== =================== ===========================================
``b = 0``           new                 section 4.2
``1 <= b <= h``     duplicate           section 4.5
``h < b <= 2^23``   behind the window   ``ACTION_DROP``
``b > 2^23``        out of sequence     ``ACTION_NAK`` with ``AETH_NAK_PSN_SEQ`` once
=================== =================== ===========================================

The history counts the PSNs that the connection has accepted and never
exceeds 2^23. It starts at zero with every new connection and every write
of EXPECTED_PSN, so the duplicate window of a new connection is empty. A
retried packet of an earlier connection falls behind the window and is
dropped without a response. A PSN sequence NAK would carry ``e`` and so
acknowledge every PSN before it, including the retry that this connection
never executed, so no NAK is sent for a packet behind the expected PSN. The
rule and its counterexamples are given in the beadwork-rnic Protocol
Models, section 3.

The first packet out of sequence gets ``ACTION_NAK`` with
``AETH_NAK_PSN_SEQ``, and its ``request.psn`` is replaced by ``e`` so that
the NAK carries the expected PSN. The NAK sent flag is then set, and later
out-of-sequence packets become ``ACTION_DROP`` until a new packet clears
the flag.

A new packet advances ``e`` by one, except a new READ of ``len`` bytes,
which advances it by the larger of 1 and ``len`` / 1,024 rounded up. The
history grows by the same amount and stops at 2^23. A packet refused by
the transport leaves ``e``, the MSN and the history as they were. A packet
refused later by the region table has already advanced them, which does
not matter because the QP is then in the error state.

4.2 New packets
---------------

The checks of a new packet are listed below. The opcode checks come before
the QP right, and the first check that fails decides. The last two columns
give the command and the MSN step of a packet that passes.

=============== ======================================= =========== ================ ==========
Opcode          Refused with invalid request (0x61)     QP right    Command          MSN step
=============== ======================================= =========== ================ ==========
WRITE FIRST     write in progress, payload not 1,024,   write       EXECUTE WRITE    0
                DMA length 1,024 or less
WRITE MIDDLE    no write in progress, payload not       write       EXECUTE WRITE    0
                1,024, remainder 1,024 or less
WRITE LAST      no write in progress, payload not the   write       EXECUTE WRITE    1
                remainder
WRITE ONLY      write in progress, payload not the      write       EXECUTE WRITE,   1
                DMA length                                          ZERO at length 0
FLUSH           write in progress, placement type not   none        EXECUTE FLUSH    1
                1 to 3, selectivity above 1
READ REQUEST    write in progress                       read        EXECUTE READ,    1
                                                                    ZERO at length 0
COMPARE SWAP,   none                                    atomic      EXECUTE ATOMIC   1
FETCH ADD
ATOMIC WRITE    none                                    write       EXECUTE ATOMIC   1
SEND, WRITE     always                                  none
with immediate
=============== ======================================= =========== ================ ==========

A payload above the path MTU is checked before every row of the table
(section 4.4). A packet refused by its opcode checks gets ``ACTION_NAK``
with ``AETH_NAK_INVALID``, and one that lacks the QP right gets
``ACTION_NAK`` with ``AETH_NAK_ACCESS``. Both move the QP to the error
state, and ``respond`` is set. The region, bounds and region rights are
checked later by the region table (section 6).

A message of 1,024 bytes or less is sent as a WRITE ONLY, and a LAST must
carry at least one byte. A WRITE FIRST with a DMA length of 1,024 or less,
or a MIDDLE that would leave nothing for its LAST, is therefore an invalid
request. The atomics are not checked against a write in progress, because
the Transport Rules list no such check for them.

A WRITE FIRST saves its R_Key, ``va + 1,024`` and ``dma_length - 1,024`` in
the context. A MIDDLE or LAST gets the saved R_Key and VA in ``request.rkey``
and ``request.va``, so the later units see each packet's own address, and
the context then moves on by the packet's payload. ``respond`` follows the
AckReq bit for a WRITE, and is set for a FLUSH, a READ and an atomic.

``command.msn`` is the MSN after the packet, and ``protection_domain`` is
the QP's domain. The VLAN fields and the payload pointers of the request
pass unchanged.

4.3 READ and atomics
--------------------

A new READ of at least one byte becomes ``EXECUTE READ`` and advances
``e`` by its response packets (section 4.1). The region table checks and
translates it, and the sequencer passes it to the read engine. A new atomic
becomes ``EXECUTE ATOMIC`` and advances ``e`` by one. Both complete a
message, so ``command.msn`` is the MSN after the packet. The atomics are
not checked against a write in progress, because the Transport Rules list
no such check for them.

A duplicate READ is executed again as a new READ (Specification, section
11.2). It becomes ``DUPLICATE READ`` with its own PSN, VA, R_Key and DMA
length, and the region table checks and translates it like a new one. A
duplicate READ of length 0 becomes ``ZERO READ`` and is answered like a new
zero-length READ. A duplicate atomic becomes ``DUPLICATE ATOMIC``. It is
answered from the result cache and is neither checked nor translated.
Neither duplicate changes the context, and both carry the current MSN.

4.4 Payload above the path MTU
------------------------------

The ingress parser passes a request whose payload is above the path MTU,
so ``payload_bytes`` can reach 2,047. The transport refuses it, whatever its
opcode. A new packet with more than 1,024 bytes of payload gets
``ACTION_NAK`` with ``AETH_NAK_INVALID`` and its own PSN, and the QP moves
to the error state. This check comes before the opcode checks and the QP
rights. ``e``, the MSN and the history stay as they were. A duplicate with
more than 1,024 bytes becomes ``ACTION_DROP``, because its original was
accepted and therefore carried no more than 1,024 bytes. An
out-of-sequence packet is handled by its PSN alone (section 4.1), whatever
its payload.

4.5 Duplicates
--------------

A duplicate changes nothing in the context. Its command is listed below.

=================== ===================== ========================================
Opcode              Command               Notes
=================== ===================== ========================================
any WRITE           DUPLICATE WRITE       ``respond`` follows AckReq, current MSN
FLUSH               DUPLICATE FLUSH       checked again by the region table
FLUSH, bad FETH     DROP                  placement or selectivity out of range
READ REQUEST        DUPLICATE READ        checked and translated again
READ, length 0      ZERO READ             answered like a new zero-length READ
atomics             DUPLICATE ATOMIC      answered from the result cache
payload above 1,024 DROP                  any opcode
any other           DROP
=================== ===================== ========================================

A duplicate is not checked against the write in progress, because it
belongs to a message that has already been accepted.

5 Pipeline and Timing
=====================

Cycle 0 is the cycle in which ``request_valid`` and ``request_ready`` are
both high. The steps of a request are listed below.

======= ==================================================================
Cycle   Step
======= ==================================================================
0       request registered, read of state word 0
1       read of state word 1, word 0 and the QP's valid bit registered
2       context registered
3       PSN distance, step of the expected PSN, next VA and remainder, opcode flags
4       window comparison, next expected PSN, history and MSN
5       decision, command and new context registered
6       ``command_valid`` high, write of state word 0
7       write of state word 1
======= ==================================================================

The region table takes the command in cycle 6 when it is free and raises
``check_done`` seven cycles later, in cycle 13 (section 6.3). The next
request is taken in cycle 14, so with a free downstream the transport
takes a request every 14 cycles. A refusal by the region table is written
into the context by a read-modify-write of state word 0 in two more
cycles, which gives 16. The target is one request in 20 cycles, and the
smallest frame arrives every 61.9 cycles.

``request_ready`` is low during reset and high in the first cycle after it.
A register request waiting together with a request is served first, so a
register access waits for at most one request and one refusal, ten
cycles. A read of a state field is answered in the third cycle after it is
taken and a read of a remote field in the fourth, later by two cycles for
each lookup that meets it.

A ``lane_clear`` pulse clears every valid bit in its cycle and cancels the
effect of a pending verdict. A request in progress still finishes its
context update, which a new connection overwrites, but leaves as
``ACTION_DROP`` with ``respond`` low, and a command held at the output is
turned into the same. ``clear_busy`` is high from the pulse until that
command has left and its verdict has come back, and ``request_ready`` is
low meanwhile. A request taken in the first cycle after ``clear_busy``
falls is dropped like any request for an invalid context.

6 Region Table
==============

6.1 Checks
----------

The region table checks every ``ACTION_EXECUTE`` command of kind WRITE,
FLUSH, READ or ATOMIC, and every ``ACTION_DUPLICATE`` FLUSH or READ. Region
``rkey[7:0]`` passes when every condition below holds.

=================== =================================================================
Condition           Rule
=================== =================================================================
region              valid, KEY equal to ``rkey[31:8]``, domain equal to the command's
bounds              ``va >= base`` and ``va + len <= base + LENGTH`` without wrap
channel             ``CHANNEL_BASE + va - base + len <= 0x80_0000``
write right         WRITE and ATOMIC WRITE
read right          READ
atomic right        COMPARE SWAP and FETCH ADD
placement rights    FLUSH type 1 global visibility, 2 persistence, 3 both
alignment           atomics, ``va[2:0] = 0``
=================== =================================================================

The length ``len`` of the bounds check is the DMA length for a WRITE FIRST,
the payload for the other WRITE packets, 8 for an atomic and the DMA length
for a READ and for a FLUSH of range selectivity. A FLUSH of region
selectivity has no bounds check. Because no valid region runs past the
channel end (section 6.4), the channel condition follows from the bounds
for every valid region. It is kept as the Specification, section 4.2,
states it.

6.2 Translation and refusal
---------------------------

The channel byte address of the first byte is
``a = CHANNEL_BASE + va - base``. The command gets
``first_word = a / 4``, ``first_offset = a mod 4`` and
``last_word = (a + n - 1) / 4``, where ``n`` is the payload for a WRITE, 8
for an atomic and the DMA length for a READ and a FLUSH. A FLUSH of region
selectivity covers the words of the whole region. A FLUSH of range
selectivity with DMA length 0 stays ``ACTION_EXECUTE`` with
``last_word = first_word``, and the sequencer treats it as covering
nothing.

A command that is not checked passes with its translation fields zero.

A new command that fails becomes ``ACTION_NAK`` with ``AETH_NAK_ACCESS`` and
``respond`` set, and ``error_valid`` pulses with its QP. Its ``msn`` is
lowered by one when the packet would have completed a message, because a
refused packet completes none. A duplicate FLUSH or READ that fails
becomes ``ACTION_DROP`` and raises no error, because its original was
accepted. A duplicate READ that passes is translated like a new one, so a
retry finds the region as it is when the retry arrives. A duplicate atomic
is not checked.

6.3 Storage and timing
----------------------

A region holds 144 bits: the control bits and domain, the 24-bit key, VA
bits 63:3, the 24-bit length, channel base bits 22:3 and the past-end bit
of section 6.4. It is held as two 72-bit words in a 512 x 72 memory in two
EBRs. Words 0x18 and 0x1C of a region and offsets from 0x2000 up read
0xDEAD_BEEF. A register write is a read-modify-write of both words, made
while no command is being checked, so every command is checked against the
region before or after the write. It takes six cycles. A register read is
answered in the third cycle after it is taken.

The table takes a command when it is idle and its output is empty. The
steps of a check are listed below, with cycle 0 the cycle in which the
command is taken.

======= ==================================================================
Cycle   Step
======= ==================================================================
0       command registered, read of region word 0
1       read of region word 1, word 0 registered
2       region registered
3       offset from the base VA, rights, key, alignment, lengths
4       end of the access and channel address
5       bounds and channel comparisons, last byte
6       verdict and translation registered
7       ``command_out_valid`` and ``check_done`` high
======= ==================================================================

Commands that are not checked take the same path. A ``lane_clear`` turns a
command in the table, or one held at its output, into ``ACTION_DROP`` with
``respond`` low and raises no error for it, so nothing decided before a
lane reset is executed after it. The memory regions themselves are kept.

6.4 Regions past the channel end
--------------------------------

A region must end within its channel, so ``CHANNEL_BASE + LENGTH`` is at
most 0x80_0000. After every register write to a region, the table adds the
stored channel base and length. When the sum exceeds 0x80_0000 the valid
bit is cleared and the past-end bit is set, and otherwise the past-end bit
is cleared. The past-end bit reads as CONTROL bit 7. A region is therefore
never valid while it runs past the channel end. A CONTROL write that sets
the valid bit is refused in that state, and a LENGTH or CHANNEL_BASE write
that makes a valid region run past the end makes it invalid. The other
fields are stored as written, so the base and the length can be written in
either order, and the valid bit is written last.

7 Response Queue
================

7.1 Entries
-----------

The queue holds 32 entries. Each entry keeps its own copy of every field,
the atomic result among them, so a duplicate atomic still queued when a
later atomic replaces the cached result is sent with the result of its own
PSN, and no response reads the result cache when it is sent. The fields
are held as listed below.

============================= ======================= ===============================
Field                         Storage                 Written
============================= ======================= ===============================
PSN, syndrome, MSN, VLAN TCI  EBR words 0 and 1       at the push
atomic value                  EBR words 2 and 3       at the push or by a result
kind, VLAN present, QP        registers               at the push
ready, READ, waiting, chain   registers               at the push and as the entry
                                                      progresses
============================= ======================= ===============================

The EBR holds four 36-bit words per slot. Words 2 and 3 hold the two
halves of the atomic value and nothing else, so a result is written
without reading the entry. The readiness of an entry depends on its kind,
as listed below.

============================= ======================================================
Entry                         Ready
============================= ======================================================
pushed with neither flag      at once
``response_pending``          when ``flush_done_valid`` names its slot
``response_wait``             when the result for ``response_wait_slot`` has been
                              copied into it (section 7.5)
kind ``RESPONSE_READ``        only while the read engine presents a packet that
                              names its slot (section 7.4)
============================= ======================================================

7.2 Push
--------

The sequencer pushes an entry into slot ``response_slot``, which is a free
slot, the lowest when it was found. It changes only in the second cycle
after a push, or while every slot is in use, so the sequencer can hand it
to the flush table, or use it as the wait slot of a new atomic, before the
push. ``response_ready`` is a register. It is low while all 32 slots are
in use, for four cycles after each push and while a result is copied, so
an entry is taken at most every five cycles.

A push is only registered in the cycle it is taken. The four words are
written in the next four cycles. The QP of the entry is compared with the
queued entries in the first of them, and the entry is linked into its
chain in the second, so it can be chosen from the third. The next free
slot is found with a carry chain from registers only. Neither the slot
search nor the chain depends on ``response_valid`` in the cycle of the
handshake. A FLUSH completion that names the slot of an entry not yet
linked is kept with the entry.

7.3 Order
---------

The entries of one QP form a chain in arrival order. Each entry records the
next older entry of its QP, and it is the head of its chain once that entry
has left. The queue sends the oldest entry that is both ready and the head
of its chain. A pending FLUSH, an atomic waiting for its result or a READ
whose packet is not presented therefore holds back only the later entries
of its own QP, and the entries of every other QP pass it. Arrival order
between slots is kept in a matrix of 496 bits, one for each pair of slots.
``response_head`` gives, one cycle late, which valid entries head their
chains.

A READ entry is eligible only while no entry of another kind is both
ready and the head of its chain, as registered in the cycle before. A READ
entry whose packet other than the last is taken arrives again in the
matrix in the cycle after the take. An ACK, NAK, FLUSH
response or ATOMIC ACKNOWLEDGE that is sendable is thus chosen at the next
choice whatever READs are under way, unless it turned sendable in the very
cycle of the choice, and READ responses of different QPs take turns packet
by packet. Responses that are not READs cannot starve a READ, because each
is shorter than the request it answers and so takes less than the port's
line rate.

A choice is made only while the egress stage is empty. The response that
waits there and the frame being built are therefore the only responses of
the lane ahead of a response that turns ready, besides the frames already
in the MAC's transmit FIFO.

ACKs are not merged. Every entry is sent as its own frame.

7.4 READ packets
----------------

A READ entry is sent once for each packet of its READ. The read engine
presents one packet at a time and holds it until ``read_packet_take``. The
queue registers the packet, so a READ entry becomes eligible in the cycle
after its packet is first presented. The register is cleared by the take,
because the read engine moves to its next packet in the cycle after it.

The response of a READ packet carries the entry's MSN, VLAN tag and QP,
and the packet's PSN, part and byte count in ``psn``, ``read_part`` and
``read_bytes``. Every other response carries ``PART_FIRST`` and 0 in the
last two. ``read_packet_take`` pulses in the cycle in which
``egress_ready`` takes a READ response. The entry is freed when a
``PART_LAST`` or ``PART_ONLY`` response is taken. After any other part it
stays the head of its chain, unsent, and waits for its next packet.

A chosen READ entry that no longer names the presented packet before it is
taken is withdrawn and the choice is made again. The read engine never
does this in normal operation.

7.5 Atomic results
------------------

``atomic_fill_ready`` is high while no result is being handled. A result
taken with ``atomic_fill_valid`` is copied into every valid entry that
waits on ``atomic_fill_slot``, the original atomic among them, whose wait
slot is its own slot. The queue first lets a push in progress finish and
link its entry, so an entry taken up to and including the cycle in which
the result is taken is found. It then registers the waiting entries, and
writes words 2 and 3 of each of them in turn and makes it ready. A result
for n entries holds ``atomic_fill_ready`` low for 3n + 3 cycles, longer
while a push finishes, and pushes wait meanwhile.

An entry that waits on a slot must be pushed no later than the cycle in
which the result for that slot is taken. The sequencer ensures it, because
it fills the result cache no later than it offers the result, and a
duplicate that finds its entry filled is pushed with the value and without
``response_wait``.

7.6 Output
----------

When an entry is chosen the queue reads its four words, looks up its QP's
``remote_t`` in the transport with the first word and presents both to the
egress in the seventh cycle after the choice. The entry leaves when
``egress_ready`` takes it into the lane's egress stage, which the egress
builder empties when it starts the frame. The remote address is read when
the entry is chosen, so a register write to the remote fields reaches
every response chosen after it.

While ``power_fail_latched`` or ``lane_stop`` is high no entry is chosen,
and an entry already presented but not taken is withdrawn. A frame that
the egress has taken is completed by the egress. ``lane_clear`` empties
every slot and ends a result copy in one cycle, and an entry and a result
are taken in the next cycle.

8 Lane Registers
================

The lane window is decoded on offset bits 17:16 as listed below.

=============== ====================== ==========================================
Offset          Window                 Served by
=============== ====================== ==========================================
0x00000-0x0FFFF lane registers         ``lane_registers``, words 0x00 to 0x1C
0x10000-0x13FFF QP contexts            ``transport``
0x20000-0x21FFF memory regions         ``region_table``
any other       unmapped               ``lane_registers``, reads 0xDEAD_BEEF
=============== ====================== ==========================================

The lane registers are those of the beadwork-rnic Interface, section 4.4.
LOCAL_MAC_HIGH, LOCAL_MAC_LOW, LOCAL_IP and QPN_BASE return to 0, 0, 0 and
0x0001 on reset and keep their value through a lane reset. CREDITS,
VISIBLE_SEQ, RETIRED_SEQ and NEXT_SEQ read the inputs in the cycle of the
request. A read of the lane registers or of an unmapped offset is
answered in the next cycle, and a request to a unit is passed on and its
answer returned in the cycle it arrives.

9 Verification
==============

9.1 Testbench
-------------

The unit testbench joins the four units as they sit in the lane. A model of
the sequencer takes the region table's commands with random stalls and
pushes their responses into the response queue, and a FLUSH response stays
pending for a chosen time or until a case completes it. A new atomic is
pushed waiting on its own slot, and a model of the result cache offers its
result after a random delay. A duplicate atomic waits on the original's
slot while that result is pending and otherwise takes the cached value. A
model of the read engine presents the packets of the queued READs with
random stalls, one packet at a time, taking the READs of different QPs in
turn, and presents a READ only while ``response_head`` names its entry. A
stand-in for the lane's egress stage is filled by each take and emptied when
the egress builder starts the frame, up to 3 cycles later, or up to 30 in
the random queue case. It drives ``egress_empty`` and starts no frame while
the lane is stopped. A second path feeds commands straight into the region
table.

A reference model written from the Transport Rules predicts every command
of the transport and of the region table, every verdict and every register
read. It applies each register access and each request in the cycle in
which the unit takes it, and it follows the region table's verdicts. A
model of the response queue checks every choice against the entry first
in the queue's order (section 7.3) that is ready, heads its QP's chain and
was pushed at least three cycles before, a READ entry only while the
queue's registered flag shows no other kind sendable, and checks each entry and its remote
address at the egress, a READ packet with the PSN, part and byte count of
the presented packet. It follows the queue's own view of a presented packet
and of a copied result, and checks that view. An entry must not become
ready before its result is taken, and must be ready 120 cycles after it.
The model's further checks of the order are listed below.

=============================== ==============================================================
Signal                          Rule checked
=============================== ==============================================================
choice, ``egress_valid``        neither while the egress stage holds an entry
``response_head``               each bit equal to the model's head flag of its slot in one of
                                the last four cycles, which covers the link after a push, the
                                release after a take and the register
``others_sendable``             equal to the model's flag of an entry other than a READ that
                                is ready and heads its chain, in one of the last four cycles
order matrix                    for every two entries linked and not moved in the last two
                                cycles, the bit of the pair agrees with the model's arrival
                                order, in which a READ entry arrives again after each packet
                                but its last
=============================== ==============================================================

The order matrix and the flag are read inside the queue, because the move
of a READ entry behind the others cannot be seen at the ports. At most one READ
entry is eligible at a time, the one whose packet is presented, so the
order among READ entries never decides a choice. The directed cases also
check the outcome that each rule gives, independently of the reference
model.

9.2 Cases
---------

The cases and the rules they cover are listed below. Sections named there
are those of this document.

================================ ================================================================
Case                             Rule
================================ ================================================================
reset_first_cycle                every port takes a transfer in the first cycle after reset
reset_mid_traffic                reset during traffic, a request in the first cycle after it,
                                 contexts invalid and regions kept
invalid_context                  a context that is not valid drops every packet
psn_new                          expected PSN and MSN advance, register read-back
psn_duplicate                    duplicate ACK with its own PSN and the current MSN, the window
psn_out_of_sequence              one PSN sequence NAK carrying the expected PSN, then drops
psn_wrap                         24-bit serial order across the wrap
psn_window_limit                 window of exactly 2^23 and the history saturation
model_old_connection_write       retried WRITE of a cleared connection is dropped
model_old_connection_flush       retried WRITE and FLUSH of a cleared connection are dropped
model_old_connection_atomic      retried atomic of a cleared connection is dropped
model_value_by_reference         a queued atomic response keeps its own result
write_multi_packet               saved VA and R_Key, per-packet translation, MSN at LAST
write_sequence_errors            every opcode sequence and length refusal of section 4.2
error_state                      drops in the error state, restart through a new connection
flush_feth                       placement types and selectivity levels
unserved_opcodes                 SEND and WRITE with immediate refused
qp_rights                        the QP's write, read and atomic rights, READ and atomics
                                 executed with them
region_checks                    key, domain, bounds, region past the channel end, rights,
                                 placement rights, wrap, NAK MSN, later packets checked for
                                 their own bytes
region_direct                    READ and atomic checks, alignment, ATOMIC WRITE right,
                                 duplicate READ checked and translated, duplicate atomic not
region_translation               first and last word and first offset, FLUSH ranges
zero_length                      zero-length WRITE and READ, empty FLUSH keeps its checks
read_atomic                      PSN step and translation of a READ, atomics executed,
                                 duplicate READ and atomic of section 4.3
duplicate_flush                  duplicate FLUSH checked again, dropped when it fails
duplicate_other                  duplicate SEND dropped, duplicates during a message
vlan                             the 802.1Q tag reaches the response, also on a NAK
msn                              MSN of every message kind, READ and atomics among them
register_map                     lane, context and region words, read-only and unmapped words,
                                 the past-end bit
connection_start                 new connection only when the valid bit rises
control_during_verdict           a CONTROL write wins over a refusal still on its way
lane_clear                       commands across a clear, the first cycle after ``clear_busy``
queue_pending_flush              a pending FLUSH holds back only its own QP
queue_full                       32 entries, a full queue with one QP held
queue_slot_stable                ``response_slot`` moves only after a push
queue_random                     3,000 entries of every kind with random pending times,
                                 READ packets, atomic results, egress stalls and an egress
                                 stage held up to 30 cycles
queue_stop                       power-fail latch and lane stop withdraw and start nothing
queue_clear                      clear empties the queue, a push in the next cycle
remote_lookup                    remote fields of a QP reach its response
register_race                    4,000 random requests with 1,500 register accesses racing them
line_rate                        2,000 requests back to back with refusals, NAKs and duplicates
back_to_back                     500 WRITEs back to back, at most 20 cycles each
payload_oversize                 payload above 1,024 bytes for nine opcodes, oversized duplicate
region_channel_end               the rule of section 6.4 for CONTROL, LENGTH and CHANNEL_BASE
                                 writes, a region ending exactly at the channel end
queue_read_packets               READ packets in order, a READ holds back only its own QP
queue_atomic_fill                one result copied into the original and a waiting duplicate,
                                 a later duplicate from the cache
================================ ================================================================

``make transport-new-test`` runs a second testbench, which joins the
transport, the region table and the response queue and drives the queue's
pushes, results and READ packets from the cases. It has the same egress
stage stand-in, which holds each response for a time that the case sets. Its
queue cases are queue_read_named, queue_read_parts, queue_read_interleave,
queue_wait_fill, queue_fill_copies, queue_fill_same_cycle,
queue_mixed_order, queue_lane_clear and queue_stop, followed by the cases of
the send order listed below. The READ, atomic and refusal cases of the
transport and the region table follow them.

=============================== ==============================================================
Case                            Rule
=============================== ==============================================================
queue_read_priority             an ACK, a FLUSH response and an atomic of QP 51 that turn
                                ready while a packet of a 10-packet READ of QP 50 fills the
                                egress stage are each the next response chosen
queue_read_turns                two and then three READs of different QPs leave one packet
                                each in turn, with ACKs of another QP among them
queue_read_same_qp              an ACK, an atomic and a FLUSH response behind a READ of their
                                QP wait for its last packet, and ``response_head`` shows only
                                the READ until then
queue_egress_stage              no entry is presented while the stage is full, nor while a
                                stopped egress keeps it full
=============================== ==============================================================

In queue_read_turns the order of the packets comes from the read engine
stand-in, which presents one packet at a time. The case therefore checks
that the queue passes every presented packet on in that order while ACKs of
another QP arrive, and not the turn-taking itself.

Of the message-model counterexamples in the beadwork-rnic Protocol Models,
section 3, the three of the old connection and the one of the atomic value
concern these units and are directed cases. The torn pair, the failed-lane
drain and the global FLUSH after a lane failure concern the SRAM channel
and the lane reset control and are not covered here.

9.3 Runs
--------

``make transport-test`` lints the four units, builds the testbench, runs
every case and then the two random cases with seeds 2 and 3. On commit
4d34aec it passed with 45 passed, 0 failed, and each seeded run with
1 passed, 0 failed. The race, random queue, READ packet and atomic result
cases also passed with seeds 1 and 4 to 8, run by hand. In the race case
with seed 1, 2,760 of 4,314 commands were executed and 2,785 responses
were sent, and the random queue case sent 3,204 responses for 490 READs
and 299 atomics. In that case an eligible entry waited for a full egress
stage in 49,790 cycles, and 38,404,805 pairs of the order matrix were
compared. The longest gap between two requests taken back to back was
14 cycles for WRITEs and 16 cycles with refusals among them.

``make transport-new-test`` runs every case of its testbench with seed 1
and then queue_mixed_order with seeds 2 and 3. On commit 4d34aec the first
run passed with 24 passed, 0 failed, and each seeded run with 1 passed,
0 failed, sending 710, 698 and 716 responses for 600 entries.
queue_mixed_order also passed with seeds 4 to 8, run by hand.

``make transport-broken-window`` builds a copy of the transport in which
every PSN up to 2^23 behind the expected one is a duplicate, as if each
connection had a full history, and passes only when the testbench rejects
it. The copy fails 8 cases with 37 passed, among them the three cases of
the old connection, where the retried WRITE is acknowledged without having
been executed.

Four faults were planted by hand in copies of the units, and each was
rejected. The response queue choosing the youngest entry failed 5 cases,
the queue ignoring the chain of a QP failed 4, the transport applying a
refusal after a CONTROL write failed 2, and a bounds check one byte too
wide failed 2. These copies are not kept.

Eight further faults were planted in copies of the units for READ, the
atomics and the new rules. Each copy was run only on the cases listed with
it below, and each of those cases failed.

============================================== ==============================================
Fault                                          Failing cases
============================================== ==============================================
READ entry freed after its first packet        queue_read_packets, queue_random
result copied into the first waiting entry     queue_atomic_fill, queue_random
only
READ entry eligible for any presented packet   queue_read_packets, queue_random
payload above 1,024 bytes not refused          payload_oversize
region past the channel end kept valid         region_channel_end, register_map
duplicate READ not checked                     read_atomic, region_direct
entry waiting for a result ready at its push   queue_atomic_fill
presented packet kept after its take           queue_read_packets, queue_random
============================================== ==============================================

Five faults of the order, the egress stage and ``response_head`` were
planted in copies of the response queue of commit b6c6018 kept outside the
repository, and the first run of each make target was repeated on every
copy. That queue kept the other kinds ahead of the READ entries inside the
order matrix, and the bench then modelled that order. Each copy was
rejected, as listed below with the errors that each failing case reported.

============================== ===================================== ================================
Fault                          transport-test                        transport-new-test
============================== ===================================== ================================
plain arrival order, READ      queue_random 5,391,711, register_race queue_read_priority 13
entries never moved            1,809, read_atomic 6,553,
                               queue_read_packets 345,
                               region_direct 47, msn 62
``egress_empty`` ignored       15 cases, queue_random 31,382,        queue_read_priority 1,714,
                               register_race 393, queue_full 22      queue_read_turns 890,
                                                                     queue_read_same_qp 39,
                                                                     queue_egress_stage 198,
                                                                     queue_mixed_order 1,594
READ entries never moved       queue_random 163,338, read_atomic     none
behind the other READs         671, register_race 12,
                               queue_read_packets 9
``response_head`` without the  12 cases, queue_random 2,122,902,     queue_read_same_qp 1
chain                          queue_full 12,038
an entry that is not a READ    9 cases, queue_random 1,745,725,      7 cases, queue_read_same_qp 12,
eligible ahead of its chain    queue_full 314                        queue_mixed_order 714
============================== ===================================== ================================

Most errors of the plain arrival order come from the order matrix check.
That the choice check alone tells the two orders apart was seen while the
bench still modelled plain arrival order, when it reported 938 errors in
queue_random. The move of READ entries is caught only by the order matrix
check, for the reason given in section 9.1.

On the current queue, which holds READ entries back with a registered
flag, two faults were planted the same way. With the flag ignored,
transport-new-test failed queue_read_priority with 2 errors. With the flag
holding back the other kinds instead of READs, transport-test failed
model_value_by_reference, whose responses stopped after the first.

The race case found a deadlock in the region table, which could return to
a hold state with no command held when a register access and the output
handshake ended in the same cycle. The hold state was removed.

10 Implementation Results
=========================

Each unit was synthesized alone with ``synth_ecp5 -nowidelut`` and placed
and routed out of context at 120 MHz with nextpnr-ecp5 for the LFE5U-85F,
speed grade 8, CABGA554. ``make transport-ooc`` runs seed 1, and seeds 2
and 3 were run by hand on the same netlists. The results are listed below.

=============== ======= ====== ======= ===== ========== ========== ==========
Unit            LUT4    CCU2C  FF      EBR   Seed 1     Seed 2     Seed 3
=============== ======= ====== ======= ===== ========== ========== ==========
transport       1,985   117    2,084   5     152.4 MHz  143.8 MHz  153.4 MHz
region_table    766     144    1,181   2     144.2 MHz  144.6 MHz  144.3 MHz
response_queue  3,119   32     2,193   1     135.5 MHz  139.3 MHz  143.4 MHz
lane_registers  208     0      129     0     443.9 MHz  not run    not run
=============== ======= ====== ======= ===== ========== ========== ==========

The transport, the response queue and the lane registers together take
5,312 LUT4 and 6 EBRs against an estimate of 4,500 LUTs and 6 EBRs, and the
region table takes 766 LUT4 and 2 EBRs against 2,500 and 6. In the
response queue the arrival matrix costs about 720 LUT4 and the QP chains
about 770. The READ packets and atomic results added 779 LUT4 and 605 FF
to the queue, mostly for the wait slot of every entry, the search for
waiting entries and the staged push.

The first runs missed 120 MHz. The transport reached 102 MHz on the
256-way multiplexer of the valid bits feeding the register fields, and the
response queue 94 MHz on a 32-stage priority chain for the next free slot.
The valid bit is now registered before use, the memory outputs of the
register paths are registered, the free slot is isolated with a carry
chain, the QP comparison of a push is registered and the chain is linked a
cycle later. Before the last of these changes the response queue still
fell to 117 MHz on seed 2.

In the full design the path from the sequencer's offer through the
queue's push into the slot search and the chain missed the core clock, so
the push is now registered first (section 7.2). The first placement of the
queue with READ packets reached 123.7 MHz on seed 1, on a path from the
chosen slot through a comparison with the presented packet's slot into
the take and on into the links of the chains. The comparison is now
registered, the presented slot is held as a one-hot register, and the take
joins the link of a new entry at its last gate only. The worst path of the
queue is now the search for the next entry waiting on a result.

The units also compile in Icarus Verilog 13, which accepts neither
``inside`` nor assignment patterns with member names, so neither is used.

11 Known Gaps
=============

The gaps of these units are listed below.

=============================================== =================================================
Gap                                             Reason
=============================================== =================================================
ACKs are not merged                             merging is allowed but not needed for the rules
Transport, queue and lane registers are above   the order matrix and the QP chains of the
their LUT estimate (section 10)                 queue, an exact first-in-order choice, and the
                                                READ and atomic state of every slot
READ packets and atomic results are tested      the unit bench models the read engine and the
against stand-ins of the read engine and the    result cache from the Microarchitecture,
sequencer                                       sections 5.3 and 6.3, and not their RTL
An entry that waits on a slot must be pushed    the queue cannot see a result that it has
no later than the result for that slot          already copied (section 7.5), and the
                                                sequencer keeps to the rule
Remote address read when the entry is chosen,   a rewrite of a QP's remote fields while its
not when its frame starts                       responses wait reaches only later responses
Atomics not checked against a write in progress the Transport Rules list no such check
A WRITE FIRST of 1,024 bytes or less is refused the Transport Rules leave the case open
Behind-the-window packets dropped, not NAKed    the duplicate window of the Protocol Models,
                                                which the Transport Rules do not state yet
A QP leaves the error state only through a new  a CONTROL write with the valid bit still set
connection                                      keeps the error, as the top-level reference
                                                model expects
=============================================== =================================================
