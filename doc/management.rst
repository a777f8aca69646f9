==========================
beadwork-rnic Management
==========================

1 Design
========

The management block connects the board controller to the rest of the
device. The controller drives an SPI link, and the SPI slave turns each frame
into one request on the register bus. The block decodes the request and
serves the global window and the statistics window itself. Requests for the
two lane windows are forwarded to the lane register ports. The block also
holds the MDIO master for both PHYs, a byte-wise SPI master for the
configuration flash, the interrupt logic and the power-fail filter and latch.

Everything runs in the core clock (``clk``, 90 MHz) and is reset by the core
reset ``rst``. Every input from a pin passes a two-flop synchronizer before it
is used. The SPI slave is the only master of the register bus, and it has at
most one request outstanding.

2 Ports
=======

The ports are listed below. Event inputs are one-cycle pulses in the core
clock.

========================= ===== ========================================================
Port                      Dir   Meaning
========================= ===== ========================================================
``clk``, ``rst``          in    core clock and synchronous active-high reset
``mgmt_sck``              in    SPI clock from the board controller, asynchronous
``mgmt_cs_n``             in    SPI chip select, active low, asynchronous
``mgmt_mosi``             in    SPI data to the device, asynchronous
``mgmt_miso``             out   SPI data to the controller, a plain output that is
                                never tristated and is low between frames
``mgmt_int_n``            out   interrupt to the controller, active low
``power_fail_n``          in    power-fail input, active low, asynchronous
``power_fail_latched``    out   latched power-fail event, to both lanes
``led[1:0]``              out   LED drive, high is on
``phy_reset_n[1:0]``      out   PHY resets, active low
``phy_int_n[1:0]``        in    PHY interrupts, active low, asynchronous
``mdc``                   out   MDIO clock
``mdio_out``              out   MDIO data to the PHYs
``mdio_drive``            out   MDIO output enable for the top-level tristate buffer
``mdio_in``               in    MDIO line, asynchronous
``flash_cs_n``            out   flash chip select
``flash_clock``           out   flash clock, routed to USRMCLK at the top level
``flash_mosi``            out   flash data in
``flash_miso``            in    flash data out
``flash_wp_n``            out   flash write protect, active low
``pll_a_locked``          in    PLL A lock, asynchronous
``pll_b_locked``          in    PLL B lock, asynchronous
``rx_clock_active[1:0]``  in    receive clock present, per port
``lane_failed[1:0]``      in    lane failed, per lane
``lane_reset_busy[1:0]``  in    lane reset handshake in progress, per lane
``lane_reset_request``    out   one-cycle request for a lane reset handshake, per lane
``register_valid[1:0]``   out   request to lane n
``register_ready[1:0]``   in    lane n accepts the request
``register_request``      out   ``register_request_t`` shared by both lanes, offset
                                within the lane window in bits 17:0
``register_read_data``    in    read data of lane n, 32 bits
``register_read_valid``   in    one-cycle read answer of lane n
``statistics_event``      in    19 event pulses per port, bit order of section 6.1
``flush_wait_cycles``     in    wait of a completed flush in core cycles, per port
``flush_wait_valid``      in    ``flush_wait_cycles`` is valid, per port
``flush_wait_persistent`` in    with ``flush_wait_valid``, the flush was for persistence
                                (placement type 2 or 3), per port
========================= ===== ========================================================

The register port follows the convention of the Microarchitecture, section 4.

3 SPI Link
==========

3.1 Frame
---------

The link uses SPI mode 0 with the most significant bit first, and SCK runs at
10 MHz at most. A frame lasts while ``mgmt_cs_n`` is low. A write frame
carries 64 bits and a read frame 72 bits, in the order below.

============================================================ =========== ==========
Content                                                      Write bits  Read bits
============================================================ =========== ==========
command, 0x02 write or 0x03 read                             1-8         1-8
byte address 23:0, with bits 23:20 zero                      9-32        9-32
dummy byte, ignored                                          none        33-40
write data from the controller, or read data on MISO         33-64       41-72
============================================================ =========== ==========

Address bits 1 and 0 are ignored, so every access is one aligned word. A
write is issued when the 64th bit is taken and is dropped if the frame ends
earlier. A frame with another command is ignored and MISO stays low. An
address with any of bits 23:20 set is unmapped. Bits after the last data bit
are ignored, and MISO is low while they are sent.

