Planted faults
==============

CI plants faults in copies of the tree and fails unless the committed checks
catch each one. The faults are listed in ``tests/cases/mutants.csv``. Each row
names one line of a committed file, the operator applied to it, the line after
the change and the check that must fail. ``tools/mutants.py`` draws the rows
and runs them.

Running the faults
------------------

You run the whole set with::

    make mutants

The target first runs ``tools/mutants.py selftest`` and then
``tools/mutants.py run``. Both are part of ``make ci``.

The runner copies every file that ``git ls-files`` lists into its own folder
under ``build/mutants/`` and runs each check once on the unchanged copy. It
then makes a fresh copy for each row, applies the row and runs the row's check
in that copy. The checks are the Makefile's own targets, so a fault is judged
by exactly the commands that CI runs. A row is caught when a step that passed
on the unchanged copy fails. A step that already fails on the unchanged copy
(``lint-sdram_phy`` at present) is printed as a warning and cannot catch a
fault, but the other steps of the check still can.

The runner prints one line for each row and ends with ``N passed, N failed``,
where a caught row passes. It exits non-zero when any row is missed or cannot
be judged, when fewer than three rows can be judged, or when none of those
rows is in the constraints or the flow settings (``constraints/``,
``tools/pinplan.csv``, ``flow/`` or the Makefile). A check that cannot run
fails its rows. This covers a missing tool, a time-out, a check that does not
build on the unchanged copy and a verdict line that does not parse.

The self-test builds a table of four known rows in
``build/mutants/selftest/`` and runs the runner on it. A row whose mutated line
equals its original must come back missed, a row with an unknown check must
fail, a row whose text is not in the file must come back gone, and an I/O type
change in the LPF must be caught. The runner must also exit non-zero on that
table.

Checks
------

=================  ========================================
Check              Command in the copy
=================  ========================================
``tb_eth``         ``make test-tb TB_ICARUS=tb_eth``
``tb_reset_ctrl``  ``make test-tb TB_ICARUS=tb_reset_ctrl``
``tb_clock_gen``   ``make test-tb TB_ICARUS=tb_clock_gen``
``tb_top_smoke``   ``make test-tb TB_ICARUS=tb_top_smoke``
``pins``           ``make pins``
``lint``           ``make lint``
``synth``          ``make synth``
``pack``           ``make synth pack``
``pytest-model``   ``make test-model``
``pytest-tools``   ``make test-tools``
=================  ========================================

A testbench row whose compile step fails is unbuildable, not caught. A
testbench row stops at the first log line that begins with ``FAIL``, because
every testbench counts such a line as a failure and exits non-zero at its end.
The runner line-buffers the simulator with ``stdbuf -oL`` so that the line
reaches the log at once. Without this, the fault in row M002 keeps tb_eth
busy for over 300 s instead of the usual 25 s. You can run every testbench
to its end with ``tools/mutants.py run --full``.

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

    tools/mutants.py draw --seed 1 --count 2 --files 'rtl/eth/*.sv' --check tb_eth

The script collects every line of the tracked files that match the patterns
where at least one operator applies, leaving out lines that already have a
row. It picks the lines with the given seed, then the operator for each line
and the place on the line. New rows are appended with the status ``open``, so
replaying the same draws in the same order on the same tree gives the same
rows.

Only draw from files whose check is committed and runs in CI. The RTL under
``rtl/eth/`` is checked by ``tb_eth``, ``rtl/top/reset_ctrl.sv`` by
``tb_reset_ctrl``, the LPF and ``tools/pinplan.csv`` by ``pins``, and the flow
scripts by ``pack`` or ``lint``.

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
===============  ========================================================================================

Current table
-------------

The table holds the rows of the draws below, all with seed 1. They were drawn
on commit aee620d and committed unchanged in e53fd6f. Note that the first run
of the table came before that commit. Replaying the draws on e53fd6f gives the
same rows.

