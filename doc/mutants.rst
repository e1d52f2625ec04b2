Planted faults
==============

CI plants faults in copies of the tree and fails unless the committed checks
catch each one. The faults are listed in ``tests/cases/mutants.csv``. Each row
names one line of a committed file, the operator applied to it, the line after
the change, the check that must fail and the scope in which the row runs.
``tools/mutants.py`` draws the rows and runs them.

Running the faults
------------------

You run the whole set with::

    make mutants

The target runs ``tools/mutants.py selftest`` and, once the tree is
synthesized, ``tools/mutants.py run --jobs 4`` on every row. The copies of
the ``synth`` and ``pack`` checks take the tree's synthesis along, and the
other copies leave it out.

The ``scope`` column says where a row runs. The rows of scope ``ci`` are the
faults that CI must catch, and ``make ci`` runs them (``make mutants-ci``,
verdict ``mutants``). The rows of scope ``full`` run in ``make full`` only
(``make mutants-full``, verdict ``mutants-full``). They give every unit of the
specification at least two faults, each judged by a unit testbench of one to
ten minutes, so they are kept out of CI to hold it near its twenty minutes.
Both targets start the runner beside synthesis with ``--synthesis-verdict
build/results.txt``, so that only the copies of the ``synth`` and ``pack``
checks wait until synthesis has recorded its verdict. The scope is fixed when
a row is drawn and never follows its status.

======================================  ============================
Command                                 Rows
======================================  ============================
``tools/mutants.py run``                Every row
``tools/mutants.py run --scope ci``     Rows of scope ``ci``
``tools/mutants.py run --scope full``   Rows of scope ``full``
``tools/mutants.py run --rows M010``    The rows named, of any scope
======================================  ============================

The runner copies every file that ``git ls-files`` lists into its own folder
under ``build/mutants/ci/``, ``build/mutants/full/`` or ``build/mutants/all/``
and runs each check once on the unchanged copy. It then makes a fresh copy for each row, applies the row and runs the row's check
in that copy. The checks are the Makefile's own targets, so a fault is judged
by exactly the commands that CI runs. A row is caught when a step that passed
on the unchanged copy fails. A step that already fails on the unchanged copy
(none at present) is printed as a warning and cannot catch a fault, but the
other steps of the check still can.

The baselines run side by side, as many at a time as ``--jobs`` gives (at
most 8), the slowest checks first, and each row starts as soon as the
baseline of its check is known. The lint check runs four modules at a time in
its copy. A row stops as soon as one of its steps that passed on the
unchanged copy records a failure, so a caught lint row takes seconds instead
of a full lint.

The runner prints one line for each row of the run and ends with ``N passed,
N failed``, where a caught row passes. It exits non-zero when any row of the
run is missed or cannot be judged. A run that takes the rows of scope ``ci``
also fails when fewer than three of them can be judged, or when none of those
is in the constraints or the flow settings (``constraints/``,
``tools/pinplan.csv``, ``flow/`` or the Makefile). A run of scope ``full``
fails when none of its rows can be judged. A run of named rows judges only
those rows and skips these counts. A row whose scope is neither ``ci`` nor
``full`` is an error in every run. A check that cannot run fails its rows.
This covers a missing tool, a time-out, a check that does not build on the
unchanged copy and a verdict line that does not parse.

The runner also fails when the committed table is out of date, that is when a
row's recorded status (``caught``, ``missed``, ``gone``, ``unbuildable`` or
``timed-out``)
differs from the verdict of the run. A row that is still ``open`` is only
listed. You write the verdicts back with ``tools/mutants.py run --update``
and commit the table with the change that altered them.

The self-test builds a table of six known rows in
``build/mutants/selftest/`` and runs the runner on it, once for each scope.
Among the five rows of scope ``ci``, a row whose mutated line equals its
original must come back missed, a row with an unknown check must fail, a row
whose text is not in the file must come back gone, an I/O type change in the
LPF must be caught, and a vanished line recorded as caught must be reported
as out of date. That run must leave out the sixth row and exit non-zero with
``1 passed, 4 failed``. The sixth row repeats the I/O type change in scope
``full``, and the run of that scope must report it alone as caught and exit
0 with ``1 passed, 0 failed``. ``tests/tools/test_mutants.py`` checks the
operators, the seeded draw, the choice of rows by scope and the table rules
without running a check.

Checks
------

===============================  ====================================================================
Check                            Command in the copy
===============================  ====================================================================
``tb_eth``                       ``make test-tb TB_ICARUS=tb_eth``
``tb_reset_ctrl``                ``make test-tb TB_ICARUS=tb_reset_ctrl``
``tb_clock_gen``                 ``make test-tb TB_ICARUS=tb_clock_gen``
``tb_top_smoke``                 ``make test-tb TB_ICARUS=tb_top_smoke``
``tb_sdram``                     ``make test-tb TB_ICARUS=tb_sdram``
``tb_secded``                    ``make test-tb TB_ICARUS=tb_secded``
``tb_mem_hub``                   ``make test-tb TB_ICARUS=tb_mem_hub``
``tb_control``                   ``make test-tb TB_ICARUS=tb_control``
``tb_flash``                     ``make test-tb TB_ICARUS=tb_flash``
``tb_result_path``               ``make test-tb TB_ICARUS=tb_result_path``
``tb_tile_scheduler``            ``make test-tb TB_ICARUS=tb_tile_scheduler``
``tb_score_datapath``            ``make test-tb TB_ICARUS=tb_score_datapath``
``tb_score_datapath_verilator``  ``make test-tb TB_ICARUS= TB_VERILATOR=tb_score_datapath_verilator VERILATOR_JOBS=2``
``issue-trace``                  ``make test-issue`` (``tb_issue_unit`` against the cycle model)
``pins``                         ``make pins``
``lint``                         ``make lint``
``synth``                        ``make synth``
``pack``                         ``make synth pack``
``pytest-model``                 ``make test-model``
``pytest-tools``                 ``make test-tools``
===============================  ====================================================================

