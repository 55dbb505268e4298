#!/usr/bin/env python3
"""Worst paths by unit"""

import argparse
import csv
import hashlib
import json
import os
import re
import statistics
from collections import defaultdict
from pathlib import Path

# Units by the first name under the top; the stores split into their collars
# and the bank select logic around them
UNITS = {
    "u_lane_array": "lanes",
    "u_solver": "solver",
    "u_sequencer": "sequencer",
    "u_ingress": "ingress",
    "u_config": "config",
    "u_mbist": "MBIST controller",
    "u_factor_loader": "factor loader",
    "u_out_stream": "output streamer",
    "u_reset_sync": "reset synchronizer",
}
STORES = ("u_delta_store", "u_inv_store")
MODES = ("func", "scan_shift", "mbist")


def is_port(name):
    return "/" not in name


def unit_of(endpoint, startpoint):
    """Name the unit of an endpoint; a path that starts or ends at a port belongs to the ports."""
    if is_port(endpoint) or (startpoint and is_port(startpoint)):
        return "ports"
    instance = endpoint.rsplit("/", 1)[0]
    if "." not in instance:
        return "top level"
    first = instance.split(".")[0]
    if first in STORES:
        return "collars" if re.search(r"\.u_(weight_)?collar\.", instance) else "bank select"
    return UNITS.get(first, first)


