Issue rate
==========

The issue unit starts up to two edges a cycle on twelve lanes. A lane reads
word j of both feature vectors in cycle c + j, so an edge on user vector s and
item vector d visits bank (s + j) mod 16 of the user side and bank
(d + j) mod 16 of the item side for eight cycles. Two edges on different
vectors of one side must never meet in a bank, and these bank conflicts set
the rate. At tile boundaries the rate is further limited by the block loads
and the memory hub. The cycle model in the Python package reproduces the
issue rules exactly and surrounds them with a model of the tile boundaries.
The window size and age bound below were chosen with it.

Issue rules
-----------

A window entry is an edge with its tile context: user index s and item index
d (10 bits each), the spare field, a user copy bit, an item copy bit and the
tile number, whose bit 0 is the tile parity. The window holds at most
``WINDOW`` entries in arrival order, so the oldest entry is always at its head.

Each side has a ring of 16 positions. An edge started in cycle c on vector v
marks position (v + j) mod 16 in cycle c + j for j = 0 to 7. A position
therefore tells whether its bank is read in the current cycle, and by which
vector (copy bit, index v, row (v div 16) * 8 + j). In hardware the ring
rotates by one position a cycle and every mark carries its count j.

The following steps take place in every cycle c, in this order.

#. Tile gate. An entry may start only if its tile is released, which means
   that the tile's user and item copies are loaded and, for tile k, the delta
   fold of tile k-2 is complete. The issue unit sees this as ``tile_ready``
   for each tile parity, and the edge queue never presents tile k+2 before
   tile k is folded.
#. Eligibility. An entry is eligible if its tile is released, user ring
   position (s mod 16) is free in cycle c and item ring position (d mod 16)
   is free in cycle c.
#. Age bound. Every entry counts the cycles since it entered the window. When
   the oldest entry's count has reached ``AGE_BOUND``, only the oldest entry
   may start in this cycle, and nothing starts if it is not eligible.
#. Pick 1 is the oldest eligible entry.
#. Pick 2 is the oldest eligible entry younger than pick 1 that does not
   collide with it. It collides on a side if its position on that side equals
   that of pick 1 while its vector differs (a different 10-bit index or a
   different copy bit). Two edges on the same vector and copy share the read,
   and both lanes get the same bank word in every cycle. Equal indices in
   different copies, as in adjacent tiles, do collide.
#. Lane limit. Lanes are assigned round robin from a pointer (0 to 11) that
   advances by one for every start. Pick 1 takes the pointer's lane and pick 2
   the next one. A lane is free when its last start was at least 8 cycles
   ago. If the pointer's lane is busy nothing starts, and if only the
   pointer's lane is free only pick 1 starts.
#. Result credits. Nothing starts unless the flag queue has room for every
   result in flight, every pending tile-end marker and two more results. The
   issue unit sees this as ``issue_enable``.
#. Starts. The picked entries leave the window and their marks enter the
   rings. Pick 1 leaves on port 0 and pick 2 on port 1.
