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


def slot_core(slot_die_area):
    """Find the largest 4:3 core on the row, site and macro grids whose die fits the slot."""
    rows = int(math.sqrt(slot_die_area / ASPECT) / ROW_HEIGHT) + 8
    while rows > 0:
        height = round(rows * ROW_HEIGHT, 3)
        width = snap(height * ASPECT, SITE_WIDTH)
        on_grid = abs(math.remainder(CORE_MARGIN + height, MACRO_Y_GRID)) < 1e-6
        if on_grid and (width + 2 * CORE_MARGIN) * (height + 2 * CORE_MARGIN) <= slot_die_area:
            return width, height
        rows -= 1
    raise SystemExit(f"no core fits a slot of {slot_die_area} um2")


ARRANGEMENT_KEYS = {"name", "slot_die_area", "north_row", "south_row", "south_pairs_west_of_pins",
                    "north_align", "south_ends", "south_opening_min"}


# Optional keys: pocket_blockages keeps global placement off the free end of a
# north row that is not centred and, where opening_pin_row is given, off the
# south opening above its lowest opening_pin_row um (soft blockages, which the
# taps and end caps there and the later legalizing may stand in), so that no
# unit settles in a dead end away from the band
OPTIONAL_KEYS = {"pocket_blockages": False, "opening_pin_row": None}


def pocket_boxes(placed, core, pin_opening, pin_row):
    """Placement blockages over the north row's free ends and the opening above its pin row."""
    boxes = []
    north = sorted((item for item in placed if item["row"] == "north"), key=lambda item: item["x"])
    south_top = max(item["y"] + item["height"] for item in placed if item["row"] == "south")
    north_bottom = min(item["y"] for item in placed if item["row"] == "north")
    west_end = north[0]["x"] - KEEPOUT
    east_end = north[-1]["x"] + north[-1]["width"] + KEEPOUT
    if west_end - core["left"] > 1.0:
        boxes.append(("north-west end", core["left"], north_bottom, west_end, core["top"]))
    if core["right"] - east_end > 1.0:
        boxes.append(("north-east end", east_end, north_bottom, core["right"], core["top"]))
    if pin_row is not None:
        boxes.append(("south opening", pin_opening[0], core["bottom"] + pin_row, pin_opening[1], south_top))
    return [(name, *(round(value, 3) for value in box)) for name, *box in boxes]


