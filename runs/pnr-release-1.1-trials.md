# Place and route trials of release 1.1

These runs place and route the whole design on the four seeds of
`flow/seeds.txt` (`make synth`, then `make pnr-seedN STAMPED=1`), outside
`make full`, to find why release 1.1 routed so slowly in the sixth release run
(`runs/full-release-6.md`) and to try the fixes.

## Cause of the slow routing

The router1 column that the sixth release run read as overused wires is the
count of arcs still queued for routing. Release 1.0 started with 249,000 arcs
and emptied the queue in about 2,700 s. Release 1.1 at 5a865ac started with
265,000 and still had 90,000 queued after 2,800 s.

A placement-only run of each netlist on seed 1, with a script that summed the
half-perimeter of every net by the unit driving it, gave:

| Driver | Release 1.0 (41f1796) | 5a865ac | 9efa932 |
|---|---|---|---|
| Lanes | 43,896 | 84,368 | 85,433 |
| Datapath glue and port gather | 14,010 | 27,472 | 25,486 |
| Whole design | 548,312 | 615,962 | 619,897 |

In 5a865ac each lane drove a full result set for each issue port, 126 wires,
and the output registers of lane 0 were pulled next to the gather in the
middle of the die, so its 34-bit square crossed the die twice (fan-out 2, 46
to 73 tiles each). Commit 9efa932 gives each lane one result set with its port
(65 wires). The summed length hardly changed, because about 21,000 of the
lanes' figure are the dedicated wires from the multipliers into the ALU54B,
which the sum counts but the router does not use. The routing queue, though,
emptied noticeably faster on every seed (seed 1: 61,864 arcs left after
2,966 s, against 90,554 after 2,807 s).

## Trial on 9efa932

| Seed | Routing | clk_core | clk_sdr | clk_tx | clk_rx | I/O check |
|---|---|---|---|---|---|---|
| 1 | stopped after 8,150 s, 819 arcs queued | | | | | |
| 2 | done in 5,399 s | 74.28 MHz (-0.130 ns) | 152.95 | 142.25 | 143.95 | 205 passed |
| 3 | stopped after 6,710 s, 183 arcs queued | | | | | |
| 4 | done in 5,151 s | 73.16 MHz (-0.336 ns) | 155.16 | 146.13 | 145.14 | 205 passed |

Seeds 1 and 3 were still routing their last few hundred arcs, about 100
every five minutes, and were stopped. No seed reported a hold violation and
every clock crossing stayed within its bound. clk_core misses 75 MHz on both
routed seeds, by 1% and 2.5%.

The worst clk_core path of seed 2 (13.46 ns) starts at the replay
sequencer's side select, passes the mux of the two scrubbers' answers placed
beside the item side at row Y78, goes back to the sequencer at row Y41 and
ends at the slow multiplier's byte register at row Y91, with 2.4 to 2.6 ns on
each of three crossings. The worst of seed 4 (13.67 ns) is the hub's
acknowledge room flag of one client, registered at X47/Y91 and read by
channel B's arbiter at X100/Y57, 4.67 ns on that one net.

![placement of seed 2 on 9efa932](pnr-trial-9efa932-placement.png)

## Fixes in 0773cbb

- The replay sequencer registers both scrubbers' done, status and data before
  it chooses a side, so no answer from the far feature side enters its
  next-state logic. A scrub ends one cycle later. The full-count case of
  `tb_result_path` pauses its stream two cycles longer to decide with 16
  entries waiting again, and the ECC scripts of the top level pass.
- The hub keeps a second copy of the acknowledge room for channel B's
  arbiter, loaded from an equal compare so that synthesis keeps both, with a
  simulation check that the copies agree. `tb_mem_hub` and the top-level CI
  case pass.
