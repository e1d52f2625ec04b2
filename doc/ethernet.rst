Ethernet unit
=============

The Ethernet unit connects the RGMII pins to the core. It holds seven modules
on three clocks:

==================  =========  ================================================================
Module              Clock      Function
==================  =========  ================================================================
``rgmii_rx``        clk_rx     IDDRX1F capture, preamble and SFD strip, FCS, length, address
                               and EtherType checks
``rx_frame_fifo``   clk_rx,    4 KiB dual-clock FIFO, committed one whole good frame at a time
                    clk_core
``frame_handler``   clk_core   Parses requests, executes them, builds the responses
``response_queue``  clk_core   512-word queue of whole responses inside the handler
``tx_arbiter``      clk_core   Merges responses and result-path frames, adds the Ethernet header
``tx_frame_fifo``   clk_core,  2 KiB dual-clock FIFO, committed one whole frame at a time
                    clk_tx
``rgmii_tx``        clk_tx     Preamble, padding, FCS, inter-frame gap, ODDRX1F output
==================  =========  ================================================================

``crc32`` is the shared one-byte CRC step of both MACs.

Receive path
------------

``rgmii_rx`` captures RXD and RX_CTL with one IDDRX1F each, clocked by RXC.
The PHY runs with its receive delay enabled, so the data is centred on RXC.
Each pin passes a ``DELAYG`` set to ``SCLK_CENTERED`` on its way to the IDDR,
which matches the data to the delay of RXC through the primary clock
network. The PHY modes and the budgets of both directions are given in I/O
timing.
Q0 holds the rising-edge sample (RXD[3:0] and RX_DV) and Q1 the falling-edge
sample (RXD[7:4] and RX_DV xor RX_ER). A frame starts at the SFD after a
preamble of any length. The MAC checks the destination (the card's address
02:5D:D3:00:00:01 or broadcast), the EtherType 0x88B5, the length (64 to
1,518 bytes with the FCS), RX_ER and the FCS residue 0xDEBB20E3. It holds
back four bytes, so the FCS never reaches the FIFO, and it drops the
destination address, so a stored frame starts with the source address.

``rx_frame_fifo`` packs the bytes into 32-bit words, first byte in bits 31:24.
At the start of a frame it reserves one descriptor word. When the frame ends
good, it writes the partial last word and the frame length into the
descriptor and increments a committed-frame count, which crosses to clk_core
in Gray code. Any other frame is rolled back to the end of the last good
frame. A frame with a bad FCS, a bad length, RX_ER or no room in the FIFO is
counted in ``frames_bad``. A good frame dropped for lack of room is also
counted in ``frames_overflowed``. A frame for another address or EtherType is
dropped and reported on ``frame_filtered`` without a count. The core side
reads whole committed frames only. It reads the descriptor first, so the
handler knows the frame length before the first word.

A stored frame is laid out as follows:

====  =========================================================
Word  Contents
====  =========================================================
0     Source address bytes 0 to 3
1     Source address bytes 4 and 5, EtherType
2, 3  Payload header (version, opcode, sequence, length, status)
4 on  Body and padding
====  =========================================================

Receive FIFO depth
~~~~~~~~~~~~~~~~~~

A 1,024-byte memory write is a 1,054-byte frame. With the preamble and the
12-byte gap it takes 1,074 byte times, or 8.59 us at 125 MB/s, which carries
119.2 MB/s of payload. It is stored as 262 words (1,044 bytes and the
descriptor).

The handler streams the data to the memory hub as it reads it. A line takes
one request cycle and eight beats of three cycles, about 26 clk_core cycles,
so the 16 lines of a frame take about 416 cycles. Header, checks and response
add about 20 cycles. The handler then waits for the acknowledge of the last
line. With the assumed SDRAM figures below, that line meets at most a refresh
and a row miss:

=============================================  ===============
Step (assumed figures, 7.5 ns clk_sdr cycles)  clk_sdr cycles
=============================================  ===============
Request crossing into clk_sdr                  3
Precharge and refresh (tRP + tRFC)             12
Row miss (tRP + tRCD)                          6
Two 8-beat bursts                              16
Acknowledge crossing back to clk_core          5
Total                                          42 (0.32 us)
=============================================  ===============

