=================================
beadwork-rnic Top-Level Testbench
=================================

1 Design
========

The top-level testbench ``tb_top`` drives ``beadwork_top`` through its pins
only. Each Ethernet port is connected to an RGMII PHY model with its own
drifting receive clock, and a RoCEv2 requester model per port builds the
frames that the PHY sends. Each SRAM channel is connected to a ZBT SRAM
model, the register bus is reached through an SPI master model, and a
supervisor model drives ``power_fail_n``. The bench runs in Verilator 5.046
with ``--timing``.

A reference model predicts every response, the data of every READ, the
result of every atomic and the content of both SRAM channels from the
frames that reached the design whole. An ordering checker, written apart
from the reference model, watches the RGMII transmit pins, the SRAM pins and
the probe points inside the design, and rejects every run that breaks one
of the rules of section 4.3.

A run executes one scenario file from ``tests/cases/``. The bench ends each
scenario with a persistence FLUSH of the first region and a global
visibility FLUSH of the second on every QP, waits until every predicted
response has arrived, compares the whole of both SRAM channels with the
reference model, and prints one verdict line. Any error of any model,
checker or comparison fails the scenario.

The files of the bench are listed below.

=================================== ==========================================================
File                                Content
=================================== ==========================================================
``tb/top/tb_top.sv``                bench top, scenario interpreter, traffic, events, verdict
``tb/top/reference_model_pkg.sv``   reference model of one lane
``tb/top/flush_statistics.svh``     flush wait statistics read and checked against the pins
``tb/top/ordering_checker.sv``      ordering checker
``tb/top/ordering_checker_test.sv`` synthetic traces for the ordering checker
``tb/top/gray_step_checker.sv``     one-step checker for a Gray-coded register
``tb/top/tb_gray_pkg.sv``           count of bound Gray checkers and their failures
``tb/top/probes.svh``               paths of the probe points and the Gray checker binds
``tb/top/reset_checks.svh``         first access after each reset, drain backlog (section 9.2),
                                    resets during READ responses (section 6.6)
``tb/top/beadwork_standin.sv``      behavioural responder for the bench self-test (section 8)
``tb/top/run_scenarios.py``         runner of scenario files
``tb/top/traffic_digest.py``        comparison of the traffic digests of two builds (section 6.5)
``tb/top/plant_fault.py``           textual fault planted in a copy of the design (section 8.3)
``tb/models/packet_pkg.sv``         Ethernet, IPv4, UDP and RoCEv2 encoder and decoder
``tb/models/roce_requester_pkg.sv`` requester model and random source
``tb/models/rgmii_phy_model.sv``    RGMII PHY model
``tb/models/zbt_sram_model.sv``     ZBT SRAM model
``tb/models/spi_master_model.sv``   SPI master of the board controller
``tb/models/power_fail_model.sv``   power-fail supervisor
``tb/models/mdio_phy_model.sv``     clause 22 management interface of one PHY
``tb/models/spi_flash_model.sv``    SPI NOR configuration flash
``tb/models/report_pkg.sv``         error counting and messages
``tb/models/ecp5_cells.sv``         ECP5 cells, among them the PLL whose lock the bench can drop
=================================== ==========================================================

2 Models
========

2.1 RGMII PHY
-------------

The PHY model generates its own 125 MHz receive clock. Its offset and a
sinusoidal drift are set per port, either by the scenario (section 6.1) or
by the plusargs ``+phyN_ppm``, ``+phyN_drift_ppm`` and ``+phyN_drift_us``.
Edges are placed on an exact real-time grid, so the average frequency holds
to well below 1 ppm. The PHY's internal receive delay is modelled as on, so
RXD and RX_CTL change a quarter period ahead of each RXC edge.

The model adds preamble, SFD and FCS to every frame and keeps the gap
between frames at 12 byte times or more. It can corrupt the FCS, assert
RX_ER in the middle of a frame, and stop RXC for a cable pull. While RXC is
stopped, or while ``phyN_reset_n`` is low, RXD and RX_CTL are low. After the
clock starts again the link stays idle for 15 µs, because the receiver
waits 11.4 µs for a steady clock (beadwork-rnic Specification, section 13.1).
A frame cut short by a clock stop is sent again whole afterwards, as the
requester would retry it. The bench can also give the model one frame to
send with its first byte at a chosen rising RXC edge and a shorter
preamble, ahead of the link-up wait and of every queued frame.

On the transmit side the model samples TXD and TX_CTL on both edges of TXC.
It checks the preamble, the SFD, the FCS, TX_ER, the gap before each frame
and the TXC period of 8.00 ns within 0.05 ns. Every change of TXD or TX_CTL
must lie at least 1.0 ns from every TXC edge, the receiver window of a PHY
whose transmit delay is off.

2.2 RoCEv2 requester
--------------------

The requester model keeps, for each QP, its own QPN, the next PSN, the UDP
source port and the last 32 packets sent. Half of the QPs start 37 × q PSNs
before the 24-bit wrap. The model builds WRITE ONLY, FIRST, MIDDLE and LAST
packets at the 1,024-byte path MTU, FLUSH with FETH and RETH, READ REQUEST
with RETH, COMPARE SWAP and FETCH ADD with AtomicETH, ATOMIC WRITE with
RETH and 8 bytes of payload, SEND ONLY, zero-length WRITE and ARP requests,
with an optional 802.1Q tag and random TOS and TTL. A READ advances the PSN
by its number of response packets. A retry is an unchanged copy of the
QP's latest READ or atomic, sent as a requester does after a lost
response. The ICRC is computed by the model's own CRC-32 over the masked
fields of the RoCEv2 rules and sent least significant byte first.

Payload byte i of a packet starts as a hash of the port, QP, PSN and i. The
requester keeps the last 64 values written to each byte of each region and
steps a new byte by 0x3B until it differs from all of them (section 4.2).
ATOMIC WRITE data and swap values of random traffic are kept distinct in
the same way, and the values that a scenario names are sent exactly and
recorded. Errors are made as listed below.

======================= =================================================================
Error                   Construction
======================= =================================================================
bad ICRC                copy of a packet with one ICRC bit flipped, then the packet itself
FCS error, RX_ER        copy sent with a corrupted FCS or with RX_ER, then the packet
PSN gap                 the later of two packets first, again, then both in order
duplicate               an earlier WRITE packet of the QP sent again unchanged
out of bounds           WRITE ONLY of 16 bytes across the end of the first region
no write right          WRITE ONLY to the third region or to the fourth, whose domain differs
no placement right      persistence FLUSH of the second region
SEND                    SEND ONLY of 0 to 64 bytes
======================= =================================================================

A refused request moves the QP to the error state. The bench takes the QP
out of use when the request is queued and provisions it again as a new
connection once its NAK and every earlier response have arrived.

2.3 ZBT SRAM
------------

The SRAM model is a 2M × 36 pipelined no-bus-latency device. On each rising
edge of ``sramN_clk`` with ``cen_n`` low it takes the address and controls
as they stood before the edge, so the model works with any phase of the
forwarded clock. Write data is taken two enabled edges after its command.
Read data is driven from the edge before the one where the controller
samples it, two enabled edges after the command, as in the device
(``+sram_read_latency`` moves that edge). The output is not valid before
an assumed tCO of 3.0 ns and is held for an assumed 1.0 ns after the next
edge, and in between it drives the inverted value. ``adv`` high continues a
linear burst. ``zz`` high puts the device to sleep, in which it takes no
command and keeps its content.

Byte k of a channel word is byte lane 3 − k, on ``DQ[9b+7:9b]`` with its even
parity bit on ``DQ[9b+8]`` (beadwork-rnic Specification, section 5). The
model checks the parity of every enabled lane of a write and flags sleep
entered with an access still in the pipeline. It flags contention when the
bus differs from its own output late in a cycle that it drives. The content
starts from a fixed pattern with good parity and is never cleared, so it
survives every reset and power fail. Every write at the pins is recorded
with its time, and the model counts its enabled clock cycles and its write
and read cycles.

2.4 SPI master and supervisor
-----------------------------

The SPI master runs mode 0 at 10 MHz. A write frame carries 64 bits and a
read frame 72, with the dummy byte of the beadwork-rnic Management document,
section 3.1. Accesses of concurrent bench tasks are serialized. The power-fail
supervisor drives ``power_fail_n`` low and high on request and records the
time of the fall.

