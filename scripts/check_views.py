#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import os
import re
import shlex
import subprocess
import time

from checking import Checker, guarded, need

CORNERS = {"slow": "SS", "fast": "FF"}
LEF_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout", "OUTPUT TRISTATE": "output"}


def bits(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_lef(path):
    """Macro name, size in um, and the direction of each signal pin and supply pin."""
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    macros = re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        raise ValueError(f"{path}: {len(macros)} macros, expected one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"{path}: macro {name} has no SIZE")
    signals, supplies = {}, {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"^\s*DIRECTION\s+([A-Z ]+?)\s*;", pin_body, re.M)
        use = re.search(r"^\s*USE\s+(\w+)\s*;", pin_body, re.M)
        if not direction or direction.group(1) not in LEF_DIRECTIONS:
            raise ValueError(f"{path}: pin {pin} has no direction that is understood")
        kind = use.group(1) if use else "SIGNAL"
        if kind in ("POWER", "GROUND"):
            supplies[pin] = kind.lower()
        else:
            signals[pin.replace("<", "[").replace(">", "]")] = LEF_DIRECTIONS[direction.group(1)]
    return name, (float(size.group(1)), float(size.group(2))), signals, supplies


def read_netlist_ports(path, top):
    """Direction of each port bit of the top module, buses expanded."""
    with open(path) as handle:
        text = handle.read()
    module = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"{path}: no module {top}")
    ports = {}
    for direction, high, low, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                  module.group(1), re.M):
        for name in names.replace(",", " ").split():
            name = name.lstrip("\\")
            for bit in (bits(name, int(high), int(low)) if high else [name]):
                ports[bit] = direction
    return ports


