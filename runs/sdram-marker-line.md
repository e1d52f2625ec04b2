# Channel B's marker line on clk_sdr

In the fifth release run (commit 41f1796, `runs/full-release-5.md`) every
seed met every clock, and the least slack of the run was 0.119 ns on clk_sdr
of seed 3 (135.48 MHz against 133.33). The path ran inside channel B's
controller, from the registered new marker to the marker line:

```
clk-to-q 0.460  new_mark_q[2]                         (121,28)
routing  3.572  net new_mark_q[2]                     (121,28) -> (114,81)
logic    0.208  entering[2] of the tap                (114,81)
routing  1.229                                        (114,81) -> (114,69)
logic    0.208  flush clear of the tap                (114,69)
routing  1.348                                        (114,69) -> (114,84)
setup    0.356  marks[] LSR                           (114,84)   total 7.381 ns
```

Seeds 1 and 4 had the same worst clk_sdr path (6.69 to 7.38 ns over the
three seeds, 3.48 to 4.18 ns of it on one net). The README's statement that
no clk_sdr path crosses the die does not hold for this one.

## Cause

The marker enters the line at the tap given by the trained offset, so the
registered new marker drives the entry logic of every one of the 25 taps.
On seed 3 the rest of channel B's controller takes two places along the
right edge, because its pins span rows Y9 to Y86:

| Logic | Rows |
|---|---|
| Command queue, bank state, timers, trainer, `new_mark_q` | Y7 to Y39, beside the command pads (RAS and CAS at Y28) |
| Request FIFO block RAMs | Y46 |
| Beat logic, hub beats and acknowledges, return slice | Y60 to Y74 |
| Return FIFO block RAMs | Y70 |
| Capture FIFO slots | Y32 to Y37 and Y69 to Y75, beside the two halves of the data pads |
| Marker line (`marks`, 271 cells) | Y62 to Y91 |

The line's only output, tap 0, feeds the beat logic, which pairs the
capture FIFO's words into hub entries for the return FIFO at Y70. Its other
inputs are the return path's own flush copies (Y54 to Y81) and the offset
select (Y69 to Y80). Every pull on the line is therefore towards the return
FIFO and the lower data pads, while the command choice that forms the
marker is pulled towards the command pads. The registered marker sat with
the command choice, and the one net from it to every tap spanned about 55
rows, followed by two LUTs and the tap's synchronous clear.

## Fix

The marker is now registered a second time, in `entry_mark`, whose only
loads are the taps' entry logic. It enters the line one tap lower, so the
cycle in which every marker leaves tap 0 and the trained offset are the same
as before, and the line is one tap shorter. `entry_mark` takes the flush
clear of the tap it replaces. The idle flag that gates an offset or trim
change is split in two, one register for the line and `entry_mark`, beside
them, and one for the marker just handed over, beside the command side, so
no idle term crosses twice.

The marker now crosses from the command side in two hops, `new_mark_q` to
`entry_mark` with at most one LUT (the flush clear), and `entry_mark` to the
taps with the two LUTs and the clear of the old path. Where `entry_mark` is
placed decides which hop is long, and the placer is free to put it beside
either end (see the placement trial below).

