===========================
beadwork-rnic Release Flow
===========================

1 Design
========

A release is judged by one make target, ``make release``, which runs the
full-size work that CI leaves out. It synthesizes the design once, places and
routes it on four seeds side by side, checks hold and the routed delay of
every SRAM read input, checks every clock crossing against the routed
delays, measures the line coverage of the testbench, runs the basic
scenario on the synthesized netlist, checks that the normal, coverage and
netlist builds of the bench offer the same traffic, makes a short
four-state run in Icarus,
runs the full-length line-rate scenario and packs the bitstream. Each bar is
a make target of its own that exits with a non-zero status when its bar is
not met or cannot be checked, so a bar can also be run alone.

``make release`` writes every output below ``build/release/`` and ends with
``build/release/summary.txt``, which holds one line per bar. A bar is
reported as met, not met or not checked. A bar that could not be checked is
never reported as met, and the release is made only when every bar is met.

The targets are listed below. ``make release`` starts the bars that need no
netlist at once, beside synthesis. After synthesis it runs place and route,
hold, SRAM read capture, crossings and packing in turn, and beside them the
pin check and the netlist smoke test followed by the traffic comparison.

=========================== ===================================================================
Target                      Bar
=========================== ===================================================================
``release-synth``           synthesis of ``flow/design.f`` into ``build/release/synth/``
``release-pnr``             every clock met on the committed seed and on one of three others
``release-hold``            hold met on the committed seed and one other, each probe as expected
``release-capture``         every SRAM read input within the budget's pad-to-flop figures on the
                            committed seed and one other, and ``release-capture-test`` passed
``release-pins``            every port has its pin and I/O standard
``release-crossings``       every clock crossing listed, synchronized and bounded when routed
``release-netlist``         basic scenario passes on the synthesized netlist
``release-traffic``         same traffic in the normal, coverage and netlist builds
``release-pack``            bitstream of the committed seed packs
``release-crossings-test``  crossing check passes a clean design and catches planted faults
``release-coverage``        short scenarios cover at least 90 % of the design's lines
``release-four-state``      no unknown top-level or lane control output after reset
``release-four-state-test`` four-state bench passes a clean design and catches a planted unknown
``release-long``            full-length runs hold line rate on both ports
``release-budgets``         every port under an interface timing budget, or listed as untimed
=========================== ===================================================================

2 Clean Checkout
================

A release must be run on a clean checkout of a commit, because every figure
in the summary must belong to that commit. ``make release`` stops at once
when ``git status --porcelain`` reports any change. Given ``RELEASE_DIRTY=1``
it runs every bar on the modified tree, and the summary then states that the
run is not a release. The first line of the summary names the commit.
Releases and other full-size runs are started as ``make clone-release`` or
``make clone-design``, which clone HEAD into ``build/clone/`` and run the
target there, so that no edit made in the working tree during the run can
reach it.

The whole of ``build/release/`` is removed before the bars run, so no output
of an earlier run can be taken for a result. The single targets reuse a
synthesis whose inputs have not changed, by the content hash of
``flow/stage.py``.

3 Bars
======

3.1 Place and route
-------------------

The netlist of ``release-synth`` is placed and routed four times, on the
committed seed (``FLOW_SEED`` of ``flow/flow.mk``) and on the next three
seeds that differ from it. The four nextpnr-ecp5 processes run side by side
with one thread each, each in its own folder ``build/release/seed-N/``, and
with the device, LPF files, pre-place script and placer of the normal flow.
A post-route script also writes the routed delay at every clock pin
(section 3.2).
Neither ``--timing-allow-fail`` nor ``--lpf-allow-unconstrained`` is given.
Each seed is then judged by ``flow/check_timing.py``, which fails on any
nextpnr error, any clock without its LPF constraint and any clock that misses
its frequency. A seed is cut off after 90 minutes.

``tools/release_summary.py`` prints the maximum frequency of every clock on
every seed beside its constraint, and writes the table to
``build/release/pnr_summary.txt``. The setup bar is met only when the
committed seed and at least one of the other three meet every clock.

A design that reads no SRAM data has no read capture flops, and the
pre-place script then stops nextpnr. ``FLOW_CAPTURE=absent`` lets such a
design be placed and routed as in the normal flow, without the capture
bound. The setup bar is then reported as not checked, whatever the seeds
achieve, and row P01 of the crossing table fails.

