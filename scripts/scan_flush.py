#!/usr/bin/env python3
"""Find the scan chains of a netlist and set up their shift simulation.

Usage: scan_flush.py --top MODULE --netlist FILE [--slice FILE] --out DIR
       scan_flush.py --cells FILE

The chains are followed in the netlist itself, from each scan_in port through
buffers, inverters and the SI to QN path of each scan flop to its scan_out
port. At the top, a chain that enters a slice's scan_in pin goes on through
the slice netlist given with --slice. DIR receives the chain include for
tests/scan/scan_flush_tb.sv, the cell models renamed for every threshold
voltage, and a file list for the simulator. --cells alone writes the cell
models, which the reset check of the synthesized netlists uses too.
"""

import argparse
import glob
import os
import re
import sys

CELL_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms", "asap7", "verilog", "stdcell")
KIT_SUFFIX = "_ASAP7_75t_R"
SUFFIXES = ("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        # instance name -> (cell, {pin: net})
        self.instances = {}
        self.alias = {}

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right


def expand(declared, width):
    if width is None:
        return [declared]
    high, low = (int(v) for v in width)
    step = 1 if high >= low else -1
    return ["%s[%d]" % (declared, i) for i in range(high, low - step, -step)]


NAME = r"(\\\S+|[A-Za-z_][\w$]*)"
BIT = NAME + r"(\s*\[\d+\])?"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\s+", "", name)


def read_netlist(path):
    """Structural Verilog as written by the layout tool."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(match.group(1))
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = re.match(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if head:
                width = (head.group(2), head.group(3)) if head.group(2) else None
                for declared in head.group(4).split(","):
                    bits = expand(clean(declared), width)
                    if head.group(1) == "input":
                        module.inputs.update(bits)
                    elif head.group(1) == "output":
                        module.outputs.update(bits)
                continue
            assign = re.match(r"assign\s+" + BIT + r"\s*=\s*" + BIT + r"$", statement, re.S)
            if assign:
                module.join(clean(assign.group(1) + (assign.group(2) or "")),
                            clean(assign.group(3) + (assign.group(4) or "")))
                continue
            if statement.startswith("assign"):
                continue
            cell = re.match(r"(\S+)\s+" + NAME + r"\s*\((.*)\)$", statement, re.S)
            if not cell:
                raise NetlistError("%s: cannot read '%s'" % (path, statement[:80]))
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*,|\s*$)", cell.group(3), re.S):
                if net.startswith("{"):
                    # A bus pin, most significant bit first
                    bits = [clean(b) for b in net.strip("{}").split(",")]
                    for position, bit in enumerate(bits):
                        pins["%s[%d]" % (pin, len(bits) - 1 - position)] = bit
                elif net:
                    pins[pin] = clean(net)
            module.instances[clean(cell.group(2))] = (cell.group(1), pins)
        modules[module.name] = module
    return modules


class Chain:
    def __init__(self):
        self.flops = 0
        self.inverted = False


def is_flop(cell):
    return cell.startswith("SDFH")


def pass_through(cell):
    """Input and output pin of a buffer or inverter, and whether it inverts."""
    if re.match(r"(BUF|HB)", cell):
        return "A", "Y", False
    if re.match(r"(INV|CKINV)", cell):
        return "A", "Y", True
    return None


class Tracer:
    def __init__(self, module, inner=None):
        self.module = module
        self.inner = inner or {}
        self.loads = {}
        for name, (cell, pins) in module.instances.items():
            for pin, net in pins.items():
                self.loads.setdefault(module.find(net), []).append((name, cell, pin))
        self.visited = set()

    def next_stage(self, net, inverted):
        """Stages that a net reaches through buffers and inverters."""
        found = []
        pending = [(self.module.find(net), inverted)]
        while pending:
            net, inverted = pending.pop()
            for port in (p for p in self.module.outputs if self.module.find(p) == net):
                found.append(("port", port, inverted))
            for name, cell, pin in self.loads.get(net, []):
                through = pass_through(cell)
                if through and pin == through[0]:
                    output = self.module.instances[name][1].get(through[1])
                    if output:
                        pending.append((self.module.find(output), inverted ^ through[2]))
                elif is_flop(cell) and pin == "SI":
                    found.append(("flop", name, inverted))
                elif cell in self.inner and pin.startswith("scan_in"):
                    found.append(("slice", (name, pin), inverted))
        return found

    def follow(self, index):
        chain = Chain()
        port = "scan_in[%d]" % index
        if port not in self.module.inputs:
            raise NetlistError("%s has no port %s" % (self.module.name, port))
        net, inverted = port, False
        end = "scan_out[%d]" % index
        while True:
            stages = self.next_stage(net, inverted)
            stages = [s for s in stages if s[0] != "port" or s[1] == end] if len(stages) > 1 else stages
            if len(stages) != 1:
                raise NetlistError("chain %d: after %d flops the scan path %s" % (
                    index, chain.flops,
                    "ends" if not stages else "forks to " + ", ".join(str(s[1]) for s in stages[:4])))
            kind, what, inverted = stages[0]
            if kind == "port":
                if what != end:
                    raise NetlistError("chain %d ends on %s, not %s" % (index, what, end))
                chain.inverted = inverted
                return chain
            if kind == "flop":
                if what in self.visited:
                    raise NetlistError("chain %d meets flop %s a second time" % (index, what))
                self.visited.add(what)
                chain.flops += 1
                inverted = not inverted
                net = self.module.instances[what][1].get("QN")
            else:
                name, pin = what
                cell, pins = self.module.instances[name]
                inner = self.inner[cell][int(re.search(r"\[(\d+)\]", pin).group(1))]
                chain.flops += inner.flops
                inverted ^= inner.inverted
                net = pins.get(pin.replace("scan_in", "scan_out"))
            if net is None:
                raise NetlistError("chain %d: %s has no scan output" % (index, what))

    def chains(self):
        count = len([p for p in self.module.inputs if p.startswith("scan_in[")])
        result = [self.follow(index) for index in range(count)]
        flops = {n for n, (cell, _) in self.module.instances.items() if is_flop(cell)}
        left = flops - self.visited
        if left:
            raise NetlistError("%d scan flops are on no chain, such as %s" % (
                len(left), ", ".join(sorted(left)[:3])))
        return result


def write_cells(path):
    # The kit has Verilog for its RVT cells alone. The LVT and SLVT cells have
    # the same functions, so every module is written again under their names,
    # and the primitives, which each of the kit's files repeats, only once.
    files = sorted(glob.glob(os.path.join(CELL_DIR, "asap7sc7p5t_*.v")))
    if not files:
        raise NetlistError("no cell models in %s" % CELL_DIR)
    modules = []
    primitives = {}
    for name in files:
        with open(name) as handle:
            text = handle.read()
        for match in re.finditer(r"\bprimitive\s+(\w+).*?\bendprimitive", text, re.S):
            primitives.setdefault(match.group(1), match.group(0))
        modules += re.findall(r"\bmodule\s+\w+.*?\bendmodule", text, re.S)
    with open(path, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for suffix in SUFFIXES:
            for text in modules:
                out.write("`celldefine\n%s\n`endcelldefine\n\n" % text.replace(KIT_SUFFIX, suffix))


def write_include(path, top, chains):
    with open(path, "w") as out:
        out.write("localparam int CHAINS = %d;\n" % len(chains))
        out.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(c.flops) for c in chains))
        out.write("localparam bit INVERTED [CHAINS] = '{%s};\n" % ", ".join(
            "1'b%d" % c.inverted for c in chains))
        if top == "cre_top":
            out.write("`define SCAN_TOP\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top")
    parser.add_argument("--netlist")
    parser.add_argument("--slice")
    parser.add_argument("--out")
    parser.add_argument("--cells")
    args = parser.parse_args()

    if args.cells:
        try:
            write_cells(args.cells)
        except (NetlistError, OSError) as error:
            print("scan_flush: %s" % error, file=sys.stderr)
            return 1
        return 0
    if not (args.top and args.netlist and args.out):
        parser.error("--top, --netlist and --out are needed")

    try:
        modules = read_netlist(args.netlist)
        if args.top not in modules:
            raise NetlistError("%s holds no module %s" % (args.netlist, args.top))
        inner = {}
        sources = [args.netlist]
        if args.slice:
            slice_modules = read_netlist(args.slice)
            inner["cre_slice"] = Tracer(slice_modules["cre_slice"]).chains()
            sources.append(args.slice)
        uses_slice = any(cell == "cre_slice" for cell, _ in modules[args.top].instances.values())
        if uses_slice and not args.slice:
            raise NetlistError("%s places cre_slice: give the slice netlist with --slice" % args.top)
        chains = Tracer(modules[args.top], inner).chains()
    except (NetlistError, OSError) as error:
        print("scan_flush: %s" % error, file=sys.stderr)
        return 1

    os.makedirs(args.out, exist_ok=True)
    write_cells(os.path.join(args.out, "cells.v"))
    write_include(os.path.join(args.out, "scan_chains.svh"), args.top, chains)
    with open(os.path.join(args.out, "files.f"), "w") as out:
        out.write("+incdir+%s\n" % os.path.abspath(args.out))
        out.write(os.path.join(os.path.abspath(args.out), "cells.v") + "\n")
        for name in sorted(glob.glob(os.path.join(ROOT, "rtl", "macros", "*.v"))):
            out.write(name + "\n")
        for name in sources:
            out.write(os.path.abspath(name) + "\n")
        out.write(os.path.join(ROOT, "tests", "scan", "scan_flush_tb.sv") + "\n")
    for index, chain in enumerate(chains):
        print("chain %2d: %5d flops%s" % (index, chain.flops, ", inverted" if chain.inverted else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
