===================
RoCEv2 Packet Units
===================

1 Design
========

Each lane has one ingress parser, ``roce_rx``, and one egress builder,
``roce_tx``. Both run in the core clock and move one 32-bit beat per cycle,
with the first byte on the wire in bits 31:24 of the beat.

The Ethernet header is 14 bytes long, or 18 bytes with an 802.1Q tag, so the
IPv4 header always starts two bytes into a beat. The parser joins the low half
of each beat to the high half of the next, which puts every header after the
Ethernet header on a word boundary. It checks the packet one word at a time,
writes the payload into the lane's payload ring and updates the ICRC as the
words pass. A request is released only after its ICRC word has been compared,
so the transport never sees a packet whose ICRC is bad.

The builder generates the same word-aligned sequence from the fields of a
response, updates the ICRC as the words leave and fills in the ICRC word last.
It shifts the sequence by two bytes on the way out to make room for the
Ethernet header. A READ response takes its payload words from the read
engine between the headers and the ICRC, one word per cycle.

2 Ports
=======

2.1 Ingress parser
------------------

The ports of ``roce_rx`` are listed below. Records are defined in
``rnic_pkg``.

===================== ===== ============= ============================================
Port                  Dir   Width         Meaning
===================== ===== ============= ============================================
``clk``               in    1             core clock
``rst``               in    1             synchronous reset, active high
``frame_beat``        in    frame_beat_t  beat from the MAC receiver
``frame_valid``       in    1             beat present
``frame_ready``       out   1             beat taken when high with ``frame_valid``
``request``           out   request_t     parsed request
``request_valid``     out   1             request present
``request_ready``     in    1             request taken when high with ``request_valid``
``payload_address``   in    11            ring read address
``payload_data``      out   32            ring word, one cycle after its address
``payload_free``      in    12            ring pointer with wrap bit, every word below it is free
``arp_valid``         out   1             ARP request for ``local_ip`` present
``arp_ready``         in    1             ARP request taken
``arp_mac``           out   48            sender hardware address of the request
``arp_ip``            out   32            sender protocol address of the request
``arp_vlan_present``  out   1             the request carried an 802.1Q tag
``arp_vlan_tci``      out   16            TCI of that tag
``local_mac``         in    48            port MAC address
``local_ip``          in    32            port IPv4 address
``qpn_base``          in    16            QPN bits 23:8 served by the lane
``count_accepted``    out   1             pulse per accepted request packet
``count_icrc_error``  out   1             pulse per packet dropped for its ICRC
``count_not_ours``    out   1             pulse per frame addressed elsewhere
``count_malformed``   out   1             pulse per malformed frame
``count_ring_full``   out   1             pulse per packet dropped for lack of ring room
``count_bad_pkey``    out   1             pulse per packet dropped for its P_Key
===================== ===== ============= ============================================

2.2 Egress builder
------------------

The ports of ``roce_tx`` are listed below.

====================== === ============ ========================================================
Port                   Dir Width        Meaning
====================== === ============ ========================================================
``clk``                in  1            core clock
``rst``                in  1            synchronous reset, active high
``response``           in  response_t   response to send
``remote``             in  remote_t     addressing of that response, presented with it
``response_valid``     in  1            response present
``response_ready``     out 1            response taken when high with ``response_valid``
``arp_valid``          in  1            ARP reply wanted
``arp_ready``          out 1            ARP reply taken
``arp_mac``            in  48           requester hardware address
``arp_ip``             in  32           requester protocol address
``arp_vlan_present``   in  1            reply carries an 802.1Q tag
``arp_vlan_tci``       in  16           TCI of that tag
``frame_beat``         out frame_beat_t beat to the MAC transmitter
``frame_valid``        out 1            beat present
``frame_ready``        in  1            beat taken when high with ``frame_valid``
``frame_room``         in  1            the MAC's transmit FIFO has room for a whole frame
``read_payload_data``  in  32           READ payload word, first byte in bits 31:24
``read_payload_valid`` in  1            payload word present
``read_payload_ready`` out 1            payload word taken when high with ``read_payload_valid``
``local_mac``          in  48           port MAC address
``local_ip``           in  32           port IPv4 address
``count_tx_arp``       out 1            pulse per ARP reply taken
====================== === ============ ========================================================

3 Ingress Parser
================

3.1 Accepted packets
--------------------

