#!/usr/bin/env python3
"""Register next-state proof"""

import argparse
import glob
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import time

from netlist import Netlist

LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
LIBRARY_VTS = ("LVT", "RVT", "SLVT")
FLOP_SUFFIX = re.compile(r"\$_[A-Z]+_[A-Z0-9]+_$")
PROVED, DIFFERS, UNDECIDED = 0, 1, 2
SOLVER_SECONDS = 1800
WIRE = re.compile(r"\b(leaf_\d+|[nr]\d+)\b")


class CheckError(Exception):
    pass


# Liberty functions

def parse_function(text):
    """Parse a Liberty boolean function into nested tuples."""
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    if "".join(items) != re.sub(r"\s+", "", text):
        raise CheckError(f"function {text!r} not understood")
    spaced = re.sub(r"\s+", " ", text.strip())
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else None

    def take():
        position[0] += 1
        return items[position[0] - 1]

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def both():
        node = unary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        item = take()
        if item == "(":
            node = either()
            if take() != ")":
                raise CheckError(f"function {spaced!r}: unbalanced parentheses")
        elif item in ("0", "1"):
            node = ("const", int(item))
        elif item is not None and re.match(r"[A-Za-z_]", item):
            node = ("var", item)
        else:
            raise CheckError(f"function {spaced!r}: unexpected {item!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if peek() is not None:
        raise CheckError(f"function {spaced!r}: trailing {peek()!r}")
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(child) for child in tree[1:]))


