Scoring datapath
================

The scoring datapath (``score_datapath``) holds both feature buffer sides,
both crossbars and the 12 lanes, which score each edge and form its squared
residual. It has no scheduling logic of its own. The issue unit tells it which
lane starts which edge and which bank word each side reads in every cycle, and
the datapath returns one result for every start, on the issue port that
started it, a fixed number of cycles later.

Structure
---------

Each side (``feature_side``, user and item) has 16 banks (``feature_bank``).
A bank holds 1,024 words of 72 bits: 64 data bits and 8 SECDED check bits.
Address bit 9 selects the buffer copy, so one copy holds 512 words in each
bank, and the 16 banks of a copy hold the 1,024 vectors of one block. Word w
of vector v sits in bank (v + w) mod 16 at row (v div 16) x 8 + w, and the
10-bit bank address is {copy, row}. Byte k of word w is element 8w + k of the
vector, byte 0 in bits 7:0.

Every bank is four DP16KD blocks in the 1024 x 18 true dual-port mode,
instantiated in ``feature_bank``, so a side uses 64 blocks. Block k holds
bits 18k to 18k + 17 of the word. Port A is the lane read port. Port B is
shared by the loader and the scrubber, and its address and data buses are
common to the 16 banks of the side. Both read ports use the block's own
output register (``REGMODE = "OUTREG"``), so a read word appears two clocks
after its command with no fabric register behind the block. Synthesis never
sets that mode when it infers a memory, which is why the blocks are
instantiated.

Whether OCE alone loads the output register while CE is low, or whether the
register needs CE as well, is not settled. The ECP5 and ECP5-5G Memory Usage
Guide was not available, and the other documents at hand do not say. The
banks are built so that both readings give the same output in every cycle.

=====  ==========================================  ============================
Pin    Port A (lane reads)                         Port B (loader, scrubber)
=====  ==========================================  ============================
CE     ``read_enable`` or ``read_enable`` delayed  ``port_enable`` or
       one cycle                                   ``port_enable`` delayed
OCE    ``read_enable`` delayed one cycle           ``port_enable`` delayed
WE     low                                         ``port_write`` and
                                                   ``port_enable``
=====  ==========================================  ============================

The output register therefore loads only in the cycle after an access, when
CE is high under either reading, and it holds its word otherwise. In the
cycle after the last access of a run, CE also makes the block read the row
on its address pins. That read is never loaded into the output register,
and WE is gated with the port enable so that it can never be a write. A
lane read of that kind can meet a port B write of the same row. The design
assumes that the device then leaves only the read word undefined and still
writes the row, as for any read that meets a write on the other port. The
word is never used, and the block model reports an undefined read only when
it reaches an output. The enables add 32 LUT4 and 32 flip-flops to a side
(see Resources and timing).

The crossbar (``lane_crossbar``) of each side selects one of the 16 bank words
for each lane. A lane that starts on vector v reads bank (v + j) mod 16 in its
j-th cycle, so each lane's select is loaded with bank v mod 16 and stepped
by one bank every cycle. The selected word is registered at the crossbar
output and again at the lane input. It never stalls. Two lanes that share a
read take the same bank word, which needs nothing special.

The crossbar is built as four bit slices (``crossbar_slice``), one for each
DP16KD column of the banks. Slice k reads block k of all 16 banks (bits 18k to
18k + 17 of the word) and drives the same 18 bits of every lane, so its mux
logic can sit beside its own 16 blocks and only its 12 outputs of 18 bits
travel to the lanes. Each slice keeps its own copy of the 12 lane selects,
as a 4-bit bank number that steps by one each cycle. Each 16-to-1 select of
one bit is built from the device's slice primitives and fills one logic tile:
eight LUT4 pick between two banks, and the PFUMX and two levels of L6MUX21
pick among four, eight and sixteen over the tile's own wiring. Written as
logic, the one-hot AND-OR select took eleven LUT4 and ten general nets for
every bit, and the whole design did not route. The select loads are decoded
one cycle ahead into registers in ``score_datapath``, because they reach all
eight slices.

Floorplan
---------

