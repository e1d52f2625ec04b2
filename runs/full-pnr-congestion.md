# Full place and route: routing congestion

The first full place and route (`runs/full-pnr-seed1.md`, commit 4dd791b)
did not route: router2 overuse fell to about 49,000 wires and rose again.
This record covers the runs that followed, on the LFE5U-85F, speed grade 7,
CABGA554, with the static placer and router2 of nextpnr-ecp5 0.11.1. Every
run used the real top level, its LPF and the floorplan script of its row;
none used an allow-fail or allow-unconstrained option.

## Finding the cause

nextpnr prints no critical path before routing, so `tools/placed_paths.py`
was written: it runs inside nextpnr after placement (`--pre-route`) and
follows every path with nextpnr's own net estimates and round cell delays.
On the netlist of the first run it gave 30.5 MHz for clk_core against
nextpnr's 31.3 MHz, close enough to find the paths. A router2 heat map
(`--router2-heatmap`) of the first iterations then showed where the
overused wires were:

| Nets (first iteration, floorplan A below) | Share of the congestion |
|---|---|
| Bank words into the crossbars (`*_bank_data`), 2,304 nets of 12 sinks | 19 % |
| Crossbar internal nets | 19 % |
| Feature sides (block outputs, port B buses, scrub mux) | 18 % |
| Lanes | 5 % |
| Crossbar outputs to the lanes | 5 % |

The crossbars and the banks behind them made three quarters of the
congestion. Every bit of every bank fanned out to one AND-OR tree in each of
the 12 lanes, and with the block RAMs spread over the die those trees were
spread over it too (the left half of the first run's placement was all
crossbar).

## Fixes and runs

The fixes were made in three steps, each checked by a full run:

1. Commit 024ebde. Each crossbar side was split into four 18-bit slices, one
   for each DP16KD column of the banks, so that slice k reads only block k of
   the 16 banks. `flow/floorplan.py` places the 16 blocks of each slice side
   by side in one block RAM row and the 8 multipliers of each lane side by
   side in a multiplier row. Each unit takes its reset through its own
   register.
2. The same netlist with other floorplans: the slices spread over all four
   block RAM rows (D), the lanes over all three multiplier rows (E), each
   slice's blocks spread over 26 sites (F), and the heap placer at a density
   of 0.7.
3. Commit ee9426f. Each 16-to-1 select of one bit became eight LUT4, a PFUMX
   and three L6MUX21 that fill one logic tile, with a 4-bit bank counter per
   lane (the crossbars fell from 21,312 to 14,400 LUT4), and the feature
   banks use the DP16KD output registers in place of 4,608 fabric
   flip-flops. Floorplan D became the committed one.

| Netlist | Floorplan, placer, seed | Wires, iteration 1 | Overused, iteration 1 | Iteration 4 | Lowest (iteration) | Last (iteration) |
|---|---|---|---|---|---|---|
| 4dd791b (first run) | none, static, 1 | 1,017,214 | 96,896 | 50,018 | 49,176 (5) | 55,766 (8) |
| 024ebde | A, static, 1 (`make pnr`) | 1,056,013 | 98,310 | 35,005 | 21,292 (10) | 23,263 (12) |
| 024ebde | A, static, 2 | 1,049,454 | 97,462 | 33,742 | 17,810 (10) | 19,453 (13) |
| 024ebde | A, heap at 0.7, 1 | 1,083,875 | 106,996 | 47,260 | 40,451 (6) | 40,451 (6) |
| 024ebde | D, static, 1 | 1,034,541 | 92,656 | 28,429 | 7,739 (17) | 8,710 (20) |
| 024ebde | D, static, 2 | 1,033,783 | 92,273 | 28,863 | 7,973 (15) | 29,451 (30) |
| 024ebde | E, static, 1 | 1,036,568 | 94,280 | 30,264 | 7,970 (17) | 31,651 (32) |
| 024ebde | F, static, 1 | 1,037,575 | 93,398 | 30,578 | 7,179 (18) | 17,272 (27) |
| ee9426f | A, static, 1 | 918,185 | 78,830 | 24,733 | 12,198 (9) | stopped |
| ee9426f | D, static, 1 (`make pnr`) | 901,755 | 75,480 | 20,900 | 1,564 (22) | 7,620 (37) |
| ee9426f | D, static, 2 | 900,971 | 74,192 | 20,363 | 1,296 (19) | 5,370 (38) |
| ee9426f | G, static, 1 | 909,841 | 76,915 | 22,112 | 2,349 (17) | 3,253 (25) |
| ee9426f | G, static, 2 | 904,664 | 75,707 | 20,862 | 7 (98) | 754 (194) |
| ee9426f | G, static, 3 | 907,934 | 77,026 | 22,112 | 1,061 (21) | 2,963 (40) |
| ee9426f | G, static, 4 | 907,318 | 76,562 | 22,217 | 2,053 (20) | 2,535 (26) |
| ee9426f | G, static, 5 | 905,780 | 76,005 | 21,572 | 541 (28) | 2,052 (52) |
| ee9426f | D with the result path blocks in row Y82, static, 1 | 904,652 | 76,418 | 23,453 | 4,944 (16) | 5,478 (19) |

