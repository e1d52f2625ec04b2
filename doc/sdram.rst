SDRAM channels and memory hub
=============================

Each SDRAM channel is a 32-bit SDR SDRAM of 64 MB (four banks, 8,192 rows,
512 columns) run from clk_sdr at 133.33 MHz with CAS latency 3 and
eight-beat bursts. One controller (``sdram_ctrl``) with its pad cells
(``sdram_phy``) and read capture (``sdram_capture``) drives each channel. The
memory hub (``mem_hub``) in the core domain merges the clients into one
request FIFO and one return FIFO for each channel, and those FIFOs carry the
clock crossing.

Address map
-----------

A client addresses 64-byte lines with ``req_line``, which is bits 26:6 of the
card byte address. Bit 6 selects the channel (0 for A, 1 for B), so lines
alternate between the channels. Within a channel the line number is
bits 26:7 and the 32-bit word address is {line, byte address bits 5:2}.

=================  ===============================
Channel word bits  SDRAM address
=================  ===============================
8:0                column
10:9               bank
23:11              row
=================  ===============================

A line is 16 words in one row, written or read as two eight-beat bursts, and
one row of one bank holds 32 consecutive lines of a channel. Data is
little-endian: card byte 4n holds bits 7:0 of word n, and hub beat k holds
line bytes 8k to 8k+7 with byte 8k+j in bits 8j+7:8j.

The top line of each channel (channel line 0xFFFFF, bank 3, row 8191,
columns 496 to 511) is reserved for read-capture training. In card byte
addresses that is 0x7FFFF80 to 0x7FFFFBF on channel A and 0x7FFFFC0 to
0x7FFFFFF on channel B. Training overwrites it, so you must not store data in
the top 128 bytes of the card.

Timing parameters
-----------------

The figures below are assumed for a 143 MHz, CAS-3 part of the IS42S32160
family and must be checked against the data sheet of the fitted part. The
cycle counts are controller parameters, rounded up at 7.5 ns.

========  ================  ======  ===================================
Name      Assumed figure    Cycles  Use
========  ================  ======  ===================================
tRCD      21 ns             3       activate to read or write
tRP       21 ns             3       precharge to activate or refresh
tRAS      42 ns             6       activate to precharge
tRC       63 ns             9       activate to activate, same bank
tRRD      14 ns             2       activate to activate, other bank
tWR       14 ns             2       last write data to precharge
tRFC      70 ns             10      refresh to any command
tMRD      2 cycles          2       mode register set to any command
tREFI     7.8 us            960     refresh interval (7.2 us used)
tAC       5.4 ns                    clock to read data valid
tOH       2.5 ns                    read data hold after the next clock
tIS, tIH  1.5 ns, 0.8 ns            input setup and hold at the SDRAM
========  ================  ======  ===================================

The controller loads each timer with a constant when its command issues,
which is exact only while tRC <= tRAS + tRP and tRAS - tRCD <= 7 cycles. Both
hold for the figures above, and the SDRAM model in the testbench checks every
one of them in nanoseconds.

The SDRAM needs 200 us after power-up before its first command, so the
controller waits ``INIT_WAIT`` (26,700 cycles) before its first initialization
after configuration. Every later sdr reset (CONTROL bit 1, a PLL_SDR relock or
a board reset) finds the SDRAM powered, possibly with rows open, so the
controller skips the wait and precharges all banks at once to stay within
tRAS max. The initialization precharges all banks, issues eight auto
refreshes and loads the mode register with 0x033 (burst length 8, sequential,
CAS latency 3). The controller then trains the read capture and reports
``ready``.

Scheduling
----------

The controller serves lines in request order. It keeps one open row for each
bank and looks one line ahead, so the bank of the next line is precharged and
activated during the bursts of the current one. A refresh is due every 960
cycles. It waits for the line in progress, then precharges all banks and
refreshes.

Commands are chosen in a round of four clk_sdr cycles, so at most one command
goes out every four cycles. Each step of the round reads only registers.

=====  ==================================================================
Phase  Step
=====  ==================================================================
0      choose a command from the registered flags of the two queued lines
1      form the command and apply it to the bank state and timers
2      register each bank's flags: open, row equal to each queued line's
       row, and each timer at 2 or less (zero by the next phase 0)
