#!/usr/bin/env python3
"""Write the top-level tile-boundary case: copy meetings, a short tile and held checkpoint lines."""

from __future__ import annotations

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import gen_top_case as top  # noqa: E402
from sddmm import codec  # noqa: E402
from sddmm import formats as f  # noqa: E402
from sddmm import reference  # noqa: E402
from sddmm import workload  # noqa: E402

VECTORS = 64
LONG_EDGES = 16_000
SHORT_EDGES = 64

# Rows at the end of every block hold positive vectors, so that the short
# tile on them alone flags every edge
POSITIVE_FIRST = 56

# Tile 2 meets tile 1 on the shared item, tile 3 folds while checkpoint 2 is
# written, and checkpoint 3 is the one whose channel A lines are held
MEETING_TILE = 2
FOLD_CHECKPOINT = 2
HOLD_CHECKPOINT = 3
HOLD_LIMIT_US = 150

# Link events of the host model: 3 while tile k + 1 folds during checkpoint
# k, 4 once the host holds marker k of the current run
EVENT_FOLD = 3
EVENT_MARKER = 4

# The pass takes about 1.5 ms, so an event that has not come within 2 ms
# will not come
EVENT_TIMEOUT_US = 2_000

SCENARIOS = {
    "ci": "Tile boundaries: tiles 1 and 2 meet on one item index in different copies (DR3)",
    "link_overlap": "link lost while tile 3 folds during checkpoint 2, resume, then after marker 2 (DR11)",
    "ack_order": "channel A held inside checkpoint 3 while channel B completes, resume from it (DR17)",
}


def say(message: str):
    print(f"gen_top_boundary: {message}", flush=True)


def feature_block(rng) -> np.ndarray:
    block = rng.integers(-128, 128, size=(VECTORS, 64))
    block[POSITIVE_FIRST:] = rng.integers(32, 128, size=(VECTORS - POSITIVE_FIRST, 64))
    return block.astype(np.int8)


def edges(rng, users, items) -> np.ndarray:
    users = np.asarray(users)
    return workload.pack_edges(users, np.asarray(items), rng.integers(0, 1 << 12, size=len(users)))


def random_edges(rng, count: int) -> np.ndarray:
    return edges(rng, rng.integers(0, VECTORS, size=count), rng.integers(0, VECTORS, size=count))


def build_tiles(seed: int):
    """Return (user blocks, item blocks, tiles, flagged tile).

    Tile 1 is long enough for item block 0 to load into copy 0 again before
    it ends, so tile 2 is released while tile 1 still issues. The last edges
    of tile 1 and the first of tile 2 use one item index. Tile 3 keeps the
    blocks of tile 2, needs no load and flags every edge.
    """
    rng = np.random.default_rng([seed, 303])
    user_blocks = [feature_block(rng)]
    item_blocks = [feature_block(rng), feature_block(rng)]

    shared = np.full(top.BOUNDARY_EDGES, top.SHARED_ITEM)
    tiles = [(0, 0, random_edges(rng, 600))]

    long_edges = random_edges(rng, LONG_EDGES)
    long_edges[-top.BOUNDARY_EDGES:] = edges(rng, rng.integers(0, VECTORS, size=top.BOUNDARY_EDGES), shared)
    tiles.append((0, 1, long_edges))

    next_edges = random_edges(rng, 600)
    next_edges[:top.BOUNDARY_EDGES] = edges(rng, rng.integers(0, VECTORS, size=top.BOUNDARY_EDGES), shared)
    tiles.append((0, 0, next_edges))

    flagged = len(tiles)
    positive = np.arange(POSITIVE_FIRST, VECTORS)
    tiles.append((0, 0, edges(rng, rng.choice(positive, SHORT_EDGES), rng.choice(positive, SHORT_EDGES))))
    tiles.append((0, 0, random_edges(rng, 400)))
    return user_blocks, item_blocks, tiles, flagged


