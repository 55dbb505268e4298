#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import defaultdict

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.005
ASPECT = 4.0 / 3.0
ASPECT_TOLERANCE = 0.01
CHANNEL = 18.0
CHANNEL_TOLERANCE = 1.0
SCAN_CHAINS = 32
SCAN_CHAIN_LIMIT = 500
TOP_SIGNAL_LAYER = 7
SUPPLY_PIN_LAYER = "M9"
RESERVED_PERIOD = 6.144
RESERVED_WIDTH = 2.048
READ_PIN_BAND = 37.0          # read data pins lie this far from the bottom of a macro as drawn
EDGE_TOLERANCE = 0.5
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054

NORTH = {"N", "FN"}
SOUTH = {"S", "FS"}


class Def:
    """The parts of a DEF file that the checks read."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in box.groups()]
        self.components = {}
        for found in re.finditer(
                r"^\s+- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|FIRM|COVER) "
                r"\( (-?\d+) (-?\d+) \) (\w+)", section(text, "COMPONENTS"), re.M):
            name, master, _, x, y, orient = found.groups()
            self.components[name] = {"master": master, "x": int(x) / self.units,
                                     "y": int(y) / self.units, "orient": orient}
        self.unplaced = re.findall(r"^\s+- (\S+) (\S+) ;", section(text, "COMPONENTS"), re.M)
        self.pins = {}
        for statement in statements(section(text, "PINS")):
            name = statement.split()[1]
            direction = re.search(r"\+ DIRECTION (\w+)", statement)
            use = re.search(r"\+ USE (\w+)", statement)
            layers = re.findall(r"\+ LAYER (\w+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            self.pins[name] = {
                "direction": direction.group(1) if direction else "",
                "use": use.group(1) if use else "SIGNAL",
                "layers": layers,
                "x": int(place.group(1)) / self.units if place else None,
                "y": int(place.group(2)) / self.units if place else None,
            }
        self.blockages = []
        for found in re.finditer(r"- LAYER (\w+)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                 section(text, "BLOCKAGES")):
            layer, *box = found.groups()
            self.blockages.append((layer, [int(value) / self.units for value in box]))
        self.vias = parse_vias(section(text, "VIAS"), self.units)
        self.special = section(text, "SPECIALNETS")
        self.nets = defaultdict(list)
        self.net_of = {}
        for statement in statements(section(text, "NETS")):
            name = statement.split()[1]
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement):
                self.nets[name].append((inst, pin))
                self.net_of[(inst, pin)] = name
        self.routed_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section(text, "NETS")))


def section(text, name):
    start = text.find("\n" + name + " ")
    if start < 0:
        return ""
    end = text.find("\nEND " + name, start)
    return text[start:end]


def statements(body):
    return [part for part in body.split(";") if part.strip().startswith("-")]


def parse_vias(body, units):
    """Give each via the boxes, per layer, of its metal about its origin."""
    vias = {}
    for statement in statements(body):
        name = statement.split()[1]
        boxes = defaultdict(list)
        for layer, *box in re.findall(r"RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            boxes[layer].append([int(value) / units for value in box])
        rule = re.search(r"CUTSIZE (\d+) (\d+).*LAYERS (\w+) (\w+) (\w+).*CUTSPACING (\d+) (\d+)"
                         r".*ENCLOSURE (\d+) (\d+) (\d+) (\d+).*ROWCOL (\d+) (\d+)", statement)
        if rule:
            cut_x, cut_y, bottom, _, top, space_x, space_y, bx, by, tx, ty, rows, cols = rule.groups()
            width = int(cols) * int(cut_x) + (int(cols) - 1) * int(space_x)
            height = int(rows) * int(cut_y) + (int(rows) - 1) * int(space_y)
            for layer, ex, ey in ((bottom, int(bx), int(by)), (top, int(tx), int(ty))):
                half_x, half_y = width / 2 + ex, height / 2 + ey
                boxes[layer].append([-half_x / units, -half_y / units, half_x / units, half_y / units])
        vias[name] = boxes
    return vias


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s*\n.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes.setdefault(name, (float(width), float(height)))
    return sizes


def read_pin_spans(path):
    """Give each macro pin its lowest and highest y as drawn."""
    spans = {}
    with open(path) as handle:
        text = handle.read()
    for name, body in re.findall(r"PIN (\S+)(.*?)END \1", text, re.S):
        ys = [float(value) for rect in re.findall(r"RECT ([\d. ]+) ;", body)
              for value in rect.split()[1::2]]
        if ys:
            spans[name] = (min(ys), max(ys))
    return spans


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def bank_label(name, master):
    if master.startswith("fakeram7_256x32"):
        return "W"
    plain = name.replace("\\", "")
    for store, prefix in (("inv", "I"), ("delta", "D")):
        found = re.search(store + r"[^\[]*\[(\d+)\]", plain)
        if found:
            return prefix + found.group(1)
    return "?"


class Checker:
    def __init__(self):
        self.failures = []

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
        if not passed:
            self.failures.append(name)


def run_checks(args):
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    lefs = [os.path.join(platform, "lef", name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram7_256x32.lef")]
    sizes = read_lef_sizes(lefs)
    read_spans = read_pin_spans(os.path.join(platform, "lef", "fakeram_256x128.lef"))
    with open(args.floorplan) as handle:
        floorplan = json.load(handle)
    core = floorplan["core"]
    keepout = floorplan["keepout"]
    checker = Checker()

    print(f"reading {args.def_file}", flush=True)
    placed = Def(args.def_file)
    macros = {name: component for name, component in placed.components.items()
              if component["master"].startswith("fakeram")}
    boxes = {name: box_of(component, sizes) for name, component in macros.items()}

    # Utilization of the floorplan, after the scan swap and with taps
    print(f"reading {args.scan_def}", flush=True)
    swapped = Def(args.scan_def)
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in swapped.components.values())
    cell_area += sum(sizes[master][0] * sizes[master][1] for _, master in swapped.unplaced)
    core_area = (core["right"] - core["left"]) * (core["top"] - core["bottom"])
    utilization = cell_area / core_area
    # A part whose slot sets its outline states its own utilization, which the
    # floorplan script measured; release 1.0's outline was sized at 52%
    arrangement = floorplan.get("arrangement")
    target = arrangement["utilization"] if arrangement else UTILIZATION
    checker.check("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                  f"{100 * utilization:.2f}% of the core after the scan swap with taps, "
                  + (f"the floorplan's stated {100 * target:.2f}% (outline from the slot)" if arrangement
                     else f"target {100 * UTILIZATION:.0f}%") + f" within {100 * UTILIZATION_TOLERANCE:.1f}")
    placed_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in placed.components.values())
    print(f"      placed design: {100 * placed_area / core_area:.2f}% with port buffers and repair")

    # Outline
    aspect = (core["right"] - core["left"]) / (core["top"] - core["bottom"])
    checker.check("outline", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
                  f"core {core['right'] - core['left']:.3f} x {core['top'] - core['bottom']:.3f} um, "
                  f"aspect {aspect:.4f} against {ASPECT:.4f}")
    die = placed.die
    if arrangement:
        # The slot: the die within it, and the core the largest 4:3 core on the
        # row, site and macro grids whose die fits it
        die_area = (die[2] - die[0]) * (die[3] - die[1])
        slot = arrangement["slot_die_area"]
        core_w, core_h = core["right"] - core["left"], core["top"] - core["bottom"]
        bigger_h = core_h + 8 * ROW_HEIGHT
        bigger_w = round(round(bigger_h * ASPECT / SITE_WIDTH) * SITE_WIDTH, 4)
        bigger = (bigger_w + (die[2] - die[0]) - core_w) * (bigger_h + (die[3] - die[1]) - core_h)
        placed_core = (die[2] - die[0] - core_w, die[3] - die[1] - core_h)
        checker.check("slot", die_area <= slot and bigger > slot and abs(placed_core[0] - placed_core[1]) < 1e-3
                      and abs(die_area - arrangement["die_area"]) < 0.01,
                      f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {die_area:.1f} um2 in a slot of "
                      f"{slot:.1f} um2; the next core on the grids ({bigger_w:.2f} x {bigger_h:.2f} um) would take "
                      f"{bigger:.1f} um2; the floorplan states {arrangement['die_area']:.1f} um2")
    inside = all(die[0] <= box[0] and box[2] <= die[2] and die[1] <= box[1] and box[3] <= die[3]
                 for box in boxes.values())
    checker.check("macros inside", inside and len(macros) == 20, f"{len(macros)} macros in the die")

    # Macro rows and orientation
    north = sorted((name for name, box in boxes.items() if abs(box[3] - core["top"]) < 0.01),
                   key=lambda name: boxes[name][0])
    south = sorted((name for name, box in boxes.items() if abs(box[1] - core["bottom"]) < 0.01),
                   key=lambda name: boxes[name][0])
    checker.check("macro rows", len(north) == 10 and len(south) == 10,
                  f"{len(north)} flush with the core's top, {len(south)} with its bottom")
    wrong = [f"{name} {macros[name]['orient']}" for name in north if macros[name]["orient"] not in NORTH]
    wrong += [f"{name} {macros[name]['orient']}" for name in south if macros[name]["orient"] not in SOUTH]
    checker.check("macro orientation", not wrong,
                  "north row R0/MY, south row MX/R180" + (f"; wrong: {', '.join(wrong)}" if wrong else ""))

    # Facing pairs: the first of each pair is turned so its pin edge faces the second's
    pair_faults = []
    channel_target = floorplan["pin_channel"] if arrangement else CHANNEL
    for row, first_orient, second_orient in ((north, "FN", "N"), (south, "S", "FS")):
        for first, second in zip(row[0::2], row[1::2]):
            channel = boxes[second][0] - boxes[first][2]
            if macros[first]["orient"] != first_orient or macros[second]["orient"] != second_orient:
                pair_faults.append(f"{first}/{second} turned {macros[first]['orient']}/{macros[second]['orient']}")
            if abs(channel - channel_target) > CHANNEL_TOLERANCE:
                pair_faults.append(f"{first}/{second} channel {channel:.2f} um")
    checker.check("facing pairs", not pair_faults,
                  f"five pairs a row around {channel_target:.0f} um pin channels"
                  + (f"; {'; '.join(pair_faults)}" if pair_faults else ""))

    # Read data pins towards the middle band
    low, high = read_spans["rd_out[0]"][0], max(span[1] for pin, span in read_spans.items()
                                                 if pin.startswith("rd_out"))
    band_faults = []
    for name in macros:
        if not macros[name]["master"] == "fakeram_256x128":
            continue
        box = boxes[name]
        flipped = macros[name]["orient"] in ("S", "FS")
        read_low = box[3] - high if flipped else box[1] + low
        read_high = box[3] - low if flipped else box[1] + high
        toward_band = read_low > core["bottom"] + 40 if name in south else read_high < core["top"] - 40
        if not toward_band:
            band_faults.append(name)
    checker.check("read pins", high <= READ_PIN_BAND and not band_faults,
                  f"read data within {high:.1f} um of the macro's drawn bottom face the middle band"
                  + (f"; not: {', '.join(band_faults)}" if band_faults else ""))

    # Stores west to east
    labels = {name: bank_label(name, macros[name]["master"]) for name in macros}
    west = [boxes[name][2] for name in macros if labels[name][0] in "DW"]
    east = [boxes[name][0] for name in macros if labels[name][0] == "I"]
    checker.check("store order", west and east and max(west) <= min(east),
                  f"delta banks and weights end at {max(west):.1f} um, inverse banks start at {min(east):.1f} um")

    # Keep-outs
    intruders = []
    grown = {name: [box[0] - keepout, box[1] - keepout, box[2] + keepout, box[3] + keepout]
             for name, box in boxes.items()}
    for name, component in placed.components.items():
        if name in macros:
            continue
        box = box_of(component, sizes)
        for macro, zone in grown.items():
            if overlaps(box, zone):
                intruders.append(f"{name} at {macro}")
                break
    checker.check("keep-outs", not intruders,
                  f"no cell within {keepout} um of a macro"
                  + (f"; {len(intruders)} inside, first {intruders[0]}" if intruders else ""))
    unplaced = [name for name, _ in placed.unplaced]
    checker.check("placed", not unplaced, f"{len(placed.components)} placed, {len(unplaced)} unplaced")

    # Pin sides
    side_faults = []
    south_pins = []
    for name, pin in placed.pins.items():
        if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
            continue
        if name.startswith("in_"):
            ok = abs(pin["x"] - die[0]) < EDGE_TOLERANCE
        elif name.startswith("out_"):
            ok = abs(pin["x"] - die[2]) < EDGE_TOLERANCE
        else:
            ok = abs(pin["y"] - die[1]) < EDGE_TOLERANCE
            south_pins.append(pin["x"])
        if not ok:
            side_faults.append(name)
    south_boxes = [boxes[name] for name in south]
    blocked = [x for x in south_pins if any(box[0] - keepout <= x <= box[2] + keepout for box in south_boxes)]
    checker.check("pin sides", not side_faults and not blocked,
                  "in_* west, out_* east, the rest south in the row's opening"
                  + (f"; wrong side: {', '.join(side_faults[:5])}" if side_faults else "")
                  + (f"; {len(blocked)} south pins under a macro" if blocked else ""))
    if south_pins:
        middle = (min(south_pins) + max(south_pins)) / 2
        width = die[2] - die[0]
        checker.check("south opening", width / 4 < middle < 3 * width / 4,
                      f"south pins centred at {middle:.1f} um of {width:.1f} um")
    if south_pins and arrangement:
        # The opening is the south pins' span and the flow's clearance on each
        # side, the macros' keep-out and the pin script's 2 um margin, with one
        # pin pitch each side where the pins are spread, and the macros' places
        # snapped to the site grid
        left_edges = [box[2] for box in south_boxes if box[2] <= min(south_pins)]
        right_edges = [box[0] for box in south_boxes if box[0] >= max(south_pins)]
        opening = (min(right_edges) if right_edges else die[2]) - (max(left_edges) if left_edges else die[0])
        span = max(south_pins) - min(south_pins)
        pitch = span / (len(south_pins) - 1) if len(south_pins) > 1 else 0.0
        clearance = keepout + 2.0
        checker.check("opening width", abs(opening - arrangement["south_opening"]) <= SITE_WIDTH
                      and opening - span <= 2 * clearance + 2 * pitch + 2 * SITE_WIDTH,
                      f"{opening:.2f} um between the south macros (the floorplan states "
                      f"{arrangement['south_opening']:.2f}), {len(south_pins)} pins over {span:.2f} um at "
                      f"{pitch:.3f} um pitch, {clearance:.1f} um clearance each side")

    # Routing layers
    signal_layers = {layer for pin in placed.pins.values() if pin["use"] not in ("POWER", "GROUND")
                     for layer in pin["layers"]} | placed.routed_layers
    too_high = sorted(layer for layer in signal_layers if int(layer[1:]) > TOP_SIGNAL_LAYER)
    with open(args.layers) as handle:
        setting = re.search(r"-signal\s+\S+-M(\d+)", handle.read())
    checker.check("signal layers", not too_high and setting and int(setting.group(1)) == TOP_SIGNAL_LAYER,
                  f"signal pins and wires on {', '.join(sorted(signal_layers))}, "
                  f"flow's top signal layer M{setting.group(1) if setting else '?'}")
    supply = {name: pin["layers"] for name, pin in placed.pins.items() if pin["use"] in ("POWER", "GROUND")}
    checker.check("supply pins", sorted(supply) == ["VDD", "VSS"]
                  and all(set(layers) == {SUPPLY_PIN_LAYER} for layers in supply.values()),
                  ", ".join(f"{name} on {'/'.join(sorted(set(layers)))}" for name, layers in sorted(supply.items())))

    # M7 reservation
    reserved = []
    x = die[0]
    while x < die[2] - 1e-6:
        reserved.append((x, min(x + RESERVED_WIDTH, die[2])))
        x += RESERVED_PERIOD
    m7 = [box for layer, box in placed.blockages if layer == "M7"]
    uncovered = [zone for zone in reserved if not any(
        box[0] <= zone[0] + 1e-3 and box[2] >= zone[1] - 1e-3 and box[1] <= die[1] + 1e-3 and box[3] >= die[3] - 1e-3
        for box in m7)]
    checker.check("M7 blockages", not uncovered,
                  f"{len(reserved)} reserved stripes of {RESERVED_WIDTH} um in {RESERVED_PERIOD} um, "
                  f"{len(m7)} M7 blockages" + (f"; {len(uncovered)} stripes uncovered" if uncovered else ""))
    in_reserve = []
    for found in re.finditer(r"(?:ROUTED|NEW) (M\d+) (\d+)(?: \+ SHAPE \w+)? \( (-?\d+) (-?\d+) \) "
                             r"(\( (?:-?\d+|\*) (?:-?\d+|\*) \)|\S+)", placed.special):
        layer, width, x0, y0, end = found.groups()
        x0 = int(x0) / placed.units
        if end.startswith("("):
            if layer != "M7":
                continue
            x1 = end.split()[1]
            x1 = x0 if x1 == "*" else int(x1) / placed.units
            half = int(width) / placed.units / 2
            span = (min(x0, x1) - half, max(x0, x1) + half)
        else:
            shapes = placed.vias.get(end, {}).get("M7", [])
            if not shapes:
                continue
            span = (x0 + min(box[0] for box in shapes), x0 + max(box[2] for box in shapes))
        if any(span[0] < zone[1] - 1e-6 and zone[0] < span[1] - 1e-6 for zone in reserved):
            in_reserve.append(f"{end if not end.startswith('(') else 'wire'} at x {span[0]:.3f}")
    checker.check("grid clear of reservation", not in_reserve,
                  "no supply wire or via on M7 in the reserved stripes"
                  + (f"; {len(in_reserve)} found, first {in_reserve[0]}" if in_reserve else ""))

    # Scan chains
    chains = defaultdict(list)
    with open(args.chains) as handle:
        next(handle)
        for line in handle:
            chain, position, instance = line.split("\t")[:3]
            chains[int(chain)].append((int(position), instance))
    lengths = [len(chains[index]) for index in sorted(chains)]
    scan_flops = {name for name, component in placed.components.items()
                  if component["master"].startswith("SDFH")}
    listed = [instance for index in chains for _, instance in chains[index]]
    checker.check("chain count", len(chains) == SCAN_CHAINS, f"{len(chains)} chains")
    checker.check("chain lengths", lengths and max(lengths) <= SCAN_CHAIN_LIMIT and max(lengths) - min(lengths) <= 1,
                  f"{min(lengths)} to {max(lengths)} flops, limit {SCAN_CHAIN_LIMIT}")
    checker.check("chain cover", set(listed) == scan_flops and len(listed) == len(set(listed)),
                  f"{len(set(listed))} of {len(scan_flops)} scan flops listed once")
    broken = trace_chains(placed, chains)
    checker.check("chain wiring", not broken,
                  "scan_in to SI, QN to the next SI, last QN to scan_out, through buffers and inverters only"
                  + (f"; {len(broken)} breaks, first {broken[0]}" if broken else ""))

    return checker.failures


def trace_chains(placed, chains):
    """Follow each chain through its nets, passing over buffers and inverters."""
    masters = {name: component["master"] for name, component in placed.components.items()}

    def reaches(net, target, depth=12):
        if net == target:
            return True
        if depth == 0 or net is None:
            return False
        for inst, pin in placed.nets.get(net, []):
            if inst != "PIN" and pin == "A" and masters.get(inst, "").startswith(("BUF", "INV", "HB", "CKINV", "CKBUF")):
                if reaches(placed.net_of.get((inst, "Y")), target, depth - 1):
                    return True
        return False

    broken = []
    for index in sorted(chains):
        order = [instance for _, instance in sorted(chains[index])]
        previous = placed.net_of.get(("PIN", f"scan_in[{index}]"))
        for instance in order:
            if not reaches(previous, placed.net_of.get((instance, "SI"))):
                broken.append(f"chain {index} at {instance}")
                break
            previous = placed.net_of.get((instance, "QN"))
        else:
            if not reaches(previous, placed.net_of.get(("PIN", f"scan_out[{index}]"))):
                broken.append(f"chain {index} at scan_out")
    return broken


def run_case(args):
    """Spoil a copy of the placed DEF as a test case says, and expect the check to fail."""
    with open(args.case) as handle:
        case = json.load(handle)
    print(f"case {os.path.basename(args.case)}: {case['description']}", flush=True)
    with open(args.def_file) as handle:
        text = handle.read()
    pattern = re.compile(case["find"], re.M)
    if not pattern.search(text):
        sys.exit(f"case {args.case}: nothing to change in {args.def_file}")
    spoiled_text = pattern.sub(case["replace"], text, count=1)
    folder = tempfile.mkdtemp(dir=os.path.dirname(args.def_file))
    try:
        spoiled = os.path.join(folder, "spoiled.def")
        with open(spoiled, "w") as handle:
            handle.write(spoiled_text)
        command = [sys.executable, __file__, "--def", spoiled, "--scan-def", args.scan_def,
                   "--floorplan", args.floorplan, "--chains", args.chains, "--layers", args.layers]
        result = subprocess.run(command, capture_output=True, text=True)
        print(result.stdout, end="")
        expected = case["fails"]
        failed_as_expected = result.returncode == 1 and f"FAIL  {expected}:" in result.stdout
    finally:
        shutil.rmtree(folder)
    if failed_as_expected:
        print(f"case passed: the check failed on '{expected}' as it should")
        return []
    print(f"case failed: the check did not fail on '{expected}'")
    return [os.path.basename(args.case)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--scan-def", required=True, help="design after the scan swap, for utilization")
    parser.add_argument("--floorplan", required=True, help="summary of the floorplan script")
    parser.add_argument("--chains", required=True, help="chain order of the stitching stage")
    parser.add_argument("--layers", required=True, help="the flow's routing layer setting")
    parser.add_argument("--case", help="a test case that spoils the placed design and must fail")
    args = parser.parse_args()

    failures = run_case(args) if args.case else run_checks(args)
    if failures:
        print(f"{len(failures)} failed: {', '.join(failures)}")
        sys.exit(1)
    print("all passed")


if __name__ == "__main__":
    main()
