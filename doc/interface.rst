Host interface
==============

The card is controlled and fed over one gigabit Ethernet port. You send request
frames, and the card answers each one with a response frame carrying the same
sequence number. While a pass runs, the card also sends flag frames, which
carry the edges whose score reaches the threshold, a tile-end marker for every
tile and a pass-end frame with the histogram. Everything the card works on
lives in its SDRAM, which you fill with memory-write frames before a pass.

This document gives every frame, register and memory format you need to drive
the card, and the outcome wherever two requests can meet on one address or
resource. The pins are listed at the end.

Link framing
------------

Frames are Ethernet II frames with EtherType 0x88B5 (local experimental). The
card accepts a frame whose destination is its own address, 02:5D:D3:00:00:01,
or the broadcast address. Any other frame is dropped without a count. An
accepted frame with a bad FCS or RX_ER, under 64 bytes or over 1,518 bytes is
dropped and counted in FRAMES_BAD. The card sends its responses and flag
frames to the source address of the last request it accepted.

Multi-byte fields of headers and bodies are big-endian, records and histogram
bins included. Memory data is carried byte for byte: payload byte i of a
memory write lands at byte address base + i.

Every payload starts with an 8-byte header.

======  ======  ============================================================
Offset  Size    Field
======  ======  ============================================================
0       1       Version, always 1
1       1       Opcode
2       2       Sequence number
4       2       Body length in bytes (the frame may be padded beyond it)
6       2       Status (responses), zero in requests
8       n       Body
======  ======  ============================================================

A response has the request's opcode with bit 7 set and the request's sequence
number.

Requests
--------

=======  ===============  ==========================================================  ==========
Opcode   Name             Body                                                        Control
=======  ===============  ==========================================================  ==========
0x01     REG_WRITE        1 to 64 entries of (u16 address, u16 zero, u32 value)       yes
0x02     REG_READ         1 to 64 entries of (u16 address, u16 zero)                  yes
0x03     MEM_WRITE        u32 byte address, then 64 to 1,024 data bytes               no
0x04     MEM_READ         u32 byte address, u16 length (64 to 1,024), u16 zero        no
0x10     PASS_START       empty                                                       yes
0x11     PASS_STOP        empty                                                       yes
0x12     PASS_RESUME      u32 tile number k                                           yes
0x30     FLASH            u8 command, u8 zero, u16 length, u32 flash address,         yes
                          then the data of a program
=======  ===============  ==========================================================  ==========

Memory addresses and lengths are multiples of 64 (one line). A memory write or
read must lie below 0x800_0000 (128 MB).

Responses
~~~~~~~~~

=============  ===========================================================
Response to    Body
=============  ===========================================================
REG_WRITE      u16 number of entries written
REG_READ       one u32 value for each entry read
MEM_WRITE      u32 byte address of the write
MEM_READ       u32 byte address, then the data
PASS_START     u16 pass number, u16 run number, u8 pass state, u8 zero
PASS_STOP      as PASS_START
PASS_RESUME    as PASS_START
FLASH          u32 flash address, then the data of a read
=============  ===========================================================

A refused request (any status other than OK) gets a response with an empty
body, except that a REG_WRITE response always carries its entry count and a
pass response always carries the pass number, run number and state as they
stand.

When several checks fail, the status reported is the first in this order.
Memory requests: BAD_LENGTH, BAD_ALIGN, BAD_ADDRESS, MEMORY_NOT_READY,
REGION_BUSY (writes), READ_BUSY (reads). Pass requests: BAD_LENGTH,
BAD_STATE, MEMORY_NOT_READY, BAD_TILE.
Flash requests: BAD_OPCODE, BAD_LENGTH, BAD_ALIGN, BAD_ADDRESS, FLASH_TRIAL,
FLASH_PROTECTED, UPGRADE_CLOSED, FLASH_TIMEOUT.
Ahead of these, every request is checked for version 1 (BAD_VERSION), then
for a body length that fits the payload (BAD_LENGTH), then for a known opcode
(BAD_OPCODE). An unknown opcode whose body length exceeds the payload therefore
gets BAD_LENGTH.

Status codes:

=====  ================  ==================================================================
Code   Name              Meaning
=====  ================  ==================================================================
0      OK                Executed
1      BAD_VERSION       Version field is not 1; nothing executed
2      BAD_OPCODE        Unknown or reserved opcode
3      BAD_LENGTH        Body length outside the limits of the opcode
4      BAD_ALIGN         Memory address or length not a multiple of 64, or a FLASH address or
                         page crossing (Flash requests)
