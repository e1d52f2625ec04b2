# Issue unit out of context

The issue unit was timed alone on the LFE5U-85F, speed grade 7, CABGA554, against 100 MHz, the out-of-context target for the 75 MHz core clock. At `WINDOW` = 6 and `AGE_BOUND` = 32 it reaches 106.3 to 112.1 MHz on three seeds, and its grant loop is 8 LUT4 levels.

## Commands

```
yosys -p "read_slang rtl/common/sddmm_pkg.sv rtl/core/issue_ring.sv rtl/core/issue_unit.sv; synth_ecp5 -top issue_unit -nowidelut -json issue_unit.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json issue_unit.json --out-of-context --freq 100 --placer static --seed N --report rpt.json --timing-allow-fail
```

Seeds 1, 2 and 3 ran side by side. The fmax is the last "Max frequency" line of each nextpnr log, after routing. Yosys 0.69 here runs `synth_ecp5` as a wrapper of `synth_lattice`, which always maps with `abc9 -W 300`. Adding `-abc9` or `-noabc9` gave the same netlist (same cell counts, same fmax on the same seeds), so neither is used. Other window sizes were set with `read_slang -G W=... -G AGE_BOUND=...`.

## Results

| Run | W | LUT4 | FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|
| 1, first version | 16 | 11,019 | 1,943 | 37.6 MHz | 35.3 MHz | 36.6 MHz |
| 2, hole count as prefix ORs | 6 | 3,605 | 925 | 84.8 MHz | 85.3 MHz | 85.3 MHz |
| 3, tile gate in the same cycle | 6 | 3,593 | 927 | 82.5 MHz | 82.8 MHz | 87.7 MHz |
| 4, registered squeeze selects, lane history, matrix for the last starts | 6 | 4,049 | 960 | 97.3 MHz | 97.4 MHz | 103.5 MHz |
| 5, registered age bound, hole-only pick 1 gate (committed) | 6 | 4,052 | 955 | 112.1 MHz | 106.6 MHz | 106.3 MHz |
| 5 at W = 8, AGE_BOUND = 32 | 8 | 5,533 | 1,158 | 95.7 MHz | | |
| 5 at W = 16, AGE_BOUND = 64 | 16 | 13,789 | 2,223 | 72.3 MHz | | |

Every run used no block RAM and no multiplier. Run 5 also uses 21 CCU2C (the age counters and the window count).

## Causes and fixes

Run 1 counted the holes that the last cycle's starts leave in the window with integer adds, which Yosys mapped to carry chains on the squeeze selects of every slot. The routed critical path was 26 ns, most of it in CCU2C cells. Pick 2 is always younger than pick 1, so the selects are prefix ORs of the two hole vectors, and run 2 fell to 3,605 LUT4. The window had meanwhile been fixed at 6 by the cycle model, so runs 2 onwards are at `W` = 6.

Run 3 moved the tile gate into the cycle in which `tile_ready` is presented, as the cycle model has it. The loop gained a level at its head. Its critical paths ran from the hole registers through the squeeze selects, the started-entry mux and the +2 bank decode into the eligibility, and from the grants into the clock enables of twelve lane counters (11 to 12 LUT levels).

Run 4 registered the squeeze selects, computed from the grants one cycle ahead, replaced the +2 decode with a `blocks_later` pair matrix read through the hole vectors, and replaced the lane counters with the count of starts in the last seven cycles. Run 5 registered the age bound as "any entry that stays is aged", which holds because ages fall with the slot index, and gated pick 1 with a hole-only "older entry left" term. The lane history first pushed `{start_second, start_first}` as the count, so two starts counted as three when they left. The testbench's lane check failed on `user_major` ("lane 8 restarted after 7 cycles"), and `lane_limit` was added to keep that case covered.

## Critical paths of run 5

```
seed 1  slot_entry (parity) -> tile gate -> pick 1 -> pick 2 -> start count -> lane_ptr   8 LUT4, 8.92 ns
seed 2  item_ring.read_q -> busy lookahead -> slot lookup -> squeeze -> eligible          8 LUT4, 9.38 ns
seed 3  eligible -> pick 1 -> pick 2 -> start count -> lane_second_free                   8 LUT4, 9.41 ns
```

Each level costs 0.21 ns of logic and 0.4 to 1.4 ns of routing. Clock to output is 0.46 ns. The grant loop (eligibility registers, tile gate, pick 1, pick 2, clearing of the blocked entries, eligibility registers) is 8 LUT4 levels, counted on the synthesized netlist.

## Window size the loop affords

`W` = 6 closes with 6 to 12% margin. `W` = 8 misses the target on seed 1 (95.7 MHz) but clears the 75 MHz core clock. `W` = 16 reaches 72.3 MHz on seed 1, below the core clock, with 3.4 times the LUT4 of `W` = 6. The pair matrices grow with the square of `W`, and pick 2 for every possible pick 1 grows faster still.

## Not checked

Hold was not reported out of context, and the unit was not placed with its neighbours. Only seed 1 was run at `W` = 8 and `W` = 16. The run-5 netlist, written back with `write_verilog` and simulated in Icarus with the Yosys ECP5 cell models, gave the cycle model's start trace on all eight streams of `tests/cases/issue`, including the reset in mid-traffic. That gate-level run is not scripted in the repository.