The block RAMs of the banks and the lane multipliers are placed by
``flow/floorplan.py``, which nextpnr runs before placement. The die has block
RAM rows at Y22, Y46, Y70 and Y82 and multiplier rows at Y10, Y34 and Y58, with
52 sites in each row. The 16 blocks of one crossbar slice take 16 adjacent
sites of one row. Each lane takes ten adjacent multipliers, which are five DSP
slices, with the ALU54B of each slice. A DSP block holds two slices, and a
slice holds two multipliers and one ALU54B, so a lane that starts on an even
site never shares an ALU54B with its neighbour.

=============================  ===========  ==========================
Group                          Row          Sites (from the left)
=============================  ===========  ==========================
User side, slices 0 and 1      Y46          4 to 19, 30 to 45
User side, slices 2 and 3      Y22          4 to 19, 30 to 45
Item side, slices 0 and 1      Y70          4 to 19, 30 to 45
Item side, slices 2 and 3      Y82          4 to 19, 30 to 45
Lanes 0 to 3                   Y10          0, 10, 32 and 42, ten each
Lanes 4 to 7                   Y34          0, 10, 32 and 42, ten each
Lanes 8 to 11                  Y58          0, 10, 32 and 42, ten each
Hub FIFOs, SDRAM channel A     Y46          0 to 3
Hub FIFOs, SDRAM channel B     Y46          48 to 51
Transmit frame FIFO            Y22          20 and 21
Receive frame FIFO             Y22          28 and 29
=============================  ===========  ==========================

Two slices share each block RAM row. With three slices in each of the two
rows next to the lanes, the crossbar logic filled the fabric around those
rows and the router could not clear the overuse there. The lanes sit at both
ends of the three multiplier rows, because with six lanes across the middle
row the lanes, the result path and the start delay line crowded the middle of
the die.

Inside a lane, the scale and square multipliers take the last of its slices
that begins a DSP block, and the four byte pairs take the other four slices.
The plain multipliers are kept out of the second slice of a block, because
nextpnr may set ``MULT18_5.CIBOUT_BYP`` there, which bypasses output
registers of that slice. Lanes 1 and 3 of each row share a block with their
left neighbour (sites 8 and 9, 40 and 41), and no two lanes share a slice.

The four block RAMs of each SDRAM channel's request and return FIFOs sit at
the end of row Y46 next to that channel's controller, channel A at the left
edge and channel B at the right. Left to the placer, the clk_sdr half of
channel B's request FIFO was placed at the left edge, so its commands crossed
the whole die to the controller within a clk_sdr cycle.

The frame FIFOs' block RAMs take the sites of row Y22, the row nearest the
RGMII pins at the top edge, that the crossbar slices leave free next to each
MAC. The logic of the small units is kept in regions, because the placer
otherwise pulled a LUT of the receive MAC or the receive FIFO's block RAM 35
columns and 40 rows away from the MAC next to busier neighbours, and clk_rx
missed its target on some seeds:

=====================================  ===========================
Units                                  Region (X, Y, inclusive)
=====================================  ===========================
Receive MAC                            76 to 100, 0 to 14
Transmit MAC                           28 to 52, 0 to 14
Receive frame FIFO                     60 to 100, 0 to 26
Transmit frame FIFO and arbiter        28 to 64, 0 to 26
Frame handler                          48 to 84, 0 to 32
Issue unit                             42 to 84, 36 to 66
Tile scheduler and result path         42 to 84, 4 to 94
Tile scheduler's edge queue            42 to 84, 36 to 70
Far reset stage of SDRAM channel A     2 to 12, 48 to 64
Far reset stage of SDRAM channel B     112 to 122, 28 to 48
=====================================  ===========================

The far stage of each channel's SDRAM reset sits beside that channel's busy
and reset copies, so that the reset reaches the channel over two clk_sdr
cycles, each of them short (clock and reset plan).

