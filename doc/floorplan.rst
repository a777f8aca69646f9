=========================
beadwork-rnic Floorplan
=========================

1 Design
========

The design is placed by nextpnr-ecp5 with the static placer, and only the
SRAM read capture flops and their input routes are fixed by the flow. Everything else is placed
freely. The placement of run F, seed 1, which met every clock on the
committed seed, is shown below and in the run record Complete Design, Place
and Route of Runs D, E and F. Each tile is coloured by the clock of its
flops. The core clock fills the die, the SRAM clock sits along the left and
right edges beside the two channels' banks, and the receive and transmit
clocks of the MAC sit below the PHY banks at the top.

.. image:: ../runs/design-5/placement.png

The pins fix the outline of each lane. Lane n takes its PHY on top bank n
and its SRAM channel on one side (channel 0 on the left banks 6 and 7,
channel 1 on the right banks 2 and 3), as the beadwork-rnic Pin and Bank
Plan gives. The management block serves both lanes from the bottom banks.

2 Placement Constraints
=======================

The pre-place script of the flow binds each SRAM read capture flop, the
flop on ``sram_capture_clk`` whose data comes from a DQ pad. nextpnr does
not time a path from a pad, so neither the placer nor the router would keep
that path short. The fabric input of a pad reaches a few flop inputs much
sooner than the rest, so the script searches the two logic columns beside
the pad (columns 2 and 3 on the left, 123 and 124 on the right), in rows
from the pad row − 1 to the pad row + 3, and binds the flop to the free
flop that the pad reaches first. Pads whose best site is slowest choose
first.

The sites that result are listed below by pad letter and edge. The delays
are the routed figures of the run I netlist placed and routed at commit
28faf7a, which were the same on seeds 1 and 4 for every input.

====== ===================================== ======== ===================================== ========
Pad    Left edge site                        Delay    Right edge site                       Delay
====== ===================================== ======== ===================================== ========
A      column 2, pad row, ``SLICEA.FF1``     0.396 ns column 124, pad row, ``SLICEA.FF1``   0.397 ns
B      column 2, pad row, ``SLICEA.FF0``     0.625 ns column 124, pad row, ``SLICED.FF1``   0.456 ns
C      column 2, pad row + 2, ``SLICEA.FF1`` 0.396 ns column 124, pad row + 2, ``SLICEA.FF1`` 0.397 ns
D      column 2, pad row + 2, ``SLICEA.FF0`` 0.625 ns column 124, pad row + 2, ``SLICED.FF1`` 0.456 ns
====== ===================================== ======== ===================================== ========

Rows 58 and 82 have no logic tiles, so pads C and D of pad rows 56 and 80
take row 57 or 81 instead. Of these, ``sram0_dq[12]`` and ``sram1_dq[12]``
reach their flops in 0.582 ns and 0.586 ns, and ``sram0_dq[13]``,
``sram0_dq[27]``, ``sram1_dq[13]`` and ``sram1_dq[27]`` in 0.721 ns or
0.722 ns, the longest of all 64 read inputs.

Before routing, the pre-route script gives each capture net its fastest
free path to its flop and binds it at ``STRENGTH_LOCKED``, so the router
keeps it. The nets are taken in order of falling delay, because two pads
can want the same wire. A pad then has the same route on every seed. The
release flow still checks the delay of every read input against the SRAM
read budget (beadwork-rnic Release Flow, section 3.3).

Before commit 209052d each flop was bound in the pad row, in the slice of
the pad's letter, and its route was left to the router. The router took a
different path from one run to the next, 0.40 to 1.15 ns over the four
seeds of the release place and route of commit 4ee6636.

The optional lane regions are listed below. They are made only with
``FLOW_FLOORPLAN=lanes``.

=================== ================================================
Region              Cells
=================== ================================================
``lane0_half``      every logic, flop, RAM and block RAM cell of
                    lane 0, columns 1 to 68
``lane1_half``      the same for lane 1, columns 58 to 125
=================== ================================================

Until run C of the complete design the capture flops were held in small
regions instead. With regions, the static placer's strict legalisation ran
without end on four of the twelve seeds of runs A to C (seeds 1 and 4 of run
A, seeds 2 and 3 of run C). On the netlist of run C, seeds 2 and 3 passed
legalisation in about eight minutes both with the flops bound and with no
capture constraint at all, so the regions were the cause.

The lane halves were tried on the design before READ and the atomics were
built. They gave no gain on the core clock on the same seed and are off by
default.
