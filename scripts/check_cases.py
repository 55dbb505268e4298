#!/usr/bin/env python3
"""Bad inputs that a check must fail on"""

import glob
import json
import os
import re
import subprocess
import sys

SPOILS = ("remove_pin", "shorten")


def spoil_lef(text, spoil):
    """The abstract with one pin taken out or its height cut, as the case asks."""
    if "remove_pin" in spoil:
        name = re.escape(spoil["remove_pin"])
        pattern = rf"^[ \t]*PIN[ \t]+{name}[ \t]*\n.*?^[ \t]*END[ \t]+{name}[ \t]*\n"
        found = list(re.finditer(pattern, text, re.M | re.S))
        if len(found) != 1:
            raise ValueError(f"{len(found)} blocks of PIN {spoil['remove_pin']}, expected one")
        return text[:found[0].start()] + text[found[0].end():]
    found = list(re.finditer(r"^([ \t]*SIZE[ \t]+[\d.]+[ \t]+BY[ \t]+)([\d.]+)([ \t]*;)", text, re.M))
    if len(found) != 1:
        raise ValueError(f"{len(found)} SIZE lines, expected one")
    height = found[0].group(2)
    cut = float(spoil["shorten"])
    if not 0 < cut < float(height):
        raise ValueError(f"cannot shorten a height of {height} um by {cut:g} um")
    places = max(len(value.partition(".")[2]) for value in (height, str(spoil["shorten"])))
    return text[:found[0].start(2)] + f"{float(height) - cut:.{places}f}" + text[found[0].end(2):]


def write_spoiled(case, command, folder):
    """Derive the case's spoiled copy of the file that an option of the check command names."""
    spoil = case["spoil"]
    kinds = [kind for kind in SPOILS if kind in spoil]
    if len(kinds) != 1 or set(spoil) != {"option", kinds[0]}:
        raise ValueError(f"spoil {spoil} not understood: give an option and one of {', '.join(SPOILS)}")
    positions = [index for index, argument in enumerate(command[:-1]) if argument == spoil["option"]]
    if not positions:
        raise ValueError(f"the check command has no option {spoil['option']}")
    source = command[positions[-1] + 1]
    with open(source) as handle:
        text = spoil_lef(handle.read(), spoil)
    path = os.path.join(folder, os.path.basename(source))
    with open(path, "w") as handle:
        handle.write(f"# Written by scripts/check_cases.py from {source}: {case['description']}\n{text}")
    return path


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
        print(f"case {path}: {case['description']}", flush=True)

        # Derive the spoiled input, and fail the case if the spoil does not apply
        spoiled = ""
        if "spoil" in case:
            try:
                spoiled = write_spoiled(case, command, case_build)
            except (OSError, ValueError, KeyError) as error:
                print(f"case {name} FAILED: the spoil could not be applied: {type(error).__name__}: {error}",
                      flush=True)
                wrong.append(name)
                continue
            print(f"    spoiled copy {spoiled}", flush=True)
        if any("{spoiled}" in argument for argument in case["args"]) and not spoiled:
            print(f"case {name} FAILED: its arguments name a spoiled copy, but it has no spoil", flush=True)
            wrong.append(name)
            continue
        arguments = [argument.replace("{build}", case_build).replace("{spoiled}", spoiled)
                     for argument in case["args"]]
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