The scheduler, issue unit and result path share the middle column of the die
between the crossbar slices (X13 to X46 and X73 to X107), which they drive,
so that the edge queue and the issue window stay next to each other. The
issue unit keeps to the middle 31 rows of that column. Without that region
its loop from the started entries through the bank rings spread over 64 rows
on one seed of the release run of 615aa1f and missed clk_core. The
scheduler's edge queue keeps to the issue unit's rows and four rows below
them, so that its loop from the issue unit's ready signal through the decode
of the output slot back to the queue entries stays short. Spread over rows
Y52 to Y89 it missed clk_core by 0.032 ns on one seed of the release run of
91bf053 (run record Release run 4). The queue's cells also match the
scheduler's prefix; the script puts each cell in the region of its longest
matching prefix.

The column spans X42 to X84 and so overlaps the inner edges of the crossbar
slices, whose logic gathers at the block RAM rows. At X46 to X76 its rows
Y24 to Y64 were filled to 60 to 90% of their slices while the columns to the
right of it stayed almost empty, and one seed of the release run of 8560173
did not finish routing (run record Release run 3).

The placer places all other cells, including the crossbar logic, which
gathers next to the blocks that it reads. The script stops the run when an
expected block RAM or multiplier is missing, so a renamed instance cannot
drop the floorplan without notice.

Lanes
-----

A lane (``score_lane``) registers both words and its start at its input,
together with the issue port and the rating of its edge. It checks the
syndrome of both words, multiplies the eight signed byte pairs, adds them
and accumulates eight words into the exact 22-bit score. It compares the
score with the threshold (score >= threshold, both signed) and then forms the
squared residual of the edge. The score, its flag, the fault bits and the
square leave the lane together.

The lane uses ten MULT18X18D in five DSP slices. In four slices the two byte
multipliers feed the slice's ALU54B, which adds their products
(``lane_pair_alu``, opcode 0x205: X = MA, Y = MB, Z = 0). The fabric
registers the four pair sums and adds them to the score in the next stage.
The fifth slice
holds the scale multiplier and the square multiplier, and its ALU54B is
unused. Because the ALU54B takes the first level of the adder tree out of the
fabric, the lane is smaller with the residual step than the lane of release
1.0 without it (see Resources and timing).

The crossbar output registers sit beside the block RAM rows and the lanes sit
in the multiplier rows, so every lane word crosses the die. The lane input
register keeps that crossing free of logic. For the multipliers it is the
input register of each MULT18X18D (``REG_INPUTA_CLK`` and ``REG_INPUTB_CLK``
set to ``CLK0``), so the operands never leave the block. A fabric copy of
both words, loaded in the same cycle, feeds the syndrome check. The blocks
are instantiated in ``lane_multiplier``, because ``synth_ecp5`` maps a
multiply to a MULT18X18D without registers and never moves a register into
it. Only CLK0 is used, since nextpnr takes the timing of a registered
MULT18X18D from CLK0.

The DSP blocks need the settings below. nextpnr checks the first two when it
packs an ALU54B and cannot route the third otherwise. The others follow the
behaviour of the ALU54B measured on boards built with nextpnr.

==================================  ========================  ===========================================
Setting                             Value                     Reason
==================================  ========================  ===========================================
Byte multiplier product register    Pipeline register         nextpnr refuses the output register of a
                                                              multiplier that feeds an ALU54B
ALU54B A, B, SIGNEDIA, SIGNEDIB     ROA, ROB and SIGNEDP of   The chip wires them so, and nextpnr packs
                                    its two multipliers       the ALU54B only with these nets
ALU54B SIGNEDCIN, CIN, CFB          Open                      A constant on SIGNEDCIN cannot be routed
ALU54B output registers             CLK0, CE0, RST0           The pair sum is registered in the block
ALU54B outputs                      Fabric registers next     nextpnr has no timing for the ALU54B, so
                                                              only the wire to these registers is left
                                                              untimed
ALU54B ``REG_FLAG_CLK``             CLK0                      With NONE, nextpnr sets
                                                              ``MULT18_5.CIBOUT_BYP`` and output bits of
                                                              the block's second ALU54B are unregistered
ALU54B C and multiplier C inputs    The same constant zero    C[17:0] and C[44:27] of the ALU54B arrive
                                                              through the C inputs of the multipliers
