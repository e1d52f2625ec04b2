Clocks and resets
=================

The card has four functional clocks, two read-capture clocks for the SDRAM
channels and a slow watchdog clock. Two PLLs generate everything except the
receive clock, which comes from the PHY. Each clock has its own reset, so one
domain can be reset while the others keep running.

Clocks
------

=========  ===========  ===============================  ==============================================
Clock      Frequency    Source                           Contents
=========  ===========  ===============================  ==============================================
clk_rx     125 MHz      PHY RXC on pin D13 (PCLKT1_0)    RGMII receive, receive FIFO write side
clk_tx     125 MHz      PLL_ETH CLKOP                    Transmit MAC, transmit FIFO read side
clk_tx90   125 MHz      PLL_ETH CLKOS, 90 degrees        TXC output register only
clk_core   75 MHz       PLL_ETH CLKOS2                   Everything else
clk_sdr    133.333 MHz  PLL_SDR CLKOP                    Both SDRAM controllers and their pad cells
clk_cap_a  133.333 MHz  PLL_SDR CLKOS, trimmed           Read capture of channel A
clk_cap_b  133.333 MHz  PLL_SDR CLKOS2, trimmed          Read capture of channel B
clk_osc    2.42 MHz     OSCG, divide by 128              Trial-boot watchdog and its flash sequencer
=========  ===========  ===============================  ==============================================

The LPF constrains the RXC port and the PLL outputs by net name. nextpnr
derives the clk_osc constraint from the OSCG divider, so the LPF leaves it out.
The oscillator tolerance is not constrained, which does not matter at a
413 ns period. MDC and the flash engine's SPI clock run from clk_core with a
clock enable, and the watchdog's SPI clock from clk_osc in the same way, so
none of them is a clock of its own.

PLL settings
------------

Both PLLs take the 25 MHz reference and feed back from CLKOP. The output of
CLKOP is the reference times ``CLKFB_DIV / CLKI_DIV``, and the VCO runs at
CLKOP times ``CLKOP_DIV``. The phase of an output is set by ``CPHASE`` in VCO
periods and ``FPHASE`` in eighths of a VCO period. ``CPHASE = DIV - 1`` with
``FPHASE = 0`` is zero phase.

=======  ======  ===  =========  ======  ======  ===========  =======
PLL      Output  DIV  Clock      CPHASE  FPHASE  Frequency    Phase
=======  ======  ===  =========  ======  ======  ===========  =======
PLL_ETH  CLKOP   6    clk_tx     5       0       125 MHz      0
PLL_ETH  CLKOS   6    clk_tx90   6       4       125 MHz      2.0 ns
PLL_ETH  CLKOS2  10   clk_core   9       0       75 MHz       0
PLL_SDR  CLKOP   4    clk_sdr    3       0       133.333 MHz  0
PLL_SDR  CLKOS   4    clk_cap_a  3       0       133.333 MHz  trimmed
PLL_SDR  CLKOS2  4    clk_cap_b  3       0       133.333 MHz  trimmed
=======  ======  ===  =========  ======  ======  ===========  =======

PLL_ETH uses ``CLKI_DIV = 1`` and ``CLKFB_DIV = 5``, so the phase detector
runs at 25 MHz and the VCO at 750 MHz. PLL_SDR uses ``CLKI_DIV = 3`` and
``CLKFB_DIV = 16``, so the phase detector runs at 8.333 MHz and the VCO at
533.333 MHz. Both lie inside the ECP5 ranges of 3.125 to 400 MHz for the
phase detector and 400 to 800 MHz for the VCO. The 90 degree output is 12
eighths of a 1.333 ns VCO period late, which is 2.0 ns at 125 MHz. The loop
filter attributes (``ICP_CURRENT``, ``LPF_RESISTOR``, ``MFG_*``) are the values
that ``ecppll`` writes for these ranges.

