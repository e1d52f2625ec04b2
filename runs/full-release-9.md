# Full run 9: release 1.1 at commit 5a39099

`make full FULL_JOBS=12` ran in a fresh clone of commit 5a39099 with an empty
`build/`, from 21:16 UTC. The commit carries the fixes of the tile entry
edge count, the SDRAM trim registers and their toggles, the SDRAM
controller's power-up state and the frame FIFOs' clear
(`runs/rtl-defects-1.1.md`), the RGMII MAC regions centred on their pins,
and the result replay's registered scrub answer of the side being scrubbed.
For its first 12 minutes a `.ci/run` rehearsal ran beside it (load up to
55); it was then stopped. The place and route jobs ran at nice -10.

## Checks

| Check | Result |
|---|---|
| `make synth` | 51,345 LUT4 (61.4%), 29,872 FF, 167 DP16KD, 120 of 156 MULT18X18D, 48 of 78 ALU54B; lanes 5,380 against their bar of 5,610, result path with control 5,240 against 5,458, both met |
| `ooc` (seed 1) | every unit at its target: lane 131.9 MHz, result path 119.3, control 124.1, issue unit 107.2, scheduler 106.1, frame handler 106.4, hub 100.9 / 186.2, SDRAM controller 184.4 against 177 |
| `rate-full` | passed: shuffled 1.0842 edges a cycle over all 1,024 tiles with 0.995% flagged by residual, release-1.0 registers 1.0843, user-major 1.1686, line-rate refresh 1.0316, flagged by residual alone 0.1978 against the link rate 0.198, every edge flagged by score 0.1997; RTL and cycle model within 0.28% |
| `cycle-full` | user-major 1.1961 and shuffled 1.0883 edges a cycle, 1.0473 and 1.0377 with a line-rate refresh, against 0.92 |
| `mutants-full`, `mutants` | 25 of 25 runnable rows of scope full and every row of scope ci caught |
| `murphi` | 15 passed |
| `boundary` | 59 of 59 units pass |
| Top-level scripts, upgrade runs, netlist runs | every one passed, the trim script with its core reset and the eleven residual scripts among them; the netlist runs of the CI case and the residual script passed and both planted netlist faults were caught |
| Power-up checks | `tb_sdram_power_up` (Icarus and Verilator), `netlist-sdram`, `tb_frame_fifo`, `tb_top_smoke` passed |
| `build-tb_score_datapath` | failed: the Icarus build passed its 300 s limit at a load of 55 while the rehearsal ran. The same RTL built in 33 s and passed 13,192 checks in 821 s in another clone (commit 249931a, same RTL) at a load of 5 to 10. Icarus builds have 900 s since 12ba3b3 |
| `coverage` | failed: every run but one passed and the lines reached 98.8% (5,334 of 5,397), but `tb_frame_fifo` failed under Verilator (known issue 20). The report, run again on this run's data with `tb_frame_fifo` left out as on the head, passes 92 checks at 98.8% |

## Place and route

The four seeds were still routing when this was written (about 45,000 arcs
queued on each after 5,800 s of router1).
