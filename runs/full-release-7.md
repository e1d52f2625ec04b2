# Full run 7: release 1.1 at commit cafbdcf

`make full FULL_JOBS=12` ran in a fresh clone of commit cafbdcf with an empty
`build/`, from 21:37 UTC. The commit has the lane's single result set, the
SDRAM marker line registered beside its loads, the rate cases with residual
scoring, the new planted faults and the named boundary waivers. The machine
also ran place and route trials, two `.ci/run` rehearsals and netlist builds
beside it, at a load of 20 to 45 on 15 cores. This record was written at
23:47 UTC with the run still going.

## Checks

185 checks passed and 6 failed when this record was written.

| Check | Result |
|---|---|
| `make synth` | 51,260 LUT4, 120 MULT18X18D, 48 ALU54B; lanes 5,356 against 5,610, result path 5,234 against 5,458 |
| `ooc` | every unit at its target on seed 1: lane 131.9 MHz, result path 111.6, control 122.9, SDRAM controller 188.1 against 177, memory hub 101.8 / 197.7 |
| `cycle-full` | user-major 1.1961 and shuffled 1.0883 edges a cycle, 1.0473 and 1.0377 with a line-rate refresh, against 0.92 |
| `mutants-full`, `mutants` | 25 of 25 runnable rows of scope full and 16 of 16 of scope ci caught, the residual rows M043 to M054 among them |
| Top-level scripts | every script of `make ci` and of `make full` that ended passed, the eleven residual scripts among them |
| Field-upgrade runs | the eight `tb_upgrade` scripts passed on the release-1.0 RTL built from 41f1796 |
| `tb_top_netlist`, `netlist-fault` | the CI case passed on the synthesized netlist, and the planted LUT fault in lane 0's accumulator was caught |
| `rate-full` | passed in 4,030 s: shuffled 1.0842 edges a cycle with 0.995% flagged by residual, release-1.0 registers 1.0843, user-major 1.1686, refresh 1.0316, flagged by residual alone 0.1978 against the link rate 0.198 with 1,048,576 of 1,048,576 records, every edge flagged by score 0.1997; RTL and cycle model within 0.28% |
| `coverage` | 98.9% of the RTL's lines (5,300 of 5,361) over 70 Verilator runs, against 90%; every unit at 97.3% or more (lanes 200 of 200, result path 98.0%) |
| `boundary` | failed: control's `reg_valid` at depth 4 and each SDRAM controller's `capture_running` at depth 3 had no waiver after the waivers were named on another synthesis; named waivers were added in f271585 |
| `murphi` | failed: the link model gave no result within its 300 s limit at this load (278 s on an idle machine); f271585 gives each model 1,200 s |
| `pnr-seed1` to `pnr-seed4` | no result, see below |

## Place and route

Seeds 1 and 3 were stopped after 276 s of routing by a stop aimed at the
seeds of the trial on 9efa932, whose commands had the same seed paths.
Seeds 2 and 4 were stopped at 143,000 router iterations (about 213,000 arcs
still queued), so that the trial of the fixes for the clk_core misses
(f271585, `runs/pnr-release-1.1-trials.md`) got the cores. This run has
therefore no clock figure, and `multiboot`, which needs the seed-2
bitstream, has none either. The golden rebuild of release 1.0 from 41f1796
was still routing when this record was written.
