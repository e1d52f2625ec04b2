Verification
============

The card is checked at three levels. The top-level testbench drives the real
top level through its pins and compares every frame the card sends with the
bit-exact Python model. Each unit has its own testbench against a model of its
neighbours. The Python model has unit tests of its own, and two Murphi models
check the link protocol and the tile-boundary pipeline. Every testbench ends
with the line ``N passed, N failed`` and exits non-zero on a failure. Each
unit document gives the details of its own testbench.

Top-level testbench
-------------------

``tests/tb/tb_top.sv`` instantiates ``sddmm_top`` with the models below and
runs one case, a host script with the frames it sends. The case of the
continuous-integration run is in ``tests/cases/top/``.

==================  =======================================  =================================
Pin group           Model                                    Settings
==================  =======================================  =================================
RGMII               ``host_rgmii`` (``tests/tb/models/``)    RXC sweeps from -100 to +100 ppm
                                                             and back every 400 us, data 2 ns
                                                             ahead of each RXC edge, 12-byte
                                                             gap
MDC, MDIO, PHY      ``mdio_phy_model``                       Clause 22, PHY address 0, link
interrupt                                                    status from the host model
SDRAM A             ``sdram_model``                          Board delays 0.4 ns clock,
                                                             0.6 ns command, 0.6 ns data
SDRAM B             ``sdram_model``                          Board delays 1.8 ns clock,
                                                             2.3 ns command, 2.3 ns data
Reference clock     25 MHz from the testbench                No drift
Flash               ``spi_flash_model`` on the MCLK wire     16 MiB, page program 5 us,
                    of ``USRMCLK``                           sector erase 50 us; preloaded as
                                                             below
PROGRAMN            The testbench                            A low level reconfigures the card
==================  =======================================  =================================

The testbench builds the top level with a watchdog period of 2^12 oscillator
cycles (1.7 ms) in place of 2^28. It preloads the flash as a board with one
confirmed upgrade: 512 head bytes in the slot, the mark, a page of the golden
image and the jump table, and writes those bytes to the log for the model.
Every run therefore starts with a start-up read of the flash and no trial. A
low level on PROGRAMN, or a ``board_reset`` command of the script, holds the
board reset for 20 us, which clears every domain and keeps the flash, as a
reconfiguration does. Before each release the testbench logs which image the
device would load: the upgrade while the slot's head holds data, otherwise
the golden image.

The host model sends the frames of the script, waits for each response with a
timeout and resends the same frame when it times out, and writes every frame
it sends (``H``) and every frame it receives (``C``) to a log with its time.
It polls STATUS with REG_READ requests of its own (sequence numbers from
0xF000) until both SDRAM channels are ready. At the end the testbench runs
``tools/check_top_run.py``, which replays the log through the card model
(``sddmm.card``) in wire order and checks every frame the card sent:
responses byte for byte, flag frames with the model's flag-stream checker and
the PASS_END frame exactly.

The case
~~~~~~~~

``tools/gen_top_case.py`` writes the case from the reduced workload of the
generator (128 users, 192 items, 24 candidates, blocks of 64 vectors,
shuffled order, seed 1) and adds directed tiles. Each block holds 64 used
vectors, so every tile still loads a whole 64 KiB block into its buffer copy.

=====  ======  =====  ======  ==================================================
Tile   User    Item   Edges   Purpose
=====  ======  =====  ======  ==================================================
0-5    0, 1    0-2    ~512    Reduced workload, every tile far shorter than a
                              block load (DR6)
6      1       0      10,000  Long tile, last 48 edges on item 37
7      1       1      600     First 48 edges on item 37 in the other item copy
                              (DR3)
8      2       3      2,000   Positive vectors, every edge flagged (DR5)
9      0       2      0       Tile without edges
10     0       0      64      Short last tile
=====  ======  =====  ======  ==================================================

Tile 6 is longer than the load of the next item block, so tile 7 is released
while tile 6 still issues, and edges of both tiles on item 37 meet in the
issue window. The script then does the following:

#. Poll STATUS until both SDRAM channels are ready.
#. Write the pass registers in one REG_WRITE.
#. Load the features, edges and tile table with 129 MEM_WRITE frames of up to
   1,024 bytes, streamed at line rate. One frame is sent first with a bad
   FCS, and the response to another is dropped by the host, so both are sent
   again.
#. Read FRAMES_BAD and two pass registers back.
#. Send PASS_START and drop its response, so that the resent request gets the
   kept response and is not executed twice.
#. Refresh 32 KiB of the other feature image at line rate while the pass
   runs, and send one MEM_WRITE into the edge region (REGION_BUSY).
#. Wait for the PASS_END frame, then read STATUS, PASS_INFO and the counters,
   the last checkpoint slot and a line of the refreshed image.

Checks
~~~~~~

==========================================================  ====================
Check                                                       Made by
==========================================================  ====================
Host script complete within the time limit                  ``tb_top``
Every request answered, after at most three resends         ``tb_top``
Each read-capture training leaves at least six accepted     ``tb_top``
trims
SDRAM data-sheet timing, protocol and contention, both      ``tb_top`` (models)
channels
Both channels read and written                              ``tb_top``
All 12 lanes start edges, all 16 banks of each side read    ``tb_top``
Starts of adjacent tiles on one item index in different     ``tb_top``
item copies within eight cycles (DR3)
No two such starts in one cycle, in every pass script       ``tb_top``
(DR3)
Every marker queued and every checkpoint read only after    ``tb_top``
all 17 lines of its checkpoint are written, in every
pass script (DR17)
Flag queue reservation holds the issue unit (DR5)           ``tb_top``
Queue entries plus pending markers never above 512 (DR5)    ``tb_top``
No frame committed, sent or read while its domain is in      ``tb_top``
reset
No card frame with a bad FCS, except across a tx, core or   ``tb_top`` (host model)
board reset
STATUS polls during initialization                          ``check_top_run.py``
Every card frame agrees with the model                      ``check_top_run.py``
Unanswered requests only before the card is up, before a     ``check_top_run.py``
board reset that comes ahead of the card's next frame, or
resent memory requests
PASS_END present, pass DONE, no response missing            ``check_top_run.py``
Records of each tile, every edge of tile 8 flagged          ``check_top_run.py``
PASS_END histogram and counters equal the case's            ``check_top_run.py``
==========================================================  ====================

Longer scripts
~~~~~~~~~~~~~~

The same case directory holds twenty-three more pass scripts and six flash
scripts on the same frames. They
run in ``make ci`` on the build of the CI case, side by side with it
(``make test-top-long``). A link event drops the link at an exact point of
the pass. Because the activity monitor notices a stopped RXC only 4 us later,
the testbench forces its output low in the cycle of the event and releases it
once the link is back. The host model then polls STATUS until the pass is
INTERRUPTED, finds the first tile whose marker it lacks or whose marker
disagrees with the records it holds, and resumes there, as the host interface
prescribes.

================================  ===================================================================
Script                            Contents
================================  ===================================================================
``script_link_open.txt``          Link lost in the cycle tile 7 opens, resume (DR2)
``script_link_fold.txt``          Link lost eight cycles into the fold of tile 3, resume (DR2); the
                                  testbench checks that the fold was running
``script_link_marker.txt``        Link lost in the cycle the last line of checkpoint 4 is
                                  acknowledged, before its marker is queued, resume (DR2)
``script_lost_flags.txt``         Flag frame 8 lost, PASS_STOP, resume (DR4)
``script_lost_pass_end.txt``      PASS_END lost, resume at the tile count (DR13)
``script_core_reset.txt``         Core reset by CONTROL in the middle of the memory load, frames
                                  behind it lost and sent again, registers written again, pass (DR1)
``script_sdr_reset.txt``          SDRAM reset by CONTROL while the pass runs, FAILED with code 4,
                                  memory loaded again and read back, new pass (DR1)
``script_sdr_reset_twice.txt``    SDRAM reset 20 us into a pass, reload, a second reset 300 us
                                  into the next pass, reload, then a whole pass against the model
``script_rx_reset.txt``           rx reset in the middle of a request frame during the pass, probe
                                  in the first RXC cycle after release, pass goes on (DR1)
``script_tx_reset.txt``           tx reset in the middle of a flag frame, probe sent during the
                                  reset, lost flags recovered by PASS_STOP and resume (DR1)
``script_core_reset_pass.txt``    Core reset by CONTROL during the pass with memory writes behind
                                  it, probe after the receive FIFO clear, new pass without a
                                  reload (DR1)
``script_board_reset.txt``        Board reset during the pass, probe after the receive FIFO clear,
                                  reload, new pass (DR1)
``script_sdr_reset_probe.txt``    SDRAM reset by CONTROL during the pass, memory probed until it
                                  takes writes, reload, new pass (DR1)
``script_sdr_reset_a.txt``        SDRAM channel A reset alone during the pass, probe, reload, new
                                  pass
``script_sdr_reset_b.txt``        The same for channel B
``script_link_mdio.txt``          Link down reported by MDIO polling only, with the PHY interrupt
                                  masked and RXC running, resume on reconnect
``script_flag_flood.txt``         THRESHOLD -2,097,152, so every edge is flagged and flag frames
                                  fill the link. Once the marker of tile 5 has arrived, while the
                                  10,000 records of tile 6 hold the link, the 32 refresh writes
                                  are sent three times over at line rate (96 frames). No
                                  frame may be dropped (FRAMES_BAD read back against the model),
                                  and every record of every tile must arrive
``script_table_error.txt``        The entry of tile 8 names item block 2,047. The pass must end in
                                  FAILED with code 1 only after the markers of tiles 0 to 7, which
                                  the host checks on FAILED. The entry is then corrected and the
                                  host resumes from the first tile without a marker
``script_reset_resume.txt``       A whole pass writes every slot, then a core reset by CONTROL. The
                                  next pass (again pass 1 in run 1) fails at a bad entry of tile 2.
                                  PASS_RESUME 5 must fail with code 2, because slot 4 was written
                                  before the reset. The entry is corrected and the pass resumed
                                  from tile 2
``script_pll_sdr_stop.txt``       PLL_SDR out of lock for 40 us during the pass with its outputs
                                  stopped, STATUS read and memory probed while it is unlocked and
                                  until the SDRAM is ready, reload, new pass
``script_pll_sdr_drift.txt``      The same with the PLL_SDR outputs running 20% slow while unlocked
``script_pll_eth_stop.txt``       PLL_ETH out of lock for 20 us during the pass with its outputs
                                  stopped, so tx and core reset together, probe after the receive
                                  FIFO clear, new pass without a reload
``script_pll_eth_drift.txt``      The same with the PLL_ETH outputs running 20% slow while unlocked
================================  ===================================================================

``make test-top-long`` also plays the CI script twice with the plusarg
``+board_delay=NS``, which sets every clock, command and data trace of both
SDRAM channels to one delay. The two runs take the ends of the board-delay
range of the read-capture budget (SDRAM channels and memory hub, section
Timing budget).

================================  ===================================================================
Run                               Contents
================================  ===================================================================
``tb_top_board_0.3``              CI script, every SDRAM trace 0.3 ns
``tb_top_board_2.5``              CI script, every SDRAM trace 2.5 ns
================================  ===================================================================

The six flash scripts run no pass. They send FLASH and register requests of
the host model's own (sequence numbers from 0xE000), each with its expected
status, and wait for reboots and register values. ``check_top_run.py`` replays
the preloaded flash, the reconfigurations and the watchdog's expiry through the
card model, which keeps a flash image, so every FLASH response, read data
included, and every FLASH_STATUS read is checked against it.

================================  ===================================================================
Script                            Contents
================================  ===================================================================
``script_flash_upgrade.txt``      Erase sectors 0 and 1, program three body pages and read two back,
                                  program the two head pages, a body page after the head refused
                                  (UPGRADE_CLOSED), REBOOT, trial boot of the upgrade, a read refused
                                  (FLASH_TRIAL), CONFIRM, the mark read back (DR8, DR12)
``script_flash_survive.txt``      Upgrade and confirm, then a board reset: the upgrade loads, no trial,
                                  no PROGRAMN within two watchdog periods (DR12)
``script_flash_link_loss.txt``    Link lost for 300 us while a page program runs, the program read
                                  back after the link returns, REBOOT: the head is blank and the
                                  golden image loads with no trial (DR8)
``script_flash_board_reset.txt``  Board reset 40 us into a page program: the golden image loads with
                                  no trial and the upgrade is closed (DR8)
``script_flash_watchdog.txt``     Upgrade, REBOOT, no confirm: the watchdog erases sector 0 and pulses
                                  PROGRAMN, the golden image loads, sector 1 keeps its page (DR8)
``script_flash_protected.txt``    Erase and program of the golden image, the mark sector, an unused
                                  sector and the jump table refused (FLASH_PROTECTED), closed,
                                  misaligned, out-of-range and unknown requests, the protected pages
                                  read back unchanged
================================  ===================================================================

For the flash scripts ``check_top_run.py`` also checks that each logged boot
loads the image the model's flash selects, that the model never programmed a
byte that was not erased, and that no expected response is missing. A request
that a board reset cuts off is not answered, which the checker accepts for a
request sent before a board reset. ``tb_top`` checks in every script that the
flash model saw no protocol, program or timing error (below), and skips the
lane, bank and SDRAM coverage checks in the flash scripts.

Every pass script ends with the checks of the CI case on the final host view: the
records of each tile and the PASS_END frame must equal the uninterrupted pass.
A frame that the host model drops on purpose, or that arrives while the link
is down, is logged as lost (``L``). It is still checked against the model,
because the card sent it. Where the wire cannot show whether a checkpoint slot
of an interrupted run was written, the model keeps two states, and each must
pass.

The testbench also checks that the hub never takes a request whose client
does not assert ``req_valid``, and that at the end the hub holds the full read
credit of every client, whatever resets came during the run.

``tools/gen_top_resets.py`` writes the rx, tx, core, board and SDRAM reset
scripts that follow ``script_tx_reset.txt`` in the table, the MDIO script and
the four PLL scripts from the frames of ``tools/gen_top_case.py`` and stops if
``frames.hex`` is not the image that generator builds. Requests that the frame
image does not hold (the probes, CONTROL writes of the host's own, PASS_STOP
and PASS_RESUME) are built by the host model with sequence numbers from
0xE000.

Resets and the first access
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset script arms one reset (``reset_arm``), and the testbench applies
it when the traffic it needs is on the wire. The host model then sends a probe
at the first point the specification allows, and the probe must be answered
on its first send (``reset_wait``). Forced nets are forced back to their
drivers afterwards, because Verilator keeps a released net at its forced
value until the driver next changes.

===========  ======================================  ======================================  ======================================
Reset        How the testbench causes it             Probe                                   Rules checked against the model
===========  ======================================  ======================================  ======================================
rx           ``rx_reset_request`` forced for 2 us    REG_READ of STATUS, PASS_INFO and       Frame in progress lost and sent again,
             while a request is 100 bytes into the   THRESHOLD, first preamble byte on the   committed frames answered, pass not
             wire and flag frames flow               first RXC edge after ``rst_rx`` falls   interrupted
tx           tx hold register forced for 2 us while  The same REG_READ, sent during the      Frame on the wire cut short and
             a flag frame is 100 bytes out. Both     reset, its response taken by the        dropped on its FCS, frames in the
             causes of a tx reset (board reset,      transmit FIFO in its first ready cycle  transmit FIFO lost, pass goes on, lost
             PLL_ETH unlock) also reset the core                                             flags recovered by stop and resume
