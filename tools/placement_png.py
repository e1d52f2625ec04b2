#!/usr/bin/env python3
# Small PNG of a nextpnr placement picture
import argparse
import re
import struct
import sys
import zlib

RECT = re.compile(r'<rect x="([\d.]+)" y="([\d.]+)" width="([\d.]+)" height="([\d.]+)" '
                  r'stroke="([^"]+)" fill="([^"]+)"')


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3])
                   for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


# Colour of each group of units in the unit picture, first match wins
GROUPS = [
    ("crossbars", re.compile(r"u_datapath\.\w*crossbar"), (40, 90, 210)),
    ("feature buffer sides", re.compile(r"u_datapath\.\w*_side"), (0, 170, 170)),
    ("lanes", re.compile(r"u_datapath\.g_lane"), (220, 50, 40)),
    ("datapath glue", re.compile(r"u_datapath"), (240, 150, 40)),
    ("issue unit", re.compile(r"u_issue"), (170, 40, 170)),
    ("tile scheduler", re.compile(r"u_scheduler"), (50, 160, 60)),
    ("memory hub and SDRAM", re.compile(r"u_hub|g_channel"), (140, 90, 40)),
    ("result path", re.compile(r"u_result"), (225, 200, 30)),
]
OTHER = (150, 150, 150)


def draw_units(csv_path, png_path, scale):
    """One square a tile, in the colour of the group with most cells there."""
    tiles = {}
    for line in open(csv_path).read().splitlines()[1:]:
        x, y, unit, count = line.split(",")
        colour = next((colour for _, pattern, colour in GROUPS if pattern.search(unit)), OTHER)
        tile = tiles.setdefault((int(x), int(y)), {})
        tile[colour] = tile.get(colour, 0) + int(count)
    if not tiles:
        print("placement_png: no cells in " + csv_path)
        return 1
    columns = max(x for x, _ in tiles) + 1
    rows = max(y for _, y in tiles) + 1
    width, height = columns * scale, rows * scale
    pixels = bytearray([255] * (width * height * 3))
    for (x, y), counts in tiles.items():
        colour, count = max(counts.items(), key=lambda item: item[1])
        share = min(1.0, sum(counts.values()) / 16.0)
        shade = bytes(int(255 - (255 - part) * (0.35 + 0.65 * share)) for part in colour)
        for row in range(y * scale, y * scale + scale - 1):
            for column in range(x * scale, x * scale + scale - 1):
                pixels[3 * (row * width + column):3 * (row * width + column) + 3] = shade
    write_png(png_path, width, height, pixels)
    legend = ", ".join("%s rgb%s" % (name, colour) for name, _, colour in GROUPS)
    print(f"placement_png: {len(tiles)} tiles drawn into {png_path} ({width} x {height}); "
          f"{legend}, other units rgb{OTHER}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("svg", help="nextpnr --placed-svg picture, or with --units the unit CSV")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--bin", type=int, default=6, help="pixels per shaded square")
    parser.add_argument("--units", action="store_true",
                        help="draw the tile CSV of tools/placed_paths.py coloured by unit")
    parser.add_argument("--scale", type=int, default=5, help="pixels per tile with --units")
    args = parser.parse_args()
    if args.units:
        return draw_units(args.svg, args.png, args.scale)

    text = open(args.svg).read()
    view = re.search(r'viewBox="0 0 ([\d.]+) ([\d.]+)"', text)
    if not view:
        print("placement_png: no viewBox in the picture")
        return 1
    scale = args.width / float(view.group(1))
    width = args.width
    height = int(float(view.group(2)) * scale) + 1

    # Count free and used sites per square of the picture
    size = args.bin
    columns = width // size + 1
    rows = height // size + 1
    used = [0] * (columns * rows)
    free = [0] * (columns * rows)
    cells = 0
    for match in RECT.finditer(text):
        if match.group(6) == "#fff":
            continue
        x, y = float(match.group(1)) * scale, float(match.group(2)) * scale
        index = int(y // size) * columns + int(x // size)
        if match.group(6) == "none":
            free[index] += 1
        else:
            used[index] += 1
            cells += 1
    if cells == 0:
        print("placement_png: no placed cells in the picture")
        return 1

    # Shade each square by the share of its sites in use
    pixels = bytearray([255] * (width * height * 3))
    for square in range(columns * rows):
        total = used[square] + free[square]
        if total == 0:
            continue
        share = used[square] / total
        colour = bytes((int(230 - 30 * share), int(230 - 200 * share), int(230 - 200 * share)))
        top, left = (square // columns) * size, (square % columns) * size
        for y in range(top, min(top + size - 1, height)):
            for x in range(left, min(left + size - 1, width)):
                pixels[3 * (y * width + x):3 * (y * width + x) + 3] = colour
    write_png(args.png, width, height, pixels)
    print(f"placement_png: {cells} placed cells drawn into {args.png} ({width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
