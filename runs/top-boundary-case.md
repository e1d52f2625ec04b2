# Tile-boundary case: copy meetings, a fold over a checkpoint, held checkpoint lines

The tile-boundary case (`tests/cases/top_boundary/`, written by
`tools/gen_top_boundary.py`) was run on `tb_top` built from the working tree
of commit 77b5539 with the case and its testbench checks added (Verilator
5.046, built as `make build-tb_top` builds it). Each planted fault was built
in a copy of that tree with only the one RTL line changed, and run with the
same testbench and case.

```
build/test/tb_top.obj/tb_top +top_case=tests/cases/top_boundary +top_script=script_NAME.txt \
  +top_log=build/test/tb_top_boundary_NAME.log
```

## Results

| Script | RTL of the tree | Planted fault | With the fault |
|---|---|---|---|
| `script.txt` | 18 passed, 0 failed; 2 meeting cycles, no start of both tiles in one cycle | Share test without the copy bit (`collides` in `issue_unit` compares the item index alone) | 16 passed, 2 failed: tiles 1 and 2 start on item 37 in one cycle at 1,602,159 ns, and the PASS_END histogram differs from the model's |
| `script_link_overlap.txt` | 19 passed, 0 failed; the link is lost while tile 3 folds and the checkpoint unit waits for the trailer line of checkpoint 2, 163 overlap cycles, and both resumes read a checkpoint written during the next tile's fold | Fold without waiting for the read-out (`fold_go` without `readout_pending` in `result_path`) | 16 passed, 3 failed: 4 markers queued before their checkpoint was written, no resume reads an overlapped checkpoint, 144 of 150 card frames agree with the model (marker of tile 2 where tile 1 was expected) |
| `script_ack_order.txt` | 14 passed, 4 failed (below) | Checkpoint write done on the trailer's last beat, no wait for acknowledges (`checkpoint_unit`) | 17 passed, 1 failed: 5 markers and 1 checkpoint read too early, for example marker 3 queued at 1,640,679 ns with 8 of 17 lines written; every frame agrees with the model |

With the last fault the frames still agree with the model, because each
channel serves its lines in request order and the resume's read of slot 3
waits behind the held writes. Only the count of written lines shows the
fault.

`tb_result_path` was run in Icarus on the same tree, with its hub model
acknowledging checkpoint lines out of order (each channel in order, channel A
often slower) and with `+ack_in_order`:

| RTL | Out of order | In order |
|---|---|---|
| Tree | 164 passed, 0 failed (83 lines acknowledged out of order) | 164 passed, 0 failed |
| Write done on the trailer's last beat | 158 passed, 6 failed | 159 passed, 5 failed |
| Write done on the next acknowledge after the trailer (`acks == LINES \|\| hub_wr_ack`) | 157 passed, 7 failed: the slot is not in memory when its marker arrives, six times | 163 passed, 1 failed: only the flush check, every marker finds its slot written |

The second fault stands for a marker released on the last line's
acknowledgement, which passes while acknowledges come in order.

## Marker numbered after the next tile's fold

`script_ack_order.txt` holds channel A from line 2 of checkpoint 3 for
150 us. Channel B completes its 8 lines meanwhile, as required, but the card
then sends the marker of tile 4 in place of tile 3, before checkpoint 4 is
written:

```
tb_top: channel A held at line 2 of checkpoint 3 at 1632584 ns
tb_top: channel A released after 150.0 us, 0 lines of A and 8 of B completed meanwhile
tb_top: marker 4 queued at 1783865 ns with 0 of 17 checkpoint lines written
host: FAIL at 3069001 ns: link event 4 of tile 3 never came
check_top_run: mismatch at 1784726: run 1, frame 20: marker of tile 4, expected tile 3
check_top_run: FAIL: records per tile [66, 2054, 77, 0, 0] equal the case's [66, 2054, 77, 64, 43]
```

Tile 4 is complete and folds while checkpoint 3 waits for its acknowledges.
The fold sets `checkpoint_tile` and `checkpoint_tile_records` to tile 4 and
raises `checkpoint_pending`. In the cycle of `write_done` of checkpoint 3,
`result_path` loads `marker_tile` from `checkpoint_tile`, which is now 4. The
checkpoint unit is idle in that cycle and `marker_waiting` is not yet set, so
`write_start` of checkpoint 4 fires as well and loads `marker_count` with
tile 4's count (43). Marker 3 therefore leaves as marker 4, before checkpoint
4 is written. A host that kept it would resume at tile 5 from a slot that is
not written. The same run with the hold cut to 5 us sends
marker 3 correctly, and with 20 us and 50 us sends marker 4 again, so an
acknowledge of the last lines that comes later than the fold of a short next
tile is enough.

Fix (commit 2e60918): the result path keeps the tile number and record
count of the checkpoint it starts writing and loads the marker from them
when the write is done, and a checkpoint no longer starts in the cycle the
last one ends. On the RTL of that commit with its own `tb_top` build,
`script_ack_order.txt` passed, as did `script.txt` and
`script_link_overlap.txt` of this case, and the script runs in CI
(`TOP_CASE_SCRIPTS`).

## Not checked

- The hold is applied only to channel A and only from line 2 of one
  checkpoint. A delay of channel B, or of a checkpoint whose lines start on
  channel B, is not tried.
- The copy meetings in `script.txt` are two cycles at one boundary. No
  workload was searched with the cycle model for more.
- The CI case and the longer scripts were run with the two checks that now
  apply to every pass script (no start of both tiles in one cycle, no marker
  or resume read before all 17 lines are written); their results are in the
  verification document.
