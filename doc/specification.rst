Edge-scoring engine specification
=================================

The engine scores every edge of a candidate graph held in two SDR SDRAM
channels. An edge is a (user, item) pair, and its score is the exact dot
product of the user's and the item's 64-element int8 feature vectors. The
engine returns every edge whose score reaches a host threshold, and a 256-bin
histogram of all scores for each pass. It must sustain 60 million edges a
second on an LFE5U-85F, speed grade 7, in the CABGA554 package, with the core
at 75 MHz. Release 1.1, a field upgrade, adds residual scoring on the same
pins and clocks.

The host interface (frames, registers, memory formats and the outcome of
every request) is given in the host interface document. This document covers
the design behind it. The unit documents that follow it give the structure,
ports and timing of each unit.

==================================  ==================================================
Document                            Contents
==================================  ==================================================
Host interface                      Frames, registers, memory formats, request outcomes
Edge-scoring engine specification   This document: units, passes, rules, limits, sizes
Tile scheduler and edge fetch       Tile walk, buffer copies, edge queue
Issue unit                          Issue window, grants, reservation
Scoring datapath                    Feature banks, crossbars, lanes, SECDED
Result path                         Histograms, flag queue, checkpoints, frames
SDRAM channels and memory hub       Controllers, read capture training, hub
Ethernet unit                       MACs, frame FIFOs, register-frame handler
Clocks and resets                   Clocks, PLLs, reset domains, top level
Pin and bank plan                   Pins, banks, I/O standards
I/O timing                          Register placement in the I/O cells and the
                                    timing budget of every pin group
Issue rate                          Bank conflicts and the rate of edge starts
Protocol models                     Murphi models of the link and the tile boundary
Verification                        Testbenches, models and checks
Planted faults                      Faults planted in CI that the checks must catch
Design review                       Faults found in the plan, their fixes and tests
Board and system hand-off           What a board team builds and brings up the card from
Release 1.0                         The candidate commit, what it meets, its figures
                                    and their runs, and what stays open
==================================  ==================================================

Units
-----

=========================================  =====  ==========  ====  ==========  ==========================
Unit                                       Count  Clock       EBR   MULT18X18D  Source
=========================================  =====  ==========  ====  ==========  ==========================
Dot-product lane, residual, flag compare   12     core        0     120         ``score_lane``
Feature buffer side, SECDED, scrubber      2      core        128   0           ``feature_side``
Lane crossbar                              2      core        0     0           ``lane_crossbar``
Issue unit (bank arbiter)                  1      core        0     0           ``issue_unit``
Tile scheduler, edge fetch, loaders        1      core        4     0           ``tile_scheduler``
SDR SDRAM controller and read capture      2      sdr         0     0           ``sdram_ctrl``
Memory hub                                 1      core, sdr   4     0           ``mem_hub``
RGMII MAC and register-frame handler       1      rx, tx,     4     0           ``rgmii_rx``, ``rgmii_tx``,
                                                  core                          ``frame_handler``
Flag queue, histogram, frame builder       1      core        5     0           ``result_path``
Control, pass sequencing, MDIO             1      core        1     0           ``control``
Flash engine and trial-boot watchdog       1      core, osc   1     0           ``flash_unit``
=========================================  =====  ==========  ====  ==========  ==========================

The lanes of release 1.1 also use 48 ALU54B, four a lane. The LUT estimates
of the requirements are kept as estimates. What synthesis gives for each unit
is recorded in runs/ with the run that produced it.

A pass
------

You load the edges, the feature vectors and a tile table into SDRAM with
memory-write frames, set the pass registers and send PASS_START. The tile
scheduler then walks the tile table in order. For each tile it loads the
tile's user and item feature blocks into the two feature buffer sides, unless
the block is already in a buffer copy, and streams the tile's edges into the
edge queue.

The issue unit takes up to two edges a cycle from the edge queue into a window
and starts up to two a cycle on the 12 lanes. A lane reads the eight 72-bit
words of both vectors in eight consecutive cycles through the two crossbars,
checks each word's SECDED syndrome, multiplies and accumulates, and compares
the score with the threshold. Results leave the lanes in start order, at most
two a cycle.

The result path counts every result into a delta histogram and delta counters
of the tile's parity, and puts each flagged result into the flag queue as a
64-bit record. When every result of tile k is in, the deltas of tile k are
folded into the totals, the totals are written to SDRAM as checkpoint k, and
the marker of tile k enters the flag queue once the memory hub acknowledges the
checkpoint's last line. The frame builder packs records and markers into flag
frames. After the last tile's marker it sends the pass-end frame with the
histogram, and the pass is done.

Tile scheduler and edge fetch
-----------------------------

The scheduler reads the tile table one line (four entries) at a time ahead of
the running tile and checks each entry against the copied region registers. An
entry out of its regions ends the pass with error code 1 before any edge of
that tile starts.

Each side has two buffer copies. A tile whose block equals the block of the
previous tile on that side uses the same copy and loads nothing. Otherwise it
takes the other copy, which may be loaded only after every edge of the tile
that last used that copy has finished its eight reads, including replays.
The item block of the next tile is loaded first, because it changes at every
tile in the host's user-block-major order. The next user block is loaded in
the gaps, paced over the tiles of the current user block, so it never delays
an item load.