A read is issued when the last address bit is taken, at the 32nd rising SCK
edge. The controller samples data bit 31 at the 41st edge, so the data must
be in the MISO register by the action on the 40th edge, the last bit of the
dummy byte. A read that has not returned by then is answered
with 0xDEAD_BEEF on MISO. Data that returns early is driven during the dummy
byte, so MISO has no meaning before the 41st edge. Reads have no side effect
in this block, and a read frame that ends before its data phase is harmless
here.

3.2 Sampling and timing
-----------------------

SCK, CS and MOSI are sampled through two-flop synchronizers, and the logic
acts on an SCK edge in the core cycle that ends 2T to 3T after the edge
(T = 11.11 ns). MOSI passes a synchronizer of the same depth, so the value
taken with a rising edge is the pin value 0 to T after that edge. In mode 0
the controller holds MOSI until the falling edge 50 ns later.

MISO changes when the slave acts on a rising edge, not on the falling edge.
The next bit is therefore driven 2T to 3T after the controller has taken the
previous one. The figures at 10 MHz are listed below.

=========================================== ================= ==================
Quantity                                    Value             Source
=========================================== ================= ==================
SCK period P                                100 ns            link limit
Core period T                               11.11 ns          90 MHz
Edge to action                              22.2 to 33.3 ns   2T to 3T
MISO hold after the sampling edge           22.2 ns           2T
MISO valid before the next sampling edge    66.7 ns           P - 3T
Read issue to cut-off                       71 cycles or more 8P/T - 1
=========================================== ================= ==================

The MISO setup figure is taken at the output flop. The output delay, the board
and the controller's input setup must fit in it. With 10 ns assumed for the
pad and board, 56 ns are left for the controller (assumed figures). The first
data bit has the same margin, because it is loaded no later than the action
on the 40th edge.

The read is issued and cut off by actions on the 32nd and 40th edges, which
pass the same synchronizer. The two actions are therefore at least 8P/T
cycles apart, rounded down, and one cycle less when the first flop goes
metastable on the 32nd edge. At 10 MHz, 8P is 800 ns or 72T, which leaves
71 cycles.

The read latencies are listed below. They are counted from the action on the
32nd edge to the cycle in which the SPI slave loads the data. N is the cycle
of ``register_read_valid``, counted from 1 at the first cycle of
``register_valid``.

==================== ===================== ===============================
Target               Cycles                Limit at 10 MHz
==================== ===================== ===============================
Global window        2                     71
Statistics window    4                     71
Lane window          2 + N, at most 66     71
==================== ===================== ===============================

The bus gives a lane until the 64th cycle to answer (section 4.2), so a lane
read ends at least 5 cycles (56 ns) before the SPI cut-off. A lane read thus
gives the same result at any SCK phase and any SCK frequency up to 10.7 MHz,
where 8P reaches 67T: the lane's data when it answers by the 64th cycle and
0xDEAD_BEEF otherwise. Above that frequency the SPI cut-off can end a read
that the bus still takes.

3.3 Chip select
---------------

CS must fall at least half an SCK period before the first rising edge and must
stay low until after the falling edge that follows the last rising edge of the
frame, the 64th for a write and the 72nd for a read. It must stay high for at
least 50 ns between frames, so that the synchronizer sees it. A frame in
progress when ``rst`` is asserted is ignored to its end. After a reset the
slave accepts a frame only once it has seen CS high, which it does in the
first cycle after the reset if CS is high then.

4 Register Bus
==============

4.1 Windows
-----------

The 20-bit bus address is decoded into the windows below.

=================== ================ =========================================
Address             Window           Served by
=================== ================ =========================================
0x00000-0x00FFF     global           this block, section 5
0x01000-0x01FFF     statistics       this block, section 6
0x40000-0x7FFFF     lane 0           lane 0 register port, offset in 17:0
0x80000-0xBFFFF     lane 1           lane 1 register port, offset in 17:0
any other           unmapped         reads 0xDEAD_BEEF, writes ignored
=================== ================ =========================================

Reads of unmapped words inside the global and statistics windows also return
0xDEAD_BEEF. Writes to read-only registers are ignored.

4.2 Lane forwarding
-------------------

