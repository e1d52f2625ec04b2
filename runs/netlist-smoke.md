# Smoke test on the synthesized netlist

The CI case of `tb_top` (`tests/cases/top/script.txt`) was run on the
netlist of `make synth` for the RTL of commit fabaf6f, which the commits of
this record leave unchanged. `tools/netlist_sim.py write` turned
`build/synth/sddmm.json` into Verilog with Yosys `write_verilog -noattr`, and
Verilator 5.046 built `tb_top` with `NETLIST` defined against it, the Yosys
ECP5 cell library (`cells_sim.v`, `cells_bb.v`, read where Yosys installs
them) and the primitive models of `tests/tb/prims`. The runs below were made
by `make netlist-top` and `make netlist-fault` on the tree of commit d13c244,
with `VERILATOR_JOBS=2`, beside other engineers' runs on the shared machine
(load average 17 to 18 on 15 cores).

## What the first builds found

The first Verilator build of the netlist stopped on two kinds of cell that
the available models do not take:

```
%Error-PINNOTFOUND: build/netlist/probe.v:553990:6: Parameter not found: 'CLKAMUX'
%Error-PINNOTFOUND: build/netlist/probe.v:553997:6: Parameter not found: 'INITVAL_00'
%Error-UNSUPPORTED: build/netlist/sddmm_top.v:40686:6: Unsupported: tristate in top-level IO: 'T'
```

Of the 167 DP16KD cells, 21 are not instantiated in the RTL but mapped by
Yosys from inferred memories (the flash buffer, the frame handler's send
banks and response words, the histogram, the flag queue, the loaders' line
buffers, the edge queue and the receive FIFO). They carry INITVAL and CLKxMUX
parameters, 19 of them in the 512x36 pseudo-dual-port width, and the
primitive model takes only the 1024x18 configuration of the feature banks.
The writer now renames exactly the DP16KD cells with a parameter that the
primitive model lacks to `DP16KD_MAPPED`, which
`tests/tb/netlist/dp16kd_mapped.v` models. The Yosys TRELLIS_IO model tests
its T input against z, which Verilator rejects, so
`tests/tb/netlist/trellis_io.v` repeats its behaviour without that test.
Every T input of the 66 I/O cells is driven in this netlist.

Two `make` calls that wrote the netlist at the same time shared the scratch
file of `write_verilog`, and one crashed when the other removed it. The file
now has a name of its own (commit d13c244), and
`tests/tools/test_netlist_sim.py` runs four writers at once on a small
design. The writer before the fix failed that test in five runs of five.

## Results

| Run | Build | Run (wall) | Simulated | Result |
|---|---|---|---|---|
| RTL, `make tb-tb_top` (`VERILATOR_JOBS=1`) | 322 s | 258 s, 13.5 us/s | 3.4 ms | 19 passed, 0 failed |
| Netlist, `make netlist-top` (`VERILATOR_JOBS=2`) | 1,084 s | 550 s, 6.2 us/s | 3.4 ms | 7 passed, 0 failed |
| Netlist with the planted fault, `make netlist-fault` | 1,130 s (earlier call) | 491 s | 3.4 ms | 6 passed, 1 failed, so the check passed |

The netlist build spends about 5 minutes in Verilator's front end (3.5 GB)
and 12 in compiling 187 MB of C++. Build and run together take 27 minutes,
longer than the whole of `make ci` side by side, so both targets are in
`make full` only.

The netlist's wire log (`build/test/tb_top_netlist.log`, every frame of both
directions with its time) is identical, byte for byte, to the log of the RTL
run on the same tree, and `check_top_run.py` passes all 15 of its checks with
173 of 173 card frames equal to the model's. The netlist run has 7 checks
against the RTL run's 19, because the 12 that read internal signals are left
out under `NETLIST`.

```
tb_top: pass: both channels read and written (A 17158/2168, B 17150/2142 bursts)
check_top_run: pass: 173 of 173 card frames agree with the model
check_top_run: pass: PASS_END histogram and counters equal the case's (15736 edges, 3334 records)
tb_top: pass: every frame agrees with the model (tools/check_top_run.py)
7 passed, 0 failed
```

## The planted fault

`make netlist-fault` flipped bit 0 (all inputs low) of one LUT4 of lane 0's
adder in a copy of the netlist:

```
netlist_sim: planted in build/netlist-fault/sddmm_top.v:
  \u_engine.u_datapath.g_lane[0].lane.half_sum[0]_TRELLIS_FF_Q_1_DI_CCU2C_S1_1_A0_LUT4_Z INIT 3cc3 -> 3cc2 (bit 0)
```

The lane then scored some edges wrong. The first flag frame held a record
that the model does not flag, every later frame of the pass was out of step,
and the pass was never seen to end:

```
check_top_run: mismatch at 1726862: run 1, frame 0: record 0x0000504C11A3D008 (0, 5, 19, 72253, 8) of tile 0 is not expected or arrived twice
check_top_run: FAIL: 137 of 172 card frames agree with the model
check_top_run: FAIL: records per tile [30, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0] equal the case's [52, 59, 46, 54, 42, 44, 967, 58, 2000, 0, 12]
tb_top: FAIL at 3383001 ns: every frame agrees with the model (tools/check_top_run.py)
6 passed, 1 failed
netlist_sim: the planted fault was caught: every frame agrees with the model
```

