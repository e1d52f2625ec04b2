# Full place and route, rounds 4 to 8

The records `runs/full-pnr-closure1.md` and `runs/full-pnr-closure2.md` hold
rounds 1 to 3. Round 3 (commit 31133a1) met clk_core, clk_rx and clk_tx on
all four seeds and missed clk_sdr on all four by 0.16 to 0.50 ns. Every run
below is `make pnr SEED=N` for seeds 1 to 4 of `flow/seeds.txt` side by
side, on a machine shared with simulations (load average 8 to 15 on 15
cores), with router1.

## Round 4: request FIFO read through the block RAM output registers

Cause, from round 3 (seed 3, 7.85 ns against 7.50):

```
clk-to-q  5.05   5.05  u_hub.channel_fifo[0].request_fifo.memory.0.1.DOB10  (6,46)
routing   0.76   5.80  cmd_data[64] -> u_cmd_slice out_data mux            (8,44)
routing   1.83   7.85  -> u_cmd_slice.out_data (setup)                      (9,62)
```

Fix (commit 615b780): the request FIFO reads its four block RAMs through
their output registers (0.81 ns clock-to-output instead of 5.05 ns) into a
head register and three spare entries, which keeps one word a cycle. The
floorplan gives each FIFO its own sites at its controller's edge of the
die. The netlist also holds every change made after round 3: the hub's
request-side busy copy (1ca7030), the flash engine (fa1830b) and the ECC
slow path (5883c43).

Result: clk_sdr met on seeds 1 to 3, but clk_core fell to 61.8 to 70.6 MHz
on all four seeds, every one on the same loop:

```
clk-to-q  0.46   0.46  u_hub.channel_fifo[0].return_fifo.g_array.out_valid  (10,60)
routing   4.62   5.08  -> u_hub.ack_pop logic                               (101,59)
logic     ...    8.46  ack_pop, tie, return_ready (6 LUTs)                  (101,60)
routing   4.79  13.24  u_hub.return_ready[0]                                (10,68)
setup           14.77  -> return_fifo.g_array.out_valid.CE                  (10,60)
```

The return FIFO of channel A sits at the left edge with its controller,
and its read side (clk_core) stays at its block RAMs. The hub's pop logic,
which arbitrates both channels, was placed at X84 to X107, and the FIFO's
valid went to it and its ready came back in one cycle. Seed 4 also missed
clk_sdr (121.98 MHz) on the return FIFO's busy flag, placed at X36, through
the controller's flush into its write buffer:

```
clk-to-q  0.46   0.46  u_hub.channel_fifo[0].return_fifo.write_bridge.busy_q (36,59)
routing   2.52   2.98  u_engine.ret_busy[0]                                  (7,69)
logic     ...    7.87  flush, cmd_ready (4 LUTs)                             (7,57)
setup     0.33   8.20  -> u_ctrl.write_buffer.WRE                            (7,66)
```

## Round 5: return slice, busy copies at the controllers

Fix (commit 9124734):

- A register slice sits between each return FIFO and the hub's pop logic,
  so the loop above ends at the slice. It is flushed with the FIFO, and
  every pop already waits for the hub's busy copy, so a word still shown in
  the first busy cycle is not taken. Reads and write acknowledgements take
  one more clk_core cycle.
- Each controller reads copies of its request and return FIFO busy flags,
  loaded next to it from the flags' next values, with a simulation check
  that each copy equals its flag in every cycle.
- The SDRAM fault LED keeps one sticky flag per channel, so neither
  controller's error runs across the die to one flop.

Result (commit 9124734): seeds 1 to 3 met every clock (table below), with
clk_core at 78.8 to 83.2 MHz and clk_sdr at 135.4 to 136.4 MHz. Seed 2's
worst clk_core path was still the pop loop, now ending at the slice, which
the placer had put next to the FIFO and not at the pop logic:

```
clk-to-q  0.46   0.46  u_hub.take_busy                                    (34,56)
routing   3.19   3.65  u_hub.pop_busy[0]                                  (102,56)
logic     ...    8.53  ack_pop, return_ready, slice out_ready (4 LUTs)    (77,67)
routing   3.49  12.02  -> return_slice.out_data.CE                        (8,67)
```

Its worst clk_sdr path stayed inside channel B's controller, from the busy
copy through the command intake (six LUTs, 7.39 ns).

## Rounds 6 and 7: the return path on credit, and two functional fixes

The placement estimates of round 5 and of a round 6 (commit 51442d0, the
return FIFOs read through their output registers so that the slice is not
pulled to the block RAMs) still showed each slice at its FIFO's end of the
die (X7 to X20), so the pop loop crossed the die on every placement. Round 6
was stopped after placement.

