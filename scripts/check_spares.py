#!/usr/bin/env python3
"""Spare cells"""

import argparse
import json
import re
from collections import Counter, defaultdict

from cell_models import kit_files, read_ports
from checking import Checker, def_section, guarded, need

SPARE = re.compile(r"^spare_([A-Za-z0-9]+)_(?:(tie)|([a-z]+)(\d+))$")
RVT = re.compile(r"_ASAP7_75t_R$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
TIE_MASTER = "TIELOx1_ASAP7_75t_R"
REGIONS = ("middle", "west", "east")


def section(text, name):
    body = def_section(text, name)
    if body is None:
        raise ValueError(f"no {name} section")
    return body


def statements(body):
    for part in body.split(";"):
        words = part.split()
        if words:
            if words[0] != "-":
                raise ValueError(f"statement not understood: {' '.join(words[:12])}")
            yield part


def read_def(path):
    """Give the spare components with their places, and the pins of every net that touches one."""
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not found:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
    units = int(found.group(1))

    components = {}
    for statement in statements(section(text, "COMPONENTS")):
        words = statement.split()
        if len(words) < 3:
            raise ValueError(f"component not understood: {' '.join(words)}")
        if not words[1].startswith("spare_"):
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\w+))?", statement)
        status = place.group(1) if place else "UNPLACED"
        x = int(place.group(2)) / units if place and place.group(2) else None
        y = int(place.group(3)) / units if place and place.group(3) else None
        components[words[1]] = {"master": words[2], "status": status, "x": x, "y": y}

    nets = {}
    for statement in statements(section(text, "NETS")):
        if "spare_" not in statement:
            continue
        name = statement.split()[1]
        connections = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
    return components, nets


def read_table(path):
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    if not lines:
        raise ValueError(f"{path} is empty")
    header = lines[0].split("\t")
    for column in ("instance", "master", "group"):
        if column not in header:
            raise ValueError(f"{path}: no column {column} in the header")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        values = line.split("\t")
        if len(values) != len(header):
            raise ValueError(f"{path}, line {number}: {len(values)} fields, the header has {len(header)}")
        rows.append(dict(zip(header, values)))
    return rows


def read_used(path):
    """Names of the spares that an ECO used, from the column spare."""
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if "spare" not in header:
            raise ValueError(f"{path}: no column spare in the header")
        names = {dict(zip(header, line.rstrip("\n").split("\t")))["spare"] for line in handle if line.strip()}
    if not names:
        raise ValueError(f"{path} lists no spare")
    return names


