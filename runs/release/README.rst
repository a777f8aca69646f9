=================
Release Flow Runs
=================

1 Runs
======

Release 1.2 is commit 50abe12 (50abe12914a99116b391d74a576e69764f51449a),
made with ``make clone-release``, which cloned the commit into a fresh
folder and ran ``make release`` there on a clean checkout. The tools were
Yosys 0.69, nextpnr-ecp5 0.11.1, Trellis ecppack 1.4, Verilator 5.046 and
Icarus Verilog 13.0. The run took 22.6 minutes of wall time, with the bars
run side by side while a top-level bench run loaded the machine. Release
1.1 is commit c65db76, run 4 (section 6), and release 1.0 commit b90a709,
run 3 (section 7). The whole design was placed and routed again for
release 1.2. No ECO or other change of a routed netlist was made, so no
such script or patch exists.

The runs from clean clones are listed below.

===== ========= ==============================================================
Run   Commit    Outcome
===== ========= ==============================================================
1     2d6a610   stopped after the line-rate bar failed on its own count: it
                expected two rate lines, one per port, from the time
                ``make tb-long`` ran one scenario, and three scenarios gave
                six
2     e023b43   every bar met except the interface budgets, which the flow
                reported as not checked by design, so no release was made
3     b90a709   release 1.0, every bar met
trial bb993d9   every bar met, ``make release`` in a fresh clone, no release:
                the flush wait bounds of that commit were still derived on
                the pipeline before the timing changes
4     c65db76   release 1.1, every bar met
5     50abe12   release 1.2, every bar met
===== ========= ==============================================================

The trial and run 4 have the RTL of run H of the run record Complete
Design, Place and Route of Runs G and H, and both gave its routed figures
exactly. Run 5 has the RTL of run L of the run record Complete Design,
Place and Route of Runs I, J, K and L, with the transmit room flag added
after it.

2 Summary
=========

The summary of run 5 is given below.

.. code-block:: text

   release of 50abe12914a99116b391d74a576e69764f51449a
   timing met on the committed seed and one of three others   met (seed 1 and seed 2, 4)
   hold met on committed seed and one other, probes rejected  met
   every DQ pad to capture flop within the SRAM read budget   met
   every port has its pin and I/O standard                    met
   every clock crossing listed, synchronized and bounded      met
   crossing check catches its planted faults                  met
   testbench covers at least 90% of the RTL lines             met
   basic scenario passes on the synthesized netlist           met
   same traffic in the normal, coverage and netlist builds    met
   no unknown control output after reset (Icarus)             met
   four-state run catches its planted unknown                 met
   full-length runs hold line rate on both ports              met
   bitstream packs                                            met
   every port under an interface timing budget or untimed     met
   release: all bars met

3 Bars
======

3.1 Place and route, hold, capture and crossings
------------------------------------------------

The routed maximum frequency of each clock, in MHz, is listed below.

.. code-block:: text

   clock                  needed     seed 1     seed 2     seed 3     seed 4
   core_clk                90.00      91.49      98.32      89.81      91.52
   rgmii0_rxc             125.02     199.16     188.15     197.24     185.84
   rgmii1_rxc             125.02     187.83     185.60     198.41     165.04
   sram_clk               150.01     193.69     198.41     196.58     196.04
   tx_clk                 125.00     191.09     192.05     193.84     189.00
   all clocks met                       yes        yes         no        yes
   seed 3: missed core_clk 89.81 of 90.00 MHz
   setup: met (seed 1 and seed 2, 4)

Every clock was met on seeds 1, 2 and 4, which meets the bar. Seed 3 missed
the core clock by 0.19 MHz. The committed seed 1 has 1.7 % of core clock
margin. On every seed the worst core path runs from the response queue's
chosen slot through the transport's remote QP lookup into its distributed
RAM in one cycle, 10.17 to 11.13 ns, as on three seeds of run H. The netlist
of run L, before the transmit room flag, met 93.00 to 100.08 MHz on the
same seeds, so the flag's few LUTs moved the placement rather than adding
a path of their own.

