#!/usr/bin/env python3
"""Spare gate mapping of the configuration write fix"""

# The configuration registers take a write while a response is held, so their
# ready becomes !resp_valid || cfg_wr_valid. In a routed layout the old ready
# is the response flag's output, read through buffers and inverters by gates
# that also use the flag as itself. This script finds the gate pins that read
# the flag and keeps the smallest set of them that, given the new ready (or
# its complement), makes every register behind them take the next state of
# the fixed RTL's synthesis. The new ready is then built of spare gates in the
# free group nearest to its pins, and the plan goes to the spare ECO's layout
# stage.

import argparse
import itertools
import random
import re
import sys

from netlist import Netlist
from prove_points import CheckError, Library, flop_polarity, parse_function, variables
from spare_eco import (BUFFER, INPUTS, INVERTER, Design, Network, PlanError, choose_group, read_placements,
                       read_spares)

RESPONSE = "u_config.resp_valid"
WRITE = "u_ingress.cfg_wr_valid"
TAG = re.compile(r"\$_[A-Z0-9_]+$")
EXHAUSTIVE = 16
RANDOM_VECTORS = 1 << 16
MAX_PINS = 12


def base(name):
    return TAG.sub("", name)


def register(design, name):
    """The layout's register whose name, without the synthesis tag, is the given one."""
    found = [inst.name for inst in design.netlist.instances.values()
             if base(inst.name) == name and design.is_register(inst)]
    if len(found) != 1:
        raise PlanError(f"{len(found)} registers named {name} in {design.netlist.path}")
    return found[0]


def literals(design, name):
    """Every net that carries a register's state or its complement through buffers and inverters."""
    net, inverted = design.register_output(name)
    found, stack = {}, [(net, inverted)]
    while stack:
        net, inverted = stack.pop()
        if net in found:
            continue
        found[net] = inverted
        for load, pin in design.loads.get(net, []):
            if BUFFER.match(load.master):
                stack.append((load.pins["Y"], inverted))
            elif INVERTER.match(load.master):
                stack.append((load.pins["Y"], not inverted))
    return found


class Simulator:
    """Next states of a netlist's registers on given register states, inputs and macro outputs."""

    def __init__(self, design):
        self.design = design
        self.registers = {base(inst.name): inst for inst in design.netlist.instances.values()
                          if design.is_register(inst)}
        self.use({}, 1)

    def use(self, leaves, width):
        self.leaves = leaves
        self.mask = (1 << width) - 1

    def leaf(self, key):
        if key not in self.leaves:
            raise PlanError(f"no value for {key}")
        return self.leaves[key]

    def source(self, net):
        """What drives a net: a constant, a leaf of the cone or a gate."""
        if net.startswith("1'b"):
            return "constant", net == "1'b1"
        if net in self.design.inputs:
            return "leaf", f"port:{net}"
        if net not in self.design.drivers:
            raise PlanError(f"net {net} has no driver")
        inst, pin = self.design.drivers[net]
        cell = self.design.library.cells.get(inst.master)
        if cell is None:
            return "leaf", f"macro:{inst.name}/{pin}"
        if cell["ff"]:
            return "register", (inst, pin, cell)
        if cell["other_state"]:
            return "leaf", f"state:{inst.name}/{pin}"
        return "gate", (inst, pin, cell)

    def cone(self, name):
        """The leaves and gates of a register's next state."""
        inst = self.registers[name]
        leaves, gates, seen = set(), set(), set()
        stack = [inst.pins[pin] for pin in ("D",) if pin in inst.pins]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            kind, what = self.source(net)
            if kind == "leaf":
                leaves.add(what)
            elif kind == "register":
                leaves.add(f"reg:{base(what[0].name)}")
            elif kind == "gate":
                gate = what[0]
                gates.add(gate.name)
                tree = parse_function(what[2]["pins"][what[1]][1])
                stack.extend(gate.pins[pin] for pin in variables(tree))
        return leaves, gates

    def net(self, net, memo, forced):
        if net in memo:
            return memo[net]
        kind, what = self.source(net)
        if kind == "constant":
            value = self.mask if what else 0
        elif kind == "leaf":
            value = self.leaf(what)
        elif kind == "register":
            inst, pin, cell = what
            flop = cell["ff"]
            state = self.state(inst)
            tree = parse_function(cell["pins"][pin][1])
            value = self.logic(tree, lambda name: {flop["state"]: state, flop["inverse"]: state ^ self.mask}[name])
        else:
            inst, pin, cell = what
            tree = parse_function(cell["pins"][pin][1])
            value = self.logic(tree, lambda name: self.pin(inst, name, memo, forced))
        memo[net] = value
        return value

    def pin(self, inst, name, memo, forced):
        key = (inst.name, name)
        if key in forced:
            return forced[key]
        return self.net(inst.pins[name], memo, forced)

    def state(self, inst):
        return self.leaf(f"reg:{base(inst.name)}")

    def value(self, name):
        """The value that a register holds in the RTL's terms: its data, whatever state the cell keeps."""
        inst = self.registers[name]
        flop = self.design.library.cells[inst.master]["ff"]
        return self.state(inst) ^ (0 if flop_polarity(flop) else self.mask)

    def logic(self, tree, read):
        operator = tree[0]
        if operator == "var":
            return read(tree[1])
        if operator == "const":
            return self.mask if tree[1] else 0
        if operator == "not":
            return self.logic(tree[1], read) ^ self.mask
        left, right = self.logic(tree[1], read), self.logic(tree[2], read)
        return {"and": left & right, "or": left | right, "xor": left ^ right}[operator]

    def next_state(self, name, memo, forced):
        inst = self.registers[name]
        flop = self.design.library.cells[inst.master]["ff"]
        functional = {"SE": 0, "SI": 0}
        return self.logic(flop["next_state"],
                          lambda pin: functional[pin] * self.mask if pin in functional
                          else self.pin(inst, pin, memo, forced))


