# openbill-sddmm

Gateware for a graph edge-scoring card on a Lattice LFE5U-85F (speed grade 7,
CABGA554). The card holds a candidate graph in two 32-bit SDR SDRAM channels
and scores every (user, item) edge by the exact dot product of two 64-element
int8 feature vectors. It returns the edges whose score reaches a host
threshold, and a 256-bin score histogram for each pass, over one gigabit RGMII
Ethernet port. The target is 60 million scored edges per second with the core
at 75 MHz.

The design is written in SystemVerilog. A bit-exact Python model in `model/`
is the reference for every result the card returns.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The design: units, a pass, scheduling, ECC, result path, pass sequencing, flash rules, residual scoring, limits, sizes and margins |
| `doc/interface.rst` | What the host sees: frames, registers, memory formats, the outcome wherever requests meet, and every port with its pin |
| `doc/design_review.rst` | The review table: each fault found in the plan, its fix and the test that covers it |
| `doc/issue_rate.rst`, `doc/issue_unit.rst` | The issue rules, the cycle model and the issue unit |
| `doc/datapath.rst`, `doc/scheduler.rst`, `doc/result_path.rst` | Feature buffers, crossbars and lanes; tile scheduler and loaders; result path |
| `doc/sdram.rst`, `doc/ethernet.rst` | SDRAM controllers, read capture and hub; MAC and register-frame handler |
| `doc/clocks_resets.rst`, `doc/pins.rst` | The clock and reset plan with every crossing; the pin and bank plan |
| `doc/io_timing.rst` | The timing budget of every pin group, with the source of each figure |
| `doc/handoff.rst` | What a board and system team builds and brings the card up from |
| `doc/release.rst` | The release record: the candidate commit, what it meets with each figure's run, and what stays open |
| `doc/protocol_models.rst` | The two Murphi models, what they decided and what they leave out |
| `doc/verification.rst`, `doc/mutants.rst` | The test plan and status; the planted-fault check |

## Layout

| Path | Contents |
|---|---|
| `rtl/<area>/` | RTL, one module per file, in the areas common, core, eth, sdram, ctrl and top |
| `model/sddmm/` | Python reference model, frame codec, card model, workload generator and cycle model |
| `tests/model/`, `tests/tools/` | pytest tests of the model and of the project tools |
| `tests/tb/` | Testbenches, with primitive models in `tests/tb/prims/`, bus models in `tests/tb/models/` and cell models for the netlist run in `tests/tb/netlist/` |
| `tests/cases/`, `tests/fixtures/` | Test inputs written by the project, and files taken from elsewhere |
| `formal/murphi/` | Murphi models of the link protocol and the tile-boundary pipeline |
| `constraints/` | The LPF, generated from `tools/pinplan.csv` |
| `flow/` | Yosys and nextpnr scripts, lint waivers, seeds and crossing bounds |
| `tools/` | Project scripts |
| `runs/` | Short records of the runs that decided something |

## Tools

You need Yosys with `read_slang` built in, nextpnr-ecp5, ecppack, ecpmulti
and ecpunpack from Project Trellis, Verilator 5.046, Icarus Verilog 13, a C compiler, Python 3.11
with NumPy, pytest and docutils, and `rumur` (Debian package) for the Murphi
models. `.ci/run` installs the Debian and Python packages it needs and stops
if one of the other tools is missing.

## Building and testing

The test command, which `.ci/run` calls, is:

```
make ci
```

It runs lint, the pin-plan check, the document check, the model tests, every
testbench, the issue unit's trace comparison with the cycle model, the longer
top-level scripts, synthesis, packing and the planted-fault check. It goes on
past a failure and ends with a line of the form `N passed, N failed`. The
checks run side by side (`make -j`), each writing its log to `build/logs/` and
its verdict to `build/results.txt`; a check that leaves no verdict counts as
failed. `doc/verification.rst` describes the order and the time each takes.