Tile k is released to the issue unit when both of its copies are loaded and
the delta fold of tile k - 2 is complete. Edge fetch reads the tile's edge
list in 64-byte lines through the memory hub, holding a credit for every line
it requests, and appends each edge with its tile context (tile number, parity,
user and item copy bits) to the edge queue.

Feature buffers, crossbars and lanes
------------------------------------

Word w of vector v is stored in bank (v + w) mod 16 at row (v div 16) x 8 + w
of its copy, so a vector spreads across eight consecutive banks. A lane that
starts on vector v in cycle c reads word j from bank (v + j) mod 16 in cycle
c + j on each side. The structure, SECDED code and latencies are given in the
datapath document, and the issue rules, window and grant loop in the issue unit
document.

Two edges that start in the same cycle on the same vector of the same buffer
copy share the read, even when they belong to adjacent tiles. This is safe,
because only tiles k and k + 1 can be in flight together, a tile whose block
differs from the previous tile's takes the other copy, and a copy is reloaded
only after the last tile that used it is done. Two tiles in flight that name
one copy therefore hold one block in it. The architecture's stricter rule
that different tiles never share a read is not needed, and the share test
compares the 10-bit index and the copy bit only (DR3).

ECC, scrubbing and replay
~~~~~~~~~~~~~~~~~~~~~~~~~

Every word a lane reads is checked at the lane input, syndrome only. A
non-zero syndrome in any of the 16 words of an edge poisons its result, which
is then neither counted nor flagged. The datapath reports the first failing
word of each side, and the edge goes to the replay queue of the result path.
A sequencer takes the queued edges one at a time and has each reported word
scrubbed through the second port of its bank. A single-bit error is corrected
in place. A double-bit error makes the sequencer refetch the 64-byte vector
from SDRAM through the loader of that side, which rewrites its eight words in
the same copy, and the word is then scrubbed again. The edge is then replayed
through the issue unit ahead of new edges, with entry bit 35 set.

A replayed edge that is poisoned again, for instance by a stuck cell or by a
second faulty word on one side, is not replayed a second time. It is scored
on the slow corrected path instead. The sequencer scrubs the 16 words of the
edge in the order user word 0, item word 0, user word 1 and so on, refetching
a vector as above when a word is uncorrectable, and takes the corrected data
of each scrub. A serial multiplier forms the exact dot product from those
words and compares it with the threshold. The result enters the counting
stage of the result path in a cycle in which issue port 1 delivers no lane
result, and it is counted and flagged like a lane result. The slow path is
shared by all lanes and uses the scrubbers' own SECDED correctors, so it adds
nothing to the lanes' read path. It takes about 660 cycles an edge, which
only matters when a stuck cell sits in a popular vector.

A replay waits for the issue unit, and the issue unit waits while the replay
queue lacks room for the results in flight. Two bounds follow from this.

The queue cannot overflow, whatever the replay limit, because the result
path enables the issue unit only while the free entries cover the results in
flight, the poisoned results in its input register and 10 starts not yet
counted (Result path, Replays and scrubbing). At most 28 results are in
flight, since no eight cycles hold more than 12 starts and a result arrives
18 cycles after its start. The full-count case of ``tb_result_path`` fills
the queue to exactly 64 of 64 entries this way, with 16 edges waiting at a
replay decision, 28 results in flight and 2 in the input register. When the
design is built with ``SIMULATION`` defined, the replay queue stops the
simulation with an error on a push past 64 entries, so every testbench run
checks the bound.

The replay limit prevents a stall. While the queue head waits for its
replay, the issue unit must still be able to start that replay, which needs
10 free entries with nothing in flight, so the queue may hold at most 54
entries then. The sequencer therefore offers a replay only while at most 16
edges wait in the queue, and scores the edge on the slow path otherwise. Once
a replay is offered, no new edge starts ahead of it, because the replay
enters the issue window ahead of every new edge. Only the 28 results in
flight, the 2 in the input register and the few starts already granted can
still arrive, about 50 entries against 54. This margin of about four entries
is derived here and is not covered by a test. A deeper issue path or a larger
count of starts not yet counted needs a lower limit.

A word that is still uncorrectable when it is scrubbed after the refetch of
its vector ends the pass in FAILED with error code 3. The sequencer then
stops until the flush. This is the only ECC event that fails a pass.

Replays and slow results complete before the tile's marker, because a tile
is complete only when every one of its edges is counted. The copy that a
refetch or a slow-path scrub touches cannot be reloaded meanwhile, because a
copy is reloaded only after the last tile that uses it is complete.

The ECC counters count scrub outcomes, not edges, and keep counting from one
core reset to the next.

==================  ===============================================================
Counter             Counts
==================  ===============================================================
ECC_CORRECTED       Scrubs of the sequencer that found and repaired a single-bit error
ECC_UNCORRECTABLE   Scrubs of the sequencer that found a word uncorrectable
REPLAYS             Replays taken by the issue unit
ECC_SLOW            Edges scored on the slow corrected path
==================  ===============================================================

A scrub that finds the word clean (a word already repaired for an earlier
edge) counts nothing, and neither does an injection. An edge that reads a
stuck single-bit cell therefore adds two to ECC_CORRECTED (its first scrub
and its slow-path scrub), one to REPLAYS and one to ECC_SLOW. The counts of a
pass depend on timing when a faulty word is read by several edges before its
repair, or when more than 16 edges wait in the replay queue. The model gives
exact counts for a pass with at most eight poisoned edges, each injected word
read by one edge.

