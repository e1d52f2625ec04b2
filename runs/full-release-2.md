# Release run 2: make full on commit 8560173

The first release run (`runs/full-release.md`, commit 615aa1f) failed on
seed 4, where clk_core reached 69.31 MHz on a loop inside the issue unit
that the placer had spread over 64 rows. A trial then put the issue unit in
a region of its own and found the next path on every seed: channel A's
request FIFO full flag at the left edge of the die, through the hub's
`wr_ready` into the frame handler's `rx_ready` (12.8 to 13.6 ns). Commit
8560173 makes both changes:

- `flow/floorplan.py` gives the issue unit the region X46 to X76, Y36 to
  Y66, inside the middle column that the scheduler and the result path keep.
- `wr_ready` of the memory hub is a flip-flop per client. It is loaded a
  cycle ahead from the stream state and a room flag, which comes from the
  request FIFO's new registered almost-full flag (SDRAM channels and memory
  hub, section Memory hub). The boundary waiver on `wr_ready` is gone.

`make full FULL_JOBS=15` ran in a fresh clone of 8560173 with an empty
`build/` (a link to an empty folder, with only the Python environment that
`.ci/run` also makes) on the 15-core machine. `.ci/run` ran beside it for
its first 19 minutes (`runs/ci-time.md`, round 4), and the out-of-context
seeds 2 and 3 (`flow/ooc.sh`, three jobs each) from 23:05 to about 23:30.

- Started 22:43 UTC on 2026-12-22, synthesis done in 267 s, ended 02:47 UTC on
  2026-12-23 (4 h 4 min).
- Result: **166 passed, 1 failed**. The failure is `pnr-seed3`, stopped
  by the four-hour limit of its check while router1 still had 22 overused
  wires. Every other check of `make full` passed: every check of `make ci`,
  every top-level script of `TOP_SCRIPTS_FULL`, the Murphi models, the
  out-of-context runs (seed 1), the cycle model over the whole workload,
  the rate runs, the netlist run and its planted fault, the multiboot image,
  the planted faults of scope full and coverage.

Tools: Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus Verilog
13.0, Rumur 2025.02.02, Python 3.11.

## Results by seed

Figures in MHz, against 75, 133.33, 125 and 125 (`build/pnr/seedN/summary.txt`).

| Seed | clk_core | clk_sdr | clk_tx | clk_rx | Hold | I/O check | Placement / routing | Verdict |
|---|---|---|---|---|---|---|---|---|
| 1 | 78.81 | 162.44 | 139.47 | 154.34 | none | 205 passed | 442 s / 3,622 s | PASS |
| 2 (committed) | 78.59 | 151.06 | 143.14 | 144.53 | none | 205 passed | 627 s / 4,016 s | PASS |
| 3 | - | - | - | - | - | - | 591 s / stopped | FAIL, time-out after 14,400 s |
| 4 | 77.18 | 144.53 | 138.81 | 154.46 | none | 205 passed | 509 s / 3,643 s | PASS |

```
clock        target MHz achieved MHz  slack ns                     (seed 2)
clk_core          75.00        78.59     0.608
clk_sdr          133.33       151.06     0.880
clk_tx           125.00       143.14     1.014
clk_rx           125.00       144.53     1.081
hold: no hold/min-delay violation reported by nextpnr
timing: PASS
```

Seeds 1, 2 and 4 routed with no overused wire, and nextpnr reported no
hold violation on any. Every clock crossing is within its bound on each;
the longest is clk_core to clk_sdr (request FIFO pointers), 2.42 to 3.06 ns
against 7.5 ns.

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 615aa1f, clk_core / clk_sdr | 81.43 / 151.54 | 78.18 / 160.82 | 75.85 / 148.10 | 69.31 / 140.71 |
| 8560173, clk_core / clk_sdr | 78.81 / 162.44 | 78.59 / 151.06 | not routed | 77.18 / 144.53 |

## Worst path of each clock

From the critical path reports of the routed logs (`nextpnr.log`).

clk_core:

| Seed | Delay | Logic / routing | From | To | Longest net |
|---|---|---|---|---|---|
| 1 | 12.69 ns | 2.33 / 10.36 | issue unit `ready_q` | scheduler queue `queue_valid` | queue `out_slot[2]` term, (61,86) to (62,49), 2.61 ns |
| 2 | 12.73 ns | 2.33 / 10.39 | scheduler queue `queue_valid` | the same flip-flop | queue `out_slot[3]` term, (59,87) to (64,52), 2.86 ns |
| 4 | 12.96 ns | 2.33 / 10.62 | issue unit `ready_q` | scheduler queue `queue_entry` | queue `out_slot[4]` term, (61,86) to (65,49), 2.67 ns |

`runs/full-release-2-placement.png` is the placement of seed 2 by unit
(`tools/placement_png.py`). The issue unit's loop and the hub's write ready
are in no report. The issue
unit keeps to rows Y44 to Y65 on every seed (10th to 90th percentile of
`placed_units.csv`), against Y33 to Y91 before. The worst path of every seed
is now the scheduler's edge queue, whose output slots are decoded at rows
Y86 and Y87 and enter the queue entries at rows Y49 to Y55. The scheduler
spreads over rows Y37 to Y91 of the tall region that it shares with the
result path. That is the next placement change for clk_core margin, and it
is not made.

