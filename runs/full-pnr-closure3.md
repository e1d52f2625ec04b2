# Full place and route, rounds 4 to 9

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

Seed 4 of commit 097c89d had not finished routing when round 9 began. It
was rerun beside round 9, in a checkout of that commit, and met every clock
(table below), so commit 097c89d met every clock on all four seeds.

## Round 9: the scheduler's candidates registered in phase 3

Cause: out of context the controller of commit 097c89d reached 172.2 MHz
against 177 (seed 1, `make ooc`). Its worst path ran from a queued slot's
registered flags through the mux on the head pointer and the precharge
choice into the phase-0 choice register (5.81 ns, five LUTs, 4.10 ns of it
routing):

```
clk-to-q  0.46   0.46  slot_open[1]                                       (67,48)
logic     ...    2.73  slot_*[head] mux and head branch (3 LUTs)          (67,48)
routing   1.24   3.97  -> all_pre_ok / next-line branch                   (66,44)
logic     ...    5.69  go_pre (2 LUTs)                                    (66,50)
setup     0.00   5.81  -> choose_pre.DI                                   (66,50)
```

The choice read each slot's flags through the head pointer in the same
cycle as it combined them with the refresh request and the FIFO flush.

Fix (commit 7487a20): phase 3 of the scheduler's round now registers, for
the head line and for the next line, the command that the line's bank would
take (read or write on a row hit, precharge on another open row, activate
on a closed bank, and whether the next line is in another bank). The head
moves only on a pop, and a pop comes with a line's second burst in phase 1,
so the head that phase 3 reads is the head of phase 0. A simulation check
stops a run if a pop ever falls in another phase; planted-fault row M009
(`doc/mutants.rst`) moves the choice to phase 1 and `tb_sdram` stops at it.
The command sequence is unchanged: `tb_sdram`, `tb_mem_hub` and every
top-level run passed on the commit (`make full`, below).

