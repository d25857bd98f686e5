#!/usr/bin/env python3
# ------------------------------------------------------------------
# extract.py : One block's cells out of a flat partition netlist
# ------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
CONSTANT = re.compile(r"^\d+'[sS]?[bBoOdDhH]")
BUFFERS = re.compile(r"^(BUF|INV|HB\d|CKINV|CKBUF)")


def fail(message):
    sys.exit(f"extract.py: {message}")


# ================================================================
# Netlist reader
# ================================================================

class Netlist:
    def __init__(self, path):
        tokens = [t for t in TOKEN.findall(Path(path).read_text()) if not t.startswith(("//", "/*"))]
        if tokens.count("module") != 1:
            fail(f"{path}: one flat module expected, {tokens.count('module')} found")
        self.tokens = tokens
        self.position = tokens.index("module") + 1
        self.name = self.take()
        self.inputs = {}
        self.outputs = {}
        self.instances = []
        self.assigns = {}
        self.skip_to(";")
        while self.peek() != "endmodule":
            self.statement()

    def take(self):
        if self.position >= len(self.tokens):
            fail("netlist ends early")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        if self.position >= len(self.tokens):
            fail("netlist ends without endmodule")
        return self.tokens[self.position]

    def expect(self, token):
        found = self.take()
        if found != token:
            fail(f"'{token}' expected near token {self.position}, '{found}' found")

    def skip_to(self, token):
        while self.take() != token:
            pass

    def name_of(self, token):
        return token[1:] if token.startswith("\\") else token

    def reference(self):
        token = self.take()
        if CONSTANT.match(token):
            return token
        name = self.name_of(token)
        if self.peek() == "[":
            self.take()
            index = self.take()
            self.expect("]")
            name = f"{name}[{index}]"
        return name

    def declaration(self):
        width = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.expect(":")
            lsb = int(self.take())
            self.expect("]")
            width = (msb, lsb)
        names = [self.name_of(self.take())]
        while self.take() == ",":
            names.append(self.name_of(self.take()))
        return width, names

    def statement(self):
        keyword = self.take()
        if keyword in ("input", "output"):
            width, names = self.declaration()
            ports = self.inputs if keyword == "input" else self.outputs
            for name in names:
                if width is None:
                    ports[name] = [name]
                else:
                    step = 1 if width[0] >= width[1] else -1
                    ports[name] = [f"{name}[{i}]" for i in range(width[1], width[0] + step, step)]
        elif keyword in ("wire", "inout"):
            self.declaration()
        elif keyword == "assign":
            target = self.reference()
            self.expect("=")
            self.assigns[target] = self.reference()
            self.expect(";")
        else:
            name = self.name_of(self.take())
            self.expect("(")
            pins = {}
            while self.peek() != ")":
                self.expect(".")
                pin = self.take()
                self.expect("(")
                if self.peek() == "{":
                    self.take()
                    bits = [self.reference()]
                    while self.take() == ",":
                        bits.append(self.reference())
                    for offset, net in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = net
                elif self.peek() != ")":
                    pins[pin] = self.reference()
                self.expect(")")
                if self.peek() == ",":
                    self.take()
            self.expect(")")
            self.expect(";")
            self.instances.append((keyword, name, pins))


def cell_outputs(path):
    outputs = {}
    for match in re.finditer(r"^module (\w+) \((.*?)^endmodule", Path(path).read_text(), re.S | re.M):
        pins = set()
        for line in re.findall(r"^\s*output\s+([^;]+);", match.group(2), re.M):
            pins.update(pin.strip() for pin in line.split(","))
        outputs[match.group(1)] = pins
    return outputs


# ================================================================
# RTL ports and their partition nets
# ================================================================

def module_ports(path):
    text = Path(path).read_text()
    match = re.search(r"^module\s+(\w+)(.*?)\);", text, re.S | re.M)
    if not match:
        fail(f"{path}: no module header")
    ports = re.findall(r"\b(input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", match.group(2))
    return match.group(1), ports


def instance_connections(path, instance):
    text = Path(path).read_text()
    match = re.search(rf"\b{re.escape(instance)}\s*\((.*?)\);", text, re.S)
    if not match:
        fail(f"{path}: instance {instance} not found")
    connections = {}
    for pin, net in re.findall(r"\.(\w+)\s*\(([^)]*)\)", match.group(1)):
        if not re.fullmatch(r"\s*\w+\s*", net):
            fail(f"{instance}.{pin} is connected to '{net.strip()}', a plain signal expected")
        connections[pin] = net.strip()
    return connections


def port_bits(netlist, nets, net):
    if net in netlist.inputs:
        return netlist.inputs[net]
    if net in nets:
        return [net]
    indices = sorted(int(m.group(1)) for key in nets for m in [re.fullmatch(rf"{re.escape(net)}\[(\d+)\]", key)] if m)
    if not indices:
        fail(f"no net {net} in the netlist")
    if indices != list(range(len(indices))):
        fail(f"bits of {net} are not 0 to {len(indices) - 1}")
    return [f"{net}[{i}]" for i in indices]


