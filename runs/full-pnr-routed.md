# Full place and route, routed

The whole design is placed and routed on the real top level of the
LFE5U-85F, speed grade 7, CABGA554, with its pins, PLLs, I/O cells and LPF,
and no allow-fail or allow-unconstrained option. The netlist is that of commit
ee9426f (the RTL has not changed since), placed with floorplan G of commit
db087f3 and the static placer, and routed with router1 of nextpnr-ecp5 0.11.1.
Two seeds routed with no overused wire. Both clocks of the SDRAM channels'
and the core's logic miss their targets, and the Ethernet clocks meet theirs.

## Commands

```
make pnr SEED=2        # flow/pnr.sh route 2, the committed seed
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/synth/sddmm.json \
  --lpf constraints/sddmm.lpf --pre-place flow/floorplan.py \
  --pre-route tools/placed_paths.py --placer static --router router1 --seed 2 \
  --report build/pnr/seed2/report.json --detailed-timing-report \
  --textcfg build/pnr/seed2/sddmm.config --log build/pnr/seed2/nextpnr.log
```

Seed 5 was run with the same command into a folder of its own. The first
runs of both seeds were made with that command before `flow/pnr.sh` was
switched from router2 to router1. `make pnr SEED=2` at commit 59f5f7d then
repeated seed 2 with the same routed design (nextpnr checksum 0xa8312fc6
after routing in both) and the same figures, packed the bitstream and ended
with the timing check's FAIL on clk_core and clk_sdr. `make pnr SEED=5`
repeated seed 5 the same way (checksum 0x701c6439).

## Routing

Router2, which the flow used until now, had come down to 7 overused wires on
seed 2 of this netlist and floorplan and then turned back, and the other four
seeds turned back between 541 and 2,349 (`runs/full-pnr-congestion.md`).
Router1 routes arc by arc and rips up only where arcs collide, and on this
placement it finished.

| Seed | Placement (static, then SA refinement) | Router1 | Arcs | Overused wires at the end |
|---|---|---|---|---|
| 2 | about 10 min, of which 318 s refinement | 2,070 s (1,770 s in the `make pnr` repeat) | 224,654 | 0 |
| 5 | about 10 min, of which 302 s refinement | 2,282 s | 224,614 | 0 |

## Timing

| Clock | Target | Placement estimate, seed 2 | Routed, seed 2 | Routed, seed 5 |
|---|---|---|---|---|
| clk_core | 75 MHz | 36.5 MHz | 49.99 MHz | 55.38 MHz |
| clk_sdr | 133.33 MHz | 57.6 MHz | 79.31 MHz | 76.18 MHz |
| clk_rx (RXC) | 125 MHz | 139.3 MHz | 149.03 MHz | 172.00 MHz |
| clk_tx | 125 MHz | 159.3 MHz | 157.55 MHz | 158.23 MHz |
| Capture clocks A and B | 133.33 MHz | 494.6, 531.9 MHz | 565.0, 569.8 MHz | 499.5, 490.9 MHz |

nextpnr reports no hold violation on either seed. Every clock crossing of
`flow/crossings.csv` is within its bound on both seeds (the largest on seed 2
is 3.18 ns, clk_sdr to clk_core, against 7.5 ns), as checked by
`tools/timing_report.py`.

The worst routed path of clk_core on seed 2 is 20.0 ns, of which 17.1 ns is
routing. It is the path that the placement estimate had named:

```
clk-to-q 0.46   0.46  u_rst_core_hub.held                      (44,33)
routing  3.11   3.57  rst_core_hub -> channel_fifo[0] wr_busy  (11,51)
routing  2.19   6.71  wr_busy -> hub channel_busy              (52,51)
routing  3.16  10.08  channel_busy[0] -> request FIFO full      (81,24)
         ...   11.70  accept, req_ready                        (81,24)
routing  1.84  13.53  hub_req_ready[2] -> user loader          (77,45)
         ...   20.00  user_loader next_line LSR, setup         (80,55)
```

On seed 5 the worst clk_core path is 18.06 ns: the hub's `drop_q` through the
scheduler's reset (`sched_rst` is an OR of registered terms, not a register)
into the scheduler's queue outputs and the issue unit's window shift, ending at
`eligible`. The worst clk_sdr path on seed 2 is 12.61 ns, of which 10.48 ns is
routing: the hub's clk_sdr reset copy through channel 1's request FIFO
`rd_busy`, whose logic was placed at X14 on the left, to channel 1's
controller at X117 on the right.

The placement estimate (`tools/placed_paths.py`) lists the worst path between
each pair of units. Those above 15 ns on seed 2:

```
28.00 ns  u_rst_core_hub -> u_scheduler.user_loader   (12 steps, FIFO busy, req_ready)
26.65 ns  u_rst_core_hub -> u_scheduler.item_loader
25.90 ns  u_rst_core_hub -> u_control                 (FIFO busy, mem_ready)
25.35 ns  u_rst_core_hub -> u_scheduler.fetch
24.65 ns  u_hub -> u_issue                            (drop_q -> sched_rst -> queue -> eligible, 16 steps)
23.24 ns  u_rst_core_hub -> u_handler
19.90 ns  u_scheduler -> u_hub                        (state -> offer_client, 22 steps)
16.36 ns  u_datapath.item_crossbar -> g_lane[0]       (slice lane_data -> multiplier -> product, 3 steps)
15.80 ns  u_hub -> u_scheduler.changes                (out_valid -> 21 steps)
15.57 ns  u_result -> u_engine                        (in_valid -> issue_enable, 20 steps)
```

So the misses come from the paths between units, not from the units' own
logic, which meets 100 MHz out of context (`runs/ooc-*.md`). Three causes
account for the worst of them. The FIFO busy flags are an OR with the reset
copy, so every path that reads them starts at one flip-flop placed far from
most of its loads. The scheduler's reset is an OR of the hub's drop and the
engine's hold counter, so the hub's drop reaches the issue unit within a
cycle. And the clients act on `req_ready` and the hub's read data through
several levels of logic in the same cycle. The crossbar-to-lane paths are
wire across the die, from the slices in the block RAM rows to the lanes in
the multiplier rows.

## Utilization

The device figures are from nextpnr on seed 2, the units from
`build/synth/utilization.txt` of the same netlist (LUT4 with each CCU2C
counted as two). The estimates are those of the requirements for all
instances of a unit.

| Unit | LUT4 | Estimate | DP16KD | Estimate | MULT18X18D | Estimate |
|---|---|---|---|---|---|---|
| Dot-product lanes (12) | 5,040 | 13,200 | 0 | 0 | 96 | 96 |
| Feature buffer sides (2) | 3,352 | 8,000 | 128 | 128 | 0 | 0 |
| Crossbar slices (8) and issue unit | 14,400 + 4,072 | 12,000 | 0 | 0 | 0 | 0 |
| Tile scheduler and edge fetch | 2,767 | 3,000 | 6 | 4 | 0 | 0 |
| SDRAM controllers (2) with PHY, and the memory hub | 2,619 + 4,705 | 3,000 | 8 | 4 | 0 | 0 |
| MAC, frame FIFOs, handler, transmit arbiter | 2,705 | 3,000 | 5 | 4 | 0 | 0 |
| Result path and frame builder | 4,168 | 1,500 | 9 | 4 | 0 | 0 |
| Control and MDIO | 960 | 2,000 | 0 | 1 | 0 | 0 |
| Top level, clocks, resets, glue | 1,202 | | 0 | | 0 | |
| Total | 45,990 | 45,700 | 156 | 145 | 96 | 96 |

| Resource (nextpnr, seed 2) | Used | Available | Share |
|---|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves, with route-through and RAM cells) | 49,282 | 83,640 | 58% |
| TRELLIS_FF | 20,419 | 83,640 | 24% |
| TRELLIS_RAMW | 257 | 10,455 | 2% |
| DP16KD | 156 | 208 | 75% |
| MULT18X18D | 96 | 156 | 61% |
| TRELLIS_IO | 142 | 365 | 38% |
| EHXPLLL | 2 | 4 | 50% |

The crossbars are larger than the estimate and the lanes and feature sides
smaller. The hub and the result path each hold more than their lines of the
estimate allow.

## Placement

Placement does not depend on the router, so seed 2 placed exactly as in the
router2 run of the same netlist and floorplan, and its picture, drawn from
this run's `placed_units.csv`, is byte for byte the one already committed.
Each tile is coloured by the unit with most cells there (crossbars blue,
feature sides cyan, lanes red, datapath glue orange, issue unit purple,
scheduler green, hub and SDRAM brown, result path yellow, others grey).

![Placement, seed 2](full-pnr-congestion-placement.png)

## Failed or not checked

- clk_core and clk_sdr miss their targets on both seeds, so the release
  condition (every clock met on the committed seed and on one of three others)
  is not met.
- Paths from and to the pins are not constrained in the LPF and were not
  checked (the worst, core to an output pin, is 19.5 ns). The RGMII and SDRAM
  interfaces have no timing budget yet.
- Seeds 1, 3 and 4 of `flow/seeds.txt` were not routed with router1.
- The bitstream was packed with `ecppack` and not loaded on any board.