3.2 Hold
--------

nextpnr-ecp5 0.11.1 reports no hold result, but its JSON report with
``--detailed-timing-report`` gives the minimum and the maximum arrival at
every register input. An arrival is measured from the clock edge at the
clock's source and holds the routed delay to the launching flop's clock pin
and its clock-to-output delay. The post-route script
``tools/clock_delays.py`` writes the routed delay at every clock pin of a
seed to ``clock_delays.json``. ``tools/hold_check.py`` computes the slack of
every input whose launching and capturing clock are the same as its minimum
arrival, less the routed delay to the capturing clock pin, less the largest
hold time of that input pin in the Trellis timing database for speed grade
8, less an assumed skew of 0.30 ns within one clock. nextpnr gives every pin
of the global network a clock delay of zero, so on the design's global
clocks the assumed skew is the only skew counted. For the ODDRX1F data
inputs, which the database does not list, the figure of the output register
of the same cell is used.

The check rejects a report by one of the rules below. A report that cannot
be read, lacks a section or holds an entry that cannot be parsed, and an
input whose hold time or clock pin delay is unknown, stop the check, and
such a report is never counted as met.

============== ==========================================================================
Rule           Rejects
============== ==========================================================================
``same-clock`` an input whose launching and capturing clock are the same, with a
               negative slack
``derived``    an input whose capturing clock nextpnr derives from its launching clock
               through logic, whatever its slack, because the report does not bound the
               skew between the two
============== ==========================================================================

Inputs on crossings between unrelated clocks are left to the crossing check.
Inputs launched on the opposite edge of their own clock have half a period
of hold margin and are counted in the output.

``release-hold-probe`` routes the three probe designs of ``tests/cases/``
below, each with its clock pin delays.

======================== ==================================================== =============
Probe                    Design                                               Slack before
                                                                              skew
======================== ==================================================== =============
``hold_probe.sv``        capture clock is the launch clock delayed through    not bounded
                         eight LUTs
``hold_probe_skew.sv``   two flops one tile apart on a clock that stays on    0.264 ns
                         fabric routing
``hold_probe_ram.sv``    a flop on the slice nearest to a block RAM's CSB0    0.116 ns
                         pin, on a global clock
======================== ==================================================== =============

In ``hold_probe_skew.sv`` nextpnr routes the clock to the launching flop in
1.442 ns and to the capturing flop in 1.854 ns. The minimum arrival at the
capturing flop's M input is 2.349 ns and its hold time is 0.231 ns, so the
slack before skew is 2.349 − 1.854 − 0.231 = 0.264 ns. In
``hold_probe_ram.sv`` both clock pins are on the global network, the
minimum arrival at CSB0 is 0.413 ns and its hold time is 0.297 ns, which
leaves 0.116 ns. Both figures are those of the probes as
``release-hold-probe`` routes them on seed 1. ``release-hold`` checks the
probes as follows. With ``--expect-violation`` the check passes only when
the named rule rejects the probe and no other rule or stop is seen.

======================== ========== ==================================
Probe                    Skew       Expected
======================== ========== ==================================
``hold_probe.sv``        0.30 ns    rejected by ``derived`` alone
``hold_probe_skew.sv``   0.30 ns    rejected by ``same-clock`` alone
``hold_probe_ram.sv``    0.30 ns    rejected by ``same-clock`` alone
``hold_probe_skew.sv``   0.25 ns    met
``hold_probe_ram.sv``    0.10 ns    met
``hold_probe_ram.sv``    0.15 ns    rejected by ``same-clock`` alone
======================== ========== ==================================

The first three rows show that each rule alone rejects a probe at the skew
that the design must meet, and that the same-clock rule does so on a
global clock as well as on a fabric one. A rejection at one skew and a pass
at a lower one hold the slack that the check computes between the two
skews. For the fabric pair this catches an error of more than 0.036 ns
upwards or 0.014 ns downwards, and for the block RAM one of more than
0.034 ns upwards or 0.016 ns downwards. The fabric pair exercises the
capturing clock pin delay, which is zero on a global clock, and the block
RAM probe a hold time from the RAM entry of the database. The second flop
of the block RAM probe, on the same clock with positive slack, makes sure
that the check keeps the worse of two inputs.

