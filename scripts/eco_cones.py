#!/usr/bin/env python3
"""Functional patch for the routed top: compares the ECO's synthesized netlist with the
released top's final netlist endpoint by endpoint (inputs of registers, clock gates and
blocks, and output ports), and writes the new netlist's fan-in cones of the endpoints that
differ as a Tcl patch. Both netlists are simulated from the same random values at the cones'
starts (registers, clock gates, blocks and input ports, which the two netlists name alike); a
cone stops early at a net of the released top that carries the same values. A match by
simulation is a guess, so the patched netlist must be proved equal to the ECO's netlist."""

import argparse
import glob
import gzip
import hashlib
import re
import sys
from collections import defaultdict

import numpy as np

BOUNDARY = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
WORDS = 2048


def read_lef_pins(paths):
    """Cell name -> {pin: direction} for signal pins."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                    cells[cell] = {}
                elif words[0] == "PIN" and cell:
                    pin = words[1]
                elif words[0] == "DIRECTION" and cell and pin:
                    cells[cell][pin] = words[1].rstrip(";").upper()
                elif words[0] == "USE" and cell and pin and words[1].rstrip(";").upper() in ("POWER", "GROUND"):
                    cells[cell].pop(pin, None)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == cell:
                        cell = None
    return cells


def read_liberty_functions(paths):
    """Cell name -> {output pin: function} from Liberty."""
    functions = {}
    for path in paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for cell_text in re.split(r"\bcell\s*\(", text)[1:]:
            name = re.match(r"\s*\"?(\w+)\"?\s*\)", cell_text).group(1)
            pins = {}
            for pin_text in re.split(r"\bpin\s*\(", cell_text)[1:]:
                pin = re.match(r"\s*\"?(\w+)\"?\s*\)", pin_text).group(1)
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_text)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_text)
                if direction and direction.group(1) == "output" and function:
                    pins[pin] = function.group(1)
            functions[name] = pins
    return functions


def python_expression(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "ONES", expression)
    expression = re.sub(r"\b0\b", "ZEROS", expression)
    return compile(expression.strip(), function, "eval")


def bus_widths(pins):
    """{base: [bits from msb to lsb]} for the bus pins of a block."""
    widths = defaultdict(list)
    for pin in pins:
        match = re.match(r"^(.*)\[(\d+)\]$", pin)
        if match:
            widths[match.group(1)].append(int(match.group(2)))
    return {base: sorted(bits, reverse=True) for base, bits in widths.items()}


def clean(name):
    """The database's name: an escaped Verilog name keeps its text, brackets escaped."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return name


