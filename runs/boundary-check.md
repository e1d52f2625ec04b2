# Unit-boundary check of commit 1c3a5f9

`make boundary` on the RTL of commit 1c3a5f9 (the tree of that commit with the check added and no RTL change) ends with 23 units passing and 18 failing. It reports 281 violations, one line for each port and kind, and the two PLL lock outputs are waived. Two runs took 280 s and 291 s on one core (Yosys 0.69), of which the analysis after synthesis took under 10 s.

```
u_engine.u_scheduler                     rst                                  input       10  rst to queue.out_count[2].DI (glue 3 from u_engine.u_hub output dropped[1], inside 7)
u_engine.u_issue                         queue_entry[81:80,67:48,33:32,19:0]  input        9  queue_entry[50] to blocks[12].DI
u_engine.u_hub                           req_valid[5:0]                       input        8  req_valid[0] to offer_line[0][39].DI
u_engine.u_scheduler                     queue_valid[1:0]                     output       7  queue_valid[1] from queue.out_read[1] (register)
u_engine.u_result                        replay_valid                         output       3  replay_valid from mode[0] (register)
23 passed, 18 failed
```

## Results by unit

Each count is of ports in violation (lines of the report) of one kind, and the depth is the worst of the unit in LUT levels. Units that are not listed pass.

| Unit | Output | Input | Through | Reset | Worst depth |
|---|---|---|---|---|---|
| `u_engine.u_scheduler` | 15 | 24 | 5 | 1 | 10 |
| `u_engine.u_issue` | 1 | 5 | 1 | 1 | 9 |
| `u_engine.u_handler` | 11 | 24 | 10 | 0 | 9 |
| `u_engine.u_control` | 5 | 28 | 2 | 0 | 8 |
| `u_engine.u_hub` | 10 | 11 | 2 | 0 | 8 |
| `u_engine.u_datapath` | 4 | 8 | 4 | 0 | 7 |
| `u_engine.u_result` | 16 | 17 | 2 | 0 | 7 |
| `u_engine.g_channel[0].u_ctrl`, `[1].u_ctrl` | 4 | 7 | 1 | 0 | 6 |
| `u_engine.u_rgmii_rx` | 0 | 1 | 0 | 0 | 5 |
| `u_engine.u_rx_fifo` | 4 | 7 | 1 | 0 | 5 |
| `u_engine.u_tx_arbiter` | 7 | 5 | 7 | 0 | 4 |
| `u_engine.u_tx_fifo` | 3 | 2 | 2 | 0 | 4 |
| `u_engine.u_rgmii_tx` | 1 | 1 | 1 | 0 | 3 |
| `u_engine.g_channel[0].u_cmd_slice`, `u_ret_slice`, and those of channel 1 | 1 | 0 | 1 | 0 | 2 |

## Causes

Most through paths (32 of 43) start at a reset, flush or clear input. A ready or valid output is gated with the unit's reset so that no port accepts a transfer in reset (`queue_ready = ready_q & {2{!rst}}` in the issue unit, `in_ready = !spare_valid && !rst && !clear` in the register slice). Synthesis also folds the synchronous resets into the next-state logic, so 22 reset, flush, abort or clear inputs pass three to ten LUT levels before a flip-flop.

The longest input paths are the known clk_core misses. The scheduler's queue outputs (up to 7 levels) feed the issue unit's window shift (9 levels inside), the hub's drop reaches the scheduler's reset through 3 levels of glue in `sddmm_engine` and 7 inside, and the clients' request lines pass 8 levels into the hub's offer registers. Glue logic also builds the issue unit's reset from the control unit's `issue_flush`, which the `reset` kind reports.

Several outputs come straight from a memory read: the hub's `cmd_data` from a block RAM without its output register, and the frame and replay streams of the result path, the receive FIFO and the scheduler's loaders from distributed RAM.

## Not checked

The check counts LUT levels and does not time the paths, so it does not tell which violations miss 75 MHz after placement. Paths from a unit output through glue logic into a glue register (for example `issue_enable`) are not checked, and neither are the inout pads of `sdram_phy`. The clock of each path is not looked at, so a violation can lie in any domain.

# Unit-boundary check of commit 8ac7562