def load_arrangement(path):
    """A part's macro rows, alignment and slot, in the form of NORTH_ROW and SOUTH_ROW."""
    with open(path) as handle:
        arrangement = json.load(handle)
    keys = set(arrangement) - {"description"} - set(OPTIONAL_KEYS)
    if keys != ARRANGEMENT_KEYS:
        raise SystemExit(f"{path}: keys {sorted(keys)}, expected {sorted(ARRANGEMENT_KEYS)}")
    for key, default in OPTIONAL_KEYS.items():
        arrangement.setdefault(key, default)
    for row in ("north_row", "south_row"):
        arrangement[row] = [tuple(pair) for pair in arrangement[row]]
        if any(len(pair) != 2 for pair in arrangement[row]):
            raise SystemExit(f"{path}: {row} must list facing pairs")
    if arrangement["north_align"] not in ("west", "centre", "east") or arrangement["south_ends"] not in ("flush",):
        raise SystemExit(f"{path}: north_align is west, centre or east, and south_ends flush")
    return arrangement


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
    parser.add_argument("--arrangement",
                        help="a part's own macro arrangement and slot (JSON), in place of release 1.0's rows")
    args = parser.parse_args()
    arrangement = load_arrangement(args.arrangement) if args.arrangement else None
    north_rows = arrangement["north_row"] if arrangement else NORTH_ROW
    south_rows = arrangement["south_row"] if arrangement else SOUTH_ROW
    west_of_pins = arrangement["south_pairs_west_of_pins"] if arrangement else SOUTH_PAIRS_WEST_OF_PINS

    macros, ports, figures = read_query(args.query)
    by_label = {}
    for macro in macros:
        label = bank_label(macro)
        if label in by_label:
            raise SystemExit(f"two macros claim bank {label}")
        by_label[label] = macro
    expected = {label for pair in north_rows + south_rows for label in pair}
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
    if arrangement and args.core:
        raise SystemExit("an arrangement sizes its core from its slot; give no --core")
    if arrangement:
        width, height = slot_core(arrangement["slot_die_area"])
        netlist_size = core_size(macro_area, cell_area, tap_area)
        print(f"core {width:.3f} x {height:.3f} um from a slot of {arrangement['slot_die_area']:.1f} um2; "
              f"at a utilization of {100 * UTILIZATION:.0f}% the netlist would size "
              f"{netlist_size[0]:.3f} x {netlist_size[1]:.3f} um")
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
    north_widths = [pair_width(pair, sizes) for pair in north_rows]
    north_span = sum(north_widths) + PAIR_GAP * (len(north_rows) - 1)
    if north_span > width:
        raise SystemExit(f"north row needs {north_span:.1f} um of a {width:.1f} um core")
    north_align = arrangement["north_align"] if arrangement else "centre"
    x = core["left"] + (width - north_span) * {"west": 0.0, "centre": 0.5, "east": 1.0}[north_align]
    north_lefts = []
    for pair_span in north_widths:
        north_lefts.append(x)
        x += pair_span + PAIR_GAP

    # South row: pairs west and east of the pin opening, which sits near the middle
    south_widths = [pair_width(pair, sizes) for pair in south_rows]
    west = west_of_pins
    west_span = sum(south_widths[:west]) + PAIR_GAP * (west - 1)
    east_span = sum(south_widths[west:]) + PAIR_GAP * (len(south_rows) - west - 1)
    free = width - west_span - east_span
    if arrangement and arrangement["south_ends"] == "flush":
        # Both ends flush with the core's sides: the opening takes all the row's free width
        pin_gap = free
        if pin_gap < arrangement["south_opening_min"]:
            raise SystemExit(f"south row leaves {pin_gap:.1f} um for the pins, "
                             f"under the arrangement's {arrangement['south_opening_min']:.1f} um")
    else:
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

    placed = place_row(north_rows, sizes, north_lefts, NORTH_ORIENT, True, core)
    placed += place_row(south_rows, sizes, south_lefts, SOUTH_ORIENT, False, core)
    for item in placed:
        item["instance"] = by_label[item["label"]]["name"]
        item["master"] = by_label[item["label"]]["master"]

    middle_band = (core["bottom"] + max(sizes[label][1] for pair in south_rows for label in pair),
                   core["top"] - max(sizes[label][1] for pair in north_rows for label in pair))

    with open(args.die_tcl, "w") as handle:
        handle.write("# Die and core; generated by flow/floorplan.py\n\n")
        handle.write(f"set macro_keepout {KEEPOUT}\nset tap_distance {TAP_DISTANCE}\n\n")
        handle.write(f"initialize_floorplan -site asap7sc7p5t "
                     f"-die_area {{{die['left']} {die['bottom']} {die['right']} {die['top']}}} "
                     f"-core_area {{{core['left']} {core['bottom']} {core['right']} {core['top']}}}\n")
    blockages = pocket_boxes(placed, core, pin_opening, arrangement["opening_pin_row"]) \
        if arrangement and arrangement["pocket_blockages"] else []
    with open(args.macros_tcl, "w") as handle:
        handle.write("# Macro places; generated by flow/floorplan.py\n\n")
        for item in placed:
            handle.write(f"place_macro -macro_name {{{item['instance']}}} "
                         f"-location {{{item['x']} {item['y']}}} -orientation {item['orient']}\n")
        if blockages:
            handle.write("\n# Placement blockages over the free corners\n"
                         "set block [ord::get_db_block]\nset units [$block getDbUnitsPerMicron]\n")
        for name, x0, y0, x1, y1 in blockages:
            handle.write(f"# {name}\nset blockage [odb::dbBlockage_create $block "
                         + " ".join(f"[expr {{round({value} * $units)}}]" for value in (x0, y0, x1, y1))
                         + "]\n$blockage setSoft\n")
            print(f"placement blockage over the {name}: ({x0}, {y0}) to ({x1}, {y1}) um")

    summary = {
        "utilization": UTILIZATION, "aspect": ASPECT, "keepout": KEEPOUT,
        "pin_channel": PIN_CHANNEL, "tap_distance": TAP_DISTANCE,
        "macro_area": macro_area, "cell_area": cell_area, "tap_area": tap_area,
        "die": die, "core": core, "middle_band": middle_band, "south_pin_opening": pin_opening,
        "macros": placed,
    }
    if arrangement:
        # A part with its own arrangement states its slot and measured figures,
        # which its floorplan check takes in place of release 1.0's
        summary["arrangement"] = {
            "name": arrangement["name"], "file": args.arrangement,
            "slot_die_area": arrangement["slot_die_area"],
            "die_area": round((die["right"] - die["left"]) * (die["top"] - die["bottom"]), 3),
            "utilization": round((macro_area + cell_area + tap_area) / (width * height), 4),
            "north_align": north_align, "south_ends": arrangement["south_ends"],
            "south_opening": round(pin_gap, 3),
            "blockages": [{"name": name, "box": [x0, y0, x1, y1]} for name, x0, y0, x1, y1 in blockages],
        }
    with open(args.json, "w") as handle:
        json.dump(summary, handle, indent=1)


if __name__ == "__main__":
    main()