Injections
~~~~~~~~~~

A write of ECC_INJECT with bit 31 set flips one bit of one stored word
through the scrubber port. The sequencer keeps up to eight injections and
performs them in order between two queued edges, so the several writes of one
REG_WRITE frame flip several bits of one word in a few cycles. A write that
finds eight injections waiting is dropped. An injection acts on the word as
it is stored, and a block load overwrites it. To corrupt a word that a pass
reads, write the injection while the pass runs, after the copy has been
loaded and before the tile that reads the word is released. The top-level
testbench writes it about 40 us after PASS_START, while the item loader is
still loading, into a vector at the start of the first item block.

Result path
-----------

Delta histograms and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each issue port has its own delta block, so each block takes one update a
cycle. A delta block holds one 256-bin half for each tile parity. The edge,
record and residual counters are also kept per parity. A result updates only
the half and counters of its own tile's parity.

Fold and checkpoint
~~~~~~~~~~~~~~~~~~~

When the last result of tile k is in, including its replays, the result path
folds tile k: it adds both ports' delta halves of parity k and the parity-k
counters into the totals and clears them. It then writes checkpoint k from the
totals through the memory hub. The fold of tile k + 1 is held until every line
of checkpoint k has been read out of the totals, so checkpoint k covers tiles
0 to k exactly even when tile k + 1 is short and already complete. A
checkpoint write that has started is never abandoned, not even by a stop or a
link loss. Tile k + 2 does not start until the fold of tile k is complete,
because it uses the same parity.

Marker k enters the flag queue only after the memory hub has acknowledged
every one of the 17 lines of checkpoint k, counted, so a host that has marker
k can always resume from tile k + 1. Waiting for the last line's
acknowledgement alone is not enough, because consecutive lines go to the two
channels and channel B can acknowledge its lines before channel A.

Flag queue and reservation
~~~~~~~~~~~~~~~~~~~~~~~~~~

The flag queue holds 512 entries of 65 bits (a record or a marker). The issue
unit starts edges only while the free entries cover every result in flight,
every pending marker and the starts already granted but not yet counted. A result in
flight is counted from its start until its entry is written, whether or not it
will be flagged, and a pending marker is counted from the tile's release
until its marker is written. Flags and markers are therefore never dropped,
and a loose threshold slows the pass to the link rate.

Frame builder
~~~~~~~~~~~~~

The frame builder takes entries from the flag queue and closes a FLAGS frame
at 128 records or at a marker. It sends the pass-end frame after the marker of
the last tile. Frames are numbered from zero in each run.

Pass sequencing
---------------

The pass sequencer implements the states and requests of the host interface
document. A start copies the pass registers, increments the pass and run
numbers, clears the totals and starts the scheduler at tile 0. A resume from
tile k increments the run number, loads the totals from checkpoint k - 1
(zero for k = 0) after checking its magic and pass number, and starts the
scheduler at tile k. A resume with k equal to the tile count only reloads the
last checkpoint and sends the pass-end frame.

Pass and run numbers restart at zero after a core reset, so the pass number
in a slot cannot tell a slot of this pass from one written before the reset.
The sequencer therefore also keeps the number of checkpoints written by the
current pass (``checkpoints_written``). It is the highest marker count of the
result path seen since the PASS_START, over every run of the pass, and it is
cleared by a start and by a core reset. The slots of a pass are written in
tile order from the first tile of each run, and a run starts only at a tile
within the count, so the slots written by the pass are always tiles 0 to
``checkpoints_written`` - 1. A resume from k > 0 passes its check only when k
is at most ``checkpoints_written`` and slot k - 1 holds the magic and the
pass number. A resume beyond the count is answered OK with state RUNNING and
then fails with error code 2 without starting a unit, so the host sees the
same as for a slot that fails its magic or pass number. The count also
rejects a slot left by a pass 65,536 passes earlier, which the pass number
alone would accept.

A pass that meets a bad tile table entry must still send the markers of the
tiles before it. The scheduler reports the entry only once every tile before
it has folded, and the sequencer then waits, still in RUNNING, until the
result path reports that it is quiet (``rp_quiet``): no fold, checkpoint or
marker pending, the flag queue empty and the frame builder idle. Only then
does it flush and drain into FAILED. A stop, a link loss, an SDRAM reset or a
result-path error during that wait ends it at once, as in RUNNING.

A scheduler error and the loss of an SDRAM channel reach the sequencer
through a register in the engine's glue, so the pass leaves RUNNING one cycle
after the scheduler reports a bad entry or the memory hub drops its requests.
A stop that is taken in the last cycle of a drain changes the end state to
STOPPED and is answered, as a stop taken earlier in the drain is.

A stop, a link loss and a stopped receive clock are handled alike. The issue
unit stops starting edges, the lanes drain, the scheduler and loaders finish
their outstanding hub requests and discard the data, a checkpoint write in
progress completes, and the flag queue and the frame builder are flushed. A
frame already committed to the transmit FIFO is still sent. The state then
becomes STOPPED (stop) or INTERRUPTED (link). Stop and resume are accepted in
DONE until the next start, so flags or a pass-end frame lost at the end of a
pass can still be recovered.

