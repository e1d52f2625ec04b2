I/O timing
==========

Every register of a fast interface sits in the I/O cell of its pin: an
IDDRX1F on each RGMII receive pin, an ODDRX1F on each RGMII transmit pin and
on both forwarded clocks (TXC and the two SDRAM clocks), and the I/O cell's
output register on every SDRAM command, address, mask and data pin. The only
exception is the SDRAM read capture, whose flip-flops sit in the fabric
(SDRAM channels and memory hub, section Read capture). nextpnr does not time
paths to or from pins, so each pin group has a budget below that runs from
the clock edge in the FPGA to the far pin and ends with a setup and a hold
margin there.

The check of ``make pnr`` confirms the placement on the routed design and
reads the routed figures that the budgets use. Read those figures again
after every routed run that changes the I/O cells, the pins or a clock.

Sources
-------

Each figure names its source with one of the letters below.

======  ======================================================================
Letter  Source
======  ======================================================================
T       Trellis speed-grade 7 timing database, which nextpnr uses: cell
        delays (``cells.json``) as minimum to maximum over its corners
R       The routed run named in Figures of the routed run, from
        ``io_cells.txt`` in its run folder
D       ECP5 and ECP5-5G Family Data Sheet, section External Switching
        Characteristics or sysCLOCK PLL Timing, as named in the row
S       The standard or part data sheet named in the row
A       Assumed, with the reason in the row
======  ======================================================================

The data sheet's tables could not be read while these budgets were written.
Its figures marked D are the values that are commonly quoted from those
tables, and they must be checked against the current revision of the data
sheet before the board is released.

Figures nextpnr does not give
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Trellis database has delays for the fabric routing, the I/O cells and the
pad buffers. It has none for the global clock network, the input delay
(``DELAYG``), the DCC buffers or ``USRMCLK``. nextpnr therefore reports no
delay from a DCC output to any clock pin, and the pad buffer delay does not
depend on ``DRIVE`` or ``SLEWRATE``. The budgets bound these items as follows.

=========================================  ==================================  ======
Item                                       Bound used                          Source
=========================================  ==================================  ======
RXC pad to the IDDRX1F clock pins          Inside the pin-referred setup and   D
                                           hold of GDDRX1_RX.SCLK.Centered
Skew of one primary clock between the I/O  0.2 ns                              A
cells of one bank
Skew between two primary clocks of one     0.1 ns                              A
PLL (clk_tx, clk_tx90)
Duty-cycle distortion of a primary clock   0.1 ns                              A
``USRMCLK`` cell and MCLK pad              0 to 10 ns                          A
Extra pad delay at ``DRIVE=4``             2 ns                                A
=========================================  ==================================  ======

The primary clock figures are assumed because neither the Trellis data nor
the data sheet figures at hand give them. They are small against every margin
below except RGMII transmit.

Register placement
------------------

``tools/io_dump.py`` runs inside nextpnr after routing and writes the I/O
cells, their fabric neighbours and the routed delay of every net between them
to ``io_dump.json`` in the run folder. ``tools/io_cells.py`` then checks every
pin that the LPF locates in each group below and writes ``io_cells.txt``.

================  ====================================  ==========================================
Group             Pins                                  Rule
================  ====================================  ==========================================
rgmii_rx          ``rgmii_rxd``, ``rgmii_rx_ctl``       IDDRX1F at the pin's site, fed by the pad
                                                        through 39 taps of input delay, on RXC
rgmii_tx          ``rgmii_txd``, ``rgmii_tx_ctl``       ODDRX1F at the pin's site on clk_tx, the
                                                        only driver of the pad
rgmii_txc         ``rgmii_txc``                         ODDRX1F on clk_tx90 with D0 = 1, D1 = 0
sdram_clock       ``sdram_a_clk``, ``sdram_b_clk``      ODDRX1F on clk_sdr with D0 = 0, D1 = 1
sdram_command     address, bank, command, mask and      Output register of the pin's I/O cell on
                  clock enable pins                     clk_sdr
sdram_write_data  ``sdram_a_dq``, ``sdram_b_dq``        Output register of the pin's I/O cell on
                                                        clk_sdr
sdram_a_capture   ``sdram_a_dq``                        One fabric flip-flop on clk_cap_a fed by
                                                        the pad, pad-to-register route spread
                                                        within 1.0 ns
