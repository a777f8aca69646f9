======================================
beadwork-rnic Interface Timing Budgets
======================================

1 Method
========

Each budget compares what one side of an interface guarantees with what the
other side needs, at the pins of the receiving device. A margin is the
guaranteed figure less the required one, and a negative margin is a
failure. Each figure carries a source mark.

- A marks an assumed figure. PHY, SRAM, flash, supervisor and board figures
  are assumed until the parts and the board are chosen, and so are the ECP5
  I/O buffer figures until they are confirmed against the ECP5 and ECP5-5G
  Family Data Sheet, section External Switching Characteristics.
- R marks a figure from the routed skeleton image (nextpnr-ecp5 0.11,
  static placer, seed 1).
- D marks a figure derived here.

The FPGA figures that several budgets share are listed below.

============================================================== ================ ======
Figure                                                         Value            Source
============================================================== ================ ======
I/O cell output delay, clock at the I/O cell to pad, LVCMOS18   1.5 to 3.0 ns    A
and LVCMOS25
Skew between two outputs of one side on one clock              ±0.3 ns          A
Duty-cycle distortion of a DDR output or forwarded clock       ±0.2 ns          A
Input buffer, pad to fabric                                    0.5 to 1.0 ns    A
Skew between two global clocks of one PLL at their sinks       ±0.3 ns          A
PLL output jitter                                              ±0.1 ns          A
Fabric or I/O register setup and hold                          0.1 ns each      A
LVCMOS33 output, register to pad                               6.0 ns max       A
============================================================== ================ ======

2 RGMII
=======

2.1 Transmit
------------

The FPGA centres TXC in the data eye. TXD and TX_CTL leave ODDRX1F cells
on ``tx_clk`` and TXC leaves an identical cell on ``tx_clk_shifted``, 90° or
2.0 ns later. The transmit delay of the PHY must therefore be disabled. The PHY is
assumed to need 1.0 ns of setup and 1.0 ns of hold at its pins, the
receiver figures of the Reduced Gigabit Media Independent Interface
specification, version 2.0, section Timing Specifics.

The budget for each edge of TXC is as follows.

======================================================= ========= ======
Item                                                    Value     Source
======================================================= ========= ======
Half period of the 125 MHz clock                        4.00 ns   D
TXC shift (CLKOS2 against CLKOS)                        2.00 ns   D
Output skew, TXC against TXD                            ±0.30 ns  A
Jitter and static phase error between CLKOS and CLKOS2  ±0.10 ns  A
Duty-cycle distortion                                   ±0.20 ns  A
Board skew, TXC against TXD                             ±0.10 ns  A
Setup at the PHY, 2.00 − 0.70                           1.30 ns   D
Hold at the PHY, 4.00 − 2.00 − 0.70                     1.30 ns   D
Required setup and hold                                 1.00 ns   A
Margin, setup and hold                                  0.30 ns   D
======================================================= ========= ======

2.2 Receive
-----------

The PHY's receive delay is disabled, so RXD and RX_CTL change within
±0.5 ns of each RXC edge at the PHY (RGMII version 2.0, TskewT). The
insertion delay of RXC from its PCLK pin to the IDDRX1F cells, less the
delay of the data pins into the same cells, delays the sampling point
inside the data eye. The RXC duty cycle may be 45 % to 55 %, so a half
period is at least 3.6 ns.

The budget for each edge of RXC is as follows.

============================================== =============== ======
Item                                           Value           Source
============================================== =============== ======
Shortest half period of RXC                    3.60 ns         A
Data skew at the PHY                           ±0.50 ns        A
Board skew                                     ±0.10 ns        A
Data valid after the RXC edge at the FPGA pins 0.60 to 3.00 ns D
RXC insertion delay less data delay            1.50 to 2.50 ns A
IDDRX1F setup and hold                         0.10 ns         A
Setup margin, 1.50 − 0.60 − 0.10               0.80 ns         D
Hold margin, 3.00 − 2.50 − 0.10                0.40 ns         D
============================================== =============== ======