The probes do not show that the assumed skew is right. Every clock pin of
the design is on the global network (the seven clock nets of the release
place and route of commit 4ee6636 have 36,908 clock pins, all with a routed
delay of zero), so its hold result rests on the assumed 0.30 ns alone,
which no routed figure confirms. Errors in the check smaller than the windows above, such as the
smallest hold time of the database taken instead of the largest (0.035 ns
less for the M input), are not caught.

``release-hold`` then checks the four seeds. The hold bar is met when every
probe ends as expected and the committed seed and at least one other meet
hold on every clock.

3.3 SRAM read capture
---------------------

Each DQ input is captured by a fabric flop that the pre-place script binds
beside its pad, and nextpnr does not time the path from a pad to that flop.
The read window of the beadwork-rnic Interface Timing Budgets, section 3.3,
takes the routed delay of that path from the earliest and latest figures of
its row "Pad to capture flop, routed". ``tools/capture_check.py`` reads both
figures from the budgets themselves, finds the pad of every bit of
``sram0_dq`` and ``sram1_dq`` in the routed netlist ``routed.json`` of a
seed, and takes the delay from the pad to its flop on ``sram_capture_clk``
from the ``detailed_net_timings`` section of the seed's report. It fails
when a read input has no capture flop, when its delay lies outside the two
figures, and when a section, a port, a pad or the budget row is missing or
a report entry cannot be parsed.

Parity is not checked on reads, so the ninth bit of each byte lane
(``sram0_dq`` and ``sram1_dq`` bits 8, 17, 26 and 35) has no capture flop.
The check is given these eight inputs as unread, reports them as not
checked, and fails when one of them is captured after all. The other 64
inputs are checked, and each seed writes the figure of every one to
``build/release/seed-N/capture.txt``.

``release-capture-test`` plants faults in copies of the committed seed's
report and of the budgets and runs the check on each. It passes only when
every case below fails with the expected message. The check's pass on a
clean report is the bar itself.

========== ============================================================ ===========================
Case       Input                                                        Expected
========== ============================================================ ===========================
long       the longest route of the seed made 0.60 ns longer            fail, that input above
                                                                        the budget
tight      budget row with the latest figure set to 0.50 ns             fail, above 0.50 ns
short      ``sram0_dq[0]`` set to 0.10 ns                               fail, below the budget
missing    the report entry of ``sram0_dq[16]`` removed                 fail, no capture flop
unparsed   a delay of ``sram1_dq[0]`` replaced by text                  fail, cannot parse
section    report without ``detailed_net_timings``                      fail, missing section
port       a port ``sram2_dq`` that the design does not have            fail, no port
row        budgets without the pad-to-flop row                          fail, no row
parity     ``sram1_dq[35]`` not listed as unread                        fail, no capture flop
captured   ``sram0_dq[0]`` listed as unread                             fail, listed but captured
========== ============================================================ ===========================

``release-capture`` runs the test and then the check on the four seeds. The
capture bar is met when the test passes and the committed seed and at
least one other keep every read input within the figures of the budget
row. With ``FLOW_CAPTURE=absent`` the bar is not checked and fails.

3.4 Pins
--------

``flow/pinplan.py check --netlist`` compares the top-level ports of the
synthesized netlist with the pin table ``constraints/pins.csv``, from which
the LPF with every site and I/O standard is written. It fails when the
netlist and the table differ by a port, when a pin is used twice or is not a
pin of the package in the Trellis database, when a bank rule of the pin plan
is broken, and when ``constraints/pins.lpf`` no longer matches the table.

3.5 Clock crossings
-------------------

Every crossing of the design is listed in ``constraints/crossings.csv``,
which is the only list of crossings in the repository. Its columns are given
below.

=============== ==========================================================================
Column          Meaning
=============== ==========================================================================
``id``          row name, used by the reports and by a guard reference
``from``        launching clock, as named in ``constraints/clocks.lpf``
``to``          capturing clock
``source``      cell name pattern of the launching flop or memory, ``*`` for any text
``destination`` cell name pattern of the first capturing flop
``method``      ``sync``, ``gray``, ``memory``, ``reset`` or ``phase``
``logic``       ``none``, or ``allowed`` where logic may sit before the first flop
``guard``       for a memory row, the Gray row whose pointer guards the read
``bound``       ``fast``, ``destination`` or a figure in ns
``carries``     what the crossing carries
=============== ==========================================================================