The parameters follow from the divider rules above, not from ecppll.
``ecppll -i 25 -o 125 --clkout1 125
--phase1 90 --clkout2 75`` picks a 625 MHz VCO and gives 78.125 MHz in place
of 75 MHz, and ``ecppll -i 25 -o 133.333 ... --dynamic`` picks a 666.667 MHz
VCO, so neither suggestion was used.

Read capture trim
~~~~~~~~~~~~~~~~~

The SDRAM units move the capture clocks at run time through the dynamic phase
port of PLL_SDR. The engine drives ``cap_phase_side``, ``cap_phase_dir``,
``cap_phase_step`` and ``cap_phase_load`` from flops.

===============  ===========================================================
Signal           Use
===============  ===========================================================
cap_phase_side   0 selects clk_cap_a (PHASESEL 00), 1 selects clk_cap_b (01)
cap_phase_dir    0 delays the selected clock, 1 advances it
cap_phase_step   Each falling edge moves the clock by 1/8 VCO period
cap_phase_load   Each falling edge returns the clock to its static phase
                 (PHASELOADREG); every full training starts with one
===============  ===========================================================

One step is 0.234 ns, so 32 steps span the 7.5 ns period. The port rules
below are taken from the comments that ``ecppll --dynamic`` (Project Trellis)
writes into its module. The section on dynamic phase adjustment of the ECP5
and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide was not available, so
every rule is unconfirmed and none has been measured on a device.

==============  ==========================================================
Port            Rule (unconfirmed)
==============  ==========================================================
PHASESEL[1:0]   00 selects CLKOS, 01 CLKOS2, 10 CLKOS3 and 11 CLKOP. Stable
                5 ns before the falling edge that applies a change
PHASEDIR        0 delays (lags), 1 advances (leads). Stable 5 ns before
                the falling edge
PHASESTEP       High for at least 5 ns. The falling edge moves the
                selected output by 45 degrees of the VCO
PHASELOADREG    High for at least 10 ns. The falling edge loads the static
                phase of the selected output
==============  ==========================================================

The controller holds ``cap_phase_step`` and ``cap_phase_load`` high for two
clk_sdr cycles (15 ns) and the engine sets ``cap_phase_side`` at least two
cycles before the rise. The PLL model (``tests/tb/prims/ehxplll.v``) applies
the rules as written above and stops the simulation when a pulse or a
select breaks them. Whether PHASELOADREG reloads only the selected output,
as the model assumes, or every output is not known. If it reloads every
output, a training of one channel moves the capture clock of the other, and
that channel must be retrained after it.

The captured data always enters clk_sdr through a small FIFO for each side,
so every trim setting gives a bounded crossing.

Reference clock
~~~~~~~~~~~~~~~

The board's 25 MHz oscillator drives two pins, one for each PLL, and each PLL
takes its reference on the dedicated input of its own site. No reference
passes through the routing fabric.

=======  ===========  ====  ====  =============  =================
PLL      Port         Pin   Bank  Pin function   Site
=======  ===========  ====  ====  =============  =================
PLL_ETH  clk_ref      A2    0     ULC_GPLL1T_IN  X1/Y4/EHXPLL_UL
PLL_SDR  clk_ref_sdr  A24   1     URC_GPLL1T_IN  X125/Y4/EHXPLL_UR
=======  ===========  ====  ====  =============  =================

A reference routed through the fabric picks up jitter from the switching
around it, and no document at hand gives a figure for it. The capture clock
jitter assumed in the read-capture budget (SDRAM controllers, Timing budget)
needs a clean reference, so PLL_SDR has a pin of its own. Both pins are
LVCMOS25 inputs in the 2.5 V top banks, so one 2.5 V oscillator can drive both
and no bank carries a second voltage. The board must feed the two pins
through a fanout buffer or two series-terminated traces. This is an
assumption about the board. Every crossing between PLL_ETH and PLL_SDR clocks
goes through a FIFO or a synchronizer, so the skew between the two pins does
not matter.