5      BAD_ADDRESS       Unmapped register, or memory beyond 128 MB
6      REGION_BUSY       Memory write overlaps a region of the running pass; nothing written
7      MEMORY_NOT_READY  SDRAM in reset, initializing or training, or PLL_SDR out of lock.
                         Nothing read; a write cut off by the reset may be partly written
8      BAD_STATE         Pass request not allowed in the current pass state
9      BAD_TILE          Resume tile beyond the tile count of the pass
10     READ_ONLY         Register write to a read-only register
11     FLASH_PROTECTED   Flash erase or program outside the upgrade slot; nothing written
12     UPGRADE_CLOSED    Flash erase or program against the upgrade order; nothing written
13     FLASH_TRIAL       Flash request during an unconfirmed trial boot; nothing done
14     FLASH_TIMEOUT     The flash stayed busy for 3.6 s; the upgrade is closed
15     READ_BUSY         Memory read while the data of an earlier read waits in the card;
                         nothing read
=====  ================  ==================================================================

A REG_WRITE executes its entries in order and stops at the first entry that
fails. The response then carries the failing status and the number of entries
written before it. The entries before the failing one keep their effect, and a
core reset written by one of them takes effect once the response has left. A
REG_READ with an unmapped address returns BAD_ADDRESS and no values.

Control requests and retries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Requests marked as control in the table are executed at most once for each
sequence number. The card keeps the sequence number and the whole response of
the last control request with version 1 that it answered, whatever its
status. A control request whose sequence number
equals that kept number is not executed again; the kept response is sent
again. You must therefore give every new control request a sequence number
other than the previous one, and keep at most one control request
outstanding. Number control requests from a counter of their own. A counter
shared with memory requests can wrap between two control requests (65,536
memory writes is one 64 MB load), and the second control request is then
answered from the first one's kept response and never executed. Resend it, unchanged, when its response does
not arrive within your timeout.

A core reset clears the kept number, so the first control request after a
core reset is always executed.

Memory writes and reads are not control requests. They are idempotent: a
duplicate is executed again and answered again. You may stream memory writes
at line rate with several outstanding and resend those whose response is lost.
This holds while flag frames fill the link as well. Their sequence numbers
only match responses to requests.

Keep at most one memory read outstanding: send the next MEM_READ only once
the response of the previous one has arrived. A read's 1 KiB response takes
as long on the wire as a 1 KiB write, so a second read in flight would let
the responses outrun the link. The card enforces this. It answers a MEM_READ
with READ_BUSY, and reads nothing, while the data response of an earlier
MEM_READ has not yet left its response queue. A read sent after the previous
read's response has arrived is never refused with READ_BUSY. A read sent
earlier is either refused or executed, depending on how long the earlier
response waited behind flag frames. Resend a refused read once the earlier
response is in.

The card executes requests in arrival order. A memory read that follows a
memory write to the same line returns the written data, because both pass
through the same per-channel request queue in order.

Flash requests
~~~~~~~~~~~~~~

A FLASH request works on the configuration flash. The flash map, the upgrade
order and the trial boot are given in the specification (Control and flash).
The request is answered once the flash has finished, which takes up to the
erase time of a sector. The card takes no other request in the meantime, so
send FLASH requests one at a time and give them a timeout of a few seconds.
FLASH is a control request, so a resent FLASH request with the same sequence
number gets the kept response and is not executed again.

=======  =======  ===========================  ===========================================
Command  Name     Length and address           Action
=======  =======  ===========================  ===========================================
1        ERASE    Length 0, address a          Erase the 64 KiB sector. Sector 0 of the
                  multiple of 65,536           slot erases the mark sector first
2        PROGRAM  4 to 256 bytes, a multiple   Program the data, which must lie in one
                  of 4, address a multiple     256-byte page. The body carries exactly
                  of 4                         the length in data bytes
3        READ     4 to 256 bytes, a multiple   Return the data from any address of the
                  of 4, address a multiple     flash
                  of 4
4        REBOOT   Length 0, address ignored    Pulse PROGRAMN about 0.4 ms after the
                                               response
=======  =======  ===========================  ===========================================

