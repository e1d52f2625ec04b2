Result path
===========

The result path takes the scored results of the two issue ports, counts them
into delta histograms and delta counters of the tile's parity, and queues every
flagged result as a record. When a tile is complete it folds the tile's deltas
into the totals, writes the checkpoint of the tile through the memory hub and
queues the tile's marker once the hub has acknowledged the checkpoint. The
frame builder packs the queued records and markers into FLAGS frames and sends
the PASS_END frame after the marker of the last tile. Poisoned results go to
the replay queue, which has the faulty words scrubbed and hands the edges back
to the tile scheduler, or scores them on the slow corrected path.

All logic runs on clk_core. The unit is ``result_path`` with these parts:

===================  ================================================================
Module               Contents
===================  ================================================================
``histogram``        Bin arithmetic, four delta blocks, the totals block, fold and clear
``flag_queue``       512 entries of 65 bits, two writes and one read a cycle
``checkpoint_unit``  Checkpoint writes and the checkpoint read of a resume
``frame_builder``    FLAGS and PASS_END payloads for the transmit arbiter
``result_replay``    Replay queue, scrub sequencer, slow corrected path and the ECC counters
``result_ram``       Pseudo-dual-port block RAM with two cycles of read latency
===================  ================================================================

Normal operation
----------------

Counting
~~~~~~~~

Every result is registered at the input. A result that is not poisoned counts
once in the delta histogram of its port, in the half of its tile's parity
(entry bit 34), and in the edge counter of that parity. A flagged result also
counts in the record counter of its parity and is written to the flag queue as
a record in the same cycle. The bin is ``clamp((score - HIST_BASE) >>> HIST_SHIFT,
0, 255)``, with both operands read as 22-bit signed values.

The delta histogram of a port takes one update a cycle. The update reads the
bin, sees the count two cycles later and writes the count plus one in that
cycle. Because the block is read while the two previous updates are still
writing, the update takes the newer of their counts when either wrote the same
bin and parity.

Tiles and folds
~~~~~~~~~~~~~~~

A tile is opened by ``tile_open``, which gives its number and edge count. The
tile is complete when its edge counter reaches the edge count. Poisoned
results do not count, so a tile completes only after its replays. A tile of
zero edges completes at once. ``tile_done`` reports each tile once, in the
order of completion, which may put tile k + 1 ahead of tile k.

Tiles fold in order. Tile k folds when it is complete, the previous fold has
finished and every bin of checkpoint k - 1 has been read out of the totals.
The fold adds the edge and record counters of parity k to the totals in one
cycle, then adds both ports' parity-k halves to the totals bin by bin and
clears the halves.

The table gives the cycles from the last result of tile k at the result port
(cycle 0).

=========  ==================================================================
Cycle      Event
=========  ==================================================================
1          Result in the input register, counters updated
3          ``tile_done`` for tile k, fold starts if checkpoint k - 1 is read out
4 to 7     Fold waits for the last parity-k update to leave the bin pipeline
8 to 263   Bins 0 to 255 read, each sum written two cycles after its read
267        Fold done, checkpoint k may start in the next cycle
=========  ==================================================================

These cycles follow from the register stages and assume that the fold starts
at once.

``tile_folded`` for tile k follows the fold, but only once marker k - 1 is in
the flag queue. The scheduler opens tile k + 2 on it, so at most three tiles
have records without a written marker and at most three markers are pending,
as the host interface and the reservation assume.

Checkpoints and markers
~~~~~~~~~~~~~~~~~~~~~~~

Checkpoint k starts when the fold of tile k is done, the checkpoint unit is
idle and marker k - 1 has been written. The unit writes the 17 lines of slot k
at line address ``{CHECKPOINT_BASE + k, line}`` (byte address bits 26:6), one
request at a time. A beat of a histogram line holds two bins, bin 2b in bits
31:0 and bin 2b + 1 in bits 63:32, and takes two totals reads, two cycles of
read latency and one cycle to hand over, so a line takes at least 41 cycles.
The 17th line holds the fields of the checkpoint slot: the pass and run
numbers of the run, the tile number, the totals of edges and records and the
record count of tile k (all taken when the write starts), the residual sum and
zeros.

