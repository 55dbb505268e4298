#!/usr/bin/env python3
"""Bad inputs that a check must fail on"""

import glob
import json
import os
import subprocess
import sys


def main():
    if "--" not in sys.argv or sys.argv.index("--") != 3:
        sys.exit("usage: check_cases.py CASE_FOLDER BUILD_FOLDER -- CHECK COMMAND")
    folder, build = sys.argv[1:3]
    command = sys.argv[4:]
    cases = sorted(glob.glob(os.path.join(folder, "*.json")))
    if not cases:
        print(f"FAIL no test case in {folder}")
        sys.exit(1)

    wrong = []
    for path in cases:
        with open(path) as handle:
            case = json.load(handle)
        name = os.path.splitext(os.path.basename(path))[0]
        case_build = os.path.join(build, name)
        os.makedirs(case_build, exist_ok=True)
        arguments = [argument.replace("{build}", case_build) for argument in case["args"]]
        print(f"case {path}: {case['description']}", flush=True)
        result = subprocess.run(command + arguments, capture_output=True, text=True)
        with open(os.path.join(case_build, "check.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        lines = result.stdout.splitlines()
        for line in lines:
            if line.startswith(("PASS", "FAIL")):
                print(f"    {line}")
        expected = f"FAIL  {case['fails']}:"
        if result.returncode == 1 and any(line.startswith(expected) for line in lines):
            print(f"case {name} passed: the check failed on '{case['fails']}' as it should", flush=True)
        else:
            print(f"case {name} FAILED: exit code {result.returncode}, expected 1 with a failure of "
                  f"'{case['fails']}'; log {os.path.join(case_build, 'check.log')}", flush=True)
            wrong.append(name)

    if wrong:
        print(f"FAIL {len(wrong)} of {len(cases)} cases in {folder} did not fail as they should: {', '.join(wrong)}")
        sys.exit(1)
    print(f"PASS {len(cases)} of {len(cases)} cases in {folder} failed as they should")


if __name__ == "__main__":
    main()