| Target | What it does |
|---|---|
| `make lint` | Verilator `--lint-only -Wall` on the top level and on every module alone |
| `make pins`, `make docs` | Pin plan against the Trellis database and the LPF against the plan; documents parse without warnings and the port table matches the plan |
| `make test` | Model and tool tests, every testbench, the issue-trace comparison and the longer top-level scripts |
| `make synth`, `make pack` | Yosys `synth_ecp5 -nowidelut` with utilization by unit; nextpnr-ecp5 `--pack-only` with the LPF |
| `make mutants` | Plants the faults of `tests/cases/mutants.csv` in copies of the tree and fails unless each is caught |
| `make pnr` | Place and route on the seed in `flow/seed.txt` with the floorplan of `flow/floorplan.py`; writes the estimated worst paths after placement and a placement picture by unit, then the timing, hold and crossing check, the check that every interface register sits in its pin's I/O cell, and the bitstream |
| `make ooc` | Out-of-context timing of the units in `flow/ooc.txt` |
| `make model` | The Murphi models and their planted-fault copies |
| `make boundary` | Checks the unit ports against the boundary rules of the specification (Design rules), with its two classes and the waivers of `flow/boundary_waivers.txt`; part of `make ci` |
| `make multiboot` | Builds the field flash image of release 1.1 (the tree's seed-2 bitstream in the slot, release 1.0 rebuilt from commit 41f1796 as the golden image) and the factory image of release 1.0, each with `ecpmulti` and the jump table, and checks both against the flash map and the release record's checksums |
| `make frozen` | Compares every pin, I/O standard and attribute, clock frequency and PLL setting with release 1.0; part of `make ci` |
| `make netlist-top`, `make netlist-fault` | The CI case on the synthesized netlist in Verilator, and the same on a copy with one LUT4 INIT bit flipped, which must fail |
| `make rate-full` | The pass rate of the top level through its pins in Verilator on the reference workload, against the model and the cycle model |
| `make coverage`, `make mutants-full` | Line coverage of rtl/ over every testbench and top-level run; the planted faults of scope full |
| `make cycle-full` | The cycle model over the whole reference workload, failing below 0.92 edges a cycle |
| `make full` | Every long result from committed files: synthesis, then `pnr` on each seed in `flow/seeds.txt` side by side with the above, the multiboot image, the full-size cycle model, the rate runs and the netlist runs |

Synthesis, packing and routing rerun only when the content of their inputs
changes. To add a testbench, write `tests/tb/NAME.sv` with a top module `NAME`
that prints `N passed, N failed` alone on its last line, and add `NAME` to
`TB_ICARUS` or `TB_VERILATOR` in the Makefile.

## Status

**Release 1.1 (residual scoring) is on main but not released**, because
only the committed seed meets clk_core after place and route, where a
release needs it on one of the three other seeds as well (known issue 6). The
figures of release 1.1 come from these runs:

| Run | Commit | Result |
|---|---|---|
| `make full` in a fresh clone (`runs/full-release-9.md`) | 5a39099 (RTL of the head) | 206 passed, 6 failed in 3 hours 19 minutes. Place and route: the committed seed 2 meets every clock (clk_core 80.12 MHz, clk_sdr 147.69, clk_tx 153.28, clk_rx 144.74); seeds 1, 3 and 4 miss clk_core at 73.58, 70.49 and 71.50 MHz against 75 and meet every other clock. No hold violation, every crossing within its bound (longest 3.23 ns of 7.5), 205 I/O checks and the ALU54B arc check pass on every seed. The other failures: the Icarus build of `tb_score_datapath` passed its 300 s limit under load (it passed in another clone of the same RTL), and `tb_frame_fifo` failed under Verilator in the coverage run (known issue 20) |
| `make synth`, in that run | 5a39099 | 51,345 LUT4, 120 of 156 MULT18X18D, 48 of 78 ALU54B; lanes with the datapath's glue 5,380 LUT4 against their bar of 5,610, result path with control 5,240 against 5,458, both met |
| `make rate-full`, in that run (`runs/rtl-rate.md` for the cases) | 5a39099 | the shuffled workload at 1.0842 edges a cycle over all 1,024 tiles with 0.995% of the edges flagged by residual, user-major 1.1686, line-rate refresh 1.0316, flagged by residual alone 0.1978 (link rate 0.198) with no flag lost, every residual sum and checkpoint equal to the model's, RTL and cycle model within 0.28% |
| Line coverage, in that run | 5a39099 | 98.8% of the RTL's lines (5,334 of 5,397), against 90%; the report passes with `tb_frame_fifo` left out |
| Planted faults (`doc/mutants.rst`), in that run | 5a39099 | the 25 runnable rows of scope full and every row of scope ci caught, M043 to M054 in the residual functions among them |
| Out of context, in that run (seed 1) and `runs/ooc-lane-result-1.1.md` (seeds 1 to 3) | 5a39099, 9efa932 | every unit at its target on seed 1 of 5a39099 (lane 131.9 MHz, result path 119.3, hub 100.9 / 186.2); lane 128.7 to 133.1 MHz and result path 110.0 to 116.6 MHz on seeds 1 to 3 of 9efa932, against 100 |
| Netlist runs with residual scoring, in that run | 5a39099 | the CI case and the residual pass script pass on the synthesized netlist, and both planted netlist faults are caught |
| RTL defect tests (`runs/rtl-defects-1.1.md`) | 506c52b to 8cf3593 | each test failed on the RTL before its fix and passes after it |
| `.ci/run`, fresh clone, empty home, beside four place and route seeds | a9de849 | 168 passed, 0 failed in 20 minutes |
| Place and route trials (`runs/pnr-release-1.1-trials.md`) | 9efa932, f271585 | on 9efa932 seeds 2 and 4 routed with clk_core at 74.28 and 73.16 MHz; on f271585 seeds 2 and 3 at 74.93 and 72.67 MHz, every other clock met; the other seeds did not finish routing |

Each figure below about release 1.0 names the run that made it. Unless a line says
otherwise, the figures come from the fifth release run: `make full` in a
fresh clone of commit 41f1796 with an empty `build/`, on the 15-core
machine, which ended with **167 passed, 0 failed** in 1 hour 6 minutes
(`runs/full-release-5.md`). **Release 1.0 is commit 41f1796.** It carries
IMAGE version 1.0, all four seeds of `flow/seeds.txt` meet every clock, and
`doc/release.rst` is its release record. The commits after 41f1796 change
only documents and run records.

Four earlier release runs failed on one check each: 615aa1f on seed 4
(69.31 MHz clk_core inside the issue unit, `runs/full-release.md`),
8560173 on seed 3, which did not finish routing in the crowded middle column
(`runs/full-release-2.md`), fa04e1f on the I/O check of seed 1, where
a capture route was detoured to 1.59 ns (`runs/full-release-3.md`), and
91bf053 on seed 1, where the scheduler's edge queue left clk_core 0.032 ns
short (`runs/full-release-4.md`). The changes since 8560173 widen the
middle column of the floorplan, give the SDRAM controller's return path a
flush of its own, lock the capture routes before routing and give the edge
queue a region in the issue unit's rows. `runs/full-release-3.md` also
holds the congestion maps and the floorplan trials behind them.

`.ci/run` on commit 0d918ab passed in 13 minutes with no other run, on
commit 8560173 in 19 minutes beside its release run, on commit 13d4042 in
9 minutes beside four place and route runs and on commit b160104, which
carries the record of release 1.0, in 8 minutes with no other run (146
passed, 0 failed each time). Beside the fourth release run at the lowest
priority it stopped two testbenches at their 20-minute limit (known issue
14, `runs/ci-time.md`). The rounds of timing closure
before the release runs are in `runs/full-pnr-closure4.md` (round 10,
commit d989503),
`runs/full-pnr-closure3.md`, `runs/full-pnr-closure2.md` and
`runs/full-pnr-closure1.md`, and the first routed runs in
`runs/full-pnr-routed.md`, `runs/full-pnr-congestion.md` and
`runs/full-pnr-seed1.md`.

### Met

- **Rate on the RTL.** The top level sustains the target through its pins in
  Verilator. In `make rate-full` of the release run (commit 41f1796) the
  whole shuffled reference workload (1,024 tiles, 16,777,216 edges, in four
  passes of 256 tiles side by side) ran at 1.0842 edges a clk_core cycle
  from PASS_START to the pass-end frame (15,473,992 cycles), against 0.8 (60
  million edges a second at 75 MHz). Tiles 0 to 63 ran at 1.1693 edges a
  cycle in user-major order and at 1.0319 with a line-rate feature refresh
  (119.0 MB/s of writes answered). With every edge flagged the pass ran at
  0.1997 edges a cycle from the first to the last start, within 1% of the
  link rate of the specification (0.198), with no flag lost. Every record,
  marker and histogram bin equalled the model (`doc/release.rst`; earlier
  runs in `runs/rtl-rate.md`). The cycle counts equal those of every
  release run since 615aa1f.
- **Cycle model.** It holds the boundary registers, the scheduler's load
  order and the channel service of the controllers and hub. On the same
  tiles it agrees with the RTL within 0.01% on each 256-tile range, -0.11%
  in user-major order, -0.37% with a refresh and +0.28% with every edge
  flagged, against 2% (`make rate-full`). Over the whole workload it gives
  1.1956 edges a cycle in user-major order and 1.0882 in shuffled order, and
  1.0471 and 1.0375 with a line-rate refresh, against 0.92 (`make
  cycle-full`, release run). The RTL issue unit gives the same start trace
  as the cycle model on eight streams, cycle for cycle.
- **Place and route.** The whole design synthesizes, packs, places and
  routes on the LFE5U-85F, CABGA554, speed 7, with every port on its pin and
  I/O standard and the floorplan of `flow/floorplan.py`. In the release run
  the committed seed (2) meets every clock: clk_core 79.42 MHz against 75,
  clk_sdr 156.32 against 133.33, clk_tx 140.59 and clk_rx 140.23 against
  125. Seeds 1, 3 and 4 meet every clock as well (clk_core 79.19, 78.24 and
  80.21 MHz, clk_sdr 141.42, 135.48 and 149.50), so all four seeds meet.
  Every seed routes with no overused wire in 44 to 48 minutes, nextpnr
  reports no hold violation on any, and every clock crossing is within its
  bound (the longest 3.54 ns against 7.5). One clk_sdr path crosses the
  die in release 1.0, channel B's marker line, which holds the least slack,
  0.119 ns on seed 3 (known issue 1). The
  LPF sets every clock at its target.
- **I/O cells and budgets.** On every seed of the release run the I/O
  check of `make pnr` passes 205 checks: every RGMII and SDRAM register
  sits in its pin's I/O cell, TXC and both SDRAM clocks leave through ODDRs,
  each RGMII receive pin has its input delay, both PLLs take their
  references on dedicated paths, and the capture routes, locked before
  routing, spread by 0.51 ns on channel A and 0.45 ns on channel B against
  1.0. Every pin group has a timing budget (`doc/io_timing.rst`), and every
  margin is positive with the routed figures of the seeds of the five
  release runs: RGMII receive 0.58 ns, RGMII transmit 0.30 ns, SDRAM
  command 0.57 ns, read capture 1.05 ns, flash 4.95 ns and MDIO 3.51 ns.
- **Host and clock safety.** A memory read sent while an earlier read's data
  is still queued is refused with READ_BUSY, and RX_OVERFLOWS counts the
  good frames that the receive FIFO drops. `script_read_flood.txt` sends
  1 KiB reads in bursts among line-rate writes while flag frames fill the
  link: 7 reads are refused and answered when sent again, and no frame is
  dropped (`runs/top-read-busy.md`; the same script lost four writes on
  commit fabaf6f). A loss of PLL_SDR lock ends a pass in FAILED with code 4
  and answers a memory request that the hub had taken with
  MEMORY_NOT_READY; register and flash requests are still answered. Three
  scripts apply it in `make full` (PLL_SDR held out of lock, lost at a host
  memory write, and lost together with PLL_ETH), and each passed in the
  release run. The replay queue reaches 64 of 64 entries without overflow in
  the full-count case of `tb_result_path`, and every simulation stops on a
  push past 64.
- **Top-level tests.** The top-level testbench drives the card through its
  pins with a drifting RXC, two timing-checking SDRAM models and a SPI flash
  model. The CI case and the longer scripts agree with the model frame by
  frame: link loss at three points of a tile boundary and through MDIO
  alone, lost flag and pass-end frames, each reset alone in mid-traffic with
  an access at the first point the interface allows, PLL_SDR and PLL_ETH out
  of lock, line-rate refresh writes while every edge is flagged, memory reads
  against the host rule, a bad tile-table entry, a resume after a core
  reset, whole 1,024-vector blocks, a tile-boundary case, SDRAM training at
  board delays of 0.3 and 2.5 ns, the flash upgrade, confirm, trial boot and
  watchdog, and ECC injections and stuck cells (`doc/verification.rst`). Every
  top-level run of `make ci` and of `make full` passed in the release run.
- **Release checks.** Line coverage is 99.0% of the RTL's lines (5,101 of
  5,152) over 58 Verilator runs in the release run (commit 41f1796), against
  90%; every block left uncovered has its reason in `doc/verification.rst`
  (Line coverage). The CI case passes on the synthesized netlist of 41f1796
  with 173 of 173 card frames equal to the model, and a flipped LUT INIT bit
  in lane 0 is caught by the frame comparison (`make netlist-top`, `make
  netlist-fault`, release run). `tb_top_smoke` shows no unknown value on any
  of the 73 control outputs from four core cycles after reset release.
