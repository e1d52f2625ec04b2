# Out-of-context timing of the result path

The result path (`result_path` with `histogram`, `flag_queue`,
`checkpoint_unit`, `frame_builder`, `result_replay` and `result_ram`) runs on
clk_core at 75 MHz, so its out-of-context target is 100 MHz. The final
netlist meets it on seeds 1 to 3.

## Commands

```
yosys -p "read_slang --top result_path rtl/common/sddmm_pkg.sv rtl/core/result_ram.sv \
  rtl/core/histogram.sv rtl/core/flag_queue.sv rtl/core/checkpoint_unit.sv \
  rtl/core/frame_builder.sv rtl/core/result_replay.sv rtl/core/result_path.sv; \
  synth_ecp5 -top result_path -nowidelut; stat; write_json result_path.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json result_path.json --out-of-context \
  --freq 100 --placer static --seed N --report reportN.json --timing-allow-fail
```

Yosys 0.69 and nextpnr-ecp5 were run with seeds 1, 2 and 3 side by side. The
achieved frequency is read from the `fmax` field of each report.

## Cause and fix

The first netlist reached 78.5 and 80.0 MHz (seeds 1 and 2). The block RAMs
had no output register, and a DP16KD output takes 5.05 ns from the clock.
The worst path ran from a flag queue block through the frame builder's word
multiplexer to the pass-end flag:

```
clk-to-q  5.05  5.05 Source queue.g_bank[0].bank.memory.0.1.DOB7
...
setup     0.00 12.74 Source builder.end_pending_TRELLIS_FF_Q.DI
6.71 ns logic, 6.03 ns routing
```

Every result path RAM now registers its read data in fabric, so data follow a
read by two cycles. The delta update forwards from the two updates before it,
the checkpoint unit waits a cycle longer for each bin, and the frame builder
has a second pipeline stage and an 8-word output FIFO. After this change seed
1 reached 98.5 MHz, with the worst path from the forwarding compare of the
delta update through the increment into the block's write data. The compare
was moved a cycle earlier into a register.

| Netlist                                | Seed 1 | Seed 2 | Seed 3 |
|----------------------------------------|-------:|-------:|-------:|
| Block outputs unregistered             |  78.47 |  80.01 | not run |
| Read data registered in fabric         |  98.54 | 100.35 | 104.22 |
| Forwarding compare a cycle earlier     | 105.42 | 112.22 | 106.18 |

Figures are MHz for clk_core. The worst paths of the final netlist are control
fan-out (the run mode and the flag queue's marker count) into the frame
builder and the replay queue RAM, with 6.3 to 7.5 ns of routing in 8.9 to 9.5
ns.

## Utilization

Final netlist, Yosys `stat` and the nextpnr report of seed 1:

| Resource         | Used |
|------------------|-----:|
| LUT4             | 3,311 |
| CCU2C            |   425 |
| TRELLIS_FF       | 2,641 |
| TRELLIS_DPR16X4  |    92 |
| DP16KD           |     9 |
| MULT18X18D       |     0 |

The 9 DP16KD are the totals, four delta halves and four flag queue blocks. The
result path document gives the reason for the count.

## Not checked

The unit is not yet in `flow/ooc.txt`, so `make ooc` does not run it. Timing
inside the full design was not run.
