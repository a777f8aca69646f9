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

Release 1.1 is commit c65db76, made by `make clone-release` from a clean
clone, with every bar of the release met (runs/release, run 4). Every clock
was met on all four reported seeds, the committed seed among them. Release
1.0 was commit b90a709 (run 3). The figures below come from the runs named
with them, and each run record names its commit.

| Item | State |
|---|---|
| Release 1.1 bars | all 13 met at commit c65db76: timing, hold, pins, crossings and their self-test, coverage, netlist smoke test, same traffic in every bench build, four-state run and its self-test, line rate, bitstream, interface budgets (runs/release, run 4) |
| Full design on the device | every clock met on all four seeds: core clock 97.06, 100.24, 94.91 and 93.05 MHz against 90, SRAM clock 203.92, 180.08, 161.16 and 195.85 MHz against 150 (runs/design-6, run H, commit 963513c, whose RTL is that of release 1.1; the release run gave the same figures) |
| Hold | met on all four seeds, 0.30 ns of assumed skew, and the check rejects the hold probe (run H and the release) |
| Clock crossings | every crossing listed, synchronized and within its bound on the four routed seeds, 370 checks; SRAM read capture at most 1.25 ns against 5.30 ns (run H and the release) |
| Pin and bank plan, 180 of 259 pins, drive, slew and pull on every pin | done, the same pins as release 1.0, checked against the Trellis database on every CI run |
| Clock plan, two PLLs, PLL B phase detector at 25 MHz | done |
| Interface timing budgets | written, every PHY, SRAM, flash, board and FPGA I/O figure marked assumed |
| Skeleton image with every port placed, a placement and packing check only | synthesizes, routes on seed 1, packs (runs/skeleton). Its placeholder core drives write commands and data on both SRAM channels from the end of every reset, so it must never be loaded on a board whose SRAM holds data |
| Specification, interface, design review, budgets, floorplan, user guide | written (doc/) |
| Protocol models | `make model` passes 14 runs, 5 clean and 9 broken configurations failing as required (runs/model) |
| Every request type: WRITE, FLUSH of both placement types, READ, COMPARE SWAP, FETCH ADD, ATOMIC WRITE, retries, zero length, NAKs, ARP | served end to end through both lanes; all 29 short top-level scenarios pass in CI, resets and lane resets with READs and atomics in flight, the first access after each reset, the management paths, a READ backlog and the flush wait histograms among them |
| Flush wait histograms and longest wait | checked at the end of every top-level scenario against the FLUSHes the bench saw answered at the pins, per port and placement type, with the fixed latency of the management document, section 6.3; two scenarios reach words up to 8 and read the histograms while FLUSHes complete; planted faults F011 (binning) and F012 (longest-wait update) are caught in CI |
| First access after each reset at the top level | receive, transmit after PLL A, lane reset and the core and board resets, with monitors that fail a run when a port takes a transfer in reset (doc/testbench, section 9.2); see known issue 18 for the SRAM reset |
| Line coverage of the short scenarios | 97.8 % (3,540 of 3,620) of the design's lines, every short scenario passing (release 1.1) |
| Smoke test on the synthesized netlist | `top_basic` with atomics passes on the synthesized netlist, every atomic judged at the SRAM pins (release 1.1) |
| Same traffic in every bench build | four scenarios offer the same traffic in the normal and coverage builds and `top_basic` in the netlist build (release 1.1) |
| Four-state Icarus run of the full design | no unknown top-level output or lane control from the end of reset to 18.2 µs, ID and STATUS read (release 1.1) |
| Line rate, WRITEs and FLUSHes | 111.8 and 111.6 MB/s placed per port with the wire 100 % busy (`top_long_line_rate`, release 1.1) |
| Line rate, atomics mixed with WRITEs and FLUSHes | 96.0 and 95.6 MB/s placed per port with the wire 100 % busy, no rule broken (`top_long_atomic_mix`, release 1.1) |
| Line rate, WRITEs in while READ responses leave | 105.8 and 105.6 MB/s of writes placed and 93.5 and 95.9 MB/s of READ data returned per port with both wires full, no rule broken (`top_long_read_write`, release 1.1) |
| Power fail | drain bound 14.91 µs from the credits alone (doc/performance), measured 4.8 to 5.6 µs after the latch in `sram-atomic-test`, and 0.90 µs from the pin with three atomics outstanding in `top_power_fail_atomic`; no frame starts after the latch reaches the transmitter |
| Ordering checker | each of its three rules rejects a fault planted in a copy of the design in CI (`tb-early-flush`, `tb-early-atomic`, `tb-slow-drain`) |

