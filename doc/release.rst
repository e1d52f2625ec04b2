Release 1.0
===========

This is the record of the candidate for release 1.0 of the edge-scoring
card's gateware, the first shipping image. It names the candidate commit,
says what the commit meets and what it does not, and gives every figure with
the run and the commit that made it. The README's Status section carries the same figures, and its Known
issues list is the one list of what stays open.

The candidate commit
--------------------

=========================  ==================================================
Item                       Value
=========================  ==================================================
Version                    1.0. The IMAGE register reads 0x10 (Host
                           interface, Registers)
Candidate commit           8560173
Device                     LFE5U-85F, speed grade 7, CABGA554
Committed seed             2 (``flow/seed.txt``); seeds 1 to 4 are run
                           (``flow/seeds.txt``)
Release run                ``make full`` in a fresh clone of 8560173 with
                           an empty ``build/``, on a 15-core machine,
                           started at 22:43 UTC on 2026-12-22
=========================  ==================================================

The commits after 8560173 change only documents and run records. No file
under ``rtl/``, ``flow/``, ``constraints/``, ``tools/``, ``tests/`` or
``model/`` and no Makefile rule differs between the candidate commit and the
commits after it that carry this record, so the release run stands for them
all. The first candidate, commit 615aa1f, is recorded in
``runs/full-release.md``.

The tool versions are in Board and system hand-off, Building the image. The
bitstream and the flash image are not kept in the repository. ``make pnr``
and ``make multiboot`` write them from the candidate commit.

Result of the release run
-------------------------

``make full`` ended at 02:47 UTC on 2026-12-23, after 4 hours 4 minutes,
with 166 checks passed and 1 failed (``runs/full-release-2.md``). The failed
check is place and route on seed 3, whose router had brought the overused
wires down to 126 after 79 minutes of routing and then moved between 22 and
163 until the four-hour limit of ``make full`` stopped it. Because ``make full`` does not pass on the candidate commit,
**release 1.0 is not cut**. Everything below is the record of the candidate;
the figures hold for commit 8560173 and are what a release of it would
ship.

The first candidate, commit 615aa1f, failed ``make full`` on seed 4 of
place and route, where clk_core reached 69.31 MHz on a loop inside the issue
unit (``runs/full-release.md``). Commit 8560173 differs from it in three
ways:

* The issue unit has a floorplan region of its own (Scoring datapath,
  section Floorplan).
* The memory hub's ``wr_ready`` is a register loaded a cycle ahead from the
  request FIFO's new almost-full flag, so a write stream pauses a beat
  earlier when the FIFO is one word from full (SDRAM channels and memory
  hub, section Memory hub). The rate runs give the same cycle counts as on
  615aa1f.
* ``tb_async_fifo`` and ``tb_mem_hub`` check the almost-full flag, a write
  stream into an almost full request FIFO and a core reset inside a write
  line.

What is met
-----------

===========================================  =================================================  ==============================
Target                                       Figure                                             Run
===========================================  =================================================  ==============================
60 million edges a second (0.8 edges a       1.0842 edges a cycle over all 1,024 tiles of the   ``make rate-full``
clk_core cycle) on the RTL through the pins  shuffled reference workload, 16,777,216 edges in
                                             15,473,992 cycles, four ranges of 256 tiles
User-major order                             1.1693 edges a cycle, tiles 0 to 63                ``make rate-full``
Line-rate feature refresh                    1.0319 edges a cycle, tiles 0 to 63                ``make rate-full``
Every edge flagged                           0.1997 edges a cycle between the first and last    ``make rate-full``
                                             start, link rate 0.198, no flag lost
Results equal to the model                   Every frame of the seven rate runs, with every     ``make rate-full``
                                             flag record, marker, histogram bin and counter
Cycle model against the RTL                  Within 0.01% on each 256-tile range, -0.11%        ``make rate-full``
                                             user-major, -0.37% refresh, +0.28% flagged,
                                             against 2%
Cycle model over the whole workload          1.0882 shuffled, 1.1956 user-major, 1.0375 and     ``make cycle-full``
                                             1.0471 with a refresh, against 0.92
Line coverage of ``rtl/``, at least 90%      99.0%, 5,099 of 5,150 lines over 58 runs           ``make coverage``
Synthesized netlist                          CI case, 173 of 173 card frames equal to the       ``make netlist-top``
                                             model; a flipped LUT INIT bit is caught            ``make netlist-fault``
Planted faults, two a unit                   21 of 21 runnable rows of scope full caught;       ``make mutants-full``,
                                             8 of 8 judged rows of scope ci                     ``make ci``
clk_core 75 MHz                              78.59 MHz on the committed seed 2; 78.81 and       ``make pnr``, seeds 1, 2, 4
                                             77.18 MHz on seeds 1 and 4
clk_sdr 133.33 MHz                           144.53 to 162.44 MHz on the three routed seeds     ``make pnr``
clk_tx and clk_rx 125 MHz                    138.81 to 143.14 and 144.53 to 154.46 MHz on the   ``make pnr``
                                             three routed seeds
Hold                                         No violation reported on a routed seed             ``make pnr``
Clock crossings                              Every crossing within its bound on every routed    ``make pnr``
                                             seed, longest 3.06 ns against 7.5 ns
I/O registers in their I/O cells             205 checks passed on every routed seed             ``make pnr``
I/O budgets                                  Every margin positive; least RGMII transmit        I/O timing, routed figures of
                                             0.30 ns, SDRAM command 0.57 ns                     both release runs
Multiboot image                              Jump table and both images at the offsets of the   ``make multiboot``, seed 2
                                             flash map; 7 passed
Protocol models                              Both Murphi models pass, their 13 planted-fault    ``make model``
                                             copies fail
Out of context                               Every unit above its target on seed 1; seeds 2     ``make ooc``, ``flow/ooc.sh``
                                             and 3 in the README
Every check of ``make ci``                   Passed in the release run and in ``.ci/run`` on    ``make full``, CI
                                             8560173 (146 passed, 19 minutes)
===========================================  =================================================  ==============================

What is not met
---------------

* Place and route on seed 3 did not finish within the four hours that
  ``make full`` gives a seed. This is the one failing check of the release
  run and the reason the release is not cut. The three routed seeds meet
  every clock, with the least clk_core margin on the scheduler's edge queue
  (README, known issue 1).
* The other open items are those of the README's Known issues: the
  waived unit boundaries, the PLL and memory behaviour taken from the
  Project Trellis tools instead of Lattice's guides, I/O figures quoted or
  assumed instead of read from the data sheet, the residual scoring upgrade
  not built, the limits of the top-level and hub tests and the LUT and
  block RAM estimates exceeded.

Utilization
-----------

Synthesis of 8560173: 50,720 LUT4 (carry cells counted twice), 26,071
flip-flops, 167 of 208 DP16KD, 96 of 156 MULT18X18D and 2 of 4 PLLs. After
packing, 54,674 of 83,640 logic cells and 25,787 flip-flops are used
(``make synth``, ``make pnr``, release run).

Checksums
---------

The files that the release run wrote from commit 8560173, for comparison
with a rebuild by the same tool versions:

====================================  ================================================================
File                                  SHA-256
====================================  ================================================================
Bitstream, seed 2                     c5134c84fac411cd552660b0add7501b2f18f5c8c84204e372153742d68df295
Factory flash image (seed 2)          23fc57e5e30231d2b4ff88fcbc678c51bb4fd25481bbc734a8309407c5dbd5ee
====================================  ================================================================
