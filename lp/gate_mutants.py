#!/usr/bin/env python3
# Macro clock gate mutants

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

SOURCES = "build/ctu_lp/src"
COLLAR = "rtl/ctu_mem_collar.sv"
GATE = "rtl/ctu_macro_clock_gate.sv"
CHECK = " +gated_macro_clocks"

# Each edit is (file, text, replacement, times the text must occur)
MUTANTS = {
    "enable_high": [(COLLAR, ".enable (macro_ce),", ".enable (1'b1),", 1)],
    "enable_low": [(COLLAR, ".enable (macro_ce),", ".enable (1'b0),", 1)],
    "enable_func_ce": [(COLLAR, ".enable (macro_ce),", ".enable (func_ce),", 1)],
    "enable_test_ce": [(COLLAR, ".enable (macro_ce),", ".enable (test_ce),", 1)],
    "enable_either": [(COLLAR, ".enable (macro_ce),", ".enable (func_ce | test_ce),", 1)],
    "enable_late": [
        (COLLAR, ".enable (macro_ce),", ".enable (macro_ce_late),", 1),
        (COLLAR, "  // Clock the macro only in the cycles where it is accessed\n",
         "  logic macro_ce_late;\n  always_ff @(posedge clk) macro_ce_late <= macro_ce;\n\n"
         "  // Clock the macro only in the cycles where it is accessed\n", 1),
    ],
    "clock_direct": [(COLLAR, ".clk   (macro_clk),", ".clk   (clk),", 2)],
    "se_test_mode": [
        (GATE, "  input  logic enable,\n", "  input  logic enable,\n  input  logic test_mode,\n", 1),
        (GATE, ".SE   (1'b0),", ".SE   (test_mode),", 1),
        (COLLAR, ".enable (macro_ce),", ".enable (macro_ce),\n    .test_mode (test_mode),", 1),
    ],
    "and_gate": [
        (GATE, "  ICGx8DC_ASAP7_75t_SL u_icg (\n    .GCLK (gclk),\n    .ENA  (enable),\n    .SE   (1'b0),\n"
               "    .CLK  (clk)\n  );\n", "  assign gclk = clk & enable;\n", 1),
    ],
}


def mutate(name, folder):
    """Copy release 3.0's sources and apply one mutant's edits."""
    source = folder / "src"
    if source.exists():
        shutil.rmtree(source)
    source.mkdir(parents=True)
    for part in ("rtl", "tb"):
        shutil.copytree(Path(SOURCES) / part, source / part)
    for file, text, replacement, times in MUTANTS[name]:
        path = source / file
        code = path.read_text()
        if code.count(text) != times:
            raise ValueError(f"{name}: {file} holds {code.count(text)} of {text!r}, not {times}")
        path.write_text(code.replace(text, replacement))
    return source


def configure(folder, source, with_check):
    """Write a design description of the mutant and a sign-off configuration that includes the part's own."""
    design = json.loads(Path("lp/design_lp.json").read_text())
    design["files"] = [path.replace(SOURCES, str(source)) for path in design["files"]]
    design["bench"]["files"] = [path.replace(SOURCES, str(source)) for path in design["bench"]["files"]]
    for run in design["bench"]["plusargs"]:
        if not with_check:
            run["plusargs"] = run["plusargs"].replace(CHECK, "")
    label = "check" if with_check else "plain"
    (folder / f"design_{label}.json").write_text(json.dumps(design, indent=2) + "\n")
    config = folder / f"ctu_lp_{label}.toml"
    config.write_text('include = ["signoff/ctu.limits.toml", "signoff/ctu_common.toml"]\n'
                      f'name = "ctu_lp_{folder.name}_{label}"\n'
                      f'design = "{folder / f"design_{label}.json"}"\n\n[vars]\nperiod_ps = "1000"\n')
    return config, label


def bench(name, config, label):
    """Run the bench in sign-off and give the runs that failed, with the first one's message."""
    out = Path(f"build/signoff/lpbench-mut-{name}-{label}")
    log = Path(f"{out}.log")
    with open(log, "w") as handle:
        subprocess.run(["signoff", "run", str(config), "--only", "design,bench", "--out", str(out)],
                       stdout=handle, stderr=subprocess.STDOUT)
    report = json.loads((out / "report.json").read_text())
    if report["checks"].get("design", {}).get("status") != "pass":
        raise ValueError(f"{name}: the design check did not pass; see {log}")
    items = report["checks"]["bench"]["items"]
    runs = [item for item in items if item["name"].startswith("run/")]
    if not runs:
        raise ValueError(f"{name}: the bench gave no runs; see {log}")
    failed = [item for item in runs if item["status"] != "pass"]
    first = failed[0]["text"].split(", after:")[0].split("; see")[0] if failed else ""
    return [item["name"][4:] for item in failed], len(runs), first


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", default=list(MUTANTS), help="mutants to run, all by default")
    parser.add_argument("--build", default="build/lp/mutants")
    args = parser.parse_args()
    if not (Path(SOURCES) / GATE).exists():
        sys.exit(f"FAIL gate_mutants: {SOURCES} has no {GATE}; run make lp-sources first")

    rows = []
    for name in args.names:
        folder = Path(args.build) / name
        source = mutate(name, folder)
        verdicts = {}
        for with_check in (True, False):
            config, label = configure(folder, source, with_check)
            print(f"[gate_mutants] {name}: bench {'with' if with_check else 'without'} +gated_macro_clocks", flush=True)
            verdicts[label] = bench(name, config, label)
        rows.append((name, verdicts))

    survivors = []
    for name, verdicts in rows:
        failed, total, first = verdicts["check"]
        plain = verdicts["plain"][0]
        print(f"{name}: {'killed' if failed else 'survived'}; {len(failed)} of {total} runs fail with the check, "
              f"{len(plain)} without it")
        if failed:
            print(f"    {failed[0]}: {first}")
        else:
            survivors.append(name)
    if survivors:
        print(f"FAIL gate_mutants: {', '.join(survivors)} survived")
        sys.exit(1)
    print(f"PASS gate_mutants: all {len(rows)} mutants killed")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL gate_mutants: {error}", flush=True)
        sys.exit(1)
