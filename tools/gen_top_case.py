#!/usr/bin/env python3
"""Write the top-level testbench case: frame image, host script and expected pass."""

from __future__ import annotations

import argparse
import json
from dataclasses import astuple
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from sddmm import codec  # noqa: E402
from sddmm import ecc  # noqa: E402
from sddmm import formats as f  # noqa: E402
from sddmm import reference  # noqa: E402
from sddmm import secded  # noqa: E402
from sddmm import workload  # noqa: E402

# Card memory layout of the case
EDGE_BASE = 0x000_0000
EDGE_LIMIT = 0x040_0000
USER_BASE = 0x440_0000
ITEM_BASE = 0x460_0000
REFRESH_BASE = 0x490_0000
TABLE_BASE = 0x4E0_0000
CHECKPOINT_BASE = 0x4F0_0000

# Pass registers: about one edge in ten of random vectors is flagged
THRESHOLD = 56_000
HIST_BASE = -262_144
HIST_SHIFT = 11

# Host timing, in microseconds
RESPONSE_TIMEOUT = 300
PASS_TIMEOUT = 20_000
READY_TIMEOUT = 2_000
RETRIES = 3

SHARED_ITEM = 37
BOUNDARY_EDGES = 48


def say(message: str):
    print(f"gen_top_case: {message}", flush=True)


def random_edges(rng, count: int, vectors: int) -> np.ndarray:
    users = rng.integers(0, vectors, size=count)
    items = rng.integers(0, vectors, size=count)
    spare = rng.integers(0, 1 << 12, size=count)
    return workload.pack_edges(users, items, spare)


def build_tiles(seed: int):
    """Return (user blocks, item blocks, tiles) of the case.

    Tiles 0 to 5 are the reduced workload as generated. The directed tiles
    follow: a long tile whose last edges and the next tile's first edges share
    one item index in different item blocks, a tile of positive vectors in
    which every edge is flagged, a tile without edges and a short last tile.
    """
    cfg = workload.reduced_config(users=128, items=192, candidates=24, block=64,
                                  order="shuffled", seed=seed)
    work = workload.generate(cfg)
    vectors = cfg.block
    say(f"reduced workload: {work.edge_count} edges in {len(work.tiles)} tiles")

    user_blocks = [work.user_features(b) for b in range(cfg.user_blocks)]
    item_blocks = [work.item_features(b) for b in range(cfg.item_blocks)]

    # positive blocks for the tile in which every edge is flagged
    rng = np.random.default_rng([seed, 77])
    positive_user = len(user_blocks)
    positive_item = len(item_blocks)
    user_blocks.append(rng.integers(32, 128, size=(vectors, 64)).astype(np.int8))
    item_blocks.append(rng.integers(32, 128, size=(vectors, 64)).astype(np.int8))

    tiles = []
    for row in work.tiles:
        edges = work.edges[int(row["edge_offset"]):int(row["edge_offset"]) + int(row["edge_count"])]
        tiles.append((int(row["user_block"]), int(row["item_block"]), np.array(edges, dtype=np.uint32)))

    # Long tile, then a tile on another item block that starts on the same item index
    long_edges = random_edges(rng, 10_000, vectors)
    items = np.full(BOUNDARY_EDGES, SHARED_ITEM)
    users = rng.integers(0, vectors, size=BOUNDARY_EDGES)
    shared = workload.pack_edges(users, items, rng.integers(0, 1 << 12, size=BOUNDARY_EDGES))
    long_edges[-BOUNDARY_EDGES:] = shared
    tiles.append((1, 0, long_edges))
    next_edges = random_edges(rng, 600, vectors)
    users = rng.integers(0, vectors, size=BOUNDARY_EDGES)
    next_edges[:BOUNDARY_EDGES] = workload.pack_edges(users, items,
                                                       rng.integers(0, 1 << 12, size=BOUNDARY_EDGES))
    tiles.append((1, 1, next_edges))

    # Every edge flagged, then an empty tile and a short one
    tiles.append((positive_user, positive_item, random_edges(rng, 2_000, vectors)))
    tiles.append((0, 2, np.zeros(0, dtype=np.uint32)))
    tiles.append((0, 0, random_edges(rng, 64, vectors)))
    return user_blocks, item_blocks, tiles


