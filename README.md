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

Release 1.2 is commit 50abe12, made by `make clone-release` from a clean
clone, with every bar of the release met (runs/release, run 5). Every clock
was met on the committed seed and on two of the three others; seed 3
missed the core clock by 0.19 MHz (known issue 1). Release 1.2 mends the
lane reset and power-fail recovery that never ended while a READ response
was under way (DR-28), answers of other QPs held back by a long READ
(DR-27, DR-23), and adds the release checks of the SRAM read capture
routes and of the hold rule for one clock. Release 1.1 was commit c65db76
(run 4) and release 1.0 commit b90a709 (run 3). The figures below come
from the runs named with them, and each run record names its commit.

| Item | State |
|---|---|
| Release 1.2 bars | all 14 met at commit 50abe12: timing, hold, SRAM read capture routes, pins, crossings and their self-test, coverage, netlist smoke test, same traffic in every bench build, four-state run and its self-test, line rate, bitstream, interface budgets (runs/release, run 5) |
| Full design on the device | core clock 91.49, 98.32, 89.81 and 91.52 MHz against 90 on seeds 1 to 4, met on the committed seed 1 and on seeds 2 and 4, missed on seed 3; SRAM clock 193.69 to 198.41 MHz against 150 and every other clock met on all four (release 1.2, run 5). Runs I to L on the steps of the release met every clock on all four seeds (runs/design-7) |
| Hold | met on all four seeds, 0.30 ns of assumed skew, worst slack 0.027 ns; each of three probes rejected by its own rule, one by the derived-clock rule and two by the same-clock slack rule alone (release 1.2) |
| SRAM read capture routes | every read DQ pad reaches its capture flop in 0.396 to 0.722 ns, the same on all four seeds, within the budget's 0.39 to 0.73 ns; the check fails on each of its ten planted faults; read margin at FPHASE 5 0.81 ns setup, 0.42 ns hold (release 1.2) |
| Clock crossings | every crossing listed, synchronized and within its bound on the four routed seeds, 370 checks; capture-to-`sram_clk` path at most 1.63 ns against 5.30 ns (release 1.2) |
| Pin and bank plan, 180 of 259 pins, drive, slew and pull on every pin | done, the same pins as release 1.0, checked against the Trellis database on every CI run |
| Clock plan, two PLLs, PLL B phase detector at 25 MHz | done |
| Interface timing budgets | written, every PHY, SRAM, flash, board and FPGA I/O figure marked assumed |
| Skeleton image with every port placed, a placement and packing check only | synthesizes, routes on seed 1, packs (runs/skeleton). Its placeholder core drives write commands and data on both SRAM channels from the end of every reset, so it must never be loaded on a board whose SRAM holds data |
| Specification, interface, design review, budgets, floorplan, user guide | written (doc/) |
| Protocol models | `make model` passes 14 runs, 5 clean and 9 broken configurations failing as required (runs/model) |
| Every request type: WRITE, FLUSH of both placement types, READ, COMPARE SWAP, FETCH ADD, ATOMIC WRITE, retries, zero length, NAKs, ARP | served end to end through both lanes; all 34 short top-level scenarios pass in CI, resets and lane resets with READs and atomics in flight, the first access after each reset, the management paths, a READ backlog and the flush wait histograms among them |
| Lane reset and power-fail recovery during READ responses | the handshake ends and the lane serves a newly provisioned QP with the reset before, at, during and between the packets of a multi-packet READ on both lanes, and after a 30 µs and a 720 ns power fail with READs on both ports (`top_read_reset`, `top_read_reset_points`, `top_power_fail_reads`, `top_power_fail_pulse`, which failed on release 1.1) |
| Answers during a long READ of another QP | ACK and ATOMIC ACKNOWLEDGE behind at most 5 READ packets and ARP replies behind at most 4, at four points of a READ packet time on both ports (`top_read_answers`, 4 or 5 and 3 or 4 seen; release 1.1 gave 7 or 8) |
| Flush wait histograms and longest wait | checked at the end of every top-level scenario against the FLUSHes the bench saw answered at the pins, per port and placement type, with the fixed latency of the management document, section 6.3; two scenarios reach words up to 8 and read the histograms while FLUSHes complete; planted faults F011 (binning) and F012 (longest-wait update) are caught in CI |
| First access after each reset at the top level | receive, transmit after PLL A, lane reset and the core and board resets, with monitors that fail a run when a port takes a transfer in reset (beadwork-rnic Top-Level Testbench, section 9.2); see known issue 16 for the SRAM reset |
| Line coverage of the short scenarios | 97.9 % (3,561 of 3,639) of the design's lines, every short scenario passing (release 1.2) |
| Smoke test on the synthesized netlist | `top_basic` with atomics passes on the synthesized netlist, every atomic judged at the SRAM pins (release 1.2) |
| Same traffic in every bench build | four scenarios offer the same traffic in the normal and coverage builds and `top_basic` in the netlist build (release 1.2) |
| Four-state Icarus run of the full design | no unknown top-level output or lane control from the end of reset to 18.2 µs, ID and STATUS read (release 1.2) |
| Line rate, WRITEs and FLUSHes | 111.8 and 111.6 MB/s placed per port with the wire 100 % busy (`top_long_line_rate`, release 1.2) |
| Line rate, atomics mixed with WRITEs and FLUSHes | 96.0 and 95.6 MB/s placed per port with the wire 100 % busy, no rule broken (`top_long_atomic_mix`, release 1.2) |
| Line rate, WRITEs in while READ responses leave | 105.8 and 105.6 MB/s of writes placed and 93.5 and 95.9 MB/s of READ data returned per port with both wires full, no rule broken (`top_long_read_write`, release 1.2) |
| Power fail | drain bound 14.91 µs from the credits alone (beadwork-rnic Performance Budgets), measured 4.8 to 5.6 µs after the latch in `sram-atomic-test`, and 0.90 µs from the pin with three atomics outstanding in `top_power_fail_atomic`; no frame starts after the latch reaches the transmitter |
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
changes. From a fresh clone of commit 50abe12, with an empty HOME and
nothing else running, it passed all 24 targets in 22.7 minutes on this
machine, over the 20 minutes aimed at (known issue 35).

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