2.5 PHY management and flash
----------------------------

Each PHY has a clause 22 model on the shared MDIO line, which keeps its
pull-up. The model of PHY n answers at address n + 1, which is an assumed
board setting. It checks the MDC period and pulse widths, MDIO setup and
hold, a preamble of at least 32 ones, the start and operation bits and both
turnaround forms, and it does not answer while its reset is held. The flash
model answers READ ID (9Fh), READ (03h), WRITE ENABLE (06h), WRITE DISABLE
(04h), READ STATUS (05h), PAGE PROGRAM (02h) and SECTOR ERASE (20h), refuses
program and erase while WP# is low, and checks mode 0, MOSI setup and hold,
whole bytes and a deselect time of at least 100 ns. Its clock is taken from
the USRMCLK cell of the design.

3 Reference Model
=================

3.1 Requests
------------

One reference model per lane applies the rules of the beadwork-rnic
Specification, sections 2 to 4, 9 to 11 and 14, to every frame that reached the
design whole, in the order of arrival. It decodes the bytes itself, so a
frame with a bad ICRC is dropped there as it is in the design. Every
register write of the bench passes through the model, which decodes the
register map of the beadwork-rnic Interface, section 4, so contexts and
regions are known exactly as they were written.

The model keeps the PSN state, the error state, the multi-packet WRITE in
progress and the MSN of every QP. A write of CONTROL with bit 0 set to an
invalid context starts a new connection with MSN zero. For each executed
WRITE it computes the channel bytes and tells the ordering checker, for
each executed atomic its pair, stored bytes and compare outcome, and for
each executed FLUSH its placement and byte range.

3.2 Responses
-------------

Each QP has a list of expected responses in order of arrival. A response
from the design must match an entry exactly in opcode, PSN, syndrome, MSN
and VLAN tag, and its addressing must match the QP context. Entries before
the matched one may be passed over only when they are optional or when they
are ACKs with a PSN at or before the observed ACK's, which is the merge of
ACKs that the specification allows. A FLUSH response or NAK can therefore
never be merged, lost or duplicated, and no response can overtake an
earlier one of its QP. A response that matches no entry is an error, and
every required entry left at the end is reported as never answered. ARP
replies are matched in the same way against their own list.

READ responses are FIRST, MIDDLE and LAST packets of 1,024 bytes and a
remainder, or one ONLY, with consecutive PSNs from the request's. FIRST,
LAST and ONLY carry the AETH with the MSN after the READ, and MIDDLE carries
none. A zero-length READ, an ATOMIC WRITE and a FLUSH are all answered by a
READ RESPONSE ONLY without payload, which the model matches by PSN, MSN and
syndrome alike. The pad count of a response must match its payload length.

3.3 READ Data
-------------

A READ is predicted byte by byte following the beadwork-rnic Specification,
section 10.2. When the READ arrives, the model takes for each byte the
value left by every earlier write of the lane, which is its value in the
model's image, together with any open value of section 3.5. Every write or
atomic of the lane that arrives afterwards, until the READ's last packet
has been seen, adds its byte to the choices of each byte it covers, so a
returned byte must be its first value or that of some later write. A byte
that fits neither is reported with its choices.

An aligned 8-byte pair that later atomics change and that no later plain
WRITE touches must also come back whole. The model keeps the pair's states
after each of those atomics, and the bytes of the pair that the READ
returns, in one packet or across two, must equal one of them. A torn pair
is reported as such (beadwork-rnic Design Review, DR-11).

A duplicate READ is executed again with the current MSN and predicted from
the image at its own arrival.

3.4 Atomics and the Result Cache
--------------------------------

Atomics execute in lane order on the value left by every earlier write, so
the model computes each result exactly from its image at arrival. COMPARE
SWAP stores its swap value when the original equals the compare value,
FETCH ADD stores the sum modulo 2^64, and both are answered by an ATOMIC
ACKNOWLEDGE carrying the original. ATOMIC WRITE stores its payload. The
alignment, region, bounds and right checks follow the beadwork-rnic
Specification, section 3, and an atomic during a multi-packet WRITE is
refused as an invalid request.

Each QP has a model of the result cache that holds the PSN and result of
its last four atomics in turn. A retried atomic whose PSN is there is
answered with that result and the current MSN, and one whose PSN has left
the cache gets no answer. Provisioning a new connection empties the cache.

When a byte of the pair is still open after an event, the original is not
known. The model then accepts any ATOMIC ACKNOWLEDGE value, and the pair
takes any value until a WRITE covers it again.

3.5 Events
----------

A lane reset, a board reset, a PLL lock loss and a power fail leave some
outcomes open. At such an event every response still due becomes optional,
and every write not yet settled may or may not land, byte by byte. Frames
that arrive in the following 2 µs, and during a lane reset until STATUS
shows it over, are handled the same way. A persistence FLUSH response
settles the earlier writes of its QP in its range, and quiet at the end of
the traffic settles the rest. After the window the model applies the
event, invalidating the QP contexts and, for a board reset or a lock loss,
the lane registers. Memory regions survive every reset.

A lane reset made by ``read_reset`` (section 6.6) may cut the READ frame
that the egress is building (beadwork-rnic Specification, section 13.2).
The model then accepts one frame with a wrong ICRC, and only when it is a
READ packet still due, has its full length, ends in zero bytes, carries
allowed bytes before them and has its ICRC inverted.

3.6 SRAM content
----------------

At the end of a scenario every byte that the model has written must hold
its predicted value or one of its open values, and every other byte of both
channels must still hold its power-up value. A pair left open by an atomic
of unknown outcome may hold any value. Every changed word must hold good
parity.

3.7 Flush wait statistics
-------------------------

The reference model keeps a record of every FLUSH response that it matches,
with the end of the request on the receive pins and the start of the
response on the transmit pins, and counts the FLUSHes whose response an
event made optional and that never came. These are the open FLUSHes, which
the design may or may not have counted (beadwork-rnic Management, section
6.3). A board reset or a PLL B loss clears the statistics, so the model
then drops its records and counts, and records no response to a FLUSH
requested before the reset.

At the end of every scenario, after the final FLUSHes and the quiet, the
bench reads the flush wait maximum and both histograms of each port over
the SPI link, 66 reads that take about 490 µs. For each answered FLUSH it
takes the pin wait P and the bounds of the Management document, section
6.3, and derives its range of waits and so of words. The upper wait is
``floor((P - Lmin) / T)``. The lower wait is ``ceil((P - Lmax) / T)`` for an
unqueued FLUSH and zero for any other. A FLUSH is taken as unqueued when no
frame arrived at its receive pins and none left its transmit pins in the
30 µs before it, and none left from then until its response. The 30 µs
cover the credit wait of a WRITE ahead of it, which the drain credits bound
to 27.3 µs.

The checks are listed below. A scenario without open FLUSHes is checked
exactly, and the bench prints ``exact`` or ``bounded by N open FLUSHes`` for
each port.

================================ ================================================================
Check                            Rule
================================ ================================================================
counts and words                 each answered FLUSH takes one count of its histogram in a word
                                 of its range, and the counts left over are no more than the
                                 open FLUSHes of that placement type
maximum and words                the maximum lies in the highest word that holds a count, and is
                                 zero when both histograms are empty
maximum and pins                 the maximum is at least the largest lower wait, and at most the
                                 largest upper wait when no FLUSH was left open
reads while FLUSHes complete     a read returns no less than the read of the same word before it,
                                 no more than the final read, and no less than the answered
                                 FLUSHes whose range is that word alone and whose response
                                 started before the read's frame
highest word                     ``expect_flush_word`` names a word that the highest count of a
                                 histogram must reach
================================ ================================================================

The counts are placed on the words in order of word, each taking the
answered FLUSH with the lowest upper word among those that fit, which
places as many FLUSHes as any assignment can. The pins bound every wait from
above but bound it from below only for unqueued FLUSHes, and those wait
little, so a fault that moves a wait into a lower word is seen only when it
moves the highest wait and so disagrees with the maximum.

4 Ordering Checker
==================

4.1 Inputs
----------

The checker decodes the RGMII transmit pins and the SRAM write cycles
itself and does not use the PHY or SRAM models. It also watches the probe
points listed below, whose paths are set in ``tb/top/probes.svh``.