def build_case(seed: int):
    user_blocks, item_blocks, tiles, flagged = build_tiles(seed)
    writes, edge_end = top.memory_writes(user_blocks, item_blocks, tiles)
    if edge_end > top.EDGE_LIMIT:
        raise SystemExit(f"edge lists end at 0x{edge_end:x}, past the edge region")

    config = reference.PassConfig(
        threshold=f.to_unsigned(top.THRESHOLD, 22), hist_base=f.to_unsigned(top.HIST_BASE, 22),
        hist_shift=top.HIST_SHIFT, table_base=top.TABLE_BASE, tile_count=len(tiles),
        user_base=top.USER_BASE, user_limit=top.USER_BASE + len(user_blocks) * 65536,
        item_base=top.ITEM_BASE, item_limit=top.ITEM_BASE + len(item_blocks) * 65536,
        edge_base=top.EDGE_BASE, edge_limit=top.EDGE_LIMIT, checkpoint_base=top.CHECKPOINT_BASE)

    memory = f.Memory()
    for address, data in writes:
        memory.write(address, data)
    result = reference.run_pass(memory, config)
    if result.error:
        raise SystemExit(f"the case's own pass fails with error {result.error}")
    counts = result.record_counts()
    say(f"{len(tiles)} tiles, {result.edges_scored} edges, {result.records_flagged} records")
    if counts.get(flagged, 0) != SHORT_EDGES:
        raise SystemExit(f"tile {flagged} flags {counts.get(flagged, 0)} of {SHORT_EDGES} edges")

    # Load and start, shared by every script
    script = top.Script()
    script.command("sweep -100 100 400")
    script.note("waiting_for_SDRAM")
    script.command(f"wait_status 00000060 00000060 {top.READY_TIMEOUT}")

    script.note("registers")
    entries = tuple((f.REG[name], value) for name, value in config.registers().items())
    script.request(codec.RegWrite(script.next_sequence(), entries))

    script.note("loading_memory")
    load = [script.frame(codec.MemWrite(script.next_sequence(), line_address, part))
            for address, data in writes for line_address, part in top.chunks(address, data)]
    for first in range(0, len(load), 64):
        script.send_expect(load[first:first + 64])
    common = script.branch()

    # Frames of the results read, sent by every script at its end
    results = [codec.RegRead(script.next_sequence(),
                             (f.REG["STATUS"], f.REG["PASS_INFO"], f.REG["EDGES_SCORED"],
                              f.REG["RECORDS_FLAGGED"]))]
    last = config.checkpoint_address(len(tiles) - 1)
    results.append(codec.MemRead(script.next_sequence(), last, 1024))
    results.append(codec.MemRead(script.next_sequence(), last + 1024, 64))
    start = codec.PassStart(script.next_sequence())

    scripts = {}
    for name in SCENARIOS:
        script.lines = []
        if name == "ci":
            script.command("require copy_meeting")
        elif name == "link_overlap":
            script.command("require fold_overlap")
            script.command("require overlap_read")
        else:
            script.command("require channel_order")
            script.command(f"hold_checkpoint {HOLD_CHECKPOINT} {HOLD_LIMIT_US}")
        script.note("pass_start")
        script.request(start)

        if name == "link_overlap":
            script.note("waiting_for_the_fold_over_the_checkpoint")
            script.command(f"link_event {EVENT_FOLD} {FOLD_CHECKPOINT} {top.LINK_DOWN_US} {EVENT_TIMEOUT_US}")
            script.note("waiting_for_INTERRUPTED")
            script.command(f"wait_status 0000000f 0000000b {top.READY_TIMEOUT}")
            script.command(f"recover 0 {top.RESPONSE_TIMEOUT}")
            script.note("waiting_for_the_marker_of_the_overlapped_checkpoint")
            script.command(f"link_event {EVENT_MARKER} {FOLD_CHECKPOINT} {top.LINK_DOWN_US} {EVENT_TIMEOUT_US}")
            script.note("waiting_for_INTERRUPTED")
            script.command(f"wait_status 0000000f 0000000b {top.READY_TIMEOUT}")
            script.command(f"recover 0 {top.RESPONSE_TIMEOUT}")
        elif name == "ack_order":
            script.note("waiting_for_the_marker_of_the_held_checkpoint")
            script.command(f"link_event {EVENT_MARKER} {HOLD_CHECKPOINT} {top.LINK_DOWN_US} {EVENT_TIMEOUT_US}")
            script.note("waiting_for_INTERRUPTED")
            script.command(f"wait_status 0000000f 0000000b {top.READY_TIMEOUT}")
            script.command(f"recover 0 {top.RESPONSE_TIMEOUT}")

        script.note("waiting_for_pass_end")
        script.command(f"wait_frames {f.PASS_END:02x} 1 {top.PASS_TIMEOUT}")
        script.note("reading_results")
        for message in results:
            script.request(message)
        script.note("done")
        script.command("end")
        scripts[name] = common + script.lines

    expected = {
        "tiles": len(tiles),
        "tile_edges": [len(tile_edges) for _, _, tile_edges in tiles],
        "tile_blocks": [[user, item] for user, item, _ in tiles],
        "edges_scored": int(result.edges_scored),
        "records_flagged": int(result.records_flagged),
        "records_per_tile": [int(counts.get(tile, 0)) for tile in range(len(tiles))],
        "histogram": [int(value) for value in result.histogram],
        "flagged_tile": flagged,
        "boundary_tiles": [MEETING_TILE - 1, MEETING_TILE],
        "shared_item": top.SHARED_ITEM,
    }
    say(f"{len(load)} memory writes, {script.frames} frames, {len(script.image)} bytes")
    return script, scripts, expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases/top_boundary", help="output directory")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    script, scripts, expected = build_case(args.seed)
    out = Path(args.out)
    top.write_case(out, "tools/gen_top_boundary.py", script, scripts, SCENARIOS, expected)
    say(f"wrote {len(scripts)} scripts in {out}")


if __name__ == "__main__":
    main()