.. code-block:: text

   seed 1 10.93 ns  lanes[1] responses.choice_slot -> transport.remote_ram
   seed 2 10.17 ns  lanes[0] responses.choice_slot -> transport.remote_ram
   seed 3 11.13 ns  lanes[0] responses.choice_slot -> transport.remote_ram
   seed 4 10.93 ns  lanes[0] responses.choice_slot -> transport.remote_ram

Hold was met on all four seeds with 0.30 ns of assumed skew, the worst
slack 0.027 ns at a transmit FIFO block RAM address input, and each of the
three probes was rejected by its own rule. Every read DQ input routed
within the budget's 0.39 to 0.73 ns on all four seeds, the routes being
locked, and the capture self-test caught its ten planted faults. The
crossing check passed all 370 of its checks, and the SRAM read capture
path (row P01) routed in at most 1.63 ns against its 5.30 ns bound. The
design uses 49,010 TRELLIS_COMB cells, 34,360 flip-flops, 576 TRELLIS_RAMW
and 88 DP16KD on the same 180 pins as release 1.0. The placement of seed 1
is drawn in ``placement.png``.

3.2 Verification bars
---------------------

The short scenarios, 34 of them, all passed in the coverage build, each
with the flush wait check at its end, and covered 97.9 % of the lines of
the design (3,561 of 3,639). ``top_basic`` passed on the synthesized
netlist with 12 FLUSH responses and 5 atomics, each atomic read at the
SRAM pins. The traffic bar found the same traffic in the normal and
coverage builds for its four scenarios, the same in the netlist build for
``top_basic`` (port 0 12 frames, hash 6d339cc08b28c97d, port 1 14 frames,
hash 27dd95e9c66da156), and a different one for the reseeded copy. The
four-state Icarus run showed no unknown top-level output or lane control
from 1.376 µs to 18.176 µs, and its self-test caught the planted unknown.
The crossing check and the budgets check each failed on their planted
inputs.

The full-length runs gave the rates below, with the wire 100 % busy on
both ports, the same as release 1.1.

============================ ============================================= ======
Scenario                     Rate per port (port 0, port 1)                Result
============================ ============================================= ======
``top_long_line_rate``       111.8 and 111.6 MB/s of WRITE payload placed  PASS
``top_long_atomic_mix``      96.0 and 95.6 MB/s placed, atomics mixed in   PASS
``top_long_read_write``      105.8 and 105.6 MB/s of writes placed, 93.5   PASS
                             and 95.9 MB/s of READ data returned
============================ ============================================= ======

4 Changes Since Release 1.1
===========================

The changes of release 1.2 are listed below.

=================================== ===========================================================
Area                                Change
=================================== ===========================================================
READ engine                         payload streamed only from the egress builder's frame start,
                                    packets not started discarded under a stop (DR-28); a READ
                                    fetched only while its entry heads its QP (DR-23)
Response queue                      READ entries held back while another kind is sendable, a
                                    READ entry arrives again after each packet, choice only
                                    while the egress stage is empty (DR-27)
Egress builder and MAC              a frame starts only with room for a whole frame in the
                                    transmit FIFO
SRAM read capture                   each flop on the site its pad reaches first, the routes
                                    locked before routing; budget 0.39 to 0.73 ns
Release flow                        capture bar with self-test; hold check takes the capturing
                                    clock pin delay off and has a probe for each of its rules
Testbench                           lane resets and power fails during READ responses, answers
                                    of other QPs during a long READ; unit cases of the frame
                                    start, the head of QP and the send order
Planted faults                      F009 follows the rewritten discard condition
=================================== ===========================================================

5 Not Checked
=============

The budgets bar checks the structure of the interface timing budgets, not
their figures, which are assumed until the parts and the board are chosen.
No bar checks the design on a device.

6 Release 1.1
=============

6.1 Summary of run 4
--------------------

The summary of run 4, release 1.1, is given below.

.. code-block:: text

   release of c65db7613d8e2384b477f66db69d421225d69024
   timing met on the committed seed and one of three others   met (seed 1 and seed 2, 3, 4)
   hold met on the committed seed and one other, probe rejected met
   every port has its pin and I/O standard                    met
   every clock crossing listed, synchronized and bounded      met
   crossing check catches its planted faults                  met
   testbench covers at least 90% of the RTL lines             met
   basic scenario passes on the synthesized netlist           met
   same traffic in the normal, coverage and netlist builds    met
   no unknown control output after reset (Icarus)             met
   four-state run catches its planted unknown                 met
   full-length runs hold line rate on both ports              met
   bitstream packs                                            met
   every port under an interface timing budget or untimed     met
   release: all bars met