The unit reports that the totals are read out after the high bin of line 15,
beat 7, is captured. Only then may tile k + 1 fold, so checkpoint k covers
tiles 0 to k exactly even when tile k + 1 completes during the write. Marker k
(``{tile k, record count of tile k}`` as two u32 fields) enters the flag queue
in the cycle after the hub acknowledges the 17th line, unless two records are
written in that cycle or eight markers are already queued, in which case it
waits a cycle.

The hub takes at most 16 unacknowledged writes of a client, so it holds the
17th request until the first acknowledge arrives.

The request valid, the write flag, the write valid and the write word are
registers, loaded from the next state of the checkpoint sequencer. A data
beat takes its word from the totals as the sequencer leaves its join state,
and a trailer beat takes the field of the next beat number. The hub sees the
same strobes in the same cycles as from a decode of the state.

Flag queue and reservation
~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue holds 512 entries of 65 bits. Bit 64 is the kind (0 record, 1
marker). Even entries are in one block pair and odd entries in another, so two
entries can be written in one cycle. Records are written in port order and the
marker after them. A small FIFO holds the number of records ahead of each
queued marker, so the frame builder knows the size of a frame before it sends
the header.

The issue unit may start edges in a cycle while ``issue_enable`` is high:

.. code-block:: text

   512 - (queue entries + records in the input register)
       >= results in flight + pending markers + 10
   replay queue free entries
       >= results in flight + poisoned results in the input register + 10

A result is in flight from its start (``start_valid``) until it reaches the
result port. In the next cycle it is in the input register and counts as a
used entry. A marker is pending from ``tile_open`` until it is written. The
constant 10 covers five cycles of two starts each: the result path registers
``issue_enable``, the engine registers it again before the issue unit's
grant logic, and a granted start shows on ``start_valid`` two cycles after
its grant, so starts of the current cycle and of the four cycles before it
are not yet counted in flight.

With at most 30 results in flight and 3 pending markers, the reservation holds
at most 43 entries. When the link is slow, the queue fills to 512 minus the
reservation and the issue unit waits. The replay queue holds 64 entries, so it
throttles the issue only when more than about 30 replays wait.

Frame builder
~~~~~~~~~~~~~

The builder starts a frame when its previous frame has left its word pipeline:

* a PASS_END frame when one is pending,
* otherwise a FLAGS frame with the records up to the first marker and the
  marker, when the marker is at most 128 records from the head,
* otherwise a FLAGS frame of 128 records, when 128 records are queued.

Records wait in the queue until one of these holds. A frame of 128 records may
also carry the marker that follows them. Each frame is issued one word a
cycle into an 8-word output FIFO, so the words reach the transmit arbiter back
to back. The FIFO head and ``tx_valid`` are registers, loaded from the next
read pointer and count, and a word pushed into the slot that becomes the
head is taken straight from the push. The arbiter therefore sees each word in
the same cycle as it would from the FIFO memory. The frame number in the
header sequence field starts from zero at every start and resume. The
PASS_END frame is pending once the marker of tile ``TILE_COUNT - 1`` has been
issued, or after the checkpoint read of a resume from the tile count.
``rp_pass_end_sent`` is pulsed when the arbiter takes its
last word.

=======  ======================================================================
Word     FLAGS payload, first byte in bits 31:24
=======  ======================================================================
0        version 1, opcode 0x40, frame number
1        body length (8 + 8 records + 8 with a marker), status 0
2        pass number, run number
3        record count, marker present, zero
4 on     records as two words each, high word first, then the marker's tile
         number and record count
=======  ======================================================================

The PASS_END payload is 264 words: the header, pass and run numbers, tile
count, edges scored, records flagged, the residual sum (high word first) and
the 256 bins from the totals.

Replays and scrubbing
~~~~~~~~~~~~~~~~~~~~~

A poisoned result is stored in the replay queue with the bank and address of
the faulty user and item words that the datapath reports. A replay that comes
back poisoned is stored too, and entry bit 35 marks it. The sequencer takes
one entry at a time and scrubs words through the scrubber of their side:

* For an entry without bit 35, the reported user word and then the reported
  item word. The entry is then offered on ``replay_valid`` with bit 35 set,
  from a register, until the scheduler takes it.
