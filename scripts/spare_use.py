#!/usr/bin/env python3
"""Spare cells that a metal-only change takes: each taken spare with its function, its place and
the distance to every cell on its nets, and the free spares that each cluster has left. A spare is
taken when its output drives a net. Fails on more taken spares than allowed, on one outside the
allowed cluster, on one with an input still on a tie net, or on one farther from a cell on its nets
than allowed."""

import argparse
import collections
import glob
import gzip
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def plain(name):
    return name.replace("\\", "")


def read_def(path, sizes):
    places, nets = {}, {}
    section = None
    units = 1000
    statement = ""
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif re.match(r"^(COMPONENTS|NETS) \d+", line):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                found = COMPONENT.match(line)
                if found:
                    name, master, x, y = found.groups()
                    width, height = sizes.get(master, (0.0, 0.0))
                    places[plain(name)] = (master, int(x) / units + width / 2, int(y) / units + height / 2)
            elif section == "NETS":
                statement += line
                if statement.rstrip().endswith(";"):
                    head = statement.split("+")[0]
                    words = head.split()
                    if len(words) > 1 and words[0] == "-":
                        nets[plain(words[1])] = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                    statement = ""
    return places, nets


def read_sizes(paths):
    sizes, master = {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_functions(pattern):
    functions = {}
    for path in glob.glob(pattern):
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for cell in re.split(r"\bcell\s*\(", text)[1:]:
            name = re.match(r"\s*\"?(\w+)\"?\s*\)", cell).group(1)
            found = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", cell)
            if found:
                functions[name] = found.group(1)
    return functions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True, help="glob of Liberty files for the functions")
    parser.add_argument("--prefix", default="spare_", help="name prefix of every spare")
    parser.add_argument("--cluster", required=True, help="prefix of the cluster that may be taken from")
    parser.add_argument("--max-taken", type=int, required=True)
    parser.add_argument("--max-distance", type=float, required=True, help="um, spare centre to cell centre")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    places, nets = read_def(args.layout, read_sizes(args.lef))
    functions = read_functions(args.liberty)
    pins = collections.defaultdict(dict)
    for net, ends in nets.items():
        for inst, pin in ends:
            pins[inst][pin] = net
    spares = {name: place for name, place in places.items() if name.startswith(args.prefix)}
    # a gate or buffer is taken once its output drives a net, a free tie cell once it has one, and a
    # flip-flop once its D leaves the tie net
    outputs = {"Y", "H", "L", "QN"}
    taken = []
    for name, (master, _, _) in sorted(spares.items()):
        connected = pins.get(name, {})
        if master.startswith(("SDF", "DFF")):
            tied = any(places.get(inst, ("",))[0].startswith("TIE") for inst, _ in nets.get(connected.get("D"), []))
            if "D" in connected and not tied:
                taken.append(name)
        elif "Y" in connected or (master.startswith("TIE") and "_free_" in name and connected):
            taken.append(name)

    faults = []
    lines = [f"{'spare':28} {'master':22} {'x':>8} {'y':>8}  function / pin: net, farthest cell (um)"]
    for name in taken:
        master, x, y = spares[name]
        lines.append(f"{name:28} {master:22} {x:8.2f} {y:8.2f}  {functions.get(master, 'constant')}")
        if not name.startswith(args.cluster):
            faults.append(f"{name} lies outside {args.cluster}*")
        for pin, net in sorted(pins[name].items()):
            others = [inst for inst, _ in nets[net] if inst != name and inst in places]
            far = max((abs(places[inst][1] - x) + abs(places[inst][2] - y), inst) for inst in others) if others else (0.0, "-")
            lines.append(f"{'':28} {pin:>4}: {net}, {far[1]} at {far[0]:.1f}")
            if pin not in outputs and any(places[inst][0].startswith("TIELO") or places[inst][0].startswith("TIEHI")
                                          for inst, _ in nets[net] if inst in places and inst != name):
                faults.append(f"{name}/{pin} is still on the tie net {net}")
            if far[0] > args.max_distance:
                faults.append(f"{name}/{pin} reaches {far[1]} at {far[0]:.1f} um")

    lines.append("")
    lines.append(f"{'cluster':10} {'master':22} {'free':>5} {'taken':>5}")
    clusters = sorted({re.match(rf"{re.escape(args.prefix)}([a-z]+)_", name).group(1) for name in spares
                       if re.match(rf"{re.escape(args.prefix)}([a-z]+)_", name)})
    for cluster in clusters:
        counts = collections.Counter()
        for name, (master, _, _) in spares.items():
            if name.startswith(f"{args.prefix}{cluster}_") and not name.startswith(f"{args.prefix}{cluster}_tie"):
                counts[master, name in taken] += 1
        for master in sorted({master for master, _ in counts}):
            lines.append(f"{cluster:10} {master:22} {counts[master, False]:5} {counts[master, True]:5}")
    lines.append("")
    lines.append(f"taken: {len(taken)}")
    if len(taken) > args.max_taken:
        faults.append(f"{len(taken)} spares taken, more than {args.max_taken}")
    if not taken:
        faults.append("no spare is taken")
    lines += [f"fault: {fault}" for fault in faults]
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        sys.exit(f"spare use: {len(faults)} faults")
    print("spare use: pass")


if __name__ == "__main__":
    main()
