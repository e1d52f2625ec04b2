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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("svg")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--bin", type=int, default=6, help="pixels per shaded square")
    args = parser.parse_args()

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