## Build and Test

`make ci` is the test command, and `.ci/run` installs what it needs, checks
that the tools are present and calls it. It runs its targets five at a
time, each into its own log under `build/ci/`, starting with the planted
faults of `tests/faults/table.csv`, which take longest: the pin table and
the clock constraints, lint of the full design, every unit testbench, the
ordering checker on synthetic traces, the short top-level scenarios, the
three planted ordering faults in the design, the skeleton image routed and
packed, and the full design synthesized and packed for the device. Each
stage of the device flow runs again only when the content of its inputs
changes. From a fresh clone of commit c65db76, with an empty HOME, it passed all 24
targets in 30.7 minutes on this machine, over the 20 minutes aimed at
(known issue 32).

| Target | Does |
|---|---|
| `make ci` | everything above, closing with a line of passed and failed targets |
| `make model` | the Murphi models with rumur, outside CI |
| `make design` | full design synthesis, place and route, bitstream and floorplan into `build/design/` |
| `make release` | the full-size runs of a release, outside CI |
| `make clone-<target>` | any target in a fresh clone of HEAD, as full-size runs and releases are made |
| `make tb-short`, `tb-long` | the top-level scenarios, short and line rate |
| `make tb-flush-waits`, `tb-traffic` | the scenarios of the flush wait check, and the traffic comparison of the bench builds |
| `make skeleton` | the skeleton image into `build/skeleton/` |
| `make <unit>-test`, `<unit>-ooc` | unit tests and out-of-context timing (mac, roce, transport, tracker, sequencer, read, sram, mgmt) |

Place and route takes `FLOW_SEED`, `FLOW_PLACER` (static by default) and
`FLOW_FLOORPLAN` (`lanes` holds each lane on the side of its SRAM channel).

## Tools

The flow uses Yosys 0.69 with its built-in `read_slang`, nextpnr-ecp5 0.11,
Trellis ecppack and ecppll 1.4, Verilator 5.046, Icarus Verilog 13, rumur
2025.02 from Debian (`make model` only), ccache where it is installed and
Python 3 with its standard library. The Trellis database is read from `/usr/local/share/trellis/database`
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

Targets met narrowly, and limits of the bars:

1. The core clock has 3.4 % of margin on the worst seed of run H (seed 4,
   93.05 MHz) and 7.8 % on the committed seed 1 (97.06 MHz). Three of the
   four worst paths run from the response queue's chosen entry through the
   transport's remote QP lookup into its distributed RAM in one cycle,
   mostly routing (runs/design-6). Registering that lookup is the next
   change for margin and was not made for this release.
2. Out of context every unit meets the one-third margin on seeds 1 to 3,
   some narrowly: the MAC's transmit clock reaches 172.2 and 172.6 MHz on
   seeds 2 and 3 against 167, held back by unregistered EBR outputs, and the
   SRAM channel's core side reached 122.6 MHz against 120 on a seed 4 run by
   hand. The SRAM channel's SRAM clock reaches 208.1 to 230.3 MHz against
   200 (commit 007ac1b), the MAC's receive clock 189.1 to 206.2 MHz against
   167 (commit 396c2bb) and the sequencer 133.9 to 143.1 MHz against 120
   (commit c586bc9). The transport (145.1 MHz) and the response queue
   (142.3 MHz) were not changed and are the slowest core units after the
   sequencer.
