#!/usr/bin/env python3
"""Wires that cross each vertical cut of the middle band, from the macro places and the buses

A planning count for a macro arrangement, made before any placement: each bus
is a set of end points along the band, and a bus of w wires adds w to every
vertical cut between its westmost and eastmost end point. The end points are:

- each macro's read word, from its pin channel to its store's select: the
  inverse banks' to the inverse bank select beside the lanes, the delta banks'
  and the weights' to the delta select beside the factor loader;
- the write-back word from the lanes to every inverse bank's pin channel, and
  the anchor word from the ingress to the inverse bank select;
- the factor word from the factor loader to the lanes;
- the delta and weight write words from the ingress to every delta bank and
  the weights;
- the output word from the lanes to the output streamer.

The ingress stands at the core's west edge, by the input link, and the output
streamer at its east edge, by the output link. The delta select and factor
loader stand at the median of the delta banks' and weights' pin channels. The
inverse bank select and the lanes stand where the worst cut is least, which
the count searches for: it is the placer's best case, not a placement.

Bus widths come from the netlist (the macros' connected read pins) and from
the RTL's module ports. Track supply: the adjusted horizontal tracks of M2, M4
and M6 across the band's height, with M6 net of the power straps, from the
layer pitches, the global router's adjustments and the grid's M6 straps.
"""

import argparse
import json
import math
import re
import sys

# Horizontal signal layers of the band: pitch in um and the global router's
# adjustment (the share of tracks that it keeps back)
LAYERS = {"M2": (0.036, 0.25), "M4": (0.048, 0.10), "M6": (0.064, 0.10)}
# The grid's M6 straps: a VDD and a VSS strap of 0.288 um, 0.096 um apart, every 5.4 um
M6_STRAP_PAIR = 2 * 0.288 + 0.096
M6_STRAP_PITCH = 5.4
GATE = 0.70                  # the worst cut's share of the adjusted M4 and M6 tracks to pass

# (module, port) of each bus of the RTL that the count uses
RTL_BUSES = {
    "write-back": ("ctu_inv_store", "eng_wdata"),
    "anchor": ("ctu_inv_store", "anchor_data"),
    "factor": ("ctu_factor_loader", "u_wr_data"),
    "output": ("ctu_out_stream", "upd_data"),
    "delta write": ("ctu_delta_store", "delta_wr_data"),
    "weight write": ("ctu_delta_store", "weight_wr_data"),
}


def port_width(files, module, port):
    for path in files:
        with open(path) as handle:
            text = handle.read()
        body = re.search(rf"\bmodule\s+{module}\b(.*?)\bendmodule\b", text, re.S)
        if not body:
            continue
        found = re.search(rf"\b(?:input|output)\s+logic\s*\[(\d+):(\d+)\]\s*{port}\b", body.group(1))
        if not found:
            raise SystemExit(f"{path}: no port {port} of {module}")
        return abs(int(found.group(1)) - int(found.group(2))) + 1
    raise SystemExit(f"no module {module} in the RTL")


