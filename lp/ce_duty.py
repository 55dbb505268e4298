#!/usr/bin/env python3
# Macro enable duty and the power of gated macro clocks

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

MACROS = 20
UNITS = {"ff": 1e-15, "pf": 1e-12}
VT_LIBRARIES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FIGURES = ["power_mw", "macro_power_mw", "sequential_power_mw", "combinational_power_mw", "clock_power_mw",
           "leakage_power_mw"]


def progress(text):
    print(f"[ce_duty] {text}", flush=True)


def workload_plusargs(design):
    """The plusargs of the design's workload run, which may be a string or a named entry."""
    for entry in design["bench"]["plusargs"]:
        words = (entry["plusargs"] if isinstance(entry, dict) else entry).split()
        if "+test=workload" in words:
            return words
    raise ValueError("the design's bench has no +test=workload run")


def simulate(args, design, folder):
    """Run the workload with the duty monitor bound into the macro models; give its CE_DUTY rows."""
    files = folder / "files.f"
    lines = [f"-v {os.path.abspath(cells)}" for cells in args.cells]
    lines += [os.path.abspath(path) for path in design["files"] + design["bench"]["files"] + [args.monitor]]
    files.write_text("\n".join(lines) + "\n")
    period = design["clocks"][0]["period_ns"]
    plusargs = workload_plusargs(design) + [f"+period_ns={period:g}"]
    command = args.simulator.format(files=shlex.quote(str(files.resolve())), top=design["bench"]["top"])
    command += " " + " ".join(shlex.quote(word) for word in plusargs)
    log = folder / "workload.log"
    progress(f"running the workload: {command}")
    with open(log, "w") as handle:
        code = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    if code != 0 or not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        raise ValueError(f"the workload did not pass (exit {code}); see {log}")
    rows = []
    for line in text.splitlines():
        if line.startswith("CE_DUTY "):
            path, kind, *counts = line.split()[1:]
            rows.append([path.removeprefix(f"{design['bench']['top']}.dut."), kind, *map(int, counts)])
    if len(rows) != MACROS:
        raise ValueError(f"the monitor reported {len(rows)} macros, not {MACROS}; see {log}")
    return sorted(rows, key=lambda row: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", row[0])])


def clock_energy(libraries, kind):
    """Energy in J of one rise and one fall at the clk pin of a macro, from its Liberty."""
    for path in libraries:
        text = Path(path).read_text()
        if not re.search(rf"\bcell\s*\(\s*{kind}\s*\)", text):
            continue
        unit = UNITS[re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)[1].lower()]
        pin = re.search(r"\bpin\s*\(\s*clk\s*\)\s*\{(.*?)\n    \}", text, re.S)[1]
        if "when" in pin:
            raise ValueError(f"{path}: the clk pin's internal power is conditional, which this estimate does not model")
        energy = 0.0
        for edge in ("rise_power", "fall_power"):
            values = re.search(rf"{edge}\s*\([^)]*\)\s*\{{.*?values\s*\(\s*\"([^\"]*)\"", pin, re.S)[1]
            numbers = [float(value) for value in values.split(",")]
            if max(numbers) != min(numbers):
                raise ValueError(f"{path}: the clk pin's {edge} depends on the slew, which this estimate does not model")
            energy += numbers[0]
        # The timer takes Liberty energy in the capacitance unit times a volt squared.
        return energy * unit
    raise ValueError(f"no Liberty of {kind} among {', '.join(libraries)}")