1. The core clock is missed on seed 3 of release 1.2 (89.81 MHz against
   90) and has 1.7 % of margin on the committed seed 1 (91.49 MHz) and on
   seed 4 (91.52 MHz). The release bar needs the committed seed and one
   other, so it is met, but not every reported seed closes. On every seed
   the worst path runs from the response queue's chosen slot through the
   transport's remote QP lookup into its distributed RAM in one cycle,
   mostly routing (runs/release, run 5). The same RTL before the transmit
   room flag met every seed at 93.00 to 100.08 MHz (run L, runs/design-7),
   so the margin moves with small netlist changes. Registering that lookup
   is the next change for margin; it adds a cycle to every response and
   was not made for this release.
2. Out of context every unit meets the one-third margin on the seeds run,
   some narrowly. The response queue reaches 135.4 MHz against 120 (it
   was 142.3 MHz before its READ hold-back), the READ engine 181.4 MHz,
   the RoCE parser and builder 172.9 and 171.1 MHz, the transport 145.1
   MHz, and the MAC on seed 1 166.8 MHz on its core side, 180.6 MHz on
   its transmit clock and 194.7 MHz on its receive clock against 120, 167
   and 167 (commit e32b8f8). Earlier runs of the MAC reached only 172.2 and
   172.6 MHz on its transmit clock on seeds 2 and 3, held back by
   unregistered EBR outputs, and the SRAM channel's core side reached
   122.6 MHz against 120 on a seed 4 run by hand. The SRAM channel's SRAM
   clock reaches 208.1 to 230.3 MHz against 200 (commit 007ac1b) and the
   sequencer 133.9 to 143.1 MHz against 120 (commit c586bc9).
3. Out of context the transport alone (5,736 cells against 4,500, while
   with the region table it is 6,842 against 7,000) and the management
   block with its histograms (3,678 against 2,500) exceed their unit
   estimates, and the READ engine had none (1,650); the other units are
   within theirs (beadwork-rnic Performance Budgets, section 5.2). The
   response queue grew by 116 LUTs per lane for its READ hold-back. The
   whole design uses 49,010 logic cells and 88 EBRs against the 51,000
   LUTs and 120 EBRs estimated (release 1.2).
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
   data inputs' hold time from the output register of the same cell. Every
   clock pin of the design is on a global clock, where nextpnr gives no
   pin delay, so the design's hold result rests on the assumed skew alone.
   The same-clock probes are rejected by figures of nextpnr 0.11.1 that a
   new tool version may move. Of twelve faults planted by hand in copies
   of the hold check, two were not caught: the smallest hold time of the
   database taken instead of the largest (0.035 ns less, inside the probe
   windows) and a change of the bus-pin lookup that gives the same values.