Clock enables                       CE0 high everywhere       A DSP block has one CE0 line for both slices
Scale multiplier                    Input and output          Its product feeds the subtract in fabric
                                    registers
Square multiplier                   Input registers only      Its product goes to the lane's port
                                                              flip-flops
==================================  ========================  ===========================================

Note that the ALU54B model of the testbenches takes these settings and stops
the simulation on any other mode.

Residual step
~~~~~~~~~~~~~

The arithmetic is that of the specification's residual scoring. Once the
score is final, the lane loads bits 21:4 of it, the score shifted right by
four, into an 18-bit shifter, with the shift code c of ``residual_shift``.
The shifter shifts right arithmetically by one bit a cycle for c cycles and
then holds. The scale multiplier takes the shifter into its input register
in every cycle, and the product used is the one of the eighth cycle after the
load, when every code from 0 to 7 has finished, so the latency does not
depend on c. No saturation is needed before the multiplier, because the
shifted score lies in -65,024 to 65,536.

The product of the shifted score and ``residual_scale`` lies within plus or
minus 2^33, so bits 35:34 repeat bit 33, and the lane takes the scaled score
from bits 33:16. The rating minus the scaled score is a 19-bit difference of
at least -131,071, so only the upper limit of the 18-bit saturation can act.
On an overflow the lane uses -131,071 (0x20001) in place of 131,071. Both have
the same square, and bit 17 of an overflowing difference is already 1, which
saves a LUT. The result goes straight into the input registers of the square
multiplier, whose product is the 34-bit square.

The next edge of a lane can start eight cycles after the last, so the rating
and the port of an edge move through three registers: stage 1 at the start,
stage 2 with the last word and stage 3 with the late copy of the result. The
score, its flag and the fault bits are held twice for the same reason.

In the table, cycle 0 is the cycle in which the lane input register holds
word 0 of the edge.

=====  ==============================================================
Cycle  Lane step
=====  ==============================================================
0      Words in the input registers, rating and port in stage 1
1      Byte products in the multipliers' pipeline registers
2      Pair sums in the ALU54B output registers
3      Pair sums in fabric registers
4-11   Score plus the four pair sums of words 0 to 7, final in cycle 11
8      Rating and port in stage 2
11     Shifter holds score bits 21:4
12     Score, flag and fault bits held, shifting for c cycles
16     Late copy of the result, rating and port in stage 3
18     Shifter holds the score shifted right by c + 4
19     Shifted score in the scale multiplier's input register
20     Product in its output register, subtract and saturation
21     Residual in the square multiplier's input registers
22     Result and square in the port flip-flops
=====  ==============================================================

After the final score in cycle 11, the shifter takes seven cycles, because
the shift code reaches 7, the scale multiplier two, the square multiplier one
and the port flip-flops one. Release 1.0 delivered the result in cycle 12, so
the residual step adds ``RESIDUAL_CYCLES`` = 10 cycles (``sddmm_pkg``). The
subtract and saturation run from a DSP output register to DSP input
registers in one cycle.

Results
~~~~~~~

A lane drives one set of result outputs, with the issue port of its edge,
in its result cycle. All of them, the port included, are zero in every other
cycle, because the output flip-flops are cleared through their synchronous
reset, which costs no LUT. The datapath gathers each port with an AND-OR over
the 12 lanes, eight LUT4 a bit. A lane that drove a set of outputs for each
port needed only an OR (four LUT4 a bit), but it doubled the wires from the
lanes to the gather across the die: in the placement of that design the lanes'
nets took twice the wire length of release 1.0's.

