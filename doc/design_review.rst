Design review
=============

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Every fault that could be shown with a failing
case is listed here with its fix and the test or run that covers it. A row
whose test does not exist yet says so. Findings DR10 to DR14 come from a second
review of the plan and the requirements, and DR15 to DR17 from the protocol
models (their counterexamples MC1 to MC3).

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
     - Not yet covered at the top level. Unit tests of the FIFOs are listed
       in the README.
   * - DR2
     - Results of tile k + 1 reach the histogram while checkpoint k is read
       out, so a resume at k + 1 counts them twice. Marker k can also reach the
       host before checkpoint k is in SDRAM.
     - High
     - Delta histograms per tile parity, folded when a tile closes. Marker k
       is released after the hub acknowledges checkpoint k. A started
       checkpoint write is never abandoned.
     - Tile-boundary Murphi model. Not yet covered at the top level.
   * - DR3
     - Edges of adjacent tiles with equal item indices start in one cycle in
       different buffer copies. A share test on the index alone merges them and
       one lane scores the wrong vector.
     - High
     - The share test compares the copy bit as well as the index, and every
       ring entry carries its copy bit.
     - Issue unit testbench case with equal indices in adjacent tiles. Not yet
       covered at the top level.
   * - DR4
     - After a lost flag frame the host resumes while queued records of later
       tiles still leave with ordinary sequence numbers, and the rerun sends
       them again.
     - High
     - Recovery is a stop, which flushes the flag queue and frame builder,
       then a resume. Every flag frame carries a run number that increases at
       every start and resume.
     - Link-protocol Murphi model. Not yet covered at the top level.
   * - DR5
     - With a loose threshold the flag queue is full to its reservation when a
       tile's last result arrives, and its marker has no slot.
     - Medium
     - The reservation counts every pending marker as a result in flight.
     - Not yet covered. Needs the top-level pass with every edge flagged.
   * - DR6
     - An edge line that its client cannot take sits at the head of the shared
       read-data FIFO, with the loader's lines behind it. The copy never
       completes and the pass deadlocks.
     - High
     - The hub issues a read only against room reserved in the client's
       buffer for the whole line. The item block loads ahead of the user block.
     - Tile-boundary Murphi model and the hub testbench. Not yet covered at the
       top level.
   * - DR7
     - Data captured at the extreme trim settings reaches clk_sdr logic with
       under 1 ns left, or risks hold, and a bad capture is encoded into a
       valid SECDED word.
     - Medium
     - Captured data enters clk_sdr through a small FIFO on each side, and the
       crossing is listed and bounded.
     - SDRAM testbench sweep of board delay and trim (see DR10).
   * - DR8
     - An upgrade that loads but cannot talk to the host is never replaced,
       because nothing can erase it or pulse PROGRAMN.
     - Medium
     - A trial boot with a watchdog on the on-chip oscillator, and the
       jump-table sector protected like the golden region.
     - Not built. The flash testbench is not written.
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
     - Tile-boundary Murphi model. Not yet covered at the top level.
   * - DR12
     - A confirmed upgrade cannot tell a later power-up from its first boot,
       so either the watchdog erases a good image or a bad first boot goes
       unprotected.
     - Medium
     - A confirmed-mark sector outside both images: an upgrade erases it
       first, the confirm write programs it, and the watchdog is armed only
       while it is blank.
     - Not built. Rule fixed in the specification for both images.
   * - DR13
     - Flags or the pass-end frame lost just before the pass ends cannot be
       recovered, because resume is defined only for a running or interrupted
       pass and tile k = tile count has nothing to load.
     - Medium
     - Stop and resume are accepted in DONE until the next start. A resume
       at k equal to the tile count reloads the last checkpoint and sends the
       pass-end frame again.
     - Link-protocol Murphi model. Not yet covered in RTL.
   * - DR14
     - A stuck feature bit is poisoned again after every scrub, the replay
       never completes and the pass hangs without an error.
     - Medium
     - A replayed edge that is poisoned again is scored on a slow corrected
       path. An uncorrectable word after a refetch fails the pass with error
       code 3.
     - Tile-boundary Murphi model. Slow path not built.
   * - DR15
     - After a lost flag frame the host takes the first incomplete tile k and
       discards its records, then sends the stop. Records of the running run
       that arrive before the stop takes effect carry the accepted run number,
       are kept and are sent again after the resume.
     - High
     - The host takes k only after the stop's response, or after a STATUS
       that is not RUNNING. The host interface says so.
     - Link-protocol Murphi model (MC1 planted copy fails, model passes).
       Not yet covered by the top-level host model.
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
       Result-path testbench not yet checked for it.