3      register, for the head line and for the next line, the command its
       bank would take (read or write on a row hit, precharge on another
       open row, activate on a closed bank), and whether every bank may
       be precharged or activated (for refresh)
=====  ==================================================================

Phase 3 reads the head pointer of phase 0, because the head moves only when
a line's second burst is issued, and commands are issued in phase 1. A
simulation check stops the run if a pop falls in any other phase. Phase 0
then combines only the registered candidates with the queue's valid bits,
the refresh request and the FIFO flush.

A line is considered only after it has been in its slot since phase 2. Four
cycles divide an eight-beat burst, so back-to-back bursts keep the data bus
busy. Every wait is in effect rounded up to a multiple of four cycles, which
costs time only where a timer is on the critical sequence, for example after
a row conflict in one bank. The command passes two more registers before
the pad cells, and the trained beat offset absorbs that delay, so it lies
one cycle later than with a combinational choice.

On the mixed stream of the testbench (sequential edge lines, 64 KiB feature
blocks and eight-line host writes in the pass's proportions of 240, 255 and
122 MB/s, with refresh) the data bus was busy 93.5% of 60,000 cycles in the
full ``tb_sdram`` sweep and 90.4% in its CI run, which draws different
random lines (94.2% before the four-cycle round). Both runs are recorded in
Out-of-context timing of the SDRAM controller and the memory hub, section
Testbenches. The pass needs 58% of the raw 533 MB/s of each channel (617 of
1,066 MB/s, architecture section SDRAM).

Read capture
------------

Read data is captured by a flip-flop in the fabric for each data pad,
clocked by ``capture_clk``. ``tools/capture_place.py`` fixes it at the
flip-flop site nearest its pad before placement (I/O timing, section SDRAM
read capture). The I/O cell's own input register cannot be
used, because an ECP5 I/O cell has one clock for its input and output
registers and the output register runs on clk_sdr. The longer
pad-to-register delay is absorbed by the trim, but its spread across the 32
bits narrows the eye. ``capture_clk`` is a phase output of PLL_SDR that the
controller trims in steps of one eighth of the 533.33 MHz VCO period
(0.234 ns), so 32 steps cover one clk_sdr period. The captured word is
written into an eight-entry capture FIFO on every capture clock, with no
enable from clk_sdr. The clk_sdr side reads one entry every cycle, two to
four entries behind the writer.

Because the read pointer starts from a handshake, the number of cycles from a
READ command to its first beat at the FIFO output (the beat offset) can change
by one whenever the FIFO restarts. The controller therefore restarts the FIFO
after every trim change and trains the beat offset together with the trim.
After that the offset cannot move, since both pointers run freely at the same
frequency.

Marker line
~~~~~~~~~~~

Each READ burst and the second WRITE burst of each line leave a marker
(valid, acknowledge, train, discard, burst) in a shift register, the marker
line, which tells the beat logic when the burst's first beat leaves the
capture FIFO. The marker is registered twice after the command choice, and
the second register (``entry_mark``) feeds only the entry logic of the taps.
The marker enters the line at the tap one below the beat offset, which saves
a multiplexer on the line's output. The second register is there because
the command queue sits by the command pads and the line by the data pads
and the return FIFO, up to 50 rows apart on channel B. It shortens the
crossing only when it is placed among the taps, which the placer does not
always do. ``OFFSET_LOW`` must therefore be at least 1, which a
simulation check enforces.

The latencies at the controller's ports follow from the offset and are the
same for every trim and board delay.

=============================================  ============================
Event                                          clk_sdr cycles after
=============================================  ============================
First return entry of a read burst             its READ at the pads,
                                               offset + 3
Next three entries of the burst                one every two cycles
Write acknowledge                              the line's second WRITE at
                                               the pads, offset + 2
=============================================  ============================

Training hides a marker that arrives a cycle early or late, because it
picks the offset at which the data compares, so a data check alone cannot
see such a fault. ``tb_sdram`` therefore checks every entry and
acknowledge against the table, and requires every read burst that no flush
or reset meets to return all four entries on time or, for a training
burst, none.

