# CI time with the checks side by side

`make ci` ran its checks one after the other and took 43 minutes alone on the
15-core machine (commit 4d17c28). The longest were the planted faults (7.7
minutes), `tb_score_datapath` (7.1), the `tb_top` Verilator build (6.3) and
synthesis (4.3). Every run below was made as `.ci/run` runs, in a fresh clone
with this change applied and an empty home directory:

```
git clone -q REPOSITORY /tmp/ci-try && cd /tmp/ci-try &&
git apply -3 CHANGE.patch &&
env -i PATH="$PATH" HOME=/tmp/ci-home-empty bash .ci/run
```

The machine was shared with other runs (simulations, out-of-context place
and route) the whole time, so no run was made alone. The load average was
sampled every 30 s during each run.

## Cause and fix

Every check is now a Makefile target of its own (one per lint module,
testbench, testbench build and top-level script) and `make ci` runs them with
`make -j 16`. Verdict lines are appended under `flock`, so parallel checks
never interleave, and `tools/summary.sh` fails every verdict that CI expects
but that was never recorded. The `tb_top` build compiles its C++ with four
jobs (`verilator -j 4 --output-split 4000`). The planted-fault runner runs
its baselines and rows side by side, runs the lint check four modules at a
time and stops a row at its first new failure.

The first parallel run finished in 20.5 minutes, but synthesis started only
after eight minutes. Inside one `make -j` run, a target whose prerequisite
has just finished waits until make has started every other goal, and the
synthesis stamp was such a prerequisite:

```
$ grep -n -e 'mutants-selftest started' -e 'lint-sddmm_top started' -e 'synth started' ci.out
20:---- mutants-selftest started
38:---- lint-sddmm_top started
436:---- synth started
$ grep -e '^PASS synth' -e '^PASS mutants ' ci.out
PASS synth (570s)
PASS mutants (132s)
```

The stamp is now brought up to date by a make call of its own before the
parallel run. A later run showed the same wait for the planted faults, which
started only after the seventeen `tb_top` runs. The runner now starts at once
beside synthesis (`make mutants-ci`), and only its `synth` and `pack` copies
wait for the synthesis verdict in `build/results.txt`.

At the first limit of 600 s, `tb_tile_scheduler` and `tb_sdram` timed out in
the second run (load average 20 to 29), although they take about 3 and 2
minutes alone. The testbench limit is now 1,200 s and the pytest limit
1,800 s.

## Runs

| Run | Tree | Result | Wall time | Load average |
|---|---|---|---|---|
| Serial | 4d17c28 | 91 passed, 0 failed | 43 min | machine otherwise idle |
| 1, 8 jobs, stamp inside the run | 1c3a5f9 + change | 91 passed, 0 failed | 20.5 min | 16 to 38 |
| 2, synthesis first, 600 s limit | 1c3a5f9 + change | two time-outs, stopped | 11 min | 15 to 29 |
| 3, 1,200 s limit | 1c3a5f9 + change | 89 passed, 2 failed | 17.0 min | 19 to 31 |
| 9, 16 jobs, faults beside synthesis | 6aff009 + change | 108 passed, 1 failed | 28.0 min | 11 to 39 |

In run 3 `tb_top` and `tb_top_link_open` were ended by a SIGTERM from outside
the run (`make[1]: *** [Makefile:122: tb-tb_top] Terminated`), so they left
no verdict and `tools/summary.sh` counted both as failed. `make cycle-full`
also ran beside it for 10 of its 17 minutes. Runs 4 to 8 were stopped or
failed at once, because the main branch moved during the work: the patch
no longer applied (run 4), new top-level scripts and a new testbench arrived
(runs 5 and 7), and in run 8 a Verilator build of `tb_score_datapath`, tried
in place of its Icarus run, stopped at the DP16KD model's check for an
undefined read. That testbench stays in Icarus.