The ``tb_result_path`` check also builds and runs
``tb_result_path_verilator``, the same bench from power-up zero, because the
Makefile runs it whenever ``tb_result_path`` is in ``TB_ICARUS``. Only the
Icarus compile step counts as a build step there, so a row that breaks only
the Verilator build shows as caught, and its note must be read.

A testbench row whose compile step fails is unbuildable, not caught. The
``issue-trace`` check compiles ``tb_issue_unit`` inside its one step, so a
row of that check that does not compile would show as caught, and its note
must be read.

A testbench row stops at the first log line that begins with ``FAIL``,
because every testbench counts such a line as a failure and exits non-zero
at its end. The runner line-buffers the simulator with ``stdbuf -oL``, and
Python with ``PYTHONUNBUFFERED``, so that the line reaches the log at once.
Without this, the fault in row M002 keeps tb_eth busy for over 300 s instead
of the usual 25 s. The ``issue-trace`` check also stops at an indented
``FAIL`` line, which the comparison prints when the testbench of one stream
fails, because it would otherwise run its other streams to their ends. M011
took 594 s that way on its first run, and then ran past the four times its
baseline that a row may take. You can run every testbench to its end with
``tools/mutants.py run --full``.

Operators
---------

Every operator makes one small textual change that leaves the file readable
by its tool. SystemVerilog operators skip comments, lines with a string
literal and lines inside a block comment. Flow operators skip comments and
``echo`` lines.

====================  =================  ====================================================================
Operator              Files              Change
====================  =================  ====================================================================
``negate-condition``  ``*.sv``           ``if (x)`` becomes ``if (!(x))``
``swap-logic``        ``*.sv``           ``&&`` and ``||`` are exchanged
``flip-equality``     ``*.sv``           ``==`` and ``!=`` are exchanged
``shift-boundary``    ``*.sv``           ``<`` and ``<=``, or ``>`` and ``>=``, inside parentheses
``bump-literal``      ``*.sv``           A literal compared against moves by one
``invert-constant``   ``*.sv``           An assigned ``1'b0``, ``1'b1``, ``'0`` or ``'1`` is inverted
``swap-io-type``      LPF, pin plan      LVCMOS33 and LVCMOS25 are exchanged
``move-site``         LPF, pin plan      A port moves to a free pin of the same bank
``drop-frequency``    LPF                A FREQUENCY line is deleted
``shift-frequency``   LPF                A FREQUENCY value rises by 1 MHz
``change-device``     flow scripts       ``--85k`` becomes ``--45k``
``change-package``    flow scripts       CABGA554 becomes CABGA381
``change-speed``      flow scripts       ``--speed 7`` becomes ``--speed 8``
``drop-flag``         flow scripts       ``-nowidelut``, ``-assert``, ``--pack-only`` or ``-Wall`` is removed
``drop-waiver``       ``flow/lint.vlt``  A ``lint_off`` line is deleted
====================  =================  ====================================================================

Note that ``move-site`` reads the free pins from the Trellis database when a
row is drawn, so drawing those rows needs the database but running them does
not.

Drawing rows
------------

You add rows with a seeded draw, for example::

    tools/mutants.py draw --seed 1 --count 2 --files 'rtl/eth/*.sv' --check tb_eth --scope full

The script collects every line of the tracked files that match the patterns
where at least one operator applies, leaving out lines that already have a
row. It picks the lines with the given seed, then the operator for each line
and the place on the line. New rows are appended with the status ``open``, so
replaying the same draws in the same order on the same tree gives the same
rows.

Where a function shares its file with older logic, you keep the draw to the
lines of that function with ``--lines``, which takes line numbers and ranges
(``--lines 213 217-221 243-270``) and applies them to every file of the draw.
Without it, a draw on the lanes would mostly land on lines of release 1.0.

Only draw from files whose check is committed and runs in CI, and draw a row
of scope ``ci`` only where CI can afford its time. The LPF and
``tools/pinplan.csv`` are checked by ``pins``, and the flow scripts by
``pack`` or ``lint``. Every unit of the specification is drawn from the files
below, with the testbench whose device under test holds them.

====================================  ==================================================================  ===============================
Unit                                  Files                                                               Check
====================================  ==================================================================  ===============================
Issue unit                            ``issue_unit.sv``, ``issue_ring.sv``                                ``issue-trace``
Lane crossbars                        ``lane_crossbar.sv``, ``crossbar_slice.sv``                         ``tb_score_datapath_verilator``
Dot-product lanes                     ``score_lane.sv``, ``lane_multiplier.sv``                           ``tb_score_datapath_verilator``
Feature banks                         ``feature_side.sv``, ``feature_bank.sv``                            ``tb_score_datapath_verilator``
SECDED                                ``secded_encode.sv``, ``secded_check.sv``                           ``tb_secded``
Tile scheduler and loaders            ``tile_scheduler.sv``, ``edge_fetch.sv``, ``edge_queue.sv``,        ``tb_tile_scheduler``
                                      ``feature_loader.sv``, ``sched_fifo.sv``
Result path                           ``result_path.sv``, ``histogram.sv``, ``flag_queue.sv``,            ``tb_result_path``
                                      ``frame_builder.sv``, ``checkpoint_unit.sv``,
                                      ``result_replay.sv``, ``result_ram.sv``
