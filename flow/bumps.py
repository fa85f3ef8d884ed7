#!/usr/bin/env python3
"""Supply bumps of the top as feed points on its M9 straps."""

import argparse
import re
import sys

# Bumps of each rail stand 50 um apart, VDD from (25, 25) and VSS from
# (50, 50) on the die, and each 16 um pad lies over one M9 strap of its rail.
BUMP_PITCH = 50.0
FIRST_BUMP = {"VDD": 25.0, "VSS": 50.0}
PAD_SIZE = 16.0
STRAP_WIDTH = 1.6
POINTS_PER_PAD = 5


def read_core(path):
    with open(path) as text:
        match = re.search(r"set core_area \{([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)\}", text.read())
    return [float(value) for value in match.groups()]


def feed_points(core):
    """Points along the strap under each pad that lies wholly over the straps."""
    x1, y1, x2, y2 = core
    half = PAD_SIZE / 2
    points = {}
    for net, first in FIRST_BUMP.items():
        points[net] = []
        x = first
        while x + STRAP_WIDTH / 2 <= x2:
            y = first
            while y + half <= y2:
                if y - half >= y1:
                    for step in range(POINTS_PER_PAD):
                        points[net].append((x, y - half + step * PAD_SIZE / (POINTS_PER_PAD - 1)))
                y += BUMP_PITCH
            x += BUMP_PITCH
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    points = feed_points(read_core(args.plan))
    with open(args.out, "w") as out:
        out.write("[power]\n")
        for net, places in points.items():
            items = ", ".join(f'["M9", {x:.2f}, {y:.2f}]' for x, y in places)
            out.write(f"sources.{net} = [{items}]\n")
    for net, places in points.items():
        print(f"bumps: {net} {len(places) // POINTS_PER_PAD} pads, {len(places)} feed points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