Each PLL is locked to its site by a ``BEL`` attribute on its instance in
``clock_gen``. nextpnr-ecp5 0.11.1 ignores an LPF ``LOCATE COMP`` on a PLL
without a warning. Left unlocked, it puts each PLL at the free site nearest
the pin that drives it. While one pin fed both PLLs, the second PLL went to
the lower-left site (X2/Y94/EHXPLL_LL) and its reference crossed the left
edge of the die in the fabric. In the seed-2 place and route of commit
9124734 (``runs/full-pnr-closure3.md``, round 5) that was PLL_ETH, and
PLL_SDR held the upper-left site.

With the lock, nextpnr routes each reference from its pad to ``CLKI`` over
six wires, all of them dedicated to the PLL (``JPADDIA_PIO``,
``JREFCLK0_4``, ``REFCLK0``, ``CLK0_PLLREFCS``, ``PLLCSOUT_PLLREFCS``,
``CLKI_PLL``). This route was seen in a place and route of ``clock_gen``
alone with the pins of the LPF. On the whole design, nextpnr-ecp5 was run
up to the end of packing with a script that lists each PLL's site and the
shortest path from its reference pad to ``CLKI``. It found PLL_SDR at
X125/Y4/EHXPLL_UR, fed from A24 (X121/Y0/PIOA), and PLL_ETH at
X1/Y4/EHXPLL_UL, fed from A2 (X4/Y0/PIOA), each over the same six wires. A
placement of the whole design with the floorplan (seed 2, no routing) kept
both PLLs at these sites. Both runs used the netlist of commit 6453af4. The
whole design has not been routed since the second pin was added.
``tb_clock_gen`` stops ``clk_ref_sdr`` alone and checks that only PLL_SDR
loses lock, which fails if PLL_SDR is wired to ``clk_ref``.

Crossings
---------

Every signal that leaves one clock domain for another is listed here. The
routed delay of the worst path of each pair is read from the nextpnr report by
``tools/timing_report.py`` and held under the bound in
``flow/crossings.csv``. A pair that appears in the report but not in the list
fails the run. The bound is the period of the faster clock of the pair, so a
Gray-coded pointer changes at most one bit within one destination cycle, and
a synchronizer keeps at least the rest of its cycle for settling.

=================  =================  =============================================  ========
From               To                 Method                                         Bound
=================  =================  =============================================  ========
clk_rx             clk_core           Receive FIFO pointers, status synchronizers    8.0 ns
clk_core           clk_rx             Receive FIFO pointers, reset request           8.0 ns
clk_core           clk_tx             Transmit FIFO pointers                         8.0 ns
clk_tx             clk_core           Transmit FIFO pointers, status synchronizers   8.0 ns
clk_core           clk_sdr            Request FIFO pointers                          7.5 ns
clk_sdr            clk_core           Read-data FIFO pointers, status synchronizers  7.5 ns
clk_cap_a          clk_sdr            Capture FIFO pointers                          7.5 ns
clk_sdr            clk_cap_a          Capture FIFO pointers                          7.5 ns
clk_cap_b          clk_sdr            Capture FIFO pointers                          7.5 ns
clk_sdr            clk_cap_b          Capture FIFO pointers                          7.5 ns
clk_core           clk_osc            Flash confirm and reboot toggles               13.333 ns
clk_osc            clk_core           Watchdog boot state                            13.333 ns
=================  =================  =============================================  ========

The flash unit crosses between clk_core and clk_osc in two places, both in
``flash_unit``. The core sends CONFIRM and REBOOT to the watchdog as toggles,
which the watchdog passes through three flops and turns into one-cycle
requests. A second toggle within a few oscillator cycles merges with the
first, which is harmless for both. The toggle flops are left out of the core
reset and start at zero from the configuration, because a reset that cleared
a toggle would look like a request. The watchdog sends its owner, trial,
confirmed and head-blank levels through ``sync_bits``. Each level changes at
most once after a board reset, so a read of FLASH_STATUS in the cycle of a
change can show one bit changed and another not, and no decision is taken on
two bits together. The flash pins are switched from the watchdog to the
engine by the owner flop, once, while chip select is high on both sides.

