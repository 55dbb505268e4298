#!/usr/bin/env python3
"""Setup slack of the macro paths"""

import argparse
import os
import re
import shlex
import subprocess
import time

from checking import Checker, guarded, need

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
TIMER = os.path.join(HERE, "macro_paths.tcl")

# Kinds of line in sign-off's timing facts, as its timing script writes them
FACT_KINDS = {"sdc", "call", "cell", "cell_arc", "clock", "end", "macro_pin", "port", "register", "sink", "slack",
              "worst", "warning", "included", "no_view", "derived", "loaded", "unannotated", "pin_latency",
              "width", "nearest", "reference", "origin", "pad", "diode"}


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def gate_enable(pattern):
    """Matcher of the enable pins of the gates that a cell pattern names, with only * and ? as wildcards."""
    text = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.compile(rf"({text})/ENA").fullmatch


def read_facts(path):
    """Macro pins and the worst setup path to each endpoint, from sign-off's timing of one mode and corner."""
    macro_pins = set()
    slacks = []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind not in FACT_KINDS:
                raise ValueError(f"{path} line {number}: unknown line {line[:80]!r}")
            if kind == "macro_pin":
                macro_pins.add(fields[1])
            elif kind == "slack" and fields[1] == "max":
                if len(fields) != 7:
                    raise ValueError(f"{path} line {number}: slack line not understood")
                _, _, role, _, slack, end, start = fields
                if role == "setup":
                    slacks.append((float(slack) * 1000, start, end))
            elif kind == "end":
                ended = True
    if not ended:
        raise ValueError(f"{path} has no end line, so sign-off's timing did not finish")
    return macro_pins, slacks


def run_timer(checker, args, environment, label):
    """Time the macro paths in OpenROAD; give (side, slack in ps, start, end) for each path, the macro count and,
    with --gates, the gates that matched and those without an enable pin."""
    out = os.path.join(args.build, f"{label}.tsv")
    log = os.path.join(args.build, f"{label}.log")
    if os.path.exists(out):
        os.remove(out)
    if args.timer:
        command = shlex.split(args.timer) + [TIMER]
    else:
        command = ["openroad", "-no_splash", "-no_init", "-threads", str(args.threads), "-exit", TIMER]
    environment = dict(os.environ, PROJECT_ROOT=ROOT, MACRO_OUT=os.path.abspath(out),
                       MACRO_SDC=os.path.abspath(args.sdc), MACRO_MASTERS=args.masters, MACRO_GATES=args.gates or "",
                       **environment)
    checker.progress(f"timing the macro paths in {command[0]} ({label}); log {log}")
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                timeout=args.timeout)
    checker.progress(f"timer ended after {time.time() - start:.0f} s with exit code {result.returncode}")
    if result.returncode != 0:
        raise RuntimeError(f"{command[0]} failed with exit code {result.returncode}; see {log}")
    need(out)
    paths = []
    macros = None
    gates = None
    no_enable = []
    ended = False
    with open(out) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "macros" and len(fields) == 2:
                macros = int(fields[1])
            elif fields[0] in ("from", "to") and len(fields) == 4:
                paths.append((fields[0], float(fields[1]), fields[2], fields[3]))
            elif args.gates and fields[0] == "gates" and len(fields) == 2:
                gates = int(fields[1])
            elif args.gates and fields[0] == "no_enable" and len(fields) == 2:
                no_enable.append(fields[1])
            elif args.gates and fields[0] == "gate" and len(fields) == 4:
                paths.append((fields[0], float(fields[1]), fields[2], fields[3]))
            elif fields == ["end"]:
                ended = True
            else:
                raise ValueError(f"{out} line {number}: not understood: {line.strip()!r}")
    if not ended or macros is None or (args.gates and gates is None):
        raise ValueError(f"{out} is incomplete")
    return paths, macros, (gates, no_enable)


def signoff_settings(folder):
    """The Liberty files, database and SPEF that sign-off's own timing session read."""
    script = os.path.join(folder, "sta.tcl")
    need(script)
    with open(script) as handle:
        text = handle.read()
    libs = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    odb = re.search(r'^set ::so::odb "(.*)"$', text, re.M)
    spef = re.search(r'^set ::so::spef "(.*)"$', text, re.M)
    if not (libs and odb and spef):
        raise ValueError(f"{script}: Liberty files, database or SPEF not found")
    if not spef.group(1):
        raise ValueError(f"{script}: sign-off timed this corner without a SPEF")
    need(odb.group(1), spef.group(1))
    return {"MACRO_SOURCE": "signoff", "MACRO_LIBS": " ".join(re.findall(r'"([^"]+)"', libs.group(1))),
            "MACRO_ODB": odb.group(1), "MACRO_SPEF": spef.group(1)}