========================  =====  ======  =============================================
Port of ``score_lane``    Dir    Bits    Use
========================  =====  ======  =============================================
``rst``                   in     1       Synchronous reset, active high
``start``                 in     1       Start of an edge, words follow from this cycle
``start_port``            in     1       Issue port of the edge, taken with ``start``
``rating``                in     12      Rating of the edge, taken with ``start``
``user_word``             in     72      User word, word 0 with ``start``
``item_word``             in     72      Item word, word 0 with ``start``
``threshold``             in     22      Flag threshold, signed
``residual_shift``        in     3       Shift code c
``residual_scale``        in     18      Scale, signed
``result_valid``          out    1       Result, 23 cycles after ``start``
``result_port``           out    1       Issue port of the result
``result_flagged``        out    1       Score >= threshold
``result_score``          out    22      Score
``user_fault``            out    1       A user word failed
``user_fault_word``       out    3       First failing user word
``item_fault``            out    1       An item word failed
``item_fault_word``       out    3       First failing item word
``result_square``         out    34      Squared residual
========================  =====  ======  =============================================

Every output bit is zero unless ``result_valid`` is high. ``threshold``, ``residual_shift`` and ``residual_scale`` must not change
while an edge is in the lane.

The entry of every start travels beside the lanes in a delay line of the start
bus, so a lane carries no entry of its own. The datapath captures the issue
port and the rating (entry bits 31:20) of each lane's edge in the cycle in
which it decodes the lane's start. It registers the residual inputs once
before they fan out to the lanes and the compare. A residual threshold of
2^34 or more is never reached by a square, so the compare uses bits 33:0 and
a registered enable that is clear for such a threshold. At the result, a
first register stage takes the OR of the lanes for each port. A second stage
compares the gathered square with the threshold, one compare for each port,
and sets ``result_flagged`` when the score flag is set or residual flagging
is enabled and the square reaches the threshold.

Timing
------

In the table, L is the latency from a start output to the first bank read
command of that edge. The issue unit gives L = 0 (the start and the word 0
read command are in the same cycle), and ``ISSUE_READ_LATENCY`` is set to
match. Every later word follows one cycle apart.

===============================================  =================
Step                                             Cycles
===============================================  =================
Start output to first bank read command          L
Bank read command to bank word register          3
Bank word register to crossbar output register   1
Crossbar output register to lane input register  1
Lane input register (word 0) to lane result      22
Lane result to gathered register                 1
Gathered register to result port register        1
Start output to result port                      L + 29
===============================================  =================

The bank read takes a command register placed beside the banks, the block
itself and the block's own output register. The lane takes 12 cycles up to
its score, as in release 1.0, and ``RESIDUAL_CYCLES`` more for the residual
step (Residual step). The gathered register holds the OR of the lanes, and
the result port register takes the residual compare.
Results of one port leave in start order, one per cycle at most, so the two
ports give at most two results a cycle.

Ports
-----

All ports are on ``clk_core``. Vectors of lanes, banks and ports are packed,
lowest index in the lowest bits.

===========================  =====  ======  ===========================================
Port                         Dir    Bits    Use
===========================  =====  ======  ===========================================
``rst``                      in     1       Synchronous reset, active high
``rst_next``                 in     1       Value of ``rst`` in the next cycle
``start_valid``              in     2       Start on issue port 0 and 1
``start_lane``               in     8       Lane of each start, 4 bits a port
``start_entry``              in     96      Entry of each start, 48 bits a port
``user_bank_read``           in     16      Read command for each user bank
``user_bank_addr``           in     160     {copy, row} for each user bank
``item_bank_read``           in     16      Read command for each item bank
``item_bank_addr``           in     160     {copy, row} for each item bank
``threshold``                in     22      Flag threshold, signed
``residual_shift``           in     3       Shift code c, the score is shifted right by
                                            c + 4
``residual_scale``           in     18      Scale, signed, 16 fraction bits
``residual_threshold``       in     36      Threshold on the squared residual, unsigned
``residual_flag_enable``     in     1       Residual flagging on
``*_load_valid``             in     1       Loader word valid, one port a side
``*_load_ready``             out    1       Loader word taken
``*_load_copy``              in     1       Buffer copy
``*_load_vector``            in     10      Vector index in the block
``*_load_word``              in     3       Word index in the vector
``*_load_data``              in     64      Eight elements, element 8w in bits 7:0
``*_scrub_valid``            in     1       Scrubber request valid, one port a side
``*_scrub_ready``            out    1       Scrubber request taken
``*_scrub_inject``           in     1       1 for an error injection, 0 for a scrub
``*_scrub_bank``             in     4       Bank
``*_scrub_addr``             in     10      {copy, row}
``*_scrub_mask``             in     72      Bits to flip by an injection
``*_scrub_done``             out    1       One-cycle pulse when the request is done
``*_scrub_status``           out    2       Word found clean (0), corrected (1) or uncorrectable (2)
``*_scrub_syndrome``         out    8       Syndrome of the word read
``*_scrub_data``             out    64      Corrected data of the word read, for the slow path
``result_valid``             out    2       Result on port 0 and 1
``result_poisoned``          out    2       A word of the edge had a non-zero syndrome
``result_flagged``           out    2       Score >= threshold, or residual flagging on
                                            and square >= residual threshold, not
                                            masked by poison