A lane request raises ``register_valid`` of that lane with the offset in
``register_request``, in the cycle after the bus has taken the request from
the SPI slave. The bus waits for ``register_ready`` and, for a read, for
``register_read_valid``. Counted from 1 at that first cycle, a request must
be accepted by the 64th cycle and a read must be answered by the 64th cycle.
Otherwise the request is abandoned. An unaccepted request is withdrawn by
dropping ``register_valid``, and an abandoned read returns 0xDEAD_BEEF. A
read accepted in the 64th cycle can only be abandoned. The bus is idle again
at most 65 cycles after it took the request, so a lane held in reset cannot
stall it.

A read abandoned after the lane accepted it leaves that lane owing an answer.
The block keeps one flag per lane for this and presents no request to the
lane until the late ``register_read_valid`` has come, which it drops. A
request that finds the flag set waits for the answer within its own
64 cycles and is abandoned like any other when the answer does not come. A
late answer is therefore never taken for a later read, and the rule of the
Microarchitecture, section 4, that no request follows a read before its
answer holds after a timeout too. The global and statistics windows and the
other lane stay usable meanwhile.

A lane must answer every read that it has accepted, also across its own lane
reset handshake. A lane that never answers keeps its window reading
0xDEAD_BEEF until ``rst``, which clears the flags together with the lane
register ports. The SPI slave in turn takes an answer only after the bus has
accepted its request, so the answer to a read of an earlier frame that was
cut short is never shifted out in a later frame.

5 Global Registers
==================

The global window holds the registers below. Bits not listed read as zero.

====== ================= ====== =========== ==================================================
Offset Name              Access Reset       Fields
====== ================= ====== =========== ==================================================
0x000  ID                RO     0x4257_524E
0x004  VERSION           RO     0x0001_0000
0x008  STATUS            RO     inputs      [0] power fail latched, [1] lane 0 failed,
                                            [2] lane 1 failed, [3] PLL A locked,
                                            [4] PLL B locked, [5] port 0 RX clock active,
                                            [6] port 1 RX clock active,
                                            [7] lane 0 reset busy, [8] lane 1 reset busy
0x00C  LANE_RESET        WO     0           [0] request a lane 0 reset, [1] lane 1
0x010  INT_STATUS        RW1C   0           [0] power fail, [1] lane 0 failed,
                                            [2] lane 1 failed, [3] PHY 0, [4] PHY 1
0x014  INT_ENABLE        RW     0           enables for the INT_STATUS bits
0x018  LEDS              RW     0           [1:0] LED on
0x020  MDIO_COMMAND      RW     0           [29:25] PHY address, [24:20] register,
                                            [16] read, [15:0] write data, [31] busy (RO)
0x024  MDIO_DATA         RO     0           [15:0] data of the last read frame
0x030  FLASH_DATA        RW     0           write [7:0] byte to send, [8] keep CS low,
                                            read [7:0] last byte received, [31] busy
0x034  PHY_RESET         RW     0x3         [0] PHY 0 held in reset, [1] PHY 1
0x038  FLASH_CONTROL     RW     0           [0] drive ``flash_wp_n`` low
====== ================= ====== =========== ==================================================

A write of LANE_RESET produces a one-cycle pulse on ``lane_reset_request``
for every bit written as one. LANE_RESET reads as zero.

A write of MDIO_COMMAND starts a frame unless one is in progress, in which
case the write is ignored. MDIO_COMMAND reads back the fields of the frame
last started, with bits 19:17 zero. FLASH_DATA behaves the same way for flash
bytes.

The PLL lock inputs pass synchronizers, so STATUS bits 3 and 4 lag their pins
by two or three cycles. The other STATUS bits are taken directly from core
clock inputs.

6 Statistics
============

6.1 Counters
------------

Each port has 19 event counters, the flush wait maximum and two flush wait
histograms at 0x1000 + 0x100 * n. The counters are 32 bits wide and wrap.
The words of one port are listed below with the bit of ``statistics_event``
that steps each counter.

====== === ======================================
Offset Bit Counter
====== === ======================================
0x00   0   RX frames with good FCS
0x04   1   RX FCS errors
0x08   2   RX FIFO overflow drops
0x0C   3   TX frames
0x10   4   RoCE packets accepted
0x14   5   ICRC errors
0x18   6   packets not for this port
0x1C   7   malformed packets
0x20   8   payload ring full drops
0x24   9   writes executed
0x28   10  flushes executed
0x2C   11  NAKs sent
0x30   12  duplicates
0x34   13  ARP replies
0x38       flush wait maximum, core cycles
0x40       global visibility histogram, 16 words
0x80       persistence histogram, 16 words
0xC0   14  RX frames dropped for RX_ER
0xC4   15  RX runt frames, below 64 bytes
0xC8   16  RX oversize frames, above 1,522 bytes
0xCC   17  RX frames lost to a receive clock loss
0xD0   18  packets dropped for their P_Key
====== === ======================================