The drain lasts at least 48 cycles (``DRAIN_CYCLES``) and then waits for the
scheduler to be idle and the result path to be flushed. The sequencer lowers
``issue_allowed`` in the cycle after it takes the stop, the engine registers
the issue enable once more, and a start shows on ``start_valid`` two cycles
after its grant. The last start therefore shows 3 cycles after the stop is
taken, and its result reaches the result path's input register L + 1 cycles
later, where L = 18 + ``RESIDUAL_CYCLES`` is the lane latency of the result
path document. With ``RESIDUAL_CYCLES`` of 12 that is 34 cycles after the
stop is taken, and the drain ends 49 cycles after it at the earliest, so the
lanes are empty before the state changes. The 48 cycles cover any L up to 45.

The link is counted as lost when an MDIO poll finds the PHY's link down or
when the receive clock has not toggled for 4 us, which the activity monitor in
clk_core detects. The PHY interrupt pin (``phy_int_n``) is active low. A low
level starts an MDIO poll as soon as the MDIO master is free, and the link
state is always taken from the poll.

Control and flash
-----------------

The control unit holds the register file, the pass sequencer, the MDIO master,
the link monitor and the flash unit (``flash_unit``). The flash unit has two
halves. The flash engine (``flash_engine``) runs in clk_core and executes the
FLASH requests of the host. The trial-boot watchdog (``boot_watchdog``) runs
on the on-chip oscillator (OSCG, clk_osc) and needs neither PLL nor the core
clock, so it still works in an image whose PLL does not lock. Each half drives
the flash through its own SPI sequencer (``flash_sequencer``), and the flash
clock reaches the MCLK pin through ``USRMCLK``. These rules are fixed for
every image, because the golden image is frozen once shipped and a later
image must agree with it.

Flash map
~~~~~~~~~

The configuration flash is a 16 MiB SPI NOR part with 256-byte pages and
64 KiB sectors. The engine uses the commands READ (0x03), WREN (0x06), PP
(0x02), SE (0xD8, 64 KiB) and RDSR (0x05) in SPI mode 0.

=======================  ===========================  ==============================================
Region                   Addresses                    Use
=======================  ===========================  ==============================================
Upgrade slot             0x00_0000 to 0x3F_FFFF       The upgrade image. The first 512 bytes are
                                                      its head
Golden image             0x40_0000 to 0x7F_FFFF       Written once at the factory
Confirmed-mark sector    0x80_0000 to 0x80_FFFF       The mark is the 4 bytes C0 FF EE 01 at
                                                      0x80_0000
Unused                   0x81_0000 to 0xFE_FFFF       Not written
Jump-table sector        0xFF_0000 to 0xFF_FFFF       Jump table at 0xFF_FF00, written by ecpmulti
=======================  ===========================  ==============================================

``make multiboot`` builds two flash images with ecpmulti. The field image of
release 1.1 (``build/multiboot/flash.bin``) holds the tree's seed-2 bitstream in
the upgrade slot and release 1.0 as the golden image. The factory image of
release 1.0 (``build/multiboot/factory.bin``) holds release 1.0 in both places.
The release-1.0 bitstream is rebuilt from commit 41f1796 with that commit's own
synthesis and place and route on seed 2, and the build fails unless it has the
bitstream checksum of the release record (Release 1.0, Checksums). The factory
image must also match the record's factory image checksum. ecpmulti writes the
jump table only when it places three images, so the target takes the last 256
bytes from a second run with a third image at 0x90_0000 and appends them to the
two-image file. In both files the slot's BOOTADDR points at the golden image
and the golden image's BOOTADDR at the slot. No image is committed.

The gateware erases and programs only the upgrade slot on request. Every
other sector is protected and a request for it is refused. The mark sector
is written only by the engine itself and by the watchdog.

The head holds the first bytes of the bitstream. ecpmulti places a bitstream
256 bytes after the start of its slot, and the bitstream's comment header
follows, so the preamble (0xFFFF_BDB3) lies well inside the head. With the
seed-2 bitstream of release 1.0 it is at 0x11D in both regions. As long as
the head is blank, the device finds no valid image in the slot and loads
the golden image, which is the dual-boot behaviour of the device and is taken
as an assumption here.

Upgrade
~~~~~~~

The upgrade file is not a raw bitstream. It is the content of the upgrade
slot in the field flash image that ``make multiboot`` builds, from the slot's
start to the end of the image in it, with ecpmulti's 256-byte pad and a
BOOTADDR that points at the golden image. A raw bitstream has no BOOTADDR, so
the device would have no path back to the golden image. Before an upgrade you
read back the jump-table sector and the first pages of the golden image with
FLASH reads and compare them with the field image. If either differs, the card
was not built with this flash map, and you must not go on: without the jump
table, an upgrade cut after sector 0 is erased leaves the device nothing to
load.

You upgrade the card with FLASH requests in this order:

#. Erase sector 0 of the slot. The engine erases the mark sector first and
   then sector 0, and opens the upgrade.
#. Erase the other sectors that the new image covers.
#. Program every page outside the head.
#. Read the slot back and compare it with the image (verify the region CRC).
#. Program the two head pages.
#. Send REBOOT, which pulses PROGRAMN once the response has left.

The engine enforces the order with an upgrade state. After a board or core
reset it is CLOSED, and only an erase of sector 0 opens it. While it is OPEN,
every sector of the slot may be erased and every page programmed. The first
program of a head page moves it to HEAD, after which only head pages may be
programmed and only sector 0 may be erased, which opens the upgrade again.
Erasing any other sector in HEAD is refused with UPGRADE_CLOSED, like a
program outside the head, and so is every other request against this order.
An upgrade cut short at any step therefore leaves a blank head and a blank
mark, and the device loads the golden image.

