Pin and bank plan
=================

The card uses 143 of the 259 user pins of the LFE5U-85F in the CABGA554
package. Every interface sits on the side of the die that the board gives it:
the Ethernet PHY on the top banks at 2.5 V, SDRAM channel A on the left banks
and channel B on the right banks at 3.3 V, the board controls on the bottom
bank and the configuration flash on bank 8. No bank mixes voltages.

The plan is kept in ``tools/pinplan.csv`` (one row for each port bit), with the
bank voltages in ``tools/banks.csv`` and the clock constraints in
``tools/clocks.csv``. ``tools/pinplan.py --write`` generates
``constraints/sddmm.lpf`` from these tables. Never edit the LPF by hand.

Banks
-----

Bank membership, pin functions (PCLK inputs, PLL inputs, configuration pins)
and the package pin list are read from the Trellis database
(``ECP5/LFE5U-85F/iodb.json``) by the checker. Pin counts below are from that
database.

====  ======  =====  ======================================================  ========
Bank  Side    VCCIO  Interfaces                                              Used
====  ======  =====  ======================================================  ========
0     top     2.5 V  RGMII transmit, PHY management, PLL_ETH reference       11 of 32
1     top     2.5 V  RGMII receive, PLL_SDR reference                        7 of 40
2     right   3.3 V  SDRAM channel B (byte lanes 0 and 1, clock, control)    23 of 32
3     right   3.3 V  SDRAM channel B (address, byte lanes 2 and 3)           34 of 48
4     bottom  3.3 V  Board reset, PROGRAMN drive, status LEDs                8 of 14
6     left    3.3 V  SDRAM channel A (address, byte lanes 2 and 3)           34 of 48
7     left    3.3 V  SDRAM channel A (byte lanes 0 and 1, clock, control)    23 of 32
8     bottom  3.3 V  Configuration flash                                     3 of 13
====  ======  =====  ======================================================  ========

Bank 8 must be powered at 3.3 V because the flash shares it with
configuration. The LPF states this with ``CONFIG_IOVOLTAGE=3.3``.

Clock and dedicated pins
------------------------

==============  ====  ====  ===============  =================================
Port            Pin   Bank  Pin function     Reason
==============  ====  ====  ===============  =================================
clk_ref         A2    0     ULC_GPLL1T_IN    Dedicated input of the upper-left PLL (PLL_ETH)
clk_ref_sdr     A24   1     URC_GPLL1T_IN    Dedicated input of the upper-right PLL (PLL_SDR)
rgmii_rxc       D13   1     PCLKT1_0         Primary clock input, drives clk_rx
flash_cs_n      AB2   8     SN/CSN           Flash chip select after configuration
flash_mosi      AE2   8     D0/MOSI/IO0      Flash data in
flash_miso      AD2   8     D1/MISO/IO1      Flash data out
==============  ====  ====  ===============  =================================

The flash clock has no port. It leaves on the dedicated MCLK pin through the
``USRMCLK`` primitive. ``MASTER_SPI_PORT`` stays disabled in the LPF because
nextpnr reports that ``USRMCLK`` does not work with it enabled.

The 25 MHz oscillator drives both reference pins, so each PLL takes its
reference on the dedicated input of its own site and none passes through the
fabric. The LFE5U-85F has four PLL sites. The two lower ones have their
dedicated inputs only in the 3.3 V side banks (W2 and W3 in bank 6, W24 and
W25 in bank 3), where a 2.5 V oscillator would need a second voltage, so the
plan takes the two upper sites with their top-bank inputs. A3 and A25, the
complement pins of the two inputs, are left free. The clock and reset plan
(Reference clock) gives the reasons and how the PLLs are locked to their
sites.

The complement pins of the PCLK pairs and the other PCLK pins are left free.
The checker rejects a data signal on a PCLK pin.

Ethernet and PHY management
---------------------------

============  ==================  ====  ==========  ===========================
Port          Pins                Bank  Standard    Settings
============  ==================  ====  ==========  ===========================
rgmii_rx_ctl  B13                 1     LVCMOS25
rgmii_rxd     B14 A14 A15 D16     1     LVCMOS25    bits 0 to 3
rgmii_txc     C10                 0     LVCMOS25    SLEWRATE=FAST
rgmii_tx_ctl  B10                 0     LVCMOS25    SLEWRATE=FAST
rgmii_txd     E10 D10 D9 C9       0     LVCMOS25    SLEWRATE=FAST, bits 0 to 3
phy_mdc       A8                  0     LVCMOS25
phy_mdio      A9                  0     LVCMOS25    PULLMODE=UP
phy_reset_n   B8                  0     LVCMOS25
phy_int_n     C8                  0     LVCMOS25    PULLMODE=UP
============  ==================  ====  ==========  ===========================

