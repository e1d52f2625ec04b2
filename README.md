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
| `doc/specification.rst` | The design: units, a pass, scheduling, ECC, result path, pass sequencing, flash rules, upgrade formats, limits, sizes and margins |
| `doc/interface.rst` | What the host sees: frames, registers, memory formats, the outcome wherever requests meet, and every port with its pin |
| `doc/design_review.rst` | The review table: each fault found in the plan, its fix and the test that covers it |
| `doc/issue_rate.rst`, `doc/issue_unit.rst` | The issue rules, the cycle model and the issue unit |
| `doc/datapath.rst`, `doc/scheduler.rst`, `doc/result_path.rst` | Feature buffers, crossbars and lanes; tile scheduler and loaders; result path |
| `doc/sdram.rst`, `doc/ethernet.rst` | SDRAM controllers, read capture and hub; MAC and register-frame handler |
| `doc/clocks_resets.rst`, `doc/pins.rst` | The clock and reset plan with every crossing; the pin and bank plan |
| `doc/protocol_models.rst` | The two Murphi models, what they decided and what they leave out |
| `doc/verification.rst`, `doc/mutants.rst` | The test plan and status; the planted-fault check |

## Layout

| Path | Contents |
|---|---|
| `rtl/<area>/` | RTL, one module per file, in the areas common, core, eth, sdram, ctrl and top |
| `model/sddmm/` | Python reference model, frame codec, card model, workload generator and cycle model |
| `tests/model/`, `tests/tools/` | pytest tests of the model and of the project tools |
| `tests/tb/` | Testbenches, with primitive models in `tests/tb/prims/` and bus models in `tests/tb/models/` |
| `tests/cases/`, `tests/fixtures/` | Test inputs written by the project, and files taken from elsewhere |
| `formal/murphi/` | Murphi models of the link protocol and the tile-boundary pipeline |
| `constraints/` | The LPF, generated from `tools/pinplan.csv` |
| `flow/` | Yosys and nextpnr scripts, lint waivers, seeds and crossing bounds |
| `tools/` | Project scripts |
| `runs/` | Short records of the runs that decided something |

## Tools

You need Yosys with `read_slang` built in, nextpnr-ecp5 and ecppack from
Project Trellis, Verilator 5.046, Icarus Verilog 13, a C compiler, Python 3.11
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
| `make pnr` | Place and route on the seed in `flow/seed.txt` with the floorplan of `flow/floorplan.py`; writes the estimated worst paths after placement and a placement picture by unit, then the timing, hold and crossing check and the bitstream |
| `make ooc` | Out-of-context timing of the units in `flow/ooc.txt` |
| `make model` | The Murphi models and their planted-fault copies |
| `make boundary` | Lists the unit ports that break the boundary rules of the specification (Design rules); not part of `make ci` |
| `make multiboot` | Builds the multiboot flash image from the routed bitstream with `ecpmulti` and the jump table |
| `make cycle-full` | The cycle model over the whole reference workload, failing below 0.92 edges a cycle |
| `make full` | Every long result from committed files: the above, `pnr` on each seed in `flow/seeds.txt`, the full-size cycle model |

Synthesis, packing and routing rerun only when the content of their inputs
changes. To add a testbench, write `tests/tb/NAME.sv` with a top module `NAME`
that prints `N passed, N failed` alone on its last line, and add `NAME` to
`TB_ICARUS` or `TB_VERILATOR` in the Makefile.

## Status

Each figure below names the run record it comes from. The latest full place
and route figures come from commit 31133a1 (`make pnr` on seeds 1 to 4,
`runs/full-pnr-closure2.md`, which also records the two rounds before it);
the earlier records are `runs/full-pnr-closure1.md`, `runs/full-pnr-routed.md`,
`runs/full-pnr-congestion.md` and `runs/full-pnr-seed1.md`. Commits after
31133a1 (the hub's request-side busy copy, the flash engine and the ECC slow
path) are not yet placed and routed. `.ci/run` (which calls `make ci`) gave
125 passed, 0 failed on commit 5883c43 in a fresh clone with an empty home
directory, in 16 minutes; the later commits change only this README and the
run record.

### Met

- The issue unit's parameters are fixed by the cycle model: a window of 6, an
  age bound of 32 and two starts a cycle. Over the whole reference workload
  (1,024 tiles, 16,777,216 edges) the cycle model gives 1.1959 edges a cycle
  in user-major order and 1.0886 in shuffled order with the tile-boundary
  effects on, and 1.007 in both with a feature refresh at line rate, against
  0.92 (`runs/cycle-model.md`; `make cycle-full` repeats it).