6.2 Place and route, hold and crossings
---------------------------------------

The routed maximum frequency of each clock, in MHz, is listed below.

.. code-block:: text

   clock                  needed     seed 1     seed 2     seed 3     seed 4
   core_clk                90.00      97.06     100.24      94.91      93.05
   rgmii0_rxc             125.02     184.37     149.81     180.12     160.64
   rgmii1_rxc             125.02     170.36     142.49     193.95     189.61
   sram_clk               150.01     203.92     180.08     161.16     195.85
   tx_clk                 125.00     188.01     186.57     189.86     188.82
   all clocks met                       yes        yes        yes        yes
   setup: met (seed 1 and seed 2, 3, 4)

Every clock was met on all four seeds. The core clock has 7.8 % of margin
on the committed seed 1 and 3.4 % on seed 4, the worst. Hold was met on
all four seeds with 0.30 ns of assumed skew within a global clock, and the
check rejected the hold probe. The crossing check passed all 370 of its
checks on the four seeds, and the SRAM read capture path (row P01) routed
in at most 1.25 ns against its 5.30 ns bound. The design uses 48,689
TRELLIS_COMB cells, 34,270 flip-flops and 88 DP16KD on the same 180 pins as
release 1.0.

6.3 Verification bars
---------------------

The short scenarios, 29 of them, all passed in the coverage build, each
with the flush wait check at its end, and covered 97.8 % of the lines of
the design (3,540 of 3,620). The management files reached the figures
below.

=================================== ========
File                                Lines
=================================== ========
``rtl/mgmt/mgmt_mdio.sv``           100.0 %
``rtl/mgmt/mgmt_flash.sv``          96.4 %
``rtl/mgmt/management.sv``          92.4 %
``rtl/mgmt/mgmt_spi_slave.sv``      94.2 %
``rtl/mgmt/mgmt_statistics.sv``     99.1 %
``rtl/transport/lane_registers.sv`` 100.0 %
=================================== ========

``top_basic`` passed on the synthesized netlist with 12 FLUSH responses and
5 atomics, each atomic read at the SRAM pins. The traffic bar found the
same traffic in the normal and coverage builds for its four scenarios, the
same in the netlist build for ``top_basic`` (port 0 12 frames, hash
6d339cc08b28c97d, port 1 14 frames, hash 27dd95e9c66da156), and a
different one for the reseeded copy. The four-state Icarus run showed no
unknown top-level output or lane control from 1.376 µs to 18.176 µs, and
its self-test caught the planted unknown. The crossing check and the
budgets check each failed on their planted inputs.

The full-length runs gave the rates below, with the wire 100 % busy on
both ports. Each port now draws from its own random stream, so their
traffic is not that of release 1.0.

============================ ============================================= ======
Scenario                     Rate per port (port 0, port 1)                Result
============================ ============================================= ======
``top_long_line_rate``       111.8 and 111.6 MB/s of WRITE payload placed  PASS
``top_long_atomic_mix``      96.0 and 95.6 MB/s placed, atomics mixed in   PASS
``top_long_read_write``      105.8 and 105.6 MB/s of writes placed, 93.5   PASS
                             and 95.9 MB/s of READ data returned
============================ ============================================= ======

6.4 Changes since release 1.0
-----------------------------

The changes of release 1.1 are listed below.

=================================== ===========================================================
Area                                Change
=================================== ===========================================================
Ingress parser                      outcomes of every check registered and acted on a cycle
                                    later, stall from a flop, own reset copy; take one LUT deep
MAC receiver                        frame commit from a registered room flag and residue compare,
                                    two ``rx_clk`` cycles later
SRAM channel                        ``sram_clk`` decisions from flops loaded a cycle ahead, no
                                    added latency; alive flag cleared on the domain reset (DR-26)
Lane controls                       per-unit copies of the reset, power-fail latch, stop, clear
                                    and failed lane; second receive register stage
Sequencer                           register in front of the range tracker; flush table's free
                                    slot from the slots in use