``result_score``             out    44      Score, 22 bits a port
``result_entry``             out    96      Entry of the start, 48 bits a port
``result_square``            out    68      Squared residual, 34 bits a port
``result_user_fault``        out    2       A user word of the edge failed
``result_user_bank``         out    8       Bank of the first failing user word
``result_user_addr``         out    20      {copy, row} of the first failing user word
``result_item_fault``        out    2       An item word of the edge failed
``result_item_bank``         out    8       Bank of the first failing item word
``result_item_addr``         out    20      {copy, row} of the first failing item word
===========================  =====  ======  ===========================================

The ``*`` stands for ``user`` or ``item``. The fault bank and address are only
meaningful when the matching fault bit is set. A poisoned result carries the
score of the words as they were read, and you must neither count nor flag it.
Every ready output is a flip-flop loaded from the next state of its side,
and from ``rst_next``, so it is low in every cycle in which ``rst`` is high,
the first one included. In the engine ``rst_next`` is the core reset ahead
of the datapath's reset copy.

``threshold`` and the four residual inputs are the pass copies of their
registers. They must hold while any edge of the pass is in the datapath. The
datapath registers the residual inputs once, so a new value reaches the lanes
and the compares one cycle after it reaches the ports, long before the first
start of a pass. ``result_square`` carries the square of a poisoned result as
well, and you must not add it.

Loader
------

The loader port takes one word a cycle. A word taken in cycle T is encoded in
cycle T + 1 and written through port B at the end of cycle T + 2. Loader words
normally go to the copy that no running tile reads. When a word of a running
copy is written again (a vector fetched again after a double error) and port A
reads the same address in the write cycle, the write waits a cycle and
``load_ready`` is low meanwhile, because the block leaves the read undefined
in that case.

Scrubber
--------

A request reads one word through port B, checks it and writes it back when
needed. A scrub (``scrub_inject`` low) writes the corrected word back only
after a single-bit error, including an error in a check bit. An uncorrectable
word is left as it is, and the vector must be loaded again. An injection
(``scrub_inject`` high) writes the word read XOR ``scrub_mask``, whatever the
status, and reports the status of the word before the injection. With
``scrub_done``, ``scrub_data`` holds the data of a scrubbed word after
correction, which the slow corrected path of the result path multiplies. Its
value after an uncorrectable word or an injection is of no use.

The loader has priority. ``scrub_ready`` is loaded a cycle ahead from
``scrub_valid`` and ``load_valid``, so a request is taken only when it was
already offered in the cycle before, no loader word was offered in that cycle
and none is in flight. A request therefore waits at least one cycle, even on
an idle side, and it waits for a gap while the loader offers a word in every
cycle. In the cycle in which ``scrub_ready`` is high, ``load_ready`` is low,
so a loader word that arrives in that cycle waits behind the request. Once a
request is taken the scrubber holds port B, and ``load_ready`` stays low
until the cycle in which ``scrub_done`` is high. Without a wait, that is the
seventh cycle after the one in which the request is taken: the read, a cycle
for the port B register after the block, the select of the bank, the
syndrome, the decode and the write-back. The write-back waits while port A
reads the same address in the same cycle. A lane read issued after
``scrub_done`` returns the written word. Only one request is in progress at a
time on each side.

SECDED code
-----------