An erase or program outside the upgrade slot (0x00_0000 to 0x3F_FFFF) is
refused with FLASH_PROTECTED. An unknown command, or a non-zero second byte,
gives BAD_OPCODE. A length outside the command's limits or not a multiple of 4
gives BAD_LENGTH. An address that is not aligned for its command, or a PROGRAM
that crosses a 256-byte page, gives BAD_ALIGN. A request that reaches past
0xFF_FFFF gives BAD_ADDRESS.

Flash layout
~~~~~~~~~~~~

The factory image holds the same bitstream in the upgrade slot and in the
golden image, with the jump table at the end of the flash, as laid out in the
specification (Control and flash, Flash map). ``make multiboot`` builds it
and then runs ``tools/check_multiboot.py`` on the file it wrote. The check
reads the flash map from the specification and fails unless all of the
following hold:

* each bitstream starts 256 bytes into its region, names the LFE5U-85F in
  its header, carries the LFE5U-85F IDCODE and has its preamble inside the
  head
* the mark sector, the unused region and the jump-table sector are blank
  apart from the jump table
* the jump table decodes to a preamble, a control-register write and one
  JUMP whose SPI read starts at the golden image
* ecpunpack decodes both bitstreams, and the BOOTADDR of the upgrade image
  points at the golden image and that of the golden image at the upgrade slot

On the seed-2 bitstream of commit 9124734 (``runs/full-pnr-closure3.md``,
round 5) every item holds, and the preamble of both images is 0x11D bytes
into its region. With the golden image moved to 0x50_0000
(``make multiboot MULTIBOOT_GOLDEN=0x500000``) the check fails on the golden
image's place, the jump-table target and the upgrade image's BOOTADDR. ``tests/tools/test_check_multiboot.py`` runs it on
small synthetic images with one fault each.

The image format comes from the Project Trellis tools (ecpmulti, ecpunpack)
and their bitstream documentation. The ECP5 and ECP5-5G sysCONFIG Usage Guide
was not available, so the jump-table format, the place of the jump table and
the use of BOOTADDR on a PROGRAMN reboot are unconfirmed. Whether the device
reads the jump table and loads the golden image when the upgrade slot's head
is blank is a property of the device that no test here can show.

Pass control
------------

A pass scores every edge of the tiles listed in the tile table, in table
order. The configuration registers (threshold, histogram base and shift, table
base, tile count, region registers and the five residual registers from
RESIDUAL_CTRL to RESIDUAL_THR_HIGH) are copied when a PASS_START is
accepted. The pass, and every resume of it, uses that copy, so you can write
the registers of the next pass while one runs.

Pass states
~~~~~~~~~~~

=============  =====  =====================================================================
State          Code   Meaning
=============  =====  =====================================================================
IDLE           0      No pass since the last core reset
RUNNING        1      Tiles are being scored (including the drain of a stop in progress)
STOPPED        2      Stopped by PASS_STOP, flag queue flushed
INTERRUPTED    3      Stopped by a link loss or a stopped receive clock, flag queue flushed
DONE           4      Pass-end frame sent
FAILED         5      Stopped by an error; the error code is in STATUS
=============  =====  =====================================================================

Pass requests against each state:

============  =========================  ===========================  =========================================
State         PASS_START                 PASS_STOP                    PASS_RESUME k
============  =========================  ===========================  =========================================
IDLE          new pass, RUNNING          OK, no change                BAD_STATE
RUNNING       BAD_STATE                  drain and flush, STOPPED     BAD_STATE
STOPPED       new pass, RUNNING          OK, no change                RUNNING from tile k
INTERRUPTED   new pass, RUNNING          OK, becomes STOPPED          RUNNING from tile k
DONE          new pass, RUNNING          OK, no change                RUNNING from tile k (k = tile count: pass-end frame again)
FAILED        new pass, RUNNING          OK, no change                RUNNING from tile k
============  =========================  ===========================  =========================================

PASS_START and PASS_RESUME are refused with MEMORY_NOT_READY while either SDRAM
channel is not ready. PASS_START is refused with BAD_TILE when TILE_COUNT is 0
or over 4,096, and PASS_RESUME when k is greater than the tile count of the
pass.
The response to PASS_STOP is sent only after the flush, so no flag frame of the
stopped run follows it.

Run and pass numbers
~~~~~~~~~~~~~~~~~~~~