================================== ============ ==================================================
Probe                              Clock        Meaning
================================== ============ ==================================================
``append_valid`` per lane          SRAM clock   a word is appended to the ordered write queue
``append_word_addr[20:0]``         SRAM clock   its channel word address
``append_data[31:0]``              SRAM clock   its data, byte 0 in bits 31:24
``append_enable[3:0]``             SRAM clock   its byte enables, bit 3 for byte 0
``dispatch_valid`` per lane        core clock   a write or atomic is dispatched
``dispatch_atomic`` per lane       core clock   with ``dispatch_valid``, the request is an atomic
``dispatch_qp[7:0]``               core clock   its QP index
``dispatch_psn[23:0]``             core clock   its PSN
================================== ============ ==================================================

Synthesis removes ``dispatch_atomic``, because nothing in the design reads
it. A probe header that sets ``TB_PROBE_DISPATCH_ATOMIC_BOUND`` low, as
the netlist bench's does, leaves the flag unchecked, and the checker then
judges each atomic at the SRAM pins (section 4.5). ``+pin_atomics`` turns
that check on in a build that has the flag as well.

While ``TB_PROBES_BOUND`` is 0 the checker reports the probes as unbound
and every scenario fails.

4.2 Byte placement
------------------

Each executed write is known to the checker from the bench with its QP,
PSN, channel bytes and data, and each executed atomic with its pair, the
bytes it stores and whether its compare succeeds. Its bytes join the
history of their addresses when the dispatch probe names it, and the
atomic probe must agree with its kind. An appended byte or a byte written
at the SRAM pins places the oldest unplaced record of its address that
holds the same value, and every older unplaced record of that address is
placed with it, because a later write of a byte also places the earlier
ones. A byte that matches no record is an error. A byte is globally visible
once it has been appended or written to the SRAM, and persistent once it
has been written to the SRAM.

An atomic appears on the append probe as two words. The first append to
its pair once every earlier record of the pair is visible is the atomic's
own, because the queue appends in lane order, and rule 2 is judged there
whatever value it stores. A value other than the predicted one is reported
for each byte and then taken as the atomic's, so that one wrong result does
not also fail every later FLUSH and atomic of the pair. A failed compare
appends them with no byte enabled, which executes the oldest atomic in
flight on that pair and completes it without an SRAM write. An empty entry
for an atomic whose compare succeeds, or for no atomic at all, is an
error. The bytes of a failed compare never match an SRAM write. An atomic
whose outcome the reference model does not know may store any value or
append an empty entry.

A byte is identified by its value, so two unplaced records of one address
must never share a value with a different value between them. The
requester keeps each new byte apart from the last 64 values of its place
(section 2.2), so an ambiguity needs more than 64 outstanding writes of one
byte. The checker reports a record that repeats the value of an older
unplaced record with another value between them, because the placement
would be ambiguous, so a case that the scenarios do produce fails the run
rather than passing unseen. No run so far has reported one. A FETCH ADD result is not
chosen by the bench and is covered only by this report. A repeat of the
latest unplaced value is not ambiguous, because the earlier record is
placed first either way.

A READ RESPONSE ONLY without payload that the bench names as the answer
of an ATOMIC WRITE or a zero-length READ is not taken for a FLUSH
response. Any other such frame must answer an executed FLUSH.

4.3 Rules
---------

The rules are listed below. Each rejection names the request and the byte
that broke it.

==== ============================================================================================
Rule Rejected when
==== ============================================================================================
1    a FLUSH response starts on the wire (first preamble byte) before every byte of every earlier
     executed WRITE of its QP inside its range has reached its placement
2    an atomic is appended while an earlier FLUSH of its lane does not yet hold by rule 1
3    a write dispatched at any time is not at the SRAM pins 20 µs after ``power_fail_n`` falls,
     a write is dispatched, or any frame starts on either port, later than 1 µs after the fall
==== ============================================================================================

Rule 2 uses the coverage of the FLUSH rather than its response, because a
FLUSH that holds may wait for its response behind other QPs. At every
power fail the checker also reports how many writes and atomics were
outstanding at the pin and how long after the pin the last of them reached
the SRAM. The 1 µs of
rule 3 is the filter and latch allowance of the beadwork-rnic Specification,
section 12.2. After a power fail the bench clears the event once the
lanes are reset. A lane reset starts a new epoch, after which no FLUSH
covers a write from before it. A FLUSH of the old epoch keeps its record,
because its response may already wait in the MAC transmit FIFO, which a
lane reset does not empty. The reference model keeps each QP's duplicate
history as the transport does, cleared when CONTROL makes the QP valid or
EXPECTED_PSN is written, so a retry of an old connection is predicted to be
dropped.

4.4 Synthetic traces
--------------------

``make tb-checker-test`` drives the checker alone with the traces below.
Every rule has a trace it must accept and a trace it must reject, and a
trace marked error must be reported outside the three rules.

==================================== ============ ====================================================
Trace                                Expected     Content
==================================== ============ ====================================================
persistence after SRAM write         accept       WRITE, append, SRAM write, then the response
persistence before SRAM write        rule 1       response after the append only
global after append                  accept       global visibility response after the append
global before append                 rule 1       response after dispatch only
later write of the same bytes        accept       only the later of two writes reaches the SRAM
write outside the flush range        accept       an outstanding write outside the range
atomic after the flush holds         accept       the atomic appended after the FLUSH's write is in SRAM
atomic ahead of a pending flush      rule 2       the atomic appended before it
empty entry ahead of a pending flush rule 2       a failed compare's empty entry appended before it
wrong-valued atomic ahead of a flush rule 2       an atomic storing a wrong value appended before it,
                                                  also reported as a byte that matches no write
empty entry of a failed compare      accept       two words without enables for a failed compare
empty entry of a successful compare  error        the same for a compare that succeeds
ATOMIC WRITE response                accept       READ RESPONSE ONLY named as an ATOMIC WRITE answer
empty response answering nothing     error        READ RESPONSE ONLY that answers no request
byte identity ambiguous              error        three outstanding writes of a byte, first and third alike
write dispatched as an atomic        error        the atomic probe high for a WRITE
pin read after the flush holds       accept       without the atomic flag, the atomic's pair read at
                                                  the SRAM pins after the FLUSH's write is in SRAM
pin read ahead of a pending flush    rule 2       the same read before that write, appended after it
atomic without a pin read            error        an atomic stored with no read of its pair
atomic forwarded from the queue      accept       an atomic behind a queued WRITE of its pair, no read
drain within the bound               accept       write in SRAM 5 µs after the fall
drain past the bound                 rule 3       write in SRAM 25 µs after the fall
frame after the latch                rule 3       response starting 3 µs after the fall
dispatch after the latch             rule 3       dispatch 4 µs after the fall
unbound probes                       error        a second checker with ``probes_bound`` low
Gray counter stepping                accept       Gray count of one step per clock
binary counter rejected              reject       binary count
Gray counter cleared in reset        accept       jump to zero while ``rst`` is high
==================================== ============ ====================================================

4.5 Atomics at the SRAM pins
----------------------------

The atomic engine takes the original value of its pair from the SRAM,
unless an unretired entry of the write queue overlaps the pair, and a
plain WRITE never reads the SRAM. Each atomic therefore shows a read of
both words of its pair at the SRAM pins while it runs, before its own
entry is appended and written. The checker matches a read of an even word
at the pins with the oldest dispatched atomic of that pair that has no
read yet, and applies rule 2 at that moment, so an atomic that starts
before an earlier FLUSH of its lane holds is rejected at the pins without
any probe. An atomic that reaches the SRAM, or completes through its empty
entry, without such a read is an error, unless an earlier write or atomic
that overlaps the pair had not yet placed all of its bytes in the SRAM
when the atomic was dispatched. The whole entry counts, because an entry
stays in the queue until its last word is written, and the engine takes
the pair from such an entry even when the words of the pair are already
in the SRAM.

The summary line of the checker gives the number of atomics read at the
pins. The check cannot tell the read of an atomic from a READ fetch of the
same pair after the atomic's dispatch, and it does not apply rule 2 to an
atomic that took its pair from the queue. Rule 2 is still judged at the
append probe for every atomic.

5 Gray-Code Step Checker
========================

