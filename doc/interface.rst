=======================
beadwork-rnic Interface
=======================

1 Design
========

beadwork-rnic has two gigabit Ethernet ports, two SRAM channels, an SPI link
to the board controller, a configuration flash and the PHY management bus.
Port n is served by lane n, and lane n owns SRAM channel n. Each port
therefore exposes its own 8 MiB of persistent memory, and the two ports
share no memory and no datapath. The board controller provisions queue pairs
and memory regions and reads status through the register bus behind the SPI
link.

This document gives every signal at the device pins, every register and the
outcome wherever two requests meet on one address or resource. The
behaviour of a lane is defined in the beadwork-rnic Specification. The pin
numbers and banks are in the beadwork-rnic Pin and Bank Plan, and the timing
at the pins in the beadwork-rnic Interface Timing Budgets.

2 Ports
=======

2.1 Clock, reset and power fail
-------------------------------

The board-level inputs are listed below. An input marked asynchronous passes
a two-flop synchronizer in the core clock before use.

================= === ======== ============ ===============================================
Port              Dir I/O type Clock        Meaning
================= === ======== ============ ===============================================
``clk_ref_25``    in  LVCMOS25              25 MHz reference of both PLLs
``board_reset_n`` in  LVCMOS33 asynchronous board reset, active low, resets every clock domain
``power_fail_n``  in  LVCMOS33 asynchronous power-fail warning from the supervisor, active low
================= === ======== ============ ===============================================

A low level on ``power_fail_n`` for 64 consecutive core cycles (711 ns) is
always taken as a power failure, and a low pulse shorter than 63 cycles
(700 ns) never is.

2.2 Ethernet ports
------------------

Each port connects to a 1000BASE-T PHY over RGMII with the PHY's transmit
and receive delays disabled. The signals of port n (n = 0 or 1) are listed
below. All of them are LVCMOS25.

=================== ===== ============================ ===============================================
Port                Dir   Clock                        Meaning
=================== ===== ============================ ===============================================
``rgmiin_rxc``      in                                 receive clock from PHY n, 125 MHz
``rgmiin_rx_ctl``   in    both edges of ``rgmiin_rxc`` RX_DV on the rising edge, RX_DV xor RX_ER on the
                                                       falling edge
``rgmiin_rxd[3:0]`` in    both edges of ``rgmiin_rxc`` data bits 3:0 on the rising edge, 7:4 on the
                                                       falling edge
``rgmiin_txc``      out                                transmit clock, 125 MHz, 2.0 ns (90°) after TXD
                                                       and TX_CTL change
``rgmiin_tx_ctl``   out   both edges of ``rgmiin_txc`` TX_EN in the first half period, TX_EN xor TX_ER
                                                       in the second
``rgmiin_txd[3:0]`` out   both edges of ``rgmiin_txc`` data bits 3:0 in the first half period, 7:4 in
                                                       the second
``phyn_reset_n``    out   core clock                   PHY reset, active low
``phyn_int_n``      in    asynchronous                 PHY interrupt, active low
``mdc``             out   core clock                   MDIO clock of both PHYs, 2.25 MHz during a frame,
                                                       low otherwise
``mdio``            inout ``mdc``                      MDIO data of both PHYs
=================== ===== ============================ ===============================================

The transmitter never asserts TX_ER. ``phyn_reset_n`` is low from any
reset of the core clock domain until software clears bit n of PHY_RESET.

2.3 SRAM channels
-----------------

Each channel connects to one 2M × 36 pipelined no-bus-latency SRAM at 1.8 V.
The signals of channel c (c = 0 or 1) are listed below. All of them are
LVCMOS18 and are timed by ``sramc_clk``.

