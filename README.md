# beadwork-rnic

beadwork-rnic is a dual-port gigabit RoCEv2 responder for battery-backed
persistent memory. Hosts post RDMA WRITEs and then a FLUSH naming a range
and a placement type, and the responder acknowledges the FLUSH only once
every earlier write of that queue pair to the range has reached the named
placement, global visibility in the ordered write queue or persistence in
SRAM. It also serves RDMA READ, COMPARE SWAP, FETCH ADD and ATOMIC WRITE,
and keeps the results of the last four atomics of each queue pair for
retries. Each port has its own lane and its own 36-bit synchronous SRAM
channel, so one port's cable or clock loss never stalls the other. The
design is written in SystemVerilog for one device, the LFE5U-85F in speed
grade 8 and the CABGA554 package, and is built with the open ECP5 tools.

## Status

Release 1.0 is commit b90a709, made by `make clone-release` from a clean
clone, with every bar of the release met (runs/release, run 3). The
figures below come from the runs named with them, and each run record
names its commit.

| Item | State |
|---|---|
| Release 1.0 bars | all 12 met at commit b90a709: timing, hold, pins, crossings and their self-test, coverage, netlist smoke test, four-state run and its self-test, line rate, bitstream, interface budgets (runs/release, run 3) |
| Full design on the device | every clock met on the committed seed 1 and on seeds 2 and 3 of four: core clock 90.11, 98.19 and 98.71 MHz against 90, SRAM clock 174.43, 155.21 and 164.15 MHz against 150; seed 4 reached 87.18 MHz on the core clock (runs/design-5, run F, commit 59f6b12, whose RTL is that of release 1.0; the release run gave the same figures) |
| Hold | met on all four seeds, 0.30 ns of assumed skew, and the check rejects the hold probe (runs/design-5, run F, and the release) |
| Clock crossings | every crossing listed, synchronized and within its bound on the four routed seeds, 370 checks; SRAM read capture at most 1.46 ns against 5.30 ns (run F and the release) |
| Pin and bank plan, 180 of 259 pins, drive, slew and pull on every pin | done, checked against the Trellis database on every CI run |
| Clock plan, two PLLs, PLL B phase detector at 25 MHz | done |
| Interface timing budgets | written, every PHY, SRAM, flash, board and FPGA I/O figure marked assumed |
| Skeleton image with every port placed | synthesizes, routes on seed 1, packs (runs/skeleton) |
| Specification, interface, design review, budgets, floorplan, user guide | written (doc/) |
| Protocol models | `make model` passes 14 runs, 5 clean and 9 broken configurations failing as required (runs/model) |
| Every request type: WRITE, FLUSH of both placement types, READ, COMPARE SWAP, FETCH ADD, ATOMIC WRITE, retries, zero length, NAKs, ARP | served end to end through both lanes; all 24 short top-level scenarios pass in CI, resets and lane resets with READs and atomics in flight, the management paths and a READ backlog among them |
| Line coverage of the short scenarios | 97.4 % of the design's lines (3,387 of 3,476), every short scenario passing; MDIO 100 %, flash 96.4 %, management block 92.4 %, lane registers 100 % (release 1.0) |
| Smoke test on the synthesized netlist | `top_basic` passes on the synthesized netlist of the full design (release 1.0) |
| Four-state Icarus run of the full design | no unknown top-level output or lane control from the end of reset to 18.2 µs, ID and STATUS read (release 1.0) |
| Line rate, WRITEs and FLUSHes | 111.6 and 111.7 MB/s placed per port with the wire 100 % busy (`top_long_line_rate`, release 1.0) |
| Line rate, atomics mixed with WRITEs and FLUSHes | 95.9 and 96.0 MB/s placed per port with the wire 100 % busy, no rule broken (`top_long_atomic_mix`, release 1.0) |
| Line rate, WRITEs in while READ responses leave | 105.5 and 105.6 MB/s of writes placed and 97.8 and 96.2 MB/s of READ data returned per port with both wires full, no rule broken (`top_long_read_write`, release 1.0) |
| Power fail | drain bound 14.91 µs from the credits alone (doc/performance), measured 4.8 to 5.6 µs after the latch in `sram-atomic-test`; no frame starts after the latch reaches the transmitter |
| Ordering checker | each of its three rules rejects a fault planted in a copy of the design in CI (`tb-early-flush`, `tb-early-atomic`, `tb-slow-drain`) |