Fix, round 7 (commit 2e60918): each FIFO's read side forwards a word through a
register only against one of four credits, into a four-word buffer read by
the pop logic, and each pop returns its credit through a register. No path
between the two sides now has more than a route between flops, wherever
they are placed. The same commit carries two fixes that the top-level tests
found, which change little logic: the result path keeps the tile and count
of the checkpoint being written for its marker, and the frame handler and
the control unit see the SDRAM not ready from the start of its reset.

Result of round 7 (commit 2e60918): clk_core met on every seed, 84.3 to 87.1 MHz, and
the pop loop left the worst paths. Seed 2's worst clk_core path is now the
issue unit's registered reset through the edge queue's head (11.64 ns):

```
clk-to-q  0.46   0.46  u_engine.issue_rst                                 (54,57)
routing   1.45   1.91  -> u_issue.queue_ready                             (54,71)
logic     ...   11.64  scheduler queue out_slot, read_next (8 LUTs)       (51,65)
```

clk_sdr met on seed 3 (134.92 MHz) only. It missed on seed 1 by 0.54 ns, on
seed 2 by 0.25 ns and on seed 4 by 0.03 ns, each time in channel B's
controller. The two busy copies
sit at the controller's intake (Y31), but the OR of the two, which flushes
the whole controller, was placed at the middle of its many loads (Y61 on
seed 2, Y57 on seed 4), and the intake reads it back:

```
clk-to-q  0.46   0.46  g_channel[1].cmd_busy_copy                         (118,31)
routing   1.89   2.35  -> u_ctrl flush (cmd_busy || ret_busy)             (118,61)
routing   2.13   4.69  -> u_ctrl cmd_ready                                (119,29)
logic     ...    7.42  cmd_valid && cmd_ready (3 LUTs)                    (118,32)
setup     0.33   7.75  -> u_ctrl.write_buffer.WRE
```

Round 8 gives the intake a flush register of its own.

## Round 8: a flush register for the controller's intake

Fix (commit 097c89d): the controller's intake reads a register of the
flush, one cycle behind it, so the path from the busy copies no longer runs
through the shared flush into the write buffer. A command that the intake
takes in the first cycle of a flush is dropped with the rest, because the
flush has priority in the intake's register block and clears the command
slice in the same cycle.

Result: every clock met on seeds 1, 2 and 3, the committed seed (2) among them, with no
hold violation and every crossing within its bound. Seed 2's worst clk_sdr
path is now the channel's reset copy through the command slice's ready into
the request FIFO's head (7.15 ns):

```
clk-to-q  0.46   0.46  g_channel[1].rst_sdr_channel                       (117,47)
routing   2.02   2.48  -> cmd_busy_copy, u_cmd_slice.in_ready              (114,26)
logic     ...    7.15  request FIFO head_open, fetch2, read data (4 LUTs) (116,28)
```

Seed 4 had not finished routing when this record was written, so its
figures are not reported.

## Results

Routed fmax in MHz from `make pnr` (router1, no overused wire, no hold
violation and every crossing of `flow/crossings.csv` within its bound in
every run). Round 3 is from `runs/full-pnr-closure2.md`.

| Round | Commit | Seed | clk_core (75) | clk_sdr (133.33) | clk_rx (125) | clk_tx (125) |
|---|---|---|---|---|---|---|
| 3 | 31133a1 | 1 | 83.63 | 129.10 | 147.73 | 147.86 |
| 3 | 31133a1 | 2 | 80.83 | 127.44 | 156.45 | 151.68 |
| 3 | 31133a1 | 3 | 82.76 | 125.00 | 143.12 | 144.45 |
| 3 | 31133a1 | 4 | 83.15 | 130.60 | 151.75 | 142.31 |
| 4 | 615b780 | 1 | 66.48 | 140.79 | 135.50 | 142.41 |
| 4 | 615b780 | 2 | 67.71 | 142.15 | 140.81 | 151.33 |
| 4 | 615b780 | 3 | 61.84 | 143.86 | 127.96 | 146.63 |
| 4 | 615b780 | 4 | 70.57 | 121.98 | 152.88 | 154.70 |
| 5 | 9124734 | 1 | **81.92** | **135.96** | **139.24** | **140.35** |
| 5 | 9124734 | 2 | **83.19** | **135.37** | **139.57** | **139.08** |
| 5 | 9124734 | 3 | **78.79** | **136.41** | **138.97** | **143.97** |
| 5 | 9124734 | 4 | **84.22** | **138.45** | **134.16** | **148.15** |
| 7 | 2e60918 | 1 | **87.12** | 124.42 | **152.25** | **142.37** |
| 7 | 2e60918 | 2 | **85.93** | 129.03 | **145.48** | **156.79** |
| 7 | 2e60918 | 3 | **84.64** | **134.92** | **145.43** | **140.35** |
| 7 | 2e60918 | 4 | **84.33** | 132.82 | **154.56** | **142.11** |
| 8 | 097c89d | 1 | **85.34** | **137.78** | **143.00** | **155.47** |
| 8 | 097c89d | 2 | **84.03** | **139.90** | **136.41** | **141.06** |
| 8 | 097c89d | 3 | **86.24** | **140.35** | **127.88** | **155.84** |
| 8 | 097c89d | 4 | not reported | not reported | not reported | not reported |