The pass number increments at every accepted PASS_START. The run number
increments at every accepted PASS_START and PASS_RESUME. Both are zero after a
core reset, so the first pass is pass 1 in run 1, and both wrap at 65,536.
Each response to a pass request returns them. Every flag frame and pass-end
frame carries both, and you must drop any frame whose run number is not the
one returned by your last accepted start or resume. A core reset discards
every frame not yet sent, so no frame from before the reset follows the
response to the next PASS_START.

Resume
~~~~~~

To recover after a link loss, read STATUS, find the first tile k whose end
marker you have not received, discard the records you hold of tiles k and
later, and send PASS_RESUME k. Take k only once STATUS shows a state other
than RUNNING, because frames of the running run keep arriving until then and
carry the run number you accept. The card reloads checkpoint k - 1 (zeros for
k = 0), loads the features of tile k and continues. To recover from a lost
flag frame, which you detect when a marker's record count differs from the
records you hold for that tile, send PASS_STOP and wait for its response.
Only then take k, discard the records of tiles k and later, and resume. Taking
k before the stop's response duplicates the records that arrive in between.

When k equals the tile count, the card reloads the last checkpoint and sends
the pass-end frame again without scoring. Use this when only the pass-end
frame was lost.

A resume from k > 0 is checked against checkpoint slot k - 1. The slot must
have been written by the current pass since its PASS_START, which is the case
exactly when the card has queued the marker of tile k - 1 in some run of this
pass, and it must hold the magic and the current pass number. A slot written
before a core reset, or by an earlier pass, always fails. A resume whose
checkpoint check fails is answered OK with state RUNNING, then goes to FAILED
with error code 2 and sends no frame. Take k from the markers you received,
as above, and the check passes.

A pass that fails on a tile table entry sends the markers of the tiles before
it before STATUS shows FAILED, and sends no pass-end frame. Once you have
corrected the entry, resume from the first tile whose marker you lack.

Flag frames
-----------

=======  =========  ==============================================================
Opcode   Name       Body
=======  =========  ==============================================================
0x40     FLAGS      u16 pass, u16 run, u16 record count n (0 to 128), u8 marker
                    present (0 or 1), u8 zero, n records of 8 bytes, then, with a
                    marker, u32 tile number and u32 record count of that tile
0x41     PASS_END   u16 pass, u16 run, u32 tile count, u32 edges scored,
                    u32 records flagged, u64 residual sum, 256 u32 histogram bins
=======  =========  ==============================================================

The header's sequence field of a flag or pass-end frame is the frame number
within the run. It is zero in the first frame after a start or resume and
increments by one for each frame. A gap shows a lost frame.

A record is a big-endian u64:

=======  ========================================================
Bits     Field
=======  ========================================================
63:54    Tile number modulo 1,024
53:44    Tile-local user index
43:34    Tile-local item index
33:12    Score, 22-bit two's complement
11:0     Spare field of the edge
=======  ========================================================

A frame ends at 128 records or at a tile-end marker, whichever comes first.
A marker that directly follows the 128th record goes into that frame.
The marker of tile k comes after every record of tile k. Records of tiles k + 1
and k + 2 may come before it, because the next tiles start while tile k
finishes. At most three tiles have records in flight, so the tile field
modulo 1,024 identifies the tile. The order of records within a tile is free.
Each record of a tile appears exactly once in a run.

The pass-end frame follows the marker of the last tile. Its histogram and
counters cover every tile of the pass. The residual sum is the total of
squared residuals of the pass, and zero while RESIDUAL_CTRL bit 1 is clear.

Registers
---------

Registers are 32 bits wide at byte addresses that are multiples of 4. Reserved
bits read as zero, and a read of CONTROL, CONFIRM or ECC_INJECT returns OK and
zero. A core reset sets every register to zero, except ID, IMAGE and LINK_POLL
(250 us, PHY address 0). This image is version 1.1 with residual scoring
(IMAGE reads 0x111). The golden image of release 1.0 reads 0x10. In
it RESIDUAL_CTRL (0x0DC) is unmapped, and the residual registers from 0x0E0
to 0x0F4 read as zero and ignore writes.
The counters from EDGES_SCORED to ECC_SLOW, RESIDUAL_SUM_LOW, the FLASH
registers and the trial boot bit of STATUS return the value that they had one
core clock cycle before the read. A read of RESIDUAL_SUM_LOW latches bits
63:32 of the same value, which RESIDUAL_SUM_HIGH returns until the next
RESIDUAL_SUM_LOW read. FLASH_STATUS bits 7:4 pass one more register in the
flash unit and return the value of two cycles before the read.