A frame is accepted as a request when it passes every check below. Word
positions count 32-bit words from the start of the IPv4 header.

=================== =======================================================
Header              Condition
=================== =======================================================
Ethernet            destination MAC equal to ``local_mac``
Ethernet            EtherType 0x0800, directly or behind one 0x8100 tag
IPv4 word 0         version 4, IHL 5, total length a multiple of 4 from 44 to 1,500
IPv4 word 1         MF clear and fragment offset zero
IPv4 word 2         protocol 17
IPv4 word 4         destination address equal to ``local_ip``
IPv4 header         header checksum good
UDP                 destination port 4791, length equal to the total length less 20
BTH                 opcode listed in section 3.2, TVer 0
BTH                 destination QPN bits 23:8 equal to ``qpn_base``
Lengths             as in section 3.3
ICRC                equal to the value computed as in section 5
BTH                 P_Key bits 14:0 equal to 0x7FFF
=================== =======================================================

The responder belongs to the default partition only. A P_Key of 0xFFFF (full
member) or 0x7FFF (limited member) is accepted, because the membership bit
does not matter to a responder that has no other partition. Any other P_Key
drops the packet silently. The DF bit, TOS, TTL, source addresses, UDP
source port, UDP checksum, SE and M bits and BTH byte 4 are not checked. Bytes after the ICRC, such as
Ethernet padding, are ignored. The TCI of the tag is kept in the request.

3.2 Opcodes
-----------

The parser knows the opcodes below. Every other opcode is malformed,
including the responder opcodes 0x0D to 0x12 and all non-RC transports.

============= ============================= ======================= ===================
Opcode        Name                          Headers after the BTH   Payload
============= ============================= ======================= ===================
0x00 to 0x02  SEND FIRST, MIDDLE, LAST      none                    any
0x03          SEND LAST with immediate      ImmDt                   any
0x04          SEND ONLY                     none                    any
0x05          SEND ONLY with immediate      ImmDt                   any
0x06          RDMA WRITE FIRST              RETH                    any
0x07, 0x08    RDMA WRITE MIDDLE, LAST       none                    any
0x09          RDMA WRITE LAST with imm.     ImmDt                   any
0x0A          RDMA WRITE ONLY               RETH                    any
0x0B          RDMA WRITE ONLY with imm.     RETH, ImmDt             any
0x0C          RDMA READ REQUEST             RETH                    none
0x13          COMPARE SWAP                  AtomicETH               none
0x14          FETCH ADD                     AtomicETH               none
0x16, 0x17    SEND LAST, ONLY with inval.   IETH                    any
0x1C          FLUSH                         FETH, RETH              none
0x1D          ATOMIC WRITE                  RETH                    exactly 8 bytes
============= ============================= ======================= ===================

The ImmDt and IETH words are skipped. Those packets still produce a request
with their opcode, and the transport refuses them.

3.3 Lengths
-----------

The payload is everything between the last extension header and the ICRC,
pad bytes included, so it is a whole number of words. ``payload_bytes`` is four
times that number less the BTH pad count. A packet is malformed when its
payload would be shorter than zero or empty with a nonzero pad count. It is
also malformed when a READ, atomic or FLUSH carries a payload, or when an
ATOMIC WRITE carries anything but 8 bytes with a pad count of 0. The
packet-length rules of the transport, such as full-MTU middle packets, are
left to the transport.

A payload above the path MTU of 1,024 bytes is not malformed. The packet is
passed on with its payload in the ring, and the transport refuses it as an
invalid request, so the requester gets a NAK rather than a silent drop. The
IPv4 total length of at most 1,500 bytes bounds such a payload to 1,456
bytes (364 ring words) for a packet without extension headers and 1,440
bytes for one with a RETH. The MAC's limit of 1,522 bytes per frame is not
changed.

3.4 Request fields
------------------

The request fields are filled as listed below. Fields that the opcode does not
carry are zero.

===================== ==========================================================
Field                 Value
===================== ==========================================================
``opcode``            BTH opcode
``qp``                destination QPN bits 7:0
``psn``               BTH PSN
``ack_request``       BTH A bit
``va``, ``rkey``      RETH or AtomicETH
``dma_length``        RETH
``swap_add``          AtomicETH swap or add data, or the ATOMIC WRITE payload
``compare``           AtomicETH compare data
``placement``         FETH bits 3:0
``selectivity``       FETH bits 5:4
``payload_bytes``     payload length less the pad count, 0 for ATOMIC WRITE, up to 1,456
``payload_start``     ring word that holds the first payload byte in bits 31:24
``payload_end``       ring pointer after the last payload word
``vlan_present``      the frame carried an 802.1Q tag
``vlan_tci``          TCI of that tag
===================== ==========================================================