``tools/crossings.py`` reads the synthesized JSON netlist and follows every
data, enable and reset input of every flop, block RAM port and distributed
RAM write port back through the combinational cells to the flops and
memories that drive it. A path whose source is clocked by another clock net
than its destination is a crossing. A block RAM written on one clock and
read on the other, and a distributed RAM read into a flop of another clock,
are crossings as well. Every crossing must match exactly one row, by its two
clocks and its two cell names. The methods are checked as follows.

=========== ==============================================================================
Method      Requirement
=========== ==============================================================================
``sync``    The destination is a flop whose output net carries ``async_reg`` and feeds
            only flops of its own clock, without logic.
``gray``    As ``sync``, and the row must also have ``logic`` set to ``none``, so the
            bus runs register to register.
``memory``  The source is a memory read. The guard row must match a crossing of the
            same instance, the text taken by the first ``*`` of both patterns.
``reset``   The crossing enters only the LSR input of a flop marked ``async_reg``, the
            asynchronous assertion of a reset synchronizer.
``phase``   Clocks of one PLL at a fixed phase. Only the routed bound applies.
=========== ==============================================================================

A crossing that no row matches, a row that matches no crossing, a crossing
that breaks its method and any logic before the first flop of a row whose
``logic`` is ``none`` fail the check. The second stage of a synchronizer is
recognized by its wiring, because synthesis renames it and drops its
attribute.

The routed part reads the JSON report of each seed, which must hold the
``fmax``, ``critical_paths`` and ``detailed_net_timings`` sections. The
arrival time at each crossing's destination, launched on its source clock,
must stay within the bound of its row, and the worst path of every pair of
clocks must end at a listed crossing. nextpnr times a RAM read only in the
read clock and gives an asynchronous reset assertion no capture edge, so
memory and reset rows may go untimed, and the report says so. A missing
section, a line that cannot be parsed and a report that cannot be read fail
the check.

The bounds come from the clock periods of ``constraints/clocks.lpf`` less a
margin of 0.5 ns. The margin covers what a routed delay from nextpnr leaves
out, namely 0.3 ns of skew on the primary clock network, 0.1 ns of PLL
jitter and 0.1 ns of flop setup, the same figures as section 3.3 of the
interface timing budgets. A Gray-coded value moves at most one step per
source clock, so it is sampled correctly as long as all of its bits arrive
within one source period. Its arrival within one destination period keeps
the sampled value no more than one cycle old, as the credit and sequence
arithmetic assumes. ``fast`` therefore takes one period of the faster clock
less the margin. A single synchronized level needs only to arrive within one
period of its destination clock, which is ``destination``. The bounds of the
current table are listed below.

====================================== =========== ===============
Clocks                                 ``fast``    ``destination``
====================================== =========== ===============
``rgmii0_rxc``, ``rgmii1_rxc`` to core 7.50 ns     10.61 ns
core to ``rgmii0_rxc``, ``rgmii1_rxc`` 7.50 ns     7.50 ns
``tx_clk`` to core                     7.50 ns     10.61 ns
core to ``tx_clk``                     7.50 ns     7.50 ns
``sram_clk`` to core                   6.17 ns     10.61 ns
core to ``sram_clk``                   6.17 ns     6.17 ns
====================================== =========== ===============

Row P01, from ``sram_capture_clk`` to ``sram_clk``, has the fixed bound of
5.3 ns that section 3.3 of the interface timing budgets derives.

The check does not prove that a Gray row carries a Gray code. That rule is
asserted in simulation by the counters themselves and by the bench's Gray
step checkers.

``release-crossings-test`` shows that the check works. It synthesizes
``tests/cases/crossing_planted.sv``, a two-clock design with a synchronized
level and a synchronized Gray count, in three variants, routes the clean one
and runs the six cases below. The test passes only when each case ends as
expected.

================= ======================================================= ==================
Case              Input                                                   Expected
================= ======================================================= ==================
clean             clean netlist and its routed report                     pass
unsynchronized    ``async_reg`` removed from the Gray synchronizer        fail, not a
                                                                          synchronizer