core         REG_WRITE of CONTROL bit 0 with 16      REG_READ of PASS_INFO, THRESHOLD,       Pass aborted, registers and counters
             memory writes behind it                 FRAMES_BAD, REQUESTS_REFUSED and        cleared, state IDLE, SDRAM contents
                                                     EDGES_SCORED, first preamble byte on    kept (the next pass runs without a
                                                     the first RXC edge after the receive    reload)
                                                     FIFO clear ends
board        ``board_reset_n`` low for 5 us while a  As for core                             Every domain reset, SDRAM contents
             request is 100 bytes into the wire and                                          lost, MEMORY_NOT_READY until ready,
             flag frames flow                                                                new pass after a reload
sdr          REG_WRITE of CONTROL bit 1 with 8       MEM_WRITE and MEM_READ pairs on one     FAILED with code 4, writes refused
             memory writes around it                 line, about every 6 us, until two       until ready, then written and read
                                                     writes are taken, at least one refused  back, new pass after a reload
sdr, one     Reset copies of one channel's           As for sdr, on a line of that channel   As for sdr
channel      controller, capture side and hub side
             forced for 1 us
PLL_SDR      LOCK of the PLL model held low for      STATUS read and MEM_WRITE and           As for sdr, with the reset rules and
unlock       40 us while the hub has requests        MEM_READ pairs from the loss of lock    the answers while out of lock below
             waiting, outputs stopped or 20% slow    on, as for sdr
PLL_ETH      LOCK held low for 20 us while a         As for core                             tx and core reset together, frame on
unlock       request and a card frame are 100                                                the wire cut short, pass aborted,
             bytes into the wire, outputs stopped                                            STATUS IDLE with both channels ready,
             or 20% slow                                                                     new pass without a reload
===========  ======================================  ======================================  ======================================

During every run the testbench also checks that no frame is committed to the
receive FIFO while ``rst_rx`` is high, that the TX pins are idle from the
fourth clk_tx edge of a transmit reset, and that the core reads no frame while
``rst_core`` is high. A card frame with a bad FCS fails the run unless the
script applies a tx, core or board reset. The model learns of a tx, board or
single-channel reset from the log, where a tx reset lets frames of the running
run go missing until the next start or resume. A board reset in the log also
names the image that the flash will load, which must agree with the model,
because the model reloads its configuration from its own flash image as the
card does. ``tests/model/test_card_resets.py`` checks these rules of the model.

PLL unlocks
~~~~~~~~~~~

The PLL scripts make the PLL model (``tests/tb/prims/ehxplll.v``) lose lock.
The testbench sets ``unlock_ns`` and ``unlock_drift_percent`` on the instance
and raises ``unlock_request``. LOCK is then held low for that time and rises
again 16 reference cycles (640 ns) after the hold ends, as at power-up. The
ECP5 sysCLOCK guide was not available, so what the outputs do out of lock is
assumed, in two ways. With a drift of 0 (the ``_stop`` scripts) every output
finishes its cycle and stops low. With a drift of 20 (the ``_drift`` scripts)
the outputs run 20% slow until the hold ends and then stop. Either way they
restart together at their static phases when LOCK rises, so a read-capture
trim does not survive a loss of lock. The SDRAM units train again after their
reset in any case.

The testbench counts the edges of each domain's own clock from the loss of
lock and from its return, and checks the rules of Clocks and resets, section
Resets. PLL_SDR must reset sdr, cap_a and cap_b, and PLL_ETH must reset tx
and core.

==========================================================  ======================
Check                                                       Made by
==========================================================  ======================
The hold register of each of those domains is set in the    ``tb_top``
time step of the loss of lock
Each of their resets rises on the first edge of its own     ``tb_top``
clock after the loss of lock, which with stopped outputs
is the first edge after they restart
Each falls 15 to 17 edges of its own clock after LOCK       ``tb_top``
returns, and changes only on an edge of that clock
Their resets overlap, and no other domain is reset          ``tb_top``
``sdr_in_reset`` rises in clk_core within four cycles of a  ``tb_top``
PLL_SDR loss, before the lock returns
Every STATUS read executed while PLL_SDR is out of lock     ``check_top_run.py``
shows it unlocked and both channels not ready, and there
is at least one
Every STATUS read after the lock returns shows PLL_SDR      ``check_top_run.py``
locked
Every memory request executed while PLL_SDR is out of lock  ``check_top_run.py``
is refused with MEMORY_NOT_READY, and there is at least
one
Every STATUS read after a PLL_ETH unlock, up to the next    ``check_top_run.py``
PASS_START, shows IDLE, both channels ready and both PLLs
locked
==========================================================  ======================

A request counts as executed while the PLL is out of lock when it left the
host at least 200 ns after the loss of lock and its answer arrived before the
lock returned. The log marks both events (``pll_sdr_unlock`` and
``pll_sdr_locked``, and the same for PLL_ETH). The model takes a PLL_SDR loss
as an SDRAM reset and a PLL_ETH loss as a tx reset and a core reset together.
A request cut off by a PLL_ETH unlock may go unanswered, as one cut off by a
board reset may. ``tests/tools/test_check_top_run.py`` feeds the checker
made-up logs with a bad STATUS value, a write taken while unlocked, a lock
that never returns and a pass still running after a PLL_ETH unlock, and
requires each check to fail.

After a PLL_ETH unlock the host probe starts on the first RXC edge after the
receive FIFO clear, as after a core reset. The first transfer of the tx side
after its release is the response to that probe, which is checked against the
model but not placed in the first cycle that the transmit FIFO is ready.
After a PLL_SDR unlock the memory probe runs about every 6 us from the loss of
lock on, as for the other SDRAM resets.

On the working tree of commit 77b5539 with these scripts added, four runs at a
time on the shared machine (``make top-NAME``, Verilator 5.046), the scripts
gave the following.

=============================  ========  ==========  ===================================
Script                         Result    Wall time   Failed checks
=============================  ========  ==========  ===================================
``script_pll_sdr_stop.txt``    Fail      349 s       STATUS and memory answers while out
                                                     of lock (Known misses)
``script_pll_sdr_drift.txt``   Pass      337 s       None
``script_pll_eth_stop.txt``    Fail      303 s       A core read in the first cycle of
                                                     ``rst_core`` (see below)
``script_pll_eth_drift.txt``   Fail      295 s       As for ``script_pll_eth_stop.txt``
=============================  ========  ==========  ===================================

The check that no port takes a transfer while the logic behind it is in
reset watched ``rst_core`` at the receive FIFO's read port. The receive FIFO
and the frame handler take their reset from copies one clock behind
``rst_core`` (Clocks and resets, section Resets), so both were still out of
reset in that cycle and the word was taken by a handler that its copy reset
one edge later. The check now watches the FIFO's own copy. With that change
(on the RTL of commit 9124734), ``script_pll_eth_stop.txt``,
``script_pll_eth_drift.txt`` and ``script_pll_sdr_drift.txt`` passed in 418,
441 and 469 s. ``script_pll_sdr_stop.txt`` passed in 394 s on commit
2e60918, after the fix described under Known misses. All four run in
``TOP_SCRIPTS``.

The checks of ``tb_top`` were seen to fail on a copy of the tree whose reset controller ignores both locks for sdr, tx and core,
resets rx on a PLL_ETH loss and sets the cap_a reset asynchronously. Its
``script_pll_sdr_drift.txt`` run failed ten checks of ``tb_top``, among them
the hold, rise and release checks for sdr, the first-edge and own-edge checks
for cap_a and the overlap and ``sdr_in_reset`` checks. Its checker run failed
the STATUS and memory checks (three writes were taken with status OK while the
PLL was out of lock). Its ``script_pll_eth_drift.txt`` run failed eleven,
among them the hold, rise and release checks for tx and core, the check that
rx is not reset and the checker's STATUS check after the unlock (0x000001F9,
still RUNNING). The checks that the lock returns and that STATUS then shows
PLL_SDR locked did not fail on that copy, and were seen to fail only on the
made-up logs of ``tests/tools/test_check_top_run.py``.

The MDIO script masks the PHY interrupt, so the card learns of the link loss
only from its poll every 250 us. The testbench checks that the receive clock
monitor stays up throughout, and the log marks the first status read after
each change, which is when the card sees it.

Whole feature blocks
~~~~~~~~~~~~~~~~~~~~

The CI case uses vectors 0 to 63 of each block. ``tests/cases/top_blocks/``
holds a case of its own, written by ``tools/gen_top_blocks.py``, on two user
and two item blocks of 1,024 vectors each. Each side changes block and buffer
copy several times, and tiles 0 and 2 score every vector of all four blocks,
including the eight last vectors of each block against each other. Tile 4
uses only the positive vectors 992 to 1,023 of its blocks, so every edge is
flagged. The case loads 256 KiB of features and 13,188 edges in 311
MEM_WRITE frames. ``make test-top-long`` runs it from the list ``TOP_CASES``,
so it is part of continuous integration, because it takes about two minutes of
wall time like the reset scripts.

The case was seen to fail on a planted loader fault. With ``BLOCK_LINES`` of
``feature_loader`` set to 1,023, so that the last vector of each block is
never loaded, the marker of tile 0 counts 425 records instead of 441
(3,320,990 ns) and the run fails, while the CI case passes all 15 checks on
the same build.

Tile boundaries
~~~~~~~~~~~~~~~

``tests/cases/top_boundary/`` holds a case of its own, written by
``tools/gen_top_boundary.py``, for three rules of the tile boundary that the
CI case reaches only by chance. It has one user block and two item blocks of
64 vectors, and vectors 56 to 63 of each block are positive.

=====  ====  ====  ======  ========================================================
Tile   User  Item  Edges   Purpose
=====  ====  ====  ======  ========================================================
0      0     0     600     Random edges
1      0     1     16,000  Long tile, last 48 edges on item 37 in item copy 1
2      0     0     600     First 48 edges on item 37 in item copy 0 (DR3)
3      0     0     64      Short tile on the positive vectors, every edge flagged,
                           no load, folds while checkpoint 2 is written (DR11)
4      0     0     400     Random edges, resumed from checkpoint 3 (DR17)
=====  ====  ====  ======  ========================================================

Tile 1 is longer than the reload of item block 0 into copy 0, so tile 2 is
released while tile 1 still issues. Tile 3 keeps the copies of tile 2, so it
is complete before checkpoint 2 has been read out of the totals and its fold
starts while the checkpoint unit still writes the trailer line of checkpoint
2 and waits for its acknowledges.

The issue rules make two edges on one index in different copies collide, so
they can never start in the same cycle, and the share test that DR3 is about
would let them. The testbench therefore counts the meetings, the cycles in
which pick 1 is an edge of one tile and a younger ready window entry is an
edge of the other tile on the same item index in the other copy. It requires
at least one meeting in ``script.txt`` and no start of both in one cycle in
every pass script.

Channel A is held by forcing the ready of its controller's command input low
in the cycle that line 2 of checkpoint 3 reaches it, and is released after the
script's limit or when a checkpoint read starts. The net is then forced to
the controller's own ready expression for the rest of the run. The hub
returns acknowledges in request order, so channel B's completions wait behind
line 2 and the marker of tile 3 waits for the release. The testbench counts
the lines that each channel completes for a checkpoint, from the hub's
completion events, and checks every marker and every checkpoint read of a
resume against that count.

=================================  ============================================================
Script                             Contents
=================================  ============================================================
``script.txt``                     The pass without interruption. At least one meeting of tiles 1
                                   and 2 on item 37 in different copies (DR3)
``script_link_overlap.txt``        Link lost in the first cycle in which tile 3 folds while
                                   checkpoint 2 is written, as the testbench records, resume at
                                   tile 2. Tile 3 folds during checkpoint 2 again, the link is
                                   lost once the host holds marker 2, and the resume at tile 3
                                   must read checkpoint 2, written during that fold (DR11)
``script_ack_order.txt``           Channel A held from line 2 of checkpoint 3 for 150 us while
                                   channel B completes all 8 of its lines. The link is lost once
                                   the host holds marker 3, and the resume at tile 4 reads
                                   checkpoint 3 (DR17)
=================================  ============================================================

``make test-top-long`` runs the first script from ``TOP_CASES`` and the
other two from ``TOP_CASE_SCRIPTS`` (``make case-top_boundary.link_overlap``,
``make case-top_boundary.ack_order``). The third failed before commit
2e60918 (Known misses). Each script ends with the
checks of the CI case: the records of each tile and the PASS_END histogram and
counters must equal the uninterrupted pass.

Each check was seen to fail on a planted fault in a copy of the tree of
commit 77b5539, as recorded in ``runs/top-boundary-case.md``. On that tree
``script.txt`` passes its 18 checks with two meeting cycles, and
``script_link_overlap.txt`` passes its 19 checks with 163 cycles of overlap.

=============================  ======================================  ==========================================
Script                         Planted fault                           Result with the fault
=============================  ======================================  ==========================================
``script.txt``                 Share test on the item index without    Tiles 1 and 2 start on item 37 in one
                               the copy bit                            cycle, and the PASS_END histogram differs
``script_link_overlap.txt``    Fold of a tile without waiting for the  Markers before their checkpoint, no
                               read-out of the previous checkpoint     overlapped read, 6 of 150 frames differ
``script_ack_order.txt``       Checkpoint write done at the trailer's  5 markers and 1 resume read before all 17
                               last beat, no wait for acknowledges     lines are written, frames as the model's
=============================  ======================================  ==========================================

With the last fault every frame still agrees with the model, because each
channel serves its lines in request order and the resume's read waits behind
the held writes. Only the count of written lines shows it.

Residual scripts
~~~~~~~~~~~~~~~~

Release 1.1 residual scoring is run through the pins by eleven scripts of
the CI case, ``script_residual_*.txt`` in ``tests/cases/top/``.
``tools/gen_top_case.py`` writes them after the other scripts. Each plays
the memory load of the CI script, writes the residual registers with
register requests of the host model's own (``write_register``) and sends a
PASS_START of its own. The frames of these scripts follow every other frame
in ``frames.hex``, and only the residual scripts list them, so every script
of release 1.0 stays the same byte for byte. The shared register frame of
the case holds the twelve pass registers of release 1.0 only.

The generator works every pass out from the specification's residual
arithmetic (Residual scoring, section Residual arithmetic) without the
model: the records of each tile, the residual total after each fold and the
records that only the residual flags. It writes those figures to
``expected.json`` under the script's name. ``check_top_run.py`` therefore
checks a run in two ways. The card model replays the wire and checks every
frame, as in every script, and the figures below are compared with the
generator's, so a fault that the model shares with the RTL still fails.

The residual registers take these settings. The code is RESIDUAL_SHIFT, so
the score is shifted right by the code plus 4.

=======  ====  ====  ========  =====================  ======================================
Setting  CTRL  Code  Scale     Squared threshold      Outcome on the CI case
=======  ====  ====  ========  =====================  ======================================
A        3     3     -49,152   16,000,000             3,704 records, 370 of them flagged by
                                                      the residual alone, sum 120,746,037,448
A off    0     3     -49,152   16,000,000             The 3,334 records of release 1.0, sum 0
Flood    3     3     -49,152   0                      THRESHOLD 2,097,151, so every one of
                                                      the 15,736 edges is flagged by its
                                                      residual alone
ECC      3     3     -49,152   7,795,264              7,273 records, 3,939 by the residual
                                                      alone
B        1     0     -24,000   20,000,000             3,699 records, 365 by the residual
                                                      alone, sum 0
C        3     7     131,071   2^32 + 5,000,000       3,334 records, sum 86,845,539,115
D        2     5     -131,072  0                      3,334 records, sum 107,629,599,707
E        3     1     65,536    2^35 + 5,000,000       3,334 records, sum 328,599,572,618
=======  ====  ====  ========  =====================  ======================================