Training
~~~~~~~~

Training runs after every initialization, on a pulse on ``train_start``, and
for a single trim on a pulse on ``trim_set`` with the trim in ``trim_value``.
On either pulse the controller stops taking requests and first finishes every
line it has taken, including a write whose beats are still arriving, because
a phase or offset change would corrupt reads in flight. A full run then does
the following:

1. Load the PLL's static phase (trim 0) through PHASELOADREG.
2. Write the training pattern to the reserved line. Word i of the pattern is
   0x55555555 (i even) or 0xAAAAAAAA (i odd), exclusive-or'ed with the nibble
   {i[3:1], 0} repeated eight times. The 16 words are distinct and neighbours
   differ in most bits.
3. For each trim from 0 to 31, restart the capture FIFO and try offsets from
   ``OFFSET_LOW`` (4) to ``OFFSET_HIGH`` (24). A trim passes when one offset
   gives two clean reads of the line.
4. Accept a trim when it and both of its neighbours pass, and move to the
   middle of the longest circular run of accepted trims.
5. Restart the FIFO there and search the offset again, up to three times.

================  =======================================================
Status            Meaning
================  =======================================================
``init_done``     initialization sequence complete
``training``      training or a trim change in progress
``ready``         initialized and trained; the hub accepts writes
``train_failed``  no accepted trim, or the final offset search failed
``trim``          current trim, 0 to 31
``offset``        current beat offset in clk_sdr cycles
``trim_pass``     bit t set when trim t passed in the last full training
``error``         sticky: request FIFO format error or return FIFO overrun
================  =======================================================

``training``, ``ready`` and ``error`` come from flip-flops and follow the
controller's state a cycle late. The hub and the control unit read
``ready`` through synchronizers, and ``error`` only sets the fault flag of
the LED, so the extra cycle changes nothing that they do.

PLL phase port
~~~~~~~~~~~~~~

Both sides share PLL_SDR, so the controller asks for the phase port with
``phase_request`` and waits for ``phase_grant``. While granted, the top
level must hold PHASESEL on this side's capture output. The controller waits
one cycle, drives ``phase_step`` (PHASESTEP) or ``phase_load`` (PHASELOADREG)
high for two cycles (15 ns) and low again, then waits 32 cycles before
dropping the request. PHASEDIR is ``phase_dir``, always 0, so every step
delays the capture clock. The port rules that this relies on are listed,
with their source, in Clocks and resets, section Read capture trim. They are
not confirmed by Lattice's guide.

Timing budget
~~~~~~~~~~~~~

The read and write budgets are in I/O timing, sections SDRAM read capture and
SDRAM command, address and write data. The read budget holds for every trim,
because data reaches clk_sdr logic only through the capture FIFO and the trim
range covers a whole period. The testbench found 11 to 12 accepted trims for
each of four board delays from 0.3 to 2.5 ns, with no jitter modelled (full
``tb_sdram`` sweep recorded in Out-of-context timing of the SDRAM controller
and the memory hub, section Testbenches). The top-level testbench trains both
channels with every trace at 0.3 ns and at 2.5 ns (runs ``tb_top_board_0.3``
and ``tb_top_board_2.5``, see Verification).

The capture FIFO crossing has its own bound. Entry k is written on a
capture edge W and read on a clk_sdr edge between W + 2T and W + 3T, and it
is not written again before W + 8T. The route from the FIFO storage to the
clk_sdr data register must therefore be shorter than one clk_sdr period
(7.5 ns) with margin, whatever the trim. The restart handshake uses two-flop
synchronizers in both directions.

Memory hub
----------

The hub's SDRAM side sits in the middle of the die and each controller next
to its pins, so the engine places a two-entry register slice
(``skid_buffer``) on each channel's request stream and return stream between
them. A slice clears with its FIFO's reset, so no request or read data of
before a reset reaches the other side after it.

A slice's ``in_ready`` comes from a flip-flop. It is loaded from the next
values of the slice's reset and clear (the reset copy's input and the
FIFO's next busy flag), so it falls in the first cycle of either, as a
ready gated with them would. In simulation the slice compares it in every
cycle with its empty spare entry, reset and clear.

