#!/usr/bin/env python3
"""Wire changes between two routed DEFs"""

# A metal-only ECO may route again only the nets whose pins it changed. This
# check compares the signal wiring of every net and the special wiring of the
# supplies between the start and the ECO'd DEF, fails where a net outside the
# given list has other wires, and tabulates the wire length on each layer
# before and after for the nets that changed.

import argparse
import hashlib
import re
import sys

from checking import Checker, guarded, need

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def sections(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = {}
    for name in ("NETS", "SPECIALNETS"):
        body = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not body:
            raise ValueError(f"{path} has no {name} section")
        found[name] = body.group(1)
    return units, found


def nets(body):
    """Each net's pins and its wiring statements, by name."""
    result = {}
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        name = statement[2:].split(None, 1)[0]
        head, _, wiring = statement.partition("+ ROUTED")
        result[name] = (head, " ".join(wiring.split()))
    return result


def layer_lengths(wiring, units):
    """Wire length in um on each layer of one net's wiring."""
    lengths = {}
    for segment in re.split(r"\bNEW\b", wiring):
        words = segment.split()
        if not words:
            continue
        layer = words[0]
        points = []
        for x, y in POINT.findall(segment):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        length = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:]))
        lengths[layer] = lengths.get(layer, 0.0) + length / units
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF before the ECO")
    parser.add_argument("final", help="DEF after it")
    parser.add_argument("--allowed", required=True, help="the nets whose pins the ECO changed, one a line")
    parser.add_argument("--report", help="table of the changed nets' wire by layer")
    parser.add_argument("--moved", help="table of the boxes in um where nets outside the list have other wires")
    args = parser.parse_args()
    checker = Checker("compare-wires")
    need(args.start, args.final, args.allowed)

    with open(args.allowed) as handle:
        allowed = {line.strip() for line in handle if line.strip()}
    checker.progress(f"reading {args.start} and {args.final}")
    units, start = sections(args.start)
    final_units, final = sections(args.final)
    checker.item("units", units == final_units, f"{units:g} and {final_units:g} DEF units a um")

    digest = {name: hashlib.sha256(body["SPECIALNETS"].encode()).hexdigest()[:12] for name, body in
              (("start", start), ("final", final))}
    checker.item("supplies", digest["start"] == digest["final"],
                 f"special wiring {digest['start']} before and {digest['final']} after")

    before, after = nets(start["NETS"]), nets(final["NETS"])
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    rewired = sorted(name for name in set(before) & set(after) if before[name][1] != after[name][1])
    outside = sorted(name for name in added + removed + rewired if name not in allowed)
    checker.item("held", not outside,
                 f"{len(before)} nets before, {len(added)} added, {len(removed)} removed, {len(rewired)} with "
                 f"other wires; all within the {len(allowed)} nets whose pins changed" if not outside else
                 f"{len(outside)} nets outside the list have other wires: {', '.join(outside[:8])}")

    # Where the wires of a net outside the list moved
    moved = []
    for name in outside:
        old = set(re.split(r"\s*\bNEW\b\s*", before.get(name, ("", ""))[1]))
        new = set(re.split(r"\s*\bNEW\b\s*", after.get(name, ("", ""))[1]))
        points = [(int(x), int(y)) for segment in old ^ new for x, y in POINT.findall(segment)
                  if x != "*" and y != "*"]
        if points:
            xs, ys = [x for x, _ in points], [y for _, y in points]
            moved.append((name, min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units))
    if args.moved:
        with open(args.moved, "w") as handle:
            for row in moved:
                handle.write(f"{row[0]}\t" + "\t".join(f"{value:.3f}" for value in row[1:]) + "\n")

    totals = {}
    for name in added + rewired:
        old = layer_lengths(before[name][1], units) if name in before else {}
        new = layer_lengths(after[name][1], units)
        for layer in set(old) | set(new):
            row = totals.setdefault(layer, [0.0, 0.0])
            row[0] += old.get(layer, 0.0)
            row[1] += new.get(layer, 0.0)
    lines = ["layer\tbefore_um\tafter_um\tchange_um"]
    for layer in sorted(totals, key=lambda name: (len(name), name)):
        old, new = totals[layer]
        lines.append(f"{layer}\t{old:.2f}\t{new:.2f}\t{new - old:+.2f}")
    for line in lines:
        checker.progress(line.replace("\t", "  "))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
            handle.write("\nnets with other wires: " + " ".join(added + rewired) + "\n")
    checker.finish(f"{len(added) + len(rewired)} nets routed again")


if __name__ == "__main__":
    guarded("compare-wires", main)
