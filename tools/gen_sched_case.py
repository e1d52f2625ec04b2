#!/usr/bin/env python3
"""Tile scheduler test cases

Writes the SDRAM image and the case list of tb_tile_scheduler into
tests/cases/sched/. The edges and features come from the workload
generator's reduced configuration with 64-vector blocks. The lines of a
block past its 64 vectors are left to the testbench, which fills every line
it is not given with a pattern of the line address.
"""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

from sddmm import formats as f  # noqa: E402
from sddmm import workload as w  # noqa: E402

LINE = 64
UNIT_LINES = 1024
IMAGE_LINES = 8192
NO_TILE = 0x1FFF
MAX_CASES = 12

# region layout in 64 KiB units
EDGE_UNIT = 0
TABLE_UNIT = 1
USER_BASE = 2
ITEM_BASE = 4

GOOD_TABLE = TABLE_UNIT * UNIT_LINES
BAD_TABLE = GOOD_TABLE + 64
SHORT_TABLE = GOOD_TABLE + 128

CASE_FIELDS = [
    "table_line", "tile_count", "edge_base_line", "edge_limit_line",
    "user_base", "user_limit", "item_base", "item_limit",
    "first_tile", "error_tile", "flush_tile", "resume_tile",
    "hub_mode", "issue_percent", "replay_percent", "seed", "reset_tile",
]


def tile_list(work):
    """Return (user block, item block, edge words) in table order.

    The workload's tiles are kept in user-major order, and four entries are
    added: a tile without edges, a tile split in two with equal blocks, a
    tile of a single edge and a last tile that returns to the first user
    block.
    """
    tiles = []
    for index, row in enumerate(work.tiles):
        edges = np.asarray(work.edges[work.tile_slice(index)], dtype=np.uint32)
        tiles.append((int(row["user_block"]), int(row["item_block"]), edges))

    user, item, edges = tiles[2]
    split = 77
    tiles[2:3] = [(user, item, edges[:split]), (user, item, edges[split:])]
    tiles.insert(2, (0, 3, np.zeros(0, dtype=np.uint32)))
    tiles.append((1, 2, edges[:1]))
    tiles.append((0, 1, edges[:33]))
    return tiles


