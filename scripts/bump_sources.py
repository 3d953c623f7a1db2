#!/usr/bin/env python3
"""Supply feed points of the top's bumps, as the sources lines of signoff/fwd_top.toml."""
import argparse


def feed_points(first_x, first_y, pitch, width, height, spread, straps, step, layer, margin, strap_width):
    points = []
    y = first_y
    while y <= height:
        x = first_x
        row = []
        while x <= width:
            for strap in range(straps):
                strap_x = x + (strap - (straps - 1) / 2) * step
                # The grid lays straps inside the core only, so a strap that would cross the core's edge
                # has no wire to feed
                if strap_x - strap_width / 2 < margin or strap_x + strap_width / 2 > width - margin:
                    continue
                for offset in (-spread, 0.0, spread):
                    row.append(f'["{layer}", {strap_x:.2f}, {y + offset:.2f}]')
            x += pitch
        points.append(", ".join(row))
        y += pitch
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--pitch", type=float, default=40.0)
    parser.add_argument("--vdd", nargs=2, type=float, required=True, metavar=("X", "Y"), help="first VDD bump centre")
    parser.add_argument("--vss", nargs=2, type=float, required=True, metavar=("X", "Y"), help="first VSS bump centre")
    parser.add_argument("--spread", type=float, default=6.0, help="feed points this far either side of the centre")
    parser.add_argument("--straps", type=int, default=1, help="straps of the rail under each pad")
    parser.add_argument("--step", type=float, default=0.0, help="distance between those straps")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--margin", type=float, default=0.0, help="core margin: feed only straps inside the core")
    parser.add_argument("--strap-width", type=float, default=0.0, help="width of a strap, for the core test")
    args = parser.parse_args()

    # Keep every feed point on the die
    width, height = args.die
    height -= args.spread
    for net, (x, y) in (("VDD", args.vdd), ("VSS", args.vss)):
        rows = feed_points(x, y, args.pitch, width, height, args.spread, args.straps, args.step, args.layer,
                           args.margin, args.strap_width)
        print(f"sources.{net} = [")
        for row in rows:
            print(f"  {row},")
        print("]")


if __name__ == "__main__":
    main()
