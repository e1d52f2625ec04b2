# Cycle model of the SDRAM channels

The cycle model held the SDRAM to a flat 70% efficiency and was 3.66% slow
against the RTL on the line-rate feature refresh (run record *Pass rate of
the RTL in Verilator*, section Agreement with the cycle model). These runs
found the cause in the RTL's block load lines and replaced the flat figure
with a model of the memory hub and both controllers (commit 75b5ace), then
added the edge queue's arrival order and output ring and the turns of the
hub's return port (commit e04b2fd). The RTL cycle counts in the tables are
those of commit fabaf6f from that record. The C kernel was built with
`cc -O2`, and at most two processes ran side by side.

## Cause

With the refresh, item block 0 completed in cycle 13,607 instead of 8,614
and user block 0 in cycle 27,030 instead of 16,790. Both loads ran at one
line every 13 cycles instead of every 8. Counting the lines of the loads,
the edges and the refresh, the two data buses were busy about half of that
time, so the limit was not the bus.

```
L item 0 13607
L user 0 27030
L item 1 41803
L user 1 276121
R sdram_bursts 135982 26352 135982 26222
```

The frame handler builds each 64-bit write beat from two 32-bit receive
words and refills its beat register only after the hub takes it, so it sends
a beat every third cycle. The hub takes no other request on a channel while
a write's beats stream into it. A refresh line therefore holds its channel
for about 26 cycles, and the 16 lines of a frame keep one channel or the
other held for about 460 of the 644 cycles between frames. The item loader
has one request at a time and its lines alternate between the channels, so
its next line waits for the held channel. In steady state the RTL's tiles
still took 14,850 to 15,210 cycles, the issue rate without the refresh. The
flat model instead made them memory-bound at about 15,700 cycles and had no
way to slow the first loads.

## Fix

The model now serves every line through the hub arbiter, the request FIFO,
the controller's two-line queue and four banks of each channel, in command
rounds of four clk_sdr cycles, with the timers, the look-ahead, refresh and
the read-to-write turn of the controller (doc/issue_rate.rst, Memory hub and
SDRAM channels). The write streams of the frame handler and the checkpoint
unit hold their channel for their beats, and the refresh arrives as
1,024-byte frames at line rate. Each figure comes from *SDRAM channels and
memory hub* or from the RTL of the unit that it names.