SDRAM controller and capture          ``sdram_ctrl.sv``, ``sdram_capture.sv``, ``sdram_phy.sv``           ``tb_sdram``
Memory hub                            ``mem_hub.sv``                                                      ``tb_mem_hub``
RGMII MACs and frame handler          ``rtl/eth/*.sv``                                                    ``tb_eth``
Control, pass sequencing and MDIO     ``control.sv``, ``mdio_master.sv``                                  ``tb_control``
Flash engine and trial-boot watchdog  ``flash_unit.sv``, ``flash_engine.sv``, ``flash_sequencer.sv``,     ``tb_flash``
                                      ``spi_master.sv``, ``boot_watchdog.sv``
Resets                                ``reset_ctrl.sv``                                                   ``tb_reset_ctrl``
====================================  ==================================================================  ===============================

The files of the core units are in ``rtl/core/``, the SDRAM side in
``rtl/sdram/``, control and flash in ``rtl/ctrl/`` and the reset controller in
``rtl/top/``. The Verilator build of ``tb_score_datapath`` judges the
datapath rows, because the Icarus build takes 10 to 20 minutes on the same
cases.

The table follows these rules:

- The table is committed before its rows are first run.
- A row leaves the table only when it is unbuildable or its line is gone.
- Later draws only add rows.
- A fault that is shown to be equivalent stays in the table with the status
  ``equivalent`` and the reason in the ``note`` column, and another row is
  drawn to replace it. The runner lists equivalent rows but does not run them.
- A missed row stays in the table until a check catches it.

``tools/mutants.py run --update`` writes the status of each row whose verdict
changed back into the table, with the runner's detail as its note. If the
original text is no longer on its line but appears exactly once in the file,
the runner uses that line and reports the new number. Otherwise the row is
gone.

Statuses
--------

===============  ========================================================================================
Status           Meaning
===============  ========================================================================================
``open``         Drawn and not yet run
``caught``       A step of the check that passes on the unchanged tree failed
``missed``       Every step of the check that passes on the unchanged tree passed with the fault in place
``equivalent``   Shown to behave exactly as the original, with the reason
``gone``         The original text is no longer in the file
``unbuildable``  The testbench does not compile with the fault in place
``timed-out``    The check ran past the row's time limit with the fault in place
===============  ========================================================================================

A row may run four times as long as the baseline of its check, and at least
300 s, within the check's own limit. A row past that limit has hung its
check, which neither catches the fault nor passes it, so the row is
``timed-out`` and fails the run. The rows of the ``synth`` and ``pack``
checks keep the check's limit, because a fault in a synthesis input
synthesizes again where the baseline did not.

Current table
-------------

Rows of scope ci
~~~~~~~~~~~~~~~~

The rows of scope ``ci`` come from the draws below, all with seed 1 except
the last. They were drawn on commit aee620d and committed unchanged in
e53fd6f. Note that the first run of the table came before that commit. The
draws were made before the table had a scope column, and their rows were
given scope ``ci`` when it was added.

.. code-block:: shell

    tools/mutants.py draw --seed 1 --count 2 --files 'rtl/eth/*.sv' --check tb_eth
    tools/mutants.py draw --seed 1 --count 1 --files rtl/top/reset_ctrl.sv --check tb_reset_ctrl
    tools/mutants.py draw --seed 1 --count 1 --files constraints/sddmm.lpf --check pins
    tools/mutants.py draw --seed 1 --count 1 --files tools/pinplan.csv --check pins
    tools/mutants.py draw --seed 1 --count 1 --files flow/pnr.sh flow/synth.sh --check pack
    tools/mutants.py draw --seed 1 --count 1 --files flow/lint.vlt --check lint
    tools/mutants.py draw --seed 2 --count 1 --files flow/pnr.sh flow/synth.sh --check pack

Row M009 is not from a seeded draw. It moves the SDRAM controller's
choice of command from phase 0 of its round to phase 1, so a line's second
burst pops the queue in phase 2, and shows that the controller's simulation
check of the head pointer (SDRAM document, section Scheduling) stops
``tb_sdram``.

Row M006 (``--pack-only`` dropped from the pack command) was missed on its
first run, because nothing checked the mode of the pack step. The pack and
route steps now record their nextpnr command and the timing check holds it
to the device, package, speed grade and mode. The rewrite moved the line, so
M006 left the table as gone, and M008 was drawn in its place.

Row M002 was drawn on ``fifo_valid = 1'b0`` at line 55 of
``rtl/eth/tx_arbiter.sv``. Commit 8ac7562 rewrote the arbiter with register
slices and moved the row to the renamed line ``merged_valid = 1'b0`` (line
107), where it was still caught. By the rules above that edit was wrong, so
the row now holds its drawn text again with the status gone, and M037 was
drawn in its place for CI with ``tools/mutants.py draw --seed 6 --count 1
--files 'rtl/eth/*.sv' --check tb_eth --scope ci`` and committed open.
``tools/mutants.py run --rows M037 M002 --update --jobs 2`` on commit
688b063 judged M002 gone and caught M037 (``mark_sent`` of the transmit frame
FIFO never set) in 44 s: ``tb_eth`` timed out with 2 responses missing.

Rows of scope full
~~~~~~~~~~~~~~~~~~

The rows of scope ``full`` give every unit of the specification at least
two rows that are not equivalent. They were drawn on commit 711b127, which
carries the RTL of the merged branches, one draw for each unit with the
files and check of the unit table above, and committed open in d58703f:

.. code-block:: shell

    tools/mutants.py draw --seed 3 --scope full --count 2 --check issue-trace \
        --files rtl/core/issue_unit.sv rtl/core/issue_ring.sv
    tools/mutants.py draw --seed 3 --scope full --count 2 --check tb_score_datapath_verilator \
        --files rtl/core/lane_crossbar.sv rtl/core/crossbar_slice.sv
    tools/mutants.py draw --seed 3 --scope full --count 2 --check tb_score_datapath_verilator \
        --files rtl/core/score_lane.sv rtl/core/lane_multiplier.sv
    tools/mutants.py draw --seed 3 --scope full --count 1 --check tb_score_datapath_verilator \
        --files rtl/core/feature_side.sv rtl/core/feature_bank.sv
    tools/mutants.py draw --seed 3 --scope full --count 1 --check tb_secded \
        --files rtl/core/secded_encode.sv rtl/core/secded_check.sv
    tools/mutants.py draw --seed 3 --scope full --count 2 --check tb_tile_scheduler \
        --files rtl/core/tile_scheduler.sv rtl/core/edge_fetch.sv rtl/core/edge_queue.sv \
        rtl/core/feature_loader.sv rtl/core/sched_fifo.sv
    tools/mutants.py draw --seed 3 --scope full --count 2 --check tb_result_path \
        --files rtl/core/result_path.sv rtl/core/histogram.sv rtl/core/flag_queue.sv \
        rtl/core/frame_builder.sv rtl/core/checkpoint_unit.sv rtl/core/result_replay.sv rtl/core/result_ram.sv
    tools/mutants.py draw --seed 3 --scope full --count 1 --check tb_sdram \
        --files rtl/sdram/sdram_ctrl.sv rtl/sdram/sdram_capture.sv rtl/sdram/sdram_phy.sv
    tools/mutants.py draw --seed 3 --scope full --count 2 --check tb_mem_hub --files rtl/sdram/mem_hub.sv
    tools/mutants.py draw --seed 3 --scope full --count 1 --check tb_eth --files rtl/eth/rgmii_rx.sv rtl/eth/rgmii_tx.sv
    tools/mutants.py draw --seed 3 --scope full --count 2 --check tb_control \
        --files rtl/ctrl/control.sv rtl/ctrl/mdio_master.sv
    tools/mutants.py draw --seed 3 --scope full --count 2 --check tb_flash \
        --files rtl/ctrl/flash_unit.sv rtl/ctrl/flash_engine.sv rtl/ctrl/flash_sequencer.sv \
        rtl/ctrl/spi_master.sv rtl/ctrl/boot_watchdog.sv
    tools/mutants.py draw --seed 3 --scope full --count 1 --check tb_reset_ctrl --files rtl/top/reset_ctrl.sv

These gave M010 to M030. The SDRAM controller, the RGMII MACs and the reset
controller took one row each, because M009, M001, M002 and M003 already
cover them. Four rows were shown equivalent (below) and M030 does not
build, so each was replaced by a draw with the same files and check, seed 4
for M031 to M035 (committed open in 1782c6c) and seed 5 for M036 (committed
open in the commit that follows the equivalence of M034):

.. code-block:: shell

    tools/mutants.py draw --seed 4 --scope full --count 1 --check issue-trace \
        --files rtl/core/issue_unit.sv rtl/core/issue_ring.sv
    tools/mutants.py draw --seed 4 --scope full --count 1 --check tb_score_datapath_verilator \
        --files rtl/core/lane_crossbar.sv rtl/core/crossbar_slice.sv
    tools/mutants.py draw --seed 4 --scope full --count 1 --check tb_secded \
        --files rtl/core/secded_encode.sv rtl/core/secded_check.sv
    tools/mutants.py draw --seed 4 --scope full --count 1 --check tb_control \
        --files rtl/ctrl/control.sv rtl/ctrl/mdio_master.sv
    tools/mutants.py draw --seed 4 --scope full --count 1 --check tb_reset_ctrl --files rtl/top/reset_ctrl.sv
    tools/mutants.py draw --seed 5 --scope full --count 1 --check tb_control \
        --files rtl/ctrl/control.sv rtl/ctrl/mdio_master.sv

M024 was later shown equivalent (below), and M038 replaced it with a draw
of seed 7, committed open in 8dae60b:

.. code-block:: shell

    tools/mutants.py draw --seed 7 --scope full --count 1 --check tb_mem_hub --files rtl/sdram/mem_hub.sv

Rows of release 1.1
~~~~~~~~~~~~~~~~~~~

Residual scoring (Specification, section Residual scoring) adds five
functions to files that hold release-1.0 logic as well, so each was drawn
from its own lines with ``--lines``. The lines are those of the function that
carry an operator, leaving out ``for`` headers, whose faults were equivalent
or did not build in four of five earlier draws, and ``SIMULATION`` checks.
All draws used seed 11 on commit 9efa932 and were committed open before any
run, M043 to M053 together and M054 in the next commit.

=====================  ====================================  ==================  =========
Function               Lines drawn from                      Rows                Scope
=====================  ====================================  ==================  =========
Residual arithmetic    ``score_lane.sv`` 213, 217, 221,      M043, M044          full
                       243-249, 265-271
Residual flag          ``score_datapath.sv`` 117-125, 339,   M045, M046, M047    full, ci
                       ``result_replay.sv`` 596-597
Residual sum           ``result_path.sv`` 318-328, 331,      M048, M049          ci
                       497-498
Checkpoint             ``result_path.sv`` 399, 479, 481,     M050, M051, M054    ci
                       ``checkpoint_unit.sv`` 136
Register read          ``control.sv`` 309-310, 554-555,      M052, M053          ci
                       558, 694
=====================  ====================================  ==================  =========

.. code-block:: shell

    tools/mutants.py draw --seed 11 --count 2 --files rtl/core/score_lane.sv \
        --lines 213 217 221 243-249 265-271 --check tb_score_datapath_verilator --scope full
    tools/mutants.py draw --seed 11 --count 2 --files rtl/core/score_datapath.sv \
        --lines 117-125 339 --check tb_score_datapath_verilator --scope full
    tools/mutants.py draw --seed 11 --count 1 --files rtl/core/result_replay.sv \
        --lines 596-597 --check tb_result_path --scope ci
    tools/mutants.py draw --seed 11 --count 2 --files rtl/core/result_path.sv \
        --lines 318-328 331 497-498 --check tb_result_path --scope ci
    tools/mutants.py draw --seed 11 --count 2 --files rtl/core/result_path.sv \
        --lines 399 479 481 --check tb_result_path --scope ci
    tools/mutants.py draw --seed 11 --count 2 --files rtl/ctrl/control.sv \
        --lines 309-310 554-555 558 694 --check tb_control --scope ci
    tools/mutants.py draw --seed 11 --count 1 --files rtl/core/checkpoint_unit.sv \
        --lines 136 --check tb_result_path --scope ci

The rows of ``tb_result_path`` and ``tb_control`` take one to two minutes and
run in CI. The datapath rows were given scope ``full`` from the earlier
Verilator rows, which took 157 to 211 s each. On commit 9efa932 they took
77 to 81 s each, so scope ``ci`` would also fit them. M054 was added because
the draw on the checkpoint lines of the result path gave only restore and
clear faults. The line that takes the residual total into the trailer at
write start (``field_residual``) carries no operator, so the capture is
planted on its ``write_start`` condition, which it shares with the counters.

Results
-------

Rows of scope ci
~~~~~~~~~~~~~~~~

The results below are from ``tools/mutants.py run --update --jobs 2`` on the
tree of commit 1c3a5f9 with the runner, Makefile, ``tb_top_smoke`` and SDRAM
controller of that revision, on a shared machine with a load average of 15.
The runs on the unchanged tree took about 150 s, most of it in the lint
baseline (117 s), and the rows about 40 s.

====  ================================  ===================  =================  ======
Row   Line                              Operator             Check              Result
====  ================================  ===================  =================  ======
M001  ``rtl/eth/frame_handler.sv:435``  ``invert-constant``  ``tb_eth``         caught
M002  ``rtl/eth/tx_arbiter.sv:55``      ``invert-constant``  ``tb_eth``         caught
M003  ``rtl/top/reset_ctrl.sv:54``      ``swap-logic``       ``tb_reset_ctrl``  caught
M004  ``constraints/sddmm.lpf:86``      ``move-site``        ``pins``           caught
M005  ``tools/pinplan.csv:36``          ``move-site``        ``pins``           caught
M007  ``flow/lint.vlt:4``               ``drop-waiver``      ``lint``           caught
M008  ``flow/pnr.sh:8``                 ``change-device``    ``pack``           caught
M009  ``rtl/sdram/sdram_ctrl.sv:454``   ``bump-literal``     ``tb_sdram``       caught
====  ================================  ===================  =================  ======

M009 was run alone with ``tools/mutants.py run --jobs 1`` on the working tree
that became the commit adding it. ``tb_sdram`` stopped at the check:
``FATAL: rtl/sdram/sdram_ctrl.sv:540: tb_sdram.ctrl: pop in phase 2 moves the
head between phase 3 and phase 0``.

Every row was caught. The CI run of commit 6aff009 (``runs/ci-time.md``, run
9) caught every row as well, with the text of M001 on line 461. M008 ran
there for the first time. Its text now sits on line 9 of ``flow/pnr.sh``,
and the pack step fails because pin AA23 of the PROGRAMN pad does not exist
on the LFE5U-45F in CABGA554.

M001 sets the kept-response flag of the frame handler on a core reset instead
of clearing it. The host interface requires that a core reset clears the kept
sequence number, so the first control request after the reset is executed.
The section ``kept_across_reset`` of the Ethernet case writes THRESHOLD with a
kept sequence number, resets the core, writes THRESHOLD again with the same
number and reads it back. With the fault the second write is answered from
the kept response and not executed, so the read returns 0 instead of 44
(sequence 007f in the failure above) and tb_eth counts 78 register writes
against 79.

On the first run of the table (commit e53fd6f) M001 and M006 were missed.
M006 has since left the table as gone. The ``kept_across_reset`` section was
added in the next commit, d7e9288, and from then on every run caught M001.
The table and this document still said missed, because the runner never
read the status column and nobody wrote the verdicts back. CI therefore
passed correctly while the table was out of date. The runner now fails on a
recorded status that differs from the run.

On the tree of commit 9bad0d0, ``tools/mutants.py run --scope ci --jobs 1``
caught all eight rows in 279 s at a load average of 29 to 34, with a
synthesis of the same RTL taken along. The lint baseline took 80 s and the
``tb_sdram`` baseline 144 s. The texts of M001, M004, M005 and M008 have since moved to
lines 870, 89, 37 and 9, where the table now records them.

Rows of scope full
~~~~~~~~~~~~~~~~~~

The statuses of the table come from ``tools/mutants.py run --scope full
--update --jobs 3`` on d58703f (M010 to M030) and from runs with ``--rows`` on
1782c6c (M031 to M035), on the next commit (M036), on 6132967 (M016, M019,
M021, M023, M024 and M038) and from ``make mutants-full`` on 615aa1f (M039 to
M042, written into the table from its log). The equivalent rows were then given their status
and reasons in the table.

====  ====================================  ==========================================  ====================  ===============================  ===========
Row   Unit                                  Line                                        Operator              Check                            Result
====  ====================================  ==========================================  ====================  ===============================  ===========
M010  Issue unit                            ``rtl/core/issue_unit.sv:214``              ``shift-boundary``    ``issue-trace``                  equivalent
M011  Issue unit                            ``rtl/core/issue_unit.sv:328``              ``swap-logic``        ``issue-trace``                  caught
M031  Issue unit                            ``rtl/core/issue_unit.sv:216``              ``invert-constant``   ``issue-trace``                  caught
M012  Lane crossbars                        ``rtl/core/crossbar_slice.sv:44``           ``negate-condition``  ``tb_score_datapath_verilator``  caught
M013  Lane crossbars                        ``rtl/core/lane_crossbar.sv:25``            ``shift-boundary``    ``tb_score_datapath_verilator``  equivalent
M032  Lane crossbars                        ``rtl/core/crossbar_slice.sv:49``           ``shift-boundary``    ``tb_score_datapath_verilator``  caught
M014  Dot-product lanes                     ``rtl/core/score_lane.sv:96``               ``negate-condition``  ``tb_score_datapath_verilator``  caught
M015  Dot-product lanes                     ``rtl/core/score_lane.sv:169``              ``invert-constant``   ``tb_score_datapath_verilator``  caught
M016  Feature banks                         ``rtl/core/feature_side.sv:121``            ``flip-equality``     ``tb_score_datapath_verilator``  gone
M042  Feature banks                         ``rtl/core/feature_side.sv:255``            ``swap-logic``        ``tb_score_datapath_verilator``  caught
M017  SECDED                                ``rtl/core/secded_check.sv:33``             ``bump-literal``      ``tb_secded``                    equivalent
M033  SECDED                                ``rtl/core/secded_check.sv:34``             ``flip-equality``     ``tb_secded``                    caught
M018  Tile scheduler and loaders            ``rtl/core/feature_loader.sv:203``          ``invert-constant``   ``tb_tile_scheduler``            caught
M019  Tile scheduler and loaders            ``rtl/core/tile_scheduler.sv:731``          ``swap-logic``        ``tb_tile_scheduler``            gone
M041  Tile scheduler and loaders            ``rtl/core/tile_scheduler.sv:532``          ``negate-condition``  ``tb_tile_scheduler``            caught
M020  Result path                           ``rtl/core/frame_builder.sv:137``           ``invert-constant``   ``tb_result_path``               caught
M021  Result path                           ``rtl/core/result_path.sv:470``             ``invert-constant``   ``tb_result_path``               caught
M022  SDRAM controller and capture          ``rtl/sdram/sdram_ctrl.sv:613``             ``invert-constant``   ``tb_sdram``                     caught
M023  Memory hub                            ``rtl/sdram/mem_hub.sv:543``                ``negate-condition``  ``tb_mem_hub``                   caught
M024  Memory hub                            ``rtl/sdram/mem_hub.sv:793``                ``invert-constant``   ``tb_mem_hub``                   equivalent
M038  Memory hub                            ``rtl/sdram/mem_hub.sv:577``                ``invert-constant``   ``tb_mem_hub``                   caught
M025  RGMII MACs and frame handler          ``rtl/eth/rgmii_rx.sv:165``                 ``flip-equality``     ``tb_eth``                       caught
M026  Control, pass sequencing and MDIO     ``rtl/ctrl/control.sv:583``                 ``invert-constant``   ``tb_control``                   equivalent
M027  Control, pass sequencing and MDIO     ``rtl/ctrl/control.sv:598``                 ``negate-condition``  ``tb_control``                   gone
M034  Control, pass sequencing and MDIO     ``rtl/ctrl/control.sv:584``                 ``invert-constant``   ``tb_control``                   equivalent
M036  Control, pass sequencing and MDIO     ``rtl/ctrl/control.sv:634``                 ``negate-condition``  ``tb_control``                   gone
M039  Control, pass sequencing and MDIO     ``rtl/ctrl/control.sv:479``                 ``swap-logic``        ``tb_control``                   caught
M040  Control, pass sequencing and MDIO     ``rtl/ctrl/control.sv:564``                 ``invert-constant``   ``tb_control``                   caught
M028  Flash engine and trial-boot watchdog  ``rtl/ctrl/flash_engine.sv:107``            ``flip-equality``     ``tb_flash``                     caught
M029  Flash engine and trial-boot watchdog  ``rtl/ctrl/flash_sequencer.sv:165``         ``invert-constant``   ``tb_flash``                     caught
M030  Resets                                ``rtl/top/reset_ctrl.sv:68``                ``shift-boundary``    ``tb_reset_ctrl``                unbuildable
M035  Resets                                ``rtl/top/reset_ctrl.sv:53``                ``swap-logic``        ``tb_reset_ctrl``                caught
====  ====================================  ==========================================  ====================  ===============================  ===========

Commit 5d150ab brought in new directed cases of ``tb_result_path`` and no
RTL change. ``tools/mutants.py run --rows M020 M021`` on that tree caught
M020 again and missed M021 again.

The unit-boundary registers then replaced the line of M016 (the side's
``scrub_ready`` became a registered output) and of M019 (the user urgency
became a registered flag), and re-indented the lines of M027 and M036 in the
control unit. By the rules above those rows stay in the table as gone, with
the status they had before, and four rows were drawn in their places and
committed open: M039 and M040 with ``tools/mutants.py draw --seed 8 --count 2
--files rtl/ctrl/control.sv --check tb_control --scope full``, M041 with seed
9 on ``rtl/core/tile_scheduler.sv`` and ``tb_tile_scheduler``, and M042 with
seed 10 on ``rtl/core/feature_side.sv`` and
``tb_score_datapath_verilator``. ``make mutants-full``, inside ``make full``
on commit 615aa1f, caught all four with the failures recorded in the table,
and caught every other runnable row again: 21 rows caught, 11 not run
(equivalent, gone or unbuildable), ``21 passed, 0 failed`` in 391 s
(Release 1.0). M042 is caught by the feature side's own check that its
registered ``load_ready`` equals the value of its state, which stops the
simulation at ``feature_side.sv`` line 279.

The registered write ready of the memory hub moved the lines of M023, M024
and M038 without changing their text, and the table gives their new line
numbers. ``make mutants-full`` in the release run of commit 8560173 caught
all 21 runnable rows again in 430 s, M023 and M038 at lines 543 and 577
(Release 1.0).

The return path's own flush in the SDRAM controller moved the lines of M009
and M022 by 14 without changing their text. ``make mutants-full`` in the
release run of commit 91bf053 caught all 21 runnable rows in 504 s, M022 at
line 613, and ``make mutants`` in the same run caught M009 at line 488.
The release run of commit 41f1796, whose RTL is that of 91bf053, caught all
21 again in 408 s (Release 1.0).

Before those draws, of the 28 rows, 21 were caught, 6 equivalent and 1
unbuildable, and none was missed or timed out. ``make mutants-full MUTANT_JOBS=1`` on the tree of commit
72a5509 caught all 21 runnable rows and passed with ``21 passed, 0 failed`` in
2,204 s (37 min), at a load average of 11 to 15 on the shared machine. The
baselines took 0 to 249 s (``tb_tile_scheduler``) and the rows 0 to 274 s
(M018). The rows of ``tb_score_datapath_verilator`` took 168 to 211 s each,
almost all of it in the Verilator build with two C++ jobs.

Before those checks, the whole set of scope ``full`` took 1,327 s (22 min) with
``tools/mutants.py run --scope full --jobs 3`` on commit 856f374, on the
shared machine at a load average of 33 to 35. The baselines took 13 to
203 s (``tb_tile_scheduler``), and each Verilator row 157 to 171 s, most of
it in the build. The longest rows were M016, stopped as timed-out at 605 s,
and M011, which then timed out at 300 s and is caught in 40 s since commit
9bad0d0 (``tools/mutants.py run --rows M011``). That run found every other
status of the table again. At four rows side by side, ``make full`` runs the
set beside place and route, which sets its wall time. In CI the set would
run beside synthesis and add most of its 22 minutes to a run that aims at
20, so it stays out of CI.

Rows of release 1.1
~~~~~~~~~~~~~~~~~~~

``tools/mutants.py run --rows`` on the tree of commit 9efa932 with the
tables of this section gave the results below. The datapath rows ran two at a
time in 398 s, baseline included, and the rows of ``tb_result_path`` and
``tb_control`` two at a time in 98 s. The load average of the shared machine
was 14 to 16.

====  =======================  ======================================  ====================  ===========  ======
Row   Function                 Line                                    Operator              Result       Time
====  =======================  ======================================  ====================  ===========  ======
M043  Residual arithmetic      ``rtl/core/score_lane.sv:243``          ``negate-condition``  caught       81 s
M044  Residual arithmetic      ``rtl/core/score_lane.sv:246``          ``flip-equality``     caught       81 s
M045  Residual flag            ``rtl/core/score_datapath.sv:339``      ``swap-logic``        caught       80 s
M046  Residual flag            ``rtl/core/score_datapath.sv:124``      ``flip-equality``     caught       79 s
M047  Residual flag            ``rtl/core/result_replay.sv:597``       ``swap-logic``        caught       26 s
M048  Residual sum             ``rtl/core/result_path.sv:497``         ``negate-condition``  caught       31 s
M049  Residual sum             ``rtl/core/result_path.sv:498``         ``invert-constant``   caught       2 s
M050  Checkpoint               ``rtl/core/result_path.sv:479``         ``invert-constant``   caught       2 s
M051  Checkpoint               ``rtl/core/result_path.sv:481``         ``flip-equality``     caught       20 s
M054  Checkpoint               ``rtl/core/checkpoint_unit.sv:136``     ``negate-condition``  caught       1 s
M052  Register read            ``rtl/ctrl/control.sv:555``             ``invert-constant``   caught       1 s
M053  Register read            ``rtl/ctrl/control.sv:558``             ``invert-constant``   caught       1 s
====  =======================  ======================================  ====================  ===========  ======

Every datapath row failed on the model comparison of ``tb_score_datapath``.
M043 loads the serial shifter in every cycle but the last word's, and M044
shifts only while the count is zero, so the first edge of the case gives a
wrong square. M045 flags a port only when score and residual both reach
their thresholds, and M046 enables the residual compare only for a threshold
of 2^34 or more, which no square reaches. M047 flags every edge of the slow path
while RESIDUAL_CTRL bit 0 is set, and every edge whose square reaches the
threshold while it is clear, and the records of run 7 differ. The
sum and checkpoint rows fail the check of each checkpoint slot when its
marker arrives. M054 never takes the checkpoint fields at write start, and
the checkpoint unit's own check of its hub strobes stops the run.

M052 and M053 were missed on the first run. They set the reset value of
RESIDUAL_SHIFT to 7 and the latched high half of RESIDUAL_SUM to all ones.
``tb_control`` read no residual register before writing it, and never read
RESIDUAL_SUM_HIGH before a RESIDUAL_SUM_LOW read, so it passed its 5,648
checks. It now reads every residual register and RESIDUAL_SUM_HIGH after
power-up and again after a core reset that follows non-zero writes and a low
read, and it checks the pass copies of the residual registers at PASS_START
and while the pass runs. Each of these checks was seen to fail on a copy with
a planted fault, and both rows are caught. The table shows the verdicts of
the stronger testbench.

A fault outside the table showed the same gap in ``tb_result_path``. With the
result path's reset leaving the residual total at all ones, the 307 checks
passed, because every run begins with a start that clears the total, while
RESIDUAL_SUM must read zero after a core reset. The testbench now checks the
total after reset, and that copy fails at cycle 9.

M012, M015, M032 and M042 were judged missed in the ``make mutants-full`` of
the residual RTL (commit 5a865ac), because ``tb_score_datapath`` still held
the checks of release 1.0 and failed on the unchanged tree, so no step was
left to catch them. On the residual testbench
all four are caught again, in 77 to 81 s each, with the failures now in the
table.

``make mutants-full MUTANT_JOBS=2`` on the tree with the stronger
testbenches then caught all 25 runnable rows of scope ``full`` and passed
with ``25 passed, 0 failed`` in 987 s, beside a synthesis, at a load average
of 13 to 15. The baselines took 1 to 172 s (``tb_tile_scheduler``) and the
rows 0 to 152 s (M018), the datapath rows 92 to 116 s each. The texts of
M014, M015, M021, M039 and M040, and of the equivalent rows M026 and M034,
have moved with the residual RTL, and the table gives their new lines.
``make mutants-ci MUTANT_JOBS=2`` on the same tree, with its synthesis
already made, caught all 16 runnable rows of scope ``ci`` in 170 s.

Equivalent and unbuildable rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

M010, M013 and M017 widen a loop by one pass (``<`` to ``<=``, or 8 to 9).
The only writes of the extra pass fall above the top bit of their vector
(``free_now[W]``, ``slice_in`` above bank 15, ``flip[72]``), and a write to
an index outside a vector is ignored, so the logic is unchanged. M032 is the
same operator on a crossbar slice, but its extra pass reads bits that are in
range and drives lane outputs, and it was caught.

M026 and M034 change the reset value of the copies of EDGE_BASE and
EDGE_LIMIT that PASS_START takes. The copies are read by the scheduler's
tile-table check, by the protected regions of the frame handler and by the
simulation check of static registers, and each of these reads them only
while a pass runs. A core reset leaves the sequencer in IDLE, where
PASS_RESUME is refused, so every pass after a reset begins with PASS_START,
which loads both copies.

M024 sets ``just_taken`` of every client in a core reset, so that each client
would sit out the first two cycles after it. ``just_taken`` gates only the
grant, and after ``rst_core`` falls both channels stay closed until their
request and return FIFOs end the reset handshake, which the FIFOs start only
when the reset falls. In ``tb_mem_hub`` that takes six cycles, and a request
raised in the first cycle after a 20-cycle core reset is taken in its eighth
cycle (the second cycle of ``mem_ready``) with and without the fault, for
every client on both channels. M038 replaces it.

M030 runs the reset controller's generate loop over an eighth domain, which
Icarus refuses (``Index pending[7] is out of range``). It stays listed as
unbuildable and M035 replaces it.

Rows caught by later checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first runs of scope ``full`` missed M019, M021 and M024, and M016 and
M023 hung their testbenches. The checks below were then written from the
documents of each unit and first passed on the unchanged RTL.
``tools/mutants.py run --rows M016 M019 M021 M023 M024 M038 --jobs 1
--update`` on commit 6132967 gave these results.

====  ==========  ======  ================================================================================
Row   Result      Time    Fault and the check that catches it
====  ==========  ======  ================================================================================
M016  caught      164 s   The feature side raises ``scrub_ready`` only while a scrub runs, so it never
                          takes a scrub request. ``tb_score_datapath`` allows 1,000 cycles for every
                          loader and scrubber handshake and stopped at cycle 4,558 (``no item scrub_ready
                          within 1000 cycles``). The time is the Verilator build.
M019  caught      6 s     The user loader is urgent whenever it requests or its load is unpaced, instead
                          of only while the head tile waits for it. ``tb_tile_scheduler`` checks the
                          urgent bit of every hub request against the client table of the scheduler
                          document and stopped at cycle 16,337, where a paced request for tile 1 was
                          urgent.
M021  caught      95 s    Every start and resume marks both tile parities valid, so a parity whose tile
                          counts are equal reports ``tile_done`` for a tile that is not in flight. The
                          Icarus run cannot see it, because those counts are unknown until a tile uses
                          them. ``tb_result_path_verilator`` starts them at zero, as the device does,
                          and failed at cycle 33 (``tile_done of a tile not in flight or reported
                          twice``).
M023  caught      3 s     The hub's offer registers are held clear while the core runs, so no request is
                          ever taken. The phase limit of ``tb_mem_hub`` stopped the first phase after
                          3,000 core cycles.
M024  equivalent  29 s    Every client sits out the first two cycles after a core reset. The channels are
                          closed for longer than that (above), so ``tb_mem_hub`` passed.
M038  caught      12 s    A channel that resets while a write line streams in does not mark the line
                          dropped. ``tb_mem_hub`` found wrong read data for client 0 in the SDRAM-side
                          reset in mid-traffic.
====  ==========  ======  ================================================================================

The request latency check of ``tb_mem_hub`` expects a request to be taken in
its third cycle on an idle hub, because the hub registers every request
before its grant (SDRAM document, section Memory hub). The rate table in the
same section still gives two cycles, the figure from before that register.
Every client is also checked in the first cycle after a core reset, where
the request waits for the FIFO reset handshake and is taken in the second
cycle of ``mem_ready``.

Limits
------

A ``move-site`` row in ``tools/pinplan.csv`` is caught today because the LPF
is no longer generated from the table, or because the new pin has a dedicated
function (M005 moved a data bit to a PCLK input). A move to a plain pin of the
same bank with the LPF regenerated passes ``make pins`` as a valid plan,
because no board netlist is checked against it.

Three flow faults were also tried on the pack command, outside the
table. ``change-device`` was caught, because pin AA23 does not exist on the
LFE5U-45F in CABGA554. ``change-speed`` (``--speed 8``) and dropping
``-nowidelut`` from synthesis were both missed by ``make synth pack``, because
packing does not use the speed grade and no step checks the synthesis
options. A seeded draw can pick either fault, and CI will then fail until a
check is added.

Five rows of scope ``full`` landed on the bound of a ``for`` header
(``shift-boundary`` or ``bump-literal``). Four were equivalent or did not
build (M010, M013, M017, M030), and one was caught (M032). Leaving loop headers
out of those operators would waste fewer draws, but it changes the candidate
lines, so the draws above would no longer replay. It has not been done.

The operators reach the residual functions only through their conditions
and constants. The subtract, the saturated value, the multiplier operands,
the fold of the delta into the total and the trailer's residual field carry
no comparison or assigned constant, so no row can change them. The lane's
subtract and saturation are planted only through the overflow test
(``score_lane.sv`` line 270), and M043 and M044 landed on the shifter.

Before the draws of scope ``full``, four rows were drawn with seed 99 into a
scratch table on commit 7f48c50 to try the new checks, and were not kept.
Two of them showed weaknesses that the table does not hold. Setting
``core_reset_write`` by default in every cycle of ``control.sv`` was missed
by ``tb_control``, which never reads that output. Starting the column table
of ``secded_encode.sv`` from ones was missed by ``tb_secded`` and is
equivalent, because every one of its 64 bytes is written before use.
