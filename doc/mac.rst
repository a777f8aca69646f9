==========================
beadwork-rnic Ethernet MAC
==========================

1 Function
==========

``mac_port`` connects one gigabit RGMII PHY to the core clock of its lane.
Each port has its own instance. The receiver checks every frame on the PHY's
receive clock and stores only whole good frames in a receive FIFO, from which
the core reads them. The transmitter takes each frame from the core into a
transmit FIFO and starts it on the wire only once the whole frame is there.
Only 1000 Mb/s operation is supported.

Frames pass between the MAC and the core without preamble, SFD and FCS,
starting with the destination address, as a stream of ``frame_beat_t``
records. The first byte on the wire is in bits 31:24 of ``data``. Every beat
carries four bytes except the last beat of a frame, which carries one to
four. A record moves in a cycle where valid and ready are both high.

Frame lengths in this document count the bytes from the destination address
through the FCS, so a frame of 64 bytes carries 60 bytes across the core
interface.

2 Ports
=======

The ports are listed below. The RGMII ports connect to the DDR input and
output cells at the top level, which present both halves of each cycle on
the rising edge.

======================= === ======= ===============================================
Port                    Dir Clock   Meaning
======================= === ======= ===============================================
``clk``                 in          core clock, 90 MHz
``rst``                 in  ``clk`` core reset, active high
``rx_clk``              in          receive clock from the PHY, 125 MHz
``rx_ctl_rise``         in  rx_clk  RX_DV
``rx_ctl_fall``         in  rx_clk  RX_DV xor RX_ER
``rxd_rise[3:0]``       in  rx_clk  RXD[3:0]
``rxd_fall[3:0]``       in  rx_clk  RXD[7:4]
``tx_clk``              in          transmit clock, 125 MHz
``tx_rst``              in  tx_clk  transmit reset, active high
``tx_ctl_rise``         out tx_clk  TX_EN
``tx_ctl_fall``         out tx_clk  TX_EN xor TX_ER, equal to TX_EN
``txd_rise[3:0]``       out tx_clk  TXD[3:0]
``txd_fall[3:0]``       out tx_clk  TXD[7:4]
``rx_beat``             out ``clk`` received frame beat
``rx_valid``            out ``clk`` ``rx_beat`` present
``rx_ready``            in  ``clk`` core takes ``rx_beat``
``tx_beat``             in  ``clk`` frame beat to send
``tx_valid``            in  ``clk`` ``tx_beat`` present
``tx_ready``            out ``clk`` MAC takes ``tx_beat``
``tx_frame_room``       out ``clk`` transmit FIFO has room for a frame of 1,518 bytes
``rx_clock_active``     out ``clk`` receive clock present and stable
``count_rx_good``       out ``clk`` pulse, good frame delivered
``count_rx_fcs_error``  out ``clk`` pulse, frame dropped for its FCS
``count_rx_overflow``   out ``clk`` pulse, good frame dropped for lack of room
``count_tx_frame``      out ``clk`` pulse, frame sent
``count_rx_error``      out ``clk`` pulse, frame dropped for RX_ER
``count_rx_runt``       out ``clk`` pulse, frame dropped as shorter than 64 bytes
``count_rx_oversize``   out ``clk`` pulse, frame dropped as longer than 1,522 bytes
``count_rx_clock_loss`` out ``clk`` pulse, frame lost to a receive clock loss
======================= === ======= ===============================================

The parameters are listed below. The defaults are the values used in the
design.

=================== ======= ==============================================
Parameter           Default Meaning
=================== ======= ==============================================
``RX_DEPTH_WORDS``  1024    receive FIFO, 32-bit words
``TX_DEPTH_WORDS``  1024    transmit FIFO, 32-bit words
``LENGTH_FRAMES``   32      length FIFO entries in each direction
``LOSS_CYCLES``     64      core cycles without receive activity before loss
``STABLE_CYCLES``   1024    core cycles of activity before the clock is active
=================== ======= ==============================================

