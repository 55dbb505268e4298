#!/usr/bin/env python3
"""Bad inputs that the stage check must fail"""

import argparse
import json
import os
import re
import subprocess
import sys


def damage(layout, case):
    """Apply a case's text change, or its move or turn of one instance."""
    if "find" in case:
        return re.subn(case["find"], case["replace"], layout, flags=re.M)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", layout, re.M).group(1))
    line = re.compile(r"^(\s+- " + re.escape(case["instance"]) + r" \S+ \+ (?:FIXED|FIRM|PLACED) \( )(-?\d+) (-?\d+)( \) )(\S+)( ;)", re.M)

    def change(found):
        dx, dy = case.get("move", (0.0, 0.0))
        x = int(found.group(2)) + round(dx * units)
        y = int(found.group(3)) + round(dy * units)
        return f"{found.group(1)}{x} {y}{found.group(4)}{case.get('orient', found.group(5))}{found.group(6)}"

    return line.subn(change, layout)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="+", help="case files, JSON")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF that the DEF cases damage")
    parser.add_argument("--db", required=True, help="database that the SDC cases time")
    parser.add_argument("--modes", required=True, help="mode names and SDC files, in pairs")
    parser.add_argument("--folder", required=True, help="where damaged inputs and logs go")
    parser.add_argument("--command", required=True, help="the stage check")
    args = parser.parse_args()

    os.makedirs(args.folder, exist_ok=True)
    words = args.modes.split()
    modes = dict(zip(words[::2], words[1::2]))
    with open(args.def_path) as handle:
        layout = handle.read()

    missed = []
    for path in args.cases:
        name = os.path.splitext(os.path.basename(path))[0]
        with open(path) as handle:
            case = json.load(handle)
        env = dict(os.environ, CHECK_REPORT=os.path.join(args.folder, name + ".rpt"))
        if "find" in case or "instance" in case:
            damaged, count = damage(layout, case)
            if count != 1:
                sys.exit(f"{name}: the change matched {count} lines, not one")
            env["INPUT_DEF"] = os.path.join(args.folder, name + ".def")
            with open(env["INPUT_DEF"], "w") as handle:
                handle.write(damaged)
            env["MODE_SDCS"] = " ".join(f"{mode} {sdc}" for mode, sdc in modes.items())
        else:
            env["INPUT_DB"] = args.db
            env.pop("INPUT_DEF", None)
            env["MODE_SDCS"] = " ".join(f"{mode} {case['sdc'] if mode == case['mode'] else sdc}"
                                        for mode, sdc in modes.items())
        log = os.path.join(args.folder, name + ".log")
        print(f"{name}: {case['description']}", flush=True)
        with open(log, "w") as handle:
            result = subprocess.run(args.command, shell=True, env=env, stdout=handle, stderr=subprocess.STDOUT)
        with open(log, errors="replace") as handle:
            text = handle.read()
        found = [line for line in text.splitlines() if line.startswith("FAIL") and case["fails"] in line]
        if result.returncode != 0 and found:
            print(f"  failed as it must: {found[0]}")
        else:
            print(f"  NOT caught (exit {result.returncode}, no finding with '{case['fails']}'); see {log}")
            missed.append(name)

    if missed:
        sys.exit(f"{len(missed)} of {len(args.cases)} bad cases passed the stage check: {' '.join(missed)}")
    print(f"all {len(args.cases)} bad cases failed the stage check")


if __name__ == "__main__":
    main()
