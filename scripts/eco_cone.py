#!/usr/bin/env python3
"""Derives revision B's ECO from its synthesized netlist.

The changed endpoints are the register, clock-gate and macro input pins that the new registers reach through logic
in the revised netlist, and the new registers themselves. The logic in front of those pins, back to register
outputs, macro outputs and input ports, is taken from the revised netlist and written as a Tcl edit list for the
released layout: new cells and nets, boundary nets mapped to the released layout's nets by instance and pin name,
and the endpoints reconnected. What the endpoints no longer read is left for the ECO script to remove.
"""

import argparse
import collections
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_directions(paths):
    """Pin directions of every cell in the Liberty files."""
    directions = collections.defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text):
            cell = cell_match.group(1)
            start = cell_match.end()
            following = re.search(r"\bcell\s*\(", text[start:])
            body = text[start:start + following.start()] if following else text[start:]
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{\s*([^{}]*?)direction\s*:\s*\"?(\w+)",
                                         body):
                directions[cell][pin_match.group(1)] = pin_match.group(3)
            for bus_match in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)", body):
                directions[cell][bus_match.group(1) + "[*]"] = bus_match.group(2)
    return directions


def direction(directions, cell, pin):
    pins = directions.get(cell)
    if pins is None:
        raise SystemExit(f"eco_cone: FAIL, no Liberty cell {cell}")
    if pin in pins:
        return pins[pin]
    bus = re.sub(r"\[\d+\]$", "[*]", pin)
    if bus in pins:
        return pins[bus]
    raise SystemExit(f"eco_cone: FAIL, no pin {pin} on {cell}")