3 Receive
=========

3.1 Framing and checks
----------------------

The receiver registers the inputs once and forms one byte per ``rx_clk``
cycle. A frame starts with at least one preamble byte (0x55) followed by the
SFD (0xD5). Any other byte before the SFD, or RX_ER during the preamble, makes
the receiver ignore the burst until RX_DV falls. Such a burst is not counted.

After the SFD the receiver computes the CRC-32 over every byte, FCS included,
and writes the frame into the receive FIFO four bytes behind the line, so the
FCS is never stored. A frame is good when the CRC register holds the residue
0xDEBB20E3 as RX_DV falls, RX_ER was never asserted, and its length is 64 to
1,522 bytes. The receiver registers the residue compare, decides the outcome
in the second ``rx_clk`` cycle after RX_DV falls and acts on it in the third,
when a good frame that fits is committed. Every other frame is rolled back,
so the core sees only whole good frames.

The outcome of each burst is given below.

============================================= =========== =======================
Burst                                         Core sees   Counter
============================================= =========== =======================
good frame with room in both FIFOs            whole frame ``count_rx_good``
RX_ER asserted after the SFD                  nothing     ``count_rx_error``
longer than 1,522 bytes                       nothing     ``count_rx_oversize``
shorter than 64 bytes                         nothing     ``count_rx_runt``
bad FCS                                       nothing     ``count_rx_fcs_error``
good frame without room in a FIFO             nothing     ``count_rx_overflow``
cut or waiting when the receive clock is lost nothing     ``count_rx_clock_loss``
no SFD, or RX_ER in the preamble              nothing     none
cut by a core reset                           nothing     none
============================================= =========== =======================

A dropped frame steps exactly one counter. The rows are checked in the order
listed, so a frame with RX_ER counts as such whatever its length and FCS, and
a frame of a bad length counts for its length whatever its FCS. The count of
frames lost to a receive clock loss is described in section 6.2.

3.2 Receive FIFO
----------------

Frame data is held in 1,024 words of 32 bits in two EBRs, written on
``rx_clk`` and read on ``clk``. Each frame starts on a word boundary. The
write side keeps one word in reserve, so 1,023 words are usable. A maximum
frame of 1,518 data bytes takes 380 words, so two maximum frames fit with
263 words to spare.

The length of each committed frame is pushed into a length FIFO of 32
entries in distributed RAM, one ``rx_clk`` cycle after the commit. Its
Gray-coded write pointer is the committed frame count, and it steps by one
per commit. The data write pointer jumps back when a frame is dropped and
never leaves the receive clock. The core reads each frame from its own read
pointer, whose Gray-coded copy returns to the receive clock one word at a
time to free space. A frame that finds no room in the data FIFO, or no free
entry in the length FIFO, is dropped whole. The length FIFO keeps its room
in a register, withheld for the cycle after each write, and writes only on
it. The room can only grow between the decision and the write, because
commits are at least 64 cycles apart. The reader holds one length itself, so
up to 33 frames can wait.

The reader fetches up to one word per core cycle into a four-entry skid
buffer. With ``rx_ready`` held high a frame leaves at 360 MB/s, 2.9 times the
line rate.

4 Transmit
==========

The core writes a frame into the transmit FIFO one beat per cycle while
``tx_ready`` is high. The last beat commits the frame and pushes its length
into a length FIFO that crosses to ``tx_clk``. The transmitter starts a frame
only when its length has arrived, so a frame is complete in the FIFO before
its first byte is sent. ``tx_frame_room`` is registered from the same fill
count as ``tx_ready`` and is high while at least 380 of the 1,024 words are
free, less the word of reserve, so the egress builder starts a frame only
when the whole of it fits.

The transmitter sends seven preamble bytes, the SFD, the frame data, zero
padding up to 60 bytes, and the FCS. It then holds TX_EN low for at least 12
cycles, and frames waiting in the FIFO follow after exactly 12. TX_ER is never
asserted.

