Tile scheduler and edge fetch
=============================

The tile scheduler walks the tile table of a pass, loads the feature blocks
of each tile into the buffer copies, releases tiles to the issue unit and
streams their edges into the edge queue. It runs on clk_core and reads SDRAM
through four read-only clients of the memory hub. The unit is
``tile_scheduler`` with four submodules.

==================  ===================================================================
Module              Contents
==================  ===================================================================
``tile_scheduler``  Table reader, entry checks, copy assignment, release, pacing, flush
``edge_fetch``      Edge-line requests, per-channel line tags, line-order guard
``edge_queue``      Edge row store (two DP16KD), output stage, replay merge, edge credit
``feature_loader``  One per side: block-line requests, beat buffer (two DP16KD), writes
``sched_fifo``      Small FIFO in distributed RAM (table entries, tags, vector indices)
==================  ===================================================================

Normal operation
----------------

After ``sched_start`` the table reader fetches the line that holds entry
``sched_first_tile`` and then one line (four entries) at a time. It reads a
line only when the 32-entry entry FIFO has room for all four, so the table is
read up to 32 tiles ahead of the release. Every entry is checked against the
copied region registers as it arrives. Entries before the first tile of a
resume and entries at or past the tile count are skipped.

The oldest entry, held in the head registers, is the next tile to release. As soon as the head
is known, edge fetch requests its edge list, so the edges of tile k + 1 are
fetched while tile k runs. The head is released when every condition holds:

* its item copy is loaded, or it has the item block of the previous tile,
* its user copy is loaded, or it has the user block of the previous tile,
* the fold of tile k - 2 has been reported (``tile_folded``),
* its edge fetch has started.

A release pulses ``tile_open`` with the tile number and edge count, raises
``tile_ready`` for the tile's parity and marks the tile's context released.
The edge queue presents an edge only when its tile has been released, so no
edge of tile k + 2 reaches the issue unit before the fold of tile k. A tile
without edges is released and opened like any other. ``tile_ready`` of a
parity falls when that tile's fold is reported.

When the last tile has been released, its lines have arrived and the queue
is empty, the scheduler returns to idle by itself.

Copy assignment
~~~~~~~~~~~~~~~

Each side has two copies. A tile whose block equals the block of the
previous tile on that side uses the same copy and loads nothing. Otherwise
it takes the other copy, and the block is loaded into it. The first tile of a
run loads both sides into copy 0. The scheduler keeps, for each side and
copy, the last released tile that uses it. A load into a copy starts only
when that tile has been reported done (``tile_done``), which includes its
replays. ``tile_done`` may arrive for tile k + 1 before tile k, and a copy is
counted free only when every tile up to its last user is done.

Note that a block is reloaded even when the other copy still holds it from an
earlier tile (blocks A, B, A in a row), as the rule above says.

Load order and pacing
~~~~~~~~~~~~~~~~~~~~~

The item loader serves the head tile. It is an urgent hub client and
requests lines whenever it has a load to do. The user loader works on the
next user-block change found by the table reader, which notes every entry
whose user block differs from the entry before it. Its copy is the one not
used by the last released tile, and it starts when that copy is free.

The user loader is paced. It raises a request only in cycles in which the
item loader is not requesting, so it never delays an item load. Once raised,
a request stays up until the hub takes it, because the hub may already hold
it as an offer and takes an offer without looking at the request again. It also keeps
within a budget of 64 lines (4 KiB) when its load starts plus 64 lines at
every release, up to the whole block. On the reference table (16 tiles for
each user block) the block therefore arrives over the tiles of the current
user block, at the 4 KiB a tile that the specification budgets. Once the
tile that needs the new block is the head, the budget no longer applies and
the user loader becomes urgent. The budget test is registered, so a load can
run one line past its budget. The urgent flag is registered as well. It is
loaded from the same ``requesting`` as the loader's request register, so it
rises with the request that it marks and falls a cycle after the loader
stops requesting.

The user loader can withdraw a request that the hub has not taken, when the
item loader starts requesting or the budget runs out, and every client
withdraws its request at a flush. The hub arbitrates on the requests of the
current cycle, so a withdrawn request is simply not granted.

Edge fetch and queue
~~~~~~~~~~~~~~~~~~~~

