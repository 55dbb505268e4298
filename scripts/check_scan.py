#!/usr/bin/env python3
"""Scan chain check"""

import argparse
import os
import re
from collections import defaultdict

from cell_models import Models
from checking import Checker, guarded, need, simulate
from netlist import Netlist, kind_of

CHAIN_HEADER = ["chain", "position", "instance", "x_um", "y_um"]
SCAN_FLOP = re.compile(r"^SDF")
DEPTH = 64
HERE = os.path.dirname(os.path.abspath(__file__))


def read_chains(path):
    chains = defaultdict(dict)
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != CHAIN_HEADER:
            raise ValueError(f"{path}: header {header}, expected {CHAIN_HEADER}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(CHAIN_HEADER) or not fields[0].isdigit() or not fields[1].isdigit():
                raise ValueError(f"{path} line {number}: not understood: {line.strip()!r}")
            chain, position = int(fields[0]), int(fields[1])
            if position in chains[chain]:
                raise ValueError(f"{path} line {number}: position {position} of chain {chain} twice")
            chains[chain][position] = fields[2].replace("\\", "")
    ordered = {}
    for chain, places in chains.items():
        if sorted(places) != list(range(len(places))):
            raise ValueError(f"{path}: positions of chain {chain} are not 0 to {len(places) - 1}")
        ordered[chain] = [places[position] for position in range(len(places))]
    return ordered


class Tracer:
    """Follow a net back to the cell or port that drives it, over buffers and inverters."""

    def __init__(self, netlist, models):
        self.netlist = netlist
        self.drivers = defaultdict(list)
        for instance in netlist.instances.values():
            directions = models.directions(instance.master)
            for pin, net in instance.pins.items():
                if directions.get(re.sub(r"\[\d+\]$", "", pin)) == "output":
                    self.drivers[net].append((instance, pin))
        self.inputs = {bit for name, direction in netlist.ports.items() if direction == "input"
                       for bit in netlist.port_bits(name)}
        self.aliases = {left: right for left, right in netlist.assigns}

    def source(self, net):
        inversions = 0
        for _ in range(DEPTH):
            if net in self.aliases:
                net = self.aliases[net]
                continue
            if net in self.inputs:
                return ("port", net), inversions
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return ("net", net, "undriven" if not drivers else "driven twice"), inversions
            instance, pin = drivers[0]
            kind = kind_of(instance.master)
            if kind == "other" or "A" not in instance.pins:
                return ("cell", instance.name, pin), inversions
            inversions += kind == "inverter"
            net = instance.pins["A"]
        return ("net", net, f"more than {DEPTH} buffers"), inversions


def describe(source):
    if source[0] == "port":
        return f"port {source[1]}"
    if source[0] == "cell":
        return f"{source[1]}/{source[2]}"
    return f"net {source[1]} ({source[2]})"


def check_structure(checker, netlist, chains, tracer, args):
    """Chain count, lengths, cover, scan enable and the order of every chain in the netlist."""
    lengths = [len(chains[chain]) for chain in sorted(chains)]
    checker.item("chain count", sorted(chains) == list(range(args.chain_count)),
                 f"{len(chains)} chains numbered {min(chains, default='-')} to {max(chains, default='-')}, "
                 f"{args.chain_count} expected")
    checker.item("chain lengths", bool(lengths) and max(lengths) <= args.chain_limit,
                 f"{min(lengths, default=0)} to {max(lengths, default=0)} flops, limit {args.chain_limit}")

    flops = {name for name, instance in netlist.instances.items() if SCAN_FLOP.match(instance.master)}
    listed = [name for order in chains.values() for name in order]
    unknown = [name for name in listed if name not in flops]
    missing = sorted(flops - set(listed))
    doubled = len(listed) - len(set(listed))
    checker.item("chain cover", not unknown and not missing and not doubled,
                 f"{len(set(listed) & flops)} of {len(flops)} scan flops of the netlist listed, "
                 f"{len(unknown)} listed names not scan flops of the netlist, {len(missing)} scan flops unlisted, "
                 f"{doubled} listed twice"
                 + (f"; first unknown {unknown[0]}" if unknown else "")
                 + (f"; first unlisted {missing[0]}" if missing else ""))

    enable_faults = []
    for name in sorted(flops):
        source, inversions = tracer.source(netlist.instances[name].pins.get("SE", ""))
        if source != ("port", "scan_en") or inversions % 2:
            enable_faults.append(f"{name} from {describe(source)}")
    checker.item("scan enable", not enable_faults,
                 f"SE of {len(flops) - len(enable_faults)} of {len(flops)} scan flops follows scan_en"
                 + (f"; first fault: {enable_faults[0]}" if enable_faults else ""))

    # Trace each link back from its SI, and the scan output back to the last QN
    inverting = {}
    breaks = []
    for chain in sorted(chains):
        order = chains[chain]
        expected = ("port", f"scan_in[{chain}]")
        parity = 0
        broken = None
        for position, name in enumerate(order + [None]):
            if name is None:
                net = f"scan_out[{chain}]"
                where = f"scan_out[{chain}]"
            else:
                instance = netlist.instances.get(name)
                if instance is None:
                    broken = f"chain {chain} position {position}: {name} is not in the netlist"
                    break
                net = instance.pins.get("SI", "")
                where = f"{name}/SI"
            source, inversions = tracer.source(net)
            if source != expected:
                broken = (f"chain {chain} position {position}: {where} comes from {describe(source)}, "
                          f"expected {describe(expected)}")
                break
            parity += inversions
            if name is not None:
                parity += 1
                expected = ("cell", name, "QN")
        if broken:
            breaks.append(broken)
        else:
            inverting[chain] = parity % 2
    checker.item("chain order", not breaks,
                 f"{len(chains) - len(breaks)} of {len(chains)} chains run from scan_in through the listed flops "
                 f"in order to scan_out, over buffers and inverters only"
                 + (f"; {len(breaks)} broken, first {breaks[0]}" if breaks else ""))
    return inverting


def write_package(path, chains, inverting, sources):
    longest = max(len(order) for order in chains.values())
    lengths = ", ".join(str(len(chains[chain])) for chain in range(len(chains)))
    inversions = ", ".join(f"1'b{inverting.get(chain, len(chains[chain]) % 2)}" for chain in range(len(chains)))
    with open(path, "w") as handle:
        handle.write(f"// Written by scripts/check_scan.py from {' and '.join(sources)}\n\n")
        handle.write("`timescale 1ns/1ps\n\npackage scan_chains;\n")
        handle.write(f"  localparam int CHAINS = {len(chains)};\n")
        handle.write(f"  localparam int LONGEST = {longest};\n")
        handle.write(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"  localparam bit INVERT [CHAINS] = '{{{inversions}}};\n")
        handle.write("endpackage\n")


def check_shift(checker, args, files):
    code, lines, log, seconds = simulate(args.simulator, files, "scan_tb", args.build, "scan_shift", args.timeout)
    checker.progress(f"simulation ended after {seconds:.0f} s with exit code {code}; log {log}")
    chain_lines = []
    verdict = None
    for line in lines:
        if line.startswith("chain "):
            found = re.fullmatch(r"chain (\d+): (\d+) flops, (not inverting|inverting), (\d+) bits compared, "
                                 r"(\d+) wrong, (\d+) unknown", line)
            if not found:
                raise ValueError(f"simulation line not understood: {line!r}")
            chain_lines.append(found.groups())
            print(f"      {line}")
        elif line.startswith("shift "):
            found = re.fullmatch(r"shift (passed|failed): (\d+) of (\d+) chains failed, (\d+) cycles", line)
            if not found:
                raise ValueError(f"simulation line not understood: {line!r}")
            verdict = found.groups()
    if code is None:
        checker.item("shift", False, f"the simulation timed out after {args.timeout} s")
        return
    wrong = sum(int(groups[4]) for groups in chain_lines)
    unknown = sum(int(groups[5]) for groups in chain_lines)
    compared = sum(int(groups[3]) for groups in chain_lines)
    checker.item("shift", code == 0 and verdict is not None and verdict[0] == "passed"
                 and len(chain_lines) == int(verdict[2]) and wrong == 0 and unknown == 0,
                 f"{len(chain_lines)} chains flushed in {verdict[3] if verdict else '?'} cycles, {compared} bits "
                 f"compared, {wrong} wrong, {unknown} unknown, "
                 f"{verdict[1] if verdict else '?'} chains failed, simulator exit {code}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order of the stitching stage")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder with verilog/stdcell")
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top} to fill in")
    parser.add_argument("--build", required=True)
    parser.add_argument("--chain-count", type=int, default=32)
    parser.add_argument("--chain-limit", type=int, default=500)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    checker = Checker("check-scan")

    need(args.netlist, args.chains, *args.macro_models)
    os.makedirs(args.build, exist_ok=True)
    checker.progress(f"reading {args.chains}")
    chains = read_chains(args.chains)
    checker.progress(f"reading {args.netlist}")
    netlist = Netlist(args.netlist)
    models = Models(args.platform, args.macro_models)
    missing = models.cover(netlist)
    checker.item("cell models", not missing,
                 f"{len({i.master for i in netlist.instances.values()})} masters, {len(models.generated)} as "
                 f"their RVT model, {len(models.empty)} without pins"
                 + (f"; no model for {', '.join(missing)}" if missing else ""))

    checker.progress("tracing the chains in the netlist")
    tracer = Tracer(netlist, models)
    inverting = check_structure(checker, netlist, chains, tracer, args)

    if missing or not chains:
        checker.item("shift", False, "not simulated, for want of cell models or chains")
    else:
        package = os.path.join(args.build, "scan_chains.sv")
        write_package(package, chains, inverting, [args.netlist, args.chains])
        files = [package, os.path.join(HERE, "scan_tb.sv"), args.netlist]
        files += models.write(os.path.join(args.build, "cells.v"))
        checker.progress(f"flushing {len(chains)} chains in the simulator")
        check_shift(checker, args, files)

    flops = sum(len(order) for order in chains.values())
    longest = max((len(order) for order in chains.values()), default=0)
    checker.finish(f"{len(chains)} chains, {flops} flops, longest {longest} (limit {args.chain_limit})")


if __name__ == "__main__":
    guarded("check-scan", main)