``gray_step_checker`` is bound to one Gray-coded register and samples it on
the register's own clock. Outside its reset the value may stay or change in
exactly one bit, and with ``INCREMENT`` set the decoded value may only grow
by one. ``TB_GRAY_BINDS`` in ``tb/top/probes.svh`` holds one ``bind`` per
register. A scenario fails when no checker is bound.

6 Scenarios
===========

6.1 File format
---------------

A scenario file holds one command per line, followed by ``key=value``
arguments, and ``#`` starts a comment. An unknown command, an unknown
argument or a value that is not a number fails the scenario. Commands run in
order, and ``traffic`` starts a stream in the background. The commands are
listed below.

====================== ============================================= ==========================================
Command                Arguments                                     Action
====================== ============================================= ==========================================
``name``               one word                                      scenario name in the verdict
``seed``               one number                                    seed of both ports' random streams
``timeout_us``         one number                                    simulated time after which the run fails
``clock``              ``port ppm drift period_us``                  receive clock offset and drift
``setup``              ``qps regions``                               board reset, PLL lock, ID, PHY release,
                                                                     addresses, regions and QPs of both lanes
``traffic``            ``port count mix sizes window ackreq vlan``   random stream, section 6.2
                       ``gap_ns qps``
``write``              ``port qp region offset length ackreq``       one WRITE message
``flush``              ``port qp region offset length placement``    one FLUSH
                       ``select``
``read``               ``port qp region offset length``              one READ, zero length allowed
``compare_swap``       ``port qp region offset compare swap match``  one COMPARE SWAP, ``match=1`` compares
                                                                     with the pair's predicted value
``fetch_add``          ``port qp region offset add``                 one FETCH ADD
``atomic_write``       ``port qp region offset value``               one ATOMIC WRITE
``retry``              ``port qp read``                              the QP's latest atomic, or READ with
                                                                     ``read=1``, sent again
``spin``               ``port qp region offset count``               COMPARE SWAPs that fail, in the
                                                                     background at line rate
``arp``                ``port``                                      one ARP request for the port address
``wait_traffic``                                                     until every stream has been sent
``wait_us``            one number                                    simulated time
``quiesce``            ``us``                                        until every predicted response has arrived
``cable_pull``         ``port us``                                   RXC stopped, STATUS checked during and after
``lane_reset``         ``port``                                      LANE_RESET, wait for STATUS, provision
``board_reset``        ``us``                                        ``board_reset_n`` low, then setup again
``power_fail``         ``drain_us``                                  fall, drain, STATUS and ``mgmt_int_n``,
                                                                     rise, lane resets, provision
``power_fail_backlog`` ``lane atomics drain_us limit_us``            ``power_fail`` once the lane holds the
                                                                     given number of atomics dispatched and
                                                                     not in SRAM, backlog and drain reported
``first_receive``      ``port us qp offset``                         RXC stopped, then a WRITE on the QP in
                                                                     the first RXC cycle after the receive
                                                                     reset (section 9.2)
``pll_a_first``        ``read_port arp_port us``                     PLL A lost in a READ frame of one port,
                                                                     ARP request on the other (section 9.2)
``lane_first``         ``port qp``                                   ``lane_reset``, then a WRITE on the QP
                                                                     (section 9.2)
``pll_loss``           ``pll us``                                    PLL A (``pll=0``) or B loses lock,
                                                                     lane resets, provision (section 9.2)
``expect_rate``        ``port percent``                              placed share of the offered payload
``max_latency_us``     one number                                    bound on any request-to-response time
``flush_statistics``   ``port sweeps first last``                    reads of flush wait words 0 to 15 (global
                                                                     visibility), 16 to 31 (persistence) and
                                                                     32 (maximum) in the background
``expect_flush_word``  ``port placement at_least``                   lowest word that the highest count of a
                                                                     histogram must reach
``retry_flush``        ``port qp``                                   the QP's latest FLUSH sent again
``read_reset``         ``port qp offset length at busy_us``          READ on a quiet port, LANE_RESET timed
                                                                     by ``at`` (section 6.6)
``serve``              ``port qp offset us``                         WRITE of 1,500 bytes with AckReq, its
                                                                     persistence FLUSH and a READ of it, all
                                                                     answered within ``us``
``power_fail_reads``   ``low_ns reset_us busy_us read_packets``      power fail once both ports have sent
                                                                     READ packets, recovery (section 6.6)
``answer_sweep``       ``port read_qp qp length kinds points bound`` long READs with probes of another QP or
                       ``arp_bound``                                 ARP in the background (section 6.6)
``finish``                                                           final FLUSHes, quiet, comparison, flush
                                                                     wait statistics, verdict
====================== ============================================= ==========================================

During a lane reset and the recovery from a power fail, ARP requests from
changing sender addresses flow back to back. Those that arrive after STATUS
shows the reset over must be answered, so a request reaches the lane within
one frame and one status poll of the end of the reset.

6.2 Traffic
-----------

A stream sends ``count`` operations drawn with the weights of ``mix`` on
QPs chosen at random among those in use, keeping two frames queued at the
PHY so that the wire runs at line rate unless ``gap_ns`` is given. Sizes
are drawn from ``sizes``, offsets from the first ``window`` bytes of the
region, and ``ackreq`` and ``vlan`` are percentages. Each port draws from
its own random stream, seeded from the scenario's seed and the port number,
so the draws of one port do not depend on the order in which the simulator
runs the two ports' processes. The ARP requests that flow through a reset
(section 6.1) come from a second stream per port and count their sender
addresses per port, because they are sent beside the port's own stream.
The operations are listed below.

============ ================================================================================
Operation    Content
============ ================================================================================
``write``    WRITE ONLY of ``sizes`` bytes to the first or second region
``multi``    WRITE of 1,025 to 4,100 bytes as FIRST, MIDDLE and LAST packets
``flush``    FLUSH of placement 1, 2 or 3 with range or region selectivity
``zero``     zero-length WRITE with R_Key and VA zero
``dup``      duplicate of an earlier WRITE packet
``gap``      PSN gap
``fcs``      WRITE after a copy of its first packet with a bad FCS
``rxerr``    WRITE after a copy of its first packet with RX_ER
``icrc``     WRITE after a copy of its first packet with a bad ICRC
``oob``      out-of-bounds WRITE
``rights``   WRITE without the write right or in another protection domain
``noplace``  FLUSH without the placement right
``send``     SEND ONLY
``arp``      ARP request for the port address, ``arpother`` for another address
``read``     READ of ``sizes`` bytes in the first region
``zread``    zero-length READ
``cswap``    COMPARE SWAP of an aligned pair, half of them with the pair's predicted value
``fadd``     FETCH ADD of 1 to 1,000
``awrite``   ATOMIC WRITE of a random value
``retry``    the QP's latest READ or atomic sent again
============ ================================================================================

Atomics use the first 8 KiB of the window in the first region, the only
region with the read and atomic rights.

6.3 Short scenarios
-------------------

``make tb-short`` runs the scenarios below. Every one runs both ports with
their own clock offsets of up to 100 ppm.

=========================== =================================================================
Scenario                    Content
=========================== =================================================================
``top_basic``               WRITE and FLUSH per port, both placements and selectivities,
                            COMPARE SWAP, FETCH ADD and ATOMIC WRITE behind pending FLUSHes,
                            a retry per port, ARP
``top_multi_packet``        FIRST, MIDDLE and LAST at unaligned addresses and lengths
``top_short_frames``        1 to 16-byte WRITEs back to back, zero-length WRITEs, VLAN
``top_crc_errors``          FCS errors, RX_ER and bad ICRC among WRITEs
``top_psn``                 PSN gaps, duplicates
``top_access_errors``       out-of-bounds and rights errors, FLUSH without placement right,
                            SEND, each followed by a new connection
``top_arp_vlan``            ARP for the port and for another address, half of them tagged
``top_load``                both ports at line rate with AckReq on every packet, latency
                            bound 60 µs, so the egress is stalled by load
``top_cable_pull``          port 1 RXC stopped for 60 µs while port 0 runs at line rate
                            within the same latency bound
``top_lane_reset``          lane reset of each port in mid-traffic, the other port running
``top_board_reset``         board reset in mid-traffic, then setup and traffic again
``top_power_fail``          power fail in mid-traffic, drain, recovery and traffic again
``top_read_sizes``          READ of 0 to 4, 7 to 9, 100, 257, 1,023 to 1,025, 2,048, 2,049,
                            3,001, 4,097 and 4,100 bytes at aligned and unaligned starts