Run 9 had 109 checks against 91, because the main branch had meanwhile
added eleven top-level runs and a testbench. Its longest chain was the
`tb_top` build (387 s) followed by the top-level runs, 22 of them on one
build, which took 417 to 876 s each at that load. Synthesis took 779 s and the
planted faults ended 29 s after it, at 808 s. `tb_score_datapath` timed out
at 1,200 s in Icarus:

```
FAIL tb_score_datapath (1200s): timed out after 1200s, log in build/logs/tb_score_datapath.log
108 passed, 1 failed
```

## Not checked

No run was made on an idle machine, so the time alone is not known, and the
aim of twenty minutes was not shown. Under these loads each check ran two to
five times slower than alone (for example `tb_top_smoke` 619 s and synthesis
862 s in run 3, a top-level script 876 s in run 9 against 50 to 150 s).
`tb_score_datapath` has no shorter CI version (see the verification
document), and its time-out in run 9 is a failure of the run, not a pass.

## Faster top-level runs

A later run of `.ci/run` on commit a1e81f6, whose RTL and testbenches are
those of 789ba45, took 25.1 minutes with 16 jobs on the shared machine, 24.7
of them in `make ci`, and ended with 144 passed and 0 failed. The 41 runs on
the `tb_top` build held 15,029 of its 21,017 job-seconds, and 14.2 checks
ran at once on average. The wall time therefore follows the total work and
the load of other runs on the machine more than any one chain. The `tb_top`
build ended 279 s into `make ci`, and the top-level runs started from 313 s
on, as slots freed.

A profile of `script_flash_protected` (perf on the cpu-clock event, then a
`--prof-cfuncs` build read with `verilator_profcfunc`) puts the time in the
model of the design, not in the testbench:

```
 % time  function or module
  15.48  Vtb_top___024root___eval_triggers_vec__act__1
  14.11  Vtb_top___024root___eval_triggers_vec__act__0
  11.09  l6mux21:6
   8.24  lut4:17
   5.63  mult18x18d (all lines)
   3.66  dp16kd (all lines)
   0.36  sdram_model (all lines)
   0.10  host_rgmii (all lines)
```

The act region compares 796 trigger expressions in every step. Of these,
384 are the four register clocks of the 96 MULT18X18D models, which the
model selects through wires, and 292 are the access counters of the DP16KD
models. `tb_top.sv` and its bus models trace nothing and write only the
frame log that `tools/check_top_run.py` reads, so nothing there was turned
off.

## Cause and fix, round 2

The C++ of the `tb_top` model is now compiled with -O2 (`OPT_FAST` and
`OPT_GLOBAL`) in place of Verilator's -Os. Verilator's own -O2,
`--output-split 4000`, `--x-assign` and `--x-initial` are unchanged, and
every run compared below wrote a frame log byte for byte equal to that of
the a1e81f6 run. The builds below used three jobs on the shared machine:

| Build of `tb_top` | Build CPU | `script_flash_protected` | Taken |
|---|---|---|---|
| C++ -Os, Verilator -O2 (789ba45) | 352 s | 50.7 s, mean of four | |
| C++ -O2 | 408 s | 45.2 s, mean of four | yes |
| C++ -O1 | 320 s | 53.9 s, one run | no |
| C++ -O2, Verilator -O3 | 499 s | 44.4 s, one run | no |
| C++ -O2, `--output-split 20000` | 485 s, one job | not run | no |

The four -O2 and -Os runs went side by side in pairs. The single runs were
made at other times, so only the build figures compare with certainty.

The `tb_top` build is now a file with a stamp of its inputs and options.
`.ci/run` starts it with one job a core before apt and pip, which use
little CPU, and `make ci` waits for it on a lock and records it as up to date.
`CI_JOBS` follows `nproc`, because every job of the top-level phase is a
one-thread simulation. The long single checks start first, then the
fourteen longest top-level scripts of the a1e81f6 run, so that short runs
end the schedule.

