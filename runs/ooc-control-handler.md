# Registered outputs of control and the frame handler

Control and the frame handler now load every valid and ready output from the
next state of their sequencers, and the glue registers the pass error that
control takes from the scheduler and the memory hub. This record gives the
unit-boundary counts and the out-of-context timing of both units on the way
to b438b1c. Each seed was run with the command below, one core each.

```
UNITS=frame_handler OUT=build/ooc-sN SEED=N JOBS=1 make ooc
```

## Unit-boundary check

`make boundary` on 789ba45 and on b438b1c (with the waivers of 7ef76a1),
counted by kind. The deepest input is given in LUT levels.

| Unit | Commit | Input | Output | Through | Deepest input |
|---|---|---|---|---|---|
| control | 789ba45 | 17 | 4 | 2 | 10 (pass_cmd_tile) |
| control | b438b1c | 14 | 0 | 0 | 9 (pass_cmd_tile, reg_addr) |
| frame_handler | 789ba45 | 24 | 8 | 8 | 8 (rx_data, rx_length, reg_rsp_status) |
| frame_handler | b438b1c | 26 | 0 | 0 | 8 (rx_data, rx_length) |

Control's scheduler error and its code, and the new glue copies of
tile_fetching and pll_sdr_locked, are accepted as input registers of its own.
The handler gains rst_next, hub_req_ready and flash_cmd_ready as inputs of
three levels, because the readies and the early reset now feed the registered
valids. Its pass_running comes from a glue copy and is accepted by class.

The check still fails on b438b1c for one line outside these units. The
transmit arbiter's `*_valid input 4` waiver matches no violation, because
response_valid and result_valid no longer pass three levels in that netlist.

## First handler version

The first version (00e1ed6) loaded each output from a compare of state_next.
Synthesis extracts the state machine, rebuilt the binary state_next from the
one-hot next state and decoded it again, so rx_valid reached flash_cmd_valid
through 12 LUT levels and the unit missed its target.

```
frame_handler            clk_core         100         85.2    1502     369    1187  FAIL
```

Commit 2106158 forms each output state from the transitions into it and out
of it, and b438b1c leaves the write-line step out of the request offer, which
removed hub_wr_ready from it (nine levels before, six after).

## Timing

| Unit | Commit | Seed 1 MHz | Seed 2 MHz | LUT4 | CCU2C | FF |
|---|---|---|---|---|---|---|
| control | b438b1c | 121.9 | 124.8 | 921 | 97 | 924 |
| frame_handler | 00e1ed6 | 85.2 | | 1,502 | 369 | 1,187 |
| frame_handler | 2106158 | 107.0 | 105.6 | 1,429 | 366 | 1,187 |
| frame_handler | b438b1c | 106.4 | 109.0 | 1,415 | 369 | 1,187 |

Both units meet 100 MHz on both seeds. The worst path of the handler on seed 1
is the existing range check of a memory request, from the registered end line
through the region compare into answer_status:

```
Info:   clk-to-q  0.46  0.46 Source end_line_TRELLIS_FF_Q_21.Q
Info:      setup  0.00  9.40 Source answer_status_TRELLIS_FF_Q_3.DI
Info: 2.33 ns logic, 7.06 ns routing
Info: Max frequency for clock 'clk_core': 106.43 MHz (PASS at 100.00 MHz)
```

The handler has no out-of-context wrapper, so nextpnr does not time its paths
from input ports. The deeper input paths (rx_data at eight levels) are timed
only in the full place and route, which was not run for these commits.
Seed 3 and the units at 789ba45 were not run.