==================== ===== =====================================================================
Port                 Dir   Meaning
==================== ===== =====================================================================
``sramc_clk``        out   SRAM clock, 150 MHz, rising half a period after the other lines change
``sramc_a[20:0]``    out   word address
``sramc_dq[35:0]``   inout data and parity, byte lane b on bits 9b+8 to 9b
``sramc_bw_n[3:0]``  out   byte write enable of byte lane b, active low
``sramc_ce_n``       out   chip enable, active low
``sramc_we_n``       out   write enable, active low
``sramc_oe_n``       out   output enable, active low
``sramc_adv``        out   burst advance, held low, since every access carries its own address
``sramc_cen_n``      out   clock enable, active low, held low
``sramc_zz``         out   sleep, high from the end of a power-fail drain until a lane reset
==================== ===== =====================================================================

Byte lane b holds eight data bits on ``sramc_dq[9b+7:9b]`` and an even
parity bit on ``sramc_dq[9b+8]``, so the nine bits of a lane always hold an
even number of ones. The mapping of channel byte addresses to byte lanes is
given in the Specification, section 5.

When the SRAM clock domain is reset, ``sramc_ce_n``, ``sramc_we_n``,
``sramc_oe_n`` and every ``sramc_bw_n`` bit are high from the third falling
edge of ``sramc_clk`` after the reset asserts until the reset ends. A write
command that reaches the pins before then is followed by its own data, and
``sramc_dq`` is released after the last such word. The SRAM therefore
samples write commands at up to three rising edges of ``sramc_clk`` after
the reset asserts while the clock runs, and at the first two after the
clock returns when it stopped during the reset.

2.4 Board controller and flash
------------------------------

The board controller and the configuration flash use the signals below. All
of them are LVCMOS33.

================= === ===================== ====================================================
Port              Dir Clock                 Meaning
================= === ===================== ====================================================
``mgmt_sck``      in  asynchronous          SPI clock from the board controller, 10 MHz at most
``mgmt_cs_n``     in  asynchronous          SPI chip select, active low
``mgmt_mosi``     in  asynchronous          SPI data to the FPGA
``mgmt_miso``     out core clock            SPI data to the controller, never tristated, low
                                            between frames
``mgmt_int_n``    out core clock            interrupt, active low
``led[1:0]``      out core clock            LED drive, high is on
``flash_cs_n``    out core clock            flash chip select, active low
``flash_mosi``    out core clock            data to the flash
``flash_miso``    in  flash clock           data from the flash
``flash_wp_n``    out core clock            flash write protect, active low
================= === ===================== ====================================================

The flash clock leaves on the dedicated MCLK pin through the USRMCLK cell
and has no port of its own. It runs at 11.25 MHz during a byte and idles
low.

3 Board Controller Link
=======================

3.1 Frame
---------

The link is SPI mode 0, most significant bit first. A frame lasts while
``mgmt_cs_n`` is low. A write frame carries 64 bits and a read frame 72
bits, in the order below.

==================================================== ========== =========
Content                                              Write bits Read bits
==================================================== ========== =========
command, 0x02 write or 0x03 read                     1-8        1-8
byte address 23:0, bits 23:20 zero                   9-32       9-32
dummy byte, ignored                                  none       33-40
write data from the controller, or read data on MISO 33-64      41-72
==================================================== ========== =========

Address bits 1 and 0 are ignored, so every access is one aligned word. A
write is made when the 64th bit is taken and is dropped if the frame ends
earlier. A frame with another command is ignored and MISO stays low. An
address with any of bits 23:20 set reads 0xDEAD_BEEF and ignores writes.
Bits after the last data bit are ignored, and MISO is low while they are
sent. MISO has no meaning before the 41st rising edge of a read.

``mgmt_cs_n`` must fall at least half an SCK period before the first rising
edge, stay low until after the falling edge that follows the last rising
edge of the frame (the 64th of a write, the 72nd of a read), and stay high
for at least 50 ns between frames.

3.2 Read latency
----------------