``top_read_race``           READs followed at once by WRITEs to their range, then READs and
                            WRITEs mixed on a 2 KiB window
``top_read_atomic_pair``    READs mixed with ATOMIC WRITEs, FETCH ADDs and COMPARE SWAPs on a
                            256-byte window (DR-11)
``top_atomics``             COMPARE SWAP that succeeds and fails, FETCH ADD with carry and
                            wrap, ATOMIC WRITE, each read back
``top_atomic_flush``        an atomic of another QP behind a pending FLUSH of each placement
                            type and selectivity
``top_atomic_retry``        retries of pending and completed atomics, a response taken as
                            lost, duplicate READs, then mixed traffic with retries (DR-6)
``top_failed_compares``     2,200 failed COMPARE SWAPs on port 0, then a WRITE, a FLUSH and
                            atomics that must still execute (DR-9)
``top_power_fail_atomic``   power fail once lane 0 holds atomics dispatched behind a write
                            burst and a pending persistence FLUSH, with READs half sent,
                            backlog reported at the pin and the latch, drain measured to the
                            last SRAM write at the pins (DR-7, DR-13)
``top_lane_reset_atomic``   lane reset of each port with atomics and READs pending (DR-10)
``top_pll_loss``            PLL B and then PLL A lose lock in mid-traffic (section 9.2)
``top_management``          global and lane registers, QP and region refusals, LEDs, PHY
                            interrupts, MDIO frames to both PHYs, flash ID, program, erase
                            and write protect, and lane register reads during a lane reset
``top_read_backlog``        eight READs of 16 KiB on port 0 ahead of WRITEs with AckReq and
                            FLUSHes of two other QPs, more READs than the read engine has
                            jobs (DR-24)
``top_first_receive``       RXC of each port stopped in mid-traffic, then a WRITE in the
                            first RXC cycle after the receive reset (section 9.2)
``top_first_pll_a``         PLL A lost while lane 0 builds a READ frame, the first transmit
                            frame and the SRAM pins after the reset, later READs of both
                            lanes (section 9.2, DR-25)
``top_first_lane``          lane reset of port 0 in mid-traffic, sequencer ready in the first
                            cycle after the stop, first WRITE after provisioning
                            (section 9.2)
``top_flush_wait_bins``     FLUSHes of both placement types held after their query by a
                            response queue that a READ of 16 or 8 KiB and 31 ACKs behind it
                            fill, so that their waits reach the high words
``top_flush_wait_reads``    flush wait words read while FLUSHes complete on both ports, then
                            duplicate FLUSHes, which are counted again
``top_read_reset``          lane reset of each lane before the first and during the last
                            packet of an 8 KiB READ response, then written as a 4 KiB READ
                            arrives, each followed by ``serve``
``top_read_reset_points``   lane reset during the first packet of an 8 KiB READ response and
                            between its second and third packets, on both lanes
``top_power_fail_reads``    power fail of 30 µs with READs of 1 to 5 KiB under way on both
                            ports, recovery 30 µs after the fall, ``serve`` on both lanes
``top_power_fail_pulse``    the same with ``power_fail_n`` low for 720 ns
``top_read_answers``        READs of 32 KiB with an ACK, an ATOMIC ACKNOWLEDGE and an ARP
                            reply asked for at four points of a READ packet time, both ports
=========================== =================================================================

6.4 Long runs
-------------

``make tb-long`` runs the scenarios below, each for 35 to 50 ms of
simulated time. At the end the bench reports for each port the wire use,
the payload offered, the rate at which WRITE payload reached the SRAM pins
and the rate of READ payload sent back while traffic was offered, and for
each channel the share of SRAM cycles in writes, reads and neither, counted
at the SRAM pins.

========================== ===============================================================
Scenario                   Content
========================== ===============================================================
``top_long_line_rate``     4,000 operations per port at line rate, 1,024-byte WRITEs,
                           multi-packet WRITEs and FLUSHes, 99% of the payload placed
                           and every response within 60 µs
``top_long_read_write``    6,000 operations per port, 1,024-byte WRITEs and READs of
                           1,024 bytes in the ratio 10 to 9, so WRITEs arrive and READ
                           responses leave at nearly line rate on the same port (the
                           500 MB/s case), every response within 1 ms, because random
                           runs of READs queue their responses behind each other
``top_long_atomic_mix``    5,000 operations per port, WRITEs, FLUSHes of every placement,
                           FETCH ADDs, COMPARE SWAPs, ATOMIC WRITEs, retries and READs,
                           every response within 200 µs
========================== ===============================================================

6.5 Traffic digest
------------------

With ``+traffic_digest`` the bench prints one line for every frame offered
to a PHY, with its port, its index on that port, its length, the CRC-32 of
its bytes and its FCS and RX_ER faults. When the run ends it prints the
number of frames and a running hash of each port. The lines of one port
come in the order offered, and the two ports interleave as the simulator
runs them, so ``tb/top/traffic_digest.py`` compares the two ports apart.
It fails on any difference, on a run without a PASS verdict, on a line it
cannot parse, on a missing total, on a hash that does not match its lines
and on a port that offered no frame.

What a port offers is decided by its own processes. It does not depend on
the design as long as the scenario runs one process per port at a time
and no QP is refused. The cases below still depend on timing.

* A refused request takes its QP out of use until its NAK and every earlier
  response have arrived, so the QPs drawn afterwards follow the design's
  response times (``top_access_errors``).
* A paused port keeps drawing operations once per microsecond, and a pause
  lasts until STATUS shows the reset over, so the draws follow the design's
  reset time (lane reset, board reset, power fail and PLL loss scenarios).
* A directed command, a ``spin`` or a second ``traffic`` stream on a port
  whose stream is still running enqueue frames in the order in which the
  simulator resumes the two processes. No scenario does so today.
* A COMPARE SWAP that uses the pair's predicted value reads the reference
  model, which a frame delivered in the same time step may change first.
* ``read_reset``, ``power_fail_reads`` and ``answer_sweep`` time their
  requests and events from the frames at the transmit pins.

``make tb-traffic`` runs ``top_basic``, ``top_atomic_retry``, ``top_load``
and ``top_lane_reset`` in the normal build and in a line coverage build made
as for the coverage bar of the release, and compares the digests of each.
The first three refuse no request and reset no lane, so their traffic would
be the same with any design timing. ``top_lane_reset`` pauses its ports for
as long as the lane resets take, but both builds simulate the same RTL, and
it covers the ARP requests sent beside the traffic. ``top_basic`` is the
netlist smoke scenario, so its digest is also compared with the netlist
run's when ``TB_TRAFFIC_NETLIST`` names that run's log folder. The target
then runs a copy of ``top_basic`` with seed 7 in the normal build and
passes only when the comparison reports it as different.

6.6 Resets and answers during READ responses
--------------------------------------------

``read_reset`` waits until every response of the port has arrived, sends a
READ of ``length`` bytes and times the LANE_RESET write by ``at`` as
listed below. The write lasts 6.5 µs, so it is started that long before
the moment it must end. Nothing else may send on that port meanwhile,
because the aim counts frame starts at TX_CTL.

=========== ========================================== ============================================
``at``      End of the LANE_RESET write                Started
=========== ========================================== ============================================
``before``  2 µs after the request has arrived         before the request is sent
``arrival`` about 6.5 µs after the request has arrived when the request has arrived
``first``   during the first packet                    when the first packet starts
``between`` 48 ns into the 96 ns gap after packet 2    2.3 µs after packet 2 starts
``last``    during the last packet                     when the last packet starts
=========== ========================================== ============================================

Once the handshake is over, the point where the write ended is found again
from the frames at the transmit pins. A write that ended anywhere else
than aimed fails the scenario, because that point was then not tested.
``arrival`` is judged at no point and only reported.

``power_fail_reads`` waits until both ports have sent ``read_packets``
READ packets, holds ``power_fail_n`` low for ``low_ns``, reads STATUS and
starts the LANE_RESET write of both bits ``reset_us`` after the fall, with
the input high, as in the beadwork-rnic User Guide, section 5. The
ordering checker's rule 3 rejects any frame that starts later than 1 µs
after the fall until that write.

