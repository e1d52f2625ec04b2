# Planted faults in residual scoring

Twelve planted faults were drawn on the residual functions of release 1.1
(M043 to M054) on commit 9efa932, whose lanes drive one result set with
their issue port, and committed open before any run. The four datapath rows
that the `make mutants-full` of commit 5a865ac judged missed (M012, M015,
M032, M042) were run again. Every run below was made in a worktree on the
shared machine, at a load average of 13 to 16 on 15 cores.

## Draw

`tools/mutants.py draw` picks lines from whole files, and the residual
functions share their files with release-1.0 logic: six of the 47 candidate
lines of `score_lane.sv` belong to the residual arithmetic. The draw now
takes `--lines`, and each function was drawn from its own lines with seed 11.
The planted-fault document lists the lines and commands.

| Function | Rows | Check | Scope |
|---|---|---|---|
| Residual arithmetic (shifter, overflow) | M043, M044 | `tb_score_datapath_verilator` | full |
| Residual flag (per-port compare, slow path) | M045, M046, M047 | datapath, `tb_result_path` | full, ci |
| Residual sum (parity deltas) | M048, M049 | `tb_result_path` | ci |
| Checkpoint (clear, restore, capture) | M050, M051, M054 | `tb_result_path` | ci |
| Register read (reset values, latch) | M052, M053 | `tb_control` | ci |

## Cause and fix of the two misses

M052 resets RESIDUAL_SHIFT to 7 and M053 resets the latched high half of
RESIDUAL_SUM to all ones. Both passed `tb_control`:

```
M052  missed      rtl/ctrl/control.sv:555 invert-constant [tb_control] (8s) 2 steps passed
M053  missed      rtl/ctrl/control.sv:558 invert-constant [tb_control] (8s) 2 steps passed
```

The testbench wrote every residual register before it first read it, read
RESIDUAL_SUM_LOW before RESIDUAL_SUM_HIGH every time, and left the residual
registers out of its core-reset checks. It now reads the five residual
registers and RESIDUAL_SUM_HIGH after power-up and after a core reset that
follows non-zero writes and a low read, and checks the residual pass copies
at PASS_START and while the pass runs (5,683 checks against 5,648). On a
copy with M053, the power-up read removed and the PASS_START copy of the
shift forced to zero, the three new kinds of check failed:

```
FAIL at 1065920 ns: residual registers copied at PASS_START
FAIL at 1066107 ns: running pass keeps its copied configuration
FAIL at 4677007 ns: RESIDUAL_SUM_HIGH cleared by a core reset (0x00f4) reads 0xffffffff, expected 0x00000000
```

A trial outside the table found the same gap in `tb_result_path`: a reset
that leaves the residual total at all ones passed all 307 checks, because
every run starts with a PASS_START that clears it. The testbench now checks
the total after reset, and the copy fails with
`FAIL cycle 9: residual sum ffffffffffffffff after reset, expected 0`.

## Results

| Row | Before (release-1.0 or first testbench) | After |
|---|---|---|
| M012, M015, M032, M042 | missed in `make mutants-full` of 5a865ac, baseline failing | caught, 77 to 81 s each |
| M043 to M051, M054 | open | caught, 1 to 81 s |
| M052, M053 | missed by `tb_control` (5,648 checks) | caught at 893 ns and 1000 ns |

The failure line of each row is in its note in the table.

| Command | Wall time | Result |
|---|---|---|
| `tools/mutants.py run --rows` M043-M046, M012, M015, M032, M042 `--jobs 2` | 398 s | 8 caught |
| `tools/mutants.py run --rows` M047-M054 `--jobs 2`, earlier `tb_control` | 98 s | 6 caught, 2 missed |
| `tools/mutants.py run --rows M052 M053 --update` | 9 s | 2 caught |
| `make mutants-full MUTANT_JOBS=2` beside `make synth` | 987 s | 25 passed, 0 failed, 11 not run |
| `make synth` beside it | 241 s | passed, 51,275 LUT4 |
| `make mutants-ci MUTANT_JOBS=2`, synthesis made | 170 s | 16 passed, 0 failed, 1 not run |
| `tools/mutants.py selftest` | 1 s | 10 passed, 0 failed |
| `pytest -q tests/tools` | 235 s | 204 passed, among them the new test of `--lines` |

A datapath row takes 77 to 116 s, almost all of it the Verilator build, and
a row of `tb_result_path` or `tb_control` 1 to 38 s.

## Not checked

The operators reach neither the lane's subtract, its saturated value, the
multiplier operands, the fold of a delta into the total, nor the trailer's
residual field, because those lines hold no comparison or assigned constant.
The capture of the total at write start (DR21) is planted only through the
`write_start` condition that the counters share. The four datapath rows
were given scope full on the earlier row times (157 to 211 s) and would fit
CI at the times measured here. The top-level residual scripts were not run.