3. Out of context the transport alone (5,736 cells against 4,500, while
   with the region table it is 6,842 against 7,000) and the management
   block with its histograms (3,678 against 2,500) exceed their unit
   estimates, and the READ engine had none (1,650); the other units are
   within theirs (doc/performance, section 5.2). The whole design uses
   48,689 logic cells and 88 EBRs against the 51,000 LUTs and 120 EBRs
   estimated (run H).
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
10. The response queue sends the oldest ready entry, and a READ entry stays
    ready while its packets are presented, so a long READ response holds
    back ready responses of other QPs until its last packet, against the
    specification's rule (DR-27, seen in `top_flush_wait_bins`). No check
    fails on it, because the flush wait check counts the delay as queueing.
11. DR-25 is reached at the top level only through a PLL A loss
    (`top_first_pll_a`, the abandon seen on a probe and later READs of both
    lanes checked). A plain lane reset waits for the READ payload and never
    abandons a frame, and after a PLL A loss the MAC drops the abandoned
    frame's tail, so no frame with an inverted ICRC is seen at the pins.
12. `top_power_fail_atomic` now falls with three atomics outstanding at the
    pin, and the last SRAM write follows 0.90 µs after the pin. No larger
    backlog could be built, because the channel retires a write burst and
    the atomics behind its FLUSH faster than one port delivers them, so the
    drain of a full queue is still bounded by the credits and the SRAM
    bench's channel-time assertion (30 of 32 cycles), not by a top-level
    run (DR-13).
13. The MAC may start one false frame in 65,536 receive resets and reads a
    100 Mb/s receive clock as active. Its clock-loss count can be off by
    one when a receive clock slows down without stopping.
14. The parser does not check the UDP checksum or the TTL.
15. The tracker clears itself for about 1,030 core cycles after a reset
    before it takes a command, and the result cache for 1,025 cycles.
16. The SRAM controller takes the SRAM domain reset through a register of
    its own, one SRAM cycle after the domain, and its outputs pass through
    the I/O registers, so the command pins are high only from the third SRAM
    clock cycle of the reset (beadwork-rnic Interface, section 2.3). The
    SRAM still samples write commands at up to three of its clock edges
    after the reset asserts while the clock runs, and at the first two after
    the clock returns from a PLL A loss, each with its own data, because the
    data stages have no reset. The SRAM end's alive flag takes the domain
    reset asynchronously (DR-26), so writes dispatched in the two or three
    core cycles before the core sees it fall are lost, as the specification
    allows for an SRAM reset.
17. The SPI slave holds one outstanding request and the statistics need
    reads at least three cycles apart, which the bus guarantees. PHY
    interrupt status bits are levels.
18. The first access after an SRAM reset cannot be a WRITE, because an SRAM
    reset fails the lane, which takes a lane reset and provisioning first.
    The bench checks instead that no SRAM write reaches the pins from the
    third SRAM cycle of the reset to its end, and the PLL model stops the
    SRAM clock during the loss, so that covers only the few edges after the
    clock returns. After a lane reset every QP is invalid until provisioned,
    so the bench checks that the sequencer is ready in the first core cycle
    after the stop and that the first WRITE after provisioning is
    dispatched, not a WRITE in that first cycle. The SRAM pin check, the
    four transfer-in-reset monitors, the ARP first-frame check and the
    abandon check were never seen to fail, and the monitor on the command
    FIFO missed DR-26, whose write was taken at the dispatch port ahead of
    the FIFO (the ordering checker caught it). The first-access checks count
    exact clock edges, so a receive edge in the same time step as a core
    edge could shift a count by one.
19. The protocol models run at cut sizes (runs/model). The pipeline model
    never merges two live entries of one QP and cannot reach the
    least-growth merge. No bench run is known to hit the global-visibility
    lane failure case of DR-16.
20. Verilator's two-state bus cannot show a second DQ driver putting zeros
    on the bus.
21. The response queue sends every ACK as its own frame and merges none.
    The transport refuses a WRITE FIRST whose DMA length is 1,024 bytes or
    less.