7. The PLL phase settings follow the ecppll convention, which is not
   confirmed on silicon, and ecppll cannot compute the mixed outputs of
   PLL A. The read latency count of the SRAM controller follows the SRAM
   model and the read budget and was not checked against device cell
   models.
8. The SRAM chip enable and write enable need board pull-ups while the
   FPGA configures, because its pins float then (beadwork-rnic User Guide).
9. DR-25 is reached at the top level only through a PLL A loss
    (`top_first_pll_a`, the abandon seen on a probe and later READs of both
    lanes checked). A plain lane reset waits for the READ payload and never
    abandons a frame, and after a PLL A loss the MAC drops the abandoned
    frame's tail, so no frame with an inverted ICRC is seen at the pins.
10. `top_power_fail_atomic` now falls with three atomics outstanding at the
    pin, and the last SRAM write follows 0.90 µs after the pin. No larger
    backlog could be built, because the channel retires a write burst and
    the atomics behind its FLUSH faster than one port delivers them, so the
    drain of a full queue is still bounded by the credits and the SRAM
    bench's channel-time assertion (30 of 32 cycles), not by a top-level
    run (DR-13).
11. The MAC may start one false frame in 65,536 receive resets and reads a
    100 Mb/s receive clock as active. Its clock-loss count can be off by
    one when a receive clock slows down without stopping.
12. The parser does not check the UDP checksum or the TTL.
13. The tracker clears itself for about 1,030 core cycles after a reset
    before it takes a command, and the result cache for 1,025 cycles.
14. The SRAM controller takes the SRAM domain reset through a register of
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
15. The SPI slave holds one outstanding request and the statistics need
    reads at least three cycles apart, which the bus guarantees. PHY
    interrupt status bits are levels.
16. The first access after an SRAM reset cannot be a WRITE, because an SRAM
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
17. The protocol models run at cut sizes (runs/model). The pipeline model
    never merges two live entries of one QP and cannot reach the
    least-growth merge. No bench run is known to hit the global-visibility
    lane failure case of DR-16.
18. Verilator's two-state bus cannot show a second DQ driver putting zeros
    on the bus.
19. The response queue sends every ACK as its own frame and merges none.
    The transport refuses a WRITE FIRST whose DMA length is 1,024 bytes or
    less.
20. Each port's traffic, the ARP requests of a reset among it, comes from
    random sources of its own, and the 24 short scenarios of commit a3ef25e,
    run by hand, offered the same traffic in the normal and coverage builds. Traffic
    still follows the design's timing where a QP is refused, a port is
    paused, two processes of one port enqueue at once (no scenario does) or
    a matching COMPARE SWAP reads the reference model. The comparison is a
    release bar only, and only `top_basic` is compared with the netlist.
21. After a PLL loss the bench accepts any frame with a bad FCS that starts
    within 64 µs of the loss, not only the frames cut by the clock stop.
22. The PHY MDIO addresses of the board are not known, and the bench
    assumes PHY n at address n + 1. The flash model protects the whole array
    while WP# is low. The management block's bus time-out for a lane that
    does not answer is reached only in its unit bench.
23. The netlist smoke test judges atomics at the SRAM pins, because
    synthesis removes the atomic dispatch probe. The pin check cannot tell
    an atomic's read from a READ fetch of the same pair after the atomic's
    dispatch, does not judge an atomic that took its pair from the queue at
    the pins (52 of 3,408 atomics of the short scenarios), and would wrongly
    fail an atomic that took its pair from the empty entry of a failed
    COMPARE SWAP, which no run showed. It is off by default on the RTL bench
    and runs in CI only on synthetic traces and in `tb-early-atomic`. No
    Gray checker is bound to the read return FIFO's fetch pointer in the
    netlist bench.
24. The read tags of the SRAM controller became a packed array for Icarus.
    The two enum rewrites of that change were proven equal to the old code
    in Yosys, but the packed array was not (the bounded check timed out).
    The timing changes of release 1.1 in the parser, the MAC, the SRAM
    channel, the lane controls, the sequencer and the flush table were
    shown to keep their behaviour by the unit and top-level benches and
    new assertions only, not by an equivalence check, and the shallow
    SRAM decisions rely on Yosys keeping nets marked keep.