def build_image(tiles, work):
    """Return the line image as a dict of line number to 64 bytes."""
    image = {}

    def put(line, data):
        assert 0 <= line < IMAGE_LINES and len(data) == LINE
        image[line] = bytes(data)

    # edge lists, each on its own line
    entries = []
    line = EDGE_UNIT * UNIT_LINES
    for user, item, edges in tiles:
        raw = edges.astype("<u4").tobytes()
        raw += bytes(-len(raw) % LINE)
        for offset in range(0, len(raw), LINE):
            put(line + offset // LINE, raw[offset:offset + LINE])
        entries.append(f.TileEntry(line * LINE, int(edges.size), user, item))
        line += len(raw) // LINE
    assert line <= TABLE_UNIT * UNIT_LINES, "edge lists overflow their region"

    # good table, then one with an item block past the region
    def put_table(first_line, table):
        raw = b"".join(entry.pack() for entry in table)
        raw += bytes(-len(raw) % LINE)
        for offset in range(0, len(raw), LINE):
            put(first_line + offset // LINE, raw[offset:offset + LINE])

    put_table(GOOD_TABLE, entries)
    bad = list(entries)
    bad_tile = 5
    bad[bad_tile] = f.TileEntry(bad[bad_tile].edge_address, bad[bad_tile].edge_count,
                                bad[bad_tile].user_block, work.cfg.item_blocks)
    put_table(BAD_TABLE, bad)

    # Short table of tiles on one item block, far shorter than a block load
    short = [f.TileEntry(entries[0].edge_address, min(entries[0].edge_count, 40 + 9 * n),
                         0, 0) for n in range(6)]
    put_table(SHORT_TABLE, short)

    # used vectors of each block
    for block in range(work.cfg.user_blocks):
        vectors = work.user_features(block)
        for vector in range(vectors.shape[0]):
            put((USER_BASE + block) * UNIT_LINES + vector, vectors[vector].tobytes())
    for block in range(work.cfg.item_blocks):
        vectors = work.item_features(block)
        for vector in range(vectors.shape[0]):
            put((ITEM_BASE + block) * UNIT_LINES + vector, vectors[vector].tobytes())

    return image, len(entries), len(short), bad_tile


def cases(tile_count, short_count, bad_tile, work):
    user_limit = USER_BASE + work.cfg.user_blocks
    item_limit = ITEM_BASE + work.cfg.item_blocks
    common = dict(edge_base_line=EDGE_UNIT * UNIT_LINES, edge_limit_line=TABLE_UNIT * UNIT_LINES,
                  user_base=USER_BASE, user_limit=user_limit,
                  item_base=ITEM_BASE, item_limit=item_limit,
                  first_tile=0, error_tile=NO_TILE, flush_tile=NO_TILE, resume_tile=NO_TILE,
                  reset_tile=NO_TILE,
                  hub_mode=0, issue_percent=100, replay_percent=0)
    return [
        dict(common, table_line=GOOD_TABLE, tile_count=tile_count, seed=1),
        dict(common, table_line=GOOD_TABLE, tile_count=tile_count, hub_mode=1,
             issue_percent=40, replay_percent=2, seed=2),
        dict(common, table_line=SHORT_TABLE, tile_count=short_count, hub_mode=1,
             issue_percent=90, replay_percent=3, seed=3),
        dict(common, table_line=BAD_TABLE, tile_count=tile_count, error_tile=bad_tile, seed=4),
        dict(common, table_line=GOOD_TABLE, tile_count=tile_count, hub_mode=1,
             issue_percent=70, replay_percent=1, flush_tile=4, resume_tile=4, seed=5),
        dict(common, table_line=GOOD_TABLE, tile_count=tile_count, first_tile=7, seed=6),
        dict(common, table_line=GOOD_TABLE, tile_count=tile_count, issue_percent=3,
             replay_percent=2, seed=7),
        dict(common, table_line=GOOD_TABLE, tile_count=tile_count, hub_mode=1,
             issue_percent=70, replay_percent=1, reset_tile=6, resume_tile=6, seed=8),
        dict(common, table_line=SHORT_TABLE, tile_count=short_count, hub_mode=2, seed=9),
    ]


def line_hex(data):
    """Return a line as one hex word, byte 0 in the lowest bits."""
    return data[::-1].hex()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="tests/cases/sched", help="output folder")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    cfg = w.reduced_config(users=128, items=256, candidates=32, block=64, seed=7)
    print(f"gen_sched_case: workload {cfg.users} users, {cfg.items} items, "
          f"{cfg.candidates} candidates, blocks of {cfg.block}")
    work = w.generate(cfg)
    tiles = tile_list(work)
    image, tile_count, short_count, bad_tile = build_image(tiles, work)
    print(f"gen_sched_case: {tile_count} tiles, "
          f"{sum(t[2].size for t in tiles)} edges, {len(image)} lines in the image")

    header = "// Generated by tools/gen_sched_case.py; do not edit\n"
    with open(out / "memory.hex", "w") as stream:
        stream.write(header)
        stream.write("// SDRAM image, one 64-byte line a word, byte 0 in bits 7:0\n")
        previous = None
        for line in sorted(image):
            if previous is None or line != previous + 1:
                stream.write(f"@{line:x}\n")
            stream.write(line_hex(image[line]) + "\n")
            previous = line

    rows = cases(tile_count, short_count, bad_tile, work)
    with open(out / "cases.hex", "w") as stream:
        stream.write(header)
        stream.write(f"// {len(CASE_FIELDS)} words a case: {' '.join(CASE_FIELDS)}\n")
        stream.write("// hub_mode 0 fast, 1 slow with random latency and gaps, 2 channel A 150 cycles late\n")
        stream.write(f"{len(rows):08x}\n")
        assert len(rows) <= MAX_CASES
        for row in rows:
            stream.write(" ".join(f"{row[name]:08x}" for name in CASE_FIELDS) + "\n")
        stream.write("// unused rows\n")
        for _ in range(MAX_CASES - len(rows)):
            stream.write(" ".join("00000000" for _ in CASE_FIELDS) + "\n")
    print(f"gen_sched_case: wrote {len(rows)} cases to {out}")


if __name__ == "__main__":
    main()
