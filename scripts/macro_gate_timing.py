#!/usr/bin/env python3
"""Delay of each macro clock gate, slew at its macro's clock pin and hold into both, at each of sign-off's corners"""

import argparse
import os
import statistics
import subprocess
import sys

from check_macro_paths import signoff_settings

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
TIMER = os.path.join(HERE, "macro_gate_timing.tcl")


def time_corner(args, corner):
    folder = os.path.join(args.signoff, "timing", args.mode, corner)
    out = os.path.abspath(os.path.join(args.build, f"gates_{corner}.tsv"))
    log = os.path.join(args.build, f"gates_{corner}.log")
    if os.path.exists(out):
        os.remove(out)
    settings = signoff_settings(folder)
    environment = dict(os.environ, PROJECT_ROOT=ROOT, GATE_OUT=out, MACRO_SDC=os.path.abspath(args.sdc),
                       MACRO_GATES=args.gates, **settings)
    print(f"macro-gate-timing: {corner} from {settings['MACRO_SPEF']}, log {log}", flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", str(args.threads), "-exit", TIMER],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=args.timeout)
    if result.returncode != 0 or not os.path.exists(out):
        raise RuntimeError(f"the timer failed at {corner} (exit code {result.returncode}); see {log}")
    rows = []
    holds = []
    ended = False
    count = None
    with open(out) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "gates" and len(fields) == 2:
                count = int(fields[1])
            elif fields[0] == "gate" and len(fields) == 6:
                gate, pin, clock, macro, slew = fields[1], fields[2], *map(float, fields[3:])
                rows.append((gate, pin, clock, macro, slew))
            elif fields[0] == "hold" and len(fields) == 4:
                holds.append((fields[1], float(fields[2]), fields[3]))
            elif fields == ["end"]:
                ended = True
            else:
                raise ValueError(f"{out} line {number}: not understood: {line.strip()!r}")
    if not ended or count is None or count != len(rows) or count == 0 or len(holds) != 2:
        raise ValueError(f"{out}: {count} gates announced, {len(rows)} timed, {len(holds)} hold lines, "
                         f"end line {'found' if ended else 'missing'}")
    return rows, holds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off's output folder of the final layout")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--gates", required=True, help="pattern of the gate instances")
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    table = os.path.join(args.build, "macro_gates.tsv")
    with open(table, "w") as handle:
        handle.write("corner\tgate\tmacro_clock_pin\tgate_clock_ps\tmacro_clock_ps\tdelay_ps\tslew_ps\n")
        for corner in args.corners:
            rows, holds = time_corner(args, corner)
            delays = [macro - clock for _, _, clock, macro, _ in rows]
            slews = [slew for *_, slew in rows]
            for (gate, pin, clock, macro, slew), delay in zip(rows, delays):
                handle.write(f"{corner}\t{gate}\t{pin}\t{clock:.1f}\t{macro:.1f}\t{delay:.1f}\t{slew:.1f}\n")
            print(f"macro-gate-timing: {corner}: {len(rows)} gates, delay {min(delays):.1f} to {max(delays):.1f} ps "
                  f"(mean {statistics.mean(delays):.1f}), slew at the macro clock pin {min(slews):.1f} to "
                  f"{max(slews):.1f} ps", flush=True)
            for label, slack, pin in holds:
                print(f"macro-gate-timing: {corner}: worst hold into the {label} {slack:.1f} ps, at {pin}", flush=True)
    print(f"macro-gate-timing: table in {table}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, RuntimeError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"macro-gate-timing: {error}", file=sys.stderr)
        sys.exit(1)