unlisted          an extra binary bus sampled by the other clock          fail, unlisted
bound             the Gray row bound set to 0.5 ns                        fail, bound
section           routed report without ``detailed_net_timings``          fail, missing
                                                                          section
unparsed          a table row with four fields                            fail, cannot run
================= ======================================================= ==================

3.6 Line coverage
-----------------

The top-level testbench is built again with ``--coverage-line`` into
``build/release/coverage/``, from the same sources and options as
``make tb-build``. Its main, ``tb/coverage/coverage_main.cpp``, writes the
coverage data also when a scenario fails. The default main of
``--binary`` exits on ``$fatal`` before it writes, so a failed run would
count as if it had hit nothing. The short scenarios of ``make tb-short`` run
three at a time, each with its own data file, and ``verilator_coverage``
merges them into one lcov file. The bar also fails when any scenario does
not pass, because the coverage of a failed run is not a result.

``tools/coverage_report.py`` counts the lines that carry a Verilator line
coverage point, one for each block of statements and each branch, in the
files under ``rtl/`` that ``flow/design.f`` names. It fails when fewer than
90 % of them were hit. No line of these files is excluded. A design file
that the bench was not built from fails the check. A file with no coverage
point, such as a package of types and parameters, is listed with no lines. Files under ``rtl/`` that the design
does not use, which is the skeleton core alone, are listed and not counted.
The testbench, its models and the ECP5 cell models are outside ``rtl/`` and
are never counted. The lines never hit are written to
``build/release/coverage/missed.txt``.

3.7 Netlist smoke test
----------------------

The JSON netlist of ``release-synth``, which is the one that is placed and
routed, is written as Verilog with ``write_verilog -noattr``. The testbench
is built on it with the cell models below, none of which is copied into the
repository.

============================================ ========================================================
Model                                        Cells
============================================ ========================================================
``cells_sim.v`` of ``yosys-config --datdir`` LUT4, PFUMX, L6MUX21, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4
``tb/models/ecp5_cells.sv``                  EHXPLLL, IDDRX1F, ODDRX1F, OFS1P3DX, BB, USRMCLK
``tb/netlist/trellis_io_model.sv``           TRELLIS_IO
``tb/netlist/dp16kd_model.sv``               DP16KD at widths 9, 18 and 36, written through port A
``tb/netlist/mult18x18d_model.sv``           MULT18X18D without registers
============================================ ========================================================

``cells_sim.v`` is read with ``NO_INCLUDES`` defined, so that its own BB and
flop wrappers do not clash with the bench models. Two of its cells cannot
be used. Its DP16KD declares the parameters only and has no behaviour, and
its TRELLIS_IO compares the tristate input with ``1'bz``, which Verilator
rejects at the top level. The project's models of both are read first, and
Verilator ignores the later declarations. Yosys has no model of MULT18X18D.
Each project model stops the run with ``$fatal`` on a setting or a use that
it does not cover. Synthesis also writes every EHXPLLL parameter, while the
PLL model of the bench declares only those that ``beadwork_top`` sets. The
16 others hold their default values and are removed with ``setparam`` before
the netlist is written.

The bench watches probe points inside the design and binds a Gray step
checker to every instance of each Gray-coded module, while the netlist has
only flattened names and no modules. ``tb/netlist/netlist_probes.py``
therefore writes a probe header for the netlist from ``tb/top/probes.svh``.
It renames each probe, finds the instances of each bound module by the
source file of the flops behind its Gray signal, and fails when a probed or
bound signal was removed or renamed by synthesis. Two exceptions are named
in the recipe, and the script fails when either no longer matches. The
atomic flag of the dispatch probe, which nothing in the design reads, is
given with ``--absent``. The header ties it low and sets
``TB_PROBE_DISPATCH_ATOMIC_BOUND`` low, and the script fails when the probe
header has no such define. The ordering checker then leaves the flag
unchecked and judges each atomic at the SRAM pins, by the read of its pair
and rule 2 applied at that read (beadwork-rnic Testbench, section 4.5).
The Gray checker of the read return FIFO's fetch pointer is not bound,
because the FIFO's write side never tests for full and synthesis removes
that pointer's crossing.

