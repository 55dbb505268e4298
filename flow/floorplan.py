#!/usr/bin/env python3
"""Die, core and macro placement"""

import argparse
import json
import math
import re

UTILIZATION = 0.52
ASPECT = 4.0 / 3.0           # core width over height
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
CORE_MARGIN = 1.08           # die edge to core edge, all sides
PIN_CHANNEL = 18.0           # between the two macros of a facing pair
KEEPOUT = 2.0                # rows kept clear around each macro
PAIR_GAP = 2 * KEEPOUT       # back to back between neighbouring pairs
SOUTH_PIN_GAP = 36.0         # south row opening for the south pins
TAP_DISTANCE = 25.0
MACRO_Y_GRID = 0.048

# Macro rows, west to east, as facing pairs
NORTH_ROW = [("D0", "D1"), ("D2", "I0"), ("I1", "I2"), ("I3", "I4"), ("I5", "I6")]
SOUTH_ROW = [("D3", "D4"), ("D5", "W"), ("I7", "I8"), ("I9", "I10"), ("I11", "I12")]
SOUTH_PAIRS_WEST_OF_PINS = 3

# Orientations put the pin edge into the channel and the read data pins,
# in the lower 37 um of the macro as drawn, towards the middle band.
NORTH_ORIENT = ("MY", "R0")
SOUTH_ORIENT = ("R180", "MX")