==============  =====  ======================================================
Port            Dir    Meaning (one per client, packed)
==============  =====  ======================================================
req_valid       in     request one 64-byte line
req_ready       out    transfer when both are high
req_write       in     1 for a write
req_line        in     card byte address bits 26:6
urgent          in     priority class for arbitration (the loaders)
wr_valid        in     write beat, eight follow each accepted write
wr_ready        out
wr_data         in     64-bit beat
wr_ack          out    one pulse per written line, in request order
rd_valid        out    read beat, cannot be stalled
rd_data         out    64-bit beat
rd_line         out    req_line of the request it answers
rd_beat         out    beat number 0 to 7
rd_credit       in     pulse when the client frees one line of its buffer
aborted         out    pulse when a channel reset dropped this client's work
client_reset    in     the client's own unit is in reset (see Resets)
==============  =====  ======================================================

Each channel arbitrates on its own. Clients with ``urgent`` set win over the
others, and each class is served round robin, starting after the last
granted client. A client has one request at a time, and its next request
waits for the eight beats of its current write.

The grant is registered as an offer, and the offer is taken in the next
cycle unless the request FIFO is full or the channel has gone into reset.
``req_ready`` never rises in the first cycle of ``req_valid``. The hub
decides the accept a cycle ahead, from the next value of the offer, and
registers it together with ``req_ready``, so both are flip-flops. The
decision reads the channel's next busy flag and the drop, which makes it
exact for a reset. It reads the request FIFO's full flag of the cycle before,
which is safe because the FIFO is written only by an accept or a write beat
and neither can fall in a cycle that leads to an accept. A full flag that
clears in that cycle delays the accept by one cycle, which happens only while
the controller is behind. The SDRAM ready term of a write is the synchronized
``ready`` of the cycle before. In simulation the hub stops if it accepts into
a full or busy FIFO or during a drop. The hub does not
look at ``req_valid`` again, so a client must hold its request until it is
taken. Credits and acknowledge counts are updated from registered events a
cycle after the transfer, so a client that has just been served sits out one
cycle. Each request is registered before its grant, so on an idle hub a
request is taken in its third cycle. The resulting rates are given below.

============================================  ==========================
Case                                          Core cycles
============================================  ==========================
``req_valid`` to transfer, idle hub           3 (ready in the third)
Requests taken on one channel                 one every 2
Requests of one client                        one every 3
============================================  ==========================

A read is issued only when the client has a credit for a whole line. Each
client starts with ``CREDITS`` lines and returns one with a pulse on
``rd_credit``. The hub also reserves room in the return FIFO (eight entries
for a read, one for a write acknowledge) before it issues anything, so the
controller never finds the return FIFO full. A client that stops freeing its
buffer therefore blocks only its own reads (architecture section SDRAM,
design review finding DR6).

The read ports (``rd_valid``, ``rd_data``, ``rd_line`` and ``rd_beat``)
are flip-flops of each client, loaded in the cycle a beat is popped for that
client. They show the beat in the same cycle as before they were moved to the
client side, and they read zero while ``rd_valid`` is low.

``wr_ready`` is a flip-flop of each client as well. The hub loads it from the
next values of the stream state, of the core reset and of a room flag, so it
is low in every cycle of a core reset and no path passes through the hub to
the writer. The request FIFO sits at its controller at the edge of the die,
so the stream does not test the FIFO's full flag of the same cycle. It writes
while the room flag is set instead. The room flag is loaded from the FIFO's
registered almost-full flag (at most one entry free) and the channel's next
busy flag. With two entries free in one cycle, one is still free in the next
whatever is written, so a beat is never offered to a full FIFO, and a stream
pauses a beat earlier than the full flag would make it. The almost-full flag
is compared like the full flag, for both outcomes of the cycle's write, and
sees a read at most one cycle late. In simulation the hub stops if its
``wr_ready`` differs from the ready of the stream state it stands for, or if
a beat reaches a full request FIFO, and the FIFO stops if its almost-full flag
is low with fewer than two entries free.