The transmit FIFO holds 1,024 words in two EBRs. A frame of more than 1,518
bytes at the core interface is dropped whole. Its remaining beats are still
taken, and nothing of it reaches the wire.

5 Counters
==========

Each counter output is a one-cycle pulse on ``clk`` for the statistics
block. Events of the receive and transmit clocks reach the core as Gray-coded
counts, and the core emits one pulse per step. The counters and their
statistics registers are listed below.

======================= ================================== =================
Output                  Event                              Statistics offset
======================= ================================== =================
``count_rx_good``       last beat of a frame taken by core 0x00
``count_rx_fcs_error``  receive frame dropped for its FCS  0x04
``count_rx_overflow``   good receive frame dropped whole   0x08
``count_tx_frame``      last FCS byte sent                 0x0C
``count_rx_error``      receive frame dropped for RX_ER    0xC0
``count_rx_runt``       receive frame below 64 bytes       0xC4
``count_rx_oversize``   receive frame above 1,522 bytes    0xC8
``count_rx_clock_loss`` frame lost to a receive clock loss 0xCC
======================= ================================== =================

6 Clock Domains and Resets
==========================

6.1 Domain resets
-----------------

The MAC has three clock domains. ``rst`` belongs to the core clock and
``tx_rst`` to the transmit clock. The receive domain has no reset input and
is held in reset by the core whenever ``rst`` is asserted or the receive
clock is not active. Each FIFO half and each domain reset is asserted
asynchronously and released after three edges of its own clock. No FIFO port
takes a transfer while the logic behind either side of that FIFO is in reset.

The effect of each reset alone is given below.

=================== ====================================== ========================================
Event               Receive path                           Transmit path
=================== ====================================== ========================================
``rst``             Receive domain held in reset until     Transmit FIFO and transmitter reset, a
                    the clock is seen active again. Frames frame on the wire is cut short, and
                    in the FIFO and the one being read are ``tx_ready`` is low until both FIFO
                    lost with the core.                    sides have left reset.
``tx_rst``          Not affected.                          Transmit FIFO and transmitter reset.
                                                           Waiting frames are lost, and a frame on
                                                           the wire is cut short. The rest of a
                                                           frame being written is taken and
                                                           dropped.
receive clock lost  Receive domain held in reset. The      Not affected.
                    partial frame and committed frames
                    not yet started are dropped. A frame
                    already being read completes whole.
=================== ====================================== ========================================

A transfer offered in the first core cycle after ``rst`` falls is taken as
soon as ``tx_ready`` rises, six core cycles later in simulation. After the
receive reset ends, a frame whose first preamble byte arrives in the very
first ``rx_clk`` cycle is received.

``tx_ready`` falls asynchronously when ``tx_rst`` is asserted, because the
core half of the transmit FIFO is reset asynchronously. A producer that is
not reset with it sees this edge once per transmit reset.

6.2 Receive clock monitor
-------------------------

The receive domain toggles a flop every four ``rx_clk`` cycles, and the core
samples it through two flops. The clock is declared lost when the toggle has
not changed for 64 core cycles (711 ns), and active again after 1,024
consecutive core cycles (11.4 us) without such a gap. ``rx_clock_active``
reports this state.

The frames lost to a clock loss are counted in the core clock one cycle
after the loss is declared, when the reader has stopped. They are the
committed frames still waiting in the length FIFO and the frame being
received, if any. The core keeps the number of waiting frames from a
Gray-coded count of commits less the lengths it has taken, and samples a
receive-side flag that is high from the SFD until the frame's commit is
counted.
The loss is declared 64 core cycles after the last activity toggle, so both
have settled by then. One ``count_rx_clock_loss`` pulse per lost frame
follows, at most 33 in a row. A frame that the reader has already started is
delivered and not counted. A receive clock that slows down without stopping
can commit a frame while the loss is declared, and such a frame may be
counted wrongly by one.

