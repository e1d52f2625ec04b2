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
past a failure and ends with a line of the form `N passed, N failed`. Each
check writes its log to `build/logs/` and its verdict to `build/results.txt`.
It took 43 minutes alone on a 15-core machine at commit 4d17c28, over the
aim of twenty (known issue 20).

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
| `make full` | Every long result from committed files: the above, `pnr` on each seed in `flow/seeds.txt`, the full-size cycle model |

Synthesis, packing and routing rerun only when the content of their inputs
changes. To add a testbench, write `tests/tb/NAME.sv` with a top module `NAME`
that prints `N passed, N failed` alone on its last line, and add `NAME` to
`TB_ICARUS` or `TB_VERILATOR` in the Makefile.

## Status

Each figure below names the run record it comes from. The latest full place
and route figures come from commit 9c67fa3 (`runs/full-pnr-closure1.md`),
the first routed ones from the netlist of commit ee9426f with the floorplan
of commit db087f3 (`runs/full-pnr-routed.md`); the runs that led there are in
`runs/full-pnr-congestion.md` and `runs/full-pnr-seed1.md`. `.ci/run` (which
calls `make ci`) gave 91 passed, 0 failed on commit 4d17c28 in a fresh clone
with an empty home directory, in 43 minutes alone on this 15-core machine,
and 91 passed, 0 failed on commit 9c67fa3 (the last change to code and
tests) in 45 minutes while three place-and-route runs shared the machine.

### Met

- The issue unit's parameters are fixed by the cycle model: a window of 6, an
  age bound of 32 and two starts a cycle. Over the whole reference workload
  (1,024 tiles, 16,777,216 edges) the cycle model gives 1.1959 edges a cycle
  in user-major order and 1.0886 in shuffled order with the tile-boundary
  effects on, and 1.007 in both with a feature refresh at line rate, against
  0.92 (`runs/cycle-model.md`).
- The RTL issue unit gives the same start trace as the cycle model on eight
  streams, cycle for cycle.
- Both Murphi models pass within five minutes and their 13 planted-fault
  copies fail (`make model`, `doc/protocol_models.rst`).
- The top-level testbench drives the card through its pins with a drifting
  RXC and two timing-checking SDRAM models. The CI case (all 12 lanes, all 16
  banks of each side, both channels, adjacent tiles on one item index in
  different copies, a tile shorter than a block load, a tile with every edge
  flagged, bad FCS and retried requests) and seven longer scripts (link loss
  at three points of a tile boundary, a lost flag frame, a lost pass-end
  frame, a core reset and an SDRAM reset) agree with the model frame by frame.
- Out of context every core unit meets 100 MHz and the SDRAM controller and
  hub's SDRAM side meet 177 MHz (table below).
- The whole design synthesizes, packs, places and routes on the LFE5U-85F,
  CABGA554, speed 7, with every port on its pin and I/O standard and the
  floorplan of `flow/floorplan.py`. Every seed tried routes with no overused
  wire, nextpnr reports no hold violation, and every clock crossing is within
  its bound (`runs/full-pnr-routed.md`, `runs/full-pnr-closure1.md`). On
  commit 9c67fa3 clk_sdr meets 133.33 MHz on every seed run (143.3 to 148.4
  MHz) and seeds 2 and 3 meet every clock but clk_core; clk_core does not
  meet its target on any run, see below.

| Unit (out of context, seeds 1 to 3) | Target | Achieved | Record |
|---|---|---|---|
| Issue unit, W = 6 | 100 MHz | 112.1, 106.6, 106.3 MHz | `runs/ooc-issue-unit.md` |
| Lane | 100 MHz | 157.1, 157.6, 157.6 MHz | `runs/ooc-datapath.md` |
| Crossbar, one side (four slices) | 100 MHz | 250.9, 263.7, 261.6 MHz | `runs/ooc-datapath.md` |
| Crossbar slice | 100 MHz | 283.2, 278.9, 268.5 MHz | `runs/ooc-datapath.md` |
| Feature buffer side | 100 MHz | 120.5, 118.9, 118.2 MHz | `runs/ooc-datapath.md` |
| Tile scheduler | 100 MHz | 105.2, 106.7, 100.2 MHz | `runs/ooc-scheduler.md` |
| Result path | 100 MHz | 105.4, 112.2, 106.2 MHz | `runs/ooc-result-path.md` |
| Memory hub, clk_core / clk_sdr | 100 / 177 MHz | 115.3 to 117.1 / 201.7 to 214.6 MHz | `runs/ooc-sdram.md` |
| SDRAM controller | 177 MHz | 199.9, 181.8, 199.0 MHz | `runs/ooc-sdram.md` |
| Frame handler | 100 MHz | 106 to 113 MHz | `runs/ooc-eth.md` |
| RGMII receive and transmit MAC | 166 MHz | 181 to 185, 167 to 175 MHz | `runs/ooc-eth.md` |

### Known issues

Missed targets, failing tests and parts not built, each with its reason.

1. **clk_core misses its target on the routed design, and clk_rx on some
   seeds.** On commit 9c67fa3 clk_core reaches 60.28, 63.03 and 59.38 MHz
   (seeds 2, 3 and 5) against 75; clk_rx reaches 147.9, 129.9 and 106.4 MHz
   against 125 (`runs/full-pnr-closure1.md`). The first routed design gave 50.0 and
   55.4 MHz for clk_core and missed clk_sdr (`runs/full-pnr-routed.md`). The
   worst clk_core paths still run between units: the result path's flush
   through the replay stream and the scheduler's queue into the issue unit's
   window shift, the hub's drop through the scheduler's combinational reset
   into the same queue, and clients' request logic into the hub's offer
   registers. The clk_rx misses come from placement: the receive FIFO's
   block RAM or a LUT of the MAC placed far from the MAC, which the floorplan
   does not pin. Every unit meets its out-of-context target on its own.
   Routing needs router1 (30 to 50 minutes); router2 turns back a few wires
   short on every seed.
