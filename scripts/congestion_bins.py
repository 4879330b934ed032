#!/usr/bin/env python3
"""Sum a global-route congestion report's overflow over square tiles.

Usage: congestion_bins.py REPORT [TILE_UM] [TOP_N]

The report is the one that OpenROAD's global_route writes with -congestion_report_file: one marker
per congested gcell group, with its bounding box and 'overflow:N' in its description. The script
prints the total overflow by direction and the tiles with the most overflow. A marker that it
cannot read stops it with an error, so that a change of format is never read as no overflow.
"""
import re
import sys
from collections import defaultdict


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    path = sys.argv[1]
    tile = float(sys.argv[2]) if len(sys.argv) > 2 else 25.0
    top_n = int(sys.argv[3]) if len(sys.argv) > 3 else 15
    text = open(path).read()
    markers = re.split(r"\n(?=violation type:)", text.strip()) if text.strip() else []
    totals = defaultdict(int)
    tiles = defaultdict(int)
    for marker in markers:
        kind = re.search(r"violation type:\s*(\w+)", marker)
        overflow = re.search(r"overflow:\s*(-?\d+)", marker)
        box = re.search(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)", marker)
        if not (kind and overflow and box):
            sys.exit(f"congestion_bins: cannot read marker:\n{marker[:400]}")
        direction = kind.group(1)
        value = int(overflow.group(1))
        x0, y0, x1, y1 = (float(v) for v in box.groups())
        totals[direction] += value
        key = (direction, int(((x0 + x1) / 2) // tile), int(((y0 + y1) / 2) // tile))
        tiles[key] += value
    print(f"{path}: {len(markers)} markers")
    for direction, value in sorted(totals.items()):
        print(f"  {direction:12s} overflow {value}")
    print(f"Tiles of {tile:g} um with the most overflow:")
    for (direction, tx, ty), value in sorted(tiles.items(), key=lambda item: -item[1])[:top_n]:
        print(f"  {direction:12s} x {tx * tile:7.1f}-{(tx + 1) * tile:7.1f}  "
              f"y {ty * tile:7.1f}-{(ty + 1) * tile:7.1f}  {value}")


if __name__ == "__main__":
    main()
