#!/usr/bin/env python3
"""M7 reservation and top signal layer"""

import argparse
import re
from collections import Counter

from checking import Checker, def_section as section, guarded, need

ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}
NET_KEYS = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP",
            "FIXEDBUMP", "FREQUENCY", "VOLTAGE", "WIDTH"}
ROUTE_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def turn(box, orient):
    change = ORIENTS[orient]
    corners = [change(box[0], box[1]), change(box[2], box[3])]
    return [min(c[0] for c in corners), min(c[1] for c in corners),
            max(c[0] for c in corners), max(c[1] for c in corners)]


def statements(body):
    for part in body.split(";"):
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        if words:
            if words[0] != "-":
                raise ValueError(f"statement not understood: {' '.join(words[:12])}")
            yield words


class Technology:
    """Routing layers in order, their widths and the vias of the technology LEF."""

    def __init__(self, path, units):
        with open(path) as handle:
            text = handle.read()
        self.order = []
        self.widths = {}
        self.layers = set()
        for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            self.layers.add(name)
            kind = re.search(r"^\s*TYPE (\w+)", body, re.M)
            if kind and kind.group(1) == "ROUTING":
                self.order.append(name)
                width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
                self.widths[name] = round(float(width.group(1)) * units) if width else 0
        self.vias = {}
        for name, body in re.findall(r"^VIA (\S+)[^\n]*\n(.*?)^END \1", text, re.M | re.S):
            shapes = []
            layer = None
            for line in body.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, [round(float(value) * units) for value in words[1:5]]))
                elif words and words[0] not in ("RESISTANCE", "#"):
                    raise ValueError(f"{path}: line of via {name} not understood: {line.strip()}")
            self.vias[name] = shapes