def read_widths(netlist):
    """Connected read pins of each macro instance of the netlist."""
    with open(netlist) as handle:
        text = handle.read()
    widths = {}
    for found in re.finditer(r"^\s*(fakeram\S*)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        _, name, body = found.groups()
        read = re.search(r"\.rd_out\(\s*\{(.*?)\}\s*\)", body, re.S)
        if not read:
            raise SystemExit(f"macro {name}: no rd_out bus in the netlist")
        widths[name.replace("\\", "")] = len([bit for bit in read.group(1).split(",") if bit.strip()])
    if not widths:
        raise SystemExit(f"{netlist}: no macro instance found")
    return widths


def supply(band_height):
    tracks = {}
    for layer, (pitch, adjustment) in LAYERS.items():
        physical = band_height / pitch
        if layer == "M6":
            blocked_per_pitch = math.ceil(M6_STRAP_PAIR / pitch) + 1
            physical *= 1 - blocked_per_pitch / (M6_STRAP_PITCH / pitch)
        tracks[layer] = (physical, physical * (1 - adjustment))
    return tracks


def channel_x(macro):
    """x of the pin channel that a macro's pins face: east of an MY/R180 macro, west of an R0/MX one."""
    if macro["orient"] in ("MY", "R180"):
        return macro["x"] + macro["width"]
    return macro["x"]


def count(floorplan, widths, buses, select_x=None, step=1.0):
    core = floorplan["core"]
    macros = floorplan["macros"]
    inverse = [m for m in macros if m["label"].startswith("I")]
    delta = [m for m in macros if m["label"][0] in "DW"]
    west, east = core["left"], core["right"]
    delta_x = sorted(channel_x(m) for m in delta)[len(delta) // 2]

    def spans(sel):
        items = []
        for m in inverse:
            items.append((f"read {m['label']}", widths[m["instance"].replace("\\", "")], [channel_x(m), sel]))
        for m in delta:
            items.append((f"read {m['label']}", widths[m["instance"].replace("\\", "")], [channel_x(m), delta_x]))
        items.append(("write-back", buses["write-back"], [sel] + [channel_x(m) for m in inverse]))
        items.append(("anchor", buses["anchor"], [west, sel]))
        items.append(("factor", buses["factor"], [delta_x, sel]))
        items.append(("output", buses["output"], [sel, east]))
        delta_words = [m for m in delta if m["label"].startswith("D")]
        items.append(("delta write", buses["delta write"], [west] + [channel_x(m) for m in delta_words]))
        items.append(("weight write", buses["weight write"],
                      [west] + [channel_x(m) for m in delta if m["label"] == "W"]))
        return items

    def profile(sel):
        items = spans(sel)
        cuts = []
        x = west + step / 2
        while x < east:
            crossing = [(label, wires) for label, wires, ends in items if min(ends) < x < max(ends)]
            cuts.append((x, sum(wires for _, wires in crossing), crossing))
            x += step
        return cuts

    if select_x is None:
        candidates = [west + step * (i + 0.25) for i in range(int((east - west) / step))]
        select_x = min(candidates, key=lambda sel: (max(c[1] for c in profile(sel)), abs(sel - (west + east) / 2)))
    cuts = profile(select_x)
    return select_x, delta_x, cuts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplans", nargs="+", help="NAME=FLOORPLAN_JSON, as the floorplan script writes it")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the macros' read widths")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files, for the widths of the other buses")
    parser.add_argument("--out", required=True, help="table of the candidates, in reStructuredText")
    parser.add_argument("--chosen", help="candidate that must pass the gate")
    args = parser.parse_args()

    widths = read_widths(args.netlist)
    buses = {label: port_width(args.rtl, module, port) for label, (module, port) in RTL_BUSES.items()}
    print("bus widths: " + ", ".join(f"{label} {width}" for label, width in buses.items())
          + f"; macro read words {sorted(set(widths.values()))}")

    rows = []
    verdicts = {}
    for item in args.floorplans:
        name, path = item.split("=", 1)
        with open(path) as handle:
            floorplan = json.load(handle)
        low, high = floorplan["middle_band"]
        tracks = supply(high - low)
        m46 = tracks["M4"][1] + tracks["M6"][1]
        every = sum(adjusted for _, adjusted in tracks.values())
        select_x, delta_x, cuts = count(floorplan, widths, buses)
        worst = max(cuts, key=lambda cut: cut[1])
        share = worst[1] / m46
        passed = share <= GATE + 1e-9
        verdicts[name] = passed
        width = floorplan["core"]["right"] - floorplan["core"]["left"]
        height = floorplan["core"]["top"] - floorplan["core"]["bottom"]
        reads = sum(wires for label, wires in worst[2] if label.startswith("read I"))
        banks = len([label for label, _ in worst[2] if label.startswith("read I")])
        others = ", ".join(f"{label} {wires}" for label, wires in worst[2] if not label.startswith("read I"))
        print(f"{name}: core {width:.2f} x {height:.2f} um, band {high - low:.2f} um; adjusted tracks "
              + ", ".join(f"{layer} {adjusted:.0f}" for layer, (_, adjusted) in tracks.items())
              + f"; select at x {select_x:.1f} um, delta select at {delta_x:.1f} um; worst cut at x "
              f"{worst[0]:.1f} um: {worst[1]} wires ({banks} inverse banks' reads {reads}; {others}), "
              f"{100 * share:.1f}% of the adjusted M4 and M6 tracks, {100 * worst[1] / every:.1f}% of M2, M4 "
              f"and M6: {'PASS' if passed else 'FAIL'} against {100 * GATE:.0f}%")
        rows.append((name, f"{width:.2f} x {height:.2f}", f"{high - low:.2f}", f"{m46:.0f}",
                     f"{select_x:.1f}", f"{worst[0]:.1f}", str(banks), str(worst[1]),
                     f"{100 * share:.1f}%", "pass" if passed else "fail"))

    header = ("candidate", "core (um)", "band (um)", "adjusted M4+M6", "select x", "worst cut x",
              "inverse banks", "wires", "share", f"gate {100 * GATE:.0f}%")
    table = [header] + rows
    sizes = [max(len(row[i]) for row in table) for i in range(len(header))]
    rule = " ".join("=" * size for size in sizes)
    lines = [".. Generated by scripts/crossing_count.py; do not edit.", "", rule,
             " ".join(cell.ljust(size) for cell, size in zip(header, sizes)), rule]
    lines += [" ".join(cell.ljust(size) for cell, size in zip(row, sizes)) for row in rows]
    lines += [rule, ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    if args.chosen:
        if args.chosen not in verdicts:
            print(f"FAIL crossing count: no candidate {args.chosen}")
            sys.exit(1)
        if not verdicts[args.chosen]:
            print(f"FAIL crossing count: the chosen arrangement {args.chosen} is over the gate")
            sys.exit(1)
        print(f"PASS crossing count: the chosen arrangement {args.chosen} is within the gate")


if __name__ == "__main__":
    main()