def patterns(keys):
    """Values for the leaves: every combination where they are few, random vectors otherwise."""
    keys = sorted(keys)
    if len(keys) > EXHAUSTIVE:
        return {key: random.getrandbits(RANDOM_VECTORS) for key in keys}, RANDOM_VECTORS
    width = 1 << len(keys)
    values = {}
    for index, key in enumerate(keys):
        run = 1 << index
        block = ((1 << run) - 1) << run
        value = 0
        for start in range(0, width, 2 * run):
            value |= block << start
        values[key] = value
    return values, width


def reading_pins(design, response):
    """Gate pins that read the response flag, with the flag's polarity there."""
    pins = []
    for net, inverted in sorted(literals(design, response).items()):
        for load, pin in sorted(design.loads.get(net, []), key=lambda item: (item[0].name, item[1])):
            if BUFFER.match(load.master) or INVERTER.match(load.master):
                continue
            # a scan input is read in shift mode only
            if design.is_register(load) and pin != "D":
                continue
            if not design.is_register(load) and design.is_macro(load):
                raise PlanError(f"macro {load.name} reads the response flag")
            pins.append((load.name, pin, net, inverted))
    if not pins:
        raise PlanError("no gate reads the response flag")
    return pins


def reached(design, pins):
    """Registers whose next state reads any of the pins, and ports that they drive."""
    registers, ports = set(), set()
    for gate, *_ in pins:
        inst = design.netlist.instances[gate]
        if design.is_register(inst):
            registers.add(base(inst.name))
            continue
        for name, pin in design.endpoints(inst):
            if name == "port":
                ports.add(pin)
            else:
                target = design.netlist.instances[name]
                if design.is_macro(target):
                    raise PlanError(f"the response flag reaches macro pin {name}/{pin}")
                registers.add(base(name))
    return sorted(registers), sorted(ports)


