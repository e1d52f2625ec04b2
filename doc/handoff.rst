Board and system hand-off
=========================

This document is what you need to build a board for the card and bring it
up. It gives each item briefly and names the section of the specification
that holds the full rule. The gateware is built from this repository alone,
and every figure below names the run that produced it.

Parts the board carries
-----------------------

=====================  ========================================================  ===========================
Part                   What the gateware expects                                 Specification
=====================  ========================================================  ===========================
FPGA                   LFE5U-85F, speed grade 7, CABGA554                        Pin and bank plan
SDRAM, two channels    32-bit SDR SDRAM, 64 MB each, 143 MHz CAS-3 class,        Memory controllers,
                       run at 133.333 MHz with CAS latency 3                     Controller
Ethernet PHY           Gigabit RGMII PHY with 2.5 V I/O and an MDIO port. The    I/O timing, RGMII receive
                       card holds ``phy_reset_n`` low from the board reset
                       until 2^15 oscillator cycles (about 13.5 ms) after it
                       ends
Configuration flash    16 MiB SPI NOR, 3.3 V, 64 KiB sectors, 256-byte pages,    Edge-scoring engine
                       commands READ, WREN, PP, SE (0xD8) and RDSR               specification, Flash map
Reference oscillator   25 MHz, one part for every reference pin                  Clocks and resets,
                                                                                 Reference clock
=====================  ========================================================  ===========================

The delay mode of the PHY, the board delay ranges and the figures that the
flash and the oscillator must meet are given under Board timing below.

Pins and banks
--------------

The card uses the pins and banks of the Pin and bank plan. The PHY sits on
the top banks at 2.5 V, SDRAM channel A on the left banks and channel B on
the right banks at 3.3 V, the board controls on bank 4 and the flash on bank
8, both at 3.3 V. No bank mixes voltages, and bank 8 must be powered at
3.3 V because the flash shares it with configuration. The LPF
(``constraints/sddmm.lpf``) is generated from the plan and sets the pin, the
I/O standard, the slew rate, the drive and the pull of every port. The plan
lists five free pins on each SDRAM side for board use.

Board timing
------------

The I/O timing budgets of the specification (I/O timing) derive what the
board must provide for each pin group. The board requirements that they
assume are:

=========================  =================================================================
Group                      Board requirement
=========================  =================================================================
Reference clock            One 25 MHz oscillator with a 2.5 V output drives both reference
                           pins (A2 and A24), through a fanout buffer or two series-terminated
                           traces
RGMII receive              The PHY runs in the RGMII-ID receive mode, with its receive clock
                           delay on and set between 1.7 and 2.3 ns. RXC matches RXD and RX_CTL
                           within 0.1 ns
RGMII transmit             The PHY's transmit clock delay is off, because the FPGA delays TXC
                           by 2.0 ns. TXC matches TXD and TX_CTL within 0.1 ns
SDRAM command and data     Each SDRAM clock trace matches the command, address and mask
                           traces of its channel within 0.5 ns. The part needs tIS of at most
                           1.5 ns and tIH of at most 0.8 ns
SDRAM read capture         The data traces of one channel match within 0.5 ns, and the delay
                           from the FPGA to the SDRAM lies between 0.3 and 2.5 ns each way. The
                           part needs tAC of at most 5.4 ns and tOH of at least 2.5 ns
Configuration flash        A 3.3 V SPI NOR flash of at least 128 Mbit with tDVCH, tCHDX and
                           tSLCH of at most 5 ns and tCLQV of at most 8 ns at 30 pF (the
                           W25Q128JV class), within 1 ns of the FPGA each way
MDIO                       Within 1 ns of the FPGA each way
=========================  =================================================================

Several figures of these budgets are assumed or quoted and not read from the
ECP5 data sheet (I/O timing, Sources). The smallest margins are those of
RGMII transmit and of the read capture, so check those budgets first against
the data sheet and the parts you choose.

Clocks and resets
-----------------

