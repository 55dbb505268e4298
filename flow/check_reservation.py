#!/usr/bin/env python3
"""No metal of the block on the M7 tracks that the SoC reserves"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--layer", type=int, default=70, help="GDS layer of M7, all datatypes")
    parser.add_argument("--period", type=float, default=6.144, help="um, from the die's west edge at x = 0")
    parser.add_argument("--reserved", type=float, default=2.048, help="um at the start of each period")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    box = top.bbox()
    metal = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == args.layer:
            metal += db.Region(top.begin_shapes_rec(index))
    metal.merge()

    period = round(args.period / layout.dbu)
    reserved = round(args.reserved / layout.dbu)
    stripes = db.Region()
    for left in range(0, box.right, period):
        stripes.insert(db.Box(left, box.bottom, min(left + reserved, box.right), box.top))
    found = metal & stripes

    with open(args.report, "w") as handle:
        handle.write(f"M7 area {metal.area() * layout.dbu ** 2:.1f} um2, reserved stripes {stripes.count()}, "
                     f"metal on them {found.count()} shapes\n")
        for polygon in list(found.each())[:50]:
            handle.write(f"  {polygon.bbox().to_dtype(layout.dbu)}\n")
    print(open(args.report).read(), end="")
    if found.count():
        sys.exit(f"{found.count()} shapes of M7 lie on the reserved tracks")


if __name__ == "__main__":
    main()