- **Checks in CI.** `make boundary` passes and runs in `make ci`, with two
  classes of input accepted from the netlist and the rest of the violations
  under waivers (known issue 2). `make multiboot` decodes the image it
  writes against the flash map: 7 passed on the seed-2 bitstream of the
  release run.
- **Planted faults.** The table has 42 rows. Every unit of the
  specification has at least two rows of scope full that are not
  equivalent. The 8 judged rows of scope ci (`make ci`) are all caught, 4 of
  them in constraints or flow settings, and M002 is gone with its line. In
  `make mutants-full` of the release run all 21 runnable rows of scope full
  were caught, among them M039 to M042, which were drawn in place of four
  rows whose lines the boundary registers replaced, M023, M024 and M038
  at the lines to which the registered `wr_ready` moved them, and M009 and
  M022 at the lines to which the return-path flush moved them; 6 rows are
  equivalent, 4 gone and 1 unbuildable (`doc/mutants.rst`).
- **Murphi models.** Both pass within five minutes and their 13
  planted-fault copies fail (`make model`, 15 passed in the release run,
  `doc/protocol_models.rst`).
- **Out of context**, every unit meets its target on seeds 1, 2 and 3: 100
  MHz for clk_core logic, 177 MHz for clk_sdr and 166 MHz for the Ethernet
  clocks (table below).