A read is issued at the 32nd rising edge of SCK, when the address is
complete, and its data must be ready by the 40th, the last bit of the dummy
byte. A read that is not ready then is answered with 0xDEAD_BEEF. At 10 MHz
this leaves at least 71 core cycles. The global window answers in 2 cycles
and the statistics window in 4. A lane register must be answered by the
64th cycle of its request, or the register bus abandons it and the read
returns 0xDEAD_BEEF, and that read then still ends 5 cycles before the SPI
cut-off. A lane read therefore gives the same result at any SCK phase and
any SCK frequency up to 10.7 MHz.

4 Registers
===========

4.1 Windows
-----------

The register bus has a 20-bit byte address and 32-bit words. Its windows are
listed below.

=================== ================ =======================================
Address             Window           Content
=================== ================ =======================================
0x00000-0x00FFF     global           section 4.2
0x01000-0x01FFF     statistics       section 4.3
0x40000-0x7FFFF     lane 0           sections 4.4 to 4.6, lane base 0x40000
0x80000-0xBFFFF     lane 1           sections 4.4 to 4.6, lane base 0x80000
any other           unmapped         reads 0xDEAD_BEEF, writes ignored
=================== ================ =======================================

Unmapped words inside a window also read 0xDEAD_BEEF and ignore writes.
Bits not listed in a register read as zero, and writes to read-only
registers and fields are ignored. A lane request that is not accepted and
answered within 64 core cycles is abandoned, and a read then returns
0xDEAD_BEEF, so a lane held in reset never stalls the bus. A lane must
answer every read that it has accepted, also across its own lane reset
handshake, and its window reads 0xDEAD_BEEF until the late answer has
come.

4.2 Global registers
--------------------

The global registers are listed below.

====== ============= ====== =========== ==================================================
Offset Name          Access Reset       Fields
====== ============= ====== =========== ==================================================
0x000  ID            RO     0x4257_524E
0x004  VERSION       RO     0x0001_0000
0x008  STATUS        RO     inputs      [0] power fail latched, [1] lane 0 failed,
                                        [2] lane 1 failed, [3] PLL A locked,
                                        [4] PLL B locked, [5] port 0 RX clock active,
                                        [6] port 1 RX clock active,
                                        [7] lane 0 reset busy, [8] lane 1 reset busy
0x00C  LANE_RESET    WO     0           [0] request a lane 0 reset, [1] lane 1
0x010  INT_STATUS    RW1C   0           [0] power fail, [1] lane 0 failed,
                                        [2] lane 1 failed, [3] PHY 0, [4] PHY 1
0x014  INT_ENABLE    RW     0           enables of the INT_STATUS bits
0x018  LEDS          RW     0           [1:0] LED on
0x020  MDIO_COMMAND  RW     0           [29:25] PHY address, [24:20] register,
                                        [16] read, [15:0] write data, [31] busy (RO)
0x024  MDIO_DATA     RO     0           [15:0] data of the last read frame
0x030  FLASH_DATA    RW     0           write [7:0] byte to send, [8] keep CS low,
                                        read [7:0] last byte received, [31] busy
0x034  PHY_RESET     RW     0x3         [0] PHY 0 held in reset, [1] PHY 1
0x038  FLASH_CONTROL RW     0           [0] drive ``flash_wp_n`` low
====== ============= ====== =========== ==================================================

A write of LANE_RESET starts the lane reset handshake of every lane whose
bit is one. LANE_RESET reads as zero. STATUS bit 7 or 8 is high from the
request until the lane accepts requests again, and also while the lane
clears after a reset of the core clock domain. A lane register or context
written while its bit is high may be lost, so software waits for it to
fall.

The power-fail latch (STATUS bit 0) is set by a power failure and stays set
until a lane reset has been requested for every lane after the event while
``power_fail_n`` is high. A reset request made while the input is still low
does not count. A reset of the core clock domain clears the latch, which
sets again 64 cycles later if the input is still low.

INT_STATUS bit 0 is set by the rising edge of the power-fail latch, bits 1
and 2 by the rising edge of the lane's failed state, and bits 3 and 4 in
every cycle in which the PHY's interrupt pin is low. A bit is cleared by
writing one, and an event in the same cycle as the clear wins.
``mgmt_int_n`` is low while any bit is set in both INT_STATUS and
INT_ENABLE.