# ================================================================
# Cone of the block's outputs
# ================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="cell models, for pin directions")
    parser.add_argument("--parent", required=True, help="RTL of the partition that instantiates the block")
    parser.add_argument("--module", required=True, help="RTL of the block")
    parser.add_argument("--instance", required=True)
    parser.add_argument("--extra", action="append", default=[],
                        help="partition input that the netlist may add, such as scan_en")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    outputs_of = cell_outputs(args.cells)
    module, ports = module_ports(args.module)
    connections = instance_connections(args.parent, args.instance)
    if sorted(connections) != sorted(name for _, name in ports):
        fail(f"ports of {module} and connections of {args.instance} differ")

    # Drivers
    nets = set()
    drivers = {}
    for index, (cell, name, pins) in enumerate(netlist.instances):
        for pin, net in pins.items():
            nets.add(net)
            if pin in outputs_of.get(cell, ()):
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = index
    for target, source in netlist.assigns.items():
        nets.update((target, source))
        drivers[target] = ("assign", source)
    for bits in netlist.inputs.values():
        for bit in bits:
            drivers[bit] = "port"

    # Block ports on partition nets. The scan controls, which the netlist
    # adds to blocks that have none, become extra ports of the wrapper.
    boundary = {}
    results = {}
    names = {name for _, name in ports}
    for extra in args.extra:
        if extra not in names:
            if extra not in netlist.inputs or len(netlist.inputs[extra]) != 1:
                fail(f"{extra} is not a one-bit partition input")
            boundary[extra] = (extra, 0, 1)
    for direction, port in ports:
        bits = port_bits(netlist, nets, connections[port])
        for bit_index, net in enumerate(bits):
            if direction == "input":
                boundary[net] = (port, bit_index, len(bits))
            else:
                results[(port, bit_index)] = (net, len(bits))

    # Backwards from the outputs to the input nets. Scan inputs are cut,
    # since the functional mode never selects them.
    cone = set()
    cut = []
    leaks = set()
    pending = [net for net, _ in results.values()]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net in boundary or CONSTANT.match(net):
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            fail(f"net {net} in the cone has no driver among the cells")
        if driver == "port":
            leaks.add(net)
        elif isinstance(driver, tuple):
            pending.append(driver[1])
        elif driver not in cone:
            cone.add(driver)
            cell, name, pins = netlist.instances[driver]
            if cell not in outputs_of:
                fail(f"no cell model of {cell} ({name})")
            for pin, source in pins.items():
                if pin in outputs_of[cell]:
                    continue
                if pin == "SI":
                    cut.append((driver, pin))
                else:
                    pending.append(source)
    if leaks:
        fail(f"the cone of {args.instance} reaches partition inputs {sorted(leaks)}")

    # A cell of another block, other than a buffer, means a missed boundary
    kinds = Counter()
    for index in cone:
        cell, name, _ = netlist.instances[index]
        owner = name.split("/")[0] if "/" in name else None
        if owner == args.instance:
            kinds[args.instance] += 1
        elif BUFFERS.match(cell):
            kinds["buffers and inverters"] += 1
        elif owner is None:
            kinds["flow-inserted"] += 1
        else:
            fail(f"cell {name} ({cell}) of another block is in the cone of {args.instance}")
    owned = sum(1 for _, name, _ in netlist.instances if name.startswith(args.instance + "/"))

    # Wrapper
    def wire(net):
        return "\\n/" + net + " "

    cut_index = {key: i for i, key in enumerate(cut)}
    used = set()
    extras = [name for name in args.extra if name not in names]
    lines = [f"// Generated by tests/rtl_cosim/extract.py from {args.netlist}, do not edit",
             "// Cells of " + args.instance + " in the flat netlist, cut at the block's input nets",
             "`timescale 1ns/10ps",
             f"module {module}_netlist ({', '.join([name for _, name in ports] + extras)}, scan_si);"]
    for direction, port in ports + [("input", name) for name in extras]:
        if direction == "input":
            width = next(w for (p, _, w) in boundary.values() if p == port)
        else:
            width = next(w for (p, _), (_, w) in results.items() if p == port)
        span = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {direction} {span}{port};")
    lines.append(f"  input [{max(len(cut), 1) - 1}:0] scan_si;")
    body = []
    for index in sorted(cone):
        cell, name, pins = netlist.instances[index]
        connections_text = []
        for pin, net in pins.items():
            if (index, pin) in cut_index:
                connections_text.append(f".{pin}(scan_si[{cut_index[(index, pin)]}])")
            elif CONSTANT.match(net):
                connections_text.append(f".{pin}({net})")
            else:
                used.add(net)
                connections_text.append(f".{pin}({wire(net)})")
        body.append(f"  {cell} \\{name}  (" + ", ".join(connections_text) + ");")
    for (port, bit_index), (net, width) in sorted(results.items()):
        used.add(net)
        body.append(f"  assign {port}{f'[{bit_index}]' if width > 1 else ''} = {wire(net)};")
    for net in sorted(seen):
        driver = drivers.get(net)
        if isinstance(driver, tuple):
            source = driver[1] if CONSTANT.match(driver[1]) else wire(driver[1])
            used.add(driver[1])
            body.append(f"  assign {wire(net)} = {source};")
    for net, (port, bit_index, width) in sorted(boundary.items()):
        if net in used:
            body.append(f"  assign {wire(net)} = {port}{f'[{bit_index}]' if width > 1 else ''};")
    lines += [f"  wire {wire(net)};" for net in sorted(used) if not CONSTANT.match(net)]
    lines += body
    lines.append("endmodule")
    Path(args.out).write_text("\n".join(lines) + "\n")

    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    print(f"extract.py: {args.instance} ({module}) cone of {len(cone)} cells: {summary}; "
          f"{owned} cells named {args.instance}/ in the netlist; {len(cut)} scan inputs cut; "
          f"{sum(1 for n in boundary if n in used)} of {len(boundary)} input bits used; in {args.out}")


if __name__ == "__main__":
    main()