The eight beats of a line reach the client in order and are never
interleaved with another line to the same client, but idle cycles can fall
between them. The two channels deliver to different clients at the same
time. When both start a line to one client in the same cycle, they take
turns.

A write is acknowledged when its second burst is on the SDRAM bus. The hub
keeps the order of each client's writes across the two channels and pulses
``wr_ack`` in that order, for at most ``ACK_DEPTH`` (16) outstanding writes.
A read after a write to the same line returns the new data, because both go
through the same channel's FIFO and the controller serves it in order.

FIFO depths
-----------

=====================  ===========  ==========================================
FIFO                   Size         Reason
=====================  ===========  ==========================================
Request, per channel   512 x 65     two DP16KD; 512 reads or 56 write lines
Return, per channel    512 x 65     four DP16KD; 64 lines of reserved space
Return buffer          4 x 65       one word a cycle on four credits
Tags, per channel      64 entries   one per request in flight, LUT RAM
Capture, per side      8 x 32       reader trails by 2 to 4 entries
Write buffer           2 lines      one line collects while one is written
=====================  ===========  ==========================================

A read spends about 60 clk_sdr cycles (450 ns) from the hub to the client:
two FIFO crossings, the queue, a refresh or row change, CAS latency and the
capture offset. At 533 MB/s a channel then needs about 240 bytes (four
lines) in flight, so the 64 lines the return FIFO allows leave a wide margin.
The 512-entry depth is the natural depth of a DP16KD at 36 bits. Both FIFOs
are built from four 18-bit blocks read through their output registers
(0.81 ns clock-to-output instead of 5.05 ns at speed grade 7, which would
leave too little of the 7.5 ns clk_sdr cycle). A word then reaches the
FIFO's head register three cycles after its read instead of one, and the
read side keeps up to four words (the head and three spare entries) so that
one word can still leave in every cycle.

The return FIFOs sit at the controllers, at the edges of the die, and the
pop logic that serves both channels sits near the clients. A pop therefore
cannot reach the FIFO and come back in one clk_core cycle. Each FIFO's read
side forwards a word through a register only against a credit, into a
four-word buffer that the pop logic reads, and each pop returns its credit
through a register. A word holds its credit for four cycles, from the take
to the return, so four credits keep one word a cycle. The buffer and the
credits clear with the FIFO, and in simulation a check holds credits,
forwarded words, buffered words and returning credits at four.

The hub sees its own accepts in the space counts one cycle late, so it
offers a request only while the return FIFO has at least 16 unreserved
entries and at least two tags are free. Inside each dual-clock FIFO the full
and not-empty flags are registered, and a write reaches the block RAM from
registers one cycle after it is taken. The write pointer is passed to the
read side in that same cycle, so an entry is never read before it is stored.
The write side counts an entry as free once the read side has taken it from
the memory, so a FIFO holds one word more than its depth when read from an
array and four more when read through block RAM (516 words in a request
FIFO), and the full and almost-full flags count against that.

Resets
------

Every dual-clock FIFO resets as a unit. A reset on either side raises a
four-phase request to the other side through two-flop synchronizers. Both
sides clear their pointers and hold their ports not ready until the request
has fallen and been acknowledged, so neither side sees the other's old
pointer. A reset that comes while the last request is still falling starts a
new one as soon as it may.

Each side reports this state on its busy output, which is high while the
side's reset, its own request or the peer's synchronized request is active.
The busy output is a flip-flop loaded from the values that these terms take at
the next clock edge, so the ports, the hub's channel state and the
controller's command intake all start from a register. You must therefore
give each side the next value of its reset as well.

==================================  ====  =======================================================
Port                                Dir   Meaning
==================================  ====  =======================================================
``wr_rst``, ``rd_rst``              in    reset of the write or read side
``wr_rst_next``, ``rd_rst_next``    in    the value of ``wr_rst`` or ``rd_rst`` one clock later
``wr_busy``, ``rd_busy``            out   side in reset or in the handshake, registered
``wr_busy_next``, ``rd_busy_next``  out   the value of ``wr_busy`` or ``rd_busy`` one clock later
==================================  ====  =======================================================

