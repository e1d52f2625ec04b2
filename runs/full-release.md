# Release run: make full on commit 615aa1f

`make full FULL_JOBS=15` ran in a fresh clone of commit 615aa1f with an
empty `build/` (a link to an empty folder, with only the Python environment
that `.ci/run` also makes), on the 15-core machine with no other run for
its first hour. Two out-of-context runs (`flow/ooc.sh` with `SEED=2` and
`SEED=3`, four jobs each) ran beside the routing from 18:51, and a trial
place and route of four seeds from 19:58 (section Not part of this run).

- Started 17:59 UTC, synthesis done in 116 s, ended 20:24 UTC (2 h 25 min).
- Result: **166 passed, 1 failed**. The failure is `pnr-seed4` (clk_core
  69.31 MHz against 75). Every other check of `make full` passed: every
  check of `make ci`, every top-level script of `TOP_SCRIPTS_FULL`, the
  Murphi models, the out-of-context runs (seed 1), the cycle model over the
  whole workload, the rate runs, the netlist run and its planted fault, the
  multiboot image, the planted faults of scope full and coverage.

Tools: Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus Verilog
13.0, Rumur 2025.02.02, Python 3.11.

## Results by seed

Figures in MHz, against 75, 133.33, 125 and 125 (`build/pnr/seedN/summary.txt`).

| Seed | clk_core | clk_sdr | clk_tx | clk_rx | Hold | I/O check | Placement / routing | Verdict |
|---|---|---|---|---|---|---|---|---|
| 1 | 81.43 | 151.54 | 149.59 | 141.00 | none | 205 passed | 323 s / 3,846 s | PASS |
| 2 (committed) | 78.18 | 160.82 | 149.95 | 158.10 | none | 205 passed | 325 s / 7,647 s | PASS |
| 3 | 75.85 | 148.10 | 165.26 | 142.07 | none | 205 passed | 286 s / 3,766 s | PASS |
| 4 | 69.31 | 140.71 | 141.08 | 130.57 | none | 205 passed | 292 s / 4,737 s | FAIL, clk_core -1.095 ns |

```
clock        target MHz achieved MHz  slack ns                     (seed 2)
clk_core          75.00        78.18     0.542
clk_sdr          133.33       160.82     1.282
clk_tx           125.00       149.95     1.331
clk_rx           125.00       158.10     1.675
hold: no hold/min-delay violation reported by nextpnr
timing: PASS
```

Every seed routed with no overused wire, and nextpnr reported no hold
violation on any. Every clock crossing is within its bound on every seed;
the longest is clk_core to clk_sdr (request FIFO pointers), 2.95 to 3.18 ns
against 7.5 ns. Router1 took 63 to 79 minutes on seeds 1, 3 and 4 and
127 minutes on seed 2, which spent its last 54 minutes removing the last
20,000 overused wires. On d989503 all four seeds ended about 90 minutes
after synthesis, under a load average of 35 to 50.

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| d989503, clk_core / clk_sdr | 73.85 / 146.80 | 81.06 / 140.61 | 78.81 / 135.78 | 73.29 / 144.15 |
| 615aa1f, clk_core / clk_sdr | 81.43 / 151.54 | 78.18 / 160.82 | 75.85 / 148.10 | 69.31 / 140.71 |

The hub's drop into control's pass state, the worst clk_core path of seeds
1 and 4 on d989503, is in no report: `control_error` is now registered in
the glue.

## Worst path of each clock

From the critical path reports of the routed logs (`nextpnr.log`).

clk_core:

| Seed | Delay | Logic / routing | From | To | Longest net |
|---|---|---|---|---|---|
| 1 | 12.28 ns | 2.54 / 9.74 | hub return buffer count | hub `rd_data` | `beat_pop[1]`, (109,56) to (76,56), 1.92 ns |
| 2 | 12.79 ns | 2.75 / 10.04 | channel A request FIFO `full` | handler `rx_ready` | hub core reset term, (16,52) to (87,52), 3.45 ns |
| 3 | 13.18 ns | 2.12 / 11.06 | hub core reset copy | hub `accept` | `channel_busy_next`, (19,55) to (96,53), 3.94 ns |
| 4 | 14.43 ns | 1.71 / 12.72 | issue unit `hole_first` | issue unit `user_ring.read_q` | `started_first[3]`, (47,84) to (47,20), 3.65 ns |

Seed 4's path stays inside the issue unit. `hole_first` selects the
entries started in this cycle, their bank marks enter the user ring, and
the ring's next read state depends on them in the same cycle. The placer
spread the issue unit over rows Y20 to Y84 of the tall region that it
shares with the scheduler and the result path (X46 to X76, Y4 to Y94), so
the loop crossed 64 rows three times (2.49, 3.65, 2.48 and 2.19 ns of
routing). Out of context the same unit reaches 104.8 to 107.4 MHz. On
every seed the issue unit's tiles span rows 33 to 41 up to row 91 (10th to
90th percentile of `placed_units.csv`). Seeds 2 and 3 end on the hub's
accept and ready terms, which combine channel A's request FIFO state at the
left edge with the hub at X87 to X96 and the handler.

clk_sdr:

| Seed | Delay | From | To | Longest net |
|---|---|---|---|---|
| 1 | 6.60 ns | channel A return FIFO write busy | its full flag | (7,62) to (6,76), 1.62 ns |
| 2 | 6.22 ns | channel B command busy copy | channel B `choose_pre` | (117,55) to (119,19), 2.62 ns |
| 3 | 6.75 ns | channel B command busy copy | channel B `choose_pre` | (116,53) to (121,13), 2.97 ns |
| 4 | 7.11 ns | channel A `fill_slot` | channel A command slice | (4,57) to (7,50), 1.32 ns |