The basic scenario runs with ``+traffic_digest`` and must pass. It sends
WRITEs and FLUSHes of both placement types on both ports, a FETCH ADD, a
COMPARE SWAP that succeeds and one that fails, and an ATOMIC WRITE behind
pending FLUSHes of other QPs, and a retry of an atomic on each port, which
the result cache answers. The bar also requires that the checker's summary
counts at least one atomic read at the SRAM pins, so a run in which the pin
check never matched a read cannot pass.

3.8 Same traffic in every build
-------------------------------

``release-traffic`` runs ``make tb-traffic`` with its builds in
``build/release/traffic/`` (beadwork-rnic Testbench, section 6.5). The
normal and the line coverage build each run ``top_basic``,
``top_atomic_retry``, ``top_load`` and ``top_lane_reset`` with
``+traffic_digest``, and ``tb/top/traffic_digest.py`` compares the frames
that each port offers in the two builds. The ``top_basic`` digest of the
netlist smoke test is compared with the normal build's as well, and the bar
fails when the netlist log is missing, so it runs after
``release-netlist``. A copy of ``top_basic`` with another seed must be
reported as different. ``top_basic`` refuses no request and resets no lane,
so the traffic it offers does not depend on the response times of the
design, and a difference between the RTL and the netlist comes from the
bench.

The comparison is left out of CI, which already runs close to its aim of
twenty minutes, because it needs a line coverage build of the bench of its
own. That build takes about as long as the normal one, 7 to 12 minutes on
this machine depending on the load.

3.9 Four-state run
------------------

``tb/four_state/tb_four_state.sv`` runs ``beadwork_top`` from its RTL in
Icarus Verilog. It drives the reference and both receive clocks, holds
board reset for 1 µs, reads the ID and STATUS registers over SPI and runs
2 µs more, about 20 µs in all. DQ and MDIO have pull-ups, as an idle bus
would, so only a value driven as unknown shows as X. The checks are given
below.

=============================================== ====================================================
Check                                           Fails when
=============================================== ====================================================
domain resets released                          ``core_rst``, ``sram_rst`` or ``tx_rst`` is still
                                                high 20 µs after board reset ends
no unknown at the end of reset                  a top-level output or lane control is X or Z at
                                                the first core clock edge after the resets end
ID read                                         a MISO bit is unknown or ID is not 4257524Eh
STATUS read                                     a MISO bit is unknown
no unknown after reset                          any of them is X or Z on any core clock edge
=============================================== ====================================================

The lane controls are every valid and ready of the lane's stage interfaces,
the lane reset and clear signals and the SRAM controls of each lane, listed
in ``tb/four_state/lane_controls.svh``. ``release-four-state-test`` runs the
same bench on the skeleton image, once clean and once with ``+plant_x``,
which forces ``mgmt_int_n`` to X for 100 ns after reset. The clean run must
pass and the planted run must fail.

3.10 Full-length runs
---------------------

``release-long`` runs ``make tb-long`` with its build in
``build/release/long/``, the three full-length scenarios of the
beadwork-rnic Testbench, section 6.4. Each fails by itself when a port
falls below its expected rate. The bar is met when the run passes and its
log holds the achieved rate of both ports of every scenario.

3.11 Bitstream
--------------

``release-pack`` runs ecppack on the routed configuration of the committed
seed and writes ``build/release/seed-N/beadwork_top.bit``.

3.12 Interface budgets
----------------------

``release-budgets`` runs ``tools/budget_check.py`` on the pin table and the
beadwork-rnic Interface Timing Budgets. Each interface, found from the port
names (RGMII, SRAM, management SPI, MDIO, configuration flash and the
power-fail input), must have its section, and the section must hold a
table, a figure marked A for assumed and a margin. Every other port must be
named in the section on untimed pins. The check must also fail on a copy of
the budgets in which the MDIO section has lost its assumed marks. It checks
the structure of the budgets, not their figures.

4 Summary
=========

``build/release/summary.txt`` names the commit and gives one line per bar
with its verdict. A verdict of not met refers to the log of its target in
``build/release/bars/``. The last line reads ``all bars met`` only for a
clean checkout on which every bar was met.

Place and route uses four cores, one for each seed, and the full-length
scenario runs on one core with a limit of four hours. The netlist bar
compiles its bench with ten jobs, and the traffic bar builds its two benches
side by side with three compile jobs each. The other bars use at most three
cores.