The insertion delay is the least certain figure here, and the routed
design cannot settle it. nextpnr-ecp5 models a global clock without
insertion delay, and its report gives only the arrival of the data at the
IDDRX1F cells, so the figure stays assumed. The receive timing is therefore
decided on the assumed figure. The PHY's receive delay stays off, and the
FPGA adds no input delay. With the PHY's delay on instead, the sampling
point would lie 2.0 ns later, 3.5 to 4.5 ns after the data change, past
the shortest half period, so that choice fails on the same assumption. If
the insertion delay proves shorter than 0.7 ns, setup fails, and the PHY
receive delay must then be enabled together with a matching FPGA input
delay (DELAYF on the data pins), which the top level does not have. The
testbench models the PHY with its receive delay on and the FPGA without
insertion delay, which puts the sampling point at the same place in the
eye.

3 SRAM
======

3.1 Assumed parts
-----------------

Each channel is a 2M × 36 pipelined no-bus-latency SRAM at 1.8 V. The
figures below are those of a 200 MHz speed grade, run at 150 MHz. The board
is assumed to route every line of a channel, its clock included, with
0.8 ns of delay, matched within ±0.1 ns.

================================================ ======= ======
Figure                                           Value   Source
================================================ ======= ======
Clock to data valid, tKQ, max                    3.0 ns  A
Data hold after clock, tKQX, min                 1.3 ns  A
Clock to low impedance, tKQLZ, min               1.3 ns  A
Clock to high impedance, tKQHZ, max              3.0 ns  A
Input setup, address, control and data           1.4 ns  A
Input hold, address, control and data            0.4 ns  A
Clock high or low time, min                      2.0 ns  A
Board delay of every line                        0.8 ns  A
Board mismatch within a channel                  ±0.1 ns A
================================================ ======= ======

3.2 Write
---------

Address, control, byte writes and write data leave ODDRX1F output
registers on ``sram_clk``. The SRAM clock leaves an identical cell with
D0 = 0 and D1 = 1. It is thus ``sram_clk`` inverted, and its rising edge
arrives half a period after the other lines change. The output delay of the
I/O cells cancels between the clock and the lines it times, and only their
skew remains.

The budget at the SRAM pins is as follows.

==================================================== ========= ======
Item                                                 Value     Source
==================================================== ========= ======
Half period of ``sram_clk``                          3.33 ns   D
Output skew between the clock and a line             ±0.30 ns  A
Duty-cycle distortion of the forwarded clock         ±0.20 ns  A
Board mismatch                                       ±0.10 ns  A
Setup available, 3.33 − 0.60                         2.73 ns   D
Setup margin, 2.73 − 1.40                            1.33 ns   D
Hold available, 3.33 − 0.60                          2.73 ns   D
Hold margin, 2.73 − 0.40                             2.33 ns   D
Clock high-time margin, 3.33 − 0.20 − 2.00           1.13 ns   D
==================================================== ========= ======

3.3 Read and capture phase
--------------------------

Read data is captured in fabric flops on ``sram_capture_clk``, because the
I/O cell of a DQ pin is already clocked by ``sram_clk``. Before placement
each capture flop is bound to the free flop that its pad reaches with the
least delay, in the two logic columns beside the pad, and before routing the
fastest path from the pad to that flop is locked. Each pad then has the
same route on every seed (beadwork-rnic Floorplan, section 2). Parity is
not checked on reads, so the ninth bit of each byte lane has no capture
flop, and 64 of the 72 DQ inputs are read.
Times below run from the ``sram_clk`` edge at the I/O cells that, through
the inverted SRAM clock, launches one word of read data.

