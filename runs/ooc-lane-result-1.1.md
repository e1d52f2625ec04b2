# Lane and result path out of context, release 1.1

`flow/ooc.sh` ran the lane (`score_lane` in its registered wrapper) and the
result path alone on seeds 1, 2 and 3, on the RTL of commit 9efa932, where
each lane drives one result set with its issue port. Each unit must reach
100 MHz, a third above clk_core, because the full device takes that back.

```
OUT=<folder> SEED=<n> UNITS="score_lane result_path" flow/ooc.sh <packages and RTL of make ooc>
```

| Unit | Seed 1 | Seed 2 | Seed 3 | LUT4 | CCU2C | FF |
|---|---|---|---|---|---|---|
| `score_lane` | 131.9 MHz | 128.7 MHz | 133.1 MHz | 296 | 42 | 465 |
| `result_path` | 111.6 MHz | 110.0 MHz | 116.6 MHz | 3,855 | 645 | 3,045 |

Both units pass on every seed. The lane's figure does not include the
ALU54B, which nextpnr does not time. The routed arcs from its R outputs
were read by `tools/alu_arcs.py` on a seed-1 run of the same netlist:
68 arcs from the four ALU54B, the longest 1.965 ns against the check's
budget of 9.27 ns (pass). The path from the multipliers' pipeline registers
through the ALU54B to its output register has no delay data and is not
checked.