A link loss does not affect the engine. A request in progress completes, its
response is lost, and the upgrade stays in its state, so you can continue
after reconnecting. A board reset or a core reset closes the upgrade. A page
program cut by a board reset is either ignored by the flash (chip select rises
inside a byte) or completes, and in both cases the head stays blank unless the
cut request was itself a head page. After any reset the engine and the
watchdog poll RDSR until a write in progress has finished before they issue a
command.

Trial boot
~~~~~~~~~~

At start-up the watchdog owns the flash pins. It waits for RDSR to show no
write in progress, reads the mark and then the head, stopping at the first
byte that is not 0xFF. The boot is a trial when the mark is blank and the head
is not. A boot from the golden image after a failed or cut upgrade finds a
blank head, so it arms no watchdog and does not reboot in a loop.

=======================  =======================================================================
Boot state               What the watchdog does
=======================  =======================================================================
Mark programmed          Hands the pins to the engine at once; no watchdog
Mark and head blank      Hands the pins to the engine at once; no watchdog
Mark blank, head data    Trial: counts 2^28 oscillator cycles (111 s at the nominal 2.42 MHz)
=======================  =======================================================================

During a trial the engine refuses every FLASH request but REBOOT with
FLASH_TRIAL. When you write 0xC0FF_EE01 to CONFIRM, the watchdog programs the
mark, stops counting and hands the pins to the engine. If the count runs out
first, the watchdog erases sector 0 of the slot and drives PROGRAMN low for
15 oscillator cycles (6.2 us). The device then loads the golden image, whose start-up
read finds the head blank. A confirmed image finds the mark programmed at
every later start-up, so it survives a power cycle while the host is down.

After the reboot you read IMAGE. The new image reads 0x111, and you confirm
it with CONFIRM once it answers you. IMAGE 0x10 means that the golden image of
release 1.0 loaded, after a cut upgrade or a trial that ran out, and the
residual registers then read as zero. The oscillator's tolerance is not
modelled, so you should confirm within 60 s of the card's first answer. If RDSR still shows a write in progress
after 2^23 oscillator cycles (3.5 s), the watchdog arms nothing and hands the
pins over, so that a flash which never finishes cannot hold the card in a
reboot loop. The engine gives up on a busy flash after 2^28 core cycles
(3.6 s, above the 2 s assumed for the longest sector erase) with
FLASH_TIMEOUT and closes the upgrade.

A REBOOT request pulses PROGRAMN 2^10 oscillator cycles (423 us) after the
request reaches the watchdog, which leaves time for the response to leave the
card. The watchdog ignores later requests once its pulse has started.

Residual scoring
----------------

Release 1.1 adds residual scoring to the lanes and the result path. It reads
the spare field of each edge as an observed rating, forms the residual between
the rating and a scaled score, flags edges with a large residual and keeps a
per-pass sum of squared residuals for model monitoring. It reaches boards in
the field through the upgrade slot, so it keeps every pin, I/O standard, clock,
PLL setting, flash address, frame format and register address of release 1.0.
With the residual registers at their reset value of zero, every frame of
release 1.1 equals the frame of release 1.0 byte for byte, with the residual
sum fields at zero. IMAGE then reads 0x111 against 0x10, and RESIDUAL_CTRL,
which release 1.0 refuses as unmapped, reads zero.

Residual arithmetic
~~~~~~~~~~~~~~~~~~~

Every step is exact integer arithmetic, and the bit-exact model holds the same
steps (``sddmm.reference``). All registers are the copies taken at PASS_START.

=======================  ========================================================
Step                     Definition
=======================  ========================================================
Rating                   Edge bits 31:20, unsigned, 0 to 4,095
Shifted score            score >> (c + 4), arithmetic, with c = RESIDUAL_SHIFT
                         bits 2:0, so the shift is 4 to 11
Scaled score             (shifted score x RESIDUAL_SCALE) >> 16, arithmetic,
                         with the scale read as 18-bit signed
Residual                 rating - scaled score, saturated to -131,072 ..
                         131,071
Square                   residual x residual, 34 bits unsigned
Residual flag            RESIDUAL_CTRL bit 0 set and square >= the 36-bit
                         RESIDUAL_THR_HIGH:RESIDUAL_THR_LOW
Flag                     score >= THRESHOLD, or the residual flag
Residual sum             While RESIDUAL_CTRL bit 1 is set, each scored edge adds
                         its square to a 64-bit total modulo 2^64
=======================  ========================================================

The score lies in -1,040,384 .. 1,048,576, so the shifted score lies in
-65,024 .. 65,536 and fits one 18-bit multiplier input without saturation. The
formats of release 1.0 allowed any shift with an 18-bit saturation after it.
Release 1.1 narrows the shift to 4 .. 11: a shift below 4 would need that
saturation, and each further shift step costs the lane's serial shifter one
of the eight cycles it has per edge. Eight steps give a gain of scale / 2^(16
+ shift) from 2^-27 to 2^-3 with 18 bits of scale, which covers every rating
rule of the reference workload. The scaled score lies in -131,072 .. 131,071.
Because the rating is at least 0, the residual is at least -131,071, and only
its upper limit can act. The largest square is therefore 131,071^2 =
17,179,607,041, below 2^34, and a square of 2^34 cannot occur.

