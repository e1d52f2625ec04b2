# Floorplan of the scoring datapath on the LFE5U-85F, run by nextpnr before
# placement (--pre-place flow/floorplan.py).
#
# The die has block RAM rows at Y22, Y46, Y70 and Y82 and multiplier rows at
# Y10, Y34 and Y58, 52 sites each. A feature bank is four block RAMs, each
# holding 18 bits of the 72-bit word, and slice k of a crossbar side only
# reads block RAM k of the 16 banks (crossbar_slice). So the 16 block RAMs of
# one slice are placed side by side, and the slice's mux logic gathers next
# to them; only its 12 lane outputs of 18 bits cross the die. Each lane takes
# eight adjacent multipliers.
#
# Everything else is left to the placer. The script fails when a cell it
# expects is missing or a site is not valid, so a renamed instance cannot
# silently drop the floorplan.

import re
import sys
from collections import defaultdict

# (side, slice) -> (block RAM row, first site index in that row). Two slices
# share each row, so that no row carries more crossbar logic than the
# routing next to it can take.
SLICE_SITES = {
    ("user", 0): (46, 4),
    ("user", 1): (46, 30),
    ("user", 2): (22, 4),
    ("user", 3): (22, 30),
    ("item", 0): (70, 4),
    ("item", 1): (70, 30),
    ("item", 2): (82, 4),
    ("item", 3): (82, 30),
}

# lane -> (multiplier row, first site index in that row). Four lanes in each
# multiplier row, two at each end, leave the middle of the die to the
# result path and the control logic.
LANE_SITES = {lane: ((10, 34, 58)[lane // 4], (0, 8, 36, 44)[lane % 4]) for lane in range(12)}

# SDRAM channel -> (block RAM row, first site index). The four block RAMs of
# a channel's request and return FIFOs sit at the end of row Y46 next to that
# channel's controller (channel A at the left edge of the die, channel B at
# the right), so that the controller-side half of each FIFO and its read data
# stay next to the controller and only the core-side write data crosses to
# the hub.
CHANNEL_FIFO_SITES = {0: (46, 0), 1: (46, 48)}
CHANNEL_FIFO_RAMS = 4

BANK_RAM = re.compile(r"^u_engine\.u_datapath\.(user|item)_side\.g_bank\[(\d+)\]\.bank\.g_slice\[(\d)\]\.memory$")
FIFO_RAM = re.compile(r"^u_engine\.u_hub\.channel_fifo\[(\d)\]\.(request|return)_fifo\.memory\.")
LANE_MULT = re.compile(r"^u_engine\.u_datapath\.g_lane\[(\d+)\]\.lane\.")


def fail(message):
    sys.stderr.write("floorplan: " + message + "\n")
    raise SystemExit(1)


def sites(bel_type):
    rows = defaultdict(list)
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == bel_type:
            loc = ctx.getBelLocation(bel)
            rows[loc.y].append((loc.x, loc.z, bel))
    return {y: [bel for _, _, bel in sorted(entries)] for y, entries in rows.items()}


def place(cell, bel):
    if not ctx.checkBelAvail(bel):
        fail("site %s for %s is taken" % (bel, cell.name))
    ctx.bindBel(bel, cell, STRENGTH_USER)
    if not ctx.isBelLocationValid(bel, False):
        fail("site %s is not valid for %s" % (bel, cell.name))


def main():
    rams = {}
    fifo_rams = defaultdict(list)
    mults = defaultdict(list)
    for name, cell in ctx.cells:
        if cell.type == "DP16KD":
            match = BANK_RAM.match(name)
            if match:
                rams[(match.group(1), int(match.group(3)), int(match.group(2)))] = cell
            match = FIFO_RAM.match(name)
            if match:
                fifo_rams[int(match.group(1))].append(cell)
        elif cell.type == "MULT18X18D":
            match = LANE_MULT.match(name)
            if match:
                mults[int(match.group(1))].append(cell)

    ram_rows = sites("DP16KD")
    mult_rows = sites("MULT18X18D")

    placed_rams = 0
    for (side, slice_index), (row, first) in sorted(SLICE_SITES.items()):
        for bank in range(16):
            cell = rams.get((side, slice_index, bank))
            if cell is None:
                fail("no block RAM for %s side, slice %d, bank %d" % (side, slice_index, bank))
            place(cell, ram_rows[row][first + bank])
            placed_rams += 1
    if placed_rams != len(rams):
        fail("%d feature-bank block RAMs found, %d placed" % (len(rams), placed_rams))

    placed_fifo_rams = 0
    for channel, (row, first) in sorted(CHANNEL_FIFO_SITES.items()):
        cells = sorted(fifo_rams.get(channel, []), key=lambda cell: cell.name)
        if len(cells) != CHANNEL_FIFO_RAMS:
            fail("SDRAM channel %d has %d FIFO block RAMs, expected %d"
                 % (channel, len(cells), CHANNEL_FIFO_RAMS))
        for index, cell in enumerate(cells):
            place(cell, ram_rows[row][first + index])
            placed_fifo_rams += 1
    if sorted(fifo_rams) != sorted(CHANNEL_FIFO_SITES):
        fail("hub FIFO block RAMs found for channels %s" % sorted(fifo_rams))

    placed_mults = 0
    for lane, (row, first) in sorted(LANE_SITES.items()):
        cells = sorted(mults.get(lane, []), key=lambda cell: cell.name)
        if len(cells) != 8:
            fail("lane %d has %d multipliers, expected 8" % (lane, len(cells)))
        for index, cell in enumerate(cells):
            place(cell, mult_rows[row][first + index])
            placed_mults += 1

    print("floorplan: placed %d feature-bank block RAMs, %d hub FIFO block RAMs and %d lane multipliers"
          % (placed_rams, placed_fifo_rams, placed_mults))


main()