sdram_b_capture   ``sdram_b_dq``                        As channel A, on clk_cap_b
mdio, flash       ``phy_mdc``, ``phy_mdio``, flash      Fabric registers, every pad net routed
                  pins
================  ====================================  ==========================================

For each clock of these groups the check also reports the routed delay from
its source to its DCC and the delay that nextpnr gives from the DCC to the
I/O cells, which is zero. A pin that is missing from the dump, a register
outside its cell, an unrouted net, a pad without ``IO_TYPE``, a dump that
nextpnr failed to write and a missing timing database each fail the check,
and with it ``make pnr``. ``tests/tools/test_io_cells.py`` routes a small
design with every group and a copy with one command register left in the
fabric, which the check must fail, and edits the good dump to plant the other
faults.

The SDRAM data pins' drive enables are fabric flip-flops with one LUT each
(``dq_enable`` in ``sdram_phy``). Their timing is set by the controller's
turnaround cycles and is not part of these budgets.

Figures of the routed run
-------------------------

The figures below are from ``make pnr SEED=2`` with the flow of commit
df720c9 on the RTL of commit fabaf6f (nextpnr-ecp5 0.11.1, 83 minutes). Every
clock met its target there. The I/O check failed on two counts: the receive
pins had no input delay, which the tree now has but no full-device run has
confirmed, and the capture flip-flops were spread far from their pads, which
the tree now fixes at sites next to the pads (section SDRAM read capture).
The routed runs of commit d989503 below confirm both.

=============================================  ================  ===================
Figure                                         Value             Source
=============================================  ================  ===================
RGMII receive, pad to IDDR, without the delay  0.91-0.99 ns      T, R
RXC pad buffer                                 0.86-0.94 ns      T
RXC pad to its DCC                             0.25 ns           R
Each PLL output to its DCC                     0.15 ns           R
DCC to any clock pin of an I/O cell            0 (not modelled)  R
RGMII transmit and TXC, ODDR clock to pad      2.80-2.81 ns      T, R
SDRAM clock, ODDR clock to pad                 2.86-3.40 ns      T, R
SDRAM command and data, register to pad        3.11-3.64 ns      T, R
Capture route from pad, channel A              1.01-5.52 ns      R, spread 4.51 ns
Capture route from pad, channel B              0.88-3.71 ns      R, spread 2.83 ns
PLL_SDR reference (site EHXPLL_UL)             0.25 ns           R, dedicated path
PLL_ETH reference (site EHXPLL_LL)             5.82 ns           R, fabric, 20 wires
MDC, register to pad net                       1.16 ns           R
MDIO out, register to pad net                  1.44 ns           R
MDIO in, pad net to register                   1.18 ns           R
Flash MOSI and chip select, LUT to pad net     3.63, 3.23 ns     R
Flash MISO, pad net to register                4.76-7.15 ns      R
SPI clock, LUT to ``USRMCLK``                  4.10 ns           R
=============================================  ================  ===================

nextpnr's Python interface gives the route delay of every net and the delay
of every pip. On a global net the route delay is zero, and only the last two
pips before each clock pin are recorded against the net, at a nominal 50 ps
each that does not come from the device data. The clock insertion delays in
the budgets are therefore bounded as listed in Figures nextpnr does not give.

In this run PLL_SDR holds the site with the dedicated path from A2, and
PLL_ETH takes its reference over the fabric. Each PLL now has a reference pin
of its own and is locked to the site of that pin (Clocks and resets,
Reference clock).

``make full`` on commit d989503, with the RTL of the I/O cells, the input
delay, the fixed capture sites and the second reference pin, routed seeds 2,
3 and 4 and passed the I/O check on each (205 passed, 0 failed). The figures
of seed 2 that differ from the table above are:

=============================================  ================  ===================
Figure                                         Value             Source
=============================================  ================  ===================
RGMII receive input delay                      39 taps, 5 pins   R
Capture route from pad, channel A              0.45-1.13 ns      R, spread 0.68 ns
Capture route from pad, channel B              0.45-1.20 ns      R, spread 0.75 ns
PLL_ETH reference (A2, site EHXPLL_UL)         0.25 ns           R, dedicated path
PLL_SDR reference (A24, site EHXPLL_UR)        0.25 ns           R, dedicated path
Flash MOSI and chip select, LUT to pad net     2.60, 2.87 ns     R
Flash MISO, pad net to register                up to 6.11 ns     R
SPI clock, LUT to ``USRMCLK``                  3.26 ns           R
=============================================  ================  ===================