An ATOMIC WRITE writes nothing into the ring, and a packet without payload
has ``payload_end`` equal to ``payload_start``.

3.5 Payload ring
----------------

The ring holds 2,048 words in four EBRs. Its pointers carry a wrap bit, so
they count 4,096 before repeating. The parser writes a packet's payload from
the committed pointer on. When the packet is accepted, the committed pointer
moves to its ``payload_end``. When it is dropped for any reason, the write
pointer returns to the committed pointer, so the next packet overwrites the
words.

The room check is made once per packet, at the PSN word. The words between
``payload_free`` and the committed pointer plus the packet's payload words
must not exceed 2,048, or the packet is dropped as ring full. The check may
use a ``payload_free`` one cycle old, which only errs on the safe side.
Packets without ring words, an ATOMIC WRITE among them, always pass. The
consumer must move ``payload_free`` forward only and never past the
``payload_end`` of the last request it has taken.

3.6 Drops and counters
----------------------

Every frame produces exactly one count pulse, one cycle after the beat that
decides it. The exceptions are an ARP request for ``local_ip``, which appears
on the ARP output instead, and a frame cut short by a reset. The checks below
run in the order listed, and the first one that fails decides the pulse.

============================================= ============ ===================
Check                                         Made at      Pulse on failure
============================================= ============ ===================
frame reaches its last needed word            any beat     ``count_malformed``
EtherType is IPv4, ARP or one tag before them Ethernet     ``count_not_ours``
MAC is ours (or broadcast for ARP)            Ethernet     ``count_not_ours``
version, IHL and total length                 word 0       ``count_malformed``
no fragment                                   word 1       ``count_malformed``
protocol                                      word 2       ``count_not_ours``
destination address                           word 4       ``count_not_ours``
UDP destination port                          word 5       ``count_not_ours``
header checksum and UDP length                word 6       ``count_malformed``
opcode and TVer                               word 7       ``count_malformed``
QPN block                                     word 8       ``count_not_ours``
length rules                                  word 9       ``count_malformed``
ring room                                     word 9       ``count_ring_full``
ICRC                                          ICRC word    ``count_icrc_error``
P_Key                                         ICRC word    ``count_bad_pkey``
============================================= ============ ===================

A frame that passes every check gives ``count_accepted``. Note that the
header checksum is checked after the destination address and port, so a
frame for another host counts as not ours whatever its checksum. The P_Key
is judged only once the ICRC is known to be good, so a P_Key corrupted on
the link counts as an ICRC error. A packet with a wrong P_Key still needs
ring room, and its payload words are discarded like those of an ICRC
error. A frame
that ends early counts as malformed even when another check fails in its
last beat.

3.7 ARP
-------

An ARP frame reaches the ARP output when its destination MAC is broadcast or
``local_mac`` and its body has hardware type 1, protocol type 0x0800,
address lengths 6 and 4, operation 1 and target protocol address
``local_ip``. Any other ARP frame counts as not ours. The sender addresses
and the tag are presented on the ARP output.

3.8 Flow control and timing
---------------------------

The parser takes one beat per cycle. It holds ``frame_ready`` low only in
three cases: during reset, when the next beat completes the ICRC word while
the request output is still full, and when the next beat completes the last
ARP word while the ARP output is still full. The stall is held in a
register, so ``frame_ready`` rises one cycle after the waiting output is
taken. A stalled consumer therefore stops the frame stream and no request is
lost.

The outcome of a beat, one of the count pulses of section 3.6 or an ARP
request, is registered and acts in the next cycle. In that cycle the frame
is closed, the ring is rewound or the request is copied to the output, and a
beat of the same frame taken in that cycle is ignored. ``request_valid``
rises two cycles after the beat that completes the ICRC word, and
``arp_valid`` two cycles after the beat that completes the last ARP word.
With the request output always ready, back-to-back minimum frames pass at one
beat per cycle with ``frame_ready`` never low, 17.2 cycles per frame for the
test mix of section 6. At line rate a minimum request frame arrives every
61.9 cycles.