clk_sdr:

| Seed | Delay | From | To | Longest net |
|---|---|---|---|---|
| 1 | 6.16 ns | channel B command busy copy | channel B `fill_beat` reset | (118,55) to (118,35), 1.32 ns |
| 2 | 6.62 ns | channel A `queue_room` | channel A `fill_line` enable | (6,45) to (11,53), 1.39 ns |
| 4 | 6.92 ns | channel B return busy copy | channel B `marks` reset | (119,35) to (122,78), 2.94 ns |

No clk_sdr path crosses the die; each stays within one channel's edge
columns.

clk_tx: the transmit FIFO's frame state into the read enable of its block
RAM at Y21 or Y22 (6.99 to 7.20 ns). clk_rx: the receive FIFO's lane into the
block RAM address at Y21 (6.47 to 6.92 ns).

## I/O groups

The I/O check passed 205 checks on seeds 1, 2 and 4: every RGMII and SDRAM
register in its pin's I/O cell, both forwarded clocks through ODDRs, 39 taps
of input delay on each receive pin, both PLLs fed on their dedicated paths
(250 ps over 5 pips), and the capture routes of each channel within 1.0 ns.

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Capture route spread, A / B | 863 / 622 ps | 626 / 765 ps | - | 513 / 790 ps |
| MDC pad net | 1,203 ps | 1,096 ps | - | 1,193 ps |
| MDIO pad nets, longest | 3,092 ps | 3,116 ps | - | 3,167 ps |
| Flash MOSI / chip select pad net | 2,308 / 2,395 ps | 1,821 / 1,563 ps | - | 2,239 / 2,118 ps |
| Flash MISO pad net | 5,883 ps | 6,031 ps | - | 5,724 ps |
| SPI clock to `USRMCLK` | 2,157 ps | 2,962 ps | - | 3,014 ps |

The MDIO pad nets are longer on every seed than on those of 615aa1f (1.30 to
2.33 ns), and the shortest MOSI, chip select and SPI clock routes are
shorter. I/O timing, section Figures of the routed run, now takes the
extremes of the routed seeds of both release runs, and every margin stays
positive.

## Seed 3

Router1 took seed 3 from its first pass down to 126 overused wires in
4,717 s, about as fast as the other seeds, which finished at 3,622 to
4,016 s. It then moved between 22 and 163 overused wires, 1,000 arcs every
600 to 1,700 s, until the check's limit of 14,400 s stopped it:

```
Info:    1053000 |   335776     706216 |  522   455 |       126|     669.80    4717.17|
Info:    1054000 |   336415     706567 |  639   351 |        56|    1702.34    6419.52|
Info:    1056000 |   337600     707382 |  645   355 |       163|    1139.79    8637.27|
Info:    1059000 |   339372     708604 |  642   357 |        22|    1550.95   12208.15|
```

Router1 does not name the overused wires, so where they lie was not found.
Seed 2 of the first release run spent 54 minutes on its last 20,000
overused wires and finished; this seed did not. Its estimated worst paths
after placement (`placed_paths.txt`) are of the same kind and size as those
of the other seeds (the result path's replay control into its item bytes,
17.35 ns estimated), so nothing in the placement report sets it apart. The
seed stays in `flow/seeds.txt`. Finding the congested tiles of this
placement is the next step, and the scheduler region of the section above
would also take logic out of the middle column.

## Other results of the run

- Synthesis: 50,720 LUT4 (carry cells counted twice), 26,071 flip-flops,
  167 DP16KD, 96 MULT18X18D. After packing 54,674 of 83,640 logic cells and
  25,787 flip-flops are used.
- `make multiboot` on the seed-2 bitstream: 7 passed.
- `make rate-full`: 12 passed. Shuffled workload 1.0842 edges a cycle over
  all 1,024 tiles (16,777,216 edges in 15,473,992 cycles, four ranges of 256
  tiles, 955 to 1,000 s of wall time each), user-major 1.1693, line-rate
  refresh 1.0319, every edge flagged 0.1997 edges a cycle from the first to
  the last start against a link rate of 0.198. Every run's frames agreed
  with the model. The model and the RTL agree within 0.01% on the four
  ranges, -0.11%, -0.37% and +0.28%. The cycle counts equal those of
  615aa1f, so the request FIFO never came within a word of full in these
  runs and the earlier stop of a write stream cost nothing.
- `make cycle-full`: 4 passed in 572 s, with the figures of 615aa1f
  (1.1956, 1.0882, 1.0471 and 1.0375 against 0.92).
- `make coverage`: 5,099 of 5,150 lines (99.0%) over 58 runs, 2,989 s. The
  uncovered blocks are those of 615aa1f.
- `make netlist-top`: 173 of 173 card frames equal to the model on the
  synthesized netlist. `make netlist-fault`: the flipped INIT bit made the
  frame comparison fail, as it must.
- `make mutants-full`: 21 runnable rows caught in 430 s, M023, M024 and
  M038 at their new lines in the hub.
- `make model`: 15 passed in 899 s.
- `make ooc` (seed 1): every unit met its target; the hub's clk_core side
  reached 101.8 MHz, and seeds 2 and 3 gave 100.2 and 107.4 MHz.