def render(tree, names):
    """Write a function as a Verilog expression over the given names."""
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~({render(tree[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({render(tree[1], names)} {operator} {render(tree[2], names)})"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


class Library:
    """Pin directions and functions of the kit's cells, and the state of each flip-flop."""

    def __init__(self, platform):
        self.cells = {}
        paths = sorted(path for group in LIBRARY_GROUPS for vt in LIBRARY_VTS
                       for path in glob.glob(os.path.join(platform, f"lib/NLDM/asap7sc7p5t_{group}_{vt}_SS_*.lib*")))
        if not paths:
            raise CheckError(f"no Liberty files under {platform}/lib/NLDM")
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self._read(handle.read())

    def _read(self, text):
        starts = [found for found in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for number, found in enumerate(starts):
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            self.cells[found.group(1)] = self._cell(text[found.end():end])

    @staticmethod
    def _cell(text):
        cell = {"pins": {}, "ff": None, "other_state": bool(re.search(r"\b(latch|statetable)\s*\(", text))}
        pins = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
        for number, found in enumerate(pins):
            end = pins[number + 1].start() if number + 1 < len(pins) else len(text)
            body = text[found.end():end]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body)
            function = re.search(r"(?<![\w])function\s*:\s*\"([^\"]*)\"", body)
            cell["pins"][found.group(1)] = (direction.group(1) if direction else None,
                                            function.group(1) if function else None)
        flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text)
        if flop:
            fields = dict(re.findall(r"(\w+)\s*:\s*\"([^\"]*)\"", flop.group(3)))
            cell["ff"] = {"state": flop.group(1), "inverse": flop.group(2),
                          "next_state": parse_function(fields["next_state"]),
                          "clocked_on": fields.get("clocked_on")}
        return cell

    def outputs(self, master):
        cell = self.cells.get(master)
        if cell is None:
            return None
        return [pin for pin, (direction, _) in cell["pins"].items() if direction == "output"]


def flop_polarity(flop):
    """Say whether the stored state equals the data pin (1) or its complement (0)."""
    tree = flop["next_state"]
    data = [name for name in sorted(variables(tree)) if name.startswith("D")]
    if len(data) != 1:
        raise CheckError(f"next state {tree} has no single data pin")
    values = {name: 0 for name in variables(tree)}
    results = []
    for bit in (0, 1):
        values[data[0]] = bit
        results.append(evaluate(tree, values))
    if results == [0, 1]:
        return 1
    if results == [1, 0]:
        return 0
    raise CheckError(f"next state {tree} does not follow its data pin with the other pins low")


# Cones of the netlist

class NetlistCones:
    """Next states of the netlist's flip-flops as logic of other registers and of the inputs."""

    def __init__(self, netlist, library, constants):
        self.netlist = netlist
        self.library = library
        self.constants = constants
        self.drivers = {}
        self.opaque = {}
        for instance in netlist.instances.values():
            outputs = library.outputs(instance.master)
            if outputs is None:
                for net in instance.pins.values():
                    self.opaque.setdefault(net, instance)
                continue
            for pin in outputs:
                if pin in instance.pins:
                    self.drivers[instance.pins[pin]] = (instance, pin)
        self.aliases = {left: right for left, right in netlist.assigns}
        self.inputs = {bit for name, direction in netlist.ports.items() if direction == "input"
                       for bit in netlist.port_bits(name)}
        self.flops = {}
        for instance in netlist.instances.values():
            cell = library.cells.get(instance.master)
            if cell and cell["ff"]:
                self.flops[FLOP_SUFFIX.sub("", instance.name)] = instance

    def cone(self, register):
        """Return the assignments, the leaves and the expression of one register's next state."""
        if register not in self.flops:
            raise CheckError(f"netlist: no flip-flop named {register}")
        instance = self.flops[register]
        flop = self.library.cells[instance.master]["ff"]
        self.lines = []
        self.leaves = {}
        self.wires = {}
        self.cells = 0
        names = {pin: self._net(instance.pins.get(pin), f"{instance.name}/{pin}")
                 for pin in sorted(variables(flop["next_state"]))}
        expression = render(flop["next_state"], names)
        if not flop_polarity(flop):
            expression = f"~({expression})"
        return self.lines, self.leaves, expression, self.cells

    def _net(self, net, where):
        if net is None:
            raise CheckError(f"netlist: {where} is not connected")
        while net in self.aliases:
            net = self.aliases[net]
        if net in self.wires:
            return self.wires[net]
        if net.startswith("1'b"):
            if net[3:] not in ("0", "1"):
                raise CheckError(f"netlist: {where} is tied to {net}")
            return net
        if net in self.inputs:
            if net in self.constants:
                return f"1'b{self.constants[net]}"
            return self._leaf(f"port:{net}")
        if net not in self.drivers:
            if net in self.opaque:
                found = self.opaque[net]
                raise CheckError(f"netlist: the cone reaches {found.name} ({found.master}), which has no model")
            raise CheckError(f"netlist: net {net} at {where} has no driver")
        instance, pin = self.drivers[net]
        cell = self.library.cells[instance.master]
        wire = f"n{len(self.wires)}"
        self.wires[net] = wire
        if cell["ff"]:
            flop = cell["ff"]
            register = self._leaf(f"reg:{FLOP_SUFFIX.sub('', instance.name)}")
            state = register if flop_polarity(flop) else f"~{register}"
            function = parse_function(cell["pins"][pin][1])
            value = render(function, {flop["state"]: state, flop["inverse"]: f"~({state})"})
        elif cell["other_state"]:
            raise CheckError(f"netlist: the cone reaches {instance.name} ({instance.master}), a latch or clock gate")
        else:
            function = cell["pins"][pin][1]
            if function is None:
                raise CheckError(f"netlist: output {pin} of {instance.master} has no function")
            tree = parse_function(function)
            value = render(tree, {name: self._net(instance.pins.get(name), f"{instance.name}/{name}")
                                  for name in sorted(variables(tree))})
            self.cells += 1
        self.lines.append(f"  assign {wire} = {value};")
        return wire

    def _leaf(self, name):
        return self.leaves.setdefault(name, f"leaf_{len(self.leaves)}")


# Cones of the RTL

GATES = {
    "$_BUF_": ("A",), "$_NOT_": ("A",), "$_AND_": ("A", "B"), "$_OR_": ("A", "B"), "$_XOR_": ("A", "B"),
    "$_XNOR_": ("A", "B"), "$_NAND_": ("A", "B"), "$_NOR_": ("A", "B"), "$_ANDNOT_": ("A", "B"),
    "$_ORNOT_": ("A", "B"), "$_MUX_": ("A", "B", "S"), "$_NMUX_": ("A", "B", "S"),
}
GATE_EXPRESSIONS = {
    "$_BUF_": "{A}", "$_NOT_": "~{A}", "$_AND_": "{A} & {B}", "$_OR_": "{A} | {B}", "$_XOR_": "{A} ^ {B}",
    "$_XNOR_": "~({A} ^ {B})", "$_NAND_": "~({A} & {B})", "$_NOR_": "~({A} | {B})",
    "$_ANDNOT_": "{A} & ~{B}", "$_ORNOT_": "{A} | ~{B}", "$_MUX_": "{S} ? {B} : {A}",
    "$_NMUX_": "~({S} ? {B} : {A})",
}
RTL_FLOPS = ("$_DFF_P_", "$_DFF_N_")


def bit_name(netname, index):
    """Name one bit of a Yosys net as the netlist names it."""
    width = len(netname["bits"])
    offset = netname.get("offset", 0)
    number = offset + (width - 1 - index if netname.get("upto") else index)
    return number, width


class RtlCones:
    """Next states of the RTL's registers, read from the word-level and the gate-level netlists of Yosys."""

    def __init__(self, words_path, gates_path, top, constants, netlist_registers):
        with open(words_path) as handle:
            words = json.load(handle)["modules"][top]
        with open(gates_path) as handle:
            self.module = json.load(handle)["modules"][top]
        self.constants = constants

        # name each register bit after its driver, as the netlist does for arrays
        public = {}
        for name, netname in words["netnames"].items():
            if not netname.get("hide_name"):
                for index, bit in enumerate(netname["bits"]):
                    public.setdefault(bit, (name, index))
        wanted = {}
        for name, cell in words["cells"].items():
            if "Q" not in cell["connections"] or not cell["type"].startswith(("$dff", "$adff", "$sdff", "$aldff",
                                                                              "$dffsr")):
                continue
            bits = cell["connections"]["Q"]
            element = name[len("$driver$"):] if name.startswith("$driver$") else None
            whole = element is not None and words["netnames"].get(element, {}).get("bits") == bits
            offset = 0
            if element is not None and not whole and len(bits) > 1:
                # The flat wire of an array loses its elements' declared ranges, so take
                # the lowest index from the netlist and pair only an element of the same width.
                indices = sorted(int(found.group(1)) for found in
                                 (re.fullmatch(re.escape(element) + r"\[(\d+)\]", register)
                                  for register in netlist_registers) if found)
                if not indices or indices != list(range(indices[0], indices[0] + len(bits))):
                    continue
                offset = indices[0]
            for index, bit in enumerate(bits):
                if bit not in public:
                    continue
                if element is not None and not whole:
                    register = element if len(bits) == 1 else f"{element}[{offset + index}]"
                else:
                    netname, position = (element, index) if whole else public[bit]
                    number, width = bit_name(words["netnames"][netname], position)
                    register = netname if width == 1 else f"{netname}[{number}]"
                wanted[public[bit]] = register

        netnames = self.module["netnames"]
        self.register_of = {}
        for (netname, index), register in wanted.items():
            if netname in netnames:
                self.register_of[netnames[netname]["bits"][index]] = register

        self.drivers = {}
        self.flops = {}
        for name, cell in self.module["cells"].items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for bit in bits:
                        self.drivers[bit] = (name, cell, port)
            if cell["type"] in RTL_FLOPS:
                register = self.register_of.get(cell["connections"]["Q"][0])
                if register is not None:
                    self.flops[register] = cell
        self.inputs = {}
        for name, port in self.module["ports"].items():
            if port["direction"] == "input":
                netname = netnames.get(name, {"bits": port["bits"], **{key: port[key] for key in ("offset", "upto")
                                                                      if key in port}})
                for index, bit in enumerate(port["bits"]):
                    number, width = bit_name(netname, index)
                    self.inputs[bit] = name if width == 1 else f"{name}[{number}]"

    def cone(self, register):
        if register not in self.flops:
            raise CheckError(f"RTL: no register bit named {register}")
        self.lines = []
        self.leaves = {}
        self.wires = {}
        self.cells = 0
        self.free = 0
        expression = self._bit(self.flops[register]["connections"]["D"][0], f"{register}/D")
        return self.lines, self.leaves, expression, self.cells

    def _bit(self, bit, where):
        if bit in ("0", "1"):
            return f"1'b{bit}"
        if bit in ("x", "z"):
            # an x of the RTL is a free input, as in the team's equivalence job
            self.free += 1
            return self._leaf(f"x:{where}:{self.free}")
        if bit in self.wires:
            return self.wires[bit]
        if bit in self.inputs:
            port = self.inputs[bit]
            if port in self.constants:
                return f"1'b{self.constants[port]}"
            return self._leaf(f"port:{port}")
        if bit not in self.drivers:
            raise CheckError(f"RTL: bit {bit} at {where} has no driver")
        name, cell, port = self.drivers[bit]
        kind = cell["type"]
        wire = f"r{len(self.wires)}"
        self.wires[bit] = wire
        if kind in RTL_FLOPS:
            register = self.register_of.get(bit)
            if register is None:
                raise CheckError(f"RTL: register {name} has no name that the netlist could share")
            value = self._leaf(f"reg:{register}")
        elif kind in GATES:
            value = GATE_EXPRESSIONS[kind].format(**{pin: self._bit(cell["connections"][pin][0], f"{name}/{pin}")
                                                     for pin in GATES[kind]})
            self.cells += 1
        else:
            raise CheckError(f"RTL: the cone reaches {name} ({kind}), which the check does not model")
        self.lines.append(f"  assign {wire} = {value};")
        return wire

    def _leaf(self, name):
        return self.leaves.setdefault(name, f"leaf_{len(self.leaves)}")


# Tools

def run(command, log, cwd=None, timeout=None):
    # Yosys's abc can hang with a long TMPDIR
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout,
                                    env={**os.environ, "TMPDIR": "/tmp"})
        except subprocess.TimeoutExpired:
            handle.write(f"\nstopped after {timeout} s\n")
            return 124
    return result.returncode


def tool_versions():
    versions = {}
    for name, command in (("yosys", ["yosys", "-V"]), ("abc", ["yosys-abc", "-c", "version"])):
        try:
            output = subprocess.run(command, capture_output=True, text=True, env={**os.environ, "TMPDIR": "/tmp"})
            versions[name] = output.stdout.strip().splitlines()[-1]
        except (OSError, IndexError):
            versions[name] = "not found"
    return versions


def read_rtl(args, folder, netlist_registers):
    with open(args.design) as handle:
        design = json.load(handle)
    root = os.path.dirname(os.path.abspath(args.design))
    files = [os.path.join(root, path) for path in design["files"]]
    top = design["top"]
    libraries = [os.path.join(args.platform, "lib/NLDM", f"{macro}.lib") for macro in design.get("macros", [])]
    libraries += sorted(glob.glob(os.path.join(args.platform, "lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_*.lib")))
    parameters = " ".join(f"-G {value}" for value in args.parameter)
    words = os.path.join(folder, "rtl_words.json")
    gates = os.path.join(folder, "rtl_gates.json")
    script = os.path.join(folder, "rtl.ys")
    with open(script, "w") as handle:
        handle.write("# Written by scripts/prove_points.py: the RTL as registers and gates\n")
        for library in libraries:
            handle.write(f"read_liberty -lib {library}\n")
        handle.write(f"read_slang --top {top} --single-unit --ignore-assertions -j 1 {parameters} {' '.join(files)}\n")
        handle.write(f"hierarchy -top {top}\nproc\nflatten\nmemory_map\nopt_clean\n")
        handle.write(f"write_json {words}\n")
        handle.write("dffunmap\ntechmap\nopt_clean\n")
        handle.write(f"write_json {gates}\n")
    if run(["yosys", "-m", "slang", "-q", "-s", script], os.path.join(folder, "rtl.log")):
        raise CheckError(f"RTL: Yosys failed, see {folder}/rtl.log")
    return RtlCones(words, gates, top, {}, netlist_registers)


def write_miter(path, point, rtl, netlist):
    rtl_lines, rtl_leaves, rtl_next, _ = rtl
    net_lines, net_leaves, net_next, _ = netlist
    names = sorted(set(rtl_leaves) | set(net_leaves))
    ports = {name: f"in_{number}" for number, name in enumerate(names)}
    with open(path, "w") as handle:
        handle.write(f"// Written by scripts/prove_points.py: next state of {point}, RTL against netlist\n")
        for name in names:
            handle.write(f"// {ports[name]} {name}\n")
        handle.write("module miter (\n")
        handle.write("".join(f"  input wire {ports[name]},\n" for name in names))
        handle.write("  output wire differs\n);\n")
        for prefix, lines, leaves in (("rtl_", rtl_lines, rtl_leaves), ("net_", net_lines, net_leaves)):
            for name, leaf in leaves.items():
                handle.write(f"  wire {prefix}{leaf} = {ports[name]};\n")
            for line in lines:
                wire = line.split()[1]
                handle.write(f"  wire {prefix}{wire};\n")
            for line in lines:
                handle.write(WIRE.sub(prefix + r"\1", line) + "\n")
        for prefix, expression in (("rtl_", rtl_next), ("net_", net_next)):
            renamed = WIRE.sub(prefix + r"\1", expression)
            handle.write(f"  wire {prefix}next = {renamed};\n")
        handle.write("  assign differs = rtl_next ^ net_next;\nendmodule\n")
    return names


def prove(folder, stem):
    """Prove the miter's output constant 0 with ABC's SAT solver, with no conflict limit."""
    aiger = f"{stem}.aig"
    if run(["yosys", "-q", "-p", f"read_verilog {stem}.v; hierarchy -top miter; proc; flatten; aigmap; "
            f"write_aiger -map {stem}.map {aiger}"], os.path.join(folder, f"{stem}.yosys.log"), cwd=folder):
        raise CheckError(f"Yosys could not write {aiger}, see {folder}/{stem}.yosys.log")
    log = os.path.join(folder, f"{stem}.abc.log")
    code = run(["yosys-abc", "-c", f"read_aiger {aiger}; print_stats; dsat -C 0 -v"], log, cwd=folder,
               timeout=SOLVER_SECONDS)
    with open(log) as handle:
        text = handle.read()
    if code:
        return UNDECIDED, text
    if re.search(r"\bUNSATISFIABLE\b", text):
        return PROVED, text
    if re.search(r"\bSATISFIABLE\b", text):
        return DIFFERS, text
    return UNDECIDED, text


def show_difference(folder, stem, names):
    """Let Yosys's own solver find the leaf values that tell the two apart."""
    listing = os.path.join(folder, f"{stem}.cex.txt")
    run(["yosys", "-q", "-p", f"read_verilog {stem}.v; hierarchy -top miter; proc; flatten; "
         f"tee -o {stem}.cex.txt sat -prove differs 0 -show-inputs"], os.path.join(folder, f"{stem}.cex.log"),
        cwd=folder)
    values = {}
    if os.path.exists(listing):
        with open(listing) as handle:
            for number, value in re.findall(r"^\s*\\in_(\d+)\s+(\d+)\s", handle.read(), re.M):
                values[names[int(number)]] = int(value)
    return values


# Bad inputs

def mutate(netlist_path, case_path, library, folder):
    """Write a copy of the netlist with the cell that drives one pin of a register swapped for another."""
    with open(case_path) as handle:
        case = json.load(handle)
    netlist = Netlist(netlist_path)
    flops = {FLOP_SUFFIX.sub("", instance.name): instance for instance in netlist.instances.values()
             if FLOP_SUFFIX.search(instance.name)}
    flop = flops.get(case["register"])
    if flop is None:
        raise CheckError(f"case {case_path}: no flip-flop named {case['register']}")
    net = flop.pins[case["pin"]]
    drivers = [instance for instance in netlist.instances.values()
               if any(instance.pins.get(pin) == net for pin in library.outputs(instance.master) or [])]
    if len(drivers) != 1:
        raise CheckError(f"case {case_path}: {len(drivers)} drivers of {net}")
    target = drivers[0]
    if target.master != case["from"] or case["to"] not in library.cells:
        raise CheckError(f"case {case_path}: {net} is driven by {target.master}, not {case['from']}")
    if set(library.cells[case["to"]]["pins"]) != set(library.cells[target.master]["pins"]):
        raise CheckError(f"case {case_path}: {case['to']} has other pins than {target.master}")

    # swap the master in the text
    with open(netlist_path) as handle:
        text = handle.read()
    name = re.escape(target.name) + r"(?=[\s(])" if re.fullmatch(r"\w+", target.name) else re.escape("\\" + target.name) + r"\s"
    text, count = re.subn(r"^(\s*)" + re.escape(target.master) + r"(\s+" + name + r")",
                          r"\g<1>" + case["to"] + r"\2", text, count=1, flags=re.M)
    if count != 1:
        raise CheckError(f"case {case_path}: instance {target.name} not found in the text")
    path = os.path.join(folder, "netlist_bad.v")
    with open(path, "w") as handle:
        handle.write(text)
    print(f"bad input: {case.get('description', case_path)}", flush=True)
    print(f"bad input: {target.name} changed from {target.master} to {case['to']} in {path}", flush=True)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="flat gate-level netlist")
    parser.add_argument("--design", default="design.json", help="design description with the RTL files and top")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--point", action="append", required=True, help="register bit, as the netlist names it")
    parser.add_argument("--constant", action="append", default=[], help="input held at a value, NAME=0|1")
    parser.add_argument("--parameter", action="append", default=[], help="top-level parameter, NAME=VALUE")
    parser.add_argument("--mutate", help="case file: swap one cell of the netlist before the proof")
    parser.add_argument("--folder", required=True)
    args = parser.parse_args()
    if not args.platform:
        parser.error("no --platform and no PLATFORM_DIR")

    # The cones are walked depth first, through adder chains of a few hundred gates
    sys.setrecursionlimit(20000)

    folder = os.path.normpath(args.folder)
    os.makedirs(folder, exist_ok=True)
    for stale in glob.glob(os.path.join(folder, "point_*")) + glob.glob(os.path.join(folder, "report.json")):
        os.remove(stale)
    constants = {}
    for item in args.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            parser.error(f"--constant {item}: the value must be 0 or 1")
        constants[name] = int(value)
    started = time.time()
    report = {"netlist": args.netlist, "points": {}, "constants": constants, "tools": tool_versions()}

    try:
        # read the netlist, or a broken copy of it
        library = Library(args.platform)
        netlist_path = mutate(args.netlist, args.mutate, library, folder) if args.mutate else args.netlist
        with open(netlist_path, "rb") as handle:
            report["netlist_sha256"] = hashlib.sha256(handle.read()).hexdigest()
        print(f"reading {netlist_path} (sha256 {report['netlist_sha256'][:12]})", flush=True)
        cones = NetlistCones(Netlist(netlist_path), library, constants)
        print(f"netlist: {len(cones.netlist.instances)} instances, {len(cones.flops)} flip-flops", flush=True)

        # read the RTL as registers and gates
        print("reading the RTL with Yosys", flush=True)
        rtl = read_rtl(args, folder, set(cones.flops))
        rtl.constants = constants
        shared = len(set(rtl.flops) & set(cones.flops))
        print(f"RTL: {len(rtl.flops)} register bits, {shared} of them named as a netlist flip-flop", flush=True)

        # prove each point's next state with the other registers paired by name
        verdict = PROVED
        for number, point in enumerate(args.point):
            rtl_cone = rtl.cone(point)
            net_cone = cones.cone(point)
            stem = f"point_{number}"
            names = write_miter(os.path.join(folder, f"{stem}.v"), point, rtl_cone, net_cone)
            shared = sorted(set(rtl_cone[1]) & set(net_cone[1]))
            print(f"{point}: RTL cone of {rtl_cone[3]} gates on {len(rtl_cone[1])} leaves, netlist cone of "
                  f"{net_cone[3]} cells on {len(net_cone[1])} leaves, {len(shared)} shared", flush=True)
            for name in names:
                side = "both" if name in shared else ("RTL only" if name in rtl_cone[1] else "netlist only")
                print(f"  leaf {name} ({side})", flush=True)
            result, text = prove(folder, stem)
            entry = {"rtl_gates": rtl_cone[3], "netlist_cells": net_cone[3], "leaves": {
                name: ("both" if name in shared else ("rtl" if name in rtl_cone[1] else "netlist")) for name in names}}
            stats = re.search(r"i/o\s*=\s*(\d+)\s*/\s*(\d+).*?and\s*=\s*(\d+)", text)
            if stats:
                entry["miter"] = {"inputs": int(stats.group(1)), "and_nodes": int(stats.group(3))}
            if result == PROVED:
                entry["verdict"] = "proved"
                print(f"{point}: proved, the miter is unsatisfiable (ABC dsat, no conflict limit)", flush=True)
            elif result == DIFFERS:
                entry["verdict"] = "differs"
                entry["counterexample"] = show_difference(folder, stem, names)
                print(f"{point}: DIFFERS from the RTL, for one with these leaf values:", flush=True)
                for name, value in entry["counterexample"].items():
                    print(f"  {name} = {value}", flush=True)
            else:
                entry["verdict"] = "undecided"
                print(f"{point}: UNDECIDED, see {folder}/{stem}.abc.log", flush=True)
            report["points"][point] = entry
            verdict = max(verdict, result)
    except (CheckError, OSError, KeyError, ValueError) as error:
        # a check that cannot run fails as undecided, never as a difference
        print(f"error: {error!r}" if not isinstance(error, CheckError) else f"error: {error}", flush=True)
        report["error"] = str(error)
        verdict = UNDECIDED

    report["verdict"] = {PROVED: "proved", DIFFERS: "differs", UNDECIDED: "undecided"}[verdict]
    report["seconds"] = round(time.time() - started, 1)
    with open(os.path.join(folder, "report.json"), "w") as handle:
        json.dump(report, handle, indent=1)
    print(f"verdict: {report['verdict']} ({report['seconds']} s), report in {folder}/report.json", flush=True)
    return verdict


if __name__ == "__main__":
    sys.exit(main())