Edge fetch requests the ceil(n / 16) lines of a tile of n edges in order.
For every request it pushes a tag (tile slot, last-line flag, edges in the
last line) into a FIFO of the request's channel. The hub returns the lines of
one channel in request order, so the tag at the head of that channel's FIFO
belongs to the arriving line. Each beat holds two edges and becomes one row
of the queue. Beats past the last edge of a tile are dropped.

The lines of the two channels can overtake each other, so edges of
consecutive tiles can mix in the queue. Edge fetch therefore starts tile
k + 1 only after every line of tile k - 1 and earlier has arrived. Without
this, a line of tile k - 1 could sit behind a line of tile k + 1, which
cannot be released before tile k - 1 finishes, and the pass would deadlock.

Each queue entry carries a 2-bit slot (tile number modulo 4). The tile
number of a slot is written when its edge fetch starts and its copy bits
when it is released, and the issue entry is formed from them at the output. At most three
tiles have edges in the queue (k - 1, k and k + 1), so four slots never
alias.

The issue unit sees the head of the queue from registers: each cycle the
queue works out the next cycle's two head entries from this cycle's takes and
the row that lands in it. A slot released in a cycle shows in the next.

A replay from the result path is taken into a one-entry register of its own,
with ``replay_ready`` from a flip-flop, and then takes entry 0 of the issue
stream ahead of the queue. A queue edge can then use entry 1. The replay
register takes a replay every other cycle at most, which is far more than the
replay rate.

Refetch
~~~~~~~

The result path asks for a vector again (``refetch_valid`` with side, copy
and vector) when a scrub finds a word uncorrectable. The scheduler keeps the
block that each copy of each side was loaded with, forms the line {block,
vector} and hands it to the loader of that side, all through registers. The
loader requests the refetch line before the next line of its block load, even
while the user loader waits for its pacing budget, because that budget grows
only as tiles are released and the tile of the poisoned edge cannot complete
without the refetch. The line uses the loader's own credit. Its eight words
go to the named copy through the loader port, where the datapath holds a word
back while a lane reads the same address. ``refetch_done`` pulses once the
last word is written, or when the line is dropped by a flush or a hub abort,
so the result path never waits for a line that will not come.

A returning line is told from the lines of a block load by its address. A
refetch writes a copy that a running tile uses, and a load writes only a free
copy, whose new block differs from the block in the copy in use, so the two
lines never share an address. Every beat from the hub is registered before
the beat buffer, so the compare starts from registers and the line's vector
index enters its FIFO in the cycle its first beat enters the buffer.

Each loader offers its words to the buffer side from an output register, so
that valid, copy, vector, word and data leave the unit from flip-flops. The
register adds one cycle between the beat buffer and the side. It loads the
next word in the cycle in which the side takes its word, so the stream still
carries one word a cycle. The beat buffer returns a line of credit when the
line's last word enters the register, while the block's line count and the
refetch report wait until the side takes that word. The copy therefore
counts as loaded at the same time after the last write as before, and the
added cycle is covered by the 16 lines of credit (see Buffer depths).

Buffer depths
~~~~~~~~~~~~~

===========================  =========  =========================================
Buffer                       Depth      Hub credit
===========================  =========  =========================================
Edge queue                   512 rows   64 lines (client 1)
Beat buffer of each loader   128 beats  16 lines (clients 2 and 3)
Table entry FIFO             32         1 line (client 0)
Line tags                    64 a side  none
Edge queue output stage      8 edges    none
===========================  =========  =========================================

The output stage reads a row only when the row fits even if the issue unit
takes nothing before it arrives. With up to two rows on their way (block
read and fabric landing register), eight entries keep two edges a cycle
flowing.

A 64-bit row needs two DP16KD at any depth up to 512, so the edge queue
takes the full 512 rows (1,024 edges, 64 lines). At the issue unit's peak of
2 edges a cycle it covers a hub round trip of 512 cycles, and at 0.92 edges a
cycle 1,113 cycles. At a tile boundary it holds the first 1,024 edges of the
next tile, so that tile starts at full rate while its remaining lines stream
in.

A loader writes one word a cycle and needs L / 8 lines in flight to keep that
rate over a round trip of L cycles. Its 16 lines of credit cover round trips
up to 128 cycles at the full rate, and up to 232 cycles at the 4.41 bytes a
cycle that the specification budgets for item loads (16 x 64 / 4.41). The
beat buffer takes two DP16KD as well, so the unit uses six in total.

