Release 1.0
===========

This is the record of release 1.0 of the edge-scoring card's gateware, the
first shipping image. It names the release commit, says what the commit
meets and what it does not, and gives every figure with the run and the
commit that made it. The README's Status section carries the same figures,
and its Known issues list is the one list of what stays open.

The release commit
------------------

=========================  ==================================================
Item                       Value
=========================  ==================================================
Version                    1.0. The IMAGE register reads 0x10 (Host
                           interface, Registers)
Release commit             41f1796
Device                     LFE5U-85F, speed grade 7, CABGA554
Committed seed             2 (``flow/seed.txt``); seeds 1 to 4 are run
                           (``flow/seeds.txt``)
Release run                ``make full`` in a fresh clone of 41f1796 with
                           an empty ``build/``, on a 15-core machine,
                           started at 09:11 UTC on 2026-12-23
=========================  ==================================================

The commits after 41f1796 change only documents and run records. No file
under ``rtl/``, ``flow/``, ``constraints/``, ``tools/``, ``tests/`` or
``model/`` and no Makefile rule differs between the release commit and the
commits after it that carry this record, so the release run stands for them
all.

The tool versions are in Board and system hand-off, Building the image. The
bitstream and the flash image are not kept in the repository. ``make pnr``
and ``make multiboot`` write them from the release commit.

Result of the release run
-------------------------

``make full`` ended at 10:17 UTC on 2026-12-23, after 1 hour 6 minutes,
with **167 checks passed and 0 failed** (``runs/full-release-5.md``). All
four seeds meet every clock, with no hold violation, every crossing within
its bound and the I/O check passed. Release 1.0 is cut at commit 41f1796.

Four earlier candidates failed ``make full`` on one check each, and each
failure led to a change of the candidate:

=========  =====================================================  ==========================================
Candidate  Failure                                                Change
=========  =====================================================  ==========================================
615aa1f    Seed 4 missed clk_core (69.31 MHz) on a loop inside    The issue unit's floorplan region, and the
           the issue unit spread over 64 rows                     hub's ``wr_ready`` as a register
8560173    Router1 did not finish seed 3 within four hours in     The middle column widened from X46-X76 to
           the crowded middle column                              X42-X84, and the SDRAM controller's return
                                                                  path given a flush of its own
fa04e1f    Seed 1 failed the I/O check: a channel B capture       Every capture route locked before routing
           route detoured to 1.59 ns, a spread of 1.14 ns         (``tools/capture_route.py``)
91bf053    Seed 1 missed clk_core (74.82 MHz) on the              The edge queue's floorplan region, in the
           scheduler's edge queue, spread over rows Y52 to Y89    issue unit's rows (X42-X84, Y36-Y70)
=========  =====================================================  ==========================================

Their run records are ``runs/full-release.md``, ``runs/full-release-2.md``,
``runs/full-release-3.md`` and ``runs/full-release-4.md``. The RTL and the
netlist of 41f1796 are those of fa04e1f and 91bf053; the rate runs,
coverage, the netlist run and the planted faults gave the same figures in
all three runs.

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
Line coverage of ``rtl/``, at least 90%      99.0%, 5,101 of 5,152 lines over 58 runs           ``make coverage``
Synthesized netlist                          CI case, 173 of 173 card frames equal to the       ``make netlist-top``
                                             model; a flipped LUT INIT bit is caught            ``make netlist-fault``
Planted faults, two a unit                   21 of 21 runnable rows of scope full caught;       ``make mutants-full``,
                                             8 of 8 judged rows of scope ci                     ``make ci``
clk_core 75 MHz, committed seed and one of   79.42 MHz on the committed seed 2; 78.24 to        ``make pnr``, seeds 1 to 4
three others                                 80.21 MHz on all four seeds
clk_sdr 133.33 MHz                           135.48 to 156.32 MHz on all four seeds             ``make pnr``
clk_tx and clk_rx 125 MHz                    140.59 to 148.04 and 140.23 to 155.45 MHz on all   ``make pnr``
                                             four seeds
Hold                                         No violation reported on any seed                  ``make pnr``
Clock crossings                              Every crossing within its bound on every seed,     ``make pnr``
                                             longest 3.54 ns against 7.5 ns
I/O registers in their I/O cells             205 checks passed on every seed, capture routes    ``make pnr``
                                             spread by 0.51 and 0.45 ns against 1.0
I/O budgets                                  Every margin positive; least RGMII transmit        I/O timing, routed figures of
                                             0.30 ns, SDRAM command 0.57 ns                     the five release runs
Multiboot image                              Jump table and both images at the offsets of the   ``make multiboot``, seed 2
                                             flash map; 7 passed
Protocol models                              Both Murphi models pass, their 13 planted-fault    ``make model``
                                             copies fail
Out of context                               Every unit above its target on seed 1; seeds 2     ``make ooc``, ``flow/ooc.sh``
                                             and 3 in the README
Every check of ``make full``                 167 passed, 0 failed                               ``make full``
Every check of ``make ci``                   Passed in the release run                          ``make full``
===========================================  =================================================  ==============================

What is not met
---------------

Every target of the release checks is met on the release commit. What
stays open is the README's Known issues list, among them:

* Thin clock margins: the least slack of the release run is 0.119 ns on
  clk_sdr (seed 3), on channel B's marker line, and the least clk_core
  slack 0.551 ns (seed 3), so a change of placement can take them.
* The waived unit boundaries, the PLL and memory behaviour taken from the
  Project Trellis tools instead of Lattice's guides, I/O figures quoted or
  assumed instead of read from the data sheet, the residual scoring upgrade
  not built, the limits of the top-level and hub tests and the LUT and
  block RAM estimates exceeded.

Worst paths
-----------

The worst path of each clock on each seed of the release run, from the
nextpnr critical path reports (``runs/full-release-5.md``):

==========  ==========================================================  ==============
Clock       Path                                                        Delay
==========  ==========================================================  ==============
clk_core    Result path replay, seed 1; frame handler's write valid     12.47-12.78 ns
            into channel A's request FIFO flag across the die, seeds
            2 and 3; hub read line from channel B's buffer count,
            seed 4
clk_sdr     Channel B's marker line from the registered new marker,     6.40-7.38 ns
            seeds 1, 3 and 4; channel A's burst issue into its
            data-out registers, seed 2
clk_tx      Transmit FIFO's commit or done register into the block      6.76-7.12 ns
            RAM enable
clk_rx      Receive MAC's byte counter into the byte-valid reset, or    6.43-7.13 ns
            the receive FIFO's lane into the block RAM address
==========  ==========================================================  ==============

Utilization
-----------

Synthesis of 41f1796: 50,728 LUT4 (carry cells counted twice), 26,075
flip-flops, 167 of 208 DP16KD, 96 of 156 MULT18X18D and 2 of 4 PLLs. After
packing, 54,682 of 83,640 logic cells and 25,791 flip-flops are used (``make synth``, ``make pnr``, release run).

Checksums
---------

The files that the release run wrote from commit 41f1796, for comparison
with a rebuild by the same tool versions:

====================================  ================================================================
File                                  SHA-256
====================================  ================================================================
Bitstream, seed 2                     b572e9c07058509b5dc3bf944d3c0ccb2d803b0a12be055d2539b20f4c358dd4
Factory flash image (seed 2)          e3707db3e13a31ad72909d977d7904eb605b86289b4440848fc81277561374ad
====================================  ================================================================
