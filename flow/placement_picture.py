#!/usr/bin/env python3
import argparse
import struct
import sys
import zlib

from placement_check import load_regions, placed_cells

WIDTH, HEIGHT, SCALE = 127, 96, 4

BACKGROUND = (24, 24, 28)
LOGIC = (150, 150, 150)
COPY_COLOURS = {"copy_a": (230, 70, 60), "copy_b": (70, 200, 90), "copy_c": (80, 130, 240)}
OUTLINE = (250, 220, 80)

# Colours by unit, first match of the path wins
UNIT_COLOURS = (
    ("core.seed[", (230, 160, 50)),
    ("core.projection[", (240, 90, 200)),
    ("core.layers[", (70, 130, 240)),
    ("core.ranker", (230, 60, 60)),
    ("core.frame_builder", (250, 240, 120)),
    ("core.router", (80, 220, 220)),
    ("rx[", (90, 200, 90)),
    ("tx_", (250, 240, 120)),
    ("control", (180, 120, 250)),
)


def png(pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
            chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="JSON written by nextpnr --write")
    parser.add_argument("output", help="PNG file to write")
    parser.add_argument("--units", action="store_true", help="colour by unit, without copy regions")
    args = parser.parse_args()

    regions = load_regions()
    pixels = [[BACKGROUND] * (WIDTH * SCALE) for _ in range(HEIGHT * SCALE)]

    def fill(x, y, colour):
        for row in range(y * SCALE, y * SCALE + SCALE - 1):
            for column in range(x * SCALE, x * SCALE + SCALE - 1):
                pixels[row][column] = colour

    tiles = {}
    if args.units:
        # Majority unit of each tile
        votes = {}
        for name, _, x, y in placed_cells(args.routed):
            colour = next((colour for prefix, colour in UNIT_COLOURS if name.startswith(prefix)), LOGIC)
            tile = votes.setdefault((x, y), {})
            tile[colour] = tile.get(colour, 0) + 1
        for tile, counts in votes.items():
            tiles[tile] = max(counts, key=counts.get)
    else:
        for name, _, x, y in placed_cells(args.routed):
            copy = regions.copy_of(name)
            colour = COPY_COLOURS.get(copy, LOGIC)
            if tiles.get((x, y)) in COPY_COLOURS.values():
                continue
            tiles[(x, y)] = colour
    for (x, y), colour in tiles.items():
        fill(x, y, colour)

    for x0, y0, x1, y1 in ([] if args.units else regions.all_regions().values()):
        for column in range(x0 * SCALE, (x1 + 1) * SCALE):
            pixels[y0 * SCALE][column] = OUTLINE
            pixels[(y1 + 1) * SCALE - 1][column] = OUTLINE
        for row in range(y0 * SCALE, (y1 + 1) * SCALE):
            pixels[row][x0 * SCALE] = OUTLINE
            pixels[row][(x1 + 1) * SCALE - 1] = OUTLINE

    data = png(pixels, WIDTH * SCALE, HEIGHT * SCALE)
    with open(args.output, "wb") as handle:
        handle.write(data)
    print(f"picture: {args.output}, {len(tiles)} tiles used, {len(data)} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