=======  ==================  ====  =========================================================
Address  Name                Type  Fields
=======  ==================  ====  =========================================================
0x000    ID                  RO    0x5DD3_0001
0x004    IMAGE               RO    7:4 major version, 3:0 minor version, 8 residual scoring
                                   present
0x008    STATUS              RO    2:0 pass state, 3 link up, 4 receive clock active,
                                   5 SDRAM A ready, 6 SDRAM B ready, 7 PLL_ETH locked,
                                   8 PLL_SDR locked, 9 trial boot (watchdog counting),
                                   15:12 pass error code
0x00C    PASS_INFO           RO    15:0 pass number, 31:16 run number
0x010    TILE_PROGRESS       RO    15:0 tiles whose markers are queued, 31:16 tile being fetched
0x014    CONTROL             WO    0 core reset, 1 SDRAM reset (self-clearing)
0x020    THRESHOLD           RW    21:0 flag threshold, signed
0x024    HIST_BASE           RW    21:0 histogram base, signed
0x028    HIST_SHIFT          RW    4:0 histogram shift, 0 to 21
0x02C    TABLE_BASE          RW    26:6 tile table address
0x030    TILE_COUNT          RW    12:0 tiles in the pass, 1 to 4,096
0x034    USER_BASE           RW    26:16 user feature region
0x038    USER_LIMIT          RW    26:16 end of the user feature region (exclusive)
0x03C    ITEM_BASE           RW    26:16 item feature region
0x040    ITEM_LIMIT          RW    26:16 end of the item feature region (exclusive)
0x044    EDGE_BASE           RW    26:6 edge region
0x048    EDGE_LIMIT          RW    26:6 end of the edge region (exclusive)
0x04C    CHECKPOINT_BASE     RW    26:11 checkpoint region (2 KiB a tile)
0x05C    RX_OVERFLOWS        RO    received frames dropped because the receive FIFO was full
0x060    EDGES_SCORED        RO    edges scored in this pass
0x064    RECORDS_FLAGGED     RO    records queued in this pass
0x068    FRAMES_BAD          RO    received frames dropped for any reason
0x06C    REQUESTS_REFUSED    RO    requests answered with a status other than OK
0x070    ECC_CORRECTED       RO    scrubs that repaired a single-bit error
0x074    ECC_UNCORRECTABLE   RO    scrubs that found an uncorrectable word
0x078    REPLAYS             RO    edges replayed after a poisoned read
0x07C    ECC_SLOW            RO    edges scored on the slow corrected path
0x080    SDRAM_A_TRIM        RW    4:0 capture phase trim in effect (chosen by training or
                                   the last written; every write sets it), 12:8 trained
                                   beat offset (RO), 16 start training (self-clearing),
                                   17 trained (RO), 18 training failed (RO)
0x084    SDRAM_B_TRIM        RW    as SDRAM_A_TRIM
0x0A0    MDIO_COMMAND        RW    4:0 register, 9:5 PHY address, 10 write, 31 start
0x0A4    MDIO_DATA           RW    15:0 data, 31 busy (RO)
0x0A8    LINK_POLL           RW    15:0 MDIO poll interval in microseconds,
                                   20:16 PHY address
0x0C0    FLASH_COMMAND       RO    last FLASH request: 7:0 command, 11:8 status, 31:16 length
0x0C4    FLASH_ADDRESS       RO    last FLASH request: flash address
0x0C8    FLASH_STATUS        RO    1:0 upgrade state (0 CLOSED, 1 OPEN, 2 HEAD), 4 ready,
                                   5 trial, 6 confirmed, 7 head blank at start-up
0x0CC    CONFIRM             WO    write 0xC0FF_EE01 to confirm a trial boot
0x0DC    RESIDUAL_CTRL       RW    0 residual flag enable, 1 residual sum enable
0x0E0    RESIDUAL_SHIFT      RW    2:0 shift code c, the score is shifted right by c + 4
0x0E4    RESIDUAL_SCALE      RW    17:0 scale, signed, 16 fraction bits
0x0E8    RESIDUAL_THR_LOW    RW    squared-residual flag threshold, bits 31:0
0x0EC    RESIDUAL_THR_HIGH   RW    3:0 squared-residual flag threshold, bits 35:32
0x0F0    RESIDUAL_SUM_LOW    RO    residual sum bits 31:0 (the read latches bits 63:32)
0x0F4    RESIDUAL_SUM_HIGH   RO    residual sum bits 63:32, as latched by the last
                                   RESIDUAL_SUM_LOW read
