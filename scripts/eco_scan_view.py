#!/usr/bin/env python3
"""Scan view of a resynthesized netlist"""

# The layout's registers are scan flops, stitched into chains after
# synthesis. A netlist synthesized again from changed RTL has plain flops, so
# a layout that takes it on would lose its chains. This script gives each
# register of the new netlist the master, scan enable and scan input that the
# same register has in the layout, and drives each scan output from the same
# register, so that the two netlists differ only where the RTL changed.

import argparse
import re
import sys

from netlist import Netlist, kind_of
from prove_points import CheckError, Library

BLOCK = re.compile(r"^  (\S+) (\\\S+ |\S+) \(\n(.*?)\n  \);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?=,\n|$)", re.S)
# Ending that synthesis gives a register's name after the kind of flop it
# inferred, such as $_DFF_P_ or $_SDFF_PP0_
KIND_TAG = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")


def instance_name(token):
    return token[1:].rstrip() if token.startswith("\\") else token


class Tracer:
    """Follow a net of the layout back through buffers and inverters to a register or a port."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.drivers = {}
        for instance in netlist.instances.values():
            outputs = library.outputs(instance.master) or []
            for pin in outputs:
                if pin in instance.pins:
                    self.drivers[instance.pins[pin]] = (instance, pin)
        self.inputs = {bit for name, direction in netlist.ports.items() if direction == "input"
                       for bit in netlist.port_bits(name)}
        self.aliases = dict(netlist.assigns)

    def source(self, net, where):
        inverted = 0
        for _ in range(200):
            while net in self.aliases:
                net = self.aliases[net]
            if net in self.inputs:
                return ("port", net, None), inverted
            if net not in self.drivers:
                raise CheckError(f"layout: {where} reaches net {net}, which has no driver")
            instance, pin = self.drivers[net]
            cell = self.library.cells[instance.master]
            if cell["ff"]:
                return ("register", instance.name, pin), inverted
            kind = kind_of(instance.master)
            if kind == "other":
                raise CheckError(f"layout: {where} reaches {instance.name} ({instance.master}), "
                                 "neither a buffer, an inverter nor a register")
            if kind == "inverter":
                inverted ^= 1
            net = instance.pins["A"]
        raise CheckError(f"layout: {where} passes more than 200 buffers")


def main():
    parser = argparse.ArgumentParser(description="give a resynthesized netlist the layout's scan flops and chains")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--netlist", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        library = Library(args.platform)
        print(f"reading {args.layout}", flush=True)
        layout = Netlist(args.layout)
        tracer = Tracer(layout, library)
        layout_flops = {name: instance for name, instance in layout.instances.items()
                        if library.cells.get(instance.master, {}).get("ff")}

        with open(args.netlist) as handle:
            text = handle.read()
        blocks = {instance_name(found.group(2)): found for found in BLOCK.finditer(text)}
        pins = {name: dict(PIN.findall(found.group(3))) for name, found in blocks.items()}
        new_flops = {name for name, found in blocks.items()
                     if library.cells.get(found.group(1), {}).get("ff")}
        print(f"{len(layout_flops)} registers in the layout, {len(new_flops)} in the new netlist", flush=True)

        # Give a register the layout's name where only the kind tag differs,
        # as when a changed D input now reads as a synchronous reset, so that
        # it stays the same cell of the layout
        renamed = {}
        layout_only = {}
        for name in set(layout_flops) - new_flops:
            layout_only.setdefault(KIND_TAG.sub("", name), []).append(name)
        for name in sorted(new_flops - set(layout_flops)):
            found = layout_only.get(KIND_TAG.sub("", name), [])
            if len(found) == 1 and found[0] not in blocks:
                renamed[name] = found.pop()
        for name, layout_name in renamed.items():
            print(f"register {name} takes the layout's name {layout_name}", flush=True)
            blocks[layout_name] = blocks.pop(name)
            pins[layout_name] = pins.pop(name)
            new_flops.remove(name)
            new_flops.add(layout_name)
        missing = sorted(set(layout_flops) ^ new_flops)
        if missing:
            raise CheckError(f"registers in one netlist only: {' '.join(missing[:10])}")

        # Net of the new netlist for a source that the layout names
        inverters = {}

        def new_net(source, inverted, where):
            kind, name, pin = source
            if kind == "port":
                net = name
            else:
                if pin not in pins[name]:
                    raise CheckError(f"new netlist: register {name} has no pin {pin} ({where})")
                net = pins[name][pin]
            if not inverted:
                return net
            if net not in inverters:
                inverters[net] = f"eco_scan_n{len(inverters)}"
            return inverters[net]

        # Scan pins and masters of the registers
        changes = {}
        for name, instance in sorted(layout_flops.items()):
            master = instance.master
            added = {}
            if "SE" in instance.pins:
                enable, inverted = tracer.source(instance.pins["SE"], f"{name}/SE")
                if enable[0] != "port" or inverted:
                    raise CheckError(f"layout: {name}/SE is not driven by an input port")
                added["SE"] = new_net(enable, 0, f"{name}/SE")
                data, inverted = tracer.source(instance.pins["SI"], f"{name}/SI")
                added["SI"] = new_net(data, inverted, f"{name}/SI")
            changes[name] = (master, added)

        # Scan outputs
        outputs = {}
        for bit in layout.port_bits("scan_out"):
            source, inverted = tracer.source(bit, bit)
            outputs[bit] = new_net(source, inverted, bit)

        def rewrite(found):
            master, token, body = found.groups()
            name = instance_name(token)
            if name in renamed:
                name = renamed[name]
                token = f"\\{name} "
            if name in changes:
                master, added = changes[name]
                body += "".join(f",\n    .{pin}({net})" for pin, net in added.items())
            driven = pins[name].get("Y")
            if driven in outputs:
                if set(pins[name]) != {"Y", "A"}:
                    raise CheckError(f"new netlist: {name} drives {driven} but is no buffer")
                body = f"    .Y({driven}),\n    .A({outputs.pop(driven)})"
            return f"  {master} {token} (\n{body}\n  );\n"

        result = BLOCK.sub(rewrite, text)
        if outputs:
            raise CheckError(f"new netlist: no buffer drives {' '.join(sorted(outputs))}")

        # Inverters where a chain inverts between registers
        wires = "".join(f"  wire {wire};\n" for wire in inverters.values())
        cells = "".join(f"  {args.inverter} eco_scan_inv{number} (\n    .Y({wire}),\n    .A({net})\n  );\n"
                        for number, (net, wire) in enumerate(inverters.items()))
        first = BLOCK.search(result)
        result = result[:first.start()] + wires + result[first.start():]
        result = result.replace("endmodule", cells + "endmodule", 1)

        with open(args.out, "w") as handle:
            handle.write(result)
        scan = sum(1 for _, added in changes.values() if added)
        print(f"wrote {args.out}: {scan} scan registers, {len(inverters)} inverters, "
              f"{len(layout.port_bits('scan_out'))} scan outputs")
    except CheckError as error:
        sys.exit(f"FAIL scan view: {error}")


if __name__ == "__main__":
    main()
