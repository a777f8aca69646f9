==========================================================
Complete Design, Place and Route of Runs I, J, K and L
==========================================================

1 Runs
======

Runs I to L placed and routed the complete design through
``make release-pnr`` (static placer, four seeds side by side, one thread
each), each in its own clone, while unit and top-level benches loaded the
machine. They followed the READ egress mends of release 1.2 step by step,
as listed below.

===== ========= ================================================================
Run   Commit    Content
===== ========= ================================================================
I     b6c6018   READ payload streamed only from the frame start, READ fetched
                only at the head of its QP, other kinds kept ahead of READ
                entries inside the response queue's age matrix
J     fe9ed70   READ entries held back by one registered flag instead, the age
                matrix again plain arrival order with a READ entry arriving
                again after each packet
K     9f39ebb   a frame start in the first cycle of a stop counted before a
                discard
L     9f39ebb   run K with the SRAM read capture flops on the site each pad
      + route   reaches first and the pad-to-flop routes locked before routing
===== ========= ================================================================

Run I also had ``make release-hold`` and ``make release-crossings`` run on
it (hold met on all four seeds, probe rejected; 370 crossings passed). The
capture check of release 1.2 was run by hand on runs I and L.

2 Device Use
============

Device use after packing, seed 1, is listed below with run H of release
1.1.

============== ======== ======== ======== ======== ======== =========
Resource       Run H    Run I    Run J    Run K    Run L    Available
============== ======== ======== ======== ======== ======== =========
TRELLIS_COMB   48,689   51,885   49,074   48,949   48,949   83,640
TRELLIS_FF     34,270   34,358   34,358   34,358   34,358   83,640
DP16KD         88       88       88       88       88       208
============== ======== ======== ======== ======== ======== =========

Keeping the kinds apart inside the age matrix made each of its 496 bits per
lane depend on two kinds and two moves, and the response queue grew from
3,158 to 4,745 LUTs per lane out of context. The registered flag of run J
brought it back to 3,274.

3 Results
=========

The routed maximum frequency of each clock, in MHz, is listed below.

=============== ======= ====== ====== ====== ====== ====== ====== ====== ======
Clock           Target  I 1    I 2    I 3    I 4    J 1    J 2    J 3    J 4
=============== ======= ====== ====== ====== ====== ====== ====== ====== ======
``core_clk``    90.00   95.30  98.06  96.05  101.12 97.87  92.04  91.79  96.60
``sram_clk``    150.01  159.18 198.41 160.72 195.47 206.87 197.20 181.00 211.73
``tx_clk``      125.00  189.57 186.39 192.42 194.33 192.60 192.27 188.64 189.39
``rgmii0_rxc``  125.02  182.72 175.93 182.62 181.13 185.91 177.78 174.64 182.15
``rgmii1_rxc``  125.02  181.26 193.91 186.81 195.73 191.75 186.32 151.65 192.79
=============== ======= ====== ====== ====== ====== ====== ====== ====== ======

=============== ======= ====== ====== ====== ====== ====== ====== ====== ======
Clock           Target  K 1    K 2    K 3    K 4    L 1    L 2    L 3    L 4
=============== ======= ====== ====== ====== ====== ====== ====== ====== ======
``core_clk``    90.00   93.08  98.86  102.65 99.96  93.00  97.42  100.08 96.29
``sram_clk``    150.01  195.16 188.50 193.65 212.49 201.78 201.86 193.80 198.41
``tx_clk``      125.00  177.78 190.80 191.42 181.75 188.75 191.20 186.85 189.32
``rgmii0_rxc``  125.02  161.13 161.32 182.05 175.75 196.50 183.12 174.52 201.98
``rgmii1_rxc``  125.02  166.31 195.35 193.76 157.48 176.40 186.43 189.68 147.45
=============== ======= ====== ====== ====== ====== ====== ====== ====== ======

Every run met every clock on all four seeds. The worst core paths of run L
are listed below. Seeds 1 and 4 still end in the response queue's chosen
entry looked up in the transport's remote QP RAM, as in run H.

.. code-block:: text

   seed 1 10.75 ns  lanes[0] responses.choice_slot -> transport.remote_ram (distributed RAM)
   seed 2 10.27 ns  lanes[1] sequencer.cache.clear -> sequencer.held_cycles
   seed 3  9.99 ns  lanes[0] control.lane_failed_copy -> sequencer.response
   seed 4 10.39 ns  lanes[0] responses.choice_slot -> transport.remote_ram

4 SRAM Read Capture
===================

The release check of the pad-to-flop delay, run by hand on the routed
seeds, gave the figures below for the 64 read DQ inputs.

====== =============================== ===============================
Run    ``sram0_dq``                    ``sram1_dq``
====== =============================== ===============================
I 1    up to 1.270 ns (``dq[20]``)     up to 1.170 ns (``dq[24]``)
I 2    up to 1.198 ns (``dq[13]``)     within 1.16 ns
I 3    within 1.16 ns                  0.404 to 1.139 ns
I 4    within 1.16 ns                  up to 1.199 ns (``dq[24]``)
L 1-4  0.396 to 0.721 ns               0.397 to 0.722 ns
====== =============================== ===============================

Without locked routes the same pad routed up to 0.4 ns apart from seed to
seed, because nextpnr does not time a path from a pad and the router takes
any free route. With the lowest-delay route locked per pad the four seeds
of run L routed the same delays, and the read budget takes its figures from
them (beadwork-rnic Interface Timing Budgets, section 3.3). The locked
routes cost no clock: the core clock of run L is within 2.6 % of run K on
every seed, and both met all four.

5 Not Checked
=============

Hold, crossings and packing were not run on runs J to L, and no bar other
than place and route was run on any of them. The release run repeats every
bar on the release commit, whose RTL adds the transmit room flag after run
L. The placement picture of release 1.2 is in the Release Flow Runs record.
