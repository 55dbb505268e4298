#!/usr/bin/env python3
"""Equivalence job for the scan-stitched netlist"""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys


def strip_netlist(source, target, removed_port, removed_cells):
    """Copy the netlist without one output port and without cells that have no function."""
    with open(source) as handle:
        text = handle.read()
    header_end = text.index(");")
    header = re.sub(r",\s*" + removed_port + r"\b", "", text[:header_end])
    header = re.sub(r"\b" + removed_port + r",\s*", "", header)
    body = text[header_end:]
    body = re.sub(r"^(\s*)output(\s+\[\d+:\d+\])?\s+" + removed_port + r"\s*;",
                  r"\1wire\2 " + removed_port + ";", body, count=1, flags=re.M)
    cells = "|".join(removed_cells)
    body, count = re.subn(r"^\s*(?:" + cells + r")\S*\s+\S+\s*\([^;]*\);\n", "", body, flags=re.M)
    with open(target, "w") as handle:
        handle.write(header + body)
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="run folder; inputs go one folder below it")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="inner stages of the synthesis run")
    parser.add_argument("--top", default="ctu")
    parser.add_argument("--lanes", default="4")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)

    libs = sorted(path for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
                  for path in glob.glob(os.path.join(args.platform, f"lib/NLDM/asap7sc7p5t_{group}_*VT_SS_nldm_*.lib*")))
    libs += [os.path.join(args.platform, "lib/NLDM", name)
             for name in ("fakeram_256x128.lib", "fakeram7_256x32.lib")]

    # Reference from the RTL, without the scan outputs that it ties low
    print("writing the reference", flush=True)
    reference = os.path.join(inputs, "ref.v")
    command = ["gatesyn", "ref", "--top", args.top, "-G", f"LANES={args.lanes}",
               "--remove-port", "scan_out", "--threads", str(args.threads),
               "--findings", os.path.join(folder, "ref_findings.txt"), "-o", reference]
    for lib in libs:
        command += ["--lib", lib]
    subprocess.run(command + [os.path.abspath(path) for path in args.rtl], check=True)

    # Netlist without scan_out, taps and end caps
    netlist = os.path.join(inputs, "net.v")
    dropped = strip_netlist(args.netlist, netlist, "scan_out", ["TAPCELL", "FILLER", "DECAP"])
    print(f"netlist copied without scan_out and {dropped} tap cells", flush=True)
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))

    quoted = ", ".join(f"'{lib}'" for lib in libs)
    job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{quoted}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {{scan_en: 0}}
hints: ['in/stages']
threads: {args.threads}
budget_wall_s: 5400
report_json: 'report.json'
log_file: 'eqcheck.log'
"""
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write(job)
    print(f"job written to {os.path.join(folder, 'job.yaml')}")


if __name__ == "__main__":
    sys.exit(main())