The capture routes spread by at most 0.79 ns on any channel of seeds 2, 3
and 4 (0.68 and 0.75 ns, 0.76 and 0.69 ns, 0.79 and 0.75 ns), under the
1.0 ns of the budget. The flash figures are shorter than those that its
budget uses, so its margins stand as computed.

The release run (``make full`` on commit 615aa1f, Release 1.0) routed all
four seeds and passed the I/O check on each (205 passed, 0 failed). The
figures from the device data are those of the first table. The routed
figures move from seed to seed:

=============================================  ================  ===================
Figure                                         Value             Source
=============================================  ================  ===================
Capture route spread, channel A                0.63-0.80 ns      R, limit 1.0 ns
Capture route spread, channel B                0.73-0.95 ns      R, limit 1.0 ns
MDC, register to pad net                       0.90-1.27 ns      R
MDIO pad nets, longest                         1.30-2.33 ns      R
Flash MOSI, LUT to pad net                     2.94-3.88 ns      R
Flash chip select, LUT to pad net              2.60-3.32 ns      R
Flash MISO, pad net, longest                   5.44-7.76 ns      R
SPI clock, LUT to ``USRMCLK``                  3.56-4.03 ns      R
=============================================  ================  ===================

The MOSI route of seed 1, the MISO route of seed 2 and the MDIO routes of
seeds 1 and 2 are longer than the figures that the budgets first used, so
the flash and MDIO budgets below take the extremes of the routed seeds.
Their margins shrink (MISO setup from 5.49 to 4.95 ns, the MDIO read hold
from 4.95 to 3.51 ns) and stay positive.

The second release run (``make full`` on commit 8560173, Release 1.0)
passed the I/O check on seeds 1, 2 and 4 (205 passed, 0 failed on each).
Seed 3 did not finish routing. The routed figures are:

=============================================  ================  ===================
Figure                                         Value             Source
=============================================  ================  ===================
Capture route spread, channel A                0.51-0.86 ns      R, limit 1.0 ns
Capture route spread, channel B                0.62-0.79 ns      R, limit 1.0 ns
MDC, register to pad net                       1.10-1.20 ns      R
MDIO pad nets, longest                         3.09-3.17 ns      R
Flash MOSI, LUT to pad net                     1.82-2.31 ns      R
Flash chip select, LUT to pad net              1.56-2.40 ns      R
Flash MISO, pad net, longest                   5.72-6.03 ns      R
SPI clock, LUT to ``USRMCLK``                  2.16-3.01 ns      R
=============================================  ================  ===================

Its MDIO pad nets are longer than those of 615aa1f, and its MOSI, chip
select and SPI clock routes reach lower.

The third and fourth release runs (``make full`` on commits fa04e1f and
91bf053, Release 1.0) routed all four seeds on the same placements. The
third failed the I/O check on seed 1 (channel B spread 1.14 ns, section
SDRAM read capture), the fourth locks the capture routes and passed it on
every seed (205 passed, 0 failed). Their routed figures are:

=============================================  ================  ===================
Figure                                         Value             Source
=============================================  ================  ===================
Capture route spread, channel A                0.63-0.76 ns      R, fa04e1f
Capture route spread, channel B                0.80-1.14 ns      R, fa04e1f
Capture route spread, channels A and B         0.51 and 0.45 ns  R, 91bf053, locked
MDC, register to pad net                       1.02-1.43 ns      R
MDIO pad nets, longest                         1.84-2.86 ns      R
Flash MOSI, LUT to pad net                     1.01-1.28 ns      R
Flash chip select, LUT to pad net              1.09-1.46 ns      R
Flash MISO, pad net, longest                   6.03-6.92 ns      R
SPI clock, LUT to ``USRMCLK``                  1.32-1.71 ns      R
=============================================  ================  ===================

Their MDC route reaches 1.43 ns and their MOSI, chip select and SPI clock
routes are the shortest so far.

The fifth release run (``make full`` on commit 41f1796, Release 1.0) routed
all four seeds with the edge queue in a region of its own and passed the
I/O check on each (205 passed, 0 failed). Its routed figures are:

=============================================  ================  ===================
Figure                                         Value             Source
=============================================  ================  ===================
Capture route spread, channels A and B         0.51 and 0.45 ns  R, locked
MDC, register to pad net                       1.21-1.58 ns      R
MDIO pad nets, longest                         2.18-2.60 ns      R
Flash MOSI, LUT to pad net                     0.95-1.26 ns      R
Flash chip select, LUT to pad net              1.08-1.15 ns      R
Flash MISO, pad net, longest                   5.83-7.21 ns      R
SPI clock, LUT to ``USRMCLK``                  0.82-1.41 ns      R
=============================================  ================  ===================

Its MDC route reaches 1.58 ns, and its MOSI, chip select and SPI clock
routes reach lower than those of the earlier runs. The flash and MDIO
budgets below take the extremes of the seeds of all five release runs, and
every margin stays positive.

RGMII receive
-------------

The PHY must run in the RGMII-ID receive mode of the RGMII specification
(Reduced Gigabit Media Independent Interface, version 2.0, section Timing
Specifics), with its receive clock delay enabled so that RXD and RX_CTL are
centred on RXC at its pins. It must then guarantee the data-to-clock setup
and hold of 1.2 ns at its output (TsetupT, TholdT). With its own output skew
of up to 0.5 ns, an internal delay of 1.7 to 2.3 ns (2.0 ns nominal) gives
this, and a PHY that offers a choice must be set inside that range.

RXC enters on the PCLK input D13 and reaches the IDDRX1F cells through the
primary clock network, whose insertion delay moves the sampling point later
against the data eye. nextpnr gives the data path from the pad to the IDDR
and the clock path from the pad to the DCC, but not the clock network beyond
it, so the window at the IDDR cannot be closed from the routed design alone.
Without a delay on the data, the IDDR hold (0.22 ns, T) leaves only 0.89 ns
(1.2 - 0.1 - 0.22) for the extra clock insertion, and the route to the DCC
already takes 0.20 ns more than the data route (R). Each data pin therefore
passes through a ``DELAYG`` set to ``SCLK_CENTERED`` (39 taps in nextpnr),
which is the data sheet's generic receive interface with the data centred at
the pins and the clock on a PCLK pin. Its pin-referred setup and hold include
the clock insertion.

===============================================  =======  ==================
Item                                             Value    Source
===============================================  =======  ==================
Data valid before RXC at the PHY (TsetupT)       1.20 ns  S
Data valid after RXC at the PHY (TholdT)         1.20 ns  S
RXC to RXD and RX_CTL trace mismatch             0.10 ns  A, board rule
FPGA setup at the pins, GDDRX1_RX.SCLK.Centered  0.52 ns  D
FPGA hold at the pins, GDDRX1_RX.SCLK.Centered   0.52 ns  D
Setup margin                                     0.58 ns  1.20 - 0.10 - 0.52
Hold margin                                      0.58 ns  1.20 - 0.10 - 0.52
===============================================  =======  ==================

The IDDRX1F needs 0.35 ns setup and 0.22 ns hold at its own pins (T), 0.57 ns
of the 1.04 ns window that the data sheet asks at the package pins. The rest
covers the delay and clock network spread that the routed run cannot show.

RGMII transmit
--------------

The FPGA adds the transmit delay, so the PHY's own transmit clock delay must
be off. TXD and TX_CTL leave through ODDRX1F cells on clk_tx and TXC through
an ODDRX1F on clk_tx90, which PLL_ETH makes 12 eighths of a 1.333 ns VCO
period (2.0 ns) later than clk_tx. Both outputs divide the VCO by 6, so their
duty cycles are 50% by construction, and the duty distortion of the clock
network and pads is common to TXC and the data. The receiver needs 1.0 ns
setup and hold at its pins (TsetupR, TholdR in the RGMII specification,
version 2.0, section Timing Specifics).

============================================  ============  =====================================================
Item                                          Value         Source
============================================  ============  =====================================================
TXC delay after the data edge (90 degrees)    2.00 ns       PLL setting
ODDR clock to pad, TXC and data               2.80-2.81 ns  T, R
Data against clock at the pins, aligned ODDR  0.30 ns       D, GDDRX1_TX.SCLK.Aligned
Skew of clk_tx90 against clk_tx               0.10 ns       A
Phase error of CLKOS against CLKOP            0.10 ns       A, data sheet figure not read
PLL output jitter, two outputs                0.10 ns       D, sysCLOCK PLL Timing
TXC to TXD and TX_CTL trace mismatch          0.10 ns       A, board rule
Data valid before TXC at the FPGA pins        1.50 ns       2.00 - 0.30 - 0.10 - 0.10
Setup margin at the PHY                       0.30 ns       1.50 - 0.10 - 0.10 - 1.00
Hold margin at the PHY                        0.30 ns       4.00 - 2.00 - 0.30 - 0.10 - 0.10 - 0.10 - 0.10 - 1.00
============================================  ============  =====================================================