The first 14 counters keep their offsets, and the later ones start at 0xC0,
behind the flush wait histograms of section 6.3. Every other word of the
window reads 0xDEAD_BEEF. The
flush wait maximum keeps the largest ``flush_wait_cycles`` seen with
``flush_wait_valid``. It cannot pass 0xFFFF_FFFF, so a saturated wait stays.
Every word reads zero after a reset.

6.2 Implementation and read rule
--------------------------------

The 38 counts are held in distributed RAM, counter k of port n in entry
19n + k. Events gather in a 6-bit accumulator per counter, and any number of
counters can step in one cycle. A scan visits one counter per cycle, empties
its accumulator and adds it to the RAM word, reaching each counter every 38
cycles.

The read request is registered, and in the next cycle the read takes the RAM
word and the accumulator of the counter. The sum is returned with
``read_valid`` three cycles after the bus accepted the request. When the scan
writes that counter in the cycle of the RAM read, the value being written is
used in place of the stale RAM word. The result is the count of every event
before the cycle of the RAM read. An event in that cycle stays in the
accumulator and is counted by the next read, so no increment is lost.

A read borrows the RAM read port and delays the scan by one cycle. With reads
at least three cycles apart, a counter is visited at least every 57 cycles
and its accumulator, which holds 63, cannot overflow. The bus keeps reads four cycles apart at
the least, because it waits for each answer.

6.3 Flush wait histograms
-------------------------

Every pulse of ``flush_wait_valid`` steps one word of the port's
histograms, in the persistence histogram when ``flush_wait_persistent`` is
high and in the global visibility histogram otherwise. The word is the bin
of ``flush_wait_cycles`` under the rule of the Interface, section 4.3. Each
port can report one flush in every cycle, and no report is lost.

The two histograms of port n are held in a distributed RAM of 32 words of
32 bits, bin k of histogram h in word 16h + k. The wait is reduced to its
bin and registered in the cycle of the pulse. The word is read in the next
cycle, and the incremented value is written at the end of the cycle after
that. When the next
flush hits the same bin before the write, the incremented value is
forwarded to it in place of the stale RAM word. A flag per word records
whether it has been written since the reset, and a word without its flag
reads as zero, so the RAM itself is never cleared.

A bus read of a histogram word reads the RAM through a second read port,
two cycles after the bus accepted the request. A flush reported in the
cycle of acceptance is then waiting for its write, and its incremented
value is used in place of the RAM word. The value returned therefore
counts every flush reported up to and including that cycle and none
reported later, as for the counters.

The second read port doubles the RAM, and the histograms take 64
TRELLIS_DPR16X4 cells, 32 per port. Block RAM was not used. The increment
and the bus read each need a read port in the same cycle, and a DP16KD
with 32-bit words has only one, so the same scheme would take two EBRs per
port.

The sequencer of each lane reports one pulse for every FLUSH that it
executes and whose placement is reached, a new FLUSH as well as a duplicate
that is executed again (Specification, section 11.2). Its placement type
decides the histogram, type 1 global visibility and types 2 and 3
persistence. The reports and their waits are listed below.

=================================== ============================================ ==============
FLUSH                               Reported                                     Wait
=================================== ============================================ ==============
no live range, or range selectivity three cycles after its response is pushed    0
with DMA length 0                   into the response queue
live range                          two cycles after the pending-flush table     counted, see
                                    finds it complete                            below
=================================== ============================================ ==============

The wait of a FLUSH with a live range runs from the cycle of its query's
``done`` to the first cycle, from the second cycle after its response is
pushed on, in which its placement is reached. It therefore includes the
cycles in which the FLUSH waits after its query for a free response entry
or a free slot of the pending-flush table, while a FLUSH without a live
range is reported with a wait of zero however long it waited for its entry.

No report is made for a FLUSH refused with a NAK, for a duplicate dropped
by its region check, for a FLUSH dropped by a stopped or failed lane before
its response is pushed, for a pending FLUSH removed by a lane clear or a
reset of the core clock domain or held by a failed lane, and for a report
that a lane clear meets in its three-cycle delay. A report does not wait
for the response to leave, so every FLUSH answered on the wire has been
counted, but a counted FLUSH can go unanswered in three cases. A lane reset
discards the responses still queued. After a power fail the pending-flush
table still reports the FLUSHes whose writes the drain retires, while no
response frame is started. A reset of the transmit clock domain discards
the frames in the transmit FIFO.