Testbench                           flush wait check in every scenario, first access after each
                                    reset, DR-25 and an atomic backlog at the top level, a random
                                    stream per port, traffic digest, atomics judged at the SRAM
                                    pins in the netlist smoke test
Release flow                        traffic bar, netlist bar requires an atomic read at the pins
Planted faults                      F011 and F012 in the statistics block
=================================== ===========================================================

6.5 Not checked
---------------

The budgets bar checks the structure of the interface timing budgets, not
their figures, which are assumed until the parts and the board are chosen.
No bar checks the design on a device. The trial run is not a release and
is listed only because it met every bar on the earlier bounds.

7 Release 1.0
=============

7.1 Summary of run 3
--------------------

The summary of run 3 is given below.

.. code-block:: text

   release of b90a70909c2a7b5409beeb3d902be947d025b026
   timing met on the committed seed and one of three others   met (seed 1 and seed 2, 3)
   hold met on the committed seed and one other, probe rejected met
   every port has its pin and I/O standard                    met
   every clock crossing listed, synchronized and bounded      met
   crossing check catches its planted faults                  met
   testbench covers at least 90% of the RTL lines             met
   basic scenario passes on the synthesized netlist           met
   no unknown control output after reset (Icarus)             met
   four-state run catches its planted unknown                 met
   full-length runs hold line rate on both ports              met
   bitstream packs                                            met
   every port under an interface timing budget or untimed     met
   release: all bars met


7.2 Place and route, hold and crossings
---------------------------------------

The routed maximum frequency of each clock, in MHz, is listed below.

.. code-block:: text

   clock                  needed     seed 1     seed 2     seed 3     seed 4
   core_clk                90.00      90.11      98.19      98.71      87.18
   rgmii0_rxc             125.02     149.34     167.53     176.58     165.54
   rgmii1_rxc             125.02     180.31     184.26     176.52     176.77
   sram_clk               150.01     174.43     155.21     164.15     189.61
   tx_clk                 125.00     169.55     183.92     182.85     173.25
   all clocks met                       yes        yes        yes         no
   seed 4: missed core_clk 87.18 of 90.00 MHz
   setup: met (seed 1 and seed 2, 3)

The committed seed 1 meets the core clock by 0.1 %. Hold was met on all
four seeds with 0.30 ns of assumed skew within a global clock, and the
check rejected the hold probe. The crossing check passed all 370 of its
checks on the four seeds, and the SRAM read capture path (row P01) routed
in at most 1.46 ns against its 5.30 ns bound.

7.3 Verification bars
---------------------

The short scenarios, 24 of them, all passed in the coverage build and
covered 97.4 % of the lines of the design (3,387 of 3,476). The management
files reached the figures below.

=================================== ========
File                                Lines
=================================== ========
``rtl/mgmt/mgmt_mdio.sv``           100.0 %
``rtl/mgmt/mgmt_flash.sv``          96.4 %
``rtl/mgmt/management.sv``          92.4 %
``rtl/mgmt/mgmt_spi_slave.sv``      94.2 %
``rtl/mgmt/mgmt_statistics.sv``     99.1 %
``rtl/transport/lane_registers.sv`` 100.0 %
=================================== ========

``top_basic`` passed on the synthesized netlist of the full design. The
four-state Icarus run showed no unknown top-level output or lane control
from the end of reset to 18.2 µs, and its self-test caught the planted
unknown. The crossing check and the budgets check each failed on their
planted inputs.

The full-length runs gave the rates below.

============================ ============================================= ======
Scenario                     Rate per port (port 0, port 1)                Result
============================ ============================================= ======
``top_long_line_rate``       111.6 and 111.7 MB/s of WRITE payload placed  PASS
``top_long_atomic_mix``      95.9 and 96.0 MB/s placed, atomics mixed in   PASS
``top_long_read_write``      105.5 and 105.6 MB/s of writes placed, 97.8   PASS
                             and 96.2 MB/s of READ data returned
============================ ============================================= ======

7.4 Not checked
---------------

The budgets bar checks the structure of the interface timing budgets, not
their figures, which are assumed until the parts and the board are chosen.
Seed 4 missed the core clock at 87.18 MHz. No bar checks the design on a
device.