With the jitter taken off, the FPGA pins meet the transmitter figures of the
specification (1.2 ns, TsetupT and TholdT) with 0.2 ns to spare. The
transmit margin is the smallest of the design and rests on two assumed
figures, the phase error and the skew between the two clocks.

SDRAM command, address and write data
-------------------------------------

The command, address, mask and data registers launch on the rising edge of
clk_sdr. The clock leaves inverted through an ODDRX1F, so its rising edge at
the pin follows the falling edge of clk_sdr and the SDRAM samples about half
a period after the launch. The clock cell is faster than the output register
(0.86 against 1.11 ns, T), so the clock pin leaves 0.25 ns earlier than the
other pins of its bank and shortens the setup. All pins use LVCMOS33, whose pad
buffer delay ranges from 1.90 to 2.43 ns over the corners (T). The data gives
no mismatch between pins at one corner, so the budget takes the whole range
as the spread between the clock pin and the others.

===========================================  ============  =====================================================
Item                                         Value         Source
===========================================  ============  =====================================================
Half period of clk_sdr                       3.75 ns
ODDR clock to pad, clock pin                 2.86-3.40 ns  T, R
Register clock to pad, other pins            3.11-3.64 ns  T, R
Clock leaves ahead of the other pins         0.25 ns       T
Pad buffer spread, clock against other pins  0.53 ns       T
Duty-cycle distortion of clk_sdr             0.10 ns       A
Skew of clk_sdr between I/O cells of a bank  0.20 ns       A
Clock-to-command trace mismatch              0.50 ns       A, board rule
PLL output jitter                            0.10 ns       D, sysCLOCK PLL Timing
SDRAM input setup and hold (tIS, tIH)        1.5, 0.8 ns   S
Setup margin                                 0.57 ns       3.75 - 0.25 - 0.53 - 0.10 - 0.20 - 0.50 - 0.10 - 1.50
Hold margin                                  1.76 ns       3.75 + 0.24 - 0.53 - 0.10 - 0.20 - 0.50 - 0.10 - 0.80
===========================================  ============  =====================================================

The SDRAM figures are those of a 3.3 V SDR SDRAM of the 143 MHz, CAS
latency 3 grade of the IS42S32160 class (the part's data sheet, section AC
characteristics): tAC 5.4 ns, tOH 2.5 ns, tIS 1.5 ns and tIH 0.8 ns. A
fitted part must be at least as fast in each.

SDRAM read capture
------------------

The SDRAM drives read data from its clock's rising edge, and the capture
flip-flop next to each pad samples it on clk_cap_a or clk_cap_b, which the
controller trims in 32 steps of 0.234 ns over one whole clk_sdr period. The
round trip (clock out, board, tAC, board, pad to register) therefore places
the eye somewhere in the trim range, and training finds it. Only what narrows
the eye across the 32 bits of a channel, or moves it between training and
use, enters the budget.

============================================  =======  ============================================================
Item                                          Value    Source
============================================  =======  ============================================================
Data valid at the SDRAM pins                  4.60 ns  S, 7.50 - 5.40 + 2.50
DQ-to-DQ trace mismatch                       0.50 ns  A, board rule
Pad input buffer spread                       0.10 ns  T, 0.96 to 1.06 ns
Pad-to-register route spread, either channel  1.00 ns  Limit of the I/O check
Capture register setup and hold               0.27 ns  T, 0 and 0.27 ns
Capture clock skew between the 32 registers   0.20 ns  A
PLL output jitter, clk_sdr                    0.10 ns  D, sysCLOCK PLL Timing
PLL output jitter, capture clock              0.10 ns  D, sysCLOCK PLL Timing
Reference path jitter                         0        Dedicated PLL input, see below
Eye at the capture registers                  2.33 ns  4.60 - 0.50 - 0.10 - 1.00 - 0.27 - 0.20 - 0.10 - 0.10
Trims in the eye                              9        2.33 / 0.234
Setup margin after training                   1.05 ns  (2.33 - 0.234) / 2
Hold margin after training                    1.05 ns  (2.33 - 0.234) / 2
============================================  =======  ============================================================

