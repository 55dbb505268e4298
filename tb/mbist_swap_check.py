#!/usr/bin/env python3
"""MBIST_FAIL bit swap check"""

import argparse
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUN = "+test=mbist_fault_one"
MBIST_RTL = "rtl/ctu_mbist.sv"
GOOD_LINE = "  assign mbist_fail = bist_fail;\n"

# I3 and I4 trade places in MBIST_FAIL
BAD_LINE = "  assign mbist_fail = {bist_fail[19:5], bist_fail[3], bist_fail[4], bist_fail[2:0]};\n"


def main():
    parser = argparse.ArgumentParser(description="run the bench on a copy of the RTL with two MBIST_FAIL bits "
                                                 "swapped, and pass only if the bench fails")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "tb", "mbist_swap"))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    bench = design["bench"]
    plusargs = next(entry for entry in bench["plusargs"] if entry.split()[0] == RUN).split()
    period = design["clocks"][0]["period_ns"]

    # copy the RTL and swap the two bits
    copy = os.path.join(args.build, "rtl")
    shutil.rmtree(args.build, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), copy)
    path = os.path.join(args.build, MBIST_RTL)
    with open(path) as handle:
        text = handle.read()
    if text.count(GOOD_LINE) != 1:
        print(f"FAIL mbist_swap_check: the MBIST_FAIL assignment in {MBIST_RTL} was not found once")
        return 1
    with open(path, "w") as handle:
        handle.write(text.replace(GOOD_LINE, BAD_LINE))
    print(f"mbist_swap_check: {MBIST_RTL} copied with bits 3 and 4 of MBIST_FAIL swapped")

    # build the bench on the copy
    cells = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell",
                         "asap7sc7p5t_SEQ_RVT_TT_220101.v")
    sources = [os.path.join(ROOT, name) for name in bench["files"] if name.startswith("tb/models/")]
    sources += [os.path.join(args.build, name) for name in design["files"]]
    sources += [os.path.join(ROOT, name) for name in bench["files"] if not name.startswith("tb/models/")]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top", bench["top"],
               "--timescale", bench["timescale"], "-j", str(args.jobs), "--build-jobs", str(args.jobs),
               "--Mdir", os.path.join(args.build, "obj_dir"), "-o", "bench", "-v", cells] + sources
    print("mbist_swap_check: building the bench")
    with open(os.path.join(args.build, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"FAIL mbist_swap_check: the bench did not build, see {log.name}")
            return 1

    # run from the repository root, where the bench finds its vectors
    print(f"mbist_swap_check: running {' '.join(plusargs)}")
    result = subprocess.run([os.path.join(args.build, "obj_dir", "bench")] + plusargs + [f"+period_ns={period}"],
                            cwd=ROOT, capture_output=True, text=True, timeout=300)
    with open(os.path.join(args.build, "run.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    errors = [line for line in result.stdout.splitlines() if line.startswith("ERROR") and "address 05" in line]
    for line in errors[:3]:
        print(f"mbist_swap_check: {line}")
    if "BENCH FAIL" in result.stdout and errors:
        print(f"PASS mbist_swap_check: the bench failed on the swapped bits, {len(errors)} wrong MBIST_FAIL reads")
        return 0
    print("FAIL mbist_swap_check: the bench did not fail on MBIST_FAIL, see run.log")
    return 1


if __name__ == "__main__":
    sys.exit(main())