* For an entry with bit 35, the 16 words of the edge in the order user word
  0, item word 0, user word 1 and so on, taking the corrected data of each
  scrub (``*_scrub_data``). After each pair, a serial multiplier adds the
  eight products to the score, one bit of the user word a cycle (64 cycles).
  The score is compared with ``cfg_threshold`` and the result is offered to
  the counting stage.

An entry without bit 35 is offered for replay only while at most 16 entries
wait in the queue (``REPLAY_LIMIT``). Otherwise it goes on to the slow path
like an entry with bit 35, because a replay needs the issue unit and the
queue's own reservation can hold the issue unit while the head waits.

The directed full-count case of ``tb_result_path`` drives this limit. The
testbench keeps the limits of the issue unit and the lanes: a start uses
``issue_enable`` of three cycles before, no eight cycles hold more than 12
starts, a result reaches the result port 18 cycles after its start, and a
replay waits behind the entries of the window of 6. With 16 entries waiting
at the replay decision, 28 results in flight and 2 in the input register,
and every later edge poisoned, the queue holds 62 entries before the first
slow result leaves and reaches 64 of 64 once the issue unit refills the
freed entry. The reservation bounds the queue at 64, and the replay limit
only keeps the head from waiting on the issue unit.

When ``refetch_done`` reports a dropped line, the word is scrubbed again and
is still uncorrectable, so the sequencer raises error 3, unless the flush of
the pass came first. A hub abort comes from an SDRAM reset, whose error 4
reaches the pass control one cycle before the abort, so that pass fails with
error 4.

When a scrub reports a word uncorrectable, the sequencer pulses
``refetch_valid`` with the side, copy and vector of the word, waits for
``refetch_done`` and scrubs the word again. A second uncorrectable report of
the same word raises error 3 and the sequencer waits for the flush.

A flush resets both ends of the replay stream. The offer is withdrawn in the
cycle after ``rp_flush`` and the entry is dropped, and the scheduler drops a
replay it takes in the cycle of ``rp_flush``.

The sequencer reads its entry from a register copy of the queue head, which
is loaded in the cycle after the entry reaches the head. It therefore takes an
entry one cycle after the entry is written into an empty queue, and one cycle
after the previous entry leaves (replay taken, slow result taken or flush).

Scrub requests, the refetch request and the slow result leave the sequencer
from registers. A slow result enters the input register of port 1 in a cycle
in which the datapath delivers no result on port 1, and is then counted like
any other result. That take is registered before it reaches the sequencer,
which withdraws the result in the next cycle, so ``result_valid`` from the
datapath drives only flip-flops. An edge on the slow path counts as one result in flight for
the flag queue reservation from the cycle its entry is taken until its result
is counted. Without a wait, an edge takes about 660 cycles on the slow path:
16 scrubs of about 9 cycles and 8 multiplications of 64 cycles.

ECC_CORRECTED counts scrub responses of status corrected, ECC_UNCORRECTABLE
those of status uncorrectable, REPLAYS the replays taken by the scheduler and
ECC_SLOW the slow results counted. A scrub that finds the word clean (a word
repaired for an earlier entry) is not counted.

An ECC_INJECT write reaches the sequencer as ``inject_valid`` and waits in a
queue of eight. Injections are sent to the named side one at a time as scrub
requests with ``scrub_inject`` set and a one-bit mask, whenever the sequencer
is between entries. A write that finds the queue full is dropped.

Pass control
------------

==================  ===========================================================
Request             Action
==================  ===========================================================
``rp_start``        Clear the totals, the delta halves and the counters (256
                    cycles, issue disabled), reset the frame number, start at
                    tile 0
``rp_resume`` k     Clear as for a start. For k > 0 read slot k - 1 through the
                    hub into the totals and check its magic and pass number.
                    For k equal to the tile count send the PASS_END frame
                    after the read
``rp_flush``        Stop counting, drop the queued records and replays and any
                    frame not yet offered to the arbiter. A frame whose first
                    word is offered is completed, a checkpoint write in
                    progress is completed with its acknowledges, and a scrub
                    in progress waits for its response
==================  ===========================================================

``rp_flushed`` is a level. It is high after reset and after a flush has
completed, and low from a start or resume until the next flush. A resume whose
slot check fails raises error 2 and sends no frame. The unit then waits for
the flush. Results are counted only while the run is live, so results that
drain from the lanes after a flush are dropped.

