#!/usr/bin/env python3
"""Wire length by layer of the planned repeaters' trunks in a routed DEF, the nets that the
repeaters drive, against the layers that the trunks are held to. Fails when the layout has no
trunk, when a trunk has no wiring, or when the share outside the held layers passes the limit."""

import argparse
import re
import sys
from collections import Counter

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\w+)(?:\s+TAPERRULE\s+\S+)?((?:\s*\([^)]*\))+)")


def nets(path, prefix):
    inside = False
    entry = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            start = re.match(r"^\s*-\s+(\S+)", line)
            if start:
                if entry is not None:
                    yield entry
                entry = [start.group(1), []] if start.group(1).startswith(prefix) else None
            if entry is not None:
                entry[1].append(line)
    if entry is not None:
        yield entry


def lengths(lines, units):
    found = Counter()
    text = " ".join(line.strip() for line in lines)
    for layer, points in SEGMENT.findall(text):
        previous = None
        for x, y in POINT.findall(points):
            if previous is not None:
                px, py = previous
                x = px if x == "*" else x
                y = py if y == "*" else y
                found[layer] += (abs(float(x) - float(px)) + abs(float(y) - float(py))) / units
            previous = (x, y)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--prefix", default="repeater_net_")
    parser.add_argument("--layers", default="M5,M6,M7", help="layers the trunks are held to")
    parser.add_argument("--max-outside", type=float, default=10.0, help="highest share outside them, percent")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.layout) as layout:
        head = layout.read(20000)
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
    if not match:
        sys.exit(f"trunk layers: no DEF units in {args.layout}")
    units = float(match.group(1))

    total = Counter()
    count = 0
    for name, lines in nets(args.layout, args.prefix):
        found = lengths(lines, units)
        if not found:
            sys.exit(f"trunk layers: {name} has no wiring")
        total += found
        count += 1
    if count == 0:
        sys.exit(f"trunk layers: no net named {args.prefix}* in {args.layout}")

    held = set(args.layers.split(","))
    wire = sum(total.values())
    outside = sum(length for layer, length in total.items() if layer not in held)
    lines = [f"trunks: {count} nets, {wire:.0f} um of wire", f"{'layer':<6} {'um':>9} {'share':>7}"]
    for layer in sorted(total, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
        lines.append(f"{layer:<6} {total[layer]:9.0f} {100 * total[layer] / wire:6.1f}%")
    share = 100 * outside / wire
    verdict = "pass" if share <= args.max_outside else "FAIL"
    lines.append(f"trunk layers: {verdict}, {share:.1f}% outside {args.layers} (limit {args.max_outside:.0f}%)")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if verdict != "pass":
        sys.exit(1)


if __name__ == "__main__":
    main()