## Build and Test

`make ci` is the test command, and `.ci/run` installs what it needs, checks
that the tools are present and calls it. It runs its targets five at a
time, each into its own log under `build/ci/`: the pin table and the clock
constraints, lint of the full design, every unit testbench, the ordering
checker on synthetic traces, the short top-level scenarios, the three
planted ordering faults in the design, the skeleton image routed and
packed, the full design synthesized and packed for the device, and the
planted faults of `tests/faults/table.csv`. Each stage of the device flow
runs again only when the content of its inputs changes. From a fresh clone
of commit e5d5676, with an empty HOME, it passed all 24 targets in 19.0
minutes on this machine.

| Target | Does |
|---|---|
| `make ci` | everything above, closing with a line of passed and failed targets |
| `make model` | the Murphi models with rumur, outside CI |
| `make design` | full design synthesis, place and route, bitstream and floorplan into `build/design/` |
| `make release` | the full-size runs of a release, outside CI |
| `make clone-<target>` | any target in a fresh clone of HEAD, as full-size runs and releases are made |
| `make tb-short`, `tb-long` | the top-level scenarios, short and line rate |
| `make skeleton` | the skeleton image into `build/skeleton/` |
| `make <unit>-test`, `<unit>-ooc` | unit tests and out-of-context timing (mac, roce, transport, tracker, sequencer, read, sram, mgmt) |

Place and route takes `FLOW_SEED`, `FLOW_PLACER` (static by default) and
`FLOW_FLOORPLAN` (`lanes` holds each lane on the side of its SRAM channel).

## Tools

The flow uses Yosys 0.69 with its built-in `read_slang`, nextpnr-ecp5 0.11,
Trellis ecppack and ecppll 1.4, Verilator 5.046, Icarus Verilog 13, rumur
2025.02 from Debian (`make model` only) and Python 3 with its standard
library. The Trellis database is read from `/usr/local/share/trellis/database`
(or the file named by `TRELLIS_IODB`), and the hold check reads its timing
data for speed grade 8.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | one folder per unit, `rtl/top/` for the top level, `rtl/top/skeleton/` for the skeleton core |
| `tb/` | top-level bench, models, reference model, ordering checker, unit benches |
| `model/` | Murphi models |
| `constraints/` | pin table, drive, slew and pull table, generated `pins.lpf`, `clocks.lpf`, crossing table |
| `flow/` | Makefile fragments and flow scripts |
| `doc/` | specification, interface, design review, pins, clocks, budgets, performance, user guide, unit notes |
| `tools/` | packet model, planted-fault script, constraint, crossing, hold and budget checks, release summary |
| `runs/` | run records |
| `tests/cases/`, `tests/fixtures/` | test inputs written here and taken from elsewhere |

## Known Issues

The list below holds every missed target, failing or skipped check and
weakness found so far, with its reason.

Targets missed or met narrowly, and limits of the bars:

1. The core clock has little margin. Seed 1, the committed seed, met it
   by 0.1 % (90.11 MHz), and seed 4 of run F missed it at 87.18 MHz, on a
   path from the lane reset register through the parser's opcode and
   length checks (runs/design-5). Routing makes up more than 80 % of the
   worst paths. Of the six full-device runs of the complete design, B and F
   met the bar and A, C, D and E missed it.
2. Out of context, two units are under the one-third margin the flow asks
   of them: the SRAM channel's SRAM clock reaches 193.80 MHz against 200,
   and the MAC's receive clock 166.67 MHz against 167 (`make sram-ooc`,
   `make mac-ooc`, commit 2d6a610). Both clocks are met on the device. The
   other units meet their out-of-context targets; the sequencer has the
   least margin, 128.29 MHz against 120.
3. Out of context the transport alone (5,736 cells against 4,500, while
   with the region table it is 6,842 against 7,000) and the management
   block with its histograms (3,678 against 2,500) exceed their unit
   estimates, and the READ engine had none (1,650); the other units are
   within theirs (doc/performance, section 5.2). The whole design uses
   48,260 logic cells and 88 EBRs against the 51,000 LUTs and 120 EBRs
   estimated (run F).