def choose_pins(layout, reference, response, write, pins):
    """The smallest set of pins that, given the new ready, makes every next state equal the reference's."""
    if len(pins) > MAX_PINS:
        raise PlanError(f"{len(pins)} pins read the response flag, more than {MAX_PINS} to try")
    registers, ports = reached(layout, pins)
    if ports:
        raise PlanError(f"the response flag reaches ports {' '.join(ports)}")
    layout_sim, reference_sim = Simulator(layout), Simulator(reference)
    missing = [name for name in registers if name not in reference_sim.registers]
    if missing:
        raise PlanError(f"registers missing from the reference netlist: {' '.join(missing)}")
    print(f"ready ECO: {len(pins)} pins read the response flag, reaching {len(registers)} registers", flush=True)

    # Each register's next state decides only between the pins in its cone
    allowed = {}
    exhaustive = 0
    for name in registers:
        layout_leaves, gates = layout_sim.cone(name)
        reference_leaves, _ = reference_sim.cone(name)
        keys = layout_leaves | reference_leaves | {f"reg:{response}", f"reg:{write}"}
        leaves, width = patterns(keys)
        exhaustive += width < RANDOM_VECTORS
        layout_sim.use(leaves, width)
        reference_sim.use(leaves, width)
        mask = layout_sim.mask
        ready = (layout_sim.value(response) ^ mask) | layout_sim.value(write)
        wanted = reference_sim.next_state(name, {}, {})
        local = [index for index, (gate, *_) in enumerate(pins) if gate in gates]
        good = set()
        for size in range(len(local) + 1):
            for chosen in itertools.combinations(local, size):
                forced = {}
                for index in chosen:
                    gate, pin, _, inverted = pins[index]
                    # a pin that reads the complement of the flag reads the ready
                    forced[(gate, pin)] = ready if inverted else ready ^ mask
                if layout_sim.next_state(name, {}, forced) == wanted:
                    good.add(frozenset(chosen))
        if not good:
            raise PlanError(f"no choice of pins gives the reference's next state of {name}")
        allowed[name] = (frozenset(local), good)
    print(f"ready ECO: {exhaustive} next states compared on every combination of their leaves, "
          f"{len(registers) - exhaustive} on {RANDOM_VECTORS} random vectors", flush=True)

    for size in range(len(pins) + 1):
        matches = [chosen for chosen in itertools.combinations(range(len(pins)), size)
                   if all(frozenset(chosen) & local in good for local, good in allowed.values())]
        if matches:
            break
    if len(matches) != 1:
        for match in matches:
            print("ready ECO: matching choice " + " ".join(f"{pins[index][0]}/{pins[index][1]}" for index in match),
                  flush=True)
        raise PlanError(f"{len(matches)} smallest choices of pins give the reference's next states, not one")
    chosen = [pins[index] for index in matches[0]]
    for gate, pin, net, inverted in pins:
        role = "takes the new ready" if (gate, pin, net, inverted) in chosen else "keeps the flag"
        print(f"ready ECO: {gate}/{pin} reads {'!' if inverted else ''}{response} on {net}, {role}", flush=True)
    return chosen


def pick(literal_nets, want_inverted, design, near):
    """The net of a literal with the wanted polarity whose driver stands nearest the given pins."""
    candidates = [net for net, inverted in literal_nets.items() if inverted == want_inverted]
    if not candidates:
        return None

    def distance(net):
        x, y = design.place(design.drivers[net][0].name)
        return sum(abs(x - px) + abs(y - py) for px, py in near)

    return min(candidates, key=lambda net: (distance(net), net))


def check(network, flag_nets, write_nets):
    """Check a network's outputs against the new ready for each value of the two flags."""
    cell_logic = {"nand": lambda a, b: 1 - (a & b), "nor": lambda a, b: 1 - (a | b), "inv": lambda a: 1 - a}
    for flag, waiting in itertools.product((0, 1), repeat=2):
        values = {}
        for label, kind, inputs in network.gates:
            bits = []
            for source, ref in inputs:
                if source == "gate":
                    bits.append(values[ref])
                elif ref in flag_nets:
                    bits.append(flag ^ flag_nets[ref])
                else:
                    bits.append(waiting ^ write_nets[ref])
            values[label] = cell_logic[kind](*bits)
        ready = (1 - flag) | waiting
        for name, (_, label) in network.outputs.items():
            wanted = ready if name == "ready" else 1 - ready
            if values[label] != wanted:
                raise PlanError(f"{network.name}: output {name} is {values[label]} with resp_valid {flag} "
                                f"and cfg_wr_valid {waiting}, not {wanted}")


