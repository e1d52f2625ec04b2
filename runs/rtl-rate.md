# Pass rate of the RTL in Verilator

These runs measured the rate of the top level through its pins on the
reference workload (seed 1: 65,536 users, 16,384 items, 256 candidates a
user, 16,777,216 edges in 1,024 tiles, Zipf exponent 1.0, degree-balanced
blocks). `tb_rate` loads both SDRAM models by backdoor from the image that
`tools/run_rate.py` writes, starts each pass with register frames on the
RGMII receive pins and takes the flag frames and the pass-end frame from the
transmit pins (doc/verification.rst, Pass rate runs). Every run checked
every flag record, every tile-end marker, the pass-end histogram and its
counters against the bit-exact model, and each passed those checks.

The RTL is that of commit fabaf6f in every run, and the testbench and
runner those of commit f7edc4d. The shuffled ranges ran on an earlier build
of the same testbench, which lacked only the block load lines, and
`make rate-full` on the committed testbench gave the same cycle counts.
Verilator 5.046, one thread, C++ at `-O2`. The machine's 15 cores were
shared with other runs, at a load average of 15 to 38.

## Commands

```
python3 tools/run_rate.py run shuffled --ranges 0+1,4+4 --jobs 2 --no-build
python3 tools/run_rate.py run shuffled --parts 4 --jobs 4 --no-build
python3 tools/run_rate.py run user --ranges 0+64 --jobs 1 --no-build
python3 tools/run_rate.py run refresh --ranges 0+64 --jobs 1 --no-build
python3 tools/run_rate.py run loose --ranges 0+4 --jobs 1 --no-build
python3 tools/run_rate.py report shuffled --parts 4
python3 tools/run_rate.py report user --ranges 0+64    # and refresh, loose
```

## Runs

Cycles are clk_core cycles from the pass start to the pass-end frame at the
host. Wall time is that of each simulation, side by side with the others
listed on the same line of the commands above.

| Run | RTL / harness | Tiles | Edges | Cycles | Wall time | Edges a cycle |
|---|---|---|---|---|---|---|
| CI case (`make tb-tb_rate`) | fabaf6f / f7edc4d | 4 reduced tiles | 16,384 | 57,087 | 71 s | 0.2870 |
| Shuffled, one tile | fabaf6f / f7edc4d | 0 | 16,564 | 34,225 | 65 s | 0.4840 |
| Shuffled, four tiles | fabaf6f / f7edc4d | 4 to 7 | 65,606 | 79,159 | 105 s | 0.8288 |
| Shuffled, whole workload | fabaf6f / f7edc4d | 0 to 1023 in four ranges | 16,777,216 | 15,475,682 | 3,726 s | 1.0841 |
| User-major | fabaf6f / f7edc4d | 0 to 63 | 1,048,576 | 895,626 | 820 s | 1.1708 |
| Line-rate refresh | fabaf6f / f7edc4d | 0 to 63 | 1,048,576 | 1,015,230 | 895 s | 1.0328 |
| Every edge flagged | fabaf6f / f7edc4d | 0 to 3 | 65,659 | 350,003 | 355 s | 0.1876 |

The CI case's tiles of about 4,096 edges are shorter than a block load, so
its rate is that of the loader, as the specification predicts for short
tiles.

## Simulation speed

One tile (tile 0, 16,564 edges) took 65 s of wall time, of which the 26,500
core cycles of SDRAM power-up and training and the image load took about
35 s. Tiles 4 to 7 (65,606 edges) took 105 s. Inside a pass the testbench
ran about 1,200 core cycles a CPU second. The whole workload at about 1.08
edges a cycle is 15.5 million cycles, or 3.6 CPU hours, so it ran as four
ranges of 256 tiles side by side. Each took 2,831 to 2,883 s of CPU time and
3,671 to 3,726 s of wall time (1,366 core cycles a CPU second).

## Shuffled order, whole workload