- The RTL issue unit gives the same start trace as the cycle model on eight
  streams, cycle for cycle.
- Both Murphi models pass within five minutes and their 13 planted-fault
  copies fail (`make model`, `doc/protocol_models.rst`).
- The top-level testbench drives the card through its pins with a drifting
  RXC, two timing-checking SDRAM models and a SPI flash model. The CI case and
  the longer scripts agree with the model frame by frame: link loss at three
  points of a tile boundary and through MDIO alone, lost flag and pass-end
  frames, each reset alone in mid-traffic with an access at the first point
  the interface allows (rx, tx, core, SDRAM on both channels and on each
  channel alone, board), line-rate refresh writes while every edge is
  flagged, a bad tile-table entry, a resume after a core reset, whole
  1,024-vector blocks on both sides, SDRAM training at board delays of 0.3
  and 2.5 ns, the flash upgrade, confirm, trial boot and watchdog, and ECC
  injections and stuck cells scored through the replay, the slow corrected
  path and the refetch with the counters of the model (`doc/verification.rst`).
- `tb_top_smoke` shows no unknown value on any of the 73 control outputs from
  four core cycles after reset release.
- Every planted fault of `tests/cases/mutants.csv` is caught (`make mutants`).
- Out of context every unit meets its target: 100 MHz for clk_core logic,
  177 MHz for clk_sdr and 166 MHz for the Ethernet clocks (table below).
- The whole design synthesizes, packs, places and routes on the LFE5U-85F,
  CABGA554, speed 7, with every port on its pin and I/O standard and the
  floorplan of `flow/floorplan.py`. Every run routes with no overused wire,
  nextpnr reports no hold violation, and every clock crossing is within its
  bound. On commit 31133a1 clk_core meets 75 MHz on all four seeds (80.8 to
  83.6 MHz), and clk_rx and clk_tx meet 125 MHz (142.3 to 156.5 MHz).
  clk_sdr misses on every seed (known issue 1).

| Unit (out of context, seed 1, commit b1ea834) | Target | Achieved |
|---|---|---|
| Issue unit, W = 6 | 100 MHz | 111.8 MHz |
| Lane (multiplier registers in the DSP) | 100 MHz | 183.8 MHz |
| Crossbar, one side / one slice | 100 MHz | 250.9 / 283.2 MHz |
| Feature buffer side | 100 MHz | 122.0 MHz |
| Tile scheduler | 100 MHz | 102.9 MHz |
| Result path | 100 MHz | 100.8 MHz |
| Memory hub, clk_core / clk_sdr | 100 / 177 MHz | 109.8 / 200.4 MHz |
| SDRAM controller | 177 MHz | 184.3 MHz |
| Frame handler | 100 MHz | 105.5 MHz |
| Control | 100 MHz | 126.5 MHz |
| Flash engine | 100 MHz | 114.7 MHz |
| Transmit frame FIFO, clk_core / clk_tx | 100 / 166 MHz | 201.7 / 236.5 MHz |

These are `make ooc` on seed 1 (`runs/full-pnr-closure2.md`); the earlier
three-seed records are `runs/ooc-*.md`. With the ECC slow path (commit
5883c43) the feature side, result path and tile scheduler reach 128.0,
103.1 and 108.8 MHz on seed 1 (`runs/ecc-slow-path.md`). The MACs have IDDR
and ODDR cells and are timed only in the full design.

### Known issues

Missed targets, failing tests and parts not built, each with its reason.

1. **clk_sdr misses 133.33 MHz on the routed design.** Three rounds of fixes
   that register the unit boundaries (specification, Design rules) took
   clk_core from 59.4 to 63.0 MHz (commit 9c67fa3) to 80.8 to 83.6 MHz on
   all four seeds of commit 31133a1, but clk_sdr now misses on all four by
   0.16 to 0.50 ns (125.0 to 130.6 MHz, `runs/full-pnr-closure2.md`). The
   path runs from the clock-to-output of channel A's request FIFO block RAM,
   which has no output register (5.05 ns), to the SDRAM command slice's
   output register, placed 16 to 18 rows away. clk_sdr met on five of the
   six seeds of the two rounds before, with this path unchanged. Reading the hub FIFOs through the DP16KD output
   register, or a floorplan region that keeps each command slice at its
   FIFO's block RAMs, would cut it; neither was run. No run therefore meets
   every clock, and commits after 31133a1 are not placed and routed. The
   specification (Where the rules leave clk_core short) names the next
   stages for clk_core.
