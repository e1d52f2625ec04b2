# Release run 4: make full on commit 91bf053

The third release run (`runs/full-release-3.md`, commit fa04e1f) met every
clock on all four seeds, and failed only the I/O check of seed 1, where
router1 had detoured one capture route of channel B to 1.59 ns. Commit
91bf053 locks every SDRAM capture route before routing
(`tools/capture_route.py`), as the least-delay path of free wires off the
clock and global wires. Nothing else changed: the netlist, the floorplan and
the placement of every seed are those of fa04e1f.

`make full FULL_JOBS=15` ran in a fresh clone of 91bf053 with an empty
`build/`, from 06:35 UTC on 2026-12-23, beside the end of the run of
fa04e1f until 06:53 and beside a `.ci/run` rehearsal at `nice 19` from
07:00 to 07:34 (`runs/ci-time.md`, round 5).

- Ended 07:57 UTC (1 h 21 min). Result: **166 passed, 1 failed**. The
  failure is `pnr-seed1`: clk_core reached 74.82 MHz, 0.032 ns short of 75.
- Every other check passed, with the figures of fa04e1f: every check of
  `make ci`, every top-level script, the Murphi models (15 passed), the
  cycle model, the rate runs (1.0842 edges a cycle over all 1,024 tiles in
  15,473,992 cycles), coverage (5,101 of 5,152 lines, 99.0%), the netlist
  run and its planted fault, the planted faults of scope full (21 of 21),
  the out-of-context runs and the multiboot image.

## Results by seed

Figures in MHz, against 75, 133.33, 125 and 125 (`build/pnr/seedN/summary.txt`,
and for seed 1 its log, since `make` removes the summary of a failed check).

| Seed | clk_core | clk_sdr | clk_tx | clk_rx | Hold | I/O check | Placement / routing | Verdict |
|---|---|---|---|---|---|---|---|---|
| 1 | 74.82 | 142.92 | 148.10 | 145.52 | none | 205 passed | 342 s / 3,432 s | FAIL, clk_core |
| 2 (committed) | 79.06 | 155.33 | 141.62 | 132.82 | none | 205 passed | 413 s / 3,072 s | PASS |
| 3 | 79.00 | 151.63 | 130.12 | 141.50 | none | 205 passed | 352 s / 3,117 s | PASS |
| 4 | 77.91 | 149.25 | 135.41 | 136.84 | none | 205 passed | 507 s / 3,063 s | PASS |

```
clock        target MHz achieved MHz  slack ns                     (seed 1)
clk_core          75.00        74.82    -0.032  FAIL
clk_sdr          133.33       142.92     0.503
hold: no hold/min-delay violation reported by nextpnr
```

The committed seed and seeds 3 and 4 meet every clock with no hold
violation. Every clock crossing is within its bound on every seed, the
longest 3.34 ns (clk_core to clk_sdr) against 7.5 ns. With the routes
locked, the capture routes spread by 0.51 ns on channel A (0.45 to 0.96 ns)
and 0.45 ns on channel B (0.45 to 0.90 ns) on every seed, since the capture
flip-flops sit at the same sites on every seed.

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 8560173, clk_core / clk_sdr | 78.81 / 162.44 | 78.59 / 151.06 | not routed | 77.18 / 144.53 |
| fa04e1f, clk_core / clk_sdr | 75.94 / 143.06 (I/O check) | 80.10 / 147.43 | 79.92 / 151.65 | 75.76 / 145.73 |
| 91bf053, clk_core / clk_sdr | 74.82 / 142.92 | 79.06 / 155.33 | 79.00 / 151.63 | 77.91 / 149.25 |

## Seed 1

The worst clk_core path of seed 1 is the scheduler's edge queue, as on
seeds 1, 3 and 4 of fa04e1f:

```
routing  1.30 Net u_engine.queue_valid[0] (70,55) -> (63,57)
routing  2.09 Net u_engine.u_scheduler.queue_ready_LUT4_C_Z[2] (63,57) -> (63,89)
routing  1.15 Net u_engine.u_scheduler.queue_ready_LUT4_C_Z_LUT4_D_Z[3] (63,89) -> (62,86)
routing  1.98 Net u_engine.u_scheduler.queue.out_slot[4]_LUT4_B_Z_LUT4_D_Z_LUT (62,86) -> (74,71)
routing  1.78 Net u_engine.u_scheduler.queue.out_slot[4]_LUT4_B_Z_LUT4_D_Z_LUT (74,71) -> (73,52)
13.36 ns in total
```