Note that nextpnr ignores ``set_false_path``. The crossing paths stay in the
timing analysis as paths between unrelated clocks and are judged only against
the bounds above.

Resets
------

Each domain has one active-high reset (``rst_rx``, ``rst_tx``, ``rst_core``,
``rst_sdr``, ``rst_cap_a``, ``rst_cap_b``, ``rst_osc``). A cause sets the
domain's hold register at once, with or without a running clock. The reset
output follows the hold register through one flop, so it rises on the first
clock edge after the cause and falls 16 clock edges after the last cause is
removed. Every edge of a reset is therefore on its own clock, which the units
need because they use synchronous resets. The hold registers power up set, so
every domain starts in reset.

A domain whose clock has stopped cannot enter or leave reset. Its hold
register still shows the reset as pending, and the core reads that state
through the ``*_in_reset`` status bits.

Inside the engine, each large unit of the core and sdr domains takes its reset
through its own register (``reset_copy``), so no reset net has to cross the
die within one clock cycle. Every core copy rises and falls one clock after
``rst_core``, in the same cycle as the others, so the order between units is
unchanged. The memory hub takes one core copy and one sdr copy for each
channel. Its dual-clock FIFOs also take the inputs of those copies as their
next values, so that their busy outputs can be registered (SDRAM channels and
memory hub, section Resets).

The SDRAM reset reaches each channel through two stages of its own
(``u_rst_sdr_near_a`` and ``u_rst_sdr_far_a`` for channel A, ``_b`` for
channel B). The floorplan keeps the far stage beside the channel's busy
copies, at X2 to X12, Y48 to Y64 for channel A and X112 to X122, Y28 to Y48
for channel B, and the near stage is left to the placer between it and
``reset_ctrl``. Every clk_sdr copy of a channel (controller, command and
return slices, the hub FIFOs' clk_sdr side and the capture FIFO's clk_sdr
side) is loaded from the far stage. On the last full run, before this
change, the worst clk_sdr path was ``rst_sdr`` from ``reset_ctrl`` near X77,
Y33 to channel A's busy copy near X4, Y56 in one cycle (slack 0.135 ns, seed
3 of d989503, run record Full place and route with I/O cells, a second
reference pin and the host and clock rules, section Worst paths). With the
stages, no reset path of clk_sdr crosses the die in one cycle. That has not
been shown by a full place and route yet.

The stages delay the channel resets by two clk_sdr cycles, on both edges.
The table counts the clk_sdr edges from the one at which ``rst_sdr`` itself
rises or falls.

==========================================  ======  ======
Reset                                       Before  Now
==========================================  ======  ======
``rst_sdr_glue`` (trim and training)        1       1
Near stage                                  none    1
Far stage                                   none    2
Channel copies, hub FIFOs' clk_sdr side     1       3
Controller ``cmd_ready`` forced low         1       3
==========================================  ======  ======

The core notices nothing of the two cycles (15 ns) in normal operation. A
channel is taken into use only after its FIFO handshake has finished on both
sides and its controller has initialized, and both wait for the
channel copies. On the rising edge, the channel FIFOs' core side goes busy
about 30 ns plus three core edges after the cause, against at least 16
clk_sdr edges (120 ns) of ``sdr_in_reset``, so the hub still sees every FIFO
reset while ``sdr_down`` is high. The hub's simulation check of that order
runs in every reset script. ``sdr_in_reset`` can now fall up to two core
cycles before the channel copies do, but the core waits for ``mem_ready``,
which stays low until the controller is ready again.

===========  =================================================  ==============================================
Reset        Causes                                             Effect of this reset alone
===========  =================================================  ==============================================
rx           board reset, ``rx_reset_request``                  Receive MAC cleared, frame in progress rolled
                                                                back, committed frames kept for the core
tx           board reset, PLL_ETH unlock                        Frame builder and MAC cleared, transmit FIFO
                                                                read side not ready