3.9 Reset
---------

The parser acts on its own register copy of ``rst``, so a reset takes effect
one cycle after ``rst`` rises and ends one cycle after it falls. While the
copy is high, ``frame_ready``, ``request_valid``, ``arp_valid`` and the count
pulses are low. A reset drops the packet in progress and any request or ARP
request waiting at the outputs, and sets the ring pointers to zero, so
``payload_free`` must return to zero with it. The ring contents are not
cleared. The first beat after the copy falls is taken as the start of a
frame, so the frame source must be reset with the parser. The tail of a frame
taken as a new frame normally fails the header checks and is counted as not
ours.

4 Egress Builder
================

4.1 Frames
----------

The frames built for each kind of input are listed below. Lengths exclude the
FCS, which the MAC appends.

=================== ========================= ===================== ====== ======
Input               BTH opcode                Headers after the BTH Bytes  Tagged
=================== ========================= ===================== ====== ======
``RESPONSE_ACK``    0x11 ACKNOWLEDGE          AETH                  62     66
``RESPONSE_NAK``    0x11 ACKNOWLEDGE          AETH                  62     66
``RESPONSE_FLUSH``  0x10 READ RESPONSE ONLY   AETH                  62     66
``RESPONSE_ATOMIC`` 0x12 ATOMIC ACKNOWLEDGE   AETH, AtomicAckETH    70     74
``RESPONSE_READ``   0x0D READ RESPONSE FIRST  AETH, payload         62 + P 66 + P
``RESPONSE_READ``   0x0E READ RESPONSE MIDDLE payload               58 + P 62 + P
``RESPONSE_READ``   0x0F READ RESPONSE LAST   AETH, payload         62 + P 66 + P
``RESPONSE_READ``   0x10 READ RESPONSE ONLY   AETH, payload         62 + P 66 + P
ARP input           none                      none                  62     66
=================== ========================= ===================== ====== ======

``RESPONSE_FLUSH`` serves both FLUSH and ATOMIC WRITE, which are answered
the same way. For ``RESPONSE_READ`` the opcode follows ``response.read_part``
(``PART_FIRST``, ``PART_MIDDLE``, ``PART_LAST`` or ``PART_ONLY``), and P is
``response.read_bytes`` rounded up to a multiple of 4. A full READ packet of
1,024 bytes therefore gives a frame of 1,086 bytes, or 1,090 with a tag.
``RESPONSE_ARP`` is taken from the response input and dropped without a
frame, because ARP replies have their own input.

4.2 Field values
----------------

The fields of a response frame are set as listed below.

=================== =============================================================
Field               Value
=================== =============================================================
Ethernet            destination ``remote.mac``, source ``local_mac``
802.1Q tag          present when ``response.vlan_present``, TCI ``response.vlan_tci``
IPv4                version 4, IHL 5, TOS 0, identification 0, DF set, TTL 64
IPv4                protocol 17, source ``local_ip``, destination ``remote.ip``
IPv4                header checksum computed
UDP                 source port ``remote.udp_source``, destination port 4791
UDP                 checksum 0
BTH                 SE, M and TVer 0, P_Key 0xFFFF, byte 4 zero
BTH                 pad count (4 - ``response.read_bytes`` mod 4) mod 4 for a READ,
                    otherwise 0
BTH                 destination QPN ``remote.qpn``, A bit 0, PSN ``response.psn``
AETH                syndrome ``response.syndrome``, or 0x1F for a READ, MSN
                    ``response.msn``
AtomicAckETH        ``response.atomic_value``
READ payload        ``response.read_bytes`` bytes from ``read_payload_data``, then
                    the pad bytes
ICRC                as in section 5, over the payload and pad bytes as well
=================== =============================================================

The IPv4 total length and the UDP length include the payload and its pad
bytes. The syndrome of an ACK, NAK, FLUSH or atomic response is sent as
given, so an ACK, FLUSH or atomic response must carry ``AETH_ACK`` (0x1F).
A READ response always carries ``AETH_ACK``, since a READ that fails is
answered with a NAK and never with a READ response.

An ARP reply goes to ``arp_mac`` with the tag of the request. Its body has
hardware type 1, protocol type 0x0800, address lengths 6 and 4, operation 2,
sender ``local_mac`` and ``local_ip``, and target ``arp_mac`` and ``arp_ip``.
Twenty zero bytes follow, which bring the frame above the 60-byte minimum.

