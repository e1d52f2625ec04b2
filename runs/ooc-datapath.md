# Out-of-context timing of the scoring datapath

The lane, one crossbar side and one feature buffer side were placed and
routed alone on the LFE5U-85F, speed grade 7, CABGA554, at 100 MHz, to check
that each leaves a third of margin over the 75 MHz core clock. The whole
datapath was tried once as well. Yosys 0.69 and nextpnr-ecp5 from the tool
image were used, on the datapath RTL committed with this record.

## Commands

Synthesis, one run per unit (file lists as in the module hierarchy):

    yosys -p "read_slang rtl/common/sddmm_pkg.sv rtl/core/secded_encode.sv rtl/core/score_lane.sv lane_ooc.sv; \
              synth_ecp5 -top lane_ooc -nowidelut -json lane_ooc.json; stat"

Place and route, seeds 1, 2 and 3 side by side:

    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json UNIT.json --out-of-context \
        --freq 100 --placer static --seed N --report UNIT_sN.json --timing-allow-fail

Out of context, nextpnr leaves paths from input ports unconstrained, so a bare
lane or crossbar would be timed without its multipliers or its bank inputs.
The lane and the crossbar were therefore wrapped in a top level (`lane_ooc`,
`crossbar_ooc`) that registers every input port once, as the crossbar output
and the bank word registers do in the design. The wrappers live in the
scratch folder only. `feature_side` starts at the issue unit's registered read
commands and needs no wrapper.

The static placer did not converge on `feature_side` (see below), so its
figures come from `--placer heap` with the same other options. The
`--timing-allow-fail` option only lets the runs finish so that their figures
can be read.

## Results

| Unit | LUT4 | CCU2C | FF | DP16KD | MULT18X18D | Estimate (LUT4) | Fmax seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|---|---|
| `score_lane` | 323 | 50 | 268 | 0 | 8 | 1,100 | 150.3, 160.9, 161.2 |
| `lane_crossbar` (one side) | 9,792 | 0 | 1,056 | 0 | 0 | 6,000 with the arbiter | 149.7, 151.9, 153.2 |
| `feature_side` (heap placer) | 1,764 | 0 | 2,906 | 64 | 0 | 4,000 | 107.1, 113.0, 104.5 |
| `score_datapath` (synthesis only) | 27,566 | 600 | 13,014 | 128 | 96 | | not routed |

LUT4, CCU2C and FF are from Yosys `stat` on the unit alone. A CCU2C holds two
LUT4 of carry logic, so the lane is about 423 LUT4 and the whole datapath
about 28,800. nextpnr reports 447 TRELLIS_COMB for the wrapped lane and 9,793
for the wrapped crossbar. The architecture's risk note put one crossbar side
at about 7,800 LUT4. It measures 9,792, because with `-nowidelut` a 16-to-1
select of one bit costs 11 LUT4 (12 lanes x 72 bits). A binary select
measured 13,052 LUT4 and a two-LUT 4-to-1 form 11,752, so the one-hot AND-OR
was kept.

Critical paths of the final runs:

- Lane, seed 1: input register, 1.22 ns of routing, MULT18X18D (3.50 ns), product register. 6.66 ns.
- Crossbar, seed 2: select register, 3.93 ns of routing to the far lanes, three LUT4, lane register. 6.59 ns, 5.50 ns of it routing.
- Feature side, seed 3: scrub bank register, two LUT4, port B enable, 5.95 ns of routing to a block address pin. 9.57 ns.

## Feature side: cause and fix

The first routed `feature_side` reached 62.5 MHz. The loader's wait for a
port A read of the same address compared the registered read commands with
the port B address and drove the block enables from the result, nine LUT
levels and 13 ns of routing to the spread blocks. The compare now uses the
incoming read commands a cycle ahead and is registered.

The next run reached 81.0 MHz. The scrubber read port B straight from the
block, 4.85 ns of block clock-to-out and 5.50 ns of routing to the 16-to-1
select. Port B now has a fabric register in each bank, and the scrubber waits
a cycle for it.

The next two seeds reached 90.3 and 88.9 MHz. The scrubber computed the
syndrome and decoded it in one cycle, nine LUT levels. The syndrome is now
registered before the decode, and a scrub takes two cycles more.

| `feature_side` netlist | Fmax (MHz) |
|---|---|
| Loader compare in the enable path | 62.5 (seed 1) |
| Compare registered | 81.0 (seed 1) |
| Port B registered in each bank | 90.3, 88.9 (seeds 1, 2) |
| Syndrome registered | 107.1, 113.0, 104.5 (seeds 1, 2, 3) |

Each fix was rerun through both testbenches before the next place and route.
The side now has 4 to 13 % margin at 100 MHz, less than the lane and the
crossbar, and its remaining path is routing from the port B control to
blocks across the die.

## What failed or was not checked

- The static placer never legalized `feature_side`: the flip-flop overlap
  stayed at 21 to 26 %. On the first netlist it ran 56,920 iterations in 74
  minutes and was stopped, and on the final netlist (seed 1, run under
  `timeout 1200`) it ran 19,795 iterations at 21.3 % overlap until the time
  limit. The same placer converged on the lane, the crossbar and the whole
  datapath. The cause was not found. The feature side figures are heap
  placer figures.
- The whole datapath (netlist before the three fixes above) was placed with
  the static placer, with an estimated 66.1, 66.4 and 69.7 MHz after
  placement. Router1 had routed 27,400 of 125,908 arcs after 2,697 s on seed
  2 and was slowing down, so all three seeds were stopped. This is a routing
  congestion problem of two crossbars fed from 128 blocks across the die, and
  it is open. The datapath has no routed figure.
- Hold times were not read, and no run used the final datapath netlist.
- The unit figures do not include the wiring between a block and a crossbar,
  which only the routed datapath or the full design can show.