class Netlist:
    def __init__(self, path, lef_pins):
        self.ports = {}
        self.instances = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output"):
                rest = words[1].strip()
                match = re.match(r"^\[(\d+):(\d+)\]\s*(.*)$", rest)
                if match:
                    high, low, name = int(match.group(1)), int(match.group(2)), clean(match.group(3))
                    for bit in range(low, high + 1):
                        self.ports[f"{name}[{bit}]"] = words[0]
                else:
                    self.ports[clean(rest)] = words[0]
                continue
            if words[0] == "wire":
                continue
            if words[0] == "assign":
                sys.exit(f"eco_cones: assign statements are not read: {statement[:80]}")
            cell = words[0]
            match = re.match(r"^(\\\S+|\S+)\s*\((.*)\)$", words[1].strip(), flags=re.S)
            if not match:
                sys.exit(f"eco_cones: cannot read the statement: {statement[:120]}")
            name = clean(match.group(1))
            if cell not in lef_pins:
                sys.exit(f"eco_cones: no LEF for the cell {cell} of {name}")
            widths = bus_widths(lef_pins[cell])
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", match.group(2)):
                if net.startswith("{"):
                    bits = [clean(part) for part in net[1:-1].split(",")]
                else:
                    bits = [clean(net)] if net.strip() else []
                if pin in widths:
                    if len(bits) != len(widths[pin]):
                        sys.exit(f"eco_cones: {name}.{pin} has {len(bits)} bits, its LEF {len(widths[pin])}")
                    for bit, net_bit in zip(widths[pin], bits):
                        pins[f"{pin}[{bit}]"] = net_bit
                elif bits:
                    if len(bits) != 1:
                        sys.exit(f"eco_cones: {name}.{pin} joins {len(bits)} nets")
                    pins[pin] = bits[0]
            self.instances[name] = (cell, pins)

        self.direction = lef_pins
        self.driver = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                direction = lef_pins[cell].get(pin)
                if direction is None:
                    sys.exit(f"eco_cones: {cell} has no signal pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"eco_cones: {net} has two drivers")
                    self.driver[net] = ("pin", name, pin)

    def is_boundary(self, name):
        cell = self.instances[name][0]
        return bool(BOUNDARY.match(cell)) or "_ASAP7_" not in cell

    def endpoints(self):
        """Input pins of boundary instances, and output ports, each with its net."""
        points = {}
        for name, (cell, pins) in self.instances.items():
            if not self.is_boundary(name):
                continue
            for pin, net in pins.items():
                if self.direction[cell][pin] != "OUTPUT":
                    points[("pin", name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[("port", port)] = port
        return points


def random_word(key):
    seed = int.from_bytes(hashlib.sha1(key.encode()).digest()[:8], "little")
    return np.random.default_rng(seed).integers(0, 2**63, WORDS, dtype=np.uint64) * np.uint64(2) \
        + np.random.default_rng(seed + 1).integers(0, 2, WORDS, dtype=np.uint64)


ONES = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF))
ZEROS = np.zeros(WORDS, dtype=np.uint64)


class Simulation:
    """Values of every net from random values at the cones' starts."""

    def __init__(self, netlist, functions, held):
        self.netlist = netlist
        self.functions = functions
        self.held = held
        self.values = {}
        self.compiled = {}

    def start_value(self, driver):
        if driver[0] == "port":
            if driver[1] in self.held:
                return ONES if self.held[driver[1]] else ZEROS
            return random_word("port " + driver[1])
        return random_word(f"pin {driver[1]} {driver[2]}")

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                sys.exit(f"eco_cones: the undriven net {current} is read")
            if driver[0] == "port" or self.netlist.is_boundary(driver[1]):
                self.values[current] = self.start_value(driver)
                stack.pop()
                continue
            _, name, out_pin = driver
            cell, pins = self.netlist.instances[name]
            inputs = {pin: net_in for pin, net_in in pins.items() if self.netlist.direction[cell][pin] != "OUTPUT"}
            waiting = [net_in for net_in in inputs.values() if net_in not in self.values]
            if waiting:
                if len(stack) > 500000:
                    sys.exit("eco_cones: a combinational loop")
                stack.extend(waiting)
                continue
            key = (cell, out_pin)
            if key not in self.compiled:
                function = self.functions.get(cell, {}).get(out_pin)
                if function is None:
                    sys.exit(f"eco_cones: no Liberty function for {cell}/{out_pin}")
                self.compiled[key] = python_expression(function)
            scope = {pin: self.values[net_in] for pin, net_in in inputs.items()}
            scope["ONES"] = ONES
            scope["ZEROS"] = ZEROS
            self.values[current] = eval(self.compiled[key], {}, scope)
            stack.pop()
        return self.values[net]


def digest(value):
    return hashlib.sha1(value.tobytes()).hexdigest()


def dense(value):
    """A net whose value is rarely 0 or rarely 1 may only seem equal to another one."""
    ones = int(np.unpackbits(value.view(np.uint8)).sum())
    return WORDS * 64 // 64 < ones < WORDS * 64 - WORDS * 64 // 64


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="final netlist of the released top")
    parser.add_argument("--new", required=True, help="synthesized netlist of the ECO")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in the comparison")
    parser.add_argument("--kept-port", action="append", default=[], help="output ports that the layout rewires")
    parser.add_argument("--kept-pin", action="append", default=[],
                        help="INSTANCE/PIN of blocks whose input the layout rewires (such as scan inputs)")
    parser.add_argument("--changed", action="append", default=[],
                        help="instances whose inputs take the new netlist's cones even where simulation finds no difference")
    parser.add_argument("--reuse", choices=["logic", "starts"], default="logic",
                        help="stop the cones at any released net of the same values, or only at the cones' starts")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lef_pins = read_lef_pins(args.lef)
    functions = read_liberty_functions(sorted({path for pattern in args.liberty for path in glob.glob(pattern)}))
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = int(value)
    released = Netlist(args.released, lef_pins)
    new = Netlist(args.new, lef_pins)
    released_sim = Simulation(released, functions, held)
    new_sim = Simulation(new, functions, held)
    released_points = released.endpoints()
    new_points = new.endpoints()

    gone = sorted(str(point) for point in released_points
                  if point not in new_points and point[0] == "pin" and point[2] not in ("SE", "SI")
                  and released.is_boundary(point[1]) and BOUNDARY.match(released.instances[point[1]][0]) is None)
    if gone:
        sys.exit(f"eco_cones: block pins of the released top that the new netlist lacks: {gone[:10]}")

    changed = []
    for point, net in sorted(new_points.items()):
        if point[0] == "port" and any(re.fullmatch(pattern.replace("*", ".*"), point[1]) for pattern in args.kept_port):
            continue
        if point[0] == "pin" and any(re.fullmatch(pattern.replace("*", ".*"), f"{point[1]}/{point[2]}")
                                     for pattern in args.kept_pin):
            continue
        if point not in released_points:
            changed.append(point)
        elif point[0] == "pin" and point[2] not in ("CLK", "SE", "SI") and any(
                re.fullmatch(pattern.replace("*", ".*"), point[1].replace("\\", "")) for pattern in args.changed):
            changed.append(point)
        elif not np.array_equal(released_sim.of(released_points[point]), new_sim.of(net)):
            changed.append(point)

    new_registers = sorted(name for name in new.instances
                           if new.is_boundary(name) and name not in released.instances)
    for name in new_registers:
        if not BOUNDARY.match(new.instances[name][0]):
            sys.exit(f"eco_cones: a new instance of a block, {name}")

    # nets of the released top by their values, those of logic first
    reusable = {}
    for net, driver in sorted(released.driver.items()):
        if driver[0] == "pin" and BOUNDARY.match(released.instances[driver[1]][0]) and \
                released.instances[driver[1]][0].startswith("ICG"):
            continue
        value = released_sim.of(net)
        if dense(value):
            reusable.setdefault(digest(value), net)

    # the new netlist's cones of the changed endpoints, down to the first net that exists
    gates = set()
    spec = {}
    stack = [new_points[point] for point in changed]
    while stack:
        net = stack.pop()
        if net in spec:
            continue
        driver = new.driver[net]
        if driver[0] == "port":
            spec[net] = f"db {tcl_word(driver[1])}"
            continue
        _, name, pin = driver
        if name in new_registers:
            spec[net] = f"new {tcl_word('eco_' + name + '_' + pin)}"
            continue
        if new.is_boundary(name):
            released_net = released.instances[name][1].get(pin)
            if released_net is None:
                sys.exit(f"eco_cones: {name}/{pin} drives nothing in the released top")
            spec[net] = f"db {tcl_word(released_net)}"
            continue
        value = new_sim.of(net)
        match = reusable.get(digest(value)) if dense(value) and args.reuse == "logic" else None
        if match is not None:
            spec[net] = f"db {tcl_word(match)}"
            continue
        spec[net] = f"new {tcl_word('eco_net' + net)}"
        gates.add(name)
        cell, pins = new.instances[name]
        for in_pin, in_net in pins.items():
            if new.direction[cell][in_pin] != "OUTPUT":
                stack.append(in_net)

    def connection_list(name, only_outputs=False):
        cell, pins = new.instances[name]
        items = []
        for pin, net in sorted(pins.items()):
            output = new.direction[cell][pin] == "OUTPUT"
            if only_outputs and not output:
                continue
            if output and net not in spec:
                spec[net] = f"new {tcl_word('eco_net' + net)}"
            items.append(f"{pin} {{{spec[net]}}}")
        return " ".join(items)

    lines = ["# generated by scripts/eco_cones.py from the released top's final netlist and the ECO's synthesized netlist"]
    lines.append("set eco_registers {")
    for name in new_registers:
        lines.append(f"    {{{tcl_word(name)} {new.instances[name][0]} {{{connection_list(name, True)}}}}}")
    lines.append("}")
    lines.append("set eco_gates {")
    for name in sorted(gates):
        lines.append(f"    {{{tcl_word('eco' + name)} {new.instances[name][0]} {{{connection_list(name)}}}}}")
    lines.append("}")
    lines.append("set eco_endpoints {")
    for point in changed:
        target = spec[new_points[point]]
        if point[0] == "port":
            lines.append(f"    {{port {tcl_word(point[1])} {{{target}}}}}")
        else:
            lines.append(f"    {{pin {tcl_word(point[1])} {point[2]} {{{target}}}}}")
    lines.append("}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    cells = defaultdict(int)
    for name in gates:
        cells[re.sub(r"x[0-9p]+_ASAP7_75t_\w+$", "", new.instances[name][0])] += 1
    reused = sum(1 for text in spec.values() if text.startswith("db"))
    with open(args.report, "w") as report:
        report.write(f"endpoints changed\t{len(changed)}\n")
        report.write(f"registers added\t{len(new_registers)}\n")
        report.write(f"gates added\t{len(gates)}\n")
        report.write(f"nets of the released top that the cones read\t{reused}\n")
        for point in changed:
            if point[0] == "port":
                report.write(f"changed port\t{point[1]}\n")
            elif point[1] not in new_registers:
                report.write(f"changed\t{point[1]}\t{point[2]}\n")
        for name in new_registers:
            report.write(f"added\t{name}\t{new.instances[name][0]}\n")
        for function, count in sorted(cells.items()):
            report.write(f"gates\t{function}\t{count}\n")


if __name__ == "__main__":
    main()