That is 24 clk_core cycles, so one frame occupies the handler for about
460 cycles (6.1 us) against 8.59 us on the wire. The FIFO therefore holds at
most one frame being received and one being drained, 524 words. The
remaining 498 words (the write side keeps two words in hand) hold 1,992
bytes, which lets the hub stop accepting writes for 16 us at line rate before
a frame is dropped. A longer stall drops whole frames, which are counted, and
the host resends them. The handler does not wait for the transmit link,
because its responses are queued. In ``script_flag_flood.txt``, 96 writes at
line rate while flag frames filled the link, the write side of the FIFO
peaked at 279 words (``runs/top-sequencing-faults.md``).

Note that the figures assume the hub accepts every write request at once. A
feature load that holds both channels at urgent priority can stall the host's
writes longer than 16 us.

The derivation also assumes that the handler never stops for its response
queue, which holds while the responses need no more of the link than the
requests. Every response except read data is at most as long on the wire as
its request, and the arbiter sends queued responses ahead of flag frames. A
1,024-byte read, however, is an 84-byte frame answered by a 1,074-byte one. The
handler therefore refuses a MEM_READ with READ_BUSY while the data response
of an earlier read is still in the response queue, so the queue never holds
two read responses. During one wait of 9.0 us behind a flag frame it then
holds at most one read response (259 words), one control response (66
words) and the responses of the 14 shortest requests that can arrive in that
time (3 words each), 367 of its 510 words.

A host that sends short requests back to back at line rate for several
milliseconds still overflows the FIFO, because each response frame takes one
byte time more on the wire than a 64-byte request (the MAC idles a cycle
between frames). Such frames are dropped whole and counted in
``frames_overflowed`` as well as ``frames_bad``.

Transmit path
-------------

``tx_arbiter`` grants whole frames, handler responses first. For every frame
it writes four header words: two pad bytes and the destination, then the
card's address and the EtherType. The destination is the source address of
the last request that reached the handler (``host_mac``), sampled when the
frame is granted. ``rgmii_tx`` skips the two pad bytes, so the payload stays
word aligned in the FIFO.

Each source and the FIFO side of the arbiter pass through a two-entry
register slice (``skid_buffer``), so every port of the arbiter meets a
flip-flop. A word takes two cycles more from a source to the FIFO, at the
full rate of one word a cycle. The slices load their ready from
``rst_next``, the input of the arbiter's reset copy, so that no port is
ready in a cycle of the core reset.

``tx_frame_fifo`` stores each word with its last flag, its byte count and a
mark bit. The transmit side starts a frame only when it is committed, so a
frame never underruns. ``rgmii_tx`` sends seven preamble bytes and the SFD,
the frame, zero padding up to 60 bytes, the FCS and a gap of 12 bytes. TXD
and TX_CTL leave through ODDRX1F registers. The top level forwards TXC from
the 90-degree output of the same PLL, so the data is edge-aligned to clk_tx.

The 36-bit words are held in two DP16KD blocks of 18 bits, written from
clk_core on port A and read from clk_tx on port B through the block output
register (``REGMODE_B = "OUTREG"``). An inferred block RAM has no output
register, and its clock-to-output alone left less than 1 ns of a 166 MHz
cycle. With the output register a word reaches the transmit side three clk_tx
cycles after its read, and the FIFO reads one word at a time. Because
``rgmii_tx`` takes the second word of a frame two cycles after the first (it
skips the two pad bytes), the FIFO keeps a spare word read ahead of the one it
offers. Port B stays enabled for the cycle after a read with the same row, so
the output register holds the word whether it loads on OCE alone or on CE and
OCE.

Transmit FIFO depth
~~~~~~~~~~~~~~~~~~~

The largest frame is PASS_END, 1,056 payload bytes, stored as 268 words with
the header. A FLAGS frame of 128 records and a marker is 266 words. The core
writes at up to one word a cycle (300 MB/s), faster than the link. When the
MAC starts frame N, frame N+1 still needs 2F - C words of space, which the MAC
frees within frame N whenever the capacity C exceeds one frame F. With 512
words, frame N+1 is committed about 64 words into frame N, and the commit
count crosses in four clk_tx cycles, well inside the 20-byte gap and
preamble. A FLAGS frame of 128 records occupies 1,087 byte times (the MAC idles
one extra cycle between frames), so back-to-back flag frames carry
14.72 million records a second.

Handler
-------

