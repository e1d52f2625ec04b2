# Release run 5: make full on commit 41f1796

The fourth release run (`runs/full-release-4.md`, commit 91bf053) failed
only seed 1 of place and route, where the scheduler's edge queue left
clk_core 0.032 ns short of 75 MHz. Commit 41f1796 gives the edge queue
(`u_engine.u_scheduler.queue.`) a floorplan region of its own, X42 to X84
and Y36 to Y70, the issue unit's rows and four rows below them
(`flow/floorplan.py`; each cell goes to the region of its longest matching
prefix). Nothing else changed: the RTL, the netlist and the other regions
are those of 91bf053.

`make full FULL_JOBS=15` ran in a fresh clone of 41f1796 with an empty
`build/`, from 09:11:57 UTC on 2026-12-23, with no other run on the machine.

- Ended 10:17:45 UTC (1 h 6 min). Result: **167 passed, 0 failed**.
- Synthesis wrote the netlist of 91bf053 again (SHA-256 of
  `build/synth/sddmm.json` fd3676691b41bb85115dcb0f761a8735655a47143b04e29d94a4986a7d6a385a).
- The estimated paths after placement (`placed_paths.txt`) and the
  bitstreams of all four seeds are byte for byte those of trial F of
  `runs/full-release-4.md`, which ran the same netlist with the same region
  from a changed copy of the floorplan script.

## Results by seed

Figures in MHz, against 75, 133.33, 125 and 125 (`build/pnr/seedN/summary.txt`).

| Seed | clk_core | clk_sdr | clk_tx | clk_rx | Hold | I/O check | Placement / routing | Verdict |
|---|---|---|---|---|---|---|---|---|
| 1 | 79.19 | 141.42 | 141.02 | 143.82 | none | 205 passed | 362 s / 2,657 s | PASS |
| 2 (committed) | 79.42 | 156.32 | 140.59 | 140.23 | none | 205 passed | 335 s / 2,639 s | PASS |
| 3 | 78.24 | 135.48 | 144.40 | 155.45 | none | 205 passed | 251 s / 2,758 s | PASS |
| 4 | 80.21 | 149.50 | 148.04 | 143.55 | none | 205 passed | 268 s / 2,839 s | PASS |

```
clock        target MHz achieved MHz  slack ns                     (seed 3)
clk_core          75.00        78.24     0.551
clk_sdr          133.33       135.48     0.119
clk_tx           125.00       144.40     1.075
clk_rx           125.00       155.45     1.567
```

Every seed meets every clock with no hold violation reported. Every clock
crossing is within its bound on every seed, the longest 3.54 ns (clk_core
to clk_sdr, seed 1) against 7.5 ns. The locked capture routes spread by
0.51 ns on channel A (0.45 to 0.96 ns) and 0.45 ns on channel B (0.45 to
0.90 ns) on every seed.

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| fa04e1f, clk_core / clk_sdr | 75.94 / 143.06 (I/O check) | 80.10 / 147.43 | 79.92 / 151.65 | 75.76 / 145.73 |
| 91bf053, clk_core / clk_sdr | 74.82 / 142.92 | 79.06 / 155.33 | 79.00 / 151.63 | 77.91 / 149.25 |
| 41f1796, clk_core / clk_sdr | 79.19 / 141.42 | 79.42 / 156.32 | 78.24 / 135.48 | 80.21 / 149.50 |

## Worst paths

With its region the edge queue is no longer the worst clk_core path of any
seed. After placement its loop from the issue unit's ready register to the
queue entries is estimated at 13.07 ns on seed 1. The routed worst
clk_core paths are:

| Seed | Path | Delay |
|---|---|---|
| 1 | Result path replay: `word_side` through the refetch decode into the replay step, over rows Y38 to Y76 at X44 to X48 | 12.62 ns |
| 2 | Frame handler's `hub_wr_valid` (X83, Y6) through the hub's write mux at X100 into channel A's request FIFO full flag at X12 | 12.59 ns |
| 3 | The same path as seed 2 | 12.78 ns |
| 4 | Hub read line: channel B's buffer count (X112) through the beat pop and the reads-out counter into `rd_line` | 12.47 ns |

The worst clk_sdr path is channel B's marker line on seeds 1, 3 and 4,
from the registered new marker at rows Y26 to Y30 to the marker
registers at rows Y69 to Y90 (6.69 to 7.38 ns; 3.48 to 4.18 ns of it on
one net), and on seed 2 channel A's burst issue into its data-out
registers (6.40 ns). Seed 3's 7.38 ns leaves 0.119 ns of slack. clk_tx is
the transmit FIFO's commit or done register into the block RAM enable
(6.76 to 7.12 ns), and the RXC clock the receive MAC's byte counter into
the byte-valid reset (6.95 to 7.13 ns) or the receive FIFO's lane into the
block RAM address (6.43 and 6.97 ns).

`runs/full-release-5-placement.png` is the placement of seed 2 by unit.

## I/O groups

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Capture route spread, A / B | 513 / 448 ps | 513 / 448 ps | 513 / 448 ps | 513 / 448 ps |
| MDC pad net | 1,252 ps | 1,580 ps | 1,435 ps | 1,217 ps |
| MDIO pad nets, longest | 2,599 ps | 2,578 ps | 2,357 ps | 2,188 ps |
| Flash MOSI / chip select pad net | 955 / 1,084 ps | 1,259 / 1,145 ps | 1,071 / 1,084 ps | 1,126 / 1,084 ps |
| Flash MISO pad net | 5,831 ps | 7,208 ps | 7,201 ps | 6,482 ps |
| SPI clock to `USRMCLK` | 1,395 ps | 1,382 ps | 1,409 ps | 820 ps |

The MDC route of seed 2 (1.58 ns), the MOSI route of seed 1 (955 ps), the
chip select routes (1,084 ps) and the SPI clock route of seed 4 (0.82 ns)
lie outside the ranges of the earlier release runs. I/O timing takes them
into its flash and MDIO budgets, and every margin stays positive (flash
MOSI hold 7.29 ns, MISO hold 14.64 ns, MDIO read setup 116.47 ns).

## Other results of the run

- Synthesis: 50,728 LUT4 (carry cells counted twice), 26,075 flip-flops,
  167 DP16KD, 96 MULT18X18D. After packing 54,682 of 83,640 logic cells
  and 25,791 flip-flops are used.
- `make rate-full`: 12 passed in 965 s, every cycle count equal to those of
  91bf053 (1.0842 edges a cycle over all 1,024 tiles in 15,473,992
  cycles; 1.1693 user-major, 1.0319 with a refresh, 0.1997 with every edge
  flagged).
- `make cycle-full`: 1.0882 shuffled, 1.1956 user-major, 1.0375 and 1.0471
  with a refresh, against 0.92.
- `make coverage`: 5,101 of 5,152 lines (99.0%) over 58 runs, 2,470 s.
- `make netlist-top` and `make netlist-fault`: passed; the flipped LUT INIT
  bit was caught.
- `make mutants-full`: 21 of 21 runnable rows caught in 408 s.
- `make model`: 15 passed. `make boundary`: 58 units pass.
- `make ooc` (seed 1): every unit met its target; least margins the hub's
  clk_core side at 101.8 MHz and the tile scheduler at 102.4 MHz.
- `make multiboot` on the seed-2 bitstream: 7 passed. Bitstream of seed 2
  SHA-256 b572e9c07058509b5dc3bf944d3c0ccb2d803b0a12be055d2539b20f4c358dd4,
  flash image e3707db3e13a31ad72909d977d7904eb605b86289b4440848fc81277561374ad.
