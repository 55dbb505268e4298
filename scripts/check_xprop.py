#!/usr/bin/env python3
"""Unknown control outputs after reset"""

import argparse
import json
import os
import re

from cell_models import Models, kit_files
from checking import Checker, guarded, need, simulate
from netlist import Netlist

HERE = os.path.dirname(os.path.abspath(__file__))
TESTBENCH = os.path.join(HERE, "xprop_tb.sv")
KIT_CELL = re.compile(r"\b(\w+_ASAP7_75t_(?:R|L|SL))\b")


def run(checker, args, label, files):
    checker.progress(f"simulating the {label} from reset")
    code, lines, log, seconds = simulate(args.simulator, files, "xprop_tb", args.build, f"xprop_{label}",
                                         args.timeout)
    checker.progress(f"{label}: simulation ended after {seconds:.0f} s with exit code {code}; log {log}")
    verdict = None
    unknown_lines = 0
    for line in lines:
        if line.startswith("output "):
            if not re.fullmatch(r"output \w+ (unknown in \d+ cycles|has \d+ of 32 bits unknown in some cycle)", line):
                raise ValueError(f"simulation line not understood: {line!r}")
            print(f"      {line}")
        elif line.startswith(("unknown at", "response at")):
            if not re.fullmatch(r"(unknown|response) at cycle \d+: .*", line):
                raise ValueError(f"simulation line not understood: {line!r}")
            unknown_lines += line.startswith("unknown")
            print(f"      {line}")
        elif line.startswith("run "):
            found = re.fullmatch(r"run (passed|failed): (\d+) cycles checked, (\d+) with an unknown control output, "
                                 r"(\d+) responses, (\d+) of them ID", line)
            if not found:
                raise ValueError(f"simulation line not understood: {line!r}")
            verdict = found.groups()
    if code is None or verdict is None:
        reason = f"timed out after {args.timeout} s" if code is None else f"ended with exit code {code} and no verdict"
        checker.item(f"{label} unknowns", False, f"the simulation {reason}")
        return None
    _, checked, unknown, responses, identified = verdict
    checker.item(f"{label} unknowns", code == 0 and int(unknown) == 0,
                 f"{unknown} of {checked} cycles after reset with an unknown in_ready, out_valid, out_first "
                 f"or out_last, simulator exit {code}; scan_out is reported above and not judged")
    checker.item(f"{label} read response", int(identified) == 1,
                 f"{responses} responses to two reads, {identified} carrying the ID register")
    return int(unknown)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", help="design.json, for the RTL run")
    parser.add_argument("--netlist", help="gate-level netlist, for the netlist run")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder with verilog/stdcell")
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top} to fill in")
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    checker = Checker("check-xprop")
    if not args.design and not args.netlist:
        parser.error("give --design, --netlist or both")

    need(TESTBENCH, *args.macro_models)
    os.makedirs(args.build, exist_ok=True)
    figures = []

    # RTL, with the kit's model of the clock gate cell
    if args.design:
        need(args.design)
        with open(args.design) as handle:
            rtl = json.load(handle)["files"]
        need(*rtl)
        # Kit cells of other threshold voltages that the RTL names, as their RVT model
        masters = set()
        for path in rtl:
            with open(path) as handle:
                masters.update(KIT_CELL.findall(handle.read()))
        models = Models(args.platform, args.macro_models)
        missing = models.cover_masters(masters)
        if models.generated or missing:
            checker.item("rtl cell models", not missing,
                         f"{len(models.generated)} kit cells of the RTL as their RVT model"
                         + (f"; no model for {', '.join(missing)}" if missing else ""))
        if missing:
            figures.append("RTL ?")
        else:
            files = (models.write(os.path.join(args.build, "rtl_cells.v")) if models.generated
                     else kit_files(args.platform) + args.macro_models)
            unknown = run(checker, args, "rtl", files + rtl + [TESTBENCH])
            figures.append(f"RTL {'?' if unknown is None else unknown}")

    # Netlist, every flop starting unknown
    if args.netlist:
        need(args.netlist)
        checker.progress(f"reading {args.netlist}")
        netlist = Netlist(args.netlist)
        models = Models(args.platform, args.macro_models)
        missing = models.cover(netlist)
        checker.item("cell models", not missing,
                     f"{len(models.generated)} masters as their RVT model, {len(models.empty)} without pins"
                     + (f"; no model for {', '.join(missing)}" if missing else ""))
        if missing:
            figures.append("netlist ?")
        else:
            files = models.write(os.path.join(args.build, "cells.v")) + [args.netlist, TESTBENCH]
            unknown = run(checker, args, "netlist", files)
            figures.append(f"netlist {'?' if unknown is None else unknown}")

    checker.finish("cycles with an unknown control output after reset: " + ", ".join(figures))


if __name__ == "__main__":
    guarded("check-xprop", main)
