==============
Planted Faults
==============

1 Design
========

CI plants known faults in copies of the design and fails unless the checks
of the project catch every one of them. The faults are listed in the fault
table ``tests/faults/table.csv``. Each row names one line of one file, an
operator that changes that line and the make target that must fail once the
line is changed. ``tools/faults.py`` draws new rows at random and plants the
rows one at a time in copies of the repository.

The columns of the table are listed below.

============== =================================================================
Column         Content
============== =================================================================
``id``         row name, ``F`` and a running number, never reused
``file``       path of the file in the repository when the row was drawn
``anchor``     the original text of the line, without leading and trailing blanks
``occurrence`` index of the line among the lines of the file with the same text, from 0
``operator``   name of the operator from section 2
``argument``   the place and the exact change, in the operator's format
``check``      make target that must fail with the fault planted
``status``     ``active``, ``equivalent`` or ``removed``
``reason``     why a row is equivalent or removed, empty for an active row
``draw``       the seed of the draw that added the row
============== =================================================================

2 Operators
===========

The operator list is fixed. An operator changes one token or one field of a
single line and leaves the rest of the line as it was. The operators for
SystemVerilog files are listed below. They see only the code of the line and
never a comment or a string.

==================== ========================================================== ============================
Operator             Change                                                     Argument
==================== ========================================================== ============================
``invert_condition`` ``if (x)`` becomes ``if (!(x))``                           index of the ``if``
``swap_relational``  one of ``<``, ``<=``, ``>``, ``>=``, ``==``, ``!=`` is      index, operator, replacement
                     replaced by another of the six
``off_by_one``       an integer literal is increased or decreased by one        index, literal, new literal
``plus_one_to_zero`` ``+ 1`` becomes ``+ 0``, keeping the size and base         index
``swap_ternary``     ``c ? a : b`` becomes ``c ? b : a``                        index of the ``?``
``stick_bit``        the right-hand side of a one-bit assignment becomes         ``1'b0`` or ``1'b1``
                     ``1'b0`` or ``1'b1``
``drop_term``        one operand of ``&&`` or ``||`` is removed with its         index, operator, side
                     operator
==================== ========================================================== ============================

A ``<=`` outside every bracket is a non-blocking assignment, so
``swap_relational`` never changes it. ``off_by_one`` leaves bit selects,
replication counts, cast widths and delays alone, and it never takes a sized
literal outside its width. ``stick_bit`` applies only to a statement that
ends on its line and whose target is declared in the same file as a plain
one-bit ``logic``, ``wire``, ``reg`` or ``bit``. ``drop_term`` removes a whole
operand by precedence, so in ``a || b && c`` the right operand of ``||`` is
``b && c``. An operand that may continue on the next line is not taken.

The operators for constraints and flow settings are listed below.

==================== ============================ ========================================== ==================
Operator             Files                        Change                                     Argument
==================== ============================ ========================================== ==================
``change_frequency`` LPF                          a ``FREQUENCY`` value is scaled by 0.9      old, new value
                                                  or 1.1
``change_io_type``   LPF, pin table               ``IO_TYPE`` becomes another of LVCMOS18,   old, new type
                                                  LVCMOS25 and LVCMOS33
``move_pin``         LPF, pin table               a ``LOCATE`` site moves to an unused pin   old, new pin
                                                  of the same bank
``remove_option``    make fragments, Tcl scripts  one command option is removed              index, option
==================== ============================ ========================================== ==================

``move_pin`` takes the banks and pins of the CABGA554 package from the
Trellis database, so it stays inside the bank voltage and is caught only by
a check that knows the pin plan. ``remove_option`` takes an option only when
it carries its own value (``--name=value``, ``+name=value``) or is followed
by another option or the end of the command, because removing the flag of a
separate value would leave a stray argument.

3 Drawing Rule
==============

A draw is made with the command below. The files are chosen so that the
named check can see a fault in them, and the lines are drawn at random. A
pattern may end in ``:FIRST-LAST``, which limits the draw to those lines of
the files it matches, for a check that sees only part of a file.

.. code-block:: text

   make faults-draw FAULTS_SEED=S FAULTS_COUNT=N FAULTS_CHECK=TARGET FAULTS_FILES='GLOB[:FIRST-LAST] ...'

The script lists every code line of the files on which at least one operator
applies, leaving out lines that any row of the table already names. It seeds
Python's ``random.Random`` with S, samples N lines without replacement,
then picks one operator among those that apply to each line and one argument
among that operator's places and changes. The candidates are listed in file
and line order, so the same table, files and seed always give the same rows.
A seed is used once. The script refuses a seed that an earlier draw has used,
a file that git does not track and a target that make does not know.

The draws made so far are listed below.