| Tiles | Edges | Cycles | Edges a cycle | First start | After the last start | Wall time |
|---|---|---|---|---|---|---|
| 0 to 255 | 4,194,304 | 3,868,146 | 1.0843 | 16,802 | 2,018 | 3,671 s |
| 256 to 511 | 4,194,304 | 3,869,107 | 1.0840 | 16,656 | 1,994 | 3,726 s |
| 512 to 767 | 4,194,304 | 3,869,403 | 1.0840 | 16,741 | 2,139 | 3,706 s |
| 768 to 1023 | 4,194,304 | 3,869,026 | 1.0841 | 16,643 | 2,049 | 3,686 s |
| All | 16,777,216 | 15,475,682 | 1.0841 | | | |

```
run_rate: case shuffled: 16777216 edges in 15475682 cycles over 4 ranges, 1.0841 edges a cycle, 3726 s of wall time
run_rate: pass: 1.0841 edges a cycle against 0.8
run_rate: 46079 records in 513 frames and the pass-end frame agree with the model
```

The target of 0.8 edges a cycle (60 million edges a second at 75 MHz) is met
with 35% to spare. Each range starts with about 16,700 cycles of block loads
and ends with about 2,050 cycles of lanes, fold, checkpoint, last flag frame
and pass-end frame, so each of the three extra starts costs about 18,750
cycles. Without them the one pass would take about 15,419,400 cycles, which
is 1.0881 edges a cycle.

Inside the pass the issue unit is the limit, not the memory or the unit
boundaries. Of the 3,868,146 cycles of tiles 0 to 255, 1,287,372 started two
edges, 1,619,560 one, and 942,397 none because every waiting entry met a busy
bank, lane or tile. The window was empty in 17,902 cycles, nearly all of them
before the first start, and the issue enable was held low in 916 cycles, all
at the start and end. The edge queue ran dry only at the start (18,827
cycles). Both channels read 541,624 bursts and refreshed 7,185 times.

## User-major order

Tiles 0 to 63 of the user-major workload (four user blocks, 1,048,576 edges)
ran as one pass in 820 s of wall time (643 s of CPU time).

```
run_rate: user, tiles    0 to   63:   1048576 edges,    895626 cycles, 1.1708 edges a cycle, first start in cycle 16802, 2049 cycles after the last start, wall 820 s
run_rate: pass: user: 1.1708 edges a cycle against 0.8
run_rate: 11533 records in 129 frames and the pass-end frame agree with the model
```