Runs were stopped once the overuse had risen for several iterations. The
last step took the overuse from about 8,000 to about 1,300 wires at its
lowest, but the router still turned back.

A heat map of iteration 20 of the last netlist (floorplan D, seed 1) puts
the remaining overuse in one area, X 50 to 79 and Y 27 to 41, the middle of
the die around multiplier row Y34. The nets there are the lanes' own (10 %),
the crossbar outputs into the lanes (11 %), the hub's read data, the
histogram and the checkpoint buffer of the result path. The result path and
the datapath's start delay line were placed in the middle of the die, next
to the lanes of row Y34.

Floorplan G, the committed one, keeps the slices of D and moves the lanes to
both ends of all three multiplier rows, four to a row, so that the middle of
the die is left to the result path, the scheduler and the control logic. On
seed 2 the overuse fell to 7 wires at iteration 98 and then wandered between
7 and about 50 for 80 iterations before it rose again; the other four
seeds turned back between 541 and 2,349. Pinning the result path's block
RAMs to row Y82 instead did not help.

A second run of seed 2 with the heat map on repeated the first one wire for
wire. At iteration 98, 14 overused wires remained on 13 nets, all but one in
the middle of the die (X 57 to 69, Y 32 to 52): the control unit's register
outputs and access status, the user loader's buffer, the result queue and
checkpoint, the handler's write address and the hub's read data. By
iteration 130 the count was 80 on 55 nets in the same area, mostly on the
hub's read data and the result queue. The last overuse therefore comes from
the control and memory logic packed into the middle, not from the datapath.

The placement of floorplan G, seed 2, with each tile coloured by the unit
with most cells there (crossbars blue, feature sides cyan, lanes red,
datapath glue orange, issue unit purple, scheduler green, hub and SDRAM
brown, result path yellow, others grey):

![Placement, floorplan G, seed 2](full-pnr-congestion-placement.png)

Its placement estimates (nextpnr) are 36.5 MHz for clk_core against 75,
57.6 MHz for clk_sdr against 133.33, 139.3 MHz for clk_rx and 159.3 MHz for
clk_tx against 125. `tools/placed_paths.py` gives 35.7 MHz for clk_core,
with these worst paths between units:

```
28.00 ns  u_engine.u_rst_core_hub -> u_engine.u_scheduler.user_loader  (12 steps)
25.90 ns  u_engine.u_rst_core_hub -> u_engine.u_control  (10 steps)
24.65 ns  u_engine.u_hub -> u_engine.u_issue  (drop_q -> eligible, 16 steps)
23.24 ns  u_engine.u_rst_core_hub -> u_engine.u_handler  (12 steps)
17.88 ns  clk_sdr: u_engine.u_hub.channel_fifo[1] -> u_engine.g_channel[1].u_ctrl
```

They are the hub's reset and drop signals and the FIFO handshakes, which
reach other units through logic without a register, not the datapath, whose
crossbar and lanes now time at 250 MHz or better alone.

## What failed or went unchecked

- No run routed, so there is still no routed fmax, worst path, hold figure,
  crossing delay or bitstream for the full design.
- The path estimates of `tools/placed_paths.py` use round cell delays; they
  point at paths, they are not timing results.
- The DP16KD output register is modelled as loading on OCE alone, which the
  ECP5 documentation was not found to confirm.
