# Full place and route, seed 1

The whole design was synthesized and placed once on the real top level, and
its routing attempted, from commit 4dd791b with `make pnr` (seed 1). Placement
finished and
its timing estimate misses two clocks by a wide margin. Routing did not
converge: after eight router2 passes about 56,000 wires were overused and the
count was rising again, so the run was stopped without a routed result. No
routed fmax, worst path, routed crossing delay or hold figure exists yet for
the full design.

## Commands

```
make pnr                     # flow/synth.sh, then flow/pnr.sh route 1
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/synth/sddmm.json \
  --lpf constraints/sddmm.lpf --placer static --router router2 --seed 1 \
  --report build/pnr/seed1/report.json --detailed-timing-report \
  --placed-svg build/pnr/seed1/placed.svg --textcfg build/pnr/seed1/sddmm.config \
  --log build/pnr/seed1/nextpnr.log
python3 tools/placement_png.py build/pnr/seed1/placed.svg runs/full-pnr-seed1-placement.png
```

An earlier attempt with router1 on a netlist of the same design (working tree
between commits aee620d and 058cf1d) still had 206,000 of 226,717 arcs
unrouted after 56,000 iterations, which is why the flow now uses router2. A
try with the heap placer and router2 started at 96,895 overused wires after
two passes, twice the static placer's count, and was stopped.

## Utilization

The run's netlist held 50,194 LUT4 (60.0% of 83,640, carry cells counted as
two), 24,576 flip-flops, 156 of 208 DP16KD and 96 of 156 MULT18X18D. The
per-unit table below is from a synthesis of the same RTL with every unit kept
as its own hierarchy (`flow/units.txt` of the next commit), which gives 51,016
LUT4 because optimization stops at the kept boundaries. The estimates are those
of the requirements, for all instances of a unit.

| Unit | Count | LUT4 | Estimate | EBR | Estimate | MULT18X18D | Estimate |
|---|---|---|---|---|---|---|---|
| Dot-product lane | 12 | 5,040 | 13,200 | 0 | 0 | 96 | 96 |
| Feature buffer side | 2 | 3,396 | 8,000 | 128 | 128 | 0 | 0 |
| Lane crossbar | 2 | 19,584 | 12,000 (with the arbiter) | 0 | 0 | 0 | 0 |
| Issue unit (bank arbiter) | 1 | 4,103 | (in the crossbar line) | 0 | 0 | 0 | 0 |
| Tile scheduler and edge fetch | 1 | 2,767 | 3,000 | 6 | 4 | 0 | 0 |
| SDRAM controller and pad cells | 2 | 2,614 | 3,000 | 0 | 4 | 0 | 0 |
| Memory hub | 1 | 4,728 | (in the controller line) | 8 | | 0 | |
| MAC, FIFOs, handler, arbiter | 1 | 2,734 | 3,000 | 5 | 4 | 0 | 0 |
| Result path and frame builder | 1 | 4,180 | 1,500 | 9 | 4 | 0 | 0 |
| Control, sequencing, MDIO | 1 | 960 | 2,000 | 0 | 1 | 0 | 0 |
| Top level, clocks, resets, glue | 1 | 912 | | 0 | | 0 | |
| Total | | 51,016 | 45,700 | 156 | 145 | 96 | 96 |

The crossbars are 38% of the logic, against the architecture's own risk note
of about 7,800 LUT4 a side (9,792 measured).

## Timing after placement

The placer's estimate, from the log:

```
Info: Max frequency for clock                  '$glbnet$clk_tx': 140.75 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                 '$glbnet$clk_sdr': 57.72 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 136.80 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_core': 31.34 MHz (FAIL at 75.00 MHz)
Info: Max frequency for clock               '$glbnet$clk_cap_a': 447.23 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock               '$glbnet$clk_cap_b': 375.80 MHz (PASS at 133.33 MHz)
```

| Clock | Target | After placement |
|---|---|---|
| clk_core | 75 MHz | 31.3 MHz |
| clk_sdr | 133.33 MHz | 57.7 MHz |
| clk_rx (RXC) | 125 MHz | 136.8 MHz |
| clk_tx | 125 MHz | 140.8 MHz |
| Capture clocks A and B | 133.33 MHz | 447.2 and 375.8 MHz |

Every core unit meets 100 MHz out of context and the SDRAM controller and hub
meet 177 MHz, so the full-design figures come from paths between units and
from distance across the die, not from the units' own logic. nextpnr prints
the critical paths only at the end of routing, so the paths behind these
estimates are not known. Two candidates are visible in the RTL: the result
path's reservation arrives at the issue unit's grant logic through an adder
and a compare without a register, and the hub's request FIFOs reach the two
controllers at opposite sides of the die. Neither has been confirmed.

The placer's cross-domain estimates are all under 4.3 ns (sdr to core 4.22
ns, core to sdr 2.50 ns, sdr to capture A 2.02 ns). They are not routed
figures and were not checked against `flow/crossings.csv`.

## Routing

| Pass | Wires | Overused | Overuse |
|---|---|---|---|
| 1 | 1,017,214 | 96,896 | 122,458 |
| 2 | 1,061,517 | 70,821 | 78,956 |
| 3 | 1,091,737 | 56,404 | 60,504 |
| 4 | 1,115,073 | 50,018 | 53,156 |
| 5 | 1,135,168 | 49,176 | 51,963 |
| 6 | 1,150,057 | 49,897 | 52,494 |
| 7 | 1,165,116 | 52,109 | 54,734 |
| 8 | 1,179,468 | 55,766 | 58,676 |

Passes 7 and 8 come from a second run of the same netlist and seed, started
earlier from the working tree, whose first six passes gave exactly the same
figures. The overuse rose again after pass 5, so both runs were stopped. Each
pass took about four to five minutes. The placement picture below shows
the logic spread evenly over the whole die, so the crossbars' inputs come
from block RAM rows everywhere.

![Placement, seed 1](full-pnr-seed1-placement.png)

## What failed or went unchecked

- Routing, and with it the routed fmax of every clock, hold, the crossing
  bounds and the bitstream.
- Critical paths: not reported, because routing did not finish.
- Seeds 2 to 4: not run.

## Follow-up placement

Two fixes that the unit records pointed at were made after the run: the
issue unit's enable now comes from a register, as its interface requires (the
reservation counts one more cycle of starts), and a two-entry register slice
sits on each channel's request and return streams between the hub and the
controller, the one path between those units that no unit run had timed. A
placement of the next commit's netlist (static placer, seed 1, `--no-route`,
51,199 LUT4 with every unit kept) gave small gains only, so neither path was
the main cause:

| Clock | Target | Run above | Follow-up placement |
|---|---|---|---|
| clk_core | 75 MHz | 31.3 MHz | 34.4 MHz |
| clk_sdr | 133.33 MHz | 57.7 MHz | 62.6 MHz |
| clk_rx (RXC) | 125 MHz | 136.8 MHz | 126.7 MHz |
| clk_tx | 125 MHz | 140.8 MHz | 144.6 MHz |

The follow-up placement was not routed.

## Next steps

Reduce the crossbars' wire demand before another full run: keep each side's
16 banks, its crossbar and the lanes in one region of the die, register the
bank outputs next to the block RAM, and register the reservation before the
grant logic (which adds one cycle of starts to the reservation). Then route
again and read the critical paths.