Training moves to the middle of the longest run of accepted trims, so the
sampling point lies within half a trim step of the eye's centre. A trim is
accepted only when it and both neighbours pass, so the eye must hold at least
three steps (0.70 ns). The period jitter figure (100 ps peak to peak for
outputs of 100 MHz and above) is the data sheet's for a clean reference.

PLL_SDR takes its reference on the dedicated input of its own site (A24),
which adds nothing to the oscillator's own jitter, and that jitter is common
to the launch and the capture edge. For a fabric route, as PLL_ETH had in
the seed-2 run of commit fabaf6f (5.8 ns over 20 fabric wires), no jitter
figure was found in the data sheet or the Trellis data. With 0.2 ns peak to
peak assumed for it, the eye would shrink to 2.13 ns and the margins to
0.95 ns. PLL_ETH's reference jitter is common to clk_tx and clk_tx90, so it
does not enter the transmit budget.

The seed-2 run missed this budget. The placer had pulled the capture
flip-flops towards the capture FIFO, because nothing times a route from a
pad, and their routes from the pads spread as follows.

=======  ============  ========  ========  =====  =======================
Channel  Route spread  Eye       Margin    Trims  Result
=======  ============  ========  ========  =====  =======================
A        4.51 ns       -1.18 ns  -0.71 ns  0      Miss
B        2.83 ns       0.50 ns   0.13 ns   2      Miss, below three trims
=======  ============  ========  ========  =====  =======================

The eye is taken with the dedicated reference path that PLL_SDR had in that
run. Placement regions next to the pads, tried first, kept the static
placer's final strict legalisation of the full design from finishing (about
30 minutes with regions of three tiles until the run was stopped).
``tools/capture_place.py`` therefore fixes each capture flip-flop, before
placement, at the free flip-flop site nearest its pad. On the small design
of the check's test this brings the routes to 0.5 to 1.0 ns, and on the full
design the static placer passes its final legalisation with all 64
flip-flops fixed. In the routed seeds 2, 3 and 4 of commit d989503 the
routes spread by 0.68 to 0.79 ns, in the four seeds of the first release
run (commit 615aa1f) by 0.63 to 0.95 ns, and in the routed seeds of the
second (commit 8560173) by 0.51 to 0.86 ns, within the 1.0 ns of the
budget, so the margins above hold there. The I/O check fails any run in which a channel
spreads by more than 1.0 ns.

Nothing times the route from an input pad, so the router may still detour
a capture route around congestion. On seed 1 of commit fa04e1f (run record
Release run 3) one route of channel B took 1.59 ns and the channel spread
by 1.14 ns, and the I/O check failed. ``tools/capture_route.py`` therefore
finds each capture route after placement as the least-delay path of free
wires, off the clock and global wires, and locks it before the router
starts, as the global clock routes are locked.

The capture FIFO behind the registers is a clock crossing inside the FPGA,
and its bound is given in SDRAM channels and memory hub, section Read
capture.

Configuration flash
-------------------

The flash engine drives the flash at clk_core / 4 (18.75 MHz, 53.3 ns). MOSI
and chip select change with the falling edge of the SPI clock, two core
cycles (26.7 ns) ahead of the rising edge, and MISO is sampled three core
cycles (40 ns) after the falling edge that makes the flash drive it. The SPI
clock leaves through ``USRMCLK`` on the MCLK pin, for which nextpnr has no
delay. MOSI and chip select pass one LUT (the engine and the watchdog share
the pins). The board must fit a 3.3 V SPI NOR flash of at least 128 Mbit
whose data sheet, section AC electrical characteristics, gives a data input
setup (tDVCH) and hold (tCHDX) of at most 5 ns, a chip select setup (tSLCH)
of at most 5 ns and a clock-low-to-output-valid time (tCLQV) of at most 8 ns
at 30 pF, such as the W25Q128JV class.