def minimums(pairs, option):
    result = {}
    for pair in pairs or []:
        name, _, count = pair.partition("=")
        if not name or not count.isdigit():
            raise ValueError(f"{option} takes NAME=COUNT, not {pair}")
        result[name] = int(count)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--table", help="spare table of the placement stage; without it the spares are found by name")
    parser.add_argument("--floorplan", required=True, help="floorplan.json with the core and the middle band")
    parser.add_argument("--platform", required=True, help="kit folder, whose RVT cell models give the pin directions")
    parser.add_argument("--kind", nargs="+", default=[], metavar="KIND=COUNT",
                        help="fewest spares of a kind; every group must hold each kind named here")
    parser.add_argument("--region", nargs="+", default=[], metavar="REGION=COUNT",
                        help=f"fewest groups in a region, one of {', '.join(REGIONS)}")
    parser.add_argument("--edge", type=float, default=20.0,
                        help="um from the core's west or east edge within which a group counts to that edge")
    parser.add_argument("--used", help="table of the spares that a metal-only ECO joined to the logic")
    args = parser.parse_args()
    checker = Checker("check-spares")

    kind_minimums = minimums(args.kind, "--kind")
    region_minimums = minimums(args.region, "--region")
    unknown_regions = sorted(set(region_minimums) - set(REGIONS))
    if unknown_regions:
        raise ValueError(f"unknown regions {', '.join(unknown_regions)}; give {', '.join(REGIONS)}")
    if not kind_minimums:
        raise ValueError("give the kinds of a group with --kind")

    need(args.def_file, args.floorplan, *([args.table] if args.table else []), *([args.used] if args.used else []))
    used_spares = read_used(args.used) if args.used else set()
    with open(args.floorplan) as handle:
        floorplan = json.load(handle)
    band_bottom, band_top = floorplan["middle_band"]
    core = floorplan["core"]
    ports = read_ports(kit_files(args.platform))
    checker.progress(f"reading {args.def_file}")
    components, nets = read_def(args.def_file)
    checker.progress(f"{len(components)} components and {len(nets)} nets named spare_ or touching one")

    # Sort the spares by group and kind
    groups = defaultdict(dict)
    bad_names = []
    for name, component in components.items():
        found = SPARE.match(name)
        if not found:
            bad_names.append(name)
            continue
        group, tie, kind, _ = found.groups()
        component["group"] = group
        component["kind"] = "tie" if tie else kind
        groups[group][name] = component
    spares = {name: component for name, component in components.items() if name not in bad_names}
    checker.item("names", bool(spares) and not bad_names,
                 f"{len(spares)} cells in {len(groups)} groups named spare_<group>_<kind><n> or spare_<group>_tie"
                 + (f"; names out of pattern: {', '.join(sorted(bad_names)[:5])}" if bad_names else ""))

    # Match the table of the placement stage
    if args.table:
        rows = read_table(args.table)
        listed = {row["instance"]: row for row in rows}
        missing = sorted(name for name in listed if name not in components)
        changed = sorted(name for name, row in listed.items()
                         if name in components and components[name]["master"] != row["master"])
        unlisted = sorted(name for name in spares if name not in listed)
        detail = f"{len(rows)} rows of {args.table}, {len(listed) - len(missing)} found in the DEF"
        for label, names in (("missing", missing), ("other master", changed), ("not listed", unlisted)):
            if names:
                detail += f"; {label}: {', '.join(names[:5])}" + (" ..." if len(names) > 5 else "")
        checker.item("table", bool(rows) and not missing and not changed and not unlisted, detail)

    # Keep to RVT logic cells and the tie
    wrong_masters = []
    for name, component in sorted(spares.items()):
        master = component["master"]
        if master not in ports or not RVT.search(master):
            wrong_masters.append(f"{name} ({master}, not an RVT cell)")
        elif SEQUENTIAL.match(master):
            wrong_masters.append(f"{name} ({master}, sequential)")
        elif (component["kind"] == "tie") != (master == TIE_MASTER):
            wrong_masters.append(f"{name} ({master})")
    checker.item("masters", not wrong_masters,
                 "every spare is an RVT logic cell and every tie a TIELOx1" if not wrong_masters
                 else f"{len(wrong_masters)} wrong: {', '.join(wrong_masters[:5])}")

    unplaced = sorted(name for name, component in spares.items()
                      if component["status"] not in ("PLACED", "FIXED") or component["x"] is None)
    checker.item("placed", bool(spares) and not unplaced,
                 f"{len(spares) - len(unplaced)} of {len(spares)} placed"
                 + (f"; not placed: {', '.join(unplaced[:5])}" if unplaced else ""))

    # Follow every pin of the spares to its net
    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net
    floating = []
    untied = []
    used = []
    ties = {}
    joined = []
    unjoined = []
    unknown_used = sorted(name for name in used_spares if name not in spares)
    for group, members in sorted(groups.items()):
        tie_names = [name for name, component in members.items() if component["kind"] == "tie"]
        tie_net = net_of.get((tie_names[0], "L")) if len(tie_names) == 1 else None
        ties[group] = (tie_names, tie_net)
        for name, component in sorted(members.items()):
            if name in used_spares:
                # A spare of the ECO reads logic on every input and drives a pin
                for pin, direction in ports.get(component["master"], []):
                    net = net_of.get((name, pin))
                    if net is None or net == tie_net or (direction == "output" and len(nets[net]) < 2):
                        unjoined.append(f"{name}/{pin}" + (f" on {net}" if net else ""))
                joined.append(name)
                continue
            for pin, direction in ports.get(component["master"], []):
                net = net_of.get((name, pin))
                if component["kind"] == "tie":
                    continue
                if direction == "input":
                    if net is None:
                        floating.append(f"{name}/{pin}")
                    elif net != tie_net:
                        untied.append(f"{name}/{pin} on {net}")
                elif net is not None and len(nets[net]) > 1:
                    used.append(f"{name}/{pin} on {net}")

    # A tie's net may hold nothing but the tie and the inputs of its own group
    foreign = []
    for group, (tie_names, tie_net) in sorted(ties.items()):
        for inst, pin in nets.get(tie_net, []) if tie_net else []:
            if inst == tie_names[0]:
                continue
            member = groups[group].get(inst)
            direction = dict(ports.get(member["master"], [])).get(pin) if member else None
            if direction != "input":
                foreign.append(f"{inst}/{pin} on {tie_net}")
    tieless = sorted(group for group, (tie_names, tie_net) in ties.items() if len(tie_names) != 1 or not tie_net)
    inputs = sum(1 for name, component in spares.items() if component["kind"] != "tie" and name not in used_spares
                 for _, direction in ports.get(component["master"], []) if direction == "input")
    problems = [(label, names) for label, names in (
        ("groups without one connected tie", tieless), ("floating", floating),
        ("on another net", untied), ("other pins on a tie's net", foreign)) if names]
    checker.item("inputs tied", bool(spares) and not problems,
                 f"{inputs - len(floating) - len(untied)} of {inputs} inputs on their group's tie"
                 + "".join(f"; {label}: {', '.join(names[:5])}" for label, names in problems))
    checker.item("outputs open", not used,
                 "no spare output drives a net" if not used
                 else f"{len(used)} outputs connected: {', '.join(used[:5])}")
    if args.used:
        checker.item("used", bool(used_spares) and not unjoined and not unknown_used,
                     f"{len(joined)} spares of {args.used} read logic on every input and drive a pin"
                     + (f"; not joined: {', '.join(unjoined[:5])}" if unjoined else "")
                     + (f"; not spares of the layout: {', '.join(unknown_used[:5])}" if unknown_used else ""))

    # Give each group a region by its centre
    regions = {}
    outside = []
    for group, members in groups.items():
        placed = [component for component in members.values() if component["x"] is not None]
        if not placed:
            continue
        x = sum(component["x"] for component in placed) / len(placed)
        if x < core["left"] + args.edge:
            regions[group] = "west"
        elif x > core["right"] - args.edge:
            regions[group] = "east"
        else:
            regions[group] = "middle"
        outside += [name for name, component in members.items()
                    if component["y"] is not None and not band_bottom <= component["y"] < band_top]
    checker.item("middle band", bool(spares) and not outside,
                 f"every spare between {band_bottom:.3f} and {band_top:.3f} um" if not outside
                 else f"{len(outside)} spares outside it, in a macro row or pin channel: "
                      f"{', '.join(sorted(outside)[:5])}")

    # Check that every group holds every kind
    incomplete = []
    for group, members in sorted(groups.items()):
        held = {component["kind"] for component in members.values()}
        lacking = sorted(set(kind_minimums) - held)
        if lacking:
            incomplete.append(f"{group} lacks {' '.join(lacking)}")
    checker.item("groups", bool(groups) and not incomplete,
                 f"{len(groups)} groups, each with {', '.join(sorted(kind_minimums))} and a tie" if not incomplete
                 else f"{len(incomplete)} incomplete: {'; '.join(incomplete[:5])}")

    # Count by kind and by region
    kinds = Counter(component["kind"] for component in spares.values() if component["kind"] != "tie")
    for kind in sorted(set(kinds) | set(kind_minimums)):
        print(f"      {kind:8} {kinds[kind]:5d} spares  (at least {kind_minimums.get(kind, 0)})")
    short_kinds = [kind for kind, count in kind_minimums.items() if kinds[kind] < count]
    checker.item("kinds", not short_kinds,
                 f"{sum(kinds.values())} spares and {len(ties)} ties" if not short_kinds
                 else f"too few {', '.join(f'{kind} ({kinds[kind]} of {kind_minimums[kind]})' for kind in short_kinds)}")
    region_counts = Counter(regions.values())
    for region in REGIONS:
        print(f"      {region:8} {region_counts[region]:5d} groups  (at least {region_minimums.get(region, 0)})")
    short_regions = [region for region, count in region_minimums.items() if region_counts[region] < count]
    checker.item("regions", not short_regions,
                 ", ".join(f"{region_counts[region]} {region}" for region in REGIONS) + " groups" if not short_regions
                 else "too few groups in " + ", ".join(f"{region} ({region_counts[region]} of "
                                                      f"{region_minimums[region]})" for region in short_regions))

    checker.finish(f"{sum(kinds.values())} spares in {len(groups)} groups, "
                   + ", ".join(f"{region_counts[region]} {region}" for region in REGIONS))


if __name__ == "__main__":
    guarded("check-spares", main)