The code is a (72,64) Hsiao code. Every column of the parity-check matrix has
odd weight, so a double error never looks like a single error, and every row
has the same weight (26 data bits), which keeps the XOR trees equal.

The column of data bit i is an 8-bit value whose bit j belongs to check bit
j. For i from 0 to 55 it is the i-th 8-bit value of weight 3 in ascending
numeric order. For i = 56 + k (k from 0 to 7) it is 0xFF XOR (0x07 rotated
left by k), a value of weight 5. Check bit j is stored in word bit 64 + j and
its own column is 1 << j. Check bit j is the XOR of every data bit whose
column has bit j set.

=====  ======================================
Bits   Columns (hex), lowest bit first
=====  ======================================
0      07 0B 0D 0E 13 15 16 19
8      1A 1C 23 25 26 29 2A 2C
16     31 32 34 38 43 45 46 49
24     4A 4C 51 52 54 58 61 62
32     64 68 70 83 85 86 89 8A
40     8C 91 92 94 98 A1 A2 A4
48     A8 B0 C1 C2 C4 C8 D0 E0
56     F8 F1 E3 C7 8F 1F 3E 7C
=====  ======================================

The syndrome is the stored check byte XOR the check byte computed from the
stored data. The lanes use the syndrome only. The scrubber decodes it:

================================  ============================================
Syndrome                          Outcome
================================  ============================================
Zero                              Clean
Equal to the column of data bit   Single error, that data bit is flipped
Equal to 1 << j                   Single error in check bit j, data correct
Any other value                   Uncorrectable (two or more bits)
================================  ============================================

Note that an all-zero word (zero data, zero check bits) is a valid codeword,
so a block that was never loaded reads as zero vectors and poisons nothing.
The copy hand-over must never let the lanes read a copy before its load.

The same code is written in Python as ``secded_encode64`` in
``tools/gen_datapath_case.py``. Examples: data 0 gives check 0x00, data bit 0
alone gives 0x07, data bit 63 alone gives 0x7C and all data bits set give
0x00.

Verification
------------

``tools/gen_datapath_case.py`` writes the test inputs into ``tests/cases``
from a small model of the buffers, so the testbenches hold no arithmetic of
their own. You regenerate them with ``python3 tools/gen_datapath_case.py``.

``tb_secded`` compares the encoder with 368 vectors of the Python code,
checks that every good word is clean, that every single-bit error of 368
words (26,496 cases) is corrected, and that every double-bit error of 12
words (30,672 cases) is detected.

``tb_score_datapath`` loads 768 vectors into both copies of both sides through
the loader ports and runs 1,279 edges. A small scheduler in the testbench
obeys the ring rules of the issue unit (two starts a cycle, shared reads,
round-robin lanes, random stalls) and drives the bank reads L cycles after
each start. Every result is compared with the model: entry, score, flag,
poison, fault location and latency. The stream uses all 12 lanes, all 16
banks and both copies of each side, shared reads, one-residue bursts, equal
indices in both copies, both ends of the score range and thresholds equal to
a score. Injected single, check-bit, multi-word and double errors must poison
the right edges and point at the first failing word, and scrubs must report
and repair them. During the main stream, zero-mask injections aim at the
word that a lane reads in the cycle after the request, loader rewrites aim at
words that lanes are reading, and a monitor fails the run if port A ever
reads an address that port B writes in the same cycle. At least one
write-back must wait for a lane read and at least one loader word must
stall. A reset in
mid-traffic must drop every result in flight, and the loader must take a word
in the first cycle after the reset.

Both testbenches run in Icarus (``iverilog -g2012``) and Verilator
(``--binary --timing``) and end with the line ``N passed, N failed``. The
scheduler parameter ``ISSUE_READ_LATENCY`` of the testbench must equal the
one of the design, and the runs with 0, 1 and 2 pass.

Give ``+dp16kd_ce_gates_oce`` to any testbench, or define
``DP16KD_CE_GATES_OCE``, to build the blocks so that the output register
loads only when CE and OCE are both high. ``tb_dp16kd`` checks the block
model in the behaviour it is given. In every run it also reads 400 random
cycles through the bank enables on two blocks, one of each behaviour, and
compares both with the word read two edges earlier. The same stream on the
former enables (CE on reads, OCE high) must give different words in the two
behaviours, or the comparison could not fail.