The receive group sits next to its clock pin in bank 1 and the transmit group
sits in bank 0, so the two directions do not share I/O columns. Trellis can
set the drive strength of 3.3 V outputs only, so the 2.5 V outputs keep the
default drive. The checker rejects ``DRIVE`` on a pin below 3.3 V.

SDRAM channels
--------------

Each channel takes 57 pins. They are assigned in order along the edge of the
die, skipping every PCLK, PLL input and VREF pin: byte lanes 0 and 1 with their
masks first, then clock, control, bank and address, then byte lanes 2 and 3.
Five free pins remain on each side. All SDRAM pins are LVCMOS33 with
``SLEWRATE=FAST DRIVE=8``.

======  ==================================================================  =====
Group   Channel A pins (banks 7 and 6)                                      Bits
======  ==================================================================  =====
dq      C4 C3 D4 D3 B1 B3 D2 E1 E3 D1 F2 F1 E4 F3 F5 F4                     0-15
dq      T4 V4 U5 U6 U4 W4 V6 W5 W6 T3 U3 R3 P3 P2 P1 T2                     16-31
dqm     H6 J6 R1 V1                                                         0-3
clk     K6
cke     H4
cs_n    L5
ras_n   J4
cas_n   M4
we_n    J1
ba      L3 L2                                                               0-1
addr    M1 K1 L1 N1 N3 M3 P4 P5 P6 N4 R4 T5 R6                              0-12
======  ==================================================================  =====

======  ==================================================================  =====
Group   Channel B pins (banks 2 and 3)                                      Bits
======  ==================================================================  =====
dq      C23 C24 D23 D24 B26 B24 D25 E26 E24 D26 F25 F26 E23 F24 F22 F23     0-15
dq      T23 V23 U22 U21 U23 W23 V21 W22 W21 T24 U24 R24 P24 P25 P26 T25     16-31
dqm     H21 J21 R26 V26                                                     0-3
clk     K21
cke     H23
cs_n    L22
ras_n   J23
cas_n   M23
we_n    J26
ba      L24 L25                                                             0-1
addr    M26 K26 L26 N26 N24 M24 P23 P22 P21 N23 R23 T22 R21                 0-12
======  ==================================================================  =====

Board controls
--------------

==============  ===============================  ====  ========  ==============
Port            Pins                             Bank  Standard  Settings
==============  ===============================  ====  ========  ==============
board_reset_n   AA22                             4     LVCMOS33  PULLMODE=UP
programn_drive  AA23                             4     LVCMOS33  DRIVE=4
led             AB24 AA24 AB25 AA25 AE25 AD25    4     LVCMOS33  DRIVE=4
==============  ===============================  ====  ========  ==============

The LEDs are driven high while their condition holds:

======  ==========================================================================
LED     Condition
======  ==========================================================================
led[0]  Receive clock active
led[1]  Edge issue enabled
led[2]  Pass state RUNNING
led[3]  Both SDRAM channels ready
led[4]  SDRAM controller or memory hub fault. A controller fault is held until an
        sdr reset, a hub fault until a core reset
led[5]  PHY out of reset
======  ==========================================================================

``programn_drive`` is an open-drain output. It is driven low only while the
design pulls PROGRAMN and is released otherwise, so the board must pull
PROGRAMN up. This is an assumption about the board, as are the pull-ups on
MDIO and the PHY interrupt.

Checks
------

``make pins`` runs ``tools/pinplan.py --check``. It fails unless all of the
following hold:

* every pin exists in the CABGA554 package and lies in the bank that the table
  states
* no pin and no port bit appears twice
* the I/O standard of every pin matches the VCCIO of its bank, and ``DRIVE``
  is set on 3.3 V pins only
* every interface lies on the banks given to it in ``tools/banks.csv``
* ``rgmii_rxc`` is on a PCLK true input, ``clk_ref`` and ``clk_ref_sdr`` on
  PLL true inputs and each flash pin on its configuration function
* every bit of every port of ``sddmm_top`` has exactly one row, with the same
  direction
* the LPF parses line by line, has a ``LOCATE`` and an ``IOBUF`` with
  ``IO_TYPE`` for every port bit, and has ``FREQUENCY`` constraints for
  clk_rx (on port ``rgmii_rxc``, 125 MHz), clk_tx (125 MHz), clk_sdr
  (133.333 MHz) and clk_core (75 MHz)