The pad-to-flop figures are not taken from the skeleton image like the
other routed figures. They are the shortest and the longest route of the 64
read inputs on the four seeds of run L (``make release-pnr``, recorded with
the complete design's runs), whose routes were locked as above. nextpnr does
not time a path from a pad, so the release flow reads this delay for every
read input of every seed and fails when one lies outside the two figures of
the row.

The two ends of the data valid window at the capture flops are as follows.

==================================================== =========== =========== ======
Item                                                 Earliest    Latest      Source
                                                     change      valid
==================================================== =========== =========== ======
Half period to the inverted SRAM clock edge          3.33 ns     3.33 ns     D
I/O cell output delay                                1.50 ns     3.00 ns     A
Board, clock to the SRAM                             0.70 ns     0.90 ns     A
Following period (next word)                         6.67 ns                 D
SRAM tKQX, min and tKQ, max                          1.30 ns     3.00 ns     A
Board, data to the FPGA                              0.70 ns     0.90 ns     A
Input buffer                                         0.50 ns     1.00 ns     A
Pad to capture flop, routed, run L seeds 1 to 4      0.39 ns     0.73 ns     R
Total                                                15.09 ns    12.86 ns    D
==================================================== =========== =========== ======

Every seed of run L routed the same delays, 0.396 to 0.721 ns on
``sram0_dq`` and 0.397 to 0.722 ns on ``sram1_dq``. The shortest is
rounded down and the longest up to the figures of the row. Before the
routes were locked, the same netlist routed up to 1.270 ns (run I), and
the release 1.1 design up to 1.153 ns.

The word is valid at the flops from 12.86 ns to 15.09 ns, a window of
2.23 ns centred at 13.98 ns, which is two periods plus 0.64 ns. The capture
clock is set 5/8 of a VCO period (0.83 ns, 45°) after ``sram_clk``. Its
edge may move by ±0.3 ns of skew and ±0.1 ns of jitter.

The margins for the chosen phase and its two neighbours are as follows.

========== =========== ============================== ============================== ======
FPHASE     Phase       Setup margin                   Hold margin                    Source
========== =========== ============================== ============================== ======
4          0.67 ns     14.00 − 0.50 − 12.86 =         15.09 − 14.00 − 0.50 =         D
                       0.64 ns                        0.59 ns
5          0.83 ns     14.17 − 0.50 − 12.86 =         15.09 − 14.17 − 0.50 =         D
                       0.81 ns                        0.42 ns
6          1.00 ns     14.33 − 0.50 − 12.86 =         15.09 − 14.33 − 0.50 =         D
                       0.97 ns                        0.26 ns
========== =========== ============================== ============================== ======

The design uses FPHASE 5, which leaves 0.81 ns of setup and 0.42 ns of
hold margin. With the shorter locked routes FPHASE 4 would now leave the
larger smallest margin, 0.59 ns on hold, but the phase was chosen with the
longer routes and was not changed, because that changes the PLL setting
and the bound of the capture-to-``sram_clk`` path below. A slower SRAM
grade (a larger tKQ) would consume the setup margin first.

A captured word is passed to ``sram_clk`` at the next ``sram_clk`` edge,
6.67 − 0.83 = 5.83 ns after the capture edge. Less 0.3 ns of skew, 0.1 ns
of jitter and 0.1 ns of setup, the path from a capture flop to a
``sram_clk`` flop may take 5.3 ns, and the flow fails the build above that
figure. The skeleton routes it in 1.61 ns (R), a margin of 3.7 ns. Its hold
margin is the 0.83 ns phase plus the 0.4 ns clock-to-output of the capture
flop, less 0.5 ns of skew, jitter and hold, or 0.73 ns.

A word reaches ``sram_clk`` two periods after the ``sram_clk`` edge that
put its read address on the pins, plus the read latency of the SRAM in
cycles (two for a pipelined part), as the table above gives and the SRAM
model of the testbenches confirms. The latency of ODDRX1F on the device is
not confirmed, so the controller's read latency count has not been checked
against the device cell models.

3.4 Bus turnaround
------------------

The drive enable of each DQ pin is a tristate register in its I/O cell, so
it switches with the same output delay as the data. When the SRAM ends a
read, it stops driving at most tKQHZ after its clock edge. Measured from
the ``sram_clk`` edge that produces that SRAM clock edge, the bus is free
after 3.33 + 3.00 + 0.90 + 3.00 + 0.90 = 11.13 ns. The FPGA starts driving
1.50 ns after the ``sram_clk`` edge that raises the drive enable, which is
8.17 ns for the next edge and 14.83 ns for the one after.

The controller therefore leaves one idle ``sram_clk`` cycle on DQ between
the last read word and the first write word, which gives 3.70 ns of margin.
In the other direction the FPGA's release reaches the SRAM pins at most
3.00 + 0.90 = 3.90 ns after the ``sram_clk`` edge that ends a write, while
the SRAM cannot drive earlier than 3.33 + 1.50 + 0.70 + 1.30 = 6.83 ns
after the same edge, so a read may follow a write with no idle cycle
(2.93 ns of margin).

4 Management SPI
================

The board controller is the SPI master, in mode 0 with SCK at most 10 MHz.
The FPGA samples SCK, CS and MOSI with the 90 MHz core clock through
two-flop synchronizers and acts on the SCK edges it detects, 2 to 3 core
cycles (22.2 to 33.3 ns) after they reach the pin. MISO is updated when a
rising edge is detected, after the master has sampled the previous bit, so
the new bit has almost a full SCK period to settle.

The controller is assumed to keep SCK high and low for at least 45 ns, to
change MOSI only after a falling edge, to need 10 ns of MISO setup and no
hold, and to match the SCK and MOSI traces within 1 ns.

================================================================= ========= ======
Item                                                              Value     Source
================================================================= ========= ======
Shortest SCK high or low time                                     45.0 ns   A
Level time needed to detect an edge, 2 core cycles                22.2 ns   D
Margin on edge detection                                          22.8 ns   D
MOSI stability needed around the detected edge, 11.1 + 1.0        12.1 ns   D
MOSI stability given, either side of the rising edge              45.0 ns   A
Margin on MOSI                                                    32.9 ns   D
MISO change after SCK rises, 33.3 + 6.0 + 1.0 board               40.3 ns   D
MISO setup margin for the next rising edge, 100 − 40.3 − 10       49.7 ns   D
MISO hold margin at the master, 40.3 − 0                          40.3 ns   D
================================================================= ========= ======

A register read finishes at most 40 core cycles (444 ns) after its address
is complete, and detecting the last address bit takes up to 33.3 ns more.
In a frame that sends the data bytes straight after the address, the first
data bit is sampled one SCK period (100 ns) after the last address bit, so
the read data comes 377 ns late at 10 MHz. The board controller must
therefore hold SCK low for at least 0.5 µs after the last address bit of a
read, or the frame must carry one dummy byte (0.8 µs at 10 MHz) before the
data.

5 MDIO
======

MDC is ``core_clk`` divided by 40, 2.25 MHz with a 444.4 ns period and
222.2 ns high and low times. The FPGA changes MDIO in the core cycle in which MDC
falls and samples it in the cycle in which MDC rises. IEEE 802.3 clause
22.3.4 asks for 10 ns of setup and hold at the PHY and lets the PHY drive
read data up to 300 ns after MDC rises. The MDC and MDIO output paths are
assumed to differ by at most 5 ns.

============================================================= ========= ======
Item                                                          Value     Source
============================================================= ========= ======
Write setup at the PHY, 222.2 − 5                             217.2 ns  D
Write hold at the PHY, 222.2 − 5                              217.2 ns  D
Margin on write setup and hold, 217.2 − 10                    207.2 ns  D
Read data valid after MDC rises, PHY max                      300 ns    A
Read sampled at the pin, 444.4 − 22.2 − 11.1 after MDC rises  411.1 ns  D
Board and input buffer                                        2.0 ns    A
Margin on read                                                109.1 ns  D
MDC period less the 400 ns minimum of clause 22.2.2.11        44.4 ns   D
============================================================= ========= ======

The period keeps 44.4 ns above the clause minimum, far more than the
reference tolerance takes away.

6 Configuration Flash
=====================

After configuration the FPGA is the SPI master of the flash. The flash
clock is a core register that reaches the dedicated MCLK pin through
USRMCLK, and the data pins are plain I/O. Both are timed by the core clock
and no PLL is involved. The flash clock runs at ``core_clk`` / 4
(22.5 MHz, 22.2 ns half period) at most. The flash is assumed to be a
3.3 V SPI NOR part with 8 ns clock-low-to-output valid, 2 ns input setup
and 3 ns input hold. The USRMCLK path to the MCLK pin is assumed to take
4 to 8 ns and a data output 3 to 6 ns.

=============================================================== ========= ======
Item                                                            Value     Source
=============================================================== ========= ======
Skew between the MCLK and MOSI paths, worst case                5.0 ns    A
MOSI setup at the flash, 22.2 − 5.0                             17.2 ns   D
MOSI setup margin, 17.2 − 2.0                                   15.2 ns   D
MOSI hold margin, 22.2 − 5.0 − 3.0                              14.2 ns   D
MISO at the FPGA flop after the falling-edge core cycle,        18.0 ns   D
8 + 8 + 1 board + 1 input buffer
MISO setup margin, 22.2 − 18.0 − 0.1                            4.1 ns    D
MISO setup margin at ``core_clk`` / 8                           26.3 ns   D
=============================================================== ========= ======

The flash master should use ``core_clk`` / 8 (11.25 MHz) unless the chosen
flash and the board confirm the faster rate.

7 Power-Fail Input
==================

``power_fail_n`` passes a two-flop synchronizer and a glitch filter in the
core clock. The power-fail latch sets once the synchronized input has been
low for 64 consecutive core cycles, and it stays set until a lane reset.
The supervisor is assumed to hold the input low from the moment it detects
the failure until the supply collapses, for at least 10 µs, and its line
is assumed to carry glitches of at most 0.5 µs in normal operation.

================================================================= ========= ======
Item                                                              Value     Source
================================================================= ========= ======
Synchronizer, 3 core cycles at most                               0.033 µs  D
Filter, 64 core cycles                                            0.711 µs  D
Latch register, 1 core cycle                                      0.011 µs  D
Input to latch, total                                             0.755 µs  D
Share of the 20 µs drain bound given to the input                 1.000 µs  D
Margin on the input share                                         0.245 µs  D
Longest low pulse always rejected, 63 core cycles                 0.700 µs  D
Longest glitch on the line                                        0.500 µs  A
Margin on glitch rejection                                        0.200 µs  D
Shortest low time always accepted, 65 core cycles                 0.722 µs  D
Supervisor low time                                               10 µs     A
================================================================= ========= ======

The remaining 19 µs of the bound cover the drain of accepted writes, which
is budgeted with the SRAM controller. The filter runs on ``core_clk``, so a
loss of PLL B lock during a power failure stops it. That case leaves the
lanes failed rather than drained.

8 Untimed Pins
==============

The pins below carry no timing relation to another device, so they have no
budget. Each is a level that software or a synchronizer samples long after
it changes, or a clock whose tolerance the clock plan states.

================== ====================================================================
Pin                Reason
================== ====================================================================
``clk_ref_25``     PLL reference, its frequency and jitter are in the clock plan
``board_reset_n``  asynchronous assertion, release synchronized in every clock domain
``phy0_reset_n``   held low from a core reset until software releases it
``phy1_reset_n``   as ``phy0_reset_n``
``phy0_int_n``     level, two-flop synchronizer, read by software
``phy1_int_n``     as ``phy0_int_n``
``led``            LED drive
================== ====================================================================