def ready_networks(design, response, write, chosen):
    """Variants of the spare network for the new ready and its complement, each checked by its truth table."""
    flag_nets = literals(design, response)
    write_nets = literals(design, write)
    targets = {"ready": [pin for pin in chosen if pin[3]], "ready_n": [pin for pin in chosen if not pin[3]]}
    near = [design.place(gate) for gate, *_ in chosen]
    flag_n = pick(flag_nets, True, design, near)
    flag = pick(flag_nets, False, design, near)
    write_n = pick(write_nets, True, design, near)
    write_p = pick(write_nets, False, design, near)

    def variant(label, build):
        network = Network(f"ready_{label}")
        ready, ready_n = build(network)
        if targets["ready"]:
            network.outputs["ready"] = ready
        if targets["ready_n"]:
            network.outputs["ready_n"] = ready_n
        network.targets = {name: pins for name, pins in targets.items() if pins}
        check(network, flag_nets, write_nets)
        return network

    variants = []
    if flag_n and write_p:
        def nor_first(network):
            ready_n = network.add("nor", ("net", flag_n), ("net", write_p))
            return (network.add("inv", ready_n) if targets["ready"] else None), ready_n
        variants.append(variant("nor", nor_first))
    if flag and write_n:
        def nand_first(network):
            ready = network.add("nand", ("net", flag), ("net", write_n))
            return ready, (network.add("inv", ready) if targets["ready_n"] else None)
        variants.append(variant("nand", nand_first))
    if flag_n and write_p and flag and write_n and targets["ready"] and targets["ready_n"]:
        def both(network):
            return network.add("nand", ("net", flag), ("net", write_n)), \
                network.add("nor", ("net", flag_n), ("net", write_p))
        variants.append(variant("both", both))
    if not variants:
        raise PlanError("neither polarity pair of the response flag and the write flag is on a net")
    return variants


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the routed layout's netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout's DEF, for places")
    parser.add_argument("--reference", required=True, help="synthesis of the fixed RTL")
    parser.add_argument("--spares", required=True, help="spare table of the placement stage")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--plan", required=True, help="edits for the layout stage")
    parser.add_argument("--report", required=True, help="spares used, with their functions and distances")
    parser.add_argument("--avoid", help="spares not to use, one a line, where routing them moved other wires")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    random.seed(args.seed)

    print(f"ready ECO: reading {args.netlist} and {args.reference}", flush=True)
    library = Library(args.platform)
    design = Design(Netlist(args.netlist), library, read_placements(args.def_file))
    reference = Design(Netlist(args.reference), library, {})
    response = register(design, RESPONSE)
    write = register(design, WRITE)

    pins = reading_pins(design, response)
    chosen = choose_pins(design, reference, base(response), base(write), pins)
    if not chosen:
        raise PlanError("the layout already gives the reference's next states")

    avoid = set()
    if args.avoid:
        with open(args.avoid) as handle:
            avoid = {line.split()[0] for line in handle if line.strip()}
        print(f"ready ECO: {len(avoid)} spares avoided: {' '.join(sorted(avoid))}", flush=True)
    groups = read_spares(args.spares, design, avoid)
    print(f"ready ECO: {sum(len(n) for g in groups.values() for n in g['cells'].values())} free spares "
          f"in {len(groups)} groups", flush=True)

    cost, group, network, free = choose_group(design, ready_networks(design, response, write, chosen), groups, set())
    cx, cy = groups[group]["centre"]
    print(f"ready ECO: {network.name} in group {group} at ({cx:.1f}, {cy:.1f}) um, {cost:.1f} um to its pins",
          flush=True)
    cells = {label: free[kind].pop(0) for label, kind, _ in network.gates}
    out_net = {label: f"{label}_y" for label, _, _ in network.gates}

    # Output nets first, then the inputs, then the pins that the outputs take over
    edits = []
    for label, kind, inputs in network.gates:
        edits.append(("create", out_net[label], "", ""))
        edits.append(("connect", cells[label], "Y", out_net[label]))
    for label, kind, inputs in network.gates:
        for pin, (source, ref) in zip(INPUTS[kind], inputs):
            edits.append(("connect", cells[label], pin, out_net[ref] if source == "gate" else ref))
    for output, targets in network.targets.items():
        for gate, pin, _, _ in targets:
            edits.append(("connect", gate, pin, out_net[network.outputs[output][1]]))

    report = []
    for label, kind, inputs in network.gates:
        x, y = design.place(cells[label])
        joined = []
        for source, ref in inputs:
            if source == "net":
                dx, dy = design.place(design.drivers[ref][0].name)
                joined.append(abs(dx - x) + abs(dy - y))
        for output, targets in network.targets.items():
            if network.outputs[output][1] == label:
                for gate, *_ in targets:
                    dx, dy = design.place(gate)
                    joined.append(abs(dx - x) + abs(dy - y))
        sources = ",".join(ref if source == "net" else cells[ref] for source, ref in inputs)
        report.append((network.name, group, cells[label], kind, sources,
                       f"{max(joined):.1f}" if joined else "", f"{x:.3f}", f"{y:.3f}"))

    with open(args.plan, "w") as handle:
        handle.write("edit\tobject\tpin\tnet\n")
        for edit in edits:
            handle.write("\t".join(edit) + "\n")
    with open(args.report, "w") as handle:
        handle.write("network\tgroup\tspare\tkind\tinputs\tfarthest_um\tx_um\ty_um\n")
        for row in report:
            handle.write("\t".join(row) + "\n")
    print(f"ready ECO: {len(cells)} spares, {len(edits)} edits written to {args.plan}", flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PlanError, CheckError) as error:
        print(f"ready ECO: {error}", file=sys.stderr)
        sys.exit(1)