4.3 READ payload
----------------

A READ response of ``read_bytes`` bytes takes exactly ``read_bytes`` / 4
words, rounded up, from ``read_payload_data``, one word per cycle in which
``read_payload_valid`` and ``read_payload_ready`` are both high. The first
byte is in bits 31:24, and the unused bytes of the last word must be zero
because they are sent as the pad bytes. No word is taken for any other kind
of frame. The read engine normally has every word of the packet ready
before the response is presented. A missing word only pauses the frame
until it arrives, leaving gaps between beats, which the transmit FIFO of the
MAC absorbs because it starts a frame on the wire only once the frame is
complete.

``read_payload_ready`` depends on ``frame_ready`` and ``read_payload_valid``
in the same cycle, and ``read_payload_valid`` must not depend on
``read_payload_ready``.

4.4 Arbitration and timing
--------------------------

The builder takes a new input only when the previous frame has left and
``frame_room`` is high. When a response and an ARP reply both wait, they
are taken in turn. Because a frame starts only when the whole of it fits in
the MAC's transmit FIFO, a response or ARP reply that turns ready waits for
at most the frames already queued there and the one being built
(beadwork-rnic Specification, section 11.1). The first beat
of a frame is valid four cycles after its input is taken, and three idle
cycles separate frames when ``frame_ready`` stays high. A beat stays on the
stream unchanged until it is taken. With ``frame_ready`` always high the test
mix of section 6 takes 19.8 cycles per frame. With the payload always
present, 20 READ responses of 1,024 bytes took 5,509 cycles for their 5,448
beats, so a READ frame leaves at one beat per cycle plus the three idle
cycles between frames.

4.5 Reset
---------

While ``rst`` is high, ``frame_valid``, ``response_ready``, ``arp_ready`` and
``read_payload_ready`` are low. A frame in progress is abandoned without its
last beat, so the MAC transmitter must be reset with the builder, and the
payload words of an abandoned READ frame that were not yet taken are left
with the read engine, which must be reset with the builder. An input can be
taken in the first cycle after reset.

Once it has taken a READ response, the builder waits for every payload word
of that packet, so the read engine must deliver the words of a packet that
it has passed to the response queue, also across a power fail or lane stop.
The lane clear is the exception, because it empties the read engine. A
response frame that is being built when ``clear`` is high, or whose response
is taken in that cycle, is finished at its full length with zero words for
the payload not yet taken and an inverted ICRC, and ``read_payload_ready``
stays low for the rest of it. A clear that comes after the ICRC word has
been staged, or while an ARP reply is built, leaves the frame unchanged.

5 ICRC
======

The ICRC follows the InfiniBand Architecture Specification, Volume 1,
section 7.8, with the RoCEv2 rules of its Annex A17. It is the CRC-32 of the
Ethernet FCS, reflected, with an initial value of all ones and a complemented
result, sent least significant byte first. It covers eight bytes of 0xFF in
place of the LRH, then the IPv4 packet up to the ICRC with the variant fields
replaced by ones. After the eight bytes the register holds 0xDEBB20E3, and
both units start from that value at the IPv4 header.

The variant fields are listed below by word position.

========== ========== =====================
Word       Bits       Field
========== ========== =====================
0          23:16      TOS
2          31:24      TTL
2          15:0       header checksum
6          15:0       UDP checksum
8          31:24      BTH byte 4
========== ========== =====================

The update takes one word per cycle. Each result bit is the XOR of a fixed
set of register and data bits, a 64-by-32 matrix derived during elaboration
from the bit-serial definition. The receiver compares the computed value with
the received ICRC word directly.

Two published frames check the computation. The first is a congestion
notification packet captured on a ConnectX-4 Lx adapter, from the Scapy
project's RoCE layer regression tests, case "RoCE CNP captured on
ConnectX-4 Lx", with ICRC bytes 82 FD 00 2A. Its TOS (0xC2) and BTH byte 4
(0x40) are nonzero, so it also checks the masks. The second is the UC SEND
ONLY example of the same tests, case "RoCE layer", with ICRC bytes
78 F3 53 F3 as computed by Scapy. Both are typed into ``tools/packet.py``.
Its own ICRC, which uses the zlib CRC-32, and the functions of
``roce_check_pkg`` both reproduce them.

6 Verification
==============