The entry FIFO keeps the table 32 tiles ahead, so the next user block is
known when the first tile of the current one is released, for user blocks of
up to 31 tiles.

A credit returns to the hub when a whole line of buffer space is free: eight
rows read out of or dropped from the edge queue, or the last beat of a line
written out of a loader. Every credit of the hub therefore stands for space
that exists, as the design review finding on the shared read-data FIFO
requires.

Timing
~~~~~~

=====================================================  ==========================
Event                                                   Cycles
=====================================================  ==========================
``sched_start`` to the first table request               2
Last loader word accepted by the side to copy loaded     5
Release to first edge presentable                        1 after ``tile_open``
``tile_folded`` to ``tile_ready`` low                    1
Hub beat to a row in the queue                           1
Row read out of the queue to the output stage            3
Request taken to the client's next request               2
Table beat to the entry checks                           1
=====================================================  ==========================

Every hub request of the unit comes from registers. A request shows a cycle
after the state that asks for it and is withdrawn in the cycle after its
take, which costs nothing because the hub does not take a client in two
cycles in a row. The table reader registers each beat before its checks.

The delay after the last loader word covers the two-cycle write pipeline of
the buffer side, so a released tile never reads a word that is still on its
way into the bank.

Bad table entries
-----------------

An entry that fails its region check stops the table reader. Its tiles are
never fetched, loaded or released. When every tile before it has been
reported folded, the scheduler pulses ``sched_error`` with code 1 and the
tile number on ``sched_error_tile`` and waits for a flush. The entry check
follows the host interface: the edge address is a multiple of 64, the count
is at most 1,048,576, the edge list lies in [EDGE_BASE, EDGE_LIMIT), and both
blocks are at most 2,047 and lie with their 64 KiB inside their regions. A
tile without edges needs only its address inside [EDGE_BASE, EDGE_LIMIT].
Address bits 31:27 and word 3 are ignored.

Flush
-----

``sched_flush`` stops the table reader, edge fetch and both loaders from
requesting and stops the queue from presenting edges. A loader request that
the hub has not yet taken stays up until it is taken, because the hub may
already hold it as an offer, and the loader is not quiet until then. The lines already
requested still arrive. Their data is written into the queue and the beat
buffers as usual and then drained without reaching the issue unit or a
buffer side, so every credit returns to the hub. A word that a loader's
output register holds as the flush starts is dropped with it, and a refetch
line whose last word goes that way is reported as dropped. Replays offered
during a flush, and a replay held when it starts, are dropped. Together with the result
path, which withdraws its replay in the cycle after ``rp_flush``, a flush
resets both ends of the replay stream, and no replay of a flushed pass can
reach the issue unit. ``sched_idle`` rises once no request is
outstanding, every buffer is empty and every credit has been returned. A
start after that can never receive data of the flushed run. A flush while
idle has no effect, and a start while not idle is ignored.

Reset
-----

In reset every request, ``queue_valid``, ``replay_ready``, the loader
``valid`` outputs and ``tile_ready`` are low from the second reset cycle on,
and the scheduler comes out of reset idle with every credit held by the hub.
The hub must be reset with the scheduler, since neither keeps the other's
credit count.

Ports
-----

===========================  =====  ======================================================
Port                         Dir    Meaning
===========================  =====  ======================================================
``clk_core``, ``rst``        in     Core clock and its synchronous reset
``cfg_table_line``           in     TABLE_BASE, byte address bits 26:6
``cfg_tile_count``           in     TILE_COUNT
``cfg_edge_base_line``       in     EDGE_BASE, bits 26:6
``cfg_edge_limit_line``      in     EDGE_LIMIT, bits 26:6
``cfg_user_base``, limit     in     USER_BASE and USER_LIMIT, bits 26:16
``cfg_item_base``, limit     in     ITEM_BASE and ITEM_LIMIT, bits 26:16
``sched_start``              in     Pulse, start at ``sched_first_tile`` (idle only)
``sched_first_tile``         in     First tile of the run
``sched_flush``              in     Pulse, end the run as described under Flush
``sched_idle``               out    No run, nothing outstanding
``sched_error``              out    Pulse with ``sched_error_code`` and ``sched_error_tile``
``tile_fetching``            out    Tile whose edge fetch started last (TILE_PROGRESS)
``queue_valid[1:0]``         out    Issue entries valid, bit 1 only with bit 0
``queue_entry``              out    Two issue entries, entry 0 older
``queue_ready[1:0]``         in     Thermometer from the issue unit
``tile_ready[1:0]``          out    Released tile of each parity not yet folded
``tile_open``                out    Pulse with ``tile_open_number``, ``tile_open_edges``
``tile_done``                in     Pulse with ``tile_done_number``
``tile_folded``              in     Pulse with ``tile_folded_number``, in tile order
``replay_valid``, entry      in     Edge to replay, with its full issue entry
``replay_ready``             out    Replay taken (dropped during a flush)
``refetch_valid``            in     Pulse with ``refetch_side``, ``refetch_copy``, ``refetch_vector``
``refetch_done``             out    Pulse when the refetched vector is written or dropped
``hub_*``                    both   Four hub read clients, packed as in the hub
``user_load_*``              out    Write port of the user buffer side
``item_load_*``              out    Write port of the item buffer side
===========================  =====  ======================================================

