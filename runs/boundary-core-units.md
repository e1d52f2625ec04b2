# Registered outputs of the scheduler, datapath and result path

`make boundary` on commit 789ba45 passed only through waivers. The
scheduler, datapath and result path had 26 output and through violations
between them, all of them real combinational paths to another unit: ready
outputs gated with `rst` or decoded from state, a valid decoded from a FIFO
count, and words read from distributed RAM or selected after a register.
Commits 9b3b87e, bfdee95, 6b9fc58 and aa82b49 load each of these outputs
into a flip-flop from the next value of the state that decoded it, so the
ports keep their cycle behaviour except in the two places listed below. The
issue unit had no output or through violation and was not changed.

The run after the change is `make boundary` on commit aa82b49 (Yosys with
read_slang, 329 s on one core), which passes 50 of 50 units:

```
u_engine.u_scheduler   595 input bits  423 output bits  16 violations  16 waived  8 accepted  pass
u_engine.u_issue       104 input bits  460 output bits   3 violations   3 waived  1 accepted  pass
u_engine.u_datapath    817 input bits  360 output bits   8 violations   8 waived  2 accepted  pass
u_engine.u_result      627 input bits  610 output bits  23 violations  23 waived  3 accepted  pass
50 passed, 0 failed
```

## Violations before and after

Each count is of report lines (ports) of one kind, and the depth is the
deepest input path of the unit in LUT levels.

| Unit | Output before | Output after | Through before | Through after | Input before | Input after | Deepest input |
|---|---|---|---|---|---|---|---|
| `u_engine.u_scheduler` | 10 | 2 | 0 | 0 | 13 | 14 | 9 |
| `u_engine.u_issue` | 0 | 0 | 0 | 0 | 3 | 3 | 9 |
| `u_engine.u_datapath` | 4 | 0 | 4 | 0 | 6 | 8 | 8 |
| `u_engine.u_result` | 7 | 0 | 1 | 0 | 20 | 23 | 7 |

The two outputs left are `user_load_data` and `item_load_data` at depth 1.
Synthesis moves the loader's word register into the beat buffer's block RAM
as its read register and puts one LUT behind it to emulate read-before-write
(`memory_dff: merging output FF to cell`). A `keep` attribute on the port or
on a wire in front of the register did not stop the merge. They stay waived
at depth 2.

Five waivers went, the result path's input waiver went from depth 9 to 8,
and the scheduler's output waiver now names only the load data. The input
counts grew because the next-state decodes take some inputs deeper: the
scrub request into the datapath's ready registers (7 levels), `tx_ready`
into the frame builder's head register (6) and the loader ready into the
refetch report (5). All stay under the unit waivers.

## Cycles that changed

* A scrub request is taken one cycle after it rises, because
  `scrub_ready` is loaded a cycle ahead from `scrub_valid` and `load_valid`.
  The zero-mask scrubs of `tb_score_datapath` were aimed at the read one
  word on to keep meeting lane reads (9 write-back waits, 4 before).
* A loader word reaches the buffer side one cycle later, through the
  loader's output register. The user urgency to the hub is registered and
  follows `requesting` by a cycle.

`make tb-tb_rate` (the short CI case of four tiles of about 4,096 edges,
whose rate is that of the loader) on commit 789ba45 and on commit 183984c:

| Run | Pass cycles | Last start | Last item load done |
|---|---|---|---|
| 789ba45 | 57,089 | 55,089 | 51,393 |
| 183984c | 57,177 | 55,177 | 51,476 |

The pass took 88 cycles (0.15%) more, and each item block finished 1 to
83 cycles later. The shuffled and user-major workloads were not rerun, so
the rate of 1.084 edges a cycle is not confirmed on this RTL.

## Timing out of context

`UNITS=x OUT=build/ooc-x-sN SEED=N make ooc` on commit 183984c, whose RTL
is that of aa82b49. Each unit meets its 100 MHz clk_core target on both
seeds.

| Unit | Seed 1 MHz | Seed 2 MHz | LUT4 | CCU2C | FF |
|---|---|---|---|---|---|
| `tile_scheduler` | 109.2 | 108.1 | 2,421 | 374 | 2,246 |
| `result_path` | 125.4 | 122.2 | 3,988 | 479 | 3,127 |
| `feature_side` | 122.5 | 115.7 | 1,818 | 0 | 636 |

The whole `score_datapath` was not timed out of context, because its run
takes more than 45 minutes.

## Tests

Every run below passed on the RTL of aa82b49, `tb_tile_scheduler` and
`tb_result_path` on the same RTL of their units. Each top-level script ran
on one `tb_top` build (Verilator 5.046).

| Run | Result | Wall time |
|---|---|---|
| `tb_tile_scheduler` | 444,265 passed, 0 failed | 288 s |
| `tb_result_path` | 198 passed, 0 failed | 80 s |
| `tb_score_datapath` | 7,480 passed, 0 failed | 616 s |
| `make test-issue` (issue trace against the cycle model) | pass | 32 s |
| `tb_top`, CI script | pass | 316 s |
| `tb_top` scripts `core_reset`, `core_reset_pass`, `rx_reset`, `tx_reset`, `sdr_reset`, `reset_resume` | pass | 231 to 345 s each |
| `tb_top` scripts `ecc_inject`, `flag_flood`, `table_error` | pass | 206 to 296 s each |
| `make lint-MODULE` for the eight modules changed | pass | |

Not run: the reset scripts `sdr_reset_twice`, `board_reset`,
`sdr_reset_probe`, `sdr_reset_a` and `sdr_reset_b`, the scripts
`ecc_stuck`, `ecc_fail`, `ecc_crowded`, `link_fold`, `link_marker` and the
rest of `make test-top-long`, and `tb_score_datapath_verilator`.
