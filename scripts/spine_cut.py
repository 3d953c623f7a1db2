#!/usr/bin/env python3
"""Worst horizontal cut of the top's spine, from a routed DEF.

Counts, for each vertical cut line across the spine, the routed signal wire segments on the horizontal
layers (M2, M4, M6) that cross it between the two rows of partitions, and prints the worst cut, the nets
that cross it and its share of the router's capacity (doc/spec.rst, section Top outline: 43.8 tracks per
um of spine height after the router's 25% reserve). The spine is the band between the south partitions'
top edge and the north partitions' bottom edge, read from the DEF's placed fwd_port instances; the cuts
run across the partition row's width.

    scripts/spine_cut.py build/fwd_top/final.def
"""

import argparse
import os
import re
import sys

HORIZONTAL = {"M2", "M4", "M6"}
TRACKS_PER_UM = 43.8


def fail(text):
    print(f"FAIL spine_cut: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("--partition", default="fwd_port")
    parser.add_argument("--step", type=float, default=0.5, help="distance between cut lines in um")
    args = parser.parse_args()

    units = None
    partitions = []
    size = None
    segments = []
    section = None
    net = None
    layer = None
    last = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    point = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)")
    try:
        handle = open(args.def_file)
    except OSError as error:
        fail(f"cannot read {args.def_file}: {error}")
    with handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("NETS "):
                section = "nets"
            elif text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
            elif section == "components":
                match = component.match(text)
                if match and match.group(2) == args.partition:
                    partitions.append((int(match.group(3)), int(match.group(4)), match.group(5)))
            elif section == "nets":
                if text.startswith("- "):
                    net = text.split()[1]
                    layer = None
                    last = None
                    continue
                words = text.split()
                if not words:
                    continue
                if words[0] in ("+", "NEW"):
                    if words[0] == "+" and (len(words) < 2 or words[1] != "ROUTED"):
                        layer = None
                        continue
                    layer = words[2] if words[0] == "+" else words[1]
                    last = None
                if layer is None:
                    continue
                body = text.split("RECT")[0]
                for match in point.finditer(body):
                    x = last[0] if match.group(1) == "*" else int(match.group(1))
                    y = last[1] if match.group(2) == "*" else int(match.group(2))
                    if last is not None and layer in HORIZONTAL and y == last[1] and x != last[0]:
                        segments.append((min(x, last[0]), max(x, last[0]), y, net))
                    last = (x, y)
    if units is None:
        fail("no UNITS DISTANCE MICRONS line")
    if len(partitions) != 8:
        fail(f"{len(partitions)} placed {args.partition} instances, expected 8")
    if not segments:
        fail("no routed horizontal segments")

    ys = sorted({y for _, y, _ in partitions})
    xs = sorted({x for x, _, _ in partitions})
    if len(ys) != 2 or len(xs) != 4:
        fail(f"partitions not in two rows of four: rows at {ys}, columns at {xs}")
    return report(args, units, ys, xs, segments)


def report(args, units, ys, xs, segments):
    # A DEF location is the lower left corner of the placed outline, in either row's orientation
    width, height = macro_size(args.def_file, args.partition, units)
    spine_bottom = ys[0] + height
    spine_top = ys[1]
    row_left = xs[0]
    row_right = xs[-1] + width
    if spine_top <= spine_bottom:
        fail("no spine between the partition rows")
    inside = [(x0, x1, net) for x0, x1, y, net in segments if spine_bottom <= y <= spine_top]
    step = int(round(args.step * units))
    worst = (-1, 0)
    events = sorted([(x0, 1) for x0, _, _ in inside] + [(x1, -1) for _, x1, _ in inside])
    count = 0
    index = 0
    # Cut lines stand half a step off the partition row's edge, between the routing grid's points
    for cut in range(row_left + step // 2, row_right, step):
        while index < len(events) and events[index][0] < cut:
            count += events[index][1]
            index += 1
        if count > worst[0]:
            worst = (count, cut)
    count, cut = worst
    nets = len({net for x0, x1, net in inside if x0 < cut < x1})
    spine_um = (spine_top - spine_bottom) / units
    capacity = TRACKS_PER_UM * spine_um
    print(f"spine_cut: {args.def_file}: spine {spine_bottom / units:.2f} to {spine_top / units:.2f} um "
          f"({spine_um:.1f} um), partition row {row_left / units:.2f} to {row_right / units:.2f} um")
    print(f"spine_cut: worst cut at x = {cut / units:.1f} um: {count} horizontal segments of {nets} nets, "
          f"{100.0 * count / capacity:.0f}% of {capacity:.0f} tracks")
    return 0


_sizes = {}


def macro_size(def_file, partition, units):
    """The partition's size from its abstract in the build folder that holds the DEF's level."""
    if partition in _sizes:
        return _sizes[partition]
    build = os.path.dirname(os.path.dirname(os.path.abspath(def_file)))
    lef = os.path.join(build, partition, "views", f"{partition}.lef")
    try:
        text = open(lef).read()
    except OSError as error:
        fail(f"cannot read {lef}: {error}")
    match = re.search(r"MACRO\s+" + re.escape(partition) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        fail(f"no SIZE for {partition} in {lef}")
    _sizes[partition] = (int(round(float(match.group(1)) * units)), int(round(float(match.group(2)) * units)))
    return _sizes[partition]


if __name__ == "__main__":
    sys.exit(main())