core         board reset, PLL_ETH unlock,                       Pass aborted, registers to defaults, SDRAM
             ``core_reset_request``                             contents kept
sdr          board reset, PLL_SDR unlock,                       Controllers reinitialize the SDRAM, memory
             ``sdr_reset_request``                              marked invalid, a running pass is aborted
cap_a/cap_b  the causes of sdr                                  Capture FIFO write side cleared
osc          board reset only                                   Watchdog cleared, start-up read of the flash
                                                                repeated
===========  =================================================  ==============================================

Because PLL_ETH drives both tx and core, its loss of lock resets the two
domains together. A reset of rx or sdr never reaches another domain through
the controller. The reset of a dual-clock FIFO on either side is handshaked to
the other side inside the FIFO, which keeps both ports not ready until both
sides have left reset.

Loss of lock
~~~~~~~~~~~~

A PLL that loses lock sets the hold registers of its domains at once. The
domains stay in reset until 16 edges of their own clock after the lock
returns, and the lock may never return. What the outputs do meanwhile is not
known (they may stop or run slow), so no unit of another domain may wait for
an edge of an unlocked PLL's clocks. The card behaves as below for a loss of
any length, with the outputs stopped or running.

PLL_SDR drives only the SDRAM side. The core sees the loss through
``sdr_in_reset``, which the reset controller derives from the hold register
and passes to clk_core through two flops, so it rises within four core
cycles whatever clk_sdr does. From then on the memory hub treats both
channels as reset, drops their outstanding requests and aborts every client
that has work in the hub or asks for more (SDRAM channels and memory hub,
section Resets). A request that the hub took before the loss is therefore
completed with an error and does not wait for clk_sdr.

PLL_ETH drives clk_tx and clk_core, so its loss stops the core itself, and
nothing in the card answers the host until the lock returns. The receive MAC
runs on RXC and still commits frames, but the core reset that follows the
return clears the receive FIFO, so every request sent during the loss is lost
and must be sent again.

======================  ================================================  ================================================
Case                    What the card does                                What you see
======================  ================================================  ================================================
PLL_SDR out of lock     The hub drops both channels within six core       Register and FLASH requests are answered. STATUS
                        cycles. A running pass fails with error code 4.   shows PLL_SDR unlocked and both channels not
                        A memory request in progress is answered          ready. Memory requests, PASS_START and
                        MEMORY_NOT_READY. The SDRAM contents are lost,    PASS_RESUME are refused with MEMORY_NOT_READY.
                        because refresh stops                             A pass that was RUNNING shows FAILED, code 4,
                                                                          once its drain is done, with no wait for the
                                                                          lock
PLL_SDR relocks         The sdr, cap_a and cap_b resets end, the FIFOs    STATUS shows PLL_SDR locked, then both channels
                        reset and the controllers reinitialize and        ready after the initialization and the
                        retrain the SDRAM                                 training. Reload the memory before the next
                                                                          PASS_START
PLL_SDR never relocks   As out of lock, for good. Every unit of the core  As out of lock, for good. Only a reconfiguration
                        keeps working except the SDRAM path               (FLASH REBOOT) or a board reset can help
PLL_ETH out of lock     tx and core held in reset, with their clocks      No response and no card frame. A frame on the
                        stopped or slow. SDRAM contents kept              wire is cut short (bad FCS)
PLL_ETH relocks         The core reset ends 16 core edges later, the      As after a core reset: IDLE, registers at their
                        receive FIFO is cleared, then requests are        defaults, pass and run number 0, both channels
                        taken again                                       ready, SDRAM contents kept
Both PLLs out of lock   The core is stopped and in reset. The sdr reset   Nothing until PLL_ETH relocks. A pass cannot be
                        waits for clk_sdr. SDRAM contents lost            failed, because the core is reset
Both, PLL_ETH relocks   As for PLL_ETH. If PLL_SDR is still out of        As after a core reset, except that STATUS shows
                        lock, as for PLL_SDR out of lock, and the SDRAM   both channels not ready, and PLL_SDR unlocked
                        resets when its lock returns                      while it is, until the SDRAM has reinitialized