Out of context the controller now reaches 177.8, 180.7 and 179.1 MHz on
seeds 1 to 3, where its worst path is the intake (hub_push to the write
buffer's beat counter, 5.62 ns on seed 1).

Result (`make full` on commit 7487a20, all four seeds side by side with the
checks, the unit runs and the cycle model): every clock met on every seed,
with no hold violation and every crossing within its bound. The worst
clk_sdr path is now the same on every seed, from the return FIFO's busy
flag of channel B, next to its controller, to the FIFO's full flag, which
sits with its block RAMs about 40 rows away (seed 2, 6.78 ns):

```
clk-to-q  0.46   0.46  u_hub.channel_fifo[1].return_fifo.write_bridge.busy_q (113,33)
routing   2.20   2.66  -> u_engine.ret_busy[1], wr_ready                     (114,69)
logic     ...    6.66  ret_valid, full next state (5 LUTs)                   (111,75)
setup     0.00   6.78  -> return_fifo.full.DI                                (111,75)
```

The worst clk_core paths differ by seed: on seed 2 the hub's read-beat
discard into the frame handler's credit counter (12.11 ns), on seed 1 the
handler's reset copy through the hub's write stream into channel A's
request FIFO at the left edge (12.42 ns), on seed 4 the scheduler's queue
entry into the issue unit's eligible flags (11.64 ns):

```
clk-to-q  0.46   0.46  u_hub.out_discard                                  (113,50)
routing   2.01   2.47  -> hub out_valid                                   (86,50)
routing   2.52   6.18  -> u_engine.hub_rd_beat, u_handler.hub_rd_valid    (82,25)
logic     ...   12.11  hub_rd_credit, credit counter carry chain          (84,3)
```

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
| 8 | 097c89d | 4 | **84.90** | **146.63** | **139.35** | **139.02** |
| 9 | 7487a20 | 1 | **80.54** | **141.94** | **142.13** | **134.21** |
| 9 | 7487a20 | 2 | **82.56** | **147.51** | **150.33** | **144.49** |
| 9 | 7487a20 | 3 | **85.65** | **151.17** | **136.67** | **143.82** |
| 9 | 7487a20 | 4 | **85.92** | **145.20** | **142.67** | **146.01** |

Bold figures meet their target. Round 5 met every clock on all four seeds.
On commit 2e60918 clk_core, clk_rx and clk_tx met on every seed and clk_sdr
met on seed 3 only. Commit 097c89d met every clock on all four seeds. Commit
7487a20, the head of these rounds, meets every clock on all four seeds,
with slack of at least 0.92 ns on clk_core, 0.46 ns on clk_sdr, 0.68 ns on
clk_rx and 0.55 ns on clk_tx. Round 9's figures come from `make full`
(section Make full, below); rounds 4 to 8 ran `make pnr SEED=N` for each seed.

## Make full

`make full` on a checkout of commit 7487a20 (build folder of its own,
synthesis copied in from the same sources, so make found it up to date)
ran from 20:03 to 21:36, 93 minutes: synthesis first, then the four
routing runs side by side with every check of `make ci`, the Murphi
models, `make ooc` and `make cycle-full`. Every seed of `flow/seeds.txt`
routed and met its clocks:

```
  PASS pnr-seed1
  PASS pnr-seed3
  PASS pnr-seed4
  PASS pnr-seed2
146 passed, 1 failed
```

The one failure was the Murphi models: `FAIL: rumur not found`, because
rumur was not installed on this machine. After `apt-get install rumur`,
`make model` on the same tree passed (15 passed, 0 failed, 775 s). The
146 passes include `tb_top`, the 35 longer top-level scripts, the two
top-level cases and their two scripts, the issue-trace comparison, every
testbench, the planted faults and the full-size cycle model.
With rumur installed, `make full` ran again on the same checkout from 21:37
to 22:00. Synthesis, packing and the four routing runs were up to date
(their inputs unchanged), so make recorded their earlier passes, and every
other check ran again:

```
PASS pnr-seed4 up to date
PASS pnr-seed1 up to date
PASS pnr-seed2 up to date
PASS pnr-seed3 up to date
PASS murphi
147 passed, 0 failed
```

## Placement

Seed 2 (the committed seed) of commit 7487a20, the final run, each tile
coloured by the unit with most cells there, as in the earlier records (crossbars blue, feature sides cyan, lanes
red, datapath glue orange, issue unit purple, scheduler green, hub and SDRAM
brown, result path yellow, others grey). The pictures of seed 2 of round 8
(commit 097c89d) and round 5 (commit 9124734) are
`full-pnr-closure3-placement.png` and `full-pnr-closure3-round5-placement.png`.

![Placement, commit 7487a20, seed 2](full-pnr-closure3-round9-placement.png)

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
sdram_ctrl      clk_sdr          177         177.8   7487a20
```

The controller of commit 097c89d missed its out-of-context target by
0.16 ns in the bank scheduler's precharge choice (round 9 fixed it).

On commit 7487a20 `make ooc` ran on every unit of `flow/ooc.txt`, on
seed 1 inside `make full` and on seeds 2 and 3 outside it
(`SEED=N OUT=build/ooc-sN make ooc`). Every unit met its target on all
three seeds:

```
unit            clock     target MHz   seed 1   seed 2   seed 3
control         clk_core         100    129.2    121.6    115.8
crossbar_slice  clk_core         100    283.2    278.9    268.5
feature_side    clk_core         100    128.0    122.7    118.4
flash_engine    clk_core         100    114.7    112.4    106.4
frame_handler   clk_core         100    105.5    103.3    104.3
issue_unit      clk_core         100    111.8    103.4    103.9
lane_crossbar   clk_core         100    250.9    263.7    261.6
mem_hub         clk_core         100    114.5    117.4    111.8
mem_hub         clk_sdr          177    193.8    208.0    189.3
result_path     clk_core         100    106.6    102.6    100.1
score_lane      clk_core         100    183.8    182.8    176.8
sdram_ctrl      clk_sdr          177    177.8    180.7    179.1
tile_scheduler  clk_core         100    108.8    103.4    109.0
tx_frame_fifo   clk_core         100    217.7    198.8    191.6
tx_frame_fifo   clk_tx           166    210.3    207.6    196.7
```

The result path (100.1 MHz on seed 3) and the controller (177.8 MHz on
seed 1) have the least margin. The busy copies, the fault flags and the
two SDRAM-ready registers sit in the engine, which is timed only in the
full design.

## Utilization

Synthesis (`make synth`), LUT4 counting each CCU2C as two:

| Unit | 31133a1 | 615b780 | 2e60918 | 7487a20 | FF, 7487a20 | DP16KD, 7487a20 |
|---|---|---|---|---|---|---|
| Crossbar slices (8) | 14,400 | 14,400 | 14,400 | 14,400 | 2,112 | 0 |
| Lanes (12) | 5,100 | 5,100 | 5,100 | 5,100 | 3,420 | 0 |
| Feature sides (2) | 3,498 | 3,456 | 3,464 | 3,464 | 1,268 | 128 |
| SDRAM controllers (2) | 2,607 | 2,617 | 2,625 | 2,616 | 1,870 | 0 |
| Memory hub | 5,213 | 5,629 | 6,071 | 6,071 | 3,329 | 16 |
| Result path | 4,181 | 4,805 | 4,805 | 4,805 | 2,997 | 9 |
| Issue unit | 4,060 | 4,035 | 4,087 | 4,087 | 955 | 0 |
| Tile scheduler | 3,011 | 3,106 | 3,137 | 3,137 | 2,068 | 6 |
| Control | 1,056 | 1,116 | 1,135 | 1,116 | 917 | 0 |
| Frame handler | 1,891 | 2,068 | 2,066 | 2,066 | 1,083 | 3 |
| Flash engine | not in the netlist | 838 | 838 | 838 | 529 | 1 |
| Total | 47,322 | 49,476 | 50,053 | 50,025 | 24,555 | 167 |

From commit 31133a1 to 2e60918 the design grew by 2,731 LUT4 (5.8%). Of
that, the flash engine (838) and the ECC slow path (about 700, mostly in
the result path) are functions that 31133a1 did not have. The rest, about
1,200 LUT4 or 2.5%, is registering: the hub's block RAM read sides, return
buffers and busy copies (+858 in the hub) and the small registers elsewhere.
Since commit 1c3a5f9, before the first round of registering (46,284), the
growth without the two new functions is about 4.8%. Round 9 took 9 LUT4
and 8 flip-flops from the two controllers, and synthesis of commit 7487a20
gives 32 fewer LUT4 than of 2e60918 in total. Every estimate of the
requirements that was exceeded before still is (README, known issues).

## Failed or not checked

- clk_sdr missed 133.33 MHz on seeds 1, 2 and 4 of commit 2e60918 (round
  8 fixed it).
- Round 6 was stopped after placement. Rounds 4 to 8 ran `make pnr` on
  seeds 1 to 4 side by side; round 9 ran them inside `make full`.
- The runs shared the machine with simulations and with each other (load
  average 8 to 26 on 15 cores), and each took 65 to 100 minutes.
- `make boundary` on commit 7487a20 still fails: 281 port violations in
  19 units (2 waived), against 280 on commit 2e60918. The controller's
  busy inputs now reach its choice register through 4 LUT levels instead
  of 6 and 5, against the rule's 2.