==== ============================================= ==== ========================= ============
Seed Files                                         Rows Check                     Added
==== ============================================= ==== ========================= ============
1    ``rtl/roce/*.sv``                             3    ``roce-test``             F001 to F003
2    ``constraints/pins.lpf constraints/pins.csv`` 1    ``pinplan-check``         F004
3    ``constraints/clocks.lpf``                    1    ``faults-clock-check``    F005
4    ``rtl/sram/atomic_engine.sv``                 1    ``sram-atomic-test``      F006
5    ``rtl/read/read_engine.sv``                   1    ``read-test``             F007
6    ``rtl/tracker/result_cache.sv``               1    ``sequencer-atomic-test`` F008
7    ``rtl/read/read_engine.sv``                   1    ``read-test``             F009
8    ``rtl/tracker/result_cache.sv``               1    ``sequencer-atomic-test`` F010
9    ``rtl/mgmt/mgmt_statistics.sv:193-220``       1    ``tb-flush-waits``        F011
10   ``rtl/mgmt/mgmt_statistics.sv:179-191``       1    ``tb-flush-waits``        F012
==== ============================================= ==== ========================= ============

Seeds 7 and 8 replace the rows of seeds 5 and 6, which are equivalent.
Seed 9 draws from the flush wait binning and seed 10 from the update of
the flush wait maximum, the two parts of the statistics block that the
top-level bench checks against the pins. The event counters of the same
file are not read by that bench.

4 Table Rules
=============

The table is committed before any run. ``faults.py check`` refuses to run
while the table is untracked or differs from the committed version.

A draw only appends rows and never rewrites one. A row leaves the active
set only when its fault does not build, or when the logic of its line is
deleted. It then stays in the table with status ``removed`` and the reason.

When the line of a row moves, the same fault follows it. A line that moves
within its file is found by its anchor text. When the file is moved or
renamed, or the line moves to another file, the anchor is searched for in
every tracked file of the same kind, and the row is planted where it is
found. When the line itself is rewritten or renamed, the anchor no longer
matches, and the check stops with an error that names the row. The row is
then updated by hand to the new text of the line, with the same operator
and an argument that makes the same change.

A fault that is shown to be equivalent, so that no test can tell it from
the design, stays in the table with status ``equivalent`` and the reason,
and a new draw with a new seed replaces it.

5 Checks
========

5.1 Procedure
-------------

``make faults-check`` first runs the self-test of the operators, then
plants the table. A run that cannot be completed fails. The steps are as
follows.

1. The table must hold at least three active rows, at least one of them in
   ``constraints/`` or ``flow/``.
2. For every check named by an active row, the repository is copied, as
   listed by ``git ls-files``, into ``build/faults/baseline-<check>``, and
   the check is run there once. Each must pass, because a check that fails
   without a fault would catch every row.
3. For each active row the repository is copied into
   ``build/faults/<id>``. The anchor is located, the operator is applied and
   the row's check is run in the copy with make and a time limit of
   1,200 s, which leaves room for a full build of the top-level bench. Its
   output is kept in ``build/faults/<id>.log``.
4. Each row is given one of the verdicts below, and the run ends with a line
   of the form ``faults: N passed, N failed``. Any row that is not caught
   fails the run.

The checks of step 2 and then the rows of step 3 run three at a time
(``FAULTS_JOBS``), each in its own copy, and the results are printed in
table order.

The verdicts are decided as follows.

=========== ====================================================================
Verdict     Condition
=========== ====================================================================
CAUGHT      the check failed and one of its tests reported a failure
            (``N passed, M failed`` with M above zero), or the check failed
            with a compiler or lint message at the planted line
ESCAPED     the check passed with the fault planted
ERROR       the check timed out, crashed, or failed with no test failure and
            no message at the planted line, or the anchor could not be
            found or the operator no longer applies
=========== ====================================================================

A single row is planted with ``tools/faults.py check --row F001``.

5.2 Checks of the rows
----------------------

The checks named by the rows are listed below.

======================== ================================================================
Check                    What it compares
======================== ================================================================
``roce-test``            test-case generator, lint and testbenches of ``roce_rx`` and
                         ``roce_tx``, frames checked against the Python packet model
``pinplan-check``        pin table rules against the Trellis database, and the LPF and
                         pin document against the table
``faults-clock-check``   every ``FREQUENCY`` of ``constraints/clocks.lpf`` against the
                         clock plan
``tb-flush-waits``       the flush wait words of the statistics block read over the SPI
                         link against the FLUSHes answered at the pins, on the whole
                         design in the top-level bench (Top-Level Testbench, section 3.7)
======================== ================================================================

``faults-clock-check`` runs ``tools/check_constraints.py``. It was added
because the timing check of the flow compares nextpnr with the LPF only, so
a wrong frequency in the LPF would pass every other check. It reads the clock
table of the Clock and Reset Plan, section 1, and the reference frequency
from the same section. A receive clock is constrained at its fastest rate,
125 MHz plus 100 ppm, which is 125.0125 MHz. The ports ``rgmii0_rxc`` and
``rgmii1_rxc`` are compared with ``rx_clk[0]`` and ``rx_clk[1]``, and
``clk_ref_25`` with the reference. Every clock of the plan must be
constrained and every constraint must be in the plan. I/O types are not
compared here, because ``pinplan-check`` already requires the LPF to match
the pin table.

6 Results
=========

The table was committed with rows F001 to F005 before any of them was
planted. ``make faults-check`` then passed in 2 min 43 s of wall time, with
the self-test at 88 passed and 0 failed and every baseline check passing.
The rows gave the results below.

==== ======================== ============================================ ====================== =============================
Row  Line                     Change                                       Check                  Result
==== ======================== ============================================ ====================== =============================
F001 ``roce_rx.sv`` 248       IPv4 length minimum ``16'd44`` to ``16'd45`` ``roce-test``          CAUGHT, 233 passed, 615 failed
F002 ``roce_tx.sv`` 253       ``staged_valid <= 1'b0`` stuck at ``1'b1``   ``roce-test``          CAUGHT, TX testbench time-out
F003 ``roce_rx.sv`` 97        ``info.atomic`` of the atomics set to 0      ``roce-test``          CAUGHT, 2838 passed, 11 failed
F004 ``pins.csv`` 62          ``sram0_cen_n`` from LVCMOS18 to LVCMOS25    ``pinplan-check``      CAUGHT, 8 passed, 1 failed
F005 ``clocks.lpf`` 15        ``tx_clk`` from 125 MHz to 137.5 MHz         ``faults-clock-check`` CAUGHT, 7 passed, 1 failed
==== ======================== ============================================ ====================== =============================

F002 was caught by the global time-out of the TX testbench, which counts
as a failed test and prints the closing line.

Rows F006 to F008 were drawn for the atomic engine, the read engine and
the result cache and committed before their first check. In the CI run of
commit 96d6777 F006 was caught by ``sram-atomic-test`` (57 failed), while
F007 and F008 passed their checks. Both are equivalent. F007 narrows the
cast of a one-bit increment that the sum widens again, and F008 lets a fill
start in the cycle of a reservation, which shares no memory port with it,
because the fill first writes three cycles later and a reservation waits
while a fill runs. They stay in the table as ``equivalent`` with these
reasons. F009 and F010 were drawn in their place, committed, and caught by
``read-test`` (14 failed) and ``sequencer-atomic-test`` (1,068 failed).

Rows F011 and F012 were drawn with seeds 9 and 10 from the line spans of
the flush wait binning and of the maximum update, and committed before
their first check. ``tools/faults.py check --row F011 --row F012`` then
passed in 21 min of wall time on a loaded machine, with the results below.

==== =============================== ============================================ =========================
Row  Line                            Change                                       Result
==== =============================== ============================================ =========================
F011 ``mgmt_statistics.sv`` 219      bin register loop from port 1, so every      CAUGHT, 0 passed, 3 failed
                                     FLUSH of port 0 counts in global word 0
F012 ``mgmt_statistics.sv`` 189      maximum update inverted, so the maximum      CAUGHT, 0 passed, 3 failed
                                     takes the zero wait of the idle cycles
==== =============================== ============================================ =========================

Under F011 every scenario reported persistence FLUSHes of port 0 that fit
no counted word, global counts that belong to no answered FLUSH and a
maximum above the highest counted word. Under F012 every scenario reported
a maximum of zero below the highest counted word on both ports. The bench
was built in 515 s in the baseline copy and in 482 s and 128 s in the
copies of F011 and F012. Only the last took most of its units from
ccache. The precompiled header that Verilator builds is part of the key of
every unit, and GCC does not write it alike twice, so a copy finds its
units only when it takes the header itself from the cache and the units
were stored with that header. The baseline ran beside another build of the
bench, which left the cache in that state only for F012.

``make faults-check`` with every row then passed with 11 passed and 0
failed, in 37 min 24 s with the checks one at a time, of which the
baseline build of ``tb-flush-waits`` and its two rows took 27 min. Run
three at a time it passed again in 13 min 32 s. In that run the baseline
bench came whole from a ccache filled by an earlier build of the same
sources (19 s), F012 took 127 s to build and F011, whose units the cache
did not hold, 545 s. A run with an empty cache, as in CI, adds about
eight minutes for the baseline build, which was not measured in a full CI
run.

Each check was also shown to fail on a bad input. The results are listed
below.

=============================================== ================================================= ==============================
Check                                           Bad input                                         Result
=============================================== ================================================= ==============================
``faults.py --self-test``                       ``swap_ternary`` returning its arms unswapped     85 passed, 3 failed
``faults.py --self-test``                       line spans ignored by the candidate search        91 passed, 1 failed
``faults.py check``                             the F005 change with ``pinplan-check`` as its     ESCAPED and ERROR, 0 passed, 2 failed
                                                check, and a row whose anchor is in no file
``faults.py check``                             a table that is not committed                     refused, 0 passed, 1 failed
``check_constraints.py``                        ``core_clk`` at 99 MHz in a copy of the LPF       7 passed, 1 failed
``check_constraints.py``                        receive clocks at 125 MHz without the 100 ppm     6 passed, 2 failed
=============================================== ================================================= ==============================

The second ``check`` run used a trial table kept outside the repository and
a copy of the script that skips the commit test. Its ESCAPED row also shows
that ``pinplan-check`` cannot see a clock frequency, which is why the clock
check exists.

A sample of 60 faults drawn at random over every place that the SystemVerilog
operators find in ``rtl/roce`` was linted with Verilator, and all 60 built.