* the LPF equals what the tables generate

``tests/tools/test_pinplan.py`` feeds the checker bad inputs (a removed
``LOCATE``, a missing ``IO_TYPE`` or clock, a duplicate pin, a wrong bank, a
voltage mix, the receive clock off its PCLK pin, a misplaced flash pin,
channel A on the right side, ``DRIVE`` on a 2.5 V pin, a stale LPF and a
missing database) and expects each to fail.

Frozen pins and clocks
----------------------

Release 1.1 reaches boards in the field by remote reflash, so it must keep the
pins, I/O settings and clocks of release 1.0 (commit 41f1796). The following
are frozen:

=====================  ========================================================
File                   Frozen content
=====================  ========================================================
LPF                    ``LOCATE`` of every port, ``IO_TYPE`` and every other
                       ``IOBUF`` attribute of every port, every ``FREQUENCY``,
                       the ``SYSCONFIG`` settings
``tools/pinplan.csv``  every row and column
``tools/banks.csv``    every row and column
``tools/clocks.csv``   every row and column
``clock_gen.sv``       every parameter of both EHXPLLL instances and the
                       attributes in front of each (site, charge pump and
                       filter settings)
=====================  ========================================================

``SYSCONFIG`` is frozen with the pins because ``CONFIG_IOVOLTAGE`` sets the
voltage of bank 8, which the flash pins share, and ``COMPRESS_CONFIG`` sets the
size of the bitstream that the flash map must hold.

The floorplan is not frozen. It is placed by ``flow/floorplan.py`` and
``tools/capture_place.py`` at the pre-place step of nextpnr, and none of it is
in the LPF. If floorplan statements are ever added to the LPF (``UGROUP``,
``REGION``, ``LOCATE UGROUP``, ``LOCATE PGROUP``, ``LOCATE REGION``, or
``LOCATE COMP`` of a logic cell at an ``R<row>C<col>`` site), the check lists
and ignores them. Note that nextpnr-ecp5 does not act on ``UGROUP`` or
``REGION`` and stops on ``LOCATE UGROUP``, so the floorplan belongs in the
pre-place scripts. ``BLOCK ASYNCPATHS`` and ``BLOCK RESETPATHS`` are
timing-analysis settings and are ignored in the same way.

``make frozen`` runs ``tools/check_frozen.py``, and ``make ci`` records its
verdict as ``frozen``. The checker splits the LPF into statements as
nextpnr-ecp5 does, cutting comments at ``#`` and ``//`` and ending each
statement at ``;``, and it normalizes the release copy and the current file in
the same way. Frequencies are compared as values in MHz (``75000 kHz`` equals
``75 MHz``), attributes and table rows in any order. The check fails on:

* a statement that is neither a frozen setting nor one of the ignored kinds
* a port or setting given twice
* a pin, I/O standard, attribute, frequency or configuration setting that was
  added, removed or changed
* a table row that was added, removed or changed, or a change of columns

Every difference is listed with its release-1.0 value and its current value,
as in this output for a moved SDRAM pin::

  FAIL LPF pin locations equal release 1.0 (143)
       sdram_a_dq[2]: pin D4 in release 1.0, now K5

The release copies are kept in ``tests/cases/frozen`` because CI runs on a
clone whose history may be shallow or absent, and the check needs no git. They
were made with ``tools/check_frozen.py --regenerate 41f1796``, which writes the
five files exactly as git stores them at that commit, and ``manifest.txt``
holds the full commit and the git blob id of each copy. The check hashes every
copy and fails if it differs from its blob id or if the manifest names another
commit. You can confirm the ids with ``git ls-tree 41f1796 constraints/sddmm.lpf
tools/ rtl/top/clock_gen.sv``. Without the history, ``--regenerate`` fails and leaves the folder as
it is.

``tests/tools/test_check_frozen.py`` expects the check to pass on the tree and
to fail on a moved pin, a changed ``IO_TYPE``, a changed, removed or added
attribute (``DRIVE``, ``SLEWRATE``, ``PULLMODE``), a changed frequency, a
removed pin, an added pin, a changed, added or removed pin-plan row, a changed
clock row, a pin commented out, a pin given twice, an edited release copy, a
missing reference, seven kinds of unparsed statement, a changed PLL divider, a
changed PLL attribute and a clock generator without a PLL. It also regenerates a
reference from a small repository and expects a shallow clone to be refused.
These two tests need git and are skipped, with that reason, where git is not
installed.
