# Tile scheduler out of context

The tile scheduler (`tile_scheduler` with `edge_fetch`, `edge_queue`,
`feature_loader` and `sched_fifo`) runs on clk_core at 75 MHz, so its
out-of-context target is 100 MHz. It was synthesized on its own and placed
and routed out of context on three seeds at a time.

```
yosys -p "read_slang rtl/common/sddmm_pkg.sv rtl/core/sched_fifo.sv rtl/core/feature_loader.sv \
  rtl/core/edge_fetch.sv rtl/core/edge_queue.sv rtl/core/tile_scheduler.sv --top tile_scheduler; \
  synth_ecp5 -top tile_scheduler -nowidelut -json build/sched/ooc/tile_scheduler.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/sched/ooc/tile_scheduler.json \
  --out-of-context --freq 100 --placer static --seed N --report build/sched/ooc/reportN.json \
  --timing-allow-fail --log build/sched/ooc/nextpnrN.log
```

The achieved frequency is the `fmax` entry of clk_core in each report. The
tools were Yosys 0.69 and nextpnr-0.11.1. The
reports and logs stay in build/sched/ooc/.

## Runs

| Run | Change before the run | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| 1 | First version | 82.5 | 86.4 | 80.9 |
| 2 | Queue rows landed in fabric after the block | 89.2 | 94.0 | 92.6 |
| 3 | Head of the table entry FIFO registered | 92.6 | 94.1 | 91.1 |
| 4 | User pacing test registered | 97.1 | 95.6 | 90.4 |
| 5 | Slot tile numbers kept as an array | 97.9 | 95.8 | 91.9 |
| 6 | Change test registered for the release | 87.7 | 89.3 | 98.5 |
| 7 | Beats registered in edge fetch, queue counters a cycle late | 103.0 | 106.3 | 109.2 |
| 8 | Reset of the user pacing registers | 100.7 | 108.4 | 96.0 |
| 9 | Row read no longer waits for this cycle's takes, eight-entry stage | 100.7 | 98.3 | 100.5 |
| 10 | Output stage kept as a ring (final RTL) | 105.2 | 106.7 | 100.2 |

All figures are MHz.

## Causes and fixes

Run 1 failed on the edge queue. The row store is two DP16KD read without
their output register, and the block's clock-to-output delay (5.05 ns in the
report) fed the output stage, the row-read decision and the credit counter:

```
clk-to-q  5.05  5.05 Source queue.memory.0.1.DOB10
...
   logic  0.35 12.25 Source queue.hub_rd_credit_..._CCU2C_S1$CCU2_COMB1.F
```

Each row now lands in a fabric register before the output stage, and the
output stage grew from four to six edges to cover the extra cycle.

Runs 2 to 5 moved the worst path to the distributed-RAM FIFOs, which are
read asynchronously. The table entry FIFO fed the copy decision and the
release, and the change FIFO fed the user pacing and the release. The head
entry is now copied into registers, with its block comparisons done on the
way in, and the change test and the pacing budget test are registered. Run 4
also showed a MULT18X18D in the netlist: the slot tile numbers were written
through a part-select whose offset was a product, and Yosys built the
product in a multiplier. They are now an array indexed by slot, and the unit
uses no multiplier.

Run 6 had the edge queue back on top, on two paths that ended in adder
chains: the tag FIFO lookup through the keep test into the row counter, and
the issue unit's ready through the row-read decision into the row and credit
counters. Edge fetch now registers each beat before the queue, and the row
and credit counters take a row read one cycle late, with the empty test
corrected for the row still in flight. Run 7 met 100 MHz on all three seeds.

Run 8 added only a reset to three pacing registers, which the four-state
check of the testbench had found unknown, and seed 3 fell to 96.0 MHz on
the path from the scheduler state through the issue unit's ready into the
row read. Run 9 took this cycle's takes out of the row-read test, which
needs eight output entries instead of six to keep two edges a cycle, and
the worst path moved to the shift of the output stage, whose select fanned
out to every stored edge (10.17 ns on seed 2):

```
clk-to-q  0.46  0.46 Source state_TRELLIS_FF_Q_1.Q
...
   setup  0.00 10.17 Source queue.out_edge[2]_TRELLIS_FF_Q_11.CE
```

In run 10 the output stage is a ring with read and write pointers, so a
take moves only the read pointer. All three seeds meet 100 MHz. Seed 3 has
little margin (100.2 MHz). Its worst path runs from the tile completion
count through the copy-free compare and the item load start into the item
loader (9.98 ns):

```
clk-to-q  0.46  0.46 Source done_next_TRELLIS_FF_Q_2.Q
...
   logic  0.21  5.65 Source item_loader.start_LUT4_Z.F
...
   setup  0.00  9.98 Source item_loader.copy_TRELLIS_FF_Q.CE
```

Seed 1 ends in the user loader's buffer block (5.05 ns clock to output,
9.50 ns in all) and seed 2 in the copy-free compare as well (9.37 ns).

## Utilization

From the synthesis of run 10: 2,005 LUT4, 1,498 flip-flops, 374 CCU2C, 68
TRELLIS_DPR16X4, 6 DP16KD and no MULT18X18D. The requirements estimate 3,000
LUTs and 4 blocks for this unit. The two further blocks are the loaders' beat
buffers, because a 64-bit beat needs two DP16KD at any depth.

## Not checked

The runs are out of context. The unit's ports are unconstrained, so paths
that start or end at the memory hub, the issue unit and the result path are
timed only in the full design. No hold figure is given here.