The handler takes one request at a time from the receive FIFO, in arrival
order. It writes each response into ``response_queue`` and goes on with the
next request, so a response that waits behind a flag frame does not hold up
the receive FIFO. The queue makes a frame visible to the arbiter only after
its last word and keeps three words ready at its output, so a response
reaches the arbiter without gaps and queued responses follow each other. Its size is derived in the specification (sizes and margins).
The handler checks each request in the order of the model's frame codec:

#. the version must be 1 (BAD_VERSION);
#. the body length must fit the payload, padding included (BAD_LENGTH);
#. the opcode must be known (BAD_OPCODE, also for FLASH);
#. the body length must lie within the opcode's limits (BAD_LENGTH), and for
   MEM_READ the length field must lie between 64 and 1,024.

A memory request is then checked for alignment (BAD_ALIGN), the 128 MB limit
(BAD_ADDRESS), an overlap of a write with a protected region while
``pass_running`` is high (REGION_BUSY, the regions are in lines with an
exclusive limit, an empty region never overlaps), ``sdram_ready``
(MEMORY_NOT_READY) and, for a read, an earlier read's response still queued
(READ_BUSY).

The response body follows the model's rule. A REG_WRITE response always
carries the number of entries written, and a pass response always carries the
pass number, run number and state. For a pass request refused before
execution the handler reads PASS_INFO and STATUS over the register bus to
fill them in. Every other refused request gets an empty body.

======================  ==============================================================
Request                 Execution
======================  ==============================================================
REG_WRITE, REG_READ     One register-bus access per entry, stopping at the first
                        status other than OK
MEM_WRITE               One hub write request and eight beats per line, streamed from
                        the receive FIFO. The response waits for every line's
                        acknowledge.
MEM_READ                All line requests are issued, the lines are placed by
                        ``hub_rd_line`` and ``hub_rd_beat`` (the channels may return
                        them in any order). The read credit is 16 lines, the whole
                        response buffer, and is returned after the response is sent.
PASS_START, PASS_STOP,  One sequencer command (0, 1 or 2). A resume tile above 65,535
PASS_RESUME             is passed on as 65,535, which the sequencer refuses as BAD_TILE.
======================  ==============================================================

The hub request's line comes from a register that moves with the line count,
and a take is registered before it moves the request on. The request is
withdrawn in the cycle after its take, so a line request costs at least two
cycles.

The response buffer is two 256 x 32 block RAMs, even and odd body words, so a
64-bit read beat is written in one cycle. Bodies of control requests are built
in their own area. The handler keeps the sequence number, opcode, status and
length of the last executed control request. A control request with that
sequence number is answered from the kept area and not executed.
``requests_refused`` counts every response with a status other than OK,
resent ones included.

Read responses in the queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sender marks the last word of a MEM_READ response with status OK
(``push_read``). ``response_queue`` raises ``read_queued`` when it stores that
word and lowers it in the cycle after the arbiter takes the same word,
counting the words taken from a registered copy of each take, so that the
arbiter's ready reaches only a flip-flop. The handler samples
``read_queued`` in the cycle before its memory checks. A MEM_READ that passes
those checks while the sample is high is answered with READ_BUSY and an empty
body, and no line is requested.
Because the handler builds one response at a time, the response of the
previous request is always complete in the queue when the next request is
checked, so a 1,024-byte read that follows another in the receive FIFO is
always refused. Whether a later one is refused depends on the transmit link.

RX_OVERFLOWS
~~~~~~~~~~~~

The register file in ``control`` does not hold RX_OVERFLOWS (0x05C). The
handler passes the access to the register bus as usual, and when the address
is 0x05C it replaces the answer: a read returns ``frames_overflowed``, as it
stood a cycle earlier in the handler's own register, with status OK, and a
write is refused with READ_ONLY. The comparison is made
from the held address while the bus access is under way, so it adds no logic
ahead of the bus.

Core reset through CONTROL
~~~~~~~~~~~~~~~~~~~~~~~~~~

The handler clears bit 0 of every CONTROL write before it reaches the register
bus, so ``control`` never sees the core reset bit. When such a write succeeds,
the handler marks the last word of its response. The transmit FIFO reports
the mark (``mark_sent``) when the MAC has taken that word, and the handler
then raises ``core_reset_request`` and takes no further request. If a
transmit reset drops the marked frame first, ``mark_sent`` is reported as
well, so the reset is never lost.

