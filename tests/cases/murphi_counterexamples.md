# Directed tests from the protocol models

Each case below is a counterexample of the link protocol model or the
tile-boundary pipeline model, numbered as in the protocol models document
(section Counterexamples). A case passes when the design, with every rule in
force, gives the expected outcome. The failure named in each case is what the
model showed with the rule removed, and the testbench should check for exactly
that.

Unless a case says otherwise, the host model uses one sequence counter for
control requests and another for memory writes, keeps one control request
outstanding, drops frames whose run number is not the one of its last accepted
PASS_START or PASS_RESUME, and keeps every accepted record in a set keyed by
(tile, user index, item index). The reference is the Python model's record set
and histogram for the same graph.

## Link protocol cases

### MC1. Recovery takes tile k only after the stop

- Initial state: graph of 3 tiles with 1, 2 and 1 flagged records (threshold
  chosen so that exactly these edges flag), frames limited so that tile 0's
  record and tile 1's first record share the first FLAGS frame. If the frame
  size cannot be lowered, use 127 flagged records in tile 0 and 2 in tile 1.
- Events:
  1. PASS_START, answered OK with run 1.
  2. The testbench drops FLAGS frame 0 (records 0.0 and 1.0) on the wire.
  3. Frame 1 arrives with record 1.1 and marker 0 (count 1). The host holds no
     record of tile 0, so it detects the loss.
  4. The host sends REG_READ STATUS and gets RUNNING.
  5. The host sends PASS_STOP. Frames of run 1 that arrive before the stop
     response (record 2.0, marker 1) are accepted as usual.
  6. After the stop response the host takes k = 0, discards its records of
     tiles 0 and later, and sends PASS_RESUME 0.
- Expected: the resume is answered OK with run 2, no record is accepted twice,
  and after the pass-end frame of run 2 the record set and histogram equal the
  reference.
- Failure shown by the model: a host that takes k and discards at step 4,
  before the stop, accepts record 2.0 of run 1 at step 5 and again in run 2.

### MC2. Control requests have their own sequence counter

- Initial state: card after a core reset, pass state IDLE.
- Events:
  1. REG_WRITE THRESHOLD with sequence number s.
  2. 65,535 MEM_WRITE frames (the full 64 MB graph load is 65,536 writes of
     1 KB), numbered by the memory-write counter.
  3. PASS_START with control sequence number s + 1.
- Expected: PASS_START is executed (response opcode 0x90, state RUNNING, run 1).
- Negative check: send PASS_START with sequence number s instead (what one
  shared 16-bit counter gives after 65,535 writes). The card must answer with
  the kept REG_WRITE response (opcode 0x81) and stay IDLE. The host model must
  flag this response as answering another request.

### MC4. A stop flushes the frame builder

- Initial state: pass running with a loose threshold (every edge flagged), the
  frame builder holding a partial frame of tile k + 1 records.
- Events: the host drops one FLAGS frame, detects it at the next marker, sends
  STATUS, PASS_STOP, then PASS_RESUME k for the first tile k whose marker it
  lacks.
- Expected: no FLAGS frame of the stopped run follows the PASS_STOP response,
  the first frame of the new run has frame number 0 and the new run number, and
  the final record set equals the reference with no duplicate.
- Failure shown by the model: a partial frame kept across the stop is sent
  under the new run number and its records are accepted twice.

### MC5. A retried control request is answered from the kept response

- Initial state: pass state STOPPED after a stop, checkpoint k - 1 written.
- Events: send PASS_RESUME k, drop its response on the wire, resend the same
  frame (same sequence number) after the host timeout.
- Expected: both responses are identical (state RUNNING, run r), RUN in
  PASS_INFO is r, and the flag frames carry run r.
- Failure shown by the model: a card that executes the retry increments the run
  number twice, and every frame of the pass is dropped by the host.

### MC6. Resume k reloads checkpoint k - 1

- Initial state: pass running, markers 0 and 1 received.
- Events: link loss in tile 2 (PHY link down for 10 us), reconnect, STATUS
  shows INTERRUPTED, PASS_RESUME 2.
- Expected: the pass-end frame's histogram and counters equal the reference
  exactly (tiles 0 and 1 counted once).
- Also run PASS_RESUME with k equal to the tile count in DONE after dropping
  the pass-end frame: the card sends the pass-end frame again with a new run
  number and the same histogram.

## Tile-boundary cases

