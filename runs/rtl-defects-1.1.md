# Four RTL defects, the trim toggles and the MAC regions

Each defect below got a test that was run on the RTL before its fix and
failed, and on the fixed RTL and passed. "Before" is the RTL of 89ebfd9
unless a row says otherwise. The fixes are in the commits named; the layout
run that carries all of them is `runs/full-release-9.md`.

| Defect | Test | Before | After | Fix |
|---|---|---|---|---|
| Tile entry count 1,048,577 to 2,097,151 scored | `tb_tile_scheduler`, six two-tile count cases | 11 checks failed: counts 1,048,577, 1,572,864 and 2,097,151 gave no error and tile 1 was released; at 2,097,151 it was released and never fetched | 504,050 passed | 506c52b |
| Trim registers show the last write, and a repeated write is dropped | `top-trim` (`script_trim.txt`) | 4 host checks failed: the reads after training gave 0x00020800 and 0x00020900, the write of 0 to A was ignored, B's trim after its training request was wrong | passed | 99638f5 |
| The same, at the unit | `tb_control` trim checks, run on copies of `control.sv` with the old faults put back | reading the written trim: 3 checks failed; a trim write sent only on a change: 1 failed | 5,683 passed | 99638f5 |
| A core reset clears the core's trim and training toggles, which the clk_sdr side keeps | `top-trim`, core reset after an odd number of trim writes on A and training requests on B | on 42f1042: 12 passed, 4 failed; SDRAM_A_TRIM never read 0x00020015 again, both channels stayed not ready, and the pass that follows never started | passed | 9c285fd |
| SDRAM power-up wait taken from a state the reset did not set | `tb_sdram_power_up` (Icarus, nine controllers) | 89 passed, 10 failed | 99 passed | 9ed4332, e58872d |
| | `tb_sdram_power_up_verilator` (64 random power-up states) | 693 passed, 11 failed | 704 passed | 9ed4332 |
| | `make netlist-sdram` (four-state run of the controller's generic netlist) | 1 passed, 8 failed | 11 passed | 9ed4332, e58872d |
| Receive FIFO clear taken from a stale acknowledge | `tb_frame_fifo` (six receive and four transmit FIFOs, far clock started 20 to 150 us late) | 13 passed, 29 failed | 36 passed | 031e2f0, 8cf3593 |
| MAC regions away from their pins | `tests/tools/test_floorplan.py` | the committed-regions test failed: receive region centred at X88 against pins at X71 to X80, transmit pins X51 to X56 outside X28 to X52, neither comment giving the pin columns | 2 passed | 89ebfd9 |

## SDRAM controller

On 89ebfd9 the `powered` flag loaded whenever `init_state` read INIT_DONE,
also while the reset was held, and the reset chose its start state from the
flag. Units 5 and 11 of the 64 random units precharged 26 ns after the
release instead of 200 us. In the four-state netlist the unknown state made
the flag unknown, and the command pins stayed unknown for 394 cycles.
Commit 9ed4332 loads the flag only outside reset.

That left one failure in both Icarus runs: `sd_ba` and `sd_addr` were
unknown for one cycle after every release of the reset, during a NOP,
because `command_bank_q` and `command_addr_q` were loaded only outside
reset (`tb_sdram_power_up` 90 passed, 9 failed; `netlist-sdram` 10 passed, 1
failed). Commit e58872d clears both in the reset.

The netlist run needed `dffunmap`. A flip-flop written as `if (enable)`
holds its value when the enable is unknown, and without it the netlist run
passed on 89ebfd9.

## Frame FIFOs

On 89ebfd9 each receive FIFO offered old words as soon as RXC started, and
both real frames were counted as overflowed and bad. With the acknowledge
left high and the request synchronizer at 00 (unit 3), no clear took place
at all and `frames_bad` read 3,215,976,063. Commit 031e2f0 raises the clear
request only after the acknowledge has been seen low, and gives the receive
side's handshake registers their configuration value.

The transmit FIFO passed on 89ebfd9, because its transmit side powers up in
reset and reports busy on the first clk_tx edge. Reading the RTL showed one
hole the testbench cannot reach: a stale acknowledge falling and busy rising
on the same clk_tx edge cross in two synchronizers, and if they resolve a
cycle apart the write port is ready for one cycle while the transmit side is
in reset. Commit 8cf3593 starts the transmit side busy and not
acknowledging, as configuration leaves it. No run skews the synchronizers,
so that case is closed by reasoning only.

## Trim toggles

The core's trim and training toggles were cleared by a core reset while the
clk_sdr side kept its copies, so after an odd number of trim writes a core
reset set trim 0 (outside channel A's eye at the CI board delays), and
after an odd number of training requests it started a training. Commit
9c285fd keeps the toggles through a core reset, as the flash engine already
did with its own.

## Not run

The top-level four-state run with RXC starting 65 us after the reset was
not written; the unit benches start the far clocks 20 to 150 us late
instead. The edge count defect has no top-level script, because a bad count
takes the same error path as the bad item block of `script_table_error`.
