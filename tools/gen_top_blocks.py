#!/usr/bin/env python3
"""Write the top-level case on whole 1,024-vector feature blocks."""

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

VECTORS = 1024
BLOCKS = 2
RANDOM_EDGES = 2_500
FLAGGED_EDGES = 512

# Rows at the end of every block hold positive vectors, so that a tile on
# them alone flags every edge
POSITIVE_FIRST = 992


def say(message: str):
    print(f"gen_top_blocks: {message}", flush=True)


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

    Both sides change block and buffer copy several times. Tiles 0 and 2
    score every vector of all four blocks, with the last vectors of a block
    in the final lines of its load.
    """
    rng = np.random.default_rng([seed, 1024])
    user_blocks = [feature_block(rng) for _ in range(BLOCKS)]
    item_blocks = [feature_block(rng) for _ in range(BLOCKS)]

    every = np.arange(VECTORS)
    tail = np.arange(VECTORS - 8, VECTORS)
    positive = np.arange(POSITIVE_FIRST, VECTORS)

    tiles = []
    sweep = edges(rng, every, every)
    corners = edges(rng, np.repeat(tail, 8), np.tile(tail, 8))
    tiles.append((0, 0, rng.permutation(np.concatenate([sweep, corners, random_edges(rng, RANDOM_EDGES)]))))
    tiles.append((0, 1, random_edges(rng, RANDOM_EDGES)))
    sweep = edges(rng, every, every[::-1])
    tiles.append((1, 1, rng.permutation(np.concatenate([sweep, corners, random_edges(rng, RANDOM_EDGES)]))))
    tiles.append((1, 0, random_edges(rng, 2_000)))
    flagged = len(tiles)
    tiles.append((1, 0, edges(rng, rng.choice(positive, FLAGGED_EDGES), rng.choice(positive, FLAGGED_EDGES))))
    tiles.append((0, 1, random_edges(rng, 1_000)))
    return user_blocks, item_blocks, tiles, flagged


def build_case(seed: int):
    user_blocks, item_blocks, tiles, flagged = build_tiles(seed)
    writes, edge_end = top.memory_writes(user_blocks, item_blocks, tiles)
    if edge_end > top.EDGE_LIMIT:
        raise SystemExit(f"edge lists end at 0x{edge_end:x}, past the edge region")

    config = reference.PassConfig(
        threshold=f.to_unsigned(top.THRESHOLD, 22), hist_base=f.to_unsigned(top.HIST_BASE, 22),
        hist_shift=top.HIST_SHIFT, table_base=top.TABLE_BASE, tile_count=len(tiles),
        user_base=top.USER_BASE, user_limit=top.USER_BASE + BLOCKS * 65536,
        item_base=top.ITEM_BASE, item_limit=top.ITEM_BASE + BLOCKS * 65536,
        edge_base=top.EDGE_BASE, edge_limit=top.EDGE_LIMIT, checkpoint_base=top.CHECKPOINT_BASE)

    memory = f.Memory()
    for address, data in writes:
        memory.write(address, data)
    result = reference.run_pass(memory, config)
    if result.error:
        raise SystemExit(f"the case's own pass fails with error {result.error}")
    counts = result.record_counts()
    say(f"{len(tiles)} tiles, {result.edges_scored} edges, {result.records_flagged} records")

    script = top.Script()
    script.command("sweep -100 100 400")
    script.note("waiting_for_SDRAM")
    script.command(f"wait_status 00000060 00000060 {top.READY_TIMEOUT}")

    script.note("registers")
    entries = tuple((f.REG[name], value) for name, value in config.registers().items())
    script.request(codec.RegWrite(script.next_sequence(), entries))

    # Stream the load at line rate, 64 frames at a time
    script.note("loading_whole_blocks")
    load = [script.frame(codec.MemWrite(script.next_sequence(), line_address, part))
            for address, data in writes for line_address, part in top.chunks(address, data)]
    for first in range(0, len(load), 64):
        script.send_expect(load[first:first + 64])

    script.note("pass_start")
    script.request(codec.PassStart(script.next_sequence()))
    script.note("waiting_for_pass_end")
    script.command(f"wait_frames {f.PASS_END:02x} 1 {top.PASS_TIMEOUT}")

    script.note("reading_results")
    script.request(codec.RegRead(script.next_sequence(),
                                 (f.REG["STATUS"], f.REG["PASS_INFO"], f.REG["EDGES_SCORED"],
                                  f.REG["RECORDS_FLAGGED"])))
    last = config.checkpoint_address(len(tiles) - 1)
    script.request(codec.MemRead(script.next_sequence(), last, 1024))
    script.request(codec.MemRead(script.next_sequence(), last + 1024, 64))
    script.note("done")
    script.command("end")

    expected = {
        "tiles": len(tiles),
        "tile_edges": [len(tile_edges) for _, _, tile_edges in tiles],
        "tile_blocks": [[user, item] for user, item, _ in tiles],
        "edges_scored": int(result.edges_scored),
        "records_flagged": int(result.records_flagged),
        "records_per_tile": [int(counts.get(tile, 0)) for tile in range(len(tiles))],
        "histogram": [int(value) for value in result.histogram],
        "flagged_tile": flagged,
    }
    say(f"{len(load)} memory writes, {script.frames} frames, {len(script.image)} bytes")
    return script, expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases/top_blocks", help="output directory")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    script, expected = build_case(args.seed)
    out = Path(args.out)
    scenarios = {"ci": "Whole 1,024-vector blocks on both sides, each side changing copy"}
    top.write_case(out, "tools/gen_top_blocks.py", script, {"ci": script.lines}, scenarios, expected)
    say(f"wrote {out}")


if __name__ == "__main__":
    main()