Bold figures meet their target. Round 5 met every clock on all four seeds.
On commit 2e60918 clk_core, clk_rx and clk_tx met on every seed and clk_sdr
met on seed 3 only. Commit 097c89d, the head of these rounds, meets every
clock on seeds 1 to 3, the committed seed among them.

## Placement

Seed 2 of commit 097c89d, each tile coloured by the unit with most cells
there, as in the earlier records (crossbars blue, feature sides cyan, lanes
red, datapath glue orange, issue unit purple, scheduler green, hub and SDRAM
brown, result path yellow, others grey). A picture of round 5, seed 2, is
`full-pnr-closure3-round5-placement.png`.

![Placement, commit 097c89d, seed 2](full-pnr-closure3-placement.png)

## Out of context

`make ooc` on seed 1 for every unit whose RTL changed in these rounds:

```
unit            clock     target MHz  achieved MHz   commit
tx_frame_fifo   clk_core         100         217.7   615b780
tx_frame_fifo   clk_tx           166         210.3   615b780
mem_hub         clk_core         100         112.8   615b780
mem_hub         clk_sdr          177         192.6   615b780
mem_hub         clk_core         100         110.1   9124734
mem_hub         clk_sdr          177         201.5   9124734
mem_hub         clk_core         100         114.5   2e60918
mem_hub         clk_sdr          177         193.8   2e60918
result_path     clk_core         100         106.6   2e60918
sdram_ctrl      clk_sdr          177         184.3   2e60918
sdram_ctrl      clk_sdr          177         172.2   097c89d  (miss)
```

The controller of commit 097c89d misses its out-of-context target by
0.16 ns on a path in the bank scheduler's precharge choice (slot_open to
choose_pre, 5.81 ns), which the commit did not change; synthesis
restructured the logic around the new intake register. In the full design
its clock met on seeds 1 to 3.

The frame handler and control unit are unchanged; the
busy copies, the fault flags and the two SDRAM-ready registers sit in the
engine, which is timed only in the full design. Seeds 2 and 3 were not run.

## Utilization

Synthesis (`make synth`), LUT4 counting each CCU2C as two:

| Unit | 31133a1 | 615b780 | 2e60918 | FF, 2e60918 | DP16KD, 2e60918 |
|---|---|---|---|---|---|
| Crossbar slices (8) | 14,400 | 14,400 | 14,400 | 2,112 | 0 |
| Lanes (12) | 5,100 | 5,100 | 5,100 | 3,420 | 0 |
| Feature sides (2) | 3,498 | 3,456 | 3,464 | 1,268 | 128 |
| SDRAM controllers (2) | 2,607 | 2,617 | 2,625 | 1,878 | 0 |
| Memory hub | 5,213 | 5,629 | 6,071 | 3,329 | 16 |
| Result path | 4,181 | 4,805 | 4,805 | 2,997 | 9 |
| Issue unit | 4,060 | 4,035 | 4,087 | 955 | 0 |
| Tile scheduler | 3,011 | 3,106 | 3,137 | 2,068 | 6 |
| Control | 1,056 | 1,116 | 1,135 | 917 | 0 |
| Frame handler | 1,891 | 2,068 | 2,066 | 1,083 | 3 |
| Flash engine | not in the netlist | 838 | 838 | 529 | 1 |
| Total | 47,322 | 49,476 | 50,053 | 24,563 | 167 |

From commit 31133a1 to 2e60918 the design grew by 2,731 LUT4 (5.8%). Of
that, the flash engine (838) and the ECC slow path (about 700, mostly in
the result path) are functions that 31133a1 did not have. The rest, about
1,200 LUT4 or 2.5%, is registering: the hub's block RAM read sides, return
buffers and busy copies (+858 in the hub) and the small registers elsewhere.
Since commit 1c3a5f9, before the first round of registering (46,284), the
growth without the two new functions is about 4.8%. Every estimate of the
requirements that was exceeded before still is (README, known issues).

## Failed or not checked

- clk_sdr missed 133.33 MHz on seeds 1, 2 and 4 of commit 2e60918 (round
  8 fixed it). Seed 4 of commit 097c89d
  had not finished routing when this record was written.
- Round 6 was stopped after placement, and `make full` as a whole was not
  run. Each round ran `make pnr` on seeds 1 to 4 side by side.
- The runs shared the machine with simulations and with each other (load
  average 12 to 20 on 15 cores), and each took 65 to 100 minutes.