A write of MDIO_COMMAND starts a clause 22 frame unless one is in progress,
in which case the write is ignored. A frame takes 28.4 µs. FLASH_DATA sends
one byte in SPI mode 0 at 11.25 MHz per write and reads busy for 68 cycles,
or 77 when CS is released after the byte.

4.3 Statistics
--------------

Each port n has the read-only words below at 0x1000 + 0x100 × n. Every word
reads zero after a reset of the core clock domain. The event counters are 32
bits wide and wrap. The parser checks named in the table, and their order,
are those of the beadwork-rnic RoCEv2 Packet Units, section 3.6.

====== ============================= ===============================================================
Offset Word                          Counts
====== ============================= ===============================================================
0x00   RX frames with good FCS       frames of 64 to 1,522 bytes with a good FCS and no RX_ER that
                                     the receiver passes to the parser, at their last beat
0x04   RX FCS errors                 frames of a good length without RX_ER dropped for their FCS
0x08   RX FIFO overflow drops        good frames dropped whole because the receive FIFO had no room
0x0C   TX frames                     frames whose last FCS byte has been sent, ARP replies
                                     included. A frame discarded after a power fail or cut short by
                                     a transmit reset is not counted.
0x10   RoCE packets accepted         packets that pass every parser check and go to the transport,
                                     whatever the transport then does with them
0x14   ICRC errors                   packets that pass every earlier parser check and fail the ICRC
0x18   packets not for this port     frames with another EtherType, destination MAC, IPv4 protocol,
                                     destination address, UDP port or QPN block, and ARP frames
                                     that are not a request for the port's IPv4 address
0x1C   malformed packets             frames that end early or fail an IPv4, UDP, BTH or length check
0x20   payload ring full drops       packets dropped because the payload ring had no room for them
0x24   writes executed               WRITE packets executed, each taking a write sequence number.
                                     Duplicates, zero-length WRITEs and atomics are not counted.
0x28   flushes executed              new and duplicate FLUSHes that pass their checks, when the
                                     response queue takes the entry, whether the FLUSH completes at
                                     once or waits as pending
0x2C   NAKs sent                     NAKs queued, PSN sequence NAKs included, when the response
                                     queue takes the entry. A NAK that a lane reset or a power fail
                                     then discards is also counted.
0x30   duplicates                    duplicates served again, that is duplicate WRITEs with or
                                     without AckReq, duplicate FLUSHes and READs that pass the
                                     region check again, and duplicate atomics whether or not the
                                     result cache still holds them. A duplicate dropped for its
                                     payload, opcode or FETH, a duplicate FLUSH or READ that fails
                                     the region check, a duplicate zero-length READ and any
                                     duplicate while the lane is stopped or failed are not counted.
0x34   ARP replies                   ARP replies built, when the egress takes the request. A reply
                                     that a power fail then discards from the transmit FIFO is also
                                     counted.
0x38   longest flush wait            largest wait of a FLUSH counted in the histograms, core cycles,
                                     saturating at 0xFFFF_FFFF
0x40   flush wait histogram for      16 words, below
       global visibility
0x80   flush wait histogram for      16 words, below
       persistence
0xC0   RX frames dropped for RX_ER   frames with RX_ER after the SFD, whatever their length and FCS
0xC4   RX runt frames                frames shorter than 64 bytes without RX_ER, whatever their FCS
0xC8   RX oversize frames            frames longer than 1,522 bytes without RX_ER, whatever their FCS
0xCC   RX frames lost to a receive   the frame being received and the complete frames not yet
       clock loss                    passed to the parser when the port's receiver is reset for a
                                     lost receive clock
0xD0   RoCE packets dropped for      packets with a good ICRC whose P_Key bits 14:0 are not 0x7FFF
       their P_Key
====== ============================= ===============================================================