======================  ================================================  ================================================

After a loss of both PLLs, STATUS shows the SDRAM not ready only while
PLL_SDR is out of lock or its SDRAM is reinitializing after the core has
restarted. If PLL_SDR relocked and the SDRAM finished its initialization
while the core was still stopped, the card shows nothing that tells this
case from a loss of PLL_ETH alone, yet the SDRAM contents are lost. A host
must therefore reload the memory after every core reset that it did not
request itself (PASS_INFO reads zero without a CONTROL write of yours) before
it starts a pass.

FIFO reset handshake
~~~~~~~~~~~~~~~~~~~~

Each side of a dual-clock FIFO has a ``reset_bridge``. It raises a
four-phase request to the peer and echoes the peer's request back. The
peer's request and echo arrive through a two-flop synchronizer
(``sync_bits``), and the request passes one more flop before it becomes the
echo and a term of ``busy``. The first stage of the synchronizer drives
nothing but its second stage. ``busy`` is a flip-flop loaded from the next
values of its terms, and the next value of the extra flop is the
synchronizer output, so ``busy`` and the echo always change in the same
cycle.

A change of the peer's request reaches ``busy`` and the echo on the third
clock edge of the receiving side, and the echo reaches the requester's
handshake state on the second edge of the requester's clock.

The extra flop is inside the receiving domain, so the crossings and their
bounds in ``flow/crossings.csv`` are unchanged. When the design is built with
``SIMULATION`` defined, each bridge stops the simulation in the first cycle
in which ``busy`` differs from the OR of its reset, its handshake state and
the peer's registered request.

Request handshakes
~~~~~~~~~~~~~~~~~~

``rx_reset_request`` and ``sdr_reset_request`` are levels driven from clk_core
flops. The core raises a request, waits until ``rx_in_reset`` or
``sdr_in_reset`` is high, drops the request and then waits until the status
falls again before it uses the domain. The status bits come from the hold
registers through a two-flop synchronizer in clk_core. A status bit rises
about two core cycles after the request. It falls at least one core cycle
after the hold register clears, which is later than the domain reset itself,
because every other clock is faster than clk_core.

``core_reset_request`` needs no handshake. The hold register keeps the core in
reset for 16 cycles after the request flop is cleared by that same reset, so a
single-cycle request is enough.

Engine port list
----------------

``sddmm_top`` holds the pins, ``clock_gen``, ``reset_ctrl``, the MDIO and
PROGRAMN pad cells and ``USRMCLK``. Everything else is in ``sddmm_engine``.
The SDRAM and RGMII pins pass straight through so that their I/O registers sit
in the units.

==================================  =========  =========  ======================================
Port                                Direction  Clock      Use
==================================  =========  =========  ======================================
clk_rx, rst_rx                      in         rx         Receive clock and reset
clk_tx, rst_tx                      in         tx         Transmit clock and reset
clk_tx90                            in         tx         90 degree clock for the TXC register
clk_core, rst_core                  in         core       Core clock and reset
clk_sdr, rst_sdr                    in         sdr        SDRAM clock and reset
clk_cap_a, rst_cap_a                in         cap_a      Channel A capture clock and reset
clk_cap_b, rst_cap_b                in         cap_b      Channel B capture clock and reset
clk_osc, rst_osc                    in         osc        Watchdog clock and reset
rx_reset_request                    out        core       Hold the rx domain in reset
sdr_reset_request                   out        core       Hold the sdr domain in reset
core_reset_request                  out        core       Soft reset of the core, one cycle
rx_in_reset, tx_in_reset            in         core       Domain reset pending or active
sdr_in_reset                        in         core       Domain reset pending or active
pll_sdr_locked                      in         core       PLL_SDR lock, synchronized
cap_phase_side, cap_phase_dir       out        any flop   Capture trim select and direction
cap_phase_step, cap_phase_load      out        any flop   Capture trim step and load
rgmii_rx_ctl, rgmii_rxd[3:0]        in         rx         Pad level
rgmii_txc, rgmii_tx_ctl             out        tx         Pad level
rgmii_txd[3:0]                      out        tx         Pad level
phy_mdc                             out        core       Pad level
phy_reset_n                         out        osc        Pad level
mdio_out, mdio_oe                   out        core       To the MDIO pad cell
mdio_in                             in         async      From the MDIO pad cell
phy_int_n                           in         async      Pad level, active low
sdram_a_* and sdram_b_*             out/inout  sdr        Pad level, DQ is inout
flash_sck, flash_cs_n, flash_mosi   out        core/osc   ``flash_sck`` goes to ``USRMCLK``
flash_miso                          in         async      Pad level
programn_low                        out        osc/core   High pulls PROGRAMN low
led[5:0]                            out        any        Status LEDs
==================================  =========  =========  ======================================

