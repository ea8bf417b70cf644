#!/usr/bin/env python3
"""Traces the scan chains of placed netlists, or writes a copy with one chain cut."""

import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line>//[^\n]*)
  | (?P<block>/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+\s*'\s*[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<symbol>.)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "logic"}
CHAIN_LIMIT = 1000


class Instance:
    def __init__(self, kind, name, start):
        self.kind = kind
        self.name = name
        self.start = start
        self.end = start
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "line", "block"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value, match.start(), match.end()


def parse(text):
    stream = list(tokens(text))
    modules = {}
    position = 0

    def peek(offset=0):
        index = position + offset
        return stream[index] if index < len(stream) else ("eof", "", len(text), len(text))

    def take(expected=None):
        nonlocal position
        token = peek()
        if expected is not None and token[1] != expected:
            raise SystemExit(f"netlist: expected '{expected}' at offset {token[2]}, found '{token[1]}'")
        position += 1
        return token

    def until(closing):
        """tokens up to the closing symbol at depth zero, which is consumed"""
        collected = []
        depth = 0
        while True:
            token = take()
            if token[0] == "eof":
                raise SystemExit("netlist: unexpected end of file")
            if token[1] in "([{" and token[0] == "symbol":
                depth += 1
            elif token[1] in ")]}" and token[0] == "symbol":
                if depth == 0 and token[1] == closing:
                    return collected
                depth -= 1
            elif token[1] == closing and depth == 0:
                return collected
            collected.append(token)

    while peek()[0] != "eof":
        if peek()[1] != "module":
            take()
            continue
        take("module")
        module = Module(take()[1])
        if peek()[1] == "(":
            take("(")
            until(")")
        take(";")
        while peek()[1] != "endmodule":
            head = peek()
            if head[0] == "eof":
                raise SystemExit(f"netlist: module {module.name} has no endmodule")
            if head[1] in DECLARATIONS:
                declaration(module, until(";"))
            elif head[1] == "assign":
                take()
                statement = until(";")
                split = [i for i, token in enumerate(statement) if token[1] == "="][0]
                module.assigns.append((statement[:split], statement[split + 1:]))
            elif head[0] in ("name", "escaped"):
                instance(module, take, peek, until)
            else:
                take()
        take("endmodule")
        modules[module.name] = module
    return modules


def declaration(module, statement):
    direction = statement[0][1]
    index = 1
    width = None
    while index < len(statement) and statement[index][1] in ("wire", "reg", "logic", "signed"):
        index += 1
    if index < len(statement) and statement[index][1] == "[":
        close = [i for i in range(index, len(statement)) if statement[i][1] == "]"][0]
        bounds = [token[1] for token in statement[index + 1:close]]
        width = (int(bounds[0]), int(bounds[2]))
        index = close + 1
    for token in statement[index:]:
        if token[0] in ("name", "escaped"):
            if width is not None:
                module.widths[token[1]] = width
            if direction in ("input", "output", "inout"):
                module.directions[token[1]] = direction


def instance(module, take, peek, until):
    head = take()
    kind, start = head[1], head[2]
    if peek()[1] == "#":
        take("#")
        take("(")
        until(")")
    item = Instance(kind, take()[1], start)
    take("(")
    connections = until(")")
    item.end = take(";")[3]
    index = 0
    while index < len(connections):
        if connections[index][1] == ".":
            pin = connections[index + 1][1]
            depth = 0
            expression = []
            index += 3
            while True:
                token = connections[index]
                if token[1] == "(":
                    depth += 1
                elif token[1] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                expression.append(token)
                index += 1
            item.pins[pin] = expression
        index += 1
    module.instances.append(item)


def bits(module, expression):
    """the nets of an expression, most significant first"""
    result = []
    index = 0
    while index < len(expression):
        kind, value = expression[index][0], expression[index][1]
        if value in ("{", "}", ","):
            index += 1
            continue
        if kind == "number":
            size = value.split("'")[0].strip() if "'" in value else "32"
            result.extend(["'const"] * int(size))
            index += 1
            continue
        if index + 1 < len(expression) and expression[index + 1][1] == "[":
            close = index + 2
            while expression[close][1] != "]":
                close += 1
            bounds = [token[1] for token in expression[index + 2:close]]
            if len(bounds) == 1:
                result.append(f"{value}[{bounds[0]}]")
            else:
                result.extend(bus(value, int(bounds[0]), int(bounds[2])))
            index = close + 1
            continue
        if kind == "escaped" or value not in module.widths:
            result.append(value)
        else:
            result.extend(bus(value, *module.widths[value]))
        index += 1
    return result


def bus(name, left, right):
    step = -1 if left >= right else 1
    return [f"{name}[{i}]" for i in range(left, right + step, step)]


class Design:
    def __init__(self, modules):
        self.modules = modules
        self.memo = {}
        self.nets = {}

    def connectivity(self, module):
        if module.name in self.nets:
            return self.nets[module.name]
        alias = {}

        def find(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net

        for left, right in module.assigns:
            for a, b in zip(bits(module, left), bits(module, right)):
                if b != "'const":
                    alias[find(a)] = find(b)
        loads = {}
        outputs = {}
        for item in module.instances:
            for pin, expression in item.pins.items():
                nets = [find(net) for net in bits(module, expression)]
                child = self.modules.get(item.kind)
                if child is not None and pin in child.widths:
                    names = bus(pin, *child.widths[pin])
                else:
                    names = [pin] if len(nets) == 1 else bus(pin, len(nets) - 1, 0)
                for name, net in zip(names, nets):
                    loads.setdefault(net, []).append((item, name))
                    outputs[(item.name, name)] = net
        ports = {}
        for port, direction in module.directions.items():
            if direction == "output":
                names = bus(port, *module.widths[port]) if port in module.widths else [port]
                for name in names:
                    ports.setdefault(find(name), []).append(name)
        self.nets[module.name] = (find, loads, outputs, ports)
        return self.nets[module.name]

    def chain(self, module_name, port_bit):
        """length, inversions, output port, own flops and lockup latches of the chain from port_bit"""
        key = (module_name, port_bit)
        if key in self.memo:
            return self.memo[key]
        module = self.modules[module_name]
        find, loads, outputs, ports = self.connectivity(module)
        net = find(port_bit)
        length = 0
        inversions = 0
        flops = []
        latches = 0
        launch = None
        seen = set()
        while True:
            hops = self.hops(net, loads, outputs, ports)
            where = f"{module_name} {port_bit} after {length} flops"
            if len(hops) != 1:
                if not hops:
                    raise ChainError(f"{where}: net {net} reaches no scan input and no scan output")
                raise ChainError(f"{where}: net {net} forks to {', '.join(describe(hop) for hop in hops)}")
            kind, target, pin, through, passed = hops[0]
            # a lockup latch opens while its clock is low and adds no shift cycle, so it counts for
            # no flop, and it must take the clock net of the flop that launches into it
            for latch in passed:
                if launch is None:
                    raise ChainError(f"{where}: lockup latch {latch.name} follows no flop of {module_name}")
                if outputs.get((latch.name, "CLK")) != outputs.get((launch.name, "CLK")):
                    raise ChainError(f"{where}: lockup latch {latch.name} is clocked by {outputs.get((latch.name, 'CLK'))}, "
                                     f"its launch flop {launch.name} by {outputs.get((launch.name, 'CLK'))}")
            latches += len(passed)
            inversions += through
            if kind == "port":
                result = (length, inversions, target, flops, latches)
                self.memo[key] = result
                return result
            if target.name in seen:
                raise ChainError(f"{module_name} {port_bit}: loop at {target.name}")
            seen.add(target.name)
            if kind == "flop":
                output = "QN" if "QN" in target.pins else "Q"
                length += 1
                inversions += output == "QN"
                flops.append(target.name)
                launch = target
                net = outputs[(target.name, output)]
            else:
                inner = self.chain(target.kind, pin)
                length += inner[0]
                inversions += inner[1]
                latches += inner[4]
                launch = None
                net = outputs[(target.name, inner[2])]

    def hops(self, start, loads, outputs, ports):
        """scan inputs and scan outputs that start reaches through buffers, inverters and lockup
        latches, with the latches passed on the way"""
        found = []
        stack = [(start, 0, ())]
        visited = set()
        while stack:
            net, through, passed = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for name in ports.get(net, []):
                if name.startswith("scan_out"):
                    found.append(("port", name, None, through, passed))
            for item, pin in loads.get(net, []):
                if pin == "SI" and "SE" in item.pins:
                    found.append(("flop", item, pin, through, passed))
                elif pin.startswith("scan_in[") and item.kind in self.modules:
                    found.append(("block", item, pin, through, passed))
                elif pin == "A" and re.match(r"(BUF|HB|INV)", item.kind) and "Y" in item.pins:
                    stack.append((outputs[(item.name, "Y")], through + item.kind.startswith("INV"), passed))
                elif pin == "D" and item.kind.startswith("DLL") and "Q" in item.pins:
                    stack.append((outputs[(item.name, "Q")], through, passed + (item,)))
        return found

    def scan_flops(self, module_name):
        return [item.name for item in self.modules[module_name].instances if "SI" in item.pins and "SE" in item.pins]


def describe(hop):
    kind, target, pin, through, passed = hop
    if kind == "port":
        return target
    return f"{target.name}/{pin}"


class ChainError(Exception):
    pass


def load(paths):
    modules = {}
    texts = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, module in parse(text).items():
            modules[name] = module
            texts[name] = (path, text)
    return modules, texts


def inputs_of(module):
    width = module.widths.get("scan_in")
    if width is None:
        return ["scan_in"] if "scan_in" in module.directions else []
    return list(reversed(bus("scan_in", *width)))


def trace(arguments):
    modules, _ = load(arguments.netlists)
    top = arguments.top or next(iter(modules))
    if top not in modules:
        raise SystemExit(f"no module {top} in the netlists")
    design = Design(modules)
    rows = []
    errors = []
    own = []
    for port_bit in inputs_of(modules[top]):
        try:
            length, inversions, output, flops, latches = design.chain(top, port_bit)
        except ChainError as error:
            errors.append(str(error))
            continue
        index = int(port_bit[port_bit.index("[") + 1:-1])
        if output != f"scan_out[{index}]":
            errors.append(f"{port_bit} ends at {output}")
        if length > CHAIN_LIMIT:
            errors.append(f"{port_bit} holds {length} flops, over {CHAIN_LIMIT}")
        rows.append((index, length, inversions, latches))
        own.extend(flops)

    flops = design.scan_flops(top)
    missing = set(flops) - set(own)
    print(f"{top}: {len(rows)} chains, {len(flops)} scan flops of its own, {len(missing)} not on a chain")
    print(f"{'chain':>5} {'flops':>6} {'inversions':>10} {'latches':>7}  output")
    for index, length, inversions, latches in rows:
        print(f"{index:>5} {length:>6} {inversions:>10} {latches:>7}  {'inverted' if inversions % 2 else 'true'}")
    if missing:
        errors.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    if not rows:
        errors.append(f"{top} has no scan input")
    if arguments.table:
        with open(arguments.table, "w") as handle:
            for index, length, inversions, _ in rows:
                handle.write(f"{index} {length} {inversions}\n")
    for error in errors:
        print(f"error: {error}", file=sys.stderr)
    return 1 if errors else 0


def cut(arguments):
    modules, texts = load(arguments.netlists)
    top = next(iter(modules))
    design = Design(modules)
    port_bit = f"scan_in[{arguments.chain}]"
    flops = design.chain(top, port_bit)[3]
    victim = flops[len(flops) // 2]
    item = [item for item in modules[top].instances if item.name == victim][0]
    path, text = texts[top]
    statement = text[item.start:item.end]
    changed, count = re.subn(r"\.SI\s*\([^()]*\)", ".SI(1'b0)", statement)
    if count != 1:
        raise SystemExit(f"{victim}: no single SI connection")
    with open(arguments.out, "w") as handle:
        handle.write(text[:item.start] + changed + text[item.end:])
    print(f"chain {arguments.chain} cut at flop {len(flops) // 2 + 1} of {len(flops)} ({victim}), SI tied low")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace")
    tracing.add_argument("--top")
    tracing.add_argument("--table")
    tracing.add_argument("netlists", nargs="+")
    cutting = commands.add_parser("cut")
    cutting.add_argument("--chain", type=int, required=True)
    cutting.add_argument("--out", required=True)
    cutting.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()
    return trace(arguments) if arguments.command == "trace" else cut(arguments)


if __name__ == "__main__":
    sys.exit(main())
