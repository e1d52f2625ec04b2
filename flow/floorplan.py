# Floorplan of the scoring datapath on the LFE5U-85F, run by nextpnr before
# placement (--pre-place flow/floorplan.py).
#
# The die has block RAM rows at Y22, Y46, Y70 and Y82 and multiplier rows at
# Y10, Y34 and Y58, 52 sites each. A feature bank is four block RAMs, each
# holding 18 bits of the 72-bit word, and slice k of a crossbar side only
# reads block RAM k of the 16 banks (crossbar_slice). So the 16 block RAMs of
# one slice are placed side by side, and the slice's mux logic gathers next
# to them; only its 12 lane outputs of 18 bits cross the die. Each lane takes
# ten adjacent multipliers, five DSP slices, and the ALU54B of each slice
# whose two byte multipliers it adds.
#
# The SDRAM hub's and the Ethernet frame FIFOs' block RAMs are placed next
# to their controllers and MACs, and the logic of the small Ethernet units is
# kept in regions near the RGMII pins. Everything else is left to the placer.
# The script fails when a cell it expects is missing or a site is not valid,
# so a renamed instance cannot silently drop the floorplan.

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
# result path and the control logic. A DSP slice is two multiplier sites and
# one ALU54B, and a block two slices, so every first site is even and no two
# lanes share an ALU54B. Lanes 1 and 3 of a row share a block with their
# left neighbour.
LANE_SITES = {lane: ((10, 34, 58)[lane // 4], (0, 10, 32, 42)[lane % 4]) for lane in range(12)}

# (SDRAM channel, FIFO) -> (block RAM row, first site index, block RAMs).
# Each channel's request FIFO sits at the end of row Y46 next to that
# channel's controller (channel A at the left edge of the die, channel B at
# the right), so that its read data stays next to the controller and only
# the core-side write data crosses to the hub. The return FIFO takes the same
# end of row Y70, the nearest row with free sites at the edges. Both read
# through the blocks' output registers, four blocks each.
CHANNEL_FIFO_SITES = {
    (0, "request"): (46, 0, 4),
    (0, "return"): (70, 0, 4),
    (1, "request"): (46, 48, 4),
    (1, "return"): (70, 48, 4),
}

# Ethernet frame FIFO -> (block RAM row, sites). Row Y22 is the row nearest
# the RGMII pins at the top edge, and these are its sites left free by the
# crossbar slices nearest each MAC.
ETH_FIFO_SITES = {"rx": (22, (28, 29)), "tx": (22, (20, 21))}

# Regions (x0, y0, x1, y1, inclusive) for the logic of small units, so that
# the placer cannot pull them across the die after busier neighbours.
REGIONS = [
    # The receive MAC stays at its pins (top edge, X71 to X80)
    ("rx_mac", (64, 0, 87, 14), ("u_engine.u_rgmii_rx.",)),
    # The transmit MAC stays at its pins (top edge, X51 to X56)
    ("tx_mac", (42, 0, 65, 14), ("u_engine.u_rgmii_tx.",)),
    # The receive FIFO spans its MAC and its block RAMs at X69 to X71, Y22
    ("rx_fifo", (60, 0, 100, 26), ("u_engine.u_rx_fifo.",)),
    # The transmit FIFO and arbiter span their MAC and the block RAMs at X49 and X51
    ("tx_fifo", (28, 0, 64, 26), ("u_engine.u_tx_fifo.", "u_engine.u_tx_arbiter.")),
    # The handler sits between the two FIFOs
    ("handler", (48, 0, 84, 32), ("u_engine.u_handler.",)),
    # The issue unit keeps to the middle rows of the column, so that its loop
    # from the started entries through the bank rings spans about 30 rows and
    # not the whole column
    ("issue", (42, 36, 84, 66), ("u_engine.u_issue.",)),
    # The scheduler and result path stay in the middle column, between the
    # crossbar slices (X13 to X46 and X73 to X107) they drive. The column
    # overlaps the slices' inner edges, because at X46 to X76 its middle
    # rows were too full to route on one seed.
    ("scoring_control", (42, 4, 84, 94), ("u_engine.u_scheduler.", "u_engine.u_result.")),
    # The scheduler's edge queue keeps to the issue unit's rows and a few
    # below them, because its loop from the issue unit's ready signal through
    # the decode of the output slot back to the queue entries missed clk_core
    # by 0.03 ns on one seed when the queue could spread over the whole
    # column. Its cells also match the scheduler's prefix; a cell goes to the
    # region of its longest matching prefix.
    ("edge_queue", (42, 36, 84, 70), ("u_engine.u_scheduler.queue.",)),
    # The far stage of each channel's SDRAM reset sits beside the channel's
    # busy copies and reset copies (channel A at X2 to X23, Y40 to Y92,
    # channel B at X108 to X124, Y8 to Y80), so the reset takes two clk_sdr
    # cycles from reset_ctrl to the channel
    ("sdr_reset_a", (2, 48, 12, 64), ("u_engine.u_rst_sdr_far_a.",)),
    ("sdr_reset_b", (112, 28, 122, 48), ("u_engine.u_rst_sdr_far_b.",)),
    # Each channel's marker line and its entry register stay beside the beat
    # logic and the return FIFO at the lower rows, so that only the
    # registered new marker crosses from the command side
    ("marker_line_a", (2, 58, 18, 88), ("u_engine.g_channel[0].u_ctrl.marks",
                                       "u_engine.g_channel[0].u_ctrl.entry_mark")),
    ("marker_line_b", (108, 58, 124, 88), ("u_engine.g_channel[1].u_ctrl.marks",
                                          "u_engine.g_channel[1].u_ctrl.entry_mark")),
]
LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")

BANK_RAM = re.compile(r"^u_engine\.u_datapath\.(user|item)_side\.g_bank\[(\d+)\]\.bank\.g_slice\[(\d)\]\.memory$")
FIFO_RAM = re.compile(r"^u_engine\.u_hub\.channel_fifo\[(\d)\]\.(request|return)_fifo\.")
ETH_RAM = re.compile(r"^u_engine\.u_(rx|tx)_fifo\.")
LANE_DSP = re.compile(r"^u_engine\.u_datapath\.g_lane\[(\d+)\]\.lane\.")
LANE_PAIR = re.compile(r"^u_engine\.u_datapath\.g_lane\[(\d+)\]\.lane\.g_pair\[(\d)\]\.pair\."
                       r"(?:g_byte\[(\d)\]\.multiplier\.multiplier|adder)$")
LANE_PLAIN = re.compile(r"^u_engine\.u_datapath\.g_lane\[(\d+)\]\.lane\.(scale|square)_multiplier\.multiplier$")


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
    eth_rams = defaultdict(list)
    pair_cells = {}
    plain_cells = {}
    lane_dsp_cells = 0
    region_cells = defaultdict(list)
    for name, cell in ctx.cells:
        if cell.type in LOGIC_TYPES:
            matches = [(len(prefix), region) for region, _, prefixes in REGIONS
                       for prefix in prefixes if name.startswith(prefix)]
            if matches:
                region_cells[max(matches)[1]].append(name)
        if cell.type == "DP16KD":
            match = ETH_RAM.match(name)
            if match:
                eth_rams[match.group(1)].append(cell)
            match = BANK_RAM.match(name)
            if match:
                rams[(match.group(1), int(match.group(3)), int(match.group(2)))] = cell
            match = FIFO_RAM.match(name)
            if match:
                fifo_rams[(int(match.group(1)), match.group(2))].append(cell)
        elif cell.type in ("MULT18X18D", "ALU54B"):
            if LANE_DSP.match(name):
                lane_dsp_cells += 1
            match = LANE_PAIR.match(name)
            if match:
                role = "adder" if match.group(3) is None else int(match.group(3))
                pair_cells[(int(match.group(1)), int(match.group(2)), role)] = cell
            match = LANE_PLAIN.match(name)
            if match:
                plain_cells[(int(match.group(1)), match.group(2))] = cell

    ram_rows = sites("DP16KD")
    mult_rows = sites("MULT18X18D")
    alu_rows = sites("ALU54B")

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
    for (channel, fifo), (row, first, count) in sorted(CHANNEL_FIFO_SITES.items()):
        cells = sorted(fifo_rams.get((channel, fifo), []), key=lambda cell: cell.name)
        if len(cells) != count:
            fail("SDRAM channel %d has %d %s FIFO block RAMs, expected %d"
                 % (channel, len(cells), fifo, count))
        for index, cell in enumerate(cells):
            place(cell, ram_rows[row][first + index])
            placed_fifo_rams += 1
    if sorted(fifo_rams) != sorted(CHANNEL_FIFO_SITES):
        fail("hub FIFO block RAMs found for %s" % sorted(fifo_rams))

    # Place the scale and square multipliers of each lane in the last of its
    # slices that begins a DSP block, and its byte pairs in the other four.
    # A plain multiplier at the second slice of a block is avoided, because
    # nextpnr may set MULT18_5.CIBOUT_BYP there and bypass its output register.
    placed_mults = 0
    placed_alus = 0
    for lane, (row, first) in sorted(LANE_SITES.items()):
        if first % 2:
            fail("lane %d starts at site %d, not on a DSP slice boundary" % (lane, first))
        slices = [first // 2 + index for index in range(5)]
        plain = max(slice_index for slice_index in slices if slice_index % 2 == 0)
        pairs = [slice_index for slice_index in slices if slice_index != plain]
        for kind, offset in (("scale", 0), ("square", 1)):
            cell = plain_cells.get((lane, kind))
            if cell is None:
                fail("lane %d has no %s multiplier" % (lane, kind))
            place(cell, mult_rows[row][2 * plain + offset])
            placed_mults += 1
        for pair, slice_index in enumerate(pairs):
            for role, bel in ((0, mult_rows[row][2 * slice_index]), (1, mult_rows[row][2 * slice_index + 1]),
                              ("adder", alu_rows[row][slice_index])):
                cell = pair_cells.get((lane, pair, role))
                if cell is None:
                    fail("lane %d has no %s in byte pair %d" % (lane, "ALU54B" if role == "adder" else
                                                                   "multiplier %d" % role, pair))
                place(cell, bel)
                if role == "adder":
                    placed_alus += 1
                else:
                    placed_mults += 1
    if placed_mults + placed_alus != lane_dsp_cells:
        fail("%d lane DSP cells found, %d placed" % (lane_dsp_cells, placed_mults + placed_alus))

    placed_eth_rams = 0
    for fifo, (row, indices) in sorted(ETH_FIFO_SITES.items()):
        cells = sorted(eth_rams.get(fifo, []), key=lambda cell: cell.name)
        if len(cells) != len(indices):
            fail("%s frame FIFO has %d block RAMs, expected %d" % (fifo, len(cells), len(indices)))
        for index, cell in zip(indices, cells):
            place(cell, ram_rows[row][index])
            placed_eth_rams += 1

    constrained = 0
    for region, (x0, y0, x1, y1), prefixes in REGIONS:
        if not region_cells[region]:
            fail("no logic cell found for region %s (%s)" % (region, ", ".join(prefixes)))
        ctx.createRectangularRegion(region, x0, y0, x1, y1)
        for name in region_cells[region]:
            ctx.constrainCellToRegion(name, region)
        constrained += len(region_cells[region])

    print("floorplan: placed %d feature-bank block RAMs, %d hub FIFO block RAMs, %d frame FIFO block RAMs, "
          "%d lane multipliers and %d lane ALU54B, and kept %d logic cells in %d regions"
          % (placed_rams, placed_fifo_rams, placed_eth_rams, placed_mults, placed_alus, constrained,
             len(REGIONS)))


main()
