=========================
beadwork-rnic Floorplan
=========================

1 Design
========

The design is placed by nextpnr-ecp5 with the static placer, and only the
SRAM read capture flops are placed by the flow. Everything else is placed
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
flop on ``sram_capture_clk`` whose data comes from a DQ pad, to the first
logic column beside its pad row (column 2 on the left, column 124 on the
right), in the slice of the same letter as the pad. nextpnr does not time a
path from a pad, so the binding keeps that route short. The router still
takes a different path from one run to the next, 0.40 to 1.15 ns over the
four seeds of the release place and route of commit 4ee6636, so the
release flow checks the delay of every read input against the SRAM read
budget (beadwork-rnic Release Flow, section 3.3).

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
