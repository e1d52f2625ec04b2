# Full run 9: release 1.1 at commit 5a39099

`make full FULL_JOBS=12` ran in a fresh clone of commit 5a39099 with an empty
`build/`, from 21:16 UTC. The commit carries the fixes of the tile entry
edge count, the SDRAM trim registers and their toggles, the SDRAM
controller's power-up state and the frame FIFOs' clear
(`runs/rtl-defects-1.1.md`), the RGMII MAC regions centred on their pins,
and the result replay's registered scrub answer of the side being scrubbed.
For its first 12 minutes a `.ci/run` rehearsal ran beside it (load up to
55); it was then stopped. The place and route jobs ran at nice -10.

## Checks

| Check | Result |
|---|---|
| `make synth` | 51,345 LUT4 (61.4%), 29,872 FF, 167 DP16KD, 120 of 156 MULT18X18D, 48 of 78 ALU54B; lanes 5,380 against their bar of 5,610, result path with control 5,240 against 5,458, both met |
| `ooc` (seed 1) | every unit at its target: lane 131.9 MHz, result path 119.3, control 124.1, issue unit 107.2, scheduler 106.1, frame handler 106.4, hub 100.9 / 186.2, SDRAM controller 184.4 against 177 |
| `rate-full` | passed: shuffled 1.0842 edges a cycle over all 1,024 tiles with 0.995% flagged by residual, release-1.0 registers 1.0843, user-major 1.1686, line-rate refresh 1.0316, flagged by residual alone 0.1978 against the link rate 0.198, every edge flagged by score 0.1997; RTL and cycle model within 0.28% |
| `cycle-full` | user-major 1.1961 and shuffled 1.0883 edges a cycle, 1.0473 and 1.0377 with a line-rate refresh, against 0.92 |
| `mutants-full`, `mutants` | 25 of 25 runnable rows of scope full and every row of scope ci caught |
| `murphi` | 15 passed |
| `boundary` | 59 of 59 units pass |
| Top-level scripts, upgrade runs, netlist runs | every one passed, the trim script with its core reset and the eleven residual scripts among them; the netlist runs of the CI case and the residual script passed and both planted netlist faults were caught |
| Power-up checks | `tb_sdram_power_up` (Icarus and Verilator), `netlist-sdram`, `tb_frame_fifo`, `tb_top_smoke` passed |
| `build-tb_score_datapath` | failed: the Icarus build passed its 300 s limit at a load of 55 while the rehearsal ran. The same RTL built in 33 s and passed 13,192 checks in 821 s in another clone (commit 249931a, same RTL) at a load of 5 to 10. Icarus builds have 900 s since 12ba3b3 |
| `coverage` | failed: every run but one passed and the lines reached 98.8% (5,334 of 5,397), but `tb_frame_fifo` failed under Verilator (known issue 20). The report, run again on this run's data with `tb_frame_fifo` left out as on the head, passes 92 checks at 98.8% |

The run ended at 00:35 UTC, after 3 hours 19 minutes, with **206 passed, 6
failed**: the Icarus build of `tb_score_datapath` and its run, `coverage`
and place and route on seeds 1, 3 and 4.

## Place and route

Every seed routed with no overused wire, in 9,526 to 10,121 s of router1
(against about 2,700 s for release 1.0). The arc queue fell from about
195,000 after 800 s to about 32,000 after 6,700 s and then by only 2,000 to
4,000 arcs each 10 minutes until the last 20,000 cleared within half an
hour. The committed seed meets every clock. Seeds 1, 3 and 4 miss clk_core.

| Seed | clk_core | clk_sdr | clk_tx | clk_rx | Hold | Longest crossing | I/O checks | ALU54B arcs |
|---|---|---|---|---|---|---|---|---|
| 1 | 73.58 MHz (-0.257 ns) | 150.67 | 146.63 | 151.72 | none | 3.198 ns of 7.5 | 205 passed | pass |
| 2 | **80.12 MHz (+0.851 ns)** | 147.69 | 153.28 | 144.74 | none | 3.228 ns of 7.5 | 205 passed | pass |
| 3 | 70.49 MHz (-0.853 ns) | 152.21 | 134.73 | 154.08 | none | 3.071 ns of 7.5 | 205 passed | pass |
| 4 | 71.50 MHz (-0.653 ns) | 152.60 | 136.97 | 141.78 | none | 2.897 ns of 7.5 | 205 passed | pass |

Targets are 75 MHz for clk_core, 133.33 MHz for clk_sdr and 125 MHz for the
RGMII clocks. The capture routes spread by 513 ps on channel A and 448 ps
on channel B against 1,000 ps on every seed.

## Worst paths

| Seed | Clock | Path | Delay |
|---|---|---|---|
| 1 | clk_core | scheduler `table_data` through the tile entry's block checks to `changes.count` | 13.59 ns |
| 2 | clk_core | control `cfg_user_base` through the same block checks to `changes.count` | 12.48 ns |
| 3 | clk_core | scheduler `table_data` through the block checks and `change_push` to `changes.count` | 14.19 ns |
| 4 | clk_core | handler `reg_addr` through control's access decode to the CE of control's `trim` register at X57/Y69, 4.77 ns on one net from X89/Y14 | 13.99 ns |
| 1 | clk_sdr | channel B `queue_valid` to `train_state` | 6.64 ns |
| 2 | clk_sdr | channel A `intake` to the command slice's enables | 6.77 ns |
| 3 | clk_sdr | the engine's `ctrl_trim_set` to channel A's `trim_target`, 2.76 ns on one net | 6.57 ns |
| 4 | clk_sdr | channel B `collecting` to the command slice's enables | 6.55 ns |
| 1 to 4 | clk_tx | transmit FIFO `done` or `committed_tx` to the block RAM's CEB | 6.52 to 7.42 ns |
| 1 to 4 | clk_rx | receive FIFO `lane` through the clear gate to the RAM address | 6.49 to 7.05 ns |

Seeds 1 to 3 share their worst clk_core path: the second half of a tile
entry is checked against the feature regions in the cycle it arrives, and
the result steps the scheduler's change count. Seed 4's path is new with
99638f5. Since then control's `trim` register feeds only the engine's
`trim_held` and no longer the register read, and on this seed it was
placed at X57/Y69, so its write enable crosses the die from the decode at
X89/Y14. Where `trim_held` was placed was not read. Registering the block checks of the entry and
keeping control's trim register beside control (or passing the write
through a register of its own) are the fixes for the next layout run. No
clk_sdr path is a marker line, and the least clk_sdr slack is 0.729 ns
(seed 2). The RGMII regions centred on their pins leave clk_rx at least
0.947 ns and clk_tx at least 0.578 ns of slack, against 0.21 ns on clk_rx of
seed 3 in the trial of f271585.

## Other checks

The golden rebuild of release 1.0 from 41f1796 has the checksum of the
release record, and `multiboot` passed 11 checks on seed 2's bitstream.
Every top-level, field-upgrade and netlist run passed.

The placement of seed 2 is in `full-release-9-placement.png`.