def memory_writes(user_blocks, item_blocks, tiles):
    """Return the memory image as (address, bytes) writes of whole lines, and the table."""
    writes = []
    for block, features in enumerate(user_blocks):
        writes.append((USER_BASE + block * 65536, features.astype(np.int8).tobytes()))
    for block, features in enumerate(item_blocks):
        writes.append((ITEM_BASE + block * 65536, features.astype(np.int8).tobytes()))

    address = EDGE_BASE
    entries = []
    for user_block, item_block, edges in tiles:
        data = np.asarray(edges, dtype="<u4").tobytes()
        if data:
            padded = data + bytes(-len(data) % f.LINE_BYTES)
            writes.append((address, padded))
        entries.append(f.TileEntry(address, len(edges), user_block, item_block))
        address += -(-len(data) // f.LINE_BYTES) * f.LINE_BYTES
    table = b"".join(entry.pack() for entry in entries)
    table += bytes(-len(table) % f.LINE_BYTES)
    writes.append((TABLE_BASE, table))
    return writes, address


def chunks(address: int, data: bytes, size: int = 1024):
    for offset in range(0, len(data), size):
        yield address + offset, data[offset:offset + size]


class Script:
    """Host scripts and their shared frame image under construction."""

    def __init__(self):
        self.definitions = []
        self.lines = []
        self.image = bytearray()
        self.frames = 0
        self.sequence = 0

    def next_sequence(self) -> int:
        self.sequence = (self.sequence + 1) & 0xFFFF
        return self.sequence

    def frame(self, message, corrupt: bool = False) -> int:
        data = bytearray(codec.encode_frame(message))
        if corrupt:
            data[-1] ^= 0x01
        index = self.frames
        self.frames += 1
        key = ((message.opcode | f.RESPONSE_BIT) << 16) | message.sequence
        self.definitions.append(f"frame {index} {len(self.image)} {len(data)} {key:06x}")
        self.image += data
        return index

    def command(self, text: str):
        self.lines.append(text)

    def request(self, message, drop: bool = False, timeout: int = RESPONSE_TIMEOUT) -> int:
        index = self.frame(message)
        self.command(f"send {index}")
        self.command(f"expect {index} {timeout} {RETRIES} {int(drop)}")
        return index

    def stream(self, messages, timeout: int = RESPONSE_TIMEOUT):
        indices = [self.frame(message) for message in messages]
        for index in indices:
            self.command(f"send {index}")
        for index in indices:
            self.command(f"expect {index} {timeout} {RETRIES} 0")
        return indices

    def send_expect(self, indices, drop: bool = False, timeout: int = RESPONSE_TIMEOUT):
        for index in indices:
            self.command(f"send {index}")
        for index in indices:
            self.command(f"expect {index} {timeout} {RETRIES} {int(drop)}")

    def note(self, text: str):
        self.command(f"note {text}")

    def branch(self) -> list:
        """Start the lines of another scenario after the common part."""
        common, self.lines = self.lines, []
        return common


# Scripts of the case. A link event drops the link at a point of the pass:
# 0 the open of the tile, 1 eight cycles into the fold of the tile, 2 the
# acknowledge of the last line of the tile's checkpoint.
SCENARIOS = {
    "ci": "CI case: refresh during the pass, no interruption",
    "link_open": "link loss as tile 7 opens, resume (DR2)",
    "link_fold": "link loss during the fold of tile 3, resume (DR2)",
    "link_marker": "link loss at the last checkpoint acknowledge of tile 4, resume (DR2)",
    "lost_flags": "flag frame 8 lost, stop and resume (DR4)",
    "lost_pass_end": "PASS_END lost, resume at the tile count (DR13)",
    "core_reset": "core reset by CONTROL in the middle of the memory load (DR1)",
    "sdr_reset": "SDRAM reset by CONTROL while the pass runs, reload and new pass (DR1)",
    "flag_flood": "every edge flagged, feature writes at line rate during the pass, no frame dropped",
    "table_error": "bad tile table entry at tile 8, markers of tiles 0 to 7 sent, fixed and resumed",
    "reset_resume": "pass done, core reset, a new pass fails at tile 2, resume from an older slot fails",
    "ecc_inject": "single-bit, double-bit and two-word errors injected by ECC_INJECT in tile 0 (DR14)",
    "ecc_stuck": "stuck cells in a user and an item copy, scored on the slow path (DR14)",
    "ecc_crowded": "stuck cells read by about 150 edges of tile 6, which crowd the replay queue (DR14)",
    "ecc_fail": "stuck double-bit cell read in tile 0, uncorrectable after its refetch (DR14)",
}
LINK_EVENTS = {"link_open": (0, 7), "link_fold": (1, 3), "link_marker": (2, 4)}
LINK_DOWN_US = 60
RESET_SCENARIOS = ("core_reset", "sdr_reset")
ECC_SCENARIOS = ("ecc_inject", "ecc_stuck", "ecc_crowded", "ecc_fail")
ECC_REGISTERS = ("ECC_CORRECTED", "ECC_UNCORRECTABLE", "REPLAYS", "ECC_SLOW")

# Item vectors 50, 54 and 55 are each read by one edge of tile 0, whose item
# block is in copy 0. The injections go in 40 us after PASS_START, once the
# item loader has written those vectors and long before both blocks are in.
INJECT_DELAY_US = 40
INJECTIONS = ((55, 2, (9,)), (50, 3, (5, 40)), (54, 0, (12,)), (54, 6, (60,)))

# Stuck cells (side, copy, vector, word, bit). The cells of ecc_stuck are
# picked with the model so that each poisons one to three edges. Those of
# ecc_crowded poison about 150 edges of tile 6, which once filled the replay
# queue while its head waited for a replay that the issue unit could not take.
STUCK_BIT = 20
STUCK_CROWDED = ((0, 1, 2, 0, STUCK_BIT), (1, 0, 17, 0, STUCK_BIT))
STUCK_DOUBLE = (1, 0, 50, 3, (5, 40))


def stored_bit(blocks, block, vector, word, bit):
    data = int.from_bytes(blocks[block][vector, 8 * word:8 * word + 8].astype(np.int8).tobytes(), "little")
    return secded.word(data) >> bit & 1


def stuck_cell(cell, blocks, tiles):
    """A stuck cell, by default contradicting the block of the first tile using its copy."""
    side, copy, vector, word, bit = cell[:5]
    if len(cell) > 5:
        value = cell[5]
    else:
        plan = ecc.copy_plan([f.TileEntry(0, 0, user, item) for user, item, _ in tiles])
        tile = next(index for index, copies in enumerate(plan) if copies[side] == copy)
        value = 1 - stored_bit(blocks[side], tiles[tile][side], vector, word, bit)
    bank, address = ecc.location(vector, word, copy)
    return ecc.StuckCell(side, bank, address, 1 << bit, value << bit)


def quiet_stuck_cells(blocks, tiles):
    """One stuck cell (side, copy, vector, word, bit, value) on each side that poisons one to three edges."""
    plan = ecc.copy_plan([f.TileEntry(0, 0, user, item) for user, item, _ in tiles])
    cells = []
    for side in (ecc.USER, ecc.ITEM):
        found = None
        for copy in (0, 1):
            users = [(tiles[tile][side], np.asarray(tiles[tile][2]) >> 10 * side & 0x3FF)
                     for tile, copies in enumerate(plan) if copies[side] == copy]
            for vector in range(64):
                reads = [(block, int(np.count_nonzero(indices == vector))) for block, indices in users]
                for bit in range(72):
                    for value in (0, 1):
                        poisoned = sum(count for block, count in reads
                                       if stored_bit(blocks[side], block, vector, 0, bit) != value)
                        if 1 <= poisoned <= 3:
                            found = (side, copy, vector, 0, bit, value)
                            break
                    if found:
                        break
                if found:
                    break
            if found:
                break
        cells.append(found)
    return cells


def ecc_scenario(script: Script, name: str, load: list, entries, blocks, tiles, source, config):
    """A pass with buffer faults: set up, start, fault, and read the ECC counters."""
    cells = {"ecc_stuck": lambda: quiet_stuck_cells(blocks, tiles),
             "ecc_crowded": lambda: STUCK_CROWDED,
             "ecc_fail": lambda: [STUCK_DOUBLE[:4] + (bit,) for bit in STUCK_DOUBLE[4]]}
    if name in cells:
        stuck = [stuck_cell(cell, blocks, tiles) for cell in cells[name]()]
        for cell, (side, bank, address, mask, value) in zip(cells[name](), (astuple(one) for one in stuck)):
            script.command(f"stuck {side} {bank} {address} {cell[4]} {value >> cell[4] & 1}")
        outcome = ecc.run(source, config, 0, stuck=stuck)
        say(f"{name}: {outcome.counts}, failed tile {outcome.failed_tile}, exact {outcome.exact}")
    script.command("sweep -100 100 400")
    script.note("waiting_for_SDRAM")
    script.command(f"wait_status 00000060 00000060 {READY_TIMEOUT}")
    script.request(codec.RegWrite(script.next_sequence(), entries))
    script.note("loading_memory")
    script.send_expect(load)
    script.note("pass_start")
    script.request(codec.PassStart(script.next_sequence()))
    if name == "ecc_inject":
        script.command(f"delay {INJECT_DELAY_US}")
        script.note("injections")
        writes = []
        for vector, word, bits in INJECTIONS:
            bank, address = ecc.location(vector, word, 0)
            for bit in bits:
                writes.append((f.REG["ECC_INJECT"], 1 << 31 | bit << 16 | 1 << 14 | address << 4 | bank))
        script.request(codec.RegWrite(script.next_sequence(), tuple(writes)))
        script.request(codec.RegRead(script.next_sequence(), (f.REG["STATUS"],)))
    if name == "ecc_fail":
        script.note("waiting_for_FAILED_with_error_3")
        script.command(f"wait_status 0000f007 00003005 {PASS_TIMEOUT}")
    else:
        script.note("waiting_for_pass_end")
        script.command(f"wait_frames {f.PASS_END:02x} 1 {PASS_TIMEOUT}")
    script.note("reading_results")
    script.request(codec.RegRead(script.next_sequence(),
                                 tuple(f.REG[name] for name in ("STATUS", "EDGES_SCORED", "RECORDS_FLAGGED")
                                       + ECC_REGISTERS)))
    script.note("done")
    script.command("end")
OWN_SCENARIOS = ("flag_flood", "table_error", "reset_resume")
FLOOD_ROUNDS = 3
BAD_ITEM_BLOCK = 0x7FF


def table_line(table: bytes, tile: int, bad: bool = False):
    """(address, bytes) of the table line holding ``tile``, with its item block out of range if bad."""
    start = tile // 4 * f.LINE_BYTES
    line = bytearray(table[start:start + f.LINE_BYTES])
    if bad:
        entry = tile % 4 * f.TILE_ENTRY_BYTES
        line[entry + 10:entry + 12] = BAD_ITEM_BLOCK.to_bytes(2, "little")
    return TABLE_BASE + start, bytes(line)


def own_scenario(script: Script, name: str, load: list, register_frame: int, entries,
                 refresh: list, table: bytes):
    """Lines of a scenario that loads the card itself, up to the wait for its last pass end."""
    script.command("sweep -100 100 400")
    script.note("waiting_for_SDRAM")
    script.command(f"wait_status 00000060 00000060 {READY_TIMEOUT}")
    script.send_expect([register_frame])
    if name == "flag_flood":
        script.request(codec.RegWrite(script.next_sequence(),
                                      ((f.REG["THRESHOLD"], f.to_unsigned(-2_097_152, 22)),)))
    script.note("loading_memory")
    script.send_expect(load)

    if name == "flag_flood":
        # Write at line rate while the 10,000 records of tile 6 hold the link (about 700 us)
        script.note("pass_start")
        script.request(codec.PassStart(script.next_sequence()))
        script.command(f"wait_marker 5 {PASS_TIMEOUT}")
        script.note("feature_writes_at_line_rate")
        for _ in range(FLOOD_ROUNDS):
            for index in refresh:
                script.command(f"send {index}")
        for _ in range(FLOOD_ROUNDS):
            for index in refresh:
                script.command(f"expect {index} {RESPONSE_TIMEOUT} {RETRIES} 0")
        script.command(f"wait_frames {f.PASS_END:02x} 1 {PASS_TIMEOUT}")
        return

    if name == "reset_resume":
        # A whole pass writes every slot, then the core is reset
        script.note("pass_start")
        script.request(codec.PassStart(script.next_sequence()))
        script.command(f"wait_frames {f.PASS_END:02x} 1 {PASS_TIMEOUT}")
        script.note("core_reset")
        script.request(codec.RegWrite(script.next_sequence(), ((f.REG["CONTROL"], 1),)))
        script.command(f"wait_status 00000067 00000060 {READY_TIMEOUT}")
        script.request(codec.RegWrite(script.next_sequence(), entries))

    # A bad entry ends the pass after the markers of the tiles before it
    bad_tile = 8 if name == "table_error" else 2
    address, data = table_line(table, bad_tile, bad=True)
    script.request(codec.MemWrite(script.next_sequence(), address, data))
    script.note("pass_start")
    script.request(codec.PassStart(script.next_sequence()))
    script.note("waiting_for_FAILED")
    script.command(f"wait_status 0000f007 00001005 {READY_TIMEOUT}")
    script.command(f"wait_marker {bad_tile - 1} 20")

    if name == "reset_resume":
        # Slot 4 holds the magic and pass 1, written before the core reset
        script.note("resume_from_a_slot_older_than_the_reset")
        script.command(f"resume 5 {RESPONSE_TIMEOUT}")
        script.command(f"wait_status 0000f007 00002005 {READY_TIMEOUT}")

    address, data = table_line(table, bad_tile)
    script.request(codec.MemWrite(script.next_sequence(), address, data))
    if name == "table_error":
        script.command(f"recover 0 {RESPONSE_TIMEOUT}")
    else:
        script.command(f"resume {bad_tile} {RESPONSE_TIMEOUT}")
    script.command(f"wait_frames {f.PASS_END:02x} {2 if name == 'reset_resume' else 1} {PASS_TIMEOUT}")


def reset_scenario(script: Script, name: str, load: list, register_frame: int, entries):
    """Lines of a scenario with a domain reset, up to the start of its last pass."""
    script.command("sweep -100 100 400")
    script.note("waiting_for_SDRAM")
    script.command(f"wait_status 00000060 00000060 {READY_TIMEOUT}")
    script.send_expect([register_frame])
    if name == "core_reset":
        # Frames sent behind the reset request are lost while the core is in
        # reset and are sent again after their timeout
        reset = script.frame(codec.RegWrite(script.next_sequence(), ((f.REG["CONTROL"], 1),)))
        script.send_expect(load[:40])
        script.note("core_reset_in_the_load")
        for index in load[40:60] + [reset] + load[60:80]:
            script.command(f"send {index}")
        for index in [reset] + load[40:80]:
            script.command(f"expect {index} {RESPONSE_TIMEOUT} {RETRIES} 0")
        script.command(f"wait_status 00000067 00000060 {READY_TIMEOUT}")
        script.request(codec.RegWrite(script.next_sequence(), entries))
        script.send_expect(load[80:])
        script.note("pass_start")
        script.request(codec.PassStart(script.next_sequence()))
    else:
        script.send_expect(load)
        script.note("pass_start")
        script.request(codec.PassStart(script.next_sequence()))
        script.command("delay 300")
        script.note("SDRAM_reset_in_the_pass")
        script.request(codec.RegWrite(script.next_sequence(), ((f.REG["CONTROL"], 2),)))
        script.command(f"wait_status 0000f007 00004005 {READY_TIMEOUT}")
        script.command(f"wait_status 00000060 00000060 {READY_TIMEOUT}")
        script.note("loading_memory_again")
        script.send_expect(load)
        for address in (USER_BASE, ITEM_BASE, EDGE_BASE, TABLE_BASE):
            script.request(codec.MemRead(script.next_sequence(), address, 1024 if address != TABLE_BASE else 192))
        script.note("pass_start")
        script.request(codec.PassStart(script.next_sequence()))


def build_case(seed: int):
    user_blocks, item_blocks, tiles = build_tiles(seed)
    writes, edge_end = memory_writes(user_blocks, item_blocks, tiles)
    if edge_end > EDGE_LIMIT:
        raise SystemExit(f"edge lists end at 0x{edge_end:x}, past the edge region")

    config = reference.PassConfig(
        threshold=f.to_unsigned(THRESHOLD, 22), hist_base=f.to_unsigned(HIST_BASE, 22),
        hist_shift=HIST_SHIFT, table_base=TABLE_BASE, tile_count=len(tiles),
        user_base=USER_BASE, user_limit=USER_BASE + len(user_blocks) * 65536,
        item_base=ITEM_BASE, item_limit=ITEM_BASE + len(item_blocks) * 65536,
        edge_base=EDGE_BASE, edge_limit=EDGE_LIMIT, checkpoint_base=CHECKPOINT_BASE)

    # Expected pass from the memory image
    memory = f.Memory()
    for address, data in writes:
        memory.write(address, data)
    result = reference.run_pass(memory, config)
    if result.error:
        raise SystemExit(f"the case's own pass fails with error {result.error}")
    counts = result.record_counts()
    say(f"{len(tiles)} tiles, {result.edges_scored} edges, {result.records_flagged} records")

    script = Script()
    script.command("sweep -100 100 400")
    script.note("waiting_for_SDRAM")
    script.command(f"wait_status 00000060 00000060 {READY_TIMEOUT}")

    # Pass registers
    script.note("registers")
    entries = tuple((f.REG[name], value) for name, value in config.registers().items())
    script.request(codec.RegWrite(script.next_sequence(), entries))

    # Load over the link, one memory write with a bad FCS first and one
    # response lost on the way back
    script.note("loading_memory")
    messages = []
    for address, data in writes:
        for line_address, part in chunks(address, data):
            messages.append(codec.MemWrite(script.next_sequence(), line_address, part))
    load = [script.frame(message) for message in messages]
    script.command(f"send {script.frame(messages[3], corrupt=True)}")
    script.send_expect(load[:3])
    script.send_expect(load[3:4])
    script.send_expect(load[4:10])
    script.send_expect(load[10:11], drop=True)
    script.send_expect(load[11:])
    register_frame = int(script.lines[script.lines.index("note registers") + 1].split()[1])

    # Bad frame counted, registers read back
    script.request(codec.RegRead(script.next_sequence(),
                                 (f.REG["FRAMES_BAD"], f.REG["THRESHOLD"], f.REG["TILE_COUNT"])))

    # Start, with the first response lost so that the retry gets the kept one
    script.note("pass_start")
    script.request(codec.PassStart(script.next_sequence()), drop=True)
    common = script.branch()

    scripts = {}
    refresh_frames = []
    for name in SCENARIOS:
        script.lines = []
        if name in RESET_SCENARIOS:
            reset_scenario(script, name, load, register_frame, entries)
        if name in ECC_SCENARIOS:
            ecc_scenario(script, name, load, entries, (user_blocks, item_blocks), tiles,
                         reference.tile_source(memory, config), config)
            scripts[name] = script.lines
            continue
        if name in OWN_SCENARIOS:
            own_scenario(script, name, load, register_frame, entries, refresh_frames, writes[-1][1])
        if name == "ci":
            # Refresh the other feature image at line rate while the pass
            # runs, and try one write into the running pass's edge region
            script.note("feature_refresh")
            refresh = bytes(np.random.default_rng([seed, 91]).integers(0, 256, size=32 * 1024,
                                                                      dtype=np.uint8))
            refresh_frames = script.stream([codec.MemWrite(script.next_sequence(), address, part)
                                            for address, part in chunks(REFRESH_BASE, refresh)])
            script.request(codec.MemWrite(script.next_sequence(), EDGE_BASE, bytes(64)))
        elif name in LINK_EVENTS:
            kind, tile = LINK_EVENTS[name]
            script.note("waiting_for_the_link_event")
            script.command(f"link_event {kind} {tile} {LINK_DOWN_US} {PASS_TIMEOUT}")
            script.note("waiting_for_INTERRUPTED")
            script.command(f"wait_status 0000000f 0000000b {READY_TIMEOUT}")
            script.command(f"recover 0 {RESPONSE_TIMEOUT}")
        elif name == "lost_flags":
            script.command(f"lose_frame {f.FLAGS:02x} 8")
            script.note("waiting_for_a_marker_that_disagrees")
            script.command(f"wait_mismatch {PASS_TIMEOUT}")
            script.command(f"recover 1 {RESPONSE_TIMEOUT}")
        elif name == "lost_pass_end":
            script.command(f"lose_frame {f.PASS_END:02x} -1")
            script.note("waiting_for_the_last_marker")
            script.command(f"wait_marker {len(tiles) - 1} {PASS_TIMEOUT}")
            script.command("delay 200")
            script.command(f"recover 0 {RESPONSE_TIMEOUT}")

        if name not in OWN_SCENARIOS:
            script.note("waiting_for_pass_end")
            script.command(f"wait_frames {f.PASS_END:02x} 1 {PASS_TIMEOUT}")

        # Results read back
        script.note("reading_results")
        registers = (f.REG["STATUS"], f.REG["PASS_INFO"], f.REG["EDGES_SCORED"], f.REG["RECORDS_FLAGGED"])
        if name in OWN_SCENARIOS:
            registers += (f.REG["FRAMES_BAD"], f.REG["REQUESTS_REFUSED"])
        script.request(codec.RegRead(script.next_sequence(), registers))
        last = config.checkpoint_address(len(tiles) - 1)
        script.request(codec.MemRead(script.next_sequence(), last, 1024))
        script.request(codec.MemRead(script.next_sequence(), last + 1024, 64))
        if name == "ci":
            script.request(codec.MemRead(script.next_sequence(), REFRESH_BASE + 4096, 128))
        script.note("done")
        script.command("end")
        scripts[name] = (script.lines if name in RESET_SCENARIOS + OWN_SCENARIOS
                         else common + script.lines)

    expected = {
        "tiles": len(tiles),
        "tile_edges": [len(edges) for _, _, edges in tiles],
        "tile_blocks": [[user, item] for user, item, _ in tiles],
        "edges_scored": int(result.edges_scored),
        "records_flagged": int(result.records_flagged),
        "records_per_tile": [int(counts.get(tile, 0)) for tile in range(len(tiles))],
        "histogram": [int(value) for value in result.histogram],
        "flagged_tile": 8,
        "boundary_tiles": [6, 7],
        "shared_item": SHARED_ITEM,
        # A scenario that changes the pass registers has its own record counts
        "scripts": {
            "script_flag_flood.txt": {
                "records_per_tile": [len(edges) for _, _, edges in tiles],
                "records_flagged": int(result.edges_scored),
            },
        },
    }
    return script, scripts, expected


def write_case(out: Path, generator: str, script, scripts: dict, scenarios: dict, expected: dict):
    """Write frames.hex, one script file for each entry of scripts and expected.json."""
    out.mkdir(parents=True, exist_ok=True)
    header = f"Generated by {generator}; do not edit"
    with open(out / "frames.hex", "w") as image:
        image.write(f"// {header}\n")
        for offset in range(0, len(script.image), 32):
            image.write(" ".join(f"{byte:02x}" for byte in script.image[offset:offset + 32]) + "\n")
    for name, lines in scripts.items():
        path = out / ("script.txt" if name == "ci" else f"script_{name}.txt")
        with open(path, "w") as text:
            text.write(f"# {header}\n# {scenarios[name]}\n")
            text.write("\n".join(script.definitions + lines) + "\n")
    with open(out / "expected.json", "w") as summary:
        json.dump({"generator": header, **expected}, summary, indent=1)
        summary.write("\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases/top", help="output directory")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    script, scripts, expected = build_case(args.seed)
    out = Path(args.out)
    write_case(out, "tools/gen_top_case.py", script, scripts, SCENARIOS, expected)
    say(f"{script.frames} frames, {len(script.image)} bytes, {len(scripts)} scripts in {out}")


if __name__ == "__main__":
    main()