From the first to the last start the rate is 1.1959, close to the memory
bound of 1.197 that the specification's 70% SDRAM efficiency gives for this
order (Issue rate, Memory bound). Each item block completed
2,000 to 3,000 cycles before its tile started (item block 2 in cycle 42,538,
tile 2's first start in cycle 44,598), and tiles took 13,400 to 14,100
cycles.

## Every edge flagged

Tiles 0 to 3 of the shuffled workload (65,659 edges) ran with a threshold of
-2,097,152, which flags every edge, in 355 s of wall time.

```
run_rate: loose, tiles    0 to    3:     65659 edges,    350003 cycles, 0.1876 edges a cycle, first start in cycle 16795, 4473 cycles after the last start, wall 355 s
run_rate: loose: 65659 edges in 350003 cycles over 1 ranges, 0.1876 edges a cycle (0.1997 from first to last start), 355 s of wall time
run_rate: pass: loose: 0.1997 edges a cycle from first to last start, within 5% of the link rate 0.198
run_rate: 65659 records in 515 frames and the pass-end frame agree with the model
```

Between the first and the last start the pass runs at 0.1997 edges a cycle,
the link rate of the specification (Flag link rate: 14.84 million records a
second, 0.198 a core cycle) within 1%. Every one of the 65,659 records
arrived once, with every tile-end marker and the pass-end frame, so no flag
was lost. The flag queue reservation held the issue unit in 246,093 of the
350,003 cycles.

## Line-rate feature refresh

Tiles 0 to 63 of the shuffled workload ran while the host sent 1,024-byte
memory writes to feature image 1 back to back on the receive pins, from the
PASS_START response to the pass-end frame, in 895 s of wall time.

```
run_rate: refresh, tiles    0 to   63:   1048576 edges,   1015230 cycles, 1.0328 edges a cycle, first start in cycle 27042, 2052 cycles after the last start, wall 895 s
run_rate: pass: refresh: 1.0328 edges a cycle against 0.8
run_rate: 1574 refresh writes answered OK, 1572 of them during the pass, 118.9 MB/s
run_rate: 11533 records in 129 frames and the pass-end frame agree with the model
```

The card took the writes at 118.9 MB/s, the line rate of 119.2 MB/s within
0.3%, and answered every one OK. The records and histogram are those of the
same tiles without the refresh. The refresh costs two things. The first
block loads take 27,030 cycles instead of 16,790 (item block 0 completes in
cycle 13,607 instead of 8,614), and every 16th tile waits for its user block
(tile 16 took 23,461 cycles against about 15,000 for the others), because
the user loader gets lines only between item loads and the refresh takes
part of those gaps. From the first to the last start the rate is 1.0633,
against 1.0894 without the refresh.

## Agreement with the cycle model

`run_rate.py report` runs the cycle model (commit 946cd5b) over the same
tiles, with the flags that the threshold gives. The model's rate ends at the
last start, so the RTL is taken to its last start as well. The cycles after
the last start are listed above and are not in the model. The difference is
the RTL's rate over the model's, less one.

| Case, tiles | RTL cycles | Model cycles | RTL edges a cycle | Model edges a cycle | Difference |
|---|---|---|---|---|---|
| Shuffled, 0 to 255 | 3,866,129 | 3,866,151 | 1.0849 | 1.0849 | +0.00% |
| Shuffled, 256 to 511 | 3,867,114 | 3,867,153 | 1.0846 | 1.0846 | +0.00% |
| Shuffled, 512 to 767 | 3,867,265 | 3,865,856 | 1.0846 | 1.0850 | -0.04% |
| Shuffled, 768 to 1023 | 3,866,978 | 3,866,504 | 1.0846 | 1.0848 | -0.01% |
| Shuffled, 0 | 32,020 | 31,914 | 0.5173 | 0.5190 | -0.33% |
| Shuffled, 4 to 7 | 77,119 | 77,003 | 0.8507 | 0.8520 | -0.15% |
| User-major, 0 to 63 | 893,578 | 891,667 | 1.1735 | 1.1760 | -0.21% |
| Every edge flagged, 0 to 3 | 345,531 | 346,507 | 0.1900 | 0.1895 | +0.28% |
| Refresh, 0 to 63 | 1,013,179 | 1,050,213 | 1.0349 | 0.9984 | +3.66% |

Without the refresh the model and the RTL agree within 0.33% on every range,
and within 0.04% on the 256-tile ranges. With the refresh the model is 3.66%
slow. It holds the SDRAM to 70% efficiency, so its tiles are memory bound at
about 15,700 cycles, while the RTL's controllers give more and its tiles take
about 15,000 cycles, bound by the issue unit as without the refresh. The
model does reproduce the wait at tile 16 (23,784 cycles), but not the slow
first loads of the RTL (first start in cycle 16,877 against 27,042). With
the efficiency raised to 75% or more, the model loses the wait at tile 16
and gives 1.0708, 3.4% above the RTL. `run_rate.py` holds the model to 2% on
every range, so the refresh case fails that check and is listed as a miss.

Adding the boundary registers and the scheduler's load order to the model
moved it as follows on shuffled tiles 0 to 255:

| Model | Cycles to the last start | First start | Edges a cycle |
|---|---|---|---|
| Before (commit fabaf6f) | 3,863,049 | 13,617 | 1.0857 |
| With the boundary registers (2 + 4 + 1 cycles) | 3,863,055 | 13,623 | 1.0857 |
| With the load order as well (commit 946cd5b) | 3,866,151 | 16,719 | 1.0849 |
| RTL | 3,866,129 | 16,802 | 1.0849 |

The registers cost 6 cycles in 256 tiles, because the 1,024-edge queue and
the loaders' 16 lines of credit cover a round trip far longer than the seven
added cycles. The load order costs 3,096 cycles at the first start: the
tile scheduler's user loader asks for no line while the item loader has
lines of its load left, so the first user block loads after the first item
block (the block load lines of the testbench show item block 0 complete in
cycle 8,614 and user block 0 in cycle 16,790).

## make rate-full

`make rate-full RATE_JOBS=4 VERILATOR_JOBS=4` ran on commit 946cd5b, with
four simulations side by side at a load average of 21 to 38 on the 15 cores.
The build took 275 s and the seven simulations 4,577 s of wall time: the
four shuffled ranges 3,847 to 3,882 s each, then user-major 645 s, the
refresh 710 s and every edge flagged 235 s. Every simulation gave exactly
the cycle counts of the runs above.

```
run_rate: 7 simulations in 4577 s of wall time with 4 side by side
run_rate: FAIL: refresh: model and RTL within 3.66% on every range, against 2.0%
11 passed, 1 failed
FAIL rate-full exit code 1
```

The one failure is the cycle model's agreement on the refresh case. With
the default of seven side by side, as in `make full`, the wall time is that
of the longest shuffled range: about 48 minutes on a core of its own (2,850
s of CPU time and the 275 s build), and 65 minutes at the load of these runs.
That lies inside the place and route runs of `make full`, although it adds
seven busy processes to them.

## Stopped run

The whole user-major workload in four ranges of 256 tiles
(`run user --parts 4 --jobs 4`) was started beside `make rate-full` and
stopped after 12 minutes, at about 4.8 of its 47 ms of simulated time per
range. At the 7 us of simulated time a second that the shared machine then
gave it, it would have needed about two hours. It left no result.

## Not checked

The ranges are passes of their own, so a boundary between ranges was never a
tile boundary inside one pass. The whole workload did not run as one pass,
and user-major order and the refresh ran on 64 tiles only. The board delay
was 1.0 ns on every SDRAM trace and RXC swept from -100 to +100 ppm. The
refreshed feature image was not read back. The slow first block loads under
the refresh and the SDRAM efficiency that the controllers reach with mixed
reads and writes are not in the cycle model.

## Repeat on the RTL of commit d989503

`make rate-full RATE_JOBS=5` ran on the tree of commit ea4bd2f, whose RTL is
that of d989503 (round 10 of the place and route), beside the out-of-context
and netlist runs. It took a 324 s build and 3,173 s for the seven
simulations, and gave 11 passed, 1 failed. The one failure is the cycle
model's refresh case, as before (3.66% against 2%).

```
run_rate: shuffled: 16777216 edges in 15475691 cycles over 4 ranges, 1.0841 edges a cycle (1.0894 from first to last start), 3115 s of wall time
run_rate: pass: shuffled: model and RTL within 0.04% on every range, against 2.0%
run_rate: FAIL: refresh: model and RTL within 3.66% on every range, against 2.0%
```

| Run | fabaf6f cycles | d989503 cycles | Edges a cycle |
|---|---|---|---|
| Shuffled, whole workload | 15,475,682 | 15,475,691 | 1.0841 |
| User-major, tiles 0 to 63 | 895,626 | 895,628 | 1.1708 |
| Line-rate refresh, tiles 0 to 63 | 1,015,230 | 1,015,232 | 1.0328 |
| Every edge flagged, tiles 0 to 3 | 350,003 | 350,005 | 0.1876 |

Every record, marker and histogram bin equalled the model in each run.

## Release 1.1 with residual scoring

`make rate-full RATE_JOBS=8` ran on commit 3dcd26c, whose RTL is that of
commit 5a865ac (release 1.1 lanes with a result latency of 27 cycles). Every
workload now carries ratings of the rule in the verification plan (Pass rate
runs, Ratings and residual registers), and every case except `release_1_0`
ran with RESIDUAL_CTRL 3, RESIDUAL_SHIFT 2, RESIDUAL_SCALE 32,768 and a
residual threshold of 4,831,204. Verilator 5.046, one thread, C++ at `-O2`,
eight simulations side by side at a load average of 14 to 16 on the 15
cores. The build was already in place, and the nine simulations took 1,155 s
of wall time.

```
make rate-full RATE_JOBS=8 PYTHON=/work/main/build/venv/bin/python
python3 tools/run_rate.py residual
```

### Residual threshold

`run_rate.py residual` scored all 16,777,216 edges of the shuffled workload
with the bit-exact model. The smallest square that flags at most 1% of them
is 2,198 squared, which is also the estimate of `rating_settings` for the
rule.

```
run_rate: 16777216 squares of the shuffled workload in 5 s: 2944656 to 5683456, sum 70472665047415
run_rate: smallest threshold flagging at most 1.0% by residual: 4831204; 4831204 flags 166932 edges (0.9950%)
```

### Rates

Cycles run from the pass start to the pass-end frame at the host. The
residual fraction is the share of the edges whose square reaches the
residual threshold, from the model over the same tiles.

| Case | Tiles | Edges | Cycles | Edges a cycle | Records | By residual | Residual sum |
|---|---|---|---|---|---|---|---|
| Shuffled | 0 to 1023 in four ranges | 16,777,216 | 15,474,650 | 1.0842 | 347,883 | 0.995% | 70,472,665,047,415 |
| Release 1.0 registers | 0 to 255 | 4,194,304 | 3,868,322 | 1.0843 | 46,079 | off | 0 |
| User-major | 0 to 63 | 1,048,576 | 897,325 | 1.1686 | 22,026 | 1.013% | 4,404,563,246,570 |
| Line-rate refresh | 0 to 63 | 1,048,576 | 1,016,424 | 1.0316 | 22,026 | 1.013% | 4,404,563,246,570 |
| Flagged by residual alone | 0 to 63 | 1,048,576 | 5,322,730 | 0.1970 | 1,048,576 | 100% | 4,404,563,246,570 |
| Every edge flagged by score | 0 to 3 | 65,659 | 350,023 | 0.1876 | 65,659 | 1.034% | 275,774,157,629 |

The four shuffled ranges gave 1.0842, 1.0840, 1.0842 and 1.0843 edges a
cycle, with residual sums that add up to the model's sum over the whole
workload. The target of 0.8 is met with 35% to spare, as in release 1.0.
Of the 347,883 records, 182,766 were flagged by score and 165,117 by their
residual alone. The refresh ran at 118.9 MB/s during the pass (1,574 of
3,052 writes), against 95% of 119.2 MB/s.

With every edge flagged by its residual alone (THRESHOLD 2,097,151, residual
threshold 2^21), the pass ran at 0.1978 edges a cycle from the first to the
last start, the link rate of 0.198 within 0.1%. Every one of the 1,048,576
records arrived once in 8,224 frames, with every marker, the histogram, the
counters and the residual sum equal to the model's.

```
run_rate: residual: 1048576 edges in 5322730 cycles over 1 ranges, 0.1970 edges a cycle (0.1978 from first to last start), 1155 s of wall time
run_rate: pass: residual: 0.1978 edges a cycle from first to last start, within 5% of the link rate 0.198
run_rate: 1048576 records in 8224 frames and the pass-end frame agree with the model
run_rate: 9 simulations in 1155 s of wall time with 8 side by side
23 passed, 0 failed
```

### Residual sums

In every range the residual sum of the pass-end frame, the RESIDUAL_SUM read
after it and the residual sums and counters of checkpoints 0, 128 and 255
(0, 32 and 63 in the 64-tile ranges, 0, 2 and 3 in the loose range)
equalled the model's. Every sum other than the release-1.0 case's zero has
a non-zero high half.

```
run_rate: residual sum 17617662055531 in the pass-end frame equals the model's
run_rate: RESIDUAL_SUM reads 17617662055531 after the pass end, as the model
run_rate: checkpoint 128: residual sum 8877721807895 and counters equal the model's
```

To see the checks fail, `run_rate.py check` ran again on the log of shuffled
tiles 4 to 7 from the short runs, with case.json changed. A residual
threshold of 2,197 squared in the expected run failed on the marker count of
the first tile (359 records against 365) and on three checkpoints. A
RESIDUAL_SCALE of 32,769 failed on the pass-end sum, the RESIDUAL_SUM read
and all three checkpoints.

```
run_rate: FAIL: pass-end residual sum 275496982315, model 275563870221
run_rate: FAIL: RESIDUAL_SUM reads 275496982315, model 275563870221
```

### Against release 1.0 and the cycle model

The `release_1_0` case ran tiles 0 to 255 on the same RTL with only the
release-1.0 pass registers written. It took 249 cycles fewer than the same
tiles with residual scoring: 18 at the start, where the register write
carries five more registers, 95 after the last start, where 41,387 more
records leave in their last frames, and 136 between the first and the last
start (1.0896 against 1.0895 edges a cycle). Against the release-1.0 record
on the RTL of fabaf6f, the same tiles took 176 cycles more (3,868,322
against 3,868,146), 12 of them after the last start, about the 11 cycles
that the residual stages add to the lanes.

| Case | Release 1.0 (RTL d989503) | Release 1.1 (RTL 5a865ac) | Edges a cycle |
|---|---|---|---|
| Shuffled, whole workload | 15,475,691 | 15,474,650 | 1.0842 |
| User-major, tiles 0 to 63 | 895,628 | 897,325 | 1.1686 |
| Line-rate refresh, tiles 0 to 63 | 1,015,232 | 1,016,424 | 1.0316 |
| Every edge flagged, tiles 0 to 3 | 350,005 | 350,023 | 0.1876 |

Release 1.0 ran without residual flagging, so its user-major and refresh
ranges sent 11,533 records where these sent 22,026.

The cycle model ran with a result latency of 27 cycles, which
`run_rate.py` checks against `RESIDUAL_CYCLES` of `sddmm_pkg`, and with each
edge flagged by score or residual as the registers give.

| Case, tiles | RTL cycles to the last start | Model cycles | Difference |
|---|---|---|---|
| Shuffled, 0 to 255 | 3,866,447 | 3,865,651 | -0.02% |
| Shuffled, 256 to 511 | 3,867,188 | 3,867,203 | +0.00% |
| Shuffled, 512 to 767 | 3,866,317 | 3,866,802 | +0.01% |
| Shuffled, 768 to 1023 | 3,865,945 | 3,867,000 | +0.03% |
| Release 1.0 registers, 0 to 255 | 3,866,293 | 3,865,651 | -0.02% |
| User-major, 0 to 63 | 895,073 | 893,065 | -0.22% |
| Refresh, 0 to 63 | 1,014,197 | 1,011,338 | -0.28% |
| Residual alone, 0 to 63 | 5,318,212 | 5,328,069 | +0.19% |
| Every edge flagged, 0 to 3 | 345,567 | 346,507 | +0.27% |

The refresh case, which missed the 2% bar by 3.66% in release 1.0, now
agrees within 0.28%, with the memory hub and channel model of the cycle
model record *Cycle model of the SDRAM channels*.

### Failed first run

The first `make rate-full RATE_JOBS=8` on commit 4422a47 gave 19 passed,
2 failed in 1,115 s, with 16 tiles flagged by residual alone. The refresh
range failed after its pass had passed every frame check. After the pass-end
frame about 560 refresh frames were still queued in the host ahead of the
read-backs, which went out of their four sends of 300 us each.

```
host: resending frame 3054 after 300 us
host: FAIL at 15108001 ns: no response to frame 3054 after 4 sends
run_rate: FAIL: no RESIDUAL_SUM read answered OK with two words (0 different answers)
```

The read-backs of a refresh range now wait as long as all its refresh frames
take (commit 5b8e65f). The refresh range alone then passed with
the same cycle count as in the run above. The other ranges of the first run
gave exactly the cycle counts of the second, and its 16 residual-alone tiles
ran at 0.1982 edges a cycle from the first to the last start.

### Not checked

The ranges are passes of their own, so the whole workload never ran as one
pass, and user-major order, the refresh and the residual-alone case ran on
64 tiles only. Every case used one rating rule and one set of residual
registers, and no residual saturated, because the squares of this rule stay
between 1,716 and 2,384 squared. The residual sums never reached 2^64, so
the wrap was not exercised here. The board delay was 1.0 ns on every trace.