Every pin-level check still passed on the faulted netlist. Only the frame
comparison caught the fault.

## Not checked

The run is a zero-delay, two-state simulation. It sees no setup, hold or
clock-to-output time, no difference in how unknown values travel, and no
register that relies on an initial value (the Yosys flip-flop model starts at
its reset value). Only the CI case runs, because the longer scripts force and
watch internal nets. A same-instant read and write of one row in a
memory-mapped block returns the old word without a report.

## Synthesis of d989503

`make netlist-top` ran again on the synthesis of commit d989503 (the tree of
commit ea4bd2f, whose RTL is the same), beside the rate runs and the
out-of-context runs. The build took 1,611 s with two compile jobs and the run
432 s. Every frame agreed with the model:

```
check_top_run: pass: 173 of 173 card frames agree with the model
7 passed, 0 failed
```

`make netlist-fault` was not repeated on this synthesis.

## Residual scoring on the netlist (synthesis of 5f20901)

The CI case leaves the residual registers at reset, so the netlist runs
above never exercised the residual arithmetic of release 1.1 in the lanes,
the datapath or the result path. `script_residual_pass.txt` plays the frames
of the CI case with setting A of the residual scripts (RESIDUAL_CTRL 3, shift
code 3, scale -49,152, squared threshold 16,000,000) on edges that carry
ratings, and it reads no internal signal, so it runs on the netlist build as
it is. No new case file was needed.

The fault for it flips one INIT bit of the LUT4 that forms bit 2 of lane 0's
saturated residual, the input of the square multiplier. Its inputs are bit 2
of the difference (B), bits 17 and 18 of the difference (C and D, the
overflow test) and a constant (A), and its INIT `cc0c` passes the difference
bit unless the residual saturates. Entry 2 (B high, the rest low) is a
residual that is not negative and below its limit with bit 2 set, so the
faulted lane squares a residual with bit 2 cleared. The score, the flag by
score and the histogram stay correct, and the square feeds only the residual
flag and the residual sum, so a run with the residual registers at reset
cannot see it.

```
netlist_sim: planted in build/netlist-fault-residual/sddmm_top.v: \u_engine.u_datapath.g_lane[0].lane.square_multiplier.a_LUT4_Z_1 INIT cc0c -> cc08 (bit 2)
```

The residual runs were made with the rules that `make netlist-top` and
`make netlist-fault` call (`netlist-top-residual`, `netlist-fault-residual`
and `netlist-fault-residual-ci`), read from a second makefile with `-f`, on
the tree of 5f20901 with the named waivers. Other runs shared the machine
(load average 12 to 17 on 15 cores).

| Run | Netlist | Script | Build | Run | Result |
|---|---|---|---|---|---|
| `tb_top_netlist` | clean | CI case | 463 s, 4 jobs | 287 s | 7 passed, 172 of 172 frames |
| `tb_top_netlist_residual` | clean | `residual_pass` | same build | 196 s | 7 passed, 155 of 155 frames |
| `netlist-fault` | lane 0 accumulator, bit 0 | CI case | 1,145 s, 1 job | 262 s | caught, 137 of 172 frames |
| `netlist-fault-residual` | lane 0 residual, bit 2 | `residual_pass` | 615 s, 2 jobs | 226 s | caught, 151 of 155 frames |
| `tb_top_netlist_residual_fault_ci` | lane 0 residual, bit 2 | CI case | same build | 235 s | 7 passed, 172 of 172 frames |

On the clean netlist the residual pass ended with the figures of the
generator: 3,704 records, 370 of them under THRESHOLD and flagged by the
residual alone, and the residual sum 120,746,037,448 in the PASS_END frame,
the checkpoint trailer and RESIDUAL_SUM. On the faulted copy the records and
flags did not change, and the sum came out 13,530,736 short:

```
check_top_run: mismatch at 3252646: run 1, frame 36: pass-end fields differ: residual_sum
check_top_run: FAIL: 151 of 155 card frames agree with the model
check_top_run: FAIL: PASS_END residual sum and record count of each of 1 passes equal the case's (card [[[120732506712, 3704]]], case [[120746037448, 3704]])
check_top_run: FAIL: residual field of 1 checkpoint trailers read equal the case's (card [[10, 120732506712]], case [[10, 120746037448]])
check_top_run: pass: 370 records held under THRESHOLD 56000, flagged by the residual alone (370 in the case)
netlist_sim: the planted fault was caught: every frame agrees with the model
```

The CI case passed every check on the same faulted copy, which shows that
only residual scoring sees this fault. The wire logs of both clean runs, and
of the CI case on the faulted copy, are identical byte for byte to those of
the RTL runs of the same scripts on this tree (`make tb-tb_top`, `make
top-residual_pass`). The fault of lane 0's accumulator was
caught as on fabaf6f: its first flag frame held a record that the model does
not flag (score 79,261), and the records of every later tile were lost.

## Not checked, residual scoring

The residual fault changed the sum and no flag, so it is caught by the sum
checks and the frame comparison, not by the records. No fault was planted in
the residual flag itself (the datapath's compare with the threshold). The
cell names of both faults come from synthesis, so a change of the lane that
renames a cell stops the plant with `no LUT4 instance matches` until its
variable is set again. The netlist was not run on the other residual
scripts, which force or watch internal signals. The CI case sends 172 card
frames on the RTL of this tree as well, one fewer than on fabaf6f, and that
change was not traced.