| Unit (out of context) | Target | Lowest of seeds 1 to 3 |
|---|---|---|
| Issue unit, W = 6 | 100 MHz | 104.8 MHz |
| Lane (multiplier registers in the DSP) | 100 MHz | 176.8 MHz |
| Crossbar, one side / one slice | 100 MHz | 250.9 / 268.5 MHz |
| Feature buffer side | 100 MHz | 115.7 MHz |
| Tile scheduler | 100 MHz | 102.4 MHz |
| Result path | 100 MHz | 118.8 MHz |
| Memory hub, clk_core / clk_sdr | 100 / 177 MHz | 100.2 / 197.7 MHz |
| SDRAM controller | 177 MHz | 184.2 MHz |
| Frame handler | 100 MHz | 106.4 MHz |
| Control | 100 MHz | 126.0 MHz |
| Flash engine | 100 MHz | 105.9 MHz |
| Transmit frame FIFO, clk_core / clk_tx | 100 / 166 MHz | 157.8 / 183.8 MHz |

Seed 1 is `make ooc` in the release run of commit 41f1796, which gave the
figures of the release run of 91bf053 again. Seeds 2 and 3
are `flow/ooc.sh` (the script of `make ooc`) with `SEED=2` and `SEED=3`, on
commit 8560173 for every unit but the SDRAM controller and on fa04e1f for
the controller, whose RTL is the same in 91bf053. Only the controller
differs from the figures of 8560173, where it reached 179.0 MHz before its
return path took a flush of its own (192.9, 184.2 and 198.8 MHz on seeds 1
to 3 now). The
result path reaches 118.8 to 125.4 MHz, above the 110 MHz kept for the
upgrade. The memory hub's clk_core side (100.2 MHz on seed 2, on the grant
from the write streams' owners through the round-robin pick into the
accept) and the tile scheduler (102.4 MHz) keep the least margin. The
earlier records are `runs/ooc-*.md` and
`runs/full-pnr-closure3.md`. The MACs have IDDR and ODDR cells and are timed
only in the full design.

