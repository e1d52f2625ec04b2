Protocol models
===============

Two Murphi models check the rules of the design that are about order and
replay rather than arithmetic. The link protocol model (``formal/murphi/link.m``)
holds the host, the card and the two directions of the Ethernet link, and
checks requests, retries, flag frames, markers, link loss, stop and resume. The
tile-boundary pipeline model (``formal/murphi/tile_pipeline.m``) follows the
result path cycle by cycle across tile boundaries, with the issue unit, the
lanes, ECC replay, the delta histograms and counters, the checkpoint write,
the buffer copy hand-over and the memory hub's credits. Both are written at the
smallest sizes at which requests collide, and both must finish within five
minutes.

Every rule a model relies on is one the specification or the host interface
states, and the decisions that the models forced are listed under
`Decisions`_. Each counterexample is kept as a planted-fault copy in
``formal/murphi/bad/`` that the run script expects to fail, and as a directed
test in ``tests/cases/murphi_counterexamples.md``.

Running the models
------------------

You run both models and every planted fault with::

    make model

or directly with ``formal/murphi/run.sh``. The script translates each model
with rumur, builds the verifier with ``cc -O2 -mcx16`` into ``build/murphi/``,
and runs it under a 1,200 s limit (the link model needs about 280 s on four
idle threads). A model passes only when the verifier exits
with code 0, prints ``No error found.`` and prints its state count. A
planted-fault copy passes only when the verifier reports one error whose text
contains the message on the copy's ``-- expect:`` line. A missing tool, a
translation or build error, a time-out or an unparsed log is a failure. The
script also refuses a copy that differs from its model in more than 30 lines,
so a copy cannot drift away from the model it tests. ``MURPHI_THREADS`` sets
the verifier's thread count (4 by default).

The verifiers are built with ``--deadlock-detection off``. Deadlock is covered
by the liveness property of each model instead, which is stronger: from every
reachable state the good end must still be reachable.

Every model also carries ``cover`` properties for the collisions it exists to
reach. Rumur reports a cover that is never hit as an error, so a model that
has been cut down until it no longer reaches a case fails instead of passing
vacuously.

The figures below come from one run of ``formal/murphi/run.sh`` with rumur
v2025.02.02, GCC 12.4 and 4 verifier threads. The whole script, with the 13
planted faults and the C builds, took about 6 minutes.

=====================  ============  ===============  ==========
Model                  States        Rules fired      Time
=====================  ============  ===============  ==========
Link protocol          5,632,706     20,853,381       82 s
Tile-boundary          96,139        692,372          56 s
=====================  ============  ===============  ==========

Every planted fault failed with its expected message in the same run. The
stuck-word copy took 59 s, because its failure is a liveness violation that is
found only after the whole state space. The others failed within 1 s.

Link protocol model
-------------------

Design
~~~~~~

The host and the card exchange messages over two bounded FIFO channels, one
for each direction. A channel delivers in order. Any single message in flight
can be lost, and a link loss empties both channels at once. When the card sees
the link drop while it is running, it flushes its frame builder and enters
INTERRUPTED. A message that its receiver does not expect in its current state
is a model error.

The host writes a register, streams the memory writes of the graph with up to
two outstanding, waits for all their acknowledgements and starts the pass.
During the pass it streams one memory write to the other feature image. It
keeps one control request outstanding and resends it unchanged when the
response is lost. Control requests are numbered by their own counter and
memory writes by theirs.

The card answers a control request whose sequence number equals the kept one
from the kept response, and executes any other. Memory writes are executed and
acknowledged every time, and a write to the pass's regions while RUNNING is
answered with REGION_BUSY. While running, the card emits the records of its
tiles in order and closes tile k with a marker once all its records are out.
Records of tiles k + 1 and k + 2 may enter the frame builder before marker k.
A frame closes at its record limit or at a marker, and carries the run number
and a frame number that restarts at zero in each run. After the last marker
the card sends the pass-end frame with the histogram and enters DONE. The
histogram is modelled as the number of times each tile has been folded into
the totals, and a resume to tile k reloads the checkpoint of tiles 0 to
k - 1.

The host keeps a frame only if its run number is the one returned by its last
accepted start or resume. It detects a lost frame by a gap in the frame
numbers, a marker whose record count differs from the records it holds, a
marker that arrives while an earlier one is missing, or a pass-end frame that
arrives while a marker is missing. It then recovers in this order:

1. Read STATUS.
2. If the card is RUNNING, send PASS_STOP and wait for its response.
3. Take the first tile k whose marker has not arrived, and discard the records
   of tiles k and later.
4. Send PASS_RESUME k, and take the run number of its response.

The host's flag timeout fires only when the card has stopped sending and no
frame is on its way. It reads STATUS and recovers as above unless the card is
running. An earlier timeout only adds a STATUS read that shows RUNNING, or a
resume that a lost message also reaches.

Sizes
~~~~~

==================================  ===================================
Parameter                           Value
==================================  ===================================
Tiles                               3
Flagged records per tile            1, 2, 1
Records per flag frame              2
Channel depth, each direction       2 messages
Sequence numbers                    modulo 4
Graph writes, refresh writes        2, 1 (2 outstanding at most)
Link losses                         2 at most
Single lost messages                2 at most
Run numbers                         7 at most (a model bound, checked)
==================================  ===================================

Two records per frame let records of two tiles share a frame, and a tile of
two records fills a frame without its marker. Two losses of each kind let a
loss hit a retry or a recovery that another loss caused.

Properties
~~~~~~~~~~

=====================================  =================================================
Property                               Meaning
=====================================  =================================================
No unexpected message                  Every receive path ends in a model error for a
                                       message its state does not expect
Executed once                          A control request is never executed twice, and a
                                       response always answers the request outstanding
No refused write                       The host never sees REGION_BUSY, since it never
                                       writes a pass region during a pass
Record once                            No record is accepted twice, and none after its
                                       tile's marker
Complete pass                          When the host holds the pass-end frame, the card
                                       is DONE, every record of every tile is held exactly
                                       once and every tile is in the histogram exactly once
Resume has its checkpoint              PASS_RESUME k is never executed before checkpoint
                                       k - 1 was written in this pass
Pass completes (liveness)              From every state the host can still reach a
                                       complete pass with every memory write acknowledged
=====================================  =================================================

What it leaves out
~~~~~~~~~~~~~~~~~~

The model holds one pass, so the pass number is constant and left out. FAILED
is not reached, because nothing in this model can fail a pass. Register reads
other than STATUS, memory reads, the flash engine, resets of single clock
domains and the checkpoint magic check are not modelled. A frame dropped for a
bad FCS is the same as a lost message. The link never reorders messages (see
`Decisions`_). The host never writes a pass region during a pass, so the
outcome of such a write is not checked beyond its status.

Tile-boundary pipeline model
----------------------------

Design
~~~~~~

One Murphi rule is one core clock cycle. Its parameters are the inputs of that
cycle, and the rule applies every unit's update in a fixed order:

1. The link takes one flag queue entry (input).
2. Lanes at the end of their latency deliver results. A clean result updates
   the delta histogram and delta counters of its tile's parity and, if
   flagged, writes a record into the flag queue. A poisoned result sends the
   edge to the scrubber.
3. The memory hub returns write acknowledges (inputs, one for each channel).
   Marker k is written into the flag queue once both lines of checkpoint k are
   acknowledged. A checkpoint line is read out of the totals when the hub
   takes its write (input). Tile k is folded when its last result is in and
   checkpoint k - 1 has been read out. The checkpoint engine starts on the
   next folded tile.
4. The scrubber corrects a single-bit error in place or requests a refetch
   for a double-bit error, and writes a refetched line back into the copy.
5. The head of the shared read-data FIFO goes to its client, two cycles
   after its request. The hub then takes at most one request (input).
6. The loader writes a received line into its copy.
7. Lanes advance, and the issue unit starts up to two edges (input).

The issue input chooses among the two oldest candidates: none, the oldest,
the second oldest alone, or both. This stands for the bank rings, which can
hold back the oldest edge while a younger one starts. Replays are older than
every queued edge. An edge can start only when its tile's copy is loaded,
tile k - 2 has been folded, a lane is free, and the flag queue's free entries
cover every result in flight, every pending marker (a tile that has started
and whose marker is not written) and the starts of this cycle.

A read error can be injected into the first edge started in a cycle: a
single-bit or double-bit error that the repair removes, or a stuck word of
either kind that reads wrong every time. A replayed edge that is poisoned
again on a single-bit error is replayed once more with its word read through
the corrector, which gives a clean result. A double-bit error on a replay,
after its refetch, ends the pass in FAILED.