The words 0x00 to 0x20 and 0xC0 to 0xD0 count frames also while the lane
is stopped by a lane reset handshake or a power failure, or is failed. A
received frame that is dropped steps exactly one of the words 0x04, 0x08
and 0xC0 to 0xCC.

A read returns the count of every event before the cycle after the one in
which the bus accepts it. An event in that cycle is counted by the next
read.

The wait of a FLUSH runs from the cycle in which its coverage query
finishes to the cycle in which its placement is reached, or to the second
cycle after its response entry is taken when that comes later, so the time
that a FLUSH spends after its query waiting for a response entry or a
pending-flush slot is counted. A FLUSH that finds no live range waits zero
cycles. Placement type 1 counts as global visibility, and types 2 and 3
count as persistence. Word k of a histogram (k = 0 to 15) counts the
completed FLUSHes whose wait w falls in the bin below. The counts are 32
bits wide and wrap. Which FLUSHes are counted, and how the wait relates to
the frames at the pins, is given in the beadwork-rnic Management document,
section 6.3.

========= ================================= ==============================
Word      Wait w in core cycles             Wait in time
========= ================================= ==============================
0         w < 32                            below 0.36 µs
1 to 14   2^(k+4) ≤ w < 2^(k+5)             0.36 µs to 5.83 ms
15        w ≥ 2^19                          5.83 ms and more
========= ================================= ==============================

4.4 Lane registers
------------------

The registers of lane n lie at the lane base. They are listed below.

====== ================ ====== ========== ===================================================
Offset Name             Access Reset      Fields
====== ================ ====== ========== ===================================================
0x00   LOCAL_MAC_HIGH   RW     0          [15:0] port MAC address bits 47:32
0x04   LOCAL_MAC_LOW    RW     0          port MAC address bits 31:0
0x08   LOCAL_IP         RW     0          port IPv4 address
0x0C   QPN_BASE         RW     0x0001     [15:0] QPN bits 23:8 served by the lane
0x10   CREDITS          RO     0x800      [11:0] drain credits available
0x14   VISIBLE_SEQ      RO     0xFF_FFFF  [23:0] visible sequence
0x18   RETIRED_SEQ      RO     0xFF_FFFF  [23:0] retired sequence
0x1C   NEXT_SEQ         RO     0          [23:0] sequence the next write will take
====== ================ ====== ========== ===================================================

The lane serves QPNs QPN_BASE × 256 to QPN_BASE × 256 + 255, and QP index q
is QPN bits 7:0. A lane reset returns CREDITS, VISIBLE_SEQ, RETIRED_SEQ and
NEXT_SEQ to their reset values and keeps the other lane registers. The
sequences and credits are defined in the Specification, section 6.

4.5 Queue-pair contexts
-----------------------

The context of QP q lies at lane base + 0x10000 + 0x40 × q. Its words are
listed below. Words 0x20 to 0x3C are unmapped.

====== ================= ====== ========== ===================================================
Offset Name              Access Reset      Fields
====== ================= ====== ========== ===================================================
0x00   CONTROL           RW     see below  [0] valid, [1] error (RO), [4] remote write,
                                           [5] remote read, [6] remote atomic,
                                           [15:8] protection domain
0x04   EXPECTED_PSN      RW     none       [23:0] PSN of the next new request
0x08   REMOTE_QPN        RW     none       [23:0] destination QPN of responses
0x0C   REMOTE_MAC_HIGH   RW     none       [15:0] requester MAC address bits 47:32
0x10   REMOTE_MAC_LOW    RW     none       requester MAC address bits 31:0
0x14   REMOTE_IP         RW     none       requester IPv4 address
0x18   UDP_SOURCE        RW     none       [15:0] UDP source port of responses
0x1C   MSN               RO     none       [23:0] messages completed
====== ================= ====== ========== ===================================================

The context words are held in block RAM. They read zero after
configuration, and reset values marked none are not changed by any reset.
A reset of the core clock domain or a lane reset clears the valid and
error bits of every context of the lane.

