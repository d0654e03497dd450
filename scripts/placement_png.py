#!/usr/bin/env python3
"""Small PNG of a placed design from nextpnr's --write JSON, one colour per unit."""

import json
import re
import sys

from fmax_png import write_png

# unit by hierarchical name prefix, first match wins
UNITS = [
    ("u_core.g_engine[0]", (200, 40, 40)),
    ("u_core.g_engine[1]", (230, 130, 30)),
    ("u_core.g_engine[2]", (190, 170, 20)),
    ("u_core.g_engine[3]", (150, 60, 150)),
    ("u_core.u_cuts", (40, 90, 200)),
    ("u_core.u_store", (30, 160, 160)),
    ("u_core", (90, 90, 90)),
    ("g_link", (40, 160, 60)),
    ("u_algo", (120, 70, 30)),
    ("u_out", (120, 70, 30)),
    ("u_host", (240, 100, 180)),
]
OTHER = (60, 60, 60)
EMPTY = (255, 255, 255)
SCALE = 5
DEVICE = (126, 95)

BEL = re.compile(r"X(\d+)/Y(\d+)/(\w+)")


def colour(name):
    for prefix, rgb in UNITS:
        if name.startswith(prefix) or ("." + prefix) in name:
            return rgb
    return OTHER


def main(json_path, png_path):
    with open(json_path) as handle:
        design = json.load(handle)
    cells = next(iter(design["modules"].values()))["cells"]
    points = []
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = BEL.match(bel)
        if not match:
            continue
        points.append((int(match.group(1)), int(match.group(2)), match.group(3), colour(name)))
    if not points:
        sys.exit(f"no placed cells in {json_path}")

    columns = max([x for x, _, _, _ in points] + [DEVICE[0] - 1]) + 1
    rows = max([y for _, y, _, _ in points] + [DEVICE[1] - 1]) + 1
    width, height = columns * SCALE, rows * SCALE
    pixels = bytearray(EMPTY * (width * height))

    def dot(px, py, rgb):
        if 0 <= px < width and 0 <= py < height:
            pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes(rgb)

    # a pixel per slice in its tile, a full tile for block RAM and multipliers
    corners = {"A": (1, 1), "B": (3, 1), "C": (1, 3), "D": (3, 3)}
    for x, y, site, rgb in points:
        if site.startswith("SLICE"):
            dx, dy = corners.get(site[-1], (2, 2))
            for ox in (-1, 0):
                for oy in (-1, 0):
                    dot(x * SCALE + dx + ox, y * SCALE + dy + oy, rgb)
        elif site.startswith(("EBR", "DP16KD", "MULT18")):
            for dx in range(SCALE):
                for dy in range(SCALE):
                    dot(x * SCALE + dx, y * SCALE + dy, rgb)
    write_png(png_path, pixels, width, height)
    print(f"{png_path}: {len(points)} placed cells on {columns} x {rows} tiles")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: placement_png.py routed.json out.png")
    main(sys.argv[1], sys.argv[2])