The memory hub holds one shared read-data FIFO in request order. Edge fetch
asks for a tile's edge line only when the one-line edge queue is empty and no
edge read is outstanding. The loader asks for the next block only when the
copy it overwrites is free, that is, when every edge of the tile that used it
has finished, replays included. The scrubber has a one-line refetch buffer.
Checkpoint k is two lines: the histogram line on channel A and the counter
line on channel B, each acknowledged in order within its own channel.

Sizes
~~~~~

==================================  ===================================
Parameter                           Value
==================================  ===================================
Tiles                               4, of 2, 1, 2 and 1 edges
Flagged edges                       one in each tile
Lanes, lane latency                 2, 2 cycles
Flag queue                          5 entries
Edge queue                          1 line (one tile)
Read-data FIFO, read latency        2 lines, 2 cycles
Lines to load a copy                1
Checkpoint lines                    2 (one on each channel)
Read errors per pass                1
==================================  ===================================

Four tiles are needed because tile k + 2 takes the copy and the delta half of
tile k. The short tiles 1 and 3 can finish while the checkpoint of the tile
before them is still being read out. The flag queue size is the smallest at
which the reservation does not hide the rules under test. Two tiles share the
lanes only when the queue covers two results in flight and two pending
markers (4 entries). With 4 entries the reservation alone also keeps tile
k + 2 from starting before tile k is folded, so the queue has 5 entries and
the parity rule is checked on its own.

The residual scoring of release 1.1 adds a delta of squares for each parity,
which is folded, written to checkpoint k when its write starts and restored on
a resume at exactly the points of the edge and record counters. The model's
counters stand for it, so the model is unchanged. Release 1.1 also lengthens
the lanes' fixed latency. The model's rules count results in flight and do
not depend on the latency's value, and a copy of the model with a lane latency
of 3 cycles also found no error (156,781 states, 1,044,612 rules fired in 64 s
with four threads, run by hand on rumur with ``cc -O2 -mcx16``; ``make model``
keeps the latency of 2).

Properties
~~~~~~~~~~

=====================================  =================================================
Property                               Meaning
=====================================  =================================================
Copy ownership                         No copy is reloaded while an edge of its tile can
                                       still read it or a refetch for it is pending, and
                                       the scrubber writes only the copy of its own tile
Read credit                            Every read in flight has room reserved for its
                                       line in its client
Delta ownership                        A delta half never holds results of two tiles
Checkpoint data                        Checkpoint k holds exactly tiles 0 to k, both its
                                       histogram line and its counter line
Marker after checkpoint                Marker k is written only after both lines of
                                       checkpoint k are acknowledged
Marker order                           Markers are written in tile order, each after
                                       every result of its tile, replays included, and
                                       no result of a tile comes after its marker
No dropped flag                        A record or marker never finds the flag queue full
Final totals                           After the last marker the totals are exactly the
                                       expected ones
Every tile closes (liveness)           From every state, the last marker or a failed
                                       pass can still be reached
=====================================  =================================================

What it leaves out
~~~~~~~~~~~~~~~~~~

The model has one buffer side (the item side, whose copy changes at every
tile). The user side follows the same hand-over rule at block boundaries and
is not modelled. Bank conflicts and shared reads are abstracted into the issue
input. The 256 bins are abstracted to a count for each tile, which is enough
to tell which tiles a total contains. A checkpoint has 2 lines instead of 17,
and a load 1 line instead of 1,024. Stop and link loss are not in this model,
so the rule that a started checkpoint write is never abandoned is not checked
here. The residual sum of the upgrade behaves like the counters and is not
modelled separately.

A second read error per pass was tried. That run had explored more than
520,000 states in 87 s and was stopped in its liveness phase, which would not
have finished within five minutes, so the model keeps one error per pass. Two
simultaneous repairs, and a stuck word meeting a second error, are therefore
not checked.

Decisions
---------

These rules were needed to make the models pass, or were chosen where the
architecture left a choice. The specification and the host interface must
state each of them.

=====  ====================================================================================
No.    Rule
=====  ====================================================================================
1      Control requests are numbered by a counter of their own. A counter shared with
       memory writes repeats the previous control request's number after 65,535 memory
       writes (one 64 MB load of 1 KB writes), and the next control request is answered
       from the kept response without being executed (MC2).
2      In recovery, tile k is taken, and records are discarded, only when the card is
       no longer running: after the response to PASS_STOP, or after a STATUS that shows
       a state other than RUNNING. Taking k before the stop keeps accepting frames of
       the running run and duplicates records (MC1).