A write of CONTROL with bit 0 set to a context whose valid bit is low starts
a new connection. It clears the error bit, sets MSN to zero, empties the
duplicate window and ends any multi-packet WRITE in progress. Because the
window is empty, no retry of the old connection is taken as a duplicate, so
none is answered from the QP's cached atomic results. EXPECTED_PSN must hold the new connection's
first PSN by then, and the QP must be provisioned only once no packet of
its old connection can still arrive. EXPECTED_PSN reads the PSN that the next new request must carry,
which advances with traffic. The error bit is set when the QP is moved to
the error state (Specification, section 3). A QP in the error state drops
every packet until CONTROL is written with the valid bit clear and then
set.

4.6 Memory regions
------------------

Region r of a lane lies at lane base + 0x20000 + 0x20 × r, and a request
names it with the R_Key KEY × 256 + r. Its words are listed below. Words
0x18 to 0x1C are unmapped.

====== ================ ====== ========== ===================================================
Offset Name             Access Reset      Fields
====== ================ ====== ========== ===================================================
0x00   CONTROL          RW     none       [0] valid, [1] remote write, [2] remote read,
                                          [3] remote atomic, [4] flush global visibility,
                                          [5] flush persistence, [7] range refused
                                          (RO), [15:8] protection domain
0x04   KEY              RW     none       [23:0] R_Key bits 31:8
0x08   VA_HIGH          RW     none       virtual address of the region's first byte, 63:32
0x0C   VA_LOW           RW     none       virtual address bits 31:0, bits 2:0 read as zero
0x10   LENGTH           RW     none       [23:0] length in bytes, 1 to 0x80_0000
0x14   CHANNEL_BASE     RW     none       [22:0] channel byte address of the first byte,
                                          bits 2:0 read as zero
====== ================ ====== ========== ===================================================

The region words are held in block RAM. They read zero after
configuration and are not changed by any reset or lane reset. The base
virtual address and the channel base are both 8-byte aligned, so an aligned
virtual address always maps to an aligned channel address. The checks and
the translation are defined in the Specification, section 4.2.

A region must hold at least one byte and end within the channel, so LENGTH
must not be zero and CHANNEL_BASE + LENGTH must not exceed 0x80_0000. Every
write to a region word is stored as written, and the lane then checks the
stored LENGTH and CHANNEL_BASE + LENGTH. When LENGTH is zero or the sum is
larger, the lane clears the valid bit and sets CONTROL bit 7, and otherwise
it clears bit 7. A region is therefore never valid while it is empty or
runs past the channel end. A CONTROL write that sets the valid bit in that
state leaves the region invalid, and a LENGTH or CHANNEL_BASE write that
makes a valid region run past the end makes it invalid, so its requests
are refused with a NAK remote access. Software writes the valid bit last,
after CHANNEL_BASE and LENGTH in either order, and can read CONTROL back to
see whether the region was accepted.

5 Requests That Meet
====================

5.1 Rule
--------

A lane is a single-issue pipeline. Requests reach the transport in the
order in which their frames arrived at the port, and writes and atomics
take their sequence numbers in that order. Whatever two requests of one
lane do to one address is therefore decided by their order of arrival at
the port, across all QPs of the lane. The outcome for each case is listed
in section 5.2, and "free" there means that either order may be seen and a
test must accept both.

5.2 Cases
---------

The cases are listed below. Sections named there are those of the
Specification.

============================== =====================================================================
Case                           Outcome
============================== =====================================================================
Two WRITEs to one byte, on one The byte keeps the value of the WRITE that arrived later at the
QP or on two QPs of a lane     port. On one QP that is the later PSN.
WRITE before a READ of the     The READ returns the written data, whichever QP sent the WRITE.
same bytes, one lane
READ before a WRITE of the     Each byte in the part of the READ not yet fetched may be old or new,
same bytes, one lane           chosen per byte (section 10.2).
ATOMIC before a READ of its    The READ returns the atomic's result. A failed compare leaves the
8 bytes                        old value.
READ before an ATOMIC of its   The READ returns the 8 bytes either all before or all after the
8 bytes                        atomic, never a mix.
WRITE and ATOMIC on the same   The atomic acts on the value left by every write that arrived before
bytes                          it and on none that arrived after it (section 9.2).
Two ATOMICs on the same 8      Executed in order of arrival at the port, whether they come from one
bytes, one QP or two QPs       QP or two. The later one acts on the result of the earlier one, and
                               each response carries the value that its own atomic found.
