#!/usr/bin/env python3
"""Pin table of a layout, from its DEF"""

import argparse
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

SIDES = ("west", "east", "south", "north", "top")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthrough"}

# DEF orientation of a pin's shapes, as a map of (x, y)
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read_pins(path):
    """Return the die box, the DEF units and the PINS section's statements"""
    units = die = None
    statements = []
    inside = False
    current = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif re.match(r"PINS \d+ ;", text):
                    inside = True
                continue
            if text == "END PINS":
                break
            current.append(text)
            if text.endswith(";"):
                statements.append(" ".join(current))
                current = []
    if units is None or die is None or not statements:
        sys.exit(f"pin table: {path} lacks UNITS, DIEAREA or PINS")
    return units, die, statements


def parse_pin(statement, units):
    """Return name, direction, use and the shapes of one pin in um"""
    name = statement.split()[1]
    direction = re.search(r"\+ DIRECTION (\S+)", statement)
    use = re.search(r"\+ USE (\S+)", statement)
    shapes = []
    # Each PORT has its own shapes and its own placement
    for port in re.split(r"\+ PORT", statement)[1:] or [statement]:
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
        if not place:
            sys.exit(f"pin table: {name} is not placed")
        origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        turn = ORIENTATIONS[orientation]
        for layer, *corners in re.findall(
                r"\+ LAYER (\S+) (?:\+ \S+ \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            x1, y1, x2, y2 = (int(value) for value in corners)
            points = [turn(x1, y1), turn(x2, y2)]
            xs = [origin_x + x for x, _ in points]
            ys = [origin_y + y for _, y in points]
            shapes.append((layer, min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units))
    if not shapes:
        sys.exit(f"pin table: {name} has no shape")
    return (name, DIRECTIONS.get(direction.group(1) if direction else "", "?"),
            use.group(1) if use else "SIGNAL", shapes)


def side_of(shape, die):
    """Name the die edge that a shape touches, or top for one inside"""
    _, left, bottom, right, upper = shape
    die_left, die_bottom, die_right, die_top = die
    if left <= die_left:
        return "west"
    if right >= die_right:
        return "east"
    if bottom <= die_bottom:
        return "south"
    if upper >= die_top:
        return "north"
    return "top"


def centre(shape, side):
    """Position along the edge: y on west and east, x elsewhere"""
    _, left, bottom, right, upper = shape
    if side in ("west", "east"):
        return (bottom + upper) / 2
    return (left + right) / 2


def split_bus(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def bit_ranges(bits):
    """Contiguous runs of bit indices, highest first, as msb:lsb"""
    runs = []
    for bit in sorted(bits, reverse=True):
        if runs and runs[-1][1] == bit + 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    return ",".join(f"{high}:{low}" if high != low else str(high) for high, low in runs)


def signal_rows(pins, die):
    """One row for each scalar, and one for each bus on one side and layer"""
    groups = defaultdict(list)
    for name, direction, use, shapes in pins:
        if use in ("POWER", "GROUND"):
            continue
        shape = shapes[0]
        side = side_of(shape, die)
        base, bit = split_bus(name)
        groups[(base, direction, side, shape[0])].append((bit, centre(shape, side)))
    rows = []
    for (base, direction, side, layer), members in groups.items():
        positions = [position for _, position in members]
        if members[0][0] is None:
            label = base
            where = number(positions[0])
        else:
            bits = [bit for bit, _ in members]
            label = f"{base}[{bit_ranges(bits)}]"
            low = min(members, key=lambda member: member[1])
            high = max(members, key=lambda member: member[1])
            where = f"{number(low[1])} ([{low[0]}]) to {number(high[1])} ([{high[0]}])"
            order = [bit for bit, _ in sorted(members, key=lambda member: member[1])]
            if order != sorted(order) and order != sorted(order, reverse=True):
                where += ", out of bit order"
        rows.append((SIDES.index(side), min(positions), label, direction, side, layer, where))
    rows.sort()
    return [row[2:] for row in rows]


def supply_rows(pins, die):
    """One row for each supply net and layer: its straps' span and pitch"""
    rows = []
    for name, direction, use, shapes in pins:
        if use not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for shape in shapes:
            by_layer[shape[0]].append(shape)
        for layer, straps in sorted(by_layer.items()):
            widths = {round(right - left, 3) for _, left, _, right, _ in straps}
            heights = {round(upper - bottom, 3) for _, _, bottom, _, upper in straps}
            vertical = max(heights) > max(widths)
            centres = sorted((left + right) / 2 if vertical else (bottom + upper) / 2
                             for _, left, bottom, right, upper in straps)
            pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
            axis, across = ("x", "y") if vertical else ("y", "x")
            low = min(bottom if vertical else left for _, left, bottom, _, _ in straps)
            high = max(upper if vertical else right for _, _, _, right, upper in straps)
            span = f"{axis} {number(centres[0])} to {number(centres[-1])}"
            if len(pitches) == 1:
                span += f" every {number(pitches.pop())}"
            width = "/".join(number(value) for value in sorted(widths if vertical else heights))
            span += f", {len(straps)} straps {width} wide, {across} {number(low)} to {number(high)}"
            rows.append((name, direction, side_of(straps[0], die), layer, span))
    return rows


def table(rows, header):
    """An RST simple table"""
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{text:<{width}}" for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the layout's DEF")
    parser.add_argument("--out", required=True, help="RST file to write")
    args = parser.parse_args()

    # Read the pins
    print(f"pin table: reading {args.def_file}")
    units, die, statements = read_pins(args.def_file)
    pins = [parse_pin(statement, units) for statement in statements]
    die_um = tuple(value / units for value in die)

    # Group them into rows
    rows = signal_rows(pins, die_um)
    supplies = supply_rows(pins, die_um)
    header = ("pin", "dir", "side", "layer", "position (um)")

    # Write the file with the source's digest, to tie it to one layout
    digest = hashlib.sha256(Path(args.def_file).read_bytes()).hexdigest()
    lines = [
        f".. Generated by scripts/pin_table.py from {args.def_file}; do not edit.",
        f"   DEF sha256 {digest}",
        "",
    ]
    lines += table([tuple(row) for row in rows] + [tuple(row) for row in supplies], header)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"pin table: {len(pins)} pins in {len(rows) + len(supplies)} rows, written to {args.out}")


if __name__ == "__main__":
    main()