2. **DP16KD output register enable.** The block model loads the output
   register on OCE alone, and the feature banks rely on that (OCE tied high,
   CE only on reads). The ECP5 documentation was not found to confirm it.
3. **Transmit frame FIFO** misses its out-of-context target on clk_tx by under
   2 MHz (164.2 to 165.4 MHz against 166, for a 125 MHz clock), because
   inferred block RAM has no output register (`runs/ooc-eth.md`).
4. **Flash engine, trial boot, watchdog and confirmed mark not built** (DR8,
   DR12). The FLASH opcode is answered BAD_OPCODE and the flash and PROGRAMN
   pins are idle. The rules are fixed in the specification.
5. **Slow corrected path and double-bit refetch not built** (DR14). A replay
   poisoned again, or a double-bit error, ends the pass in FAILED with error
   code 3 instead of giving the right score. An edge with two faulty words on
   one side fails the same way.
6. **Residual scoring (the field upgrade) not built.** Its formats are in the
   model with tests at the saturation limits (DR9).
7. **The frame handler answers one response at a time.** With flag frames
   filling the transmit link, a response waits behind a flag frame (about
   9.2 us) while a 1 KiB memory write arrives every 8.6 us, so the receive
   FIFO can overflow and frames are dropped and counted. Not tested.
8. **Hub abort does not name the channel.** The scheduler and handler assume
   both channels drop together. Both follow one SDRAM reset, but each
   channel's FIFOs synchronize it on their own, so on the device the two can
   go busy a cycle or two apart. The hub closes both channels and withdraws
   both offers in the cycle of any drop (`tb_mem_hub` drops one channel
   alone), but a per-channel abort is needed before the channels can reset
   separately.
9. **A pass failing on a tile table entry can lose markers.** The control
   unit flushes at once on the scheduler's error, while markers of the tiles
   before it may still wait for their checkpoint acknowledgements. The host
   interface promises those markers.
10. **Pass and run numbers restart after a core reset**, so a checkpoint slot
    from before the reset can pass a resume's check. The host interface tells
    the host to start a new pass instead.
11. **Read capture margin at long board delays is not shown at the top
    level.** In the top-level testbench (Verilator), channel B with board
    delays of 1.8 to 2.3 ns found no trim in training, so the CI case uses 1.0
    to 1.2 ns. `tb_sdram` (Icarus) passes 0.3 to 2.5 ns. The difference was
    not investigated. The PLL model ignores PHASELOADREG, and the phase-port
    rules are taken from the Trellis notes, not from Lattice's guide.
12. **RGMII and SDRAM interface timing.** No timing budget is written for
    either interface. The LPF constrains no path from or to a pin, so the
    routed runs do not check them (the worst, clk_core to an output pin, is
    19.5 ns on seed 2), and the MACs were timed out of context with the I/O
    cells replaced by flip-flops.
13. **Not yet covered at the top level:** a transmit reset alone, an access in
    the first cycle after each reset (covered only in the unit testbenches),
    ECC injection with scrub and replay, and a link loss reported over MDIO
    alone. The top-level case uses vectors 0 to 63 of each feature block, so
    a loader fault near the end of a 1,024-vector block shows only in
    `tb_tile_scheduler`; the user loader's dropped request, fixed now, was
    invisible there for that reason and was found by a hub-boundary check.
14. **Release checks not run:** line coverage (target 90%), the smoke test on
    the synthesized netlist, full-length rate runs in Verilator, the seed runs
    of `make full` (seeds 1 and 4 are not routed with router1, seed 3 only
    outside `make pnr`), and `make ooc` over every unit (`flow/ooc.txt` times the
    hub at one clock only).
15. **Reset bridge synchronizer.** Each FIFO reset bridge registers its busy
    flag from the first stage of its synchronizer as well as the second, so
    that busy is a flip-flop. A metastable first stage can then leave busy
    and the echo a cycle apart once. The peer needs two of its own cycles to
    see the echo, so this is taken to be harmless, but it is not proven.
16. **Second PLL reference.** PLL_SDR receives the 25 MHz reference through
    the fabric; the added jitter is not quantified.
17. **A flush while a replay is offered** drops `replay_valid` without
    `replay_ready`, against the stream convention.
18. **Rate limits of the workload.** The cycle model meets 0.92 edges a cycle
    with a line-rate feature refresh only while the SDRAM controllers reach at
    least 65% efficiency (the controller testbench measures 90 to 94%), and
    an item partition ordered by popularity instead of balanced by degree
    misses it (0.82 to 0.95). Above 21.4% flagged edges the link sets the
    rate, as specified.
19. **Estimates exceeded** (recorded, not targets): 46,284 LUT4 against
    45,700, 156 DP16KD against 145, a crossbar side at 7,200 LUT4 (plus its
    PFUMX and L6MUX21 cells) against 6,000, and the result path at 9 DP16KD
    against 4 (synthesis of commit 9c67fa3 with `flow/synth.sh`, as
    `make synth` runs it).
20. **CI takes 43 minutes** against an aim of twenty. The checks run one
    after the other; the longest are the planted-fault check (7.7 minutes),
    `tb_score_datapath` (7.1), the `tb_top` build (6.3) and synthesis (4.3).