ATOMICs on overlapping bytes   Never meet. The two ports are separate memories, so each lane
of the two ports               orders only its own atomics.
READ and an ATOMIC WRITE of    The READ returns the 8 bytes either all before or all after the
the same pair, any order       ATOMIC WRITE when the ATOMIC WRITE arrived after the READ, and all
                               after it when it arrived before.
FLUSH before a later WRITE to  The FLUSH covers only writes that arrived before it. When it is
its range                      acknowledged, the later WRITE may or may not have reached the
                               placement (free).
FLUSH and WRITEs of other QPs  Not covered by the FLUSH. They may reach the placement before or
to its range                   after the FLUSH is acknowledged (free).
FLUSH before an ATOMIC         The atomic is not executed until no earlier FLUSH of the lane is
                               pending (section 9.1).
Retried ATOMIC while the       The retry waits for the original's result and returns it. The
original is pending            atomic is executed once.
Retried ATOMIC after its       The retry is answered with the cached result while it is one of the
response was lost              QP's last four atomics, and dropped silently after that.
Retried READ                   Executed again. It may return newer data than the original,
                               including writes that arrived after the original (section 10.2).
Two READs of one QP            Answered in PSN order. Their packets never interleave.
READs of two QPs               Their packets take turns, one packet each, once the first packet of
                               each has waited as section 11.1 gives.
FLUSH and a later READ of the  The READ response follows the FLUSH response. The READ returns the
same QP                        writes the FLUSH covered, whatever the placement type.
Register write to a QP         The pending atomic still executes once. Whether its response is
context with an atomic pending sent once the valid bit is cleared is free. Writing CONTROL with the
                               valid bit set to a QP that was invalid starts a new connection, and
                               a retry of the old connection is then dropped.
Register write to a QP         Each packet sees the whole context before or after the write
context while the QP is busy   (free). A response not yet sent uses the remote address current
                               when it leaves. To change a QP safely, clear its valid bit first.
Register write to a memory     Each request is checked and translated with the region before or
region while it is in use      after the write (free). Requests past the region check keep their
                               translation, so a READ in progress goes on fetching from the
                               channel addresses it was given. A FLUSH is not affected by later
                               region changes.
Register write to a lane       A frame is checked against the old or the new value (free).
address while frames arrive
The two ports                  Independent. The lanes share no memory, queue or sequence, so
                               traffic on one port never delays or changes the other, and an
                               address on one port is a different memory from the same address
                               on the other.
Lane reset and traffic         Requests that reach the lane after the handshake starts are dropped
                               silently. Every write dispatched before it is retired. Responses not
                               yet sent are discarded, and pending FLUSHes are never acknowledged
                               (section 13.2).
Power fail and a frame in      A response frame already started on the wire is completed. No other
flight                         response frame is started. A request that was not dispatched when
                               the latch set is neither executed nor answered. A WRITE dispatched
                               before it, including one whose payload is still being copied, is
                               retired (section 12).
Power fail and a pending FLUSH The FLUSH is never acknowledged, although its writes are retired.
LANE_RESET write during a      The handshake runs, and the latch clears only when the rule of
power failure                  section 4.2 is met.
Register read and a counter    The read returns the count of every event before the cycle after the
event in the same cycle        bus accepts the read, and a later read counts the rest.
ARP request and responses      The ARP reply and responses are taken in turn by the egress.
Responses of different QPs     Interleaved at packet boundaries, with the waits of section 11.1.
============================== =====================================================================