0x0F8    ECC_INJECT          WO    3:0 bank, 13:4 word address {copy, row} (13 buffer
                                   copy, 12:4 row), 14 side (1 = item), 22:16 bit
                                   (0 to 71), 31 start. Word w of vector v lies in
                                   bank (v + w) mod 16 at row (v div 16) x 8 + w
=======  ==================  ====  =========================================================

TILE_PROGRESS bits 15:0 count the tiles from tile 0 whose markers are queued,
so a resume from tile k starts the count at k. EDGES_SCORED and
RECORDS_FLAGGED restart at zero at a start. A resume from tile k loads them
from checkpoint k - 1 (zero for k = 0), and they count on from there. They
read zero from the resume until that checkpoint has been read.

The residual registers work as the specification's residual arithmetic
gives. With RESIDUAL_CTRL bit 0 set, an edge is also flagged when its squared
residual reaches the threshold. A record does not say which test flagged it:
you recompute the residual from its score and rating with the pass's
registers, and an edge whose score is below THRESHOLD was flagged by its
residual alone. RESIDUAL_SUM holds the folded total of the pass. It is zero
after a core reset and after an accepted PASS_START, is restored from
checkpoint k - 1 by a resume from tile k, and changes at each tile fold. Read
RESIDUAL_SUM_LOW first, because that read latches the high half that
RESIDUAL_SUM_HIGH returns. A core reset clears the latched half. The entries
of a REG_READ are read in order until the first unmapped one, so a
RESIDUAL_SUM_LOW entry ahead of an unmapped entry latches even though the
request returns BAD_ADDRESS and no values.

FLASH_STATUS bit 4 (ready) is set once the start-up read of the flash has
found no trial, or once a trial is confirmed. Bits 6 and 7 are valid while bit
4 or bit 5 is set. Bit 6 shows that this boot found the mark or wrote it. A
FLASH request sent before bit 4 or 5 is set waits for the start-up read, which
takes up to 4 ms. A CONFIRM write with another value, or outside a trial, has
no effect. A core reset clears FLASH_COMMAND, FLASH_ADDRESS and the upgrade
state but not the trial boot, which only a board reset restarts.

FRAMES_BAD counts every received frame that the card drops after its
destination and EtherType checks: a bad FCS, a length outside 64 to 1,518
bytes, RX_ER, or no room in the receive FIFO. RX_OVERFLOWS counts only the
good frames dropped for lack of room, which you must resend. Both are 32-bit
counters that wrap, and a core reset clears both. A frame that is cut short
by a stopped receive clock, or that arrives while a core reset clears the
FIFO, is counted in neither. The receive FIFO fills when the card's
responses need more of the link than your requests leave them, which the
rules under Control requests and retries prevent, or when the memory holds
off your writes for longer than the FIFO can cover (Ethernet unit, Receive
FIFO depth).

The four ECC counters (0x070 to 0x07C) keep counting from one core reset to
the next, and the specification gives what each one counts. A poisoned edge
is always scored correctly in the end, so ECC events change no record, marker
or histogram. Only a word that is still uncorrectable after its vector has
been refetched ends the pass, in FAILED with error code 3.

An ECC_INJECT write flips bit 22:16 of the stored word at {bank, word
address} of one side, through the side's scrubber. Up to eight injections
wait their turn, so the entries of one REG_WRITE frame can flip several bits
of one word, and a write that finds eight waiting is dropped. A block load
overwrites the word, so an injection only reaches a pass when it is written
after the target copy has been loaded and before the edges that read the word
start. The counts are then fixed when the word is read by one edge only. When
several edges read it, how many of them are poisoned before the repair, and
so REPLAYS, depends on timing, and so does the split between REPLAYS and
ECC_SLOW when many edges are poisoned at once.

A core reset requested through CONTROL takes effect after the response to the
REG_WRITE has left the transmit FIFO, so the response is never lost to the
reset it requests. A resend of that request after the reset is executed again,
which is harmless.