Memory hub faults
~~~~~~~~~~~~~~~~~

A hub abort, or ``sdram_ready`` falling while a write waits for the hub,
answers the request with MEMORY_NOT_READY. After an abort of a read, lines
of the other channel can still arrive. The handler answers after 1,023
clk_core cycles without read data and returns the credit of every line that
arrives, late ones included.

Resets
------

============  ======================================================================
Reset         Effect in the Ethernet unit
============  ======================================================================
rx            Receive MAC cleared. The receive FIFO rolls back the frame in progress
              and keeps its committed frames, which the core goes on reading.
core          Handler, arbiter and kept response cleared, ``requests_refused``
              cleared. Both FIFOs are cleared as a unit by the handshake below, so
              queued requests and queued frames are dropped and ``frames_bad``
              and ``frames_overflowed`` read zero.
tx            Transmit MAC cleared, a frame on the wire is cut short (the host drops
              it on its FCS). The transmit FIFO is cleared as a unit.
============  ======================================================================

A FIFO clear is a four-phase handshake. The core side raises ``clear_req``
while it is in reset or while the other side reports busy. The other side
clears its pointers, acknowledges, and reports busy for as long as its own
reset lasts. The core side drops the request only when it is out of reset,
the acknowledge has arrived and busy is low. Each port stays not ready until
the acknowledge has fallen again, so both pointers are cleared together and
neither port takes a transfer until both sides have left reset. A clear of
the receive FIFO needs RXC running, so after a core reset the core port stays
not ready until RXC returns. The receive FIFO's core side raises its request
only after it has seen the acknowledge low, because an acknowledge left high
from power-up while RXC is stopped (the PHY is held in reset for about
13.5 ms) would otherwise end the handshake with no clear.

Frames that start on the wire while the receive FIFO is being cleared are
dropped without a count. When a transmit clear cuts a frame that the arbiter is
writing, the FIFO discards the rest of that frame.

Registered ports and reset copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every output of ``rgmii_rx``, ``rx_frame_fifo``, ``tx_frame_fifo`` and
``rgmii_tx`` leaves a flip-flop. The outputs that are decoded from a unit's
state (the ready and valid of both FIFOs, the receive FIFO's last flag and
byte counts, the transmit FIFO's byte count and the MAC's ask for a word) are
loaded from the next values of that state. Each register therefore holds in a
cycle what the decode gave in that cycle, and no port changes its cycle
behaviour in normal operation. The receive FIFO reads its output queue at the
next head, and a word written into an empty queue goes straight to the output
register.

A registered ready or valid cannot see the first cycle of a reset, which the
cycle before does not know about. Each of these units, and each side of the
two FIFOs, runs from its own copy of its port reset, one clock later. The port
reset clears the ready and valid registers, so they are low in every cycle in
which the copy holds the unit in reset, the first included.

========================  ====================  ================
Unit or side              Port reset            Own copy
========================  ====================  ================
``rgmii_rx``              ``rst_rx``            ``reset``
``rx_frame_fifo`` read    ``rst_core_rx_fifo``  ``core_reset``
``tx_frame_fifo`` write   ``rst_core_tx_fifo``  ``core_reset``
``tx_frame_fifo`` read    ``rst_tx``            ``tx_reset``
``rgmii_tx``              ``rst_tx``            ``reset``
========================  ====================  ================

Each of these units enters and leaves reset one clock later than its port
reset. In the first cycle of ``rst_tx`` the MAC and the read side of the
transmit FIFO are both still running, so a word can pass between them before
both clear. The MAC's output register is idled by ``rst_tx`` itself, so TXD
and TX_CTL stop in the same cycle as before. After a reset, the first transfer can take place one clock later
than with the decoded ports (one clk_tx cycle after a transmit reset, one
clk_core cycle after a core reset). The write side of the receive FIFO still
takes ``rst_rx`` itself. It ignores the MAC's strobes in the first cycle of
the receive reset, and the MAC's outputs are idle in the first cycle after it.
No rate-relevant path gains a cycle.

Some inputs still pass more than two LUT levels before a flip-flop, and
``flow/boundary_waivers.txt`` gives the reason for each. They are the MAC's
strobes and ``rst_rx`` into the receive FIFO's write pointer, ``rd_ready``
into the output registers of both FIFOs, ``wr_valid`` into the transmit FIFO's
write pointer and ready, and the valid and ready inputs of the arbiter's
register slices.