2. **Unit boundaries are not yet all registered.** `make boundary` reports
   315 port violations in 19 units on the RTL of commit 1ca7030 (281 on
   commit 1c3a5f9). Most are synchronous resets that synthesis folds into the
   next-state logic, static configuration inputs (`cfg_*`) with deep compare
   logic behind them, and outputs read from distributed RAM. The check is not
   part of `make ci` while it fails.
3. **DP16KD output register enable is not confirmed.** Lattice's memory guide
   was not found. The feature banks give the same output whether OCE alone
   loads the register or CE gates it, and the block model runs both
   (`tb_dp16kd`, `tb_score_datapath`). The extra read cycle of the banks can
   meet a write on the other port. The model marks such a read undefined and
   stops the run if an output register ever loads it.
4. **Flash engine limits.** The device's own fallback to the golden image is
   assumed by the flash model. The flash pins are not in the LPF's timing,
   the real watchdog period (2^28 oscillator cycles) is not simulated, and
   `make multiboot` runs `ecpmulti` twice to get a jump table, which was not
   checked against the device's dual-boot. A FLASH request holds the frame
   handler for up to a sector erase, so a host must not stream memory writes
   meanwhile (the host interface says so). A time-out while programming the
   mark leaves the next boot a trial.
5. **ECC slow path limits** (DR14). With more than eight poisoned edges the
   split between REPLAYS and ECC_SLOW depends on timing and is not
   predicted, so `script_ecc_crowded.txt` checks the records, the histogram
   and a non-zero ECC_SLOW but not the counters. A refetch dropped by a hub
   abort and an injection that finds the queue full are not tested. The
   replay limit of 16 leaves no margin against the reservation of 10 starts
   (48 of 48 entries).
6. **Residual scoring (the field upgrade) not built.** Its formats are in the
   model with tests at the saturation limits (DR9).
7. **Memory reads during a flag flood.** More than one outstanding memory
   read while flag frames fill the link can fill the response queue and then
   the receive FIFO. The host interface rules this out; the card does not
   enforce it.
8. **PLL phase-port rules are not confirmed.** They come from the comments of
   `ecppll --dynamic`, not from Lattice's guide. If PHASELOADREG reloads every
   output, training one channel moves the other channel's capture clock.
9. **RGMII, SDRAM and flash interface timing.** No path from or to a pin is
   constrained in the LPF, so the routed runs do not check them, and the MACs
   were timed out of context with their I/O cells replaced by flip-flops.
10. **Not covered at the top level** (`doc/design_review.rst`): DR3 (no start
    in the same cycle is required), DR11 (no link loss while a short tile folds
    during the previous checkpoint) and DR17 (the result path's hub model
    acknowledges lines in order). The tx reset is made by forcing the reset
    hold register, PLL unlock resets are not applied, and the SDRAM probe
    finds the ready point to about 6 us.
11. **Release checks not run:** line coverage (target 90%), the smoke test on
    the synthesized netlist, full-length rate runs in Verilator, `make full`
    as a whole, and `make ooc` on seeds 2 and 3 after this round of changes.
12. **Second PLL reference.** PLL_SDR receives the 25 MHz reference through
    the fabric; the added jitter is not quantified.
13. **Rate limits of the workload.** The cycle model meets 0.92 edges a cycle
    with a line-rate feature refresh only while the SDRAM controllers reach at
    least 65% efficiency (the controller testbench measures 90 to 94%), and
    an item partition ordered by popularity instead of balanced by degree
    misses it (0.82 to 0.95). Above 21.4% flagged edges the link sets the
    rate, as specified. The registers added at the unit boundaries (one to
    two cycles per hub request, a cycle on the queue head and on the replay
    stream) are not in the cycle model.
14. **Estimates exceeded** (recorded, not targets): 47,322 LUT4 against
    45,700, 158 DP16KD against 145, a crossbar side at 7,200 LUT4 (plus its
    PFUMX and L6MUX21 cells) against 6,000, the result path at 9 DP16KD
    against 4 and the Ethernet unit at 7 DP16KD against 4 (synthesis of
    commit 31133a1, `runs/full-pnr-closure2.md`). The flash engine and the
    ECC slow path add to these and were not synthesized with the whole
    design in this record.
15. **CI time is close to its aim.** `.ci/run` runs its checks side by side
    and took 16 minutes on commit 5883c43 with little else running; the
    longest checks were `tb_score_datapath` (11.4 minutes), the SDRAM-reset
    scripts (about 7 each) and the planted-fault check (6.7). Under a load
    average of 24 to 40 it took 32.5 minutes on commit 1ca7030, and
    `tb_score_datapath` timed out there at 1,200 s. `tb_score_datapath` has no
    shorter CI version (`runs/ci-time.md`).