22. Each port's traffic, the ARP requests of a reset among it, comes from
    random sources of its own, and the 24 short scenarios of commit a3ef25e,
    run by hand, offered the same traffic in the normal and coverage builds. Traffic
    still follows the design's timing where a QP is refused, a port is
    paused, two processes of one port enqueue at once (no scenario does) or
    a matching COMPARE SWAP reads the reference model. The comparison is a
    release bar only, and only `top_basic` is compared with the netlist.
23. After a PLL loss the bench accepts any frame with a bad FCS that starts
    within 64 µs of the loss, not only the frames cut by the clock stop.
24. The PHY MDIO addresses of the board are not known, and the bench
    assumes PHY n at address n + 1. The flash model protects the whole array
    while WP# is low. The management block's bus time-out for a lane that
    does not answer is reached only in its unit bench.
25. The netlist smoke test judges atomics at the SRAM pins, because
    synthesis removes the atomic dispatch probe. The pin check cannot tell
    an atomic's read from a READ fetch of the same pair after the atomic's
    dispatch, does not judge an atomic that took its pair from the queue at
    the pins (52 of 3,408 atomics of the short scenarios), and would wrongly
    fail an atomic that took its pair from the empty entry of a failed
    COMPARE SWAP, which no run showed. It is off by default on the RTL bench
    and runs in CI only on synthetic traces and in `tb-early-atomic`. No
    Gray checker is bound to the read return FIFO's fetch pointer in the
    netlist bench.
26. The read tags of the SRAM controller became a packed array for Icarus.
    The two enum rewrites of that change were proven equal to the old code
    in Yosys, but the packed array was not (the bounded check timed out).
    The timing changes of release 1.1 in the parser, the MAC, the SRAM
    channel, the lane controls, the sequencer and the flush table were
    shown to keep their behaviour by the unit and top-level benches and
    new assertions only, not by an equivalence check, and the shallow
    SRAM decisions rely on Yosys keeping nets marked keep.
27. A dispatch waits one cycle in the sequencer for the registered credit
    comparison, and a tracker request one cycle in its register.
    Single-word WRITEs take 11.16 core cycles per command in the sequencer
    bench, and WRITEs alternating with FLUSHes 14.57 (14.07 before the
    register). The dispatch handshake from the sequencer to the channel is
    still combinational both ways, because the credit rule needs the take
    and the copy in the same cycle.
28. The flush wait check bounds a wait from below only for FLUSHes with no
    frame on either pin direction for 30 µs before them, which all land in
    word 0, so a fault that moves a wait that is not the longest into a
    lower word is caught only if it moves the longest wait; 36 of the 58
    port checks of the short scenarios had no such FLUSH. Whether a read
    met an increment in its acceptance cycle cannot be seen at the pins
    (the unit bench covers it). Scenarios with lane resets, power fails or
    PLL losses are checked exactly only when no FLUSH was left open, and
    otherwise bounded. The scrub-step and metastable-flop parts of the
    latency bound come from the design documents, not from simulation, and
    the bound must be derived again when the packet path changes. Duplicate
    FLUSHes are counted only in `top_flush_wait_reads`, and the stand-in
    counts every FLUSH in word 0.
29. A counted FLUSH can go unanswered after a lane reset, a power fail or a
    transmit reset, and a FLUSH without a live range is reported with a wait
    of zero however long it waited for its response entry (doc/management,
    section 6.3).
30. The crossing table is checked against routed netlists only at a
    release. A renamed source flop (crossing T10) left two crossings
    unlisted until run H found it (runs/design-6).
31. Planted faults F011 and F012 were drawn from line spans of the
    statistics block, which `tools/faults.py` now allows, rather than from
    the whole file. The MAC's length FIFO repeats the structure of the
    common asynchronous FIFO with a registered room flag, because the
    common FIFO has no such option.
32. CI takes 30.7 minutes from a fresh clone (commit c65db76), against the
    20 minutes aimed at. The planted faults take 30.5 of them: each of the
    twelve rows builds the bench that catches it on its own copy of the
    design, and F011 and F012 build the whole top-level bench for the flush
    wait check. The short scenarios take 17.3 minutes, with the flush wait
    reads adding about 490 µs of simulated time to each.