A poisoned result flags nothing and adds nothing to the sum. Its replay, or
its score on the slow path, does both once. The record format is unchanged.
It carries the score and the rating, so the host tells an edge flagged by its
score (score >= THRESHOLD) from one flagged by its residual alone by
recomputing the residual from the record.

Lanes and datapath
~~~~~~~~~~~~~~~~~~

Each lane uses ten MULT18X18D in five DSP slices, and its ten sites start on a
slice boundary, so no two lanes share an ALU54B. In the first four slices the
two byte multipliers feed the slice's ALU54B, which adds their products. This
takes the first level of the adder tree out of the fabric. The fifth slice
holds the scale multiplier and the square multiplier, whose outputs go to the
fabric. After the score is final, the lane shifts bits 21:4 of it right one
bit a cycle for c cycles, takes the result into the scale multiplier at a fixed
cycle, subtracts bits 35:16 of the product from the rating, saturates the
difference into the square multiplier's input registers and delivers the
square with the result. The residual steps lengthen the lane's fixed latency
by ``RESIDUAL_CYCLES`` (``sddmm_pkg``). The datapath selects the square of each
issue port with the lane's other outputs, compares it with the threshold once
per port and ORs the residual flag into the port's flag. The structure and its
cycle timing are in the datapath document.

The ALU54B is used in one mode only, the sum of its two products (OP
0x205). Its simulation model (``tests/tb/prims/alu54b.v``) follows published
board measurements of the LFE5U-85F ALU54B built with nextpnr, because no
Lattice table of the opcodes was at hand. The model stops the simulation on
any mode that the design does not use. Every ALU54B has its flag register on
CLK0, because with the default setting nextpnr bypasses an output register of
the DSP block's second slice.

Sum and tile boundary
~~~~~~~~~~~~~~~~~~~~~

The result path keeps the squares in a 54-bit delta for each tile parity, like
the histogram halves and counters, updated from both issue ports. A tile holds
at most 2^20 edges, so its delta cannot wrap. The fold of tile k adds delta k
mod 2 into the 64-bit pass total and clears it, at the same point as the
histogram and counters. Checkpoint k takes the total with the counters when
its write starts, because tile k + 1 can fold while the later lines of
checkpoint k are still being written. The pass-end frame carries the total
after the last fold. A resume from tile k restores the total from checkpoint
k - 1, and PASS_START clears it. A stop, a link loss and an ECC replay treat
the sum as they treat the counters. The ECC slow path forms the residual and
the square with the same arithmetic, serially, and hands the square to the
result path with its result.

Because the residual deltas fold, are captured and are restored at exactly the
points of the counters, the tile-boundary Murphi model does not change. The
residual deltas are one more counter of the fold that it already models. Its
rules do not depend on the value of the lane latency, as the protocol models
document shows with a run at a longer latency.

RESIDUAL_SUM returns the pass total. A read of RESIDUAL_SUM_LOW latches bits
63:32, and RESIDUAL_SUM_HIGH returns the latched half, so a host that reads the
low word first reads the two halves of one value. The engine registers the
total on its way to the control unit, as it does the counters, so
RESIDUAL_SUM_LOW and the latched half are the total of one cycle before the
read. A core reset clears the latched half.

The control unit keeps RESIDUAL_CTRL, RESIDUAL_SHIFT, RESIDUAL_SCALE and
RESIDUAL_THR_LOW and _HIGH as read-write registers, cleared by a core reset.
An accepted PASS_START copies them with the other pass registers into
``boundary_static`` registers (``cfg_residual_flag``, ``cfg_residual_sum``,
``cfg_residual_shift``, ``cfg_residual_scale``, ``cfg_residual_threshold``),
which the datapath and the result path read, and which the simulation check of
static registers covers (Design rules).

Design rules
------------

The units of the engine are placed apart on the die, and a wire between two
of them can take most of a clk_core cycle on its own. The boundaries between
the top-level units (scheduler, issue unit, datapath, result path, hub, SDRAM
controllers, frame handler, control, MACs and their frame FIFOs) therefore
follow four rules:

* Every signal that leaves a unit comes from a flip-flop, or from a block RAM
  or multiplier output register.
* A signal that enters a unit passes at most two LUT levels before it reaches
  a flip-flop.
* A valid/ready stream between units goes through a register slice, with
  valid, data and ready each from a flip-flop and no combinational path from
  ready back across the boundary.
* No unit's reset, flush, drop or abort is a combinational function of
  another unit's output. Each unit takes its own registered copy, and a copy
  that drives many flip-flops is replicated.

A register added to meet these rules delays the signal by a cycle. Where that
cycle changes what the unit does, the unit's description says so, for
example the scheduler's reset after an SDRAM drop and the reservation of the
result path.

Inputs that may pass deeper logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two classes of input may pass more than two LUT levels inside a unit. Their
paths are still timed in one cycle by nextpnr, so neither class relaxes a
timing constraint. They are exempt from the second rule only, because the
wire between the units is not in series with the deep logic or does not
change while it matters. ``make boundary`` recognizes both from the
synthesized netlist.