def judge(checker, paths, macros, margin, source):
    into = [path for path in paths if path[0] == "to"]
    out = [path for path in paths if path[0] == "from"]
    reached = {instance_of(path[3]) for path in into}
    left = {instance_of(path[2]) for path in out}
    checker.item("macros timed", len(reached) == macros and len(left) == macros and macros > 0,
                 f"{macros} macros, {len(reached)} with paths in and {len(left)} with paths out ({source})")
    worst = {}
    for label, group in (("into", into), ("out of", out)):
        short = sorted(path for path in group if path[1] < margin)
        slack = min((path[1] for path in group), default=None)
        worst[label] = slack
        for path in sorted(group, key=lambda path: path[1])[:3]:
            print(f"      {label:6} {path[1]:8.1f} ps  {path[2]} -> {path[3]}")
        checker.item(f"paths {label} macros", group and not short,
                     f"{len(group)} endpoints, worst {slack if slack is None else f'{slack:.1f}'} ps, "
                     f"{len(short)} under {margin:.0f} ps")
    return worst


def judge_short(checker, into, out, margin):
    """Items from sign-off's own paths, where one of them is already under the margin."""
    worst = {}
    for label, group in (("into", into), ("out of", out)):
        short = [path for path in group if path[1] < margin]
        slack = min((path[1] for path in group), default=None)
        worst[label] = slack
        for path in sorted(short, key=lambda path: path[1])[:3]:
            print(f"      {label:6} {path[1]:8.1f} ps  {path[2]} -> {path[3]}")
        checker.item(f"paths {label} macros", not short,
                     f"{len(short)} of sign-off's paths under {margin:.0f} ps")
    return worst


