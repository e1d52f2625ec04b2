# openbill-sddmm

Gateware for a graph edge-scoring card on a Lattice LFE5U-85F (speed grade 7,
CABGA554). The card holds a candidate graph in two 32-bit SDR SDRAM channels
and scores every (user, item) edge by the exact dot product of two 64-element
int8 feature vectors. It returns the edges whose score reaches a host
threshold, and a 256-bin score histogram for each pass, over one gigabit RGMII
Ethernet port. The target is 60 million scored edges per second.

The design is written in SystemVerilog. A bit-exact Python model in `model/`
is the reference for every result the card returns.

## Layout

| Path | Contents |
|---|---|
| `rtl/<area>/` | RTL, one module per file, in the areas common, core, eth, sdram, ctrl and top |
| `model/sddmm/` | Python reference model, frame codec, workload generator and cycle model |
| `tests/model/`, `tests/tools/` | pytest tests of the model and of the project tools |
| `tests/tb/` | Testbenches, with primitive models in `tests/tb/prims/` |
| `tests/cases/`, `tests/fixtures/` | Test inputs written by the project, and files taken from elsewhere |
| `formal/murphi/` | Murphi models of the link protocol and the tile-boundary pipeline |
| `constraints/` | The LPF, generated from `tools/pinplan.csv` |
| `flow/` | Yosys and nextpnr scripts, lint waivers, seeds and crossing bounds |
| `tools/` | Project scripts |
| `doc/` | Specification, pin and bank plan, clock and reset plan |
| `runs/` | Short records of runs that decided something |

## Tools

You need Yosys with `read_slang` built in, nextpnr-ecp5 and ecppack from
Project Trellis, Verilator 5.046, Icarus Verilog 13, Python 3.11 with NumPy
and pytest, and `rumur` for the Murphi models. `.ci/run` installs the Python
packages into `build/venv` and stops if one of the other tools is missing.

## Building and testing

Run the continuous-integration set from the top of the tree:

```
make ci
```

It runs lint, the pin plan check, the tests, synthesis and packing, goes on
past a failure, and ends with a line of the form `N passed, N failed`. Each
check writes its log to `build/logs/` and its verdict to `build/results.txt`.
`.ci/run` calls exactly this command.

| Target | What it does |
|---|---|
| `make lint` | Verilator `--lint-only -Wall` on the top level and on every module alone |
| `make pins` | Checks the pin plan against the Trellis database and the LPF against the plan |
| `make test` | Model and tool tests with pytest, then every testbench in `TB_ICARUS` and `TB_VERILATOR` |
| `make synth` | Yosys `synth_ecp5 -nowidelut` to `build/synth/sddmm.json`, with utilization by unit |
| `make pack` | nextpnr-ecp5 `--pack-only` with the LPF |
| `make pnr` | Place and route on the seed in `flow/seed.txt`, timing and crossing check, bitstream |
| `make ooc` | Out-of-context timing of the units in `flow/ooc.txt` |
| `make model` | The Murphi models through `formal/murphi/run.sh` |
| `make full` | Every long result: the above, `pnr` on each seed in `flow/seeds.txt`, and the full-size cycle model |

Synthesis, packing and routing rerun only when the content of their inputs
changes. Each keeps a stamp of input hashes next to its results.

To add a testbench, write `tests/tb/NAME.sv` with a top module `NAME` and no
ports, and add `NAME` to `TB_ICARUS` (or `TB_VERILATOR`) in the Makefile.
The testbench must print `N passed, N failed` alone on its last line. Icarus
testbenches run under `vvp -N`, so end with `$finish(0)` on a pass and
`$stop(0)` on a failure. Shared bus and memory models go in `tests/tb/models/`
and models of ECP5 primitives in `tests/tb/prims/`, because synthesis reads
every module in that folder as a black box.

## Documents

- `doc/pins.rst`, the pin and bank plan
- `doc/clocks_resets.rst`, the clock and reset plan, crossings and the engine port list

## Status

The top level, clocking, resets, pin plan and flow are in place. Until the
engine is in the tree, the top level is built around a placeholder engine
(`rtl/top/sddmm_engine_stub.sv`), so the synthesis, packing and timing figures
so far describe the bring-up netlist only.

Open items:

- The full design has not been synthesized, placed or routed yet.
- nextpnr-ecp5 reports setup timing only. Hold timing is not analysed, so the
  hold part of the timing sign-off cannot be shown with this flow.
- The capture-trim step size and direction, the PLL lock behaviour and the
  boot fallback are taken from tool output and device documentation and have
  not been measured on a board.
- The second PLL receives the 25 MHz reference through the fabric, and the
  jitter this adds has not been quantified.