``make roce-test`` runs the checks below in order and stops at the first
failure. The test cases in tests/cases are written by ``tools/packet.py``,
and the target first confirms that the committed files match a fresh run.

================== ================================================= ============
Check              Coverage                                          Result
================== ================================================= ============
packet.py selftest published frames against the Python ICRC and      6 passed
                   checksum
Verilator lint     both units with all warnings                      clean
roce_rx_tb         published frames through the RTL ICRC functions,  2,943 passed
                   every opcode of section 3.2 with and without a
                   tag, payloads of 0 to 1,024 bytes with every pad
                   count, ARP requests, every drop of section 3.6,
                   bad ICRC with the ring rewound, ring full at the
                   exact boundary, ring wrap, 240 back-to-back
                   minimum frames with the request side stalled for
                   3,000 cycles and again at full speed with no beat
                   held, resets in mid-frame, a frame in the first
                   cycle after reset, a reset with a request
                   waiting, and the directed P_Key, path MTU and
                   ARP cases below
roce_tx_tb         every input kind with and without a tag under     255 passed
                   random stalls, turn taking, throughput, beat
                   stability, a reset in mid-frame and an input in
                   the first cycle after reset, and the READ
                   responses below
packet.py check-tx every captured frame parsed and checked for its   531 passed
                   ICRC, IPv4 checksum, lengths and fields
================== ================================================= ============

The directed cases of ``roce_rx_tb`` are assembled in the testbench, each
with its own byte-wise CRC loop and IPv4 checksum. They cover the P_Keys
0xFFFF and 0x7FFF, which are accepted, six other P_Keys and a packet without
payload, which are dropped with ``count_bad_pkey``, a bad P_Key with a bad
ICRC, which counts as an ICRC error, and a bad P_Key for another lane, which
counts as not ours. They also pass payloads of 1,025, 1,028, 1,440 (WRITE
ONLY) and 1,456 bytes (SEND ONLY, the largest that fits) with their ring
contents checked, and refuse a total length of 1,504 bytes as malformed.
A last directed case is an ARP request for ``local_ip`` that ends one word
before its target address, which counts as malformed. Every dropped case is
followed by a good packet whose ring pointers and payload are checked, so a
ring that is not rewound shows. The generated drop case
``payload_over_mtu`` still expects a malformed outcome, and the testbench
skips it while the case file says so.

The testbench models the parser's reset copy and checks the outputs in the
cycles in which the copy is high. Both testbenches are built with
assertions on. The parser asserts that no payload word is written in a
cycle in which the ring rewinds, that a beat ignored behind a closing
outcome never starts a frame, that the registered stall covers every cycle
in which a finished packet has no room and is only set with a last word
ahead, that the last-word flags never outlive their state, and that the
ICRC mask follows the word index.

The READ section of ``roce_tx_tb`` builds its reference frames byte by byte,
apart from the builder's functions. It sends 77 READ responses of every part
with payloads of 1 to 9, 61 to 64 and 1,021 to 1,024 bytes and random sizes,
mixed with the ACK, NAK, FLUSH and atomic cases of the case file, with 30%
input gaps, ``frame_ready`` high 70% of the time and each payload word
offered with a probability of 50%. The syndrome of every READ input is
random, to check that 0x1F is sent. The testbench checks every frame and
that exactly the payload words of the READ frames were taken. It then sends
20 full READ packets with the payload always present and checks that they
leave at one beat per cycle with at most four idle cycles per frame. The
READ frames are not captured for ``packet.py check-tx``.

The lint ignores unused parameters of the shared package. Every test reports
its result as "N passed, N failed" and exits with an error
on any failure, a missing or unreadable case file or a time-out. A wrong ICRC
seed planted in ``roce_check_pkg`` was caught by all three simulations and
checks (roce_rx_tb 226 failed, roce_tx_tb 96 failed, check-tx 48 failed), and
an edited published ICRC in the case file was caught by roce_rx_tb and by the
comparison with a fresh run. The faults below were planted in copies of the
units, and each was caught.