The wait at the pins, P, is taken from the end of the last FCS nibble of
the FLUSH on the receive pins to the rising TXC edge that carries the first
preamble nibble of its response. It holds the wait w in core cycles of
period T, a fixed latency L and the time Q for which the FLUSH or its
response queued behind other work::

   P = L + w T + Q,    Lmin <= L <= Lmax,    Q >= 0

so that ``Lmin + w T <= P`` always, and ``P <= Lmax + w T`` when nothing
queued. The path of a FLUSH without VLAN tag is listed below. The cycle
counts were taken from a simulation of the RTL with probes at the unit
boundaries on single FLUSHes and agree with the unit documents where those
give them, and the ranges follow from the synchronizers.

=============================================== ================================== ==================
Step                                            Through                            Time
=============================================== ================================== ==================
Last FCS nibble to the length write             receive, IDDR, input flop,         50 ns
                                                residue compare, outcome, commit,
                                                length write
Length write to the first beat at the parser    two-flop synchronizer, FIFO read,  7T plus 0 to T
                                                skid buffer, two register stages
First to last beat of the 20-beat frame         core                               19T
Last beat to the sequencer's acceptance         parser 2, transport and region     15T
                                                table 13
Acceptance to the query's ``done``              request register and range tracker 13T
``done`` to the push, no live range             sequencer                          2T
Push to the first response beat                 response queue and egress          15T
Placement reached to the first response beat    flush table 3, queue and egress 13 16T
First to last beat of the 16-beat response      core                               15T
Last beat to the first preamble nibble at TXC   two-flop synchronizer, framer,     42 to 50 ns
                                                ODDR, in the transmit clock
=============================================== ================================== ==================

A FLUSH of range selectivity with DMA length 0 makes no query, which gives
the shortest path, 66T after the first beat. A FLUSH with a live range takes
78T plus its wait, and one without 79T. The bounds are listed below, with
T = 11.11 ns.

=============================== ============ ================================================
Bound                           Value        Composition
=============================== ============ ================================================
Lmin                            903.1 ns     50 ns + 7T + 66T + 42 ns
Lmax                            1,119.1 ns   50 ns + 8T + 79T + 50 ns, one core cycle of a
                                             scrub step's decision, two for a VLAN tag, one
                                             core and one transmit cycle for a metastable
                                             first synchronizer flop
=============================== ============ ================================================

Q is not bounded by the design. Ahead of the query the FLUSH waits in the
receive FIFO, the parser, the transport and the sequencer behind earlier
requests, and a range tracker that owes a scrub step delays it by up to
11 cycles. After the report its response waits behind the earlier
responses of its QP, behind older ready responses of other QPs and behind
the frame on the wire. The pins therefore bound the wait from above at
every FLUSH, and from below only where nothing queued. Single FLUSHes gave
P from 905.8 to 921.6 ns without a query (144 FLUSHes) and from 1,049.8 to
1,065.8 ns with a query and no live range (150 FLUSHes), on both ports at
three settings of the receive clock offsets and drift.

7 MDIO
======

The MDIO master sends IEEE 802.3 clause 22 frames. A frame is 32 preamble
ones, start 01, operation (10 read, 01 write), the PHY and register addresses,
turnaround and 16 data bits, 64 bits in all. MDC runs only during a frame, at
core/40 (2.25 MHz, 222 ns high and 222 ns low), and a frame takes 28.4 us.

MDIO changes with the falling edge of MDC, giving the PHY 222 ns of setup and
hold. In a read frame the master releases MDIO after the register address, at
the start of the turnaround. Read data is taken in the core cycle before MDC
rises and reflects the pin 22 ns before the rising edge. A PHY drives read
data at most 300 ns after the previous rising edge, so 122 ns of margin
remain for the board delays.

8 Configuration Flash
=====================

The flash master sends one byte per write of FLASH_DATA in SPI mode 0, most
significant bit first, with the clock at core/8 (11.25 MHz). CS falls four
cycles before the first rising edge. MOSI changes with the falling edge and
MISO is taken by an input flop at the rising edge, 44 ns after the falling
edge on which the flash updates it. The flash output time, the pad and board delays and the USRMCLK
path must fit in those 44 ns.

