"""Cell models for gate-level simulation"""

import glob
import os
import re

KIT_MODELS = "verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v"
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def kit_files(platform):
    files = sorted(glob.glob(os.path.join(platform, KIT_MODELS)))
    if not files:
        raise FileNotFoundError(f"no cell models under {os.path.join(platform, KIT_MODELS)}")
    return files


def read_ports(paths):
    """Give each module of the files its ports, in order, with their directions."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, header, body in re.findall(r"^\s*module\s+(\w+)\s*(\(.*?\))?\s*;(.*?)^\s*endmodule",
                                             text, re.S | re.M):
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output|inout)\b([^;]*);", body, re.M):
                for port in re.sub(r"\[[^\]]*\]|\b(wire|logic|reg)\b", " ", names).split(","):
                    if port.strip():
                        directions[port.strip()] = direction
            for direction, port in re.findall(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?"
                                              r"(?:\[[^\]]*\]\s*)?(\w+)", header or ""):
                directions[port] = direction
            order = [port.strip() for port in re.sub(r"\b(input|output|inout|wire|logic|reg)\b|\[[^\]]*\]", " ",
                                                     (header or "()")[1:-1]).split(",") if port.strip()]
            modules[name] = [(port, directions.get(port, "")) for port in order]
    return modules


class Models:
    """The kit's models, twins for the other threshold voltages, and empty cells."""

    def __init__(self, platform, macro_files):
        self.kit = kit_files(platform)
        self.macro_files = list(macro_files)
        self.known = read_ports(self.kit)
        self.macros = read_ports(self.macro_files)
        self.generated = {}
        self.empty = set()

    def cover(self, netlist):
        """Find a model for every master of the netlist; return the masters left without one."""
        used = {}
        for instance in netlist.instances.values():
            used.setdefault(instance.master, []).append(instance)
        missing = []
        for master, instances in sorted(used.items()):
            if master in self.known or master in self.macros:
                continue
            twin = VT_SUFFIX.sub("_ASAP7_75t_R", master)
            if twin != master and twin in self.known:
                self.generated[master] = twin
            elif all(not instance.pins for instance in instances):
                self.empty.add(master)
            else:
                missing.append(master)
        return missing

    def cover_masters(self, masters):
        """Find a model for each kit cell that RTL instantiates by name; return those left without one."""
        missing = []
        for master in sorted(masters):
            if master in self.known or master in self.macros:
                continue
            twin = VT_SUFFIX.sub("_ASAP7_75t_R", master)
            if twin != master and twin in self.known:
                self.generated[master] = twin
            else:
                missing.append(master)
        return missing

    def directions(self, master):
        ports = self.known.get(self.generated.get(master, master)) or self.macros.get(master) or []
        return dict(ports)

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("// Written by scripts/cell_models.py: cells of other threshold voltages as their "
                         "RVT model, and physical cells\n")
            for master, twin in sorted(self.generated.items()):
                ports = self.known[twin]
                handle.write(f"\nmodule {master} ({', '.join(port for port, _ in ports)});\n")
                for port, direction in ports:
                    handle.write(f"  {direction} {port};\n")
                connections = ", ".join(f".{port}({port})" for port, _ in ports)
                handle.write(f"  {twin} model ({connections});\nendmodule\n")
            for master in sorted(self.empty):
                handle.write(f"\nmodule {master};\nendmodule\n")
        return self.kit + [path] + self.macro_files