### Known issues

Missed targets, failing tests and parts not built, each with its reason.

1. **Thin clock margins.** In the release run (commit 41f1796) every seed
   meets every clock, but the least slack is 0.119 ns, on clk_sdr of seed
   3 (135.48 MHz against 133.33): channel B's marker line runs from the
   registered new marker at rows Y26 to Y30 to the marker registers at
   rows Y69 to Y90, 3.57 ns of its 7.38 ns on one net
   (`runs/full-release-5.md`). From 3634cab on, the new marker is
   registered a second time beside the marker registers and the floorplan
   keeps each channel's marker line by its beat logic, so only a
   register-to-register hop crosses the die (`runs/sdram-marker-line.md`).
   The trial routes of 9efa932, which have neither change, reached clk_sdr
   152.95 and 155.16 MHz. In `make full` on 5a39099, which has it, no worst clk_sdr path is a marker line and the least clk_sdr slack is 0.729 ns (seed 2, `runs/full-release-9.md`). The least clk_core slack is 0.551 ns (seed
   3, 78.24 MHz). The edge queue, which missed clk_core by 0.032 ns on seed
   1 of 91bf053, has had a region of its own since 41f1796 and is no longer
   the worst clk_core path of any seed; the worst are now the result
   path's replay, the frame handler's write valid into channel A's request
   FIFO flag across the die, and the hub's read line (12.47 to 12.78 ns
   against 13.33). A change of the RTL or the floorplan moves the placement
   of every seed, so these margins can be lost and must be checked by
   `make full` again. Out of context the memory hub's clk_core side reaches
   100.2 MHz on seed 2, at its target.