``answer_sweep`` runs in the background. It sends READs of ``length``
bytes on ``read_qp`` and, once packets 2, 11 and 20 of each have left, one
probe each of the kinds in ``kinds``, a WRITE ONLY of 4 bytes with AckReq
(``write``), a FETCH ADD (``fetch_add``) or an ARP request (``arp``), on
``qp``. The kinds take turns, and with k kinds probe n is sent
floor(n / k) × 8.85 µs / ``points`` after its packet has left, so every
kind is sent at every point of one READ packet time. The sweep counts the
READ packets at the transmit pins that end after the probe has arrived and
start before its answer.

The checks and their bounds are listed below. A lane whose handshake never
ends stays paused, its stream stops, and ``serve`` reports it as not run.

========================== ========== ===================================================
Check                      Bound      Reason
========================== ========== ===================================================
STATUS bit 7 or 8 low      100 µs     credited retirement of 13.65 µs (beadwork-rnic
after LANE_RESET                      Specification, section 12.2), tracker clear of
                                      4,096 core cycles, 45.5 µs (section 7.6), and one
                                      frame on the wire
READ packets started after 4          three READ frames of 272 words in the 1,024-word
the LANE_RESET write                  transmit FIFO of the MAC (beadwork-rnic Ethernet
                                      MAC, section 4) and the frame being built
STATUS bit 0 after the     set, clear set within 744 ns of the fall, clear once both
pulse, and once both                  lanes were reset with the input high
busy bits are low                     (beadwork-rnic Interface, section 4.2)
``serve``                  200 µs     every response answered and the READ data predicted
READ packets before an     5          the frame on the wire, two whole frames in the MAC
ACK or ATOMIC                         transmit FIFO, the frame being built, whose first
ACKNOWLEDGE                           part is also there, and the response staged for the
                                      builder (beadwork-rnic Specification, section 11.1)
READ packets before an     4          the same without the staged response, because the
ARP reply                             egress takes ARP replies in turn with responses
========================== ========== ===================================================

7 Make Targets
==============

The targets of ``flow/tb.mk`` are listed below. Every one fails when it
cannot run, and every self-checking run ends with a line of the form
``N passed, N failed``.

======================== ======================================================================
Target                   Action
======================== ======================================================================
``tb-build``             builds the bench on ``rtl/`` and ``tb/models/ecp5_cells.sv``
                         (``TB_RTL_DIR`` names another copy of the design)
``tb-short``             the scenarios of section 6.3, eight at a time
``tb-long``              the scenarios of section 6.4
``tb-flush-waits``       ``top_flush_wait_bins``, ``top_flush_wait_reads`` and ``top_basic``,
                         the check of the planted faults in the statistics block
``tb-checker-test``      the synthetic traces of section 4.4
``tb-standin``           the scenarios of section 6.3 on the stand-in of section 8, except
                         ``top_pll_loss``, ``top_management``, ``top_flush_wait_bins``,
                         the four that watch the design's resets through its probes
                         (section 9.2), ``top_read_answers``, because the stand-in sends
                         responses in arrival order, and ``top_read_reset``, because its
                         READ response starts too soon for the ``before`` point
``tb-faults``            the planted faults of section 8.2, or a copy of the design
                         named by ``TB_FAULT_RTL_DIR``
``tb-early-flush``       rule 1 against a fault planted in a copy of the design (section 8.3)
``tb-early-atomic``      rule 2 against a fault planted in a copy of the design
``tb-slow-drain``        rule 3 against a fault planted in a copy of the design
``tb-traffic``           the same traffic in the normal and coverage builds (section 6.5)
======================== ======================================================================

Logs are kept in ``build/tb/``, one per scenario. A scenario prints
``SCENARIO name: PASS`` or ``FAIL`` with its error count, and the runner
counts a run that ends without a verdict or exceeds its wall-time limit as
failed. A scenario named in ``tests/cases/top_known_misses.txt`` with its
reason still runs, and its failure is reported as a miss. Such a scenario
fails the run once it passes, so the list stays true.

8 Bench Self-Test and Planted Faults
====================================

8.1 Stand-in
------------

``beadwork_standin`` has the pins of ``beadwork_top`` and answers requests
behaviourally. Its decisions come from an instance of the reference model,
so a run against it checks the bench, the models, the pin timing and the
checkers rather than the transport rules. It has its own SPI slave, RGMII
receivers and transmitters, an ordered write queue with ZBT write cycles and
an occasional read followed by two turnaround cycles, probe points and a
Gray-coded retired sequence. It
holds an atomic until every earlier FLUSH of its lane holds, writes the
pair or appends an empty entry, and sends a READ once the writes before it
have retired, with data from what it has written to the SRAM. It counts
every FLUSH response that it starts in word 0 of its flush wait
histograms, with a maximum of zero.
``+define+TB_STANDIN`` selects it together with its probe paths.

8.2 Planted faults
------------------

``tests/cases/top_faults.txt`` names a fault of the stand-in, a scenario and
the text that the failing run must report. ``make tb-faults`` passes only
when every run fails with that text. The faults are listed below.

=================== ===================================================== =============================
Fault               Change                                                Reported by
=================== ===================================================== =============================
``flush_early``     FLUSH answered before its writes are placed           rule 1
``slow_drain``      one SRAM write per 64 cycles                          rule 3, drain
``late_response``   responses 3 µs late and not stopped by the latch      rule 3, frame after the latch
``wrong_data``      one data bit flipped in the 40th SRAM write           ordering checker, comparison
``bad_parity``      one parity bit flipped in the 40th SRAM write         SRAM model
``txc_unshifted``   TXC in phase with TXD                                 PHY model
``dq_contention``   read data slot driven, no turnaround before a write   SRAM model
``early_atomic``    atomic dispatched without waiting for earlier FLUSHes rule 2
``read_early``      READ sent before the writes ahead of it retire        READ data, reference model
``torn_pair``       first word of each pair read 3 µs before the second   torn pair, reference model
``atomic_value``    ATOMIC ACKNOWLEDGE value off by one                   atomic value, reference model
=================== ===================================================== =============================

8.3 Faults in a copy of the design
----------------------------------

Each rule of the ordering checker is also shown rejecting a fault planted
in a copy of ``rtl/`` under ``build/tb/``. The target edits the copy with
``tb/top/plant_fault.py``, which fails the target when the text it looks
for is not found, builds the bench on the copy and runs one scenario. It
passes only when the run fails and its log holds a violation of the named
rule. The three faults are listed below.

=================== ======================================== ============================== ==========================
Target              Fault in the copy                        Scenario                       Required report
=================== ======================================== ============================== ==========================
``tb-early-flush``  the flush table compares a persistence   ``top_fault_flush``            ``rule 1 violated``
                    FLUSH with the visible sequence
``tb-early-atomic`` the sequencer's atomic dispatch no       ``top_fault_atomic``           ``rule 2 violated``, and
                    longer waits for ``flushes_pending``                                    with ``+pin_atomics`` at
                                                                                            the read of the pair at
                                                                                            the SRAM pins
``tb-slow-drain``   the SRAM port starts a new write entry   ``top_fault_power``            ``rule 3 violated``, a
                    only once in 256 SRAM cycles                                            write not in SRAM
=================== ======================================== ============================== ==========================

The slow start keeps the two write cycles of an atomic and the words of a
WRITE together, so the copy still obeys the pair rule, and only the drain
time grows. Under the line-rate load of ``top_fault_power`` the queue
builds up, and writes dispatched before the power fail are still queued
20 µs after the pin falls, which only rule 3 judges.

``make tb-faults TB_FAULT_RTL_DIR=DIR`` builds the bench on any other copy
of ``rtl/`` in DIR and runs the short scenarios. It passes when at least
one scenario fails and every scenario gave a verdict.

9 Coverage and Limits
=====================

9.1 Coverage
------------

The bench covers the RoCEv2 WRITE, FLUSH, READ, COMPARE SWAP, FETCH ADD,
ATOMIC WRITE, SEND and ARP traffic of section 6 with its errors and
retries, the clock offsets and drift of both ports, cable pulls, lane
resets, board resets, PLL lock losses and power fails, and the register,
MDIO and flash paths of the management block. Every scenario reads the
flush wait words of the statistics window at its end (section 3.7). No
scenario reads the event counters.

9.2 Resets
----------