def read_query(path):
    macros, ports, figures = [], [], {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "macro":
                macros.append({"name": words[1], "master": words[2],
                               "width": float(words[3]), "height": float(words[4])})
            elif words[0] == "port":
                ports.append({"name": words[1], "direction": words[2]})
            else:
                figures[words[0]] = [float(word) for word in words[1:]]
    return macros, ports, figures


def bank_label(macro):
    """Give a macro its bank label (I0..I12, D0..D5, W) from its instance name."""
    if macro["master"].startswith("fakeram7_256x32"):
        return "W"
    name = macro["name"].replace("\\", "")
    for store, prefix in (("inv", "I"), ("delta", "D")):
        found = re.search(store + r"[^\[]*\[(\d+)\]", name)
        if found:
            return prefix + found.group(1)
    raise SystemExit(f"cannot tell the bank of macro {macro['name']}")


def snap(value, step):
    return round(round(value / step) * step, 4)


def core_size(macro_area, cell_area, tap_area):
    """Find a 4:3 core whose area is (macros + cells + taps) / utilization."""
    area = (macro_area + cell_area + tap_area) / UTILIZATION
    rows = round(math.sqrt(area / ASPECT) / ROW_HEIGHT)
    # Put the core's top on the 48 nm grid on which place_macro sets upright
    # macros, so that the north row can stand flush with it.
    while abs(math.remainder(CORE_MARGIN + rows * ROW_HEIGHT, MACRO_Y_GRID)) > 1e-6:
        rows += 1
    height = round(rows * ROW_HEIGHT, 3)
    width = snap(area / height, SITE_WIDTH)
    return width, height


def pair_width(pair, sizes):
    return sizes[pair[0]][0] + PIN_CHANNEL + sizes[pair[1]][0]


def place_row(row, sizes, lefts, orients, flush_top, core):
    placed = []
    for pair, left in zip(row, lefts):
        x_first = left
        x_second = left + sizes[pair[0]][0] + PIN_CHANNEL
        for label, x, orient in ((pair[0], x_first, orients[0]), (pair[1], x_second, orients[1])):
            width, height = sizes[label]
            y = core["top"] - height if flush_top else core["bottom"]
            x = core["left"] + snap(x - core["left"], SITE_WIDTH)
            placed.append({"label": label, "x": round(x, 3), "y": round(y, 3),
                           "orient": orient, "width": width, "height": height,
                           "row": "north" if flush_top else "south"})
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("query", help="macros, ports and areas of the netlist")
    parser.add_argument("--die-tcl", required=True)
    parser.add_argument("--macros-tcl", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tap-area", type=float,
                        help="tap and end cap area of a first pass; else estimated")
    parser.add_argument("--core", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="take this core instead of sizing one from the netlist, as a part "
                             "that must fit another's outline does")
    args = parser.parse_args()

    macros, ports, figures = read_query(args.query)
    by_label = {}
    for macro in macros:
        label = bank_label(macro)
        if label in by_label:
            raise SystemExit(f"two macros claim bank {label}")
        by_label[label] = macro
    expected = {label for pair in NORTH_ROW + SOUTH_ROW for label in pair}
    if set(by_label) != expected:
        raise SystemExit(f"macros found {sorted(by_label)}, expected {sorted(expected)}")
    sizes = {label: (macro["width"], macro["height"]) for label, macro in by_label.items()}

    # Size the core
    macro_area = sum(width * height for width, height in sizes.values())
    cell_area = figures["cell_area"][0]
    if args.tap_area is not None:
        tap_area = args.tap_area
    else:
        tap_area = 0.01 * (macro_area + cell_area) / UTILIZATION
    width, height = core_size(macro_area, cell_area, tap_area)
    if args.core:
        width, height = args.core
        print(f"core fixed at {width:.3f} x {height:.3f} um; the netlist alone would size "
              f"{core_size(macro_area, cell_area, tap_area)[0]:.3f} x {core_size(macro_area, cell_area, tap_area)[1]:.3f} um")
    core = {"left": CORE_MARGIN, "bottom": CORE_MARGIN,
            "right": round(CORE_MARGIN + width, 3), "top": round(CORE_MARGIN + height, 3)}
    die = {"left": 0.0, "bottom": 0.0,
           "right": round(core["right"] + CORE_MARGIN, 3), "top": round(core["top"] + CORE_MARGIN, 3)}
    print(f"macro area {macro_area:.1f} um2, cells after scan swap {cell_area:.1f} um2, "
          f"taps about {tap_area:.1f} um2")
    print(f"core {width:.3f} x {height:.3f} um, die {die['right']:.3f} x {die['top']:.3f} um")

    # North row: pairs back to back, centred
    north_widths = [pair_width(pair, sizes) for pair in NORTH_ROW]
    north_span = sum(north_widths) + PAIR_GAP * (len(NORTH_ROW) - 1)
    if north_span > width:
        raise SystemExit(f"north row needs {north_span:.1f} um of a {width:.1f} um core")
    x = core["left"] + (width - north_span) / 2
    north_lefts = []
    for pair_span in north_widths:
        north_lefts.append(x)
        x += pair_span + PAIR_GAP

    # South row: pairs west and east of the pin opening, which sits near the middle
    south_widths = [pair_width(pair, sizes) for pair in SOUTH_ROW]
    west = SOUTH_PAIRS_WEST_OF_PINS
    west_span = sum(south_widths[:west]) + PAIR_GAP * (west - 1)
    east_span = sum(south_widths[west:]) + PAIR_GAP * (len(SOUTH_ROW) - west - 1)
    free = width - west_span - east_span
    pin_gap = min(max(SOUTH_PIN_GAP, free / 3), free - 2 * PAIR_GAP)
    if pin_gap < SOUTH_PIN_GAP / 2:
        raise SystemExit(f"south row leaves only {pin_gap:.1f} um for the pins")
    end_gap = (free - pin_gap) / 2
    x = core["left"] + end_gap
    south_lefts = []
    for index, pair_span in enumerate(south_widths):
        if index == west:
            x += pin_gap - PAIR_GAP
        south_lefts.append(x)
        x += pair_span + PAIR_GAP
    pin_opening = (core["left"] + end_gap + west_span, core["left"] + end_gap + west_span + pin_gap)

    placed = place_row(NORTH_ROW, sizes, north_lefts, NORTH_ORIENT, True, core)
    placed += place_row(SOUTH_ROW, sizes, south_lefts, SOUTH_ORIENT, False, core)
    for item in placed:
        item["instance"] = by_label[item["label"]]["name"]
        item["master"] = by_label[item["label"]]["master"]

    middle_band = (core["bottom"] + max(sizes[label][1] for pair in SOUTH_ROW for label in pair),
                   core["top"] - max(sizes[label][1] for pair in NORTH_ROW for label in pair))

    with open(args.die_tcl, "w") as handle:
        handle.write("# Die and core; generated by flow/floorplan.py\n\n")
        handle.write(f"set macro_keepout {KEEPOUT}\nset tap_distance {TAP_DISTANCE}\n\n")
        handle.write(f"initialize_floorplan -site asap7sc7p5t "
                     f"-die_area {{{die['left']} {die['bottom']} {die['right']} {die['top']}}} "
                     f"-core_area {{{core['left']} {core['bottom']} {core['right']} {core['top']}}}\n")
    with open(args.macros_tcl, "w") as handle:
        handle.write("# Macro places; generated by flow/floorplan.py\n\n")
        for item in placed:
            handle.write(f"place_macro -macro_name {{{item['instance']}}} "
                         f"-location {{{item['x']} {item['y']}}} -orientation {item['orient']}\n")

    summary = {
        "utilization": UTILIZATION, "aspect": ASPECT, "keepout": KEEPOUT,
        "pin_channel": PIN_CHANNEL, "tap_distance": TAP_DISTANCE,
        "macro_area": macro_area, "cell_area": cell_area, "tap_area": tap_area,
        "die": die, "core": core, "middle_band": middle_band, "south_pin_opening": pin_opening,
        "macros": placed,
    }
    with open(args.json, "w") as handle:
        json.dump(summary, handle, indent=1)


if __name__ == "__main__":
    main()