`make boundary` on the tree of commit 8ac7562 passes all 50 units (the 42 of the first run and eight new reset and busy copies) and took 317 s on one core while the machine ran other work. The commit registers the ports that could take a register without a change that a testbench sees, and the check now accepts two classes of deep input and waives the rest up to a depth, one reason a line.

```
u_engine.u_control     pass_running    output       3  pass_running from state[3] (register)  [waived to depth 4: ...]
u_engine.u_tx_arbiter  response_valid  input        3  response_valid to response_slice.ready_q.DI  [waived to depth 4: ...]
  u_engine.u_issue      issue_enable   own input register      8  issue_enable to eligible[2].DI
  u_engine.u_scheduler  cfg_item_base[10:0]  configuration register  7  cfg_item_base[0] to changes.count[0].DI
50 passed, 0 failed
```

## Counts

Each count is of report lines, one for each unit, port and kind. The first column is the first run's rules on the netlist of fabaf6f, whose RTL equals that of 7487a20.

| Unit | fabaf6f | 8ac7562, without classes | 8ac7562 |
|---|---|---|---|
| `u_engine.u_handler` | 44 | 44 | 40 |
| `u_engine.u_control` | 42 | 42 | 24 |
| `u_engine.u_result` | 33 | 34 | 31 |
| `u_engine.u_scheduler` | 32 | 31 | 24 |
| `u_engine.u_hub` | 21 | 21 | 20 |
| `u_engine.u_tx_arbiter` | 19 | 4 | 3 |
| `u_engine.u_datapath` | 16 | 16 | 14 |
| `g_channel[0].u_ctrl`, `[1].u_ctrl` | 12 each | 8 each | 3 each |
| `u_engine.u_rx_fifo` | 12 | 12 | 11 |
| `u_engine.u_flash` | 10 | 10 | 9 |
| `u_engine.u_tx_fifo` | 8 | 8 | 7 |
| `u_engine.u_issue` | 6 | 4 | 3 |
| `u_engine.u_rgmii_tx`, `u_rgmii_rx` | 3, 1 | 3, 1 | 3, 1 |
| `u_clock_gen` (PLL lock) | 2 | 2 | 2 |
| The four SDRAM slices | 2 each | 0 | 0 |
| Lines (outputs, through, inputs) | 281 (79, 37, 165) | 248 (61, 25, 162) | 198 (61, 25, 112) |
| Units failing before waivers | 20 | 16 | 16 |

The 198 lines fall under 37 waivers. The 50 inputs of the last column's difference are accepted by class: 11 own reset registers, 27 own input registers and 12 configuration registers. Each waiver depth is one level above the deepest found, because the depth of an unchanged unit moved by a level between runs of this tree (the handler's `flash_data_valid` from 5 to 6, the result path's scrub status from 7 to 8).

## Registers added

The SDRAM slices load `in_ready` from the next values of their reset and clear, and the transmit arbiter passes its two sources and its output through such slices. The issue unit loads `queue_ready` low from `rst_next`, the first of two registers of its reset in the glue. Each SDRAM controller registers `training`, `ready` and `error`. The glue gives the arbiter, the glue's own registers and each SDRAM controller a reset copy of its own, gives each controller busy copies of its own, and registers the counters, flash records and receive clock flag that control reads. The unit descriptions say what each extra cycle changes.

| Unit | Out-of-context MHz, seeds 1, 2, 3, before (fabaf6f) | After (8ac7562 RTL) | Target |
|---|---|---|---|
| `issue_unit` | 111.8, 103.4, 103.9 | 107.2, 104.8, 107.4 | 100 |
| `sdram_ctrl` | 177.8, 180.7, 179.1 | 192.4, 186.1, 187.8 | 177 |
| `control` | 129.2, 121.6, 115.8 | 129.2, 121.6, 115.8 | 100 |

The control unit's netlist does not change, because the attribute and the assertion leave its logic alone. The arbiter and the slices are not in the out-of-context list.

## Classes

An own reset or input register is a flip-flop of the glue, a reset copy or a synchronizer that drives nothing outside the unit and is loaded through at most two LUT levels. The check does not accept a flip-flop of another unit, because the floorplan holds that unit's logic in its own region. A configuration register carries the `boundary_static` attribute. Control loads the pass configuration only when it accepts a start and the regions a cycle later, and in simulation it stops when one of them changes after the second cycle of a pass. The scheduler and the result path read the configuration in the cycle it is loaded, so the class is not a two-cycle path and nextpnr times it in one cycle like every other path.