3      Marker k waits for the acknowledgement of every line of checkpoint k, counted,
       not for the acknowledgement of the last line written. The lines alternate between
       the two channels, which acknowledge independently (MC3).
4      The host drops, without error, a response whose sequence number is that of the
       control request it completed last, and an acknowledgement of a memory write it
       already holds acknowledged. Both come from a retry that crossed its response.
5      A retried REG_READ is answered from the kept response, so STATUS can be stale.
       The recovery stays correct because PASS_STOP is accepted in every state.
6      The link delivers in order. The kept-sequence rule executes a delayed retry
       again if a newer control request overtakes it, so a reordering path (a switch
       with several queues) is not supported.
7      A result that replays through the corrector must hold a flag queue reservation
       like a lane result. The model routes it through a lane, so it is reserved.
8      The frame number restarts at zero in each run, and a gap in it is a lost frame.
=====  ====================================================================================

Two points found while writing the models are not checked by them. A memory
write to a pass region is executed in STOPPED, INTERRUPTED and DONE, so a later
resume scores a mix of old and new data. The host must not do that, or the
card should refuse such writes in every state that accepts a resume. The
RTL does not route the corrected replay through a lane as the model does. It
scores the edge on a serial slow path in the result path, and that edge
counts as a result in flight from the cycle the sequencer takes it, which
keeps rule 7. The model does not check that serial path (the planted fault
``tile_pipeline_stuck_replay.m`` shows the hang that a missing corrected
replay causes).

Counterexamples
---------------

Each row is a counterexample that a model gave, kept as a planted-fault copy
and as a directed test with the same number in
``tests/cases/murphi_counterexamples.md``. MC1 to MC3 show rules that the
architecture did not state or stated wrongly. MC4 to MC13 show that the checks
catch the failures listed in the design review when the rule that fixed them
is removed.

=====  =================================  ===================================================  ===================================
No.    Copy in ``bad/``                   Failure                                              Rule that fixes it
=====  =================================  ===================================================  ===================================
MC1    link_discard_before_stop           Record accepted twice                                Decision 2
MC2    link_shared_sequence               Start answered with the register write's response    Decision 1
MC3    tile_pipeline_last_line_ack        Marker before its checkpoint is in memory            Decision 3
MC4    link_stop_no_flush                 Record accepted twice                                Stop flushes the frame builder
MC5    link_no_replay                     Control request executed twice                       Kept response for a retry
MC6    link_resume_checkpoint_k           Complete pass with a wrong histogram                 Resume k reloads checkpoint k - 1
MC7    tile_pipeline_shared_counters      Checkpoint counters differ from tiles 0 to k         Counters kept per parity
MC8    tile_pipeline_no_fold_hold         Checkpoint histogram differs from tiles 0 to k       Fold k + 1 held until readout of k
MC9    tile_pipeline_no_parity_gate       Delta half holds results of two tiles                Tile k + 2 waits for fold k
MC10   tile_pipeline_marker_reservation   Flag record dropped                                  Pending markers reserved
MC11   tile_pipeline_no_read_credit       Read in flight without reserved room                 Hub reads against reserved room
MC12   tile_pipeline_early_handover       Copy reloaded under a refetch                        Hand-over after every edge finishes
MC13   tile_pipeline_stuck_replay         No marker and no failure reachable (livelock)        Corrected read on a second poison
=====  =================================  ===================================================  ===================================

MC1 is the shortest case. The first flag frame (records 0.0 and 1.0) is lost.
The next frame (record 1.1, marker 0 with count 1) shows the loss. STATUS
reports RUNNING, the host takes k = 0 and discards its records, and then
accepts the frame with record 2.0 and marker 1, which still carries the
current run number. After PASS_STOP and PASS_RESUME 0, the new run sends
record 2.0 again.

MC3 needs only one acknowledgement order. Checkpoint 0's histogram line goes
to channel A and its counter line to channel B. Channel B acknowledges first,
and a marker released on that acknowledgement reaches the host while line 0 is
still queued in channel A. A resume from tile 1 after a link loss at that point
reads a histogram line that is not yet written.

With the read credit removed (MC11), the model also shows the deadlock of
the design review. Tile 2's edges fill the edge queue and wait for copy 0,
edge fetch requests tile 3's edge line anyway, the loader's line for copy 0
queues behind it in the read-data FIFO, and neither can move. That was seen in
a run of the copy without the credit invariant, where the liveness property
failed. The copy in ``bad/`` fails on the invariant first.
