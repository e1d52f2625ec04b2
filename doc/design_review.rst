Design review
=============

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Every fault that could be shown with a failing
case is listed here with its fix and the test or run that covers it. A row
whose test does not exist yet says so. Findings DR10 to DR14 come from a second
review of the plan and the requirements, and DR15 to DR17 from the protocol
models (their counterexamples MC1 to MC3). DR18 to DR22 come from the review
of the field upgrade (release 1.1). The top-level scripts named below
are in ``tests/cases/top/``, except those of the tile-boundary case in
``tests/cases/top_boundary/``, and run on ``tb_top`` in ``make ci`` unless
the row says otherwise. A row that says it is not covered at the top level
names what covers it instead.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR1
     - The rx domain resets alone while the core reads the receive FIFO. The
       write pointer clears, the core sees stale bytes as pending and parses
       them as requests. The same happens to the memory request FIFO on a core
       reset and to the flag path on a tx reset, and a soft reset request is
       parsed again after the reset it caused.
     - High
     - A dual-clock FIFO resets as a unit with a handshake, and both ports stay
       not ready until both sides release. An rx reset rolls back only the
       uncommitted frame. The hub drops outstanding read tags and the SDRAM side
       discards old read data. A core reset requested by a register write waits
       until its response has left the transmit FIFO.
     - ``script_rx_reset.txt``, ``script_tx_reset.txt``,
       ``script_core_reset_pass.txt``, ``script_board_reset.txt`` and
       ``script_sdr_reset_probe.txt`` each apply one reset during a pass with
       traffic on the wire and send a probe at the first point the host
       interface allows, and ``tb_top`` checks that no domain in reset takes
       or sends a frame. ``script_core_reset.txt``, ``script_sdr_reset.txt``
       and ``script_sdr_reset_twice.txt`` reset the core during the memory
       load and the SDRAM side during a pass. After a tx reset only the
       transmit FIFO's write port is probed in its first ready cycle, and the
       SDRAM probe is repeated about every 6 us, so those two first accesses
       are not checked to the cycle at the top level. A reset of one SDRAM
       channel alone (``script_sdr_reset_a.txt``, ``script_sdr_reset_b.txt``)
       passes. The four PLL scripts (``script_pll_*.txt``) take PLL_SDR and
       PLL_ETH out of lock during a pass, and all four pass.
       ``tb_async_fifo``
       makes a transfer in the first cycle after each side's release.
   * - DR2
     - Results of tile k + 1 reach the histogram while checkpoint k is read
       out, so a resume at k + 1 counts them twice. Marker k can also reach the
       host before checkpoint k is in SDRAM.
     - High
     - Delta histograms per tile parity, folded when a tile closes. Marker k
       is released after the hub acknowledges checkpoint k. A started
       checkpoint write is never abandoned.
     - ``script_link_open.txt`` drops the link in the cycle tile 7 opens,
       ``script_link_fold.txt`` eight cycles into the fold of tile 3 (the
       testbench checks that the fold was running) and
       ``script_link_marker.txt`` when the last line of checkpoint 4 is
       acknowledged, before its marker is queued. After each resume the
       records and the PASS_END histogram must equal the model's.
       Tile-boundary Murphi model.
   * - DR3
     - Edges of adjacent tiles with equal item indices start in one cycle in
       different buffer copies. A share test on the index alone merges them and
       one lane scores the wrong vector.
     - High
     - The share test compares the copy bit as well as the index, and every
       ring entry carries its copy bit.
     - The issue-trace stream ``copy_boundary.txt`` puts equal indices in
       different copies at every tile boundary, and its start trace must
       equal the cycle model's. In ``script.txt`` of the tile-boundary case,
       tiles 1 and 2 meet on item 37 in different copies: pick 1 is an edge
       of one tile and an edge of the other is ready in the same cycle.
       ``tb_top`` requires at least one such meeting there, no start of both
       in one cycle in any pass script, and every record and the PASS_END
       frame equal to the model's. A share test without the copy bit starts
       both in one cycle and fails both checks. Tiles 6 and 7 of the CI case
       also start edges of both tiles on item 37 within eight cycles.
   * - DR4
     - After a lost flag frame the host resumes while queued records of later
       tiles still leave with ordinary sequence numbers, and the rerun sends
       them again.
     - High
     - Recovery is a stop, which flushes the flag queue and frame builder,
       then a resume. Every flag frame carries a run number that increases at
       every start and resume.
     - ``script_lost_flags.txt`` drops flag frame 8, and the host stops and
       resumes. The records it keeps and the PASS_END histogram must equal
       the model's. Link-protocol Murphi model.
   * - DR5
     - With a loose threshold the flag queue is full to its reservation when a
       tile's last result arrives, and its marker has no slot.
     - Medium
     - The reservation counts every pending marker as a result in flight.
     - Tile 8 of the top-level CI case flags every edge. ``tb_top`` requires
       that the reservation held the issue unit and that queue entries plus
       pending markers never exceed 512, and ``check_top_run.py`` requires
       every record and marker.
   * - DR6
     - An edge line that its client cannot take sits at the head of the shared
       read-data FIFO, with the loader's lines behind it. The copy never
       completes and the pass deadlocks.
     - High
     - The hub issues a read only against room reserved in the client's
       buffer for the whole line. The item block loads ahead of the user block.
     - Tiles 0 to 5 of the top-level CI case are far shorter than a block
       load, and 32 KiB of the other feature image is written at line rate
       while the pass runs. The pass must end within the time limit with
       every frame as the model's. Tile-boundary Murphi model and
       ``tb_mem_hub``.
   * - DR7
     - Data captured at the extreme trim settings reaches clk_sdr logic with
       under 1 ns left, or risks hold, and a bad capture is encoded into a
       valid SECDED word.
     - Medium
     - Captured data enters clk_sdr through a small FIFO on each side, and the
       crossing is listed and bounded.
     - SDRAM testbench sweep of board delay and trim (see DR10). At the top
       level, the ``board_0.3`` and ``board_2.5`` runs of ``tb_top`` play the
       CI script with every SDRAM trace at one end of the board-delay range.
   * - DR8
     - An upgrade that loads but cannot talk to the host is never replaced,
       because nothing can erase it or pulse PROGRAMN.
     - Medium
     - A trial boot with a watchdog on the on-chip oscillator, and the
       jump-table sector protected like the golden region.
     - ``tb_flash`` and the top-level scripts ``script_flash_watchdog.txt``
       (an unconfirmed image whose watchdog erases its head and pulses
       PROGRAMN) and ``script_flash_protected.txt`` (golden and jump-table
       sectors refused). The device's own fallback to the golden image is an
       assumption of the flash model.
   * - DR9
     - A 22-bit score does not fit the 18-bit multiplier input of the
       upgrade's scaling.
     - Medium
     - The score is shifted and saturated to 18 bits, and the residual is
       saturated to 18 bits before squaring. The formats are in the model.
     - Model tests at the saturation limits. RTL cases wait for the upgrade.
   * - DR10
     - The read-capture FIFO's write enable comes from clk_sdr and crosses to
       the capture phase. Through a synchronizer it can land a cycle early or
       late as trim or temperature changes, and the FIFO stores beats 1 to 8
       instead of 0 to 7 with no error raised.
     - High
     - The capture FIFO is written on every capture cycle with no enable from
       clk_sdr. After every trim change its pointers restart and the beat
       offset is trained with the phase against a known pattern in a reserved
       line of each channel.
     - SDRAM testbench with trim and board-delay sweep.
   * - DR11
     - Only the histogram deltas are split by parity. Counters of tile k + 1,
       and a short tile k + 1 folded while checkpoint k is still being written,
       end up in checkpoint k and are counted twice after a resume.
     - High
     - Every counter is kept per parity and folded with the histogram. The
       fold of tile k + 1 waits until checkpoint k has been read out of the
       totals.
     - Tile-boundary Murphi model. ``tb_result_path`` requires a tile to
       complete while the previous checkpoint is written.
       ``script_link_overlap.txt`` of the tile-boundary case drops the link
       while the short tile 3 folds and checkpoint 2 is written, which
       ``tb_top`` checks, and resumes. After a second link loss the resume at
       tile 3 must read checkpoint 2, written during that fold, and the
       records and the PASS_END histogram and counters must equal the
       model's. A fold that does not wait for the read-out fails there.
   * - DR12
     - A confirmed upgrade cannot tell a later power-up from its first boot,
       so either the watchdog erases a good image or a bad first boot goes
       unprotected.
     - Medium
     - A confirmed-mark sector outside both images: an upgrade erases it
       first, the confirm write programs it, and the watchdog is armed only
       while it is blank.
     - ``tb_flash`` and the top-level scripts ``script_flash_upgrade.txt``
       (upgrade and confirm), ``script_flash_survive.txt`` (a confirmed image
       survives a board reset with the flash kept, without the watchdog),
       ``script_flash_link_loss.txt`` and ``script_flash_board_reset.txt``
       (interrupted upgrades leave the head blank, so the jump table boots
       golden).
   * - DR13
     - Flags or the pass-end frame lost just before the pass ends cannot be
       recovered, because resume is defined only for a running or interrupted
       pass and tile k = tile count has nothing to load.
     - Medium
     - Stop and resume are accepted in DONE until the next start. A resume
       at k equal to the tile count reloads the last checkpoint and sends the
       pass-end frame again.
     - ``script_lost_pass_end.txt`` drops the PASS_END frame, and the host
       resumes at the tile count. The frame sent again must equal the
       model's. Link-protocol Murphi model.
   * - DR14
     - A stuck feature bit is poisoned again after every scrub, the replay
       never completes and the pass hangs without an error.
     - Medium
     - A replayed edge that is poisoned again is scored on a slow corrected
       path. An uncorrectable word after a refetch fails the pass with error
       code 3.
     - ``tb_result_path`` (stuck cells, two faulty words on one side,
       refetched double errors, error 3) and the top-level scripts
       ``script_ecc_inject.txt`` (ECC_INJECT during a pass),
       ``script_ecc_stuck.txt`` (stuck cells scored on the slow path),
       ``script_ecc_crowded.txt`` (a crowded replay queue) and
       ``script_ecc_fail.txt`` (error 3 after a refetch). The tile-boundary
       Murphi model still routes a corrected replay through a lane.
   * - DR15
     - After a lost flag frame the host takes the first incomplete tile k and
       discards its records, then sends the stop. Records of the running run
       that arrive before the stop takes effect carry the accepted run number,
       are kept and are sent again after the resume.
     - High
     - The host takes k only after the stop's response, or after a STATUS
       that is not RUNNING. The host interface says so.
     - Link-protocol Murphi model (MC1 planted copy fails, model passes).
       The host model of ``script_lost_flags.txt`` takes the resume tile
       after the stop's response, as the rule requires. A host that breaks
       the rule is not tried at the top level.
   * - DR16
     - The host numbers control requests and memory writes from one counter.
       After exactly 65,535 memory writes, a PASS_START gets the previous
       control request's number and is answered from its kept response
       without being executed.
     - Medium
     - Control requests use a counter of their own. The host interface says
       so.
     - Link-protocol Murphi model (MC2 planted copy fails, model passes).
   * - DR17
     - Marker k is released on the acknowledgement of checkpoint k's last
       line, but lines alternate between channels and channel B can
       acknowledge before channel A has written its lines. A resume then reads
       a partly written checkpoint.
     - High
     - The marker waits until every line of the checkpoint is acknowledged,
       counted.
     - Tile-boundary Murphi model (MC3 planted copy fails, model passes).
       ``tb_result_path`` checks each checkpoint slot when its marker
       arrives, with a hub model whose channels acknowledge out of order. A
       marker released on the next acknowledgement after the last line is
       written passes that check with lines acknowledged in order and fails
       it out of order.
       ``tb_top`` checks in every pass script that no marker is queued and
       no resume reads a slot before all 17 lines of the checkpoint are
       written. ``script_ack_order.txt`` of the tile-boundary case holds
       channel A inside checkpoint 3 while channel B completes its lines. The
       memory hub acknowledges in request order, so at the top level the
       count and the hub's order both stand between channel B and the
       marker. The script found that a tile folding before the last
       acknowledge gave marker k its own number and count; the result path
       now keeps the checkpoint's tile and count for its marker, and the
       script passes in CI (verification document, Known misses).
   * - DR18
     - The host sends the raw release-1.1 bitstream, or the board has no jump
       command at the end of the flash. A raw bitstream has no BOOTADDR to
       the golden image, and without the jump command an upgrade cut after
       sector 0 is erased leaves nothing to load.
     - High
     - The upgrade file is the slot's content of the field flash image, with
       its pad and BOOTADDR. The host reads back the jump table and the
       golden head before it starts and refuses on a difference.
     - ``make multiboot`` builds and decodes the field image (golden 1.0
       rebuilt from 41f1796 at its recorded checksum, jump table, 1.1 slot).
       ``tb_upgrade`` scripts ``script_upgrade``, ``script_cut_*`` and
       ``script_refuse_*`` run the release-1.0 RTL through its pins in
       ``make full`` (Verification, Field upgrade runs).
   * - DR19
     - The lanes' tenth (510 LUT4 for 12 lanes) cannot hold a shift, two
       18-bit saturations and a 36-bit compare built in fabric in each lane.
     - High
     - The byte products of each slice are added in its ALU54B, the shift is
       narrowed to 4 to 11 and done serially, and the square is compared once
       per issue port instead of once per lane.
     - ``make synth`` reports the lanes' bar (lanes and datapath glue
       together, 5,356 LUT4 against 5,610 in the synthesis of 9efa932).
       ``tb_alu54b`` checks the ALU54B model and was seen to fail on planted
       model faults.
   * - DR20
     - Carrying every square to the result path through a 12-to-1 selection
       per port uses up the result path's tenth.
     - High
     - Each lane drives its outputs with its edge's port and zeros outside
       its result cycle, so a port gathers the lanes with an AND-OR, counted
       with the lanes. The result path keeps a 54-bit delta per parity fed by a registered pair sum of the ports.
     - ``make synth`` reports the result path's bar (5,234 LUT4 against
       5,458 in the synthesis of 9efa932); ``tb_result_path`` checks the
       sums against the model.
   * - DR21
     - A full tile k followed by a one-edge tile k + 1: if checkpoint k took
       the residual total after tile k + 1 folded, a resume at k + 1 counts
       that square twice.
     - Medium
     - Checkpoint k takes the total with its counters when its write starts,
       and tile k + 1 folds only after the checkpoint's lines are read out.
     - ``script_residual_dr21.txt`` on ``tb_top``; the DR21 cases of the
       model tests and of ``tb_result_path``.
   * - DR22
     - A trial image whose PLL_ETH never locks: a watchdog on clk_core would
       pulse PROGRAMN without erasing and reload the same image forever.
     - Medium
     - The watchdog keeps its own SPI sequencer on the on-chip oscillator.
     - ``script_trial_pll_eth`` of ``tb_upgrade`` (``make full``): no
       clk_core edge, sector 0 erased, PROGRAMN pulsed, golden image loaded.