The engine feeds the hub from registered copies of the domain resets and
connects the inputs of those copies as the next values. The core side of the
hub has one copy of ``rst_core``. The SDRAM side has one copy for each
channel, because only that channel's FIFOs use it, and it is loaded from the
channel's own reset stages (Clocks and resets, section Resets). The busy flip-flops power up set,
as the reset copies do. When the design is built with ``SIMULATION`` defined,
as every testbench build is, each side compares its busy output in every
cycle with the OR of the reset and the handshake state and stops the
simulation with an error at the first difference. A wrong next-reset input
is caught there.

Inside the FIFO, the pointers, flags and port of each side read a copy of
that side's busy flag, loaded from the same next value, so the copy equals
the flag in every cycle and no transfer or flag moves by a cycle. The
handshake logic sits where its other readers pull it, which for a return
FIFO is the controller, while the full flag sits with the block RAMs about
40 rows away (run record Full place and route, rounds 4 to 9, round 9). With
the copy, the route from the handshake ends at a flip-flop next to the full
flag instead of passing through the five LUTs of the full flag's next state. The copy is also set by the next reset, which its next
value already contains, because synthesis would otherwise merge it with the
busy output flip-flop. In simulation each copy is compared with its flag in
every cycle, and a write that would overtake an entry that the read side
still holds stops the run.

The controllers sit 40 columns from the hub. Each one reads copies of its
request and return FIFO busy flags, loaded next to it from the flags' next
values, so that its flush and the command and return slices start from
registers at the controller. The controller's return path (the marker
line, the beat logic and the hub beats and acknowledges) takes a second pair
of copies and forms its own flush from them, because it sits beside the data
pads, up to 50 rows from the command queue on channel B. Both flushes are
equal in every cycle. In simulation each copy is compared with its flag in
every cycle, and the controller stops if the two flushes differ. The controller's ``cmd_ready`` is gated with a reset
copy of its own, loaded from ``rst_next``, which must be the value that
``rst`` takes at the next edge. The copy equals ``rst`` in every cycle, so
the ready is low from the first cycle of a reset and the reset net does not
reach the command slice through the port. In simulation the controller stops
if the copy and ``rst`` differ. The command intake reads a flush register of its own,
one cycle behind the flush, which reaches most of the controller. A command
taken in the first cycle of a flush is dropped with the rest, because the
flush takes priority over the intake and clears the command slice in the
same cycle.

==========  ===================================================================
Reset       Effect on the SDRAM path
==========  ===================================================================
sdr         The controller re-initializes and retrains the SDRAM. The contents
            are undefined. The FIFOs of
            both channels reset; the hub drops the outstanding requests of each
            channel, returns the credit of every dropped read, cancels every
            pending write acknowledge and pulses ``aborted`` to each affected
            client. Writes are refused (``mem_ready`` low) until the controller
            is ready again. The frame handler and the control unit also take
            ``sdr_in_reset``, which the core sees without clk_sdr, and treat
            the SDRAM as not ready from the start of the reset.
core        The hub, its tags and credits reset. The FIFOs reset, the controller
            drops the requests it has not started, finishes a burst already on
            the bus and discards the read data and acknowledges of every request
            taken before the reset. Refresh continues, so the contents are kept.
rx, tx      No effect. The controller keeps refreshing.
==========  ===================================================================

A channel takes no other request while a write line is inside it. The
eight beats follow their command word in the request FIFO, so the next word
after a command must be its first beat, and a second client that asks to
write or read on the channel waits until the line is whole.

A write line whose channel resets while its beats are still arriving is
dropped, but the hub keeps taking its remaining beats so that the client's
sequence stays whole. A client that receives ``aborted`` while it sends the
beats of a line stops sending them, as the frame handler and the checkpoint
unit do. The hub then completes the line with zero beats of its own, so the
channel neither waits for the missing beats nor takes the next command as
one of them. On a channel that did not drop, such a line reaches the SDRAM
with zeros in its missing beats and its acknowledge is ignored, so the
client must treat the line as undefined.