Ports
-----

``frame_handler`` (clk_core):

===========================================  =====  ================================================
Port                                         Dir    Function
===========================================  =====  ================================================
rx_valid, rx_ready, rx_data[31:0],           in     Frame words from ``rx_frame_fifo``
rx_last, rx_length[10:0]
response_valid, response_ready,              out    Response frames (payload only) to ``tx_arbiter``
response_data[31:0], response_last,
response_bytes[2:0], response_mark
host_mac[47:0]                               out    Source address of the last request
mark_sent                                    in     From ``tx_frame_fifo``
core_reset_request                           out    To the reset controller, held until reset
reg_valid, reg_write, reg_addr[15:0],        out    Register bus, one access at a time; the
reg_wdata[31:0], reg_ready (in)                     answer must follow the accepting cycle
reg_rsp_valid, reg_rsp_rdata[31:0],          in
reg_rsp_status[3:0]
pass_cmd_valid, pass_cmd[1:0],               out    Pass sequencer
pass_cmd_tile[15:0], pass_cmd_ready (in)
pass_rsp_valid, pass_rsp_status[3:0],        in
pass_rsp_pass[15:0], pass_rsp_run[15:0],
pass_rsp_state[2:0]
pass_running, sdram_ready                    in     Write protection and memory state
region_base_line[104:0],                     in     Table, edge, user, item, checkpoint, 21 bits
region_limit_line[104:0]                            each, in 64-byte lines
hub_req_valid, hub_req_write,                out    One memory-hub client port (read credit
hub_req_line[20:0], hub_req_ready (in)              16 lines)
hub_wr_valid, hub_wr_data[63:0],             out
hub_wr_ready (in), hub_wr_ack (in)
hub_rd_valid, hub_rd_data[63:0],             in
hub_rd_line[20:0], hub_rd_beat[2:0],
hub_abort
hub_rd_credit                                out
flash_cmd_valid, flash_cmd_head[31:0],       out    Flash request to ``flash_engine``
flash_cmd_address[31:0],
flash_cmd_body_length[15:0],
flash_cmd_ready (in)
flash_data_valid, flash_data_index[5:0],     out    Data words of a flash request, each a cycle
flash_data_word[31:0]                               after it is taken from ``rx_data``
flash_rsp_valid, flash_rsp_status[3:0],      in     Flash response and read words
flash_read_valid, flash_read_index[5:0],
flash_read_word[31:0]
frames_overflowed[31:0]                      in     From ``rx_frame_fifo``, read as RX_OVERFLOWS
requests_refused[31:0]                       out
rst_next                                     in     The core reset a cycle ahead of ``rst``
===========================================  =====  ================================================

The valid and ready outputs of the handler are loaded from the next state of
its sequencer, so each has the timing of a decode of the state and still
comes from a flip-flop. ``rst_next`` clears them, so they are low in every
cycle of ``rst``, the first one included. The flash data words are the one
exception in timing. The last of them reaches the flash engine in the cycle
in which the command is first offered, and the engine reads its buffer only
after it takes the command. ``pass_running`` reaches the region check through
a register of the engine's glue, a cycle after the sequencer changes state.
A pass starts only on a request, which has been answered long before the next
request reaches the check, and a pass that ends keeps its regions protected for
one cycle more.

Every frame stream carries 32-bit words with the first byte in bits 31:24 and
``bytes`` giving the valid bytes of the word (4, except on the last word).

``tx_arbiter`` (clk_core) takes ``response_*`` and ``result_valid``,
``result_ready``, ``result_data[31:0]``, ``result_last`` and
``result_bytes[2:0]`` from the result path. A result frame is the whole
payload starting with its 8-byte header, without Ethernet header, padding or
FCS. Once granted, the arbiter takes only that source until its last word, so
a source should present its frame without gaps.

``rx_frame_fifo`` has ``frame_start``, ``byte_valid``, ``byte_data``,
``frame_end``, ``frame_good`` and ``frame_filtered`` from ``rgmii_rx``, and
``rd_valid``, ``rd_ready``, ``rd_data``, ``rd_last``, ``rd_bytes``,
``rd_length``, ``frames_bad`` and ``frames_overflowed`` on clk_core. ``tx_frame_fifo`` has
``wr_valid``, ``wr_ready``, ``wr_data``, ``wr_last``, ``wr_bytes``,
``wr_mark`` and ``mark_sent`` on clk_core, and ``rd_valid``, ``rd_ready``,
``rd_data``, ``rd_last`` and ``rd_bytes`` to ``rgmii_tx``.