These cases need three testbench controls: a per-channel delay on SDRAM write
completion, host memory writes to the other feature image at line rate (to keep
the hub busy and delay checkpoint lines), and a stuck bit forced on a feature
buffer read port. ECC_INJECT corrupts a stored bit once and the scrubber's
write removes it, so it gives the transient cases only.

### MC3. Marker waits for every checkpoint line

- Initial state: pass of at least 2 tiles.
- Events: when checkpoint 0 is written, delay every write completion of
  channel A by 2,000 core cycles and let channel B complete at once. Drop the
  link (PHY link down) as soon as marker 0 reaches the host.
- Expected: marker 0 leaves the card only after all 17 lines of checkpoint 0
  are acknowledged, on both channels. After the reconnect, PASS_RESUME 1 gives
  a final histogram equal to the reference.
- Failure shown by the model: a marker released on the acknowledgement of the
  last line written (channel B) reaches the host while checkpoint lines on
  channel A are still queued.

### MC7. Counters are kept per parity

- Initial state: tile 0 of 2 edges (one flagged), tile 1 of 1 edge (flagged).
- Events: delay checkpoint 0's readout with host writes at line rate so that
  tile 1's only edge finishes while checkpoint 0 is read out of the totals.
- Expected: checkpoint slot 0 reads edges scored 2 and records flagged 1, slot
  1 reads 3 and 2 (read both with MEM_READ after the pass).
- Failure shown by the model: counters updated directly in the totals put
  tile 1's edge into checkpoint 0.

### MC8. Fold of tile k + 1 waits for the readout of checkpoint k

- Initial state and events as in MC7.
- Expected: checkpoint slot 0's 256 bins sum to 2 (tile 0 only), slot 1's to 3.
- Failure shown by the model: tile 1 folded before checkpoint 0's histogram
  lines are read out puts its count into checkpoint 0.

### MC9. Tile k + 2 waits for the fold of tile k

- Initial state: 4 tiles of 2, 1, 2 and 1 edges, the flag queue not limiting.
- Events: hold checkpoint 0's readout (hub busy with host writes) while tile 1
  finishes and tile 3's copy and edges are ready.
- Expected: no edge of tile 3 starts before tile 1 is folded. Checkpoints 1, 2
  and 3 each equal the reference totals of their tiles.
- Failure shown by the model: tile 3 results enter the parity-1 delta half
  while it still holds tile 1.

### MC10. Pending markers are reserved in the flag queue

- Initial state: every edge flagged, the link slowed so the flag queue sits at
  its limit.
- Events: let a tile's last edge be the last of the results in flight when the
  queue has exactly as many free entries as results in flight.
- Expected: every record and every marker arrives, and the issue unit stalls
  instead.
- Failure shown by the model: without the marker in the reservation, a record
  finds the queue full.

### MC11. The hub reads only against reserved room

- Initial state: tiles far shorter than one block load (for example 4 tiles of
  1 or 2 edges), a feature refresh at line rate.
- Events: run the pass with edge fetch free to request the next tile's line.
- Expected: the pass completes. Edge fetch never has a line in flight while
  the edge queue lacks room for it.
- Failure shown by the model: tile 2's edges wait in the edge queue for copy 0,
  tile 3's edge line sits at the head of the read-data FIFO, and the loader's
  line for copy 0 waits behind it for ever.

### MC12. A copy is reloaded only after every edge of its tile finished

- Initial state: 3 tiles, the loader ready to load tile 2's block into copy 0.
- Events: inject a double-bit error (ECC_INJECT, two bits of one word) into a
  word that tile 0's last edge reads, so that the edge is poisoned after every
  edge of tile 0 has started.
- Expected: copy 0 is reloaded only after the refetch has been written and the
  replayed edge has finished. Tile 0's score for that edge equals the
  reference.
- Failure shown by the model: a copy freed once every edge has started is
  reloaded while the refetch for tile 0 is pending.

### MC13. A stuck word is read through the corrector

- Initial state: one stored item word with a stuck bit, forced on the read
  port of its bank so that it reads wrong after every scrub.
- Events: run a pass in which one edge reads that word.
- Expected with a single stuck bit: the edge is poisoned, scrubbed, replayed,
  poisoned again and then scored with the corrected word. Its score, the
  histogram and ECC_CORRECTED and REPLAYS match the reference, and the marker
  arrives.
- Expected with two stuck bits in the word: after the refetch and one replay
  the pass ends in FAILED with error code 3.
- Failure shown by the model: replaying the poisoned edge again after every
  scrub never completes the tile, and neither the marker nor FAILED is reached.
  The corrected read is not built in this image, so this case fails on the
  current RTL.