A first version delayed every client's request by the two cycles of the
request registers before the hub saw it. The item loader then lost every
race against the handler for the channel that it waited for. Those
registers add latency to a line after its grant, as the earlier record
placed them. The refresh range moved as follows while the model was
completed (model cycles to the last start, against the RTL's 1,013,179).

| Model step | Cycles | Difference |
|---|---|---|
| Request registers before the hub | 1,086,950 | +7.28% |
| Request registers after the grant | 1,018,464 | +0.52% |
| First tile table read | 1,017,518 | +0.43% |
| A client asks again three cycles after a take | 1,026,596 | +1.32% |
| One line at a time to each client on the return port | 1,027,183 | +1.38% |
| Loaders and edge queue take the words as they arrive | 1,012,164 | -0.10% |
| Edge queue order, output ring and return-port turns (e04b2fd) | 1,010,323 | -0.28% |

## User-major order

With the channels alone (commit 75b5ace) user-major tiles 0 to 63 took
874,610 cycles against the RTL's 893,578 (-2.12%) and failed the 2% check.
The model's tiles then ran at the rate of the issue rules alone, about
13,360 cycles, and the RTL's took 13,385 to 14,108. The flat model had
agreed (-0.21%) only because every tile waited about 270 cycles for its item
block, which the RTL's block load lines do not show.

The whole of tile 1 of the user-major image (16,418 edges) was first
compared as a start-trace stream, and the RTL issue unit alone matched the
model:

```
python3 tools/compare_issue_trace.py run --cases build/issue/usercase --build build/issue/userrun
compare: cycles expected 13370, got 13370
PASS: traces equal
```

A copy of `tb_rate` that also logs every start and the issue unit's inputs
in every cycle was then built outside the repository (not committed) and
ran user-major tiles 0 to 3 on the RTL of commit 789ba45 in 72 s and 88 s
of wall time. Its starts and presence counts were fed back into the model's
trace mode. The two agreed for 478 starts, and then the RTL's window lacked
an edge that the model's held. Edge lines of the two channels overtake each
other, and the edge queue stores them in the order they arrive. The same
run showed the queue presenting a single entry in 227 cycles of tile 1, each
after two double takes.

```
R first_start 16795
R last_start 71201
R queue_dry 18819
```

| User-major, tiles 0 to 63 | Cycles | Difference |
|---|---|---|
| RTL | 893,578 | |
| Channel model (75b5ace) | 874,610 | -2.12% |
| With the edge queue's output ring | 874,712 | -2.11% |
| With lines in arrival order, ties broken by cycle parity | 909,121 | +1.74% |
| With the hub's turns, channel 1 first (e04b2fd) | 893,699 | +0.01% |

The turns of the return port decide how often lines overtake, which is why
the last step moved the result by 1.7%. On tiles 0 to 3 the model gave
71,402 cycles to the last start against the debug run's 71,202 (+0.28%).

## Agreement with the RTL

```
python3 tools/run_rate.py report refresh
python3 tools/run_rate.py report user
python3 tools/run_rate.py report loose
python3 tools/run_rate.py report shuffled
python3 tools/run_rate.py report shuffled --out build/rate/shuffled-short
```

The reports read the RTL results of the earlier record, copied into
`build/rate`, and ran the model of commit e04b2fd. The last command used a
case file of its own that lists the one-tile and four-tile ranges, and its
rate target line does not apply to them.

```
run_rate: model, tiles 0 to 63: RTL 1013179 cycles to the last start (1.0349 edges a cycle), model 1010323 (1.0379), -0.28%; first start RTL 27042, model 26577; tile lengths after the first differ by 0.44%
run_rate: pass: refresh: model and RTL within 0.28% on every range, against 2.0%
run_rate: pass: user: model and RTL within 0.01% on every range, against 2.0%
run_rate: pass: shuffled: model and RTL within 0.03% on every range, against 2.0%
```

| Case, tiles | RTL cycles | Flat model (946cd5b) | Difference | Channel model (e04b2fd) | Difference |
|---|---|---|---|---|---|
| Shuffled, 0 to 255 | 3,866,129 | 3,866,151 | +0.00% | 3,866,275 | +0.00% |
| Shuffled, 256 to 511 | 3,867,114 | 3,867,153 | +0.00% | 3,867,766 | +0.02% |
| Shuffled, 512 to 767 | 3,867,265 | 3,865,856 | -0.04% | 3,865,925 | -0.03% |
| Shuffled, 768 to 1023 | 3,866,978 | 3,866,504 | -0.01% | 3,866,390 | -0.02% |
| Shuffled, 0 | 32,020 | 31,914 | -0.33% | 31,939 | -0.25% |
| Shuffled, 4 to 7 | 77,119 | 77,003 | -0.15% | 77,095 | -0.03% |
| Every edge flagged, 0 to 3 | 345,531 | 346,507 | +0.28% | 346,507 | +0.28% |
| User-major, 0 to 63 | 893,578 | 891,667 | -0.21% | 893,699 | +0.01% |
| Refresh, 0 to 63 | 1,013,179 | 1,050,213 | +3.66% | 1,010,323 | -0.28% |

Shuffled tiles 256 to 511 (+0.02% against +0.00%) and 768 to 1023 (-0.02%
against -0.01%) moved by a few hundred cycles in 3.87 million. Every other
range agrees as well as before or better.

With the refresh the block loads now follow the RTL as well.

| Refresh case | RTL | Flat model | Channel model |
|---|---|---|---|
| Item block 0 complete | 13,607 | 8,700 | 13,480 |
| Item block 1 complete | 41,803 | 32,632 | 41,364 |
| User block 0 complete | 27,030 | 16,876 | 26,576 |
| User block 1 complete | 276,121 | 277,417 | 275,140 |
| First start | 27,042 | 16,877 | 26,577 |

## Full-size runs

```
python3 tools/run_cycle_model.py --jobs 2 --out build/cycle/results2.json
```

This ran 13 cases and 71 simulations on commit e04b2fd in 505 s of wall
time. The target of 0.92 is met at a window of 6 in every reference case.

```
pass: reference-user boundary W=6 age bound 32: 1.1956 edges a cycle against 0.92
pass: reference-user refresh W=6 age bound 32: 1.0471 edges a cycle against 0.92
pass: reference-shuffled boundary W=6 age bound 32: 1.0882 edges a cycle against 0.92
pass: reference-shuffled refresh W=6 age bound 32: 1.0375 edges a cycle against 0.92
4 passed, 0 failed
```

| Case, window 6 | Flat model, boundary | Channel model, boundary | Flat model, refresh | Channel model, refresh |
|---|---|---|---|---|
| Reference, user-major | 1.1901 | 1.1956 | 1.0058 | 1.0471 |
| Reference, shuffled | 1.0883 | 1.0882 | 1.0057 | 1.0375 |
| Short tiles, user-major | 0.2346 | 0.2229 | 0.2168 | 0.1383 |
| One item residue, user-major | 0.9405 | 0.9371 | 0.9403 | 0.9230 |

The flat figures of the reference rows are those of commit 946cd5b. Those
of the other two rows come from the first full-size run, before the
boundary registers (run record *Cycle model at full size*).

With the refresh the rate now levels off near 1.048 from a window of 8
(1.0488 user-major, 1.0476 shuffled at 16), and the data buses are busy
72.4% and 71.9% of the time at a window of 6. The window of 6 was chosen to
lie 5% above the flat model's refresh bound of 1.007. Against the new level
its issue rate in shuffled order (1.0895) lies 3.9% above, so the rule by
which the window was chosen no longer holds, although the target does.

Short tiles lose far more to the refresh than before, because their block
loads wait for the channels that the handler holds and have no issue time to
hide behind.

## Not checked

The placement of the two request registers behind the grant was inferred
from the earlier record and from the agreement, not read from the RTL. The
crossing latencies (8 and 30 clk_sdr cycles) come from the 60-cycle read of
*SDRAM channels and memory hub* and were not measured. The refresh and
user-major order were compared on tiles 0 to 63 only, and the whole
workload was not rerun in the RTL. The model keeps the edges of one line in
list order, hands a line to its client as a whole and leaves out the tile
table reads after the first, host reads and replays. No test checks the
return port's turns on their own, only through the agreement above. The
debug copy of `tb_rate` was run once per build and is not part of the
repository.