The FIFO handshake needs clk_sdr, which stops when PLL_SDR loses lock, so
the hub also takes ``sdr_down``, the core's view of the SDRAM reset
(``sdr_in_reset``). The hub registers it once and treats both channels as
busy while the register is high, so a loss of lock drops both channels
within six core cycles, whatever clk_sdr does. While ``sdr_down`` is high
the hub also pulses ``aborted`` to every client that raises ``req_valid``,
whether or not it has work in the hub, so a client that waits for a
request to be taken is released as well. It takes nothing on either channel
and delivers nothing, so the words of dropped reads that are already in the
return FIFO stay there. The FIFOs still hold entries of before the drop.
They are cleared by their own reset handshake once clk_sdr runs again, which
happens before ``sdr_down`` falls, because the sdr reset lasts 16 clk_sdr
edges after the lock returns and the handshake makes the core side busy
within three core edges of the sdr side's reset. In simulation the hub stops
with an error if ``sdr_down`` falls on a channel whose FIFOs have not been
busy since it rose. A channel drop that follows the FIFO reset finds the
channel already dropped and has no further effect.

==============  =====  ======================================================
Port            Dir    Meaning
==============  =====  ======================================================
sdr_down        in     SDRAM domain reset pending or active, in clk_core
==============  =====  ======================================================

The hub acts on a channel drop in the cycle after the channel's FIFOs go
busy. In that cycle it pulses ``dropped``, takes no request on either channel
and issues no ``wr_ack``, so every event before the drop is counted first and
none falls in the same cycle. ``aborted`` follows one cycle later. The credit
of the dropped reads is given back one line per cycle.

In the pulse cycle and the two cycles after it the hub also grants nothing,
and it withdraws the offer of both channels. A client that the drop resets
still shows its old request until its registered reset has taken effect and
the hub has registered the cleared request, and an offer to it would
otherwise be taken on a channel that has not dropped.

The hub registers every client's request as it arrives and grants from those
registers, so a request is granted a cycle after it shows at the earliest. A
client holds its request until it is taken, except when a drop resets it. Both channels share the SDRAM reset, but
each FIFO sees it through synchronizers of its own, so the two channels can
go busy in different cycles.

The engine resets the tile scheduler for 16 cycles from the cycle after the
pulse, through a register, which empties its loader buffers and its edge
queue. Those lines were delivered before the drop, so no dropped read
returns their credit. The engine therefore raises ``client_reset`` of the
four scheduler clients, from a register of its own, in exactly the cycles of
that reset. While
``client_reset`` is high, the hub holds the client's read credit at
``CREDITS`` with no read outstanding. The client must not request while it
is high. Reads of the client still in flight on a channel that did not drop
are counted as discarded: they arrive in request order ahead of any later
read of the client on that channel, and their beats are not delivered, so
they neither reach the client after its reset nor give credit back a second
time. The SDRAM reset resets both channels, but each channel's FIFOs see it
through synchronizers of their own, so one channel can drop cycles before
the other, and ``script_sdr_reset_a`` and ``script_sdr_reset_b`` reset one
channel alone during a pass.

Unit boundaries
---------------

The hub and the controllers follow the boundary rules of the specification
(Design rules) except for the paths below, which ``make boundary`` reports and
``flow/boundary_waivers.txt`` accepts port by port with their reasons.

