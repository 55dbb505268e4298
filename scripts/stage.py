#!/usr/bin/env python3
"""Flow stage runner"""

import argparse
import glob
import hashlib
import json
import os
import subprocess
import sys
import time


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", help="stage folder and name, as build/ctu/place/place")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    if "--" not in sys.argv:
        parser.error("give the command after --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = " ".join(sys.argv[split + 1:])
    # The mode constraints read the clock period from the environment, so it
    # is recorded with the command as part of what the stage ran
    period = os.environ.get("CLK_PERIOD_PS", "")
    folder, name = os.path.split(os.path.normpath(args.stage))
    stamp_path = os.path.join(folder, name + ".stamp.json")

    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"[{name}] missing inputs: {' '.join(missing)}")
    inputs = {path: digest(path) for path in args.inputs}

    recorded = {}
    if os.path.isfile(stamp_path):
        with open(stamp_path) as handle:
            recorded = json.load(handle)

    # Skip the stage when inputs, command and outputs hash as they did when it
    # last finished; file dates play no part, so a restored build is reused.
    outputs_intact = all(
        os.path.isfile(path) and recorded.get("outputs", {}).get(path) == digest(path)
        for path in args.outputs
    )
    if (recorded.get("inputs") == inputs and recorded.get("command") == command
            and recorded.get("period") == period and outputs_intact):
        print(f"[{name}] up to date")
        return

    changed = sorted(path for path in inputs if recorded.get("inputs", {}).get(path) != inputs[path])
    reason = "inputs changed: " + " ".join(changed) if changed else "command or outputs changed"
    if not recorded:
        reason = "first run"
    print(f"[{name}] running ({reason})", flush=True)

    os.makedirs(folder, exist_ok=True)
    if os.path.exists(stamp_path):
        os.remove(stamp_path)
    start = time.time()
    result = subprocess.run(command, shell=True)
    elapsed = time.time() - start
    if result.returncode != 0:
        for log in glob.glob(os.path.join(folder, "*.log")):
            if os.path.getmtime(log) >= start:
                with open(log, errors="replace") as handle:
                    tail = handle.readlines()[-25:]
                print(f"--- end of {log}")
                sys.stdout.writelines(tail)
        sys.exit(f"[{name}] failed with exit code {result.returncode} after {elapsed:.0f} s")

    absent = [path for path in args.outputs if not os.path.isfile(path)]
    if absent:
        sys.exit(f"[{name}] finished without {' '.join(absent)}")

    with open(stamp_path, "w") as handle:
        json.dump({
            "command": command,
            "period": period,
            "inputs": inputs,
            "outputs": {path: digest(path) for path in args.outputs},
        }, handle, indent=1, sort_keys=True)
    print(f"[{name}] done in {elapsed:.0f} s")


if __name__ == "__main__":
    main()