Clock crossings
---------------

Every crossing goes through two flops in the receiving domain.

=====================================  =================  =======================================
Signal                                 From, to           Method
=====================================  =================  =======================================
Receive read pointer, 11 bits          core to rx         Gray code
Committed frame count, 8 bits          rx to core         Gray code
``frames_bad``, 32 bits                rx to core         Gray code, one increment at a time
Overflow report                        rx to core         Toggle, edge detected and counted in
                                                          clk_core
Receive clear request and acknowledge  core to rx, back   Four-phase handshake
Transmit read pointer, 10 bits         tx to core         Gray code
Committed frame count, 8 bits          core to tx         Gray code
Transmit clear request, acknowledge    core to tx, back   Four-phase handshake
and busy
Mark report                            tx to core         Toggle, edge detected in clk_core
=====================================  =================  =======================================

The Ethernet unit has no multicycle or false path inside one clock.

Verification
------------

``tests/tb/tb_eth.sv`` drives the unit at the RGMII pins with the behavioural
IDDRX1F and ODDRX1F models in ``tests/tb/prims``. RXC sweeps between -100 and
+100 ppm against clk_tx, and clk_core runs at 75 MHz. Stubs stand in for the
register file (built from the model's register table), the pass sequencer and
the memory hub (32,768 lines, lines of channel B returned later than those of
channel A, write beats and read beats with idle cycles). The script
``tests/cases/eth/requests.txt`` is written by ``tools/gen_eth_case.py`` from
the model's frame codec and holds every frame sent, every frame expected and
the resets and counter checks between them. Every frame the card sends is
compared byte for byte, FCS included. Run it with ``make test-tb`` (target
``tb_eth``), or on its own:

.. code-block:: sh

   python3 tools/gen_eth_case.py
   iverilog -g2012 -DSIMULATION -DENGINE_STUB -c flow/icarus.cmd -s tb_eth \
     -o build/eth/tb_eth.vvp rtl/common/sddmm_pkg.sv \
     $(ls rtl/*/*.sv | grep -v _pkg.sv) tests/tb/prims/*.v tests/tb/tb_eth.sv
   vvp -N build/eth/tb_eth.vvp

Add ``+verbose`` to list every request taken and every frame sent.

In every clk_tx cycle the testbench compares the MAC's registered ask with a
decode of the MAC's present state, and checks that the transmit FIFO offers no
word while its read side's reset copy is set.

Two sections of the script concern the limits above. In ``read_busy`` two
1,024-byte reads follow each other while flag frames wait, and the second must
be answered with READ_BUSY, then executed when sent again after the first
response. In ``overflow`` the hub stub stops taking requests, three 1,024-byte
writes fill 786 of the receive FIFO's 1,022 words, the next two are dropped,
and ``frames_bad``, ``frames_overflowed`` and a REG_READ of RX_OVERFLOWS must
each show the two drops. Every other read of the script waits for the
response of the read before it, as the host interface requires.

``tests/tb/tb_response_queue.sv`` checks the response queue on its own. It
pushes frames of 1 to 259 words with random stalls against an arbiter that is
always ready, never ready or ready at random, and checks the order of the
words, their flags, that no word of a frame leaves before its last word is
in, and that queued frames leave without a gap while the arbiter is ready.
It also checks ``read_queued`` in every cycle against the push of a read
frame's last word and the cycle after the arbiter's take of the same word.

``script_read_flood.txt`` (``make top-read_flood``), written by
``tools/gen_top_reads.py`` on the frames of the CI case, breaks the one-read
rule through the pins. Once the first full flag frame of tile 8 has
arrived, while the rest of its 2,000 flagged edges fill the link, the host
sends four 1,024-byte reads back to back, 32 refresh writes at line rate with a second burst of four
reads among them, and after the pass end a burst of two. Every read after the
first of a burst must be refused with READ_BUSY (seven in all), each refused
read is sent again once the burst is answered and must then be executed, and
RX_OVERFLOWS and FRAMES_BAD are read back. ``tools/check_top_run.py`` checks
every frame against the card model, which allows either outcome for a read
that meets an earlier read's unseen data.