Out of context on seed 3 the first version of the change left the
controller at 175.7 MHz against 177, on the command intake (`hub_push`
through `cmd_ready` into the reset of the write beat count, six LUTs, the
same endpoint as seed 2's worst path before the change). The beat count is
now held at zero while no line is collected and counts the buffer writes,
which it read only while a line is collected, so `cmd_ready` no longer
reaches its reset. That version is the one committed.

## Checks

A marker a cycle early or late is trained away: training picks the offset at
which the data compares, so every data check of `tb_sdram` passes with it.
`tb_sdram` now times every read entry at its READ command at the pads
(offset + 3 cycles, then one every two cycles) and every acknowledge at the
line's second WRITE (offset + 2), and requires every read burst that no
flush or reset meets to return four entries on time or none.

| Run | Offset at 0.3 ns | Data mismatches | Result |
|---|---|---|---|
| Release 1.0 controller, new testbench | 9 | 0 | 28,217 passed, 0 failed |
| Committed controller | 9 | 0 | 28,217 passed, 0 failed |
| Copy with the marker one cycle early (`new_mark_q` into the entry tap) | 10 | 0 | 11,409 passed, 15,953 failed |
| Copy with the marker one cycle late (a third register before the entry tap) | 8 | 0 | 11,145 passed, 16,040 failed |

Both faulty copies fail on every entry and acknowledge and on nothing else.
They were run from scratch copies and are not in the tree.

The committed controller was also run in lockstep with the controller of
release 1.0 in a scratch copy of `tb_sdram` with all four board delays
(`BOARD_DELAYS=4`): both took the same inputs, and every output port,
`offset`, `ready` and the pad outputs included, was compared at every falling
clk_sdr edge. None differed in 257,691 cycles, and the run passed 40,743
checks. The lockstep testbench is not committed, because it needs the old
controller's source.

## Out of context

`UNITS=sdram_ctrl OUT=... SEED=N flow/ooc.sh` with the package and RTL files
of `make ooc`, target 177 MHz.

| Seed | 5f20901 | Second register only | Committed | Worst path, committed |
|---|---|---|---|---|
| 1 | 192.9 | 206.2 | 188.1 | bank state into `next_pre_ok`, 5.32 ns |
| 2 | 184.2 | 192.3 | 180.7 | write data out of the write buffer into `sd_dq`, 5.53 ns |
| 3 | 198.8 | 175.7 (miss) | 192.6 | write data into `sd_dq`, 5.19 ns |

LUT4 went from 1,139 to 1,126, carry cells stayed at 85 and flip-flops went
from 939 to 940 (six new, five of the removed tap). The out-of-context run
has no pads, so it places the controller in one lump and never shows the
long net. It shows only that the change costs no margin inside the unit.

## Placement trial

The branch's netlist (release 1.1 with this change, `flow/synth.sh`) was
placed on seed 3 with the floorplan of the tree and `--no-route`, and
`tools/placed_paths.py` estimated the worst paths of the placed design. The
same placement of the tree without the change was stopped to free cores for
the top-level runs, so the trial has no baseline of its own, and its
figures use round cell delays (the old path was estimated at 9.97 ns on
seed 3 of the release run and routed at 7.38 ns).

| Channel | `new_mark_q` | `entry_mark` | `marks` | Worst estimate into the line |
|---|---|---|---|---|
| A | X5-X6, Y50-Y56 | X11-X16, Y50-Y64 | X3-X15, Y51-Y78 | 7.36 ns, `entry_mark` (X11/Y50) to a tap's clear (X9/Y78) |
| B | X119-X124, Y45-Y54 | X121, Y59 | X111-X124, Y65-Y90 | 7.35 ns, return flush copy (X122/Y57) to a tap's clear (X118/Y84) |

On channel B the entry register sat between the two sides and no path from
the new marker was among the 40 worst clk_sdr estimates (the 40th is
7.10 ns). On channel A the placer kept one `entry_mark` bit beside the
command side, so the long route moved behind the new register and the path
kept its two LUTs. The worst clk_sdr estimate of the trial was not in a
controller (9.07 ns, channel A's return FIFO handshake into the return
slice's ready).

The change therefore shortens the path only where the placer puts the entry
register among its loads. A floorplan region for each marker line and its
entry register, beside the channel's return FIFO, would force that:

```
    ("marker_line_a", (2, 58, 18, 88), ("u_engine.g_channel[0].u_ctrl.marks", "u_engine.g_channel[0].u_ctrl.entry_mark")),
    ("marker_line_b", (108, 58, 124, 88), ("u_engine.g_channel[1].u_ctrl.marks", "u_engine.g_channel[1].u_ctrl.entry_mark")),
```

The same netlist and seed, placed with these two regions added to a copy of
the floorplan script, had no path from `new_mark_q` or `entry_mark` among
the 40 worst clk_sdr estimates of either channel. Its worst clk_sdr
estimate (8.87 ns) was channel A's PLL phase-port sequencer, placed at X85
beside the shared phase port and 68 columns from the trainer that drives it.
That path was not examined further, and the region trial was not routed.

## What a full run must confirm

The whole design was not routed with this change. `make full` must show:

- that channel B's marker line is no longer the worst clk_sdr path of any
  seed, and that the route from `new_mark_q` to `entry_mark` has positive
  slack on every seed
- the next clk_sdr paths between channel B's command side and its return
  path, which still cross in one cycle with one or two LUTs: the line's
  idle flag into `quiet_q`, the trainer's verdicts into `offset_select` and
  the training compare into the trainer
- the least clk_sdr slack of all four seeds, for known issue 1

## Other runs

`tb_top` (CI script), `board_0.3`, `board_2.5`, `sdr_reset_b` and
`core_reset` passed on this change, from one Verilator build. `make
lint-sdram_ctrl` and the document check passed.

## Not checked

The rest of `make ci` (the other top-level scripts, `tb_rate`,
`tb_upgrade`, the netlist runs, `make boundary` and the planted faults) was
not run. No routed run of the whole design was made, and the placement
trial covers one seed without a baseline.