## Runs, round 2

Each pair below ran side by side, the -Os build beside the -O2 one, with
at most one more job on the same three cores and a load average of 9 to 14
on the machine. The CI column is the a1e81f6 run with 16 jobs.

| Script | CI, a1e81f6 | Before | After | Frames |
|---|---|---|---|---|
| `flash_protected` | 65 s | 50.7 s | 45.2 s | equal |
| `ecc_fail` | 119 s | 141.0 s | 120.0 s | equal |
| `top_boundary` (case) | 156 s | 142.5 s | 127.8 s | equal |
| `flash_upgrade` | 178 s | 151.8 s | 133.7 s | equal |
| `board_2.5` | 263 s | 211.2 s | 207.3 s | equal |
| `flag_flood` | 332 s | 274.0 s | 210.9 s | equal |
| `pll_eth_drift` | 352 s | 401.0 s | 292.3 s | equal |
| `link_open` | 451 s | 325.6 s | 233.5 s | equal |
| `sdr_reset_twice` | 625 s | 421.8 s | 389.4 s | equal |

After over before averages 0.85 and ranges from 0.72 to 0.98. The new build
alone also passed `tx_reset` (389.9 s), `ecc_crowded` (403.5 s),
`flash_watchdog` (417.6 s), `reset_resume` (350.9 s),
`sdr_reset_a` (326.8 s), `pll_sdr_stop` (306.1 s), `sdr_reset_probe`
(244.9 s), `board_reset` (241.4 s), `read_flood` (227.3 s), `lost_flags`
(214.4 s), the `top_blocks` case (198.3 s) and the CI case (264.7 s), each
with a frame log equal to that of the a1e81f6 run.

The whole `make ci` was not run. Its time was predicted with a model of
`make -j` that starts goals in make's own order and shares the cores
evenly among the running jobs, with each job's work taken from the a1e81f6
run, scaled by 0.72 to the side-by-side figures above, and with 0.85 of it
for a top-level run on the new build. The MULT18X18D row takes a further
0.6 from the two runs below:

| Tree | 15 free cores | 12 free cores |
|---|---|---|
| 789ba45 | 19.8 min | 24.1 min |
| This change | 17.6 min | 21.6 min |
| This change and the MULT18X18D selects folded | 13.0 min | 16.1 min |

The a1e81f6 run took 24.7 minutes, close to the model with 12 free cores.
apt and pip took 23 s in the trial below, and the `tb_top` build now runs
meanwhile. The aim of twenty minutes is therefore met on an idle machine but
not under the load of the a1e81f6 run, where only a lower trigger count
would bring it within reach.

## Not checked, round 2

The MULT18X18D model was not changed here. A copy of the tree with its four
clock selects declared as localparams has 412 trigger expressions. It ran
`script_flash_protected` in 28.8 s against 50.2 s and
`script_sdr_reset_twice` in 267 s against 447 s, side by side with the -O2
build and with equal frame logs. The model keeps the selects in wires
because synthesis reads it as a black box, so such a change needs a guard
that only simulation sees. The DP16KD access counters were not tried.

The whole `.ci/run` was not run. A copy of it that stops after the `tb_top`
build ran in a fresh clone of this tree, limited to three cores with
`taskset`. apt and pip took 23 s while the early build ran, and the make
that followed waited on the lock until the build ended, 207 s after its
start, and recorded `PASS build-tb_top up to date`. Of the 41 runs on the
`tb_top` build, 21 ran on the -O2 build, and the other 20 were not run on
it. `nproc` counts the cores that the process may use, not a CPU quota, so a
host that limits CI by quota needs `CI_JOBS` set by hand.

## Runs, round 3

The MULT18X18D selects are now localparams under the simulation guard
(commit 0d918ab), so Verilator folds the clock, enable and reset selects of
the 96 multipliers. `.ci/run` then ran as CI runs it, in a fresh clone of
0d918ab with an empty home directory, on the 15-core machine with no other
run:

| Run | Tree | Result | Wall time | Load |
|---|---|---|---|---|
| Idle rehearsal | 0d918ab | 144 passed, 2 failed | 13 min | no other run |
| CI of the landed tree | 615aa1f | passed | 800 s | as CI gives it |
| Rehearsal of the release record | c6284e6 | 146 passed, 0 failed | 9.7 min | one nextpnr run beside it |

The two failures of the rehearsal were real and were fixed on their own
(commit 32c0ec5): `tb_tile_scheduler` found the registered user urgency a
cycle late after a new head tile, and `make boundary` found five waivers
one or two LUT levels short of the depths after the boundary registers
were merged, and one stale. The second row is the project's CI run of the
landed tree as reported by the CI service; its log was not read here.

The aim of twenty minutes is met by all three runs. The third row changes
only documents, run records and planted-fault verdicts against 615aa1f. It is
still not shown under the load of a place and route run beside CI.

## Runs, round 4

`.ci/run` ran in a fresh clone of commit 8560173 with an empty home
directory, at `nice`, beside the release run of the same commit (`make
full` with 15 jobs, synthesis then four place and route runs, the rate
runs and the other long checks). The load average was 30 during the run.

| Run | Tree | Result | Wall time | Load |
|---|---|---|---|---|
| Rehearsal beside `make full` | 8560173 | 146 passed, 0 failed | 19 min | `make full` of the same tree |
| Rehearsal of the release documents | f12ae71 | 146 passed, 0 failed | 9 min | the last routing seed of that run |

The aim of twenty minutes is met under the load of a full place and route
run as well, with one minute to spare. Commit f12ae71 changes only
documents against 8560173.


## Runs, round 5

`.ci/run` ran twice in a fresh clone with an empty home directory. The
first run, on commit d19b4e4, ran at `nice 19` beside the fourth release
run (`make full` of 91bf053 with its four place and route seeds and the
end of the third release run), at a load average of about 30. The second,
on commit 13d4042, ran at normal priority beside four place and route
runs of a floorplan trial.

| Run | Tree | Result | Wall time | Load |
|---|---|---|---|---|
| Rehearsal at `nice 19` beside `make full` | d19b4e4 | 144 passed, 2 failed | 35 min | `make full` of 91bf053 |
| Rehearsal of the release record | 13d4042 | 146 passed, 0 failed | 9 min | four nextpnr runs |

In the first run `tb_tile_scheduler` and `tb_score_datapath` (Icarus) were
stopped by their limit of 1,200 s. Both pass in the second run and in the
release run, and the trees differ only in documents, so the failures came
from the priority and load alone. A CI machine as loaded as that would fail
the run on time. Commit 13d4042 changes only documents and run records
against 91bf053.


## Runs, round 6

`.ci/run` ran in a fresh clone of commit b160104, the commit that carries
the record of release 1.0, with an empty home directory, at normal priority
and with no other run on the machine, after the fifth release run had
ended.

| Run | Tree | Result | Wall time | Load |
|---|---|---|---|---|
| Rehearsal of the release record | b160104 | 146 passed, 0 failed | 8 min | none |

Commit b160104 changes only documents and run records against the release
commit 41f1796.


## Runs, round 7: the residual scripts

The eleven top-level scripts of residual scoring (`script_residual_*.txt`)
ran only in `make full`, because their CI time had not been measured. Each
was run on the tree of 5f20901 with its own make target (`make
top-residual_NAME`) on the `tb_top` build of `make ci`, which has the same
Verilator and C++ options in CI. First they ran one at a time, then all
eleven side by side with `make -k -j3`, longest first, together with three
runs of the existing set as a reference. `.ci/run` gives every job a core of
its own (`CI_JOBS` follows `nproc`), so three jobs on three cores give each
script a core as CI does. The machine was shared with other runs: the load
average was 3 to 17 during the single runs and 11.8 to 16.2 side by side.