Each reset of the beadwork-rnic Specification, section 13, is applied alone
in mid-traffic by the scenarios below. The PLL model stops its outputs and
drops LOCK when the bench calls its ``lose_lock`` task, so PLL B loses lock
alone, which resets the core domain, and PLL A alone, which resets the SRAM
and transmit domains together as the specification has them. After a lock
loss both lanes are failed, and the bench requests a lane reset of both and
provisions them again.

The first access after each reset is checked at the top level with the
probes of ``tb/top/reset_checks.svh``, which name the domain resets, the
MAC's own resets and the lane's stop and sequencer inside the design. The
commands that check a first access also arm monitors that fail the run
when a port takes a transfer while the logic behind it is in reset: a
transmit beat taken by the MAC while either half of its FIFO is in reset,
a write or atomic dispatched while the lane is stopped, a command taken by
the channel's core end while the SRAM domain is in reset, and a command
taken by the write queue while its own reset copy is high. Each check and
its scenario are listed below.

=============== ============================== ======================== ===============================================
Reset           Cause in the bench             Scenario                 First access after the reset
=============== ============================== ======================== ===============================================
Board           ``board_reset_n`` low          ``top_board_reset``,     register read whose chip select falls in the
                                               the setup of every       first core cycle after the core reset, which
                                               scenario                 must return the ID value
Core            PLL B lock lost for 4 µs       ``top_pll_loss``         the same register read after the core reset
Receive, port n RXC stopped for 20 µs          ``top_first_receive``    a WRITE with a one-byte preamble whose first
                                                                        byte reaches the framer in the first RXC cycle
                                                                        after the receive reset. The reset must end on
                                                                        the third RXC edge after its cause, the framer
                                                                        must hold the preamble byte after that first
                                                                        edge and be in its preamble state after the
                                                                        next, and the WRITE must be answered and land.
                                                                        A byte one edge earlier is lost in reset, and
                                                                        the frame with it.
Transmit        PLL A lock lost for 6 µs       ``top_first_pll_a``      an ARP request reaches the quiet port during
                                                                        the loss. ``tx_rst`` must end on the third
                                                                        transmit edge after LOCK and each half of the
                                                                        MAC's FIFO on the third edge of its clock after
                                                                        that, the reply must be waiting when the MAC
                                                                        becomes ready, the framer must take it in the
                                                                        cycle its length arrives, TX_CTL must rise four
                                                                        transmit edges later, and the first frame on
                                                                        the pins must be that reply with a good FCS
SRAM            the same PLL A loss            ``top_first_pll_a``      no SRAM write at the pins from the third SRAM
                                                                        cycle of the domain reset to its end, and no
                                                                        command taken at either end of the command
                                                                        FIFO while the SRAM domain is in reset. An SRAM
                                                                        reset fails the lane (beadwork-rnic
                                                                        Specification, section 13.3), so no WRITE can
                                                                        reach the SRAM before the lane reset and the
                                                                        provisioning that follow, and the first SRAM
                                                                        cycle after the reset carries no command.
Lane reset      LANE_RESET written             ``top_first_lane``       the sequencer must be ready and out of its stop
                                                                        in the first core cycle after the lane stop
                                                                        falls, no write may be dispatched while the
                                                                        lane is stopped, and the first WRITE sent once
                                                                        the QPs are provisioned must be dispatched and
                                                                        answered
=============== ============================== ======================== ===============================================

The PLL model stops its outputs while LOCK is low, so the SRAM and transmit
domains see no clock edge for most of their reset, and the SRAM check
covers the edges after the clocks return. A RoCE request cannot be placed
at the pins so that it reaches the sequencer in the first core cycle of a
running lane, because every QP of the lane is invalid until it is
provisioned again, so the lane check is made at the sequencer.

``top_first_pll_a`` also reaches the case of DR-25 at the top level. PLL A
is lost while lane 0's egress builds the payload of a READ response frame
and another frame is on the wire of port 0. The frame on the wire is cut,
which the PHY model sees as a bad FCS, and the lane clear after the loss
must make the egress abandon the frame it builds, which the bench sees on
the probe of the abandon. The MAC drops the rest of that frame, because its
head was lost in the transmit reset. Should an abandoned frame reach the
pins whole, the reference model accepts it with its wrong ICRC, once for
each abandon on the probe. READ responses of both lanes after the
recovery must then carry the predicted bytes. A plain lane reset waits for
the payload of every taken READ packet before it clears the lane, so it
never abandons a frame.

9.3 Limits
----------

Simulation resolves two drivers of DQ as the OR of their values, so
contention with a second driver that drives zeros, or only bits that the
SRAM also drives high, is not seen. The SRAM and PHY timing figures are
those of the models, and the real margins belong to the interface budgets.
Any write dispatched after an event has an outcome that is checked only as
old or new, byte by byte. An atomic on a pair that an event left open has
an unchecked result, and the pair is unchecked until a WRITE covers it.

The flush wait check counts a response's wait behind frames of other QPs
as queueing and does not fail on it. The bound of section 11.1 of the
beadwork-rnic Specification on that wait is checked by
``top_read_answers`` (section 6.6) alone. The wait that the same section
gives for the first packet of a READ behind the READ packets of other QPs
fetched before it is checked by no scenario and no unit bench.

No scenario releases a READ while an earlier response of its own QP still
waits for its placement or result. A READ waits until every write
dispatched before it has retired (beadwork-rnic Specification, section
10.1), which already places an earlier FLUSH of its QP and executes an
earlier atomic, so the pins cannot set up that order, and whether the
READ packets of another QP then pass is not checked at the top level. The
unit cases ``queue_pending_flush`` and ``queue_read_packets`` of the
beadwork-rnic Transport, Region Check and Responses, section 9.2, hold a
pending FLUSH and a READ of one QP among other QPs in the response queue
alone.

``read_reset`` judges its point by the end of the LANE_RESET write at the
SPI pins. The lane stops some core cycles later, so with ``between`` the
stop may come after the third packet has started, and with ``before`` the
pins cannot show whether the READ was dispatched before the stop or
dropped. A lane whose handshake never ends takes no later point of its
scenario, so each scenario shows only the first hang of each lane.

The reference model answers a retried atomic with the current MSN, as
the beadwork-rnic Specification, section 11.2, gives for every answered
duplicate. A FETCH ADD result is not chosen by the bench,
so its bytes are kept apart from earlier outstanding values only by the
checker's report of section 4.2.

10 Results
==========

The runs below were made with the bench built by Verilator 5.046. The
``tb-short`` row was run on the design of commit 76d0b1e, the three planted
faults in the CI run of commit d8d8223, and the checker, stand-in and
stand-in fault rows on the tree before that commit. Every row runs again in
each CI run.

============================== ================================================== ==========
Run                            Result                                             Wall time
============================== ================================================== ==========
``make tb-checker-test``       24 passed, 0 failed                                1 min
``make tb-standin``            21 passed, 0 failed                                1 min 40 s
``make tb-faults``             11 passed, 0 failed                                38 s
``make tb-early-flush``        passed, rule 1 reported                            5 min
``make tb-early-atomic``       passed, rule 2 reported                            5 min
``make tb-slow-drain``         passed, rule 3 reported for writes not in SRAM     6 min
``make tb-short``              22 passed, 0 failed                                8 min
============================== ================================================== ==========

The wall times include the build of the bench, about 4 minutes on a quiet
machine and more under load. The scenarios of ``make tb-short`` take 3 to 6
minutes with eight at a time, depending on the load.

* ``top_failed_compares`` executes 2,200 failed compares on lane 0, and the
  WRITE, FLUSH and atomics that follow are all answered, so the empty
  entries return their credits (DR-9).
* ``top_power_fail_atomic`` starts no frame on either port after the
  latched power fail reaches the transmitters. The pin falls with three
  atomics of lane 0 dispatched and not in SRAM, one of them still
  outstanding at the latch 0.73 µs later, and the last SRAM write at the
  pins comes 0.90 µs after the pin, against the specification's 14.91 µs.
  No larger backlog was reached, because the channel retires a write burst
  and the atomics behind its FLUSH faster than one port delivers them, so
  the bound for a full queue still rests on the credits and the SRAM
  bench (DR-13).
* ``top_first_receive`` takes a WRITE from the first RXC cycle after the
  receive reset of each port, 11.6 µs after the clock returns.