.. code-block:: shell

    tools/mutants.py draw --seed 1 --count 2 --files 'rtl/eth/*.sv' --check tb_eth
    tools/mutants.py draw --seed 1 --count 1 --files rtl/top/reset_ctrl.sv --check tb_reset_ctrl
    tools/mutants.py draw --seed 1 --count 1 --files constraints/sddmm.lpf --check pins
    tools/mutants.py draw --seed 1 --count 1 --files tools/pinplan.csv --check pins
    tools/mutants.py draw --seed 1 --count 1 --files flow/pnr.sh flow/synth.sh --check pack
    tools/mutants.py draw --seed 1 --count 1 --files flow/lint.vlt --check lint
    tools/mutants.py draw --seed 2 --count 1 --files flow/pnr.sh flow/synth.sh --check pack

Row M006 (``--pack-only`` dropped from the pack command) was missed on its
first run, because nothing checked the mode of the pack step. The pack and
route steps now record their nextpnr command and the timing check holds it
to the device, package, speed grade and mode. The rewrite moved the line, so
M006 left the table as gone, and M008 was drawn in its place.

Results
-------

The results below are from ``tools/mutants.py run --update`` on commit
e53fd6f with the ``mutants`` target added. The run took 79 s of wall time with
two rows at a time, about 50 s of it in the runs on the unchanged tree. ``make mutants`` gave the
same verdicts in 80 s on the same tree.

====  ================================  ===================  =================  ======
Row   Line                              Operator             Check              Result
====  ================================  ===================  =================  ======
M001  ``rtl/eth/frame_handler.sv:435``  ``invert-constant``  ``tb_eth``         missed
M002  ``rtl/eth/tx_arbiter.sv:55``      ``invert-constant``  ``tb_eth``         caught
M003  ``rtl/top/reset_ctrl.sv:54``      ``swap-logic``       ``tb_reset_ctrl``  caught
M004  ``constraints/sddmm.lpf:86``      ``move-site``        ``pins``           caught
M005  ``tools/pinplan.csv:36``          ``move-site``        ``pins``           caught
M006  ``flow/pnr.sh:20``                ``drop-flag``        ``pack``           missed
M007  ``flow/lint.vlt:4``               ``drop-waiver``      ``lint``           caught
====  ================================  ===================  =================  ======

Five rows are caught and two are missed, so ``make mutants`` fails. Both
misses stay in the table until a check catches them.

M001 sets the kept-response flag of the frame handler on a core reset instead
of clearing it. The interface requires that a core reset clears the kept
sequence number, so the first control request after the reset is executed.
tb_eth passes because it never resends, after a core reset, the sequence
number that was kept before it. The case needs a control request that is
answered and kept, a core reset, and the same sequence number again with a
new write that a later read must show.

M006 removes ``--pack-only`` from the pack stage, so nextpnr also places and
routes the netlist. The pack step still passes because nothing checks that it
only packed. The fault is not equivalent, because the full run fails on a
netlist that misses timing and takes far longer. The pack summary could
catch it by failing when the nextpnr log shows placement.

The baseline of ``lint`` fails in ``lint-result_path``,
``lint-result_replay`` and ``lint-sdram_phy`` on this commit. Row M007 was
caught by ``lint-sddmm_top``, which passes on the unchanged tree.

Limits
------

A ``move-site`` row in ``tools/pinplan.csv`` is caught today because the LPF
is no longer generated from the table, or because the new pin has a dedicated
function (M005 moved a data bit to a PCLK input). A move to a plain pin of the
same bank with the LPF regenerated passes ``make pins`` as a valid plan,
because no board netlist is checked against it.

Three flow faults were also tried by hand on the pack command, outside the
table. ``change-device`` was caught, because pin AA23 does not exist on the
LFE5U-45F in CABGA554. ``change-speed`` (``--speed 8``) and dropping
``-nowidelut`` from synthesis were both missed by ``make synth pack``, because
packing does not use the speed grade and no step checks the synthesis
options. A seeded draw can pick either fault, and CI will then fail until a
check is added.