Memory formats
--------------

The card's SDRAM is one 128 MB byte address space. Address bit 6 selects the
channel, so consecutive 64-byte lines alternate between the two channels.
Words are little-endian.

You choose where the tile table, edges, features and checkpoints lie, through
the registers. A layout for the reference workload:

===================  ============  ===========  =====================================
Region               Base          Size         Contents
===================  ============  ===========  =====================================
Edges                0x000_0000    68 MiB       1,024 tiles of about 16,384 edges
Feature image 0      0x440_0000    5 MiB        64 user blocks, then 16 item blocks
Feature image 1      0x490_0000    5 MiB        the refreshed image
Tile table           0x4E0_0000    16 KiB       1,024 entries
Checkpoints          0x4F0_0000    2 MiB        1,024 slots
Training lines       0x7FF_FF80    128 bytes    reserved for read-capture training
===================  ============  ===========  =====================================

Each tile's edge list starts on a line, so the reference workload's 64 MiB of
edges needs about 30 KiB more for padding. The edge region above leaves
room for that.

The last two lines of the address space (one in each channel) are reserved for
read-capture training and are overwritten by it.

Edge
~~~~

An edge is a little-endian u32: bits 9:0 hold the tile-local user index, bits
19:10 the tile-local item index and bits 31:20 the spare field. The edges of a
tile may be in any order and a tile may hold any number of edges from 0 to
1,048,576.

Feature vector
~~~~~~~~~~~~~~

A feature vector is 64 signed bytes, element i at byte i. Block b of users
starts at USER_BASE + b x 65,536 and holds the 1,024 vectors of the block in
index order. Item blocks are laid out in the same way from ITEM_BASE. Unused
vectors of a short block may hold anything.

Tile table entry
~~~~~~~~~~~~~~~~

Each entry is 16 bytes, entry t at TABLE_BASE + 16 t.

======  ===========================================================
Word    Field
======  ===========================================================
0       Edge list byte address (bits 26:0, a multiple of 64)
1       Edge count (0 to 1,048,576)
2       15:0 user block, 31:16 item block
3       Zero
======  ===========================================================

A tile whose edge list lies outside [EDGE_BASE, EDGE_LIMIT), whose edge
address is not a multiple of 64, whose edge count is over 1,048,576, or whose
feature blocks lie outside their regions ends the pass in FAILED with error
code 1. A tile without edges needs only its address inside
[EDGE_BASE, EDGE_LIMIT].

Checkpoint slot
~~~~~~~~~~~~~~~

When tile k closes, the card writes checkpoint k at CHECKPOINT_BASE + 2,048 k.
It covers tiles 0 to k exactly. The card writes the first 1,088 bytes (17
lines) of the slot and leaves the rest untouched.

======  ======  ==============================================================
Offset  Size    Field
======  ======  ==============================================================
0       1024    256 histogram bins, u32 each
1024    4       Magic 0x5450_4B43
1028    2       Pass number
1030    2       Run number
1032    4       Tile number k
1036    4       Edges scored in tiles 0 to k
1040    4       Records flagged in tiles 0 to k
1044    4       Records of tile k
1048    8       Residual sum of tiles 0 to k (zero while the sum is off)
1056    32      Zero
======  ======  ==============================================================

A resume from tile k accepts slot k - 1 only if the current pass has written
it, as described under Resume.

Scoring and histogram
---------------------

The score of an edge is the exact dot product of its user's and its item's
vectors, a signed value from -1,040,384 to 1,048,576 held in 22 bits. An edge
is flagged when its score is greater than or equal to THRESHOLD, read as a
22-bit signed value. A threshold of -2,097,152 flags every edge.

The histogram bin of a score is (score - HIST_BASE) shifted right
arithmetically by HIST_SHIFT and clamped to 0 to 255. Every scored edge counts
once, flagged or not.

Pass error codes
----------------

=====  ====================================================================
Code   Cause
=====  ====================================================================
1      Tile table entry out of its regions
2      Checkpoint slot of a resume not written by this pass
3      Feature word still uncorrectable after its vector was refetched
4      SDRAM reset during the pass, by CONTROL or by a loss of PLL_SDR lock
=====  ====================================================================