======================  ==============================  ==============================
Class                   Recognized by                   Reason
======================  ==============================  ==============================
Own reset or input      An input driven straight from   The register serves one unit,
register                a flip-flop of the engine's     so the placer puts it with
                        glue, a reset copy or a         that unit's logic and the
                        synchronizer, whose loads all   wire between the units ends
                        lie in the unit and whose       at it. Synthesis folds a
                        inputs pass at most two LUT     synchronous reset into the
                        levels from registers.          next-state logic, where it
                                                        passes several levels.
Configuration register  An input driven straight from   The control unit loads the
                        a flip-flop that carries the    pass configuration
                        ``boundary_static`` attribute.  (``cfg_*``) only when it
                                                        accepts a start, and the
                                                        protected regions follow a
                                                        cycle later. Both hold to
                                                        the end of the pass.
======================  ==============================  ==============================

A flip-flop of another unit does not count as an input register, because
the floorplan holds that unit's logic in its own region. A unit that needs
the first class therefore takes a reset copy (``reset_copy``) or a glue
register of its own, even where another unit takes the same signal in the
same cycle. When the design is built with ``SIMULATION`` defined, the control
unit stops the simulation with an error if a register marked
``boundary_static`` changes after the second cycle of a pass, and every
testbench that runs a pass exercises that check. Note that the scheduler and
the result path read the configuration in the cycle that it is loaded, when
a start reaches them, so the class does not turn its paths into two-cycle
paths.

A port that breaks a rule and fits no class is listed in
``flow/boundary_waivers.txt`` with the unit, the port by name, the kind of
violation, the deepest LUT level accepted and one reason. A waiver never
names a port that release 1.0 did not have. A path deeper than
its waiver fails the check, and so does a waiver that matches no violation.
``make ci`` runs the check.

Where the rules leave clk_core short
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the unit boundaries were registered, the paths that still limit
clk_core on the routed design lie inside units whose loops cannot take a
register without a change of behaviour (the run record of the full place and
route with unit-boundary registers lists them). The next changes, each with
its cost, are:

* Issue unit: split the grant over two cycles, with the tile gate, the
  reservation and the bank eligibility registered ahead of the pick. A start
  then follows its eligibility by a cycle, so the cycle model must take the
  same extra cycle, and the window may need two more slots to keep 0.92
  edges a cycle.
* Feature sides: register the scrub and load write enables once per block
  RAM row, so that a write reaches the 64 blocks of a side from nearby
  flip-flops. The scrubber then waits a cycle more for its write.
* Frame handler: register the request decode (opcode, length and range
  checks) before the state machine acts on it, at one cycle per request.

Two further changes followed the release run of candidate 615aa1f (Release
1.0), whose seed 4 missed clk_core:

* Issue unit placement: the issue unit has a region of its own in the middle
  of the column that it shares with the scheduler and the result path, so
  that the loop from the started entries through the bank rings stays within
  about 30 rows. It costs no cycle.
* Memory hub write ready: ``wr_ready`` is a register, loaded a cycle ahead
  from the request FIFO's almost-full flag, so that the frame handler no
  longer sees channel A's full flag from the far edge of the die in the cycle
  it is set. A stream stops a beat earlier when the FIFO is one word from
  full, which happens only while a controller is behind.

The second release run, on commit 8560173, met clk_core on every routed
seed with the scheduler's edge queue as the worst path, spread over rows
Y37 to Y91 of the middle column, and one seed did not finish routing. Two
more changes followed it:

* Middle column: the region of the scheduler, result path and issue unit
  spans X42 to X84 instead of X46 to X76, because the middle rows of the
  narrower column were too full to route. It costs no cycle.
* SDRAM controller return path: the marker line and the beat logic take
  the flush from a second pair of busy copies, so that on channel B they no
  longer wait on a flush gate placed by the command queue about 50 rows
  away. The two flushes are equal in every cycle.

The edge queue was still the worst clk_core path on most seeds, and on
seed 1 of the release run of commit 91bf053 it missed clk_core by 0.032 ns.
One more change followed that run:

* Edge queue placement: the scheduler's edge queue has a region of its own
  in the rows of the issue unit and four rows below them (X42 to X84, Y36 to
  Y70), so that its loop from the issue unit's ready signal through the
  decode of the output slot back to the queue entries stays short. It costs
  no cycle. With it, the release run of commit 41f1796 met every clock on
  all four seeds, clk_core at 78.24 to 80.21 MHz, and the edge queue was
  no longer the worst clk_core path of any seed (run record Release run 5).

Limits
------

=======================================  ===============================
Quantity                                 Limit
=======================================  ===============================
Tiles in a pass                          1 to 4,096
Edges in a tile                          0 to 1,048,576
Users and items in a block               1,024
User and item blocks                     0 to 2,047, within their regions
Memory write or read in one frame        64 to 1,024 bytes, whole lines
Register entries in one frame            1 to 64
Records in one flag frame                0 to 128
Tiles with records in flight             3
=======================================  ===============================

Sizes and margins
-----------------

SDRAM bandwidth
~~~~~~~~~~~~~~~

Each channel moves 4 bytes at 133.33 MHz, 533.3 MB/s, so both give 1,066.7
MB/s and 746.7 MB/s at the assumed 70% efficiency. The requirements give 745
MB/s, which is the same figure at a nominal 133 MHz. The PLL sets 133.33 MHz,
so 746.7 MB/s is used here.

