#!/usr/bin/env python3
import re
import sys

from placement_picture import write_png

# usage: placement_map.py PLACEMENT OUT_PNG [CONGESTION_CSV]
# colours each tile by the unit with most cells in it; a router2 congestion
# heatmap, if given, darkens the tiles with overused wires

UNITS = [
    (r"chip\.core\.fabric\[0\]\.scheduler", (230, 80, 80)),
    (r"chip\.core\.fabric\[1\]\.scheduler", (230, 150, 60)),
    (r"chip\.core\.fabric\[2\]\.scheduler", (200, 90, 200)),
    (r"chip\.core\.fabric\[3\]\.scheduler", (140, 90, 230)),
    (r"chip\.core\.fabric\[\d\]\.reader", (60, 170, 220)),
    (r"chip\.core\.buffer", (40, 110, 200)),
    (r"chip\.core\.ingress", (60, 180, 90)),
    (r"chip\.g_ingress|g_rgmii", (150, 210, 90)),
    (r"chip\.g_link|g_link", (230, 210, 60)),
    (r"chip\.trace|store|chip\.read_crossing|bridge", (150, 150, 150)),
]
OTHER = (200, 200, 200)
EMPTY = (255, 255, 255)
SCALE = 4


def main(placement, out_png, congestion=None):
    counts = {}
    width = height = 0
    for line in open(placement):
        x, y, _, name = line.split(None, 3)
        x, y = int(x), int(y)
        width, height = max(width, x + 1), max(height, y + 1)
        colour = next((c for pattern, c in UNITS if re.match(pattern, name)), OTHER)
        tile = counts.setdefault((x, y), {})
        tile[colour] = tile.get(colour, 0) + 1
    hot = {}
    if congestion:
        for x, line in enumerate(open(congestion)):
            for y, value in enumerate(v for v in line.strip().split(",") if v):
                if int(value):
                    hot[(x, y)] = int(value)
    rows = []
    for y in range(height * SCALE):
        row = []
        for x in range(width * SCALE):
            tile = counts.get((x // SCALE, y // SCALE))
            colour = max(tile, key=tile.get) if tile else EMPTY
            if hot.get((x // SCALE, y // SCALE), 0) >= 4 and (x + y) % 2:
                colour = (0, 0, 0)
            row.extend(colour)
        rows.append(row)
    write_png(out_png, width * SCALE, height * SCALE, rows)


if __name__ == "__main__":
    main(*sys.argv[1:])
