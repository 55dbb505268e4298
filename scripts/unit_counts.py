#!/usr/bin/env python3
"""Cell counts by unit"""

import argparse
import hashlib
import re
from collections import Counter

TARGET = 50000

# Instance of each unit under the top; cells without a unit prefix are the top's own
UNITS = [
    ("u_ingress", "ctu_ingress"),
    ("u_config", "ctu_config"),
    ("u_sequencer", "ctu_sequencer"),
    ("u_factor_loader", "ctu_factor_loader"),
    ("u_lane_array", "ctu_lane_array"),
    ("u_solver", "ctu_solver"),
    ("u_inv_store", "ctu_inv_store"),
    ("u_delta_store", "ctu_delta_store"),
    ("u_out_stream", "ctu_out_stream"),
    ("u_mbist", "ctu_mbist"),
    ("u_reset_sync", "ctu_reset_sync"),
]


def count(netlist):
    """Count cells and flops of a flat netlist by the unit their name starts with."""
    cells, flops, lanes = Counter(), Counter(), Counter()
    with open(netlist) as handle:
        text = handle.read()
    for master, name in re.findall(r"^\s+([A-Za-z0-9_]+)\s+(\\\S+|\S+)\s*\(", text, re.M):
        if master in ("module", "input", "output", "wire", "assign") or master.startswith("fakeram"):
            continue
        name = name.lstrip("\\")
        unit = name.split(".")[0] if "." in name else "top"
        cells[unit] += 1
        if master.startswith(("DFF", "SDF")):
            flops[unit] += 1
        lane = re.match(r"u_lane_array\.g_lane\[(\d+)\]", name)
        if lane:
            lanes[int(lane.group(1))] += 1
    return cells, flops, lanes


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)), rule]
    lines += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="N:path of the netlist for each lane count")
    parser.add_argument("--rtl", nargs="*", default=[], help="the RTL files, for a digest of their state")
    args = parser.parse_args()

    runs = []
    for entry in args.netlists:
        lanes, path = entry.split(":", 1)
        runs.append((int(lanes), count(path)))

    header = ["unit"] + [f"LANES={lanes}" for lanes, _ in runs]
    rows = []
    for instance, module in UNITS + [("top", "ctu (own cells)")]:
        rows.append([f"``{module}``" if instance != "top" else module]
                    + [f"{cells[instance]:,} ({flops[instance]:,})" for _, (cells, flops, _) in runs])
    rows.append(["one ``ctu_mac_lane``"]
                + [f"{max(lanes.values()) if lanes else 0:,}" for _, (_, _, lanes) in runs])
    rows.append(["total"] + [f"{sum(cells.values()):,} ({sum(flops.values()):,})" for _, (cells, flops, _) in runs])
    print(table(header, rows))

    totals = {lanes: sum(cells.values()) for lanes, (cells, _, _) in runs}
    nearest = min(totals, key=lambda lanes: abs(totals[lanes] - TARGET))
    print()
    print(f"Nearest {TARGET:,} cells: LANES={nearest} with {totals[nearest]:,}.")
    if args.rtl:
        digest = hashlib.sha256()
        for path in args.rtl:
            with open(path, "rb") as handle:
                digest.update(handle.read())
        print(f"RTL: {len(args.rtl)} files, SHA-256 of their contents in order {digest.hexdigest()[:16]}.")


if __name__ == "__main__":
    main()