| Script | Alone | Side by side |
|---|---|---|
| `residual_pass` | 85 s | 89 s |
| `residual_off` | 91 s | 81 s |
| `residual_flood` | 103 s | 94 s |
| `residual_ecc` | 114 s | 123 s |
| `residual_link` | 121 s | 137 s |
| `residual_dr21` | 75 s | 68 s |
| `residual_core_reset` | 167 s | 176 s |
| `residual_passes` | 296 s | 323 s |
| `residual_rx_reset` | 83 s | 91 s |
| `residual_tx_reset` | 127 s | 152 s |
| `residual_sdr_reset` | 103 s | 120 s |
| Total | 1,365 s | 1,454 s |

Every script passed both times. The three reference runs took 100 s
(`link_open`), 84 s (the CI case) and 105 s (`core_reset_pass`) side by
side, against 100 s, 73 s and 105 s in the `.ci/run` of commit 017a15a
(150 passed, 0 failed), so the side-by-side figures stand for CI times.

## Fit within twenty minutes

In that run of 017a15a, `make ci` ended 616 s after its first check
started, at the verdict of `tb_score_datapath` (558 s in Icarus, started at
58 s). The 42 top-level runs held 4,004 job-seconds between 57 s and 494 s,
with 14 or 15 checks running at once, so every core was busy. The eleven
scripts add 1,454 job-seconds. Spread over 15 cores, that moves the end of
the top-level runs from 494 s to about 590 s, still before
`tb_score_datapath` ends, so `make ci` stays near 10.3 minutes and all
eleven fit with about nine minutes to spare. `residual_passes` (323 s) is the
longest top-level run of all and `residual_core_reset` the second longest, so
both go to the front of `TOP_FIRST`, where they start as soon as the
`tb_top` build ends.

Under the load of the `.ci/run` of commit 12f6509 beside `make full` (19
minutes, 9,883 job-seconds, top-level runs 1.41 times as long as in the
017a15a run), the same scripts would add about 2,050 job-seconds at 8.7
job-seconds a second, about 3.9 minutes, and the run would take about 23
minutes. Under that load only the four shortest (`residual_dr21`,
`residual_off`, `residual_pass` and `residual_rx_reset`, 54 s together)
fit within the minute that is left.

| Condition | Existing set | With the eleven |
|---|---|---|
| `.ci/run` of 017a15a, other simulations beside it | 10.3 min (`make ci`) | about 10.3 min, predicted |
| `.ci/run` of 12f6509 beside `make full` | 19 min | about 23 min, predicted |

All eleven move into `TOP_SCRIPTS`, because the aim is met on a machine
without a place and route run beside CI.

`.ci/run` then ran with the eleven scripts in `TOP_SCRIPTS`, in a fresh
clone of 90c0ad5 with the Makefile change and an empty home directory,
limited to four CPUs with `taskset`, so `nproc` and `CI_JOBS` were 4:

| Run | Tree | Result | Wall time | Job-seconds |
|---|---|---|---|---|
| `.ci/run` on four CPUs | 90c0ad5 + change | 161 passed, 0 failed | 34.4 min | 7,900, of which the eleven 1,634 |

The run kept its four cores busy (3.8 job-seconds a second), so its time
follows the total work. At that rate the eleven scripts cost about 7 of the
34 minutes on four cores. With 15 cores the same work is about 9 minutes,
less than the chain of `tb_score_datapath`.

## Not checked, round 7

`.ci/run` with the eleven scripts ran on four CPUs only, so both figures for
15 cores are predictions from the job-seconds above. The side by side runs
used three and four jobs, not 15, and 15 simulations at once may share the
memory bandwidth less well. The figures of the existing set come from the
verdict times and log file times of the two earlier runs.