The receive domain stays in reset until the clock is active and the core
reader has been idle for 16 cycles. The receive side restarts its write
address from the synchronized read pointer, which must have settled first.
The core side never waits on ``rx_clk``, so a stopped receive clock stops only
the receive path of its own port.

6.3 Clock crossings
-------------------

Every crossing of the MAC is listed below. Each Gray-coded register is a
``gray_counter``, which asserts in simulation that its value changes by at
most one step per source clock. A Gray register returns to zero only in a
reset that holds its synchronizer on the other side in reset at the same
time. The receive data read pointer is the one register reset by ``rst``
alone, and the receive side is then held in reset as well.

==================================== =========== =========== ============================
Value                                From        To          Method
==================================== =========== =========== ============================
receive frame count                  rx_clk      clk         Gray, 6 bits, two flops
receive length FIFO read pointer     clk         rx_clk      Gray, 6 bits, two flops
receive data read pointer            clk         rx_clk      Gray, 11 bits, two flops
receive drop and overflow counts     rx_clk      clk         Gray, 3 bits, two flops each,
                                                             five counts
receive commit count                 rx_clk      clk         Gray, 3 bits, two flops
receive frame open flag              rx_clk      clk         two flops, sampled settled
receive activity toggle              rx_clk      clk         two flops
receive reset and monitor reset      clk         rx_clk      asynchronous set, 3 flops
transmit frame count                 clk         tx_clk      Gray, 6 bits, two flops
transmit length FIFO read pointer    tx_clk      clk         Gray, 6 bits, two flops
transmit data read pointer           tx_clk      clk         Gray, 11 bits, two flops
transmit frame sent count            tx_clk      clk         Gray, 3 bits, two flops
FIFO read half running               read clock  write clock two flops
transmit FIFO reset                  clk, tx_clk both        asynchronous set, 3 flops
frame data                           write clock read clock  dual-clock EBR behind the
                                                             pointers above
==================================== =========== =========== ============================

7 Timing and Resources
======================

``mac_port`` was synthesized alone with ``synth_ecp5 -nowidelut`` and placed
and routed out of context for the LFE5U-85F, speed grade 8, CABGA554 with
``make mac-ooc``. The clocks were constrained a third above their operating
rates. The results for three seeds at commit 396c2bb are listed below.

==== ================= ==================== ====================
Seed ``clk`` (120 MHz) ``rx_clk`` (167 MHz) ``tx_clk`` (167 MHz)
==== ================= ==================== ====================
1    161.4 MHz         196.7 MHz            187.6 MHz
2    162.4 MHz         206.2 MHz            172.2 MHz
3    163.7 MHz         189.1 MHz            172.6 MHz
==== ================= ==================== ====================

The placed design uses 1,219 TRELLIS_COMB cells, 810 flip-flops, 21
distributed RAM blocks and 4 EBRs, against an estimate of 2,000 LUTs and
4 EBRs per port. Cross-domain paths were reported but not constrained, and
hold time was not analysed in this run. The transmit clock is limited by
the unregistered output of the transmit FIFO's EBR, 4.26 ns after the
clock, and the core clock by that of the receive FIFO's EBR.

The same flow at commit 3e62bf1 is compared with these results below.

============ ============================= =============================
Clock        Seeds 1, 2, 3 at 3e62bf1      Seeds 1, 2, 3 at 396c2bb
             (MHz)                         (MHz)
============ ============================= =============================
``clk``      134.6, 138.4, 144.8           161.4, 162.4, 163.7
``rx_clk``   166.7, 162.1, 159.2 (missed)  196.7, 206.2, 189.1
``tx_clk``   176.5, 173.5, 173.4           187.6, 172.2, 172.6
============ ============================= =============================