* Hub outputs: the next busy flags of the FIFOs, which the busy copies beside
  the controllers load (also reached from the channel's reset), and the FIFOs'
  ``cmd_valid`` and ``ret_ready``, gated with their busy copies.
* Controller output: ``cmd_ready``, decoded from the intake state.
* Inputs of both units that pass more than two LUT levels. These enter
  counters, FIFO pointers and the accept in the cycle they arrive.

The registered read ports, ``req_ready``, ``wr_ready`` and the reset copies
behind the readies removed the other violations without a change of cycle
timing, apart from the full flag and SDRAM ready terms of the
accept and the write stream's room flag described above. The
counts by kind before and after, and the out-of-context timing of both units,
are in the run record SDRAM hub and controller boundaries, channel reset
stages.

Verification
------------

==================  ==========================================================
Testbench           What it shows
==================  ==========================================================
``tb_async_fifo``   40 random clock ratios, resets of each side alone and
                    together in mid-traffic, a transfer in the first cycle after
                    release, no stale entry after a reset and no loss
                    otherwise, and one word a cycle at equal clocks; the
                    almost-full flag word by word at three clock ratios, its
                    fall after a read, its value after a reset, and in every
                    write cycle that two entries are free while it is low;
                    ``tb_async_fifo_block`` runs it on the request FIFO's
                    block RAM read side
``tb_sdram``        initialization, refresh under load and random reads and
                    writes on four banks and four rows against a reference, for
                    two board delays in CI or four in the full sweep; every
                    accepted trim is set, retrained and checked with random
                    traffic; a core reset in mid-traffic; a
                    retrain requested in the cycle a write command is taken; the
                    bus efficiency on the mixed stream; the SDRAM model checks
                    every timing parameter above, bus contention, the mode
                    register and the initialization sequence; every
                    return entry and acknowledge at its latency from the
                    command at the pads (Read capture, Marker line)
``tb_mem_hub``      four clients with credits, one client that stops taking data
                    while the others continue, write then read of one line, ack
                    order, resets of the SDRAM side and of the core side in
                    mid-traffic, a drop of one channel while a client that the
                    drop resets asks on the other, and a client reset by a drop
                    while it holds lines, whose credit must come back in full;
                    a stopped command side while two clients write, until
                    the request FIFO is almost full, with every request and
                    data word compared in order; a core reset in the middle
                    of a write line; two clients stopped inside their write
                    lines at once, on both channels, in three rounds with
                    different beats and resume orders, while other clients
                    wait behind the lines; an abort of a client stopped
                    inside its line by a drop of its own channel, of the
                    other channel and by a core reset, each case counted and
                    required; in every cycle, ``wr_ready`` against the open
                    line, the room flag of the cycle before and the channel's
                    busy flag, no beat into a full request FIFO, at most 68
                    request words held and no request taken on a channel
                    inside another client's write line
==================  ==========================================================

``tb_top`` trains both channels through the real PLL model and pad cells.
The CI case runs channel A at 0.4 ns (clock) and 0.6 ns (command and data)
and channel B at 1.8 and 2.3 ns, and ``make test-top-long`` adds the CI
script with every trace of both channels at 0.3 ns and at 2.5 ns. Each run
checks that every training leaves at least six accepted trims.

The SDRAM model applies its board delays through queues and forked waits.
Delayed nonblocking assignments would be shorter, but Verilator 5.046 takes
their right side when the delay ends, which handed every read beat the
next beat's word once tAC plus the data delay passed 7.5 ns. That was why
channel B at 2.3 ns found no trim at the top level while ``tb_sdram`` in
Icarus trained (run record Read-capture training at long board delays in
the top-level testbench).

All three unit testbenches run in ``make test`` with the shared primitive
models. Those models carry no delays, so ``tb_sdram`` adds the figures of
the timing budget itself: 3.0 ns from clock to pad on every output and on
the data drive enable, 1.0 ns from pad to the capture register, and a
setup and hold window of 1.0 and 0.5 ns at each capture register. When a
data bit changes inside the window, the testbench forces a random bit into
that capture flip-flop, as a metastable flop resolves. The data pins are split into two
delayed directions, each enabled by its own driver, so contention still
shows at the pin.

``tb_sdram`` takes these parameters.

================  =======  ====================================================
Parameter         Default  Use
================  =======  ====================================================
``BOARD_DELAYS``  2        board delays swept from the list 0.3, 2.5, 0.8 and
                           1.5 ns (clock delay); 4 gives the full sweep
``RANDOM_LINES``  64       random lines per accepted trim
``MIXED_CYCLES``  60000    length of the mixed stream in clk_sdr cycles
``PLANT``         0        a fault planted on purpose, as below
================  =======  ====================================================

With ``PLANT`` set to 1 the testbench shortens tRCD by a cycle, with 2 it
stretches the refresh interval past tREFI, with 3 it replaces the capture
FIFO with one whose write enable comes from clk_sdr and with 4 it removes the
write recovery time (tWR). Faults 2 to 4 must make the testbench fail. Fault
1 is equivalent since the four-cycle round, because no command can follow an
activate within four cycles (tRCD needs three), so the testbench passes with
it. It stays listed, and fault 4 was added in its place.