* ``top_first_pll_a`` sends the ARP reply 0.29 µs after PLL A locks again,
  0.27 µs after ``tx_rst`` ends, and its lane 0 egress abandons the READ
  frame it was building at the lane clear. It failed on DR-26 until the
  SRAM end's alive flag took the domain reset asynchronously.
* ``top_first_lane`` finds the sequencer ready in the first core cycle
  after the lane stop, and the first WRITE after provisioning is
  dispatched 2.6 µs after it is queued.
* ``top_pll_loss`` reads the ID register in the first core cycle after the
  core reset, at power-up and after the PLL B loss, and every predicted
  response is answered after both lock losses and the lane resets.
* No scenario reports a rule of the ordering checker.

The runs below were made on the tree that added the traffic digest and the
pin check of section 4.5, on a loaded machine. The last row ran the runner
by hand on every short scenario with ``+traffic_digest`` and
``+pin_atomics``, in the normal build and in the coverage build of
``make tb-traffic``. Of these rows the checker, ``tb-early-atomic`` and
``tb-short`` run again in CI. The wall times of ``tb-short``, ``tb-standin``
and ``tb-faults`` leave out the build.

============================== ================================================== ==========
Run                            Result                                             Wall time
============================== ================================================== ==========
``make tb-checker-test``       28 passed, 0 failed                                1 min
``make tb-short``              24 passed, 0 failed, six at a time                 3 min
``make tb-standin``            22 passed, 0 failed                                1 min
``make tb-faults``             11 passed, 0 failed                                31 s
``make tb-early-atomic``       passed, rule 2 reported at the append, and with    7 min
                               ``+pin_atomics`` at the read of the pair at the
                               SRAM pins 64 ns earlier
``make release-netlist``       ``top_basic`` passed on the synthesized netlist,   18 min
                               5 atomics, each read at the SRAM pins
``make release-traffic``       4 scenarios with the same traffic in the normal    13 min
                               and coverage builds, ``top_basic`` the same in
                               the netlist, reseeded copy reported as different
every short scenario, both     24 passed in each build, the same traffic in all   3 and 7 min
builds                         24, 3,356 of 3,408 atomics read their pair at the
                               SRAM pins and the others followed a queued entry
                               of their pair
============================== ================================================== ==========

The netlist bench took 17 minutes to build with six compile jobs, and
``top_basic`` ran on it in 65 s. The two benches of ``release-traffic``
took 11 minutes side by side, and its runs 2 minutes.

The flush wait check of section 3.7 was run on the RTL of commit 6e43a2a.
``make tb-short`` passed all 26 scenarios in 4 min 49 s with six at a time
on a loaded machine, the bench built beforehand, and ``make tb-standin``
passed 23 of 23. With the duplicate FLUSHes of ``top_flush_wait_reads``
added, ``make tb-short`` passed all 26 again in 7 min 22 s with three at a
time beside a run of the fault check. The final reads add about 490 µs of simulated time and
9 s of wall time to each scenario (``top_basic`` alone 12.3 s before and
21.0 s after). Every port of every scenario was checked exactly, except
port 0 of ``top_pll_loss``, whose check was bounded by 2 open FLUSHes of
the PLL A loss. The scenarios with lane resets and power fails left no
FLUSH open in that run. The new scenarios gave the results below.

======================== ==== ======================================= ========== =========
Scenario                 Port Words reached (G global, P persistence) Maximum    Wall time
======================== ==== ======================================= ========== =========
``top_flush_wait_bins``  0    G0 G7 P0 P8                             4,362      27 s
``top_flush_wait_bins``  1    G0 G1 P0 P2 P4                          262
``top_flush_wait_reads`` 0    G0 G1 G2 P0 P2 P3                       222        31 s
``top_flush_wait_reads`` 1    G0 G2 P0 P1 P2 P3                       156
======================== ==== ======================================= ========== =========

In ``top_flush_wait_reads`` 41 reads on port 0 and 8 on port 1 were made
while FLUSHes completed, 19 and 4 of them in a read frame during which a
FLUSH response started, and every one lay within its bounds. Whether a
read met an increment in the cycle of its acceptance cannot be seen from
the pins. That case is covered by the unit testbench of the statistics
block (beadwork-rnic Management, section 14). The three duplicate FLUSHes
were each answered and counted again.

In ``top_flush_wait_bins`` the persistence FLUSH of port 0 was pushed after
a wait of 48.4 µs for a response entry, and its response then waited
another 81 µs, behind the rest of the older READ of QP 0 and the 31 older
ACKs of that QP. That run was on the response queue of release 1.1, which
sent the oldest ready entry first.

The scenarios of section 6.6 were run by ``make tb-short`` on the RTL of
commit ec8f12c, eight at a time on a quiet machine, in 17 to 31 s of wall
time each. Every one fails there, with the results below.

=========================== ==================================================================
Scenario                    Result on the RTL of commit ec8f12c
=========================== ==================================================================
``top_read_reset``          on each lane the ``before`` and ``last`` points pass, the
                            handshake over 34.7 and 17.9 µs after the write. The write
                            started as the 4 KiB READ arrives ends 0.85 µs into its first
                            packet, READ RESPONSE FIRST and one MIDDLE packet leave, and
                            STATUS still shows the lane busy 101.9 µs after the write
                            (0x0000_00F8 for lane 0)
``top_read_reset_points``   the ``first`` point on lane 0 and the ``between`` point on lane 1
                            never end, after 3 and 4 more READ packets, so the other point of
                            each lane is not run
``top_power_fail_reads``    STATUS reads 0x0000_01F8 101.9 µs after the LANE_RESET write
``top_power_fail_pulse``    the pulse of 720 ns sets the latch, and STATUS reads 0x0000_01F8
                            101.9 µs after the LANE_RESET write
``top_read_answers``        every ACK and ATOMIC ACKNOWLEDGE leaves behind 7 or 8 READ
                            packets, 59.1 to 67.9 µs after its request, at all four points
                            on both ports. The ARP reply leaves behind 4 READ packets at the
                            first point and 5 at the others
=========================== ==================================================================

On the RTL that holds READ entries back in the response queue, streams a
READ packet only from its frame start and starts a frame only with room for
the whole of it in the MAC's transmit FIFO, the five scenarios pass, run
by hand with ``tb/top/run_scenarios.py`` on the bench of that RTL. In
``top_read_answers`` the answers left behind 3 to 5 READ packets, ACKs and
ATOMIC ACKNOWLEDGEs behind 4 or 5 and ARP replies behind 3 or 4. The run
on commit ec8f12c took 2 min 36 s for all 34 scenarios, the bench built
beforehand, and the 29 earlier ones passed. ``make tb-standin`` passed its
25 scenarios in 27 s, ``top_read_reset_points``, ``top_power_fail_reads``
and ``top_power_fail_pulse`` among them. Each new check was also seen to fail on an
input made bad on purpose. The landing check and the answer bound failed
on the stand-in, whose READ response starts 0.3 µs after its request and
which sends responses in arrival order. The bound on READ packets after
the write, lowered to 3, and the cut-frame check, given a READ request
with a flipped ICRC bit, failed in a copy of the bench. ``serve`` failed
with a limit of 1 µs, and the latch check with a pulse of 300 ns, which
the design rightly does not latch. The check that the latch has cleared
once both busy bits are low was not seen to fail.

The full-length runs are recorded in the Line-Rate Run Record. They were
made by hand, one binary run per scenario, on the RTL of commit 76d0b1e
without its failed-lane fixes, and their figures are listed below.

======================== ====== ================= ================= ================= ========================
Scenario                 Port   WRITE payload     READ payload      Latency, max      SRAM cycles, write / read
                                placed            returned
======================== ====== ================= ================= ================= ========================
``line_rate``            0, 1   111.7 MB/s        none              7.60 µs           18.7% / 0.0%
``read_write``           0      105.7 MB/s        95.1 MB/s         248.9 µs          not recorded
``read_write``           1      106.0 MB/s        92.0 MB/s         216.9 µs          not recorded
``atomic_mix``           0      95.8 MB/s         5.2 MB/s          23.0 µs           16.1% / 1.0%
``atomic_mix``           1      95.9 MB/s         4.6 MB/s          18.9 µs           16.1% / 0.9%
======================== ====== ================= ================= ================= ========================
