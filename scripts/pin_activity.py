#!/usr/bin/env python3
"""Turns a SAIF file of net activity into one of cell pin activity.

The simulator writes the nets of each module instance but no section for the
standard cells, while read_saif annotates pins only. Every scalar pin of a
cell takes the activity of the net that it is connected to in its module.
Sections that the file already has (the memories) are kept as they are.
"""

import argparse
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\(|\)|(?:\\.|[^\s()\\])+')
STATEMENT_HEAD = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][\w$]*)\s*\(\s*([^(){}]*?)\s*\)")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "module"}


def parse_saif(path):
    with open(path) as handle:
        text = handle.read()
    stack = [[]]
    for token in TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise SystemExit(f"{path}: unbalanced parentheses")
            node = stack.pop()
            stack[-1].append(node)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1 or not stack[0][0] or stack[0][0][0] != "SAIFILE":
        raise SystemExit(f"{path}: not a SAIF file")
    return stack[0][0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def raw_net(reference):
    reference = reference.strip()
    if reference.startswith("\\"):
        return reference[1:].strip()
    return reference.replace(" ", "")


def parse_netlists(paths):
    """Module name to a list of (cell, instance, {pin: net}) with raw names."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)[^;]*;(.*?)\bendmodule\b", text, re.S):
            instances = []
            for statement in match.group(2).split(";"):
                head = STATEMENT_HEAD.match(statement)
                if not head or head.group(1) in KEYWORDS:
                    continue
                pins = {}
                for pin, reference in CONNECTION.findall(head.group(3)):
                    if reference and "," not in reference and "'" not in reference:
                        pins[pin] = raw_net(reference)
                instances.append((raw_net(head.group(1)), raw_net(head.group(2)), pins))
            modules[raw_net(match.group(1))] = instances
    return modules


def section(node, keyword):
    return [item for item in node[1:] if isinstance(item, list) and item and item[0] == keyword]


def find_scope(node, path):
    if not path:
        return node
    for child in section(node, "INSTANCE"):
        if len(child) > 1 and unescape(child[1]) == path[0]:
            return find_scope(child, path[1:])
    return None


def spread(node, module, modules, counts):
    nets = {}
    for block in section(node, "NET") + section(node, "PORT"):
        for entry in block[1:]:
            if isinstance(entry, list) and entry and isinstance(entry[0], str):
                nets[unescape(entry[0])] = entry[1:]
    present = {unescape(child[1]): child for child in section(node, "INSTANCE") if len(child) > 1}

    for cell, instance, pins in modules[module]:
        if instance in present:
            if cell in modules:
                spread(present[instance], cell, modules, counts)
            continue
        if cell in modules:
            counts["missing_blocks"].append(instance)
            continue
        entries = []
        for pin, net in sorted(pins.items()):
            if net in nets:
                entries.append([pin] + nets[net])
                counts["pins"] += 1
            else:
                counts["unmatched"] += 1
        if entries:
            node.append(["INSTANCE", escape(instance), ["NET"] + entries])
            counts["cells"] += 1


def timed_length(tree, path):
    durations = section(tree, "DURATION")
    scales = section(tree, "TIMESCALE")
    if not durations or not scales:
        raise SystemExit(f"{path}: no DURATION or TIMESCALE")
    units = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
    scale = scales[0][1:]
    if len(scale) == 1:
        scale = re.match(r"(\d+)(\w+)", scale[0]).groups()
    return float(durations[0][1]) * float(scale[0]) * units[scale[1]]


def check_clock(scope, clock, period_ns, duration_ns, path):
    for block in section(scope, "NET"):
        for entry in block[1:]:
            if isinstance(entry, list) and entry and unescape(entry[0]) == clock:
                toggles = {item[0]: float(item[1]) for item in entry[1:] if isinstance(item, list)}.get("TC", 0.0)
                expected = 2.0 * duration_ns / period_ns
                if abs(toggles - expected) > 0.01 * expected:
                    raise SystemExit(f"{path}: {clock} toggles {toggles:.0f} times, not {expected:.0f}")
                print(f"{clock}: {toggles:.0f} toggles, a period of {2.0 * duration_ns / toggles:.3f} ns")
                return
    raise SystemExit(f"{path}: no net {clock}")


def write(node, handle):
    words = " ".join(item for item in node if not isinstance(item, list))
    children = [item for item in node if isinstance(item, list)]
    if all(not isinstance(part, list) for child in children for part in child):
        handle.write("(" + " ".join([words] + [f"({' '.join(child)})" for child in children]).strip() + ")")
        return
    handle.write("(" + words)
    for child in children:
        handle.write("\n")
        write(child, handle)
    handle.write(")")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--scope", required=True, help="instance of the top in the file, such as tcf_tb/dut")
    parser.add_argument("--top", required=True, help="module of that instance")
    parser.add_argument("--out", required=True)
    parser.add_argument("--duration-ns", type=float, help="length that the file must cover, within one clock period")
    parser.add_argument("--clock", help="clock net of the top, which must run at --period-ns")
    parser.add_argument("--period-ns", type=float)
    parser.add_argument("saif")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()
    if (arguments.clock or arguments.duration_ns is not None) and arguments.period_ns is None:
        parser.error("--clock and --duration-ns need --period-ns")

    tree = parse_saif(arguments.saif)
    modules = parse_netlists(arguments.netlists)
    if arguments.top not in modules:
        raise SystemExit(f"no module {arguments.top} in the netlists")
    scope = find_scope(tree, arguments.scope.split("/"))
    if scope is None:
        raise SystemExit(f"{arguments.saif}: no scope {arguments.scope}")

    duration_ns = timed_length(tree, arguments.saif)
    print(f"{arguments.saif}: {duration_ns:.1f} ns")
    if arguments.duration_ns is not None and abs(duration_ns - arguments.duration_ns) > arguments.period_ns:
        raise SystemExit(f"{arguments.saif}: covers {duration_ns:.1f} ns, not {arguments.duration_ns:g} ns")
    if arguments.clock:
        check_clock(scope, arguments.clock, arguments.period_ns, duration_ns, arguments.saif)

    counts = {"cells": 0, "pins": 0, "unmatched": 0, "missing_blocks": []}
    spread(scope, arguments.top, modules, counts)
    if counts["missing_blocks"]:
        raise SystemExit(f"{arguments.saif}: no section for the blocks {' '.join(counts['missing_blocks'])}")

    with open(arguments.out, "w") as handle:
        write(tree, handle)
        handle.write("\n")
    print(f"{counts['cells']} cells, {counts['pins']} pins given their net's activity, "
          f"{counts['unmatched']} pins on nets that the file lacks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
