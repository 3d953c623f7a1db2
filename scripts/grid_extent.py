#!/usr/bin/env python3
"""Extent of the supply straps of a routed DEF on each layer, against its core, and of the bump feed points.

Reads the stripes of SPECIALNETS and the die and rows of the DEF, and prints for each layer the box that its
straps cover and how far that box reaches past the core's edges (the core is the box of the rows). With
--sources, also reads the power sources of a sign-off configuration and prints, for each rail, how many feed
points lie on no strap of that rail on the named layer. Fails when a feed point lies on no strap.

    scripts/grid_extent.py build/fwd_top/final.def --sources signoff/fwd_top.toml
"""

import argparse
import re
import sys
import tomllib


def fail(text):
    print(f"FAIL grid_extent: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("--sources", help="sign-off configuration with [power] sources")
    args = parser.parse_args()

    stripe = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                        r"\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)")
    row = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
    units = None
    rows = []
    straps = []
    net = None
    section = False
    try:
        handle = open(args.def_file)
    except OSError as error:
        fail(f"cannot read {args.def_file}: {error}")
    with handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                match = row.match(line)
                if not match:
                    fail(f"unparsed row: {line.strip()}")
                rows.append(tuple(int(match.group(i)) for i in (1, 2, 4, 5, 6, 7)))
            elif line.startswith("SPECIALNETS"):
                section = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif section:
                if line.lstrip().startswith("- "):
                    net = line.split()[1]
                for match in stripe.finditer(line):
                    layer, width = match.group(1), int(match.group(2))
                    x0, y0 = int(match.group(3)), int(match.group(4))
                    x1 = x0 if match.group(5) == "*" else int(match.group(5))
                    y1 = y0 if match.group(6) == "*" else int(match.group(6))
                    if x0 == x1:
                        box = (x0 - width / 2, min(y0, y1), x0 + width / 2, max(y0, y1))
                    else:
                        box = (min(x0, x1), y0 - width / 2, max(x0, x1), y0 + width / 2)
                    straps.append((net, layer, box))
    if units is None or not rows or not straps:
        fail("no units, rows or straps in the DEF")

    # The rows give the core, each as wide as its sites and as high as the step between rows
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[4] for r in rows), max(r[1] for r in rows))
    heights = sorted({b[1] for b in rows})
    row_height = heights[1] - heights[0] if len(heights) > 1 else 0
    core = (core[0], core[1], core[2], core[3] + row_height)
    print("grid_extent: core %.3f %.3f %.3f %.3f um" % tuple(v / units for v in core))
    for layer in sorted({s[1] for s in straps}, key=lambda name: int(name[1:])):
        boxes = [s[2] for s in straps if s[1] == layer]
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        past = max(core[0] - box[0], core[1] - box[1], box[2] - core[2], box[3] - core[3], 0) / units
        print(f"grid_extent: {layer}: {len(boxes)} straps over "
              + "%.3f %.3f %.3f %.3f um" % tuple(v / units for v in box) + f", at most {past:.3f} um past the core")

    if args.sources:
        config = tomllib.load(open(args.sources, "rb"))
        misses = 0
        for rail, points in config.get("power", {}).get("sources", {}).items():
            off = 0
            for layer, x, y in points:
                px, py = x * units, y * units
                if not any(s[0] == rail and s[1] == layer and s[2][0] <= px <= s[2][2] and s[2][1] <= py <= s[2][3]
                           for s in straps):
                    off += 1
            inside = sum(1 for _, x, y in points if core[0] <= x * units <= core[2] and core[1] <= y * units <= core[3])
            print(f"grid_extent: {rail}: {len(points)} feed points, {inside} inside the core, {off} on no strap")
            misses += off
        if misses:
            fail(f"{misses} feed points on no strap")
    return 0


if __name__ == "__main__":
    sys.exit(main())