With bit 8 set, CS stays low after the byte, so a command and its data can be
sent as consecutive bytes. With bit 8 clear, CS rises half a clock period after
the last falling edge and stays high for at least 100 ns. FLASH_DATA reads busy
for 68 cycles per byte, or 77 when CS is released. ``flash_wp_n`` is high
unless FLASH_CONTROL bit 0 is set.

9 Power Fail
============

9.1 Filter and latch
--------------------

``power_fail_n`` passes a two-flop synchronizer and a filter that counts
consecutive low samples. The latch is set in the cycle after the 64th
consecutive low sample, and a single high sample restarts the count. A low
pulse shorter than 63 cycles (700 ns) is never latched, and one of 64 cycles
(711 ns) or longer is always latched.

The worst-case latency from the pin to ``power_fail_latched`` is derived
below.

================================================= ==========
Step                                              Worst case
================================================= ==========
Pin edge to the first synchronizer flop           1T
Second synchronizer flop                          1T
64 consecutive low samples, then the latch flop   64T
Total                                             66T, 733 ns
One more cycle if the first flop goes metastable  744 ns
================================================= ==========

The bound is under the 1.0 us allowed for synchronizing and filtering in the
power-fail drain budget.

9.2 Clear rule
--------------

The latch stays set until a lane reset has been requested for every lane
after the event. A request counts only while the latch is set and the
synchronized input is high again, because a reset made while the supply is
still failing does not end the event. The rule is summarized below.

========================================================== =====================
Sequence                                                   Latch
========================================================== =====================
Event, input high, LANE_RESET 0x1 then 0x2                 cleared by the 0x2
Event, input high, LANE_RESET 0x3                          cleared
Event, LANE_RESET 0x3 while the input is low, input high   stays set
LANE_RESET 0x3 before the event                            no effect on it
Event, input still low after resets of both lanes          stays set
``rst``                                                    cleared, and set again
                                                           64 cycles later if the
                                                           input is still low
========================================================== =====================

10 Interrupts
=============

INT_STATUS bits are set by the events below and cleared by writing one. An
event in the same cycle as the clear wins. ``mgmt_int_n`` is low while any
bit is set in both INT_STATUS and INT_ENABLE, one cycle after the bits change.

==== ===================== =====================================================
Bit  Source                Set by
==== ===================== =====================================================
0    power fail            rising edge of ``power_fail_latched``
1    lane 0 failed         rising edge of ``lane_failed[0]``
2    lane 1 failed         rising edge of ``lane_failed[1]``
3    PHY 0                 every cycle in which ``phy_int_n[0]`` is low
4    PHY 1                 every cycle in which ``phy_int_n[1]`` is low
==== ===================== =====================================================

The PHY bits follow levels, so they clear only after the PHY has released its
pin, which software does over MDIO.

11 Reset
========

``rst`` returns every register to the reset values of section 5, clears every
counter and the power-fail latch, ends any MDIO or flash transfer with MDC low
and flash CS high, withdraws a lane request and clears the flags of owed lane
answers (section 4.2). The PHYs are held in reset
until software writes PHY_RESET. The synchronizer flops carry no reset, so the
pins are valid in the first cycle after the reset, and a frame that starts in
that cycle is served.

12 Clock Crossings
==================

Every asynchronous input of the block is listed below.

==================================================== ==========================================
Input                                                Method
==================================================== ==========================================
``mgmt_sck``, ``mgmt_cs_n``, ``mgmt_mosi``           two-flop synchronizer, edges acted on
                                                     2T to 3T later (section 3.2)
``power_fail_n``                                     two-flop synchronizer and 64-cycle filter
``phy_int_n``, ``pll_a_locked``, ``pll_b_locked``    two-flop synchronizer
``mdio_in``                                          two-flop synchronizer, sampled at a
                                                     fixed phase of MDC
``flash_miso``                                       one input flop, synchronous to the
                                                     flash clock that this block generates
==================================================== ==========================================

13 Resources and Timing
=======================

The block was synthesized alone (``synth_ecp5``) and placed and routed out of
context at 120 MHz inside a scan harness that feeds every input from a flop
chain and captures every output, on seeds 1 to 3 (``make -j3 mgmt-ooc``). The
results are listed below. The placed figures include the harness, which adds
about 250 flops and 71 LUTs, and the logic synthesized inside the harness
came out larger than the block alone.