The issue unit's ready at row Y55 reaches the queue's output-slot decode
at rows Y86 to Y89 and comes back to the queue entries at row Y52, about 35
rows each way. The placement is that of fa04e1f, where the same path took
13.17 ns. The locked capture routes are the only change, so the 0.19 ns
come from the routing. clk_core had only 0.13 to 0.16 ns of slack on
seeds 1 and 4 of fa04e1f, so this miss is the thin margin of the edge
queue, not a new path. The edge queue's own region in the issue unit's rows
raised clk_core to 79.3 to 81.5 MHz in trial D of `runs/full-release-3.md`
and is the next change; it has not been run with the locked capture routes.

On seeds 3 and 4 the worst clk_core path is also the edge queue (12.66 and
12.83 ns). On seed 2 it is the frame handler's `hub_wr_valid` through the
hub's write mux at X97 into channel A's request FIFO full flag at X14 (12.64
ns). On seeds 2 to 4 the worst clk_sdr path is channel B's marker line from
its registered new marker (6.44 to 6.70 ns), clk_tx the transmit FIFO's
commit into the block RAM enable (7.06 to 7.69 ns) and clk_rx the receive
FIFO's lane into the block RAM address (7.07 to 7.53 ns).

`runs/full-release-4-placement.png` is the placement of seed 2 by unit.

## I/O groups

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Capture route spread, A / B | 513 / 448 ps | 513 / 448 ps | 513 / 448 ps | 513 / 448 ps |
| MDC pad net | 1,016 ps | 1,401 ps | 1,252 ps | 1,428 ps |
| MDIO pad nets, longest | 1,905 ps | 2,855 ps | 1,843 ps | 2,452 ps |
| Flash MOSI / chip select pad net | 1,042 / 1,136 ps | 1,136 / 1,093 ps | 1,011 / 1,145 ps | 1,283 / 1,463 ps |
| Flash MISO pad net | 6,025 ps | 6,696 ps | 6,458 ps | 6,279 ps |
| SPI clock to `USRMCLK` | 1,322 ps | 1,435 ps | 1,475 ps | 1,708 ps |

The MDC route of seed 4 (1.43 ns) and the short MOSI, chip select and SPI
clock routes lie outside the ranges of the earlier release runs. I/O timing
now takes them into its flash and MDIO budgets, and every margin stays
positive (flash MOSI hold 7.35 ns, MDIO read setup 116.62 ns).

## Other results of the run

- Synthesis: the netlist of fa04e1f, 50,728 LUT4 (carry cells counted
  twice), 26,075 flip-flops, 167 DP16KD, 96 MULT18X18D. After packing
  54,682 of 83,640 logic cells and 25,791 flip-flops are used.
- `make rate-full`: 12 passed in 1,149 s, every cycle count equal to those
  of 8560173 and fa04e1f.
- `make coverage`: 5,101 of 5,152 lines (99.0%) over 58 runs, 3,128 s.
- `make boundary`: 58 units pass, with the four new busy-copy inputs of the
  SDRAM controllers accepted as its own input registers.
- `make ooc` (seed 1): every unit met its target, the SDRAM controller at
  192.9 MHz and the hub at 101.8 / 197.7 MHz.
- `make multiboot` on the seed-2 bitstream: 7 passed. Bitstream of seed 2
  SHA-256 c14984dee4ac183c8bb58436086f581db8eaa6c1f251dce3a3dc3ac0acd2f2ca,
  flash image e06f248409109411366513d5632baed63d43d9d3b1886b3b603dd338cd7f4d4b.

## Trial after the run

Trial F placed and routed the netlist of 91bf053 on seeds 1 to 4 with the
locked capture routes and the edge queue (`u_engine.u_scheduler.queue.`)
in a region of its own, X42 to X84 and Y36 to Y70, the rows of the issue
unit (`flow/pnr.sh route` with a changed `flow/floorplan.py`, four runs side
by side after the release run). Every seed met every clock, with no hold
violation, and passed the I/O check (205 passed on each):

| Seed | clk_core | clk_sdr | clk_tx | clk_rx | Routing |
|---|---|---|---|---|---|
| 1 | 79.19 | 141.42 | 141.02 | 143.82 | 2,642 s |
| 2 | 79.42 | 156.32 | 140.59 | 140.23 | 2,626 s |
| 3 | 78.24 | 135.48 | 144.40 | 155.45 | 2,662 s |
| 4 | 80.21 | 149.50 | 148.04 | 143.55 | 2,721 s |

The least slack is 0.119 ns on clk_sdr (seed 3). The region is not in the
tree, and `make full` has not run with it.