======================================  ==============  ===========================
Stream at 60 M edges/s                  MB/s            Arithmetic
======================================  ==============  ===========================
Edges                                   240.0           4 B x 60 M
Item features                           240.0           64 B per 16 edges
User features                           15.0            64 KiB per 16 tiles of 16,384
Feature refresh at line rate            119.2           125 MB/s x 1,024 / 1,074
Checkpoints                             4.0             1,088 B x 3,662 tiles/s
Total                                   618.2           82.8% of 746.7
Each channel                            309.1           58% of its 533.3 peak
======================================  ==============  ===========================

The refresh figure counts a 1,024-byte memory write as 1,074 bytes on the wire
(8 preamble, 14 header, 12 request header and address, 1,024 data, 4 FCS and
12 gap).

Block load time
~~~~~~~~~~~~~~~

A feature block is 65,536 bytes, 8,192 words on one side, and the loader
writes one word a cycle, so a load takes at least 8,192 core cycles. The SDRAM
gives 9.96 bytes a core cycle at 746.7 MB/s. At 0.92 edges a cycle the edge
stream takes 3.68, the user loads 0.23, the refresh 1.59 and the checkpoints
0.05, which leaves 4.41 bytes a cycle for the item load: 14,860 cycles. An
average tile of 16,384 edges lasts 17,809 cycles at 0.92 edges a cycle, so
the item load hides behind it with 17% to spare. Without the refresh the load
takes 10,900 cycles.

A tile shorter than the load of the next item block stalls the lanes. At 0.92
edges a cycle that is any tile under 13,671 edges with the refresh running or
under 10,028 without it. The cycle model measures what this costs on the
reference workload and on tiles far shorter than a load.

At a user-block change the next user block is already in the other copy,
because it was loaded over the 16 tiles of the current block at 4,096 bytes a
tile.

Flag link rate
~~~~~~~~~~~~~~

A full FLAGS frame carries 128 records in a 1,040-byte payload and takes 1,078
bytes on the wire with preamble, header, FCS and gap, 8.62 us at 1 Gb/s. That
is 14.84 million records a second, 0.198 records a core cycle. A tile-end
marker adds 8 bytes to the frame it closes.

Flag queue
~~~~~~~~~~

A result is in flight for at most the pipeline latency from a start to the
queue write, about 20 cycles, and at most 12 edges start in any 8 cycles, so
no more than 30 results are in flight. With at most 3 pending markers and the
8 starts that the registered enable and the issue unit's output registers
leave uncounted, the reservation holds at most 41 entries. The frame builder
needs 128 records to close a full frame, so 512 entries leave about 340
entries of slack beyond one frame and the reservation, which keeps the link
busy while the issue unit waits for space.

Flash SPI timing
~~~~~~~~~~~~~~~~

The engine's SPI clock is clk_core divided by 4 (18.75 MHz). MOSI changes
with the falling edge, two core cycles (26.7 ns) ahead of the rising edge, and
chip select falls the same distance ahead of the first rising edge. MISO is
sampled three core cycles (40 ns) after the falling edge that makes the flash
drive it, so the clock path through USRMCLK to the flash, the flash's output
time and the input path may take 40 ns together, less the input register's
setup. The watchdog's SPI clock is clk_osc divided by 2 (1.21 MHz), with
413 ns on each side. These are the budgets the RTL allows. The LPF does not
constrain the flash pins, so no routed run checks them.

At the engine's rate a 256-byte page takes about 0.11 ms on the wire and a
read of 256 bytes the same, so verifying a 2 MB image with READ requests takes
about 1 s of wire time, far less than the requests' round trips.

Receive FIFO
~~~~~~~~~~~~

The receive FIFO holds 4 KiB. The derivation against the SDRAM write latency
at line rate is in the Ethernet document. It assumes that the handler never
waits for the transmit link, which the response queue below provides.

Response queue
~~~~~~~~~~~~~~

The transmit arbiter grants whole frames, and it holds a grant until the last
word of the frame is in the 512-word transmit FIFO. When flag frames fill the
link, the FIFO is full when the arbiter grants a flag frame, and the arbiter
can write the largest frame (268 words) only after 268 words have left on the
wire. That is 1,072 bytes, and with two frame boundaries of 25 byte times
each (preamble, FCS, gap and the idle cycle) 1,122 byte times, 9.0 us. A
response cannot enter the FIFO before then.

Without a queue the handler waited for each response in turn. A 1,024-byte
memory write then took 6.1 us of handling and up to 9.0 us of waiting, while
the next one arrived every 8.59 us, so the receive FIFO overflowed after a
few frames of a line-rate refresh. The handler now writes each response into
a queue of whole frames and goes on with the next request. The arbiter takes
queued responses ahead of flag frames, so after every flag frame the queue is
emptied.

The queue must hold what the handler can answer during one wait of 9.0 us.
At line rate that is two memory-write responses of 3 words each (one arrives
every 8.59 us), a control response of at most 66 words (a REG_READ of 64
entries) and one memory-read response of 259 words. The sum is 331 words, so
one 512 x 36 block (512 words with the last, byte-count and mark bits) leaves
181 words of margin. With more than one memory read outstanding, the
responses alone would exceed the link rate, and the queue, then the receive
FIFO, would fill up. The host interface limits memory reads for that reason,
and the handler refuses a read with READ_BUSY while an earlier read's
response is still queued (Ethernet unit, Receive FIFO depth). While the
queue is full the handler stops reading the receive FIFO, so no response is
lost.