class Netlist:
    def __init__(self, path, directions):
        with open(path) as handle:
            text = handle.read()
        module = re.search(r"\bmodule\s+(\w+)", text)
        body = text[module.end():text.rindex("endmodule")]
        self.inputs = set()
        self.outputs = set()
        for kind, declaration in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
            for bus, names in [(re.match(r"\[(\d+):(\d+)\]\s*(.*)", declaration.strip()), None)]:
                if bus:
                    high, low, rest = int(bus.group(1)), int(bus.group(2)), bus.group(3)
                    for name in re.split(r"\s*,\s*", rest.strip()):
                        for index in range(min(high, low), max(high, low) + 1):
                            (self.inputs if kind == "input" else self.outputs).add(f"{unescape(name)}[{index}]")
                else:
                    for name in re.split(r"\s*,\s*", declaration.strip()):
                        (self.inputs if kind == "input" else self.outputs).add(unescape(name))
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.aliases = {}
        for left, right in ASSIGN.findall(body):
            self.aliases[unescape(left)] = unescape(right)
        statements = re.sub(r"^\s*(input|output|wire|inout)\b[^;]*;", "", body, flags=re.M)
        statements = ASSIGN.sub("", statements)
        for cell, name, connections in INSTANCE.findall(statements):
            if cell in ("module", "assign"):
                continue
            name = unescape(name)
            self.cells[name] = cell
            pins = {}
            for pin, net in PIN.findall(connections):
                if net is None or net.strip() == "":
                    continue
                net = unescape(net)
                pins[pin] = net
                if direction(directions, cell, pin) == "output":
                    if net in self.driver:
                        raise SystemExit(f"eco_cone: FAIL, {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            self.pins[name] = pins


def boundary_cell(cell):
    """Registers, clock gates, ties and macros end a cone."""
    return not re.match(r"^[A-Z0-9]+x\w*_ASAP7_75t_\w+$", cell) or re.match(r"^(DFF|SDF|ICG|DHL|DLL|TIE)", cell)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revised", required=True, help="synthesized netlist of revision B")
    parser.add_argument("--released", required=True, help="final netlist of the released layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--new-registers", required=True, help="regular expression for the new registers' names")
    parser.add_argument("--prefix", default="eco_b_")
    parser.add_argument("--edits", required=True, help="Tcl edit list for the ECO script")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.liberty)
    revised = Netlist(arguments.revised, directions)
    released = Netlist(arguments.released, directions)
    pattern = re.compile(arguments.new_registers)

    new_registers = sorted(name for name in revised.cells if pattern.search(name))
    if not new_registers:
        raise SystemExit("eco_cone: FAIL, no new register matches " + arguments.new_registers)
    for name in new_registers:
        if name in released.cells:
            raise SystemExit(f"eco_cone: FAIL, {name} is already in the released netlist")
    missing = [name for name in revised.cells
               if boundary_cell(revised.cells[name]) and not re.match(r"^TIE", revised.cells[name])
               and name not in released.cells and name not in new_registers]
    if missing:
        raise SystemExit(f"eco_cone: FAIL, registers or macros of the revised netlist missing from the released one: "
                         f"{missing[:10]}")

    # endpoints: every boundary input that the new registers reach through logic
    endpoints = set()
    seen = set()
    todo = []
    for name in new_registers:
        for pin, net in revised.pins[name].items():
            if direction(directions, revised.cells[name], pin) == "output":
                todo.append(net)
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in revised.outputs:
            raise SystemExit(f"eco_cone: FAIL, the new registers reach the output port {net} through logic")
        for name, pin in revised.loads[net]:
            cell = revised.cells[name]
            if boundary_cell(cell):
                endpoints.add((name, pin))
            else:
                for out_pin, out_net in revised.pins[name].items():
                    if direction(directions, cell, out_pin) == "output":
                        todo.append(out_net)
    for name in new_registers:
        for pin in revised.pins[name]:
            if direction(directions, revised.cells[name], pin) != "output" and pin != "CLK":
                endpoints.add((name, pin))
    endpoints = sorted(endpoints)

    # the logic in front of the endpoints, back to the boundary
    cone = set()
    boundary = set()
    todo = [revised.pins[name][pin] for name, pin in endpoints]
    seen = set()
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in revised.driver:
            name, pin = revised.driver[net]
            cell = revised.cells[name]
            if boundary_cell(cell):
                boundary.add(net)
                continue
            cone.add(name)
            for in_pin, in_net in revised.pins[name].items():
                if direction(directions, cell, in_pin) != "output":
                    todo.append(in_net)
        elif net in revised.inputs:
            boundary.add(net)
        else:
            raise SystemExit(f"eco_cone: FAIL, {net} has no driver in the revised netlist")

    # boundary nets as the released layout names them
    mapped = {}
    for net in sorted(boundary):
        if net in revised.driver:
            name, pin = revised.driver[net]
            if name in new_registers:
                mapped[net] = ("new", arguments.prefix + "net_" + re.sub(r"\W", "_", net))
                continue
            if name not in released.pins or pin not in released.pins[name]:
                raise SystemExit(f"eco_cone: FAIL, {name}/{pin} is not in the released netlist")
            mapped[net] = ("released", released.pins[name][pin])
        else:
            # an input port: the net behind its input buffer, where the layout has one
            port_net = net
            while port_net in released.aliases:
                port_net = released.aliases[port_net]
            loads = released.loads.get(port_net, [])
            buffers = [(name, pin) for name, pin in loads if re.match(r"^BUF", released.cells[name])]
            if len(loads) == 1 and buffers:
                name = buffers[0][0]
                output = [n for p, n in released.pins[name].items()
                          if direction(directions, released.cells[name], p) == "output"]
                mapped[net] = ("released", output[0])
            else:
                mapped[net] = ("released", port_net)

    def net_name(net):
        if net in mapped:
            return mapped[net][1]
        return arguments.prefix + "net_" + re.sub(r"\W", "_", net)

    with open(arguments.edits, "w") as edits:
        edits.write("# generated by scripts/eco_cone.py from the revised and released netlists\n")
        edits.write(f"set eco_new_registers {{{' '.join(new_registers)}}}\n")
        for name in new_registers:
            edits.write(f"eco_register {{{name}}} {revised.cells[name]}\n")
        for name in sorted(cone):
            edits.write(f"eco_cell {{{arguments.prefix}{re.sub(chr(92) + 'W', '_', name)}}} {revised.cells[name]}\n")
        internal = set()
        for name in sorted(cone):
            for pin, net in sorted(revised.pins[name].items()):
                internal.add(net)
        for name in new_registers:
            for pin, net in revised.pins[name].items():
                if direction(directions, revised.cells[name], pin) == "output":
                    internal.add(net)
        for net in sorted(internal):
            if net in mapped and mapped[net][0] == "released":
                continue
            edits.write(f"eco_net {{{net_name(net)}}}\n")
        for name in sorted(cone):
            cell_name = arguments.prefix + re.sub(r"\W", "_", name)
            for pin, net in sorted(revised.pins[name].items()):
                edits.write(f"eco_connect {{{cell_name}}} {pin} {{{net_name(net)}}}\n")
        for name in new_registers:
            for pin, net in sorted(revised.pins[name].items()):
                if pin == "CLK":
                    continue
                edits.write(f"eco_connect {{{name}}} {pin} {{{net_name(net)}}}\n")
        for name, pin in endpoints:
            if name in new_registers:
                continue
            edits.write(f"eco_reconnect {{{name}}} {pin} {{{net_name(revised.pins[name][pin])}}}\n")

    counts = collections.Counter(re.sub(r"_ASAP7_75t_\w+$", "", revised.cells[name]) for name in cone)
    with open(arguments.report, "w") as report:
        report.write(f"new registers: {len(new_registers)}\n")
        for name in new_registers:
            report.write(f"  {name} {revised.cells[name]}\n")
        report.write(f"endpoints: {len(endpoints)}\n")
        for name, pin in endpoints:
            report.write(f"  {name}/{pin}\n")
        report.write(f"logic cells in front of the endpoints: {len(cone)}\n")
        for cell, count in sorted(counts.items()):
            report.write(f"  {cell} {count}\n")
        report.write(f"boundary nets: {len(boundary)}\n")
        for net in sorted(boundary):
            source = revised.driver.get(net, ("input port", net))
            report.write(f"  {net} from {source[0]}/{source[1] if net in revised.driver else ''} -> {mapped[net][1]}\n")
    print(f"eco_cone: {len(new_registers)} new registers, {len(endpoints)} endpoints, {len(cone)} logic cells, "
          f"{len(boundary)} boundary nets")


if __name__ == "__main__":
    sys.exit(main())
