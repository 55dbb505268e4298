#!/usr/bin/env python3
"""Spare gate mapping of the STATUS fix"""

# Release 2.1 fixes STATUS bits 1, 2 and 4 and the symbol strobe. In the
# grade's routed layout the fix has to be made of the spare gates that stand
# there, with their RVT x1 drive, and of wires alone. This script finds the
# pins that the fix changes by following the registers that the RTL names,
# works out the polarity that each pin needs, builds each new function from the
# kinds that a spare group holds, checks every function by its truth table, and
# picks for each function the free group nearest to the pins that it joins. The
# layout stage then carries out the plan that it writes.

import argparse
import itertools
import re
import sys

from netlist import Netlist
from prove_points import CheckError, Library, parse_function

BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SPARE = re.compile(r"^spare_(g\d+)_(\w+?)(\d*)$")
KINDS = {"NAND2x1_ASAP7_75t_R": "nand", "NOR2x1_ASAP7_75t_R": "nor", "INVx2_ASAP7_75t_R": "inv",
         "AOI21x1_ASAP7_75t_R": "aoi", "OAI21x1_ASAP7_75t_R": "oai", "AO22x1_ASAP7_75t_R": "mux"}
INPUTS = {"nand": ["A", "B"], "nor": ["A", "B"], "inv": ["A"], "aoi": ["A1", "A2", "B"],
          "oai": ["A1", "A2", "B"], "mux": ["A1", "A2", "B1", "B2"]}

# The registers of the fix, by their names in the layout
REGISTERS = {
    "busy": "u_mbist.mbist_busy$_DFFE_PP_",
    "done": "u_mbist.mbist_done$_DFFE_PP_",
    "request": "u_config.mbist_request$_DFF_P_",
    "wait": "u_ingress.bist_wait$_DFF_P_",
    "start": "u_ingress.mbist_start$_DFF_P_",
    "entry": "u_sequencer.entry_valid[0]$_DFF_P_",
    "pending": "u_ingress.push_pending$_DFF_P_",
    "push": "u_ingress.work_push$_DFF_P_",
    "strobe": "u_ingress.strobe$_DFF_P_",
    "sync_core": "u_reset_sync.sync_core$_DFF_P_",
    "status1": "u_config.resp_value[1]$_DFFE_PP_",
    "status2": "u_config.resp_value[2]$_DFFE_PP_",
    "status4": "u_config.resp_value[4]$_DFFE_PP_",
}


class PlanError(Exception):
    pass


