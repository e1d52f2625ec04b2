Release 1.0
===========

This is the record of the candidate for release 1.0 of the edge-scoring
card's gateware, the first shipping image. It names the candidate commit,
says what the commit meets and what it does not, and gives every figure with the run and the
commit that made it. The README's Status section carries the same figures,
and its Known issues list is the one list of what stays open.

The candidate commit
--------------------

=========================  ==================================================
Item                       Value
=========================  ==================================================
Version                    1.0. The IMAGE register reads 0x10 (Host
                           interface, Registers)
Candidate commit           615aa1f
Device                     LFE5U-85F, speed grade 7, CABGA554
Committed seed             2 (``flow/seed.txt``); seeds 1 to 4 are run
                           (``flow/seeds.txt``)
Release run                ``make full`` in a fresh clone of 615aa1f with
                           an empty ``build/``, on a 15-core machine with
                           no other run in its first hour, started at
                           17:59 UTC on 2026-12-22
=========================  ==================================================

The commits after 615aa1f change only documents, run records and the table
of planted faults, whose four open rows take the verdicts of the release
run. No file under ``rtl/``, ``flow/``, ``constraints/``, ``tools/`` or
``tests/tb/`` and no Makefile rule differs between the candidate commit and
the commits after it that carry this record, so the release run stands for
them all.

The tool versions are in Board and system hand-off, Building the image. The
bitstream and the flash image are not kept in the repository. ``make pnr``
and ``make multiboot`` write them from the candidate commit.

Result of the release run
-------------------------

``make full`` ended at 20:24 UTC, after 2 hours 25 minutes, with 166 checks
passed and 1 failed (``runs/full-release.md``). The failed check is place and
route on seed 4, where clk_core reaches 69.31 MHz against 75 MHz. Because
``make full`` does not pass on the candidate commit, **release 1.0 is not
cut**. Everything below is the record of the candidate; the figures hold for
commit 615aa1f and are what a release of it would ship.

What is met
-----------

===========================================  =================================================  ==============================
Target                                       Figure                                             Run
===========================================  =================================================  ==============================
60 million edges a second (0.8 edges a       1.0842 edges a cycle over all 1,024 tiles of the   ``make rate-full``
clk_core cycle) on the RTL through the pins  shuffled reference workload, 16,777,216 edges in
                                             15,473,992 cycles, four ranges of 256 tiles
User-major order                             1.1693 edges a cycle, tiles 0 to 63                ``make rate-full``
Line-rate feature refresh                    1.0319 edges a cycle, tiles 0 to 63, 119.0 MB/s    ``make rate-full``
Every edge flagged                           0.1997 edges a cycle between the first and last    ``make rate-full``
                                             start, link rate 0.198, no flag lost
Results equal to the model                   Every flag record, marker, histogram bin and       ``make rate-full``
                                             counter of the seven rate runs
Cycle model against the RTL                  Within 0.01% on each 256-tile range, -0.11%        ``make rate-full``
                                             user-major, -0.37% refresh, +0.28% flagged,
                                             against 2%
Cycle model over the whole workload          1.0882 shuffled, 1.1956 user-major, 1.0375 and     ``make cycle-full``
                                             1.0471 with a refresh, against 0.92
Line coverage of ``rtl/``, at least 90%      99.0%, 5,067 of 5,118 lines over 58 runs           ``make coverage``
Synthesized netlist                          CI case, 173 of 173 card frames equal to the       ``make netlist-top``
                                             model; a flipped LUT INIT bit is caught            ``make netlist-fault``
Planted faults, two a unit                   21 of 21 runnable rows of scope full caught;       ``make mutants-full``,
                                             8 of 8 judged rows of scope ci                     ``make ci``
clk_core 75 MHz, committed seed              78.18 MHz (seed 2); 81.43 and 75.85 MHz on seeds   ``make pnr``, seeds 1 to 4
                                             1 and 3
clk_sdr 133.33 MHz                           140.71 to 160.82 MHz on all four seeds             ``make pnr``
clk_tx and clk_rx 125 MHz                    141.08 to 165.26 and 130.57 to 158.10 MHz on all   ``make pnr``
                                             four seeds
Hold                                         No violation reported on any seed                  ``make pnr``
Clock crossings                              Every crossing within its bound on every seed,     ``make pnr``
                                             longest 3.18 ns against 7.5 ns
I/O registers in their I/O cells             205 checks passed on every seed                    ``make pnr``
I/O budgets                                  Every margin positive; least RGMII transmit        I/O timing, routed figures of
                                             0.30 ns, SDRAM command 0.57 ns                     the four seeds
Multiboot image                              Jump table and both images at the offsets of the   ``make multiboot``, seed 2
                                             flash map; 7 passed
Protocol models                              Both Murphi models pass, their 13 planted-fault    ``make model``
                                             copies fail
Out of context                               Every unit above its target on seed 1; seeds 2     ``make ooc``, ``flow/ooc.sh``
                                             and 3 in the README
Every check of ``make ci``                   Passed in the release run and in the CI run of     ``make full``, CI
                                             615aa1f (800 s)
===========================================  =================================================  ==============================

What is not met
---------------

* Place and route on seed 4 misses clk_core (69.31 MHz against 75), on a
  loop inside the issue unit that the placer spread over 64 rows. This is
  the one failing check of the release run and the reason the release is
  not cut.
  A trial with the issue unit in a region of its own met seeds 1 to 3 and
  left seed 4 at 73.70 MHz on a second path, from channel A's request FIFO
  full flag through the hub's ``wr_ready`` into the frame handler, which is
  also the worst path of the committed seed (``runs/full-release.md``). Both
  changes are for the next candidate.
* The other open items are those of the README's Known issues: the waived
  unit boundaries, the PLL and memory behaviour taken from the Project
  Trellis tools instead of Lattice's guides, I/O figures quoted or assumed
  instead of read from the data sheet, the residual scoring upgrade not
  built, the limits of the top-level tests and the LUT and block RAM
  estimates exceeded.

Utilization
-----------

Synthesis of 615aa1f: 50,663 LUT4 (carry cells counted twice), 26,022
flip-flops, 167 of 208 DP16KD, 96 of 156 MULT18X18D and 2 of 4 PLLs. After
packing, 54,633 of 83,640 logic cells and 25,742 flip-flops are used
(``make synth``, ``make pnr``, release run).

Checksums
---------

The files that the release run wrote from commit 615aa1f, for comparison
with a rebuild by the same tool versions:

====================================  ================================================================
File                                  SHA-256
====================================  ================================================================
Bitstream, seed 2                     c8131986f1630712b36f43ab1f83d96ebaa4a15179568ce098958a668e2ae21f
Factory flash image (seed 2)          f99cc558d52ee1d9bb629f1f90b161da57afa4f54c426b87c050e260cd71a9f3
====================================  ================================================================