The threshold of A is the square of an edge whose score lies under
THRESHOLD, so that edge is flagged at equality, and the sum of A needs both
halves of RESIDUAL_SUM. The threshold of the ECC setting is the smallest
square of the three edges that the injections poison. No square of the case
reaches 2^32, so C and E flag nothing by the residual. A card that drops
bits 33:32 of the threshold flags 9,090 edges with C, and one that drops
bits 35:34 flags 9,725 with E. D keeps the flag off with a threshold of
zero, and a card that ignores CTRL bit 0 flags every edge.

==================================  ==================================================================
Script                              Contents
==================================  ==================================================================
``script_residual_pass.txt``        IMAGE and RESIDUAL_SUM_HIGH read before any RESIDUAL_SUM_LOW read,
                                    setting A written with every reserved bit set and read back, one
                                    pass, RESIDUAL_SUM read low half first as two requests and as two
                                    entries of one request
``script_residual_off.txt``         Setting A without the RESIDUAL_CTRL write: the records, histogram
                                    and counters of release 1.0 and every residual field zero
``script_residual_flood.txt``       The flood setting. The records of tiles 6 and 8 hold the link, and
                                    every record must arrive
``script_residual_ecc.txt``         The ECC setting and the five ECC_INJECT entries of
                                    ``script_ecc_inject.txt`` 40 us after PASS_START. The three
                                    poisoned edges are flagged by their residual alone
``script_residual_link.txt``        Setting A, link lost as tile 7 opens (tile 6 still issues) and a
                                    resume at tile 6, then a PASS_STOP once the host holds marker 7 and
                                    1,000 of the 2,000 records of tile 8, and a resume at tile 8
``script_residual_dr21.txt``        A table of its own: tile 0 of the case, tile 8 of the case (2,000
                                    positive edges), one edge of that tile on the same blocks, and tile
                                    10. The link goes once the host holds marker 1, and the resume at
                                    tile 2 must read checkpoint 1, which the testbench requires to have
                                    been written while tile 2 folded (DR21)
``script_residual_rx_reset.txt``    The rx reset of ``script_rx_reset.txt`` during a pass of setting A
``script_residual_tx_reset.txt``    The tx reset of ``script_tx_reset.txt`` during a pass of setting A,
                                    lost flags recovered by stop and resume
``script_residual_sdr_reset.txt``   The SDRAM reset of ``script_sdr_reset_probe.txt`` during a pass of
                                    setting A, the residual registers read back unchanged, reload and
                                    a new pass
``script_residual_core_reset.txt``  A pass of setting A whose RESIDUAL_SUM read latches a high half
                                    that is not zero, then the core reset of
                                    ``script_core_reset_pass.txt`` in a second pass. RESIDUAL_SUM_HIGH,
                                    the five residual registers and RESIDUAL_SUM_LOW must read zero.
                                    Setting A is written again for a third pass without a reload
``script_residual_passes.txt``      Five passes of settings A to E. The setting of the next pass is
                                    written and read back while each pass runs, RESIDUAL_SUM_HIGH read
                                    after each start must still hold the half latched after the last
                                    pass, and the third pass is stopped in tile 8 after the write and
                                    resumed at tile 8
==================================  ==================================================================

Every residual script ends with the checks of the CI case on its last pass,
with the record counts of its own setting, and adds the checks below.

=====================================================================  ====================
Check                                                                  Made by
=====================================================================  ====================
Every read of IMAGE and of the registers from RESIDUAL_CTRL to         ``check_top_run.py``
RESIDUAL_SUM_HIGH equals the case's list, in wire order
The residual sum and record count of every PASS_END frame equal those  ``check_top_run.py``
of the PASS_START that began its pass, and a pass cut off sends none
The residual field of every checkpoint trailer read (offset 1048 of    ``check_top_run.py``
the slot) equals the total after that tile
The records held under THRESHOLD, which only the residual can have     ``check_top_run.py``
flagged, number as in the case
Each record of a poisoned edge held exactly once (``residual_ecc``)    ``check_top_run.py``
The resumes start at the case's tiles (``residual_link``,              ``check_top_run.py``
``residual_dr21``, ``residual_passes``)
Card frames fill at least 95% of the wire from the first record of     ``check_top_run.py``
tile 6, and of tile 8, to its marker (``residual_flood``)
A resume reads a checkpoint written while the next tile folded         ``tb_top``
(``residual_dr21``)
=====================================================================  ====================

The wire share counts 20 bytes of preamble, SFD and gap with each frame. In
the flag flood of release 1.0 tiles 6 and 8 fill 99.8% and 99.9% of the
wire, while tile 6 fills 55% at the THRESHOLD of the CI case. The shorter
tiles wait for their block loads and are left out.

Every residual script runs in ``make ci`` (``TOP_SCRIPTS``), on the build
of the CI case. On the tree of commit 5f20901 each passed alone and again
with all eleven side by side, three at a time, on the ``tb_top`` build of
``make ci`` (Verilator 5.046). The eleven add about 1,450 job-seconds to
``make ci``, which its run on 15 cores absorbs before ``tb_score_datapath``
ends (``runs/ci-time.md``, round 7), and ``.ci/run`` with them passed all
161 checks on four CPUs. ``script_residual_passes.txt`` is the
longest top-level run and ``script_residual_core_reset.txt`` the second
longest, so both start first (``TOP_FIRST``).

==================================  ========  =========  ============  ===========
Script                              Result    Alone      Side by side  Simulated
==================================  ========  =========  ============  ===========
``script_residual_pass.txt``        Pass      85 s       89 s          3 ms
``script_residual_off.txt``         Pass      91 s       81 s          3 ms
``script_residual_flood.txt``       Pass      103 s      94 s          4 ms
``script_residual_ecc.txt``         Pass      114 s      123 s         3 ms
``script_residual_link.txt``        Pass      121 s      137 s         4 ms
``script_residual_dr21.txt``        Pass      75 s       68 s          3 ms
``script_residual_core_reset.txt``  Pass      167 s      176 s         6 ms
``script_residual_passes.txt``      Pass      296 s      323 s         11 ms
``script_residual_rx_reset.txt``    Pass      83 s       91 s          3 ms
``script_residual_tx_reset.txt``    Pass      127 s      152 s         5 ms
``script_residual_sdr_reset.txt``   Pass      103 s      120 s         5 ms
==================================  ========  =========  ============  ===========

Each check was seen to fail on a bad input. The release-1.0 RTL (the tree of
commit db3e407) ignores every residual register, and each planted fault
went into a copy of the RTL of commit 5a865ac.

===============================================  ==========================================  =============================================
Bad input                                        Script                                      Failed checks
===============================================  ==========================================  =============================================
Release-1.0 RTL                                  ``residual_pass``                           IMAGE read 0x10, PASS_END sum 0 and 3,334
                                                                                             records, trailer 0, 0 records under
                                                                                             THRESHOLD (370 expected)
Release-1.0 RTL                                  ``residual_ecc``                            The three poisoned records held 0 times
Release-1.0 RTL, and its run at the THRESHOLD    ``residual_flood``                          No record of tiles 6 and 8. Tile 6 at the CI
of the CI case                                                                               case's THRESHOLD fills 54.9% of the wire
A log whose stop came before marker 7            ``residual_passes``                         Resumed at tile 7, the case needs tile 8
Checkpoint trailer from the live total, not the  ``residual_dr21``                           Checkpoint 1 holds 44,436,467,967 for
total taken at the write start                                                               44,395,161,638 (the square 41,306,329 of tile
                                                                                             2), PASS_END sum 44,857,681,133 for
                                                                                             44,816,374,804
The same fault                                   ``residual_pass``, ``residual_link``        Pass: in neither is a checkpoint that is read
                                                                                             written while the next tile folds
Threshold bits 35:34 not compared                ``residual_passes``                         Fifth PASS_END 9,725 records for 3,334
Latched high half kept through a core reset      ``residual_core_reset``                     RESIDUAL_SUM_HIGH after the reset 0x1C for 0
===============================================  ==========================================  =============================================

Not covered at the top level:

* Squares of 2^32 and more and the residual's saturation. The vectors of the
  CI case keep every square under 2^32, so bits 35:32 of the threshold are
  checked only by thresholds that no square reaches. The unit cases of the
  datapath take the saturation limits (Residual scoring, under Unit
  testbenches).
* A 64-bit wrap of the residual sum, which takes about 10^9 edges of the
  largest square.
* A board reset, a PLL unlock, the lost-frame scripts and the whole-block
  and tile-boundary cases with residual scoring on.
* A read of RESIDUAL_SUM while a pass runs, whose value depends on how far
  the pass got. The model masks it and no script reads it.

Running it
~~~~~~~~~~

``make tb-tb_top`` builds the testbench with Verilator (``--binary --timing``)
and runs the CI script, and ``make top-link_open`` runs one longer script on
the same build. The build splits the generated C++ into small files
(``--output-split 4000``) and compiles them with ``VERILATOR_JOBS`` jobs
(4 by default). You can run it on its own from the repository root:

.. code-block:: sh

   python3 tools/gen_top_case.py            # only after changing the case
   python3 tools/gen_top_resets.py          # after gen_top_case.py
   python3 tools/gen_top_blocks.py          # only after changing that case
   python3 tools/gen_top_boundary.py        # only after changing that case
   verilator --binary --timing -O2 -j 4 --output-split 4000 \
     -Wno-fatal -Wno-lint -Wno-style \
     --timescale 1ns/1ps -DSIMULATION --top-module tb_top \
     -Mdir build/test/tb_top.obj -o tb_top rtl/common/sddmm_pkg.sv \
     $(ls rtl/*/*.sv | grep -v _pkg.sv) tests/tb/prims/*.v \
     tests/tb/models/*.sv tests/tb/tb_top.sv
   build/test/tb_top.obj/tb_top +top_log=build/test/tb_top.log

The host model keeps its responses in associative arrays, which Icarus does
not elaborate, so the testbench runs in Verilator only. Add
``+top_script=script_link_open.txt`` (and a log name of its own) to run a
longer script, ``+top_case=tests/cases/top_blocks +top_script=script.txt`` to
run the whole-block case, and ``+verbose`` to list every frame. The testbench runs
``tools/check_top_run.py`` itself at the end. You can run the checker again on
a log with ``python3 tools/check_top_run.py --log build/test/tb_top.log``.

Each script takes about 50 to 70 s of wall time for 3 to 4.5 ms of simulated
time (Verilator 5.046, one thread). The generated files are committed, so you
only run the generator after you change it. On the working tree of commit
1c3a5f9 with the reset scripts added, those scripts took 100 to 150 s each and
the whole-block case 116 s for 3.9 ms of simulated time, three runs at a time
on a shared machine.

Pass rate runs
--------------

``tb_rate`` measures the pass rate of the top level through its pins on the
generated reference workload. It drives ``sddmm_top`` with the models of
``tb_top``: the host model on RGMII, the MDIO PHY model, a blank flash and two
SDRAM models in which every row has a slot. ``tools/run_rate.py`` writes the
card's memory image from ``sddmm.workload`` with the layout of the host
interface (edges from 0, feature image 0 at 0x440_0000, the tile table at
0x4E0_0000) and splits it into the two channels. The testbench loads each
channel into its SDRAM model by backdoor, because loading 78 MB through
memory writes would take 0.66 s of simulated time. The host then waits for
both channels to train, writes the pass registers, sends PASS_START and waits
for the pass-end frame. The threshold of 100,000 flags about 1% of the edges
by score, and the histogram has a base of -262,144 and a shift of 11.

The rate is the edge count divided by the clk_core cycles from the cycle in
which the card accepts PASS_START to the cycle in which the host has taken
the whole pass-end frame. It therefore includes the first block loads, every
tile boundary and checkpoint, SDRAM refresh, the last flag frame and the
histogram. The testbench also counts the cycles with two, one and no starts
and classifies the cycles without a start (issue not allowed, flag queue
reservation, window empty, or entries waiting on banks, lanes or tiles).

Ratings and residual registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every workload of the rate runs carries a rating in the spare field of each
edge. The rating follows the edge's exact score s with Gaussian noise:

.. code-block:: text

   rating = clamp(floor(2,048 + s / 128 + 0.5) + floor(64 z + 0.5), 0, 4,095)

Here z is a standard normal draw, seeded for each tile and drawn in
user-major order, so both edge orders give an edge the same rating. The
lanes have no offset term, so the residual is about 2,048 plus the noise and
the truncation of the shift and the scale. Over the whole shuffled workload
the squares lie between 2,944,656 and 5,683,456 (1,716 and 2,384 squared)
and sum to 70,472,665,047,415.

The passes with residual scoring take these registers. The shift code and
the scale give the rule's gain of 1/128 with 16 significant bits of scale.
The threshold is the smallest square that flags at most 1% of the edges of
the shuffled workload by residual, worked out by the bit-exact model over
all 16,777,216 edges: it flags 166,932 edges (0.995%).

==================  ==============  ===========================================
Register            Value           Effect
==================  ==============  ===========================================
RESIDUAL_CTRL       3               Residual flag and residual sum enabled
RESIDUAL_SHIFT      2               Score shifted right by 6
RESIDUAL_SCALE      32,768          Gain 32,768 / 2^22 = 1/128
RESIDUAL_THR        4,831,204       2,198 squared, 0.995% of the edges flagged
==================  ==============  ===========================================

``run_rate.py residual`` works the threshold out again from the model over
the whole workload and fails if it differs from the one in the script, if
the shift code and scale differ from ``rating_settings`` of the workload's
rule, or if any square lies below 2^21. ``make rate-full`` runs it first.

Cases
~~~~~

A simulation of the whole workload would take hours, so the table is run in
ranges side by side. Each range is a pass of its own, with TABLE_BASE at its
first entry and TILE_COUNT its length, as the host interface allows (Pass
control). A range starts on a multiple of four tiles, because TABLE_BASE
keeps bits 26:6. The rate of a case is the total of its ranges' edges over
the total of their cycles, so every extra start counts its first block loads
and its drain after the last start. Every case except ``release_1_0`` runs
with the residual registers above.

===================  ==========================================  ==============================
Case                 Contents                                    Must reach
===================  ==========================================  ==============================
``smoke`` (CI)       Reduced workload, 4 tiles of about 4,096    Every check below
                     edges, shuffled
``shuffled``         1,024 tiles in four ranges of 256           0.8 edges a cycle, 0.8% to
                                                                 1.25% of the edges flagged by
                                                                 residual
``release_1_0``      Tiles 0 to 255, shuffled, with only the     0.8 edges a cycle
                     pass registers of release 1.0 written, so
                     the residual registers stay at reset
``user``             Tiles 0 to 63 in user-major order           0.8 edges a cycle
``refresh``          Tiles 0 to 63, shuffled, with 1,024-byte    0.8 edges a cycle, refresh at
                     memory writes to feature image 1 back to    95% of 119.2 MB/s
                     back on the receive pins
``residual``         Tiles 0 to 63, THRESHOLD 2,097,151 (above   Every edge flagged by its
                     every score) and a residual threshold of    residual alone, and from the
                     2^21 (below every square)                   first to the last start within
                                                                 5% of 0.198
``loose``            Tiles 0 to 3 with a threshold that flags    From the first to the last
                     every edge by score                         start, within 5% of 0.198
===================  ==========================================  ==============================

Checks
~~~~~~

In every range the testbench requires the host script to finish, no SDRAM
timing or protocol error and a pass-end frame. After the pass-end frame the
host reads RESIDUAL_SUM_LOW and RESIDUAL_SUM_HIGH, in that order in one
request, and line 16 of the checkpoint slots of the first, middle and last
tile of the range. After a refresh pass these reads wait behind the refresh
frames still queued, so their response timeout covers all of them.
``run_rate.py check``, which the testbench calls at the end, decodes every
card frame of the log and requires the following to equal the bit-exact model
of that range with the range's registers:

- every flag record and tile-end marker, and the pass-end histogram and
  counters;
- the residual sum of the pass-end frame, and the RESIDUAL_SUM read;
- the residual sum and counters of each checkpoint read.

It also requires one start for each edge, starts in every tile and every
memory write answered OK. A read answered twice (after a resend) must be
answered alike. ``run_rate.py`` then runs the cycle model over the same
tiles, with each edge flagged by score or by residual as the registers give,
and requires the two rates, each taken to the last start, to agree within 2%
on every range. The cycle model's result latency must be 16 plus
``RESIDUAL_CYCLES`` of ``sddmm_pkg`` plus the port compare cycle (27 cycles),
or the comparison fails.

``tests/tools/test_run_rate.py`` shows the check failing on a changed record,
a lost frame, a missing figure, a short start count, a residual threshold or
a control value in the model that the card did not run, a wrong pass-end
residual sum, a wrong or missing RESIDUAL_SUM read, a wrong or missing
checkpoint line, a residual-alone case in which one edge is not flagged by
its residual, and a lane latency that differs from the RTL's. It also shows
the instance writer refusing an input that the testbench cannot drive.

The testbench takes its instance of ``sddmm_top`` from
``build/rate/tb_rate_instance.svh``, which ``run_rate.py instance`` writes from
the port list of ``sddmm_top``. Every port gets a net of its name, and any
further input whose name begins with ``clk_ref`` is driven from the one
25 MHz oscillator.

To run it:

.. code-block:: sh

   make tb-tb_rate                                 # CI case
   python3 tools/run_rate.py residual              # threshold from the model
   python3 tools/run_rate.py run shuffled --parts 4 --jobs 4
   python3 tools/run_rate.py run residual --ranges 0+64
   python3 tools/run_rate.py report shuffled --parts 4   # again from the logs
   make rate-full RATE_JOBS=8                      # every case

``make rate-full`` is part of ``make full``. The results and the wall times
are in ``runs/rtl-rate.md``.
On the RTL of commit 5a865ac every case passed every check: the shuffled
workload ran at 1.0842 edges a cycle with 0.995% of its edges flagged by
residual, the residual-alone case at 0.1978 from the first to the last start,
and the cycle model agreed within 0.28% on every range.

Field upgrade runs
------------------

``tb_upgrade`` (``tests/tb/tb_upgrade.sv``) takes the card through a field
upgrade at its pins. It instantiates ``sddmm_top`` with the board models of
``tb_top`` (both SDRAM models, the MDIO PHY model with the link up and
``spi_flash_model`` on the MCLK wire of ``USRMCLK``, page program 5 us, sector
erase 50 us) and a watchdog period of 2^12 oscillator cycles. A host of its own
on RGMII sends one control request at a time, waits up to 2 ms for each FLASH
response and resends the same frame up to three times. The testbench plays one
script of ``tests/cases/upgrade/``, one command a line, and reports each step
as it goes.

Configurations and builds
~~~~~~~~~~~~~~~~~~~~~~~~~

At every configuration (power-up, power cycle and the end of a PROGRAMN
pulse) the flash model decides which image loads, and the testbench compares
that image with the images of the case to name its release. While the loaded
release is the one of the running build, the testbench holds the board reset
for 20 us and goes on. When it is the other release, the board stays in reset,
checks of the board (flash contents, PROGRAMN, PLL) still run, and the
simulation ends at the next request to the card. It saves the flash and its
place in the script, and ``tools/run_upgrade.py`` starts the build of that
release from there. The RTL of release 1.0 therefore runs whenever the flash
loads release 1.0, and the tree's RTL whenever it loads release 1.1.

===============  ===================================================  ==============================================
Build            RTL                                                  Command
===============  ===================================================  ==============================================
``release-1.0``  ``rtl/`` and ``tests/tb/prims/`` of commit 41f1796,  ``python3 tools/run_upgrade.py build 1.0``
                 taken with ``git archive`` at build time
``tree``         ``rtl/`` and ``tests/tb/prims/`` of the working      ``python3 tools/run_upgrade.py build 1.1``
                 tree (``--tree DIR`` for another checkout)
===============  ===================================================  ==============================================

Both builds use the tree's board models and ``tb_upgrade.sv``, with the
Verilator options of ``tb_top``, and each rebuilds only when a source, an
option or the Verilator version changes. The release-1.0 build needs commit
41f1796 in the clone, so a shallow clone fails it. Each build takes about
100 s with three C++ jobs.

Image selection
~~~~~~~~~~~~~~~

The flash model (``boot_address``) follows the dual-boot behaviour that the
specification assumes (Flash map). The slot at 0 loads when the preamble
FFFF_BDB3 lies in its first 512 bytes. Otherwise the model reads the jump
table in the last 256 bytes (fill, preamble, LSC_PROG_CNTRL0 and a JUMP with
the SPI READ opcode and a 24-bit address), and the image at the JUMP address
loads when its own head holds a preamble. Without either, nothing loads. The
model checks no bitstream CRC, and it takes no BOOTADDR into account, so every
configuration starts at address 0. The testbench compares the whole loaded
image with the case images, so a slot whose head is programmed over a wrong
body is named ``unknown`` and fails the run, where the device would reject it
on its CRC.

Field flash image
~~~~~~~~~~~~~~~~~

``make multiboot`` writes the field image of release 1.1
(``build/multiboot/flash.bin``) and the factory image of release 1.0
(``build/multiboot/factory.bin``), as laid out in the specification (Flash
map). Release 1.0 comes from ``flow/golden.sh``, which unpacks commit 41f1796
with ``git archive`` into ``build/golden/tree`` and runs that commit's own
``make synth`` and ``flow/pnr.sh route 2`` there, in a ``build/`` folder of its
own. It stamps the build with the full commit id, the seed and the versions of
Yosys, nextpnr-ecp5 and ecppack, and keeps ``build/golden/sddmm.bit`` while
the stamp holds, so a rerun takes well under a second. A change of a tool
version starts the whole rebuild again. In ``make full`` the target
``golden`` is a prerequisite of ``multiboot-full`` and routes beside the
seeds of the tree. A shallow clone has no commit 41f1796, and the golden build
then fails with a message that says so.

``tools/check_multiboot.py`` decodes each image after it is written. Besides
the checks of the flash map, the jump table and the BOOTADDR of both regions,
it compares the images with the bitstreams they were built from and with the
checksums of the release record (Release 1.0, Checksums). ecpmulti writes
every bitstream again when it places it, so a region is compared with its
bitstream by the configuration that ecpunpack decodes from both, less the
BOOTADDR word.

==================================================  ==============  ==============
Check                                               Field image     Factory image
==================================================  ==============  ==============
Golden bitstream has the record's SHA-256           yes             yes
Golden region decodes to the golden bitstream       yes             yes
Slot decodes to the bitstream of ``make pnr``       yes             no
Slot decodes to the golden bitstream                no              yes
Slot and golden bitstreams differ                   yes             no
Whole image has the record's factory SHA-256        no              yes
==================================================  ==============  ==============

Any failed check fails the target and deletes the image.
``tests/tools/test_check_multiboot.py`` runs the checker on small synthetic
images and a record of their own. Each of these cases fails: another golden
checksum in the record, a slot equal to the golden bitstream, a slot whose
BOOTADDR points at itself, a golden region or a slot that holds another
bitstream, another factory checksum and a record without its checksum rows.
Each of the new checks, removed in turn from a copy of the checker, made its
test fail.

The rebuild was run with the tool versions of the hand-off (Yosys 0.69,
nextpnr-ecp5 0.11.1, Trellis 1.4-12-ge821bcb). It ran twice side by side, by
hand in a ``git archive`` tree and through ``make golden``, and both runs gave
the same bitstream.

=====================================  =============  =========================================================================
Run                                    Wall time      Result
=====================================  =============  =========================================================================
``make synth`` of 41f1796              140-170 s      50,728 LUT4, netlist equal to that of the release run
``flow/pnr.sh route 2`` of 41f1796     2,980-3,160 s  Clock table equal to the release run's, timing PASS
Rebuilt bitstream                                     SHA-256 b572e9c07058509b5dc3bf944d3c0ccb2d803b0a12be055d2539b20f4c358dd4,
                                                      equal to the record
``make golden``, stamp unchanged       0.1 s          Bitstream kept
``make multiboot``                     72 s           Field image 11 passed, factory image 11 passed
Factory image                                         SHA-256 e3707db3e13a31ad72909d977d7904eb605b86289b4440848fc81277561374ad,
                                                      equal to the record
=====================================  =============  =========================================================================

No release-1.1 bitstream had been routed at the time, so the field image of
that run holds the seed-1 bitstream of the release-1.0 run in the slot as a
stand-in. Its golden region and jump-table sector equal those of the factory
image byte for byte, and ``gen_upgrade_case.py`` accepted it. With the golden
bitstream in the slot as well, the field check failed on the equal slot, and
with the seed-1 bitstream as golden bitstream the factory check failed on both
checksums. The field image with the tree's own seed 2 and ``make full`` were
not run.

The case
~~~~~~~~

``tools/gen_upgrade_case.py`` writes a case from the field flash image of
release 1.1. The upgrade file is the content of that image's slot from 0 to
its last byte, with ecpmulti's 256-byte pad and the BOOTADDR of the golden
image. The factory flash of release 1.0 is rebuilt from the field image's
golden bitstream with ecpmulti, by the recipe of release 1.0's ``make
multiboot``, and the tool stops unless its golden image and jump table equal
those of the field image. It also stops when the field image fails the checks
of ``check_multiboot.py`` on the slot, the golden head and the jump table,
or when the slot's BOOTADDR (decoded with ecpunpack) does not point at the
golden image.

The committed case in ``tests/cases/upgrade/`` is built from stand-in
bitstreams, because ecpmulti writes every image as the whole configuration of
the device, about 1.93 MB (7,532 pages) even for an empty design. A stand-in
has the comment header, the preamble at 0x11D of its slot, VERIFY_ID with the
LFE5U-85F IDCODE, a control-register write, seeded filler and a BOOTADDR
marker. The stand-ins are placed as ``make
multiboot`` places bitstreams, with the jump table exactly as ecpmulti writes
it. The upgrade file has 1,871 bytes (8 pages), and the release-1.0 slot copy
and golden image 1,615 bytes each. Run ``python3 tools/gen_upgrade_case.py
--out tests/cases/upgrade`` after a change of the generator.
``tests/tools/test_gen_upgrade_case.py`` checks that the committed files are
what the generator writes, that the stand-in field image passes
``check_multiboot.py``, and that the tool fails on a slot whose BOOTADDR
points at the slot, on a raw bitstream in the slot, on a factory image with
another golden image and on a slot that still holds the factory image.

==============================  ================================================================
File                            Contents
==============================  ================================================================
``field.hex``                   Field image of release 1.1: golden 1.0, jump table, 1.1 in the
                                slot, mark blank. It is also the flash after a whole upgrade
``factory.hex``                 The board as shipped: release 1.0 in the slot (BOOTADDR of the
                                golden image) and as golden image, the jump table, and the mark
                                programmed at the factory
``factory_no_jump.hex``         The same without the jump table
``factory_other_golden.hex``    The same with one byte of the golden image's header changed
``upgrade.hex``                 The upgrade file, plain bytes from slot address 0
``case.txt``                    File lengths, golden address and IMAGE of both releases (0x10,
                                0x111)
==============================  ================================================================

The flash images hold each byte inverted, as the flash model stores it, so an
address that a file leaves out reads as erased.

The host reads back the jump table (256 bytes at 0xFF_FF00) and the 512-byte
head of the golden image and compares them with the field image. On any
difference it refuses the board and sends no erase or program. Otherwise it
erases sector 0 and every other sector that the file covers, programs every
256-byte page outside the head (the last one padded with 0xFF), reads the
body back and compares its CRC-32 with the file's, programs the two head
pages and sends REBOOT.

Scripts
~~~~~~~

================================  ===================================================================  ======
Script                            Contents                                                             Runs
================================  ===================================================================  ======
``script_upgrade.txt``            Shipped board: IMAGE 0x10, FLASH_STATUS ready and confirmed, read-   full
                                  back check, whole upgrade, upgrade state HEAD, REBOOT. The flash
                                  then equals the field image and loads release 1.1, which boots on
                                  trial (FLASH_STATUS 0x20), reads IMAGE 0x111, is confirmed (0x50,
                                  mark programmed) and loads again after a power cycle with no trial
``script_trial_pll_eth.txt``      From the field image, release 1.1 with PLL_ETH held out of lock      full
                                  from its configuration on (DR22): no PLL_ETH lock and no clk_core
                                  edge, the watchdog arms a trial and expires, exactly one erase, at
                                  sector 0, which is blank with the rest of the flash unchanged,
                                  PROGRAMN low for 15 oscillator cycles, release 1.0 loads from the
                                  golden image and reads IMAGE 0x10 and FLASH_STATUS 0x90
``script_cut_program.txt``        Upgrade cut by a power cycle 40 us into the third body page          full
                                  program: release 1.0 from the golden image, head blank, IMAGE 0x10,
                                  FLASH_STATUS 0x90
``script_refuse_jump.txt``        Board without the jump table: the host refuses, sends no erase or    full
                                  program, the flash is untouched and the upgrade stays CLOSED (DR18)
``script_cut_erase.txt``          Cut after the erase: golden image, slot sector 0 and mark sector     full
                                  blank
``script_cut_head.txt``           Cut after the verify, before the head: golden image                  full
``script_cut_trial.txt``          Whole upgrade, REBOOT, trial of release 1.1 never confirmed: the     full
                                  watchdog erases sector 0 and pulses PROGRAMN, golden image
``script_refuse_golden.txt``      Board whose golden head differs: the host refuses                    full
``script_trial_confirm.txt``      From the field image: trial, confirm, power cycle (the second half   field
                                  of ``script_upgrade.txt``)
================================  ===================================================================  ======

Every run also checks that each card frame had a good FCS and that the flash
and SDRAM models saw no error. Every script needs the RTL of release 1.0,
which ``run_upgrade.py`` takes from commit 41f1796 of the checkout's history,
and a CI checkout may be shallow, so they all run in ``make full``. It runs
them, and
it writes the case of the field image of ``make multiboot``
(``build/upgrade/field``) and runs ``script_refuse_jump``,
``script_refuse_golden``, ``script_cut_erase``, ``script_cut_program``,
``script_trial_pll_eth`` and ``script_trial_confirm`` on it. Those runs use
the real jump table, golden head and 36-sector erase, but they program at most
three body pages. ``script_upgrade.txt`` on the field image programs and
reads back about 9,000 pages, some 2.2 s of simulated time, which at about
55 us a second is about 11 hours. It is a target of its own
(``make upgrade-field-whole``) outside ``make full``.

Running it
~~~~~~~~~~

.. code-block:: sh

   python3 tools/run_upgrade.py build 1.0 --jobs 3
   python3 tools/run_upgrade.py build 1.1 --jobs 3
   python3 tools/run_upgrade.py run tests/cases/upgrade/script_upgrade.txt
   python3 tools/gen_upgrade_case.py --field build/multiboot/flash.bin --out build/upgrade/field
   python3 tools/run_upgrade.py run tests/cases/upgrade/script_cut_erase.txt --case-dir build/upgrade/field

``run_upgrade.py run`` writes the log of every configuration and the saved
flash to ``build/upgrade/runs/NAME/`` and ends with the sum of the pass
counts. ``make upgrade-NAME`` runs one script after both builds.

Results
~~~~~~~

Both builds were made on the RTL of commit 41f1796 (the tree's RTL of commit
db3e407 equals it), one run at a time or three side by side on an otherwise
quiet machine.

==================================  ==========  ===================  ========================================
Run                                 Wall time   Simulated time       Result
==================================  ==========  ===================  ========================================
``script_upgrade``                  155 s       4.6 + 4.0 ms         25 passed, 2 failed (IMAGE of the tree)
``script_trial_pll_eth``            84 s        0 + 3.8 + 3.7 ms     21 passed, 1 failed (PROGRAMN width)
``script_cut_program``              117 s       6.5 ms               14 passed
``script_refuse_jump``              48 s        2.3 ms               12 passed
``script_cut_erase``                112 s       6.2 ms               15 passed
``script_cut_head``                 142 s       7.7 ms               15 passed
``script_cut_trial``                209 s       4.6 + 3.8 + 3.7 ms   28 passed, 2 failed (IMAGE, PROGRAMN)
``script_refuse_golden``            40 s        2.3 ms               12 passed
==================================  ==========  ===================  ========================================

The simulation runs at about 55 us of simulated time a second while the core
clock runs, and at 170 us a second during the trial with PLL_ETH out of lock.
The first four scripts take 6.7 minutes of one core together, and the
longest takes 2.6 minutes. The
start-up read of the watchdog dominates the short runs: with the head blank
it reads all 512 bytes at 1.21 MHz (3.5 ms), and on the shipped board it reads
the 256-byte pad before the first byte of data (1.8 ms).

On commit db3e407 the runs found PROGRAMN low for 15 oscillator cycles
(6.19 us) where Trial boot in the specification then gave 16 (6.6 us),
because ``boot_watchdog`` ends its pulse in the cycle in which the count
reaches ``PULSE_CYCLES - 1``. Release 1.0 has the same count and is frozen, so
the specification now gives 15 cycles and the scripts check 6.0 to 6.4 us.

Since no bitstream of release 1.1 exists yet, the field-image path was run on
an image that ecpmulti built from the seed-1 bitstream of release run 5
(commit 41f1796) as golden image and its seed-2 bitstream in the slot.
``gen_upgrade_case.py`` found the preamble of both at 0x11D, decoded the
slot's BOOTADDR as 0x40_0000, rebuilt the factory image with an equal golden
image and jump table, and wrote an upgrade file of 2,315,083 bytes (9,044
pages, 36 sectors). ``script_refuse_jump`` (44 s), ``script_refuse_golden``
(40 s), ``script_cut_erase`` (145 s, 36 sectors erased) and
``script_cut_program`` (140 s, the cut page program ignored by the flash)
passed on it, ``script_trial_pll_eth`` (95 s) passed apart from the PROGRAMN
width and ``script_trial_confirm`` (69 s) apart from IMAGE.

Each check was seen to fail on a bad input:

===============================================  ==============================================================
Check                                            Bad input and what failed
===============================================  ==============================================================
Host refusal, no request, flash untouched        ``script_refuse_jump`` on the shipped board: the refusal
                                                 check, 9 requests sent, 2 erases and 8 programs, state HEAD
Read-back equal to the field image               The shipped board without the jump table: 18 bytes differ
Selection of the golden image after a cut        A host without the read-back check on the board without the
                                                 jump table, cut after the erase: nothing loads, and
                                                 ``run_upgrade.py`` fails on release ``none`` (the failing
                                                 case of DR18)
The same, and head blank                         A host that programs the head first: the engine refuses the
                                                 next body pages (UPGRADE_CLOSED), the slot loads as
                                                 ``unknown``, 248 head bytes programmed
Verify by CRC                                    Verify before the body program: CRC 0x2a1e0a54 read back
                                                 against 0xc346be61
PLL_ETH held out of lock                         The hold given to release 1.0: 1 lock, 281,274 clk_core edges
Watchdog erase and golden image (DR22)           ``boot_watchdog`` of the tree changed to pulse PROGRAMN on
                                                 expiry without the erase: release 1.1 loads again after every
                                                 pulse, no erase, 1,601 bytes of sector 0 left, 9 checks fail
IMAGE, PROGRAMN width                            Fail on the tree now (above)
``gen_upgrade_case.py``                          The five bad inputs of its test
===============================================  ==============================================================

Not covered
~~~~~~~~~~~

* Whether the device loads the golden image when the slot's head is blank,
  how it uses the jump table and whether a PROGRAMN reconfiguration starts at
  0 or at the BOOTADDR of the running image. If it starts at BOOTADDR, the
  REBOOT that ends an upgrade from the release-1.0 copy in the slot would load
  the golden image, whose watchdog would then find the new head and start a
  trial of its own.
* Bitstream CRCs, a power loss that leaves a page half written, and a cut
  inside the head. A power cycle here cuts only the FPGA. A program whose
  transfer was complete finishes in the flash model.
* The whole upgrade file of a real field image (about 11 hours, outside
  ``make full``), and erases of more than one sector and programs outside
  sector 0 in CI, because the stand-in fits in sector 0.
* The factory confirmation of the slot copy. The shipped board of the case has
  the mark programmed, as the boards of ``tb_top`` have.
* The real watchdog period of 2^28 oscillator cycles and the oscillator's
  tolerance.

Unit testbenches
----------------

=====================  =============================================================
Testbench              Contents
=====================  =============================================================
``tb_reset_ctrl``      Each domain reset alone, request handshakes, RXC stopped in
                       reset, PLL lock loss, board reset
``tb_clock_gen``       Output periods, TXC phase, capture phase steps and loads,
                       100 ppm drift, lock loss
``tb_top_smoke``       No unknown control output for 2,000 core cycles after reset,
                       with one register read over RGMII, four-state, in Icarus
                       (below)
``tb_eth``             RGMII pins to the frame streams, drifting RXC, every frame byte
                       for byte, resets
``tb_async_fifo``      Random clock ratios, one-sided resets, a transfer in the first
                       cycle after release, one word a cycle at equal clocks, the
                       almost-full flag against the entries held, and the same on
                       the FIFO read through block RAM output registers
                       (``tb_async_fifo_block``)
``tb_mem_hub``         Credits, a stalled client, ack order, resets of either side, a
                       drop of one channel while a client asks on the other, a client
                       reset by a drop while it holds lines, write streams into an
                       almost full request FIFO, a core reset inside a write line,
                       two clients stopped inside their write lines at once, aborts
                       of a stopped line by either channel's drop and by a core
                       reset, ``wr_ready`` in every cycle, and the request latency of every client on both channels on
                       an idle hub and in the first cycle after a core reset (below)
``tb_sdram``           Initialization, refresh, random traffic against a reference,
                       trim and board-delay sweep
``tb_sdram_power_up``  The SDRAM controller from unknown, deposited and random
                       power-up states: 200 us before the first command, a later
                       reset precharging at once, every control output known
                       (Power-up state, below)
``tb_frame_fifo``      Both frame FIFOs with their far clock stopped at power-up
                       and started after the core reset (Power-up state, below)
``tb_control``         Register map and pass-state table of the host interface, MDIO,
                       link poll (below)
``tb_response_queue``  Whole frames only, order, flags and byte counts, no gap between
                       queued frames while the arbiter is ready, a full queue, reset
``tb_result_path``     Passes written by ``tools/gen_result_case.py``, with stuck cells, two
                       faulty words on one side, refetched double errors and error 3.
                       Each channel of the hub model acknowledges its own lines in
                       order and channel A is often slower, so checkpoint lines are
                       acknowledged out of order (``+ack_in_order`` keeps one order)
                       Directed full count: 16 entries wait at a replay decision and
                       every later start is poisoned, within the issue limits. The
                       queue fills to between 54 and 64 without a push past 64, the
                       reservation holds the issue and releases it again.
                       Directed dropped refetch: ``refetch_done`` without a write,
                       once before the flush (error 3) and once after it (no error).
                       ``tb_result_path_verilator`` runs the same bench from
                       power-up zero (below). Three passes with residual scoring
                       (Residual scoring, below)
``tb_issue_unit``      Start traces compared with the cycle model
``tb_score_datapath``  Scores, flags, squared residuals, poison and latency against
                       the model, with a limit of 1,000 cycles on every load and
                       scrub handshake. Residual cases at the limits of every step
                       (below)
``tb_secded``          Encoder, single and double errors
``tb_tile_scheduler``  The cases of the scheduler document, with refetches, and the
                       urgent bit of every hub request against the client table.
                       Edge counts of a tile table entry whose edge list lies in the
                       edge region: 1,048,576 is released and its edges issued, while
                       1,048,577, 1,572,864, 2,097,151, 2,097,152 and 2^31 must end
                       the run with error code 1 after the tile before it folds, with
                       no release, no edge issued and no line of the list requested
``tb_flash``           Flash unit with the flash model: request checks, protection,
                       upgrade order, trial boot, confirm, watchdog, resets (below)
=====================  =============================================================

The Makefile runs the testbenches listed in ``TB_ICARUS`` and
``TB_VERILATOR``. A unit testbench that is not in those lists is not part of
``make test``. ``tb_issue_unit`` runs through the issue-trace comparison
(``make test-issue``).

``tb_score_datapath`` is the longest unit testbench. It spends about 10
minutes in Icarus on a shared machine, 4 of them loading 768 vectors (3,518
cycles) and the rest on 1,931 edges (about 3,600 cycles), at 5 to 15 cycles a
second. It runs whole in CI, started among the first checks. A shorter CI
version was not made. The testbench has no record of which planted faults its
cases catch, and its case generator has no size option, so no case could be
dropped on a stated ground. A Verilator build of the same testbench
(``tb_score_datapath_verilator``) runs in under a second after a 2-minute
build. On commit 6aff009 it stopped at the DP16KD model's check for an
undefined read (row 192 of user bank 7, port A, at 35.7 us). The check
depended on the order in which the simulator ran the block's two port
processes in one edge, and Verilator's order reported reads that no write
met. With the check rewritten (commit 77b5539) the Verilator build passed
7,460 checks on commit 231dd9c, and CI runs both builds.

Residual scoring
~~~~~~~~~~~~~~~~

The residual cases of ``tb_score_datapath`` and ``tb_result_path`` take
every square and residual flag from ``edge_square`` and ``residual_flagged``
of ``sddmm.reference``, through ``tools/gen_datapath_case.py`` and
``tools/gen_result_case.py``. Each generator also works every square out
from the register fields as the host interface defines them, and stops when
the two disagree, so a change of the reference cannot alter a case without
notice. You regenerate both cases after a change of the reference.

The datapath testbench expects a result ``ISSUE_READ_LATENCY + 18 +
RESIDUAL_CYCLES`` cycles after its start, or one cycle later when the
datapath registers its per-port compare, with ``RESIDUAL_CYCLES`` taken from
``sddmm_pkg``. The first result fixes which of the two it is, and every later
result must keep it. It compares ``result_square`` of every result that is
not poisoned, and ``result_flagged`` of every result. A poisoned square is not
compared, because the result path never counts it. The residual registers
change only between batches, with no edge in flight, as the pass copies do.
A program line ``P FLAG CODE SCALE THRESHOLD`` sets them, and every edge line
ends with its square in hex.

================================  ===========================================  ===========================================
Batch                             Residual registers                           Expected
================================  ===========================================  ===========================================
Release-1.0 program (1,279        Flag off, code 2, scale 40,000, threshold    Flags of release 1.0, although many squares
edges with the resets,            500,000                                      reach the threshold
injections and scrubs)
Scores 1,048,576 and              Codes 0 and 7, scales -131,072 and 131,071,  Only the largest score flags with the flag
-1,040,384 with ratings 0 and     flag off, then on with threshold 0           off, every edge flags with it on
4,095, and six random edges
The same                          Codes 1 to 6, random scale and threshold     Every step count of the serial shift
Score 1,048,576 at code 0, scale  THRESHOLD 1,048,577, residual thresholds     Three saturated residuals give the square
-131,072, ratings 0 and 4,095.    17,179,607,042, 17,179,607,041, 2^34,        17,179,607,041, which the residual alone
Score -1,040,384 at code 0,       2^35 - 1, 2^35 and 2^36 - 1                  flags at 17,179,607,041 and at no other
scale 131,071, ratings 4,095                                                   threshold
and 0
One edge four times               Code 3, scale -77,777, threshold at its      Flag on, then off
                                  square, then one above
240 random edges, twice           Code 5, scale 90,000, THRESHOLD and          Flags from the score, the residual, both
                                  residual threshold at their medians, flag    and neither, then from the score alone
                                  on, then off
================================  ===========================================  ===========================================

At the end the testbench requires a nonzero square from every lane on each
issue port, an edge flagged by its residual alone on each port, and on each
port a square at or above the threshold while the flag is off.

The lane model of ``tb_result_path`` delivers the square of the case with
each result and a random square with a poisoned one. The five release-1.0
passes run with RESIDUAL_CTRL clear, and their lanes deliver nonzero
squares, so every residual field of their checkpoints and pass-end frames
must stay zero. Three passes with residual scoring follow. A script line
``seed K TOTAL`` overwrites the residual sum of slot K in the memory model.

=====  ====  ===========================================================  ==========================================
Pass   CTRL  Tiles                                                        Runs
=====  ====  ===========================================================  ==========================================
6      3     600, 1, 400, 1, 0, 250 and 300 edges. Each one-edge tile     Start, stopped after 800 results. Resume,
             folds while the checkpoint of the long tile before it is     stopped inside a checkpoint write. Resume
             written (DR21). The last tile holds a replayed single        to the end, with the total restored from
             error, a refetched double error and three edges on the       the checkpoint
             slow path. Edges flagged by their residual alone include
             a replayed one and one on the slow path
7      2     200, 150 and 100 edges, every score at an end of its         Start to the end. Slot 0 is then seeded so
             range, so most squares are 17,179,607,041 and a tile         that checkpoint 1 has bit 63 set, and the
             delta exceeds 2^40                                           fold of tile 2 wraps past 2^64 in a resume
                                                                          from tile 1
8      1     120 and 80 edges. A replayed edge is flagged by its          Start to the end, every residual field
             residual alone                                               zero
=====  ====  ===========================================================  ==========================================

The residual field of each slot (offset 1048) is checked when the slot's
marker arrives, the residual sum of the PASS_END frame with the frame, and
``residual_total`` at the end of every run that completes. The testbench
also counts the folds of tile k + 1 that start with the sum enabled before
checkpoint k has asked for its trailer line, and fails without one.

When these cases were added, the testbenches gave the following on the
working tree with the residual RTL of the lanes and the result path
(``RESIDUAL_CYCLES`` of 10), run with ``make tb-NAME``.

================================  ==============================  ==========================================
Testbench                         Result                          Notes
================================  ==============================  ==========================================
``tb_score_datapath`` (Icarus)    13,192 passed, 0 failed         535 s, result latency 29 cycles
``tb_score_datapath_verilator``   13,189 passed, 0 failed         Result latency 29 cycles
``tb_result_path`` (Icarus)       304 passed, 3 failed            Every residual check passes. The directed
                                                                  full count fails (Known misses)
``tb_result_path_verilator``      304 passed, 3 failed            The same
================================  ==============================  ==========================================

Each new check was seen to fail on a bad input, with the same build:

=============================================  ===========================================  ============================================
Check                                          Bad input                                    Result
=============================================  ===========================================  ============================================
Square of each datapath result                 One square of the case one too large         ``square 17179607041, expected 17179607042``
                                               (edge 1,279)
Residual flag at the threshold                 Threshold 17,179,607,042 in place of         ``flagged 0, expected 1`` on edges 1,423
                                               17,179,607,041                               and 1,424
Flags of release 1.0 with the flag off         Residual flag on for the release-1.0         366 results ``flagged 1, expected 0``
                                               program
Squares from every lane on each port           Program of three edges                       Lane check fails, with six coverage checks
                                                                                            of release 1.0
Residual-only flag and flag-off threshold      Program without the residual batches, flag   Both fail
coverage                                       threshold 2^36 - 1
Checkpoint residual field, pass-end sum and    One square of pass 6, tile 6 one too large   Checkpoint 6, PASS_END frame and
``residual_total``                                                                          ``residual_total`` of run 13 fail
Checkpoint residual field                      Expected field of checkpoint 2 of pass 6     Checkpoint 2 fails
                                               one too large
Pass-end sum and ``residual_total``            Expected pass-end sum of pass 6 one too      Both fail in run 13
                                               large
Fold before the trailer line                   Script of the release-1.0 passes only        ``0 tiles fold before the trailer line``
Seed line                                      ``seed 0`` without a total                   The line check, checkpoints 1 and 2 and
                                                                                            run 15 fail
=============================================  ===========================================  ============================================

Faults planted one at a time in copies of the same tree were caught as
follows (Verilator builds).

==============================================================  =========================================================
Planted fault                                                   Failing checks
==============================================================  =========================================================
Lane shifts the score by the code plus 3                        1,825 squares from edge 0 on
Lane residual not saturated                                     27 squares, the first at edge 1,279 (0 in place of
                                                                17,179,607,041)
Datapath compare ignores threshold bits 35:34                   8 flags at the thresholds 2^34 and 2^35
Datapath compare ignores the residual flag enable               462 flags, the first at edge 34
Result path counts poisoned squares                             Checkpoint 6, PASS_END frame and ``residual_total`` of
                                                                run 13
Result path ignores replayed squares                            The same
Slow path delivers a zero square                                The same
Slow path without the residual flag                             Marker and records of tile 6, checkpoint 6, PASS_END
Result path ignores ``residual_sum_enable``                     Checkpoints and frames of the release-1.0 passes, from
                                                                checkpoint 0 of pass 1 on
Checkpoint trailer takes the live total, not the one of the     Checkpoints 0 to 3 of pass 6 and later ones (DR21)
write start
No total restored at a resume                                   Checkpoints 1 to 4 of run 13 and later ones
Pass total of 63 bits                                           Checkpoint 1 of run 15
==============================================================  =========================================================

These residual cases are not covered by the unit testbenches:

* A delta of a whole tile of 2^20 largest squares, close to its 54 bits.
  The largest delta reached is about 2^42.
* The square of a poisoned result at the datapath port.
* The runs with ``ISSUE_READ_LATENCY`` of 1 and 2.
* Residual flags from the top level, and the RESIDUAL_SUM registers, which
  the control and top-level testbenches check.

Time limits, request latency and urgency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A unit testbench that waits on a handshake must fail when the handshake never
comes, so that a hung port ends the run with ``FAIL`` and the usual count
instead of running into the time limit of its check. ``tb_score_datapath``
allows 1,000 cycles for every loader and scrubber handshake. The longest wait
on the unchanged RTL is 31 cycles in the Verilator build and 12 in Icarus,
both for a scrub request waiting for loader words.
``tb_mem_hub`` gives each of its phases a limit in core cycles, about four
times the phase's length on the unchanged RTL, and prints each phase's
length as it ends.

``tb_mem_hub`` counts the cycles from the first cycle of ``req_valid`` to the
transfer. You should expect three on an idle hub: the request is registered
as it enters the hub, granted in its second cycle and offered in its third.
The rate table of the SDRAM document gives two, which was the figure before
the hub registered its requests (section Memory hub of that document). Every
client is checked once on each channel, and the two writing clients with a
write as well. After a core reset of 20 cycles, a request raised in the first
cycle after ``rst_core`` falls is taken in its eighth cycle, because the
request and return FIFOs of both channels stay busy until their reset
handshake ends. The bench therefore checks that the request is taken in the
second cycle in which ``mem_ready`` of its channel is high.

``tb_tile_scheduler`` checks the urgent bit of every hub request against the
client table of the scheduler document. The table reader and edge fetch must
never be urgent and the item loader always. The user loader must be urgent
for a line of the head tile's new user block while the head tile waits for
it, and must not be urgent while the head tile has its user block. The
release cycle itself is not judged, because the bench moves to the next head
in that cycle. On the unchanged RTL the user loader requested for a waiting
head tile in 167,515 cycles and paced in 6,551 over the nine cases.

Power-up state of the result path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In Icarus every register without a reset starts unknown, and a comparison
with an unknown value is never true. The device configures every flip-flop
that has no set value to zero, so a fault that needs a known tile count at
the first start is hidden in the four-state run. ``tb_result_path_verilator``
builds ``tb_result_path`` in Verilator with ``--x-initial 0`` and runs the
same cases from that state. The Makefile runs it whenever ``tb_result_path``
is in ``TB_ICARUS``, so the planted-fault check of the result path runs both.

Control unit
~~~~~~~~~~~~

``tb_control`` was written from the register table and the pass-state table of
the host interface, with two ``mdio_phy_model`` PHYs (addresses 0 and 5) on
one MDIO line. It checks the reset value, writable field and reserved bits of
every register, READ_ONLY and BAD_ADDRESS answers, the STATUS fields, the trim
and training bits, ECC_INJECT, the SDRAM reset bit, host MDIO reads and
writes, the poll interval and PHY address of LINK_POLL, the PHY interrupt,
every cell of the pass-state table with its status, state, pass and run
numbers, the order of the checks of PASS_START and PASS_RESUME, the copy of
the pass registers at PASS_START, the protected regions, the stop response
after the flush, link loss in each state, the error codes of FAILED, the wrap
of the pass number at 65,536 and a core reset. It also checks that a tile
table error flushes only once ``rp_quiet`` is high, that a resume beyond the
markers queued in the pass fails with code 2 and starts nothing, and that a
stop in the cycle of the pass end is answered with DONE. SDRAM_A_TRIM and
SDRAM_B_TRIM must return in bits 4:0 the trim in effect on ``trim_applied``
(7 and 2), not the trims written (21 and 10), also after a core reset, and
every write of a trim must pulse ``trim_write`` once, a second write of the
same value included. It runs in about 12 s in Icarus.

Flash unit
~~~~~~~~~~

``tb_flash`` runs ``flash_unit`` against ``spi_flash_model`` (page program
3 us, sector erase 20 us) with the OSCG model and a watchdog period of 2^11
oscillator cycles, and drives the engine's request ports as the frame handler
does. It powers up with a confirmed mark, then checks every refusal of the
request checks, FLASH_PROTECTED for the golden image, the mark, an unused
sector and the jump table with no command reaching the flash, and
UPGRADE_CLOSED before sector 0 is erased and after the head. It runs a whole
upgrade with read-back, REBOOT, the trial, CONFIRM and the programmed mark, a
board reset after the confirm with no watchdog over a whole period, and an
unconfirmed upgrade whose watchdog erases sector 0. It then cuts an upgrade
after each of its six steps, and with a board reset in a page program, in an
erase and inside a page transfer, and checks each time that the head ends
blank, the golden image loads and no watchdog is armed, letting the watchdog
fall back where the head already held data. A core reset during an erase
closes the upgrade, and the next request waits for the erase. A second program
of a page is flagged by the model (the model's own check seen to fail), and a
flash forced busy gives FLASH_TIMEOUT.

The flash model (``tests/tb/models/spi_flash_model.sv``) flags a command other
than RDSR while a write is in progress, a page program or erase without WREN,
an unknown command, a program of more than 256 bytes, a program that would
set a bit of a byte that is not erased, MOSI changing less than 5 ns before a
rising SCK edge and SCK rising less than 5 ns after chip select falls. A
command cut inside a byte is ignored, as the part ignores it. Erased bytes
read 0xFF. The contents survive every reset of the card.

Model and protocol checks
-------------------------

``make test-model`` runs the pytest suite in ``tests/model`` against the
Python package. ``make model`` runs the two Murphi models and their planted
faults, as the protocol models document describes.

Four-state run
--------------

``tb_top_smoke`` runs the whole top level with the real engine in Icarus,
where every register starts unknown. It holds the board reset for 2 us, waits
for both PLLs to lock and for all seven domain resets to be released (at
8.9 us), and watches the control outputs from 4 clk_core cycles after the
release to the end of the run, 2,000 clk_core cycles later. The watch reacts
to every change of an output, not only to clock edges. After 200 cycles the
testbench sends a REG_READ of the ID register on RGMII, and the card must
answer it with a good frame that holds the ID value.

The control outputs are every output of ``sddmm_top`` in the pin plan, read at
the pins, with these additions:

================================  ============================================================
Output                            How it is read
================================  ============================================================
``phy_mdio``                      At the pin, with the board pull-up
``programn_drive``                At the pin, with the board pull-up, and it must stay high
Flash clock                       At the input of USRMCLK, since it has no port of its own
``sdram_a_dq``, ``sdram_b_dq``    The drive enable of each pin, and the pin while its enable is
                                  not low. A pin that is not driven is left out.
================================  ============================================================

The first run of this check, on the tree of commit 1c3a5f9, found both SDRAM
bank outputs unknown from the release to the end of the run, because the
controller drove the bank of an empty command slot during NOP cycles. The
controller now drives bank 0 outside bank commands, and the run passes with
every control output known from 8,877.4 ns, 0.4 ns after the last release.
``tests/tools/test_four_state.py`` also runs the testbench on a copy of the
tree in which the MDC register of the MDIO master has no reset, and requires
that ``phy_mdc`` is reported unknown and that the testbench fails. Both run in
``make ci``. The testbench took 3 minutes in Icarus on the shared machine, and
5 to 10 minutes in the parallel CI runs, most of it in the 2,000 cycles after
the release.

Power-up state
--------------

A flip-flop without an initial value can hold anything when a clock starts,
and a reset that is held while a clock is stopped clears nothing on that
clock. The power-up tests start each unit from such a state and require the
behaviour of its specification. A register that has an initial value keeps
it, because the device loads it at configuration. Every testbench deposits
only into a register that is still unknown at time 0, so it follows the RTL
when a register gains an initial value.

SDRAM controller
~~~~~~~~~~~~~~~~

``tb_sdram_power_up`` runs nine controllers with their default parameters
side by side in Icarus. Units 0 to 7 start with ``init_state`` set to their
own index, so every encoding is tried, and unit 8 starts with every register
unknown. The reset is held for 4 us with clk_sdr running. For each unit the
testbench requires the following:

* every control output known in every cycle from the end of the reset (the
  command pins, bank, address, DQM, data enable and data while enabled,
  ``cmd_ready``, the return valid and data while valid, the phase port and
  the status outputs), judged 0.1 ns after each change,
* PRECHARGE ALL as the first command, at least 200 us after the release,
  then eight refreshes and a mode register set of 0x033, and ``init_done``,
* after a second reset, 400 cycles after the first initialization,
  PRECHARGE ALL within 20 cycles and the same sequence.

``tb_sdram_power_up_verilator`` builds the same testbench with
``--x-initial unique`` and runs 64 controllers with
``+verilator+rand+reset+2 +verilator+seed+1``, so each starts from its own
random state.

``make netlist-sdram`` runs the testbench with one controller on the
controller's own netlist. ``tools/unit_netlist.py`` reads the RTL with
``read_slang``, runs ``synth -flatten`` with generic cells and ``dffunmap``,
writes the netlist with ``write_verilog`` and simulates it with the
testbench in Icarus. Register initializers keep the initial values, so every
other flip-flop starts unknown. ``dffunmap`` turns clock enables and
synchronous resets back into multiplexers, because a flip-flop written as
``if (enable)`` holds its value when the enable is unknown, where the device
may load either value, and the fault would stay hidden.
The tool fails when synthesis, compilation or the run fails, when the
netlist holds no register or an internal cell, and when the last pass count
is missing or shows a failure. ``tests/tools/test_unit_netlist.py`` runs it
on ``tests/cases/unit_netlist``, a sequencer whose start state depends on a
flag loaded during its reset, and requires the failure, and a pass on a copy
that loads the flag only outside reset. The netlist of ``sdram_ctrl`` holds
1,963 register bits, 2 of them with an initial value, and the run takes
about a minute, so it is part of ``make ci``.

Frame FIFOs
~~~~~~~~~~~

``tb_frame_fifo`` runs six receive FIFOs and four transmit FIFOs in Icarus.
The far clock of each (RXC or clk_tx) is stopped at power-up and starts at
20, 45, 65, 90, 120 or 150 us. On a board RXC starts late because the PHY is
held in reset for about 13.5 ms. The core reset is released at 2 us, and the
far reset 16 edges after its clock starts. Before the first edge the far
side is given a state left from before: the acknowledge high, its request
synchronizer at 11, 10, 01 or 00 by unit, random pointers, commit and bad
counts, and old words in the receive storage (seed 1, ``+seed=N`` for
another). The transmit side is also given its busy flag low. Two frames
are written 2 us after the far reset ends, when the clear handshake has
long finished.

* Receive FIFO: no word is offered before the first frame has been written,
  both frames are read once, byte for byte with their length, byte count
  and last flag, and ``frames_overflowed`` and ``frames_bad`` read zero.
* Transmit FIFO: no word is taken while the transmit side is in reset (the
  first frame is offered from the end of the core reset), no word is sent
  that was never written, and both frames are sent once, word for word
  with their byte count and last flag.

Synthesized netlist
-------------------

``make netlist-top`` runs the CI case of ``tb_top``, and the residual pass
script ``script_residual_pass.txt``, on the netlist that ``make synth`` writes (``build/synth/sddmm.json``, flattened after
``synth_ecp5 -nowidelut``). ``tools/netlist_sim.py write`` turns the JSON
into Verilog with Yosys ``write_verilog -noattr`` in ``build/netlist/`` and
lists a simulation model for every cell kind in ``build/netlist/models.f``.
Verilator then builds ``tb_top`` with ``NETLIST`` defined against that list in
place of the RTL. Nothing in ``build/netlist/`` is committed. You need no
step of your own before ``make netlist-top``, since it runs synthesis when
its inputs have changed, and ``VERILATOR_JOBS`` sets the C++ jobs of the
build.

==================================  ======  ============================================
Cells                               Count   Model
==================================  ======  ============================================
LUT4, TRELLIS_FF, PFUMX, L6MUX21,   83,820  Yosys ``cells_sim.v``
CCU2C, TRELLIS_DPR16X4
TRELLIS_IO                          66      ``tests/tb/netlist/trellis_io.v``
DP16KD instantiated in the RTL      146     ``tests/tb/prims/dp16kd.v``
DP16KD from memory mapping          21      ``tests/tb/netlist/dp16kd_mapped.v``
MULT18X18D, EHXPLLL, IDDRX1F,       113     ``tests/tb/prims/``
ODDRX1F, OSCG, USRMCLK
==================================  ======  ============================================

The counts are those of the synthesis of commit fabaf6f. The Yosys files are
read where Yosys installs them (``$(yosys-config --datdir)/ecp5``) as
libraries (``-v``), so a project model of the same name takes the place of a
black box there. The writer fails on a cell kind that has no model, and on a
project model file that would displace a Yosys model. The Yosys model of
TRELLIS_IO tests its T input against z, which Verilator does not build, so a
copy of its behaviour without that test replaces it. The blocks that Yosys
maps from inferred memories carry INITVAL and CLKxMUX parameters, and 19 of
them the 512x36 pseudo-dual-port width, which the primitive model does not
take. The writer renames exactly those cells ``DP16KD_MAPPED``.

The netlist has no internal hierarchy and no parameters. Under ``NETLIST`` the
testbench therefore instantiates ``sddmm_top`` with the build's watchdog
period of 2^28 cycles, which the CI case never starts, and leaves out every
probe of an internal signal with the checks built on it. These checks remain:
the host script completes, every request is answered, the SDRAM models see no
timing or protocol error on either channel, the flash model sees no error,
both channels are read and written, no card frame is cut short, and every
frame agrees with the model (``tools/check_top_run.py``). The RTL's
``SIMULATION`` assertions are not in the netlist.

``make netlist-fault`` plants one fault in a copy of the netlist
(``tools/netlist_sim.py plant``): it flips bit 0, the entry for all inputs
low, of the INIT of the first LUT4 of lane 0's ``accumulated`` adder. The
target passes only when the run on that copy fails the frame comparison.
``NETLIST_FAULT_CELL`` (a regular expression on the instance name) and
``NETLIST_FAULT_BIT`` choose another LUT4 and bit, and the plant refuses a
bit that a constant input makes unreachable. ``tests/tools/test_netlist_sim.py``
checks the writer's parser, its choice of models and the plant on a small
netlist, and runs four writers at once on a small design through
``synth_ecp5``. Both targets run in ``make full``, not in ``make ci``.

The CI case leaves the residual registers at reset, so on the netlist it
exercises only the release-1.0 function of the lanes. The residual pass
script writes setting A of the residual scripts (flag and sum enabled, the
edges carrying ratings) and checks the PASS_END sum, the checkpoint trailer,
the residual register reads and the 370 records that only the residual flags.
It needs no internal probe, so it runs on the same build. ``make
netlist-fault`` also plants a second fault in a copy of its own: bit 2 of the
INIT of the LUT4 that forms bit 2 of lane 0's saturated residual
(``NETLIST_RESIDUAL_CELL``, ``NETLIST_RESIDUAL_BIT``). Entry 2 is a residual
that is not negative, below its limit and has that bit set, so the square and
everything after it go wrong, while the score, the flags by score and the
histogram do not. The target passes only when the residual pass script fails
the frame comparison on that copy and the CI case passes on it, which shows
that only residual scoring can see the fault.

Note that the names of both planted cells come from synthesis. When a change
of the lane renames the cell, the plant stops with ``no LUT4 instance
matches`` and the variable must be set to the new name.

On the tree of commit d13c244 the build took 18 minutes with two C++ jobs,
and the run 9 minutes, 6.2 us of simulated time a second against 13.5 us for
the RTL, beside other runs on the shared machine. The run passed its 7
checks, and its log of every frame on the wire, with the times, was identical
to the log of the RTL run of the same tree. On the planted fault, the first
flag frame held a record that the model does not flag and 137 of 172 card
frames agreed, so ``make netlist-fault`` passed (``runs/netlist-smoke.md``).
Build and run take longer than the whole of ``make ci``, which is why both
targets are in ``make full`` only.

On the tree of commit 5f20901 the netlist build took 8 to 19 minutes with
four to one C++ jobs, and each run 3 to 5 minutes.

=====================================  ==========================  ==============================
Run                                    Netlist, script             Result
=====================================  ==========================  ==============================
``tb_top_netlist``                     Clean, CI case              Pass, 172 of 172 frames
``tb_top_netlist_residual``            Clean, residual pass        Pass, 155 of 155 frames
``netlist-fault``                      Accumulator bit 0, CI case  Caught, 137 of 172 frames
``netlist-fault-residual``             Residual bit 2, residual    Caught, 151 of 155 frames, sum
                                       pass                        13,530,736 short
``tb_top_netlist_residual_fault_ci``   Residual bit 2, CI case     Pass, 172 of 172 frames
=====================================  ==========================  ==============================

The frame logs of the three runs that pass are identical to those of the RTL
runs of the same scripts on that tree. The residual fault changes the sum
and no record, so no fault in the residual flag itself is planted
(``runs/netlist-smoke.md``).

The netlist run does not check the following:

* Timing. Verilator ignores the ``specify`` blocks of the Yosys models and
  every cell switches in zero time, so no setup, hold or clock-to-output time
  is seen and each clock crossing samples ideal edges. Timing is the job of
  the routed runs.
* Unknown values. Verilator has two states, so a difference between how an
  unknown travels through a LUT and through the RTL expression it came from
  is not seen. ``tb_top_smoke`` looks for unknowns, on the RTL only.
* Initial values. The Yosys TRELLIS_FF model starts at its set or reset
  value, the block RAMs at zero or their INITVAL, and Verilator starts every
  other variable at zero. A register that relies on an initial value the device does
  not give is not found here.
* The longer scripts. They force internal nets and wait on internal signals,
  which the netlist does not have, so only the CI case and the residual pass
  script run.
* A read of a row that the other port writes at the same instant in a
  memory-mapped block, which the device leaves undefined and the model
  answers with the old word.

Running the checks
------------------

``make ci`` runs every check of continuous integration side by side with
``make -j`` (``CI_JOBS``, one job for each core that ``nproc`` counts). Each
check is one Makefile target
that calls ``tools/run_check.sh``, which writes the check's log to
``build/logs/NAME.log`` and appends its verdict line to ``build/results.txt``
under a lock, so parallel checks never interleave. ``.ci/run`` starts the
``tb_top`` Verilator build with one job a core before it installs the
packages, and ``make ci`` waits for that build on its lock. The targets are
then started longest chain first: ``tb_score_datapath``, synthesis, the
planted faults and the unit-boundary check, the tool tests, the scheduler,
smoke and SDRAM testbenches, the sixteen longest top-level scripts
(``TOP_FIRST``), the other top-level scripts and cases, then the remaining
testbenches, the issue trace, the pytest suites and the lint runs.
A testbench run starts only after its own build has passed.

Inside one ``make -j`` run, a target whose prerequisite has just finished
waits until make has started every other goal. In the first parallel run
this held synthesis back by 8 minutes behind its input stamp, and in a later
one the planted faults waited behind the ``tb_top`` runs. The
synthesis stamp is therefore brought up to date before the parallel run
starts, so that synthesis is the first job, and the planted-fault runner
starts at once beside it and lets only its ``synth`` and ``pack`` copies wait
for the synthesis verdict (``make mutants-ci``).

The runs that set this order are recorded in ``runs/ci-time.md``. The last
one, on commit 6aff009 with this order and its 109 checks, took 28 minutes
while other runs kept the load average between 11 and 39 on the 15 cores.
``tb_score_datapath`` timed out at 1,200 s in that run, and 108 checks
passed. A later ``.ci/run`` on commit 0d918ab, in a fresh clone with no
other run on the machine, took 13 minutes for 146 checks.

``make ci`` goes on past a failure and ends with the line
``N passed, N failed``. ``tools/summary.sh`` receives the name of every
verdict that CI must record and adds a failure for each one that is missing,
so a check that never ran because a step it needs failed is counted as
failed, not skipped. Synthesis, packing and routing rerun only when their
inputs change. When make finds one of them up to date, it records
``PASS NAME up to date``, because its result passed with the same inputs.

``make full`` synthesizes first, alone, then runs place and route on every
seed of ``flow/seeds.txt`` side by side with the same checks, the Murphi
models, the out-of-context runs and the full-size cycle model
(``make cycle-full``), so that the routing runs, which take the longest,
start on the netlist at once. The cycle model runs
``tools/run_cycle_model.py`` over every case of its run record, with
1,024 tiles and 16,777,216 edges in each reference case, and fails when the
chosen window and age bound give less than the specification's 0.92 edges a
cycle on the reference workload in either host order, with the tile-boundary
effects alone or with a feature refresh at line rate.

Line coverage
-------------

``make coverage`` measures the line coverage of the RTL under Verilator. It
builds ``tb_top`` and every unit testbench that Verilator can run with
``--coverage-line`` in ``build/coverage`` and runs them side by side
(``COVERAGE_JOBS``, 6 by default): the unit testbenches, the CI case, every
script of ``TOP_SCRIPTS`` and ``TOP_SCRIPTS_FULL``, and every case and case
script. Each run writes its own data file. ``tools/coverage.py`` then merges
them with ``verilator_coverage`` and writes the table by unit and by file and
the largest uncovered blocks to ``build/coverage/summary.txt``, and every
uncovered block to ``build/coverage/uncovered.txt``. ``make coverage-report``
merges the data of the last run again without running it. The check is part
of ``make full``, not of ``make ci``.

Verilator places a coverage point on every statement block and every branch,
and a line counts as covered when any run executes it in any instance. Only
files under ``rtl/`` count, so the primitive and bus models do not.
Continuous assignments and instances carry no point, and a file that holds
nothing else (the crossbar and the multiplier, for example) has no lines in
the table. Functions that only compute localparams (the SECDED columns, the
SDRAM wait counts) run in the compiler, never in the simulation, and their
lines are left out. ``sddmm_engine_stub`` is compiled only with
``ENGINE_STUB`` and is left out too.

The check fails when a run does not pass or leaves no data file, when a
testbench of ``TB_ICARUS`` or ``TB_VERILATOR`` neither runs nor is left out
with a reason, when a file with procedural code has no coverage data, and
when the total is under 90% (``COVERAGE_MIN``). The testbenches below are
left out, and their lines are counted from the other runs only.
``tb_issue_unit`` belongs to neither list and runs only in the issue-trace
comparison.

=========================  ==============================================================
Testbench                  Reason
=========================  ==============================================================
``tb_score_datapath``      Runs as its Verilator twin ``tb_score_datapath_verilator``
``tb_dp16kd``,             Instantiate only the DP16KD model of ``tests/tb/prims``, no
``tb_dp16kd_verilator``    RTL
``tb_top_smoke``           The four-state power-up run of the top level that ``tb_top``
                           drives. Under Verilator's two states it checks nothing more
``tb_mem_hub``             Under Verilator the run stops at a ``reset_bridge`` check in its
                           SDRAM-side reset section, which passes under Icarus. Driving
                           the resets on the falling edge did not cure it
``tb_sdram``               Verilator 5.046 rejects the delayed tristate assignments of its
                           board traces
``tb_rate``                The rate runs of ``make rate-full``, whose build takes a
                           generated port list and a memory image of its own. Its top
                           level is the one that ``tb_top`` drives
=========================  ==============================================================

The first measurement left about sixty uncovered blocks of one to seven
lines. Tests were added for the largest that a testbench reaches:

* ``tb_control``: a link loss, an uncorrectable word and a tile table error
  held over two cycles, each while the markers before a bad tile table entry
  go out.
* ``tb_eth``, section ``hub_abort``: a hub abort while a write sends its
  beats, while it waits for its acknowledges, while a read is requested and
  while its lines return, and SDRAM ready falling while a write waits for
  the hub. Each request is answered MEMORY_NOT_READY, and the handler must
  give back exactly the read credit it took.
* ``tb_flash``: a REBOOT request during a trial boot, and a PROGRAMN pulse
  that no reconfiguration follows.
* ``script_trim.txt`` (``make full`` only): after training, SDRAM_A_TRIM and
  SDRAM_B_TRIM must read the trims that training chose, 21 and 2 at the CI
  board delays. Channel A is then written with 0, the reset value of the
  field, and with 1. Both lie outside its window, so it must show each trim
  with training failed. Channel B is written with 1, inside its window, and
  must train at it. Both trims are written back, and both channels must be
  ready again and trained, with the value written and no failure. The host
  then writes channel A's trained trim and a trim outside channel B's
  window. Channel A trains its beat offset again, channel B fails its search
  and shows training failed, and a training request brings it back to trim
  2 before the CI pass.

So that they run under Verilator, ``tb_eth`` samples its port checks and
answers its flash stub on clock edges in the order both simulators share,
and ``tb_async_fifo`` changes its next resets on the falling edge.

``make coverage`` inside ``make full`` on commit fa04e1f gave 5101 of 5152
lines, 99.0%, over all 58 runs, in 51 minutes beside the other checks of
that run (Release 1.0), and on the release commit 41f1796, whose RTL is
that of fa04e1f and 91bf053, the same lines in 41 minutes. On commit 8560173 it gave 5099 of 5150 lines, and on
commit 615aa1f 5067 of 5118. The
earlier measurement, 4796 of 4849 lines on commit 3d0a784, is in
``runs/coverage.md``.

================================  =====  =======  =======
Unit                              Lines  Covered  Percent
================================  =====  =======  =======
Issue unit                        268    268      100.0
Crossbars                         8      8        100.0
Lanes                             112    112      100.0
Feature banks and SECDED          113    110      97.3
Scheduler and loaders             464    459      98.9
Result path                       867    857      98.8
SDRAM controller and capture      655    647      98.8
Hub                               428    423      98.8
MACs and handler                  1079   1065     98.7
Control and pass sequencing       454    454      100.0
Flash engine and watchdog         384    382      99.5
Resets and clocks                 51     50       98.0
Shared FIFOs, RAMs and top level  269    266      98.9
Total                             5152   5101     99.0
================================  =====  =======  =======

The blocks below stay uncovered in that run, largest first, with the line
numbers of commit fa04e1f. The runs of 8560173 and 615aa1f left the same
blocks. The
default arms cannot be reached, the fault detectors hold a flag that only a
broken unit sets, and the other blocks wait for timing that no run meets or
for a time longer than a run.

===================================  =====  ================================================================
Block                                Lines  Why it is not reached
===================================  =====  ================================================================
``eth/rx_frame_fifo.sv`` 200-205     6      A good frame whose last partial word meets a full receive FIFO.
                                            Reachable, no run fills the FIFO to that word
``eth/rgmii_tx.sv`` 115-121          4      A word missing in the middle of a frame, which only a transmit
                                            FIFO clear causes. Reachable, no run clears the FIFO at that
                                            point
``eth/tx_frame_fifo.sv`` 167-169     3      The end of a frame that is discarded after a transmit-side clear
                                            cut it. Reachable, no run meets it
``sdram/sdram_ctrl.sv`` 1206-1208    3      A training sweep that finds no working trim. The SDRAM models
                                            always leave a window, and a board without one is not modelled
``core/checkpoint_unit.sv`` 207-208  2      Default arm of a case that decodes every state the unit enters.
                                            Unreachable
``core/checkpoint_unit.sv`` 213-214  2      A hub abort during a checkpoint write or read. Reachable in an
                                            SDRAM reset at the right cycle, no run meets it
``core/feature_loader.sv`` 228-229   2      A refetch dropped by a hub abort or given up by a flush.
                                            Reachable, not tested (known issue)
``core/feature_loader.sv`` 232-233   2      A refetch dropped by a hub abort or given up by a flush.
                                            Reachable, not tested (known issue)
``core/feature_side.sv`` 143-144     2      Default arm of a case that decodes every scrub state.
                                            Unreachable
``core/frame_builder.sv`` 145-146    2      A flush that drops a frame being built. Reachable, no run meets
                                            it
``core/result_replay.sv`` 438-439    2      A flush (stop, link loss or failure) that meets the sequencer in
                                            this state. Reachable, no run meets it
``ctrl/boot_watchdog.sv`` 171-172    2      The start-up read of the mark times out only after 2^23
                                            oscillator cycles (3.5 s), which no run reaches
``sdram/sdram_ctrl.sv`` 264-265      2      Sets the controller's protocol-error flag on a hub command out
                                            of order. Fault detector. It is set only when a unit breaks the
                                            protocol, which no correct run does
``sdram/sdram_ctrl.sv`` 284-285      2      Sets the controller's protocol-error flag on a hub command out
                                            of order. Fault detector. It is set only when a unit breaks the
                                            protocol, which no correct run does
``top/sddmm_engine.sv`` 1608-1609    2      The PHY reset is released 2^15 oscillator cycles (13.5 ms) after
                                            power-up, later than the end of every run (3 to 6 ms). The PHY
                                            model ignores the pin
``common/reset_bridge.sv`` 60        1      A reset that arrives while the bridge lowers its request.
                                            Reachable, no run meets it
``core/feature_side.sv`` 239         1      Default arm of the case that decodes every scrub state for the
                                            next idle flag. Unreachable
``core/result_replay.sv`` 341        1      A flush (stop, link loss or failure) that meets the sequencer in
                                            this state. Reachable, no run meets it
``core/result_replay.sv`` 464        1      A flush (stop, link loss or failure) that meets the sequencer in
                                            this state. Reachable, no run meets it
``core/tile_scheduler.sv`` 189       1      A hub abort while a tile table line is in flight. Reachable, no
                                            run meets it
``eth/tx_frame_fifo.sv`` 133         1      A word of a frame that is being discarded after a transmit-side
                                            clear, offered while the FIFO is ready. Reachable, no run meets it
``sdram/mem_hub.sv`` 710             1      Return entries that do not fit their tags. Fault detector. It is
                                            set only when a unit breaks the protocol, which no correct run
                                            does
``sdram/mem_hub.sv`` 712             1      A return entry with no request in flight. Fault detector. It is
                                            set only when a unit breaks the protocol, which no correct run
                                            does
``sdram/mem_hub.sv`` 877             1      A credit returned in the cycle in which lines dropped by a reset
                                            are given back. Reachable, no run meets it
``sdram/mem_hub.sv`` 879             1      A credit returned in the cycle in which lines dropped by a reset
                                            are given back. Reachable, no run meets it
``sdram/mem_hub.sv`` 947             1      A write that ends on one channel after the other channel
                                            dropped, and is ignored. Reachable in a single-channel reset, no
                                            run meets it
``sdram/sdram_ctrl.sv`` 973          1      Return overflow flag, ruled out by the read space the hub
                                            reserves. Fault detector. It is set only when a unit breaks the
                                            protocol, which no correct run does
``top/sddmm_engine.sv`` 1660         1      Sticky LED flag of the controller's protocol-error and overflow
                                            flags above. It follows their fault detectors
===================================  =====  ================================================================

The blocks of ``result_replay.sv`` that the measurement of 3d0a784 left at
its lines 355-356 and 410-411 are covered in this run.

Unit boundaries
---------------

``make boundary`` checks that the top-level units listed in
``flow/boundary_units.txt`` meet at registers. ``tools/boundary_check.py``
synthesizes the design with ``synth_ecp5 -nowidelut``, keeping the modules of
``flow/units.txt`` as ``make synth`` does and every listed unit as a module of
its own, so no LUT is mapped across a unit port. It then follows every port
bit through the netlist. An output fails (``output``) unless a flip-flop, a
block RAM or multiplier output register, or a constant drives it. An input
fails (``input``) when more than two LUT levels lie between it and a
flip-flop, a block RAM or multiplier input register, a pad or an output port,
and the glue logic in front of the port in ``sddmm_engine`` counts toward the
two. A path from an input to an output of the same unit fails as
``through``, and a reset, flush, drop, abort or clear input driven by glue
logic fails as ``reset``. A LUT4, a distributed-RAM read and a whole carry
chain count one level each, a PFUMX or L6MUX21 counts one level from its
select input only (its data inputs come from the LUTs beside it), and a
multiplier without registers counts three. You find one line for each
failing port and kind, with its worst depth and an example path, in
``build/boundary/report.txt``. The check fails on a violation that
``flow/boundary_waivers.txt`` does not list with a reason, on a waiver that
matches no violation, and when it cannot run, for example without Yosys, on
a synthesis error, on an unknown cell type, or when a listed unit is missing
or an instance is not listed. ``make ci`` runs it.

Every waiver names one unit and one port that release 1.0 (41f1796) already
had, so a port added later has to meet the rule, fit a class or get a waiver
of its own. Each depth is one level above the depth found. The ports that
release 1.1 added to control, the datapath and the result path meet the
rule, apart from ``residual_total[31:0]`` of control, which comes from a glue
register through five levels and is accepted as the unit's own input
register (``runs/boundary-check.md``). Note that the configuration class
accepts a ``boundary_static`` input at any depth, so a deep path behind a
pass copy is left to place and route.

Design review cases
-------------------

The design review document names the test that covers each finding and says
plainly where a finding is not covered at the top level.

Three faults of the pass sequencing and the handler have scripts of their
own. Each script failed on the RTL before its fix, as recorded in
``runs/top-sequencing-faults.md``.

==================================================  ==============================  ==================
Fault                                               Script                          Status
==================================================  ==============================  ==================
Responses wait behind flag frames and the receive   ``script_flag_flood.txt``       Pass
FIFO overflows during a line-rate refresh
Markers before a bad tile table entry flushed       ``script_table_error.txt``      Pass
A slot written before a core reset passes a         ``script_reset_resume.txt``     Pass
resume's check
==================================================  ==============================  ==================

Two faults that the top-level testbench found are fixed and their scripts
now pass. The flag-queue reservation counted only the starts of the current
cycle, but the issue unit shows a start two cycles after the cycle that
allowed it. With every edge of tile 8 flagged, the queue reached 513 entries
and 208 records were lost and 208 sent twice. The reservation now holds room
for those starts as well. After an SDRAM reset during a pass, the item loader
was left inside an aborted line and placed every later line one vector
early, and the controller kept rows open through its 200 us wait. The
scheduler is now reset when the hub drops its requests, and a controller
reset after the first initialization precharges at once.

``script_core_reset_pass.txt`` found a third. A core reset resets the hub's
FIFOs, and the SDRAM controller drops every queued line that has not started.
When the controller had chosen the first burst of its head line in the cycle
the FIFO reset dropped that line, it still issued the burst and marked the
line started with the queue empty. Refresh waits for a started line to
finish, so channel A was not refreshed for 13.35 us, the SDRAM model lost the
contents, and the pass after the reset read zeros. The controller now starts
no line while its FIFOs reset, unless the line is already started, and keeps a
line whose burst is issued in the cycle of the reset so that it finishes with
its data discarded.

ECC scripts
-----------

Each ECC script loads the CI case, starts the pass without a lost response
and reads STATUS, EDGES_SCORED, RECORDS_FLAGGED and the four ECC counters at
the end. ``tools/check_top_run.py`` compares that read with the card model,
which learns the stuck cells from the host log (the script's ``stuck`` lines)
and the injections from the ECC_INJECT writes on the wire. The testbench
holds a stuck cell by setting the bit in the DP16KD model's array between
clock edges, so that both ports read it and every write to the word is undone.

================  ===========================================================  ====================
Script            Faults                                                       Counters expected
                                                                               (corrected,
                                                                               uncorrectable,
                                                                               replays, slow)
================  ===========================================================  ====================
``ecc_inject``    40 us after PASS_START, by one REG_WRITE of five ECC_INJECT  3, 1, 3, 1
                  entries into item copy 0: one bit of vector 55 word 2, two
                  bits of vector 50 word 3, one bit each of vector 54 words 0
                  and 6. Each vector is read by one edge of tile 0.
``ecc_stuck``     One stuck single-bit cell on each side, chosen by the        10, 0, 5, 5
                  generator so that each poisons one to three edges
``ecc_crowded``   Stuck cells in user copy 1 vector 2 and item copy 0 vector   Not exact, ECC_SLOW
                  17, read by about 400 edges, most of them in tile 6          must be non-zero
``ecc_fail``      Two stuck bits in item copy 0 vector 50 word 3, read in      0, 2, 0, 0, and FAILED
                  tile 0                                                       with error code 3
================  ===========================================================  ====================

On commit fa1830b with the ECC change, ``ecc_inject``, ``ecc_stuck`` and
``ecc_fail`` passed with these counters, and ``ecc_crowded`` stopped at the
DP16KD model's collision check on row 512 of user bank 2. The design was not
at fault. The model's check read variables that the other port's process
had not yet written in that edge, depending on the order Verilator chose,
and the same build with a display in each port process passed. The check
was rewritten (commit 77b5539, run record ``runs/ecc-slow-path.md``), and on
that commit ``ecc_crowded`` passed in 412 s with the counters 814, 0, 71
and 405, as on commit 1c3a5f9. It runs in CI.

``ecc_crowded`` is the case that found the replay queue deadlock: the queue
filled while its head waited for a replay that the issue unit, held by the
queue's own reservation, could not take, and the pass stopped in tile 6 with
138 of its 967 records sent. With more than eight poisoned edges the split
between REPLAYS and ECC_SLOW depends on timing, so the script checks the
records, the histogram and a non-zero ECC_SLOW but not the counters.

Primitive behaviour and board delays
------------------------------------

These rows cover behaviour that the models assume and the documents at hand
do not settle.

=====================================  ==========================================================
Behaviour                              Test
=====================================  ==========================================================
Read capture at long board delays      ``tb_top`` trains both channels with every SDRAM trace at
                                       0.3 ns and at 2.5 ns (``make test-top-long``), and the CI
                                       case runs channel B at 1.8 to 2.3 ns
DP16KD output register enable          ``tb_dp16kd`` and ``tb_score_datapath`` pass with OCE alone
                                       loading the register (default) and with
                                       ``+dp16kd_ce_gates_oce``; every ``tb_dp16kd`` run compares
                                       the bank enables under both behaviours and shows that the
                                       former enables (CE on reads, OCE high) differ
PLL phase port                         ``tb_clock_gen`` steps and loads each capture clock; the
                                       PLL model stops a run whose PHASESTEP, PHASELOADREG or
                                       PHASESEL timing breaks the rules of Clocks and resets,
                                       section Read capture trim
FIFO reset handshake                   ``tb_async_fifo``, ``tb_mem_hub`` and ``tb_top`` with the
                                       simulation check of each ``reset_bridge`` on ``busy``
DP16KD read-write collision            Every testbench stops on the model's collision check.
                                       ``tb_dp16kd`` and ``tb_dp16kd_verilator`` count it on two
                                       blocks of their own: a write after a read, an undefined
                                       read loaded and one not loaded, two writes of one row and
                                       a read and write of different rows
=====================================  ==========================================================

Test plan for parts not built
-----------------------------

=====================================  ==========================================================
Part                                   Test to write when it is built
=====================================  ==========================================================
Residual scoring                       Model and RTL cases at the saturation limits of DR9
=====================================  ==========================================================

Known misses
------------

No top-level script fails on commit 2e60918. Two failed before it and are
described below. Every script of ``TOP_SCRIPTS`` (then without
``ecc_crowded`` and the PLL scripts),
the case ``top_blocks`` and the CI case passed on commit dd8a175
(``make test-top-long tb-tb_top``, 34 verdicts), and ``ecc_crowded`` passed
on commit 77b5539. ``script_sdr_reset_a.txt`` and
``script_sdr_reset_b.txt`` failed until each hub channel discarded the reads
of a client reset by the other channel's drop (commit 7a258a2).

``script_pll_sdr_stop.txt`` failed two checks of ``check_top_run.py`` on
commit 2e37e91, and the host's STATUS wait during the unlock timed out. With
the PLL_SDR outputs stopped the hub's ready flags, which come through
clk_sdr, stayed set, so the frame handler took the refresh writes that
arrived while the PLL was out of lock. The first one waited in the hub until
the lock returned, and every request behind it waited too. Since commit
51442d0 the handler, and since commit 2e60918 the control unit, read the
ready flags through a register that ``sdr_in_reset`` clears, so a memory
request is refused and STATUS shows both channels not ready from the loss
of lock on. The script passed on commit 2e60918 and runs in CI. A memory
request that the hub has already taken when clk_sdr stops still waits for
the lock to return.

``script_ack_order.txt`` of the tile-boundary case failed on commit 77cee52.
Tile 4 folded while checkpoint 3 waited for its acknowledges and set the
result path's ``checkpoint_tile`` to 4. When checkpoint 3 was done, the
marker took its tile number from that register, and the write of checkpoint
4 started in the same cycle and gave it tile 4's record count. The card
therefore sent marker 4 (43 records) in place of marker 3, before checkpoint
4 was written, and the host never received marker 3. Since commit 2e60918
the result path keeps the tile and count of the checkpoint being written for
its marker and starts no checkpoint in the cycle the last one ends. The
script passed on that commit and runs in CI.

The directed full-count case of ``tb_result_path`` (run 17) failed three of
its checks on the residual RTL of commit 5a865ac, in Icarus and in Verilator,
because they encoded the replay rule of release 1.0: one replay, then a
queue filled to exactly 64 of 64. Release 1.1 drops the replay limit of 16
entries, because with 46 results in flight it could stall the queue (Result
path, Replays and scrubbing). It offers a replay whenever the edge queue can take one
and holds the edge, or sends it to the slow path while the reservation holds
the issue unit. On that commit the queue peaked at 63 of 64 (cycle 102,225)
and the edge queue took four replays. The case now checks the rule of
release 1.1: at least one replay, a peak between 54 and 64 with no push past
64, and the issue held by the reservation and released again.

Not covered
-----------

* The probe after an SDRAM reset is sent about every 6 us, so the first
  request taken after the controllers are ready is checked to that
  resolution, not to the cycle.
* After a tx reset only the transmit FIFO's write port is checked for its
  first ready cycle. The probe after an rx reset does not read FRAMES_BAD,
  because the host interface does not say whether a frame rolled back by an
  rx reset is counted.
* STATUS bits 5 and 6 during a single-channel SDRAM reset are not checked.
* A PLL that does not lock again, a loss of lock shorter than a reference
  cycle and a loss of both PLLs at once are not applied. What the outputs of
  a real PLL do out of lock is not known, and the scripts cover only the two
  assumptions above.
* A refetch dropped by a hub abort, and an ECC_INJECT write that finds eight
  injections waiting, are not tested.
* The top-level scripts read no ECC counter while a pass runs, and no stuck
  cell meets a refetch of a double error in the same vector.
* The device's fallback to the golden image, the real watchdog period of
  2^28 oscillator cycles and the OSCG tolerance (simulation uses 2^11 and 2^12
  cycles and the nominal frequency).
* The flash pin timing (no routed run constrains the flash pins), and a
  flash part other than the model.
* FLASH_TIMEOUT and a core reset during an erase at the top level (only in
  ``tb_flash``), and a CONFIRM that meets the watchdog's expiry.
* On the synthesized netlist only the CI case and the residual pass script
  run, with the limits given in Synthesized netlist.
* The four-state run ends before the SDRAM controllers leave their 200 us
  power-up wait, so it sees no SDRAM command but NOP and no driven data pin.
* The power-up tests run on single units. No top-level script starts RXC
  late, and ``make netlist-sdram`` uses generic cells, not the netlist of
  ``make synth``, whose flip-flop model starts at its set or reset value.
* The two synchronizers of the transmit FIFO's core side (acknowledge and
  busy) are not skewed against each other, so a power-up in which the
  acknowledge is seen to fall a cycle before busy rises is not simulated.
