# Out-of-context timing of the Ethernet unit

Each module of the Ethernet unit was synthesized on its own and placed and
routed out of context on the LFE5U-85F, speed 7, CABGA554, seeds 1 to 3. The
125 MHz units (clk_rx, clk_tx) are held to 166 MHz and the 75 MHz units
(clk_core) to 100 MHz. The dual-clock FIFOs get one constraint per clock from
a pre-pack script (`ctx.addClock("clk_rx", 166)`, `ctx.addClock("clk_core", 100)`,
and `clk_tx` at 166 for the transmit FIFO).

```
yosys -p "read_slang <sources>; synth_ecp5 -top UNIT -nowidelut -json UNIT.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json UNIT.json --out-of-context \
  --freq F --placer static --seed N --report report.json --timing-allow-fail \
  [--pre-pack clocks.py]
```

nextpnr refuses I/O cells out of context, so `rgmii_rx` and `rgmii_tx` were
run on copies in which IDDRX1F and ODDRX1F are replaced by fabric flip-flops
(`sed s/IDDRX1F/ooc_iddr/`). These figures cover the fabric logic behind and
in front of the I/O registers. The pin-to-register timing of RGMII belongs to
the full design and was not run here.

## Results

Figures in MHz, read from `fmax` in the nextpnr report, with Yosys 0.69 and
nextpnr 0.11.1.

| Module | Clock | Target | Seed 1 | Seed 2 | Seed 3 | LUT4 | FF | CCU2C | EBR |
|---|---|---|---|---|---|---|---|---|---|
| rgmii_rx | clk_rx | 166 | 181.1 | 184.8 | 182.1 | 119 | 124 | 18 | 0 |
| rgmii_tx | clk_tx | 166 | 167.1 | 171.9 | 175.2 | 153 | 106 | 10 | 0 |
| rx_frame_fifo | clk_rx | 166 | 188.3 | 178.7 | 176.8 | 345 | 387 | 69 | 2 |
| rx_frame_fifo | clk_core | 100 | 123.8 | 125.0 | 118.9 | | | | |
| tx_frame_fifo | clk_tx | 166 | **165.4** | **164.9** | **164.2** | 78 | 166 | 23 | 1 |
| tx_frame_fifo | clk_core | 100 | 196.6 | 199.0 | 181.6 | | | | |
| frame_handler | clk_core | 100 | 106.2 | 108.3 | 112.8 | 1,026 | 794 | 322 | 2 |
| tx_arbiter | clk_core | 100 | 314.4 | 280.6 | 272.8 | 118 | 54 | 0 | 0 |

`rx_frame_fifo` also holds 9 TRELLIS_DPR16X4 for its output queue. Every
block RAM was inferred as DP16KD.

## Fixes on the way

The first runs (seed 1) missed three targets.

| Module, clock | First run | Cause | Fix | Now (seed 1) |
|---|---|---|---|---|
| frame_handler, clk_core | 97.9 | End line of a memory access added and compared with five regions in one cycle | End line and end address registered in a new MEM_RANGE state | 106.2 |
| rx_frame_fifo, clk_rx | 121.5 | Gray-to-binary conversion of the read pointer as an 11-LUT chain, then the room check | Each bit reduced on its own, conversion registered, room check registered with two words in hand | 188.3 |
| tx_frame_fifo, clk_tx | 149.1 | Last flag from the block RAM output through two LUTs into the read state | Last flag taken from the output register, reads wait out the arrival cycle | 165.4 |

## Unmet

`tx_frame_fifo` on clk_tx stays 0.4 % to 1.1 % under 166 MHz on all three
seeds. The remaining path is the block RAM output straight into a flip-flop:

```
clk-to-q  5.05  5.05 Source ram.0.0.DOB16
routing   1.02  6.06 Net ram_q[34] (62,46) -> (62,48)
setup     0.00  6.06 Source rd_last_TRELLIS_FF_Q.M
```

The 5.05 ns is the clock-to-output of a DP16KD without its output register,
and Yosys always maps block RAM with REGMODE NOREG. Closing it needs a
directly instantiated DP16KD with REGMODE OUTREG and one more cycle of read
latency, which the transmit read side absorbs only with a second prefetch
word. The path meets the 125 MHz clock itself with 1.9 ns to spare.
