"""Verdicts and runs shared by the project's own checks"""

import os
import re
import shlex
import subprocess
import sys
import time
import traceback


def def_section(text, name):
    """Body of a DEF section, or None where the DEF has none"""
    start = re.search(rf"^{name}\b[^;]*;", text, re.M)
    if not start:
        return None
    end = re.search(rf"^END {name}\b", text[start.end():], re.M)
    if not end:
        raise ValueError(f"section {name} has no end")
    return text[start.end():start.end() + end.start()]


class Checker:
    def __init__(self, check):
        self.check = check
        self.failures = []

    def progress(self, text):
        print(f"[{self.check}] {text}", flush=True)

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
        if not passed:
            self.failures.append(name)
        return passed

    def finish(self, figure):
        if self.failures:
            print(f"FAIL {self.check}: {figure}; failed: {', '.join(self.failures)}", flush=True)
            sys.exit(1)
        print(f"PASS {self.check}: {figure}", flush=True)


def guarded(check, main):
    """Run a check; anything that stops it, a missing file or a parse failure included, is a failure."""
    try:
        main()
    except SystemExit:
        raise
    except BaseException as error:
        if not isinstance(error, (FileNotFoundError, ValueError)):
            traceback.print_exc()
        print(f"FAIL  run: {type(error).__name__}: {error}", flush=True)
        print(f"FAIL {check}: the check could not run", flush=True)
        sys.exit(1)


def need(*paths):
    for path in paths:
        if not os.path.isfile(path):
            raise FileNotFoundError(f"missing input {path}")


def simulate(template, files, top, folder, log_name, timeout):
    """Run the simulator command of the tools layer on a file list; give its exit code and output."""
    file_list = os.path.join(folder, f"{log_name}.f")
    with open(file_list, "w") as handle:
        handle.write("".join(os.path.abspath(path) + "\n" for path in files))
    command = template.format(files=shlex.quote(os.path.abspath(file_list)), top=top)
    log = os.path.join(folder, f"{log_name}.log")
    start = time.time()
    with open(log, "w") as handle:
        handle.write(f"# {command}\n")
        handle.flush()
        try:
            result = subprocess.run(command, shell=True, cwd=folder, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    with open(log) as handle:
        lines = handle.read().splitlines()[1:]
    return code, lines, log, time.time() - start