The receive clock missed its target on every seed. Its longest path ran
from the Gray write pointer of the length FIFO through the full compare and
the write handshake into the pointer step and the write port of the
distributed RAM, seven LUTs inside the shared dual-clock FIFO. The receive
lengths now go into ``mac_length_fifo``, which keeps its room in a register
and writes on a registered commit, so the compare feeds only that
register. The residue compare of the CRC and the outcome logic in front of
the write address came next, so the framer registers the residue compare,
decides the outcome in the cycle after the frame ends and acts on it a
cycle later. The transmitter compares its byte index with a last index
registered when it takes a frame, which takes the length subtraction off
its state, and the clock-loss count adds up the registered waiting count a
cycle after the loss, which takes one adder off the core clock. Earlier,
the separate drop counters had been kept off the commit decision by taking
the drop reason from the frame's flags after the frame ends and by giving
each bit of the Gray-to-binary conversion of the read pointer its own XOR
reduction.

8 Verification
==============

``make mac-test`` lints the MAC with Verilator and runs a self-checking
testbench in Verilator. A generator writes a pool of 640 frames with their
FCS values from Python's ``zlib.crc32``, so the checks do not depend on the
MAC's own CRC logic. Every test starts from a full reset. The tests are
listed below, and all of them passed.

========================= =========================================================================
Test                      Check
========================= =========================================================================
``rx_lengths``            frames of 64 to 68 and 1,514 to 1,522 bytes and random ones
``rx_back_to_back``       250 frames at line rate, ``rx_ready`` high half the time
``rx_fcs_error``          bad FCS values dropped and counted as FCS errors only, good frames intact
``rx_receive_error``      RX_ER in the frame with a good or a bad FCS, in a runt and in an
                          oversize frame, all counted as RX_ER only, and RX_ER in the preamble
``rx_length_limits``      63, 64, 1,522 and 1,523 bytes and other lengths around them, runt
                          and oversize frames counted apart, also with a bad FCS
``rx_overflow``           exact drop counts for a full data FIFO and a full length FIFO
``rx_clock_stop``         clock stopped mid-frame, loss within 2 us, transmit unaffected,
                          exact count of frames lost to the loss
``rx_clock_stop_stalled`` clock stopped while the core is stalled mid-frame, exact count of
                          the waiting and cut frames lost to the loss
``rx_first_cycle``        frame starting in the first cycle after the receive reset, no
                          frame counted as lost for a loss between frames
``rx_ppm_slow``           receive clock 100 ppm slow, 200 frames at line rate
``rx_ppm_fast``           receive clock 100 ppm fast, 200 frames at line rate
``tx_frames``             data lengths 1 to 64, 1,510 to 1,518 and random, padding, FCS,
                          exact 12-byte gap between frames
``tx_stalls``             random ``tx_valid``, oversize frames dropped
``core_reset``            ``rst`` in mid-traffic, transfer offered in the first cycle
``tx_reset``              ``tx_rst`` in mid-traffic with the producer still sending
========================= =========================================================================

In every test the testbench checks that no transfer happens while either side
of the transmit FIFO is in reset and that every frame the core receives
matches a frame sent whole, in order. The expected clock loss count is the
number of frames that had ended on the line before the stop and never
reached the core, less the overflow drops, plus the frame cut by the stop.
In the last run ``rx_clock_stop`` lost one frame (the cut one) and
``rx_clock_stop_stalled`` four (three waiting and the cut one).

The length FIFO asserts in simulation that every write finds room, because
the framer decides on a room flag registered two cycles before the write.

With the FCS check broken on purpose, ``rx_fcs_error`` fails. The faults
below were planted in copies of the RTL, and each was caught.

=============================================== ============================================
Fault                                           Failing tests
=============================================== ============================================
waiting frames left out of the clock loss count ``rx_clock_stop_stalled``
cut frame left out of the clock loss count      ``rx_clock_stop``, ``rx_clock_stop_stalled``
runt frames counted as FCS errors               ``rx_length_limits``
oversize counted before RX_ER                   ``rx_receive_error``
framer commits without length FIFO room         lint (room unused), and with lint skipped
                                                the assertion in ``rx_overflow``
=============================================== ============================================

The MAC has not been simulated as a netlist, and its crossings have not been
checked against routed delays. These belong to the runs of the whole design.
