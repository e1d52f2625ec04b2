# Cycle model of the SDRAM channels

The cycle model held the SDRAM to a flat 70% efficiency and was 3.66% slow
against the RTL on the line-rate feature refresh (run record *Pass rate of
the RTL in Verilator*, section Agreement with the cycle model). These runs
found the cause in the RTL's block load lines and replaced the flat figure
with a model of the memory hub and both controllers (commit 75b5ace, model
files only). The RTL cycle counts are those of commit fabaf6f from that
record. No RTL simulation was rerun. The C kernel was built with `cc -O2`,
and at most two processes ran side by side.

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
still took 14,850 to 15,210 cycles, which is the issue rate without the
refresh. The flat model instead made them memory-bound at about 15,700
cycles and had no way to slow the first loads.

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

## Agreement with the RTL

```
python3 tools/run_rate.py report refresh
python3 tools/run_rate.py report user
python3 tools/run_rate.py report loose
python3 tools/run_rate.py report shuffled
python3 tools/run_rate.py report shuffled --out build/rate/shuffled-short
```

The reports read the RTL results of the earlier record, copied into
`build/rate`, and ran the model of commit 75b5ace. The last command used a
case file of its own that lists the one-tile and four-tile ranges, whose
rate target line in that report does not apply.

```
run_rate: model, tiles 0 to 63: RTL 1013179 cycles to the last start (1.0349 edges a cycle), model 1012164 (1.0360), -0.10%; first start RTL 27042, model 26561; tile lengths after the first differ by 0.31%
run_rate: pass: refresh: model and RTL within 0.10% on every range, against 2.0%
run_rate: FAIL: user: model and RTL within 2.12% on every range, against 2.0%
```

| Case, tiles | RTL cycles | Flat model (946cd5b) | Difference | Channel model (75b5ace) | Difference |
|---|---|---|---|---|---|
| Shuffled, 0 to 255 | 3,866,129 | 3,866,151 | +0.00% | 3,866,150 | +0.00% |
| Shuffled, 256 to 511 | 3,867,114 | 3,867,153 | +0.00% | 3,866,959 | -0.00% |
| Shuffled, 512 to 767 | 3,867,265 | 3,865,856 | -0.04% | 3,865,774 | -0.04% |
| Shuffled, 768 to 1023 | 3,866,978 | 3,866,504 | -0.01% | 3,866,316 | -0.02% |
| Shuffled, 0 | 32,020 | 31,914 | -0.33% | 31,913 | -0.33% |
| Shuffled, 4 to 7 | 77,119 | 77,003 | -0.15% | 76,989 | -0.17% |
| Every edge flagged, 0 to 3 | 345,531 | 346,507 | +0.28% | 346,507 | +0.28% |
| Refresh, 0 to 63 | 1,013,179 | 1,050,213 | +3.66% | 1,012,164 | -0.10% |
| User-major, 0 to 63 | 893,578 | 891,667 | -0.21% | 874,610 | -2.12% |

With the refresh the block loads now follow the RTL as well.

| Refresh case | RTL | Flat model | Channel model |
|---|---|---|---|
| Item block 0 complete | 13,607 | 8,700 | 13,480 |
| Item block 1 complete | 41,803 | 32,632 | 41,379 |
| User block 0 complete | 27,030 | 16,876 | 26,560 |
| User block 1 complete | 276,121 | 277,417 | 275,767 |
| First start | 27,042 | 16,877 | 26,561 |

## User-major order

User-major order now fails the 2% check, and shuffled tiles 4 to 7 moved
from -0.15% to -0.17%. The model's user-major tiles take about 13,360
cycles, the rate of the issue rules alone on these tiles (the model's pass
to its last start is 857,892 cycles from the first start, issue alone
857,885), while the RTL's take 13,385 to 14,108. The flat model agreed only
because every tile waited about 270 cycles for its item block (33,691
tile-gate cycles), but the RTL's item blocks completed 2,000 to 3,000
cycles before their tiles.

To rule out the issue unit, the whole of tile 1 of the user-major image
(16,418 edges) was written as a start-trace stream and compared:

```
python3 tools/compare_issue_trace.py run --cases build/issue/usercase --build build/issue/userrun
compare: cycles expected 13370, got 13370
PASS: traces equal
```

The RTL issue unit alone matches the model. The RTL's edge queue presented
nothing in only about 2,050 cycles after the first start (`queue_dry`
18,854 against a first start in cycle 16,802), and its issue unit found no
start in 217,054 cycles against the model's 201,527. The loss lies between
the memory and the issue unit, and `tb_rate` keeps neither the edge queue
depth nor the channel traces that would show it. The model's item and edge
lines also fall into one bank for long stretches in this order, which costs
a third of the bus, and whether the RTL's do was not checked.

## Full-size runs

```
python3 tools/run_cycle_model.py --jobs 2 --out build/cycle/results.json
```

This ran 13 cases and 71 simulations in 429 s of wall time. The target of
0.92 is met at a window of 6 in every reference case. With the refresh the
rate levels off near 1.049 from a window of 8, so a window of 6 is 3.9%
above it in shuffled order, not the 5% of the rule by which the window was
chosen.

```
pass: reference-user boundary W=6 age bound 32: 1.2122 edges a cycle against 0.92
pass: reference-user refresh W=6 age bound 32: 1.0475 edges a cycle against 0.92
pass: reference-shuffled boundary W=6 age bound 32: 1.0883 edges a cycle against 0.92
pass: reference-shuffled refresh W=6 age bound 32: 1.0372 edges a cycle against 0.92
4 passed, 0 failed
```

| Case, window 6 | Flat model, boundary | Channel model, boundary | Flat model, refresh | Channel model, refresh |
|---|---|---|---|---|
| Reference, user-major | 1.1901 | 1.2122 | 1.0058 | 1.0475 |
| Reference, shuffled | 1.0883 | 1.0883 | 1.0057 | 1.0372 |
| Short tiles, user-major | 0.2346 | 0.2248 | 0.2168 | 0.1380 |

Short tiles lose far more to the refresh than before, because their block
loads wait for the channels that the handler holds and have no issue time to
hide behind.

## Not checked

The placement of the two request registers behind the grant was inferred
from the earlier record and from the agreement, not read from the RTL. The
crossing latencies (8 and 30 clk_sdr cycles) come from the 60-cycle read of
*SDRAM channels and memory hub* and were not measured. The refresh was
compared on tiles 0 to 63 only, and only the block load and tile lines of
the RTL run were compared, not its channel traces. The model leaves out the
tile table reads after the first, host reads and replays.