STATUS bits 15:12 read zero in IDLE and DONE, and a start, a resume and a core
reset clear them. The code is set when the error is found, so it also shows
while the markers before a bad tile entry are sent (state RUNNING) and during
the drain to FAILED. A PASS_STOP or a link loss in that time ends the pass in
STOPPED or INTERRUPTED, and the code is kept there until the next start or
resume.

Where requests meet
-------------------

=============================================  ==================================================================
Case                                           Outcome
=============================================  ==================================================================
Memory write overlapping a region of the       REGION_BUSY, nothing written. The regions are the tile table,
running pass                                   the edge, user and item regions and the checkpoint region of the
                                               copied configuration, checked while the state is RUNNING.
Memory write outside those regions during      Executed. This is how you refresh the other feature image.
a pass
Memory write into the regions of a stopped,    Executed. A later resume of that pass scores the new data from
interrupted, done or failed pass               tile k on, so change those regions only before a new start.
Memory write or read while an SDRAM channel    MEMORY_NOT_READY, nothing done
is not ready
Two memory writes to one line                  The later one wins; they are executed in arrival order
Memory read of a line being written            Returns the data of the writes that arrived before the read
Memory read while the data response of an      READ_BUSY, nothing read, empty body. The earlier response is
earlier memory read waits in the card          sent as usual
Memory read sent after the previous read's     Never refused with READ_BUSY
response has arrived
Request arriving while the receive FIFO is     Dropped whole, never executed or answered, and counted in
full                                           FRAMES_BAD and RX_OVERFLOWS. Resend it as after a lost response
Retried control request (same sequence)        Kept response sent again, not executed
Retried memory write or read                   Executed again and answered again
Control request with a new sequence number     Executed, even if it repeats an earlier request
PASS_START, PASS_STOP, PASS_RESUME              See the table under Pass states
Register write during a pass                   Stored at once and read back; the running pass and its resumes
                                               keep the configuration copied at PASS_START
Histogram read during a pass                   Read checkpoint slot j with MEM_READ once marker j has arrived;
                                               it holds tiles 0 to j exactly. The live totals are not readable.
Flash request during a pass                    Executed. The pass goes on, but the card takes no
                                               other request until the FLASH response
Flash request during a trial boot              FLASH_TRIAL, except REBOOT. Write CONFIRM first
CONFIRM and the watchdog expiring together     The watchdog takes the one that reaches it first;
                                               after an expiry the card reboots unconfirmed
REBOOT while a request waits                   The requests behind it may be lost in the reboot
Link loss during a FLASH request               The request completes and its response is lost.
                                               The upgrade state is kept
Board reset during a FLASH request             The request may or may not take effect. The upgrade
                                               is closed, so start again with an erase of sector 0
Scrubber and loader on one bank port           The loader has priority; the scrubber waits for a free cycle.
                                               They touch the same word only for a refetch, which the sequencer
                                               waits for before it scrubs the word again.
Refetch and block load on one loader           The refetch line is requested before the next line of the block,
                                               even while the user loader is held back by its pacing. They write
                                               different copies.
ECC_INJECT while edges wait for scrubbing      The injection is performed before the next waiting edge is taken
Link loss during a pass                        INTERRUPTED. Frames in flight are lost; resume as above
Link loss in any other state                   No change of state
Core reset                                     Pass aborted, registers to defaults, SDRAM contents kept,
                                               state IDLE. No slot written before the reset passes a
                                               later resume's check
SDRAM reset during a pass                      FAILED with error code 4; memory contents undefined
PLL_SDR loss of lock during a pass             FAILED with error code 4 once the drain is done, whether or not
                                               the lock returns; memory contents undefined
Memory request in progress at an SDRAM reset   MEMORY_NOT_READY, also when PLL_SDR has lost lock and never
or a loss of PLL_SDR lock                      returns. Data of a read is never returned in part
Register or FLASH request while PLL_SDR is     Executed and answered as usual
out of lock
Any request while PLL_ETH is out of lock       Lost, with no response. The core reset at the return of the
                                               lock clears it from the receive FIFO; send it again
Loss of both PLLs                              As a core reset, then as an SDRAM reset. Memory contents
                                               undefined, so reload before the next pass (Clocks and resets,
                                               section Loss of lock)
=============================================  ==================================================================

Pins
----

Every top-level port is listed below with its pin, direction, bank and I/O
standard. The pin and bank plan document gives the reasons for the choices,
and the constraints file is generated from the same table.

.. include:: ports.rst
