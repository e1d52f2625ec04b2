# Release run 3: make full on commit fa04e1f

The second release run (`runs/full-release-2.md`, commit 8560173) met every
clock on seeds 1, 2 and 4, but router1 did not finish seed 3 within the four
hours that `make full` gives a seed. Commit fa04e1f widens the floorplan's
middle column and gives the SDRAM controller's return path a flush of its
own. This record gives the cause, the trials that chose the fix and the
release run of the fixed commit.

## Cause

Router1 does not name the wires that it cannot clear, so seed 3 of commit
8560173 was placed again from the release run's netlist and routed with
router2, which writes congestion maps (`--router2-heatmap`). With the options
of that run (router2, no report files, `--timing-allow-fail`) the checksum
after packing differs, so its placement is not the release seed's.
It shows where the design is crowded, not the last wires of the failed
route. At router2's ninth iteration (19,702 overused wires), 34% of the
overuse lay in the issue unit's region (X46 to X76, Y36 to Y66, 7.6% of the
die) and 55% in the middle column X46 to X76. The worst 10-by-10 blocks were
X60 to X69, Y50 to Y59 and X50 to X59, Y40 to Y49. The nets with the most
overused wires were the feature sides' `scrub_op_bank` and the issue unit's
window terms (`blocks_moved`, `age`, `hole_second`).

The placements of the release seeds show the same. The middle column, where
the floorplan kept the issue unit, the scheduler and the result path, was
filled to 60 to 90% of its slices between Y24 and Y64, against 47% over the
die, while the columns X76 to X86 beside it stayed almost empty between Y32
and Y68. Seed 3 had the fullest block of the four seeds (1,248 cells at X50
to X59, Y40 to Y49).

## Trials

Each trial placed and routed the unchanged netlist of 8560173, or the
netlist of the fixed controller, on seeds 1 to 4 with `flow/pnr.sh route`
and a changed `flow/floorplan.py`, eight runs side by side.

| Trial | Netlist | Middle column | clk_core, seeds 1-4 (MHz) | clk_sdr, seeds 1-4 (MHz) | Routing |
|---|---|---|---|---|---|
| A | 8560173 | X42-X84 | 75.61 / 77.78 / 77.79 / 77.64 | 131.25 / 127.53 / 133.92 / 126.76 | 2,238-2,816 s |
| B | 8560173 | X38-X88 | 77.42 / 77.63 / 78.13 / 79.85 | 115.73 / 128.58 / 131.15 / 132.45 | 2,110-2,475 s |
| C | fa04e1f | X42-X84 | 75.94 / 80.10 / 79.92 / 75.76 | 143.06 / 147.43 / 151.65 / 145.73 | 2,833-3,352 s |
| D | fa04e1f | X42-X84, edge queue in Y36-Y70 | 79.64 / 80.03 / 79.28 / 81.46 | 136.91 / 158.28 / 132.28 / 150.65 | 3,012-3,258 s |

The wider column routed every seed in 35 to 56 minutes, against 60 to 67
minutes for the routed seeds of 8560173, and placement took 3 to 7 minutes
instead of 7 to 10. It moved the failure to clk_sdr. In trials A and B the
worst clk_sdr path on seven of the eight seeds ran inside channel B's
controller, from the return busy copy through the flush gate to
the reset of the marker line:

```
routing  1.54  2.00 Net u_engine.g_channel[1].ctrl_ret_busy (117,47) -> (117,29)
routing  2.91  5.12 Net u_engine.g_channel[1].u_ctrl.beat_train_TRELLIS_FF_Q_CE[1] (117,29) -> (117,75)
routing  1.21  6.54 Net u_engine.g_channel[1].u_ctrl.marks[1]_TRELLIS_FF_Q_1_LSR[2] (117,75) -> (122,79)
setup    0.36  7.84 Source u_engine.g_channel[1].u_ctrl.marks[1]_TRELLIS_FF_Q.LSR
```

The flush gate sat with the command queue at Y29 and the marker line beside
the data pads at Y75 to Y86, because channel B's controller now split
around the hub's logic at Y40 to Y63. Commit 266e178 gives the return path
(the marker line, the beat logic and the hub beats and acknowledges) its own
pair of busy copies and its own flush, equal to the command side's in every
cycle. Out of context the controller went from 179.0 to 192.9 MHz on seed
1. Trial C met every clock on all four seeds.

Trial D also put the scheduler's edge queue into the issue unit's rows.
clk_core rose to 79.3 to 81.5 MHz, but seed 3 missed clk_sdr by 0.06 ns, so
the queue region was not taken. A T-shaped column (X46 to X76 at the top
and bottom, X42 to X84 in rows Y30 to Y70) stalled in the annealing
refinement of the placer for over 25 minutes on every seed and was stopped.