def gate_power(args, rows, period_ns, folder):
    """Power in W of the 20 macro clock gates in the window, from the timer on the gate's Liberty."""
    cell = args.gate_cell or re.search(r"\b(ICG\w+)\s+u_icg\b", Path(args.gate_rtl).read_text())[1]
    library = Path(args.gate_libraries) / f"asap7sc7p5t_SEQ_{VT_LIBRARIES[cell.rsplit('_', 1)[1]]}_TT_nldm_220123.lib"
    ports = ", ".join(f"en{index}, gclk{index}" for index in range(len(rows)))
    cells = "\n".join(f"  {cell} u_gate{index} (.GCLK(gclk{index}), .ENA(en{index}), .SE(1'b0), .CLK(clk));"
                      for index in range(len(rows)))
    (folder / "gates.v").write_text(
        f"module gates (clk, {ports});\n  input clk;\n"
        + "".join(f"  input en{index};\n  output gclk{index};\n" for index in range(len(rows)))
        + f"{cells}\nendmodule\n")
    script = [f"read_liberty {library}", "read_verilog gates.v", "link_design gates",
              "set_cmd_units -time ns -capacitance pF", f"create_clock -name clk -period {period_ns:g} [get_ports clk]",
              f"set_input_transition {args.clock_slew_ns} [get_ports clk]",
              f"set_load {args.gate_load_pf} [get_ports gclk*]",
              f"set_power_activity -input_ports clk -density {2 / period_ns:.6g} -duty 0.5"]
    # densities are transitions a nanosecond; the gated clock makes two in each enabled cycle
    for index, (_, _, enabled, changes, _, cycles, *_) in enumerate(rows):
        duty = enabled / cycles
        window_ns = cycles * period_ns
        script += [f"set_power_activity -input_ports en{index} -density {changes / window_ns:.6g} -duty {duty:.6g}",
                   f"set_power_activity -pins u_gate{index}/GCLK -density {2 * enabled / window_ns:.6g} "
                   f"-duty {duty / 2:.6g}"]
    script += ["report_power -digits 9", "exit"]
    (folder / "gates.tcl").write_text("\n".join(script) + "\n")
    done = subprocess.run([args.timer, "-no_splash", "gates.tcl"], cwd=folder, capture_output=True, text=True)
    (folder / "gates.log").write_text(done.stdout + done.stderr)
    total = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", done.stdout, re.M)
    if done.returncode != 0 or not total:
        raise ValueError(f"the timer gave no power for the gates; see {folder / 'gates.log'}")
    return float(total[4]), cell, library.name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="status/design_fixed.json")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top} to fill in")
    parser.add_argument("--cells", nargs="+", required=True, help="the kit's Verilog models of the RTL's cells")
    parser.add_argument("--monitor", default="lp/ce_duty_monitor.sv")
    parser.add_argument("--signoff", default="build/signoff/ctu_status", help="release 2.1's sign-off run")
    parser.add_argument("--gate-rtl", default="build/ctu_lp/src/rtl/ctu_macro_clock_gate.sv")
    parser.add_argument("--gate-cell", help="the clock gate cell, if not the one that --gate-rtl names")
    parser.add_argument("--gate-libraries", required=True, help="the kit's NLDM Liberty folder")
    parser.add_argument("--gate-load-pf", type=float, default=0.027, help="macro clock pin and a few microns of wire")
    parser.add_argument("--clock-slew-ns", type=float, default=0.035)
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--build", default="build/lp/ce_duty")
    args = parser.parse_args()

    folder = Path(args.build)
    folder.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path(args.design).read_text())
    signoff = Path(args.signoff)
    report = json.loads((signoff / "report.json").read_text())
    figures = {name: report["figures"][name] for name in FIGURES}
    libraries = sorted(str(path) for path in (signoff / "power").glob("macro*.lib"))

    rows = simulate(args, design, folder)
    window_cycles = {row[5] for row in rows}
    starts = {(row[6], row[7]) for row in rows}
    if len(window_cycles) != 1 or len(starts) != 1:
        raise ValueError("the macros disagree on the busy window")
    cycles = window_cycles.pop()
    start, end = starts.pop()
    window_ns = end - start
    # The bench's clock is its half period at the timescale's 1 ps, so its
    # cycle may differ from the design's by a picosecond (0.91 ns for 0.909)
    period_ns = window_ns / cycles
    if abs(period_ns - design["clocks"][0]["period_ns"]) > 0.0011:
        raise ValueError(f"the window of {start} to {end} ns holds {cycles} cycles of {period_ns:.6g} ns, "
                         f"not the design's {design['clocks'][0]['period_ns']} ns")
    signoff_ns = report["figures"].get("workload_ns")
    if signoff_ns is None or abs(signoff_ns - window_ns) > 1e-3:
        raise ValueError(f"the window of {start} to {end} ns is not sign-off's {signoff_ns} ns")
    progress(f"busy window {start} to {end} ns, {cycles} cycles of {period_ns:.6g} ns")

    table = ["instance\tmacro\tce_cycles\twindow_cycles\tduty_percent\tclock_mw_before\tclock_mw_after"]
    before = after = 0.0
    for path, kind, enabled, changes, edges, cycles, *_ in rows:
        energy = clock_energy(libraries, kind)
        old = energy * edges / (window_ns * 1e-9) * 1e3
        new = energy * enabled / (window_ns * 1e-9) * 1e3
        before += old
        after += new
        table.append(f"{path}\t{kind}\t{enabled}\t{cycles}\t{100 * enabled / cycles:.2f}\t{old:.3f}\t{new:.3f}")
    (folder / "duty.tsv").write_text("\n".join(table) + "\n")
    print("\n".join(table))

    gates, cell, library = gate_power(args, rows, period_ns, folder)
    gates_mw = gates * 1e3
    total = figures["power_mw"] - before + after + gates_mw
    summary = [
        f"ce cycles in the window: {sum(row[2] for row in rows)} of {MACROS * rows[0][5]} macro cycles",
        f"macro clock pins: {before:.2f} mW ungated, {after:.2f} mW gated, {before - after:.2f} mW saved",
        f"clock gates ({MACROS} {cell}, {library}): {gates_mw:.3f} mW",
        f"macros: {figures['macro_power_mw']:.2f} mW ungated, {figures['macro_power_mw'] - before + after:.2f} mW gated",
        f"clock: {figures['clock_power_mw']:.2f} mW ungated, {figures['clock_power_mw'] + gates_mw:.2f} mW gated",
        f"total: {figures['power_mw']:.2f} mW ungated, {total:.2f} mW gated, {figures['power_mw'] - total:.2f} mW saved",
    ]
    (folder / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL ce_duty: {error}", flush=True)
        sys.exit(1)
