#!/usr/bin/env python3
"""Small PNG of a placed design, one block per tile coloured by unit, or of a router2 congestion map, with the floorplan regions outlined."""
import argparse
import ast
import json
import pathlib
import re
import struct
import sys
import zlib

# Units by cell-name prefix, first match wins
UNITS = [
    (r"g_lane\[\d+\]\.|g_collect\[|g_stat\[|g_side\[|u_request_", (230, 120, 40)),
    (r"u_merge\.u_(left|right)\.", (90, 150, 250)),
    (r"u_merge\.|u_writer\.", (30, 60, 200)),
    (r"u_sram\.", (220, 40, 60)),
    (r"u_page_table\.|u_queue\.", (150, 60, 200)),
    (r"g_extract\[", (40, 170, 90)),
    (r"u_net\.", (0, 170, 190)),
    (r"g_prim_tx\[|g_region\[|u_tracker\.|u_frame\.", (240, 200, 0)),
    (r"u_registers\.", (120, 100, 40)),
]
OTHER = (110, 110, 110)
BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)
TILE_PIXELS = 4

patterns = [(re.compile(pattern), colour) for pattern, colour in UNITS]


def colour_of(name):
    for pattern, colour in patterns:
        if pattern.match(name):
            return colour
    return OTHER


def floorplan_regions(path):
    """REGIONS table of the floorplan script, read without running it."""
    tree = ast.parse(pathlib.Path(path).read_text())
    for node in tree.body:
        if isinstance(node, ast.Assign) and any(getattr(t, "id", "") == "REGIONS" for t in node.targets):
            return ast.literal_eval(node.value)
    raise SystemExit(f"{path}: no REGIONS table")


def png(width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for px in row for v in px) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
            + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="nextpnr --write JSON, or with --heat a router2 heat map CSV")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--regions", help="floorplan script whose regions are outlined")
    parser.add_argument("--heat", action="store_true",
                        help="draw a heat_congestion_by_coordinate CSV (one row per x, one column per y)")
    args = parser.parse_args()

    width, height = 127, 96
    pixels = [[BACKGROUND] * (width * TILE_PIXELS) for _ in range(height * TILE_PIXELS)]
    if args.heat:
        draw_heat(args.routed, pixels)
    else:
        draw_units(args.routed, pixels)

    if args.regions:
        for x0, y0, x1, y1 in floorplan_regions(args.regions).values():
            left, top = x0 * TILE_PIXELS, y0 * TILE_PIXELS
            right, bottom = (x1 + 1) * TILE_PIXELS - 1, (y1 + 1) * TILE_PIXELS - 1
            for px in range(left, right + 1):
                pixels[top][px] = pixels[bottom][px] = OUTLINE
            for py in range(top, bottom + 1):
                pixels[py][left] = pixels[py][right] = OUTLINE

    pathlib.Path(args.output).write_bytes(png(width * TILE_PIXELS, height * TILE_PIXELS, pixels))
    return 0


def fill_tile(pixels, x, y, colour):
    for dy in range(TILE_PIXELS - 1):
        for dx in range(TILE_PIXELS - 1):
            if y * TILE_PIXELS + dy < len(pixels) and x * TILE_PIXELS + dx < len(pixels[0]):
                pixels[y * TILE_PIXELS + dy][x * TILE_PIXELS + dx] = colour


def draw_heat(path, pixels):
    # Overused wires per tile, white at none to full red at the largest count
    counts = {}
    for x, line in enumerate(pathlib.Path(path).read_text().splitlines()):
        for y, field in enumerate(field for field in line.split(",") if field != ""):
            if int(field):
                counts[(x, y)] = int(field)
    if not counts:
        raise SystemExit(f"{path}: no overused wire")
    peak = max(counts.values())
    for (x, y), count in counts.items():
        shade = 255 - int(220 * count / peak)
        fill_tile(pixels, x, y, (255, shade, shade))


def draw_units(path, pixels):
    design = json.loads(pathlib.Path(path).read_text())
    module = next(iter(design["modules"].values()))

    # Majority unit per tile
    votes = {}
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            tile = (int(match.group(1)), int(match.group(2)))
            tally = votes.setdefault(tile, {})
            colour = colour_of(name)
            tally[colour] = tally.get(colour, 0) + 1
    if not votes:
        raise SystemExit(f"{path}: no placed cells found")
    for (x, y), tally in votes.items():
        fill_tile(pixels, x, y, max(tally, key=tally.get))


if __name__ == "__main__":
    sys.exit(main())