The runs below were made in Icarus on commit 1c3a5f9 with the enables above.

============================================  ===============  ====================
Run                                           Register loads   Result
============================================  ===============  ====================
``tb_dp16kd``                                 on OCE alone     858 passed, 0 failed
``tb_dp16kd +dp16kd_ce_gates_oce``            on CE and OCE    858 passed, 0 failed
``tb_score_datapath``                         on OCE alone     7,474 passed,
                                                               0 failed
``tb_score_datapath +dp16kd_ce_gates_oce``    on CE and OCE    7,474 passed,
                                                               0 failed
The same, with the former enables             on CE and OCE    5,911 passed,
                                                               1,563 failed
============================================  ===============  ====================

Resources and timing
--------------------

The out-of-context runs at 100 MHz on the LFE5U-85F, speed grade 7, with
registered inputs and outputs, give the following figures. The rows other
than the lane come from the run record of the out-of-context datapath runs,
which also holds the commands.

=====================  ==========  =========  ======  ==========  ==========================
Unit                   LUT4        FF         DP16KD  MULT18X18D  Fmax, seeds 1 to 3 (MHz)
=====================  ==========  =========  ======  ==========  ==========================
Lane                   300 + 42    531        0       10 and 4    130.4 (seed 1 only)
                       CCU2C                          ALU54B
Crossbar slice         1,800       264        0       0           283.2, 278.9, 268.5
Crossbar, one side     7,200       1,056      0       0           250.9, 263.7, 261.6
Feature side           1,716       634        64      0           122.0, 123.2, 129.2
=====================  ==========  =========  ======  ==========  ==========================

The lane row is that of release 1.1, from ``UNITS=score_lane SEED=1
flow/ooc.sh``. Seeds 2 and 3 were not run. The worst path (7.67 ns, of which
4.51 ns routing) runs from a fabric register of the pair sums through the sum
of the four pair sums and the accumulator to the shifter. nextpnr has no
timing for the ALU54B and leaves the wires from its outputs to the pair sum
registers untimed. Without those registers the sum of the pair sums was not
timed at all, and the run gave 168.9 MHz. The lane of release 1.0 gave
324 + 50 CCU2C, 285 FF and 183.8, 182.8 and 176.8 MHz.

The static placer of nextpnr leaves a cell of an ALU54B cluster without a
site and stops on an assertion after placement. The out-of-context run of the
lane therefore binds the lane's DSP cells before placement, in the order the
floorplan uses (``flow/ooc/score_lane_ooc_place.py``), as the floorplan does
in the full design.

Synthesis of the datapath alone (``flow/synth.sh`` with ``TOP=score_datapath``)
gives the lanes and the datapath's own logic below, each CCU2C counted as two
LUT4. The selection of the lane outputs lies in the datapath's own logic and
counts with the lanes.

=========================  ==================  ==================  ===========
Unit                       Release 1.0 (LUT4)  Release 1.1 (LUT4)  Growth
=========================  ==================  ==================  ===========
12 lanes                   5,076               4,632               -444
Datapath's own logic       799                 968                 +169
Together                   5,875               5,600               -275
=========================  ==================  ==================  ===========

The flip-flops grow from 3,420 to 6,372 in the lanes and from 2,100 to 3,476
in the datapath's own logic. Most of them are the port flip-flops of the
lanes, the held copies of the results and the longer start bus delay.

The feature side row was taken again for the bank enables, with
``UNITS=feature_side SEED=N flow/ooc.sh`` on commit 1c3a5f9 with the enables
applied. The same command on the former enables gave 1,684 LUT4, 602 FF and
120.5, 118.9 and 118.2 MHz, the figures of the run record.

One crossbar side takes 7,200 LUT4 (eight for every select of one bit) plus
the PFUMX and L6MUX21 cells of each tile, against the 7,800 that the
architecture's risk note estimated. How the whole design places and routes
is in the run record of the full place and route.