#. Fill. The window appends up to two entries from the edge queue, in queue
   order, limited by the free slots at the start of cycle c (before this
   cycle's starts leave). Appended entries are eligible from cycle c + 1, and
   their age count is 0 in cycle c + 1.

Cycle 0 is the first cycle after reset release in which the edge queue
presents an entry. Every ring is empty, every lane is free and the lane
pointer is 0 in cycle 0, so the earliest start is in cycle 1.

Parameters
----------

================  =====  ===================================================
Parameter         Value  Reason
================  =====  ===================================================
``ISSUE_WIDTH``   2      Fixed by the architecture
``WINDOW``        6      Smallest window that kept the issue rules 5% above
                         the refresh bound of the flat-efficiency model
``AGE_BOUND``     32     Smallest bound tried that costs under 0.01% of rate
``LANES``         12     Fixed by the architecture
``LANE_CYCLES``   8      Eight 72-bit words a vector
================  =====  ===================================================

The window was chosen with the first boundary model, which held the SDRAM to
a flat 70% efficiency. With a feature refresh at line rate that model made
the pass memory-bound at about 1.007 edges a cycle. A window that cannot
issue faster than the memory bound makes the issue unit the limit, and the
grant loop grows with every entry. The rule applied was therefore the
smallest window whose issue rate, with every tile released, exceeds 1.007 by
at least 5% in both orders. Five entries give 1.0259 in shuffled order (1.8%
above), and six give 1.0895 (8.2% above), so ``WINDOW`` is 6 (run record
*Cycle model at full size*).

The model now serves the lines as the controllers and the hub serve them
(see `Memory hub and SDRAM channels`_), and the rates below come from its
full-size run in the run record *Cycle model of the SDRAM channels* (seed 1).
"Issue alone" releases every tile and never starves the window, "pass" adds
the tile boundaries, and "refresh" adds a feature refresh at line rate. With
the refresh the rate now levels off near 1.048 from a window of 8, so a
window of 6 lies 3.9% above it in shuffled order, not the 5% of the rule.

======  ===========  ========  ========  ===========  ========  ========
Window  User-major                       Shuffled
------  -------------------------------  -------------------------------
        Issue alone  Pass      Refresh   Issue alone  Pass      Refresh
======  ===========  ========  ========  ===========  ========  ========
4       1.0836       1.0759    1.0311    0.9439       0.9430    0.9426
5       1.1717       1.1561    1.0453    1.0259       1.0248    1.0098
6       1.2223       1.1956    1.0471    1.0895       1.0882    1.0375
8       1.2703       1.2349    1.0488    1.1816       1.1802    1.0462
16      1.3023       1.2661    1.0478    1.2965       1.2786    1.0476
======  ===========  ========  ========  ===========  ========  ========

The target of 0.92 edges a cycle is met in both orders at ``WINDOW`` = 6, with
and without the refresh. The age bound matters only when it is short. At a
window of 6 with every tile released, a bound of 16 gives 1.0790 in shuffled
order and 1.2209 in user-major order, 24 gives 1.0887 and 1.2223, 32 gives
1.0895 and 1.2223, and 64 gives 1.0896 and 1.2223. A bound of 32 is the
smallest of these that loses less than 0.01%.

Reference workload
------------------

The reference workload has 65,536 users, 16,384 items and 256 distinct
candidate items for every user, which is 16,777,216 edges. Item weights
follow a Zipf law with exponent 1.0 over popularity rank, the common model of
item popularity in recommendation data. Because a user
draws its candidates without replacement, the most popular items reach every
user at an exponent of 1.0 already, and the run at 1.2 shown below changes the
rate by less than 0.01%. Item numbers are a seeded permutation of rank.

Both sides are split into blocks of 1,024 by the degree-balanced partition of
the reference thesis (*Architecture design and algorithmic optimizations for
accelerating graph analytics on FPGA*, section 5.4.1, Algorithm 12). Vertices
are taken in descending degree order and each goes to the block with the
smallest degree sum that still has room, the lowest block number winning a
tie. The new index is the block number times 1,024 plus the position in the
block. Since every user has the same degree, the user blocks are simply
interleaved. The table lists the 64 by 16 tiles user-block-major. Inside a
tile the edges are sorted by local user and then local item (user-major
order), or permuted by a seeded shuffle (shuffled order). The spare field is
a seeded 12-bit rating. Features are seeded int8 vectors over the whole range
from -128 to 127, one stream for each block, so a test can make only the
blocks it needs.

The generator is ``sddmm.workload``. ``generate(WorkloadConfig(...))`` returns
the tile table and the packed edge words, and the reduced configurations use
the same code path. The full-size workload takes about 12 s and 1 GB.

Cycle model
-----------

``sddmm.cyclemodel.simulate`` runs the model on an entry stream. Its
per-cycle loop is written twice, in C for full-size runs and in Python as the
reference. The C file is compiled with ``cc -O2`` at first use. The
self-check tests require both to give the same start trace on small streams,
with and without the tile-boundary model.

To get the start trace of an edge stream file for comparison with the RTL,
run this command::

    PYTHONPATH=model python3 -m sddmm.cyclemodel --trace stream.txt trace.txt --window 6 --age-bound 32

In this mode every tile is released and issue is always enabled unless the
file says otherwise, and the whole stream sits in the edge queue from
cycle 0. The queue presents the next two entries (one when only one is left)
in every cycle in which it is valid.

The stream file holds one entry a line: the edge word in eight hexadecimal
digits, the user copy bit, the item copy bit and the tile number in decimal.
The entry sequence number is the count of entry lines before it, from 0. A
``#`` starts a comment. A directive changes an input from the given cycle on,
and every input is 1 from cycle 0 until a directive changes it.

=============================================  ==============================
Directive                                      Input
=============================================  ==============================
``@tile_ready CYCLE PARITY VALUE``             ``tile_ready[PARITY]``
``@issue_enable CYCLE VALUE``                  ``issue_enable``
``@queue_valid CYCLE VALUE``                   Edge queue presents entries
=============================================  ==============================

The trace file has one start a line, ``cycle port lane entry`` in decimal, in
order of cycle and then port. Lines that begin with ``#`` hold the window
size, the age bound, the column names and, at the end, the cycle count and
the number of starts. The command fails if no entry starts for 2\ :sup:`20`
cycles.

Tile-boundary model
-------------------

With the boundary model on, cycle 0 is the cycle in which the tile scheduler
starts the first block loads, and the rate is the edge count divided by the
cycles up to and including the last start. The model assumes the following.

=============================  ================================================
Item                           Assumption
=============================  ================================================
Tile table                     The first table line is read before any load
                               or edge fetch starts
Edge fetch                     Lines of 16 edges in table order. Every tile
                               starts on a line.
Block loads                    One 72-bit word a cycle on each side, 1,024
                               lines a block. A loader holds a hub credit of
                               16 lines and writes the words as they arrive.
Buffer copies                  Tile 0 uses copy 0. A tile whose block differs
                               from the previous tile's loads the other copy,
                               which becomes free when every edge of the
                               tiles that used it has finished its reads. A
                               tile with the same block keeps the copy.
Load order                     In table order on each side, one load at a
                               time. The user load is paced to
                               1,024 * n / t lines after edge fetch has begun
                               n of the t tiles of the current user block.
                               It asks for no line while the item loader has
                               lines of its load left to ask for. An item
                               load starts only once every tile before its
                               own is released.
Tile release                   The cycle after both of its loads complete
Results                        16 cycles from a start to the flag queue.
                               1% of edges are flagged (seeded).
Fold and checkpoint            Fold of tile k starts when its last result is
                               in and the fold of tile k-1 is done, and takes
                               256 cycles. Checkpoint k is then written as 17
                               lines into its 2 KiB slot, and marker k enters
                               the flag queue with the last acknowledge.
Flag queue                     512 entries. A frame of up to 128 records
                               opens once for every 128 records of link time
                               (14.8 million records a second, 74/375 a
                               cycle) and takes one record a cycle until it
                               is full or the queue is empty.
Result credits                 Issue needs room for the results in flight,
                               the pending markers and two more. A marker is
                               pending from the tile's first start until it
                               enters the queue.
Feature refresh                When enabled, a 1,024-byte memory write
                               arrives every 644.4 cycles (1,074 bytes on the
                               wire at 1 Gb/s). The frame handler writes it
                               as 16 lines of feature image 1, then waits
                               for every acknowledge.
Memory layout                  The reference layout of the interface
                               specification (Memory formats).
                               ``run_rate.py`` passes the layout of its own
                               image.
=============================  ================================================

Memory hub and SDRAM channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model serves every line through the hub and the controller of its
channel (address bit 6), with the rules of *SDRAM channels and memory hub*
and of the clients' RTL. No efficiency figure enters it. The bus efficiency
follows from the order of the lines, their banks and rows, the refreshes and
the time that each write stream holds its channel.

=============================  ================================================
Item                           Rule
=============================  ================================================
Hub arbitration                Each channel grants one request every two
                               cycles. The item loader is urgent, and so is
                               the user loader while its tile is the next to
                               be released. Urgent clients go first, then
                               round robin in client order (tile table, edge
                               fetch, user loader, item loader, frame
                               handler, result path) after the last client
                               taken. A client has one request at a time and
                               raises the next three cycles after a take,
                               because the take is registered first.
Write streams                  A write holds its channel until its eight
                               beats are in. The frame handler sends a beat
                               every 3 cycles from 4 cycles after the take,
                               since a beat needs two 32-bit receive words
                               and its register refills only after the hub
                               takes it. It asks for its next line 2 cycles
                               after the last beat. The checkpoint unit sends
                               a beat every 5 cycles from 5 cycles after the
                               take, and its trailer line a beat a cycle.
Request path                   2 cycles of unit-boundary registers from the
                               grant to the request FIFO, then 8 clk_sdr
                               cycles to the controller's intake
Controller queue               Lines in request order through a queue of two.
                               A read enters it 2 clk_sdr cycles after the
                               intake takes it, a write 2 cycles after its
                               eighth beat. A line is chosen only from the
                               round after a phase 2 that saw it.
Commands                       One a round of four clk_sdr cycles. The head
                               line reads or writes on a row hit, precharges
                               another open row, or activates a closed bank.
                               Otherwise the next line's bank is precharged
                               or activated if it is another bank.
Timers                         A timer of D clk_sdr cycles holds its command
                               for ceil(D / 4) rounds, at least one: tRCD,
                               tRP and tRRD 1, tRAS and a burst 2, tRC, tRFC,
                               write recovery and the read-to-write turn 3.
Refresh                        Due every 961 clk_sdr cycles. Once the line in
                               progress is out, every open bank is
                               precharged, then the refresh waits for every
                               bank's activate timer.
Return path                    30 clk_sdr cycles from a line's second burst
                               command to its last word at the hub. Each
                               channel returns one word a cycle and starts a
                               line only while no other line goes to the same
                               client. Two channels that would start a line
                               to one client in the same cycle take turns,
                               channel 1 first. The client takes the words as
                               they arrive, after 4 cycles of unit-boundary
                               registers and 1 more for an edge line.
Edge queue                     Lines enter in the order they arrive, so a
                               line of one channel can overtake the line
                               before it on the other. Rows of two edges move
                               into an eight-entry output ring, which takes a
                               row only while the ring, the landing row and
                               the row in flight hold at most six entries. It
                               presents up to two entries a cycle. The edge
                               fetch asks for a line only while the rows not
                               yet read and the lines in flight leave room
                               in the 1,024 edges.
=============================  ================================================

The two crossings are chosen so that a read with a row change spends about
60 clk_sdr cycles from the hub to the client, the figure of *SDRAM channels
and memory hub* (FIFO depths). Both are parameters (``request_crossing``,
``return_crossing``), as are the unit-boundary registers, so you can follow
a change of the RTL latencies without editing the model.

The model checks in every cycle that the flag queue never holds more than
512 entries. With the pending markers left out of the reservation, a pass
over 2,048-edge tiles with every edge flagged overflows it, as design review
finding DR5 predicts, and a self-check test keeps that case.

The model leaves out ECC replays, scrubber refetches, host reads, link loss,
the tile table lines after the first and the read-capture training, and it
models the frame builder only as frames of link time. It hands a line to its
client as a whole in the cycle of its first word, and it keeps the edges of
a line in list order.

Agreement with the RTL
----------------------

``tools/run_rate.py`` runs the model over the tiles of every RTL rate run,
with the flags of the same threshold and the memory layout of its image, and
compares the cycles from the pass start to the last start. The difference is
the RTL's rate over the model's, less one, and the check allows 2% on every
range. The RTL cycles are those of commit fabaf6f in the run record *Pass
rate of the RTL in Verilator*, and the model figures come from the run
record *Cycle model of the SDRAM channels*.

=============================  ==========  ============  ==========
Case, tiles                    RTL cycles  Model cycles  Difference
=============================  ==========  ============  ==========
Shuffled, 0 to 255             3,866,129   3,866,275     +0.00%
Shuffled, 256 to 511           3,867,114   3,867,766     +0.02%
Shuffled, 512 to 767           3,867,265   3,865,925     -0.03%
Shuffled, 768 to 1023          3,866,978   3,866,390     -0.02%
Shuffled, 0                    32,020      31,939        -0.25%
Shuffled, 4 to 7               77,119      77,095        -0.03%
Every edge flagged, 0 to 3     345,531     346,507       +0.28%
User-major, 0 to 63            893,578     893,699       +0.01%
Refresh, 0 to 63               1,013,179   1,010,323     -0.28%
=============================  ==========  ============  ==========

With the refresh the model also follows the RTL's block loads. Item block 0
completes in cycle 13,480 against 13,607 and user block 1 in cycle 275,140
against 276,121, because the frame handler's write streams hold each channel
for 26 cycles a line and the item loader waits for its next line on the
held channel.

In user-major order the issue unit starts two edges in most cycles, so the
edge queue's order and its ring matter. Edge lines that overtake each other
reach the window out of list order, which costs about 2.2% in this order,
and the ring's single entries about 0.01%. How often lines overtake depends
on the turns of the return port. Without these three the model was 2.1%
fast on this case (run record *Cycle model of the SDRAM channels*).

Memory bound
------------

A reference tile of 16,384 edges moves 4 bytes of edge list and 4 bytes of
item block for each edge, 0.25 bytes of user block (one block for every
16 tiles) and 0.066 bytes of checkpoint, which is 8.316 bytes an edge. The
specification's budget of 70% efficiency, 9.956 bytes a core cycle, bounds
the pass at 1.197 edges a cycle, and a feature refresh at line rate takes
1.573 bytes a cycle and leaves 1.008.

The model takes no efficiency figure. At a window of 6 on the reference
workload it gives 1.1956 (user-major) and 1.0882 (shuffled) with the tile
boundaries, with the data buses busy 69.9% and 63.7% of the time. With the
refresh it gives 1.0471 and 1.0375, with the buses busy 72.4% and 71.9%. The
refresh costs more than its bytes, because the handler's write streams hold
a channel while the item loader waits for it, and rows of the refreshed
image meet rows of the edge lists and blocks in the same banks.

A flagged record leaves on the link at 0.1973 a cycle, so a threshold that
flags more than 21.4% of the edges makes the link the limit below 0.92. With
every edge flagged the model gives 0.1973 edges a cycle in both orders.

Other workloads
---------------

These cases ran with ``WINDOW`` = 6 and ``AGE_BOUND`` = 32 in the same
full-size run.

=====================================  =========  ===========  ======  =======
Case                                   Order      Issue alone  Pass    Refresh
=====================================  =========  ===========  ======  =======
Unbalanced, random item numbers        User       1.2249       1.1966  1.0456
                                       Shuffled   1.0909       1.0896  1.0251
Unbalanced, items numbered by rank     User       1.2181       0.9563  0.7481
                                       Shuffled   1.0892       0.8691  0.7010
One item residue                       User       0.9412       0.9371  0.9230
                                       Shuffled   0.9823       0.9813  0.9796
Alternating item residues 0 and 1      User       0.9985       0.9947  0.9814
                                       Shuffled   0.9824       0.9814  0.9797
Short tiles (about 2,048 edges)        User       0.8213       0.2229  0.1383
                                       Shuffled   1.0948       0.2211  0.1386
Zipf exponent 1.2                      Shuffled   1.0896       1.0885  1.0372
=====================================  =========  ===========  ======  =======

The unbalanced cases split the items into plain ranges of item number. With
item numbers that carry no popularity order, the ranges are nearly balanced
by chance (13,469 to 20,026 edges a tile). When items are numbered by rank,
item block 0 takes about 150,000 edges a tile and 704 of the 1,024 tiles have
fewer than 8,192 edges, so the block loads dominate. The host must balance the
item blocks to reach 0.92.

The residue cases rewrite every item index of a tile onto residue 0, or onto
residues 0 and 1 in turn, cycling through 64 vectors so that no two nearby
edges share a read. With one residue, position r is busy in a cycle only for
an edge that starts in that same cycle, so at most one edge starts a cycle.
Such a stream reaches 0.94 to 0.98 edges a cycle.

A short tile needs a whole item block load of at least 8,192 cycles, so tiles
of 2,048 edges are bound at 0.25 edges a cycle by the loader alone. The model
gives 0.22. With the refresh it gives 0.14, because the item loader then
waits for the channels that the handler's write streams hold, and the block
loads of short tiles have no issue time to hide behind.