The clock and reset plan is in Clocks and resets. Two PLLs make every clock
but the receive clock, which comes from the PHY on RXC. PLL_ETH gives the
transmit clocks and clk_core (75 MHz), and PLL_SDR gives clk_sdr
(133.333 MHz) and the two capture clocks. Every clock domain has its own
reset, and a reset of one domain leaves the others running. The board drives
one reset input (``board_reset_n``, with the pin's pull-up on). To load a new
image the card pulls PROGRAMN low through the open-drain output
``programn_drive``, so that pin must be wired to PROGRAMN, which the board
pulls up (Pin and bank plan).

Floorplan
---------

``flow/floorplan.py`` places the block RAMs of the feature banks and the
lane multipliers before nextpnr places the rest. The 16 block RAMs of each
crossbar slice sit side by side in one block RAM row, two slices to a row, so
that the slice's multiplexers gather next to their memories and only the
lane outputs cross the die. The lanes take both ends of the three multiplier
rows, which leaves the middle of the die to the result path and control. The
SDRAM FIFOs sit at the ends of the rows next to their channel's pins, and the
Ethernet frame FIFOs in the row nearest the PHY. The section Floorplan of
Scoring datapath gives every site and the reason for it. Before placement
the flow also fixes each SDRAM capture flip-flop at the flip-flop site
nearest its pad (I/O timing, SDRAM read capture).

Flash layout and boot
---------------------

The flash holds an upgrade slot at 0x00_0000, the golden image at
0x40_0000, a confirmed-mark sector at 0x80_0000 and the jump table at
0xFF_FF00 (Edge-scoring engine specification, Flash map). ``make multiboot``
writes the factory image with the routed bitstream in both slots and checks
the jump table and the protected regions of the image it wrote.

At every configuration the device loads the upgrade slot when its head holds
a bitstream. While the head is blank it finds no image there and follows the
jump table to the golden image, which is the dual-boot behaviour that the
specification assumes (Flash map). The trial-boot watchdog then reads the mark
and the head:

#. A programmed mark, or a blank mark with a blank head, hands the flash to
   the host at once.
#. A blank mark with a programmed head is a trial boot. The watchdog counts
   2^28 oscillator cycles (about 111 s). If the host has not confirmed the
   image by then, the watchdog erases sector 0 of the slot and pulses
   PROGRAMN, so the next boot loads the golden image.

The image that ``make multiboot`` writes has a blank mark, so the first boot
after the flash is programmed is a trial of the copy in the slot. Confirm it
at the factory. Otherwise the watchdog erases the slot's head after about
111 s and the card runs the golden image from then on, which works as well
but reports head blank in FLASH_STATUS.

Field upgrade
-------------

Boards are shipped with release 1.0 and reach release 1.1 by an upgrade over
the Ethernet link, with FLASH requests (Host interface, Flash requests). The
golden image of release 1.0 is never rewritten in the field, so every failed or
interrupted upgrade returns the card to release 1.0.

You send the upgrade file of release 1.1, never its raw bitstream. The upgrade
file is the slot's content of the field flash image that ``make multiboot``
builds for release 1.1: it runs from slot address 0 to the last byte of the
image and carries ecpmulti's 256-byte pad and a BOOTADDR that points at the
golden image. You also keep that field image, because you compare the board
with it before you start. A release-1.0 bitstream placed by ecpmulti fills
2,315,083 bytes of its slot (36 sectors, 9,044 pages), and you can expect
release 1.1 to be about as large.

Upgrade from release 1.0 to 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Read IMAGE and FLASH_STATUS. IMAGE reads 0x10 on release 1.0.
   FLASH_STATUS bit 4 (ready) must be set. Bit 5 shows a trial that is still
   running, which you must confirm or let run out first.
#. Read the jump table (256 bytes at 0xFF_FF00) and the first 512 bytes of the
   golden image (0x40_0000) with FLASH READ requests and compare them with the
   field image. If any byte differs, stop and leave the card as it is. Such a
   card was not built with this flash map, and an upgrade cut after the first
   erase could leave it with no image to load.
#. Erase sector 0 of the slot. The card erases the mark sector first, then
   sector 0, and opens the upgrade.
#. Erase the other sectors that the upgrade file covers, 0x01_0000 up to the
   sector of its last byte.
#. Program every 256-byte page of the file from 0x200 on, in address order.
   Pad the last page with 0xFF.
#. Read those pages back and compare them with the file, for example by a
   CRC-32 over the whole body. On a difference, start again at step 3.
#. Program the two head pages, 0x000 and then 0x100. The first page is the
   pad and the second holds the preamble, so the slot holds a loadable image
   only from this step on.
#. Send REBOOT. The card pulses PROGRAMN about 0.4 ms after its response.
#. Wait until the card answers again, then read IMAGE and FLASH_STATUS as in
   the table below.
#. On release 1.1, run your acceptance test and write 0xC0FF_EE01 to CONFIRM
   within 60 s of the card's first answer. FLASH_STATUS then reads 0x50
   (bits 4 and 6), and the card loads release 1.1 at every later start.

Send one FLASH request at a time and give each a timeout of a few seconds.
Resend a request whose response is lost with the same sequence number. The
card answers it again without executing it twice. A link loss leaves the
upgrade open, so you can go on after reconnecting. A power cycle or board
reset closes it, and you start again at step 1.

============================  ======  ============  ====================================================
After the reboot              IMAGE   FLASH_STATUS  Meaning
============================  ======  ============  ====================================================
Release 1.1 on trial          0x111   0x20          Bit 5, trial. Every FLASH request but REBOOT is
                                                    refused with FLASH_TRIAL until you confirm
Release 1.1 confirmed         0x111   0x50          Bits 4 and 6. The upgrade is complete
Golden image of release 1.0   0x10    0x90          Bits 4 and 7, head blank at start-up. The upgrade
                                                    did not take, and the residual registers read zero
Golden image of release 1.0   0x10    0x20          Bit 5, trial, with the new head in the slot. Send
on trial                                            REBOOT once more (see below)
============================  ======  ============  ====================================================

Which image a PROGRAMN pulse loads is a property of the device that no
simulation here shows. The flash model loads from address 0, where the new
head now lies. If the device instead follows the BOOTADDR of the image that
runs, the REBOOT of step 8 loads the golden image from the release-1.0 copy in
the slot, and that golden image finds a blank mark and a written head, so it
starts a trial of its own. Send REBOOT once more in that case. The golden
image's BOOTADDR points at the slot, so release 1.1 then loads on trial. Do
not confirm while IMAGE reads 0x10, because the mark would then let release
1.1 load at every later start without a trial. Do not wait either, because
after about 111 s the golden image's watchdog erases the new head.

Fallback
~~~~~~~~

The card returns to the golden image of release 1.0 in these cases:

* The upgrade is cut before step 7, by a power loss or a reset. The head is
  still blank, so the device finds no image in the slot and follows the jump
  table to the golden image.
* Release 1.1 loads but is not confirmed within the watchdog period
  (2^28 oscillator cycles, about 111 s). This includes an image that never
  answers, for example one whose PLL_ETH does not lock, because the watchdog
  runs on the on-chip oscillator with its own SPI sequencer. It erases sector 0
  of the slot and pulses PROGRAMN, and the golden image loads.

You recognise a fallback by IMAGE 0x10 after the reboot, with FLASH_STATUS bit
7 set. The golden image arms no trial with the head blank, so it does not
reboot in a loop. Repeat the upgrade from step 1. The simulation of this
procedure, its cuts and the fallback is described in Verification, section
Field upgrade runs.

Bring-up
--------

Bring a new board up in this order:

#. **Clocks.** With the 25 MHz reference running and ``board_reset_n``
   released, both PLLs lock. The card answers no frame before PLL_ETH locks.
#. **Link.** Connect the PHY. Read ID (0x5DD3_0001) and IMAGE with a
   REG_READ frame. STATUS bit 3 shows the link up as the card's MDIO poll sees
   it, and bit 4 shows a running receive clock. MDIO_COMMAND and MDIO_DATA
   reach every PHY register.
#. **SDRAM.** After PLL_SDR locks, each channel initializes its SDRAM and
   trains its read capture with no request from you. STATUS bits 5 and 6 show
   each channel ready. SDRAM_A_TRIM and SDRAM_B_TRIM give the trim chosen, the
   trained beat offset and a training failure. A failure at every trim points
   to a board delay outside the range of the read-capture budget.
#. **Memory.** Write a few lines with MEM_WRITE, read them back with MEM_READ
   (one read outstanding at a time) and compare.
#. **A first pass.** Load the features, the edges and the tile table in the
   layout of Host interface, Memory formats. Set THRESHOLD, the histogram and
   region registers and TILE_COUNT, then send PASS_START. Flag frames follow,
   with a tile-end marker after each tile, and the pass-end frame carries the
   histogram and the counters. Compare them with the model
   (``model/sddmm``).

Building the image
------------------

The Tools and Building sections of the README list the tools and every make
target. The release runs used these versions:

==================  ==================================================
Tool                Version
==================  ==================================================
Yosys               0.69 (with ``read_slang`` built in)
nextpnr-ecp5        0.11.1, with the Project Trellis database it reads
Verilator           5.046
Icarus Verilog      13.0
Rumur               2025.02.02 (Debian package)
Python              3.11, with NumPy, pytest and docutils
==================  ==================================================

From a clean checkout, ``make ci`` runs the checks that every change must
pass, ``make pnr`` places and routes on the committed seed and writes the
bitstream, ``make multiboot`` writes the factory flash image, and
``make full`` rebuilds every long result from committed files. A repeated
place and route of one netlist on one seed gave the same routed design
(``runs/full-pnr-routed.md``); another nextpnr version can place
differently and give other clock figures.

Resources and timing
--------------------

The release record (Release 1.0) gives the utilization, the clock of every
seed, the worst path of each clock and the I/O margins of the release
commit, each with its run. The README's Status section gives the same
figures with the commit they come from.

Known issues
------------

The README keeps the one list of missed targets, failing tests and parts not
built, each with its reason. Read it before you build a board, because some
items (the I/O budgets marked assumed, the PLL behaviour that is not
confirmed) are board requirements that have not been confirmed on hardware.