============================== ================================
Figure                         Value
============================== ================================
LUT4 / CCU2C (block alone)     1,967 / 243
PFUMX / L6MUX21 (block alone)  291 / 46
TRELLIS_FF (block alone)       1,112
Distributed RAM (block alone)  88 TRELLIS_DPR16X4
DP16KD                         0
TRELLIS_COMB placed            3,255
Fmax, seeds 1, 2, 3            147.7, 139.2, 147.0 MHz
============================== ================================

On seed 1 the longest path runs from the registered histogram read address
through the second RAM read port and the forwarding multiplexer into the
read data register. On seeds 2 and 3 it runs from the bus request through
the address decode into the enable of the MDIO frame register, outside the
statistics block. Before the histograms the same flow gave 171.2, 176.4 and
172.1 MHz, 1,669 LUT4, 947 flops, 24 TRELLIS_DPR16X4 cells and 2,367 placed
TRELLIS_COMB cells. The histograms add about 300 LUT4, 165 flops (the 64
written flags and the bin and increment stages) and 64 TRELLIS_DPR16X4
cells. A first version that read, incremented and wrote a bin in one cycle
gave 110.4, 117.4 and 118.5 MHz, with the path from the bin register
through the written flag multiplexer and the 32-bit adder into the RAM
write data. The increment therefore has its own stage.

With 14 counters per port the flow gave 172.7, 181.4 and 172.7 MHz, 1,204
LUT4 and 1,838 placed TRELLIS_COMB cells, and the 19 counters cost about
470 LUT4, most of it in the 38-way accumulator multiplexers and the
per-counter scan compares. Before the read frame gained its dummy byte
the same flow gave 183.2, 187.9 and 184.3 MHz, with the longest path from a
captured accumulator value through the adder into the RAM write data. Two
earlier versions were slower. With the counts in block
RAM, the unregistered RAM output ahead of the adder gave 112 MHz on seed 1.
With distributed RAM but an unregistered read request, the address decode
ahead of the accumulator multiplexer gave 123.4 to 129.7 MHz. The block uses
about 2,000 LUT4 and no EBR against an estimate of 2,500 LUTs and 4 EBRs,
but its 88 distributed RAM cells take further slices.

14 Verification
===============

Two self-checking Verilator testbenches and one Icarus testbench run with
``make mgmt-test``, after a lint of the RTL with every warning enabled. Each
prints its count of passed and failed checks and exits non-zero on any
failure.

``tb_mgmt_statistics`` drives random events on all 19 counters and random
flush waits on both ports for 200,000 cycles, in four densities up to every
counter and a flush on each port in every cycle, with reads as close as
three cycles apart. Half of the waits lie on a bin edge or next to one, and
the placement bit is random. The read address changes in every cycle
without a read. Each read is checked against a reference model, which
bins a wait by its bit length. About 14,000 reads race an increment of the
counter they read and about 650 meet a scan write of the same counter. Of
about 15,000 histogram reads, about 4,100 meet a flush on their bin in the
cycle of acceptance, which they count, and about 7,700 one in the next
cycle, which they do not. Every bin of both histograms of both ports is
hit more than 100 times. Five resets of one to three cycles fall in the
traffic, with events arriving throughout and a read in the first cycle
after each.

The testbench then moves one counter and two histogram bins close to 2**32
and checks that they wrap, the bins while a flush steps them in every
cycle. It sends single flushes with the waits 0, 31, 32, 2**p - 1 and 2**p
for p from 6 to 19, 2**31 and 0xFFFF_FFFF to both histograms of both
ports, reads the whole histogram before and after each, and checks that
exactly the expected word has stepped. Finally it reads all 64 words of
both ports, unmapped ones included.

``tb_management`` drives the block only through its pins and covers the
items below.

* Writes and reads of every global register with SCK at 10 MHz, a random
  start phase for every frame and up to 0.4 ns of jitter on every half
  period. MISO is checked for 20 ns of setup and 5 ns of hold at every data
  sample.
* Forwarding to both lanes and 80 reads of prompt lanes at 10 MHz. Every
  read frame carries the dummy byte.
* The lane deadline at 10 MHz over 20 frames each, with the answer in the
  64th cycle returned and in the 65th cycle refused, and the same two cases
  at 1 MHz. A write accepted in the 64th cycle is taken and one that is not
  accepted then is withdrawn. A read accepted in the 64th cycle and answered
  in the 65th returns 0xDEAD_BEEF and leaves no answer owed.
