# Full place and route, first timing fixes

The first routed design (`runs/full-pnr-routed.md`) missed clk_core and
clk_sdr, and its worst paths ran between units: from the hub's reset copies
through the FIFO busy flags to the loaders, handler, control and SDRAM
controllers, from the hub's drop through the scheduler's reset into the issue
unit, and from the crossbar slices across the die to the lanes' multipliers.
This record covers the fixes made for those paths and the full runs after
them, on the LFE5U-85F, speed grade 7, CABGA554, with the static placer and
router1 of nextpnr-ecp5 0.11.1, the real top level and its LPF, and no
allow-fail or allow-unconstrained option.

## Fixes

| Commit | Change | Path it cuts |
|---|---|---|
| 1a03a93 | Each reset bridge registers its busy flag from the next value of its reset and the next state of its handshake, equal to the old OR in every cycle (a simulation check stops any testbench where they differ); the hub's clk_sdr reset copy is split per channel | Hub reset copy, FIFO busy, channel busy, accept, `req_ready`, clients; clk_sdr reset copy to the far channel's controller |
| de45309 | The lanes register both words and their start at their input, and `score_datapath` decodes the starts a cycle early | Crossbar slice output, wire, multiplier, product register |
| 17c9ec0 | The floorplan puts each SDRAM channel's four hub FIFO block RAMs at the end of row Y46 next to its controller | Channel B's request FIFO read side placed at the left edge |
| a05e3e3, 0ac1d4b | Functional fixes found on the way (credit after a drop reset, offers on a drop, a loader's dropped request) | None; they add a register for the client reset |
| 9c67fa3 | The hub registers the offered client's line and write flag at the grant, since a client holds its request until taken (tb_top checks both rules) | Client request, hub accept, `req_ready` of every client |

The two `tb_top` checks behind the last row were each seen to fail: the
check that the hub takes no request without `req_valid` found 3 such takes
before the loader fix, and the check that a waiting request keeps its line and
write flag found 37 changes in a build, run once by hand, whose user and item
loaders moved their line while waiting.

## Results

| Run | Netlist | Seed | clk_core (75) | clk_sdr (133.33) | clk_rx (125) | clk_tx (125) |
|---|---|---|---|---|---|---|
| Before | ee9426f, floorplan G | 2 | 49.99 | 79.31 | 149.03 | 157.55 |
| Before | ee9426f, floorplan G | 5 | 55.38 | 76.18 | 172.00 | 158.23 |
| Floorplan H alone | ee9426f | 2 | 59.90 | 88.25 | 128.90 | 133.17 |
| First fixes (`make pnr`) | 17c9ec0 | 2 | 58.11 | 143.55 | 107.90 | 137.99 |
| First fixes (`make pnr`) | 17c9ec0 | 5 | 59.00 | 138.08 | 133.60 | 146.69 |
| All fixes | 9c67fa3 | 2 | 60.28 | 143.86 | 147.95 | 142.53 |
| All fixes | 9c67fa3 | 3 | 63.03 | 148.37 | 129.90 | 148.50 |
| All fixes | 9c67fa3 | 5 | 59.38 | 143.33 | 106.37 | 151.06 |

Figures are routed fmax in MHz from nextpnr, targets in the header. The runs
of commit 17c9ec0 were made with `make pnr`; those of commit 9c67fa3 with the
same nextpnr command as `flow/pnr.sh` into folders of their own, three seeds
side by side while other jobs ran. Every run routed with no overused wire;
router1 took 29 to 50 minutes. nextpnr reported no hold violation, and `tools/timing_report.py` found every clock
crossing within its bound on every run.

clk_sdr now meets its target on both seeds of commit 17c9ec0, with 0.53 and
0.26 ns of slack. clk_core rose from 50 to 55 MHz to 58 to 59 MHz and still
misses 75. On seed 2 clk_rx fell below 125 MHz: a LUT of the receive MAC's
error check was placed at X59, 35 columns away from the rest of the MAC at
X89 to X96, and the 9.27 ns path runs out to it and back. Seed 5 places it
with the MAC and meets 125 MHz, so the cause is the placement of a small unit
next to busier ones, not its logic.

On commit 9c67fa3 clk_sdr meets its target on every seed run (0.52 to
0.76 ns of slack) and clk_core reaches 59 to 63 MHz. Seeds 2 and 3 meet every
clock but clk_core. Seed 5 misses clk_rx as seed 2 of commit 17c9ec0 did, this
time on the receive FIFO: its block RAM was placed in row Y46 at X62, far
below the MAC at the top edge, and the write path runs from the FIFO's lane
register at X62/Y17 out to X87/Y5 and back down to the block RAM. The
floorplan pins neither the MAC's FIFOs nor the MAC.

## Worst paths now

On both seeds of commit 17c9ec0 the worst clk_core path runs from the result
path's flush state through its replay output, the scheduler's merge of
replays into the edge queue and the issue unit's window shift, 17.0 to
17.2 ns with 3.4 ns of logic:

```
clk-to-q  0.46   0.46  u_result.builder.flush                  (62,18)
routing          2.00  mode[4] -> rp_flushed                   (62,17)
routing          6.65  replay_valid -> scheduler               (67,75)
routing          9.18  scheduler queue_valid[1]                (72,65)
routing         11.49  -> issue unit window shift              (59,81)
         ...    17.21  issue unit eligible, setup              (54,87)
```

`replay_valid` is combinational on the flush (`result_replay`), and the
scheduler passes it to `queue_valid` within the same cycle, so a register is
needed on the replay stream or on the queue into the issue unit. On commit
9c67fa3 the worst paths are of the same kind: seed 2 the same replay path
(16.59 ns), seed 5 from the hub's drop
through the scheduler's reset (still an OR of the drop and registered terms)
and its queue outputs into the issue unit, 16.84 ns, and seed 3 from the
control unit's tile count through a client's request logic into the hub's
new offer registers, 15.87 ns. The
placement estimate lists the next paths between units at 15 to 19 ns: the
hub's FIFO busy flags to the control unit's register enables through
`mem_ready`, the handler's request through the hub to the edge fetch (cut by
9c67fa3), the hub's read data into the scheduler's table reader (21
steps), and the lanes' operand registers to their multipliers, which the
placer put next to the crossbar rather than next to the multipliers. The
multipliers' own input registers (MULT18X18D REG_INPUTA and REG_INPUTB)
would pin those registers at the multiplier; the flow does not use them yet.

## Failed or not checked

- clk_core misses 75 MHz on every run, and clk_rx misses 125 MHz on seed 2 of
  commit 17c9ec0 and seed 5 of commit 9c67fa3.
- Paths from and to the pins are not constrained and were not checked.
- The runs of commit 9c67fa3 were made outside `make pnr` and not repeated
  through it. The repeats of the first routed runs gave the same checksums,
  so a repeat should give the same design.

## Placement

Seed 2 of commit 9c67fa3, each tile coloured by the unit with most cells
there, as in the earlier records (crossbars blue, feature sides cyan, lanes
red, datapath glue orange, issue unit purple, scheduler green, hub and SDRAM
brown, result path yellow, others grey). The hub FIFO block RAMs sit at both
ends of the middle block RAM row, next to the SDRAM controllers at the left
and right edges.

![Placement, commit 9c67fa3, seed 2](full-pnr-closure1-placement.png)