============================================  ============  =======================================================
Item                                          Value         Source
============================================  ============  =======================================================
Register, LUT and input route to the pad net  0-2.00 ns     A, bound
Pad net route, MOSI                           0.95-3.88 ns  R, release seeds
Pad net route, MISO to the engine's register  0-7.76 ns     R, release seeds, longest
SPI clock route to ``USRMCLK``                0.82-4.03 ns  R, release seeds
``USRMCLK`` cell and MCLK pad                 0-10 ns       A
Pad buffer out, LVCMOS33                      1.90-2.43 ns  T
Extra pad delay at ``DRIVE=4``                0-2.00 ns     A
Pad buffer in, LVCMOS33                       0.96-1.06 ns  T
Skew of clk_core between the registers        0.20 ns       A
Board, each way                               0-1.00 ns     A
MOSI setup margin                             10.98 ns      26.67 - (10.31 - 0.82) - 0.20 - 1.00 - 5.00
MOSI hold margin                              7.29 ns       26.67 - (16.03 - 2.85) - 0.20 - 1.00 - 5.00
MISO setup margin                             4.95 ns       40.00 - 16.03 - 1.00 - 8.00 - 1.00 - 1.06 - 7.76 - 0.20
MISO hold margin                              14.64 ns      53.33 + 0.82 + 0.96 + 0 - 40.00 - 0.27 - 0.20
============================================  ============  =======================================================

The MOSI path takes 2.85 to 10.31 ns from the register edge to the flash pin
and the SPI clock 0.82 to 16.03 ns, with the routes of the seeds of the five
release runs (Release 1.0), each figure the extreme over the seeds. Chip
select has the same setup as MOSI with a route of 1.08 to 3.32 ns. The I/O
check gives only the longest route of the MISO pad net, so its shortest is
bounded by zero. MISO holds at least until the flash sees the next
falling edge (output hold of 0 ns assumed), 13.3 ns after the sample.

The watchdog's sequencer runs the same protocol at clk_osc / 2 (1.21 MHz,
413 ns each side), so its margins are larger by two orders of magnitude.

MDIO
----

MDC is clk_core / 32 (2.34 MHz, 426.7 ns). MDIO changes with the falling
edge of MDC and is sampled by the FPGA on the register edge that raises MDC.
IEEE 802.3, clause 22, section MDIO timing relationship to MDC, asks 10 ns
setup and hold at the PHY, and lets the PHY drive MDIO 0 to 300 ns after the
rising edge of MDC.

======================================  ============  ===============================================
Item                                    Value         Source
======================================  ============  ===============================================
Half period of MDC                      213.3 ns
MDC, register clock to pin              3.12-3.89 ns  T, R, release seeds
MDIO out, register clock to pin         2.21-5.47 ns  T, R, release seeds
MDIO in, pin to register                0.86-4.11 ns  T, R, release seeds
Skew of clk_core between the registers  0.20 ns       A
Board, each way                         0-1.00 ns     A
Setup margin at the PHY                 199.78 ns     213.33 - (5.47 - 3.12) - 1.00 - 0.20 - 10
Hold margin at the PHY                  200.45 ns     213.33 + (2.21 - 3.89) - 1.00 - 0.20 - 10
Setup margin of the read at the FPGA    116.47 ns     426.67 - 300 - 3.89 - 1.00 - 1.00 - 4.11 - 0.20
Hold margin of the read at the FPGA     3.51 ns       3.12 + 0.86 - 0.27 - 0.20
======================================  ============  ===============================================

Margins
-------

================================  =========  ========  ==========================================
Pin group                         Setup      Hold      State
================================  =========  ========  ==========================================
RGMII receive                     0.58 ns    0.58 ns   Input delay routed (release runs)
RGMII transmit                    0.30 ns    0.30 ns   Rests on two assumed clock figures
SDRAM command, address, write     0.57 ns    1.76 ns   Met
SDRAM read capture                1.05 ns    1.05 ns   Spread 0.45-0.51 ns, routes locked (41f1796)
Configuration flash (MOSI, MISO)  4.95 ns    7.29 ns   Met, with a 10 ns bound on ``USRMCLK``
MDIO                              116.47 ns  3.51 ns   Met
================================  =========  ========  ==========================================

Each row is the smaller of the group's setup or hold margins. Every margin
is positive on the routed seeds of the five release runs (commits 615aa1f,
8560173, fa04e1f, 91bf053 and 41f1796, Release 1.0), except the read capture of seed
1 of fa04e1f, whose spread of 1.14 ns the I/O check failed, and was on
those of commit d989503. The read capture missed
in the seed-2 run of commit fabaf6f, before the capture flip-flops were fixed
next to their pads. The receive and transmit margins rest on data sheet
figures that were quoted and not read, and the transmit margin on two
assumed clock figures as well (Sources).
