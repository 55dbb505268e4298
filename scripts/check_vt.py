#!/usr/bin/env python3
"""Threshold voltage mix"""

import argparse
import re
from collections import Counter

from checking import Checker, guarded, need
from netlist import Netlist

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macros", nargs="*", default=[], help="masters that are macros, left out of the count")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share, percent")
    args = parser.parse_args()
    checker = Checker("check-vt")

    need(args.netlist)
    checker.progress(f"reading {args.netlist}")
    netlist = Netlist(args.netlist)

    # Sort the instances by threshold voltage; cells without pins are physical only
    counts = Counter()
    physical = Counter()
    macros = 0
    unknown = Counter()
    for instance in netlist.instances.values():
        found = STANDARD_CELL.match(instance.master)
        if instance.master in args.macros:
            macros += 1
        elif not found:
            unknown[instance.master] += 1
        elif not instance.pins:
            physical[found.group(1)] += 1
        else:
            counts[found.group(1)] += 1

    checker.item("masters", not unknown,
                 f"{sum(counts.values())} logic cells, {sum(physical.values())} physical cells, {macros} macros"
                 + (f"; not an ASAP7 cell or a listed macro: {', '.join(sorted(unknown))}" if unknown else ""))
    cells = sum(counts.values())
    for vt in ("R", "L", "SL"):
        share = 100 * counts[vt] / cells if cells else 0
        print(f"      {NAMES[vt]:5} {counts[vt]:7d} cells  {share:5.1f}%")
    slvt = 100 * counts["SL"] / cells if cells else 100
    with_physical = 100 * counts["SL"] / (cells + sum(physical.values())) if cells else 100
    checker.item("slvt share", cells > 0 and slvt <= args.limit,
                 f"{counts['SL']} of {cells} logic cells are SLVT, {slvt:.2f}% against a limit of {args.limit:.0f}% "
                 f"({with_physical:.2f}% with the physical cells counted)")
    checker.finish(f"SLVT {slvt:.2f}% of {cells} logic cells (limit {args.limit:.0f}%)")


if __name__ == "__main__":
    guarded("check-vt", main)