4. The budgets bar of the release checks that every port is under a
   budget section with assumed figures and a margin, or listed as untimed.
   It does not check the figures themselves, which are assumed (item 5).

Weaknesses and doubts:

5. Every FPGA I/O, PHY, SRAM and board timing figure in the budgets is
   assumed. The RGMII receive timing rests on an assumed RXC insertion
   delay of 1.5 to 2.5 ns with the PHY's receive delay off, because
   nextpnr-ecp5 gives no insertion delay for a global clock. The top-level
   bench models the PHY's delay on and the FPGA without insertion delay,
   which puts the sampling point at the same place.
6. The hold check assumes 0.30 ns of skew within one global clock, because
   nextpnr models global clocks without skew, and it takes the ODDRX1F
   data inputs' hold time from the output register of the same cell.
7. The PLL phase settings follow the ecppll convention, which is not
   confirmed on silicon, and ecppll cannot compute the mixed outputs of
   PLL A. The read latency count of the SRAM controller follows the SRAM
   model and the read budget and was not checked against device cell
   models.
8. The SRAM chip enable and write enable need board pull-ups while the
   FPGA configures, because its pins float then (doc/user_guide).
9. The read engine presents READ packets in fetch order, so a READ packet
   held behind an earlier response of its own QP delays READ packets of
   other QPs (DR-23).
10. The egress builder's abandoning of a READ frame at a lane clear
    (DR-25) is tested in the unit bench only; no top-level scenario clears a
    lane while a READ frame is half sent.
11. `top_power_fail_atomic` measures the drain from the pin but had no
    atomic outstanding at the pin, so the largest atomic backlog is bounded
    by the 32 credits per atomic and the SRAM bench's channel-time
    assertion (30 of 32 cycles), not by a top-level run.
12. The MAC may start one false frame in 65,536 receive resets and reads a
    100 Mb/s receive clock as active. Its clock-loss count can be off by
    one when a receive clock slows down without stopping.
13. The parser does not check the UDP checksum or the TTL.
14. The tracker clears itself for about 1,030 core cycles after a reset
    before it takes a command, and the result cache for 1,025 cycles.
15. On an SRAM domain reset the data of writes already at the pins is
    driven for up to three more cycles, and the channel's synchronous logic
    takes the reset one SRAM cycle after the domain.
16. The SPI slave holds one outstanding request and the statistics need
    reads at least three cycles apart, which the bus guarantees. PHY
    interrupt status bits are levels.
17. The protocol models run at cut sizes (runs/model). The pipeline model
    never merges two live entries of one QP and cannot reach the
    least-growth merge. No bench run is known to hit the global-visibility
    lane failure case of DR-16.
18. The first access after a reset is checked at top level only for the
    register read in the first core cycle after a core or board reset. The
    receiver, transmitter, lane reset and SRAM reset are checked in unit
    benches (doc/testbench, section 9.2).
19. Verilator's two-state bus cannot show a second DQ driver putting zeros
    on the bus.
20. The response queue sends every ACK as its own frame and merges none.
    The transport refuses a WRITE FIRST whose DMA length is 1,024 bytes or
    less.
21. A retried atomic is answered with the QP's current MSN, which the
    specification leaves open.
22. The scenario traffic of both ports is drawn from one random source by
    concurrent processes, so the same scenario and seed give different
    traffic in the normal and the coverage builds of the bench. A failure
    seen in one build may not show in the other.
23. After a PLL loss the bench accepts any frame with a bad FCS that starts
    within 64 µs of the loss, not only the frames cut by the clock stop.
24. The PHY MDIO addresses of the board are not known, and the bench
    assumes PHY n at address n + 1. The flash model protects the whole array
    while WP# is low. The management block's bus time-out for a lane that
    does not answer is reached only in its unit bench.
25. The netlist smoke test ties the atomic dispatch probe low and binds no
    Gray checker to the read return FIFO's fetch pointer, because synthesis
    removes both; its scenario sends no atomic.
26. The read tags of the SRAM controller became a packed array for Icarus.
    The two enum rewrites of that change were proven equal to the old code
    in Yosys, but the packed array was not (the bounded check timed out);
    the SRAM benches pass with it.
27. A dispatch now waits one cycle in the sequencer for the registered
    credit comparison. Single-word WRITEs still take 11.17 core cycles per
    command in the sequencer bench.