Until the engine exists, ``sddmm_engine_stub`` stands in for it when the
design is built with ``ENGINE_STUB`` defined. The Makefile defines it while
no ``sddmm_engine.sv`` is in ``rtl/``. The stub holds every external device
idle, leaves both DQ buses undriven and blinks one LED for each clock domain,
so that every clock and reset stays in the netlist for packing and timing.

Verification
------------

``tests/tb/tb_reset_ctrl.sv`` resets each domain alone in operation,
requests rx and sdr resets through the handshake, stops RXC during an rx
reset, pulses the core soft reset, drops each PLL lock and applies the board
reset in operation. It checks which domains enter reset, that each release
takes 16 clock edges give or take one, and that no reset edge occurs away from its own
clock edge. ``tests/tb/tb_clock_gen.sv`` runs ``clock_gen`` with the
behavioural PLL model and checks every output period, the 2.0 ns TXC phase,
the capture phase steps on both sides, a phase load of each side that leaves
the other side where it is, a 100 ppm reference drift and the loss and return
of lock. ``tests/tb/tb_top.sv`` makes each PLL model lose lock during a pass
and checks the rules of this section at the top level (Verification, section
PLL unlocks). The rules of Loss of lock have three scripts of their own.
``script_pll_sdr_lost.txt`` holds PLL_SDR out of lock for 90 us during a
pass and requires STATUS to show FAILED with code 4 while the PLL is still
unlocked. ``script_pll_sdr_request.txt`` takes the lock away in the cycle
after the hub takes a memory write of the host, and ``tb_top`` requires the
frame handler to finish that request within 20 us, before the lock returns.
``script_pll_both.txt`` takes both PLLs out of lock during a pass, with
PLL_ETH back after 20 us and PLL_SDR after 60 us, and probes the card while
the core runs and PLL_SDR is still unlocked. A lock that never returns cannot
end a run, so a long window stands for it. No wait of the card depends on
clk_sdr once ``sdr_down`` is high, and in ``script_pll_sdr_lost.txt`` the
first STATUS read after the loss, answered 39 us into the 90 us window,
already shows FAILED. The window stays under 100 us, since a row that the
stopped clock leaves open for longer breaks the SDRAM model's tRAS maximum.
That row is harmless on the card, whose SDRAM contents are lost anyway.
``script_sdr_reset_a.txt`` and ``script_sdr_reset_b.txt`` reset one SDRAM
channel alone during a pass by forcing the input of that channel's near
stage, so the controller, both slices, the capture FIFO and the hub FIFOs'
clk_sdr side follow the two stages as they do on the card. The results with
the stages are in the run record SDRAM hub and controller boundaries, channel
reset stages. ``tests/tb/tb_mem_hub.sv`` stops clk_sdr with reads and
writes in the hub and a client waiting, and checks that ``sdr_down`` alone
drops both channels, aborts every client with work and gives back every
credit. ``tests/tb/tb_top_smoke.sv`` powers up the top level and
checks that no control output is unknown for 2,000 core cycles after reset.
These testbenches check the models of the primitives, not the silicon.