class Design:
    """The layout's netlist with pin directions, cell functions and places."""

    def __init__(self, netlist, library, placements):
        self.netlist = netlist
        self.library = library
        self.placements = placements
        self.drivers = {}
        self.loads = {}
        for inst in netlist.instances.values():
            for pin, net in inst.pins.items():
                if self.direction(inst.master, pin) == "output":
                    self.drivers[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
        self.inputs = {bit for name, direction in netlist.ports.items() if direction == "input"
                       for bit in netlist.port_bits(name)}

    def direction(self, master, pin):
        cell = self.library.cells.get(master)
        if cell is None:
            # A macro's pins count as loads: the fix reads none of its outputs
            return None
        return cell["pins"].get(pin, (None, None))[0]

    def is_register(self, inst):
        cell = self.library.cells.get(inst.master)
        return cell is not None and (cell["ff"] is not None or cell["other_state"])

    def is_macro(self, inst):
        return inst.master not in self.library.cells

    def place(self, inst_name):
        if inst_name not in self.placements:
            raise PlanError(f"{inst_name} has no place in the DEF")
        return self.placements[inst_name]

    def register_output(self, name):
        """The net and polarity of a register's output: QN gives its complement."""
        inst = self.netlist.instances.get(name)
        if inst is None:
            raise PlanError(f"no register {name} in the layout")
        cell = self.library.cells[inst.master]
        flop = cell["ff"]
        # The state holds D, or its complement, in functional mode
        functional = {"D": 1, "SE": 0, "SI": 0}
        state_is_d = logic(flop["next_state"], lambda name: functional[name]) == 1
        for pin, (direction, function) in cell["pins"].items():
            if direction == "output" and pin in inst.pins:
                output = logic(parse_function(function),
                               lambda name: {flop["state"]: 1, flop["inverse"]: 0}[name])
                return inst.pins[pin], (output == 1) != state_is_d
        raise PlanError(f"register {name} drives no net")

    def trace_back(self, net):
        """Follow a net back through buffers and inverters: its source net and the inversions on the way."""
        inverted = False
        while net in self.drivers:
            inst, _ = self.drivers[net]
            if BUFFER.match(inst.master):
                net = inst.pins["A"]
            elif INVERTER.match(inst.master):
                net = inst.pins["A"]
                inverted = not inverted
            else:
                break
        return net, inverted

    def fan_in(self, pin_net):
        """The combinational gates in the fan-in cone of a net."""
        gates, stack, seen = [], [pin_net], set()
        while stack:
            net = stack.pop()
            if net in seen or net not in self.drivers:
                continue
            seen.add(net)
            inst, _ = self.drivers[net]
            if self.is_register(inst) or self.is_macro(inst):
                continue
            gates.append(inst)
            for pin, source in inst.pins.items():
                if self.direction(inst.master, pin) == "input":
                    stack.append(source)
        return gates

    def endpoints(self, inst):
        """Every register or macro pin and port that a gate's output reaches."""
        found, stack, seen = set(), [net for pin, net in inst.pins.items()
                                     if self.direction(inst.master, pin) == "output"], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.netlist.ports:
                found.add(("port", net))
            for load, pin in self.loads.get(net, []):
                if self.is_register(load) or self.is_macro(load):
                    found.add((load.name, pin))
                else:
                    stack.extend(n for p, n in load.pins.items() if self.direction(load.master, p) == "output")
        return found

    def function(self, net, variables, depth=40):
        """Truth table of a net over the given source nets, or None if it reads others."""
        size = len(variables)

        def evaluate(net, values, depth):
            if net in variables:
                return values[variables.index(net)]
            if depth == 0 or net not in self.drivers:
                raise KeyError(net)
            inst, pin = self.drivers[net]
            if self.is_register(inst) or self.is_macro(inst):
                raise KeyError(net)
            tree = parse_function(self.library.cells[inst.master]["pins"][pin][1])
            return logic(tree, lambda name: evaluate(inst.pins[name], values, depth - 1))

        table = 0
        try:
            for row in range(1 << size):
                values = [(row >> bit) & 1 for bit in range(size)]
                table |= evaluate(net, values, depth) << row
        except KeyError:
            return None
        return table


def logic(tree, read):
    operator = tree[0]
    if operator == "var":
        return read(tree[1])
    if operator == "const":
        return tree[1]
    if operator == "not":
        return 1 - logic(tree[1], read)
    left, right = logic(tree[1], read), logic(tree[2], read)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[operator]


def read_placements(path):
    """Places of the components in a DEF, in um, by unescaped name."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not body:
        raise PlanError(f"{path} has no COMPONENTS section")
    places = {}
    for found in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", body.group(1), re.S | re.M):
        where = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", found.group(3))
        if where:
            places[found.group(1).replace("\\", "")] = (int(where.group(1)) / units, int(where.group(2)) / units)
    return places


def read_spares(path, design, avoid):
    """Free spare cells by group and kind, with each group's centre; a spare is free while every input is tied."""
    groups = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            found = SPARE.match(row["instance"])
            if not found or row["master"] not in KINDS:
                continue
            inst = design.netlist.instances.get(row["instance"])
            if inst is None:
                raise PlanError(f"spare {row['instance']} is not in the layout")
            group = groups.setdefault(found.group(1), {"cells": {}, "places": []})
            group["places"].append(design.place(row["instance"]))
            tie = design.drivers.get(inst.pins.get("A1", inst.pins.get("A")), (None,))[0]
            output = inst.pins.get("Y")
            free = tie is not None and tie.master.startswith("TIELO") and not design.loads.get(output)
            if free and row["instance"] not in avoid:
                group["cells"].setdefault(KINDS[row["master"]], []).append(row["instance"])
    for group in groups.values():
        places = group["places"]
        group["centre"] = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
        for names in group["cells"].values():
            names.sort()
    return groups


def status_pins(design, target, source):
    """The gate pins in a status register's fan-in that read a source register, with the source's polarity there."""
    target_inst = design.netlist.instances[REGISTERS[target]]
    source_net, source_inverted = design.register_output(REGISTERS[source])
    found = []
    for gate in design.fan_in(target_inst.pins["D"]):
        if BUFFER.match(gate.master) or INVERTER.match(gate.master):
            continue
        for pin, net in sorted(gate.pins.items()):
            if design.direction(gate.master, pin) != "input":
                continue
            origin, inverted = design.trace_back(net)
            if origin != source_net:
                continue
            reach = design.endpoints(gate)
            if reach != {(target_inst.name, "D")}:
                raise PlanError(f"{gate.name}/{pin} reads {source} for {target} but also reaches "
                                + ", ".join(sorted(f"{name}/{p}" for name, p in reach)))
            found.append((gate.name, pin, net, inverted != source_inverted))
    if not found:
        raise PlanError(f"no pin in the fan-in of {target} reads {source}")
    return found


def core_reset_nets(design):
    """Nets that carry the core reset, test_mode ? rst_n : sync_core, or its complement."""
    sync_net, sync_inverted = design.register_output(REGISTERS["sync_core"])
    variables = [sync_net, "test_mode", "rst_n"]
    wanted = 0
    for row in range(8):
        sync = ((row >> 0) & 1) ^ sync_inverted
        test, port = (row >> 1) & 1, (row >> 2) & 1
        wanted |= (port if test else sync) << row
    found, stack, seen = [], [sync_net], set()
    while stack:
        net = stack.pop()
        if net in seen or len(seen) > 2000:
            continue
        seen.add(net)
        table = design.function(net, variables)
        if table == wanted:
            found.append((net, False))
        elif table == wanted ^ 0xFF:
            found.append((net, True))
        for load, _ in design.loads.get(net, []):
            if design.is_register(load) or design.is_macro(load):
                continue
            stack.extend(n for p, n in load.pins.items() if design.direction(load.master, p) == "output")
    if not found:
        raise PlanError("no net carries the core reset")
    return found


class Network:
    """Spare gates of one new function, by kind, with inputs that name nets or other gates."""

    def __init__(self, name):
        self.name = name
        self.gates = []
        self.outputs = {}

    def add(self, kind, *inputs):
        label = f"{self.name}_{len(self.gates)}"
        self.gates.append((label, kind, list(inputs)))
        return ("gate", label)

    def kinds(self):
        counts = {}
        for _, kind, _ in self.gates:
            counts[kind] = counts.get(kind, 0) + 1
        return counts

    def truth(self, variables):
        """Truth table of each output over the network's input nets."""
        cell_logic = {"nand": lambda a, b: 1 - (a & b), "nor": lambda a, b: 1 - (a | b), "inv": lambda a: 1 - a,
                      "aoi": lambda a1, a2, b: 1 - ((a1 & a2) | b), "oai": lambda a1, a2, b: 1 - ((a1 | a2) & b),
                      "mux": lambda a1, a2, b1, b2: (a1 & a2) | (b1 & b2)}
        tables = {name: 0 for name in self.outputs}
        for row in range(1 << len(variables)):
            values = {}
            for label, kind, inputs in self.gates:
                bits = [values[ref[1]] if ref[0] == "gate" else (row >> variables.index(ref[1])) & 1
                        for ref in inputs]
                values[label] = cell_logic[kind](*bits)
            for name, ref in self.outputs.items():
                tables[name] |= values[ref[1]] << row
        return tables


def literal(design, key):
    """A register's output net and whether it carries the complement."""
    return design.register_output(REGISTERS[key])


def expect(tables, name, variables, function):
    """Check one output of a network against its intended function of the registers."""
    table = 0
    for row in range(1 << len(variables)):
        table |= function(lambda net: (row >> variables.index(net)) & 1) << row
    if tables[name] != table:
        raise PlanError(f"network output {name} does not give its function ({tables[name]:#x}, not {table:#x})")


def mbist_network(design):
    """STATUS bits 1 and 2: the run counts as busy, and not done, while its start waits."""
    nets = {key: literal(design, key) for key in ("busy", "done", "request", "wait", "start")}
    if not all(inverted for _, inverted in nets.values()):
        raise PlanError("the MBIST network expects every register's complement")
    busy_pins = status_pins(design, "status1", "busy")
    done_pins = status_pins(design, "status2", "done")
    busy_sense = {inverted for *_, inverted in busy_pins}
    done_sense = {inverted for *_, inverted in done_pins}
    if busy_sense != {True} or done_sense != {True}:
        raise PlanError(f"the MBIST network expects the complement at every pin (bit 1 {busy_sense}, bit 2 {done_sense})")
    n = {key: ("net", net) for key, (net, _) in nets.items()}
    network = Network("status_mbist")
    waiting = network.add("nand", n["wait"], n["start"])
    not_waiting = network.add("inv", waiting)
    pending = network.add("nand", n["request"], not_waiting)
    busy = network.add("inv", n["busy"])
    network.outputs["busy_n"] = network.add("nor", busy, pending)
    network.outputs["done_n"] = network.add("mux", n["done"], n["done"], pending, pending)
    variables = [net for net, _ in nets.values()]
    value = {key: (lambda read, net=net: 1 - read(net)) for key, (net, _) in nets.items()}
    tables = network.truth(variables)
    pend = lambda read: value["request"](read) | value["wait"](read) | value["start"](read)
    expect(tables, "busy_n", variables, lambda read: 1 - (value["busy"](read) | pend(read)))
    expect(tables, "done_n", variables, lambda read: 1 - (value["done"](read) & (1 - pend(read))))
    network.targets = {"busy_n": busy_pins, "done_n": done_pins}
    return network


def engine_network(design):
    """STATUS bit 4: an update counts as busy from its delta's last word on."""
    nets = {key: literal(design, key) for key in ("entry", "pending", "push")}
    if not all(inverted for _, inverted in nets.values()):
        raise PlanError("the engine network expects every register's complement")
    pins = status_pins(design, "status4", "entry")
    sense = {inverted for *_, inverted in pins}
    if len(sense) != 1:
        raise PlanError("the engine network's pins need both polarities")
    n = {key: ("net", net) for key, (net, _) in nets.items()}
    network = Network("status_engine")
    queueing = network.add("nand", n["pending"], n["push"])
    if sense == {False}:
        not_queueing = network.add("inv", queueing)
        network.outputs["busy"] = network.add("nand", n["entry"], not_queueing)
    else:
        entry = network.add("inv", n["entry"])
        network.outputs["busy"] = network.add("nor", entry, queueing)
    variables = [net for net, _ in nets.values()]
    busy = lambda read: (1 - read(nets["entry"][0])) | (1 - read(nets["pending"][0])) | (1 - read(nets["push"][0]))
    tables = network.truth(variables)
    expect(tables, "busy", variables, busy if sense == {False} else (lambda read: 1 - busy(read)))
    network.targets = {"busy": pins}
    return network


def strobe_networks(design):
    """The strobe flop's input, gated by the core reset: one network for each net that carries the reset."""
    flop = design.netlist.instances[REGISTERS["strobe"]]
    strobe_net = flop.pins["D"]
    networks = []
    for reset_net, inverted in core_reset_nets(design):
        network = Network("status_strobe")
        if inverted:
            not_strobe = network.add("inv", ("net", strobe_net))
            network.outputs["strobe"] = network.add("nor", not_strobe, ("net", reset_net))
        else:
            gated = network.add("nand", ("net", strobe_net), ("net", reset_net))
            network.outputs["strobe"] = network.add("inv", gated)
        variables = [strobe_net, reset_net]
        tables = network.truth(variables)
        expect(tables, "strobe", variables,
               lambda read: read(strobe_net) & (1 - read(reset_net) if inverted else read(reset_net)))
        network.targets = {"strobe": [(flop.name, "D", strobe_net, False)]}
        network.reset_net = reset_net
        networks.append(network)
    return networks


def anchors(design, network):
    """Places of the pins that a network joins: its input nets' drivers and the pins it takes over."""
    places = []
    for _, _, inputs in network.gates:
        for kind, net in inputs:
            if kind == "net":
                driver = design.drivers.get(net)
                if driver is None:
                    raise PlanError(f"net {net} has no driver")
                places.append(design.place(driver[0].name))
    for pins in network.targets.values():
        for gate, *_ in pins:
            places.append(design.place(gate))
    return places


def choose_group(design, networks, groups, taken):
    """The free group, and the variant of the network, that joins the fewest um of wire."""
    best = None
    for network in networks:
        needed = network.kinds()
        places = anchors(design, network)
        for group, content in sorted(groups.items()):
            free = {kind: [name for name in names if name not in taken] for kind, names in content["cells"].items()}
            if any(len(free.get(kind, [])) < count for kind, count in needed.items()):
                continue
            cx, cy = content["centre"]
            cost = sum(abs(x - cx) + abs(y - cy) for x, y in places)
            if best is None or cost < best[0]:
                best = (cost, group, network, free)
    if best is None:
        raise PlanError(f"no spare group is free for {networks[0].name}")
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the routed layout's netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout's DEF, for places")
    parser.add_argument("--spares", required=True, help="spare table of the placement stage")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--plan", required=True, help="edits for the layout stage")
    parser.add_argument("--report", required=True, help="spares used, with their functions and distances")
    parser.add_argument("--avoid", help="spares not to use, one a line, where routing them moved other wires")
    args = parser.parse_args()

    print(f"spare ECO: reading {args.netlist}", flush=True)
    library = Library(args.platform)
    design = Design(Netlist(args.netlist), library, read_placements(args.def_file))
    avoid = set()
    if args.avoid:
        with open(args.avoid) as handle:
            avoid = {line.split()[0] for line in handle if line.strip()}
        print(f"spare ECO: {len(avoid)} spares avoided: {' '.join(sorted(avoid))}", flush=True)
    groups = read_spares(args.spares, design, avoid)
    print(f"spare ECO: {sum(len(n) for g in groups.values() for n in g['cells'].values())} free spares "
          f"in {len(groups)} groups", flush=True)

    taken = set()
    edits = []
    report = []
    for candidates in ([mbist_network(design)], [engine_network(design)], strobe_networks(design)):
        cost, group, network, free = choose_group(design, candidates, groups, taken)
        cx, cy = groups[group]["centre"]
        print(f"spare ECO: {network.name} in group {group} at ({cx:.1f}, {cy:.1f}) um, "
              f"{cost:.1f} um to its pins", flush=True)
        cells = {}
        for label, kind, _ in network.gates:
            cells[label] = free[kind].pop(0)
            taken.add(cells[label])
        out_net = {label: f"{label}_y" for label, _, _ in network.gates}

        # Output nets first, then the inputs, then the pins that the outputs take over
        for label, kind, inputs in network.gates:
            edits.append(("create", out_net[label], "", ""))
            edits.append(("connect", cells[label], "Y", out_net[label]))
        for label, kind, inputs in network.gates:
            for pin, (source, ref) in zip(INPUTS[kind], inputs):
                net = out_net[ref] if source == "gate" else ref
                edits.append(("connect", cells[label], pin, net))
        for output, pins in network.targets.items():
            for gate, pin, old_net, _ in pins:
                edits.append(("connect", gate, pin, out_net[network.outputs[output][1]]))

        for label, kind, inputs in network.gates:
            x, y = design.place(cells[label])
            joined = []
            for source, ref in inputs:
                if source == "net":
                    dx, dy = design.place(design.drivers[ref][0].name)
                    joined.append(abs(dx - x) + abs(dy - y))
            for output, pins in network.targets.items():
                if network.outputs[output][1] == label:
                    for gate, *_ in pins:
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
    print(f"spare ECO: {len(taken)} spares, {len(edits)} edits written to {args.plan}", flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PlanError, CheckError) as error:
        print(f"spare ECO: {error}", file=sys.stderr)
        sys.exit(1)