def judge_gates(checker, paths, gates, no_enable, args, source):
    """Items of the paths into the enables of the macro clock gates, judged as macro input paths."""
    group = [path for path in paths if path[0] == "gate"]
    timed = {instance_of(path[3]) for path in group}
    detail = (f"{gates} gates {args.gates} found, {args.gate_count} expected, {len(timed)} with paths into ENA "
              f"({source})")
    if no_enable:
        detail += f"; {len(no_enable)} without an ENA pin, first {no_enable[0]}"
    checker.item("gates timed", gates == args.gate_count and len(timed) == gates and not no_enable, detail)
    short = [path for path in group if path[1] < args.margin]
    slack = min((path[1] for path in group), default=None)
    for path in sorted(group, key=lambda path: path[1])[:3]:
        print(f"      gate   {path[1]:8.1f} ps  {path[2]} -> {path[3]}")
    checker.item("paths into gates", group and not short,
                 f"{len(group)} enable endpoints, worst {'-' if slack is None else f'{slack:.1f} ps'}, "
                 f"{len(short)} under {args.margin:.0f} ps")
    return slack


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", help="sign-off's output folder of the final layout")
    parser.add_argument("--placed", help="placed DEF, timed with wires estimated from placement and ideal clocks")
    parser.add_argument("--tree", help="database after the clock tree stage, timed with wires estimated from "
                        "placement and the built clock tree")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--masters", default="fakeram*")
    parser.add_argument("--gates", help="pattern of the macro clock gates, whose ENA paths are judged as macro inputs")
    parser.add_argument("--gate-count", type=int, help="number of gates that --gates must match")
    parser.add_argument("--margin", type=float, default=50.0, help="ps")
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timer", help="command that runs the timing script, if not OpenROAD; the layout "
                        "stages' databases need the place-and-route tool that wrote them")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    checker = Checker("check-macro-paths")
    if [bool(args.signoff), bool(args.placed), bool(args.tree)].count(True) != 1:
        parser.error("give exactly one of --signoff, --placed and --tree")
    if bool(args.gates) != (args.gate_count is not None) or (args.gates and args.gate_count < 1):
        parser.error("give --gates with a --gate-count of at least 1")
    need(args.sdc)
    os.makedirs(args.build, exist_ok=True)

    if args.placed or args.tree:
        source, label = ("placed", "placement estimate, ideal clocks") if args.placed else \
            ("tree", "placement estimate, built clock tree")
        need(args.placed or args.tree)
        if args.corner != "SS":
            raise ValueError(f"--{source} times the slow corner alone, not {args.corner}")
        paths, macros, (gates, no_enable) = run_timer(
            checker, args, {"MACRO_SOURCE": source, "MACRO_DEF": os.path.abspath(args.placed or ""),
                            "MACRO_ODB": os.path.abspath(args.tree or ""),
                            "PLATFORM_DIR": os.environ.get("PLATFORM_DIR", "")}, source)
        worst = judge(checker, paths, macros, args.margin, label)
        if args.gates:
            worst["into gates"] = judge_gates(checker, paths, gates, no_enable, args, label)
    else:
        folder = os.path.join(args.signoff, "timing", args.mode, args.corner)
        facts = os.path.join(folder, "sta.tsv")
        need(facts)
        checker.progress(f"reading {facts}")
        macro_pins, slacks = read_facts(facts)
        macro_names = {instance_of(pin) for pin in macro_pins}
        into = [("to", slack, start, end) for slack, start, end in slacks if end in macro_pins]
        out = [("from", slack, start, end) for slack, start, end in slacks if instance_of(start) in macro_names]
        # Sign-off's worst path to a gate's ENA is the worst path into the gate, so it is judged as it stands
        enables = gate_enable(args.gates) if args.gates else lambda end: False
        gated = [("gate", slack, start, end) for slack, start, end in slacks if enables(end)]
        # Sign-off keeps one path an endpoint, so a slow endpoint reached from elsewhere may hide a macro path.
        hidden = [(slack, start, end) for slack, start, end in slacks if slack < args.margin
                  and end not in macro_pins and instance_of(start) not in macro_names and not enables(end)]
        checker.progress(f"{len(macro_names)} macros, {len(slacks)} setup endpoints, {len(into)} into macros, "
                         f"{len(out)} whose worst path starts at a macro, "
                         + (f"{len(gated)} into gate enables, " if args.gates else "")
                         + f"{len(hidden)} others under {args.margin:.0f} ps")
        # Judge a short macro path in sign-off's own paths at once
        if any(path[1] < args.margin for path in into + out + gated):
            checker.progress("sign-off's own paths already hold a macro path under the margin")
            worst = judge_short(checker, into, out, args.margin)
            if args.gates:
                worst["into gates"] = judge_gates(checker, gated, len({instance_of(path[3]) for path in gated}),
                                                  [], args, "sign-off's own paths")
        else:
            # Time every macro path again, since an endpoint's worst path often starts elsewhere
            checker.progress("sign-off keeps one path an endpoint, so the macro paths are timed again on "
                             "sign-off's database and SPEF")
            paths, macros, (gates, no_enable) = run_timer(checker, args, signoff_settings(folder), "signoff")
            worst = judge(checker, paths, macros, args.margin, "OpenROAD on sign-off's database and SPEF")
            mismatched = [(slack, end) for slack, _, end in slacks if end in macro_pins
                          and not any(abs(path[1] - slack) < 1.0 for path in paths if path[3] == end)]
            checker.item("agreement", not mismatched,
                         f"{len(into) - len(mismatched)} of {len(into)} macro input endpoints within 1 ps of "
                         f"sign-off's slack" + (f"; first apart: {mismatched[0][1]}" if mismatched else ""))
            if args.gates:
                worst["into gates"] = judge_gates(checker, paths, gates, no_enable, args,
                                                  "OpenROAD on sign-off's database and SPEF")
                signed = {end: slack for slack, _, end in slacks}
                apart = [path[3] for path in paths if path[0] == "gate"
                         and not (path[3] in signed and abs(signed[path[3]] - path[1]) < 1.0)]
                count = len([path for path in paths if path[0] == "gate"])
                checker.item("gate agreement", not apart,
                             f"{count - len(apart)} of {count} gate enable endpoints within 1 ps of sign-off's "
                             f"slack" + (f"; first apart: {apart[0]}" if apart else ""))

    figure = ", ".join(f"{label} {'-' if slack is None else f'{slack:.1f} ps'}" for label, slack in worst.items())
    checker.finish(f"worst setup slack {figure} in {args.mode} at {args.corner} (margin {args.margin:.0f} ps)")


if __name__ == "__main__":
    guarded("check-macro-paths", main)