``markers_queued`` (TILE_PROGRESS 15:0) is the number of the next tile whose
marker has not been queued. It is set to the first tile at a start or resume.

``rp_quiet`` is a registered level, high when no fold, checkpoint write or
marker is pending, the flag queue is empty and the frame builder is idle. The
pass sequencer waits for it after a tile table error, so that the markers of
the tiles before the bad entry leave before the flush.

===========================  =====================================================
Error (``rp_error_code``)    Cause in this unit
===========================  =====================================================
2                            Slot k - 1 of a resume without the magic or with
                             another pass number
3                            A word still uncorrectable when it is scrubbed after the
                             refetch of its vector
4                            The hub aborted while a checkpoint write or read
                             was outstanding
===========================  =====================================================

Not built in this image
~~~~~~~~~~~~~~~~~~~~~~~

The residual sum is carried through the checkpoints and the PASS_END frame
but nothing adds to it.

Ports
-----

===============================================  ====  =====================================
Port                                             Dir   Meaning
===============================================  ====  =====================================
``result_valid/poisoned/flagged[1:0]``           in    Results, one per issue port
``result_score[2*22]``, ``result_entry[2*48]``   in    Score and issue entry per port
``result_user/item_fault[1:0]``,                 in    Faulty word of each side per port
``_bank[2*4]``, ``_addr[2*10]``
``start_valid[1:0]``                             in    Starts of the issue unit
``issue_enable``                                 out   Reservation met, run live
``tile_open``, ``_number[12:0]``,                in    Tile released by the scheduler
``_edges[20:0]``
``tile_done``, ``_number[12:0]``                 out   Every result of the tile is in
``tile_folded``, ``_number[12:0]``               out   Tile folded, marker of the tile
                                                       before it written
``replay_valid/ready``, ``replay_entry[47:0]``   out   Replays, entry bit 35 set
``user/item_scrub_*``                            out   Scrub requests (valid, ready,
                                                       inject, bank, addr, mask, done,
                                                       status, data)
``refetch_valid``, ``_side``, ``_copy``,         out   Pulse, refetch one vector
``_vector[9:0]``
``refetch_done``                                 in    Pulse, refetch written or dropped
``cfg_threshold[21:0]``                          in    Flag threshold of the slow path
``inject_valid/side/bank/address/bit``           in    ECC_INJECT request
``cfg_hist_base[21:0]``, ``cfg_hist_shift``,     in    Copied pass configuration
``cfg_tile_count``, ``cfg_checkpoint_base``,
``pass_number``, ``run_number``
``rp_*``                                         both  Pass control, see above
``rst_next``                                     in    Value of ``rst`` in the next cycle,
                                                       so that ``tx_valid`` is low in the
                                                       first reset cycle
``edges_scored``, ``records_flagged``            out   Counters of the pass (loaded from
                                                       the slot at a resume)
``markers_queued[15:0]``, ``replays``,           out   Progress and ECC counters
``ecc_corrected``, ``ecc_uncorrectable``,
``ecc_slow``
``hub_*``                                        both  Memory hub client, read credit of
                                                       one line is enough, never urgent
``tx_valid/ready/data/last/bytes``               both  Frame source of the transmit
                                                       arbiter (its ``result_*`` port)
===============================================  ====  =====================================

Sizes
-----

===================  =================  =============================================
Store                Size               Implementation
===================  =================  =============================================
Totals               256 x 32           1 DP16KD
Delta halves         4 x 256 x 21       4 DP16KD, one per port and parity
Flag queue           512 x 65           4 DP16KD, even and odd entries
Replay queue         64 x 78            distributed RAM, even and odd entries
Injection queue      8 x 22             distributed RAM
Marker record runs   8 x 10             registers
Output FIFO          8 x 34             distributed RAM
===================  =================  =============================================

The unit uses 9 blocks where the unit table of the specification estimates 5.
A pseudo-dual-port block has one read and one write port. A delta block shared
by both parities would need two reads a cycle while a fold runs beside the
updates of the other parity, so each parity has its own block. Two flagged
results can arrive in one cycle, so the flag queue is split into even and odd
entries, and 65 bits need two blocks for each half.

A delta half counts at most the 1,048,576 edges of one tile, which needs 21
bits. The totals wrap at 2^32 as in the checkpoint slot.