============================================ ========================================
Fault                                        Result
============================================ ========================================
READ pad count always 0                      roce_tx_tb 38 failed
READ payload left out of the ICRC            roce_tx_tb 97 failed
READ syndrome passed through, not 0x1F       roce_tx_tb 85 failed
READ word count rounded down                 roce_tx_tb 96 failed
every P_Key accepted                         roce_rx_tb 530 failed
payload above 1,024 bytes still malformed    roce_rx_tb 17 failed
limited-member P_Key 0x7FFF refused          roce_rx_tb 54 failed
ring not rewound after a bad P_Key           roce_rx_tb 8 failed
stall without the request output's full flag assertion ``stall_covers_outputs``
one stall cycle ahead of every ICRC word     roce_rx_tb 1 failed, 240 beats held
stall after every released request           assertion ``stall_on_last_word``
ring written behind a closing outcome        assertion ``rewind_without_write``
outcome of a last beat closes the next frame assertion ``closed_frame_continues``
``final_word`` kept after a closing outcome  assertion ``final_word_in_ipv4``
``arp_final`` kept at a frame end            assertion ``arp_final_in_arp``
ICRC mask taken one word early               assertion ``mask_follows_index``
``frame_ready`` from ``rst``, not its copy   roce_rx_tb 4 failed
============================================ ========================================

A failed assertion stops the simulation with an error. The fault with one
stall cycle per frame still met the bound of one beat per cycle plus one
cycle per frame, which is why the full-speed run also counts held beats.
The ARP case was added when the ``arp_final`` fault first passed the
testbench, because no other frame ends while that flag is set.

7 Implementation
================

``make roce-ooc`` synthesizes each unit alone with ``synth_ecp5 -nowidelut``
and places and routes it out of context for the LFE5U-85F, speed grade 8,
CABGA554, at 120 MHz. The results are listed below. Ports are not timed out
of context, so paths to the neighbouring units are checked only in the full
design.

=========== ======= ======= ============ ======= ======= =============================
Unit        LUT4    CCU2C   TRELLIS_FF   COMB    EBR     Fmax, seeds 1, 2, 3 (MHz)
=========== ======= ======= ============ ======= ======= =============================
roce_rx     1,096   102     1,200        1,374   4       172.9, 160.1, 177.8
roce_tx     1,248   43      489          1,364   0       177.3, 187.6, 183.8
=========== ======= ======= ============ ======= ======= =============================

In the full design the worst core-clock paths of three placement seeds ran
inside the parser, from the lane's reset register or the registered receive
beat through the take, the opcode decode, the length and address checks and
the outcome into the enable of the ring write pointer or into the frame
state, 10.1 to 11.5 ns against 11.1 ns, with more than 80% of it routing.
The parser therefore acts on a copy of its reset, registers the stall and
the outcome of each beat, makes the compares on the held half of each word
one beat early and takes the ring write from flops. ``make roce-ooc`` also
counts the LUT levels from the ports to the first flop on the synthesized
netlist, with a carry chain counted once where it is entered. The counts
before and after the change are listed below.

========================================== ====== =====
Path                                       Before After
========================================== ====== =====
``rst`` to any flop                        10     0
``frame_valid`` to the ring write enable   7      2
``frame_beat`` to the ring write enable    8      2
``frame_valid`` to the frame state         8      6
``frame_beat`` to the frame state          9      5
either frame input to any flop             9      7
========================================== ====== =====

The deepest remaining paths end at single flops, the registered outcomes
and the stall, rather than at the wide enables of the ring pointer and the
state. The change adds one cycle to ``arp_valid`` and to the release of a
stall, and one cycle at each edge of a reset. ``request_valid`` and the
count pulses keep their timing, so no cycle is added per frame. Before the
change the same flow gave 137.8, 131.6 and 135.6 MHz for ``roce_rx`` with
1,319 logic cells. The full design has not been placed and routed with it.

Before the READ responses and the P_Key check the same flow gave 147.7,
140.4 and 126.2 MHz for ``roce_rx`` and 184.4, 195.9 and 180.8 MHz for
``roce_tx``, whose payload path, word counter and length adder cost about
190 logic cells. A lane's parser and builder take 2,738 logic cells and 4
EBRs against the estimate of 3,500 LUTs and 16 EBRs. No packet buffer is
needed on the egress side, because every frame is generated from its
fields and the READ payload waits in the read engine's return FIFO.

8 Limits
========

The request output holds one request, so a consumer that stalls holds the
frame stream at the next ICRC word. The UDP checksum of a request is not
checked. A payload above the path MTU is passed to the transport, which
must refuse it, because the later stages carry at most 257 words per packet.
The builder waits without limit for the payload words of a READ response it
has taken, and only ``rst`` releases it (section 4.5).