The hub clients are packed in this order, with the credit that the hub's
``CREDITS`` parameter must give each:

======  ============  ======  ======
Client  Use           Credit  Urgent
======  ============  ======  ======
0       Tile table    1       no
1       Edge lists    64      no
2       User loader   16      when the head tile waits for it
3       Item loader   16      yes
======  ============  ======  ======

The clients never write, so ``req_write`` and ``wr_valid`` of these clients
are tied low outside the unit, and ``wr_ack`` is not used.

Limitations
-----------

The hub's ``abort`` does not say which channel dropped its lines. On an
abort each client forgets every line it had in flight and drops lines for
which it holds no tag, which keeps the credits right. A line of the other
channel that was already requested can still arrive after a new start, so
a start must not follow an abort before the pass has been flushed and the
hub has gone quiet. A line cut off after some of its beats would also leave
its beats counted in the edge credit.

The scheduler reports a bad entry after the tiles before it are folded, but
their markers still wait for their checkpoints. The control unit must not
flush the flag queue before those markers have been written, or the host
loses them.

Verification
------------

``tb_tile_scheduler`` drives the unit with a hub model holding the SDRAM
image written by ``tools/gen_sched_case.py`` from the workload generator's
reduced configuration (128 users, 256 items, 32 candidates, blocks of 64
vectors), a model issue unit, a model result path and two model buffer
sides. It runs in Icarus from the repository root, where it reads its cases
from tests/cases/sched/. The cases are listed below.

======  =============================================================================
Case    Contents
======  =============================================================================
0       Twelve tiles shorter than a block load, a tile without edges, a tile split
        into two with equal blocks, a one-edge tile, two user-block changes
1       The same table with a slow hub, 40% issue rate, replays and refetches
2       Six very short tiles on one block pair, slow hub, replays and refetches
3       Bad item block in tile 5 (error code 1 after tiles 0 to 4)
4       Flush in the middle of tile 4, then a new start at tile 4
5       Start at tile 7 (inside a table line)
6       The table of case 0 at a 3% issue rate, so tiles outlast the loads
7       Reset in the middle of tile 6, then a start in the first cycle after it
8       The tiles of case 2 with channel A 150 cycles slower than channel B, so
        lines of consecutive tiles overtake each other
======  =============================================================================

Every edge taken by the model issue unit is checked against the edges of its
tile (each exactly once), with its copy bits, parity and tile number, and
only after its tile's release, with ``tile_ready`` high and before the fold
of the tile two back. Every word written into a buffer side must not land in
a copy used by a released tile that is not done, and both copies of a tile
must equal its blocks in the image when it is released. The number of words
loaded on each side must equal 8,192 for every block change. At the end of
each run, and after a flush, every hub credit must be back and no line may
be outstanding. In every cycle of a run the control outputs (requests, urgent
flags, credits, ``queue_valid``, ``tile_ready``, ``tile_open``,
``replay_ready``, the loader ``valid`` outputs and ``sched_idle``) must be
known, and no request or write may appear outside a run.

In the cases with replays, 3% of the edges taken ask for a refetch of their
user or item vector instead of a plain replay, one at a time. Each refetched
word must be the word of the image for the tile's block, written into the
copy of the edge, and exactly eight words must be written before
``refetch_done``. The edge is replayed after ``refetch_done``, so its tile
completes only then. A refetch write is the only write allowed into a copy in
use.