2. **Unit boundaries are registered only where a register keeps the
   behaviour; the rest is waived.** `make boundary` passes and runs in
   `make ci`. In the release run (commit 41f1796), 124 ports in violation
   in 13 units fall under the 43 waivers of `flow/boundary_waivers.txt`,
   each capped at a LUT depth, and 57 deep inputs are accepted as the unit's
   own reset or input registers or as configuration registers (earlier
   counts in `runs/boundary-check.md`). The waived lines are real paths
   between units: the handler's request decode, control's state machine and
   read decode, the issue unit's grant, the scheduler's queue and loaders, the result path, the hub's
   accept, and outputs still gated with a reset. Since 4e747ed every waiver
   names one port of release 1.0, so a new port must meet the rule or get a
   waiver line of its own. On the head, 119 waiver lines hold and 59 of 59
   units pass. The class of configuration registers accepts a deep input at
   any depth, so deep paths behind the pass registers are left to place and
   route.
3. **DP16KD output register enable is not confirmed.** Lattice's memory guide
   was not found. The feature banks give the same output whether OCE alone
   loads the register or CE gates it, and the block model runs both
   (`tb_dp16kd`, `tb_score_datapath`). The extra read cycle of the banks can
   meet a write on the other port. The model marks such a read undefined and
   stops the run if an output register ever loads it.
4. **Flash engine limits.** `make multiboot` decodes the image it builds:
   both bitstreams sit at the offsets of the flash map with their preambles
   in the head, the protected sectors are blank apart from the jump table,
   whose one JUMP reads from 0x40_0000, and ecpunpack finds BOOTADDR
   0x40_0000 in the upgrade image. The jump-table format and place and the
   use of BOOTADDR on a PROGRAMN reboot come from the Project Trellis tools,
   because the ECP5 and ECP5-5G sysCONFIG Usage Guide was not available. That
   the device loads the golden image when the upgrade head is blank is
   assumed by the flash model. The real watchdog period (2^28 oscillator
   cycles) is not simulated. A FLASH request holds the frame handler for up
   to a sector erase, so a host must not stream memory writes meanwhile (the
   host interface says so). A time-out while programming the mark leaves the
   next boot a trial.
5. **ECC slow path limits** (DR14). With more than eight poisoned edges the
   split between REPLAYS and ECC_SLOW depends on timing and is not
   predicted, so `script_ecc_crowded.txt` checks the records, the histogram
   and a non-zero ECC_SLOW but not the counters. The bound of 64 replay
   entries comes from the reservation and is reached in `tb_result_path`.
   The margin of the replay limit against a stall (about 50 entries against
   54) is derived in the specification and not tested. A refetch dropped by
   a hub abort is tested in `tb_result_path` only; at the top level the
   SDRAM reset behind the abort fails the pass with code 4 first, which no
   script checks. An injection that finds the queue full is not tested.