* The SPI cut-off at 12.5 MHz, above the link limit, where a lane answering
  in the 51st cycle is read correctly and one answering in the 61st cycle,
  inside the bus deadline, misses the dummy byte.
* A lane that accepts a read and answers only when released. Reads and writes
  of that lane reach no lane while the answer is owed and reads return
  0xDEAD_BEEF, while the other lane and the global window stay usable. A late
  answer that comes while the next read of the lane waits is dropped, and the
  next read returns its own data. The lane model counts every request
  presented while it owes an answer as a protocol error.
* A lane that never accepts, for reads and writes, with the bus and the other
  lane still usable.
* Power-fail pulses of 63 cycles less 100 ps and of 64 cycles plus 100 ps at
  20 random phases each, a restart by a glitch, the latency over 40 random
  phases, and the clear rule of section 9.2.
* MDIO write and read frames checked bit by bit on the line, read frames with
  PHY output delays of 0 and 300 ns, the turnaround release, the MDC period
  and the MDIO setup.
* Flash byte exchange with CS held between bytes and released after the last
  one, the clock period and the MOSI setup.
* Distinct counts on all 19 event bits of both ports, each read at its
  offset, the flush wait maximum, five flushes in both histograms with
  their neighbouring bins, and unmapped words at 0x3C and 0xD4.
* Counter reads while the counter steps in every cycle, followed by an exact
  final count.
* A reset in the command byte and in the data phase of a write frame, a reset
  while a lane read is outstanding, and frames that start in the first cycle
  after a reset.

``tb_management_four_state`` runs in Icarus and checks that no output of
the block is unknown during the reset and in the 2,000 cycles after it.

The results of the last run are listed below.

============================= ==================================================
Testbench                     Result
============================= ==================================================
``tb_mgmt_statistics``        56,555 passed, 0 failed
``tb_management``             228 passed, 0 failed, 322 SPI frames
``tb_management_four_state``  2,001 passed, 0 failed
MISO at 10 MHz                least setup 66.8 ns, least hold 22.2 ns
Power-fail latency            722.5 to 733.2 ns over 40 phases
============================= ==================================================

``tb_management`` also passes with the random seeds 1 to 8. In its earlier
form with 209 checks, before the five later counters, it was run on copies
of the testbench and of the RTL with one fault planted in each, with the
results below.

============================================================ =====================
Fault                                                        ``tb_management``
============================================================ =====================
Read frames sent without the dummy byte (testbench)          101 of 209 failed
No flag for an owed lane answer                              5 failed, the next
                                                             read returns the
                                                             late answer
Lane deadline of 65 cycles                                   4 failed
Answer in the 65th cycle taken after acceptance in the 64th  1 failed
No SPI cut-off at the last dummy bit                         1 failed
Power-fail filter of 63 cycles in place of 64                2 failed, the short
                                                             pulses and the
                                                             latency floor
============================================================ =====================

Faults were planted in copies of ``mgmt_statistics`` and run through
``tb_mgmt_statistics``, with the results below. The first three were run
before the histograms, when the testbench had 50,310 checks.

============================================= =======================
Fault                                         ``tb_mgmt_statistics``
============================================= =======================
Later counters at 0xBC in place of 0xC0       10,294 of 50,310 failed
Scan wrapping one counter early               1,012 of 50,310 failed
Counters of port 1 at entry 16 in place of 19 19,545 of 50,310 failed
Top bin from 2**20 in place of 2**19          10,574 of 56,555 failed
Bins one word low                             17,557 of 56,555 failed
Placement bit ignored                         19,924 of 56,555 failed
Histogram address taken one cycle late        16,871 of 56,555 failed
No forwarding to the next flush               19,256 of 56,555 failed
No forwarding to a bus read                   4,278 of 56,555 failed
Written flags kept over a reset               18,293 of 56,555 failed
Saturating bins                               160 of 56,555 failed
Flush in a reset cycle counted                647 of 56,555 failed
Word 0x40 unmapped                            770 of 56,555 failed
============================================= =======================

With the placement bit ignored, ``tb_management`` fails 4 of its 228
checks.

The SPI slave's rule that an
answer arriving before its own request has been accepted is dropped cannot
be reached with a legal SCK, because the bus is idle again long before the
next frame issues its read, so no test covers it. No gate-level simulation
and no test on hardware were run for this block.