No clk_sdr path crosses the die; each stays within one channel's edge
columns. The busy-to-full path of round 9 is back on seed 1, but between
neighbours 14 rows apart (6.60 ns against 7.5).

clk_tx: the transmit FIFO's frame state into the read enable of its block
RAM at Y22 (6.05 to 7.09 ns). clk_rx: the receive MAC's byte counter into
`byte_valid` (seed 1, 7.09 ns) or the receive FIFO's lane into the block
RAM address at Y21 (seeds 2 to 4, 6.32 to 7.66 ns).

## I/O groups

The I/O check passed 205 checks on every seed: every RGMII and SDRAM
register in its pin's I/O cell, both forwarded clocks through ODDRs, 39 taps
of input delay on each receive pin, both PLLs fed on their dedicated paths
(250 ps over 5 pips), and the capture routes of each channel within 1.0 ns.

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Capture route spread, A / B | 763 / 802 ps | 798 / 732 ps | 626 / 891 ps | 763 / 949 ps |
| MDC pad net | 1,272 ps | 1,098 ps | 897 ps | 904 ps |
| MDIO pad nets, longest | 2,330 ps | 2,089 ps | 1,875 ps | 1,296 ps |
| Flash MOSI / chip select pad net | 3,879 / 2,809 ps | 3,527 / 3,321 ps | 3,120 / 2,976 ps | 2,936 / 2,604 ps |
| Flash MISO pad net | 6,778 ps | 7,763 ps | 5,441 ps | 5,543 ps |
| SPI clock to `USRMCLK` | 3,629 ps | 4,027 ps | 3,675 ps | 3,560 ps |

The figures from the device data are the same on every seed: RGMII receive
pad to IDDR 907 to 990 ps without the input delay, RGMII transmit and TXC
clock to pad 2,802 to 2,809 ps, SDRAM clock 2,864 to 3,398 ps and SDRAM
command and data 3,112 to 3,642 ps. The flash MISO net of seed 2 and the
MOSI and MDIO nets of seed 1 are longer than the figures of the budgets;
I/O timing, section Figures of the routed run, gives the margins again with
these figures, and every margin stays positive.

## Other results of the run

- Synthesis: 50,663 LUT4 (carry cells counted twice), 26,022 flip-flops,
  167 DP16KD, 96 MULT18X18D. After packing 54,633 of 83,640 logic cells and
  25,742 flip-flops are used.
- `make multiboot` on the seed-2 bitstream: 7 passed, with the golden
  image's preamble at 0x40_011D, the jump table reading from 0x40_0000,
  BOOTADDR 0x40_0000 in the upgrade image and the protected sectors holding
  nothing else.
- `make rate-full`: 12 passed. Shuffled workload 1.0842 edges a cycle over
  all 1,024 tiles (15,473,992 cycles in four ranges of 256 tiles, 805 to
  825 s of wall time each), user-major 1.1693, line-rate refresh 1.0319
  with 119.0 MB/s of writes answered, every edge flagged 0.1997 edges a
  cycle from the first to the last start against a link rate of 0.198. The
  model and the RTL agree within 0.01% on the four ranges, -0.11%, -0.37%
  and +0.28%. Every run's records (11,533 to 65,659), markers and pass-end
  frame agreed with the model.
- `make cycle-full`: 4 passed in 375 s. Reference workload 1.1956 (user,
  boundary model) and 1.0882 (shuffled), 1.0471 and 1.0375 with a refresh,
  against 0.92.
- `make coverage`: 5,067 of 5,118 lines (99.0%) over 58 runs, 2,185 s.
- `make netlist-top`: 173 of 173 card frames equal to the model on the
  synthesized netlist. `make netlist-fault`: the flipped INIT bit (lane 0,
  `3cc3` to `3cc2`) made the frame comparison fail, as it must.
- `make mutants-full`: 21 runnable rows caught, among them M039 to M042,
  in 391 s.
- `make model`: 15 passed in 530 s.
- `make ooc` (seed 1): every unit met its target, the result path at
  125.4 MHz.

## Not part of this run

The out-of-context seeds 2 and 3 ran on the same tree beside the routing
(README, table of units).

A trial routed the release netlist on the four seeds from 19:58 with one
change to the floorplan: the issue unit alone in a region of its own, X46
to X76 and Y36 to Y66, inside the middle column that it shared with the
scheduler and the result path (`FLOORPLAN=` a copy of `flow/floorplan.py`,
`flow/pnr.sh route N`). Its files are not committed, and it is not a result
of any commit.

| Seed | clk_core | clk_sdr | clk_tx | clk_rx | Router1 | Worst clk_core path |
|---|---|---|---|---|---|---|
| 1 | 77.98 | 144.45 | 139.86 | 144.05 | 4,132 s | request FIFO full to handler `rx_ready`, 12.82 ns |
| 2 | 76.93 | 144.18 | 139.98 | 148.08 | 3,270 s | the same, 13.00 ns |
| 3 | 75.12 | 153.56 | 153.99 | 146.05 | 5,414 s | the same, 13.31 ns |
| 4 | 73.70 | 158.43 | 146.78 | 156.67 | 3,934 s | the same, 13.57 ns, FAIL |

No hold violation and 205 passed I/O checks on every seed. The issue unit
left the worst paths of every seed. What remains on all four is the path of
the release run's seed 2: channel A's request FIFO full flag at the left
edge (X10 to X25), through three LUTs of the hub's `wr_ready` at X93 to
X96, then six LUTs of the frame handler at X80 to X82 into `rx_ready`
(3.45 to 4.38 ns on the net across the die). Both ends are under boundary
waivers (the hub's `wr_ready` output at depth 3, the handler's `hub_[aw]*`
input at depth 9).