6. **Release 1.1 is not closed.** In `make full` on 5a39099
   (`runs/full-release-9.md`) the committed seed 2 meets every clock, with
   clk_core at 80.12 MHz, but seeds 1, 3 and 4 miss clk_core at 73.58,
   70.49 and 71.50 MHz (-0.257, -0.853 and -0.653 ns). The sign-off needs
   the committed seed and one other. On seeds 1 to 3 the worst path is the
   tile scheduler's check of a tile entry's feature blocks against their
   regions, which steps the change count in the cycle the entry arrives. On
   seed 4 it is control's trim register, which since 99638f5 feeds only the
   SDRAM side and was placed 55 rows from the register decode. The next
   layout run needs both registered. This is the third layout of release
   1.1 to miss clk_core, after the trials of 9efa932 and f271585
   (`runs/pnr-release-1.1-trials.md`), each on different paths. Release 1.1
   also routes far more slowly than release 1.0: 9,526 to 10,121 s of
   router1 on 5a39099 against about 2,700 s, most of it on the last 30,000
   arcs.
   Also open for release 1.1:
   - nextpnr does not time the ALU54B. `make pnr` checks every routed arc
     from an ALU54B output against a budget of 9.27 ns (`tools/alu_arcs.py`),
     which assumes the ALU54B's clock-to-output equals the slowest
     registered-input MULT18X18D delay of the database (3.46 ns). The path
     from the multipliers' pipeline registers through the ALU54B to its
     output register is not checked. The ALU54B simulation model follows
     published board measurements of the device built with nextpnr, not a
     Lattice document.
   - In the rate runs with residual scoring each range is a pass of its
     own, and user-major order, the refresh and the flagging by residual
     alone ran on 64 tiles.
   - The field-upgrade runs need commit 41f1796 in the checkout's history,
     so they run in `make full` and not in `make ci`. The flash model loads
     from address 0 on every PROGRAMN pulse. If the device instead follows
     the BOOTADDR of the running image, the REBOOT after an upgrade loads the
     golden image first, and the host procedure (`doc/handoff.rst`) sends a
     second REBOOT.
   - Planted faults can reach no line of the lane's subtract and saturated
     value, the fold of each delta into the total or the trailer's residual
     field, because those lines hold no operator that the fault tool changes
     (`doc/mutants.rst`). The netlist fault covers the saturation instead.
   - PROGRAMN is held low for 15 oscillator cycles, not 16 as the
     specification said before; release 1.0 does the same and is frozen,
     so the specification now gives 15.
   - The Murphi tile-boundary model is unchanged; a copy with a lane latency
     of 3 was run by hand (`doc/protocol_models.rst`).
7. **Receive FIFO overflow by short requests.** A host that sends short
   requests back to back at line rate for several milliseconds can still
   fill the receive FIFO, because each response frame takes one byte time
   more on the wire than its request. Such frames are dropped whole and
   counted in RX_OVERFLOWS. No top-level script fills the receive FIFO, so a
   non-zero RX_OVERFLOWS is checked in `tb_eth` only, and the run checker
   does not tell the model of dropped frames.
8. **PLL behaviour is not confirmed.** The phase-port rules come from the
   comments of `ecppll --dynamic`, not from Lattice's sysCLOCK PLL design and
   usage guide, which was not available. If PHASELOADREG reloads every
   output, training one channel moves the other channel's capture clock.
   What the outputs do out of lock is assumed in two ways (stopped, or 20%
   slow) by the PLL unlock scripts.
9. **I/O budgets rest on figures not read from the data sheet.** nextpnr
   gives no delay for the global clock network, the input delay or
   USRMCLK, and the ECP5 data sheet's tables were not available, so the
   receive window, the clock skews, the PLL jitter and phase error are
   quoted or assumed figures (`doc/io_timing.rst`, Sources). The RGMII
   transmit margin (0.30 ns) depends on two assumed clock figures. The board
   requirements of the budgets (PHY delay mode, trace matching, the 2.5 V
   oscillator feeding both reference pins) are assumptions about the board.
10. **Limits of the top-level tests.** The tx reset is made by forcing the
    reset hold register, because both of its causes (board reset, PLL_ETH
    unlock) also reset the core. The SDRAM probe finds the ready point to
    about 6 us. A PLL_SDR that never relocks is stood in for by a 90 us loss,
    because a run must end with the lock back and the SDRAM model counts a
    row left open over 100 us by the stopped clock as a tRAS violation. Both
    PLLs are lost together in one order only (PLL_ETH back first). If
    PLL_SDR relocks and its SDRAM finishes initializing while the core is
    still stopped, the card cannot show that memory was lost, so the host
    interface tells the host to reload after any core reset it did not
    request. The tile-boundary case meets the copy rule in two cycles at one
    boundary, and holds only channel A's checkpoint lines
    (`runs/top-boundary-case.md`).
11. **Limits of the release runs.** The whole workload ran as four passes
    of 256 tiles, each with its own start (about 16,700 cycles to the first
    edge; 1.0895 edges a cycle from the first to the last start, against
    1.0842 with the three extra starts), and user-major order and the
    refresh ran on 64 tiles only. The netlist run is a zero-delay, two-state
    run of the CI case alone. Coverage leaves out `tb_mem_hub` and `tb_sdram`,
    which do not run under Verilator, so the hub and the SDRAM controller are
    counted from the top-level runs only.
