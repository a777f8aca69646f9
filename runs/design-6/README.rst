================================================
Complete Design, Place and Route of Runs G and H
================================================

1 Runs
======

Runs G and H placed and routed the complete design through
``make release-pnr`` (static placer, four seeds side by side, one thread
each, no allow-fail option), followed by ``make release-hold``,
``make release-crossings`` and ``make release-pack``, each in its own clone.
Run G used the RTL of commit e635a2d, run H that of commit 963513c, whose
RTL is that of every later commit up to release 1.1. Both ran while unit
benches and other builds loaded the machine.

2 Device Use
============

Device use of run H after packing is listed below, with run F of release
1.0 for comparison.

============== ======== ======== ========= =======
Resource       Run F    Run H    Available Share H
============== ======== ======== ========= =======
TRELLIS_COMB   48,260   48,689   83,640    58 %
TRELLIS_FF     33,802   34,270   83,640    41 %
TRELLIS_RAMW   576      576      10,455    5 %
DP16KD         88       88       208       42 %
============== ======== ======== ========= =======

3 Results
=========

The routed maximum frequency of each clock, in MHz, is listed below. Run F
is the release 1.0 netlist.

=================== ======= ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
Clock               Target  F 1    F 2    F 3    F 4    G 1    G 2    G 3    G 4    H 1    H 2    H 3    H 4
=================== ======= ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
``core_clk``        90.00   90.11  98.19  98.71  87.18  90.25  91.81  93.40  94.54  97.06  100.24 94.91  93.05
``sram_clk``        150.01  174.43 155.21 164.15 189.61 172.65 197.39 184.09 185.63 203.92 180.08 161.16 195.85
``tx_clk``          125.00  169.55 183.92 182.85 173.25 194.10 181.98 176.68 194.25 188.01 186.57 189.86 188.82
``rgmii0_rxc``      125.02  149.34 167.53 176.58 165.54 189.29 216.45 176.46 176.74 184.37 149.81 180.12 160.64
``rgmii1_rxc``      125.02  180.31 184.26 176.52 176.77 197.98 186.12 159.01 155.57 170.36 142.49 193.95 189.61
=================== ======= ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

Runs G and H met every clock on all four seeds. Run H, the netlist of
release 1.1, leaves 3.4 % of core clock margin on its worst seed (seed 4)
and 7.8 % on the committed seed 1. Hold was met on all four seeds of both
runs with 0.30 ns of assumed skew, and the check rejected the hold probe.
The SRAM read capture path (row P01) routed in at most 1.93 ns (run G) and
1.25 ns (run H) against its 5.30 ns bound. The bitstream of seed 1 packs in
both runs.

The crossing check of run G passed all 370 of its checks. In run H it first
failed 2: row T10 named the lane's power-fail flop as its source, and that
flop had become the transmitter's own copy, ``power_fail_transmit``, so the
row matched no crossing and the two real crossings were unlisted. With the
row's source renamed (commit cbdc80a) the check passed all 370 on
the same routed netlists.

.. code-block:: text

   run H
   setup: met (seed 1 and seed 2, 3, 4)
   hold met on seeds: 1 2 3 4, probe rejected
   crossings: 368 passed, 2 failed      (T10 source renamed in the RTL)
   crossings: 370 passed, 0 failed      (after the row's source was renamed)

4 Cause and Fixes
=================

The worst core paths of run F were combinational chains across unit
boundaries, more than 80 % routing. Run G took three changes. The ingress
parser registers the outcome of every check and acts on it in the next
cycle, decides its stall from a flop and registers the lane reset, so its
take is one LUT deep. The MAC receiver commits a frame from a registered
room flag and a registered residue compare. The SRAM channel takes its
``sram_clk`` decisions from flops loaded a cycle ahead. Run G met all four
seeds, its worst core paths now ran from the response queue's chosen entry
through the transport's remote QP lookup (seeds 1 and 2) and from the
ingress request through the transport's group decision (seed 4).

Run H added per-unit copies of the lane's reset, power-fail latch, stop,
clear and failed-lane controls, a second receive register beside the
parser and a register between the sequencer and the range tracker. It
gained 2.6 to 8.4 % on the core clock over run G on seeds 1 to 3 and lost
1.6 % on seed 4. The worst core paths of run H are listed below.

.. code-block:: text

   seed 1 10.30 ns  lanes[1] responses.choice_slot -> egress_stage.in_data -> transport.remote_qp
                    -> queued_response -> remote_ram read address -> distributed RAM
   seed 2  9.98 ns  lanes[0] channel.ack_sync -> link_ack -> channel.track -> lane_failed_copy
                    -> fifo.push -> front.operands
   seed 4 10.75 ns  lanes[0] responses.choice_slot -> ... -> remote_ram (as seed 1)

Seeds 1, 3 and 4 end in the response queue's chosen entry looked up in the
transport's remote QP RAM in the same cycle. Registering that lookup is the
next change for more margin and was not made for release 1.1.

5 Not Checked
=============

The placement picture was drawn from the routed netlist of run H, seed 1.
No bar other than place and route, hold, crossings and packing was run on
the netlists of these runs. The release run repeats them on the release
commit.
