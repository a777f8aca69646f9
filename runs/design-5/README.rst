=====================================================
Complete Design, Place and Route of Runs D, E and F
=====================================================

1 Runs
======

Runs D, E and F placed and routed the complete design through
``make release-pnr`` (static placer, four seeds side by side, one thread
each, no allow-fail option), followed by ``make release-hold``,
``make release-crossings`` and ``make release-pack``, each in its own copy
of the tree. Run D used the RTL of commit db2e2e9 with the capture flops
bound beside their pads (commit a7e3d78), run E commit c70a4fd and run F
commit 59f6b12. The RTL of run F is that of every later commit up to the
release. Beside run F, the same netlist was placed with the HeAP placer on
the same four seeds.

One seed of run F took 7.8 minutes of simulated annealing after the
analytic placement and 9.7 minutes to route. No seed of the three runs
stalled in strict legalisation.

2 Device Use
============

Device use of run F after packing is listed below.

============== ======== ========= =======
Resource       Used     Available Share
============== ======== ========= =======
TRELLIS_COMB   48,260   83,640    57 %
TRELLIS_FF     33,802   83,640    40 %
TRELLIS_RAMW   576      10,455    5 %
DP16KD         88       208       42 %
============== ======== ========= =======

3 Results
=========

The routed maximum frequency of each clock, in MHz, is listed below.

=================== ======= ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
Clock               Target  D 1    D 2    D 3    D 4    E 1    E 2    E 3    E 4    F 1    F 2    F 3    F 4
=================== ======= ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
``core_clk``        90.00   82.73  87.45  91.60  93.53  89.29  86.60  85.38  82.60  90.11  98.19  98.71  87.18
``sram_clk``        150.01  160.31 171.53 166.42 148.54 165.26 174.70 177.15 165.92 174.43 155.21 164.15 189.61
``tx_clk``          125.00  179.69 177.18 178.13 183.86 180.67 188.89 181.65 182.82 169.55 183.92 182.85 173.25
``rgmii0_rxc``      125.02  186.71 169.84 184.98 178.70 149.12 171.85 153.82 173.97 149.34 167.53 176.58 165.54
``rgmii1_rxc``      125.02  162.87 146.78 175.87 180.47 181.16 166.22 168.92 173.13 180.31 184.26 176.52 176.77
=================== ======= ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

Run F met every clock on the committed seed 1 and on seeds 2 and 3. The
core clock of seed 1 has 0.1 % of margin. Hold was met on all four seeds of
each run with 0.30 ns of assumed skew, and the check rejected the hold
probe. The crossing check passed all 370 of its checks on each run, and the
SRAM read capture path (row P01) routed in at most 1.62 ns against its
5.30 ns bound. The bitstream of seed 1 packs.

.. code-block:: text

   run F
   setup: met (seed 1 and seed 2, 3)
   hold met on seeds: 1 2 3 4, probe rejected
   crossings: 370 passed, 0 failed

The HeAP placer reached 87.02, 84.76, 87.11 and 85.72 MHz on the core clock
of seeds 1 to 4 with the netlist of run F, below the static placer on three
of the four seeds, so the flow keeps the static placer.

4 Cause and Fixes
=================

Run D took the fixes named by run C: the response queue frees a sent entry
and updates its QP chain in the cycle after the take, the receive beat is
registered between the MAC and the lane, and the credit count takes one
subtraction after a take instead of three. Its worst paths were the
statistics block's bus read, which chose an accumulator through the late
read request (seeds 1 and 3), the credit loop through the sequencer's
comparison (seed 2), and, in the SRAM clock, the channel's one SRAM reset
register, which was placed 3.5 ns of routing away from the atomic engine
(seed 4).

Run E chose the accumulator from registered indices, gave each SRAM channel
unit its own reset register and counted a credit take one cycle late. It
met the SRAM clock on every seed but missed the core clock on all four.
Seeds 2 and 3 failed on the path from the credit count through the
sequencer's comparison and the front end's take, 8.9 ns of its 11.7 ns in
routing, and seed 4 on the lane clear flop, routed across the lane to the
result cache.

Run F registered the sequencer's credit comparison, so a dispatch waits one
cycle in its state, and gave each large lane unit its own copy of the clear
pulse. The worst core paths of run F are listed below.

.. code-block:: text

   seed 1 11.10 ns  lanes[0].power_fail_lane -> response queue accept -> tracker scrub_forced
                    -> tracker accept -> sequencer update_owed -> tracker read_address (CE)
   seed 4 11.47 ns  lanes[0].lane.lane_rst -> ingress take -> opcode decode -> length check
                    -> malformed -> ingress write_pointer (CE)

Routing makes up 9.3 and 9.4 ns of the two paths. Neither was changed after
run F.

5 Not Checked
=============

The placement picture was drawn from the routed netlist of run F, seed 1.
No bar other than place and route, hold, crossings and packing was run on
the netlists of these runs.