12. **Rate limits of the workload.** The cycle model meets 0.92 edges a cycle
    with a line-rate feature refresh only while the SDRAM controllers reach at
    least 65% efficiency (the controller testbench measures 90 to 94%), and
    an item partition ordered by popularity instead of balanced by degree
    misses it (0.82 to 0.95). Above 21.4% flagged edges the link sets the
    rate, as specified.
13. **Estimates exceeded** (recorded, not targets): 50,728 LUT4 (release
    1.1 at 5a865ac: 50,705) against
    45,700, 167 DP16KD against 145, a crossbar side at 7,200 LUT4 (plus its
    PFUMX and L6MUX21 cells) against 6,000, the result path at 9 DP16KD
    against 4 and the Ethernet unit at 7 DP16KD against 4 (synthesis of
    commit 41f1796 in the release run).
14. **CI time under load.** `.ci/run` took 13 minutes on commit 0d918ab
    with no other run and 19 minutes on commit 8560173 beside `make full`
    of the same tree with its four place and route seeds (146 passed, 0
    failed), within the aim of twenty minutes with one minute to spare. On
    commit d19b4e4 at `nice 19` beside the fourth release run (load about
    30) it ran 35 minutes and `tb_tile_scheduler` and `tb_score_datapath`
    stopped at their limit of 1,200 s (144 passed, 2 failed). A loaded
    machine can thus fail CI on time alone.
    Beside the four seeds on commit a1e81f6 it took 25 minutes. The
    top-level runs (2 to 9 minutes each) and `tb_score_datapath` in Icarus
    set the time (`runs/ci-time.md`). Lint has 900 s a module and a
    Verilator build 1,800 s, so that a loaded machine does not time them
    out. The eleven residual scripts moved into `make ci` with 1ef71e0 add
    1,454 job-seconds side by side (`runs/ci-time.md`). On 5787ab9, beside
    four place and route seeds, `.ci/run` took 23 minutes and
    `tb_score_datapath` stopped at its limit (160 passed, 1 failed).
15. **Limits of the hub's write-stream tests.** `tb_mem_hub` stops two
    clients inside their write lines at once, one on each channel, because
    a channel takes no other request inside a line. It does so in three
    rounds at chosen beats and resume orders, not at every beat. It aborts
    a stopped line by a drop of its own channel, of the other channel and
    by a core reset, once each. The hub and the FIFOs do not run under
    Verilator, so their line coverage comes from the top-level runs
    (known issue 11).
16. **STATUS error code outside FAILED.** The control unit sets the pass
    error code when it finds the error, and a PASS_STOP or a link loss
    during the drain to FAILED (or while the markers before a bad tile entry
    are sent) ends the pass in STOPPED or INTERRUPTED with the code kept
    until the next start or resume. The host interface says so. The Python
    model sets the code only on entering FAILED, and no script compares
    STATUS in that case, so the model and the RTL differ there untested.
17. **Counters after a resume and framing not compared with the model.**
    EDGES_SCORED and RECORDS_FLAGGED read zero from a resume until the
    checkpoint has been read, and the model compares them only in IDLE and
    DONE. The model's random legal framing never puts a tile-end marker into
    a frame of 128 records, so that framing, which the card produces, is
    checked only against the rule in the run checker.
18. **The unit-boundary check moves with synthesis.** Each run of `make
    boundary` synthesizes the whole top level, and a change anywhere moves
    the LUT depth of some unchanged ports by a level. A port near its
    threshold then needs its waiver on one synthesis and finds it stale on
    the next (the result path's `refetch_done`, the datapath's load valids,
    the scheduler's `replay_valid` and the SDRAM controllers' `trim_value`
    did so between 99638f5 and 5a39099), so every RTL change needs a
    boundary run and may need a waiver line changed.
19. **Transmit FIFO start-up by reasoning only.** `tb_frame_fifo` starts the
    transmit clock late from a stale state, but no run skews the two
    synchronizers of the transmit side's acknowledge and busy flag. The
    initial values that close that case (8cf3593) rest on reading the RTL
    (`runs/rtl-defects-1.1.md`).
20. **tb_frame_fifo differs under Verilator.** In Icarus it passes (36
    checks). Built with Verilator for the coverage run, each receive FIFO's
    first frame reads byte 2 again in place of byte 3 of its first word, so
    the coverage run leaves it out. The receive path of every `tb_top` run,
    which Verilator also builds, shows no such fault, and the cause is not
    found.