def def_vias(body):
    vias = {}
    for words in statements(body or ""):
        name = words[1]
        shapes = []
        rule = {}
        at = 2
        while at < len(words):
            if words[at] != "+":
                raise ValueError(f"via {name}: {words[at]} not understood")
            key = words[at + 1]
            if key == "RECT":
                layer = words[at + 2]
                values = [int(words[at + index]) for index in (4, 5, 8, 9)]
                shapes.append((layer, values))
                at += 11
            elif key in ("VIARULE", "PATTERN"):
                at += 3
            elif key in ("CUTSIZE", "CUTSPACING", "ORIGIN", "ROWCOL"):
                rule[key] = [int(words[at + 2]), int(words[at + 3])]
                at += 4
            elif key == "LAYERS":
                rule[key] = words[at + 2:at + 5]
                at += 5
            elif key in ("ENCLOSURE", "OFFSET"):
                rule[key] = [int(value) for value in words[at + 2:at + 6]]
                at += 6
            elif key == "POLYGON":
                raise ValueError(f"via {name}: polygons are not read")
            else:
                raise ValueError(f"via {name}: + {key} not understood")
        if "LAYERS" in rule:
            (cut_x, cut_y), (space_x, space_y) = rule["CUTSIZE"], rule["CUTSPACING"]
            rows, columns = rule["ROWCOL"]
            origin_x, origin_y = rule.get("ORIGIN", [0, 0])
            offset = rule.get("OFFSET", [0, 0, 0, 0])
            enclosure = rule["ENCLOSURE"]
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            bottom, _, top = rule["LAYERS"]
            for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                    (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                centre_x, centre_y = origin_x + shift_x, origin_y + shift_y
                half_x, half_y = width / 2 + enclose_x, height / 2 + enclose_y
                shapes.append((layer, [centre_x - half_x, centre_y - half_y, centre_x + half_x, centre_y + half_y]))
        vias[name] = shapes
    return vias


class Layout:
    """Every metal shape of the DEF's nets, special nets, pins and fills, with its layer and kind."""

    def __init__(self, path, technology_path, lowest):
        with open(path) as handle:
            text = handle.read()
        found = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        if not found:
            raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
        self.units = int(found.group(1))
        die = re.search(r"^DIEAREA((?: \( -?\d+ -?\d+ \))+) ;", text, re.M)
        if not die:
            raise ValueError(f"{path}: no DIEAREA")
        points = [int(value) for value in re.findall(r"-?\d+", die.group(1))]
        self.die = [min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2])]
        self.technology = Technology(technology_path, self.units)
        self.vias = dict(self.technology.vias)
        self.vias.update(def_vias(section(text, "VIAS")))
        self.rules = self._rules(section(text, "NONDEFAULTRULES"))
        if lowest not in self.technology.order:
            raise ValueError(f"{lowest} is not a routing layer of {technology_path}")
        self.kept = set(self.technology.order[self.technology.order.index(lowest):])
        self.shapes = []
        self.counts = Counter()
        self.routed_signal_nets = 0
        self.signal_nets = 0
        for name, special in (("NETS", False), ("SPECIALNETS", True)):
            body = section(text, name)
            if body is None:
                raise ValueError(f"{path}: no {name} section")
            for words in statements(body):
                self._net(words, special)
        self._pins(section(text, "PINS") or "")
        self._fills(section(text, "FILLS") or "")

    def _rules(self, body):
        rules = {}
        for words in statements(body or ""):
            widths = {}
            for at, word in enumerate(words):
                if word == "LAYER" and words[at + 2] == "WIDTH":
                    widths[words[at + 1]] = int(words[at + 3])
            rules[words[1]] = widths
        return rules

    def _add(self, layer, box, kind, net):
        """Count every shape, and keep those on the given layer and above."""
        self.counts[layer] += 1
        if layer in self.kept:
            self.shapes.append((layer, box, kind, net))

    def _net(self, words, special):
        name = words[1]
        at = 2
        while at < len(words) and words[at] == "(":
            close = words.index(")", at)
            at = close + 1
        use = "SIGNAL"
        rule = None
        routes = []
        while at < len(words):
            if words[at] != "+":
                raise ValueError(f"net {name}: {words[at]} not understood")
            key = words[at + 1]
            if key in ROUTE_KEYS:
                at, route = self._route_span(words, at + 2)
                routes.append(route)
            elif key == "USE":
                use = words[at + 2]
                at += 3
            elif key == "NONDEFAULTRULE":
                rule = words[at + 2]
                at += 3
            elif key == "SHIELDNET":
                at += 3
            elif key in ("RECT", "POLYGON", "VIA") and special:
                at = self._special_shape(words, at + 1, name, use)
            elif key in NET_KEYS:
                at += 2
                while at < len(words) and words[at] != "+":
                    at += 1
            else:
                raise ValueError(f"net {name}: + {key} not understood")
        signal = not special or use not in ("POWER", "GROUND")
        kind = "signal" if signal else "supply"
        widths = self.rules.get(rule, {}) if rule else {}
        if rule and rule not in self.rules:
            raise ValueError(f"net {name}: nondefault rule {rule} is not in the DEF")
        routed = [self._wires(route, special, widths, kind, name) for route in routes]
        if not special:
            self.signal_nets += 1
            self.routed_signal_nets += any(routed)

    def _route_span(self, words, at):
        """Take the words of one wiring statement, up to the next + that is not part of it."""
        start = at
        while at < len(words):
            if words[at] == "+" and words[at + 1] not in ("SHAPE", "STYLE", "MASK"):
                break
            at += 1
        return at, words[start:at]

    def _wires(self, words, special, widths, kind, net):
        """Lay out one wiring statement; give whether it held any metal."""
        any_metal = False
        at = 0
        while at < len(words):
            layer = words[at]
            at += 1
            if special:
                width = int(words[at])
                at += 1
            else:
                width = widths.get(layer, self.technology.widths.get(layer))
                if width is None:
                    raise ValueError(f"net {net}: layer {layer} is not a routing layer")
            previous = None
            while at < len(words) and words[at] != "NEW":
                word = words[at]
                if word == "+":
                    at += 3 if words[at + 1] in ("SHAPE", "STYLE", "MASK") else 2
                elif word == "TAPER":
                    at += 1
                elif word in ("TAPERRULE", "STYLE", "MASK"):
                    at += 2
                elif word == "(":
                    close = words.index(")", at)
                    values = words[at + 1:close]
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) > 2 else width // 2
                    if previous is not None and (x, y) != previous[:2]:
                        box = [min(x, previous[0]), min(y, previous[1]), max(x, previous[0]), max(y, previous[1])]
                        half = width / 2
                        grow_x = half if box[0] == box[2] else max(extension, previous[2])
                        grow_y = half if box[1] == box[3] else max(extension, previous[2])
                        self._add(layer, [box[0] - grow_x, box[1] - grow_y, box[2] + grow_x, box[3] + grow_y],
                                  kind, net)
                        any_metal = True
                    previous = (x, y, extension)
                    at = close + 1
                elif word == "RECT":
                    values = [int(value) for value in words[at + 2:at + 6]]
                    self._add(layer, [previous[0] + values[0], previous[1] + values[1],
                                      previous[0] + values[2], previous[1] + values[3]], kind, net)
                    any_metal = True
                    at += 7
                elif word == "VIRTUAL":
                    close = words.index(")", at)
                    previous = (int(words[at + 2]), int(words[at + 3]), width // 2)
                    at = close + 1
                elif word in self.vias:
                    orient = "N"
                    at += 1
                    if at < len(words) and words[at] in ORIENTS:
                        orient = words[at]
                        at += 1
                    repeat = (1, 1, 0, 0)
                    if at < len(words) and words[at] == "DO":
                        repeat = (int(words[at + 1]), int(words[at + 3]), int(words[at + 5]), int(words[at + 6]))
                        at += 7
                    if previous is None:
                        raise ValueError(f"net {net}: via {word} before any point")
                    for column in range(repeat[0]):
                        for row in range(repeat[1]):
                            x = previous[0] + column * repeat[2]
                            y = previous[1] + row * repeat[3]
                            for via_layer, box in self.vias[word]:
                                box = turn(box, orient)
                                self._add(via_layer, [x + box[0], y + box[1], x + box[2], y + box[3]], kind, net)
                    any_metal = True
                    metals = [via_layer for via_layer, _ in self.vias[word] if via_layer in self.technology.order]
                    others = [metal for metal in dict.fromkeys(metals) if metal != layer]
                    if others and not special:
                        layer = others[0]
                        width = widths.get(layer, self.technology.widths.get(layer))
                else:
                    raise ValueError(f"net {net}: {word} not understood in its wiring")
            at += 1
        return any_metal

    def _special_shape(self, words, at, net, use):
        kind = "supply" if use in ("POWER", "GROUND") else "signal"
        key = words[at]
        if key == "RECT":
            layer = words[at + 1]
            values = [int(words[at + index]) for index in (3, 4, 7, 8)]
            self._add(layer, [min(values[0], values[2]), min(values[1], values[3]),
                              max(values[0], values[2]), max(values[1], values[3])], kind, net)
            return at + 10
        if key == "POLYGON":
            layer = words[at + 1]
            at += 2
            points = []
            while at < len(words) and words[at] == "(":
                points.append((int(words[at + 1]), int(words[at + 2])))
                at += 4
            self._add(layer, [min(p[0] for p in points), min(p[1] for p in points),
                              max(p[0] for p in points), max(p[1] for p in points)], kind, net)
            return at
        via = words[at + 1]
        if via not in self.vias:
            raise ValueError(f"net {net}: via {via} is not defined")
        at += 2
        orient = "N"
        if words[at] in ORIENTS:
            orient = words[at]
            at += 1
        while at < len(words) and words[at] == "(":
            x, y = int(words[at + 1]), int(words[at + 2])
            for layer, box in self.vias[via]:
                box = turn(box, orient)
                self._add(layer, [x + box[0], y + box[1], x + box[2], y + box[3]], kind, net)
            at += 4
        return at

    def _pins(self, body):
        for words in statements(body):
            name = words[1]
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            kind = "supply" if use in ("POWER", "GROUND") else "signal"
            pending = []
            for at, word in enumerate(words):
                if word == "LAYER":
                    values = [int(words[at + index]) for index in (3, 4, 7, 8)]
                    pending.append((words[at + 1], values))
                elif word in ("PLACED", "FIXED", "COVER") and words[at - 1] == "+":
                    x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
                    for layer, box in pending:
                        box = turn(box, orient)
                        self._add(layer, [x + box[0], y + box[1], x + box[2], y + box[3]], kind, f"pin {name}")
                    pending = []
                elif word in ("POLYGON", "VIA"):
                    raise ValueError(f"pin {name}: {word} shapes are not read")

    def _fills(self, body):
        for words in statements(body):
            if words[1] != "LAYER":
                raise ValueError(f"fill not understood: {' '.join(words[:8])}")
            layer = words[2]
            for at, word in enumerate(words):
                if word == "RECT":
                    values = [int(words[at + index]) for index in (2, 3, 6, 7)]
                    self._add(layer, values, "fill", "fill")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF, for layer widths and vias")
    parser.add_argument("--layer", default="M7", help="the reserved layer, also the top signal layer")
    parser.add_argument("--period", type=float, default=6.144, help="um")
    parser.add_argument("--width", type=float, default=2.048, help="reserved um of each period")
    parser.add_argument("--unrouted", action="store_true", help="accept a DEF without routed signal nets")
    args = parser.parse_args()
    checker = Checker("check-m7")

    need(args.def_file, args.lef)
    checker.progress(f"reading {args.def_file}")
    layout = Layout(args.def_file, args.lef, args.layer)
    order = layout.technology.order
    above = set(order[order.index(args.layer) + 1:])
    unknown = sorted(set(layout.counts) - layout.technology.layers)
    checker.item("layers", not unknown, f"{sum(layout.counts.values())} shapes on {len(layout.counts)} layers"
                 + (f"; unknown layers {', '.join(unknown)}" if unknown else ""))

    # Reserved stripes from the die's west edge, over the whole die
    period = round(args.period * layout.units)
    width = round(args.width * layout.units)
    west, east = layout.die[0], layout.die[2]
    stripes = [(start, min(start + width, east)) for start in range(west, east, period)]
    checker.progress(f"{len(stripes)} reserved stripes of {args.width} um every {args.period} um on {args.layer}")

    reserved = [shape for shape in layout.shapes if shape[0] == args.layer]
    intruders = []
    for layer, box, kind, net in reserved:
        first = max(0, int((box[0] - west) // period))
        for start, end in stripes[first:first + 2 + int((box[2] - box[0]) // period)]:
            if box[0] < end and start < box[2]:
                intruders.append((kind, net, box))
                break
    by_kind = Counter(kind for kind, _, _ in intruders)
    first = intruders[0] if intruders else None
    checker.item("reserved tracks", not intruders,
                 f"{len(reserved)} {args.layer} shapes, {len(intruders)} on reserved tracks"
                 + (f" ({', '.join(f'{count} {kind}' for kind, count in sorted(by_kind.items()))}); first on "
                    f"{first[1]} at x {first[2][0] / layout.units:.3f} to {first[2][2] / layout.units:.3f} um"
                    if first else ""))

    # Signal metal above the top signal layer
    high = [shape for shape in layout.shapes if shape[0] in above and shape[2] == "signal"]
    checker.item("top signal layer", not high,
                 f"{len(high)} signal shapes above {args.layer}"
                 + (f"; first on {high[0][3]}, {high[0][0]} at x {high[0][1][0] / layout.units:.3f} um, "
                    f"y {high[0][1][1] / layout.units:.3f} um" if high else ""))

    checker.item("routing", layout.routed_signal_nets > 0 or args.unrouted,
                 f"{layout.routed_signal_nets} of {layout.signal_nets} nets routed"
                 + ("; an unrouted DEF is accepted for this stage, so only the grid, pins and fills are judged"
                    if args.unrouted else ""))
    checker.finish(f"{len(intruders)} shapes on the reserved {args.layer} tracks, {len(high)} signal shapes above "
                   f"{args.layer}, {layout.routed_signal_nets} routed nets")


if __name__ == "__main__":
    guarded("check-m7", main)
