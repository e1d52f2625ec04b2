# Out-of-context timing of the SDRAM controller and the memory hub

Both units miss their out-of-context targets. The controller reaches about
100 MHz against 177 MHz (and against the 133.33 MHz it must run at), and the
hub's core side reaches 34 MHz against 100 MHz (75 MHz needed). Neither unit
is ready for the full design until these are fixed.

## Commands

Synthesis with Yosys 0.69, from `build/sdram/ooc`:

    yosys -p "read_slang rtl/sdram/sdram_ctrl.sv; synth_ecp5 -top sdram_ctrl -nowidelut -json sdram_ctrl.json; stat"
    yosys -p "read_slang rtl/common/sync_bits.sv rtl/common/reset_bridge.sv rtl/common/async_fifo.sv rtl/sdram/mem_hub.sv -G CLIENTS=8; synth_ecp5 -top mem_hub -nowidelut -json mem_hub.json; stat"

Place and route with nextpnr-0.11.1, seeds 1 to 3 side by side for the
controller and seed 1 for the hub:

    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json sdram_ctrl.json --out-of-context --freq 177 --placer static --seed N --report ctrl_seedN.json --timing-allow-fail
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json mem_hub.json --out-of-context --pre-pack hub_clocks.py --placer static --seed 1 --report hub_seed1.json --timing-allow-fail

`hub_clocks.py` holds two lines, `ctx.addClock("clk_core", 100)` and
`ctx.addClock("clk_sdr", 177)`. The allow-fail option is used only for these
unit runs, to read the achieved frequency.

## Controller

The first run gave 60 MHz. The critical path ran from the line queue through
the bank row compare and the command choice into the bank timers, which
took the larger of the old and new wait through an adder (15 ns, 30 LUT
levels). Three changes followed:

- Timers are loaded with constants, and the choice is registered before the
  bank state and timers take it, so a command goes out at most every other
  cycle.
- The command and the write data are registered once more before the pads,
  and the first write word is read from the write buffer by registered
  address.
- The marker of each burst is registered before the return delay line.

| Run | Seed 1 | Seed 2 | Seed 3 | Critical path |
|---|---|---|---|---|
| First version | 60.46 MHz | 58.41 MHz | 62.87 MHz | queue, row compare, command, timer adder |
| Registered choice | 68.44 MHz | | | command choice into bank state |
| Write word by registered address | 97.25 MHz | 105.91 MHz | | command choice, marker |
| Marker registered (last) | 99.02 MHz | 103.21 MHz | 97.94 MHz | offset tap to training compare; command choice to marker |

Report lines of the last run, seed 1:

    Warning: Max frequency for clock 'clk_sdr': 99.02 MHz (FAIL at 177.00 MHz)
    logic  0.21  5.99 Source take_beat_LUT4_Z_D_LUT4_Z.F
    setup  0.00 10.10 Source train_mismatch_TRELLIS_FF_Q.CE

Synthesis of the last version: 1,155 LUT4, 681 TRELLIS_FF, 16 TRELLIS_DPR16X4
(the two-line write buffer), no block RAM. The two remaining paths are the
25-way multiplexer that taps the burst markers at the trained offset, feeding
the training compare, and the command choice itself (head line, bank state,
timers, priority) at about 7 ns. The next step is to precompute the per-bank
hit, conflict and ready flags one cycle ahead, and to replace the offset
multiplexer by a shift register loaded at the offset. This was not done.

## Hub

Synthesis with eight clients: 5,006 LUT4, 1,292 TRELLIS_FF,
56 TRELLIS_DPR16X4, 8 DP16KD (two per FIFO, four FIFOs). An earlier version
kept the tags in flip-flops (7,777 LUT4, 4,492 TRELLIS_FF). Moving them into
LUT RAM gave the figures above.

    Warning: Max frequency for clock  'clk_sdr': 166.22 MHz (FAIL at 177.02 MHz)
    Warning: Max frequency for clock 'clk_core': 34.30 MHz (FAIL at 100.00 MHz)
    Info: Max delay posedge clk_core -> posedge clk_sdr : 1.38 ns
    Info: Max delay posedge clk_sdr  -> posedge clk_core: 1.39 ns

The core-side path runs through about 28 ns of logic. It starts at a
client's acknowledge-order count, passes through the arbiter and the tag
store, then the return-path start and tie rule, and ends in the per-client
credit arithmetic. All of it sits in one cycle. The fix is to register the
grant one cycle ahead of the acceptance, to register the return-path start,
and to update credits and acknowledges from registered events. This was not
done.

The sdr side holds only FIFO logic and reaches 166 MHz against 177 MHz. The
crossing paths reported are the Gray pointers into their first synchronizer
flip-flop (1.38 to 1.39 ns routed).

## Not checked

No run covered the pad cells (`sdram_phy`) or the capture FIFO
(`sdram_capture`) out of context, and none placed the two channels at their
banks. The capture FIFO's slot-to-register path, bounded at one clk_sdr
period in the specification, was not measured.