def groups(text, kind):
    """Name and body of each Liberty group of a kind, braces matched."""
    for found in re.finditer(rf"\b{kind}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        depth, at = 1, found.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, at)
            if not brace:
                raise ValueError(f"group {kind}({found.group(1)}) is not closed")
            depth += 1 if brace.group() == "{" else -1
            at = brace.end()
        yield found.group(1), text[found.end():at - 1]


def read_liberty(path):
    """Cell name, the direction of each pin bit, and the supply pins."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    cells = list(groups(text, "cell"))
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, expected one")
    name, body = cells[0]
    pins = {}
    for pin, pin_body in groups(body, "pin"):
        direction = re.search(r"\bdirection\s*:\s*(\w+)\s*;", pin_body)
        if not direction:
            raise ValueError(f"{path}: pin {pin} has no direction")
        pins[pin] = direction.group(1)
    for bus, bus_body in groups(body, "bus"):
        members = [pin for pin in pins if pin.startswith(bus + "[")]
        if not members:
            raise ValueError(f"{path}: bus {bus} lists none of its bits")
    supplies = {pin: re.search(r"\bpg_type\s*:\s*(\w+)", pin_body).group(1)
                for pin, pin_body in groups(body, "pg_pin")}

    # Pins that a timing arc starts or ends at
    timed = set(re.findall(r'\brelated_pin\s*:\s*"?([^";]+?)"?\s*;', body))
    for pin, pin_body in groups(body, "pin"):
        if re.search(r"\btiming\s*\(", pin_body):
            timed.add(pin)
    return name, pins, supplies, timed


def read_die(path):
    with open(path) as handle:
        head = handle.read(1 << 16)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", head, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", head, re.M)
    if not units or not die:
        raise ValueError(f"{path}: no UNITS or rectangular DIEAREA near its head")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    return (x1 - x0) / scale, (y1 - y0) / scale, scale


def compare_pins(checker, views):
    """Every view has the same pin bits with the same directions."""
    names = list(views)
    every = set().union(*(set(pins) for pins in views.values()))
    faults = []
    for pin in sorted(every):
        seen = {name: views[name].get(pin) for name in names}
        if len(set(seen.values())) > 1:
            faults.append(f"{pin}: " + ", ".join(f"{name} {seen[name] or 'missing'}" for name in names))
    counts = ", ".join(f"{len(views[name])} in {name}" for name in names)
    return checker.item("pins", not faults,
                        f"{counts}; {len(faults)} pin bits differ" + (f", first {'; '.join(faults[:3])}" if faults else ""))


def write_wrapper(path, ports):
    """A wrapper with the block's ports, each wired straight to the block."""
    buses = {}
    for bit, direction in ports.items():
        found = re.fullmatch(r"(.+)\[(\d+)\]", bit)
        name, index = (found.group(1), int(found.group(2))) if found else (bit, None)
        buses.setdefault(name, [direction, []])[1].append(index)
    lines = [f"// Written by scripts/check_views.py: the block in a wrapper of its own ports",
             f"module ctu_wrapper ({', '.join(sorted(buses))});"]
    for name in sorted(buses):
        direction, indices = buses[name]
        width = f"[{max(indices)}:{min(indices)}] " if indices != [None] else ""
        lines.append(f"  {direction} {width}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in sorted(buses))
    lines += [f"  ctu u_ctu (\n    {connections}\n  );", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run_timer(checker, args, corner, view, environment):
    folder = os.path.join(args.build, corner)
    log = os.path.join(folder, f"{view}.log")
    result = os.path.join(folder, f"{view}.tsv")
    if os.path.exists(result):
        os.remove(result)
    environment = dict(os.environ, CORNERS=corner, VIEW=view, WORK_DIR=folder, RESULT=result,
                       PORT_SDC=os.path.join(folder, "ports.sdc"), **environment)
    start = time.time()
    with open(log, "w") as handle:
        try:
            code = subprocess.run(shlex.split(args.timer) + [args.script], env=environment, stdout=handle,
                                  stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            code = None
    checker.progress(f"{view} view at {CORNERS[corner]}: exit code {code} after {time.time() - start:.0f} s; log {log}")
    if code != 0 or not os.path.isfile(result):
        return None, log
    arcs = {}
    with open(result) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["port", "arc", "slack", "far_end"]:
            raise ValueError(f"{result}: header {header} not understood")
        for line in handle:
            port, arc, slack, far = line.rstrip("\n").split("\t")
            arcs[(port, arc)] = (float(slack), far)
    return arcs, log


def compare_timing(checker, args, corner, flat, model, timed):
    name = f"port arcs {CORNERS[corner]}"
    if flat is None or model is None:
        logs = " and ".join(log for arcs, log in (flat, model) if arcs is None)
        return checker.item(name, False, f"the timing session did not finish; see {logs}")
    flat, model = flat[0], model[0]

    # An asynchronous input has no arc in the view; the flat netlist holds
    # its bound into the synchronizer
    for port in args.async_ports:
        bound = {key: value for key, value in flat.items() if key[0] == port}
        modelled = port in timed
        detail = (", ".join(f"flat {key[1]} {value[0]:.1f} ps slack to {value[1]}" for key, value in sorted(bound.items()))
                  or "no arc in the flat netlist")
        detail += "; the Liberty view " + ("has timing arcs on it" if modelled else "has no arc on it, as asynchronous")
        checker.item(f"asynchronous {port} {CORNERS[corner]}",
                     bool(bound) and all(value[0] >= 0 for value in bound.values()) and not modelled, detail)
        flat = {key: value for key, value in flat.items() if key[0] != port}
        model = {key: value for key, value in model.items() if key[0] != port}

    only_flat = sorted(set(flat) - set(model))
    only_model = sorted(set(model) - set(flat))
    common = sorted(set(flat) & set(model))
    report = os.path.join(args.build, corner, "arcs.tsv")
    rows = []
    for key in common:
        difference = model[key][0] - flat[key][0]
        rows.append((abs(difference), difference, key))
    with open(report, "w") as handle:
        handle.write("# Written by scripts/check_views.py: slack of each port arc, flat netlist against the "
                     "Liberty view\nport\tarc\tflat_slack_ps\tmodel_slack_ps\tdifference_ps\tflat_far_end\n")
        for _, difference, key in sorted(rows, reverse=True):
            handle.write(f"{key[0]}\t{key[1]}\t{flat[key][0]:.3f}\t{model[key][0]:.3f}\t{difference:+.3f}\t"
                         f"{flat[key][1]}\n")
    worst = max(rows, default=(0.0, 0.0, ("-", "-")))
    kinds = sorted({key[1] for key in common})
    by_kind = [max(row for row in rows if row[2][1] == kind) for kind in kinds]
    detail = (f"{len(common)} arcs in both views; largest difference "
              f"{worst[1]:+.1f} ps on {worst[2][0]} {worst[2][1]} (flat {flat.get(worst[2], (0,))[0]:.1f} ps, "
              f"Liberty {model.get(worst[2], (0,))[0]:.1f} ps slack), bound {args.bound:g} ps; by arc: "
              + ", ".join(f"{key[1]} {difference:+.1f} ps on {key[0]}" for _, difference, key in by_kind))
    if only_flat or only_model:
        detail += (f"; {len(only_flat)} arcs only in the netlist, {len(only_model)} only in the Liberty view"
                   + (f", first {' '.join(only_flat[0])}" if only_flat else "")
                   + (f", first {' '.join(only_model[0])}" if only_model else ""))
    checker.progress(f"arcs at {CORNERS[corner]} by difference in {report}")
    return checker.item(name, worst[0] <= args.bound and not only_flat and not only_model and bool(common), detail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the layout whose die the abstract must match")
    parser.add_argument("--sdc", required=True, help="the functional mode's hand-off constraints")
    for corner in CORNERS:
        parser.add_argument(f"--liberty-{corner}", required=True)
        parser.add_argument(f"--spef-{corner}", required=True)
    parser.add_argument("--timer", required=True, help="command that runs a timing script")
    parser.add_argument("--script", default="flow/port_timing.tcl")
    parser.add_argument("--async-ports", nargs="*", default=[],
                        help="asynchronous inputs, bounded in the netlist and without an arc in the view")
    parser.add_argument("--bound", type=float, default=10.0, help="largest slack difference of a port arc, ps")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--build", required=True)
    args = parser.parse_args()
    libraries = {corner: getattr(args, f"liberty_{corner}") for corner in CORNERS}
    parasitics = {corner: getattr(args, f"spef_{corner}") for corner in CORNERS}
    need(args.lef, args.netlist, args.def_path, args.sdc, args.script, *libraries.values(), *parasitics.values())
    checker = Checker("check-views")
    os.makedirs(args.build, exist_ok=True)

    checker.progress(f"reading {args.lef}, {args.netlist} and the Liberty views")
    macro, size, lef_pins, lef_supplies = read_lef(args.lef)
    netlist_ports = read_netlist_ports(args.netlist, macro)
    views = {"LEF": lef_pins, "netlist": netlist_ports}
    cells = {}
    arcs = {}
    for corner, path in libraries.items():
        cell, pins, supplies, timed = read_liberty(path)
        views[f"Liberty {CORNERS[corner]}"] = pins
        cells[corner] = (cell, supplies)
        arcs[corner] = timed

    checker.item("cells", all(cell == macro for cell, _ in cells.values()),
                 f"LEF macro {macro}, netlist module {macro}, Liberty cells "
                 + ", ".join(f"{cell} at {CORNERS[corner]}" for corner, (cell, _) in cells.items()))
    compare_pins(checker, views)
    supply_views = {"LEF": dict(lef_supplies)}
    supply_views.update({f"Liberty {CORNERS[corner]}": {pin: "power" if "power" in kind else "ground"
                                                         for pin, kind in supplies.items()}
                         for corner, (_, supplies) in cells.items()})
    supply_faults = [name for name, pins in supply_views.items() if pins != supply_views["LEF"]]
    checker.item("supply pins", bool(lef_supplies) and not supply_faults,
                 "LEF " + ", ".join(f"{pin} {kind}" for pin, kind in sorted(lef_supplies.items()))
                 + (f"; differ in {', '.join(supply_faults)}" if supply_faults else "; the same in the Liberty views"))
    width, height, scale = read_die(args.def_path)
    checker.item("size", round(size[0] * scale) == round(width * scale) and round(size[1] * scale) == round(height * scale),
                 f"LEF SIZE {size[0]:g} x {size[1]:g} um, die of {os.path.basename(args.def_path)} "
                 f"{width:g} x {height:g} um")

    # Time the ports flat and through the Liberty view, one corner a session
    wrapper = os.path.join(args.build, "ctu_wrapper.v")
    write_wrapper(wrapper, netlist_ports)
    for corner in CORNERS:
        os.makedirs(os.path.join(args.build, corner), exist_ok=True)
        flat = run_timer(checker, args, corner, "flat",
                         {"NETLIST": args.netlist, "SPEF": parasitics[corner], "SDC": args.sdc})
        model = (None, "no port constraints from the flat session")
        if flat[0] is not None:
            model = run_timer(checker, args, corner, "model",
                              {"NETLIST": wrapper, "LIBERTY": libraries[corner], "ABSTRACT": args.lef})
        compare_timing(checker, args, corner, flat, model, arcs[corner])

    checker.finish(f"{len(lef_pins)} signal pins, {len(checker.failures)} items failed")


if __name__ == "__main__":
    guarded("check-views", main)