25. A dispatch waits one cycle in the sequencer for the registered credit
    comparison, and a tracker request one cycle in its register.
    Single-word WRITEs take 11.16 core cycles per command in the sequencer
    bench, and WRITEs alternating with FLUSHes 14.57 (14.07 before the
    register). The dispatch handshake from the sequencer to the channel is
    still combinational both ways, because the credit rule needs the take
    and the copy in the same cycle.
26. The flush wait check bounds a wait from below only for FLUSHes with no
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
27. A counted FLUSH can go unanswered after a lane reset, a power fail or a
    transmit reset, and a FLUSH without a live range is reported with a wait
    of zero however long it waited for its response entry (beadwork-rnic
    Management, section 6.3).
28. The crossing table is checked against routed netlists only at a
    release. A renamed source flop (crossing T10) left two crossings
    unlisted until run H found it (runs/design-6).
29. Planted faults F011 and F012 were drawn from line spans of the
    statistics block, which `tools/faults.py` now allows, rather than from
    the whole file. The MAC's length FIFO repeats the structure of the
    common asynchronous FIFO with a registered room flag, because the
    common FIFO has no such option.
30. The SRAM read capture routes are locked before routing by
    `flow/route_capture.py`, which relies on nextpnr 0.11.1 keeping a route
    bound at locked strength, and the flop sites were searched only in the
    two logic columns beside each pad and five rows around it. The budget
    row takes exactly the figures of run L (0.396 to 0.722 ns, rounded to
    0.39 and 0.73 ns), so a change of the capture flops, the pins or the
    tool must read them again. With the shorter routes FPHASE 4 would leave
    the larger smallest read margin (0.59 ns against 0.42 ns on hold), but
    the phase was not changed (beadwork-rnic Interface Timing Budgets,
    section 3.3). The skeleton image captures the parity bits as well, so
    the capture check does not apply to it.
31. The egress builder starts every frame only with room for a 1,518-byte
    frame in the MAC's transmit FIFO, so small frames also wait for 380
    free words. The flag is driven at random only in the builder's unit
    bench, and the MAC bench does not check its value; the top-level
    scenario `top_read_answers` checks its effect.
32. Only one READ entry of a lane is eligible at a time, the one whose
    packet is presented, so the turn of READ entries after each packet
    never decides a choice at the response queue's ports. The transport
    bench checks it in the queue's order matrix, and its model reads
    internal signals of the queue (`pick_valid`, `oldest`, `ready`,
    `read_named`, `arrived_first`, `others_sendable`). A READ whose entry
    is not the head of its QP cannot be built at the top level, because a
    READ is released only once every earlier write has retired, so DR-23
    is covered by the unit benches alone.
33. `read_reset` assumes that the first response packet leaves at least
    2 µs after the request, relies on exact frame lengths for the
    `between` point, and cannot tell from the pins whether a READ aimed
    `before` was dispatched. A lane whose handshake never ends takes no
    later point, so a scenario shows only the first hang of each lane. The
    older `lane_reset` and `power_fail` commands still wait 1 ms for the
    busy bit and then go on rather than fail. The check that the latch has
    cleared once both busy bits are low was never seen to fail, and no
    READ frame cut by a lane clear (zero payload, inverted ICRC) is seen at
    the pins, because a lane reset now lets every started frame finish.
34. Verilator 5.046 keeps the string locals of an inlined task at module
    level, shared by every process that runs the task. The bench's
    `run_traffic` shares its `operation` string between the two ports'
    streams and is safe only because nothing waits between setting and
    using it.
35. CI takes 22.7 minutes from a fresh clone (commit 50abe12), against the
    20 minutes aimed at. The planted faults take 22.5 of them: each of the
    twelve rows builds the bench that catches it on its own copy of the
    design, and F011 and F012 build the whole top-level bench for the flush
    wait check. The 34 short scenarios take 12.6 minutes.
36. The first packet of a READ waits for the READ packets of other QPs
    fetched before it, because a lane sends its READ packets in fetch
    order. The beadwork-rnic Specification, section 11.1, bounds that wait
    at 11 packets of 1,024 bytes, up to about 98 µs of wire time, from the
    read engine's return FIFO (four such packets), its round robin (one
    packet of each of three other READs) and the transmit FIFO with the
    frame being built (four). The bound is derived from those sizes alone,
    and no scenario or unit bench checks it.
