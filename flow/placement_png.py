#!/usr/bin/env python3
"""Draw the cell locations of a routed nextpnr design as a small PNG, one colour per unit.

Each tile of the LFE5U-85F grid (127 x 96) is a 5 x 5 pixel square, and a tile is painted in
the colour of the unit that owns most of its cells. The unit of a cell is the first part of
its hierarchical name, so the flattened instance names of bedrock_top give the colours.
With --floorplan, the placement regions of that script are outlined.
"""
import argparse
import collections
import importlib.util
import json
import re
import struct
import sys
import zlib

COLUMNS, ROWS, SCALE = 127, 96, 5

# unit prefix to colour, the order of the run record's legend
COLOURS = [
    ("capture", (230, 159, 0)), ("samples", (240, 228, 66)), ("receive", (0, 114, 178)),
    ("unmix", (213, 94, 0)), ("backend", (86, 180, 233)), ("decode", (0, 158, 115)),
    ("egress", (204, 121, 167)), ("ingress", (150, 90, 200)), ("transmit", (120, 200, 80)),
    ("converters", (200, 60, 60)), ("host", (100, 100, 100)), ("capture_buffer", (170, 130, 90)),
]
OTHER = (200, 200, 200)
BACKGROUND = (255, 255, 255)
BLOCK_EDGE = (0, 0, 0)
REGION_EDGE = (0, 0, 0)


def unit_colour(name):
    head = name.split(".")[0].lstrip("\\")
    for prefix, colour in COLOURS:
        if head == prefix or head.startswith(prefix):
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    raw = b"".join(b"\0" + bytes(sum(pixels[y * width:(y + 1) * width], ())) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                  chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def load_regions(path):
    spec = importlib.util.spec_from_file_location("floorplan", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.REGIONS


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("png")
    parser.add_argument("--floorplan", default="none")
    args = parser.parse_args()
    regions = [] if args.floorplan == "none" else load_regions(args.floorplan)
    design = json.load(open(args.routed))
    module = design["modules"][next(iter(design["modules"]))]
    tiles = collections.defaultdict(collections.Counter)
    blocks = set()
    placed = 0
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        tiles[(x, y)][unit_colour(name)] += 1
        if cell["type"] in ("DP16KD", "MULT18X18D", "ALU54B"):
            blocks.add((x, y))
        placed += 1
    if not placed:
        print("placement_png: no placed cells in the design")
        return 1

    width, height = COLUMNS * SCALE, ROWS * SCALE
    pixels = [BACKGROUND] * (width * height)
    for (x, y), counts in tiles.items():
        colour = counts.most_common(1)[0][0]
        for dy in range(SCALE):
            for dx in range(SCALE):
                edge = (x, y) in blocks and (dx in (0, SCALE - 1) or dy in (0, SCALE - 1))
                pixels[(y * SCALE + dy) * width + x * SCALE + dx] = BLOCK_EDGE if edge else colour

    # Region outlines on the outer pixels of their edge tiles
    for _, x0, y0, x1, y1 in regions:
        left, right, top, bottom = x0 * SCALE, (x1 + 1) * SCALE - 1, y0 * SCALE, (y1 + 1) * SCALE - 1
        for px in range(left, right + 1):
            pixels[top * width + px] = pixels[bottom * width + px] = REGION_EDGE
        for py in range(top, bottom + 1):
            pixels[py * width + left] = pixels[py * width + right] = REGION_EDGE
    write_png(args.png, width, height, pixels)
    print(f"placement_png: {placed} cells on {len(tiles)} tiles, {len(regions)} regions, written to {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