## Release run

`make full FULL_JOBS=15` ran in a fresh clone of fa04e1f with an empty
`build/` from 05:30 UTC on 2026-12-23, alone on the 15-core machine until
06:35, when the next release run started beside it. Synthesis gave the same
netlist as the trials (SHA-256 fd367669...), so each seed's placement and
routing repeated trial C exactly (same checksums and router progress).

- Ended 06:53 UTC (1 h 23 min). Result: **166 passed, 1 failed**, the
  failure being the I/O check of seed 1 (`pnr-seed1`).
- Every check of `make ci`, every top-level script, the Murphi models, the
  cycle model, the rate runs, coverage, the netlist run and its planted
  fault, the planted faults of scope full and the out-of-context runs
  passed.

| Seed | clk_core | clk_sdr | clk_tx | clk_rx | Hold | I/O check | Placement / routing | Verdict |
|---|---|---|---|---|---|---|---|---|
| 1 | 75.94 | 143.06 | 143.41 | 148.04 | none | 204 passed, 1 failed | 318 s / 3,600 s | FAIL, capture spread |
| 2 (committed) | 80.10 | 147.43 | 141.52 | 133.10 | none | 205 passed | 329 s / 3,063 s | PASS |
| 3 | 79.92 | 151.65 | 143.14 | 138.85 | none | 205 passed | 317 s / 2,732 s | PASS |
| 4 | 75.76 | 145.73 | 135.23 | 136.56 | none | 205 passed | 444 s / 3,483 s | PASS |

Figures in MHz, against 75, 133.33, 125 and 125, from each seed's
`nextpnr.log` (`make` removes the summary of a failed check, so seed 1's
figures come from its log and equal trial C's). Every seed meets every
clock with no hold violation, and every clock crossing is within its bound
(the longest 3.34 ns, clk_core to clk_sdr, against 7.5 ns). The failure of
seed 1 is the I/O check:

```
FAIL sdram_b_capture: pad-to-register route spread 1138 ps (450-1588 ps), limit 1000 ps
```

One route of channel B, from its pad to the capture flip-flop that
`tools/capture_place.py` fixes next to it, took 1.59 ns where the others of
the channel took 0.45 to 1.25 ns. Nothing times a route from an input pad,
so router1 had detoured it. Commit 91bf053 locks every capture route before
routing (I/O timing, section SDRAM read capture), and the next release run
is on that commit (`runs/full-release-4.md`).

`runs/full-release-3-placement.png` is the placement of seed 2 by unit
(`tools/placement_png.py`). The middle column now reaches X84, and the band
to the right of X76 that stayed almost empty in the runs of 8560173 holds
2,066 cells of the scheduler between rows Y30 and Y70.

The worst clk_core path is the scheduler's edge queue on seeds 1, 3 and 4
(12.51 to 13.20 ns), with its output slots decoded at rows Y84 to Y90 and
entering the queue entries at rows Y51 to Y59, as in the runs of 8560173.
On seed 2 it is the scheduler's change FIFO write, from the tile entry's
item block through the region compare (12.48 ns). The worst clk_sdr path
stays within one channel's edge columns on every seed: the write busy flag
of channel A's return FIFO into its full flag on seed 1 (6.99 ns), and
channel B's marker line from its registered new marker on seeds 2 to 4
(6.59 to 6.86 ns). The flush of the marker line is in no report. clk_tx is the transmit FIFO's commit into
the block RAM enable (6.98 to 7.40 ns), clk_rx the receive FIFO's lane into
the block RAM address or the MAC's byte counter (6.76 to 7.51 ns).

## Other results of the run

- Synthesis: 50,728 LUT4 (carry cells counted twice), 26,075 flip-flops,
  167 DP16KD, 96 MULT18X18D, 2 PLLs.
- `make rate-full`: the cycle counts of 8560173 again (1.0842 edges a cycle
  over all 1,024 tiles in 15,473,992 cycles, 1.1693 user-major, 1.0319 with
  a refresh, 0.1997 with every edge flagged), model and RTL within 0.01%,
  -0.11%, -0.37% and +0.28%. Each 256-tile range took 1,135 to 1,155 s.
- `make coverage`: 5,101 of 5,152 lines (99.0%) over 58 runs, 3,064 s. The
  uncovered blocks are those of 8560173 at their new lines.
- `make netlist-top` and `make netlist-fault`, `make mutants-full` (21 of 21
  rows caught, M009 and M022 at their new lines), `make model` (15 passed),
  `make cycle-full` and `make ooc` (seed 1) passed. Out of context the SDRAM
  controller reaches 192.9 MHz on seed 1 (179.0 on 8560173), and `flow/ooc.sh`
  gives 184.2 and 198.8 MHz on seeds 2 and 3.
