#!/usr/bin/env python3
# ---------------------------------------------------------------
# bump_sources.py  Supply bump feed points of the top
# ---------------------------------------------------------------

"""Writes the [power] sources of signoff/l2c.toml.

Each rail has a bump every 50 um in both directions, and the two rails'
arrays are staggered by 21.8 um in each direction, where each rail's own
straps cross, so that 16 um pads fit between them. A bump
stands where an M9 strap of its rail crosses an M8 strap of it, and feeds
that M9 strap at five points under its pad.
"""

import argparse

PITCH = 50.0
STRAP_PITCH = 12.5
OFFSETS = (-6.4, -3.2, 0.0, 3.2, 6.4)

# First bump of each rail, on the centres of its M9 and M8 straps, and
# the centres of the rail's first M9 and M8 straps (flow/top/power.tcl)
FIRST = {"VDD": (13.2, 33.2), "VSS": (35.0, 55.0)}
STRAPS = {"VDD": (13.2, 8.2), "VSS": (10.0, 5.0)}


def bumps(rail, width, height, margin):
    x0, y0 = FIRST[rail]
    x = x0
    while x <= width - margin:
        y = y0
        while y <= height - margin:
            yield x, y
            y += PITCH
        x += PITCH


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    args = parser.parse_args()

    margin = 8.0
    for rail, (x0, y0) in FIRST.items():
        strap_x, strap_y = STRAPS[rail]
        if abs((x0 - strap_x) / STRAP_PITCH % 1) > 1e-9 or abs((y0 - strap_y) / STRAP_PITCH % 1) > 1e-9:
            raise SystemExit(f"bump_sources: {rail} bumps miss the rail's straps")
        points = []
        for x, y in bumps(rail, args.width, args.height, margin):
            points.extend((x, y + offset) for offset in OFFSETS)
        print(f"sources.{rail} = [")
        for start in range(0, len(points), 5):
            row = ", ".join(f'["M9", {x:7.1f}, {y:6.1f}]' for x, y in points[start:start + 5])
            print(f"  {row},")
        print("]")


if __name__ == "__main__":
    main()