The check fails on a planted combinational output in `tests/tools/test_boundary_check.py` (`BAD_OUTPUT` in the two-unit design), and the class tests fail when the copy register is shared (`SHARED_RESET`), when its input passes three levels (`DEEP_RESET`) or when the attribute is missing (`NO_STATIC`). Run with the final check and waivers on the netlist of fabaf6f, it fails 8 units, on the ports that this commit registers:

```
  u_engine.g_channel[0].u_cmd_slice in_ready output depth 1: in_ready from input clear
  u_engine.u_issue queue_ready[1:0] output depth 1: queue_ready[0] from input rst
  u_engine.u_tx_arbiter fifo_valid output depth 2: fifo_valid from input result_valid
  u_engine.g_channel[0].u_ctrl ready output depth 2: ready from train_state[10] (register)
34 passed, 8 failed
```

The assertion behind the configuration class was seen to fail once. In a copy of the tree, control was made to load `cfg_threshold` from the THRESHOLD register in every cycle, and `make tb-tb_control`, which writes THRESHOLD during a pass, stopped:

```
FATAL: rtl/ctrl/control.sv:744: tb_control.dut: a pass configuration register changed while the pass ran
```

## What remains

Every waived line is a real path between units. The largest groups are the handler's request decode (inputs to 8 levels, outputs to 6), control's pass state machine and read decode (inputs to 10), the issue unit's grant (9), the scheduler's edge queue and loaders (inputs to 9, loader outputs from distributed and block RAM), the result path's replay and frame builder (inputs to 8, outputs from distributed RAM) and the hub's accept (7). The specification (Where the rules leave clk_core short) names the stages for the handler, the hub, the issue unit and the feature sides. Outputs that are still gated with a reset (in the handler, control, datapath, result path, frame FIFOs, flash unit, hub, SDRAM controllers and transmit MAC) need a `rst_next` input like the issue unit's. The MACs and the frame FIFOs share `rst_rx` and `rst_tx` from the reset controller, and a copy would lengthen those resets by a cycle.

## Tests of the changed units

On the tree of 8ac7562 with the testbench change of 859cfd3: `tb_eth` 223 passed, 0 failed; `tb_control` 5611 passed, 0 failed; the issue traces (`make test-issue`) 8 passed, 0 failed; `tb_sdram` 4782 passed, 0 failed; `make lint` 53 modules passed; `pytest tests/tools` 75 passed. The `tb_top` case and the top-level scripts `link_open`, `link_fold`, `core_reset`, `core_reset_pass`, `reset_resume`, `rx_reset`, `tx_reset`, `table_error`, `flash_upgrade`, `sdr_reset`, `sdr_reset_a`, `sdr_reset_b`, `sdr_reset_twice`, `sdr_reset_probe`, `pll_sdr_stop` and `ecc_inject` passed, and so did `tb_top_smoke` (5 passed, 0 failed) under Icarus. The planted fault M002 in the arbiter is still caught by `tb_eth`.

`sdr_reset_a` failed once, with the memory probe accepted at once after the reset of channel A (`memory probe refused 0 times, expected at least 1`). The testbench makes that reset by forcing the channel's reset copy, and the controller's new copy of its own was not forced, so the controller never left its trained state. `tb_top` now forces both copies, and the script passed.

## Not checked

No full place and route was run on this commit, so it is not known how the added registers and slices move the worst clk_core paths. The depth of the arbiter's inputs stays at three levels, because synthesis maps the slices' ready logic that way. The check still counts LUT levels and does not time paths. `make ci` was not run as a whole, so the effect of the check on its wall time is not measured. The other top-level scripts and the planted-fault table beyond M002 were not run.

# Named waivers for release 1.1 (tree of 5f20901)

Release 1.1 added ports to the datapath, the result path and control. On the
tree of 5f20901, 28 of the 65 waivers named their ports by pattern, and the
datapath's input waiver (`u_engine.u_datapath * input 9`) covered every
input of that unit, its four new residual inputs among them. Each waiver now
names one port, and every named port is a port of release 1.0: the port
lists of the waived modules were compared at 41f1796 and at 5f20901 (`git
show`), and only `control`, `score_datapath` and `result_path` differ.
Each depth is one level above the depth found on this tree, the rule that
the file already stated, and never above the depth of the waiver it
replaces. The two SDRAM controllers get a line each in place of the
`g_channel[*]` instance pattern.