def read_tsv(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def table(header, rows):
    """Lay out an RST simple table."""
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(value.ljust(width) for value, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def heading(text, mark):
    return ["", text, mark * len(text), ""]


def literal(name):
    return f"``{name}``"


def vt_of(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return match.group(1) if match else "other"


# Sign-off reports

def report_paths(path):
    """Split an OpenSTA path report into paths, each with its lines and slack."""
    with open(path) as handle:
        text = handle.read()
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        match = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if block.startswith("Startpoint: ") and match:
            paths.append((float(match.group(1)), block.rstrip().splitlines()))
    return paths


def excerpt(lines):
    """Keep the header, the clock pins of both registers, the checks and the slack."""
    keep = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type|\s{8,}\(|Fanout)|/CLK |/clk |/QN? \(|"
                      r"data arrival time|data required time|clock uncertainty|clock reconvergence|"
                      r"library (setup|hold) time|external delay|max_delay|min_delay|slack \(| \(in\)|\(out\)|"
                      r"clock \S+ \((rise|fall) edge\)")
    # Keep the endpoint's pin too, the line above the arrival
    ends = {number - 1 for number, line in enumerate(lines) if "data arrival time" in line}
    kept, skipped, seen = [], 0, set()
    for number, line in enumerate(lines):
        if (keep.search(line) or number in ends) and not line.strip().startswith("----"):
            # Give each total once, since the report repeats them above the slack
            total = re.search(r"data (arrival|required) time", line)
            if total and line.strip() in seen:
                continue
            seen.add(line.strip())
            if skipped:
                kept.append(f"   ... {skipped} line{'s' if skipped > 1 else ''}")
                skipped = 0
            kept.append(line.rstrip())
        elif line.strip() and not line.strip().startswith("----"):
            skipped += 1
    return kept


def signoff_excerpts(timing_dir):
    lines, worst = [], {}
    for mode in MODES:
        for corner, check in (("SS", "setup"), ("FF", "hold")):
            path = os.path.join(timing_dir, mode, corner, f"{check}.rpt")
            paths = report_paths(path)
            if not paths:
                raise SystemExit(f"no path with a slack in {path}")
            slack, block = min(paths, key=lambda item: item[0])
            worst[(mode, check)] = slack
            lines += heading(f"{mode}, {check} at {corner}: {slack * 1000:.1f} ps", "~")
            lines += [f"From ``{os.path.relpath(path)}``, the least slack of its {len(paths)} paths.", "",
                      ".. code-block:: text", ""]
            lines += ["   " + line for line in excerpt(block)]
    return lines, worst


# Own report

def profile(rows):
    """Sum up logic depth, cells, Vt and clocks of a set of paths."""
    depth = [int(row["stages"]) for row in rows]
    cells = [cell for row in rows for cell in row["cells"].split(",") if cell]
    vt = defaultdict(int)
    for cell in cells:
        vt[vt_of(cell)] += 1
    adders = sum(1 for cell in cells if cell.startswith(("FA", "HA", "MAJ")))
    registers = [row for row in rows if row["launch_ps"] != "-"]
    skew = [float(row["capture_ps"]) - float(row["launch_ps"]) + float(row["crpr_ps"]) for row in registers]
    after = [float(row["next_slack_ps"]) for row in rows if row["next_slack_ps"] != "-"]
    share = lambda count: f"{100 * count / len(cells):.0f}%" if cells else "--"
    return [
        f"{min(depth)} to {max(depth)}",
        f"{statistics.mean(float(row['cell_ps']) for row in rows):.0f}",
        f"{statistics.mean(float(row['wire_ps']) for row in rows):.1f}",
        f"{statistics.mean(float(row['clock_to_output_ps']) for row in registers):.0f}" if registers else "--",
        f"{min(skew):.1f} to {max(skew):.1f}" if skew else "--",
        share(adders),
        " / ".join(share(vt[name]) for name in ("SL", "L", "R")),
        f"{min(after):.0f}" if after else "--",
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--endpoints", required=True, help="worst paths in detail, from flow/path_report.tcl")
    parser.add_argument("--all-endpoints", required=True, help="every endpoint with its worst slack")
    parser.add_argument("--slvt-trial", required=True, help="worst endpoints after the SLVT swap")
    parser.add_argument("--signoff-timing", required=True, help="sign-off's timing folder, MODE/CORNER below it")
    parser.add_argument("--layout", required=True, help="DEF of the timed layout")
    parser.add_argument("--signoff-report", required=True,
                        help="sign-off's report.json, which records the digest of each input it read")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--margin", type=float, default=20.0, help="ps asked of a faster grade")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print("path_table: reading the sign-off reports", flush=True)
    excerpts, signoff_worst = signoff_excerpts(args.signoff_timing)

    print("path_table: grouping the endpoints by unit", flush=True)
    detail = sorted(read_tsv(args.endpoints), key=lambda row: float(row["slack_ps"]))[:args.count]
    if len(detail) < args.count:
        raise SystemExit(f"only {len(detail)} endpoints in {args.endpoints}, {args.count} asked")
    every = read_tsv(args.all_endpoints)
    trial = read_tsv(args.slvt_trial)
    for row in detail + every + trial:
        row["unit"] = unit_of(row["endpoint"], row.get("startpoint"))

    own_worst = float(detail[0]["slack_ps"])
    signoff_func = signoff_worst[("func", "setup")] * 1000
    # Sign-off's own export of the layout may differ from its input (release
    # 3.0's drops two power nets of the regular nets), so compare the layout
    # with the digest that sign-off recorded of the DEF it read
    recorded = json.loads(Path(args.signoff_report).read_text())["inputs"]
    same_layout = recorded.get(os.path.normpath(args.layout)) == digest(args.layout)
    target = own_worst + args.margin

    by_unit = defaultdict(list)
    for row in every:
        by_unit[row["unit"]].append(row)
    order = sorted(by_unit, key=lambda unit: min(float(row["slack_ps"]) for row in by_unit[unit]))
    detail_units = defaultdict(list)
    for row in detail:
        detail_units[row["unit"]].append(row)
    trial_worst = {}
    for row in trial:
        trial_worst.setdefault(row["unit"], float(row["slack_ps"]))

    out = [f".. Generated by scripts/path_table.py from flow/path_report.tcl's reports and sign-off's; "
           "do not edit by hand.", ""]
    out += heading("Worst path of each mode in the sign-off reports", "-")
    out += excerpts

    out += heading("Agreement with sign-off", "-")
    out += table(["figure", "value"], [
        ["worst setup slack, func at SS, this report", f"{own_worst:.2f} ps"],
        ["worst setup slack, func at SS, sign-off", f"{signoff_func:.2f} ps"],
        ["difference (this report less sign-off)", f"{own_worst - signoff_func:+.2f} ps"],
        ["layout", "the DEF that sign-off timed" if same_layout else "NOT the DEF that sign-off timed"],
        ["endpoints timed", f"{len(every)}"],
    ])

    out += heading("Worst setup endpoint of each unit, func at SS", "-")
    rows = []
    for unit in order:
        members = sorted(by_unit[unit], key=lambda row: float(row["slack_ps"]))
        close = sum(1 for row in members if float(row["slack_ps"]) < target)
        after = trial_worst.get(unit) if unit in detail_units else None
        rows.append([unit, len(members), f"{float(members[0]['slack_ps']):.1f}", close,
                     len(detail_units.get(unit, [])), f"{after:.1f}" if after is not None else "--",
                     literal(members[0]["endpoint"])])
    out += table(["unit", "endpoints", "worst (ps)", f"under {target:.1f} ps", f"in worst {args.count}",
                  "after SLVT trial (ps)", "worst endpoint"], rows)

    out += heading("SLVT trial", "-")
    trial_slack = [float(row["slack_ps"]) for row in trial]
    out += table(["figure", "value"], [
        ["cells on the reported paths swapped to SLVT", trial[0]["swapped"]],
        ["worst setup slack after the swap", f"{min(trial_slack):.2f} ps ({min(trial_slack) - own_worst:+.2f} ps)"],
        [f"endpoints under {target:.1f} ps, before and after",
         f"{sum(1 for row in every if float(row['slack_ps']) < target)} and "
         f"{sum(1 for slack in trial_slack if slack < target)}"],
    ])

    out += heading(f"The {args.count} worst paths by unit", "-")
    rows = [[unit, len(members)] + profile(members) for unit, members in
            sorted(detail_units.items(), key=lambda item: float(item[1][0]["slack_ps"]))]
    out += table(["unit", "paths", "depth", "cell (ps)", "wire (ps)", "clock to Q (ps)", "skew (ps)",
                  "adder cells", "SLVT / LVT / RVT", "next stage (ps)"], rows)

    out += heading(f"The {args.count} worst setup endpoints, func at SS", "-")
    rank = {id(row): number for number, row in enumerate(detail, 1)}
    rows = []
    for unit, members in sorted(detail_units.items(), key=lambda item: float(item[1][0]["slack_ps"])):
        for row in members:
            cells = [cell for cell in row["cells"].split(",") if cell]
            slvt = sum(1 for cell in cells if vt_of(cell) == "SL")
            skew = (f"{float(row['capture_ps']) - float(row['launch_ps']) + float(row['crpr_ps']):.1f}"
                    if row["launch_ps"] != "-" else "--")
            rows.append([rank[id(row)], unit, row["slack_ps"], literal(row["endpoint"]), literal(row["startpoint"]),
                         row["stages"], f"{slvt}/{len(cells)}", skew, row["next_slack_ps"]])
    out += table(["rank", "unit", "slack (ps)", "endpoint", "startpoint", "depth", "SLVT", "skew (ps)",
                  "next stage (ps)"], rows)

    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"path_table: worst {own_worst:.2f} ps here, {signoff_func:.2f} ps in sign-off "
          f"({own_worst - signoff_func:+.2f} ps); {args.count} endpoints in "
          f"{len(detail_units)} units; wrote {args.out}", flush=True)


if __name__ == "__main__":
    main()