| | 5f20901 | Named waivers |
|---|---|---|
| Waiver lines | 65 | 126 |
| Lines with a port pattern | 28 | 0 |
| Lines with an instance pattern | 3 | 0 |
| Report lines waived | 126 | 126 |
| Deep inputs accepted by class | 59 (47 own, 12 configuration) | 59 |
| Units passing | 58 of 58 | 58 of 58 |

`make boundary` on the tree with the named waivers passes every unit. The
depths of the ports added in release 1.1 were listed with
`tools/boundary_check.py --netlist build/boundary/netlist.json --waivers none
--no-classes --max-levels 0` on the netlist of that run, which reports every
input that is not loaded straight into a register:

| Unit | Port | Depth | Result |
|---|---|---|---|
| `u_control` | `cfg_residual_flag`, `cfg_residual_sum`, `cfg_residual_shift`, `cfg_residual_scale`, `cfg_residual_threshold` (outputs) | register | passes |
| `u_control` | `residual_total[63:32]` | 0 | passes |
| `u_control` | `residual_total[31:0]` | 5 | accepted as its own input register (a glue register) |
| `u_datapath` | `residual_shift`, `residual_scale`, `residual_threshold[33:0]` | 0 | passes |
| `u_datapath` | `residual_threshold[35:34]`, `residual_flag_enable` | 1 | passes |
| `u_datapath` | `result_square` (output) | register | passes |
| `u_result` | `result_square[33:0]`, `cfg_residual_flag`, `cfg_residual_shift`, `cfg_residual_scale`, `cfg_residual_threshold` | 0 | passes |
| `u_result` | `result_square[67:34]`, `residual_sum_enable` | 1 | passes |
| `u_result` | `residual_total` (output) | register | passes |

Every new port therefore meets the rule as the RTL stands, and no unit
needed a new register. The read of RESIDUAL_SUM_LOW takes `residual_total`
through five levels from a glue register, which the class of own input
registers allows.

## The named waivers on a bad input

Two scratch copies of the tree were synthesized by the check, and each
netlist was then checked with both waiver files (`--netlist`). In the first,
the datapath's `residual_flag_enable` enters `square_check` through a 69-input
XOR with `result_square`, and control's `cfg_residual_flag` loses its
`boundary_static` attribute, so no class takes the path:

```
  u_engine.u_datapath residual_flag_enable input depth 3: residual_flag_enable to square_check.DI
57 passed, 1 failed
```

The waivers of 5f20901 passed the same netlist (58 passed, 0 failed) and
reported the line as `[waived to depth 9: The scrubber and the next values of
the readies ...]`, which is the pattern that this change removes. In the
second copy, `result_square` of the result path passes through a 68-input XOR
into the port-0 square, and the check failed on `result_square[65:0] input
depth 5`. That synthesis also moved `refetch_done` to two levels, so its
waiver was reported stale there.

## Not checked

With the attribute kept, the same deep `residual_flag_enable` passed,
accepted as a configuration register at depth 3. The configuration class
takes a `boundary_static` copy at any depth, so a deep path behind one of the
pass copies of the datapath, the result path or the scheduler is timed only
by place and route, not by this check. A change of the lanes or the datapath
moves the depths of the datapath's ports, so they must be read again from
`make boundary` after it. The margin of one level is the file's
rule and was not tested against a second synthesis of this tree.

## Named waivers on f271585 and after

The synthesis of the release run on cafbdcf put control's `reg_valid` four
levels deep (the release-1.0 `reg_*` pattern had covered it) and each SDRAM
controller's `capture_running` three levels deep, after the marker line
changed the training's quiet flag. Both are release-1.0 ports and got a named
waiver each (f271585). The replay's registered scrub answers (0773cbb) then
left six result-path waivers of the scrub done, status and data inputs stale,
and that synthesis also left `hub_wr_ready` with no violation, so those seven
lines were removed. `make boundary` on the head passes 58 of 58 units with
122 waiver lines.
